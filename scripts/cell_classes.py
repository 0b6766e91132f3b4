#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import sys

SLVT_LIMIT_PERCENT = 35.0

# CELL CLASSES
# Names given by the router's repairs and clock tree builder, and by our own
# flow hooks. Taps and fill are told by their masters, synthesized cells by
# their names in the synthesized netlist. Any other name fails the count.
CLASSES = (
    ("logic", "Synthesized logic"),
    ("scan", "Scan flops"),
    ("sram", "SRAM macros"),
    ("partition", "Partitions"),
    ("clock", "Clock tree"),
    ("setup", "Setup repair"),
    ("electrical", "Slew and load repair"),
    ("hold", "Hold repair"),
    ("port", "Port and reset buffers"),
    ("tie", "Tie cells, one per load"),
)
# A known name on a master outside its rule fails too.
NAME_RULES = (
    ("clock", r"^clkbuf_((leaf_)?\d+_.+|macro_\d+|trunk_\w+|tap_\w+|branch_\w+|delay_b?\d+)$", r"^(BUF|INV)"),
    ("clock", r"^.+_clone\d+$", r"^ICG"),
    ("setup", r"^(rebuffer|remap)\d+$", r"^(?!DFF|SDF|ICG|TAPCELL|FILLER|DECAP)"),
    ("electrical", r"^(load_slew|max_cap|wire|max_length|long_wire)\d+$", r"^(BUF|INV)"),
    ("hold", r"^hold\d+$", r"^BUF"),
    ("port", r"^(input|output)\d+$", r"^BUF"),
    ("port", r"^port_buffer_(eco_)?\w+$", r"^BUF"),
    ("port", r"^scan_out_buffer_\d+$", r"^BUF"),
    ("port", r"^core_rst_n_(root|leaf_u_reset_sync\w*)$", r"^BUF"),
    ("tie", r"^.+_\d+$", r"^TIE"),
)
TAP_MASTER = re.compile(r"^TAPCELL")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
SRAM_MASTER = re.compile(r"^fakeram")
# The kit's SLVT masters end in _SL.
SLVT_MASTER = re.compile(r"_SL$")

# HOLD CAUSES
# A hold buffer goes to the first group that any of its endpoints falls in.
GROUPS = (
    ("bank", "bank inputs (SRAM macro pins)"),
    ("quad", "quad inputs (registers fed from quad ports)"),
    ("dispatch", "dispatch bus registers"),
    ("partition", "partition inputs"),
    ("scan", "scan chain links (SI pins)"),
    ("other", "other endpoints"),
)
QUAD_PORT = re.compile(r"^quad")
DISPATCH_REGISTER = re.compile(r"^u_dispatch\..*\.bus_")


class CountError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise CountError(f"cannot read the {what} {path}: {error.strerror}")


# LEF: MASTERS, CLASSES AND PIN DIRECTIONS
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"block": False, "outputs": set(), "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["block"] = len(words) > 1 and words[1] == "BLOCK"
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if len(words) < 2:
                    raise CountError(f"{path}:{number}: DIRECTION without a value")
                kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                masters[name][kind].add(pin)
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        raise CountError("no MACRO in the LEF files given")
    return masters


# SYNTHESIZED NETLIST: INSTANCE NAMES
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def read_synthesized(path):
    text = read_text(path, "synthesized netlist")
    if not re.search(r"^\s*module\s", text, re.MULTILINE) or not re.search(r"^\s*endmodule", text, re.MULTILINE):
        raise CountError(f"{path}: no complete module")
    names = set()
    for line in text.splitlines():
        found = INSTANCE.match(line)
        if found and found.group(1) not in KEYWORDS:
            names.add(found.group(2).lstrip("\\"))
    if not names:
        raise CountError(f"{path}: no cell instances")
    return names


# DEF: COMPONENTS, PORTS AND NET CONNECTIONS
SECTION = re.compile(r"^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s|;|$)")
PORT = re.compile(r"^-\s+(\S+)\s.*\+\s+DIRECTION\s+(INPUT|OUTPUT|INOUT|FEEDTHRU)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CountError(f"cannot read the DEF {path}: {error.strerror}")
    components = {}
    inputs = set()
    nets = {}
    declared = {}
    closed = set()
    ports = 0
    current = None
    net = None
    connecting = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if current is None:
                found = SECTION.match(text)
                if found:
                    current = found.group(1)
                    if current in declared:
                        raise CountError(f"{path}:{number}: a second {current} section")
                    declared[current] = int(found.group(2))
                continue
            if text == "END " + current:
                closed.add(current)
                current = None
                continue
            where = f"{path}:{number}"

            if current == "COMPONENTS":
                if text.startswith("-"):
                    found = COMPONENT.match(text)
                    if not found:
                        raise CountError(f"{where}: unparsed component line: {text[:80]}")
                    components[unescape(found.group(1))] = found.group(2)
                elif text and not text.startswith("+"):
                    raise CountError(f"{where}: unparsed component line: {text[:80]}")

            elif current == "PINS":
                if text.startswith("-"):
                    found = PORT.match(text)
                    if not found:
                        raise CountError(f"{where}: port without a direction: {text[:80]}")
                    ports += 1
                    if found.group(2) == "INPUT":
                        inputs.add(unescape(found.group(1)))

            else:
                if text.startswith("- "):
                    words = text.split(None, 2)
                    net = unescape(words[1])
                    nets[net] = []
                    text = words[2] if len(words) > 2 else ""
                    connecting = True
                elif net is None and text:
                    raise CountError(f"{where}: unparsed net line: {text[:80]}")
                if not connecting:
                    continue
                head = re.split(r"\s[+;]|^[+;]", text, maxsplit=1)
                for inst, pin in CONNECTION.findall(head[0]):
                    nets[net].append((unescape(inst), unescape(pin)))
                if len(head) > 1:
                    connecting = False
                elif CONNECTION.sub("", head[0]).strip():
                    raise CountError(f"{where}: unparsed net line: {text[:80]}")

    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in closed:
            raise CountError(f"{path}: no complete {name} section")
    for name, found in (("COMPONENTS", len(components)), ("PINS", ports), ("NETS", len(nets))):
        if found != declared[name]:
            raise CountError(f"{path}: {name} says {declared[name]}, {found} read")
    return components, inputs, nets


# COUNT
def classify(components, synthesized, masters):
    classes = {}
    unknown = []
    for name, master in components.items():
        if master not in masters:
            raise CountError(f"cell {name}: master {master} is in no LEF given")
        if TAP_MASTER.match(master):
            classes[name] = "tap"
        elif FILL_MASTER.match(master):
            classes[name] = "fill"
        elif name in synthesized:
            if masters[master]["block"]:
                classes[name] = "sram" if SRAM_MASTER.match(master) else "partition"
            elif master.startswith("SDF"):
                classes[name] = "scan"
            else:
                classes[name] = "logic"
        else:
            for kind, name_rule, master_rule in NAME_RULES:
                if re.match(name_rule, name):
                    if not re.match(master_rule, master):
                        raise CountError(f"cell {name}: a {kind} name on master {master}")
                    classes[name] = kind
                    break
            else:
                unknown.append(f"{name} ({master})")
    if unknown:
        shapes = collections.Counter(re.sub(r"\d+", "N", entry.split()[0]) for entry in unknown)
        listed = ", ".join(f"{shape} x{number}" for shape, number in shapes.most_common(10))
        raise CountError(f"{len(unknown)} cells of no known class, by name pattern: {listed}")
    return classes


def connectivity(components, nets, masters):
    pins = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if inst not in components:
                raise CountError(f"net {net}: connects {inst}, which is no component")
            pins[inst].append((pin, net))
    return pins


def is_output(components, masters, inst, pin):
    return pin in masters[components[inst]]["outputs"]


def quad_endpoints(components, nets, masters, pins, inputs):
    # Forward from the quad input ports through combinational cells, to the
    # register and macro pins that they reach.
    reached = set()
    seen = set()
    queue = [net for net, connections in nets.items()
             if any(inst == "PIN" and QUAD_PORT.match(pin) and pin in inputs for inst, pin in connections)]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN" or is_output(components, masters, inst, pin):
                continue
            master = components[inst]
            if SEQUENTIAL_MASTER.match(master) or masters[master]["block"]:
                reached.add((inst, pin))
                continue
            queue.extend(out_net for out_pin, out_net in pins[inst]
                         if is_output(components, masters, inst, out_pin))
    return reached


def hold_causes(components, nets, masters, classes, pins, inputs):
    quad = quad_endpoints(components, nets, masters, pins, inputs)
    causes = collections.Counter()
    endpoints = collections.Counter()
    others = collections.Counter()
    mixed = 0
    through_logic = 0
    for name, kind in classes.items():
        if kind != "hold":
            continue
        groups = set()
        passed_logic = False
        queue = [net for pin, net in pins[name] if is_output(components, masters, name, pin)]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN":
                    if pin not in inputs:
                        groups.add("other")
                        endpoints["other"] += 1
                    continue
                if is_output(components, masters, inst, pin):
                    continue
                master = components[inst]
                if masters[master]["block"]:
                    group = "bank" if SRAM_MASTER.match(master) else "partition"
                elif SEQUENTIAL_MASTER.match(master):
                    if pin == "SI":
                        group = "scan"
                    elif (inst, pin) in quad:
                        group = "quad"
                    elif DISPATCH_REGISTER.match(inst):
                        group = "dispatch"
                    else:
                        group = "other"
                else:
                    # Buffers are passed through; a hold buffer in front of
                    # other logic is followed through it as well.
                    if not BUFFER_MASTER.match(master):
                        passed_logic = True
                    queue.extend(out_net for out_pin, out_net in pins[inst]
                                 if is_output(components, masters, inst, out_pin))
                    continue
                groups.add(group)
                endpoints[group] += 1
                if group == "other":
                    others[re.sub(r"\[\d+\]", "[*]", inst.split("$")[0]) + "/" + pin] += 1
        if not groups:
            raise CountError(f"hold buffer {name} reaches no register, macro or output port")
        if len(groups) > 1:
            mixed += 1
        if passed_logic:
            through_logic += 1
        causes[next(group for group, _ in GROUPS if group in groups)] += 1
    return causes, endpoints, others, mixed, through_logic


# REPORT
def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 60 20", ""]
    for row in [("Class", "Cells")] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Count a level's placed and routed cells by class, and its hold buffers by cause.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    parser.add_argument("--run", required=True, help="name of the run and database, for the table's title")
    parser.add_argument("--out", help="reStructuredText table to write")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        synthesized = read_synthesized(args.synth)
        components, inputs, nets = read_def(args.def_file)
        classes = classify(components, synthesized, masters)
        pins = connectivity(components, nets, masters)
        causes, endpoints, others, mixed, through_logic = hold_causes(components, nets, masters, classes, pins, inputs)
    except CountError as error:
        print(f"cell_classes: FAIL: {error}", file=sys.stderr)
        return 1

    counts = collections.Counter(classes.values())
    placed = sum(number for kind, number in counts.items() if kind not in ("tap", "fill"))
    slvt = sum(1 for name, kind in classes.items()
               if kind not in ("tap", "fill") and SLVT_MASTER.search(components[name]))
    slvt_percent = 100.0 * slvt / placed if placed else 0.0
    kept = counts["logic"] + counts["scan"] + counts["sram"] + counts["partition"]

    rows = []
    for kind, label in CLASSES:
        if kind in ("sram", "partition", "tie") and counts[kind] == 0:
            continue
        rows.append((label, f"{counts[kind]:,}"))
        if kind == "hold":
            for group, group_label in GROUPS:
                if group in ("dispatch", "partition") and causes[group] == 0:
                    continue
                rows.append((f"Hold repair on {group_label}", f"{causes[group]:,}"))
    rows.append(("**Placed and routed, without taps and fill**", f"**{placed:,}**"))
    rows.append(("SLVT cells among these", f"{slvt:,} ({slvt_percent:.1f}%)"))
    rows.append(("Taps and end caps", f"{counts['tap']:,}"))
    rows.append(("Fillers and decaps", f"{counts['fill']:,}"))
    rows.append(("Synthesized netlist, for comparison", f"{len(synthesized):,}"))
    text = table(f"Cells of the {args.run}", rows)
    print(text)
    print(f"synthesized netlist: {len(synthesized):,} cells, of which {kept:,} are in the DEF")
    print("hold endpoints reached: " + ", ".join(f"{group} {endpoints[group]:,}" for group, _ in GROUPS))
    print("other hold endpoints, largest groups: "
          + ", ".join(f"{group} {number:,}" for group, number in others.most_common(6)))
    print(f"hold buffers with endpoints in more than one group: {mixed:,}; "
          f"traced through logic as well as buffers: {through_logic:,}")

    if slvt_percent > SLVT_LIMIT_PERCENT:
        print(f"cell_classes: FAIL: SLVT cells are {slvt_percent:.1f}% of the placed and routed cells, "
              f"above {SLVT_LIMIT_PERCENT:.0f}%", file=sys.stderr)
        return 1
    if args.out:
        pathlib.Path(args.out).write_text(text)
    print(f"cell_classes: PASS: {placed:,} cells placed and routed, SLVT {slvt_percent:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
