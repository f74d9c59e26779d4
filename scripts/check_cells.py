#!/usr/bin/env python3
# ==============================================================================
# check_cells.py : gated flop and SLVT shares of a netlist
# ==============================================================================
"""Measure two targets of the specification on a flat gate-level netlist.

A flop is gated when its clock pin is driven, through any chain of buffers
and inverters, by the GCLK output of an ICG cell. SLVT cells are those whose
name ends in _SL, counted against all standard cells less fill, tap, decap
and the macros.

usage: check_cells.py [netlist]     (default build/flow/6_final.v)
"""

import re
import sys

DEFAULT_NETLIST = "build/flow/6_final.v"
MIN_GATED_PCT = 90
MAX_SLVT_PCT = 25

FLOP_PREFIXES = ("DFF", "SDF")
CHAIN_PREFIXES = ("BUF", "INV", "HB", "CKINV")
EXCLUDED_PREFIXES = ("FILLER", "TAPCELL", "DECAP", "fakeram", "fakeregfile")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
                "supply0", "supply1"}

# Tokens: escaped names, names, sized numbers, numbers, any other single mark.
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bodhBODH]\s*[\w?]+|\d+|\S")


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Parser
# ------------------------------------------------------------------------------
class Netlist:
    """One flat module: its instances and the declared widths of its nets."""

    def __init__(self, text):
        # Comments become blanks of the same lines, so positions keep lines.
        self.text = COMMENT.sub(lambda m: re.sub(r"[^\n]", " ", m.group()), text)
        self.tokens = []
        self.starts = []
        for match in TOKEN.finditer(self.text):
            self.tokens.append(match.group())
            self.starts.append(match.start())
        self.i = 0
        self.ranges = {}
        self.instances = []  # (cell, name, {pin: [bit, ...]})
        self.parse()

    # Token access
    def line(self, index):
        start = self.starts[min(index, len(self.starts) - 1)] if self.starts else 0
        return self.text.count("\n", 0, start) + 1

    def fail(self, what, index=None):
        index = self.i if index is None else index
        raise ParseError(f"line {self.line(index)}: {what}")

    def peek(self):
        return self.tokens[self.i] if self.i < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.i += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"expected a name, found '{token}'", self.i - 1)
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'", self.i - 1)
        return int(token)

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    # Module
    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail(f"expected 'module', found '{self.peek()}'")
            modules += 1
            if modules > 1:
                self.fail("more than one module; the check wants a flat netlist")
            self.take()
            self.name()
            if self.peek() == "(":
                self.skip_to(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.item()
            self.take()
        if not modules:
            raise ParseError("no module found")

    def item(self):
        start = self.i
        token = self.peek()
        if token is None:
            self.fail("missing 'endmodule'")
        if token in DECLARATIONS:
            self.declaration()
        elif token == "assign":
            self.assign()
        else:
            try:
                self.instance()
            except ParseError as error:
                raise ParseError(f"{error} (in the statement at line {self.line(start)})")

    def declaration(self):
        self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bits = (msb, lsb)
        while True:
            net = self.name()
            if bits:
                self.ranges[net] = bits
            if self.take() == ";":
                return
            if self.tokens[self.i - 1] != ",":
                self.fail("expected ',' or ';' in a declaration", self.i - 1)

    def assign(self):
        self.take()
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths", self.i - 1)
        self.instances.append(("assign", "assign", {"Y": left, "A": right}))

    def instance(self):
        cell = self.name()
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.name()
        if self.peek() == "[":
            self.fail(f"instance array '{name}' is not supported")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"positional or malformed connection on '{name}'")
            self.take()
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    # Expressions: a list of bits, None for a constant bit
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if (self.peek() or "").isdigit() and self.tokens[self.i + 1:self.i + 2] == ["{"]:
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if token is not None and "'" in token:
            self.take()
            width = token.split("'")[0]
            return [None] * (int(width) if width else 1)
        if token is not None and token.isdigit():
            self.take()
            return [None]
        net = self.name()
        if self.peek() != "[":
            if net in self.ranges:
                msb, lsb = self.ranges[net]
                step = 1 if msb < lsb else -1
                return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [net]
        self.take()
        msb = self.number()
        if self.peek() == ":":
            self.take()
            lsb = self.number()
            self.take("]")
            step = 1 if msb < lsb else -1
            return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{net}[{msb}]"]


# ------------------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------------------
def single(pins, pin):
    bits = pins.get(pin)
    return bits[0] if bits and len(bits) == 1 else None


def measure(netlist):
    # Drivers of the nets a clock can pass through
    gated_nets = set()
    chain = {}
    for cell, name, pins in netlist.instances:
        if cell.startswith("ICG"):
            out = single(pins, "GCLK")
            if out is not None:
                gated_nets.add(out)
        elif cell == "assign":
            for left, right in zip(pins["Y"], pins["A"]):
                if left is not None and right is not None:
                    chain[left] = right
        elif cell.startswith(CHAIN_PREFIXES):
            out = single(pins, "Y")
            if out is not None:
                chain[out] = single(pins, "A")

    # Flops and the cell mix
    flops = gated = cells = slvt = 0
    for cell, name, pins in netlist.instances:
        if cell == "assign" or cell.startswith(EXCLUDED_PREFIXES):
            continue
        cells += 1
        slvt += cell.endswith("_SL")
        if not cell.startswith(FLOP_PREFIXES):
            continue
        flops += 1
        net = single(pins, "CLK")
        if net is None:
            raise ParseError(f"flop '{name}' ({cell}) has no single clock net on CLK")
        seen = set()
        while net is not None and net not in gated_nets and net in chain and net not in seen:
            seen.add(net)
            net = chain[net]
        gated += net in gated_nets
    return flops, gated, cells, slvt


def pct(part, whole):
    return 100.0 * part / whole if whole else 0.0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main(argv):
    if len(argv) > 2 or (len(argv) == 2 and argv[1].startswith("-")):
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    path = argv[1] if len(argv) == 2 else DEFAULT_NETLIST
    print(f"cells: netlist {path}")
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
        flops, gated, cells, slvt = measure(Netlist(text))
    except (OSError, UnicodeDecodeError) as error:
        print(f"cells: FAIL cannot read the netlist: {error}")
        return 2
    except ParseError as error:
        print(f"cells: FAIL cannot parse the netlist: {error}")
        return 2
    if not flops or not cells:
        print(f"cells: FAIL no flops or no cells found ({flops} flops, {cells} cells)")
        return 2

    print(f"cells: gated_flops_pct {pct(gated, flops):.1f} ({gated} of {flops})")
    print(f"cells: slvt_pct {pct(slvt, cells):.1f} ({slvt} of {cells})")
    failures = []
    if gated * 100 < MIN_GATED_PCT * flops:
        failures.append(f"gated_flops_pct {pct(gated, flops):.1f} < {MIN_GATED_PCT}")
    if slvt * 100 > MAX_SLVT_PCT * cells:
        failures.append(f"slvt_pct {pct(slvt, cells):.1f} > {MAX_SLVT_PCT}")
    if failures:
        print("cells: FAIL " + ", ".join(failures))
        return 1
    print("cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
