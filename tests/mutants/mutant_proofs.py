#!/usr/bin/env python3
# ==============================================================================
# mutant_proofs.py : mutated RTL copies proved against the original
# ==============================================================================
"""usage: mutant_proofs.py --out DIR [--bad] [--timeout S] [--jobs N] [NAME ...]"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# ------------------------------------------------------------------------------
# Units under proof
# ------------------------------------------------------------------------------
# Each unit is proved at its own ports against a mutated copy of one of its
# files. The clock gates keep the project's latch model, so a unit with a
# gated clock runs with multiclock on and a clock that toggles every step.
# The walker's directory SRAMs are cut at the macro, with read data that is
# the same in both copies (see macro_cut.sv).
UNITS = {
    "bist": {
        "files":      ["rtl/gtt_pkg.sv", "rtl/gtt_bist.sv"],
        "miter":      "tests/mutants/bist_miter.sv",
        "multiclock": False,
        "engine":     "abc pdr",
    },
    "client": {
        "files":      ["rtl/gtt_pkg.sv", "rtl/gtt_client.sv", "rtl/gtt_detile.sv", "rtl/gtt_clock_gate.sv",
                       "tests/cell_models.sv"],
        "miter":      "tests/mutants/client_miter.sv",
        "multiclock": True,
        "engine":     "smtbmc yices",
        "depth":      4,
    },
    "walker": {
        "files":      ["rtl/gtt_pkg.sv", "rtl/gtt_walker.sv", "rtl/gtt_walker_dir.sv", "rtl/gtt_sram.sv",
                       "rtl/gtt_clock_gate.sv", "tests/cell_models.sv", "tb/macros/fakeram_256x128.sv",
                       "tests/mutants/macro_cut.sv"],
        "miter":      "tests/mutants/walker_miter.sv",
        "multiclock": True,
        "engine":     "smtbmc yices",
        "depth":      4,
        # The slot arrays read themselves through their own read addresses,
        # which the SMT back end takes for a loop unless they become flops
        "script":     ["memory_map walker_miter/t:$mem_v2"],
    },
}
CLOCK_TOGGLE = "tests/mutants/clock_toggle.v"

# ------------------------------------------------------------------------------
# Mutations
# ------------------------------------------------------------------------------
# Each edit replaces text that must occur exactly once in the file.
DONE_ARM = """        DONE: begin
          if (drain[i]) begin
"""

STATE_CASE_END = """        default: begin
          state_next[i] = FREE;
          state_load[i] = 1'b1;
        end
      endcase
"""


def done_compare_stuck(entry):
    # The DONE compare of one entry's state load never matches, so that entry
    # takes the default arm for its load alone. Its next state keeps the
    # correct compare.
    return STATE_CASE_END + f"""
      if (i == {entry} && state_q[i] == DONE) begin
        state_load[i] = 1'b1;
      end
"""


MUTANTS = {
    "2": {
        "unit": "bist", "file": "rtl/gtt_bist.sv", "module": "gtt_bist",
        "edits": [("count == 9'(SETTLE_CYCLES - 1)", "{count[8:7], 1'b0, count[5:0]} == 9'(SETTLE_CYCLES - 1)")],
    },
    "102": {
        "unit": "walker", "file": "rtl/gtt_walker.sv", "module": "gtt_walker",
        "edits": [("fill_take || fill_state != FILL_IDLE || clear;", "fill_take || fill_state != FILL_IDLE || !clear;")],
    },
}

for entry in range(8):
    MUTANTS[f"16.{entry}"] = {
        "unit": "client", "file": "rtl/gtt_client.sv", "module": "gtt_client",
        "edits": [(STATE_CASE_END, done_compare_stuck(entry))],
    }

# Bad inputs: faults in the same logic that reach the ports
BAD = {
    "2-bad": {
        "unit": "bist", "file": "rtl/gtt_bist.sv", "module": "gtt_bist",
        "edits": [("state == BIST_SETTLE && count == 9'(SETTLE_CYCLES - 1)", "count == 9'(SETTLE_CYCLES - 1)")],
    },
    "16-bad": {
        "unit": "client", "file": "rtl/gtt_client.sv", "module": "gtt_client",
        "edits": [(DONE_ARM, DONE_ARM.replace("drain[i]", "done[i]"))],
    },
    "102-bad": {
        "unit": "walker", "file": "rtl/gtt_walker.sv", "module": "gtt_walker",
        "edits": [("fill_take || fill_state != FILL_IDLE || clear;", "fill_take || fill_state == FILL_OFFER || clear;")],
    },
}

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------
# read_slang takes no concurrent assertion with an implication, and its
# option to drop assertions would drop the miter's as well. The unit's own
# assertions are removed from every copy, which changes no logic.
PROPERTY = re.compile(r"\n[ \t]*\w+[ \t]*:[ \t]*assert property\b.*?\);[ \t]*\n", re.S)


def strip_properties(text, path):
    text = PROPERTY.sub("\n", text)
    if "assert property" in text or "assume property" in text or "cover property" in text:
        raise SystemExit(f"mutant-proofs: FAIL {path} keeps a concurrent property after the copy")
    return text


def mutate(text, mutant):
    for old, new in mutant["edits"]:
        found = text.count(old)
        if found != 1:
            raise SystemExit(f"mutant-proofs: FAIL {mutant['file']} holds the text to mutate {found} times, expected 1")
        text = text.replace(old, new)
    declaration = f"module {mutant['module']}\n"
    if text.count(declaration) != 1:
        raise SystemExit(f"mutant-proofs: FAIL {mutant['file']} has no single declaration of {mutant['module']}")
    return text.replace(declaration, f"module {mutant['module']}_mutant\n")


def prepare(name, mutant, out, timeout):
    unit = UNITS[mutant["unit"]]
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "src"))

    sources = []
    for path in unit["files"]:
        text = open(os.path.join(ROOT, path)).read()
        target = os.path.join("src", os.path.basename(path))
        open(os.path.join(folder, target), "w").write(strip_properties(text, path))
        sources.append(target)

    original = open(os.path.join(ROOT, mutant["file"])).read()
    mutated = os.path.join("src", os.path.basename(mutant["file"]).replace(".sv", "_mutant.sv"))
    open(os.path.join(folder, mutated), "w").write(strip_properties(mutate(original, mutant), mutant["file"]))
    sources.append(mutated)

    miter = os.path.join("src", os.path.basename(unit["miter"]))
    shutil.copy(os.path.join(ROOT, unit["miter"]), os.path.join(folder, miter))
    sources.append(miter)

    top = os.path.basename(unit["miter"])[:-3]
    names = " ".join(os.path.basename(source) for source in sources)
    read = [f"read_slang {names} --top {top}"]
    if unit["multiclock"]:
        shutil.copy(os.path.join(ROOT, CLOCK_TOGGLE), os.path.join(folder, "src"))
        sources.append(os.path.join("src", os.path.basename(CLOCK_TOGGLE)))
        read = [f"read_slang --empty-blackboxes {names} --top {top}",
                f"read_verilog -formal -overwrite {os.path.basename(CLOCK_TOGGLE)}"]
    depth = unit.get("depth")
    lines = [
        "[options]",
        "mode prove",
        f"multiclock {'on' if unit['multiclock'] else 'off'}",
        f"timeout {timeout}",
    ] + ([f"depth {depth}"] if depth else []) + [
        "",
        "[engines]",
        unit["engine"],
        "",
        "[script]",
    ] + read + [
        f"prep -top {top}",
    ] + unit.get("script", []) + [
        "",
        "[files]",
    ] + [os.path.join(folder, source) for source in sources]
    open(os.path.join(folder, "proof.sby"), "w").write("\n".join(lines) + "\n")
    return folder


# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
def prove(name, mutant, out, timeout):
    folder = prepare(name, mutant, out, timeout)
    engine = UNITS[mutant["unit"]]["engine"]
    start = time.time()
    try:
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                             timeout=timeout + 60)
        log, code = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired:
        log, code = "", None
    seconds = time.time() - start
    open(os.path.join(folder, "sby.log"), "w").write(log)

    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if code is None:
        status = "TIMEOUT"
    else:
        status = done[-1][0] if done else "ERROR"
    failed = sorted(set(assertion.split(".")[-1] for assertion in re.findall(r"failed assertion (\S+) at", log)))
    where = f", failed {' '.join(failed)}" if failed else ""
    return status, failed, f"{name:7s} {status:7s} {mutant['unit']:6s} {engine:12s} {seconds:6.1f} s{where}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--timeout", type=int, default=300)
    # Each proof runs two solver processes, its base case and its induction
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    table = BAD if args.bad else MUTANTS
    names = args.names or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        raise SystemExit(f"mutant-proofs: FAIL unknown mutant {' '.join(unknown)}")

    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for status, failed, line in pool.map(lambda name: prove(name, table[name], out, args.timeout), names):
            print(f"mutant-proofs: {line}", flush=True)
            results.append((status, failed))

    # A good mutant needs a proof. A bad one must fail its proof with a
    # counterexample, reachable (FAIL) or to the induction step (UNKNOWN);
    # an error or a time-out shows nothing.
    if args.bad:
        missed = [name for name, (status, failed) in zip(names, results) if status not in ("FAIL", "UNKNOWN") or not failed]
    else:
        missed = [name for name, (status, failed) in zip(names, results) if status != "PASS"]
    label = "mutant-proofs-bad" if args.bad else "mutant-proofs"
    if missed:
        print(f"{label}: FAIL {' '.join(missed)} did not end as expected")
        return 1
    if args.bad:
        print(f"{label}: PASS every bad mutant failed its proof")
    else:
        print(f"{label}: PASS {len(names)} mutants proved equivalent at their unit's ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
