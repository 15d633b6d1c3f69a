# ============================================================================
# layout.py : readers of DEF and LEF for the project's checks
# ============================================================================

import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def macro_sizes(paths):
    """Width and height of every macro and site of the LEF files, in um."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            name = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def section(text, name):
    start = re.search(rf"^{name}\b[^\n]*\n", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        return ""
    return text[start.end():end.start()]


def read_def(path):
    """Units, die outline, rows and components of a DEF file, in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    die_text = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / units, "y": int(y) / units,
                     "count": int(across), "step": int(step_x or 0) / units})

    components = []
    body = section(text, "COMPONENTS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", body, re.M | re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        entry = {"name": name.replace("\\", ""), "master": master, "placed": bool(placed)}
        if placed:
            entry.update(x=int(placed.group(2)) / units, y=int(placed.group(3)) / units,
                         orient=placed.group(4))
        components.append(entry)
    return {"units": units, "die": die, "rows": rows, "components": components}


def footprint(component, sizes):
    """Lower-left and upper-right corners of a placed component, in um."""
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component.get("orient") in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def row_box(row, sizes):
    height = sizes.get(row["site"], (0.0, 0.27))[1]
    return (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height)


def core_box(design, margin):
    """The die's box less the core margin on every side."""
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    return (min(xs) + margin, min(ys) + margin, max(xs) - margin, max(ys) - margin)


def standard_cells(design, macros):
    """Placed standard cells without taps, fillers and decaps."""
    return [component for component in design["components"]
            if component["master"] not in macros and not PHYSICAL.match(component["master"])]
