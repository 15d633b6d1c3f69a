==============================
Release Runs of Both Revisions
==============================

Release 1.0 is to hold both revisions of the credit state cache, the base
and the credit reclaim revision, each signed off at every level on one
floorplan. One ``make signoff`` on a clean checkout of commit ``4d52a4a``
(section 1) gave SIGNOFF PASS at every level of both revisions, and every
own check and the floorplan comparison passed in it. After that run the
reclaim revision's sweep registers were moved to other offsets, which
changes the revision bank's RTL and layout (section 7). Release 1.0 is
therefore to be made again from a commit that holds the move. The base's
sources, layouts and figures are not changed by it. An earlier release
run, at commit ``2c2dbe0``, showed two faults in the run's own order, both
fixed before the second run (section 5).

1. The run
==========

``make signoff`` ran in a clean clone of ``4d52a4a`` with an empty build
folder, from 12:05 to 16:59, beside nothing else. Its phases, read from
its log and the times of its folders, are listed below.

======================================================  ======  ======
Phase                                                   Start   End
======================================================  ======  ======
Layout of both revisions, three levels at a time,       12:05   12:21
with the revision top's ECO
Sign-off of the four partition runs side by side, and   12:21   13:15
the hand-off files of both revisions
Scan, X-propagation and the flat timing of both         13:15   13:35
revisions
Base top's sign-off, alone                              13:35   15:22
Revision top's sign-off, alone                          15:22   16:58
Layout targets and floorplan comparison                 16:58   16:59
======================================================  ======  ======

Used memory, logged every 30 s, peaked at 37.9 GB of 47 while the four
partition runs and the hand-off files ran side by side, and at 29.8
GB during the tops, one at a time.

Every layout equals the development build's byte for byte: the synthesized
netlists and final DEFs of the base's ``csc_bank``, ``csc_miss`` and
``csc_top`` (``route-10``, ``route-8``, ``top-21``) and of the revision's
``csc_bank`` (``reclaim-route-5``) and ECO'd ``csc_top``
(``reclaim-top-2``), and so also those of the first release run.

2. Sign-off
===========

The sign-off runs are given below (``signoff-7`` for the base,
``signoff-5r`` for the revision, each with ``--record``). The revision's
miss run is ``csc_miss-reclaim``: the base's miss layout against the
revision's bench.

==================  ========  ======  =========  =========  ========  =====  ======
Level               Verdict   Checks  Setup SS   Hold FF    Power     IR     Cells
==================  ========  ======  =========  =========  ========  =====  ======
csc_bank            PASS      28      +18.6 ps   +7.6 ps    104.5 mW  0.81%  27,349
csc_miss            PASS      28      +2.3 ps    +5.3 ps    37.4 mW   0.78%  49,345
csc_top             PASS      29      +53.9 ps   +10.3 ps   494.6 mW  1.90%  86,050
csc_bank-reclaim    PASS      28      +15.4 ps   +5.2 ps    104.8 mW  0.81%  30,109
csc_miss-reclaim    PASS      27      +2.3 ps    +5.3 ps    37.4 mW   0.78%  49,345
csc_top-reclaim     PASS      29      +46.6 ps   +10.3 ps   496.0 mW  1.91%  86,050
==================  ========  ======  =========  =========  ========  =====  ======

Each figure equals that of the same level in the first release run
(``signoff-6``, ``signoff-3r``) and in the development build
(``signoff-4r`` for the revision's miss run), and ``runs/signoff.csv``
did not change. The base top's run took 107 minutes, about 60 of them in
the DRC deck's 288 windows, and the revision top's 96. The revision top's
``levels`` check now finds both partition runs passing (the revision's
bank and miss runs), and its ``frozen`` check counts 18 cells resized and
none added, removed or moved against the base's final DEF. Its coverage was
99.3% of lines and 98.9% of branches, its mutants 28 of 30 and 20 of 20,
and its bench took 875 s from the run's start to pass. Its run, shortened,
follows.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 583 s
   PASS  slack        42 of 42 items passed, 706 s
   PASS  bench        16 of 16 items passed, 875 s
   PASS  coverage     3 of 3 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 2967 s
   PASS  drc          3 of 3 items passed, 5750 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_top-reclaim: 29 passed; not applicable: lock, antenna,
   rebuilt, faults, record

3. Own checks, hand-off files and floorplans
============================================

Scan (13 chains of the top shifted, 0 wrong; 2 chains of each partition),
X-propagation (5 control outputs of RTL and netlist, 0 unknown) and flat
timing passed (``checks-7``). Flat timing across the levels read, for the
base, func slow setup +15.5 ps and fast hold +5.9 ps, and for the
revision the same two figures; shift mode's hold was +20.3 ps (base) and
+21.8 ps (revision) at the slow corner and +5.9 ps at the fast. The layout
targets, run after both tops, read:
SLVT 6.4% (15,594 of 244,791 cells), utilization 0.580 and 0.620 of
the partitions' cores (0.636 and 0.697 in the layout), plain channels 9.88
and 10.02 um, port-register insertion -14.1 to +11.0 ps from the top's mean
at the slow corner, 244,791 cells and 43 memories, and IR from the sign-off
reports: VSS 1.90% + 0.81% = 2.71% and VDD 1.81% + 0.80% = 2.62% for the
top and a bank, against 3%.

Both revisions' hand-off files were written for every level: GDS, LEF,
Liberty of each corner, netlist, SPEF and a stand-alone SDC for each mode
and corner. The floorplan comparison read both revisions' final DEFs at
every level and found no difference:
at the top, 3,445 rows, four bank and one miss partition, 957 pins
(985 shapes), 18,992 VDD and 19,040 VSS grid wires and 2 placement
blockages; in the bank, 639 rows, 10 memories, 551 pins and 10 placement
blockages; in the miss partition, 429 rows, 3 memories and 1,431 pins.

4. How it is rebuilt
====================

``make signoff`` from a clean checkout of ``4d52a4a`` (or of the commit
that records this run, which changes only the records) remakes every
result above. It needs about five hours on this machine's 15 cores and
47 GB, with the two tops one after the other.

5. The first release run, at ``2c2dbe0``
========================================

The first release run (06:26 to 11:29 the same day, with ``signoff-6``,
``signoff-3r`` and checks named ``checks-6``) rebuilt the same layouts and gave the figures above at every
base level and at the revision's bank. It showed two faults of the run's
own order.

* It started the revision top's sign-off 20 minutes after the base top's,
  and a CI run was started beside them. Used memory reached 48.3 GB of
  48.3, and the kernel's out-of-memory killer stopped the base top's
  sign-off process 33 minutes into its run. That run was repeated alone
  and passed. Commit ``6781177`` runs the two tops one after the other.
* The revision took the base's miss sign-off over with its layout. The
  miss partition is tested where it stands, by the top's bench, which reads
  the whole RTL, the bank's included, so the revision top failed
  ``levels``:

  .. code-block:: text

     FAIL  levels       1 of 2 items passed, 0 s
             fail csc_miss: build/signoff_csc_miss/report.json says PASS, but
             changed since: rtl/csc_subbank.sv, rtl/csc_bank_counter.sv,
             rtl/csc_bank_cfg.sv, rtl/csc_bank.sv
     SIGNOFF FAIL csc_top-reclaim (not signed off): 28 passed; failed: levels;
     not applicable: lock, antenna, rebuilt, faults, record

  Commits ``697284b`` and ``ec467c2`` judge the miss partition again in the
  copy, as ``csc_miss-reclaim`` (``eco/reclaim/55-miss-signoff.patch``),
  with the revision's bench. A ``[frozen]`` table was tried for it and left
  out, since its start would be the partition's own final DEF, which
  sign-off refuses.

Its layout targets read the top's IR from the top's own estimate (2.80%
VSS against 3%), since the base top's report was missing when they ran.
The second run runs them after both tops.

6. Open
=======

The run at ``4d52a4a`` signed off every level of both revisions. The items
below stayed open or listed after it; the README gives each with its
record.

* The base's ``config`` run failed unchanged on the revision, since 0x208
  was a sub-bank's sweep control register (closed after the run, section
  7).
* The revision bank's utilization is 61.1% of the fixed core at synthesis,
  against about 63%, and the drop adds 9.5% cell area, against about 8%.
* The top's global route ends with 2 gcell edges one track over capacity,
  which the detailed router clears.
* Three mutant survivors, the IR figure as a bound, and the bench's time
  close to its 40 s limit.
* The lock check is not applicable in the revision's copy, which has no
  reference folder beside it.

7. After the run
================

The sweep's registers were moved from offsets 0x08 to 0x0E to offsets 0x10
to 0x16 of each sub-bank, so that the base's ``config`` run passes
unchanged on the revision (*Credit Reclaim Revision*, section 8). The
revision bank was laid out again (``reclaim-route-6``), the reused top's
ECO was run again on its views (``reclaim-top-3``), and every level of the
revision was signed off again in the development build (``signoff-6r``).
No file of the base changed. Release 1.0 needs one more ``make signoff``
on a clean checkout of a commit that holds the move.
