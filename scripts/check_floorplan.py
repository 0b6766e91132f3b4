#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# TARGETS
TARGETS = {
    "efb_slice": {
        "utilization": 53.0,
        "macro": "fakeram_256x128",
        "macros": 8,
        "chains": 8,
    },
    "efb_resolve": {
        "utilization": 52.0,
        "macro": "fakeram7_64x256",
        "macros": 2,
        "chains": 6,
        "channel_um": 12.0,
    },
}
SLVT_LIMIT_PCT = 35.0
UTILIZATION_BELOW = 1.0   # floorplan may sit this far under the target
UTILIZATION_ABOVE = 4.0   # placement buffers may add this much
KEEPOUT_UM = 1.0
LANE_GAP_UM = (12.0, 14.0)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
BUFFERS = ("BUF", "HB", "INV")  # inverters count for the polarity of the scan enable


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.route_layers = set()
        self.name = None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    design.name = match.group(1) if match else None
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        design.units = int(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(value) for value in match.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design.rows.append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        design.components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design.pins[unescape(words[1])] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }

    match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if match:
        design.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", match.group(1)))

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        body = statement.split("+")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        design.nets[name] = connections
        design.route_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", statement))
    return design


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS":
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, classes


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def box(design, sizes, name):
    component = design.components[name]
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / design.units
    y = component["y"] / design.units
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CHECKS
def check_utilization(design, sizes, classes, core, target, level, failures, notes):
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    used = 0.0
    for component in design.components.values():
        kind = classes.get(component["master"], "")
        if kind.startswith("CORE SPACER") or "DECAP" in component["master"]:
            continue
        cell_width, cell_height = sizes[component["master"]]
        used += cell_width * cell_height
    utilization = 100.0 * used / core_area
    notes.append(f"utilization {utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
        failures.append(f"utilization {utilization:.1f}% is outside {target - UTILIZATION_BELOW:.1f} "
                        f"to {target + UTILIZATION_ABOVE:.1f}%")
    # The slice's width is set by its bank row and the resolve's height by
    # its macros, so the other side of the core follows from the target.
    if level == "efb_slice":
        rows = round(used / (target / 100.0) / width / 0.27)
        notes.append(f"a core of {width:.2f} x {rows * 0.27:.2f} um holds these cells at {target}%")
    else:
        sites = round(used / (target / 100.0) / height / 0.054)
        notes.append(f"a core of {sites * 0.054:.3f} x {height:.2f} um holds these cells at {target}%")


def check_keepouts(design, sizes, classes, macros, settings, legal, failures, notes):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    if halo_x < KEEPOUT_UM or halo_y < KEEPOUT_UM:
        failures.append(f"macro keep-out {halo_x} x {halo_y} um is under {KEEPOUT_UM} um")
    row_height = 0.27
    for name in macros:
        macro = box(design, sizes, name)
        keepout = (macro[0] - halo_x + 0.001, macro[1] - halo_y + 0.001,
                   macro[2] + halo_x - 0.001, macro[3] + halo_y - 0.001)
        for x0, y, x1 in design.rows:
            row = (x0 / design.units, y / design.units, x1 / design.units, y / design.units + row_height)
            if overlap(row, keepout):
                failures.append(f"a row at y={row[1]:.2f} enters the keep-out of {name}")
                break
        if not legal:
            continue
        for other, component in design.components.items():
            if other in macros or component["x"] is None:
                continue
            if classes.get(component["master"], "").startswith("BLOCK"):
                continue
            if overlap(box(design, sizes, other), keepout):
                failures.append(f"cell {other} lies in the keep-out of {name}")
                break


def check_slice_macros(design, sizes, macros, core, failures):
    lanes = {}
    for name in macros:
        match = re.search(r"lane[^0-9]*([0-3])", name)
        kind = "color" if "color" in name else "depth" if re.search(r"depth|stencil|zs", name) else None
        if not match or not kind:
            failures.append(f"bank {name} has no lane or kind in its name")
            continue
        lanes.setdefault(int(match.group(1)), {})[kind] = name
    for lane in range(4):
        pair = lanes.get(lane, {})
        if set(pair) != {"color", "depth"}:
            failures.append(f"lane {lane} lacks a color or depth bank")
            continue
        color, depth = pair["color"], pair["depth"]
        if design.components[color]["orient"] != "FN":
            failures.append(f"{color} is {design.components[color]['orient']}, not MY (FN)")
        if design.components[depth]["orient"] != "N":
            failures.append(f"{depth} is {design.components[depth]['orient']}, not R0 (N)")
        color_box, depth_box = box(design, sizes, color), box(design, sizes, depth)
        gap = depth_box[0] - color_box[2]
        if not LANE_GAP_UM[0] - 0.01 <= gap <= LANE_GAP_UM[1] + 0.01:
            failures.append(f"lane {lane} gap {gap:.2f} um is outside {LANE_GAP_UM[0]} to {LANE_GAP_UM[1]} um")
        for bank_box, name in ((color_box, color), (depth_box, depth)):
            if core[3] - bank_box[3] > 0.3:
                failures.append(f"{name} is not on the north edge of the core")
        if lane < 3 and lane + 1 in lanes and "color" in lanes[lane + 1]:
            next_box = box(design, sizes, lanes[lane + 1]["color"])
            if abs(next_box[0] - depth_box[2]) > 0.01:
                failures.append(f"pair {lane + 1} does not abut pair {lane}")


def check_resolve_macros(design, sizes, macros, core, failures):
    boxes = sorted((box(design, sizes, name), name) for name in macros)
    (west, west_name), (east, east_name) = boxes
    if design.components[west_name]["orient"] != "FN":
        failures.append(f"{west_name} is {design.components[west_name]['orient']}, not MY (FN)")
    if design.components[east_name]["orient"] != "N":
        failures.append(f"{east_name} is {design.components[east_name]['orient']}, not R0 (N)")
    if abs(west[0] - core[0]) > 0.01 or abs(east[2] - core[2]) > 0.01:
        failures.append("staging macros are not flush with the core's west and east edges")


def signal_pins(design):
    return {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def resolve_window():
    """The stretch of a slice's edge that faces the resolve, from the resolve's outline."""
    settings = read_config(os.path.join(ROOT, "flow", "efb_resolve", "config.mk"))
    die = [float(value) for value in settings["DIE_AREA"].split()]
    return (die[2] - die[0] - TARGETS["efb_resolve"]["channel_um"]) / 2.0


def check_slice_pins(design, target, failures, notes):
    die_x0, die_y0, die_x1, _ = (value / design.units for value in design.die)
    window = die_x1 - resolve_window()
    notes.append(f"the resolve faces the south edge from x={window:.2f} um")
    quad = []
    for name, pin in signal_pins(design).items():
        x, y = pin["x"] / design.units, pin["y"] / design.units
        if y - die_y0 > 0.5:
            failures.append(f"pin {name} is not on the south edge")
        if (name.startswith("rb_") or name == "core_clk") and x < window - 0.01:
            failures.append(f"pin {name} at x={x:.2f} is outside the resolve window from x={window:.2f}")
        if name.startswith("quad_"):
            quad.append(x)
    if not quad or max(quad) - min(quad) < 0.9 * (die_x1 - die_x0):
        failures.append("quad_ pins do not spread over the south edge")


def check_resolve_pins(design, sizes, macros, target, failures):
    die_x0, die_y0, die_x1, die_y1 = (value / design.units for value in design.die)
    middle = (die_x0 + die_x1) / 2.0
    spans = [box(design, sizes, name)[0:3:2] for name in macros]
    sides = {"rb0_": ("top", "west"), "rb1_": ("top", "east"), "rb2_": ("bottom", "west"),
             "rb3_": ("bottom", "east"), "axi_": ("bottom", None), "core_clk": ("bottom", None)}
    for name, pin in signal_pins(design).items():
        x, y = pin["x"] / design.units, pin["y"] / design.units
        edge = "top" if die_y1 - y < 0.5 else "bottom" if y - die_y0 < 0.5 else "side"
        for low, high in spans:
            if low <= x <= high:
                failures.append(f"pin {name} lies over a staging macro")
        for prefix, (want_edge, half) in sides.items():
            if not name.startswith(prefix):
                continue
            if edge != want_edge:
                failures.append(f"pin {name} is on the {edge} edge, not the {want_edge}")
            window = (middle - target["channel_um"] / 2.0, middle + target["channel_um"] / 2.0)
            if half == "west" and x > window[0]:
                failures.append(f"pin {name} is east of the channel between the slices")
            if half == "east" and x < window[1]:
                failures.append(f"pin {name} is west of the channel between the slices")


def trace_forward(design, loads, net, classes):
    """Data pins reached from a net through buffers and inverters: (instance, pin) or ('PIN', port)."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.nets.get(current, []):
            if inst == "PIN":
                reached.append((inst, pin))
                continue
            master = design.components.get(inst, {}).get("master", "")
            if master.startswith(BUFFERS) and pin == "A":
                pending.extend(loads.get((inst, "Y"), []))
            elif pin not in ("Y", "QN", "Q"):
                reached.append((inst, pin))
    return reached


def check_scan(design, target, failures, notes):
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of.setdefault(connection, []).append(net)
    flops = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    chained = {}
    lengths = []
    for k in range(target["chains"]):
        start = net_of.get(("PIN", f"scan_in[{k}]"))
        if not start:
            failures.append(f"scan_in[{k}] drives nothing")
            continue
        net = start[0]
        length = 0
        end = None
        while True:
            reached = trace_forward(design, net_of, net, None)
            nexts = [inst for inst, pin in reached if pin == "SI"]
            ports = [pin for inst, pin in reached if inst == "PIN" and pin.startswith("scan_out")]
            if len(nexts) + len(ports) != 1:
                failures.append(f"chain {k} forks or ends after {length} flops")
                break
            if ports:
                end = ports[0]
                break
            flop = nexts[0]
            if flop in chained:
                failures.append(f"chain {k} reaches {flop}, already in chain {chained[flop]}")
                break
            chained[flop] = k
            length += 1
            outputs = net_of.get((flop, "QN"))
            if not outputs:
                failures.append(f"chain {k} stops at {flop}, whose QN drives nothing")
                break
            net = outputs[0]
        if end is not None and end != f"scan_out[{k}]":
            failures.append(f"chain {k} ends at {end}")
        lengths.append(length)
    missing = flops - set(chained)
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths and min(lengths) > 0 and max(lengths) > 1.1 * min(lengths):
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by over 10%")
    notes.append(f"{len(lengths)} chains of {min(lengths) if lengths else 0} to "
                 f"{max(lengths) if lengths else 0} flops, {len(flops)} scan flops")

    driver = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN" or pin in ("Y", "QN", "Q", "GCLK", "L", "H"):
                driver[net] = (inst, pin)
    for flop in flops:
        nets = net_of.get((flop, "SE"))
        net = nets[0] if nets else None
        inverted = False
        for _ in range(64):
            if net is None or net == "scan_en":
                break
            inst, pin = driver.get(net, (None, None))
            if inst == "PIN":
                net = pin if pin == "scan_en" else None
                break
            master = design.components.get(inst, {}).get("master", "")
            inputs = net_of.get((inst, "A")) if master.startswith(BUFFERS) else None
            inverted ^= master.startswith("INV")
            net = inputs[0] if inputs else None
        if net != "scan_en" or inverted:
            failures.append(f"scan enable of {flop} does not come from scan_en through buffers")
            break


def check_threshold_mix(design, classes, failures, notes):
    cells = [component["master"] for component in design.components.values()
             if classes.get(component["master"], "").startswith("CORE")
             and not classes.get(component["master"], "").startswith(("CORE WELLTAP", "CORE SPACER"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    notes.append(f"{len(cells)} cells, {share:.1f}% SLVT")
    if share > SLVT_LIMIT_PCT:
        failures.append(f"{share:.1f}% of the cells are SLVT, over {SLVT_LIMIT_PCT}%")


def check_layers(design, settings, failures):
    top = LAYERS.index(TOP_LAYER)
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    for layer in design.special_layers | design.route_layers:
        if LAYERS.index(layer) > top:
            failures.append(f"wires on {layer}, above {TOP_LAYER}")
    for name, pin in design.pins.items():
        for layer in pin["layers"]:
            if LAYERS.index(layer) > top:
                failures.append(f"pin {name} on {layer}, above {TOP_LAYER}")
        if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
            failures.append(f"supply pin {name} is on {sorted(set(pin['layers']))}, not {SUPPLY_PIN_LAYER}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed partition and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is from global placement, before legalization")
    parser.add_argument("--config", help="the flow's config.mk (default: flow/LEVEL/config.mk)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms", "asap7"))
    args = parser.parse_args()
    target = TARGETS[args.level]
    config = args.config or os.path.join(ROOT, "flow", args.level, "config.mk")

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs.append(os.path.join(args.platform, "lef", target["macro"] + ".lef"))
    for path in [args.def_file, config] + lefs:
        if not os.path.isfile(path):
            print(f"check_floorplan: cannot run, {path} is missing")
            return 2

    design = read_def(args.def_file)
    sizes, classes = read_lef_sizes(lefs)
    settings = read_config(config)
    unknown = {component["master"] for component in design.components.values()} - set(sizes)
    if unknown:
        print(f"check_floorplan: cannot run, no LEF size for {sorted(unknown)[:5]}")
        return 2
    unplaced = [name for name, component in design.components.items() if component["x"] is None]
    if unplaced:
        print(f"check_floorplan: cannot run, {len(unplaced)} instances are unplaced, such as {unplaced[0]}")
        return 2

    failures = []
    notes = []
    if design.name != args.level:
        failures.append(f"the DEF holds {design.name}, not {args.level}")
    core_values = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(core_values) != 4:
        print("check_floorplan: cannot run, CORE_AREA is not set in the flow's settings")
        return 2
    core = tuple(core_values)

    macros = [name for name, component in design.components.items() if component["master"] == target["macro"]]
    if len(macros) != target["macros"]:
        failures.append(f"{len(macros)} {target['macro']} macros, not {target['macros']}")
    check_utilization(design, sizes, classes, core, target["utilization"], args.level, failures, notes)
    check_keepouts(design, sizes, classes, macros, settings, not args.global_placement, failures, notes)
    if args.global_placement:
        notes.append("cells are not legalized yet, so only rows are held to the keep-outs")
    if args.level == "efb_slice":
        check_slice_macros(design, sizes, macros, core, failures)
        check_slice_pins(design, target, failures, notes)
    elif len(macros) == 2:
        check_resolve_macros(design, sizes, macros, core, failures)
        check_resolve_pins(design, sizes, macros, target, failures)
    check_scan(design, target, failures, notes)
    check_threshold_mix(design, classes, failures, notes)
    check_layers(design, settings, failures)

    for note in notes:
        print(f"check_floorplan: {args.level}: {note}")
    for failure in failures:
        print(f"check_floorplan: {args.level}: FAIL {failure}")
    print(f"check_floorplan: {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
