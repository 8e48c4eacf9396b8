#!/usr/bin/env python3
"""CI lane summary"""

import argparse
import sys
import time
from pathlib import Path


def read_steps(path):
    steps = {}
    if not path.exists():
        return steps, []
    errors = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            errors.append(f"{path}:{number}: unreadable line {line!r}")
            continue
        name, start, end, status = fields
        try:
            steps[name] = (int(start), int(end), int(status))
        except ValueError:
            errors.append(f"{path}:{number}: unreadable line {line!r}")
    return steps, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=Path)
    parser.add_argument("--start", type=int, required=True)
    parser.add_argument("--make-status", type=int, required=True)
    parser.add_argument("--lane", action="append", required=True, help="NAME=STEP,STEP,...")
    args = parser.parse_args()

    end = int(time.time())
    failed = []
    rows = []

    # judge each lane by its steps, in the order they must run
    for lane in args.lane:
        name, _, names = lane.partition("=")
        expected = [step for step in names.split(",") if step]
        steps, errors = read_steps(args.logs / f"{name}.steps")
        for error in errors:
            print(f"ci: {error}")
        busy = sum(steps[step][1] - steps[step][0] for step in expected if step in steps)
        finished = max((steps[step][1] for step in steps), default=None)
        problem = None
        for step in expected:
            if step not in steps:
                problem = f"{step} did not run"
                break
            if steps[step][2] != 0:
                problem = f"{step} failed with status {steps[step][2]}"
                break
        extra = sorted(set(steps) - set(expected))
        if problem is None and extra:
            problem = f"unexpected steps {', '.join(extra)}"
        if problem is None and errors:
            problem = "unreadable step file"
        if problem:
            failed.append(name)
        ended = "-" if finished is None else f"{(finished - args.start) / 60:.1f}"
        rows.append((name, "PASS" if problem is None else "FAIL", f"{busy / 60:.1f}", ended,
                     problem or ", ".join(f"{step} {(steps[step][1] - steps[step][0]) / 60:.1f}"
                                          for step in expected)))

    # table of lanes, minutes
    print(f"{'lane':<8} {'result':<6} {'busy':>6} {'ended':>6}  steps (minutes) or failure")
    for name, result, busy, ended, note in rows:
        print(f"{name:<8} {result:<6} {busy:>6} {ended:>6}  {note}")
    print(f"ci: wall time {(end - args.start) / 60:.1f} minutes")

    if args.make_status != 0:
        print(f"ci: FAIL, the lanes' make ended with status {args.make_status}")
    if failed:
        print(f"ci: FAIL in lane {', '.join(failed)}, see {args.logs}/LANE.log")
    if failed or args.make_status != 0:
        return 1
    print("ci: PASS, every lane passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
