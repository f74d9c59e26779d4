#!/usr/bin/env python3
# ==============================================================================
# ring_check.py : ring run results over periods, seeds, simulators
# ==============================================================================
"""usage: ring_check.py --folder DIR --verilator RUN ... --simulator RUN ... [--bad MESSAGE]

Reads DIR/SIMULATOR/RUN.log and RUN.status, where RUN is PERIOD_SEED. A good
run ends with BENCH PASS, exit status 0, no ERROR line and a MARGIN line of
the waiting host that is 0 or more. With --bad every run must end with BENCH
FAIL and an ERROR line that holds MESSAGE.
"""

import argparse
import os
import re
import sys

TIMED_OUT = 124

VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)
ERROR = re.compile(r"^ERROR: .*$", re.M)
MARGIN = re.compile(r"^MARGIN ring_status_clear (-?\d+)$", re.M)
READS = re.compile(r"^NOTE: STATUS reads: (\d+) during the tag clear, (\d+) across its end, (\d+) after it$", re.M)


def read_run(folder, simulator, run):
    """Return the run's figures, or the reason it cannot be read."""
    log = os.path.join(folder, simulator, f"{run}.log")
    status_file = os.path.join(folder, simulator, f"{run}.status")
    if not os.path.exists(log) or not os.path.exists(status_file):
        return None, "no log or status"
    with open(status_file) as handle:
        words = handle.read().split()
    if len(words) != 2 or not all(word.isdigit() for word in words):
        return None, "unreadable status"
    status, seconds = int(words[0]), int(words[1])
    if status == TIMED_OUT:
        return None, f"timed out after {seconds} s"
    with open(log, errors="replace") as handle:
        text = handle.read()

    verdicts = VERDICT.findall(text)
    if len(verdicts) != 1:
        return None, f"exit {status} without one bench verdict"
    margins = MARGIN.findall(text)
    reads = READS.findall(text)
    return {
        "status": status,
        "seconds": seconds,
        "verdict": verdicts[0],
        "errors": ERROR.findall(text),
        "margin": int(margins[0]) if len(margins) == 1 else None,
        "reads": tuple(int(count) for count in reads[0]) if len(reads) == 1 else None,
    }, None


def judge(result, message):
    """Return the reason a run is not as it must be, or None."""
    if message is not None:
        if result["verdict"] != "FAIL":
            return "the run passed on the bad input"
        if result["status"] != 0:
            return f"exit {result['status']} after BENCH FAIL"
        if not any(message in line for line in result["errors"]):
            return f"failed without '{message}'"
        return None
    if result["verdict"] != "PASS":
        return f"BENCH FAIL: {result['errors'][0] if result['errors'] else 'no ERROR line'}"
    if result["status"] != 0:
        return f"exit {result['status']} after BENCH PASS"
    if result["errors"]:
        return f"ERROR line after BENCH PASS: {result['errors'][0]}"
    if result["margin"] is None:
        return "no MARGIN line"
    if result["margin"] < 0:
        return f"margin {result['margin']}"
    if result["reads"] is None:
        return "no STATUS read count"
    if result["reads"][0] == 0:
        return "no STATUS read during the tag clear"
    return None


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--verilator", nargs="+", required=True)
    parser.add_argument("--simulator", nargs="+", required=True)
    parser.add_argument("--bad")
    args = parser.parse_args(argv[1:])

    print(f"ring-check: {args.folder}")
    print(f"{'simulator':<10}  {'period':>6}  {'seed':>4}  {'bench':<5}  {'seconds':>7}  {'margin':>6}  "
          f"{'during':>6}  {'across':>6}  {'after':>5}  result")
    failures = []
    margins = []
    for simulator, runs in (("verilator", args.verilator), ("simulator", args.simulator)):
        for run in runs:
            period, _, seed = run.partition("_")
            result, problem = read_run(args.folder, simulator, run)
            if problem is None:
                problem = judge(result, args.bad)
            if result is None:
                print(f"{simulator:<10}  {period:>6}  {seed:>4}  {'-':<5}  {'-':>7}  {'-':>6}  "
                      f"{'-':>6}  {'-':>6}  {'-':>5}  {problem}")
            else:
                margin = "-" if result["margin"] is None else result["margin"]
                reads = result["reads"] or ("-", "-", "-")
                print(f"{simulator:<10}  {period:>6}  {seed:>4}  {result['verdict']:<5}  {result['seconds']:>7}  "
                      f"{margin:>6}  {reads[0]:>6}  {reads[1]:>6}  {reads[2]:>5}  {problem or 'as required'}")
                if result["margin"] is not None:
                    margins.append(result["margin"])
            if problem:
                failures.append(f"{simulator} {run}: {problem}")

    if failures:
        for failure in failures:
            print(f"ring-check: FAIL {failure}")
        return 1
    if args.bad:
        print(f"ring-check: PASS the ring run failed on the bad input with '{args.bad}'")
    else:
        print(f"ring-check: PASS {len(args.verilator) + len(args.simulator)} ring runs, "
              f"MARGIN ring_status_clear {min(margins)} to {max(margins)} core cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
