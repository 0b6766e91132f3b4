#!/usr/bin/env python3
"""Global-route overflow of a level: its total and a map.

Reads the congestion report that a level's last global route wrote (the
routes that detailed routing starts from), in OpenROAD's report format:
one entry for each gcell edge over its adjusted capacity, with the
direction, the nets, the capacity, the usage, the tracks over and the
gcell's box. Writes the total, the tracks over by direction and the
50 um windows that hold most of them, and with --def a PNG map of the
die: the hardened blocks in grey and each overflowing gcell in red, darker
for more tracks over.

The tracks over are the report's own count for each edge, which is not
always usage less capacity (a wider rule takes more than one track).

Every line of the report must be read: a line of another form, an entry
without its box, an entry with no track over or a missing file stops the script with an error, so that no overflow is lost.
"""
import argparse
import re
import struct
import sys
import zlib
from collections import Counter

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SRCS = re.compile(r"\s*srcs:( net:\S+)*\s*$")
COMMENT = re.compile(r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BBOX = re.compile(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
WINDOW = 50.0


def read_report(path):
    """The report's entries as (direction, capacity, usage, over, box)."""
    entries = []
    current = None
    with open(path) as report:
        for number, raw in enumerate(report, 1):
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            where = f"{path}:{number}"
            match = ENTRY.match(line)
            if match:
                if current is not None:
                    raise SystemExit(f"{where}: entry before the last one's box")
                current = {"direction": match.group(1)}
                continue
            if current is None:
                raise SystemExit(f"{where}: line outside an entry: {line.strip()}")
            if SRCS.match(line):
                if "srcs" in current or "comment" in current:
                    raise SystemExit(f"{where}: nets out of order")
                current["srcs"] = True
                continue
            match = COMMENT.match(line)
            if match:
                if "srcs" not in current or "comment" in current:
                    raise SystemExit(f"{where}: counts out of order")
                capacity, usage, over = (int(group) for group in match.groups())
                if over <= 0:
                    raise SystemExit(f"{where}: an entry with no track over")
                current["comment"] = (capacity, usage, over)
                continue
            match = BBOX.match(line)
            if match:
                if "comment" not in current:
                    raise SystemExit(f"{where}: box before the counts")
                box = tuple(float(group) for group in match.groups()[:4])
                capacity, usage, over = current["comment"]
                entries.append((current["direction"], capacity, usage, over, box))
                current = None
                continue
            raise SystemExit(f"{where}: unread line: {line.strip()}")
    if current is not None:
        raise SystemExit(f"{path}: the last entry has no box")
    return entries


def read_def(path, block_sizes):
    """The die box and the boxes of the placed hardened blocks, in um."""
    units = None
    die = None
    blocks = []
    in_components = False
    with open(path) as design:
        for line in design:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                    continue
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(group) for group in match.groups())
                    continue
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in block_sizes:
                    width, height = block_sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    blocks.append((match.group(1), (x, y, x + width, y + height)))
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    return tuple(value / units for value in die), blocks


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro is not None and macro not in sizes:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
        if not sizes:
            raise SystemExit(f"{path}: no MACRO with a SIZE")
    return sizes


def write_png(path, width, height, pixels):
    """pixels: a list of rows, each a bytearray of RGB."""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def draw(path, die, blocks, entries, scale):
    x0, y0, x1, y1 = die
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def fill(box, colour, grow=0):
        bx0 = max(0, int((box[0] - x0) * scale) - grow)
        bx1 = min(width - 1, int((box[2] - x0) * scale) + grow)
        by0 = max(0, int((box[1] - y0) * scale) - grow)
        by1 = min(height - 1, int((box[3] - y0) * scale) + grow)
        for y in range(by0, by1 + 1):
            row = pixels[height - 1 - y]
            for x in range(bx0, bx1 + 1):
                row[3 * x:3 * x + 3] = colour

    for _, box in blocks:
        fill(box, b"\xd0\xd0\xd0")
    for box in [(x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)]:
        fill(box, b"\x00\x00\x00")
    for _, _, _, over, box in sorted(entries, key=lambda entry: entry[3]):
        shade = max(0, 200 - 60 * (over - 1))
        fill(box, bytes((255 if over < 4 else 160, shade // 2, shade // 2)), grow=2)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="congestion report of the level's last global route")
    parser.add_argument("--def", dest="def_file", help="the level's DEF, for the map")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, for the map")
    parser.add_argument("--png", help="map to write (needs --def)")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--top", type=int, default=8, help="windows to list")
    args = parser.parse_args()

    entries = read_report(args.report)
    total = sum(entry[3] for entry in entries)
    by_direction = Counter()
    windows = Counter()
    for direction, _, _, over, box in entries:
        by_direction[direction] += over
        windows[(int(box[0] // WINDOW * WINDOW), int(box[1] // WINDOW * WINDOW))] += over
    print(f"report: {args.report}")
    print(f"overflow: {total} tracks on {len(entries)} gcell edges "
          f"(horizontal {by_direction['Horizontal']}, vertical {by_direction['Vertical']})")
    for (x, y), over in sorted(windows.items(), key=lambda item: (-item[1], item[0]))[:args.top]:
        print(f"window x {x} to {x + int(WINDOW)} um, y {y} to {y + int(WINDOW)} um: {over}")
    if args.png:
        if not args.def_file:
            raise SystemExit("--png needs --def")
        die, blocks = read_def(args.def_file, read_lef_sizes(args.lef) if args.lef else {})
        if args.lef and not blocks:
            raise SystemExit(f"{args.def_file}: no instance of the blocks in {args.lef}")
        draw(args.png, die, blocks, entries, args.scale)
        print(f"map: {args.png}, {len(blocks)} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
