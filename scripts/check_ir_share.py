#!/usr/bin/env python3
"""Add each partition's static IR drop at sign-off to the top's and hold the sum to the block's budget."""

import argparse
import json
import pathlib
import sys

# The drops of a partition and of the top grid above it add up at a cell.
# Sign-off holds each level to its own share; the sum is ours to check.
BUDGET_PCT = 3.0
PARTITIONS = ("efb_slice", "efb_resolve")
TOPS = ("efb_top-base", "efb_top-narrow")


def drop_pct(folder, name):
    path = folder / name / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ValueError(f"{name}: cannot read {path}: {error}")
    if report.get("name") != name:
        raise ValueError(f"{name}: {path} is the report of {report.get('name')}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") != "pass":
        raise ValueError(f"{name}: the sign-off run has no passed ir check")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ValueError(f"{name}: no ir_drop_pct figure in {path}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="sign-off output folder, one subfolder a level")
    args = parser.parse_args()

    failures = []
    drops = {}
    for name in PARTITIONS + TOPS:
        try:
            drops[name] = drop_pct(args.folder, name)
        except ValueError as error:
            failures.append(str(error))
            continue
        print(f"{name:16} {drops[name]:5.2f}% of the supply")
    for top in TOPS:
        for partition in PARTITIONS:
            if top in drops and partition in drops:
                total = drops[top] + drops[partition]
                print(f"{top} with {partition}: {total:.2f}% of {BUDGET_PCT:.1f}%")
                if total > BUDGET_PCT:
                    failures.append(f"{top} with {partition}: {total:.2f}% over {BUDGET_PCT:.1f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print("IR SHARE " + ("FAILED" if failures else "PASSED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
