#!/usr/bin/env python3
# ==============================================================================
# model_check.py : Liberty models against the flat block
# ==============================================================================
"""Compare the port arcs of the block's Liberty models with the flat timing
of the routed block at the same corner.

usage: model_check.py compare REPORT PORTS CORNER:LIBERTY:FLAT ... --sdc SDC ...
"""

import argparse
import json
import os
import re
import sys

LOAD_FF = 4.0
CHECK_PS = 0.5
DELAY_PS = 2.0
ARCS = ("setup", "hold", "late", "early")
ARC_TITLES = {"setup": "setup", "hold": "hold", "late": "clock to out, late", "early": "clock to out, early"}
PORT_GROUPS = [
    ("client in", "input", r"cl_req_(valid|va|ctx|id|tiled)\["),
    ("client out", "output", r"cl_(req_ready|rsp_[a-z]+)\["),
    ("AXI in", "input", r"axi_(arready|r[a-z]+)(\[|$)"),
    ("AXI out", "output", r"axi_(ar[a-z]+|rready)(\[|$)"),
    ("ring in", "input", r"ring_in_[a-z]+(\[|$)"),
    ("ring out", "output", r"ring_out_[a-z]+(\[|$)"),
    ("scan in", "input", r"scan_in\["),
    ("scan out", "output", r"scan_out\["),
    ("resets", "input", r"(rst_n|ring_rst_n)$"),
    ("test", "input", r"(scan_en|test_mode)$"),
]
GROUP_ORDER = [title for title, _, _ in PORT_GROUPS]
EXCEPTION_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")


def fail(message):
    print(f"model-check: FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[A-Za-z_][\w.\[\]!]*|[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?'
                   r'|[(){}:;,]', re.S)


def tokens(path, text):
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unparsed text '{text[position:position + 40].splitlines()[0]}'")
        word = match.group(0)
        position = match.end()
        if not (word[0].isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    stream = list(tokens(path, read_text(path)))
    stream.append(("end of file", stream[-1][1] if stream else 1))
    index = 0

    def stop(expected):
        word, line = stream[index]
        fail(f"{path}:{line}: expected {expected}, found '{word}'")

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def statement():
        nonlocal index
        name, line = stream[index]
        if not re.match(r"[A-Za-z_]", name):
            stop("a name")
        index += 1
        if stream[index][0] == ":":
            index += 1
            words = []
            while stream[index][0] != ";":
                if stream[index][0] in ("{", "}", ":", "end of file"):
                    stop("';'")
                words.append(value(stream[index][0]))
                index += 1
            index += 1
            return "attribute", name, " ".join(words)
        if stream[index][0] != "(":
            stop("':' or '('")
        index += 1
        args = []
        while stream[index][0] != ")":
            if stream[index][0] in ("{", "}", ";", "end of file"):
                stop("')'")
            if stream[index][0] != ",":
                args.append(value(stream[index][0]))
            index += 1
        index += 1
        if stream[index][0] == ";":
            index += 1
            return "complex", name, args
        if stream[index][0] != "{":
            stop("';' or '{'")
        index += 1
        group = Group(name, args, line)
        while stream[index][0] != "}":
            if stream[index][0] == "end of file":
                stop("'}'")
            kind, key, content = statement()
            if kind == "attribute":
                group.attributes[key] = content
            elif kind == "complex":
                group.complex.setdefault(key, []).append(content)
            else:
                group.groups.append(content)
        index += 1
        return "group", name, group

    kind, name, library = statement()
    if kind != "group" or name != "library" or stream[index][0] != "end of file":
        fail(f"{path}: the file is not one library group")
    return library


def numbers(path, group, args):
    try:
        return [float(word) for arg in args for word in arg.split(",")]
    except ValueError:
        fail(f"{path}:{group.line}: a table holds a value that is not a number")


def interpolate(axis, values, point):
    # Linear between the two neighbouring points, and along the end step beyond the table
    if len(axis) == 1:
        return values[0]
    upper = next((position for position, edge in enumerate(axis) if edge >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (point - low) / (high - low) * (values[upper] - values[upper - 1])


def lookup(path, table, templates, point):
    template = templates.get(table.args[0] if table.args else None)
    if template is None:
        fail(f"{path}:{table.line}: table template {table.args} is not defined")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        if variable not in point:
            fail(f"{path}:{table.line}: table variable {variable} is not one this check evaluates")
        source = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if not source:
            fail(f"{path}:{table.line}: no index_{number} for template {table.args[0]}")
        axes.append((variable, numbers(path, table, source[0])))
    if "values" not in table.complex:
        fail(f"{path}:{table.line}: table without values")
    rows = [numbers(path, table, [row]) for row in table.complex["values"][0]]
    if len(axes) == 1:
        if len(rows) != 1 or len(rows[0]) != len(axes[0][1]):
            fail(f"{path}:{table.line}: the values do not match the index")
        return interpolate(axes[0][1], rows[0], point[axes[0][0]])
    (first, first_axis), (second, second_axis) = axes
    if len(rows) != len(first_axis) or any(len(row) != len(second_axis) for row in rows):
        fail(f"{path}:{table.line}: the values do not match the index")
    column = [interpolate(second_axis, row, point[second]) for row in rows]
    return interpolate(first_axis, column, point[first])


def model_arcs(path):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        fail(f"{path}: units other than 1ps and 1fF")
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, one expected")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")

    arcs, directions = {}, {}
    for pin in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            fail(f"{path}:{pin.line}: pin {name} has direction {direction}")
        directions[name] = direction

        # The first load of an output's tables is the pin's own capacitance
        load = LOAD_FF + float(pin.attributes.get("capacitance", 0.0)) if direction == "output" else 0.0
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": load}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            tables = {group.kind: lookup(path, group, templates, point) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                arc = kind.split("_")[0]
                edges = [tables[table] for table in ("rise_constraint", "fall_constraint") if table in tables]
            elif kind == "rising_edge":
                arc = "early" if "sdf_cond" in timing.attributes else "late"
                edges = [tables[table] for table in ("cell_rise", "cell_fall") if table in tables]
            else:
                fail(f"{path}:{timing.line}: pin {name} has a timing type {kind} that this check does not read")
            if not edges:
                fail(f"{path}:{timing.line}: the {kind} arc of pin {name} has no table")
            if (name, arc, clock) in arcs:
                fail(f"{path}:{timing.line}: pin {name} has two {arc} arcs from {clock}")
            arcs[(name, arc, clock)] = min(edges) if arc == "early" else max(edges)
    return arcs, directions


# ------------------------------------------------------------------------------
# Flat paths
# ------------------------------------------------------------------------------
def flat_paths(path):
    lines = read_text(path).split("\n")
    if len(lines) < 3 or not lines[0].startswith("corner ") or not lines[1].startswith("clocks "):
        fail(f"{path}: no corner and clock lines at the top")
    clock_ports = lines[1].split()[1:]
    port_clocks, blocks, key, body = {}, {}, None, []
    for number, line in enumerate(lines[2:], 3):
        words = line.split()
        if key is None and len(words) == 3 and words[0] == "port":
            port_clocks[words[1]] = words[2]
        elif line.startswith("== "):
            if key:
                blocks[key] = body
            if len(words) != 5 or words[1] not in ("constrained", "underated") or words[2] not in ("input", "output") \
                    or words[4] not in ("max", "min"):
                fail(f"{path}:{number}: unparsed line '{line}'")
            key, body = tuple(words[1:]), []
            if key in blocks:
                fail(f"{path}:{number}: {line} appears twice")
        elif key is None and line.strip():
            fail(f"{path}:{number}: unparsed line '{line}'")
        elif key is not None:
            body.append(line)
    if key:
        blocks[key] = body

    passes = {"constrained": {}, "underated": {}}
    exceptions, hold_uncertainty = [], set()
    for (run, direction, port, delay), body in blocks.items():
        try:
            checks = json.loads("\n".join(body))["checks"]
        except (ValueError, KeyError, TypeError):
            fail(f"{path}: the {delay} paths of {port} ({run}) are not a timing report")
        for check in checks:
            found = flat_arc(path, direction, delay, check, hold_uncertainty)
            if found is None:
                exceptions.append((run, port, delay, check["path_group"], check["endpoint"] if direction == "input"
                                   else check["startpoint"]))
                continue
            arc, clock, value = found
            if (arc, clock) in passes[run].setdefault(port, {}):
                fail(f"{path}: two {arc} paths of {port} on {clock} ({run})")
            passes[run][port][(arc, clock)] = value
    if len(hold_uncertainty) > 1 and max(hold_uncertainty) - min(hold_uncertainty) > 0.3:
        fail(f"{path}: the hold paths imply uncertainties from {min(hold_uncertainty):.1f} to "
             f"{max(hold_uncertainty):.1f} ps, so their margin is not read as this check reads it")
    return clock_ports, port_clocks, passes, exceptions


def picoseconds(seconds):
    return seconds * 1e12


def flat_arc(path, direction, delay, check, hold_uncertainty):
    for field in ("type", "path_group", "path_type", "startpoint", "endpoint", "data_arrival_time", "margin",
                  "required_time", "source_path"):
        if field not in check:
            fail(f"{path}: a path of {check.get('startpoint')} to {check.get('endpoint')} has no {field}")
    if check["path_type"] != delay:
        fail(f"{path}: a {check['path_type']} path among the {delay} paths of {check['startpoint']}")
    port_point = check["source_path"][0] if direction == "input" else check["source_path"][-1]
    if direction == "input" and port_point.get("slew", 0.0) != 0.0:
        fail(f"{path}: input {check['startpoint']} has a slew of {picoseconds(port_point['slew']):.1f} ps, "
             "so the model's constraints drive it through a cell")

    # A path under a max-delay exception gives no arc of its own
    if check["type"] == "path_delay":
        return None

    arrival = picoseconds(check["data_arrival_time"])
    if direction == "output":
        if check["type"] != "output_delay" or "source_clock" not in check:
            fail(f"{path}: the path to {check['endpoint']} is of type {check['type']}")
        if abs(picoseconds(check["margin"])) > 0.05:
            fail(f"{path}: {check['endpoint']} keeps an output delay of {picoseconds(check['margin']):.1f} ps")
        return ("late" if delay == "max" else "early"), check["source_clock"], arrival

    # A margin counts against the required time for setup and hold alike
    clock_path = check.get("target_clock_path")
    if check["type"] != "check" or not clock_path or "target_clock" not in check:
        fail(f"{path}: the path from {check['startpoint']} is of type {check['type']} without a capture clock")
    if clock_path[0].get("slew", 0.0) != 0.0:
        fail(f"{path}: clock port {clock_path[0]['pin']} has a slew, so the model's constraints drive it through a cell")
    if abs(picoseconds(port_point["arrival"])) > 0.05:
        fail(f"{path}: {check['startpoint']} keeps an input delay of {picoseconds(port_point['arrival']):.1f} ps")
    capture = picoseconds(clock_path[-1]["arrival"])
    margin = picoseconds(check["margin"])
    if delay == "max":
        return "setup", check["target_clock"], arrival - capture + margin
    hold_uncertainty.add(picoseconds(check["required_time"]) - capture + margin)
    return "hold", check["target_clock"], capture - margin - arrival


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
def sdc_commands(paths):
    for path in paths:
        lines = read_text(path).split("\n")
        number = 0
        while number < len(lines):
            start, command = number, lines[number]
            while command.endswith("\\") and number + 1 < len(lines):
                number += 1
                command = command[:-1] + " " + lines[number].strip()
            number += 1
            if command.strip() and not command.lstrip().startswith("#"):
                yield os.path.basename(path), start + 1, command.strip()


def left_out_exceptions(paths):
    # The model writer keeps exceptions that name their start alone
    found = []
    for name, number, command in sdc_commands(paths):
        words = command.split()
        if words[0] not in EXCEPTION_COMMANDS or not re.search(r"\s-(rise_|fall_)?(to|through)\s", command):
            continue
        ends = {}
        for option in ("from", "to"):
            match = re.fullmatch(rf".*\s-{option}\s+\[get_clocks\s+\{{?([\w ]+?)\}}?\](\s.*)?", command)
            if match:
                ends[option] = set(match.group(1).split())
        if "-through" in words or set(ends) != {"from", "to"} or re.search(r"\s-(rise|fall)_", command):
            fail(f"{name}:{number}: this check matches exceptions between clocks only: {command}")
        if words[0] == "set_max_delay" or "-setup" in words:
            ends["checks"] = {"setup", "late"}
        elif words[0] == "set_min_delay" or "-hold" in words:
            ends["checks"] = {"hold", "early"}
        else:
            ends["checks"] = set(ARCS)
        found.append((name, number, command, ends))
    return found


def cell_derates(paths):
    derates = {}
    for name, number, command in sdc_commands(paths):
        match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay", command)
        if match:
            if match.group(1) in derates:
                fail(f"{name}:{number}: a second {match.group(1)} cell derate for the whole block")
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        fail("the constraints give no early and late cell derate for the whole block")
    return derates


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def port_group(name, direction):
    for title, side, pattern in PORT_GROUPS:
        if side == direction and re.match(pattern, name):
            return title
    fail(f"port {name} ({direction}) belongs to no port group")


def tighter(arc, model, flat):
    # Positive where the model asks more of the top than the block needs
    return flat - model if arc == "early" else model - flat


def buses(names):
    # Bits of one bus are joined into ranges, as in axi_rdata[5:11,40:63]
    bits, single = {}, []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            single.append(name)
    words = []
    for bus, found in bits.items():
        found.sort()
        ranges, start = [], found[0]
        for before, after in zip(found, found[1:] + [None]):
            if after != before + 1:
                ranges.append(f"{start}" if start == before else f"{start}:{before}")
                start = after
        words.append(f"{bus}[{','.join(ranges)}]")
    return ", ".join(sorted(words + single))


def span(values):
    if not values:
        return f"{'-':>15}"
    return f"{min(values):+7.1f} {max(values):+7.1f}"


def compare_corner(corner, liberty, flat, exceptions, derates):
    arcs, directions = model_arcs(liberty)
    clock_ports, port_clocks, passes, exception_paths = flat_paths(flat)
    constrained, underated = passes["constrained"], passes["underated"]
    for port in set(constrained) | set(port_clocks):
        if port not in directions:
            fail(f"{flat}: port {port} is not a pin of {liberty}")
    flat_keys = {(port, arc, clock) for port, found in constrained.items() for arc, clock in found}
    if flat_keys != {(port, arc, clock) for port, found in underated.items() for arc, clock in found}:
        fail(f"{flat}: the pass without derates found other arcs than the constrained one")

    rows, misses, notes = [], [], []
    excepted = {(port, delay): [] for _, port, delay, _, _ in exception_paths}
    for run, port, delay, group, end in exception_paths:
        if run == "constrained":
            excepted[(port, delay)].append(f"'{group}' to {end}")

    for port, arc, clock in sorted(set(arcs) | flat_keys):
        group = port_group(port, directions[port])
        model = arcs.get((port, arc, clock))
        block = constrained.get(port, {}).get((arc, clock))
        plain = underated.get(port, {}).get((arc, clock))
        own = port_clocks.get(port)
        start, end = (own, clock) if arc in ("setup", "hold") else (clock, own)
        crossing = [f"{name}:{number}" for name, number, _, ends in exceptions
                    if own and own != clock and start in ends["from"] and end in ends["to"] and arc in ends["checks"]]
        rows.append((corner, group, port, arc, clock, model, block, plain, crossing))
        if model is None or block is None:
            delay = "max" if arc in ("setup", "late") else "min"
            reason = excepted.get((port, delay))
            side = "model" if block is None else "block"
            if reason and block is None:
                notes.append(f"{corner} {port} {ARC_TITLES[arc]} on {clock}: model {model:.1f} ps, where the block's "
                             f"paths are under a max-delay exception ({', '.join(reason)})")
            else:
                misses.append(f"{corner} {port} {ARC_TITLES[arc]} on {clock}: {side} only")
            continue
        if crossing:
            misses.append(f"{corner} {port} {ARC_TITLES[arc]} on {clock}, a port on {own}, under {', '.join(crossing)}")
        difference = tighter(arc, model, block)
        if arc in ("setup", "hold") and abs(difference) > CHECK_PS:
            misses.append(f"{corner} {port} {ARC_TITLES[arc]} on {clock}: model {model:.1f} ps, block {block:.1f} ps")
        if arc in ("late", "early") and abs(tighter(arc, model * derates[arc], block)) > DELAY_PS:
            misses.append(f"{corner} {port} {ARC_TITLES[arc]} on {clock}: model {model:.1f} ps, derated "
                          f"{model * derates[arc]:.1f} ps, block {block:.1f} ps")

    quiet = set(directions) - {row[2] for row in rows} - set(clock_ports)
    notes.append(f"{corner} ports without an arc on either side ({len(quiet)}): {buses(quiet) or 'none'}")
    return rows, misses, notes


def command_compare(args):
    exceptions = left_out_exceptions(args.sdc)
    derates = cell_derates(args.sdc)
    rows, misses, notes = [], [], []
    for spec in args.corners:
        corner, liberty, flat = spec.split(":")
        found = compare_corner(corner, liberty, flat, exceptions, derates)
        rows += found[0]
        misses += found[1]
        notes += found[2]

    lines = ["Liberty models against the flat timing of the routed block, functional mode, one corner a session.",
             f"Arcs at an ideal clock and data edge and {LOAD_FF:g} fF outside each output. Flat paths with the model's",
             "constraints, each port delay set to 0 against the clock edge at the clock port.",
             "Model less block in ps, signed so that a positive value is a model tighter than the block (setup, hold",
             "and late delay larger, early delay smaller). Underated: the block without its derates. Derated: the",
             f"clock-to-output arcs times the constraints' cell derates ({derates['early']:g} early, "
             f"{derates['late']:g} late).",
             "",
             f"{'corner':<6} {'group':<10} {'arc':<19} {'arcs':>5} {'only':>5}  {'model - block':>15}  "
             f"{'underated':>15}  {'derated':>15}  {'loosest port':<20}"]
    groups = {}
    for row in rows:
        groups.setdefault(row[:2] + (row[3],), []).append(row)
    corners = [spec.split(":")[0] for spec in args.corners]
    for key in sorted(groups, key=lambda key: (corners.index(key[0]), GROUP_ORDER.index(key[1]), ARCS.index(key[2]))):
        corner, group, arc = key
        both = [row for row in groups[key] if row[5] is not None and row[6] is not None]
        against_block = [tighter(arc, row[5], row[6]) for row in both]
        against_plain = [tighter(arc, row[5], row[7]) for row in both]
        derated = [tighter(arc, row[5] * derates[arc], row[6]) for row in both] if arc in ("late", "early") else []
        loosest = min(zip(against_block, [row[2] for row in both]))[1] if both else "-"
        only = len(groups[key]) - len(both)
        lines.append(f"{corner:<6} {group:<10} {ARC_TITLES[arc]:<19} {len(both):5d} {only:5d}  {span(against_block)}  "
                     f"{span(against_plain)}  {span(derated)}  {loosest:<20}")

    lines += ["", "Exceptions with -to or -through, which the model writer leaves out:"]
    lines += [f"  {name}:{number}: {command}" for name, number, command, _ in exceptions] or ["  none"]
    crossings = [row for row in rows if row[8]]
    lines += ["", "Port arcs between the clocks of those exceptions:"]
    lines += [f"  {row[0]} {row[2]} {ARC_TITLES[row[3]]} on {row[4]}" for row in crossings] or ["  none"]
    lines += ["", "Notes:"] + [f"  {note}" for note in notes]
    lines += ["", f"Misses (setup and hold beyond {CHECK_PS:g} ps, derated clock to out beyond {DELAY_PS:g} ps, "
              "an arc on one side only or under a left-out exception):"]
    lines += [f"  {miss}" for miss in misses] or ["  none"]
    verdict = (f"model-check: {'FAIL' if misses else 'PASS'}, {len(rows)} arcs at {' and '.join(corners)}, "
               f"{len(misses)} misses")
    lines += ["", verdict]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    def show(value):
        return f"{value:9.1f}" if value is not None else f"{'-':>9}"

    table = [f"{'corner':<6} {'group':<10} {'port':<24} {'arc':<6} {'clock':<9} {'model':>9} {'block':>9} "
             f"{'underated':>9} {'tighter':>8}"]
    for corner, group, port, arc, clock, model, block, plain, _ in rows:
        difference = f"{tighter(arc, model, block):+8.1f}" if model is not None and block is not None else f"{'-':>8}"
        table.append(f"{corner:<6} {group:<10} {port:<24} {arc:<6} {clock:<9} {show(model)} {show(block)} "
                     f"{show(plain)} {difference}")
    with open(args.ports, "w") as handle:
        handle.write("\n".join(table) + "\n")

    print("\n".join(lines[7:]))
    if misses:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("report")
    compare.add_argument("ports")
    compare.add_argument("corners", nargs="+")
    compare.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()
    globals()[f"command_{args.command}"](args)


if __name__ == "__main__":
    main()
