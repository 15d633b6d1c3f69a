#!/usr/bin/env python3
# ============================================================================
# subbank_s1_write.py : s1_normal in s1_write, proved unseen
# ============================================================================

import pathlib
import sys

import proof

# Mutant: csc_subbank.sv:353, s1_normal stuck at 1 in
# 's1_normal && s1_type == OP_VOQ_WRITE'. The proof asserts that the mutated
# s1_write equals the original in every cycle, so that no register or output
# can differ. The macros start with any contents.
CHECKS = """
  always_comb begin
    assert (s1_write == (s1_type == OP_VOQ_WRITE));
  end
"""

# Control: the same change in s1_request is seen, since the fill slot's type
# field is OP_REQUEST.
CONTROL = """
  always_comb begin
    assert (s1_request == (s1_type == OP_REQUEST));
  end
"""

MODULES = ["csc_sram_1r1w", "csc_ecc_encode", "csc_ecc_syndrome", "csc_ecc_correct", "csc_subbank_opq",
           "csc_subbank_outq", "csc_subbank_missq", "csc_subbank_lookup", "csc_subbank_merge"]

out_dir = pathlib.Path(sys.argv[1]).resolve()
control_dir = out_dir / "control"
control_dir.mkdir(parents=True, exist_ok=True)

# the other modules' own assertions would be proof targets too
rtl = [proof.ROOT / "rtl/csc_pkg.sv", proof.ROOT / "rtl/csc_icg.sv", proof.ROOT / "rtl/macros/fakeregfile_128x64.sv"]
rtl += [proof.instrument(f"rtl/{name}.sv", "", out_dir) for name in MODULES]

subbank = proof.instrument("rtl/csc_subbank.sv", CHECKS, out_dir)
ok, log = proof.sby("subbank_s1_write", "csc_subbank", rtl + [subbank], out_dir)
if not ok:
    proof.fail(f"subbank_s1_write: not proved (see {out_dir}/subbank_s1_write.log)")

subbank = proof.instrument("rtl/csc_subbank.sv", CONTROL, control_dir)
ok, log = proof.sby("subbank_s1_write", "csc_subbank", rtl + [subbank], control_dir, depth=30)
if ok or "DONE (FAIL" not in log:
    proof.fail(f"subbank_s1_write: the control claim was not refuted (see {control_dir}/subbank_s1_write.log)")

proof.passed("subbank_s1_write: the mutated s1_write equals the original in every cycle; the control claim fails")
