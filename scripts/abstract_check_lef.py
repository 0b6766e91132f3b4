#!/usr/bin/env python3
"""Check a block's abstract LEF against its routed DEF and GDS."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import abstract_views as views  # noqa: E402

# Supply pins as the integration notes put them: layer, strap direction,
# strap width and the pitch of one rail, in um.
SUPPLY = {
    "efb_slice": {"layers": {"M6"}, "direction": "horizontal", "width": 0.288, "pitch": 5.4},
    "efb_resolve": {"layers": {"M6"}, "direction": "horizontal", "width": 0.288, "pitch": 5.4},
    "efb_top": {"layers": {"M9"}, "direction": "vertical", "width": 4.0, "pitch": 50.0, "pair": -5.4},
}
GRID = 0.001


def snap(rect):
    return tuple(round(value / GRID) for value in rect)


def layer_numbers(lyt):
    text = views.read_text(lyt)
    numbers = {name: int(number) for name, number in re.findall(r"'(M\d+)\.PIN : (\d+)/251'", text)}
    if not numbers:
        raise views.ViewError(f"{lyt}: no pin layers in its layer map")
    return numbers


def region(rects):
    import klayout.db as db

    result = db.Region()
    for x0, y0, x1, y1 in rects:
        result.insert(db.Box(x0, y0, x1, y1))
    return result.merged()


def check_outline(lef, placed, gds, results):
    size = (round(lef["size"][0] / GRID), round(lef["size"][1] / GRID))
    die = snap(placed["die"])
    ok = die[:2] == (0, 0) and die[2:] == size
    results.append((ok, f"outline: LEF {lef['size'][0]:g} x {lef['size'][1]:g} um, "
                        f"DEF die {placed['die'][2] - placed['die'][0]:g} x {placed['die'][3] - placed['die'][1]:g} um"))
    if gds["outline"] is None:
        results.append((False, "outline: the GDS has no die area shape"))
    else:
        outline = snap(gds["outline"])
        results.append((outline == die, f"outline: GDS die area {gds['outline'][2]:g} x {gds['outline'][3]:g} um"))
    bbox = snap(gds["bbox"])
    inside = bbox[0] >= die[0] and bbox[1] >= die[1] and bbox[2] <= die[2] and bbox[3] <= die[3]
    results.append((inside, f"outline: GDS cell extent {gds['bbox'][2] - gds['bbox'][0]:g} x "
                            f"{gds['bbox'][3] - gds['bbox'][1]:g} um within the die"))


def check_pins(lef, placed, gds, results):
    lef_pins = {name: pin for name, pin in lef["pins"].items()}
    def_pins = placed["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    results.append((not missing and not extra,
                    f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
                    + (f", not in the LEF: {' '.join(missing[:5])}" if missing else "")
                    + (f", not in the DEF: {' '.join(extra[:5])}" if extra else "")))
    direction_faults, shape_faults, use_faults, gds_faults = [], [], [], []
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            direction_faults.append(f"{name} {lef_pin['direction']} against {def_pin['direction']}")
        if (lef_pin["use"] in ("POWER", "GROUND")) != (def_pin["use"] in ("POWER", "GROUND")) \
                or lef_pin["use"] != def_pin["use"]:
            use_faults.append(f"{name} {lef_pin['use']} against {def_pin['use']}")
        lef_shapes = sorted((layer, snap(rect)) for layer, rect in lef_pin["shapes"])
        def_shapes = sorted((layer, snap(rect)) for layer, rect in def_pin["shapes"])
        if lef_shapes != def_shapes:
            shape_faults.append(f"{name} {describe(lef_pin['shapes'])} against {describe(def_pin['shapes'])}")
        # The GDS names a pin shape by its net, which the DEF gives.
        gds_pin = gds["pins"].get(def_pin["net"], [])
        gds_shapes = sorted((layer, snap(rect)) for layer, rect in gds_pin)
        if gds_shapes != lef_shapes:
            gds_faults.append(f"{name} {describe(lef_pin['shapes'])} against GDS {describe(gds_pin)}")
    for label, faults in (("direction", direction_faults), ("use", use_faults),
                          ("layer and shape against the DEF", shape_faults),
                          ("layer and shape against the GDS", gds_faults)):
        results.append((not faults, f"pins: {label}, {len(faults)} differ" + (f": {faults[0]}" if faults else "")))
    stray = sorted(set(gds["pins"]) - {pin["net"] for pin in def_pins.values()})
    results.append((not stray, f"pins: {len(stray)} GDS pin nets not in the LEF" + (f": {stray[0]}" if stray else "")))
    unlabelled = sorted(name for name in lef_pins if not any(
        inside(point, rect) for layer, point in gds["labels"].get(name, [])
        for pin_layer, rect in lef_pins[name]["shapes"] if pin_layer == layer))
    results.append((not unlabelled, f"pins: {len(unlabelled)} without a GDS label on a shape"
                    + (f": {unlabelled[0]}" if unlabelled else "")))


def inside(point, rect):
    return rect[0] - GRID <= point[0] <= rect[2] + GRID and rect[1] - GRID <= point[1] <= rect[3] + GRID


def describe(shapes):
    if not shapes:
        return "none"
    layer, rect = shapes[0]
    more = f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""
    return f"{layer} ({rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g}){more}"


def check_obstructions(lef, layers, results):
    width, height = (round(value / GRID) for value in lef["size"])
    outline = region([(0, 0, width, height)])
    for layer in layers:
        obstruction = region([snap(rect) for rect in lef["obstructions"].get(layer, [])])
        pins = region([snap(rect) for pin in lef["pins"].values() for pin_layer, rect in pin["shapes"]
                       if pin_layer == layer])
        open_area = (outline - obstruction - pins).area() * GRID * GRID
        over_pins = (obstruction & pins).area() * GRID * GRID
        results.append((open_area < 1e-6, f"obstruction {layer}: {open_area:.4f} um2 of the outline open "
                                          f"outside the pins, {over_pins:.4f} um2 over the pins"))
    others = sorted(set(lef["obstructions"]) - set(layers))
    results.append((True, f"obstruction: also on {' '.join(others) if others else 'no other layer'}"))


def check_supply(level, lef, placed, results):
    rule = SUPPLY[level]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] != use:
            results.append((False, f"supply {net}: no {use} pin in the LEF"))
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        results.append((layers == rule["layers"], f"supply {net}: {len(pin['shapes'])} shapes on "
                                                  f"{' '.join(sorted(layers))}, expected {' '.join(sorted(rule['layers']))}"))
        horizontal = [rect for _, rect in pin["shapes"] if rect[2] - rect[0] > rect[3] - rect[1]]
        straps = horizontal if rule["direction"] == "horizontal" else \
            [rect for _, rect in pin["shapes"] if rect not in horizontal]
        across = len(straps) == len(pin["shapes"])
        widths = sorted({round((rect[3] - rect[1]) if rule["direction"] == "horizontal" else (rect[2] - rect[0]), 4)
                         for rect in straps})
        centres = sorted(((rect[1] + rect[3]) / 2) if rule["direction"] == "horizontal" else ((rect[0] + rect[2]) / 2)
                         for rect in straps)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        results.append((across, f"supply {net}: {len(straps)} of {len(pin['shapes'])} shapes run {rule['direction']}ly"))
        results.append((widths == [rule["width"]], f"supply {net}: strap width {' '.join(f'{w:g}' for w in widths)} um, "
                                                   f"expected {rule['width']:g}"))
        results.append((pitches == [rule["pitch"]], f"supply {net}: pitch {' '.join(f'{p:g}' for p in pitches)} um, "
                                                    f"expected {rule['pitch']:g}"))
        def_pin = placed["pins"].get(net)
        if def_pin is None:
            results.append((False, f"supply {net}: no pin in the DEF"))
    if "pair" in rule:
        # Each VSS strap stands at a fixed offset from a VDD strap.
        centre = {}
        for net in ("VDD", "VSS"):
            pin = lef["pins"].get(net, {"shapes": []})
            centre[net] = sorted(round((rect[0] + rect[2]) / 2 if rule["direction"] == "vertical"
                                       else (rect[1] + rect[3]) / 2, 3) for _, rect in pin["shapes"])
        paired = [vss for vss in centre["VSS"] if round(vss - rule["pair"], 3) in centre["VDD"]]
        results.append((len(paired) == len(centre["VSS"]) == len(centre["VDD"]) > 0,
                        f"supply: {len(paired)} of {len(centre['VSS'])} VSS straps {abs(rule['pair']):g} um "
                        f"{'below' if rule['direction'] == 'horizontal' else 'west of'} a VDD strap, "
                        f"{len(centre['VDD'])} VDD straps"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SUPPLY))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--layers", nargs="+", required=True, help="layers the obstruction must cover")
    args = parser.parse_args()

    results = []
    try:
        lef = views.read_lef(args.lef, args.level)
        placed = views.read_def_pins(args.def_path)
        if placed["design"] != args.level:
            raise views.ViewError(f"{args.def_path}: design {placed['design']}, not {args.level}")
        gds = views.read_gds(args.gds, layer_numbers(args.lyt))
        if gds["name"] != args.level:
            raise views.ViewError(f"{args.gds}: top cell {gds['name']}, not {args.level}")
        check_outline(lef, placed, gds, results)
        check_pins(lef, placed, gds, results)
        check_obstructions(lef, args.layers, results)
        check_supply(args.level, lef, placed, results)
    except views.ViewError as error:
        results.append((False, str(error)))
    for ok, line in results:
        print(f"{'PASS' if ok else 'FAIL'} {line}")
    failed = sum(1 for ok, _ in results if not ok)
    print(f"{args.level}: LEF {'FAIL' if failed else 'PASS'} ({len(results) - failed} of {len(results)} rules)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
