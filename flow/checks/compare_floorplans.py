#!/usr/bin/env python3
# ============================================================================
# compare_floorplans.py : floorplan of one level in two revisions
# ============================================================================
"""Compares the floorplan of one level in two build folders.

usage: compare_floorplans.py LEVEL FOLDER_A FOLDER_B --lef LEF...
                             [--partitions PARTITION...]

Each side is read from FOLDER/LEVEL/final/LEVEL.def, and the masters from
the LEF files, with FOLDER/PARTITION/views/PARTITION.lef of the same side
for each partition named. Compared are the units, the die outline, the core
box, the rows, every instance of a block master (memories and partitions)
with its halo, the pins with every shape, the special nets' wires, vias and
via definitions as sorted sets, the blockages and the regions. The routed
signal nets, tracks and standard cells are not read.

Every difference is printed. Exits 0 when the two match, 1 on a difference
and 2 when an input or an item of it can't be read.
"""

import argparse
import collections
import concurrent.futures
import os
import sys
import time

ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")

# Sections that hold no floorplan data: skipped line by line, unparsed.
SKIPPED_SECTIONS = ("NETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "GROUPS", "SCANCHAINS",
                    "FILLS", "SLOTS", "STYLES", "PINPROPERTIES", "BEGINEXT")
SKIPPED_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                      "TRACKS", "GCELLGRID")


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF: master classes and site sizes
# ----------------------------------------------------------------------------
def read_lefs(paths):
    classes = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        with handle:
            kind = name = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) >= 2:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        classes[name] = None
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    kind = name = None
                elif kind == "MACRO" and words[0] == "CLASS" and classes[name] is None:
                    classes[name] = words[1]
                elif kind == "SITE" and words[0] == "SIZE" and len(words) >= 4:
                    sites[name] = (float(words[1]), float(words[3]))
    return classes, sites


# ----------------------------------------------------------------------------
# DEF statements
# ----------------------------------------------------------------------------
class Statements:
    """Token lists of a DEF file, one statement at a time."""

    def __init__(self, handle, path):
        self.handle = handle
        self.path = path
        self.line = 0
        self.pending = collections.deque()

    def fail(self, message):
        raise ReadError(f"{self.path}:{self.line}: {message}")

    def next(self):
        tokens = []
        while True:
            while self.pending:
                token = self.pending.popleft()
                tokens.append(token)
                if token == ";":
                    return tokens
            text = self.handle.readline()
            if not text:
                if tokens:
                    self.fail("the file ends inside a statement")
                return None
            self.line += 1
            if ";" in text:
                text = text.replace(";", " ; ")
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            # END lines carry no semicolon.
            if not tokens and words[0] == "END":
                return words
            self.pending.extend(words)

    def skip_section(self, name):
        start = self.line
        for text in self.handle:
            self.line += 1
            words = text.split()
            if words[:2] == ["END", name]:
                return
        self.line = start
        self.fail(f"{name} has no END {name}")


def point(tokens, index, previous=None):
    """Reads ( x y [ext] ) at index, with * taken from the previous point."""
    if tokens[index] != "(":
        raise ValueError(f"expected '(' at '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise ValueError("a point takes two or three values")
    coordinates = []
    for axis in range(2):
        if values[axis] == "*":
            if previous is None:
                raise ValueError("'*' without a previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(values[axis]))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1]), extension, close + 1


def place(shape_point, origin, orient):
    x, y = ORIENTS[orient](*shape_point)
    return (x + origin[0], y + origin[1])


def box(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[0], second[0]), max(first[1], second[1]))


def skip_arguments(tokens, index):
    while tokens[index] not in ("+", ";"):
        index += 1
    return index


# ----------------------------------------------------------------------------
# DEF items
# ----------------------------------------------------------------------------
def parse_row(tokens):
    name, site, x, y, orient = tokens[1:6]
    across, up, step_x, step_y = 1, 1, 0, 0
    index = 6
    if tokens[index] == "DO":
        across, up = int(tokens[index + 1]), int(tokens[index + 3])
        index += 4
        if tokens[index] == "STEP":
            step_x, step_y = int(tokens[index + 1]), int(tokens[index + 2])
            index += 3
    if tokens[index] == "+" and tokens[index + 1] == "PROPERTY":
        index = skip_arguments(tokens, index + 2)
    if tokens[index] != ";":
        raise ValueError(f"unexpected '{tokens[index]}'")
    return name, (site, int(x), int(y), orient, across, up, step_x, step_y)


def parse_component(tokens):
    name, master = tokens[1].replace("\\", ""), tokens[2]
    placement = halo = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in PLACEMENTS:
            location, _, index = point(tokens, index)
            placement = (key, location, tokens[index])
            if tokens[index] not in ORIENTS:
                raise ValueError(f"orientation '{tokens[index]}'")
            index += 1
        elif key == "UNPLACED":
            placement = None
        elif key == "HALO":
            soft = tokens[index] == "SOFT"
            index += soft
            halo = (soft,) + tuple(int(value) for value in tokens[index:index + 4])
            index += 4
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "ROUTEHALO", "PROPERTY"):
            index = skip_arguments(tokens, index)
        else:
            raise ValueError(f"component attribute '{key}'")
    return name, master, placement, halo


def parse_pin(tokens):
    name = tokens[1].replace("\\", "")
    direction = None
    ports = []
    port = None
    index = 2
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in ("NET", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or key.startswith("ANTENNA"):
            index = skip_arguments(tokens, index)
            continue
        if key == "SPECIAL":
            continue
        if key == "DIRECTION":
            direction = tokens[index]
            index += 1
            continue
        if key == "PORT" or port is None:
            port = {"shapes": [], "placement": None}
            ports.append(port)
            if key == "PORT":
                continue
        if key in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while tokens[index] == "(":
                location, _, index = point(tokens, index, points[-1] if points else None)
                points.append(location)
            if key == "LAYER" and len(points) != 2:
                raise ValueError(f"pin {name}: a rectangle takes two points")
            port["shapes"].append((key, layer, tuple(points)))
        elif key == "VIA":
            via = tokens[index]
            index += 1
            if tokens[index] == "MASK":
                index += 2
            location, _, index = point(tokens, index)
            port["shapes"].append(("VIA", via, (location,)))
        elif key in PLACEMENTS:
            location, _, index = point(tokens, index)
            if tokens[index] not in ORIENTS:
                raise ValueError(f"orientation '{tokens[index]}'")
            port["placement"] = (location, tokens[index])
            index += 1
        else:
            raise ValueError(f"pin attribute '{key}'")

    # Shapes on the die, whatever the placement and orientation
    shapes = []
    for port in ports:
        placement = port["placement"]
        for kind, layer, points in port["shapes"]:
            if placement is None:
                shapes.append(("UNPLACED", kind, layer, points))
                continue
            moved = tuple(place(location, *placement) for location in points)
            if kind == "LAYER":
                moved = box(*moved)
            shapes.append((kind, layer, moved))
        if placement is not None and not port["shapes"]:
            shapes.append(("POINT", None, placement[0]))
    return name, direction, tuple(sorted(shapes, key=repr))


def parse_special_net(tokens):
    name = tokens[1].replace("\\", "")
    elements = []
    index = 2
    while tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                index += 1
            index = parse_routes(tokens, index, elements)
        elif key == "RECT":
            layer = tokens[index]
            index += 1
            if tokens[index] == "+":
                index += 3
            first, _, index = point(tokens, index)
            second, _, index = point(tokens, index, first)
            elements.append(("rect", layer, None, None) + box(first, second))
        elif key == "POLYGON":
            layer = tokens[index]
            index += 1
            points = []
            while tokens[index] == "(":
                location, _, index = point(tokens, index, points[-1] if points else None)
                points.append(location)
            elements.append(("polygon", layer, None, None) + tuple(points))
        elif key == "VIA":
            via = tokens[index]
            index += 1
            orient = "N"
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            while tokens[index] == "(":
                location, _, index = point(tokens, index)
                elements.append(("via", via, None, orient) + location)
        elif key in ("USE", "VOLTAGE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                     "PROPERTY", "SHAPE"):
            index = skip_arguments(tokens, index)
        else:
            raise ValueError(f"special net attribute '{key}'")
    return name, elements


def parse_routes(tokens, index, elements):
    """Wires and vias of the paths from index up to the next '+' or ';'."""
    while True:
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        shape = None
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            index += 3
        previous = None
        previous_extension = None
        added = len(elements)
        while True:
            token = tokens[index]
            if token == "(":
                location, extension, index = point(tokens, index, previous)
                if previous is not None:
                    ends = sorted(((previous, previous_extension), (location, extension)), key=lambda end: end[0])
                    elements.append(("wire", layer, width, shape) + ends[0] + ends[1])
                previous, previous_extension = location, extension
            elif token == "MASK":
                index += 2
            elif token in ("NEW", "+", ";"):
                break
            else:
                if previous is None:
                    raise ValueError(f"via '{token}' before any point")
                via = token
                index += 1
                orient = "N"
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                array = ()
                if tokens[index] == "DO":
                    array = tuple(tokens[index + offset] for offset in (1, 3, 5, 6))
                    index += 7
                elements.append(("via", via, shape, orient) + previous + array)

        # A lone point with no via is kept as a wire of no length.
        if len(elements) == added and previous is not None:
            elements.append(("wire", layer, width, shape, previous, previous_extension, previous, previous_extension))
        if tokens[index] != "NEW":
            return index
        index += 1


def parse_blockage(tokens):
    index = 1
    if tokens[index] != "-":
        raise ValueError(f"unexpected '{tokens[index]}'")
    kind = tokens[index + 1]
    index += 2
    layer = None
    if kind == "LAYER":
        layer = tokens[index]
        index += 1
    elif kind != "PLACEMENT":
        raise ValueError(f"blockage kind '{kind}'")
    attributes = []
    while tokens[index] == "+":
        key = tokens[index + 1]
        index += 2
        if key in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
            attributes.append(f"{key} {tokens[index]}")
            index += 1
        elif key in ("SOFT", "PUSHDOWN", "EXCEPTPGNET", "SLOTS", "FILLS"):
            attributes.append(key)
        else:
            raise ValueError(f"blockage attribute '{key}'")
    blockages = []
    while tokens[index] in ("RECT", "POLYGON"):
        shape = tokens[index]
        index += 1
        points = []
        while tokens[index] == "(":
            location, _, index = point(tokens, index, points[-1] if points else None)
            points.append(location)
        if shape == "RECT":
            points = [box(*points)]
        blockages.append((kind, layer, tuple(attributes), shape, tuple(points)))
    if tokens[index] != ";" or not blockages:
        raise ValueError("a blockage without a shape")
    return blockages


# ----------------------------------------------------------------------------
# DEF file
# ----------------------------------------------------------------------------
def read_def(path):
    design = {"path": path, "units": None, "die": None, "rows": {}, "components": {}, "pins": {},
              "vias": {}, "specialnets": {}, "blockages": [], "regions": []}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    with handle:
        statements = Statements(handle, path)
        while True:
            tokens = statements.next()
            if tokens is None:
                statements.fail("no END DESIGN")
            key = tokens[0]
            try:
                if key == "END":
                    if tokens[1:] == ["DESIGN"]:
                        break
                    raise ValueError(f"'{' '.join(tokens)}' outside a section")
                if key in SKIPPED_STATEMENTS:
                    continue
                if key in SKIPPED_SECTIONS:
                    statements.skip_section(key)
                    continue
                if key == "UNITS":
                    design["units"] = int(tokens[3])
                elif key == "DIEAREA":
                    design["die"] = tuple(tuple(int(value) for value in tokens[index + 1:index + 3])
                                          for index, token in enumerate(tokens) if token == "(")
                elif key == "ROW":
                    name, row = parse_row(tokens)
                    if name in design["rows"]:
                        raise ValueError(f"row {name} twice")
                    design["rows"][name] = row
                elif key in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "REGIONS"):
                    read_section(statements, key, int(tokens[1]), design)
                else:
                    raise ValueError(f"statement '{key}'")
            except (ValueError, IndexError) as error:
                statements.fail(f"{key}: {error}")
    for item in ("units", "die"):
        if design[item] is None:
            raise ReadError(f"{path}: no {item.upper()} statement")
    return design


def read_section(statements, section, count, design):
    items = 0
    while True:
        tokens = statements.next()
        if tokens is None:
            statements.fail(f"{section} has no END {section}")
        if tokens[0] == "END":
            if tokens[1:] != [section]:
                statements.fail(f"'{' '.join(tokens)}' inside {section}")
            break
        if tokens[0] != "-":
            statements.fail(f"{section}: unexpected '{tokens[0]}'")
        items += 1
        try:
            if section == "VIAS":
                design["vias"][tokens[1]] = tuple(tokens[2:-1])
            elif section == "COMPONENTS":
                name, master, placement, halo = parse_component(tokens)
                design["components"][name] = (master, placement, halo)
            elif section == "PINS":
                name, direction, shapes = parse_pin(tokens)
                design["pins"][name] = (direction, shapes)
            elif section == "BLOCKAGES":
                design["blockages"].extend(parse_blockage(["-"] + tokens))
            elif section == "SPECIALNETS":
                name, elements = parse_special_net(tokens)
                design["specialnets"].setdefault(name, []).extend(elements)
            elif section == "REGIONS":
                design["regions"].append(tuple(tokens[1:-1]))
        except (ValueError, IndexError) as error:
            statements.fail(f"{section}: {error}")
    if items != count:
        statements.fail(f"{section} announces {count} items and holds {items}")


# ----------------------------------------------------------------------------
# One side: DEF with its masters
# ----------------------------------------------------------------------------
def read_side(level, folder, lefs, partitions):
    views = [os.path.join(folder, part, "views", f"{part}.lef") for part in partitions]
    classes, sites = read_lefs(list(lefs) + views)
    design = read_def(os.path.join(folder, level, "final", f"{level}.def"))

    unknown = sorted({master for master, _, _ in design["components"].values()} - set(classes))
    if unknown:
        raise ReadError(f"{design['path']}: masters without a LEF: {' '.join(unknown[:10])}")
    design["blocks"] = {name: entry for name, entry in design["components"].items()
                        if (classes[entry[0]] or "").startswith("BLOCK")}
    design["halos"] = {name: entry[2] for name, entry in design["components"].items() if entry[2]}
    del design["components"]

    # Core: the box around the rows
    boxes = []
    design["row_area"] = 0
    for name, (site, x, y, orient, across, up, step_x, step_y) in design["rows"].items():
        if site not in sites:
            raise ReadError(f"{design['path']}: row {name} on site {site} without a LEF")
        width, height = (round(size * design["units"]) for size in sites[site])
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
        design["row_area"] += across * up * width * height
    design["core"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes)) if boxes else None

    # Grid elements as sorted lists, and the via definitions they use
    used = set()
    for net, elements in design["specialnets"].items():
        elements.sort(key=repr)
        used.update(element[1] for element in elements if element[0] == "via")
    design["vias"] = {name: rule for name, rule in design["vias"].items() if name in used}
    return design


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, level, units):
        self.level = level
        self.digits = max(3, len(str(units)) - 1)
        self.units = units
        self.differences = 0

    def um(self, value):
        return f"{value / self.units:.{self.digits}f}"

    def xy(self, location):
        return f"({self.um(location[0])}, {self.um(location[1])})"

    def item(self, name, differences, summary):
        self.differences += len(differences)
        if differences:
            print(f"FAIL  {name:10s} {self.level}: {len(differences)} difference{'s' if len(differences) > 1 else ''}")
            for line in differences:
                print(f"      {line}")
        else:
            print(f"PASS  {name:10s} {self.level}: {summary}")


def multiset_differences(first, second, describe):
    """Items of two lists that the other lacks, as 'only in A' and 'only in B' lines."""
    counts = collections.Counter(first)
    counts.subtract(collections.Counter(second))
    lines = []
    for element in sorted(counts, key=repr):
        if counts[element] > 0:
            lines += [f"{describe(element)} only in A"] * counts[element]
        elif counts[element] < 0:
            lines += [f"{describe(element)} only in B"] * -counts[element]
    return lines


def keyed_differences(first, second, what, compare, describe=None):
    lines = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            lines.append(f"{what} {name}: {describe(first[name]) + ' ' if describe else ''}only in A")
        elif name not in first:
            lines.append(f"{what} {name}: {describe(second[name]) + ' ' if describe else ''}only in B")
        else:
            lines += [f"{what} {name}: {line}" for line in compare(first[name], second[name])]
    return lines


def compare(level, side_a, side_b):
    report = Report(level, side_a["units"])
    if side_a["units"] != side_b["units"]:
        report.item("units", [f"DEF units {side_a['units']} in A, {side_b['units']} in B"], "")
        print(f"FAIL  floorplan  {level}: the geometry is not compared across different units")
        return 1
    um, xy = report.um, report.xy

    # Die and core
    def area(points):
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            return abs(x1 - x0) * abs(y1 - y0)
        return abs(sum(points[i][0] * points[i - 1][1] - points[i - 1][0] * points[i][1]
                       for i in range(len(points)))) / 2

    def square_um(value):
        return f"{value / report.units ** 2:,.2f} um2"

    outline = lambda points: " ".join(xy(location) for location in points)
    lines = []
    if side_a["die"] != side_b["die"]:
        lines.append(f"die {outline(side_a['die'])} in A, {outline(side_b['die'])} in B")
    shape = "rectangle" if len(side_a["die"]) == 2 else f"polygon of {len(side_a['die'])} points"
    report.item("die", lines, f"{shape}, {square_um(area(side_a['die']))}")

    core_box = lambda core: "none" if core is None else f"{xy(core[:2])} {xy(core[2:])}"
    lines = []
    if side_a["core"] != side_b["core"]:
        lines.append(f"core {core_box(side_a['core'])} in A, {core_box(side_b['core'])} in B")
    report.item("core", lines, f"box {core_box(side_a['core'])}, rows cover {square_um(side_a['row_area'])}")

    # Rows
    def row_text(row):
        site, x, y, orient, across, up, step_x, step_y = row
        return f"{site} at {xy((x, y))} {orient} {across} x {up} step {um(step_x)} {um(step_y)}"

    lines = keyed_differences(side_a["rows"], side_b["rows"], "row",
                              lambda a, b: [] if a == b else [f"{row_text(a)} in A, {row_text(b)} in B"])
    report.item("rows", lines, f"{len(side_a['rows'])} rows")

    # Memories and partitions
    def block_lines(a, b):
        found = []
        if a[0] != b[0]:
            found.append(f"master {a[0]} in A, {b[0]} in B")
        if (a[1] is None) != (b[1] is None):
            found.append(f"{'unplaced' if a[1] is None else 'placed'} in A, "
                         f"{'unplaced' if b[1] is None else 'placed'} in B")
        elif a[1] is not None:
            if a[1][1] != b[1][1]:
                found.append(f"location {xy(a[1][1])} in A, {xy(b[1][1])} in B")
            if a[1][2] != b[1][2]:
                found.append(f"orientation {a[1][2]} in A, {b[1][2]} in B")
        return found

    masters = collections.Counter(entry[0] for entry in side_a["blocks"].values())
    lines = keyed_differences(side_a["blocks"], side_b["blocks"], "instance", block_lines)
    report.item("blocks", lines, ", ".join(f"{count} x {master}" for master, count in sorted(masters.items())))

    def halo_text(halo):
        return f"{'soft ' if halo[0] else ''}{' '.join(um(value) for value in halo[1:])}"

    lines = keyed_differences(side_a["halos"], side_b["halos"], "halo of",
                              lambda a, b: [] if a == b else [f"{halo_text(a)} in A, {halo_text(b)} in B"], halo_text)
    report.item("halos", lines, f"{len(side_a['halos'])} halos")

    # Pins
    def shape_text(shape):
        if shape[0] == "UNPLACED":
            return f"unplaced {shape[1].lower()} {shape[2]} " + " ".join(xy(p) for p in shape[3])
        if shape[0] == "POINT":
            return f"point {xy(shape[2])}"
        if shape[0] == "LAYER":
            return f"{shape[1]} {xy(shape[2][:2])} {xy(shape[2][2:])}"
        return f"{shape[0].lower()} {shape[1]} " + " ".join(xy(p) for p in shape[2])

    def pin_lines(a, b):
        found = []
        if a[0] != b[0]:
            found.append(f"direction {a[0]} in A, {b[0]} in B")
        found += [f"shape {line}" for line in multiset_differences(a[1], b[1], shape_text)]
        return found

    shapes = sum(len(pin[1]) for pin in side_a["pins"].values())
    lines = keyed_differences(side_a["pins"], side_b["pins"], "pin", pin_lines)
    report.item("pins", lines, f"{len(side_a['pins'])} pins, {shapes} shapes")

    # Power grid
    def element_text(net):
        def text(element):
            kind, name, width, shape = element[:4]
            if kind == "wire":
                (first, first_extension), (second, second_extension) = element[4:6], element[6:8]
                extensions = ""
                if first_extension is not None or second_extension is not None:
                    extensions = f" extensions {first_extension} {second_extension}"
                return f"{net} {name} {shape or '-'} wire width {um(width)} {xy(first)} {xy(second)}{extensions}"
            if kind == "via":
                array = f" array {' '.join(element[6:])}" if len(element) > 6 else ""
                return f"{net} via {name} {width or '-'} {shape} at {xy(element[4:6])}{array}"
            if kind == "rect":
                return f"{net} rect {name} {xy(element[4:6])} {xy(element[6:8])}"
            return f"{net} polygon {name} " + " ".join(xy(location) for location in element[4:])
        return text

    lines = []
    counts = []
    for net in ("VDD", "VSS"):
        if net not in side_a["specialnets"] and net not in side_b["specialnets"]:
            raise ReadError(f"{level}: neither revision has the special net {net}")
    for net in sorted(set(side_a["specialnets"]) | set(side_b["specialnets"])):
        if net not in side_b["specialnets"]:
            lines.append(f"special net {net}: only in A")
            continue
        if net not in side_a["specialnets"]:
            lines.append(f"special net {net}: only in B")
            continue
        first, second = side_a["specialnets"][net], side_b["specialnets"][net]
        if first != second:
            lines += multiset_differences(first, second, element_text(net))
        wires = sum(1 for element in first if element[0] != "via")
        counts.append(f"{net} {wires} wires {len(first) - wires} vias")
    lines += keyed_differences(side_a["vias"], side_b["vias"], "via definition",
                               lambda a, b: [] if a == b else [f"{' '.join(a)} in A, {' '.join(b)} in B"])
    report.item("grid", lines, ", ".join(counts) + f", {len(side_a['vias'])} via definitions")

    # Blockages and regions
    def blockage_text(blockage):
        kind, layer, attributes, shape, points = blockage
        where = " ".join(f"{xy(p[:2])} {xy(p[2:])}" if len(p) == 4 else xy(p) for p in points)
        return " ".join(part for part in (kind.lower(), layer, " ".join(attributes).lower(), shape.lower(), where)
                        if part)

    placement = sum(1 for blockage in side_a["blockages"] if blockage[0] == "PLACEMENT")
    lines = multiset_differences(side_a["blockages"], side_b["blockages"], blockage_text)
    lines += multiset_differences(side_a["regions"], side_b["regions"], lambda region: "region " + " ".join(region))
    report.item("blockages", lines, f"{placement} placement, {len(side_a['blockages']) - placement} routing, "
                                    f"{len(side_a['regions'])} regions")

    if report.differences:
        plural = "s" if report.differences > 1 else ""
        print(f"FAIL  floorplan  {level}: {report.differences} difference{plural} between A and B")
        return 1
    print(f"PASS  floorplan  {level}: A and B match")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compares the floorplan of one level in two build folders.")
    parser.add_argument("level")
    parser.add_argument("folder_a")
    parser.add_argument("folder_b")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="*", default=[])
    arguments = parser.parse_args()

    start = time.monotonic()
    sides = {}
    failed = False
    folders = {"A": arguments.folder_a, "B": arguments.folder_b}
    for side, folder in folders.items():
        print(f"input  {side} {arguments.level}: {os.path.join(folder, arguments.level, 'final', arguments.level + '.def')}")

    # The two sides are read side by side, one process each.
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        jobs = {side: pool.submit(read_side, arguments.level, folder, arguments.lef, arguments.partitions)
                for side, folder in folders.items()}
        for side, job in jobs.items():
            try:
                sides[side] = job.result()
            except ReadError as error:
                print(f"FAIL  input      {arguments.level} {side}: {error}")
                failed = True
            except Exception as error:
                print(f"FAIL  input      {arguments.level} {side}: the reader stopped on {error!r}")
                failed = True
    if failed:
        print(f"FAIL  floorplan  {arguments.level}: not compared, an input can't be read")
        return 2

    try:
        status = compare(arguments.level, sides["A"], sides["B"])
    except Exception as error:
        print(f"FAIL  input      {error!r}")
        print(f"FAIL  floorplan  {arguments.level}: not compared, an item can't be read")
        return 2
    print(f"time   {arguments.level}: {time.monotonic() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
