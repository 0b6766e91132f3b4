#!/usr/bin/env python3
"""Write a parent netlist and its constraints for a trial integration of one block's abstract."""

import argparse
import fnmatch
import json
import pathlib
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import abstract_views as views  # noqa: E402

MODE = "func"
# The specification's functional mode ties these low.
TIED_LOW = ("scan_en", "test_mode")


def read_specification(root, level):
    """Clock and port entries of a level's configuration and its included limits, in that order."""
    path = root / "signoff" / f"{level}.toml"
    try:
        configuration = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise views.ViewError(f"{path}: {error}") from error
    documents = []
    includes = configuration.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if "limits" not in include:
            continue
        try:
            documents.append(tomllib.loads((root / include).read_text()))
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise views.ViewError(f"{include}: {error}") from error
    documents.append(configuration)
    asynchronous = set()
    if "design" in configuration:
        try:
            reset = json.loads((root / configuration["design"]).read_text()).get("reset", {})
        except (OSError, json.JSONDecodeError) as error:
            raise views.ViewError(f"{configuration['design']}: {error}") from error
        if reset.get("port") and reset.get("sync") is False:
            asynchronous.add(reset["port"])
    clocks, ports, allowed = [], [], set()
    for document in documents:
        clocks += document.get("timing", {}).get("clock", [])
        ports += document.get("timing", {}).get("port", [])
        for entry in document.get("allow", []):
            if entry.get("what") in ("unread_input", "constant_output"):
                allowed.update(entry.get("names", []))
    return clocks, ports, allowed, asynchronous


def binding(entries, name, key):
    """The value of the first entry that matches the name in this mode and gives the key."""
    for entry in entries:
        if MODE not in entry.get("modes", [MODE]):
            continue
        if fnmatch.fnmatchcase(name, entry["name"]) and key in entry:
            return entry[key]
    return None


def allowed_pin(name, allowed):
    bus, _ = views.bits(name)
    return name in allowed or bus in allowed


def write_parent(root, level, lef_path, liberty_path, out_folder):
    macro = views.read_lef(lef_path, level)
    liberty = views.read_liberty(liberty_path, level)
    clocks, ports, allowed, asynchronous = read_specification(root, level)
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    # CLOCKS
    # The block's clock pins are the Liberty's; each needs the specification's
    # period and uncertainty.
    clock_pins = sorted(name for name, pin in liberty["pins"].items() if pin["clock"])
    sdc = ["# CLOCKS"]
    insertion = {}
    for name in clock_pins:
        period = binding(clocks, name, "period_ns")
        uncertainty = binding(clocks, name, "uncertainty_ns")
        if period is None or uncertainty is None:
            raise views.ViewError(f"no period or uncertainty for clock {name} in the specification")
        sdc.append(f"create_clock -name {name} -period {period * 1000:g} [get_ports {{{name}}}]")
        sdc.append(f"set_clock_uncertainty -hold {uncertainty[0] * 1000:g} [get_clocks {name}]")
        sdc.append(f"set_clock_uncertainty -setup {uncertainty[1] * 1000:g} [get_clocks {name}]")
        # An ideal clock would take the view's clock tree path off every arc.
        sdc.append(f"set_propagated_clock [get_clocks {name}]")
        paths = {arc["type"]: arc["tables"]["cell_rise"].at(input_net_transition=0.0)
                 for arc in liberty["pins"][name]["arcs"] if arc["type"].endswith("clock_tree_path")}
        if set(paths) != {"min_clock_tree_path", "max_clock_tree_path"}:
            raise views.ViewError(f"clock {name} has no clock tree path arcs in the Liberty")
        insertion[name] = (paths["min_clock_tree_path"] + paths["max_clock_tree_path"]) / 2

    sdc += ["", "# MODE", "# Scan shift off and the test bypasses closed."]
    for name in TIED_LOW:
        if name in signals:
            sdc.append(f"set_case_analysis 0 [get_ports {name}]")

    sdc += ["", "# DERATES", "set_timing_derate -early 0.95", "set_timing_derate -late 1.05"]

    # PORT BUDGETS
    # The budgets count from the mean clock arrival at the block's registers,
    # which the parent takes as the middle of the view's clock tree paths.
    sdc += ["", "# PORT BUDGETS"]
    unbudgeted, expected, tied = [], [], []
    for name, pin in sorted(signals.items()):
        if name in clock_pins:
            continue
        lib_pin = liberty["pins"].get(name)
        related = sorted({arc["related"] for arc in lib_pin["arcs"]} - {None}) if lib_pin else []
        driver = binding(ports, name, "driver")
        load = binding(ports, name, "load_ff")
        if pin["direction"] == "INPUT" and driver:
            sdc.append(f"set_driving_cell -lib_cell {driver} [get_ports {{{name}}}]")
        if pin["direction"] == "OUTPUT" and load is not None:
            sdc.append(f"set_load {load:g} [get_ports {{{name}}}]")
        if name in TIED_LOW:
            continue
        if len(related) > 1:
            raise views.ViewError(f"pin {name} is related to several clocks")
        # A pin without arcs keeps its budget on the first clock, so that
        # no port is left without a delay. Only the specification's unread
        # inputs and tied outputs may have no arc.
        if related or not allowed_pin(name, allowed):
            expected.append(name)
        elif pin["direction"] == "OUTPUT":
            tied.append(name)
            continue
        clock = related[0] if related else clock_pins[0]
        key = "input_ns" if pin["direction"] == "INPUT" else "output_ns"
        budget = binding(ports, name, key)
        if budget is None and name in asynchronous:
            # An asynchronous reset has no budget, and keeps a bound of one
            # period from the parent's port with its hold check cut, as inside.
            period = binding(clocks, clock, "period_ns")
            sdc.append(f"set_input_delay -clock {clock} 0 [get_ports {{{name}}}]")
            sdc.append(f"set_max_delay {period * 1000:g} -ignore_clock_latency -from [get_ports {{{name}}}]")
            sdc.append(f"set_false_path -hold -from [get_ports {{{name}}}]")
            continue
        if budget is None:
            unbudgeted.append(name)
            continue
        shift = insertion[clock]
        if pin["direction"] == "INPUT":
            sdc.append(f"set_input_delay -clock {clock} -max {budget[1] * 1000 + shift:.3f} [get_ports {{{name}}}]")
            sdc.append(f"set_input_delay -clock {clock} -min {budget[0] * 1000 + shift:.3f} [get_ports {{{name}}}]")
        else:
            sdc.append(f"set_output_delay -clock {clock} -max {budget[1] * 1000 - shift:.3f} [get_ports {{{name}}}]")
            sdc.append(f"set_output_delay -clock {clock} -min {budget[0] * 1000 - shift:.3f} [get_ports {{{name}}}]")

    # TIED OUTPUTS
    # The specification ties these inside, so no path reaches them. They are
    # held at the block's pin, where the value does not matter for timing,
    # rather than left as endpoints without a path.
    if tied:
        sdc += ["", "# TIED OUTPUTS"]
        sdc += [f"set_case_analysis 0 [get_pins {{u_block/{name}}}]" for name in tied]

    # PARENT NETLIST
    # One parent port for every pin of the abstract, by the same name, with
    # buses kept whole.
    groups = {}
    for name, pin in signals.items():
        bus, bit = views.bits(name)
        groups.setdefault(bus, []).append((bit, pin["direction"]))
    verilog = [f"module {level}_parent ({', '.join(sorted(groups))});"]
    for bus, members in sorted(groups.items()):
        directions = {direction for _, direction in members}
        if len(directions) != 1:
            raise views.ViewError(f"bus {bus} mixes directions {' '.join(sorted(directions))}")
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[directions.pop()]
        indexes = sorted(bit for bit, _ in members)
        if indexes == [None]:
            verilog.append(f"  {direction} {bus};")
        elif None in indexes or indexes != list(range(indexes[0], indexes[-1] + 1)):
            raise views.ViewError(f"bus {bus} has gaps or a bit without an index")
        else:
            verilog.append(f"  {direction} [{indexes[-1]}:{indexes[0]}] {bus};")
    verilog.append(f"  {level} u_block (")
    verilog.append(",\n".join(f"    .{bus}({bus})" for bus in sorted(groups)))
    verilog.append("  );")
    verilog.append("endmodule")

    out_folder = pathlib.Path(out_folder)
    out_folder.mkdir(parents=True, exist_ok=True)
    (out_folder / "parent.v").write_text("\n".join(verilog) + "\n")
    (out_folder / "parent.sdc").write_text("\n".join(sdc) + "\n")
    (out_folder / "parent_ports.txt").write_text("\n".join(sorted(expected)) + "\n")
    for clock, value in insertion.items():
        print(f"{clock}: mean insertion taken as {value:.1f} ps")
    print(f"{len(signals)} signal pins, {len(expected)} ports to be timed, {len(unbudgeted)} without a budget")
    for name in unbudgeted[:20]:
        print(f"FAIL {name} has arcs but no budget in the specification")
    return not unbudgeted


REPORT_KEYS = ("unlinked pins", "check_setup lines", "unconstrained paths", "timed ports", "setup_wns_ps", "hold_wns_ps")


def judge(report_path, corner):
    """Failures of a trial integration's report."""
    try:
        lines = views.read_text(report_path).splitlines()
    except views.ViewError as error:
        return [str(error)], {}
    figures = {}
    for line in lines:
        for key in REPORT_KEYS:
            if line.startswith(key + " "):
                figures[key] = line[len(key) + 1:]
    failures = [f"no '{key}' line in {report_path}" for key in REPORT_KEYS if key not in figures]
    if failures:
        return failures, figures
    for key in ("unlinked pins", "check_setup lines", "unconstrained paths"):
        if figures[key] != "0":
            failures.append(f"{corner}: {key} {figures[key]}")
    timed = figures["timed ports"].split()
    if len(timed) != 3 or timed[1] != "of" or timed[0] != timed[2]:
        failures.append(f"{corner}: timed ports {figures['timed ports']}")
    for key in ("setup_wns_ps", "hold_wns_ps"):
        try:
            if float(figures[key]) < 0:
                failures.append(f"{corner}: {key} {figures[key]}, the block misses its budgets in the parent")
        except ValueError:
            failures.append(f"{corner}: {key} {figures[key]} is no number")
    failures += [f"{corner}: {line}" for line in lines if line.startswith(("unlinked pin ", "untimed port "))][:10]
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the parent netlist and constraints")
    write.add_argument("--root", type=pathlib.Path, required=True)
    write.add_argument("--level", required=True)
    write.add_argument("--lef", required=True)
    write.add_argument("--liberty", required=True)
    write.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="judge the trial's report")
    verdict.add_argument("report")
    verdict.add_argument("corner")
    args = parser.parse_args()
    if args.command == "judge":
        failures, figures = judge(args.report, args.corner)
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"trial {args.corner}: {'FAIL' if failures else 'PASS'}, "
              + ", ".join(f"{key} {figures[key]}" for key in REPORT_KEYS if key in figures))
        return 1 if failures else 0
    try:
        return 0 if write_parent(args.root, args.level, args.lef, args.liberty, args.out) else 1
    except (views.ViewError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
