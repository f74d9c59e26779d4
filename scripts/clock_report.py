#!/usr/bin/env python3
# ==============================================================================
# clock_report.py : insertion delay and skew of both clock trees
# ==============================================================================
"""Tabulate the clock arrivals of every corner and mode by branch.

usage: clock_report.py --records DIR --out DIR --corners SS TT FF --modes func shift
"""

import argparse
import os
import re
import statistics
import sys

BRANCHES = ["Client slices", "Bank 0", "Bank 1", "Miss queue", "Walker", "Register side",
            "Ring node", "SRAM clock pins"]
UNITS = [
    (r"g_client\[\d+\]\.", "Client slices"),
    (r"g_bank\[(\d+)\]\.", "Bank {}"),
    (r"u_missq\.", "Miss queue"),
    (r"u_walker\.", "Walker"),
    (r"(u_regs|u_ring_reset_to_core)\.", "Register side"),
    (r"(u_ring_node|u_ring_reset_sync|u_core_reset_to_ring)\.", "Ring node"),
]
NO_BRANCH = "No branch"
CLOCKS = ("clk", "ring_clk")

HEADER = re.compile(r"clock_report corner (\S+) mode (\S+)$")
SOURCE = re.compile(r"(database|parasitics|constraints) (\S+)$")
CLOCK = re.compile(r"clock (\S+) period ([0-9.]+)$")
SINK = re.compile(r"sink (\S+) (register|sram) (-?[0-9.]+|none) (-?[0-9.]+|none) (\S+/\S+)$")
IDLE = re.compile(r"idle (\S+)$")
END = re.compile(r"end sinks (\d+) nodes (\d+)$")


class ReportError(Exception):
    pass


def branch_of(name, kind):
    if kind == "sram":
        return "SRAM clock pins"
    for pattern, branch in UNITS:
        match = re.match(pattern, name)
        if match:
            return branch.format(*match.groups()[:1]) if "{}" in branch else branch
    return NO_BRANCH


# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------
def read_record(path, corner, mode):
    """Sinks of one corner and mode, with the record's sources and periods.
    Every line must parse, and the closing count must match."""
    if not os.path.isfile(path) or not os.path.getsize(path):
        raise ReportError(f"no record of corner {corner} mode {mode} ({path})")
    record = {"sources": {}, "periods": {}, "sinks": {}, "idle": [], "nodes": None}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or HEADER.match(lines[0]) is None:
        raise ReportError(f"{path}: no header line")
    if HEADER.match(lines[0]).groups() != (corner, mode):
        raise ReportError(f"{path}: holds '{lines[0]}', not corner {corner} mode {mode}")

    no_arrival = []
    for number, line in enumerate(lines[1:], start=2):
        if record["nodes"] is not None:
            raise ReportError(f"{path}:{number}: line after the end: {line}")
        if match := SINK.match(line):
            clock, kind, early, late, name = match.groups()
            if clock not in CLOCKS:
                raise ReportError(f"{path}:{number}: unknown clock {clock}")
            if name in record["sinks"]:
                raise ReportError(f"{path}:{number}: {name} given twice")
            if "none" in (early, late):
                no_arrival.append(name)
                arrival = None
            else:
                arrival = (float(early) + float(late)) / 2
            record["sinks"][name] = (clock, kind, arrival)
        elif match := IDLE.match(line):
            record["idle"].append(match.group(1))
        elif match := CLOCK.match(line):
            record["periods"][match.group(1)] = float(match.group(2))
        elif match := SOURCE.match(line):
            record["sources"][match.group(1)] = match.group(2)
        elif match := END.match(line):
            count, nodes = int(match.group(1)), int(match.group(2))
            if count != len(record["sinks"]):
                raise ReportError(f"{path}: ends on {count} sinks but lists {len(record['sinks'])}")
            record["nodes"] = nodes
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")

    if record["nodes"] is None:
        raise ReportError(f"{path}: no end line, the record is cut short")
    if set(record["periods"]) != set(CLOCKS):
        raise ReportError(f"{path}: clocks {sorted(record['periods'])}, not {list(CLOCKS)}")
    if no_arrival:
        raise ReportError(f"{path}: {len(no_arrival)} sinks with no arrival, first {' '.join(no_arrival[:5])}")
    return record


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def stats(items):
    """Count, lowest, mean, highest and skew of (arrival, name) pairs, with
    the earliest and the latest sink."""
    items = sorted(items)
    times = [time for time, _ in items]
    return {"sinks": len(items), "min": times[0], "mean": statistics.fmean(times), "max": times[-1],
            "skew": times[-1] - times[0], "earliest": items[0][1], "latest": items[-1][1]}


def clock_rows(record, clock):
    """Rows of one clock: all sinks, registers, then each branch that has
    sinks on this clock."""
    groups = {"All sinks": [], "Registers": []}
    for name, (sink_clock, kind, arrival) in record["sinks"].items():
        if sink_clock != clock:
            continue
        groups["All sinks"].append((arrival, name))
        if kind == "register":
            groups["Registers"].append((arrival, name))
        groups.setdefault(branch_of(name, kind), []).append((arrival, name))
    if not groups["Registers"]:
        raise ReportError(f"{clock} reaches no register")
    order = ["All sinks", "Registers"] + [b for b in BRANCHES if b in groups] + \
            sorted(b for b in groups if b not in BRANCHES and b not in ("All sinks", "Registers", NO_BRANCH)) + \
            ([NO_BRANCH] if NO_BRANCH in groups else [])
    rows = [(label, stats(groups[label])) for label in order]
    reference = rows[1][1]["mean"]
    for _, row in rows:
        row["lead"] = reference - row["min"]
        row["lag"] = row["max"] - reference
    return rows


COLUMNS = f"{'branch':<16} {'sinks':>6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8} {'skew_ps':>8} {'lead_ps':>8} {'lag_ps':>8}"


def ps(value):
    # Rounded first, so that a small negative prints as 0.0
    return f"{round(value, 1) + 0.0:>8.1f}"


def row_line(label, row):
    return f"{label:<16} {row['sinks']:>6} " + " ".join(ps(row[key]) for key in ("min", "mean", "max", "skew", "lead", "lag"))


def slice_rows(record):
    slices = {}
    for name, (clock, kind, arrival) in record["sinks"].items():
        match = re.match(r"g_client\[(\d+)\]\.", name)
        if match and kind == "register":
            slices.setdefault(int(match.group(1)), []).append((arrival, name))
    return [(f"Slice {number}", stats(slices[number])) for number in sorted(slices)]


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
def corner_report(corner, records, modes):
    first = records[modes[0]]
    lines = [f"Clock tree arrivals, corner {corner}"]
    for key in ("database", "parasitics"):
        lines.append(f"{key.capitalize():<12} {first['sources'].get(key, '?')}")
    for mode in modes:
        lines.append(f"{'Constraints':<12} {records[mode]['sources'].get('constraints', '?')} ({mode})")
    lines += ["",
              "Arrival is the rising edge at a sink's clock pin, midway between the early",
              "and the late arrival with the SDC's derates. Skew is the highest less the",
              "lowest arrival. Lead and lag are taken from the mean over the clock's",
              "registers, SRAMs left out.", ""]

    table = {}
    for mode in modes:
        record = records[mode]
        for clock in CLOCKS:
            rows = clock_rows(record, clock)
            table[(mode, clock)] = rows
            lines.append(f"Mode {mode}, clock {clock} (period {record['periods'][clock]:.0f} ps)")
            lines.append(COLUMNS)
            lines += [row_line(label, row) for label, row in rows]
            lines.append("")

    main = records[modes[0]]
    lines.append(f"Earliest and latest sink, mode {modes[0]}")
    lines.append(f"{'clock':<9} {'sink':<8} {'arrival_ps':>10}  name")
    for clock in CLOCKS:
        row = table[(modes[0], clock)][0][1]
        lines.append(f"{clock:<9} {'earliest':<8} {row['min']:>10.1f}  {row['earliest']}")
        lines.append(f"{clock:<9} {'latest':<8} {row['max']:>10.1f}  {row['latest']}")
    lines.append("")

    lines.append(f"Client slice registers by slice, mode {modes[0]}")
    lines.append(COLUMNS.replace("branch          ", "slice           "))
    reference = table[(modes[0], "clk")][1][1]["mean"]
    for label, row in slice_rows(main):
        row["lead"], row["lag"] = reference - row["min"], row["max"] - reference
        lines.append(row_line(label, row))
    lines.append("")

    lines.append(f"SRAM clock pins, mode {modes[0]}")
    lines.append(f"{'arrival_ps':>10} {'lead_ps':>8}  pin")
    srams = sorted((name, arrival) for name, (clock, kind, arrival) in main["sinks"].items() if kind == "sram")
    for name, arrival in srams:
        lines.append(f"{arrival:>10.1f} {ps(reference - arrival)}  {name}")
    lines.append("")

    lines.append("Sinks in no branch")
    orphans = sorted(name for name, (clock, kind, _) in main["sinks"].items() if branch_of(name, kind) == NO_BRANCH)
    by_unit = {}
    for name in orphans:
        by_unit.setdefault(name.split(".")[0].split("/")[0], []).append(name)
    for unit, names in sorted(by_unit.items()):
        lines.append(f"{unit}: {len(names)} registers")
        lines += [f"  {name}" for name in names]
    if not orphans:
        lines.append("none")
    lines.append("")

    lines.append(f"Tree cells that drive no load: {len(main['idle'])} of {main['nodes']}")
    lines += [f"  {name}" for name in main["idle"]]
    lines.append("")

    if len(modes) > 1:
        names = set(main["sinks"])
        for mode in modes[1:]:
            if set(records[mode]["sinks"]) != names:
                raise ReportError(f"corner {corner}: modes {modes[0]} and {mode} list different sinks")
            worst = max(abs(records[mode]["sinks"][name][2] - main["sinks"][name][2]) for name in names)
            lines.append(f"Largest difference in arrival between modes {modes[0]} and {mode} at one sink: {worst:.2f} ps")
        lines.append("")
    return lines, table


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--records", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args(argv[1:])

    try:
        records = {}
        for corner in args.corners:
            for mode in args.modes:
                records[(corner, mode)] = read_record(os.path.join(args.records, f"{corner}_{mode}.txt"), corner, mode)
                missing = [b for b in BRANCHES if not any(branch_of(name, kind) == b
                           for name, (_, kind, _) in records[(corner, mode)]["sinks"].items())]
                if missing:
                    raise ReportError(f"corner {corner} mode {mode}: no sink in {', '.join(missing)}")

        reference = records[(args.corners[0], args.modes[0])]
        for key, record in records.items():
            if set(record["sinks"]) != set(reference["sinks"]):
                raise ReportError(f"corner {key[0]} mode {key[1]} lists other sinks than "
                                  f"corner {args.corners[0]} mode {args.modes[0]}")

        os.makedirs(args.out, exist_ok=True)
        summary = ["Clock tree arrivals by corner, mode, clock and branch (ps)",
                   f"Database     {reference['sources'].get('database', '?')}",
                   f"Parasitics   {reference['sources'].get('parasitics', '?')}",
                   "Arrival midway between early and late, rising edge, with the SDC's derates.",
                   "Lead and lag from the mean over the clock's registers.", "",
                   f"{'corner':<7} {'mode':<6} {'clock':<9} " + COLUMNS]
        results = []
        for corner in args.corners:
            lines, table = corner_report(corner, {mode: records[(corner, mode)] for mode in args.modes}, args.modes)
            path = os.path.join(args.out, f"clock_report_{corner}.txt")
            with open(path + ".partial", "w") as handle:
                handle.write("\n".join(lines) + "\n")
            os.replace(path + ".partial", path)
            for (mode, clock), rows in table.items():
                summary += [f"{corner:<7} {mode:<6} {clock:<9} " + row_line(label, row) for label, row in rows]
                everything = rows[0][1]
                results.append(f"{corner} {mode} {clock} {everything['sinks']} sinks "
                               f"{everything['min']:.1f} to {everything['max']:.1f} ps, "
                               f"mean {everything['mean']:.1f}, skew {everything['skew']:.1f}")
            summary.append("")
    except ReportError as error:
        print(f"clock-report: FAIL {error}")
        return 1

    path = os.path.join(args.out, "clock_report_summary.txt")
    with open(path + ".partial", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    os.replace(path + ".partial", path)
    for line in results:
        print(f"clock-report: {line}")
    print(f"clock-report: PASS {len(args.corners)} corners and {len(args.modes)} modes, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
