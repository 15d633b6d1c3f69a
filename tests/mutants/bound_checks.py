#!/usr/bin/env python3
# ============================================================================
# bound_checks.py : testbench runs with the checks bound into the design
# ============================================================================

import json
import pathlib
import subprocess
import sys

import proof

# The sign-off bench may not reach inside the design, so these runs stand
# beside it: the same bench and runs, with tb/csc_tb_checks.sv added.
out_dir = pathlib.Path(sys.argv[1]).resolve()
threads = sys.argv[2] if len(sys.argv) > 2 else "2"
out_dir.mkdir(parents=True, exist_ok=True)

design = json.loads((proof.ROOT / "design.json").read_text())
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
files = (["rtl/macros/fakeregfile_128x64.sv", "tests/mutants/gate_cell.sv"]
         + design["files"] + bench["files"] + ["tb/csc_tb_checks.sv"])

# Build
build = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
         "--x-initial", "unique", "--x-assign", "unique", "-j", threads, "--Mdir", str(out_dir / "obj"),
         "--top-module", bench["top"], "-o", "bench", "-Itb", "-Irtl"] + files
status, log = proof.run(build, out_dir / "build.log", proof.ROOT)
if status != 0:
    proof.fail(f"the bench did not build (see {out_dir}/build.log)", "CHECKS")

# Runs
failed = []
for index, plusargs in enumerate(bench["plusargs"]):
    log_path = out_dir / f"run{index}.log"
    command = [str(out_dir / "obj/bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    try:
        status, log = proof.run(command, log_path, proof.ROOT, timeout=300)
    except subprocess.TimeoutExpired:
        status, log = 1, ""
    verdicts = [line for line in log.splitlines() if line.startswith("BENCH ")]
    good = status == 0 and verdicts and verdicts[-1] == "BENCH PASS" and "%Error" not in log
    if not good:
        failed.append(f"{plusargs} ({log_path})")
    print(f"{'pass' if good else 'FAIL'}  {plusargs}")

if failed:
    proof.fail(", ".join(failed), "CHECKS")
proof.passed(f"{len(bench['plusargs'])} runs with the bound checks", "CHECKS")
