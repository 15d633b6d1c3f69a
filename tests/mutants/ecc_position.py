#!/usr/bin/env python3
# ============================================================================
# ecc_position.py : data bit 29's position constant, proved unseen
# ============================================================================

import pathlib
import sys

import proof

# Mutant: csc_ecc_correct.sv:35, bit 4 of data bit 29's position (36 reads
# as 52) in g_half[1] of sub-bank 0. The proof covers every instance of the
# data-word corrector alike.
out_dir = pathlib.Path(sys.argv[1]).resolve()
out_dir.mkdir(parents=True, exist_ok=True)

mutant = proof.mutate(
    "rtl/csc_ecc_correct.sv",
    "localparam logic [CHECK_W-1:0] POSITION = CHECK_W'(data_position(j));",
    "localparam logic [CHECK_W-1:0] POSITION = CHECK_W'(data_position(j)) ^ ((j == 29) ? CHECK_W'(16) : CHECK_W'(0));",
    out_dir)

rtl = [proof.ROOT / "rtl" / name for name in ("csc_ecc_encode.sv", "csc_ecc_syndrome.sv", "csc_ecc_correct.sv")]
path = proof.ROOT / "tests/mutants/ecc_position.sv"
sources = " ".join(str(file) for file in rtl + [mutant, path])


def script(any_error):
    lines = []
    for name, flag in (("gold", 0), ("gate", 1)):
        lines += [f"read_slang {sources} --top ecc_position_path -G MUTANT={flag} -G ANY_ERROR={any_error}",
                  "hierarchy -top ecc_position_path",
                  "proc",
                  "flatten",
                  f"rename ecc_position_path {name}",
                  f"design -stash {name}"]
    lines += ["design -copy-from gold -as gold gold",
              "design -copy-from gate -as gate gate",
              "miter -equiv -flatten gold gate miter",
              "hierarchy -top miter",
              "flatten",
              "techmap",
              "opt -fast",
              "abc -g AND",
              "opt_clean",
              "write_aiger -zinit miter.aig"]
    return "\n".join(lines) + "\n"




# The miter's one output is high where the two corrections differ. ABC's
# iprove settles the XOR trees that a plain SAT call does not finish.
def prove(name, any_error):
    (out_dir / f"{name}.ys").write_text(script(any_error))
    status, log = proof.run(["yosys", "-q", "-s", f"{name}.ys"], out_dir / f"{name}_yosys.log", out_dir)
    if status != 0:
        proof.fail(f"ecc_position: synthesis of the miter failed (see {out_dir}/{name}_yosys.log)")
    status, log = proof.run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; iprove -v"],
                            out_dir / f"{name}_abc.log", out_dir)
    if status != 0:
        proof.fail(f"ecc_position: ABC failed (see {out_dir}/{name}_abc.log)")
    if "UNSATISFIABLE" in log:
        return True
    if "SATISFIABLE" in log:
        return False
    proof.fail(f"ecc_position: ABC gave no verdict (see {out_dir}/{name}_abc.log)")


# Proof: injected errors only
if not prove("ecc_position", 0):
    proof.fail(f"ecc_position: the mutant differs under an injected error (see {out_dir}/ecc_position_abc.log)")

# Control: a free error pattern must give a counterexample
if prove("ecc_position_control", 1):
    proof.fail(f"ecc_position: the control run with a free error pattern found no difference")

proof.passed("ecc_position: equal under every injected error, differs under a free one")
