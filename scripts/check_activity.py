#!/usr/bin/env python3
# ==============================================================================
# check_activity.py : SRAM enables and standard-cell power ratios
# ==============================================================================
"""Check the SRAM enables and the power ratios of specification section 13.3
from the workload, idle and display runs of tests/cases/activity_tb.sv.

usage: check_activity.py power --folder DIR --run RUN --netlist FILE (--spef FILE | --no-parasitics)
       check_activity.py check --folder DIR [--start N] [--no-parasitics]
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

RUNS = ("workload", "idle", "display")
LIMITS = {"idle": 15.0, "display": 30.0}
MIN_WINDOW_CYCLES = 2500
MIN_ANNOTATED_PCT = 95.0
MAX_UNEXTRACTED_PCT = 0.1   # drivers without parasitics, share of standard cells
DISPLAY_CLIENTS = (14, 15)
CLIENTS = 16
BANKS = 2
HALVES = 2
UNITS = BANKS * HALVES
SCOPE = "activity_tb/bench/dut"

# Edges from the request handshake (E0) to the SRAM read (E4), and from the
# SRAM read to the edge at which the client samples the response (E7)
LOOKUP_LEAD = 4
LOOKUP_TRAIL = 3

# A flush sweep, or BIST and the clear after it, may enable bank SRAMs for
# this many cycles after its register write, and the reset clear for this
# many after the reset is released
MAINTENANCE_CYCLES = 3200
RESET_CLEAR_CYCLES = 300
STA_TIMEOUT_S = 4 * 3600

def bank_macro(bank, half, kind):
    return f"g_bank[{bank}].u_bank.g_half[{half}].u_{kind}_sram.g_256x128.u_macro"


MACROS = [bank_macro(b, h, kind) for b in range(BANKS) for h in range(HALVES) for kind in ("tag", "pte")]
MACROS += ["u_missq.u_regfile.u_macro",
           "u_walker.u_dir.u_cache_sram.g_128x64.u_macro",
           "u_walker.u_dir.u_base_sram.g_64x28.u_macro"]
WALKER_MACROS = MACROS[2 * UNITS:]
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

NUMBER = r"[-+]?(?:\d+\.?\d*(?:[eE][-+]?\d+)?|nan|inf)"


class CheckError(Exception):
    pass


def fail(message):
    print(f"activity: FAIL {message}")
    return 1


# ------------------------------------------------------------------------------
# Simulation log
# ------------------------------------------------------------------------------
def macro_name(path):
    """Macro instance below the DUT from a probe's path."""
    path = path.replace("\\", "").replace(" ", "")
    marker = "bench.dut."
    if marker not in path:
        raise CheckError(f"probe path outside the DUT: {path}")
    name, _, probe = path.split(marker, 1)[1].rpartition(".")
    return name, probe


def read_log(folder, run):
    """Window, port counts and SRAM enables printed by the wrapper."""
    path = os.path.join(folder, f"{run}.log")
    if not os.path.isfile(path):
        raise CheckError(f"{run}: no simulation log {path}")
    log = {"bench_pass": False, "errors": [], "window": None, "clients": {}, "units": {},
           "ports": None, "misses": None, "srams": {}, "start": None, "edges": None,
           "maintenance": None, "requests": [], "enabled_at": {}}
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                log["bench_pass"] = True
            elif line.startswith(("ERROR", "BENCH FAIL", "ACTIVITY error")):
                log["errors"].append(line)
            elif line.startswith("ACTIVITY "):
                parse_activity(line, log, run)
    if log["window"] is None:
        raise CheckError(f"{run}: no activity window in {path}")
    missing = [name for name in ("ports", "misses", "start", "edges", "maintenance") if log[name] is None]
    if missing or len(log["clients"]) != CLIENTS or len(log["units"]) != UNITS:
        raise CheckError(f"{run}: incomplete port counts in {path}")
    places = sorted((unit["bank"], unit["half"]) for unit in log["units"].values())
    if places != [(b, h) for b in range(BANKS) for h in range(HALVES)]:
        raise CheckError(f"{run}: storage units {places} are not the {HALVES} halves of {BANKS} banks")
    return log


LOG_LINES = {
    "window": re.compile(r"ACTIVITY window run (\w+) start_ns (\S+) end_ns (\S+) cycles (\d+) period_ns (\S+)"),
    "vcd":    re.compile(r"ACTIVITY vcd (\S+)"),
    "client": re.compile(r"ACTIVITY client (\d+) accepted (\d+) faulted (\d+)"),
    "unit":   re.compile(r"ACTIVITY unit (\d+) bank (\d+) half (\d+) lookups (\d+) recent (\d+)"),
    "ports":  re.compile(r"ACTIVITY ports responses (\d+) axi_reads (\d+) axi_beats (\d+) ring_flits (\d+)"),
    "misses": re.compile(r"ACTIVITY misses reads_around (\d+) before (\d+) after (\d+) complete (\d+)"),
    "sram":   re.compile(r"ACTIVITY sram (.+) enabled (\d+) edges (\d+)"),
    "start":  re.compile(r"ACTIVITY start (-?\d+)"),
    "edges":  re.compile(r"ACTIVITY edges first (\d+) last (\d+)"),
    "maintenance": re.compile(r"ACTIVITY maintenance flush_writes (\d+) bist_writes (\d+) "
                              r"write_age (-?\d+) reset_age (-?\d+)"),
    "request": re.compile(r"ACTIVITY request client (\d+) id (\d+) unit (\d+) accepted (\d+) answered (-?\d+)"),
    "enabled_at": re.compile(r"ACTIVITY enabled_at (.+) edges (none|\d+-\d+(?:,\d+-\d+)*)"),
}


def parse_activity(line, log, run):
    kind = line.split()[1] if len(line.split()) > 1 else ""
    match = LOG_LINES[kind].fullmatch(line) if kind in LOG_LINES else None
    if not match:
        raise CheckError(f"{run}: unparsed line '{line}'")
    values = match.groups()
    try:
        if kind == "window":
            if log["window"] is not None:
                raise CheckError(f"{run}: two windows in the log")
            log["window"] = {"run": values[0], "start_ns": float(values[1]), "end_ns": float(values[2]),
                             "cycles": int(values[3]), "period_ns": float(values[4])}
        elif kind == "vcd":
            log["vcd"] = values[0]
        elif kind == "client":
            log["clients"][int(values[0])] = {"accepted": int(values[1]), "faulted": int(values[2])}
        elif kind == "unit":
            log["units"][int(values[0])] = dict(zip(("bank", "half", "lookups", "recent"), map(int, values[1:])))
        elif kind == "ports":
            log["ports"] = dict(zip(("responses", "axi_reads", "axi_beats", "ring_flits"), map(int, values)))
        elif kind == "misses":
            log["misses"] = dict(zip(("reads_around", "before", "after", "complete"), map(int, values)))
        elif kind == "start":
            log["start"] = int(values[0])
        elif kind == "edges":
            log["edges"] = (int(values[0]), int(values[1]))
        elif kind == "maintenance":
            log["maintenance"] = dict(zip(("flush_writes", "bist_writes", "write_age", "reset_age"), map(int, values)))
        elif kind == "request":
            log["requests"].append(dict(zip(("client", "id", "unit", "accepted", "answered"), map(int, values))))
        elif kind == "enabled_at":
            name, probe = macro_name(values[0])
            ranges = [] if values[1] == "none" else [tuple(map(int, part.split("-"))) for part in values[1].split(",")]
            if any(first > last for first, last in ranges):
                raise CheckError(f"{run}: unparsed line '{line}' (range ends before it starts)")
            entry = log["enabled_at"].setdefault(name, {})
            if probe in entry:
                raise CheckError(f"{run}: enabled edges of macro {name} listed twice")
            entry[probe] = ranges
        else:
            name, probe = macro_name(values[0])
            entry = log["srams"].setdefault(name, {})
            if probe in entry:
                raise CheckError(f"{run}: macro {name} counted twice")
            entry[probe] = int(values[1])
    except ValueError as error:
        raise CheckError(f"{run}: unparsed line '{line}' ({error})")


# ------------------------------------------------------------------------------
# Activity window of the dump
# ------------------------------------------------------------------------------
TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
UNKNOWN = re.compile(rb"^(?:[xXzZ]|b[01xXzZ]*[xXzZ])", re.M)
CHUNK = 1 << 24


def trim_vcd(source, target, start_ns, end_ns):
    """Copy the dump up to its $dumpoff and check that it spans the window.

    The simulator writes every signal as X at $dumpoff and then carries on
    to the end of the run, which the power analysis would read as activity.
    """
    size = os.path.getsize(source)
    with open(source, "rb") as handle:
        head = handle.read(CHUNK)
        while b"$enddefinitions" not in head and len(head) < size:
            head += handle.read(CHUNK)
        match = re.search(rb"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", head)
        if not match:
            raise CheckError(f"{source}: no timescale")
        unit_ns = int(match.group(1)) * TIME_UNITS[match.group(2).decode()]
        body = head.find(b"$enddefinitions")
        if body < 0:
            raise CheckError(f"{source}: no $enddefinitions")
        first = re.search(rb"\n#(\d+)\s", head[body:])
        if not first:
            raise CheckError(f"{source}: no time stamp after the definitions")

        # $dumpoff lies near the end, because nothing is written after it
        tail_start = max(0, size - 4 * CHUNK)
        handle.seek(tail_start)
        tail = handle.read()
        mark = tail.rfind(b"\n$dumpoff")
        if mark < 0:
            raise CheckError(f"{source}: no $dumpoff, the window was never closed")
        cut = tail_start + mark + 1
        last = re.match(rb"\n#(\d+)\s", tail[tail.rfind(b"\n#", 0, mark + 1):])
        if not last:
            raise CheckError(f"{source}: no time stamp before $dumpoff")

        first_ns = int(first.group(1)) * unit_ns
        last_ns = int(last.group(1)) * unit_ns
        if abs(first_ns - start_ns) > 0.002 or abs(last_ns - end_ns) > 0.002:
            raise CheckError(f"{source}: dump spans {first_ns:.3f} to {last_ns:.3f} ns, "
                             f"window {start_ns:.3f} to {end_ns:.3f} ns")

        # Copy whole lines, counting unknown values after the definitions,
        # since the run is meant to be two-state
        unknown = 0
        handle.seek(0)
        done = 0
        partial = b""
        with open(target + ".part", "wb") as out:
            while done < cut:
                chunk = handle.read(min(cut - done, CHUNK))
                if not chunk:
                    raise CheckError(f"{source}: short read")
                out.write(chunk)
                lines = partial + chunk
                end = lines.rfind(b"\n") + 1
                skip = max(0, body - (done - len(partial)))
                unknown += len(UNKNOWN.findall(lines, skip, end))
                partial = lines[end:]
                done += len(chunk)
        os.replace(target + ".part", target)
    return {"first_ns": first_ns, "last_ns": last_ns, "bytes": cut, "unknown": unknown}


# ------------------------------------------------------------------------------
# Power report
# ------------------------------------------------------------------------------
def sections(text):
    """Report parts under their ==== marks, with the elapsed times."""
    parts, name = {"time": {}}, None
    for line in text.splitlines():
        timed = re.fullmatch(r"==== time (\w+) (\d+)", line)
        if timed:
            parts["time"][timed.group(1)] = int(timed.group(2))
        elif line.startswith("==== "):
            name = line[5:].strip()
            parts[name] = []
        elif name is not None:
            parts[name].append(line)
    return parts


def parse_annotation(lines):
    counts = {}
    for line in lines:
        if not line.strip() or line.startswith("Annotated "):
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            raise CheckError(f"unparsed annotation line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts:
        raise CheckError("no VCD annotation counted")
    return counts


def parse_parasitics(lines, spef):
    counts = {}
    for line in lines:
        if not line.strip():
            continue
        match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
        if not match:
            raise CheckError(f"unparsed parasitics line '{line}'")
        counts[match.group(2)] = int(match.group(1))
    if spef and len(counts) != 2:
        raise CheckError("no parasitic annotation report")
    return counts


def parse_power(lines):
    groups = {}
    row = re.compile(rf"(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%")
    for line in lines:
        text = line.strip()
        if (not text or re.fullmatch(r"-+", text) or text.startswith("Group")
                or re.fullmatch(r"Power\s+Power\s+Power\s+Power\s+\(Watts\)", text)
                or re.fullmatch(rf"(?:{NUMBER}%\s*){{3}}", text)):
            continue
        match = row.fullmatch(text)
        if not match or match.group(1) not in POWER_GROUPS:
            raise CheckError(f"unparsed power line '{line}'")
        groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
    missing = [name for name in POWER_GROUPS if name not in groups]
    if missing:
        raise CheckError(f"power report lacks {', '.join(missing)}")
    for name, values in groups.items():
        if any(value != value or value < 0 for value in values):
            raise CheckError(f"power of {name} is not a number: {values}")
    return groups


def parse_highest(lines):
    rows = []
    for line in lines:
        if not line.strip():
            continue
        match = re.fullmatch(rf"(\S+) ({NUMBER})", line.strip())
        if not match:
            raise CheckError(f"unparsed instance power line '{line}'")
        rows.append([match.group(1), float(match.group(2))])
    if not rows:
        raise CheckError("no instance power rows")
    return rows


def parse_groups(lines):
    tables = {"by_name": {}, "by_type": {}}
    for line in lines:
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 7 or words[0] not in tables:
            raise CheckError(f"unparsed group line '{line}'")
        tables[words[0]][words[1]] = {"cells": int(words[2]), "total": float(words[6])}
    if not tables["by_name"] or not tables["by_type"]:
        raise CheckError("no power groups")
    return tables


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def power(args):
    run, folder = args.run, args.folder
    try:
        if args.spef is None and not args.no_parasitics:
            raise CheckError(f"{run}: no parasitics given")
        if args.spef is not None and not os.path.isfile(args.spef):
            raise CheckError(f"{run}: no parasitics file {args.spef}")
        if not os.path.isfile(args.netlist):
            raise CheckError(f"{run}: no netlist {args.netlist}")
        # The dump names the nets of the netlist it was simulated from
        simulated = os.path.join(folder, f"{run}.netlist.sha256")
        if not os.path.isfile(simulated):
            raise CheckError(f"{run}: no record of the simulated netlist {simulated}")
        with open(simulated) as handle:
            simulated_sum = handle.read().split()[:1]
        netlist_sum = sha256(args.netlist)
        if simulated_sum != [netlist_sum]:
            raise CheckError(f"{run}: {args.netlist} changed after the simulation")
        spef_sum = sha256(args.spef) if args.spef else None
        log = read_log(folder, run)
        if log["window"]["run"] != run:
            raise CheckError(f"{run}: the log holds the window of run {log['window']['run']}")
        source = os.path.join(folder, f"{run}.vcd")
        if not os.path.isfile(source):
            raise CheckError(f"{run}: no activity dump {source}")
        window_vcd = os.path.join(folder, f"{run}.window.vcd")
        start = time.time()
        dump = trim_vcd(source, window_vcd, log["window"]["start_ns"], log["window"]["end_ns"])
        trim_s = time.time() - start
        if dump["unknown"]:
            raise CheckError(f"{run}: {dump['unknown']} unknown values in the window, expected a two-state run")

        environment = dict(os.environ, ACTIVITY_NETLIST=args.netlist, ACTIVITY_SPEF=args.spef or "",
                           ACTIVITY_VCD=window_vcd, ACTIVITY_SCOPE=SCOPE)
        sta_log = os.path.join(folder, f"{run}.sta.log")
        start = time.time()
        try:
            with open(sta_log, "w") as out:
                result = subprocess.run(["sta", "-no_init", "-exit", "scripts/activity_power.tcl"],
                                        stdout=out, stderr=subprocess.STDOUT, env=environment,
                                        timeout=STA_TIMEOUT_S)
        except FileNotFoundError:
            raise CheckError("sta not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{run}: power analysis timed out after {STA_TIMEOUT_S} s")
        sta_s = time.time() - start
        with open(sta_log, errors="replace") as handle:
            text = handle.read()
        inputs = [path for path in (args.spef, window_vcd) if path]
        errors = [line for line in text.splitlines() if line.startswith("Error")
                  or (line.startswith("Warning") and any(path in line for path in inputs))]
        if result.returncode != 0 or errors:
            raise CheckError(f"{run}: power analysis failed (exit {result.returncode}): "
                             f"{errors[0] if errors else text.splitlines()[-1:]}")
        parts = sections(text)
        if "end" not in parts:
            raise CheckError(f"{run}: power analysis ended early, see {sta_log}")
        parasitics = parse_parasitics(parts.get("parasitics", []), args.spef)
        annotation = parse_annotation(parts.get("annotation", []))
        groups = parse_power(parts.get("power", []))
        highest = parse_highest(parts.get("highest", []))
        tables = parse_groups(parts.get("groups", []))
    except CheckError as error:
        return fail(str(error))

    pins = sum(annotation.values())
    result = {"run": run, "window": log["window"], "netlist": args.netlist, "spef": args.spef,
              "netlist_sha256": netlist_sum, "spef_sha256": spef_sum,
              "dump": dump, "parasitics": parasitics, "annotation": annotation, "pins": pins, "groups": groups,
              "cell_power": groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3],
              "highest": highest, "tables": tables,
              "seconds": {"trim": round(trim_s), "sta": round(sta_s), "sta_steps": parts["time"]}}
    with open(os.path.join(folder, f"{run}.power"), "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"activity: {run} standard cells {1e3 * result['cell_power']:.3f} mW, "
          f"{100.0 * annotation['vcd'] / pins:.1f}% of {pins} pins from the dump "
          f"(trim {trim_s:.0f} s, power {sta_s:.0f} s)")
    return 0


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
def enables(log):
    """Enabled edges of each macro, both ports of the register file summed."""
    return {name: sum(log["srams"].get(name, {}).values()) for name in MACROS}


def unit_macros(log, unit):
    """Tag and PTE macros of a storage unit, placed by the bench's own map."""
    place = log["units"][unit]
    return [bank_macro(place["bank"], place["half"], kind) for kind in ("tag", "pte")]


def given_edges(log):
    """Edges of the window at which each storage unit may read or write its SRAMs.

    A non-faulted request gives its unit (VPN[1:0], one half of one bank) the
    edges from its SRAM read after the handshake to its SRAM read before the
    response (E4 to E7 - 3), which covers its retries and, after a miss, the
    fill of its walk, because the walker answers only after fill_done.
    """
    first, last = log["edges"]
    given = [[False] * (last - first + 1) for _ in range(UNITS)]
    for request in log["requests"]:
        answered = request["answered"] if request["answered"] >= 0 else last + LOOKUP_TRAIL
        low = max(first, request["accepted"] + LOOKUP_LEAD)
        high = min(last, answered - LOOKUP_TRAIL)
        for edge in range(low, high + 1):
            given[request["unit"]][edge - first] = True
    return given


def ungiven_enables(log):
    """Enabled edges of each bank SRAM at which its storage unit was given nothing."""
    first, last = log["edges"]
    given = given_edges(log)
    result = {}
    for unit in range(UNITS):
        for name in unit_macros(log, unit):
            edges = [edge for low, high in log["enabled_at"].get(name, {}).get("u_activity_probe", [])
                     for edge in range(low, high + 1)]
            result[name] = [edge for edge in edges if not first <= edge <= last or not given[unit][edge - first]]
    return result


def unit_of_macro(log, name):
    return next(unit for unit in range(UNITS) if name in unit_macros(log, unit))


def check_log(run, log, failures, start):
    window = log["window"]
    if not log["bench_pass"]:
        failures.append(f"{run}: no BENCH PASS")
    if log["errors"]:
        failures.append(f"{run}: {log['errors'][0]}")
    if window["run"] != run:
        failures.append(f"{run}: the log holds the window of run {window['run']}")
    if window["cycles"] < MIN_WINDOW_CYCLES:
        failures.append(f"{run}: window of {window['cycles']} cycles, at least {MIN_WINDOW_CYCLES} wanted")
    names = set(log["srams"])
    if names != set(MACROS):
        failures.append(f"{run}: macros counted {sorted(names ^ set(MACROS))} differ from the 11 expected")
    probes = {name: sorted(entry) for name, entry in log["srams"].items()}
    for name in MACROS:
        wanted = ["u_activity_read", "u_activity_write"] if "regfile" in name else ["u_activity_probe"]
        if name in probes and probes[name] != wanted:
            failures.append(f"{run}: macro {name} has probes {probes[name]}")
    if not log["misses"].get("complete"):
        failures.append(f"{run}: the run ended inside the margin after the window")
    if start is not None and log["start"] != start:
        failures.append(f"{run}: simulated from random start {log['start']}, not {start}")
    first, last = log["edges"]
    if last - first + 1 != window["cycles"]:
        failures.append(f"{run}: window edges {first} to {last} against {window['cycles']} cycles")

    # The listed enabled edges must agree with the counts
    for name, entry in log["srams"].items():
        for probe, count in entry.items():
            ranges = log["enabled_at"].get(name, {}).get(probe)
            if ranges is None:
                failures.append(f"{run}: no enabled edges listed for {name} {probe}")
            elif sum(high - low + 1 for low, high in ranges) != count:
                failures.append(f"{run}: {name} {probe} lists other edges than its count of {count}")


def check_load(run, log, failures):
    """The window must hold the load of section 13.2 that the run stands for."""
    accepted = {client: counts["accepted"] for client, counts in log["clients"].items()}
    ports = log["ports"]
    if run == "workload":
        idle_clients = [client for client, count in accepted.items() if count == 0]
        if idle_clients:
            failures.append(f"workload: clients {idle_clients} accepted no request in the window")
        if ports["axi_reads"] == 0:
            failures.append("workload: no AXI read in the window, so no miss")
    elif run == "idle":
        busy = {key: value for key, value in ports.items() if value}
        if sum(accepted.values()) or busy:
            failures.append(f"idle: traffic in the window ({sum(accepted.values())} requests, {busy})")
    elif run == "display":
        others = [client for client, count in accepted.items() if count and client not in DISPLAY_CLIENTS]
        if others:
            failures.append(f"display: clients {others} sent requests in the window")
        for client in DISPLAY_CLIENTS:
            if accepted[client] == 0:
                failures.append(f"display: client {client} accepted no request in the window")
        if ports["ring_flits"]:
            failures.append(f"display: {ports['ring_flits']} ring flits in the window")

        # No flush, BIST or reset clear may reach into the window, because the
        # bank rule below counts lookups and fills alone
        maintenance = log["maintenance"]
        writes = maintenance["flush_writes"] + maintenance["bist_writes"]
        if writes and 0 <= maintenance["write_age"] < window_length(log) + MAINTENANCE_CYCLES:
            failures.append(f"display: FLUSH or BIST_CTRL written {maintenance['write_age']} cycles "
                            f"before the window end")
        if not maintenance["reset_age"] >= RESET_CLEAR_CYCLES:
            failures.append(f"display: reset released {maintenance['reset_age']} cycles before the window, "
                            f"at least {RESET_CLEAR_CYCLES} wanted")


def window_length(log):
    first, last = log["edges"]
    return last - first + 1


def check_enables(run, log, failures):
    """Section 13.3 allows no SRAM enable when idle, and under display only
    the addressed halves' SRAMs and, on a miss, the miss slots' and walker's.

    Under display every enabled edge of a bank SRAM must fall on an edge at
    which a request to its storage unit (VPN[1:0] of its detiled address,
    fence faults excluded) was between its lookup and its response, as
    given_edges() lays out. A miss is taken as a read address on AXI from
    the margin before the window to the margin after it: every walk reads at
    least its page entry, and the two display clients use different contexts,
    so no display miss is merged into another client's walk.
    """
    counts = enables(log)
    if run == "idle":
        for name, count in counts.items():
            if count:
                failures.append(f"idle: {name} enabled on {count} edges")
    elif run == "display":
        for name, edges in ungiven_enables(log).items():
            if edges:
                failures.append(f"display: {name} enabled on {len(edges)} edges at which unit "
                                f"{unit_of_macro(log, name)} was given no access, first at edge {edges[0]}")
        if log["misses"]["reads_around"] == 0:
            for name in WALKER_MACROS:
                if counts[name]:
                    failures.append(f"display: {name} enabled on {counts[name]} edges without a miss")
    elif run == "workload":
        # Every macro works at full load, which shows that the probes count
        silent = [name for name, count in counts.items() if count == 0]
        if silent:
            failures.append(f"workload: no enabled edge on {silent}, probes not counting")


def check_power(run, log, report, parasitics, failures):
    if report["run"] != run:
        failures.append(f"{run}: power of run {report['run']}")
    if report["window"] != log["window"]:
        failures.append(f"{run}: power window {report['window']} differs from the log's")
    if parasitics and not report["spef"]:
        failures.append(f"{run}: power without parasitics")
    share = 100.0 * report["annotation"]["vcd"] / report["pins"]
    if share < MIN_ANNOTATED_PCT:
        failures.append(f"{run}: {share:.1f}% of pins annotated from the dump, at least {MIN_ANNOTATED_PCT}% wanted")
    cells = sum(entry["cells"] for name, entry in report["tables"]["by_name"].items() if name != "(macros)")
    unextracted = sum(report["parasitics"].values())
    if parasitics and unextracted > MAX_UNEXTRACTED_PCT / 100.0 * cells:
        failures.append(f"{run}: {unextracted} drivers without parasitics, at most {MAX_UNEXTRACTED_PCT}% "
                        f"of {cells} cells allowed")
    if report["cell_power"] <= 0:
        failures.append(f"{run}: no standard-cell power")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def mw(watts):
    return f"{1e3 * watts:.3f}"


def largest(table, count=8):
    """Largest standard-cell groups, the macros left out."""
    cells = [item for item in table.items() if item[0] != "(macros)" and not item[0].startswith("fake")]
    return sorted(cells, key=lambda item: -item[1]["total"])[:count]


def print_tables(logs, reports, ratios):
    print("")
    print("Run        Cycles  Std cells  Sequential  Combinational  Clock     Macros    Pins annotated  Share of full")
    print("---------  ------  ---------  ----------  -------------  --------  --------  --------------  -------------")
    for run in RUNS:
        report, groups = reports[run], reports[run]["groups"]
        share = f"{ratios[run]:.1f}% (<= {LIMITS[run]:.0f}%)" if run in LIMITS else "100%"
        annotated = f"{100.0 * report['annotation']['vcd'] / report['pins']:.1f}%"
        print(f"{run:<9}  {logs[run]['window']['cycles']:>6}  {mw(report['cell_power']):>9}  "
              f"{mw(groups['Sequential'][3]):>10}  {mw(groups['Combinational'][3]):>13}  "
              f"{mw(groups['Clock'][3]):>8}  {mw(groups['Macro'][3]):>8}  {annotated:>14}  {share}")
    print("Power in mW at the typical corner, standard cells = total - macros - pads.")
    unextracted = ", ".join(f"{run} {sum(reports[run]['parasitics'].values())}" for run in RUNS)
    print(f"Drivers without parasitics: {unextracted}.")

    print("")
    width = max(len(name) for name in MACROS)
    print(f"{'Macro':<{width}}  " + "  ".join(f"{run:>8}" for run in RUNS))
    print("-" * width + "  " + "  ".join("--------" for _ in RUNS))
    counts = {run: enables(logs[run]) for run in RUNS}
    for name in MACROS:
        print(f"{name:<{width}}  " + "  ".join(f"{counts[run][name]:>8}" for run in RUNS))
    print("Enabled clock edges in the window (register file: read and write ports).")
    display = logs["display"]
    print(f"display: lookups per storage unit {[display['units'][u]['lookups'] for u in range(UNITS)]}, "
          f"addressed before the window {[display['units'][u]['recent'] for u in range(UNITS)]}, "
          f"AXI reads {display['ports']['axi_reads']} in the window and {display['misses']['reads_around']} "
          f"with the margins")

    print("")
    print("Unit  Bank  Half  Edges given  Tag enabled  PTE enabled  Enabled, not given (workload, display)")
    print("----  ----  ----  -----------  -----------  -----------  --------------------------------------")
    given = given_edges(display)
    outside = {run: ungiven_enables(logs[run]) for run in ("workload", "display")}
    for unit in range(UNITS):
        names = unit_macros(display, unit)
        place = display["units"][unit]
        print(f"{unit:>4}  {place['bank']:>4}  {place['half']:>4}  {sum(given[unit]):>11}  "
              f"{counts['display'][names[0]]:>11}  {counts['display'][names[1]]:>11}  "
              + ", ".join(str(sum(len(outside[run][name]) for name in names)) for run in ("workload", "display")))
    print(f"Display window of {window_length(display)} edges. The last column counts tag and PTE edges together.")

    for run in ("idle", "display"):
        report = reports[run]
        print("")
        print(f"{run}: largest contributors (mW)")
        by_name = largest(report["tables"]["by_name"])
        by_type = largest(report["tables"]["by_type"])
        print("  by name:  " + ", ".join(f"{key} {mw(entry['total'])} ({entry['cells']})" for key, entry in by_name))
        print("  by type:  " + ", ".join(f"{key} {mw(entry['total'])} ({entry['cells']})" for key, entry in by_type))
        print("  highest:  " + ", ".join(f"{name} {mw(total)}" for name, total in report["highest"][:5]))


def check(args):
    failures = []
    logs, reports = {}, {}
    try:
        for run in RUNS:
            logs[run] = read_log(args.folder, run)
            path = os.path.join(args.folder, f"{run}.power")
            if not os.path.isfile(path):
                raise CheckError(f"{run}: no power result {path}")
            with open(path) as handle:
                reports[run] = json.load(handle)
    except (CheckError, ValueError, KeyError) as error:
        return fail(str(error))

    for run in RUNS:
        check_log(run, logs[run], failures, args.start)
        check_load(run, logs[run], failures)
        check_enables(run, logs[run], failures)
        check_power(run, logs[run], reports[run], not args.no_parasitics, failures)

    for key in ("netlist_sha256", "spef_sha256"):
        if len({reports[run][key] for run in RUNS}) != 1:
            failures.append(f"the runs used different inputs ({key.split('_')[0]} differs)")

    full = reports["workload"]["cell_power"]
    ratios = {run: 100.0 * reports[run]["cell_power"] / full if full > 0 else float("inf") for run in LIMITS}
    for run, limit in LIMITS.items():
        if not ratios[run] <= limit:
            failures.append(f"{run} power {ratios[run]:.1f}% of full load > {limit:.0f}%")
    print_tables(logs, reports, ratios)
    print("")

    summary = f"idle {ratios['idle']:.1f}%, display {ratios['display']:.1f}% of {mw(full)} mW"
    if args.no_parasitics:
        summary += ", no parasitics (development)"
    if failures:
        for failure in failures:
            print(f"activity: {failure}")
        return fail(f"{len(failures)} failure{'s' if len(failures) > 1 else ''} ({summary})")
    print(f"activity: PASS {summary}, SRAM enables as specified")
    return 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__.strip().split("\n\n")[1])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("power")
    one.add_argument("--folder", required=True)
    one.add_argument("--run", required=True, choices=RUNS)
    one.add_argument("--netlist", required=True)
    one.add_argument("--spef")
    one.add_argument("--no-parasitics", action="store_true")
    every = commands.add_parser("check")
    every.add_argument("--folder", required=True)
    every.add_argument("--start", type=int)
    every.add_argument("--no-parasitics", action="store_true")
    args = parser.parse_args(argv[1:])
    try:
        return power(args) if args.command == "power" else check(args)
    except (OSError, KeyError, TypeError, ValueError) as error:
        return fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    sys.exit(main(sys.argv))
