#!/usr/bin/env python3
# ==============================================================================
# grant_check.py : bank grant check results of the bench runs
# ==============================================================================
"""usage: grant_check.py --folder DIR --tests NAME [NAME ...] [--bad]"""

import argparse
import json
import os
import re
import sys

SIMULATORS = ("verilator", "simulator")
TIMED_OUT = 124

COUNTS = re.compile(r"^GRANT-CHECK bank (\d+) cycles (\d+) checked (\d+) lost (\d+)$", re.M)
FIRED = re.compile(r"a_grant_when_eligible")


def bench_verdict(text, status):
    """The bench's own verdict, read as the sign-off reads it."""
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL"
    if not lines:
        return "none"
    if status != 0 and not FIRED.search(text):
        return f"exit {status}"
    return "PASS"


def read_run(folder, simulator, test):
    """Return the run's figures, or the reason it cannot be read."""
    log = os.path.join(folder, simulator, f"{test}.log")
    status_file = os.path.join(folder, simulator, f"{test}.status")
    if not os.path.exists(log) or not os.path.exists(status_file):
        return None, "no log or status"
    with open(status_file) as handle:
        words = handle.read().split()
    if len(words) != 2:
        return None, "unreadable status"
    status, seconds = int(words[0]), int(words[1])
    if status == TIMED_OUT:
        return None, f"timed out after {seconds} s"
    with open(log, errors="replace") as handle:
        text = handle.read()

    # Verilator stops at the first failed assertion, before the counts
    fired = len(FIRED.findall(text))
    banks = {}
    for bank, cycles, checked, lost in COUNTS.findall(text):
        if int(bank) in banks:
            return None, f"bank {bank} printed twice"
        banks[int(bank)] = {"cycles": int(cycles), "checked": int(checked), "lost": int(lost)}
    if not banks and fired:
        return {"status": status, "seconds": seconds, "banks": {}, "fired": fired, "bench": "stop"}, None
    if not banks or sorted(banks) != list(range(len(banks))):
        return None, f"exit {status}, no count for every bank"
    if any(entry["cycles"] == 0 for entry in banks.values()):
        return None, "a bank counted no cycle out of reset"

    result = {
        "status": status,
        "seconds": seconds,
        "banks": banks,
        "fired": fired,
        "bench": bench_verdict(text, status),
    }
    return result, None


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args(argv[1:])

    failures = []
    if not args.bad:
        with open("design.json") as handle:
            listed = [arg.partition("=")[2] for arg in json.load(handle)["bench"]["plusargs"]]
        if sorted(listed) != sorted(args.tests):
            failures.append(f"the tests {' '.join(args.tests)} are not those of design.json")

    print(f"grant-check: {args.folder}")
    print(f"{'simulator':<10}  {'test':<12}  {'bench':<6}  {'seconds':>7}  {'bank':>4}  {'cycles':>8}  {'checked':>8}  {'lost':>5}  grant check")
    banks_seen = set()
    checked = {}
    fired_in = {}
    for simulator in SIMULATORS:
        for test in args.tests:
            result, problem = read_run(args.folder, simulator, test)
            if problem:
                print(f"{simulator:<10}  {test:<12}  {'-':<6}  {'-':>7}  {'-':>4}  {'-':>8}  {'-':>8}  {'-':>5}  {problem}")
                failures.append(f"{simulator} {test}: {problem}")
                continue
            lost = sum(entry["lost"] for entry in result["banks"].values())
            verdict = "fired" if result["fired"] or lost else "held"
            if result["banks"] and result["fired"] and lost != result["fired"]:
                verdict = f"fired {result['fired']} times against {lost} lost"
                failures.append(f"{simulator} {test}: {verdict}")
            if not result["banks"]:
                print(f"{simulator:<10}  {test:<12}  {result['bench']:<6}  {result['seconds']:>7}  {'-':>4}  {'-':>8}  {'-':>8}  "
                      f"{'-':>5}  fired, stopped before the counts")
            for bank, entry in sorted(result["banks"].items()):
                print(f"{simulator:<10}  {test:<12}  {result['bench']:<6}  {result['seconds']:>7}  {bank:>4}  "
                      f"{entry['cycles']:>8}  {entry['checked']:>8}  {entry['lost']:>5}  {verdict}")
                banks_seen.add(bank)
                checked[(simulator, bank)] = checked.get((simulator, bank), 0) + entry["checked"]
            if verdict == "fired":
                fired_in.setdefault(simulator, []).append(test)
            if not args.bad and verdict != "held":
                failures.append(f"{simulator} {test}: the check fired, {max(lost, result['fired'])} bank cycles lost")

    for (simulator, bank), count in sorted(checked.items()):
        if count == 0:
            failures.append(f"{simulator}: bank {bank} had no eligible request in any run")
    if args.bad:
        for simulator in SIMULATORS:
            if simulator not in fired_in:
                failures.append(f"{simulator}: the check did not fire on the faulty arbiter")

    if failures:
        for failure in failures:
            print(f"grant-check: FAIL {failure}")
        return 1
    if args.bad:
        print(f"grant-check: PASS the check fired on the faulty arbiter in {' and '.join(SIMULATORS)}")
    else:
        print(f"grant-check: PASS every bank granted in every cycle with an eligible request, "
              f"{len(args.tests)} tests in {' and '.join(SIMULATORS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
