"""Readers for a hardened block's views: LEF, DEF pins, Liberty, Verilog ports and GDS."""

import bisect
import gzip
import re


class ViewError(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror or error}") from error


def bits(name):
    """Bus name and bit index of a pin name, or the name and None."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# LEF
# Only the statements that an abstract holds are accepted, so that a view
# with anything else in it fails to read rather than being half read.
LEF_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_IGNORED = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "ORIGIN", "EEQ", "SOURCE", "PROPERTY"}
PIN_IGNORED = {"SHAPE", "MUSTJOIN", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
               "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL",
               "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "TAPERRULE"}


def lef_statements(text, path):
    """Statements of a LEF as (tokens, line), one a line, comments removed.

    A line must end with a semicolon unless it opens or closes a block.
    """
    statements = []
    for line_number, line in enumerate(text.split("\n"), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line.endswith(";"):
            tokens = line[:-1].split()
            if not tokens or ";" in line[:-1]:
                raise ViewError(f"{path}:{line_number}: more than one statement")
        else:
            tokens = line.split()
            block = (tokens[0] in ("MACRO", "PIN") and len(tokens) == 2) \
                or (tokens[0] == "END" and len(tokens) <= 2) \
                or (tokens[0] in ("PORT", "OBS", "UNITS") and len(tokens) == 1)
            if not block:
                raise ViewError(f"{path}:{line_number}: statement not ended: {line}")
        statements.append((tokens, line_number))
    return statements


def rect_of(tokens, path, line):
    try:
        values = [float(token) for token in tokens]
    except ValueError as error:
        raise ViewError(f"{path}:{line}: RECT with {' '.join(tokens)}") from error
    if len(values) != 4:
        raise ViewError(f"{path}:{line}: RECT with {len(values)} numbers")
    x0, y0, x1, y1 = values
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(path, macro_name=None):
    """The one macro of an abstract LEF: size, pins and obstructions, in microns.

    Pins are {name: {"direction", "use", "shapes": [(layer, rect)]}}, and the
    obstructions {layer: [rect]}.
    """
    statements = lef_statements(read_text(path), path)
    macros = {}
    state, macro, pin, layer = "top", None, None, None
    for tokens, line in statements:
        keyword = tokens[0]
        if state == "top":
            if keyword in LEF_IGNORED:
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO":
                macro = {"name": tokens[1], "size": None, "pins": {}, "obstructions": {}}
                macros[tokens[1]] = macro
                state = "macro"
            elif keyword == "END" and tokens[1:] == ["LIBRARY"]:
                state = "done"
            else:
                raise ViewError(f"{path}:{line}: unexpected {' '.join(tokens)}")
        elif state == "units":
            if keyword == "END" and tokens[1:] == ["UNITS"]:
                state = "top"
            elif keyword != "DATABASE":
                raise ViewError(f"{path}:{line}: unexpected {' '.join(tokens)} in UNITS")
        elif state == "macro":
            if keyword in MACRO_IGNORED:
                if keyword == "ORIGIN" and [float(value) for value in tokens[1:3]] != [0.0, 0.0]:
                    raise ViewError(f"{path}:{line}: ORIGIN other than 0 0")
                continue
            if keyword == "SIZE":
                if len(tokens) != 4 or tokens[2] != "BY":
                    raise ViewError(f"{path}:{line}: SIZE with {' '.join(tokens[1:])}")
                macro["size"] = (float(tokens[1]), float(tokens[3]))
            elif keyword == "PIN":
                pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if tokens[1] in macro["pins"]:
                    raise ViewError(f"{path}:{line}: pin {tokens[1]} given twice")
                macro["pins"][tokens[1]] = pin
                state = "pin"
            elif keyword == "OBS":
                state, layer = "obs", None
            elif keyword == "END" and tokens[1:] == [macro["name"]]:
                state = "top"
            else:
                raise ViewError(f"{path}:{line}: unexpected {' '.join(tokens)} in MACRO {macro['name']}")
        elif state == "pin":
            if keyword in PIN_IGNORED:
                continue
            if keyword == "DIRECTION":
                pin["direction"] = " ".join(tokens[1:])
            elif keyword == "USE":
                pin["use"] = tokens[1]
            elif keyword == "PORT":
                state, layer = "port", None
            elif keyword == "END" and tokens[1:] == [pin["name"]]:
                state = "macro"
            else:
                raise ViewError(f"{path}:{line}: unexpected {' '.join(tokens)} in PIN {pin['name']}")
        elif state in ("port", "obs"):
            if keyword == "LAYER":
                layer = tokens[1]
            elif keyword == "RECT":
                if layer is None:
                    raise ViewError(f"{path}:{line}: RECT before LAYER")
                rect = rect_of(tokens[1:], path, line)
                if state == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect)
            elif keyword == "CLASS" and state == "port":
                continue
            elif keyword == "END" and len(tokens) == 1:
                state = "pin" if state == "port" else "macro"
            else:
                raise ViewError(f"{path}:{line}: unexpected {' '.join(tokens)} in {state.upper()}")
        else:
            raise ViewError(f"{path}:{line}: {' '.join(tokens)} after END LIBRARY")
    if state != "done":
        raise ViewError(f"{path}: no END LIBRARY")
    if macro_name is None:
        if len(macros) != 1:
            raise ViewError(f"{path}: {len(macros)} macros, expected one")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise ViewError(f"{path}: no macro {macro_name}")
    macro = macros[macro_name]
    if macro["size"] is None:
        raise ViewError(f"{path}: macro {macro_name} has no SIZE")
    for pin in macro["pins"].values():
        if pin["direction"] is None:
            raise ViewError(f"{path}: pin {pin['name']} has no DIRECTION")
        if not pin["shapes"]:
            raise ViewError(f"{path}: pin {pin['name']} has no shape")
    return macro


# DEF
def read_def_pins(path):
    """Die box and pins of a DEF, in microns.

    Pins are {name: {"direction", "use", "special", "shapes": [(layer, rect)]}}
    with the shapes placed and oriented.
    """
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ViewError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise ViewError(f"{path}: no rectangular DIEAREA")
    box = tuple(int(value) / scale for value in die.groups())
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ViewError(f"{path}: no PINS section")
    pins = {}
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise ViewError(f"{path}: PINS says {section.group(1)}, found {len(entries)}")
    for entry in entries:
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            raise ViewError(f"{path}: pin entry starting with {tokens[0]}")
        pin = {"name": tokens[1], "net": tokens[1], "direction": None, "use": "SIGNAL", "special": False,
               "shapes": []}
        ports, shapes, place = [], [], None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token != "+":
                raise ViewError(f"{path}: pin {pin['name']}: unexpected {token}")
            keyword = tokens[index + 1]
            if keyword == "NET":
                pin["net"] = tokens[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                pin["special"] = True
                index += 2
            elif keyword == "DIRECTION":
                pin["direction"] = tokens[index + 2]
                index += 3
            elif keyword == "USE":
                pin["use"] = tokens[index + 2]
                index += 3
            elif keyword == "PORT":
                if shapes or place:
                    ports.append((shapes, place))
                shapes, place = [], None
                index += 2
            elif keyword == "LAYER":
                numbers = tokens[index + 3:index + 11]
                if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                    raise ViewError(f"{path}: pin {pin['name']}: LAYER shape not read")
                x0, y0, x1, y1 = (int(value) for value in (numbers[1], numbers[2], numbers[5], numbers[6]))
                shapes.append((tokens[index + 2], (x0, y0, x1, y1)))
                index += 11
            elif keyword in ("FIXED", "PLACED", "COVER"):
                numbers = tokens[index + 2:index + 6]
                if numbers[0] != "(" or numbers[3] != ")":
                    raise ViewError(f"{path}: pin {pin['name']}: place not read")
                place = (int(numbers[1]), int(numbers[2]), tokens[index + 6])
                index += 7
            else:
                raise ViewError(f"{path}: pin {pin['name']}: unexpected + {keyword}")
        if shapes or place:
            ports.append((shapes, place))
        for port_shapes, port_place in ports:
            if port_place is None:
                raise ViewError(f"{path}: pin {pin['name']} is not placed")
            x, y, orientation = port_place
            for layer, (x0, y0, x1, y1) in port_shapes:
                corners = [orient(px, py, orientation) for px, py in ((x0, y0), (x1, y1))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                pin["shapes"].append((layer, (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)))
        if pin["direction"] is None:
            raise ViewError(f"{path}: pin {pin['name']} has no DIRECTION")
        pins[pin["name"]] = pin
    return {"design": design.group(1) if design else None, "die": box, "pins": pins}


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


# VERILOG
def read_verilog_ports(path, module):
    """{bus or pin name: (direction, width)} of a module in a netlist."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {module}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                                   match.group(2)):
        direction, _, msb, lsb, names = declaration.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for name in names.split(","):
            name = name.strip()
            if name in ports:
                raise ViewError(f"{path}: port {name} declared twice")
            ports[name] = (direction, width, (int(msb), int(lsb)) if msb is not None else None)
    missing = sorted(set(header) - set(ports))
    if missing:
        raise ViewError(f"{path}: ports without a declaration: {' '.join(missing[:5])}")
    extra = sorted(set(ports) - set(header))
    if extra:
        raise ViewError(f"{path}: declarations that are not ports: {' '.join(extra[:5])}")
    return ports


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, path):
    text = text.replace("\\\n", " ")
    tokens, position = [], 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*"):
            continue
        tokens.append(token)
    if position != len(text):
        raise ViewError(f"{path}: unreadable text at offset {position}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty_groups(path):
    """The library group as (name, args, attributes, groups)."""
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def statement():
        nonlocal position
        name = tokens[position]
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2]
            if tokens[position + 3] != ";":
                raise ViewError(f"{path}: attribute {name} not ended by ;")
            position += 4
            return ("attribute", name, unquote(value))
        if following != "(":
            raise ViewError(f"{path}: unexpected {following} after {name}")
        position += 2
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return ("complex", name, args)
        if tokens[position] != "{":
            raise ViewError(f"{path}: group {name} without a body")
        position += 1
        attributes, groups = {}, []
        while tokens[position] != "}":
            kind, *rest = statement()
            if kind == "attribute":
                attributes[rest[0]] = rest[1]
            elif kind == "complex":
                attributes.setdefault(rest[0], []).append(rest[1])
            else:
                groups.append(rest[0])
        position += 1
        return ("group", (name, args, attributes, groups))

    try:
        kind, *rest = statement()
    except IndexError as error:
        raise ViewError(f"{path}: ends inside a group") from error
    if kind != "group" or rest[0][0] != "library":
        raise ViewError(f"{path}: no library group")
    if position != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return rest[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    """A lookup table with the variables of its template."""

    def __init__(self, variables, indexes, values):
        self.variables = variables
        self.indexes = indexes
        self.values = values

    def at(self, **point):
        """Bilinear interpolation at {variable: value}, as the timers do."""
        if not self.variables:
            return self.values[0][0]
        position = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], [row for row in self.values[0]], position[0])
        rows = [interpolate(self.indexes[1], row, position[1]) for row in self.values]
        return interpolate(self.indexes[0], rows, position[0])

    def on_breakpoints(self, **point):
        return all(point[variable] in index or any(abs(point[variable] - value) < 1e-9 for value in index)
                   for variable, index in zip(self.variables, self.indexes))


def interpolate(index, values, value):
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    x0, x1 = index[slot], index[slot + 1]
    y0, y1 = values[slot], values[slot + 1]
    return y0 + (y1 - y0) * (value - x0) / (x1 - x0)


TABLE_GROUPS = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}


def read_liberty(path, cell_name):
    """Ports of one cell: {pin: {"direction", "capacitance", "clock", "bus", "arcs": [...]}}.

    Each arc is {"related", "type", "early", "tables": {group: Table}}; an arc
    with an sdf_cond holds early times.
    """
    name, args, attributes, groups = read_liberty_groups(path)
    templates, bus_types, cells = {}, {}, {}
    for group_name, group_args, group_attributes, group_groups in groups:
        if group_name == "lu_table_template":
            variables = [group_attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in group_attributes]
            indexes = [numbers(group_attributes[key][0][0]) for key in ("index_1", "index_2", "index_3")
                       if key in group_attributes]
            templates[group_args[0]] = (variables, indexes)
        elif group_name == "type":
            bus_types[group_args[0]] = (int(group_attributes["bit_from"]), int(group_attributes["bit_to"]))
        elif group_name == "cell":
            cells[group_args[0]] = (group_attributes, group_groups)
    if cell_name not in cells:
        raise ViewError(f"{path}: no cell {cell_name}")
    cell_attributes, cell_groups = cells[cell_name]

    pins = {}

    def read_pin(pin_name, pin_attributes, pin_groups, bus):
        arcs = []
        for group_name, group_args, group_attributes, group_groups in pin_groups:
            if group_name != "timing":
                raise ViewError(f"{path}: pin {pin_name}: unexpected group {group_name}")
            tables = {}
            for table_name, table_args, table_attributes, _ in group_groups:
                if table_name in ("rise_transition", "fall_transition"):
                    continue
                if table_name not in TABLE_GROUPS:
                    raise ViewError(f"{path}: pin {pin_name}: unexpected table {table_name}")
                template = table_args[0] if table_args else "scalar"
                if template == "scalar":
                    variables, indexes = [], []
                elif template in templates:
                    variables, indexes = templates[template]
                else:
                    raise ViewError(f"{path}: pin {pin_name}: no template {template}")
                indexes = list(indexes)
                for number, key in enumerate(("index_1", "index_2")):
                    if key in table_attributes:
                        indexes[number] = numbers(table_attributes[key][0][0])
                values = [numbers(row) for row in table_attributes["values"][0]]
                shape = [len(values), len(values[0])]
                expected = {0: [1, 1], 1: [1, len(indexes[0]) if indexes else 0],
                            2: [len(indexes[0]), len(indexes[1])] if len(indexes) == 2 else None}.get(len(variables))
                if shape != expected or any(len(row) != shape[1] for row in values):
                    raise ViewError(f"{path}: pin {pin_name}: {table_name} is not of its template's size")
                tables[table_name] = Table(variables, indexes, values)
            arcs.append({"related": group_attributes.get("related_pin"),
                         "type": group_attributes.get("timing_type", "combinational"),
                         "early": "sdf_cond" in group_attributes,
                         "tables": tables})
        if pin_name in pins:
            raise ViewError(f"{path}: pin {pin_name} given twice")
        pins[pin_name] = {"direction": pin_attributes.get("direction"),
                          "capacitance": float(pin_attributes.get("capacitance", "0")),
                          "clock": pin_attributes.get("clock") == "true",
                          "bus": bus, "arcs": arcs}

    buses = {}
    for group_name, group_args, group_attributes, group_groups in cell_groups:
        if group_name == "pin":
            read_pin(group_args[0], group_attributes, group_groups, None)
        elif group_name == "bus":
            bus_type = group_attributes.get("bus_type")
            if bus_type not in bus_types:
                raise ViewError(f"{path}: bus {group_args[0]} has no type")
            buses[group_args[0]] = (group_attributes.get("direction"), bus_types[bus_type])
            for member, member_args, member_attributes, member_groups in group_groups:
                if member != "pin":
                    raise ViewError(f"{path}: bus {group_args[0]}: unexpected group {member}")
                read_pin(member_args[0], member_attributes, member_groups, group_args[0])
        elif group_name in ("pg_pin", "leakage_power"):
            continue
        else:
            raise ViewError(f"{path}: cell {cell_name}: unexpected group {group_name}")
    for pin_name, pin in pins.items():
        if pin["direction"] not in ("input", "output", "inout"):
            raise ViewError(f"{path}: pin {pin_name} has no direction")
    return {"pins": pins, "buses": buses, "time_unit": attributes.get("time_unit"),
            "capacitive_load_unit": attributes.get("capacitive_load_unit")}


# GDS
def read_gds(path, layer_numbers):
    """Outline and pin shapes of the top cell, in microns.

    layer_numbers maps a layer name to its GDS number; pins are the shapes on
    datatype 251 with the net's name as property 1, and labels the texts on
    datatype 2.
    """
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ViewError(f"{path}: {error}") from error
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    scale = layout.dbu
    outline = None
    boundary = layout.find_layer(235, 0)
    if boundary is not None:
        boxes = [shape.bbox() for shape in top.shapes(boundary).each()]
        if len(boxes) != 1:
            raise ViewError(f"{path}: {len(boxes)} shapes on the die area layer")
        outline = (boxes[0].left * scale, boxes[0].bottom * scale, boxes[0].right * scale, boxes[0].top * scale)
    pins, labels = {}, {}
    for name, number in layer_numbers.items():
        index = layout.find_layer(number, 2)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append(
                        (name, (shape.text_pos.x * scale, shape.text_pos.y * scale)))
        index = layout.find_layer(number, 251)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            net = shape.property(1)
            if net is None:
                raise ViewError(f"{path}: pin shape on {name} without a net name")
            box = shape.bbox()
            if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                raise ViewError(f"{path}: pin shape of {net} on {name} is not a rectangle")
            pins.setdefault(net, []).append(
                (name, (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)))
    bbox = top.bbox()
    return {"name": top.name, "outline": outline,
            "bbox": (bbox.left * scale, bbox.bottom * scale, bbox.right * scale, bbox.top * scale),
            "pins": pins, "labels": labels}
