#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
DIRECTIONS = {"input", "output", "inout"}


class ParseError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space", "attribute"):
            continue
        yield kind, match.group()


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise ParseError("unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise ParseError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        """A list of bits, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        value = self.take()
        if "'" in value:
            width, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            width = int(width) if width else 32
            if base == "b":
                bits = digits.rjust(width, "0")[-width:]
            elif base == "h":
                bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
                bits = bits.rjust(width, "0")[-width:]
            else:
                bits = format(int(digits, 8 if base == "o" else 10), "b").rjust(width, "0")[-width:]
            return ["1'b" + bit.lower() for bit in bits]
        if value.isdigit():
            return ["1'b" + bit for bit in format(int(value), "b")]
        name = value
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return [name]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                width = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.ranges[name] = width
                    if word in DIRECTIONS:
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(right) > len(left):
                    right = right[-len(left):]
                right = ["1'b0"] * (len(left) - len(right)) + right
                module.assigns += zip(left, right)
            else:
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        value = self.take()
                        depth += {"(": 1, ")": -1}.get(value, 0)
                instance = Instance(word, self.take())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression()
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)

    @staticmethod
    def expand(module, name):
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def bits_of(module, pin_bits):
    expanded = []
    for bit in pin_bits:
        expanded += Parser.expand(module, bit) if "[" not in bit and not bit.startswith("1'b") else [bit]
    return expanded


class Netlist:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.traced = {}

    def is_scan_flop(self, cell):
        return cell.startswith("SDF")

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is not None:
                    output = child.ports.get(pin) == "output"
                    child_bits = Parser.expand(child, pin)
                else:
                    output = pin in CELL_OUTPUTS
                    child_bits = [pin] * len(bits)
                if not output:
                    continue
                bits = bits_of(module, bits)
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    if bit in drivers:
                        raise ParseError(f"{module.name}: net {bit} has two drivers")
                    drivers[bit] = ("instance", instance, child_bits[index] if child else pin)
        self.drivers[module.name] = drivers
        return drivers

    def pin_bit(self, module, instance, port_bit):
        """The net of the instance's connection to one bit of a port of a child module."""
        child = self.modules[instance.cell]
        name = port_bit.split("[")[0]
        bits = bits_of(module, instance.pins.get(name, []))
        child_bits = Parser.expand(child, name)
        if len(bits) != len(child_bits):
            raise ParseError(f"{module.name}: {instance.name}.{name} has {len(bits)} bits, not {len(child_bits)}")
        return bits[child_bits.index(port_bit)]

    def trace(self, module, port_bit):
        """Flops, inverting stages and the input port reached from an output port bit, scan_in side first."""
        key = (module.name, port_bit)
        if key in self.traced:
            return self.traced[key]
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        net = port_bit
        seen = set()
        while True:
            if net in seen:
                raise ParseError(f"{module.name}: loop through net {net} from {port_bit}")
            seen.add(net)
            if net.startswith("1'b"):
                result = (flops, inversions, net)
                break
            if module.ports.get(net.split("[")[0]) == "input" and net not in drivers:
                result = (flops, inversions, net)
                break
            driver = drivers.get(net)
            if driver is None:
                result = (flops, inversions, "undriven " + net)
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            cell = instance.cell
            if cell in self.modules:
                sub_flops, sub_inversions, start = self.trace(self.modules[cell], pin)
                if not start.startswith("scan_in["):
                    raise ParseError(f"{module.name}: {port_bit} reaches {instance.name}.{pin}, "
                                     f"which comes from {start}")
                flops = [f"{instance.name}/{flop}" for flop in sub_flops] + flops
                inversions += sub_inversions
                net = self.pin_bit(module, instance, start)
            elif self.is_scan_flop(cell) and pin == "QN":
                flops.insert(0, instance.name)
                inversions += 1
                net = bits_of(module, instance.pins["SI"])[0]
            elif cell.startswith(("BUF", "HB")) and pin == "Y":
                net = bits_of(module, instance.pins["A"])[0]
            elif cell.startswith("INV") and pin == "Y":
                inversions += 1
                net = bits_of(module, instance.pins["A"])[0]
            else:
                raise ParseError(f"{module.name}: {port_bit} passes through {cell} {instance.name} pin {pin}")
        self.traced[key] = result
        return result

    def scan_flops(self, module):
        found = []
        for instance in module.instances:
            if instance.cell in self.modules:
                found += [f"{instance.name}/{flop}" for flop in self.scan_flops(self.modules[instance.cell])]
            elif self.is_scan_flop(instance.cell):
                found.append(instance.name)
        return found


def chains_of(netlist, top):
    module = netlist.modules[top]
    outputs = Parser.expand(module, "scan_out")
    return [(int(bit.split("[")[1].rstrip("]")), netlist.trace(module, bit)) for bit in outputs]


# SPOILED COPY
# The flop after the middle one of chain 0 takes its scan input from the
# middle flop's own scan input, so the middle flop drops out of the chain.
def spoil(netlist, top, text):
    chain = dict(chains_of(netlist, top))[0][0]
    if len(chain) < 3 or "/" in "".join(chain):
        raise ParseError("chain 0 must have three local flops or more to be spoiled")
    middle = len(chain) // 2
    module = netlist.modules[top]
    by_name = {instance.name: instance for instance in module.instances}
    skipped = by_name[chain[middle]]
    follower = by_name[chain[middle + 1]]
    source = skipped.pins["SI"][0]
    name = re.escape(follower.name) + (r"\s" if follower.name.startswith("\\") else r"\b")
    pattern = re.compile(r"(" + name + r"\s*\((?:[^;])*?\.SI\()\s*[^)]*?\s*\)")
    end = " )" if source.startswith("\\") else ")"
    spoiled, count = pattern.subn(lambda match: match.group(1) + source + end, text, count=1)
    if count != 1:
        raise ParseError(f"scan input of {follower.name} not found in the text")
    return spoiled, skipped.name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", help="write each chain's length and inversions here")
    parser.add_argument("--spoil", help="write a copy of the single netlist with a link of chain 0 broken")
    args = parser.parse_args()

    modules = {}
    texts = []
    for path in args.netlists:
        with open(path) as handle:
            texts.append(handle.read())
        try:
            modules.update(Parser(texts[-1]).modules())
        except ParseError as error:
            print(f"SCAN FAIL cannot parse {path}: {error}")
            return 1
    if args.top not in modules:
        print(f"SCAN FAIL module {args.top} not found")
        return 1
    netlist = Netlist(modules)

    if args.spoil:
        try:
            spoiled, skipped = spoil(netlist, args.top, texts[0])
        except ParseError as error:
            print(f"SCAN FAIL {error}")
            return 1
        with open(args.spoil, "w") as handle:
            handle.write(spoiled)
        print(f"chain 0 now skips {skipped}")
        return 0

    failures = 0
    try:
        chains = chains_of(netlist, args.top)
    except ParseError as error:
        print(f"SCAN FAIL {error}")
        return 1
    if not chains:
        print(f"SCAN FAIL {args.top} has no scan_out port")
        return 1
    used = {}
    lines = []
    for index, (flops, inversions, start) in sorted(chains):
        kind = "inverting" if inversions % 2 else "not inverting"
        print(f"chain {index}: {len(flops)} flops, {inversions} inverting stages ({kind}), from {start}")
        if start != f"scan_in[{index}]":
            failures += 1
            print(f"SCAN FAIL chain {index} starts at {start}, not at scan_in[{index}]")
        if not flops:
            failures += 1
            print(f"SCAN FAIL chain {index} has no flops")
        for flop in flops:
            if flop in used:
                failures += 1
                print(f"SCAN FAIL {flop} is on chains {used[flop]} and {index}")
            used[flop] = index
        lines.append(f"{index} {len(flops)} {inversions % 2}\n")

    every = netlist.scan_flops(netlist.modules[args.top])
    missing = [flop for flop in every if flop not in used]
    print(f"{len(every)} scan flops, {len(used)} on chains")
    for flop in missing[:10]:
        print(f"SCAN FAIL scan flop {flop} is on no chain")
    failures += len(missing)

    if args.expect:
        with open(args.expect, "w") as handle:
            handle.writelines(lines)
    print("SCAN CHAINS PASS" if failures == 0 else f"SCAN CHAINS FAIL {failures} findings")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
