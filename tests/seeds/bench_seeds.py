#!/usr/bin/env python3
# ==============================================================================
# bench_seeds.py : bench verdicts, figures and margins over starts
# ==============================================================================
"""usage: bench_seeds.py --folder DIR --tests NAME ... --seeds N ... --simulators NAME ...
                      --periods NS ... --limits TOML --target MAKE_TARGET
                      [--csv FILE] [--margins FILE] [--rst FILE]

Reads DIR/SIMULATOR/PERIOD/TEST/seed_N.log and seed_N.status, whose status
holds the exit code and the wall seconds. Margins are in core cycles unless
the name ends in _pct, positive in hand and negative missed.
"""

import argparse
import csv
import os
import re
import sys
import tomllib

TIMED_OUT = 124

MARGIN = re.compile(r"^MARGIN ([A-Za-z]\w*) (-?\d+)$")
FIGURE = re.compile(r"^FIGURE ([A-Za-z]\w*) (-?\d+)$")
TEST_LINE = re.compile(r"^NOTE: test (\w+) seed (\d+)$", re.M)
PERIOD_LINE = re.compile(r"^NOTE: core clock period ([0-9.]+) ns$", re.M)


def read_goals(path):
    """Locked bench figures as {figure: (bound, value)}."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = {}
    for goal in limits.get("goal", []):
        name = goal["figure"]
        if not name.startswith("bench_"):
            continue
        for bound in ("min", "max"):
            if bound in goal:
                goals[name[len("bench_"):]] = (bound, goal[bound])
    return goals


def read_run(path, test, seed, period, goals):
    """Return the run's record, with every reason it fails."""
    run = {"exit": None, "seconds": None, "verdict": "-", "reasons": [], "error": "",
           "figures": {}, "margins": {}}
    log, status_file = path + ".log", path + ".status"
    if not os.path.exists(log) or not os.path.exists(status_file):
        run["reasons"].append("no log or status")
        return run
    with open(status_file) as handle:
        words = handle.read().split()
    if len(words) != 2 or not all(word.isdigit() for word in words):
        run["reasons"].append("unreadable status")
        return run
    run["exit"], run["seconds"] = int(words[0]), int(words[1])
    with open(log, errors="replace") as handle:
        text = handle.read()
    lines = text.splitlines()

    # Exit and verdict
    if run["exit"] == TIMED_OUT:
        run["reasons"].append(f"timed out after {run['seconds']} s")
    elif run["exit"] != 0:
        run["reasons"].append(f"exit {run['exit']}")
    passes = [line for line in lines if line == "BENCH PASS"]
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    run["verdict"] = "FAIL" if fails else "PASS" if passes else "none"
    if fails:
        run["reasons"].append(fails[0])
    elif len(passes) != 1:
        run["reasons"].append("no BENCH PASS" if not passes else "BENCH PASS printed twice")
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        run["error"] = errors[0]
        run["reasons"].append(f"ERROR line ({len(errors)}): {errors[0]}")

    # The log must be the run it is filed as
    named = TEST_LINE.findall(text)
    periods = PERIOD_LINE.findall(text)
    if named != [(test, str(seed))]:
        run["reasons"].append(f"log is not of test {test} start {seed}")
    if len(periods) != 1 or abs(float(periods[0]) - float(period)) > 0.0005:
        run["reasons"].append(f"log is not at {period} ns")

    # Margins and figures
    for line in lines:
        if line.startswith("MARGIN"):
            match = MARGIN.match(line)
            if not match:
                run["reasons"].append(f"unparsed MARGIN line: {line}")
                continue
            name, value = match.group(1), int(match.group(2))
            run["margins"][name] = min(value, run["margins"].get(name, value))
        elif line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                run["reasons"].append(f"unparsed FIGURE line: {line}")
                continue
            run["figures"][match.group(1)] = int(match.group(2))
    for name, value in sorted(run["margins"].items()):
        if value < 0 and not errors:
            run["reasons"].append(f"margin {name} {value} without an ERROR line")

    # A locked figure becomes a margin of its own name
    for name, value in sorted(run["figures"].items()):
        if name not in goals:
            continue
        bound, limit = goals[name]
        margin = value - limit if bound == "min" else limit - value
        run["margins"][name] = min(margin, run["margins"].get(name, margin))
        if margin < 0:
            word = "at least" if bound == "min" else "at most"
            run["reasons"].append(f"{name} {value} misses the goal of {word} {limit}")
    return run


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------
def escape(text):
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"_(?=\s|$)", r"\\_", text)


def simple_table(header, rows):
    cells = [[escape(str(cell)) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(text + [rule])


def write_rst(path, args, runs, margins, figures, counts):
    keys = [(simulator, period) for simulator in args.simulators for period in args.periods]
    out = [f".. Generated by make {args.target} from {args.folder}", ""]

    out += [f"{counts['pass']} of {counts['runs']} runs passed and {counts['fail']} failed. "
            "Each run is one test of the bench at one random start, in one simulator, at one core period.", ""]

    out += ["The verdicts of every run are listed in the table below.", ""]
    rows = []
    for test in args.tests:
        for simulator, period in keys:
            verdicts = ["pass" if not runs[(test, seed, simulator, period)]["reasons"] else "FAIL"
                        for seed in args.seeds]
            seconds = [runs[(test, seed, simulator, period)]["seconds"] for seed in args.seeds]
            longest = max((second for second in seconds if second is not None), default="-")
            rows.append([test, simulator, period] + verdicts + [longest])
    out += [simple_table(["Test", "Simulator", "Period (ns)"] + [f"{seed}" for seed in args.seeds]
                         + ["Wall (s)"], rows), ""]

    failed = [(key, run) for key, run in runs.items() if run["reasons"]]
    if failed:
        out += ["The failing runs are listed below with their reasons and the first ERROR line.", ""]
        rows = []
        for (test, seed, simulator, period), run in failed:
            reasons = [reason for reason in run["reasons"] if not reason.startswith("ERROR line")]
            rows.append([test, seed, simulator, period, "; ".join(reasons) or "ERROR line", run["error"] or "-"])
        out += [simple_table(["Test", "Start", "Simulator", "Period (ns)", "Reason", "First ERROR line"], rows), ""]

    out += ["The figures of the bench are given below as the range over the starts.", ""]
    rows = []
    for (test, name), by_key in sorted(figures.items()):
        row = [name, test]
        for key in keys:
            values = by_key.get(key, [])
            row.append(f"{min(values)} to {max(values)}" if values else "-")
        rows.append(row)
    out += [simple_table(["Figure", "Test"] + [f"{simulator} {period}" for simulator, period in keys], rows), ""]

    out += ["The smallest margin of each check over the starts is given below, with the start in parentheses. "
            "Margins are in core cycles, or in percent where the name ends in _pct.", ""]
    rows = []
    for (test, name), by_key in sorted(margins.items()):
        row = [test, name]
        for key in keys:
            entry = by_key.get(key)
            row.append(f"{entry[0]} ({entry[1]})" if entry else "-")
        rows.append(row)
    out += [simple_table(["Test", "Check"] + [f"{simulator} {period}" for simulator, period in keys], rows), ""]

    with open(path, "w") as handle:
        handle.write("\n".join(out))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--simulators", nargs="+", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--margins")
    parser.add_argument("--rst")
    args = parser.parse_args(argv[1:])

    goals = read_goals(args.limits)
    runs = {}
    for test in args.tests:
        for seed in args.seeds:
            for simulator in args.simulators:
                for period in args.periods:
                    path = os.path.join(args.folder, simulator, period, test, f"seed_{seed}")
                    runs[(test, seed, simulator, period)] = read_run(path, test, seed, period, goals)

    # Smallest margin and figure range over the starts
    margins = {}
    figures = {}
    for (test, seed, simulator, period), run in runs.items():
        for name, value in run["margins"].items():
            by_key = margins.setdefault((test, name), {})
            if (simulator, period) not in by_key or value < by_key[(simulator, period)][0]:
                by_key[(simulator, period)] = (value, seed)
        for name, value in run["figures"].items():
            figures.setdefault((test, name), {}).setdefault((simulator, period), []).append(value)

    failed = [key for key, run in runs.items() if run["reasons"]]
    counts = {"runs": len(runs), "fail": len(failed), "pass": len(runs) - len(failed)}

    if args.csv:
        names = sorted({name for run in runs.values() for name in run["figures"]})
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# generated by make {args.target} from {args.folder}\n")
            writer = csv.writer(handle)
            writer.writerow(["test", "start", "simulator", "period_ns", "exit", "seconds", "verdict", "result",
                             "reasons", "first_error"] + names)
            for (test, seed, simulator, period), run in runs.items():
                writer.writerow([test, seed, simulator, period, run["exit"], run["seconds"], run["verdict"],
                                 "FAIL" if run["reasons"] else "pass", "; ".join(run["reasons"]), run["error"]]
                                + [run["figures"].get(name, "") for name in names])
    if args.margins:
        with open(args.margins, "w", newline="") as handle:
            handle.write(f"# generated by make {args.target} from {args.folder}\n")
            writer = csv.writer(handle)
            writer.writerow(["test", "check", "unit", "simulator", "period_ns", "smallest", "start", "starts"])
            for (test, name), by_key in sorted(margins.items()):
                for simulator in args.simulators:
                    for period in args.periods:
                        starts = sum(name in runs[(test, seed, simulator, period)]["margins"] for seed in args.seeds)
                        entry = by_key.get((simulator, period))
                        writer.writerow([test, name, "pct" if name.endswith("_pct") else "cycles", simulator, period,
                                         entry[0] if entry else "", entry[1] if entry else "", starts])
    if args.rst:
        write_rst(args.rst, args, runs, margins, figures, counts)

    # Summary
    print(f"bench-seeds: {args.folder}")
    print(f"{'test':<12}  {'simulator':<10}  {'period':>6}  " + " ".join(f"{seed:>4}" for seed in args.seeds))
    for test in args.tests:
        for simulator in args.simulators:
            for period in args.periods:
                cells = ["pass" if not runs[(test, seed, simulator, period)]["reasons"] else "FAIL"
                         for seed in args.seeds]
                print(f"{test:<12}  {simulator:<10}  {period:>6}  " + " ".join(f"{cell:>4}" for cell in cells))
    worst = {}
    for (test, name), by_key in margins.items():
        for key, entry in by_key.items():
            if name not in worst or entry[0] < worst[name][0]:
                worst[name] = (entry[0], test, entry[1]) + key
    print(f"bench-seeds: {len(worst)} checks with margins, the tightest ten:")
    for name, (value, test, seed, simulator, period) in sorted(worst.items(), key=lambda item: item[1][0])[:10]:
        print(f"bench-seeds:   {name} {value} in {test} start {seed} {simulator} {period} ns")

    for key in failed:
        test, seed, simulator, period = key
        for reason in runs[key]["reasons"]:
            print(f"bench-seeds: FAIL {test} start {seed} {simulator} {period} ns: {reason}")
    print(f"bench-seeds: {counts['pass']} passed, {counts['fail']} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
