#!/usr/bin/env python3
# ==============================================================================
# flush_seeds.py : flush run slack over seeds in two simulators
# ==============================================================================
"""usage: flush_seeds.py --folder DIR --seeds N [N ...] [--runs NAME ...]

Reads DIR/NAME/seed_N.log and seed_N.status for each run NAME and seed N.
The slack is the last busy poll's send cycle less the answer cycle of the
latest of misses 0 to 8 of the other context, so 0 or less fails.
"""

import argparse
import os
import re
import sys

SLACK_NOTE = re.compile(r"^NOTE: other context's misses answered at least (-?\d+) cycles before the last busy poll$",
                        re.M)
LATE = re.compile(r"^ERROR: cycle \d+: miss (\d+) of another context in the flushing client not answered during "
                  r"the flush \((?:answered at (\d+)|not answered), last busy poll sent at (\d+)\)$", re.M)
ERROR = re.compile(r"^ERROR: ", re.M)
SECOND_FLUSH = re.compile(r"^NOTE: flush under walks took at most \d+ cycles$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)


def read_run(folder, seed):
    """Return (slack, bench verdict, other errors) or (None, problem, 0)."""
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
    notes = SLACK_NOTE.findall(text)
    if len(notes) != 1:
        return None, "no slack line", 0

    # The note covers the misses in time, each ERROR line one that was late
    slack = int(notes[0])
    late = LATE.findall(text)
    for miss, answer, poll in late:
        if not answer:
            return None, f"miss {miss} not answered", 0
        slack = min(slack, int(poll) - int(answer))
    if (slack <= 0) != bool(late):
        return None, f"slack {slack} disagrees with {len(late)} late misses", 0
    others = len(ERROR.findall(text)) - len(late)
    return slack, verdicts[0], others


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--runs", nargs="+", default=["sim", "verilator"])
    args = parser.parse_args(argv[1:])

    print(f"flush-seeds: {args.folder}")
    print("flush-seeds: cycles in hand of misses 0 to 8 of the other context before the last busy poll")
    print(f"{'seed':>4}" + "".join(f"  {run:>24}" for run in args.runs))

    failures = []
    slacks = {run: [] for run in args.runs}
    for seed in args.seeds:
        row = f"{seed:>4}"
        for run in args.runs:
            slack, verdict, others = read_run(os.path.join(args.folder, run), seed)
            if slack is None:
                row += f"  {verdict:>24}"
                failures.append(f"{run} seed {seed}: {verdict}")
                continue
            slacks[run].append(slack)
            cell = f"{slack} bench {verdict}"
            row += f"  {cell:>24}"
            if slack <= 0:
                failures.append(f"{run} seed {seed}: miss answered {-slack} cycles after the last busy poll")
            if verdict != "PASS":
                failures.append(f"{run} seed {seed}: BENCH FAIL with {others} other errors")
        print(row)

    for run in args.runs:
        if slacks[run]:
            print(f"flush-seeds: {run} slack {min(slacks[run])} to {max(slacks[run])} "
                  f"over {len(slacks[run])} seeds")

    if failures:
        for failure in failures:
            print(f"flush-seeds: FAIL {failure}")
        return 1
    print("flush-seeds: PASS every seed in every simulator")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
