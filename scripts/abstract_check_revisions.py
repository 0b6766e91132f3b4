#!/usr/bin/env python3
"""Check that the narrow revision's abstract keeps the base revision's pins."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import abstract_views as views  # noqa: E402

GRID = 0.001


def edge_pins(macro):
    """{name: (edge, layer, rect)} of the signal pins, each on the edge that its shape touches."""
    width, height = macro["size"]
    pins = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise views.ViewError(f"pin {name} has {len(pin['shapes'])} shapes, expected one")
        layer, rect = pin["shapes"][0]
        touches = [edge for edge, on in (("south", rect[1] <= GRID), ("north", rect[3] >= height - GRID),
                                         ("west", rect[0] <= GRID), ("east", rect[2] >= width - GRID)) if on]
        if len(touches) != 1:
            raise views.ViewError(f"pin {name} touches {' and '.join(touches) or 'no edge'}")
        pins[name] = (touches[0], layer, tuple(round(value / GRID) for value in rect))
    return pins


def describe(pin):
    edge, layer, rect = pin
    return f"{edge} {layer} ({' '.join(f'{value * GRID:g}' for value in rect)})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("narrow")
    parser.add_argument("--cell", default="efb_top")
    args = parser.parse_args()

    results = []
    try:
        base_macro = views.read_lef(args.base, args.cell)
        narrow_macro = views.read_lef(args.narrow, args.cell)
        base, narrow = edge_pins(base_macro), edge_pins(narrow_macro)
        results.append((base_macro["size"][1] == narrow_macro["size"][1],
                        f"outline: base {base_macro['size'][0]:g} x {base_macro['size'][1]:g} um, "
                        f"narrow {narrow_macro['size'][0]:g} x {narrow_macro['size'][1]:g} um"))
        only_base = sorted(set(base) - set(narrow))
        only_narrow = sorted(set(narrow) - set(base))
        results.append((not only_base and not only_narrow,
                        f"pins: {len(base)} in the base, {len(narrow)} in the narrow revision"
                        + (f", only in the base: {only_base[0]}" if only_base else "")
                        + (f", only in the narrow: {only_narrow[0]}" if only_narrow else "")))
        common = sorted(set(base) & set(narrow))
        for edge in ("north", "west", "south"):
            names = [name for name in common if base[name][0] == edge]
            moved = [name for name in names if narrow[name] != base[name]]
            results.append((not moved and bool(names), f"{edge}: {len(names)} pins, {len(moved)} moved or on another layer"
                            + (f": {moved[0]} {describe(base[moved[0]])} in the base, "
                               f"{describe(narrow[moved[0]])} in the narrow revision" if moved else "")))
        base_east = sorted((base[name][2][1], name) for name in common if base[name][0] == "east")
        narrow_east = sorted((narrow[name][2][1], name) for name in common if narrow[name][0] == "east")
        base_order = [name for _, name in base_east]
        narrow_order = [name for _, name in narrow_east]
        results.append((base_order == narrow_order and bool(base_order),
                        f"east: {len(base_order)} pins in the base, {len(narrow_order)} in the narrow revision, "
                        + ("in the same order" if base_order == narrow_order else "in another order")))
        layers = [name for name in base_order if name in narrow and narrow[name][1] != base[name][1]]
        results.append((not layers, f"east: {len(layers)} pins on another layer" + (f": {layers[0]}" if layers else "")))
        heights = [name for name in base_order if name in narrow
                   and (narrow[name][2][1], narrow[name][2][3]) != (base[name][2][1], base[name][2][3])]
        results.append((not heights, f"east: {len(heights)} pins at another height" + (f": {heights[0]}" if heights else "")))
        offset = [name for name in narrow_order if narrow[name][2][2] != round(narrow_macro["size"][0] / GRID)]
        results.append((not offset, f"east: {len(offset)} narrow pins off the narrow east edge"))
    except views.ViewError as error:
        results.append((False, str(error)))
    for ok, line in results:
        print(f"{'PASS' if ok else 'FAIL'} {line}")
    failed = sum(1 for ok, _ in results if not ok)
    print(f"{args.cell}: revisions {'FAIL' if failed else 'PASS'} ({len(results) - failed} of {len(results)} rules)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
