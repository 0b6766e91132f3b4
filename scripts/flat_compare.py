#!/usr/bin/env python3
"""Tables of the flat check in the router's timer against OpenSTA, one a corner, with OpenSTA's worst paths.

Reads the reports that flow/efb_top/flat_timing.tcl wrote for each revision
into flat/ (OpenSTA) and flat_router/ (the router's timer), and prints
reStructuredText. A missing report, figure or path line fails.
"""

import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
NUMBER = r"(-?[0-9.]+|INF|-INF)"


def read(path):
    text = path.read_text()
    figures = {}
    for key in ("setup_wns_ps", "hold_wns_ps"):
        found = re.search(rf"^{key} {NUMBER}$", text, re.MULTILINE)
        if not found:
            raise ValueError(f"{path}: no {key} line")
        figures[key] = float(found.group(1).replace("INF", "inf"))
    found = re.search(r"^clock core_clk sinks (\d+) insertion_max_ps ([0-9.]+) insertion_min_ps ([0-9.]+) "
                      r"skew_ps ([0-9.]+)$", text, re.MULTILINE)
    if not found:
        raise ValueError(f"{path}: no core_clk arrival line")
    figures["sinks"] = int(found.group(1))
    figures["insertion_ps"] = float(found.group(2))
    figures["skew_ps"] = float(found.group(4))
    for check in ("setup", "hold"):
        found = re.search(rf"^worst_{check}_path start (\S+) end (\S+) slack_ps {NUMBER}$", text, re.MULTILINE)
        figures[f"{check}_path"] = found.groups() if found else None
    timer = re.search(r"^timer (.+)$", text, re.MULTILINE)
    figures["timer"] = timer.group(1) if timer else "router (no timer line)"
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", action="append", nargs=2, metavar=("NAME", "FOLDER"), required=True,
                        help="a revision and its efb_top/VARIANT folder")
    args = parser.parse_args()

    data = {}
    try:
        for name, folder in args.variant:
            for corner in CORNERS:
                for mode in MODES:
                    data[name, corner, mode, "sta"] = read(pathlib.Path(folder) / "flat" / f"{corner}_{mode}.rpt")
                    data[name, corner, mode, "router"] = read(
                        pathlib.Path(folder) / "flat_router" / f"{corner}_{mode}.rpt")
                    if data[name, corner, mode, "sta"]["setup_path"] is None:
                        raise ValueError(f"{folder}/flat/{corner}_{mode}.rpt: no worst path lines")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    names = [name for name, _ in args.variant]
    for corner in CORNERS:
        title = f"{corner.capitalize()} corner"
        print(title)
        print("~" * len(title))
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Figure (ps)")
        for name in names:
            print(f"     - {name}, router")
            print(f"     - {name}, OpenSTA")
        rows = [("setup, func", "func", "setup_wns_ps"), ("setup, shift", "shift", "setup_wns_ps"),
                ("hold, func", "func", "hold_wns_ps"), ("hold, shift", "shift", "hold_wns_ps"),
                ("insertion delay, func", "func", "insertion_ps"), ("skew, func", "func", "skew_ps")]
        for label, mode, key in rows:
            print(f"   * - {label}")
            for name in names:
                print(f"     - {data[name, corner, mode, 'router'][key]:.1f}")
                print(f"     - {data[name, corner, mode, 'sta'][key]:.1f}")
        print()
        print("Worst paths in OpenSTA:")
        print()
        for name in names:
            for mode in MODES:
                for check in ("setup", "hold"):
                    start, end, slack = data[name, corner, mode, "sta"][f"{check}_path"]
                    print(f"- {name}, {mode}, {check}: ``{start}`` to ``{end}``, {float(slack):.1f} ps")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
