#!/usr/bin/env python3
"""Usage: check_pins_moved.py BASE.def REVISED.def"""

import re
import sys

EDGES = ("north", "west", "south", "east")


def read_pins(path):
    """Die box and {name: (edge, layer, x, y, shape)} of a DEF, in microns."""
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"{path}: no rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no PINS section")

    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not layer or not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"north": y1 - y, "west": x - x0, "south": y - y0, "east": x1 - x}
        edge = min(EDGES, key=lambda side: distances[side])
        shape = tuple(int(value) for value in layer.groups()[1:]) + (place.group(3),)
        pins[name.group(1)] = (edge, layer.group(1), x / scale, y / scale, shape)
    return (x0 / scale, y0 / scale, x1 / scale, y1 / scale), pins


# North, west and south pins keep layer, shape and position. East pins may
# move with the edge, but keep layer, shape, height and order.
def compare(base_path, revised_path):
    _, base = read_pins(base_path)
    revised_die, revised = read_pins(revised_path)
    faults = []

    for name in sorted(set(base) ^ set(revised)):
        where = base_path if name in base else revised_path
        faults.append(f"{name}: only in {where}")

    east = []
    for name in sorted(set(base) & set(revised)):
        edge, layer, x, y, shape = base[name]
        new_edge, new_layer, new_x, new_y, new_shape = revised[name]
        if edge != new_edge:
            faults.append(f"{name}: moved from the {edge} edge to the {new_edge} edge")
        elif layer != new_layer or shape != new_shape:
            faults.append(f"{name}: {edge} pin changed from {layer} to {new_layer} or changed shape")
        elif edge == "east":
            if abs(new_y - y) > 1e-6:
                faults.append(f"{name}: east pin moved from y {y:.3f} to {new_y:.3f}")
            elif abs(new_x - revised_die[2]) > 1.0:
                faults.append(f"{name}: east pin is not on the revised east edge")
            east.append((y, name, new_y))
        elif abs(new_x - x) > 1e-6 or abs(new_y - y) > 1e-6:
            faults.append(f"{name}: {edge} pin moved from ({x:.3f}, {y:.3f}) to ({new_x:.3f}, {new_y:.3f})")

    base_order = [name for _, name, _ in sorted(east)]
    revised_order = [name for _, name, _ in sorted(east, key=lambda item: (item[2], item[1]))]
    if base_order != revised_order:
        faults.append("east pins changed their order")

    counts = {side: sum(1 for pin in base.values() if pin[0] == side) for side in EDGES}
    return faults, counts


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    faults, counts = compare(sys.argv[1], sys.argv[2])
    summary = ", ".join(f"{counts[side]} {side}" for side in EDGES)
    for fault in faults:
        print(f"MOVED {fault}")
    if faults:
        print(f"FAIL: {len(faults)} pins moved or changed ({summary} compared)")
        return 1
    print(f"PASS: no pin moved on the north, west and south edges, east pins in order ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
