#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models under every threshold voltage
# ============================================================================
"""Writes one Verilog file of ASAP7 cell models for gate-level simulation.

usage: cell_models.py OUTPUT

The kit ships behavioural models of its RVT cells only. The LVT and SLVT
cells behave alike, so each model is written three times under the names of
the three flavours. The user-defined primitives that several kit files repeat
are written once. Physical cells (taps, fillers, decaps) get empty modules.
"""

import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
CELL_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
FLAVOURS = ["R", "L", "SL"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_R$")


def blocks(text, opening, closing):
    """Each block from OPENING NAME to CLOSING, by name."""
    found = {}
    for match in re.finditer(rf"^\s*{opening}\s+(\w+)(.*?)^\s*{closing}\b", text, re.M | re.S):
        found.setdefault(match.group(1), match.group(0).strip())
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    primitives = {}
    modules = {}
    for name in KIT_FILES:
        path = os.path.join(MODELS, name)
        if not os.path.exists(path):
            sys.exit(f"cell models: {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for key, block in blocks(text, "primitive", "endprimitive").items():
            primitives.setdefault(key, block)
        for key, block in blocks(text, "module", "endmodule").items():
            modules.setdefault(key, block)

    with open(CELL_LEF) as handle:
        physical = sorted(name for name in re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M)
                          if PHYSICAL.match(name) and name not in modules)

    with open(sys.argv[1], "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for block in primitives.values():
            out.write(block + "\n\n")
        for flavour in FLAVOURS:
            suffix = f"_ASAP7_75t_{flavour}"
            out.write("`celldefine\n")
            for name, block in modules.items():
                renamed = re.sub(r"_ASAP7_75t_R\b", suffix, block, count=1)
                out.write(renamed + "\n\n")
            for name in physical:
                out.write(f"module {name[:-len('_ASAP7_75t_R')]}{suffix};\nendmodule\n\n")
            out.write("`endcelldefine\n\n")
    print(f"cell models: {len(modules)} cells x {len(FLAVOURS)} flavours, "
          f"{len(primitives)} primitives, {len(physical)} physical cells -> {sys.argv[1]}")


if __name__ == "__main__":
    main()
