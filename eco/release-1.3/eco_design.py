#!/usr/bin/env python3
"""Writes the ECO's design description from the project's design.json and the
ECO patch.

Files that the patch changes or adds are taken from the patched copy (SRC);
every other file keeps its project path, so that the partition's RTL is the
project's own. The bench is the copy of the locked bench with the bench hook
applied, with the directed cases that the hook includes: the copy's tb/ is an
include folder, the cases' hex files in the copy are data, and each directed
case adds a run to the locked runs. Spec and model are the patched copies.

Anything that can't be resolved (a missing file, a patch or hook that names no
file, a directed case without a test name or a hex file) stops it with exit 1.

usage: eco_design.py [--design design.json] [--patch eco/status_dropped.patch]
                     [--src build/eco/src] [--hook eco/bench_dropped.diff]
                     [--out build/eco/design.json]
"""
import argparse
import json
import re
import sys
from pathlib import Path


class EcoError(Exception):
    pass


# the locked run that the directed cases follow
HOST_RUN = "commands"
# the commands run ends near 8 us and the directed cases near 50 us, against the
# bench's default watchdog of 60 us
HOST_WATCHDOG_NS = 200000


def patched_files(text, what):
    """The files that a unified diff changes or adds, by their paths after the change."""
    files = []
    lines = text.split("\n")
    at = 0
    while at < len(lines):
        line = lines[at]
        hunk = re.match(r"@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@", line)
        if hunk:
            old = int(hunk[1]) if hunk[1] is not None else 1
            new = int(hunk[2]) if hunk[2] is not None else 1
            at += 1
            # the hunk's body: its lines are counted, so that a diff inside the diff is no header
            while old > 0 or new > 0:
                if at >= len(lines):
                    raise EcoError(f"{what}: a hunk ends early")
                body = lines[at]
                if body.startswith("\\"):
                    pass
                elif body.startswith("+"):
                    new -= 1
                elif body.startswith("-"):
                    old -= 1
                else:
                    old -= 1
                    new -= 1
                at += 1
            continue
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            if name == "/dev/null":
                raise EcoError(f"{what}: the patch deletes {lines[at - 1][4:].strip()}, which this script does not handle")
            if not name.startswith("b/"):
                raise EcoError(f"{what}: '{line}' is not a path of the form b/PATH (patch -p1)")
            files.append(name[2:])
        elif re.match(r"(rename|copy) (from|to) ", line):
            raise EcoError(f"{what}: the patch renames or copies a file ({line}), which this script does not handle")
        at += 1
    if not files:
        raise EcoError(f"{what}: the patch names no file")
    return list(dict.fromkeys(files))


def directed_cases(hook_text, cases_text, where):
    """(task, [test names]) of the directed cases: the task that the hook sends unknown test names to,
    and the names that its case statement takes."""
    routed = re.findall(r"^\+\s*default\s*:\s*(\w+)\s*\(\s*test_name\s*\)\s*;", hook_text, re.M)
    if len(routed) != 1:
        raise EcoError("the bench hook does not route unknown test names to one task "
                       f"(found {len(routed)} 'default: TASK(test_name);' lines)")
    task = routed[0]
    body = re.search(rf"\btask\s+(?:automatic\s+)?{task}\s*\((.*?)\bendtask\b", cases_text, re.S)
    if not body:
        raise EcoError(f"{where}: there is no task {task}, to which the bench hook sends unknown test names")
    names = re.findall(r'^\s*"([^"]+)"\s*:', body[1], re.M)
    if not names:
        raise EcoError(f"{where}: task {task} takes no test name")
    return task, names


def run(args):
    root = Path(args.root)
    design_path = root / args.design
    if not design_path.is_file():
        raise EcoError(f"{args.design}: no such file")
    design = json.loads(design_path.read_text())
    src = Path(args.src)
    if not (root / src).is_dir():
        raise EcoError(f"{src}: the patched copy does not exist (make eco-source)")
    patch_path = root / args.patch
    if not patch_path.is_file():
        raise EcoError(f"{args.patch}: no such file")
    patched = patched_files(patch_path.read_text(), args.patch)
    hook_path = root / src / args.hook
    if not hook_path.is_file():
        raise EcoError(f"{src / args.hook}: the bench hook is missing from the copy")
    hook_text = hook_path.read_text()
    hooked = patched_files(hook_text, str(src / args.hook))
    changed = set(patched) | set(hooked)
    for name in sorted(changed):
        if not (root / src / name).is_file():
            raise EcoError(f"{src / name}: the patch names it, but the copy does not hold it")

    def mapped(name, what):
        path = str(src / name) if name in changed else name
        if not (root / path).exists():
            raise EcoError(f"{what}: {path} does not exist")
        return path

    eco = dict(design)
    eco["files"] = [mapped(name, "files") for name in design["files"]]
    added_rtl = [name for name in patched if name.startswith("rtl/") and name not in design["files"]]
    if added_rtl:
        raise EcoError(f"the patch adds RTL that design.json does not list, so its place is unknown: {', '.join(added_rtl)}")
    eco["inc"] = [mapped(name, "inc") for name in design.get("inc") or []]
    for key in ("spec", "model"):
        if design.get(key) is not None:
            eco[key] = mapped(design[key], key)
    flow = dict(design.get("flow") or {})
    if flow.get("config"):
        flow["config"] = mapped(flow["config"], "flow.config")
    if flow.get("sdc"):
        flow["sdc"] = [mapped(name, "flow.sdc") for name in flow["sdc"]]
    eco["flow"] = flow

    bench = dict(design["bench"])
    bench["files"] = [mapped(name, "bench.files") for name in design["bench"]["files"]]
    if not any(name in hooked for name in design["bench"]["files"]):
        raise EcoError(f"the bench hook {args.hook} changes none of the bench's files")
    # the files that the bench includes, found in the folders of the copy's bench files
    inc = [mapped(name, "bench.inc") for name in design["bench"].get("inc") or []]
    included = []
    for name in bench["files"]:
        for wanted in re.findall(r'^\s*`include\s+"([^"]+)"', (root / name).read_text(), re.M):
            found = [folder for folder in [*inc, str(Path(name).parent)] if (root / folder / wanted).is_file()]
            if not found:
                raise EcoError(f"{name} includes {wanted}, which is in none of the folders {', '.join([*inc, str(Path(name).parent)])}")
            if found[0] not in inc:
                inc.append(found[0])
            included.append(Path(found[0]) / wanted)
    bench["inc"] = inc

    if not included:
        raise EcoError("the patched bench includes no file of directed cases")
    task = names = cases_file = None
    for path in included:
        try:
            task, names = directed_cases(hook_text, (root / path).read_text(), str(path))
            cases_file = path
            break
        except EcoError as error:
            missing = error
    if cases_file is None:
        raise missing
    cases_text = (root / cases_file).read_text()
    cases_dir = src / "tests" / "cases"
    data = list(design["bench"].get("data") or [])
    loaded = list(dict.fromkeys(re.findall(r'\bload_\w*case\s*\(\s*"([^"]+)"\s*\)', cases_text)))
    if not loaded:
        raise EcoError(f"{cases_file} loads no case file")
    for name in names:
        if name not in loaded:
            raise EcoError(f"{cases_file}: test {name} of {task} loads no case file of its name")
    for name in loaded:
        hex_file = cases_dir / f"{name}.hex"
        if not (root / hex_file).is_file():
            raise EcoError(f"{hex_file}: the directed case's file is missing (generate it with the copy's model/gen_status_dropped.py)")
        data.append(str(hex_file))
    bench["data"] = data
    if '"dropped_cases=' not in cases_text:
        raise EcoError(f"{cases_file} reads its case files from tests/cases in the project's root, where runs start, "
                       f"but they lie in {cases_dir}; it takes no +dropped_cases=FOLDER")
    # the bench runs from the project's root; the directed cases' files lie in the copy
    # The directed cases run after the locked commands run, in its simulation,
    # since the bench may have no more runs than the locked ones.
    runs = list(design["bench"]["plusargs"])
    hosts = [index for index, run in enumerate(runs) if run.split()[0] == f"+test={HOST_RUN}"]
    if len(hosts) != 1:
        raise EcoError(f"{design_path}: {len(hosts)} runs of +test={HOST_RUN}, which the directed cases follow")
    if '$test$plusargs("status_dropped")' not in hook_text:
        raise EcoError("the bench hook does not run the directed cases on +status_dropped")
    runs[hosts[0]] += f" +status_dropped +dropped_cases={cases_dir} +watchdog_ns={HOST_WATCHDOG_NS}"
    bench["plusargs"] = runs
    eco["bench"] = bench

    out = root / args.out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(eco, indent=2) + "\n")
    print(f"{args.out}: {len(eco['files'])} RTL files, {sum(name.startswith(str(src)) for name in eco['files'])} from {src}; "
          f"{len(bench['plusargs'])} bench runs, the {HOST_RUN} run followed by {len(names)} directed cases ({', '.join(names)})")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--root", default=".", help="the project's root; all other paths are relative to it")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", default="eco/status_dropped.patch")
    parser.add_argument("--src", default="build/eco/src", help="the patched copy")
    parser.add_argument("--hook", default="eco/bench_dropped.diff", help="the bench hook, by its path in the copy")
    parser.add_argument("--out", default="build/eco/design.json")
    args = parser.parse_args()
    try:
        run(args)
    except (EcoError, OSError, ValueError, KeyError) as error:
        print(f"eco_design.py: {type(error).__name__ + ': ' if not isinstance(error, EcoError) else ''}{error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
