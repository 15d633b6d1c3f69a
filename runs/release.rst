=============================
Release Run of Both Revisions
=============================

Release 1.0 is to hold both revisions of the credit state cache, the base
and the credit reclaim revision, each signed off at every level on one
floorplan. Its first release run, one ``make signoff`` on a clean checkout
of commit ``2c2dbe0``, signed off every level of the base and the
revision's bank, and showed two faults in the run's own order, both since
fixed. Release 1.0 is therefore not made, and the run is to be repeated
at a later commit.

1. The run
==========

``make signoff`` ran in a clean clone of ``2c2dbe0`` with an empty build
folder, from 06:26 to 09:50. The phases are listed below.

======================================================  ======  ======
Phase                                                   Start   End
======================================================  ======  ======
Layout of both revisions, three levels at a time        06:26   06:38
Sign-off of the three partitions, hand-off files of     06:38   07:32
both revisions, scan, X-propagation and flat timing
Base top's sign-off (stopped by the kernel, below)      07:32   08:05
Revision top's sign-off                                 07:54   09:49
Layout targets and floorplan comparison                 09:50   10:10
Base top's sign-off, run again alone                    09:48   11:29
======================================================  ======  ======

Every layout equals the development build's byte for byte: the synthesized
netlists and final DEFs of the base's ``csc_bank``, ``csc_miss`` and
``csc_top`` (``route-9``, ``route-7``, ``top-20``) and of the revision's
``csc_bank`` (``reclaim-route-4``) and ECO'd ``csc_top``
(``reclaim-top-1``). The revision top's ECO printed the same report as in
the development build: 18 inverters resized in place, 0 nets routed again,
setup +20.50 ps by the router's extraction.

2. Faults of the run's order
============================

The run started the revision top's sign-off 20 minutes after the base
top's, once 30 GB were free, and a CI run was started beside it at 07:41.
The two tops then held their first-phase memory together. Used memory,
logged every 15 s, reached 48.3 GB of 48.3 at 08:05:51, and the kernel's
out-of-memory killer stopped the base top's sign-off process (11.9 GB)
33 minutes into its run. The revision top's run went on alone and peaked
at 32.8 GB, of which its sign-off process held up to 19 GB. The base top's
sign-off was run again alone in the same build (``make signoff-csc_top
FLOW_SIGNOFF_J_csc_top=10``), and then the run's last two steps (``make
checks CHECKS_RUN=check-targets``, ``make compare-floorplans``). Commit
``6781177`` runs the two tops one after the other.

The revision top's run passed 28 checks and failed ``levels`` on the miss
partition, as below.

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail csc_miss: build/signoff_csc_miss/report.json says PASS, but
           changed since: rtl/csc_subbank.sv, rtl/csc_bank_counter.sv,
           rtl/csc_bank_cfg.sv, rtl/csc_bank.sv
   SIGNOFF FAIL csc_top-reclaim (not signed off): 28 passed; failed: levels;
   not applicable: lock, antenna, rebuilt, faults, record

The copy had taken the base's sign-off run of the miss partition over with
its layout. The partition is tested where it stands, by the top's bench,
which reads the whole RTL, the bank's included, so the base's run does not
hold for the revision's RTL. Commits ``697284b`` and ``ec467c2`` judge the
miss partition again in the copy, as ``csc_miss-reclaim``
(``eco/reclaim/55-miss-signoff.patch``), with the revision's bench: the
sweep's RTL, the reclaim cases and the ``config,reclaim`` run. A
``[frozen]`` table was tried and left out, since its start would be the
partition's own final DEF, which sign-off refuses. ``make signoff`` runs
this run beside the other partitions.

3. Sign-off
===========

The sign-off runs of the release run are given below (``signoff-6`` for
the base, ``signoff-3r`` for the revision, each with ``--record``). The
base top's row is its second run, alone, which took 101 minutes on ten
threads.

==================  ========  ===========  =========  =========  ========  =====  ==========
Level               Verdict   Checks       Setup SS   Hold FF    Power     IR     Cells
==================  ========  ===========  =========  =========  ========  =====  ==========
csc_bank            PASS      28           +18.6 ps   +7.6 ps    104.5 mW  0.81%  27,349
csc_miss            PASS      28           +2.3 ps    +5.3 ps    37.4 mW   0.78%  49,345
csc_top             PASS      29           +53.9 ps   +10.3 ps   494.6 mW  1.90%  86,050
csc_bank-reclaim    PASS      28           +15.4 ps   +5.2 ps    104.8 mW  0.81%  30,109
csc_top-reclaim     FAIL      28, 1 fail   +46.6 ps   +10.3 ps   496.0 mW  1.91%  86,050
==================  ========  ===========  =========  =========  ========  =====  ==========

The base's figures equal those of its run of record at ``380b0e4``
(``signoff-5``), and the revision bank's those of ``signoff-2r``. The
revision top's ``frozen`` check counted 18 cells resized and no cell
added, moved or removed, and no net routed again, against the base's
final DEF. Its goals passed 7 of 7. Its checks, shortened, follow.

.. code-block:: text

   PASS  design 14 of 14, bench 16 of 16, coverage 3 of 3 (99.3% / 98.9%)
   PASS  mutants 2 of 2 (28 of 30, 20 of 20), gatesim 24 of 24, equiv 6 of 6
   PASS  rtl 6 of 6, structure 7 of 7, crossings 9 of 9, frozen 4 of 4
   PASS  placement 4 of 4, macros 11 of 11, grid 7 of 7, routing 6 of 6
   PASS  power 4 of 4, ir 2 of 2, drc 3 of 3, lvs 7 of 7, corners 11 of 11
   PASS  parasitics 3 of 3, slack 42 of 42, clocks 16 of 16, electrical 13 of 13
   PASS  sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, goals 7 of 7
   FAIL  levels 1 of 2

4. Own checks, hand-off files and floorplans
============================================

Scan (13 chains shifted, 0 wrong), X-propagation (5 control outputs of RTL
and netlist, 0 unknown) and flat timing (func slow setup +15.5 ps, hold
+5.9 ps at the fast corner) passed in the run. The layout targets passed as well (SLVT 6.4%, utilization 0.580 and 0.620,
channels 9.88 and 10.02 um, port-register insertion -14.1 to +11.0 ps,
244,791 cells, 43 memories). Since the base top's report was missing when
they ran, their IR figure took the top's own estimate, VSS 1.99% + 0.81% =
2.80% (VDD 2.57%) against 3%, where ``checks-5`` read 1.90% from the
sign-off report. The check was not run again after the base top's second
run. The
revision's flat timing, run in the development build's copy on the same
DEFs, passed with setup +15.5 ps and hold +5.9 ps.

Both revisions' hand-off files were written for every level: GDS, LEF,
Liberty of each corner, netlist, SPEF and a stand-alone SDC for each mode
and corner. The revision's stand-alone SDCs were compared with the
project's in the development build (``make reclaim-check-handoff-sdc``): all
18 runs agreed within 0.000 ps. The floorplan comparison read both revisions' final DEFs at every level
and found no difference in die, core, rows, blocks, halos, pins, grid or
blockages (at the top: 3,445 rows, four bank and one miss partition, 957
pins, 18,992 VDD and 19,040 VSS grid wires).

5. Open
=======

* The revision top's whole run on the revision's own miss partition run.
  That run (``csc_miss-reclaim``, ``signoff-4r``, in the development
  build's copy at commit ``ec467c2``, on the same miss layout) gave SIGNOFF
  PASS: 27 checks, setup +2.3 ps, hold +5.3 ps, coverage 99.0% / 98.5%,
  mutants 29 of 30 and 18 of 20, with the revision's bench.
* A release run of both revisions from a clean checkout, with the tops one
  after the other. By this run's phases it takes about five hours.
