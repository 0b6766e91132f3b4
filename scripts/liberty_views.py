#!/usr/bin/env python3
"""Build a level's Liberty view from OpenSTA's frame and the arcs timed on a grid.

    liberty_views.py clocks FRAME CELL OUT.tcl
        the clock that the frame relates each data port to, as Tcl dicts
    liberty_views.py merge FRAME CELL GRID.tsv OUT.lib [--tree TREE.tsv --blocks LIB ...]
        the frame with each data port's arcs replaced by the grid's tables,
        and, where a sink of TREE.tsv is a block of LIB with clock tree paths
        of its own, each clock pin's tree paths over all its sinks
    liberty_views.py frame FRAME CELL OUT.lib
        the frame alone, mended, for a stage that has no extraction

flow/efb_top/timing_views.tcl writes the frame with write_timing_model and
times the grid. Every data port of the frame must be in the grid, and every
arc of the grid must be complete; anything else fails. Ports whose paths
end on a set_max_delay bound keep the frame's arcs.
"""

import argparse
import collections
import re
import sys

CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_TEMPLATE = "efb_check_clock_data"
DELAY_TEMPLATE = "efb_delay_clock_load"


class ViewError(Exception):
    pass


class Group:
    """A Liberty group: name, arguments, and its span in the text."""

    def __init__(self, name, args, start, body, end):
        self.name, self.args, self.start, self.body, self.end = name, args, start, body, end
        self.children = []

    def arg(self):
        return self.args.strip().strip('"')


HEADER = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{')


def parse(text):
    """The library group, with its subgroups, from text without comments."""
    stack = [Group("", "", 0, 0, len(text))]
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == '"':
            close = text.find('"', position + 1)
            if close < 0:
                raise ViewError("a string is not closed")
            position = close + 1
            continue
        if char == "/" and text.startswith("/*", position):
            raise ViewError("comments are not expected in the frame")
        if char == "}":
            group = stack.pop()
            if not stack:
                raise ViewError("a group closes that never opened")
            group.end = position + 1
            stack[-1].children.append(group)
            position += 1
            continue
        match = HEADER.match(text, position)
        if match and (position == 0 or not (text[position - 1].isalnum() or text[position - 1] == "_")):
            stack.append(Group(match.group(1), match.group(2), position, match.end(), None))
            position = match.end()
            continue
        position += 1
    if len(stack) != 1:
        raise ViewError("the text ends inside a group")
    roots = stack[0].children
    if len(roots) != 1 or roots[0].name != "library":
        raise ViewError("no single library group")
    return roots[0]


def attribute(text, group, name):
    """A simple attribute of a group's own body, not of its subgroups."""
    inner = text[group.body:group.end - 1]
    for child in reversed(group.children):
        inner = inner[:child.start - group.body] + inner[child.end - group.body:]
    found = re.search(rf"(?m)^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", inner)
    return found.group(1).strip() if found else None


def cell_pins(text, library, cell):
    """[(pin name, pin group)] of the cell, bus bits included."""
    cells = [group for group in library.children if group.name == "cell" and group.arg() == cell]
    if len(cells) != 1:
        raise ViewError(f"no single cell {cell} in the frame")
    pins = []
    for group in cells[0].children:
        if group.name == "pin":
            pins.append((group.arg(), group))
        elif group.name == "bus":
            for child in group.children:
                if child.name == "pin":
                    pins.append((child.arg(), child))
    return cells[0], pins


def related_clocks(text, pins):
    inputs, outputs = {}, {}
    for name, pin in pins:
        direction = attribute(text, pin, "direction")
        related = set()
        for arc in pin.children:
            if arc.name != "timing":
                continue
            clock = attribute(text, arc, "related_pin")
            if clock and attribute(text, arc, "timing_type") not in CLOCK_TYPES:
                related.add(clock)
        if len(related) > 1:
            raise ViewError(f"pin {name} is related to {' and '.join(sorted(related))}")
        if related:
            (inputs if direction == "input" else outputs)[name] = related.pop()
    return inputs, outputs


def write_clocks(frame, cell, out):
    text = open(frame).read()
    _, pins = cell_pins(text, parse(text), cell)
    inputs, outputs = related_clocks(text, pins)
    with open(out, "w") as handle:
        for variable, clocks in (("input_clocks", inputs), ("output_clocks", outputs)):
            handle.write(f"set {variable} [dict create " +
                         " ".join(f"{{{name}}} {clock}" for name, clock in sorted(clocks.items())) + "]\n")
    print(f"{len(inputs)} inputs and {len(outputs)} outputs related to a clock in {frame}")


def read_grid(path):
    """Arcs {(port, kind, transition): (clock, {(clock slew, second): value})} and plain port kinds."""
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["port", "kind", "transition", "clock", "clock_slew", "second", "value_ps"]:
        raise ViewError(f"{path}: no header line")
    arcs = {}
    plain = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ViewError(f"{path}:{number}: unreadable line")
        port, kind, transition, clock, clock_slew, second, value = fields
        if kind in ("none", "constant", "bounded"):
            plain[port] = kind
            continue
        if kind not in ("setup", "hold", "late", "early") or transition not in ("rise", "fall"):
            raise ViewError(f"{path}:{number}: unreadable line")
        key = (port, kind, transition)
        known_clock, points = arcs.setdefault(key, (clock, {}))
        if known_clock != clock:
            raise ViewError(f"{path}:{number}: {port} {kind} related to {clock} and {known_clock}")
        points[(float(clock_slew), float(second))] = float(value)
    return arcs, plain


def axes(points, path, key):
    firsts = sorted({first for first, _ in points})
    seconds = sorted({second for _, second in points})
    if len(points) != len(firsts) * len(seconds):
        raise ViewError(f"{path}: the grid of {' '.join(key)} is incomplete")
    return firsts, seconds


def numbers(values):
    return ", ".join(f"{value:.4f}" for value in values)


def table(name, template, firsts, seconds, points, indent, second_index=None):
    rows = [numbers([points[(first, second)] for second in seconds]) for first in firsts]
    lines = [f"{indent}{name}({template}) {{",
             f'{indent}  index_1("{numbers(firsts)}");',
             f'{indent}  index_2("{numbers(second_index if second_index is not None else seconds)}");',
             f"{indent}  values(" + (", \\\n" + indent + "         ").join(f'"{row}"' for row in rows) + ");",
             f"{indent}}}"]
    return "\n".join(lines)


def library_text(path):
    """A library's text without its comments."""
    return re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)


def block_tree_paths(paths):
    """{(cell, pin): {(kind, transition): ps}} of the blocks' clock tree path arcs."""
    found = {}
    for path in paths:
        text = library_text(path)
        library = parse(text)
        for group in library.children:
            if group.name != "cell":
                continue
            _, pins = cell_pins(text, library, group.arg())
            for name, pin in pins:
                for arc in pin.children:
                    kind = attribute(text, arc, "timing_type") if arc.name == "timing" else None
                    if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                        continue
                    for child in arc.children:
                        if child.name not in ("cell_rise", "cell_fall"):
                            continue
                        values = re.search(r'values\(\s*"([^"]+)"\s*\)', text[child.body:child.end])
                        if not values or "," in values.group(1):
                            raise ViewError(f"{path}: {group.arg()}/{name} {kind} is not one value")
                        transition = "rise" if child.name == "cell_rise" else "fall"
                        found.setdefault((group.arg(), name), {})[(kind, transition)] = float(values.group(1))
    for key, values in found.items():
        if len(values) != 4:
            raise ViewError(f"block pin {'/'.join(key)} has {len(values)} of the 4 clock tree path values")
    return found


def sink_tree_paths(tree_path, blocks):
    """{clock: {(kind, transition): ps}} over every sink, or {} where no sink is a block with tree paths."""
    lines = open(tree_path).read().splitlines()
    header = ["clock", "pin", "cell", "lib_pin", "early_rise", "late_rise", "early_fall", "late_fall"]
    if not lines or lines[0].split("\t") != header:
        raise ViewError(f"{tree_path}: no header line")
    extremes = {}
    block_sinks = collections.Counter()
    sinks = collections.Counter()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ViewError(f"{tree_path}:{number}: unreadable line")
        clock, pin, cell, lib_pin = fields[:4]
        try:
            early_rise, late_rise, early_fall, late_fall = (float(value) for value in fields[4:])
        except ValueError:
            raise ViewError(f"{tree_path}:{number}: unreadable line") from None
        own = blocks.get((cell, lib_pin))
        if own:
            early_rise += own[("min_clock_tree_path", "rise")]
            late_rise += own[("max_clock_tree_path", "rise")]
            early_fall += own[("min_clock_tree_path", "fall")]
            late_fall += own[("max_clock_tree_path", "fall")]
            block_sinks[clock] += 1
        sinks[clock] += 1
        values = extremes.setdefault(clock, {})
        for key, value, pick in ((("min_clock_tree_path", "rise"), early_rise, min),
                                 (("max_clock_tree_path", "rise"), late_rise, max),
                                 (("min_clock_tree_path", "fall"), early_fall, min),
                                 (("max_clock_tree_path", "fall"), late_fall, max)):
            values[key] = pick(values.get(key, value), value)
    if not block_sinks:
        return {}
    for clock in sorted(extremes):
        print(f"clock {clock}: {sinks[clock]} sinks, {block_sinks[clock]} of them blocks; tree paths "
              + ", ".join(f"{kind.split('_')[0]} {transition} {value:.1f}"
                          for (kind, transition), value in sorted(extremes[clock].items())))
    return extremes


def tree_edits(text, pins, extremes):
    """Edits that put the sinks' tree paths into each clock pin's arcs."""
    edits = []
    for name, pin in pins:
        if attribute(text, pin, "clock") != "true":
            continue
        if name not in extremes:
            raise ViewError(f"clock pin {name} has no sink in the tree paths")
        written = set()
        for arc in pin.children:
            kind = attribute(text, arc, "timing_type") if arc.name == "timing" else None
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for child in arc.children:
                if child.name not in ("cell_rise", "cell_fall"):
                    continue
                transition = "rise" if child.name == "cell_rise" else "fall"
                body = text[child.body:child.end]
                values = re.search(r'values\(\s*"([^"]+)"\s*\)', body)
                if not values or "," in values.group(1):
                    raise ViewError(f"clock pin {name} {kind} is not one value")
                start = child.body + values.start(1)
                edits.append((start, start + len(values.group(1)), f"{extremes[name][(kind, transition)]:.5f}"))
                written.add((kind, transition))
        if len(written) != 4:
            raise ViewError(f"clock pin {name} has {len(written)} of the 4 clock tree path values in the frame")
    return edits


def merge(frame, cell, grid_path, out, tree_path=None, block_libs=()):
    text = open(frame).read()
    library = parse(text)
    cell_group, pins = cell_pins(text, library, cell)
    arcs, plain = read_grid(grid_path)
    extremes = sink_tree_paths(tree_path, block_tree_paths(block_libs)) if tree_path else {}
    by_port = collections.defaultdict(dict)
    for (port, kind, transition), entry in arcs.items():
        by_port[port][(kind, transition)] = entry
    frame_names = {name for name, _ in pins}
    for port in sorted(set(by_port) | set(plain)):
        if port not in frame_names:
            raise ViewError(f"{grid_path}: port {port} is not a pin of the frame")

    check_axes = None
    delay_axes = None
    edits = []
    counts = collections.Counter()
    for name, pin in pins:
        if attribute(text, pin, "clock") == "true":
            continue
        direction = attribute(text, pin, "direction")
        if name in plain and name in by_port:
            raise ViewError(f"{grid_path}: {name} is both {plain[name]} and timed")
        if plain.get(name) == "bounded":
            counts["bounded, frame's arcs kept"] += 1
            continue
        if name not in plain and name not in by_port:
            raise ViewError(f"{grid_path}: pin {name} of the frame is not in the grid")
        line_start = text.rfind("\n", 0, pin.start) + 1
        indent = text[line_start:pin.start] + "  "
        arcs_text = []
        timed = by_port.get(name, {})
        transitions = {}
        for arc in pin.children:
            if arc.name == "timing":
                for child in arc.children:
                    if child.name in ("rise_transition", "fall_transition") and child.name not in transitions:
                        transitions[child.name] = text[text.rfind("\n", 0, child.start) + 1:child.end]
        if direction == "input":
            kinds = (("setup", "setup_rising"), ("hold", "hold_rising"))
        else:
            kinds = (("late", "rising_edge"), ("early", "rising_edge"))
        for kind, timing_type in kinds:
            present = [transition for transition in ("rise", "fall") if (kind, transition) in timed]
            if not present:
                continue
            clocks = {timed[(kind, transition)][0] for transition in present}
            if len(clocks) != 1:
                raise ViewError(f"{grid_path}: {name} {kind} is related to {' and '.join(sorted(clocks))}")
            lines = [f"{indent}timing() {{", f'{indent}  related_pin : "{clocks.pop()}";',
                     f"{indent}  timing_type : {timing_type};"]
            if kind == "early":
                # The mark by which the views' early arcs are told from the late.
                lines.append(f"{indent}  sdf_cond : \"1'b1\";")
            for transition in present:
                points = timed[(kind, transition)][1]
                firsts, seconds = axes(points, grid_path, (name, kind, transition))
                if kind in ("setup", "hold"):
                    check_axes = check_axes or (firsts, seconds)
                    if (firsts, seconds) != check_axes:
                        raise ViewError(f"{grid_path}: {name} {kind} is timed on another grid")
                    group = "rise_constraint" if transition == "rise" else "fall_constraint"
                    lines.append(table(group, CHECK_TEMPLATE, firsts, seconds, points, indent + "  "))
                else:
                    delay_axes = delay_axes or (firsts, seconds)
                    if (firsts, seconds) != delay_axes:
                        raise ViewError(f"{grid_path}: {name} {kind} is timed on another grid")
                    if kind == "early":
                        late = timed.get(("late", transition), (None, {}))[1]
                        for point, value in points.items():
                            if point in late and value > late[point] + 1e-3:
                                raise ViewError(f"{grid_path}: {name} early {transition} {value} ps after "
                                                f"the late {late[point]} ps")
                    capacitance = float(attribute(text, pin, "capacitance") or 0.0)
                    group = "cell_rise" if transition == "rise" else "cell_fall"
                    lines.append(table(group, DELAY_TEMPLATE, firsts, seconds, points, indent + "  ",
                                       [capacitance + load for load in seconds]))
                    slew = f"{transition}_transition"
                    if slew in transitions:
                        lines.append(transitions[slew])
            lines.append(f"{indent}}}")
            arcs_text.append("\n".join(lines))
            counts[f"{direction} {kind} arcs"] += 1
        if not arcs_text:
            counts[f"{direction}s without arcs ({plain.get(name, 'none')})"] += 1
        # The pin's own text without the frame's arcs, then the new arcs.
        pieces = []
        position = pin.body
        for child in pin.children:
            if child.name == "timing":
                pieces.append(text[position:child.start])
                position = child.end
        pieces.append(text[position:pin.end - 1])
        body = re.sub(r"\n\s*\n", "\n", "".join(pieces)).rstrip()
        new_pin = text[pin.start:pin.body] + body + ("\n" + "\n".join(arcs_text) if arcs_text else "") + \
            "\n" + indent[:-2] + "}"
        edits.append((pin.start, pin.end, new_pin))

    if check_axes is None or delay_axes is None:
        raise ViewError(f"{grid_path}: no checks or no delays were timed")
    templates = "\n".join([
        f"  lu_table_template({CHECK_TEMPLATE}) {{",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1("{numbers(check_axes[0])}");',
        f'    index_2("{numbers(check_axes[1])}");',
        "  }",
        f"  lu_table_template({DELAY_TEMPLATE}) {{",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{numbers(delay_axes[0])}");',
        f'    index_2("{numbers(delay_axes[1])}");',
        "  }", ""])
    first_template = next((group for group in library.children if group.name == "lu_table_template"), None)
    anchor = first_template.start if first_template else cell_group.start
    anchor = text.rfind("\n", 0, anchor) + 1
    edits.append((anchor, anchor, templates))

    if extremes:
        edits += tree_edits(text, pins, extremes)
        counts["clock pins with the sinks' tree paths"] = len(extremes)
    result = apply_edits(text, edits, frame)
    parse(result)
    with open(out, "w") as handle:
        handle.write(result)
    for key, count in sorted(counts.items()):
        print(f"{count:6} {key}")
    print(f"view written to {out}")


def apply_edits(text, edits, frame):
    result = text
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        result = result[:start] + replacement + result[end:]
    # The frame's writer leaves the cell's area without the semicolon that
    # Liberty requires: that line is mended, and must be found once.
    result, mended = re.subn(r"(?m)^(\s*area : [0-9.]+)[ \t]*$", r"\1;", result)
    if mended != 1:
        raise ViewError(f"{frame}: {mended} area attributes without a semicolon, not one")
    return result


def frame_only(frame, cell, out):
    text = open(frame).read()
    cell_pins(text, parse(text), cell)
    result = apply_edits(text, [], frame)
    parse(result)
    with open(out, "w") as handle:
        handle.write(result)
    print(f"frame written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    clocks = sub.add_parser("clocks")
    clocks.add_argument("frame")
    clocks.add_argument("cell")
    clocks.add_argument("out")
    merged = sub.add_parser("merge")
    merged.add_argument("frame")
    merged.add_argument("cell")
    merged.add_argument("grid")
    merged.add_argument("out")
    merged.add_argument("--tree")
    merged.add_argument("--blocks", nargs="*", default=[])
    framed = sub.add_parser("frame")
    framed.add_argument("frame")
    framed.add_argument("cell")
    framed.add_argument("out")
    args = parser.parse_args()
    try:
        if args.command == "clocks":
            write_clocks(args.frame, args.cell, args.out)
        elif args.command == "frame":
            frame_only(args.frame, args.cell, args.out)
        else:
            merge(args.frame, args.cell, args.grid, args.out, args.tree, args.blocks)
    except (OSError, ViewError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
