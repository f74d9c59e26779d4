#!/usr/bin/env python3
# ==============================================================================
# scan_faults.py : faulty scan chain copies of a netlist
# ==============================================================================
"""Write copies of a flat netlist and its stitch report with one scan fault
each, for the scan shift check to catch:

  swap.v      two chains of equal length take each other's scan input
  break.v     one scan input in the middle of a chain held low
  length.txt  the report gives one chain two flops more

Each case has a CASE.expect file with the words that the check's FAIL line
must hold.

usage: scan_faults.py NETLIST REPORT OUTDIR [--swap I,J] [--break K] [--length K]
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import ReportError, parse  # noqa: E402

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri"}
PASS_CELLS = ("BUF", "HB", "INV")


class FaultError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    """Instances of a flat netlist with the text position of every pin net."""

    def __init__(self, text):
        self.text = text
        blank = COMMENT.sub(lambda m: re.sub(r"[^\n]", " ", m.group()), text)
        self.cells = {}
        self.pins = {}        # name: {pin: (net, start, end)}
        self.loads = {}       # net: [(name, pin)]
        position = 0
        for statement in re.finditer(r"[^;]*;", blank):
            position = statement.end()
            words = statement.group().split()
            if not words or words[0] in KEYWORDS or words[0].startswith("`"):
                continue
            match = STATEMENT.match(statement.group())
            if not match:
                continue
            cell, name = match[1], match[2].lstrip("\\")
            pins = {}
            for pin in PIN.finditer(match[3]):
                start = statement.start() + match.start(3) + pin.start(2)
                pins[pin[1]] = (pin[2], start, start + len(pin[2]))
                if pin[1] not in ("Y", "QN", "Q", "GCLK"):
                    self.loads.setdefault(pin[2], []).append((name, pin[1]))
            self.cells[name] = cell
            self.pins[name] = pins
        if not self.cells:
            raise FaultError("no instances found")
        if position == 0:
            raise FaultError("no statements found")

    def scan_flop(self, name):
        return self.cells.get(name, "").startswith("SDF")

    def successors(self, name):
        """Scan flops whose SI the QN of a flop reaches through buffers and inverters."""
        found = []
        nets = [self.pins[name]["QN"][0]] if "QN" in self.pins[name] else []
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if self.scan_flop(load) and pin == "SI":
                    found.append(load)
                elif self.cells[load].startswith(PASS_CELLS) and pin == "A":
                    nets.append(self.pins[load]["Y"][0])
        return found

    def chain(self, first, last, length):
        """Flops of a chain from its first to its last."""
        if not self.scan_flop(first):
            raise FaultError(f"first flop '{first}' is not a scan flop of the netlist")
        flops = [first]
        while flops[-1] != last:
            following = self.successors(flops[-1])
            if len(following) != 1:
                raise FaultError(f"'{flops[-1]}' feeds {len(following)} scan inputs")
            flops.append(following[0])
            if len(flops) > length:
                raise FaultError(f"chain from '{first}' passes {length} flops before '{last}'")
        if len(flops) != length:
            raise FaultError(f"chain from '{first}' has {len(flops)} flops, the report {length}")
        return flops


def apply(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
def pick_swap(chains):
    """Two chains of one clock and one length, or the first two of the core."""
    for first in range(len(chains)):
        for second in range(first + 1, len(chains)):
            if chains[first][:2] == chains[second][:2]:
                return first, second
    return 1, 2


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[-1].split(": ", 1)[1])
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--swap", help="chains I,J")
    parser.add_argument("--break", dest="broken", type=int, default=2)
    parser.add_argument("--length", type=int, default=0)
    args = parser.parse_args(argv[1:])

    try:
        with open(args.report, encoding="utf-8") as handle:
            report_text = handle.read()
        chains = parse(report_text)
        with open(args.netlist, encoding="utf-8") as handle:
            netlist = Netlist(handle.read())
        swap = tuple(int(i) for i in args.swap.split(",")) if args.swap else pick_swap(chains)
        for index in (*swap, args.broken, args.length):
            if not 0 <= index < len(chains):
                raise FaultError(f"no chain {index}")
        if swap[0] == swap[1]:
            raise FaultError("a chain cannot be swapped with itself")
        os.makedirs(args.out, exist_ok=True)

        # Swapped scan inputs at the heads of two chains
        heads = [chains[index][2] for index in swap]
        for head in heads:
            if not netlist.scan_flop(head) or "SI" not in netlist.pins[head]:
                raise FaultError(f"first flop '{head}' has no scan input in the netlist")
        first_si, second_si = (netlist.pins[head]["SI"] for head in heads)
        text = apply(netlist.text, [(first_si[1], first_si[2], second_si[0]),
                                    (second_si[1], second_si[2], first_si[0])])
        with open(os.path.join(args.out, "swap.v"), "w", encoding="utf-8") as handle:
            handle.write(text)
        with open(os.path.join(args.out, "swap.expect"), "w", encoding="utf-8") as handle:
            handle.write(f"chain {swap[0]} carries scan_in[{swap[1]}]\n"
                         f"chain {swap[1]} carries scan_in[{swap[0]}]\n")

        # Scan input held low halfway along a chain
        domain, length, first, last = chains[args.broken]
        flops = netlist.chain(first, last, length)
        middle = flops[length // 2]
        net, start, end = netlist.pins[middle]["SI"]
        with open(os.path.join(args.out, "break.v"), "w", encoding="utf-8") as handle:
            handle.write(apply(netlist.text, [(start, end, "1'b0")]))
        with open(os.path.join(args.out, "break.expect"), "w", encoding="utf-8") as handle:
            handle.write(f"chain {args.broken} matches no scan input\n")

        # Report two flops longer, which keeps the port cell's polarity
        row = re.compile(rf"^({args.length}\s+\S+\s+)(\d+)", re.M)
        report = row.sub(lambda m: m[1] + str(int(m[2]) + 2).rjust(len(m[2])), report_text, count=1)
        with open(os.path.join(args.out, "length.txt"), "w", encoding="utf-8") as handle:
            handle.write(report)
        stretched = chains[args.length][1]
        with open(os.path.join(args.out, "length.expect"), "w", encoding="utf-8") as handle:
            handle.write(f"chain {args.length} is {stretched} flops long, not {stretched + 2}\n")
    except (OSError, UnicodeDecodeError, ValueError, ReportError, FaultError) as error:
        print(f"scan_faults: FAIL {error}")
        return 1

    print(f"scan_faults: swap.v has chains {swap[0]} and {swap[1]} swapped at '{heads[0]}' and '{heads[1]}'")
    print(f"scan_faults: break.v holds SI of '{middle}' low, flop {length // 2} of chain "
          f"{args.broken} (was {net})")
    print(f"scan_faults: length.txt gives chain {args.length} {stretched + 2} flops")
    print(f"scan_faults: PASS (3 faulty cases in {args.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
