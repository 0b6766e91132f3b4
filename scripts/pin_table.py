#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

EDGES = (
    ("north", "west to east"),
    ("south", "west to east"),
    ("west", "south to north"),
    ("east", "south to north"),
)

# Each transform takes a shape's offset from the pin's place to the die.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

PIN_FLAGS = {"SPECIAL"}
PIN_WORDS = {"NET", "DIRECTION", "USE"}
PLACEMENTS = {"FIXED", "PLACED", "COVER"}


class DefError(Exception):
    pass


# READING
def tokens(text):
    return re.findall(r"[()]|[^\s()]+", text)


def point(words, at):
    if words[at:at + 1] != ["("] or words[at + 3:at + 4] != [")"]:
        raise DefError(f"expected a point at '{' '.join(words[at:at + 4])}'")
    try:
        return int(words[at + 1]), int(words[at + 2]), at + 4
    except ValueError:
        raise DefError(f"point '{' '.join(words[at:at + 4])}' is not two integers")


def parse_pin(statement):
    words = tokens(statement)
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"statement does not start with '- NAME': {statement.strip()[:60]}")
    pin = {"name": words[1], "use": "SIGNAL", "ports": []}
    port = None
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise DefError(f"pin {pin['name']}: unexpected '{words[at]}'")
        keyword = words[at + 1] if at + 1 < len(words) else ""
        at += 2
        if keyword in PIN_FLAGS:
            pin[keyword.lower()] = True
        elif keyword in PIN_WORDS:
            if at >= len(words):
                raise DefError(f"pin {pin['name']}: {keyword} without a value")
            pin[keyword.lower()] = words[at]
            at += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if at >= len(words):
                raise DefError(f"pin {pin['name']}: LAYER without a name")
            layer = words[at]
            at += 1
            if at < len(words) and words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                raise DefError(f"pin {pin['name']}: LAYER {layer} {words[at]} is not read")
            x0, y0, at = point(words, at)
            x1, y1, at = point(words, at)
            port["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword in PLACEMENTS:
            if port is None or port["place"] is not None:
                raise DefError(f"pin {pin['name']}: {keyword} without a port of its own")
            x, y, at = point(words, at)
            if at >= len(words) or words[at] not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: {keyword} without an orientation")
            port["place"] = (x, y, words[at])
            at += 1
        else:
            raise DefError(f"pin {pin['name']}: '+ {keyword}' is not read")
    if not pin["ports"]:
        raise DefError(f"pin {pin['name']}: no port")
    for port in pin["ports"]:
        if not port["shapes"] or port["place"] is None:
            raise DefError(f"pin {pin['name']}: a port without a shape or a place")
    return pin


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise DefError("no DIEAREA")
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(corners) != 2:
        raise DefError("DIEAREA is not a rectangle of two points")
    (x0, y0), (x1, y1) = ((int(x), int(y)) for x, y in corners)

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise DefError("no DESIGN")
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if not section:
        raise DefError("no PINS section")
    statements = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(statements) != int(section.group(1)):
        raise DefError(f"PINS {section.group(1)} declared, {len(statements)} statements found")

    pins = [parse_pin(statement) for statement in statements]
    return {
        "design": design.group(1),
        "scale": scale,
        "die": (x0, y0, x1, y1),
        "pins": pins,
    }


# EDGES
def shape_box(shape, place):
    layer, sx0, sy0, sx1, sy1 = shape
    x, y, orient = place
    ax, ay = ORIENTATIONS[orient](sx0, sy0)
    bx, by = ORIENTATIONS[orient](sx1, sy1)
    return layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def signal_pin(pin, die, scale):
    shapes = [shape_box(shape, port["place"]) for port in pin["ports"] for shape in port["shapes"]]
    if len(shapes) != 1:
        raise DefError(f"signal pin {pin['name']} has {len(shapes)} shapes, the table takes one")
    layer, (bx0, by0, bx1, by1) = shapes[0]
    x0, y0, x1, y1 = die
    touching = [edge for edge, on in (("north", by1 == y1), ("south", by0 == y0),
                                      ("west", bx0 == x0), ("east", bx1 == x1)) if on]
    if len(touching) != 1:
        where = "no edge" if not touching else " and ".join(touching)
        raise DefError(f"signal pin {pin['name']} touches {where} of the die")
    edge = touching[0]
    if edge in ("north", "south"):
        along, width, depth = (bx0 + bx1) / 2, bx1 - bx0, by1 - by0
    else:
        along, width, depth = (by0 + by1) / 2, by1 - by0, bx1 - bx0
    return {"name": pin["name"], "edge": edge, "layer": layer, "along": along / scale,
            "shape": (width / scale, depth / scale)}


# GROUPS
def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def run_length(pins, start, period):
    # Pins from start that repeat the same buses, period pins a step, all on
    # one bit within a step, the bit moving by +1 or -1 from step to step.
    def step_of(at):
        members = pins[at:at + period]
        if len(members) < period:
            return None
        names = [split_name(pin["name"]) for pin in members]
        bits = {bit for _, bit in names}
        forms = {(pin["layer"], pin["shape"]) for pin in members}
        if None in bits or len(bits) != 1 or len(forms) != 1:
            return None
        return [bus for bus, _ in names], bits.pop(), forms.pop()

    first = step_of(start)
    if first is None or len(set(first[0])) != period:
        return 0
    buses, bit, form = first
    direction = None
    count = 1
    while True:
        following = step_of(start + count * period)
        if following is None or following[0] != buses or following[2] != form:
            break
        if direction is None and abs(following[1] - bit) == 1:
            direction = following[1] - bit
        if direction is None or following[1] != bit + count * direction:
            break
        count += 1
    return count * period if count > 1 else 0


def group_pins(pins):
    groups = []
    at = 0
    while at < len(pins):
        single = run_length(pins, at, 1)
        paired = run_length(pins, at, 2)
        if paired > single:
            size, label = paired, paired_label(pins[at:at + paired])
        elif single:
            size, label = single, bus_label(pins[at:at + single])
        else:
            size, label = 1, f"``{pins[at]['name']}``"
        members = pins[at:at + size]
        groups.append({"label": label, "count": size, "layer": members[0]["layer"],
                       "from": members[0]["along"], "to": members[-1]["along"]})
        at += size
    return groups


def bus_label(members):
    bus, first = split_name(members[0]["name"])
    last = split_name(members[-1]["name"])[1]
    return f"``{bus}[{first}..{last}]``"


def paired_label(members):
    first_bus, first = split_name(members[0]["name"])
    second_bus = split_name(members[1]["name"])[0]
    last = split_name(members[-1]["name"])[1]
    return f"``{first_bus}[k]``, ``{second_bus}[k]`` for k = {first}..{last}"


# WRITING
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def spread(values):
    values = sorted(values)
    if len(values) == 1:
        return f"{values[0]:.3f}"
    steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
    if len(steps) == 1:
        return f"{values[0]:.3f} to {values[-1]:.3f}, every {steps.pop():.3f}"
    return ", ".join(f"{value:.3f}" for value in values)


def supply_rows(pins, scale):
    rows = []
    for pin in pins:
        boxes = [shape_box(shape, port["place"]) for port in pin["ports"] for shape in port["shapes"]]
        for layer in sorted({layer for layer, _ in boxes}):
            on_layer = [box for name, box in boxes if name == layer]
            vertical = all(box[3] - box[1] >= box[2] - box[0] for box in on_layer)
            if vertical:
                widths = {(box[2] - box[0]) / scale for box in on_layer}
                centres = [(box[0] + box[2]) / 2 / scale for box in on_layer]
                span = (min(box[1] for box in on_layer) / scale, max(box[3] for box in on_layer) / scale)
            else:
                widths = {(box[3] - box[1]) / scale for box in on_layer}
                centres = [(box[1] + box[3]) / 2 / scale for box in on_layer]
                span = (min(box[0] for box in on_layer) / scale, max(box[2] for box in on_layer) / scale)
            across, length = ("x", "y") if vertical else ("y", "x")
            rows.append([f"``{pin['name']}``", layer, str(len(on_layer)),
                         ", ".join(f"{width:.3f}" for width in sorted(widths)),
                         f"{across} {spread(centres)}", f"{length} {span[0]:.3f} to {span[1]:.3f}"])
    return rows


def render(layout, source, command):
    scale = layout["scale"]
    x0, y0, x1, y1 = (value / scale for value in layout["die"])
    signals = []
    supplies = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
        else:
            signals.append(signal_pin(pin, layout["die"], scale))

    lines = [f".. Generated by scripts/pin_table.py from {source}; remake with: {command}", ""]
    lines.append(f"Design ``{layout['design']}``, die {x1 - x0:.3f} x {y1 - y0:.3f} um, "
                 f"{len(signals)} signal pins and {len(supplies)} supply pins.")
    lines.append("")

    edge_lines = {"north": f"y = {y1:.3f}", "south": f"y = {y0:.3f}",
                  "west": f"x = {x0:.3f}", "east": f"x = {x1:.3f}"}
    for edge, direction in EDGES:
        on_edge = sorted((pin for pin in signals if pin["edge"] == edge), key=lambda pin: pin["along"])
        if not on_edge:
            continue
        axis = "x" if edge in ("north", "south") else "y"
        rows = [[group["label"], str(group["count"]), group["layer"],
                 f"{group['from']:.3f}", f"{group['to']:.3f}"] for group in group_pins(on_edge)]
        lines += list_table(f"{edge.capitalize()} edge ({edge_lines[edge]}), {direction}",
                            ["Pins", "Count", "Layer", f"First {axis} (um)", f"Last {axis} (um)"], rows)

    shapes = {}
    for pin in signals:
        form = (pin["edge"], pin["layer"], pin["shape"])
        shapes[form] = shapes.get(form, 0) + 1
    order = [edge for edge, _ in EDGES]
    rows = [[edge, layer, f"{width:.3f}", f"{depth:.3f}", str(count)]
            for (edge, layer, (width, depth)), count in sorted(shapes.items(), key=lambda item: order.index(item[0][0]))]
    lines += list_table("Signal pin shapes",
                        ["Edge", "Layer", "Along the edge (um)", "Into the die (um)", "Pins"], rows)

    if supplies:
        lines += list_table("Supply pins", ["Pin", "Layer", "Shapes", "Width (um)", "Centres (um)", "Span (um)"],
                            supply_rows(supplies, scale))
    return "\n".join(lines).rstrip() + "\n"


def shown(path):
    full = os.path.abspath(path)
    if full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    return path


def main():
    parser = argparse.ArgumentParser(description="Pin table of a DEF, by edge, in reStructuredText.")
    parser.add_argument("def_file", help="placed DEF with a PINS section")
    parser.add_argument("--made-by", help="command that writes the DEF, named in the table's first line")
    parser.add_argument("-o", "--output", help="file to write, else standard output")
    args = parser.parse_args()

    source = shown(args.def_file)
    command = f"python3 scripts/pin_table.py {source}"
    if args.made_by:
        command = f"{args.made_by} && {command} --made-by '{args.made_by}'"
        source += f" (written by {args.made_by})"
    if args.output:
        command += f" -o {shown(args.output)}"

    try:
        text = render(read_def(args.def_file), source, command)
        if args.output:
            with open(args.output, "w") as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
    except (OSError, DefError) as error:
        print(f"pin_table: FAIL {args.def_file}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
