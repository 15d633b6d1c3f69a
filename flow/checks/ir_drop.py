#!/usr/bin/env python3
# ============================================================================
# ir_drop.py : static drop of top and partition added per rail
# ============================================================================
"""Adds the static IR drop of the top and of its worst partition on each rail.

usage: ir_drop.py --out DIR --lef LEF... --lib LIB... --top LEVEL=DEF[,SPEF]
                  --part LEVEL=DEF[,SPEF]... [--reports DIR]

A level's drop is read from its sign-off report
(DIR/signoff_LEVEL/report.json, items drop/NET of the check ir; DIR is
build) where that run measured it, else estimated by flow/checks/ir_drop.tcl. The drops of the
levels add, since a partition's grid hangs from the top's. The top's worst
drop is added to each partition's worst, which is the bound wherever the
two lie. Exits 1 when a rail is over its limit or a level can't be judged.
"""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

LIMIT_PCT = 3.0
SHARES_PCT = {"top": 2.0, "partition": 1.0}
RAILS = ("VDD", "VSS")
TYPICAL_VOLTS = 0.7
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def from_report(level, reports, def_path):
    """Per-rail drop and level power from a sign-off report, or None. A
    report on another layout than the level's DEF is passed over."""
    path = os.path.join(reports, f"signoff_{level}", "report.json")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        report = json.load(handle)
    recorded = report.get("inputs", {}).get(os.path.relpath(os.path.abspath(def_path), ROOT))
    if recorded and recorded != digest(def_path):
        print(f"note   {level}: {path} judged another layout than {def_path}")
        return None
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        return None
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+)", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not all(rail in drops for rail in RAILS):
        return None
    power = report.get("figures", {}).get("power_mw")
    return {"drops": drops, "power_mw": power, "source": f"sign-off report {path}"}


def own_estimate(level, spec, arguments, block_power):
    """Runs ir_drop.tcl on the level's layout and reads its table."""
    def_path, _, spef = spec.partition(",")
    out = os.path.join(arguments.out, level)
    environment = dict(os.environ,
                       CHECK_ROOT=ROOT, CHECK_OUT=out, CHECK_DEF=def_path, CHECK_SPEF=spef,
                       CHECK_LEFS=" ".join(arguments.lef), CHECK_LIBS=" ".join(arguments.lib),
                       CHECK_SDC=os.path.join(ROOT, "constraints", f"{level}.func.sdc"),
                       CHECK_VOLTS=str(TYPICAL_VOLTS),
                       CHECK_BLOCK_POWER=" ".join(f"{name} {watts}" for name, watts in block_power.items()))
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "ir.log")
    script = os.path.join(ROOT, "flow", "checks", "ir_drop.tcl")
    table = os.path.join(out, "ir.tsv")
    power = os.path.join(out, "block_power.txt")
    inputs = [def_path, spef, script, environment["CHECK_SDC"]] + arguments.lef + arguments.lib

    # A table newer than every input, estimated with the same partition
    # power, is taken again: the top alone runs for over ten minutes.
    fresh = (os.path.exists(table) and os.path.exists(power)
             and open(power).read() == environment["CHECK_BLOCK_POWER"]
             and all(os.path.getmtime(path) < os.path.getmtime(table) for path in inputs if path))
    if not fresh:
        for old in (table, power):
            if os.path.exists(old):
                os.remove(old)
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(table):
            return None
        with open(power, "w") as handle:
            handle.write(environment["CHECK_BLOCK_POWER"])
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    drops = {row["net"]: float(row["drop_pct"]) for row in rows}
    basis = "placement wires" if not spef else "extracted wires"
    return {"drops": drops, "power_mw": float(rows[0]["power_mw"]),
            "source": f"own estimate ({basis}, default activity), {os.path.relpath(log, ROOT)}"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", nargs="+", required=True)
    parser.add_argument("--reports", default=os.path.join(ROOT, "build"))
    arguments = parser.parse_args()

    failures = 0
    levels = {}
    for item in arguments.part + [arguments.top]:
        level, spec = item.split("=", 1)
        levels[level] = spec
    top_name = arguments.top.split("=", 1)[0]

    missing = [path for path in arguments.lef + arguments.lib if not os.path.exists(path)]
    missing += [spec.split(",")[0] for spec in levels.values() if not os.path.exists(spec.split(",")[0])]
    for path in missing:
        print(f"FAIL  ir           input {path} is missing")
    if missing:
        sys.exit(1)

    results = {}
    for level, spec in levels.items():
        found = from_report(level, arguments.reports, spec.split(",")[0])
        if found is None:
            block_power = {name: results[name]["power_mw"] for name in results} if level == top_name else {}
            if None in block_power.values():
                print(f"FAIL  ir           {level}: a partition's report gives no power_mw to load the top with")
                failures += 1
                continue
            found = own_estimate(level, spec, arguments, block_power)
        if found is None:
            print(f"FAIL  ir           {level}: no sign-off report with its drop, and the own estimate failed")
            failures += 1
            continue
        results[level] = found
        share = SHARES_PCT["top" if level == top_name else "partition"]
        drops = ", ".join(f"{rail} {found['drops'][rail]:.2f}%" for rail in RAILS)
        print(f"       {level:9s} {drops} (share {share:.1f}%), from {found['source']}")

    if top_name in results:
        for part in levels:
            if part == top_name or part not in results:
                continue
            for rail in RAILS:
                total = results[top_name]["drops"][rail] + results[part]["drops"][rail]
                ok = total <= LIMIT_PCT
                print(f"{'PASS' if ok else 'FAIL'}  ir           {rail} {top_name} + {part}: "
                      f"{results[top_name]['drops'][rail]:.2f}% + {results[part]['drops'][rail]:.2f}% = "
                      f"{total:.2f}% (limit {LIMIT_PCT:.1f}%)")
                failures += not ok
    if len(results) != len(levels):
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'}  ir           {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
