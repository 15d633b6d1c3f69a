==============================
Release Runs of Both Revisions
==============================

Release 1.0 is commit ``7832b9f``. It holds both revisions of the credit
state cache, the base and the credit reclaim revision, each signed off at
every level on one floorplan. One ``make signoff`` on a clean checkout of
that commit (section 1) gave SIGNOFF PASS at every level of both
revisions, and every own check and the floorplan comparison passed in it.
Two earlier release runs are kept below: the run at ``4d52a4a`` signed off
the revision before its sweep registers moved (section 5), and the first
run, at ``2c2dbe0``, showed two faults in the run's own order, both fixed
before the second (section 6).

1. The run
==========

``make signoff`` ran in a clean clone of ``7832b9f`` with an empty build
folder, from 22:27 to 02:56 the next day (4 h 29 min), beside nothing
else but editing of the records. Its phases, read from its log and the
times of its folders, are listed below.

======================================================  ======  ======
Phase                                                   Start   End
======================================================  ======  ======
Layout of both revisions, three levels at a time,       22:27   22:40
with the revision top's ECO
Sign-off of the four partition runs side by side, and   22:40   23:28
the hand-off files of both revisions
Scan, X-propagation and the flat timing of both         23:28   23:45
revisions
Base top's sign-off, alone                              23:45   01:20
Revision top's sign-off, alone                          01:20   02:56
Layout targets and floorplan comparison                 02:56   02:56
======================================================  ======  ======

Every layout equals the development build's byte for byte: the synthesized
netlists and final DEFs of the base's ``csc_bank``, ``csc_miss`` and
``csc_top`` (``route-11``, ``route-9`` and ``top-22``, equal to ``route-10``,
``route-8`` and ``top-21``), and of the revision's ``csc_bank``
(``reclaim-route-7``, equal to ``reclaim-route-6``, with the threshold swap
of 23 port buffers) and ECO'd ``csc_top`` (``reclaim-top-4``, equal to
``reclaim-top-3``, 9 inverters resized). Ten files were compared with
``cmp``.

2. Sign-off
===========

The sign-off runs are given below (``signoff-8`` for the base,
``signoff-8r`` for the revision, each with ``--record``). The revision's
miss run is ``csc_miss-reclaim``: the base's miss layout against the
revision's bench, which holds the case ``sweep_epoch_long``.

==================  ========  ======  =========  =========  ========  =====  ======
Level               Verdict   Checks  Setup SS   Hold FF    Power     IR     Cells
==================  ========  ======  =========  =========  ========  =====  ======
csc_bank            PASS      28      +18.6 ps   +7.6 ps    104.5 mW  0.81%  27,349
csc_miss            PASS      28      +2.3 ps    +5.3 ps    37.4 mW   0.78%  49,345
csc_top             PASS      29      +53.9 ps   +10.3 ps   494.6 mW  1.90%  86,050
csc_bank-reclaim    PASS      28      +16.4 ps   +6.9 ps    104.9 mW  0.81%  30,244
csc_miss-reclaim    PASS      27      +2.3 ps    +5.3 ps    37.4 mW   0.78%  49,345
csc_top-reclaim     PASS      29      +42.4 ps   +10.3 ps   496.3 mW  1.91%  86,050
==================  ========  ======  =========  =========  ========  =====  ======

Every figure equals that of the same level in the development build
(``signoff-7r`` for the revision's bank, ``signoff-6r`` for its miss
partition and top) and, at the base, in the release run at ``4d52a4a``
(``signoff-7``), and ``runs/signoff.csv`` did not change. The base top's
run took 95 minutes and the revision top's 96, each about 60 of them in
the DRC deck's 288 windows. Used memory, logged every 30 s from 01:27,
peaked at 27.2 GB of 47 during the revision top's run.

The revision's bank (coverage 100% of lines and 99.6% of branches,
mutants 28 of 30 and 19 of 20) and its miss run (mutants 29 of 30 and 18
of 20) ran the bench with the case ``sweep_epoch_long``, as did the
revision top: its coverage rose from 99.3% to 99.4% of lines and from
98.9% to 99.0% of branches against ``signoff-6r``, and its mutants were 28
of 30 and 20 of 20. Its ``frozen`` check counts 9 cells resized and none
added, removed or moved against the base's final DEF, with no net routed
again, and its ``levels`` check finds both of the revision's partition
runs passing. The base top's coverage was 98.9% of lines and 98.6% of
branches, and its mutants 28 of 30 and 20 of 20. The revision top's run,
shortened, follows.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 514 s
   PASS  slack        42 of 42 items passed, 621 s
   PASS  coverage     3 of 3 items passed, 1085 s
   PASS  bench        16 of 16 items passed, 1104 s
   PASS  mutants      2 of 2 items passed, 2505 s
   PASS  drc          3 of 3 items passed, 5692 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_top-reclaim: 29 passed; not applicable: lock, antenna,
   rebuilt, faults, record

3. Own checks, hand-off files and floorplans
============================================

Scan (13 chains of the top shifted, 57,941 flops on chains, 0 bits wrong;
2 chains of each partition), X-propagation (5 control outputs of RTL and
netlist, 0 unknown samples) and flat timing passed (``checks-9``). Flat
timing across the levels read, for both revisions, func slow setup +15.5
ps and fast hold +5.9 ps; shift mode's hold was +20.3 ps (base) and +19.5
ps (revision) at the slow corner and +5.9 ps at the fast.
The layout targets, run after both tops, read: SLVT 6.4% (15,594 of
244,791 cells), utilization 0.580 and 0.620 of the partitions' cores
(0.636 and 0.697 in the layout), plain channels 9.88 and 10.02 um,
port-register insertion -14.1 to +11.0 ps from the top's mean at the slow
corner, 244,791 cells and 43 memories, and IR from the sign-off reports:
VSS 1.90% + 0.81% = 2.71% and VDD 1.81% + 0.80% = 2.62% for the top and
a bank, against 3%.

Both revisions' hand-off files were written for every level: GDS, LEF,
Liberty of each corner, netlist, SPEF and a stand-alone SDC for each mode
and corner. The floorplan comparison read both revisions'
final DEFs at every level and found no difference: at the top, 3,445
rows, four bank and one miss partition, 957 pins (985 shapes), 18,992 VDD
and 19,040 VSS grid wires and 2 placement blockages; in the bank, 639
rows, 10 memories, 551 pins (741 shapes) and 10 placement blockages; in
the miss partition, 429 rows, 3 memories and 1,431 pins.

``make signoff`` does not compare the stand-alone SDCs with the project's.
``make check-handoff-sdc`` and ``make reclaim-check-handoff-sdc`` ran on
the run's build after it ended (02:56 to 03:27, four sessions at a time).
In each revision's 18 runs of level, mode and corner, every worst slack,
path group, clock and port of the stand-alone SDC equalled the project
SDC's to 0.000 ps (``PASS  handoff-sdc: 18 runs, every slack within 1.0
ps``, twice).

4. How it is rebuilt
====================

``make signoff`` from a clean checkout of ``7832b9f`` (or of a commit after
it that changes only the records) remakes every result above. It needs
about five hours on this machine's 15 cores and 47 GB, with the two tops
one after the other.

5. The release run at ``4d52a4a``
=================================

``make signoff`` on a clean clone of ``4d52a4a`` (12:05 to 16:59 the day
before the run of section 1, beside nothing else) gave SIGNOFF PASS at
every level of both revisions (``signoff-7`` for the base, ``signoff-5r``
for the revision, checks named ``checks-7``), and every own check and the
floorplan comparison passed. Its base layouts and figures equal those of
section 1. Its revision had the sweep's registers at offsets 0x08 to 0x0E
of each sub-bank, where the base's ``config`` run then failed unchanged on
the revision, since 0x208 was a sub-bank's sweep control register. After
that run the registers were moved to offsets 0x10 to 0x16 (*Credit Reclaim
Revision*, section 8), the revision bank was laid out again
(``reclaim-route-6``), the reused top's ECO was run again on its views
(``reclaim-top-3``), and the testbench case ``sweep_epoch_long`` was added.
No file of the base changed. Its revision figures were:

==================  ========  ======  =========  =========  ========  =====  ======
Level               Verdict   Checks  Setup SS   Hold FF    Power     IR     Cells
==================  ========  ======  =========  =========  ========  =====  ======
csc_bank-reclaim    PASS      28      +15.4 ps   +5.2 ps    104.8 mW  0.81%  30,109
csc_miss-reclaim    PASS      27      +2.3 ps    +5.3 ps    37.4 mW   0.78%  49,345
csc_top-reclaim     PASS      29      +46.6 ps   +10.3 ps   496.0 mW  1.91%  86,050
==================  ========  ======  =========  =========  ========  =====  ======

Its revision top's ``frozen`` check counted 18 cells resized and none
added, removed or moved against the base's final DEF; its coverage was
99.3% of lines and 98.9% of branches, and its mutants 28 of 30 and 20 of
20. The base top's run took 107 minutes and the revision top's 96. Used
memory, logged every 30 s, peaked at 37.9 GB of 47 while the four
partition runs and the hand-off files ran side by side, and at 29.8 GB
during the tops, one at a time.

6. The first release run, at ``2c2dbe0``
========================================

The first release run (06:26 to 11:29 the same day, with ``signoff-6``,
``signoff-3r`` and checks named ``checks-6``) rebuilt the same layouts and gave the figures of section 5 at
every base level and at the revision's bank. It showed two faults of the run's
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

7. Open
=======

The run of section 1 signed off every level of both revisions. The items
below stay open or listed after it; the README gives each with its
record.

* The revision bank's utilization is 61.2% of the fixed core at synthesis,
  against about 63%, and the drop adds 9.6% cell area, against about 8%.
* The top's global route ends with 2 gcell edges one track over capacity,
  and the revision bank's with 4; the detailed router clears them.
* Three mutant survivors, the IR figure as a bound, and the bench's time
  close to its 40 s limit.
* The lock check is not applicable in the revision's copy, which has no
  reference folder beside it.
