#!/usr/bin/env python3
# ============================================================================
# flat_report.py : slack and port-register clocks of the flat runs
# ============================================================================
"""Judges the results that flat_timing.tcl wrote, one folder a run.

usage: flat_report.py timing RUN_DIR...
       flat_report.py skew RUN_DIR...

timing: setup and hold slack of the paths inside the block, in each mode
and corner, must not be negative, and every loaded net must carry
parasitics. Port paths are reported beside them.
skew: at each corner, the mean clock insertion delay at the port registers
of every partition instance lies within 30 ps of the mean at the top's port
registers, the skew between levels that the partition port budgets allow.
A run folder without its results fails.
"""

import csv
import os
import statistics
import sys

LEVEL_SKEW_LIMIT_PS = 30.0


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return None if text in ("none", "", None) else float(text)


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:11s} {detail}")
    return 0 if ok else 1


def timing(runs):
    failures = 0
    for run in runs:
        path = os.path.join(run, "figures.tsv")
        if not os.path.exists(path):
            failures += report(False, "flat", f"{run}: no figures.tsv (see the run's log)")
            continue
        row = read_table(path)[0]
        setup = number(row["setup_wns_ps"])
        hold = number(row["hold_wns_ps"])
        basis = [] if row["propagated"] == "1" else ["ideal clocks"]
        unannotated = 0
        if row["parasitics"] == "0":
            basis.append("no parasitics")
        else:
            unannotated = int(row["unannotated"])
            basis.append(f"{unannotated} loaded nets without parasitics")
        ok = setup is not None and hold is not None and setup >= 0 and hold >= 0 and unannotated == 0
        failures += report(ok, "flat", f"{row['mode']:5s} {row['corner']:4s} setup WNS {row['setup_wns_ps']} ps, "
                                       f"TNS {row['setup_tns_ps']} ps, hold WNS {row['hold_wns_ps']} ps, "
                                       f"TNS {row['hold_tns_ps']} ps ({', '.join(basis)})")
        print(f"      {'':11s} {row['mode']:5s} {row['corner']:4s} with port paths: setup WNS "
              f"{row['port_setup_wns_ps']} ps, hold WNS {row['port_hold_wns_ps']} ps (judged at the top's sign-off)")
    return failures


def skew(runs):
    failures = 0
    for run in runs:
        figures = os.path.join(run, "figures.tsv")
        table = os.path.join(run, "port_clocks.tsv")
        if not (os.path.exists(figures) and os.path.exists(table)):
            failures += report(False, "skew", f"{run}: no figures.tsv or port_clocks.tsv")
            continue
        row = read_table(figures)[0]
        name = f"{row['mode']} {row['corner']}"
        if row["propagated"] != "1":
            failures += report(False, "skew", f"{name}: the inputs have no clock tree, so insertion is not measured")
            continue

        arrivals = {}
        for entry in read_table(table):
            if entry["clock"] == "clk":
                arrivals.setdefault(entry["level"], []).append(float(entry["arrival_ps"]))
        if "top" not in arrivals or len(arrivals) < 2:
            failures += report(False, "skew", f"{name}: port registers found on {sorted(arrivals)} only")
            continue

        top_mean = statistics.fmean(arrivals["top"])
        for level in sorted(arrivals, key=lambda item: (item != "top", item)):
            values = arrivals[level]
            mean = statistics.fmean(values)
            line = (f"{name}: {level:8s} {len(values):5d} port registers, insertion mean {mean:7.1f} ps, "
                    f"min {min(values):7.1f}, max {max(values):7.1f}")
            if level == "top":
                print(f"       {'':11s} {line}")
                continue
            offset = mean - top_mean
            failures += report(abs(offset) <= LEVEL_SKEW_LIMIT_PS, "skew",
                               f"{line}, {offset:+.1f} ps from the top (limit {LEVEL_SKEW_LIMIT_PS:.0f})")
        every = [value for values in arrivals.values() for value in values]
        print(f"       {'':11s} {name}: all port registers span {max(every) - min(every):.1f} ps")
    return failures


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("timing", "skew"):
        sys.exit(__doc__)
    failures = timing(sys.argv[2:]) if sys.argv[1] == "timing" else skew(sys.argv[2:])
    print(f"{'FAIL' if failures else 'PASS'}  {sys.argv[1]:11s} {len(sys.argv) - 2} runs, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
