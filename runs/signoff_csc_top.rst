=====================
Sign-off of the top
=====================

The top was judged by a whole run of ``signoff run signoff/csc_top.toml
--record`` on its routed DEF and its GDS, which holds the four banks and
the miss partition (run ``top-9`` of ``runs.csv``). The partitions entered
through their routed LEF, their Liberty views of each corner and their
GDS. Every layout and timing check that had ended when this record was
written passed, among them slack at every mode and corner, clocks,
electrical, routing and LVS. Structure, crossings, coverage and the
gate-level runs failed, and each stands in ``signoff/pending``.

The latest whole run, ``signoff run signoff/csc_top.toml -j 6`` at commit
``234356e`` on the layout of run ``top-10`` (RTL freeze ``a59d68c``), took
147 minutes, most of it in the DRC deck (288 of 1,440 windows sampled).
It passed 28 checks: structure, crossings (every crossing listed), slack
(setup +68.3 ps, hold +8.3 ps), clocks, electrical, routing, DRC, LVS, IR,
power (493.4 mW), coverage, the bench, gate-level runs (24 of 24) and
mutants (28 of 30, 20 of 20). ``levels`` stayed open, because the miss
partition's report it read was the OPEN run of ``6603965``; the later miss
run at ``d93ea91`` ended SIGNOFF PASS. ``record`` failed, since the run was
made without ``--record`` and ``runs/signoff.csv`` has no row for the top;
it is listed in ``signoff/pending``. The verdict was SIGNOFF FAIL.

The record below is of the earlier run ``top-9``, before the RTL freeze.

1. Verdict
==========

The lines below are the run's own, shortened, in the order they ended.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    5 of 6 items passed        unread_input: 87, first bs_fill_data[141]
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   ERROR coverage     1 of 2 items passed        test=output does not pass
   PASS  rtl          6 of 6 items passed
   FAIL  crossings    2 of 3 items passed        unlisted/func: 6295 crossings
   PASS  macros       11 of 11 items passed
   OPEN  bench        15 of 16 items passed      run/test=output (pending)
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   OPEN  mutants      0 of 1 items passed        test=output does not pass (pending)
   FAIL  gatesim      0 of 24 items passed       csc_subbank_outq.sv:99 from every start

The DRC deck and the check of the levels were still running after 75
minutes when this record was written. The check of the levels cannot pass:
both partitions' own runs ended FAIL on checks of the function group.

2. Causes
=========

The crossings check found the backing-store FIFOs, the reset
synchronizers and the scan inputs without a ``[[crossing]]`` entry. The
functional SDC takes setup off the scan inputs, so the check counts them
as asynchronous there. Entries for each were written into
``signoff/csc_top.toml`` after the run, from the drafts that the check left
and the structure of ``csc_bsif``, and have not yet been through a run.
The unread inputs start with the bits of the fill format beyond the fill
register and belong to the top's RTL.

3. Not checked
==============

Flat timing across the levels is not part of this run: the top is timed on
the partitions' models, which carry the partitions' derates a second time
(``runs/route_top.rst``). The memories have no layout and a typical view
only.
