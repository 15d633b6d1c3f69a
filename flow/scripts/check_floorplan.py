#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed levels against the floorplan and scan plan
# ============================================================================
"""Checks each placed level against its floorplan and scan targets.

usage: check_floorplan.py LEVEL_DIR...

LEVEL_DIR is build/LEVEL (or a test case laid out alike) and holds
place/placed.def and place/outline.txt. The level's flow settings are read
from flow/LEVEL/config.mk. Exits 1 if any check fails or cannot run.
"""

import os
import re
import sys
from fnmatch import fnmatch

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeregfile_128x64.lef")]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
CHANNEL_LIMIT = 12.0      # um between neighbouring partitions
CHANNEL_SEARCH = 30.0     # gaps below this count as channels
EDGE_MARGIN = 5.0         # um, partition to die edge in the top
SCAN_EN_FANOUT = 64       # most loads on the scan_en port's own net
STACK_SPACING = 10.0      # um between M7 via stacks along a partition's M6 strap

TARGETS = {
    "csc_bank": {"utilization": 0.58, "max_layer": "M6", "supply_layer": "M6", "chains": {"clk": 2}},
    "csc_miss": {"utilization": 0.62, "max_layer": "M6", "supply_layer": "M6", "chains": {"clk": 2}},
    "csc_top": {"utilization": None, "max_layer": "M7", "supply_layer": "M9",
                "chains": {"clk": 2, "bs_clk": 1}},
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Macro sizes and pin directions from LEF files."""
    sizes, outputs = {}, {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    outputs[name] = set()
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and name:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[name].add(pin)
    return sizes, outputs


def read_config(path, settings=None):
    """The exported settings of a flow settings file, following its includes
    of files beside it ($(dir $(DESIGN_CONFIG))); a later setting wins."""
    settings = {} if settings is None else settings
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            include = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
            if include:
                read_config(os.path.normpath(os.path.join(os.path.dirname(path), include.group(1))), settings)
    return settings


def read_outline(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                record[words[0]] = words[1:] if len(words) > 2 else words[1]
    return record


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    die_text = re.search(r"DIEAREA (.*?);", text).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_text)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x0, y0 = int(x) / units, int(y) / units
        rows.append((x0, y0, x0 + int(count) * int(step) / units))

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = unescape(entry.split()[0])
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
            "layers": set(re.findall(r"\+ LAYER (\S+)", entry)),
        }

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split("\n    - ")[1:]:
        head = entry.split("+")[0]
        name = unescape(head.split()[0])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]

    special = set()
    vias = []
    if "\nSPECIALNETS" in text:
        section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        special = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d)", section))
        vias = [(int(x) / units, int(y) / units, name)
                for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)\s*$", section, re.M)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special, "vias": vias}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def bbox(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def edges_of(polygon):
    """Each edge as (name, fixed coordinate, low, high, vertical)."""
    x0, y0, x1, y1 = bbox(polygon)
    edges = []
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx:
            name = "west" if ax == x0 else "east" if ax == x1 else "notch_west"
            edges.append((name, ax, min(ay, by), max(ay, by), True))
        else:
            name = "south" if ay == y0 else "north" if ay == y1 else "notch_south"
            edges.append((name, ay, min(ax, bx), max(ax, bx), False))
    return edges


def edge_of(point, edges, tolerance=0.5):
    x, y = point
    for name, fixed, low, high, vertical in edges:
        along, across = (y, x) if vertical else (x, y)
        if abs(across - fixed) <= tolerance and low - tolerance <= along <= high + tolerance:
            return name
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def footprint(component, sizes):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Port lanes, as the pin scripts split buses
# ----------------------------------------------------------------------------
def bus_widths(names):
    widths = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


def lane(name, lanes, widths):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if not match:
        return 0
    return int(match.group(2)) * lanes // widths[match.group(1)]


def expected_edge(level, name, widths):
    """Edge that a port must lie on, by the pin plan of its level."""
    if level == "csc_bank":
        return {"south"}
    if level == "csc_miss":
        if fnmatch(name, "bsc_*") or fnmatch(name, "bsf_*"):
            return {"south"}
        if fnmatch(name, "mreq_*") or fnmatch(name, "mrsp_*"):
            banks = widths["mreq_valid"]
            return {"north"} if lane(name, banks, widths) < banks // 2 else {"east"}
        return {"east"}
    if fnmatch(name, "fab_*"):
        return {"notch_west"}
    if fnmatch(name, "elig_*"):
        return {"notch_south"}
    if fnmatch(name, "bs_evict_*") or fnmatch(name, "bs_fill_*"):
        return {"south"}
    return {"west"}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {self.level:9s} {name:22s} {detail}")
        if not ok:
            self.failures += 1


def check_layers(report, target, settings, design):
    report.check("max_routing_layer", settings.get("MAX_ROUTING_LAYER") == target["max_layer"],
                 f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}, target {target['max_layer']}")
    report.check("min_routing_layer", settings.get("MIN_ROUTING_LAYER") == "M2",
                 f"MIN_ROUTING_LAYER = {settings.get('MIN_ROUTING_LAYER')}")
    limit = LAYER_ORDER.index(target["max_layer"])
    high = sorted(name for name, pin in design["pins"].items()
                  if pin["use"] == "SIGNAL" and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > limit)
    report.check("pin_layers", not high, f"{len(high)} signal pins above {target['max_layer']}")
    supply = set()
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply |= pin["layers"]
    report.check("supply_pins", supply == {target["supply_layer"]},
                 f"supply pins on {sorted(supply)}, target {target['supply_layer']}")
    if report.level == "csc_top":
        mesh = {"M7", "M8", "M9"} <= design["special_layers"]
        report.check("power_mesh", mesh, f"supply wires on {sorted(design['special_layers'])}")


def check_utilization(report, target, outline, design, sizes):
    if target["utilization"] is None:
        logic = float(outline["logic_area"])
        free = float(outline["free_area"])
        report.check("top_logic_room", logic <= free, f"logic {logic:.0f} um2 in {free:.0f} um2 free")
        return
    planned = float(outline["utilization"])
    report.check("utilization", abs(planned - target["utilization"]) <= 0.005,
                 f"netlist {planned:.3f} of core, target {target['utilization']:.2f}")
    core = float(outline["core_area_um2"])
    placed = sum((box[2] - box[0]) * (box[3] - box[1])
                 for box in (footprint(c, sizes) for c in design["components"].values()))
    report.check("placed_utilization", placed / core <= 0.75, f"placed {placed / core:.3f} of core")


def memory_columns(design):
    """Macros grouped by sub-bank, as the macro script groups them."""
    columns = {}
    for name, component in design["components"].items():
        if component[0] != "fakeregfile_128x64":
            continue
        key = ""
        parts = name.split(".")
        for index, part in enumerate(parts):
            if "subbank" in part.lower():
                key = ".".join(parts[:index + 1])
                break
        columns.setdefault(key, []).append((name, component))
    return [columns[key] for key in sorted(columns)]


def check_partition_macros(report, design, sizes, settings):
    x0, y0, x1, y1 = bbox(design["die"])
    margin = float(settings.get("CORE_MARGIN", "1.0")) + 0.1
    columns = memory_columns(design)
    expected = 2 if report.level == "csc_bank" else 1
    report.check("macro_columns", len(columns) == expected, f"{len(columns)} columns, target {expected}")
    for index, column in enumerate(columns):
        side, orient = ("west", "FN") if index == 0 else ("east", "N")
        wrong = []
        for name, component in column:
            box = footprint(component, sizes)
            flush = box[0] - x0 <= margin if side == "west" else x1 - box[2] <= margin
            if component[3] != orient or not flush:
                wrong.append(f"{name} {component[3]}")
        report.check(f"macros_{side}", not wrong,
                     f"{len(column)} macros {orient} on the {side} edge" + (f"; wrong: {wrong[:3]}" if wrong else ""))


def check_keepouts(report, design, sizes, settings, blocks):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = []
    for name, component in design["components"].items():
        if component[0] in blocks:
            x0, y0, x1, y1 = footprint(component, sizes)
            keepouts.append((x0 - halo_x + 0.01, y0 - halo_y + 0.01, x1 + halo_x - 0.01, y1 + halo_y - 0.01))
    intruders = 0
    for name, component in design["components"].items():
        if component[0] in blocks:
            continue
        box = footprint(component, sizes)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
    report.check("macro_keepouts", intruders == 0,
                 f"{intruders} cells inside the {halo_x} x {halo_y} um halos of {len(keepouts)} macros")


def check_top_partitions(report, design, sizes, outline):
    x_elbow = float(outline["x_elbow"])
    y_elbow = float(outline["y_elbow"])
    parts = {name: c for name, c in design["components"].items() if c[0] in ("csc_bank", "csc_miss")}
    banks = sorted(name for name, c in parts.items() if c[0] == "csc_bank")
    misses = [name for name, c in parts.items() if c[0] == "csc_miss"]
    report.check("partitions", len(banks) == 4 and len(misses) == 1, f"{len(banks)} banks, {len(misses)} miss")
    if len(banks) != 4 or len(misses) != 1:
        return
    boxes = {name: footprint(parts[name], sizes) for name in parts}
    for name in banks[:2]:
        box = boxes[name]
        report.check(f"{name}_quarter", parts[name][3] == "N" and box[2] <= x_elbow and box[1] >= y_elbow - 0.01,
                     f"{parts[name][3]} at {box[0]:.1f} {box[1]:.1f}, north-west and N")
    for name in banks[2:]:
        box = boxes[name]
        report.check(f"{name}_quarter", parts[name][3] == "FS" and box[0] >= x_elbow - 0.01 and box[3] <= y_elbow,
                     f"{parts[name][3]} at {box[0]:.1f} {box[1]:.1f}, south-east and FS")
    miss = boxes[misses[0]]
    under = all(miss[3] <= boxes[name][1] and overlaps((miss[0], 0, miss[2], 1), (boxes[name][0], 0, boxes[name][2], 1))
                for name in banks[:1])
    report.check(f"{misses[0]}_quarter", parts[misses[0]][3] == "N" and miss[2] <= x_elbow and under,
                 f"{parts[misses[0]][3]} at {miss[0]:.1f} {miss[1]:.1f}, under the north-west banks")

    # Channels between facing partitions, and no rows in them
    channels = []
    names = sorted(boxes)
    for a in names:
        for b in names:
            ax0, ay0, ax1, ay1 = boxes[a]
            bx0, by0, bx1, by1 = boxes[b]
            if min(ay1, by1) > max(ay0, by0) and 0 <= bx0 - ax1 < CHANNEL_SEARCH:
                channels.append((a, b, bx0 - ax1, (ax1, max(ay0, by0), bx0, min(ay1, by1))))
            if min(ax1, bx1) > max(ax0, bx0) and 0 <= by0 - ay1 < CHANNEL_SEARCH:
                channels.append((a, b, by0 - ay1, (max(ax0, bx0), ay1, min(ax1, bx1), by0)))
    wide = [(a, b, round(gap, 2)) for a, b, gap, _ in channels if gap > CHANNEL_LIMIT]
    report.check("channel_widths", not wide and channels,
                 f"{len(channels)} channels, widest {max([g for _, _, g, _ in channels] or [0]):.2f} um"
                 + (f"; over {CHANNEL_LIMIT}: {wide}" if wide else ""))
    crowded = 0
    for _, _, _, box in channels:
        for x0, y0, x1 in design["rows"]:
            if overlaps((x0, y0, x1, y0 + 0.27), box):
                crowded += 1
    report.check("plain_channels", crowded == 0, f"{crowded} rows inside channels")

    # Via stacks from the top's M7 straps along every partition M6 strap
    worst = 0.0
    straps = 0
    for name, box in boxes.items():
        rows_of_vias = {}
        for x, y, via in design["vias"]:
            if via.startswith("via6_7") and box[0] < x < box[2] and box[1] < y < box[3]:
                rows_of_vias.setdefault(round(y, 3), []).append(x)
        straps += len(rows_of_vias)
        for xs in rows_of_vias.values():
            xs = sorted(xs)
            gaps = [xs[0] - box[0], box[2] - xs[-1]] + [b - a for a, b in zip(xs, xs[1:])]
            worst = max(worst, max(gaps))
    report.check("partition_supply_vias", straps > 0 and worst <= STACK_SPACING,
                 f"{straps} partition M6 straps, widest gap between M7 stacks {worst:.2f} um")


def check_pins(report, design, widths):
    edges = edges_of(design["die"])
    wrong = []
    unplaced = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        edge = edge_of(pin["at"], edges)
        if edge not in expected_edge(report.level, name, widths):
            wrong.append(f"{name}@{edge}")
    report.check("pins_placed", not unplaced, f"{len(unplaced)} unplaced")
    report.check("pin_sides", not wrong, f"{len(wrong)} pins off their edge" + (f": {wrong[:4]}" if wrong else ""))


def check_chains(report, target, design, outputs):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def is_output(inst, pin):
        if inst == "PIN":
            return False
        return pin in outputs.get(components.get(inst, ("",))[0], set())

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            if is_output(inst, pin):
                return (inst, pin)
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin
            master = components[cell][0]
            net = pin_net.get((cell, "CLK")) if master.startswith("ICG") else pin_net.get((cell, "A"))
        return None

    def next_in_chain(net):
        """Scan inputs and scan outputs reached from a net through buffers alone."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst != "PIN" and pin == "SI":
                    found.append((inst, pin))
                # Repair may drive a scan hop with a clock-class inverter
                # (CKINVDC) as well as a plain buffer or inverter.
                elif inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB|CKINVDC)", components[inst][0]):
                    for out in outputs.get(components[inst][0], ()):
                        if (inst, out) in pin_net:
                            queue.append(pin_net[(inst, out)])
        return found

    flops = {name for name, c in components.items() if c[0].startswith("SDFH")}
    plain = [name for name, c in components.items() if re.match(r"DFFH?Q", c[0])]
    resets = [name for name, c in components.items() if c[0].startswith("DFFASR")]
    report.check("scan_swap", not plain, f"{len(flops)} scan flops, {len(plain)} plain flops left")

    chains = {}
    for name in sorted(design["pins"]):
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        index = int(match.group(1))
        net = pin_net.get(("PIN", name))
        members, end, clocks = [], None, set()
        while net is not None and len(members) <= len(flops):
            found = next_in_chain(net)
            if len(found) != 1:
                break
            inst, pin = found[0]
            if inst == "PIN":
                end = pin
                break
            members.append(inst)
            clocks.add(clock_of(inst))
            net = pin_net.get((inst, "QN"))
        if members:
            chains[index] = (members, end, clocks)

    chained = set()
    for members, _, _ in chains.values():
        chained |= set(members)
    wanted = sum(target["chains"].values())
    report.check("chain_count", len(chains) == wanted,
                 f"{len(chains)} chains on {sorted(chains)}, target {wanted}")
    broken = [i for i, (_, end, _) in chains.items() if end != f"scan_out[{i}]"]
    report.check("chain_ends", not broken, f"chains not ending on their scan_out: {broken}")
    report.check("chain_coverage", chained == flops,
                 f"{len(chained)} of {len(flops)} scan flops in chains")
    mixed = [i for i, (_, _, clocks) in chains.items() if len(clocks) != 1]
    by_clock = {}
    for members, _, clocks in chains.values():
        if len(clocks) == 1:
            clock = next(iter(clocks))
            by_clock[clock] = by_clock.get(clock, 0) + 1
    report.check("chain_clocks", not mixed and by_clock == target["chains"],
                 f"chains per clock {by_clock}, target {target['chains']}" + (f"; mixed {mixed}" if mixed else ""))
    synchronizer_ends = [i for i, (members, _, _) in chains.items() if "stage1" in members[-1]]
    report.check("chain_last_stage", not synchronizer_ends,
                 f"chains ending on a synchronizer's first stage: {synchronizer_ends}")
    report.check("reset_synchronizers", not (set(resets) & chained),
                 f"{len(resets)} asynchronous-reset flops, none in chains")
    lengths = sorted(len(m) for m, _, _ in chains.values())
    print(f"      {report.level:9s} chain lengths {lengths}")

    enable = pin_net.get(("PIN", "scan_en"))
    loads = len([t for t in nets.get(enable, []) if t[0] != "PIN"])
    report.check("scan_enable_tree", 0 < loads <= SCAN_EN_FANOUT,
                 f"scan_en port net drives {loads} loads, at most {SCAN_EN_FANOUT}")


def check_level(directory):
    placed = os.path.join(directory, "place", "placed.def")
    outline_path = os.path.join(directory, "place", "outline.txt")
    for path in (placed, outline_path):
        if not os.path.exists(path):
            print(f"FAIL  {os.path.basename(directory):9s} inputs                 {path} is missing")
            return 1
    outline = read_outline(outline_path)
    level = outline["level"]
    report = Report(level)
    target = TARGETS[level]
    settings = read_config(os.path.join(ROOT, "flow", level, "config.mk"))

    lefs = list(LEFS)
    blocks = {"fakeregfile_128x64"}
    if level == "csc_top":
        views = os.path.join(os.path.dirname(os.path.abspath(directory)))
        lefs += [os.path.join(views, part, "views", f"{part}.lef") for part in ("csc_bank", "csc_miss")]
        blocks = {"csc_bank", "csc_miss"}
    sizes, outputs = read_lefs(lefs)
    design = read_def(placed)
    widths = bus_widths(design["pins"])

    check_layers(report, target, settings, design)
    check_utilization(report, target, outline, design, sizes)
    if level == "csc_top":
        check_top_partitions(report, design, sizes, outline)
    else:
        check_partition_macros(report, design, sizes, settings)
    check_keepouts(report, design, sizes, settings, blocks)
    check_pins(report, design, widths)
    check_chains(report, target, design, outputs)
    return report.failures


def main(directories):
    if not directories:
        print(__doc__)
        return 1
    failures = 0
    for directory in directories:
        try:
            failures += check_level(directory)
        except (OSError, KeyError, ValueError, IndexError) as error:
            print(f"FAIL  {os.path.basename(directory):9s} error                  {error!r}")
            failures += 1
    print(f"{'FLOORPLAN CHECK PASS' if failures == 0 else f'FLOORPLAN CHECK FAIL: {failures} checks'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
