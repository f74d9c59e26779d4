#!/usr/bin/env python3
# ==============================================================================
# flush_seeds.py : flush run margins over seeds in two simulators
# ==============================================================================
"""usage: flush_seeds.py --folder DIR --seeds N [N ...] [--runs NAME ...]

Reads DIR/NAME/seed_N.log and seed_N.status for each run NAME and seed N.
Each judged instance prints a MARGIN line, in cycles in hand, and a negative
margin fails. A run must print nine margins of the other context's misses
and one of the reuse-page walk.
"""

import argparse
import os
import re
import sys

MARGIN = re.compile(r"^MARGIN (flush_other_context|reuse_walk) (-?\d+)$", re.M)
MARGINS_EXPECTED = {"flush_other_context": 9, "reuse_walk": 1}
LATE = re.compile(r"^ERROR: cycle \d+: miss (\d+) of another context in the flushing client not answered during "
                  r"the flush \((not answered|answered at \d+, (?:undecided|after the flush)), "
                  r"last busy sample -?\d+, first idle sample -?\d+\)$", re.M)
SLOW = re.compile(r"^ERROR: cycle \d+: reuse page walk: (?:not )?answered \d+ cycles after its first read at \d+, "
                  r"bound \d+$", re.M)
ERROR = re.compile(r"^ERROR: ", re.M)
SECOND_FLUSH = re.compile(r"^NOTE: flush under walks took at most \d+ cycles$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)


def read_run(folder, seed):
    """Return (margins by check, bench verdict, other errors) or (None, problem, 0)."""
    log = os.path.join(folder, f"seed_{seed}.log")
    status = os.path.join(folder, f"seed_{seed}.status")
    if not os.path.exists(log) or not os.path.exists(status):
        return None, "no log or status", 0
    with open(status) as handle:
        words = handle.read().split()
    if not words or not words[0].isdigit():
        return None, "no exit status", 0
    with open(log, errors="replace") as handle:
        text = handle.read()

    verdicts = VERDICT.findall(text)
    if len(verdicts) != 1:
        return None, f"exit {words[0]} without a bench verdict", 0
    if words[0] != "0" and verdicts[0] == "PASS":
        return None, f"exit {words[0]} after BENCH PASS", 0
    if not SECOND_FLUSH.search(text):
        return None, "second flush not reached", 0

    margins = {check: [] for check in MARGINS_EXPECTED}
    for check, value in MARGIN.findall(text):
        margins[check].append(int(value))
    for check, count in MARGINS_EXPECTED.items():
        if len(margins[check]) != count:
            return None, f"{len(margins[check])} {check} margins, expected {count}", 0

    # Every negative margin has its ERROR line and no other
    late = LATE.findall(text)
    for miss, how in late:
        if how == "not answered":
            return None, f"miss {miss} not answered", 0
    failing = sum(1 for value in margins["flush_other_context"] if value < 0)
    if failing != len(late):
        return None, f"{failing} negative flush_other_context margins against {len(late)} errors", 0
    slow = len(SLOW.findall(text))
    if (margins["reuse_walk"][0] < 0) != (slow == 1):
        return None, f"reuse_walk margin {margins['reuse_walk'][0]} against {slow} errors", 0
    others = len(ERROR.findall(text)) - len(late) - slow
    return margins, verdicts[0], others


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--runs", nargs="+", default=["sim", "verilator"])
    args = parser.parse_args(argv[1:])

    print(f"flush-seeds: {args.folder}")
    print("flush-seeds: least margin of the other context's misses, margin of the reuse-page walk, in cycles")
    print(f"{'seed':>4}" + "".join(f"  {run:>34}" for run in args.runs))

    failures = []
    least = {run: {check: [] for check in MARGINS_EXPECTED} for run in args.runs}
    for seed in args.seeds:
        row = f"{seed:>4}"
        for run in args.runs:
            margins, verdict, others = read_run(os.path.join(args.folder, run), seed)
            if margins is None:
                row += f"  {verdict:>34}"
                failures.append(f"{run} seed {seed}: {verdict}")
                continue
            flush = min(margins["flush_other_context"])
            reuse = margins["reuse_walk"][0]
            least[run]["flush_other_context"].append(flush)
            least[run]["reuse_walk"].append(reuse)
            cell = f"{flush} {reuse} bench {verdict}"
            row += f"  {cell:>34}"
            if flush < 0:
                failures.append(f"{run} seed {seed}: miss answered {-flush} cycles after the last busy sample")
            if reuse < 0:
                failures.append(f"{run} seed {seed}: reuse-page walk {-reuse} cycles over its bound")
            if others > 0:
                failures.append(f"{run} seed {seed}: BENCH FAIL with {others} other errors")
            elif verdict != "PASS" and flush >= 0 and reuse >= 0:
                failures.append(f"{run} seed {seed}: BENCH FAIL without an error line")
        print(row)

    for run in args.runs:
        for check, values in least[run].items():
            if values:
                print(f"flush-seeds: {run} {check} {min(values)} to {max(values)} over {len(values)} seeds")

    if failures:
        for failure in failures:
            print(f"flush-seeds: FAIL {failure}")
        return 1
    print("flush-seeds: PASS every seed in every simulator")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
