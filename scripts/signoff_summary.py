#!/usr/bin/env python3
"""Writes the summary of a whole sign-off, a line for each build step, each
level's sign-off verdict and each of the project's own checks.

A step passes only when its exit status was recorded as 0. A level passes only
when the last line of its sign-off log starts with SIGNOFF PASS, and a check
only when each of its logs ends with "NAME PASS". A missing status, log or
verdict fails.

A failed own check that has a row in the pending list is shown as OPEN, and
the summary is then OPEN, not PASS, only when each failure that its logs name
is a figure that the row waives, no worse than the row's value. Any other
failure fails the summary, and so does a listed check that passes, since its
row must go.
"""
import argparse
import re
import sys
from pathlib import Path

from pending import describe, own_rows, worse


def last_line(path):
    lines = path.read_text(errors="replace").splitlines()
    return lines[-1].strip() if lines else ""


def exit_problem(steps, step):
    path = steps / f"{step}.exit"
    if not path.is_file():
        return f"no exit status ({path} missing)"
    status = path.read_text().strip()
    if status != "0":
        return f"exit {status or 'unrecorded'}"
    return None


def judge_build(steps, step):
    problem = exit_problem(steps, step)
    return step, "FAIL" if problem else "PASS", problem


def judge_level(steps, level):
    log = steps / f"{level}.log"
    if not log.is_file():
        return f"sign-off {level}", "FAIL", f"no log ({log} missing)"
    verdict = last_line(log)
    if not verdict.startswith("SIGNOFF "):
        return f"sign-off {level}", "FAIL", f"no verdict, the log ends with '{verdict}'"
    problem = None if verdict.split()[1:2] == ["PASS"] else "only SIGNOFF PASS signs a level off"
    if problem is None:
        problem = exit_problem(steps, level)
    return f"sign-off {level}", verdict, problem


# failure lines of the own checks that give figures, by the name that their
# logs end with: the lines' prefix, the line that gives the corner, and a
# pattern for each figure
FIGURE_LINES = {
    "FLAT TIMING": ("flat_timing: ", r"^\S+ flat with .* at (\w+), parasitics", [
        ("setup", r"setup slack (-?[\d.]+) ps(, under the target of \S+ ps)?"),
        ("hold", r"hold slack (-?[\d.]+) ps"),
        ("insertion", r"insertion on \S+ reaches (-?[\d.]+) ps"),
        ("skew", r"sinks of \S+ lie (-?[\d.]+) ps apart"),
    ]),
    "ECO TOUCH-UP": ("eco_touch_up: ", r"^setup at (\w+) -?[\d.]+ ps before the ECO", [
        ("setup", r"setup is (-?[\d.]+) ps before the ECO, which closes it"),
    ]),
}


def waive(path, name, key, bounds):
    """The failures of a failed log that the row waives, and the others."""
    if name not in FIGURE_LINES:
        return [], [f"{name} gives no figure that the row {key} can waive"]
    prefix, corner_line, patterns = FIGURE_LINES[name]
    text = path.read_text(errors="replace")
    corner = re.search(corner_line, text, re.M)
    failures = [line[len(prefix):] for line in text.splitlines() if line.startswith(prefix)]
    if not failures:
        return [], [f"{path} names no failure"]

    waived, others = [], []
    for failure in failures:
        for figure, pattern in patterns:
            match = re.fullmatch(pattern, failure)
            if match:
                break
        else:
            others.append(f"{path}: {failure}, which is no figure")
            continue
        if corner is None:
            others.append(f"{path}: {failure}, at no corner that the log names")
            continue
        value = float(match.group(1))
        bound = bounds.get((figure, corner.group(1)))
        if bound is None:
            others.append(f"{path}: {failure}, which the row {key} does not waive")
        elif worse(figure, value, bound):
            others.append(f"{path}: {failure}, worse than the row {key}, which waives "
                          f"{describe(figure, corner.group(1), bound)}")
        else:
            waived.append(f"{failure} ({corner.group(1)})")
    return waived, others


def judge_check(steps, target, name, logs, row=None):
    problems = []
    waived = []
    failed = False
    for log in logs or [str(steps / f"{target}.log")]:
        path = Path(log)
        if not path.is_file():
            problems.append(f"no log ({path} missing)")
            continue
        line = last_line(path)
        if line == f"{name} PASS":
            continue
        failed = True
        if row is None or line != f"{name} FAIL":
            problems.append(f"{path} ends with '{line}'")
            continue
        found, others = waive(path, name, target, row[0])
        waived += found
        problems += others

    # a listed check that failed exits nonzero, which its logs explain
    status = exit_problem(steps, target)
    if status and not (failed and row and re.fullmatch(r"exit \d+", status)):
        problems.insert(0, status)

    if problems:
        return target, "FAIL", "; ".join(problems)
    if failed:
        return target, "OPEN", f"listed: {row[1]}; waived: {'; '.join(waived)}"
    if row:
        return target, "FAIL", "listed in the pending list but passes: remove its row"
    return target, "PASS", None


# the flow gate's rows (LEVEL_STAGE_CHECK), which make ci judges
FLOW_GATE_KEY = re.compile(r"^\w+_(setup|hold|electrical|drc)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("steps", type=Path, help="folder of the steps' logs and exit statuses")
    parser.add_argument("summary", type=Path, help="file that the summary is written to")
    parser.add_argument("--build", action="append", default=[], metavar="TARGET")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL")
    parser.add_argument("--check", action="append", nargs="+", default=[], metavar="TARGET NAME [LOG]",
                        help="a check's target, the name its logs end with, and its logs "
                             "(the step's own log where none is given)")
    parser.add_argument("--pending", type=Path, help="the pending list whose own rows waive figures of a failed check")
    args = parser.parse_args()

    pending = {}
    if args.pending:
        pending = {key: row for key, row in own_rows(args.pending).items() if not FLOW_GATE_KEY.match(key)}
        unknown = sorted(set(pending) - {check[0] for check in args.check})
        if unknown:
            parser.error(f"{args.pending} lists {', '.join(unknown)}, which is no own check of this summary")

    results = [judge_build(args.steps, step) for step in args.build]
    results += [judge_level(args.steps, level) for level in args.level]
    for check in args.check:
        if len(check) < 2:
            parser.error(f"--check {' '.join(check)}: give a target and a name")
        results.append(judge_check(args.steps, check[0], check[1], check[2:], pending.get(check[0])))
    if not results:
        parser.error("nothing to judge")

    width = max(len(label) for label, _, _ in results)
    lines = []
    for label, verdict, problem in results:
        line = f"{label:<{width}}  {verdict}"
        if problem:
            line += f"  ({problem})"
        lines.append(line)
    failed = sum(1 for _, verdict, problem in results if verdict != "OPEN" and (problem or verdict == "FAIL"))
    listed = sum(1 for _, verdict, _ in results if verdict == "OPEN")
    if failed:
        lines.append(f"SIGNOFF SUMMARY FAIL: {failed} of {len(results)} steps failed")
    elif listed:
        lines.append(f"SIGNOFF SUMMARY OPEN: {listed} of {len(results)} steps failed and are listed as open")
    else:
        lines.append(f"SIGNOFF SUMMARY PASS: {len(results)} steps")

    text = "\n".join(lines) + "\n"
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
