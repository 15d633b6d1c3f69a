#!/usr/bin/env python3
# ============================================================================
# xprop.py : judge of the four-state reset run
# ============================================================================
"""Reads the log of xprop_tb and judges each control output.

usage: xprop.py NAME LOG

Every control output must be known (0 or 1) at every sample from the end of
the minimum reset length to 200 clk cycles after release. An assertion that
fails after the release fails the run too; one that fails while the design
is still in reset is only reported, since a four-state start from X can make
a reset term unknown at the first edges. Exits 1 on a failure or when the
log is missing or incomplete.
"""

import os
import re
import sys

CONTROL_OUTPUTS = ["ing_ready", "fab_credit", "elig_valid", "bs_evict_valid", "bs_fill_credit"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    name, log_path = sys.argv[1:]
    if not os.path.exists(log_path):
        print(f"FAIL  xprop {name}: log {log_path} is missing")
        sys.exit(1)
    with open(log_path) as handle:
        log = handle.read()

    failures = 0
    results = {found[0]: found[1:] for found in re.findall(
        r"^XPROP (\w+) samples (\d+) unknown (\d+) first (\d+) high (\d+)", log, re.M)}
    for output in CONTROL_OUTPUTS:
        if output not in results:
            print(f"FAIL  xprop {name}: {output} was not sampled")
            failures += 1
            continue
        samples, unknown, first, high = (int(value) for value in results[output])
        ok = samples > 0 and unknown == 0
        detail = f"{unknown} of {samples} samples unknown" + (f", first at {first} ps" if unknown else "")
        print(f"{'PASS' if ok else 'FAIL'}  xprop {name}: {output:15s} {detail}, {high} samples high")
        failures += not ok

    release = re.search(r"^XPROP release at (\d+) ps", log, re.M)
    if not release or "XPROP DONE" not in log:
        print(f"FAIL  xprop {name}: the run did not finish ({log_path})")
        failures += 1
    else:
        release_ps = int(release.group(1))
        assertions = re.findall(r"^ERROR: (\S+): \[\w*Assert\w*\].*\n\s+Time: (\d+)", log, re.M)
        early = [where for where, time in assertions if int(time) < release_ps]
        late = [where for where, time in assertions if int(time) >= release_ps]
        if early:
            print(f"note  xprop {name}: {len(early)} assertions failed in reset, "
                  f"at {len(set(early))} places such as {sorted(set(early))[0]}")
        if late:
            print(f"FAIL  xprop {name}: {len(late)} assertions failed after the release, "
                  f"such as {sorted(set(late))[0]}")
            failures += 1
        errors = len(re.findall(r"^ERROR:", log, re.M)) - len(assertions)
        if errors:
            print(f"FAIL  xprop {name}: {errors} other errors in {log_path}")
            failures += 1

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  xprop {name}: {len(CONTROL_OUTPUTS)} control outputs, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
