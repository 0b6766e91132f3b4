#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

# FLOORPLAN
ROW_UM = 0.27
EDGE_MARGIN_UM = 2.16
SOUTH_STRIP_UM = 10.80
SOUTH_STRIP_CELL_ROWS = 36
CHANNEL_UM = 11.88
PLAIN_CHANNEL_MAX_UM = 12.0
HALO_UM = 1.08
ROW_MIN_WIDTH_UM = 14.0
EAST_SHARE = 0.06
WIDTH_GRID_UM = 0.05
PARTITION_PIN_LAYER = "M5"

# North strip: the slice-bus words of both ports cross the vertical midline
# on M4 and M6, at 70% use of the tracks that the strip's own grid leaves.
CROSSING_WIRES = 2 * 597
M4_FREE_PER_UM = (2.0 / 3.0) / 0.048
M6_FREE_PER_UM = (1.0 - 2 * 6 * 0.064 / 5.4) / 0.064
CROSSING_USE = 0.70

PARTITIONS = {
    "u_slice0": ("efb_slice", "N"),
    "u_slice1": ("efb_slice", "FN"),
    "u_slice2": ("efb_slice", "FS"),
    "u_slice3": ("efb_slice", "S"),
    "u_resolve": ("efb_resolve", "N"),
}
ORIENT_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
EDGE_LAYERS = {"north": "M5", "south": "M7", "west": "M4", "east": "M4"}

# POWER GRID AND BUMPS
M9_WIDTH_UM = 4.0
M9_PAIR_UM = 5.4
M9_PITCH_UM = 50.0
BUMP_PITCH_UM = 50.0
BUMP_VSS_ABOVE_VDD_UM = 25.0
FEED_POINTS = 9
FEED_STEP_UM = 2.0

TOLERANCE_UM = 0.0015


class CannotRun(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CannotRun(f"no {name} section in {path}")
    return match.group(1)


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    design = {}

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise CannotRun(f"no UNITS DISTANCE MICRONS in {path}")
    scale = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not match:
        raise CannotRun(f"no rectangular DIEAREA in {path}")
    design["die"] = tuple(int(value) / scale for value in match.groups())

    design["tracks"] = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", text, re.M):
        design["tracks"].setdefault((layer, axis), (int(start) / scale, int(count), int(step) / scale))

    design["rows"] = []
    for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+", text, re.M):
        x0, y0 = int(x) / scale, int(y) / scale
        design["rows"].append((x0, y0, x0 + int(count) * int(step) / scale, y0 + ROW_UM))
    if not design["rows"]:
        raise CannotRun(f"no rows in {path}")

    design["components"] = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in ("efb_slice", "efb_resolve"):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in section(text, "PINS", path).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        shape = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not shape or not place:
            raise CannotRun(f"pin {unescape(name.group(1))} has no layer or place in {path}")
        if place.group(3) != "N":
            raise CannotRun(f"pin {unescape(name.group(1))} is turned ({place.group(3)}), which is not read")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        lx, ly, ux, uy = (int(value) / scale for value in shape.groups()[1:])
        design["pins"][unescape(name.group(1))] = {
            "layer": shape.group(1), "x": x, "y": y, "box": (x + lx, y + ly, x + ux, y + uy)}

    design["m9"] = {}
    body = section(text, "SPECIALNETS", path)
    for net in ("VDD", "VSS"):
        match = re.search(rf"^\s*-\s+{net}\s(.*?);", body, re.M | re.S)
        if not match:
            raise CannotRun(f"no special net {net} in {path}")
        straps = []
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", match.group(1)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.append({"width": int(width) / scale, "x0": int(x0) / scale, "y0": int(y0) / scale,
                           "x1": int(x1) / scale, "y1": int(y1) / scale})
        design["m9"][net] = straps
    return design


def read_lef(paths):
    """Size and M5 pin shapes of every macro in the LEF files."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": []}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer == PARTITION_PIN_LAYER:
                    macros[macro]["pins"].append((pin, *(float(value) for value in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = layer = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


def read_power(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    try:
        with open(path, "rb") as handle:
            power = tomllib.load(handle)["power"]["sources"]
        sources = {net: [(str(layer), float(x), float(y)) for layer, x, y in power[net]]
                   for net in ("VDD", "VSS")}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"cannot read the bump points in {path} ({error})")
    return sources


class Report:
    def __init__(self, revision):
        self.revision = revision
        self.failed = []

    def rule(self, name, passed, figure):
        print(f"check_top_floorplan: {self.revision}: {'PASS' if passed else 'FAIL'} {name}: {figure}")
        if not passed:
            self.failed.append(name)


def near(value, want):
    return abs(value - want) <= TOLERANCE_UM


def on_grid(value, start, step):
    index = (value - start) / step
    return abs(index - round(index)) * step <= TOLERANCE_UM, round(index)


# Bus bits from 0 upwards, as the pin table lists them.
def bits(pins, base, low=None, high=None):
    found = sorted((int(match.group(1)), name) for name in pins
                   for match in [re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)] if match)
    if low is None:
        return [name for _, name in found] if found else [base]
    return [f"{base}[{bit}]" for bit in range(low, high + 1)]


def pin_groups(pins, places):
    """Name, edge, range and order of every pin group, from the partitions' places."""
    west = places["u_slice0"]
    east = places["u_slice1"]
    south = places["u_slice2"]
    resolve = places["u_resolve"]
    span_west, span_east = west[0], east[2]
    midline = (span_west + span_east) / 2.0

    quad0 = bits(pins, "quad0_data", 0, 559) + ["quad0_valid", "quad0_ready"]
    quad1 = ["quad1_ready", "quad1_valid"] + bits(pins, "quad1_data", 0, 559)[::-1]
    axi = (bits(pins, "axi_awlen") + bits(pins, "axi_awsize") + bits(pins, "axi_awburst")
           + bits(pins, "axi_awaddr", 0, 7) + bits(pins, "axi_awaddr", 8, 19) + ["axi_awvalid", "axi_awready"]
           + bits(pins, "axi_awaddr", 20, 31) + bits(pins, "axi_wdata", 0, 127) + ["axi_wvalid", "axi_wready"]
           + bits(pins, "axi_wdata", 128, 255) + ["axi_wlast", "axi_bvalid", "axi_bready"]
           + bits(pins, "axi_bresp") + bits(pins, "axi_wstrb"))
    scan = [name for chain in range(44) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
    control = ["test_mode", "scan_en", "core_rst_n", "fabric_rst_n", "fabric_clk"]
    ahb = (["ahb_hsel"] + bits(pins, "ahb_haddr") + bits(pins, "ahb_htrans") + ["ahb_hwrite"]
           + bits(pins, "ahb_hsize") + bits(pins, "ahb_hwdata") + ["ahb_hready", "ahb_hreadyout", "ahb_hresp"]
           + bits(pins, "ahb_hrdata"))
    rast = ["rast_valid", "rast_ready"] + bits(pins, "rast_data", 0, 63)
    return [
        ("quad port 0", "north", span_west, midline, quad0),
        ("quad port 1", "north", midline, span_east, quad1),
        ("clock", "south", 0.0, EDGE_MARGIN_UM, ["core_clk"]),
        ("AXI4", "south", resolve[0], resolve[2], axi),
        ("scan, control and AHB-Lite", "west", south[3], west[1], scan + control + ahb),
        ("rasterizer", "east", resolve[1], resolve[3], rast),
    ]


def edge_of(box, die):
    touching = [edge for edge, hit in (("west", near(box[0], die[0])), ("south", near(box[1], die[1])),
                                       ("east", near(box[2], die[2])), ("north", near(box[3], die[3]))) if hit]
    return touching[0] if len(touching) == 1 else None


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE_UM and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE_UM


def check(revision, design, macros, sources, report):
    die = design["die"]
    core = (die[0] + EDGE_MARGIN_UM, die[1] + EDGE_MARGIN_UM, die[2] - EDGE_MARGIN_UM, die[3] - EDGE_MARGIN_UM)
    components = design["components"]

    # PARTITIONS
    missing = [name for name, (master, _) in PARTITIONS.items()
               if components.get(name, {}).get("master") != master]
    extra = sorted(set(components) - set(PARTITIONS))
    report.rule("partitions", not missing and not extra,
                f"{len(components)} placed blocks" + (f", missing {missing}" if missing else "")
                + (f", unexpected {extra}" if extra else ""))
    if missing:
        raise CannotRun("partitions are missing, so their places cannot be measured")
    for name, (master, _) in PARTITIONS.items():
        if master not in macros or macros[master]["size"] is None:
            raise CannotRun(f"no LEF view with the size of {master}")
        if components[name]["x"] is None:
            raise CannotRun(f"{name} is not placed")

    loose = [f"{name} {components[name]['status']}" for name in PARTITIONS if components[name]["status"] != "FIXED"]
    report.rule("partitions fixed", not loose, ", ".join(loose) or "all 5 FIXED")
    turned = [f"{name} {ORIENT_NAMES.get(components[name]['orient'], components[name]['orient'])}"
              for name, (_, orient) in PARTITIONS.items() if components[name]["orient"] != orient]
    report.rule("orientations", not turned,
                ", ".join(turned) + " (u_slice0 R0, u_slice1 MY, u_slice2 MX, u_slice3 R180, u_resolve R0)"
                if turned else "u_slice0 R0, u_slice1 MY, u_slice2 MX, u_slice3 R180, u_resolve R0")

    places = {}
    for name, (master, _) in PARTITIONS.items():
        width, height = macros[master]["size"]
        x, y = components[name]["x"], components[name]["y"]
        places[name] = (x, y, x + width, y + height)
    slice_width, slice_height = macros["efb_slice"]["size"]
    resolve_height = macros["efb_resolve"]["size"][1]

    outside = [name for name, box in places.items()
               if box[0] < core[0] - TOLERANCE_UM or box[1] < core[1] - TOLERANCE_UM
               or box[2] > core[2] + TOLERANCE_UM or box[3] > core[3] + TOLERANCE_UM]
    report.rule("inside the core", not outside,
                (", ".join(outside) + " outside" if outside else "all 5")
                + f", core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}")
    names = list(places)
    overlaps = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlap(places[a], places[b])]
    report.rule("no overlap", not overlaps, ", ".join(overlaps) or "no two partitions overlap")

    # COLUMNS AND CHANNELS
    west_x, east_x = places["u_slice0"][0], places["u_slice1"][0]
    columns = (near(places["u_slice2"][0], west_x) and near(places["u_slice3"][0], east_x)
               and near(west_x, core[0]))
    report.rule("slice columns", columns,
                f"west x {west_x:.3f} and {places['u_slice2'][0]:.3f} (core edge {core[0]:.3f}), "
                f"east x {east_x:.3f} and {places['u_slice3'][0]:.3f}")

    tracks = design["tracks"].get((PARTITION_PIN_LAYER, "X"))
    if not tracks:
        raise CannotRun(f"no {PARTITION_PIN_LAYER} tracks in the DEF")
    off_track = []
    checked = 0
    for name, (master, orient) in PARTITIONS.items():
        x0, _, x1, _ = places[name]
        for pin, lx, _, ux, _ in macros[master]["pins"]:
            middle = (lx + ux) / 2.0
            x = x1 - middle if components[name]["orient"] in ("FN", "S") else x0 + middle
            checked += 1
            if not on_grid(x, tracks[0], tracks[2])[0]:
                off_track.append(f"{name}/{pin} at x {x:.4f}")
    report.rule("partition pins on top M5 tracks", checked and not off_track,
                f"{len(off_track)} of {checked} off the {tracks[2] * 1000:.0f} nm tracks"
                + (f", first {off_track[0]}" if off_track else ""))

    vertical = east_x - places["u_slice0"][2]
    report.rule("vertical channel", 0 < vertical <= PLAIN_CHANNEL_MAX_UM,
                f"{vertical:.3f} um between the slice columns (at most {PLAIN_CHANNEL_MAX_UM})")
    south_strip = places["u_slice2"][1] - core[1]
    same_rows = (near(places["u_slice3"][1], places["u_slice2"][1])
                 and near(places["u_slice1"][1], places["u_slice0"][1]))
    report.rule("south strip", near(south_strip, SOUTH_STRIP_UM) and same_rows,
                f"{south_strip:.3f} um under u_slice2 and u_slice3 ({SOUTH_STRIP_UM:.2f})"
                + ("" if same_rows else ", slices of a row at different heights"))
    lower = places["u_resolve"][1] - places["u_slice2"][3]
    upper = places["u_slice0"][1] - places["u_resolve"][3]
    for label, gap in (("lower channel", lower), ("upper channel", upper)):
        report.rule(label, near(gap, CHANNEL_UM) and gap <= PLAIN_CHANNEL_MAX_UM,
                    f"{gap:.3f} um ({CHANNEL_UM:.2f}, at most {PLAIN_CHANNEL_MAX_UM})")

    tracks_per_um = M4_FREE_PER_UM + M6_FREE_PER_UM
    strip_want = math.ceil(CROSSING_WIRES / (CROSSING_USE * tracks_per_um) / ROW_UM - 1e-6) * ROW_UM
    strip = core[3] - places["u_slice0"][3]
    report.rule("north strip", near(strip, strip_want),
                f"{strip:.3f} um ({strip_want:.2f} for {CROSSING_WIRES} wires on {tracks_per_um:.2f} "
                f"free tracks per um at {CROSSING_USE:.0%})")

    channel_middle = (places["u_slice0"][2] + east_x) / 2.0
    resolve_middle = (places["u_resolve"][0] + places["u_resolve"][2]) / 2.0
    report.rule("resolve centred", abs(resolve_middle - channel_middle) <= tracks[2] / 2.0 + TOLERANCE_UM,
                f"middle x {resolve_middle:.3f}, channel middle {channel_middle:.3f} "
                f"(within {tracks[2] / 2.0 * 1000:.0f} nm)")

    # OUTLINE
    height_want = (2 * EDGE_MARGIN_UM + SOUTH_STRIP_UM + 2 * slice_height + 2 * CHANNEL_UM
                   + resolve_height + strip_want)
    narrow_min = east_x + slice_width + EDGE_MARGIN_UM
    base_width = WIDTH_GRID_UM * math.ceil(narrow_min / (1.0 - EAST_SHARE) / WIDTH_GRID_UM - 1e-6)
    narrow_width = base_width * (1.0 - EAST_SHARE)
    width_want = base_width if revision == "base" else narrow_width
    width, height = die[2] - die[0], die[3] - die[1]
    report.rule("die", near(width, width_want) and near(height, height_want) and die[:2] == (0.0, 0.0),
                f"{width:.3f} x {height:.3f} um ({width_want:.3f} x {height_want:.3f}; "
                f"base {base_width:.3f}, narrow 94% of it)")

    east_edge = max(places["u_slice1"][2], places["u_slice3"][2])
    if revision == "base":
        strip_x = narrow_width
        clear = strip_x - east_edge
        report.rule("east strip", clear >= EDGE_MARGIN_UM - TOLERANCE_UM,
                    f"{die[2] - strip_x:.3f} um from x {strip_x:.3f}, {clear:.3f} um east of the eastern slices "
                    f"(at least {EDGE_MARGIN_UM})")
    else:
        margin = die[2] - east_edge
        report.rule("east margin",
                    EDGE_MARGIN_UM - TOLERANCE_UM <= margin < EDGE_MARGIN_UM + WIDTH_GRID_UM,
                    f"{margin:.3f} um east of the eastern slices ({EDGE_MARGIN_UM} to "
                    f"{EDGE_MARGIN_UM + WIDTH_GRID_UM:.2f})")

    # ROWS
    rows = design["rows"]
    halo_hits = [row for row in rows for box in places.values()
                 if overlap(row, (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM))]
    report.rule("rows clear of the halo", not halo_hits,
                f"{len(halo_hits)} of {len(rows)} rows within {HALO_UM} um of a partition"
                + (f", first at ({halo_hits[0][0]:.3f}, {halo_hits[0][1]:.3f})" if halo_hits else ""))
    short = [row for row in rows if row[2] - row[0] < ROW_MIN_WIDTH_UM - TOLERANCE_UM]
    channel_boxes = [(places["u_slice0"][2], places["u_slice0"][1], east_x, places["u_slice0"][3]),
                     (places["u_slice2"][2], places["u_slice2"][1], east_x, places["u_slice2"][3])]
    in_channel = [row for row in rows if any(overlap(row, box) for box in channel_boxes)]
    report.rule("no rows in the vertical channel", not short and not in_channel,
                f"{len(in_channel)} rows in it, {len(short)} rows under {ROW_MIN_WIDTH_UM} um")
    beside = [row for row in rows if row[1] >= places["u_slice2"][1] - TOLERANCE_UM
              and row[3] <= places["u_resolve"][1] - CHANNEL_UM + TOLERANCE_UM]
    report.rule("no rows beside the southern slices", not beside,
                f"{len(beside)} rows between y {places['u_slice2'][1]:.3f} and "
                f"{places['u_resolve'][1] - CHANNEL_UM:.3f}")
    south_rows = {round(row[1], 3) for row in rows if row[3] <= places["u_slice2"][1] + TOLERANCE_UM
                  and overlap(row, (west_x, core[1], east_edge, places["u_slice2"][1]))}
    report.rule("south strip rows", len(south_rows) == SOUTH_STRIP_CELL_ROWS,
                f"{len(south_rows)} rows under the slices hold cells ({SOUTH_STRIP_CELL_ROWS})")

    # PINS
    pins = design["pins"]
    groups = pin_groups(pins, places)
    listed = [name for group in groups for name in group[4]]
    absent = [name for name in listed if name not in pins]
    unlisted = sorted(set(pins) - set(listed))
    report.rule("pin groups", not absent and not unlisted,
                f"{len(pins)} signal pins, {len(absent)} of the plan absent, {len(unlisted)} in no group"
                + (f", such as {(absent + unlisted)[0]}" if absent or unlisted else ""))

    misplaced = []
    for label, edge, _, _, names in groups:
        for name in names:
            if name in pins:
                pin = pins[name]
                found = edge_of(pin["box"], die)
                if found != edge or pin["layer"] != EDGE_LAYERS[edge]:
                    misplaced.append(f"{name} on {found or 'no'} edge {pin['layer']}, not {edge} {EDGE_LAYERS[edge]}")
    report.rule("pin edges and layers", not misplaced,
                f"{len(misplaced)} misplaced" + (f", first {misplaced[0]}" if misplaced else "")
                + " (north M5, south M7, west M4, east M4)")

    east_limit = narrow_width
    in_strip = [name for name, pin in pins.items()
                if edge_of(pin["box"], die) != "east" and pin["box"][2] > east_limit + TOLERANCE_UM]
    report.rule("east 6% free of north, west and south pins", not in_strip,
                f"{len(in_strip)} east of x {east_limit:.3f}" + (f", such as {in_strip[0]}" if in_strip else ""))

    off_slot = []
    for name, pin in pins.items():
        edge = edge_of(pin["box"], die)
        axis = "X" if edge in ("north", "south") else "Y"
        grid = design["tracks"].get((pin["layer"], axis))
        if edge is None or grid is None:
            off_slot.append(f"{name} has no {pin['layer']} track")
            continue
        value = pin["x"] if axis == "X" else pin["y"]
        on, index = on_grid(value, grid[0], grid[2])
        if not on or index % 2 or not 2 <= index <= grid[1] - 3:
            off_slot.append(f"{name} at {value:.3f} on {pin['layer']} track "
                            + (f"{index}" if on else f"{(value - grid[0]) / grid[2]:.2f}"))
    report.rule("pins on every second track", not off_slot,
                f"{len(off_slot)} of {len(pins)} off" + (f", first {off_slot[0]}" if off_slot else ""))

    order_faults = []
    range_faults = []
    worst = (0.0, None)
    for label, edge, low, high, names in groups:
        placed = [name for name in names if name in pins]
        along = [pins[name]["x"] if edge in ("north", "south") else pins[name]["y"] for name in placed]
        if any(later <= earlier for earlier, later in zip(along, along[1:])):
            order_faults.append(label)
        outside = [name for name, value in zip(placed, along) if not low - TOLERANCE_UM <= value <= high + TOLERANCE_UM]
        if outside:
            range_faults.append(f"{outside[0]} outside {label} {low:.3f} to {high:.3f}")
        grid = design["tracks"].get((EDGE_LAYERS[edge], "X" if edge in ("north", "south") else "Y"))
        step = (high - low) / len(names)
        for index, name in enumerate(names):
            if name in pins:
                deviation = abs(along[placed.index(name)] - (low + (index + 0.5) * step))
                if grid and deviation / (2 * grid[2]) > worst[0]:
                    worst = (deviation / (2 * grid[2]), name, deviation)
    report.rule("pin ranges", not range_faults,
                "; ".join(range_faults) or ", ".join(f"{label} {low:.3f} to {high:.3f}"
                                                     for label, _, low, high, _ in groups))
    report.rule("pin order", not order_faults,
                ", ".join(order_faults) + " out of order" if order_faults else f"{len(groups)} groups in order")
    report.rule("pins spread evenly", worst[0] <= 1.0,
                f"largest offset from an even spread {worst[2] if worst[1] else 0.0:.3f} um"
                + (f" ({worst[1]})" if worst[1] else "") + ", at most one pin slot")

    # SUPPLY STRAPS AND BUMPS
    straps = design["m9"]
    faults = []
    middles = {net: sorted((strap["x0"] + strap["x1"]) / 2.0 for strap in straps[net]
                           if near(strap["x0"], strap["x1"])) for net in straps}
    if not middles["VDD"] or not middles["VSS"]:
        faults.append("no vertical M9 strap")
    widths = {round(strap["width"], 3) for net in straps for strap in straps[net]}
    if widths != {M9_WIDTH_UM}:
        faults.append(f"widths {sorted(widths)}")
    for net in middles:
        if any(not near(b - a, M9_PITCH_UM) for a, b in zip(middles[net], middles[net][1:])):
            faults.append(f"{net} pitch not {M9_PITCH_UM}")
    pairs = [(vss, vdd) for vss in middles["VSS"] for vdd in middles["VDD"] if near(vdd - vss, M9_PAIR_UM)]
    if len(pairs) != len(middles["VDD"]) or len(pairs) != len(middles["VSS"]):
        faults.append(f"VDD not {M9_PAIR_UM} um east of every VSS")
    for name in ("u_slice0", "u_slice1"):
        line = (places[name][0] + places[name][2]) / 2.0
        if not any(vss < line < vdd for vss, vdd in pairs):
            faults.append(f"no pair straddles x {line:.2f} ({name})")
    report.rule("M9 supply straps", not faults,
                "; ".join(faults) or f"{len(pairs)} pairs, {M9_WIDTH_UM} um wide, VDD {M9_PAIR_UM} um east of VSS, "
                f"every {M9_PITCH_UM} um, straddling the slices' middles")

    faults = []
    centres = {}
    for net, points in sources.items():
        by_strap = {}
        for layer, x, y in points:
            strap = next((strap for strap in straps[net] if near((strap["x0"] + strap["x1"]) / 2.0, x)
                          and min(strap["y0"], strap["y1"]) - TOLERANCE_UM <= y
                          <= max(strap["y0"], strap["y1"]) + TOLERANCE_UM), None)
            if layer != "M9" or strap is None:
                faults.append(f"{net} point ({x:.3f}, {y:.3f}) on no {net} M9 strap")
                continue
            by_strap.setdefault(round(x, 3), []).append(y)
        if len(by_strap) != len(middles[net]):
            faults.append(f"{len(by_strap)} of {len(middles[net])} {net} straps have bumps")
        for x, ys in by_strap.items():
            ys.sort()
            bumps = [ys[start:start + FEED_POINTS] for start in range(0, len(ys), FEED_POINTS)]
            for bump in bumps:
                steps = {round(b - a, 3) for a, b in zip(bump, bump[1:])}
                if len(bump) != FEED_POINTS or steps != {FEED_STEP_UM}:
                    faults.append(f"{net} bump at ({x:.3f}, {bump[0]:.3f}) is not {FEED_POINTS} points "
                                  f"{FEED_STEP_UM} um apart")
                    break
            middles_y = [(bump[0] + bump[-1]) / 2.0 for bump in bumps]
            if any(not near(b - a, BUMP_PITCH_UM) for a, b in zip(middles_y, middles_y[1:])):
                faults.append(f"{net} bumps on x {x:.3f} not {BUMP_PITCH_UM} um apart")
            centres.setdefault(net, set()).update(round(y % BUMP_PITCH_UM, 3) for y in middles_y)
    phases = {net: sorted(values) for net, values in centres.items()}
    if len(phases.get("VDD", [])) != 1 or len(phases.get("VSS", [])) != 1 or not near(
            (phases["VSS"][0] - phases["VDD"][0]) % BUMP_PITCH_UM, BUMP_VSS_ABOVE_VDD_UM):
        faults.append(f"VSS bumps not {BUMP_VSS_ABOVE_VDD_UM} um above VDD (phases {phases})")
    count = sum(len(points) for points in sources.values())
    report.rule("bump points", not faults,
                "; ".join(faults[:3]) or f"{count} feed points, {FEED_POINTS} per bump {FEED_STEP_UM} um apart, "
                f"bumps {BUMP_PITCH_UM} um apart on every strap, VSS {BUMP_VSS_ABOVE_VDD_UM} um above VDD")


def main():
    parser = argparse.ArgumentParser(description="Hold a floorplan of the top to its plan.")
    parser.add_argument("revision", choices=("base", "narrow"))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="abstract view of a partition")
    parser.add_argument("--power", required=True, help="bump points of the floorplan (power_sources.toml)")
    args = parser.parse_args()

    report = Report(args.revision)
    try:
        design = read_def(args.def_file)
        macros = read_lef(args.lef)
        sources = read_power(args.power)
        check(args.revision, design, macros, sources, report)
    except CannotRun as reason:
        print(f"check_top_floorplan: {args.revision}: FAIL cannot run, {reason}")
        return 2
    if report.failed:
        print(f"check_top_floorplan: {args.revision}: FAIL {len(report.failed)} rules: {', '.join(report.failed)}")
        return 1
    print(f"check_top_floorplan: {args.revision}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
