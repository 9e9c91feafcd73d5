#!/usr/bin/env python3
"""Writes the summary of a whole sign-off, a line for each build step, each
level's sign-off verdict and each of the project's own checks.

A step passes only when its exit status was recorded as 0. A level passes only
when the last line of its sign-off log starts with SIGNOFF PASS, and a check
only when each of its logs ends with "NAME PASS". A missing status, log or
verdict fails.

A failed own check whose target is a key without a colon in the pending list
is shown as OPEN with the list's reason, and the summary is then OPEN, not
PASS. A listed check that passes fails the summary, since its row must go.
"""
import argparse
import re
import sys
from pathlib import Path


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


def judge_check(steps, target, name, logs):
    problems = []
    status = exit_problem(steps, target)
    if status:
        problems.append(status)
    for log in logs or [str(steps / f"{target}.log")]:
        path = Path(log)
        if not path.is_file():
            problems.append(f"no log ({path} missing)")
            continue
        line = last_line(path)
        if line != f"{name} PASS":
            problems.append(f"{path} ends with '{line}'")
    return target, "FAIL" if problems else "PASS", "; ".join(problems) or None


FLOW_GATE_KEY = re.compile(r"^\w+_(setup|hold|electrical|drc)$")


def read_pending(path):
    """The project's own rows of the pending list: a key without a colon and
    its reason. The sign-off command's rows (NAME:CHECK...) are its own."""
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" in key:
            continue
        # the flow gate's rows (LEVEL_STAGE_CHECK), which make ci judges
        if FLOW_GATE_KEY.match(key):
            continue
        if not reason.strip():
            raise SystemExit(f"{path}:{number}: the row for {key} gives no reason")
        rows[key] = reason.strip()
    return rows


def apply_pending(results, pending):
    """Marks listed failures OPEN and listed passes as failures."""
    judged = []
    for label, verdict, problem in results:
        if label in pending:
            if verdict == "FAIL":
                verdict, problem = "OPEN", f"listed: {pending[label]}; {problem}"
            else:
                verdict, problem = "FAIL", "listed in the pending list but passes: remove its row"
        judged.append((label, verdict, problem))
    return judged


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("steps", type=Path, help="folder of the steps' logs and exit statuses")
    parser.add_argument("summary", type=Path, help="file that the summary is written to")
    parser.add_argument("--build", action="append", default=[], metavar="TARGET")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL")
    parser.add_argument("--check", action="append", nargs="+", default=[], metavar="TARGET NAME [LOG]",
                        help="a check's target, the name its logs end with, and its logs "
                             "(the step's own log where none is given)")
    parser.add_argument("--pending", type=Path, help="the pending list whose own rows mark a failed check open")
    args = parser.parse_args()

    results = [judge_build(args.steps, step) for step in args.build]
    results += [judge_level(args.steps, level) for level in args.level]
    for check in args.check:
        if len(check) < 2:
            parser.error(f"--check {' '.join(check)}: give a target and a name")
        results.append(judge_check(args.steps, check[0], check[1], check[2:]))
    if not results:
        parser.error("nothing to judge")
    if args.pending:
        pending = read_pending(args.pending)
        unknown = sorted(set(pending) - {label for label, _, _ in results})
        if unknown:
            parser.error(f"{args.pending} lists {', '.join(unknown)}, which this summary does not judge")
        results = apply_pending(results, pending)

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
