#!/usr/bin/env python3
# ============================================================================
# layout_targets.py : SLVT share, cells, utilization and channels
# ============================================================================
"""Targets of the specification that sign-off does not measure.

usage: layout_targets.py CHECK --lef LEF... --top csc_top=DEF --part LEVEL=DEF...
                         [--netlist LEVEL=NETLIST...] [--config LEVEL=CONFIG...]

CHECK is slvt, cells, utilization or channels. The top's DEF gives how many
instances of each partition the block holds. Each check prints PASS or FAIL
lines with its figures and exits 1 on a failure or a missing input.
"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SLVT_LIMIT = 0.28                 # share of all standard cells
PLANNED_CELLS = 270000            # placed cells of the block, planned
CELL_RATIO = 1.5                  # most cells, as a multiple of the plan
MEMORIES = 43                     # SRAM macros in the block
MEMORY = "fakeregfile_128x64"
UTILIZATION = {"csc_bank": 0.58, "csc_miss": 0.62}
UTILIZATION_TOLERANCE = 0.01
CHANNEL_LIMIT = 12.0              # um, plain channels between partitions
INSTANCES = {"csc_bank": 4, "csc_miss": 1}


class Checks:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:12s} {detail}")
        self.failures += not ok

    def finish(self, name):
        print(f"{'FAIL' if self.failures else 'PASS'}  {name:12s} {self.failures} failures")
        sys.exit(1 if self.failures else 0)


def pairs(items, option):
    found = {}
    for item in items:
        if "=" not in item:
            sys.exit(f"{option} takes LEVEL=PATH, not {item}")
        level, path = item.split("=", 1)
        found[level] = path
    return found


def load(arguments, checks):
    """DEF of each level and the instance count of each level in the block."""
    missing = [path for path in arguments.lef + list(arguments.levels.values()) if not os.path.exists(path)]
    if missing:
        for path in missing:
            checks.result("inputs", False, f"{path} is missing")
        checks.finish(arguments.check)
    sizes = layout.macro_sizes(arguments.lef)
    designs = {}
    for level, path in arguments.levels.items():
        print(f"input  {level}: {path}")
        designs[level] = layout.read_def(path)
    counts = {arguments.top_name: 1}
    top = designs[arguments.top_name]
    placed = Counter(component["master"] for component in top["components"])
    for level in arguments.parts:
        counts[level] = placed.get(level, 0)
    return sizes, designs, counts


def cell_counts(design, sizes, levels):
    macros = {name for name in sizes if name == MEMORY or name in levels}
    cells = layout.standard_cells(design, macros)
    flavours = Counter()
    for component in cells:
        match = layout.FLAVOUR.search(component["master"])
        flavours[match.group(1) if match else "other"] += 1
    memories = sum(1 for component in design["components"] if component["master"] == MEMORY)
    return len(cells), flavours, memories


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
def check_slvt(arguments, checks):
    sizes, designs, counts = load(arguments, checks)
    total = 0
    slvt = 0
    for level, design in designs.items():
        cells, flavours, _ = cell_counts(design, sizes, designs)
        share = flavours["SL"] / cells if cells else 0.0
        print(f"       {level:9s} x{counts[level]}  {cells:7d} cells  SLVT {flavours['SL']:6d} ({share:.1%})  "
              f"LVT {flavours['L']:6d}  RVT {flavours['R']:6d}")
        total += counts[level] * cells
        slvt += counts[level] * flavours["SL"]
    share = slvt / total if total else 1.0
    checks.result("slvt", total > 0 and share <= SLVT_LIMIT,
                  f"SLVT {slvt} of {total} cells = {share:.1%} (limit {SLVT_LIMIT:.0%})")
    checks.finish("slvt")


# ----------------------------------------------------------------------------
# Cells across the levels
# ----------------------------------------------------------------------------
def check_cells(arguments, checks):
    sizes, designs, counts = load(arguments, checks)
    total = 0
    memories = 0
    for level, design in designs.items():
        cells, _, level_memories = cell_counts(design, sizes, designs)
        print(f"       {level:9s} x{counts[level]}  {cells:7d} cells  {level_memories:2d} memories")
        total += counts[level] * cells
        memories += counts[level] * level_memories
    for level in arguments.parts:
        expected = INSTANCES.get(level, 1)
        checks.result("instances", counts[level] == expected,
                      f"{counts[level]} of {level} in {arguments.top_name} (planned {expected})")
    limit = int(PLANNED_CELLS * CELL_RATIO)
    checks.result("cells", 0 < total <= limit,
                  f"{total} cells in the block (planned {PLANNED_CELLS}, limit {limit})")
    checks.result("memories", memories == MEMORIES, f"{memories} memories in the block (planned {MEMORIES})")
    checks.finish("cells")


# ----------------------------------------------------------------------------
# Utilization of the partitions
# ----------------------------------------------------------------------------
def netlist_area(path, sizes):
    """Standard-cell and macro area of a synthesized netlist. Flops count at
    the size of their scan twins, which the layout puts in their place."""
    cells = Counter()
    with open(path) as handle:
        for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", handle.read(), re.M):
            if match.group(1) in sizes:
                cells[match.group(1)] += 1
    cell_area = 0.0
    macro_area = 0.0
    for master, count in cells.items():
        twin = re.sub(r"^DFFHQN(x\d+)_", r"SDFH\1_", master)
        width, height = sizes.get(twin, sizes[master])
        if master == MEMORY:
            macro_area += count * width * height
        else:
            cell_area += count * width * height
    return cell_area, macro_area


def core_margin(path):
    """CORE_MARGIN of a flow settings file or of a file it includes from
    beside it ($(dir $(DESIGN_CONFIG))); None if neither sets it."""
    margin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+CORE_MARGIN\s*\??=\s*([0-9.]+)", line)
            if match:
                margin = float(match.group(1))
            include = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
            if include:
                included = core_margin(os.path.normpath(os.path.join(os.path.dirname(path), include.group(1))))
                margin = included if included is not None else margin
    return margin


def check_utilization(arguments, checks):
    sizes, designs, _ = load(arguments, checks)
    netlists = pairs(arguments.netlist, "--netlist")
    configs = pairs(arguments.config, "--config")
    for level, target in UTILIZATION.items():
        inputs = [netlists.get(level), configs.get(level)]
        if level not in designs or None in inputs or not all(os.path.exists(path) for path in inputs):
            checks.result("utilization", False, f"{level}: DEF, netlist or flow settings missing")
            continue
        print(f"input  {level}: {netlists[level]}, {configs[level]}")
        cell_area, macro_area = netlist_area(netlists[level], sizes)
        margin = core_margin(configs[level])
        if margin is None:
            checks.result("utilization", False, f"{level}: {configs[level]} sets no CORE_MARGIN")
            continue
        x0, y0, x1, y1 = layout.core_box(designs[level], margin)
        core = (x1 - x0) * (y1 - y0)
        figure = (cell_area + macro_area) / core
        placed = sum((box[2] - box[0]) * (box[3] - box[1]) for box in
                     (layout.footprint(component, sizes) for component in designs[level]["components"]
                      if component["placed"] and not layout.PHYSICAL.match(component["master"])))
        checks.result("utilization", abs(figure - target) <= UTILIZATION_TOLERANCE,
                      f"{level}: ({cell_area:.1f} + {macro_area:.1f} um2) / {core:.1f} um2 core = {figure:.3f} "
                      f"(target {target:.2f} +- {UTILIZATION_TOLERANCE:.2f}); layout {placed / core:.3f}")
    checks.finish("utilization")


# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_channels(arguments, checks):
    sizes, designs, _ = load(arguments, checks)
    top = designs[arguments.top_name]
    boxes = {component["name"]: layout.footprint(component, sizes) for component in top["components"]
             if component["master"] in arguments.parts and component["placed"]}
    rows = [layout.row_box(row, sizes) for row in top["rows"]]

    # Facing pairs: an overlap along one axis, a gap along the other, and no
    # third partition inside the gap.
    channels = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if min(a[3], b[3]) > max(a[1], b[1]) and b[0] >= a[2]:
                channels.append((first, second, b[0] - a[2], (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))))
            if min(a[2], b[2]) > max(a[0], b[0]) and b[1] >= a[3]:
                channels.append((first, second, b[1] - a[3], (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])))
    plain = 0
    for first, second, width, gap in sorted(channels, key=lambda item: item[2]):
        if any(overlaps(boxes[other], gap) for other in names if other not in (first, second)):
            continue
        holds_rows = any(overlaps(row, gap) for row in rows)
        if holds_rows:
            print(f"       {first} - {second}: {width:.2f} um, holds top rows (band, not a plain channel)")
            continue
        plain += 1
        checks.result("channel", width <= CHANNEL_LIMIT,
                      f"{first} - {second}: {width:.2f} um plain channel (limit {CHANNEL_LIMIT:.0f})")
    checks.result("partitions", len(boxes) == sum(INSTANCES.values()) and plain > 0,
                  f"{len(boxes)} partitions placed, {plain} plain channels")
    checks.finish("channels")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("check", choices=["slvt", "cells", "utilization", "channels"])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", nargs="+", default=[])
    parser.add_argument("--netlist", nargs="+", default=[])
    parser.add_argument("--config", nargs="+", default=[])
    arguments = parser.parse_args()

    top = pairs([arguments.top], "--top")
    parts = pairs(arguments.part, "--part")
    arguments.top_name = next(iter(top))
    arguments.parts = list(parts)
    arguments.levels = {**top, **parts}
    checks = Checks()
    {"slvt": check_slvt, "cells": check_cells, "utilization": check_utilization,
     "channels": check_channels}[arguments.check](arguments, checks)


if __name__ == "__main__":
    main()
