import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_design.py"
sys.path.insert(0, str(SCRIPT.parent))

import eco_design  # noqa: E402

TB = 'module t_tb;\n  string test_name;\n  initial case (test_name)\n    "commands": one();\n    default: fail(test_name);\n  endcase\nendmodule\n'
HOOKED = TB.replace("module t_tb;\n", 'module t_tb;\n`include "cases.sv"\n').replace("fail(test_name)", "test_x(test_name)") \
    .replace("  endcase\n", '  endcase\n  if ($test$plusargs("status_dropped")) all();\n')
CASES = """  task automatic load_dropped_case(input string name);
    string folder;
    if ($value$plusargs("dropped_cases=%s", folder)) load_case({"../../", folder, "/", name});
  endtask
  task automatic test_x(input string name);
    case (name)
      "case_a": run_a();
      "case_b": run_b();
      default: fail({"unknown test ", name});
    endcase
  endtask
  task automatic run_a(); load_dropped_case("case_a"); endtask
  task automatic run_b(); load_dropped_case("case_b"); endtask
"""


def new_file(path, text):
    lines = text.splitlines()
    return (f"diff --git a/{path} b/{path}\nnew file mode 100644\n--- /dev/null\n+++ b/{path}\n@@ -0,0 +1,{len(lines)} @@\n"
            + "".join(f"+{line}\n" for line in lines))


def changed(path, old, new):
    return f"--- a/{path}\n+++ b/{path}\n@@ -1 +1 @@\n-{old}\n+{new}\n"


def hook():
    return ("--- a/tb/t_tb.sv\n+++ b/tb/t_tb.sv\n@@ -1,6 +1,8 @@\n module t_tb;\n+`include \"cases.sv\"\n   string test_name;\n"
            "   initial case (test_name)\n     \"commands\": one();\n-    default: fail(test_name);\n+    default: test_x(test_name);\n"
            "   endcase\n+  if ($test$plusargs(\"status_dropped\")) all();\n")


@pytest.fixture
def project(tmp_path):
    files = {
        "rtl/a.sv": "module a; endmodule\n",
        "rtl/b.sv": "module b; endmodule\n",
        "tb/t_tb.sv": TB,
        "tests/cases/one.hex": "0\n",
        "doc/spec.rst": "spec\n",
        "model/m.py": "pass\n",
        "flow/c.tcl": "\n",
        "c.sdc": "\n",
        # the patched copy
        "src/rtl/b.sv": "module b; wire x; endmodule\n",
        "src/tb/t_tb.sv": HOOKED,
        "src/tb/cases.sv": CASES,
        "src/eco/hook.diff": hook(),
        "src/tests/cases/case_a.hex": "0\n",
        "src/tests/cases/case_b.hex": "0\n",
    }
    for name, text in files.items():
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / name).write_text(text)
    design = {"top": "a", "files": ["rtl/a.sv", "rtl/b.sv"], "inc": [],
              "bench": {"top": "t_tb", "files": ["tb/t_tb.sv"], "inc": [], "data": ["tests/cases"], "plusargs": ["+test=commands"]},
              "spec": "doc/spec.rst", "model": "model/m.py", "flow": {"config": "flow/c.tcl", "sdc": ["c.sdc"]}}
    (tmp_path / "design.json").write_text(json.dumps(design))
    patch = changed("rtl/b.sv", "module b; endmodule", "module b; wire x; endmodule") + new_file("eco/hook.diff", hook()) \
        + new_file("tb/cases.sv", CASES)
    (tmp_path / "eco.patch").write_text(patch)
    return tmp_path


def run(root, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--root", str(root), "--patch", "eco.patch", "--src", "src",
                           "--hook", "eco/hook.diff", "--out", "out/design.json", *extra], capture_output=True, text=True)


def test_patched_files_come_from_the_copy(project):
    result = run(project)
    assert result.returncode == 0, result.stderr
    design = json.loads((project / "out/design.json").read_text())
    assert design["files"] == ["rtl/a.sv", "src/rtl/b.sv"]
    assert design["spec"] == "doc/spec.rst" and design["model"] == "model/m.py"
    bench = design["bench"]
    assert bench["files"] == ["src/tb/t_tb.sv"]
    assert bench["inc"] == ["src/tb"]
    assert bench["data"] == ["tests/cases", "src/tests/cases/case_a.hex", "src/tests/cases/case_b.hex"]
    assert bench["plusargs"] == ["+test=commands +status_dropped +dropped_cases=src/tests/cases +watchdog_ns=200000"]


def test_a_design_without_the_host_run_fails(project):
    design = json.loads((project / "design.json").read_text())
    design["bench"]["plusargs"] = ["+test=other"]
    (project / "design.json").write_text(json.dumps(design))
    result = run(project)
    assert result.returncode == 1
    assert "+test=commands" in result.stderr


def test_a_patch_that_names_no_file_fails(project):
    (project / "eco.patch").write_text("just words, no diff\n")
    result = run(project)
    assert result.returncode == 1
    assert "names no file" in result.stderr
    assert not (project / "out/design.json").exists()


def test_a_missing_case_file_fails(project):
    (project / "src/tests/cases/case_b.hex").unlink()
    result = run(project)
    assert result.returncode == 1
    assert "case_b.hex" in result.stderr


def test_a_test_name_that_is_not_found_fails(project):
    (project / "src/tb/cases.sv").write_text(CASES.replace("test_x(", "test_y("))
    result = run(project)
    assert result.returncode == 1
    assert "there is no task test_x" in result.stderr


def test_a_patched_file_missing_from_the_copy_fails(project):
    (project / "src/rtl/b.sv").unlink()
    result = run(project)
    assert result.returncode == 1
    assert "src/rtl/b.sv" in result.stderr


def test_cases_read_from_the_root_fail(project):
    (project / "src/tb/cases.sv").write_text(CASES.replace('"dropped_cases=%s"', '"cases=%s"'))
    result = run(project)
    assert result.returncode == 1
    assert "dropped_cases" in result.stderr


def test_the_project_patch_names_what_eco_mk_names():
    patch = (ROOT / "eco" / "status_dropped.patch").read_text()
    # eco.mk reads the lines that start with '+++ b/'; the bench hook inside the patch has none of its own
    assert eco_design.patched_files(patch, "patch") == re.findall(r"^\+\+\+ b/(\S+)", patch, re.M)
