#!/usr/bin/env python3
# ============================================================================
# write_case.py : bank floorplan with a moved macro, pin and strap
# ============================================================================
"""Writes a build folder whose bank differs from BASE in three items.

usage: write_case.py BASE OUT

OUT/csc_bank/final/csc_bank.def is a copy of the bank's final DEF in BASE
with the first fakeregfile_128x64 macro and the first signal pin moved one
site to the east and the first VDD stripe wire removed. The miss partition,
the top and the partition views are links to BASE. OUT/expected.txt holds
the lines that the floorplan comparison must print for the three changes,
and nothing else may differ.
"""

import os
import re
import sys

LEVEL = "csc_bank"
MEMORY = "fakeregfile_128x64"

PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
STRIPE = re.compile(r"^\s+NEW (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base, out = sys.argv[1:]
    source = os.path.join(base, LEVEL, "final", f"{LEVEL}.def")
    with open(source) as handle:
        lines = handle.readlines()

    # Units and site width
    units = step = None
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["ROW"] and "STEP" in words:
            step = int(words[words.index("STEP") + 1])
            break
    if not units or not step:
        sys.exit(f"{source}: no UNITS or no ROW with a STEP")
    digits = max(3, len(str(units)) - 1)

    def xy(x, y):
        return f"({x / units:.{digits}f}, {y / units:.{digits}f})"

    expected = []
    section = None
    pin = None
    net = None
    macro_done = pin_done = stripe_done = False
    removed = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None

        # First memory macro one site east
        elif section == "COMPONENTS" and not macro_done and words[:1] == ["-"] and words[2] == MEMORY:
            match = PLACEMENT.search(line)
            x, y = int(match.group(2)), int(match.group(3))
            lines[index] = line[:match.start(2)] + str(x + step) + line[match.end(2):]
            name = words[1].replace("\\", "")
            expected.append(f"instance {name}: location {xy(x, y)} in A, {xy(x + step, y)} in B")
            macro_done = True

        # First signal pin one site east, a single rectangle placed N
        elif section == "PINS" and not pin_done:
            if words[0] == "-":
                pin = {"name": words[1].replace("\\", ""), "signal": "USE SIGNAL" in line, "rects": []}
            elif pin and pin["signal"] and words[:2] == ["+", "LAYER"]:
                pin["rects"].append((words[2], [int(words[i]) for i in (4, 5, 8, 9)]))
            elif pin and pin["signal"] and len(pin["rects"]) == 1 and PLACEMENT.search(line):
                match = PLACEMENT.search(line)
                x, y = int(match.group(2)), int(match.group(3))
                if match.group(4) == "N":
                    lines[index] = line[:match.start(2)] + str(x + step) + line[match.end(2):]
                    layer, (left, bottom, right, top) = pin["rects"][0]
                    for moved, side in ((0, "A"), (step, "B")):
                        expected.append(f"pin {pin['name']}: shape {layer} {xy(x + moved + left, y + bottom)} "
                                        f"{xy(x + moved + right, y + top)} only in {side}")
                    pin_done = True

        # First VDD stripe wire removed
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            elif net == "VDD" and not stripe_done:
                match = STRIPE.match(line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    ends = sorted([(int(x1), int(y1)), (int(x2), int(y2))])
                    removed = index
                    expected.append(f"VDD {layer} STRIPE wire width {int(width) / units:.{digits}f} "
                                    f"{xy(*ends[0])} {xy(*ends[1])} only in A")
                    stripe_done = True

    if not (macro_done and pin_done and stripe_done):
        sys.exit(f"{source}: found macro {macro_done}, pin {pin_done}, stripe {stripe_done}")
    del lines[removed]

    # Bad bank and links to the rest of the base
    os.makedirs(os.path.join(out, LEVEL, "final"), exist_ok=True)
    with open(os.path.join(out, LEVEL, "final", f"{LEVEL}.def"), "w") as handle:
        handle.writelines(lines)
    links = [os.path.join(level, "final", f"{level}.def") for level in ("csc_miss", "csc_top")]
    links += [os.path.join(part, "views", f"{part}.lef") for part in ("csc_bank", "csc_miss")]
    for link in links:
        target = os.path.join(out, link)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(base, link)), target)
    with open(os.path.join(out, "expected.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    print(f"{out}: {LEVEL} with one macro and one pin moved by {step} DEF units "
          f"({step / units:.{digits}f} um at {units} per micron) and one VDD stripe removed")


if __name__ == "__main__":
    main()
