#!/usr/bin/env python3
"""Check a block's Liberty views against its own timing and its LEF and netlist ports."""

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import abstract_views as views  # noqa: E402

# Measurement points: the slew at the data and clock pins in ps, and the
# outside load on each output, chosen on the view's breakpoints.
POINTS = (("zero", 0.0, 0.0, 0.0), ("slew", 40.0, 40.0, 0.0), ("load", 0.0, 0.0, 10.0))
CHECK_TYPES = {"setup_rising": "setup", "recovery_rising": "setup",
               "hold_rising": "hold", "removal_rising": "hold"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
# Delay arcs are written without derates, which the parent applies to the
# block as to a cell. Check arcs carry them, because no parent derates a check.
DELAY_KINDS = {"late": "_underated", "early": "_underated"}
CHECK_KINDS = {"setup": "", "hold": ""}


def output_load(pin, external):
    """Outside load of an output, moved onto a load breakpoint common to its tables."""
    total = pin["capacitance"] + external
    indexes = None
    for arc in pin["arcs"]:
        for table in arc["tables"].values():
            if "total_output_net_capacitance" in table.variables:
                index = table.indexes[table.variables.index("total_output_net_capacitance")]
                values = {round(value, 4) for value in index}
                indexes = values if indexes is None else indexes & values
    if not indexes:
        return external
    candidates = [value for value in indexes if value >= pin["capacitance"] - 1e-4]
    best = min(candidates, key=lambda value: abs(value - total))
    return max(best - pin["capacitance"], 0.0)


def related_clocks(liberty):
    inputs, outputs = {}, {}
    for name, pin in liberty["pins"].items():
        related = {arc["related"] for arc in pin["arcs"]
                   if arc["related"] and arc["type"] not in CLOCK_TYPES}
        if len(related) > 1:
            raise views.ViewError(f"pin {name} is related to {' and '.join(sorted(related))}")
        if related:
            (inputs if pin["direction"] == "input" else outputs)[name] = related.pop()
    return inputs, outputs


def write_points(liberty_path, cell, out_path):
    liberty = views.read_liberty(liberty_path, cell)
    inputs, outputs = related_clocks(liberty)
    lines = ["set input_clocks {" + " ".join(f"{{{name}}} {clock}" for name, clock in sorted(inputs.items())) + "}",
             "set output_clocks {" + " ".join(f"{{{name}}} {clock}" for name, clock in sorted(outputs.items())) + "}",
             "set points {"]
    for name, data_slew, clock_slew, external in POINTS:
        loads = []
        for pin_name, pin in sorted(liberty["pins"].items()):
            if pin["direction"] == "output":
                loads.append(f"{{{pin_name}}} {output_load(pin, external):.4f}")
        lines.append(f"  {{{name} {data_slew} {clock_slew} {{{' '.join(loads)}}}}}")
    lines.append("}")
    pathlib.Path(out_path).write_text("\n".join(lines) + "\n")


def read_arcs(path):
    """{(point, port, kind, transition): (clock, value)} of a measurement."""
    text = views.read_text(path)
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != ["point", "port", "kind", "transition", "clock", "value_ps"]:
        raise views.ViewError(f"{path}: no header line")
    arcs = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("setup", "hold", "late", "early", "none", "constant", "bounded"):
            raise views.ViewError(f"{path}:{number}: unreadable line")
        point, port, kind, transition, clock, value = fields
        arcs[(point, port, kind, transition)] = (clock, None if value == "-" else float(value))
    points = {key[0] for key in arcs}
    for name, *_ in POINTS:
        if name not in points or name + "_underated" not in points:
            raise views.ViewError(f"{path}: no arcs at point {name}")
    return arcs


def liberty_value(pin, arc, kind, transition, point):
    _, data_slew, clock_slew, external = point
    group = ("rise_constraint" if transition == "rise" else "fall_constraint") if kind in ("setup", "hold") \
        else ("cell_rise" if transition == "rise" else "cell_fall")
    table = arc["tables"].get(group)
    if table is None:
        return None, False
    coordinates = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                   "input_net_transition": clock_slew,
                   "total_output_net_capacitance": pin["capacitance"] + output_load(pin, external)}
    return table.at(**coordinates), table.on_breakpoints(**coordinates)


def compare_corner(liberty, arcs, corner, tolerance, relative, report):
    """Failures of one corner; prints one line for each arc kind."""
    failures = []
    worst = collections.defaultdict(lambda: (0.0, ""))
    counts = collections.Counter()
    off_grid = 0
    beyond = {}
    measured_ports = {key[1] for key in arcs}
    bounded = {key[1] for key in arcs if key[2] == "bounded"}
    for port in sorted(measured_ports - set(liberty["pins"])):
        failures.append(f"{corner}: port {port} is timed in the layout but missing from the view")
    for name, pin in sorted(liberty["pins"].items()):
        if pin["clock"]:
            continue
        if name not in measured_ports:
            failures.append(f"{corner}: pin {name} of the view is not a port of the netlist")
            continue
        if name in bounded:
            report.append(f"{corner:8} {name}: not compared, its paths end on a set_max_delay bound "
                          f"({len(pin['arcs'])} arcs in the view)")
            continue
        expected_kinds = ("setup", "hold") if pin["direction"] == "input" else ("late", "early")
        view_arcs = {}
        for arc in pin["arcs"]:
            if arc["type"] in CHECK_TYPES and pin["direction"] == "input":
                view_arcs.setdefault(CHECK_TYPES[arc["type"]], []).append(arc)
            elif arc["type"] == "rising_edge" and pin["direction"] == "output":
                view_arcs.setdefault("early" if arc["early"] else "late", []).append(arc)
            else:
                failures.append(f"{corner}: pin {name} has an arc of type {arc['type']} that is not checked")
        for point in POINTS:
            for kind in expected_kinds:
                suffix = CHECK_KINDS.get(kind, DELAY_KINDS.get(kind))
                for transition in ("rise", "fall"):
                    clock, measured = arcs.get((point[0] + suffix, name, kind, transition), (None, None))
                    listed = view_arcs.get(kind, [])
                    if measured is None and not listed:
                        continue
                    if measured is None:
                        failures.append(f"{corner}: {name} has a {kind} arc that the layout does not time")
                        continue
                    if not listed:
                        failures.append(f"{corner}: {name} {transition} {kind} of {measured:.1f} ps "
                                        f"is missing from the view")
                        continue
                    if len(listed) > 1:
                        failures.append(f"{corner}: {name} has {len(listed)} {kind} arcs")
                        continue
                    arc = listed[0]
                    if arc["related"] != clock:
                        failures.append(f"{corner}: {name} {kind} is related to {arc['related']}, "
                                        f"the layout's to {clock}")
                        continue
                    value, on_grid = liberty_value(pin, arc, kind, transition, point)
                    if value is None:
                        failures.append(f"{corner}: {name} {kind} has no {transition} table")
                        continue
                    off_grid += not on_grid
                    difference = value - measured
                    limit = tolerance + relative * abs(measured)
                    counts[kind] += 1
                    if abs(difference) > abs(worst[kind][0]):
                        worst[kind] = (difference, f"{name} {transition} at {point[0]}")
                    if abs(difference) > limit:
                        side = "pessimistic" if (difference > 0) != (kind == "early") else "optimistic"
                        key = (name, kind, side)
                        count, largest, _ = beyond.get(key, (0, 0.0, ""))
                        if abs(difference) > abs(largest):
                            largest = difference
                            where = f"{transition} at {point[0]}: view {value:.2f} ps, layout {measured:.2f} ps"
                        else:
                            where = beyond[key][2]
                        beyond[key] = (count + 1, largest, where)
    # One failure for each port and arc kind beyond the tolerance, with its
    # largest difference and whether the view errs on the safe side.
    for (name, kind, side), (count, largest, where) in sorted(beyond.items(), key=lambda item: (item[0][2] != "optimistic", -abs(item[1][1]))):
        failures.append(f"{corner}: {name} {kind} {largest:+.2f} ps ({side}), {count} of its points beyond "
                        f"the tolerance, largest {where}")
    sides = collections.Counter(side for (_, _, side) in beyond)
    report.append(f"{corner:8} {len(beyond)} port arcs beyond the tolerance: {sides['optimistic']} optimistic, "
                  f"{sides['pessimistic']} pessimistic")
    for kind in ("setup", "hold", "late", "early"):
        difference, where = worst[kind]
        report.append(f"{corner:8} {kind:6} arcs {counts[kind]:5}  largest difference {difference:+8.3f} ps  {where}")
    if off_grid:
        report.append(f"{corner:8} {off_grid} arcs read between breakpoints")
    return failures


def compare_ports(liberty, lef, netlist):
    """Failures where the Liberty, LEF and netlist differ in a port, its direction or width."""
    failures = []
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    lef_pins = {name: pin["direction"] for name, pin in lef["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}
    lib_pins = {name: directions[pin["direction"]] for name, pin in liberty["pins"].items()}
    net_pins = {}
    for name, (direction, width, bounds) in netlist.items():
        if bounds is None:
            net_pins[name] = directions[direction]
        else:
            for bit in range(min(bounds), max(bounds) + 1):
                net_pins[f"{name}[{bit}]"] = directions[direction]
    for label, pins in (("LEF", lef_pins), ("Liberty", lib_pins), ("netlist", net_pins)):
        for other_label, other in (("LEF", lef_pins), ("Liberty", lib_pins), ("netlist", net_pins)):
            if label >= other_label:
                continue
            for name in sorted(set(pins) - set(other))[:20]:
                failures.append(f"port {name} is in the {label} but not in the {other_label}")
            for name in sorted(set(other) - set(pins))[:20]:
                failures.append(f"port {name} is in the {other_label} but not in the {label}")
            for name in sorted(set(pins) & set(other)):
                if pins[name] != other[name]:
                    failures.append(f"port {name} is {pins[name]} in the {label}, {other[name]} in the {other_label}")
    widths = {}
    for name in lib_pins:
        bus, bit = views.bits(name)
        widths.setdefault(bus, set()).add(bit)
    for bus, (direction, (bit_from, bit_to)) in liberty["buses"].items():
        span = set(range(min(bit_from, bit_to), max(bit_from, bit_to) + 1))
        if widths.get(bus) != span:
            failures.append(f"bus {bus} of the Liberty declares bits {bit_from} to {bit_to}, "
                            f"its pins are {len(widths.get(bus, ()))}")
        net = netlist.get(bus)
        if net is None or net[1] != len(span):
            failures.append(f"bus {bus} is {len(span)} bits in the Liberty, "
                            f"{net[1] if net else 'absent'} in the netlist")
    for name, (direction, width, bounds) in netlist.items():
        if bounds is not None and name not in liberty["buses"]:
            failures.append(f"bus {name} of the netlist is no bus in the Liberty")
    return failures, len(net_pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("points", help="write the measurement points for one corner's view")
    points.add_argument("liberty")
    points.add_argument("cell")
    points.add_argument("out")
    compare = commands.add_parser("compare", help="compare the views with the measured arcs")
    compare.add_argument("--cell", required=True)
    compare.add_argument("--corner", nargs=3, action="append", required=True,
                         metavar=("NAME", "LIBERTY", "ARCS"))
    compare.add_argument("--lef", required=True)
    compare.add_argument("--netlist", required=True)
    compare.add_argument("--tolerance-ps", type=float, required=True)
    compare.add_argument("--tolerance-relative", type=float, required=True)
    args = parser.parse_args()

    if args.command == "points":
        try:
            write_points(args.liberty, args.cell, args.out)
        except views.ViewError as error:
            print(f"FAIL {error}")
            return 1
        return 0

    failures, report = [], []
    liberties = {}
    for name, liberty_path, arcs_path in args.corner:
        try:
            liberty = views.read_liberty(liberty_path, args.cell)
            if liberty["time_unit"] != "1ps" or liberty["capacitive_load_unit"] != [["1", "fF"]]:
                raise views.ViewError(f"{liberty_path}: units are not ps and fF")
            liberties[name] = liberty
            arcs = read_arcs(arcs_path)
            failures += compare_corner(liberty, arcs, name, args.tolerance_ps, args.tolerance_relative, report)
        except views.ViewError as error:
            failures.append(str(error))
    try:
        lef = views.read_lef(args.lef, args.cell)
        netlist = views.read_verilog_ports(args.netlist, args.cell)
        for name, liberty in liberties.items():
            port_failures, count = compare_ports(liberty, lef, netlist)
            failures += [f"{name}: {failure}" for failure in port_failures]
            report.append(f"{name:8} ports {count} bits in the netlist, {len(liberty['pins'])} in the Liberty, "
                          f"{sum(1 for pin in lef['pins'].values() if pin['use'] not in ('POWER', 'GROUND'))} "
                          f"signal pins in the LEF")
    except views.ViewError as error:
        failures.append(str(error))

    for line in report:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{args.cell}: Liberty {'FAIL' if failures else 'PASS'} "
          f"(tolerance {args.tolerance_ps} ps + {args.tolerance_relative * 100:g}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
