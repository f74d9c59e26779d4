#!/usr/bin/env python3
# ==============================================================================
# clock_split.py : clock power by branch and its two-bank projection
# ==============================================================================
"""Split the clock power of the activity windows by branch of the clock tree
and project the idle and display ratios to two banks.

usage: clock_split.py --netlist FILE --spef FILE --activity DIR --out DIR [--jobs N] [--units FILE]
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_activity import (CHUNK, CheckError, MAX_UNEXTRACTED_PCT, MIN_ANNOTATED_PCT, SCOPE, TIME_UNITS,
                            parse_annotation, parse_parasitics, parse_power, sections, sha256)

WINDOWS = ("idle", "display", "workload")
STA_TIMEOUT_S = 3 * 3600
SUM_TOLERANCE = 0.01
LIMITS = {"idle": 15.0, "display": 30.0}

# Branches in table order, and the units that the first name level gives
BRANCHES = ["trunk", "slices", "bank 0", "bank 1", "bank 2", "bank 3",
            "missq", "walker", "regs", "ring", "bist"]
LABELS = {"trunk": "Root and trunk", "slices": "Client slices", "missq": "Miss queue",
          "walker": "Walker", "regs": "Register side", "ring": "Ring node (ring_clk)",
          "bist": "BIST, core reset sync"}
LABELS.update({f"bank {b}": f"Bank {b}" for b in range(4)})
UNITS = [
    (r"g_client\[(\d+)\]", "slice {}", "slices"),
    (r"g_bank\[(\d+)\]", "bank {}", "bank {}"),
    (r"u_missq", "missq", "missq"),
    (r"u_walker", "walker", "walker"),
    (r"u_regs|u_ring_reset_to_core", "regs", "regs"),
    (r"u_ring_node|u_ring_reset_sync|u_core_reset_to_ring", "ring", "ring"),
    (r"u_bist|u_core_reset_sync", "bist", "bist"),
]
UNIT_GATE = re.compile(r"\.u_(slice|queue)_gate\.")

# Registers that stay ahead of a new unit gate: each bank's arbiter and grant
# register, and the synchronizers of the crossing
AHEAD = re.compile(r"g_bank\[\d+\]\.u_bank\.u_arbiter\.|u_regs\.u_request_sync\.|u_ring_reset_to_core\.")
GATED_UNITS = ("banks", "missq", "walker", "regs")

# Release 1.0 and two-bank figures typed in from the architecture plan
PLAN_FLOPS_TWO_BANKS = 15100
PLAN_CELLS = (81955, 58000)
BANKS = (4, 2)
HITS = (4, 2)
PLAN_NEED_MW = 0.5


def fail(message):
    print(f"clock-split: FAIL {message}")
    return 1


def mw(watts, digits=3):
    return f"{1e3 * watts:.{digits}f}"


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def vcd_span(path, scope):
    """First and last time stamp of a window dump in ns, once its scope is
    found among the definitions."""
    size = os.path.getsize(path)
    with open(path, "rb") as handle:
        head = handle.read(CHUNK)
        while b"$enddefinitions" not in head and len(head) < size:
            head += handle.read(CHUNK)
        end = head.find(b"$enddefinitions")
        if end < 0:
            raise CheckError(f"{path}: no $enddefinitions")
        unit = re.search(rb"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", head)
        if not unit:
            raise CheckError(f"{path}: no timescale")
        unit_ns = int(unit.group(1)) * TIME_UNITS[unit.group(2).decode()]
        levels = []
        for name in re.findall(rb"\$(?:scope\s+\w+\s+(\S+)|upscope)\s+\$end", head[:end]):
            if name:
                levels.append(name.decode())
                if "/".join(levels) == scope:
                    break
            elif levels:
                levels.pop()
        else:
            raise CheckError(f"{path}: no scope {scope} in the dump")
        first = re.search(rb"\n#(\d+)\s", head[end:])
        if not first:
            raise CheckError(f"{path}: no time stamp after the definitions")
        handle.seek(max(0, size - (1 << 20)))
        tail = handle.read()
    stamps = re.findall(rb"(?:^|\n)#(\d+)\s", tail)
    if not stamps:
        raise CheckError(f"{path}: no time stamp in its last MB")
    return int(first.group(1)) * unit_ns, int(stamps[-1]) * unit_ns


def check_inputs(args):
    for path in (args.netlist, args.spef):
        if not os.path.isfile(path):
            raise CheckError(f"no input {path}")
    sums = {"netlist_sha256": sha256(args.netlist), "spef_sha256": sha256(args.spef)}
    windows = {}
    for run in WINDOWS:
        vcd = os.path.join(args.activity, f"{run}.window.vcd")
        report = os.path.join(args.activity, f"{run}.power")
        for path in (vcd, report):
            if not os.path.isfile(path):
                raise CheckError(f"{run}: no input {path}")
        with open(report) as handle:
            check = json.load(handle)
        for key, value in sums.items():
            if check[key] != value:
                raise CheckError(f"{run}: {report} was measured on another {key.split('_')[0]}")
        first, last = vcd_span(vcd, SCOPE)
        window = check["window"]
        if abs(first - window["start_ns"]) > 0.002 or abs(last - window["end_ns"]) > 0.002:
            raise CheckError(f"{run}: {vcd} spans {first:.3f} to {last:.3f} ns, the window "
                             f"{window['start_ns']:.3f} to {window['end_ns']:.3f} ns")
        windows[run] = {"vcd": vcd, "check": check}
    return windows


# ------------------------------------------------------------------------------
# Power analysis
# ------------------------------------------------------------------------------
def run_sta(args, windows):
    """sta on every window, at most args.jobs at a time. The first failure
    stops the others."""
    waiting, running, texts = list(WINDOWS), {}, {}
    try:
        while waiting or running:
            while waiting and len(running) < max(1, args.jobs):
                run = waiting.pop(0)
                log = open(os.path.join(args.out, f"{run}.sta.log"), "w")
                environment = dict(os.environ, SPLIT_NETLIST=args.netlist, SPLIT_SPEF=args.spef,
                                   SPLIT_VCD=windows[run]["vcd"], SPLIT_SCOPE=SCOPE)
                try:
                    process = subprocess.Popen(["sta", "-no_init", "-exit", "scripts/clock_split.tcl"],
                                               stdout=log, stderr=subprocess.STDOUT, env=environment)
                except FileNotFoundError:
                    raise CheckError("sta not found")
                running[run] = (process, log, time.time())
            time.sleep(2)
            for run, (process, log, started) in list(running.items()):
                if process.poll() is None:
                    if time.time() - started > STA_TIMEOUT_S:
                        raise CheckError(f"{run}: power analysis timed out after {STA_TIMEOUT_S} s")
                    continue
                del running[run]
                log.close()
                with open(log.name, errors="replace") as handle:
                    text = handle.read()
                paths = (windows[run]["vcd"], args.spef)
                errors = [line for line in text.splitlines() if line.startswith("Error")
                          or (line.startswith("Warning") and any(path in line for path in paths))]
                if process.returncode != 0 or errors:
                    raise CheckError(f"{run}: power analysis failed (exit {process.returncode}): "
                                     f"{errors[0] if errors else text.splitlines()[-1:]}")
                texts[run] = text
    finally:
        for process, log, _ in running.values():
            process.terminate()
            process.wait()
            log.close()
    return texts


def parse_tree(lines, run):
    nodes, sinks = {}, []
    for line in lines:
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "node" and len(words) == 9:
                name, master, kind, driver = words[1:5]
                if name in nodes:
                    raise CheckError(f"{run}: {name} reached twice in the clock network")
                nodes[name] = {"master": master, "kind": kind, "driver": driver,
                               "power": [float(value) for value in words[5:9]]}
            elif words[0] == "sink" and len(words) == 10:
                name, master, kind, pin, driver = words[1:6]
                sinks.append({"name": name, "master": master, "kind": kind, "pin": pin, "driver": driver,
                              "power": [float(value) for value in words[6:10]]})
            else:
                raise ValueError("unknown record")
        except ValueError:
            raise CheckError(f"{run}: unparsed clock network line '{line}'")
    if not nodes or not sinks:
        raise CheckError(f"{run}: no clock network in the report")
    return nodes, sinks


def parse_pins(lines, run):
    pins = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[0] != "pin":
            raise CheckError(f"{run}: unparsed clock pin line '{line}'")
        try:
            pins[words[1]] = float(words[2])
        except ValueError:
            raise CheckError(f"{run}: unparsed clock pin line '{line}'")
    return pins


def read_report(text, run, vcd, spef):
    parts = sections(text)
    if "end" not in parts:
        raise CheckError(f"{run}: power analysis ended early")
    annotation = parse_annotation(parts.get("annotation", []))
    share = 100.0 * annotation["vcd"] / sum(annotation.values())
    if share < MIN_ANNOTATED_PCT:
        raise CheckError(f"{run}: {share:.1f}% of pins annotated from {vcd}, at least {MIN_ANNOTATED_PCT}% wanted")
    parasitics = parse_parasitics(parts.get("parasitics", []), spef)
    groups = parse_power(parts.get("power", []))
    nodes, sinks = parse_tree(parts.get("tree", []), run)
    pins = parse_pins(parts.get("pins", []), run)
    return {"annotation": annotation, "share": share, "parasitics": parasitics, "groups": groups,
            "nodes": nodes, "sinks": sinks, "pins": pins}


# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------
def unit_of(name):
    top = name.split(".")[0]
    for pattern, unit, branch in UNITS:
        match = re.fullmatch(pattern, top)
        if match:
            return unit.format(*match.groups()), branch.format(*match.groups())
    raise CheckError(f"no branch for {name}")


def split(result, run):
    """Branch, gate level and power of every clock element of one window.

    Elements are buffers, inverters, clock gates and sink instances. A sink
    belongs to its unit. A tree cell belongs to the one unit that all sinks
    below it lie in, and to the trunk if they lie in several.
    """
    nodes, sinks, pins = result["nodes"], result["sinks"], result["pins"]
    children = collections.defaultdict(list)
    for name, node in nodes.items():
        children[node["driver"]].append(name)
    below = collections.defaultdict(set)
    unit_branch = {}
    sink_rows = {}
    for sink in sinks:
        unit, branch = unit_of(sink["name"])
        unit_branch[unit] = branch
        below[sink["driver"]].add(unit)
        if sink["name"] in sink_rows:
            continue
        if sink["name"] not in pins:
            raise CheckError(f"{run}: no clock pin power for {sink['name']}")
        sink_rows[sink["name"]] = dict(sink, unit=unit, branch=branch, clock_pin=pins[sink["name"]])
    if set(pins) != set(sink_rows):
        raise CheckError(f"{run}: clock pin powers for {len(pins)} sinks, {len(sink_rows)} sinks found")

    # Units below each tree cell, leaves first
    order, stack = [], [name for name, node in nodes.items() if node["driver"] not in nodes]
    while stack:
        name = stack.pop()
        order.append(name)
        stack.extend(children[name])
    ahead = collections.defaultdict(bool)
    for sink in sinks:
        ahead[sink["driver"]] |= bool(AHEAD.match(sink["name"]))
    for name in reversed(order):
        for child in children[name]:
            below[name] |= below[child]
            ahead[name] |= ahead[child]

    def gates_above(driver):
        gates = []
        while driver in nodes:
            if nodes[driver]["kind"] == "gate":
                gates.append(driver)
            driver = nodes[driver]["driver"]
        return gates

    def level(driver):
        gates = gates_above(driver)
        if not gates:
            return "free"
        return "unit" if all(UNIT_GATE.search(gate) for gate in gates) else "leaf"

    elements = []
    for name, node in nodes.items():
        units = below[name]
        if len(units) == 1:
            unit = next(iter(units))
            branch = unit_branch[unit]
        else:
            unit, branch = None, "trunk"
        elements.append({"name": name, "kind": node["kind"], "branch": branch, "unit": unit,
                         "driver": node["driver"], "level": level(node["driver"]),
                         "ahead": ahead[name] or bool(AHEAD.match(name)),
                         "power": node["power"], "clock_pin": 0.0})
    for row in sink_rows.values():
        elements.append({"name": row["name"], "kind": row["kind"], "branch": row["branch"], "unit": row["unit"],
                         "driver": row["driver"], "level": level(row["driver"]),
                         "ahead": bool(AHEAD.match(row["name"])),
                         "power": row["power"], "clock_pin": row["clock_pin"]})
    return elements, nodes


def attachments(elements, nodes):
    """Trunk cells and, for each, how many inputs of each unit hang below it
    on trunk nets. These counts share a trunk cell's power among the units."""
    trunk = {element["name"] for element in elements if element["branch"] == "trunk"}
    counts = collections.defaultdict(collections.Counter)
    for element in elements:
        if element["branch"] == "trunk" or element["driver"] not in trunk:
            continue
        driver = element["driver"]
        while driver in trunk:
            counts[driver][element["unit"]] += 1
            driver = nodes[driver]["driver"]
    return counts


def tables(elements):
    rows = {branch: collections.Counter() for branch in BRANCHES}
    for element in elements:
        row = rows[element["branch"]]
        total = element["power"][3]
        if element["kind"] in ("buffer", "inverter"):
            row["buffers"] += 1
            row["buffer_w"] += total
        elif element["kind"] == "gate":
            row["gates"] += 1
            row["gate_w"] += total
        elif element["kind"] == "flop":
            row["flops"] += 1
            row["pin_w"] += element["clock_pin"]
            row["flop_w"] += total
            row["flop_internal_w"] += element["power"][0]
        else:
            row["macros"] += 1
            row["macro_pin_w"] += element["clock_pin"]
        if not element["ahead"] and element["kind"] != "macro":
            row["stopped_w"] += element["clock_pin"] if element["kind"] == "flop" else total
    for row in rows.values():
        row["clock_w"] = row["buffer_w"] + row["gate_w"]
        row["all_w"] = row["clock_w"] + row["pin_w"]
    return rows


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_window(run, result, rows, check):
    groups = result["groups"]
    clock = sum(row["clock_w"] for row in rows.values())
    flops = sum(row["flop_w"] for row in rows.values())
    lines, failures = [], []
    for label, value, reference in (("clock cells", clock, groups["Clock"][3]),
                                    ("clock group of the activity check", groups["Clock"][3], check["groups"]["Clock"][3]),
                                    ("flops", flops, groups["Sequential"][3])):
        error = abs(value - reference) / reference if reference > 0 else float("inf")
        lines.append(f"{run}: {label} {mw(value, 4)} mW against {mw(reference, 4)} mW, {100 * error:.3f}% apart")
        if not error <= SUM_TOLERANCE:
            failures.append(f"{run}: {label} {mw(value, 4)} mW differ from {mw(reference, 4)} mW by "
                            f"{100 * error:.2f}%, more than {100 * SUM_TOLERANCE:.0f}%")
    pins = sum(row["pin_w"] for row in rows.values())
    internal = sum(row["flop_internal_w"] for row in rows.values())
    lines.append(f"{run}: flop clock pins {mw(pins, 4)} mW of {mw(internal, 4)} mW flop internal power")
    cells = sum(entry["cells"] for name, entry in check["tables"]["by_name"].items() if name != "(macros)")
    unextracted = sum(result["parasitics"].values())
    if unextracted > MAX_UNEXTRACTED_PCT / 100.0 * cells:
        failures.append(f"{run}: {unextracted} drivers without parasitics")
    return lines, failures


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def grid(columns, rows):
    """Text table, the first column left-aligned. A row of None is a rule."""
    widths = [max(len(str(value)) for value in column) for column in zip(columns, *[row for row in rows if row])]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(f"{value:<{width}}" if index == 0 else f"{value:>{width}}"
                         for index, (value, width) in enumerate(zip(values, widths))).rstrip()
    return [rule, line(columns), rule] + [line(row) if row else rule for row in rows] + [rule]


def split_table(run, result, rows, share=None):
    """One window's table. The idle one adds what a unit gate at the top of
    each branch would stop, and the branch's share of the trunk."""
    columns = ["Branch", "Buffers", "mW", "Gates", "mW", "Cells mW", "Flops", "Pins mW", "Sum mW",
               "Macros", "Pins mW"]
    if share is not None:
        columns += ["Stopped", "Trunk share"]
    lines, total = [], collections.Counter()
    for branch in BRANCHES + ["total"]:
        if branch == "total":
            lines.append(None)
            row, label = total, "Total"
        else:
            row, label = rows[branch], LABELS[branch]
            total.update(row)
        values = [label, row["buffers"], mw(row["buffer_w"]), row["gates"], mw(row["gate_w"]),
                  mw(row["buffer_w"] + row["gate_w"]), row["flops"], mw(row["pin_w"]),
                  mw(row["buffer_w"] + row["gate_w"] + row["pin_w"]), row["macros"], mw(row["macro_pin_w"])]
        if share is not None:
            gated = branch not in ("trunk", "total")
            values += [mw(row["stopped_w"]) if gated else "", mw(share.get(branch, 0.0)) if gated else ""]
        lines.append(values)
    groups = result["groups"]
    return ([f"{run}: clock power by branch", ""] + grid(columns, lines) +
            [f"Report groups in mW: clock {mw(groups['Clock'][3])}, sequential {mw(groups['Sequential'][3])}, "
             f"combinational {mw(groups['Combinational'][3])}, macros {mw(groups['Macro'][3])}. "
             f"{result['share']:.1f}% of pins annotated from the dump."])


def level_sums(elements):
    """Clock power (cells and clock pins) and flop data power by branch and
    gate level."""
    sums = collections.defaultdict(float)
    for element in elements:
        if element["kind"] == "macro":
            continue
        if element["kind"] == "flop":
            sums[(element["branch"], element["level"], "clock")] += element["clock_pin"]
            leakage = element["power"][2]
            sums[(element["branch"], "leak", "data")] += leakage
            sums[(element["branch"], element["level"], "data")] += element["power"][3] - leakage - element["clock_pin"]
        else:
            sums[(element["branch"], element["level"], "clock")] += element["power"][3]
    return sums


def factors(args, rows):
    """Scale factors of each branch, with their sources."""
    flops = {branch: rows[branch]["flops"] for branch in BRANCHES}
    total = sum(flops.values())
    banks = sum(flops[f"bank {b}"] for b in range(4))
    bank = BANKS[1] / BANKS[0]
    if args.units:
        registers = {}
        with open(args.units) as handle:
            for line in handle.read().splitlines()[1:]:
                fields = line.split("\t")
                registers[fields[0]] = int(fields[3])
        slices_two = registers["gtt_client"]
        slice_source = f"gtt_client registers with two banks in {args.units}"
    else:
        slices_two = PLAN_FLOPS_TWO_BANKS - (total - flops["slices"] - banks) - round(bank * banks)
        slice_source = (f"architecture plan, section 12.4: {PLAN_FLOPS_TWO_BANKS:,} flops in all, less "
                        f"{total - flops['slices'] - banks:,} outside the slices and banks, unchanged, and "
                        f"{round(bank * banks):,} in two banks")
    slices = slices_two / flops["slices"]
    grant = HITS[1] / HITS[0]
    cells = PLAN_CELLS[1] / PLAN_CELLS[0]
    table = [
        ("b", bank, f"banks {BANKS[1]} of {BANKS[0]}, each lookup pipeline as in release 1.0 "
                    f"(architecture plan, section 12.1)"),
        ("s", slices, f"slice flops {slices_two:,} of {flops['slices']:,} ({slice_source})"),
        ("g", grant, f"hits a cycle at full load, {HITS[1]} of {HITS[0]} (architecture plan, section 12.4)"),
        ("c", cells, f"cells {PLAN_CELLS[1]:,} of {PLAN_CELLS[0]:,}, for combinational leakage "
                     f"(architecture plan, section 12.4)"),
    ]
    if args.units:
        banks_two = registers["gtt_bank"] + registers["gtt_arbiter"]
        table.append(("f", banks_two / banks, f"bank and arbiter flops {banks_two:,} of {banks:,}, "
                                              f"for comparison only ({args.units})"))
    return dict((key, value) for key, value, _ in table), table


def scale(branch, level, run, f):
    """Factor on the part of a window above the idle window. The idle part of
    every element scales with its branch's size alone."""
    size = {"slices": f["s"]}.get(branch, f["b"] if branch.startswith("bank") else 1.0)
    if run == "idle" or level in ("free", "unit") and branch != "missq":
        return size
    if run == "display":
        # The same display requests reach two banks instead of four
        return {"slices": f["s"]}.get(branch, 1.0)
    if branch == "slices":
        return f["s"] * (f["g"] if level == "leaf" else 1.0)
    if branch.startswith("bank"):
        return f["b"]
    if branch in ("missq", "walker"):
        return f["g"]
    return 1.0


def projection(results, elements, f):
    sums = {run: level_sums(elements[run]) for run in results}
    keys = sorted(set().union(*(sums[run].keys() for run in results)))
    size = lambda branch: {"slices": f["s"]}.get(branch, f["b"] if branch.startswith("bank") else 1.0)
    projected = {}
    for run in results:
        rows = collections.defaultdict(lambda: [0.0, 0.0])
        for branch, level, part in keys:
            now, idle = sums[run].get((branch, level, part), 0.0), sums["idle"].get((branch, level, part), 0.0)
            if level == "leak":
                two = size(branch) * now
            else:
                two = size(branch) * idle + scale(branch, level, run, f) * (now - idle)
            name = LABELS[branch] if part == "clock" else "Flops, data and leakage"
            rows[name][0] += now
            rows[name][1] += two
        groups = results[run]["groups"]
        leakage = groups["Combinational"][2]
        dynamic = groups["Combinational"][3] - leakage
        idle_dynamic = results["idle"]["groups"]["Combinational"][3] - results["idle"]["groups"]["Combinational"][2]
        rows["Combinational"] = [groups["Combinational"][3],
                                 f["c"] * leakage + idle_dynamic
                                 + (f["g"] if run == "workload" else 1.0) * (dynamic - idle_dynamic)]
        projected[run] = rows
    return projected


def projection_table(projected, f, table):
    names = [LABELS[branch] for branch in BRANCHES] + ["Flops, data and leakage", "Combinational"]
    columns = ["Part"] + [f"{run} {build}" for run in WINDOWS for build in ("1.0", "two")]
    lines, totals = [], {run: [0.0, 0.0] for run in WINDOWS}
    for name in names:
        values = [name]
        for run in WINDOWS:
            now, two = projected[run].get(name, [0.0, 0.0])
            totals[run][0] += now
            totals[run][1] += two
            values += [mw(now), mw(two)]
        lines.append(values)
    lines += [None, ["Standard cells"] + [mw(totals[run][index]) for run in WINDOWS for index in (0, 1)]]
    out = ["Two-bank projection of standard-cell power in mW, with these factors:", ""]
    out += [f"  {key} = {value:.3f}  {source}" for key, value, source in table]
    out += [""] + grid(columns, lines)
    for run in LIMITS:
        now = 100 * totals[run][0] / totals["workload"][0]
        two = 100 * totals[run][1] / totals["workload"][1]
        out.append(f"{run} ratio: {now:.1f}% in release 1.0, {two:.1f}% with two banks, limit {LIMITS[run]:.0f}%")
    if "f" in f:
        banks = sum(projected["idle"][LABELS[f"bank {b}"]][0] for b in range(4))
        idle = totals["idle"][1] + (f["f"] - f["b"]) * banks
        out.append(f"With the banks' idle part scaled by f instead of b, idle would be {mw(idle)} mW, "
                   f"{100 * idle / totals['workload'][1]:.1f}%.")
    return out, totals


def unit_gate_table(rows_idle, share, f, totals):
    """What a unit gate above the leaf gates of each unit stops in idle, at
    two-bank scale, taken in order of size."""
    members = {"banks": [f"bank {b}" for b in range(4)], "missq": ["missq"], "walker": ["walker"], "regs": ["regs"]}
    full, idle = totals["workload"][1], totals["idle"][1]
    saved = {}
    for unit in GATED_UNITS:
        factor = f["b"] if unit == "banks" else 1.0
        saved[unit] = (factor, factor * sum(rows_idle[branch]["stopped_w"] for branch in members[unit]),
                       factor * sum(share.get(branch, 0.0) for branch in members[unit]))
    columns = ["Unit gate", "Factor", "Stops mW", "Trunk share mW", "Idle mW", "Idle ratio"]
    lines, left = [["None", "", "", "", mw(idle), f"{100 * idle / full:.1f}%"]], idle
    for unit in sorted(GATED_UNITS, key=lambda unit: -saved[unit][1]):
        factor, below, trunk = saved[unit]
        left -= below
        label = "Two banks" if unit == "banks" else LABELS[unit]
        lines.append([f"+ {label}", f"{factor:.2f}", mw(below), mw(trunk), mw(left), f"{100 * left / full:.1f}%"])
    trunk = sum(value[2] for value in saved.values())
    return (["Unit gates above the leaf gates, idle window at two-bank scale:", ""] + grid(columns, lines) +
            [f"Each row adds one gate to those above it. The idle column counts what lies below the gates "
             f"alone; if the trunk also lost the share of all four, idle would fall to {mw(left - trunk)} mW "
             f"({100 * (left - trunk) / full:.1f}%). Full load with two banks: {mw(full)} mW."])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__.strip().split("\n\n")[1])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--units")
    args = parser.parse_args(argv[1:])
    if args.units and not os.path.isfile(args.units):
        return fail(f"no input {args.units}")

    try:
        windows = check_inputs(args)
        os.makedirs(args.out, exist_ok=True)
        texts = run_sta(args, windows)
        results = {run: read_report(texts[run], run, windows[run]["vcd"], args.spef) for run in WINDOWS}
        lines, failures = evaluate(args, windows, results)
    except (CheckError, OSError, KeyError, ValueError) as error:
        return fail(str(error))

    path = os.path.join(args.out, "clock_split.txt")
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        for failure in failures:
            print(f"clock-split: {failure}")
        return fail(f"{len(failures)} check{'s' if len(failures) > 1 else ''} failed, table left in {path}.part")
    os.replace(path + ".part", path)
    print(f"clock-split: PASS branches add up to the clock group of each window, table in {path}")
    return 0


def evaluate(args, windows, results):
    elements, rows, checked, failures = {}, {}, [], []
    for run in WINDOWS:
        elements[run], nodes = split(results[run], run)
        rows[run] = tables(elements[run])
        lines, failed = check_window(run, results[run], rows[run], windows[run]["check"])
        checked += lines
        failures += failed

    counts = attachments(elements["idle"], nodes)
    idle_power = {element["name"]: element["power"][3] for element in elements["idle"]}
    share = collections.Counter()
    for name, units in counts.items():
        branches = collections.Counter()
        for unit, count in units.items():
            branches["slices" if unit.startswith("slice") else unit] += count
        for branch, count in branches.items():
            share[branch] += idle_power[name] * count / sum(branches.values())

    f, table = factors(args, rows["idle"])
    projected = projection(results, elements, f)
    report = []
    for run in WINDOWS:
        report += split_table(run, results[run], rows[run], share if run == "idle" else None) + [""]
    body, totals = projection_table(projected, f, table)
    report += body + [""] + unit_gate_table(rows["idle"], share, f, totals) + [""] + checked
    return report, failures


if __name__ == "__main__":
    sys.exit(main(sys.argv))
