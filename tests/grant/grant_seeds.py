#!/usr/bin/env python3
# ==============================================================================
# grant_seeds.py : grant_pct, lost grants and idle-bank reasons over seeds
# ==============================================================================
"""usage: grant_seeds.py --folder DIR --seeds N [N ...] [--limit PCT]"""

import argparse
import os
import re
import statistics
import sys

REASONS = ("fill_slot", "none", "retry", "miss_hold", "clear_flush", "other")
LOAD = ("lookups", "misses", "retries", "evictions", "misses_again", "walks", "directory_misses", "axi_reads")

FIGURE = re.compile(r"^FIGURE grant_pct (\d+)$", re.M)
COUNTERS = re.compile(r"^NOTE: PERF_CYCLES (\d+), PERF_GRANTS (\d+),", re.M)
ALL = re.compile(r"^GRANT all cycles (\d+)((?: \w+ \d+)+)$", re.M)
BANK = re.compile(r"^GRANT bank (\d+) cycles (\d+)", re.M)
WINDOW = re.compile(r"^GRANT window cycles (\d+) grants (\d+)$", re.M)
LOAD_LINE = re.compile(r"^GRANT load window((?: \w+ \d+)+)$", re.M)
LOST = re.compile(r"^GRANT lost_eligible((?: bank\d+ \d+)+)$", re.M)
CHECK = re.compile(r"^GRANT-CHECK bank (\d+) cycles (\d+) checked (\d+) lost (\d+)$", re.M)


def pairs(text):
    words = text.split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def read_seed(folder, seed):
    """Return the seed's figures, or the reason it cannot be read."""
    log = os.path.join(folder, f"seed_{seed}.log")
    status = os.path.join(folder, f"seed_{seed}.status")
    if not os.path.exists(log) or not os.path.exists(status):
        return None, "no log or status"
    with open(status) as handle:
        words = handle.read().split()
    with open(log, errors="replace") as handle:
        text = handle.read()
    if "grant check: bank" in text:
        return None, "the grant check fired"
    if not words or words[0] != "0":
        return None, f"simulation exited {words[0] if words else 'without status'}"
    if "BENCH PASS" not in text:
        return None, "no BENCH PASS"
    if "ERROR: grant observer" in text:
        return None, "observer disagrees with the registered grants"
    figure = FIGURE.findall(text)
    counters = COUNTERS.search(text)
    totals = ALL.search(text)
    window = WINDOW.search(text)
    load = LOAD_LINE.search(text)
    lost = LOST.search(text)
    checks = CHECK.findall(text)
    if len(figure) != 1:
        return None, "no grant_pct figure"
    if not (counters and totals and window and load and lost):
        return None, "observer lines missing"

    perf_cycles, perf_grants = int(counters.group(1)), int(counters.group(2))
    if (int(window.group(1)), int(window.group(2))) != (perf_cycles, perf_grants):
        return None, (f"observer window {window.group(1)} cycles {window.group(2)} grants, "
                      f"counters {perf_cycles} and {perf_grants}")
    bank_cycles = int(totals.group(1))
    reasons = pairs(totals.group(2))
    banks = len(BANK.findall(text))
    if banks == 0 or bank_cycles != banks * perf_cycles or sum(reasons.values()) != bank_cycles:
        return None, "reason counts do not add up to the bank cycles"
    if reasons.get("granted") != perf_grants:
        return None, "granted cycles differ from PERF_GRANTS"
    missing = [name for name in REASONS + ("granted",) if name not in reasons]
    figures = pairs(load.group(1))
    missing += [name for name in LOAD if name not in figures]
    if missing:
        return None, "unparsed " + " ".join(missing)
    if sorted(int(check[0]) for check in checks) != list(range(banks)):
        return None, "no grant check count for every bank"
    if any(int(check[3]) for check in checks):
        return None, "the grant check counted lost grants"

    result = {"grant_pct": int(figure[0]), "bank_cycles": bank_cycles,
              "lost": sum(pairs(lost.group(1)).values()),
              "checked": sum(int(check[2]) for check in checks)}
    result.update(reasons)
    result.update(figures)
    return result, None


def share(result, name):
    return 100.0 * result[name] / result["bank_cycles"]


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--limit", type=int, default=95)
    args = parser.parse_args(argv[1:])

    header = f"{'seed':>4}  {'grant_pct':>9}  {'lost':>4}" + "".join(f"  {name:>11}" for name in REASONS) \
             + f"  {'misses':>6}  {'miss %':>6}  {'walks':>5}  {'dir miss':>8}  {'evict':>5}  {'checked':>7}"
    print(f"grant-seeds: {args.folder}")
    print("grant-seeds: lost, bank cycles of the window without a grant while an eligible request waited")
    print("grant-seeds: reasons for no grant, percent of all bank cycles in the window")
    print("grant-seeds: checked, bank cycles of the whole run with an eligible request")
    print(header)

    failures = []
    results = []
    for seed in args.seeds:
        result, problem = read_seed(args.folder, seed)
        if problem:
            print(f"{seed:>4}  {'-':>9}  {problem}")
            failures.append(f"seed {seed}: {problem}")
            continue
        results.append(result)
        row = f"{seed:>4}  {result['grant_pct']:>9}  {result['lost']:>4}"
        row += "".join(f"  {share(result, name):>10.2f}%" for name in REASONS)
        row += f"  {result['misses']:>6}  {100.0 * result['misses'] / result['lookups']:>5.2f}%"
        row += f"  {result['walks']:>5}  {result['directory_misses']:>8}  {result['evictions']:>5}  {result['checked']:>7}"
        print(row)
        if result["lost"]:
            failures.append(f"seed {seed}: {result['lost']} bank cycles lost with an eligible request")
        if result["grant_pct"] < args.limit:
            failures.append(f"seed {seed}: grant_pct {result['grant_pct']} below {args.limit}")

    if results:
        figures = [result["grant_pct"] for result in results]
        means = "".join(f"  {statistics.mean(share(r, name) for r in results):>10.2f}%" for name in REASONS)
        print(f"{'mean':>4}  {statistics.mean(figures):>9.1f}  {'':>4}{means}")
        print(f"grant-seeds: grant_pct {min(figures)} to {max(figures)} over {len(results)} seeds")

    if failures:
        for failure in failures:
            print(f"grant-seeds: FAIL {failure}")
        return 1
    print(f"grant-seeds: PASS every seed at {args.limit} or above, and no grant lost with an eligible request")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
