#!/usr/bin/env python3
"""Check the flat timing reports of one top revision against the clock targets."""

import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
INSERTION_MAX_PS = 595.0
SKEW_MAX_PS = 100.0
# 32 bank SRAMs in the slices and the resolve's two staging SRAMs
MACRO_SINKS = 34
NUMBER = r"(-?[0-9.]+|INF|-INF)"


def read_report(path):
    """Return the slack figures and the core clock line of one report."""
    text = path.read_text()
    figures = {}
    for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
        found = re.search(rf"^{key} {NUMBER}$", text, re.MULTILINE)
        if not found:
            raise ValueError(f"{path.name}: no {key} line")
        figures[key] = float(found.group(1).replace("INF", "inf"))
    found = re.search(r"^unarrived core_clk sinks (\d+)$", text, re.MULTILINE)
    if not found:
        raise ValueError(f"{path.name}: no count of core_clk sinks without an arrival")
    figures["unarrived"] = int(found.group(1))
    for group in ("clock", "flops", "macros"):
        found = re.search(
            rf"^{group} core_clk sinks (\d+) insertion_max_ps ([0-9.]+) "
            r"insertion_min_ps ([0-9.]+) skew_ps ([0-9.]+)$", text, re.MULTILINE)
        if not found:
            raise ValueError(f"{path.name}: no core_clk {group} arrival line")
        figures[group] = {"sinks": int(found.group(1)), "insertion_ps": float(found.group(2)),
                          "skew_ps": float(found.group(4))}
    if figures["flops"]["sinks"] == 0:
        raise ValueError(f"{path.name}: core_clk reaches no flop")
    if figures["macros"]["sinks"] != MACRO_SINKS:
        raise ValueError(f"{path.name}: core_clk reaches {figures['macros']['sinks']} SRAM clock pins, "
                         f"not {MACRO_SINKS}")
    if figures["clock"]["sinks"] != figures["flops"]["sinks"] + figures["macros"]["sinks"]:
        raise ValueError(f"{path.name}: core_clk sinks are not the flops and SRAMs together")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    print(f"{'corner':8} {'mode':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} "
          f"{'insertion':>10} {'skew':>7} {'sinks':>7} {'flops':>16} {'SRAMs':>16}")
    for corner in CORNERS:
        for mode in MODES:
            path = args.folder / f"{corner}_{mode}.rpt"
            try:
                figures = read_report(path)
            except (OSError, ValueError) as error:
                failures.append(str(error))
                continue
            every, flops, macros = figures["clock"], figures["flops"], figures["macros"]
            print(f"{corner:8} {mode:6} {figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:11.1f} "
                  f"{figures['hold_wns_ps']:9.1f} {every['insertion_ps']:10.1f} "
                  f"{every['skew_ps']:7.1f} {every['sinks']:7d} "
                  f"{flops['insertion_ps']:8.1f}/{flops['skew_ps']:5.1f} "
                  f"{macros['insertion_ps']:8.1f}/{macros['skew_ps']:5.1f}")
            if figures["setup_wns_ps"] < 0:
                failures.append(f"{corner} {mode}: setup slack {figures['setup_wns_ps']:.1f} ps")
            if figures["hold_wns_ps"] < 0:
                failures.append(f"{corner} {mode}: hold slack {figures['hold_wns_ps']:.1f} ps")
            if mode == "func" and figures["unarrived"]:
                failures.append(f"{corner}: {figures['unarrived']} core_clk sinks without an arrival")
            if mode == "func" and every["insertion_ps"] > INSERTION_MAX_PS:
                failures.append(f"{corner}: insertion delay {every['insertion_ps']:.1f} ps "
                                f"over {INSERTION_MAX_PS:.0f} ps at some sink")
            if mode == "func" and every["skew_ps"] > SKEW_MAX_PS:
                failures.append(f"{corner}: skew {every['skew_ps']:.1f} ps over {SKEW_MAX_PS:.0f} ps "
                                f"across every sink")

    for failure in failures:
        print(f"FAIL {failure}")
    print("FLAT TIMING " + ("FAILED" if failures else "PASSED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
