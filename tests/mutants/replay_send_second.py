#!/usr/bin/env python3
# ============================================================================
# replay_send_second.py : replay's second-message send, proved unseen
# ============================================================================

import pathlib
import sys

import proof

# Mutant: csc_miss_replay.sv:348, '(state == REPLAY_SEND) && !first_valid'
# stuck at 1 in send_second. The mutated send_second feeds only msg_take,
# msg_valid, msg_data and the clear of second_valid, and in each of them
# send_first comes first. The mutant is therefore equal to the original
# wherever send_first is high or the two send_second agree, which the
# proof asserts in every cycle, beside the invariant that makes it
# inductive.
CHECKS = """
  logic send_second_mutant;

  assign send_second_mutant = second_valid && msg_available[replay_subbank];

  always_comb begin
    assert (!second_valid || state == REPLAY_SEND);
    assert (send_first || send_second_mutant == send_second);
  end
"""

# Control: without send_first's priority the claim is false.
CONTROL = """
  logic send_second_mutant;

  assign send_second_mutant = second_valid && msg_available[replay_subbank];

  always_comb begin
    assert (send_second_mutant == send_second);
  end
"""

out_dir = pathlib.Path(sys.argv[1]).resolve()
out_dir.mkdir(parents=True, exist_ok=True)

replay = proof.instrument("rtl/csc_miss_replay.sv", CHECKS, out_dir)
files = [proof.ROOT / "rtl/csc_pkg.sv", proof.ROOT / "rtl/csc_icg.sv",
         proof.ROOT / "rtl/csc_miss_apply.sv", replay]
ok, log = proof.sby("replay_send_second", "csc_miss_replay", files, out_dir)
if not ok:
    proof.fail(f"replay_send_second: not proved (see {out_dir}/replay_send_second.log)")
control_dir = out_dir / "control"
control_dir.mkdir(exist_ok=True)
replay = proof.instrument("rtl/csc_miss_replay.sv", CONTROL, control_dir)
ok, log = proof.sby("replay_send_second", "csc_miss_replay", files[:-1] + [replay], control_dir, depth=30)
if ok or "DONE (FAIL" not in log:
    proof.fail(f"replay_send_second: the control claim was not refuted (see {control_dir}/replay_send_second.log)")

proof.passed("replay_send_second: the mutated send_second changes no output or register; the control claim fails")
