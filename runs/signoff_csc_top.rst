=====================
Sign-off of the top
=====================

The top was judged by a whole run of ``signoff run signoff/csc_top.toml -j 8
--record`` at commit ``0b3e0bc``, into build/signoff_csc_top, on its routed
DEF and GDS of run ``top-16`` (RTL freeze ``a59d68c``), which hold the four
banks of ``route-7`` and the miss partition of ``route-5``. The partitions
entered through their routed LEF, their Liberty views of each corner
(each written in a session of its own from an SDC without driving cells)
and their GDS. The run took 134 minutes, most of it in the DRC deck (288
of 1,440 windows sampled), beside the project's own checks and a CI run for
its first hour. Every check passed and the verdict is SIGNOFF PASS;
``levels`` read the partitions' whole runs at commits ``0b3e0bc`` (bank)
and ``06bb2de`` (miss), both SIGNOFF PASS. The run wrote the top's rows of
``runs/signoff.csv``. The run before it, at commit ``08cbdf0`` on
``top-15``, also passed (setup +36.1 ps, hold +10.0 ps).

1. Verdict
==========

The lines below are the run's own, shortened, in the order they ended.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       2 of 2 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2. Figures
==========

The table gives the main figures of the run.

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Setup slack, func, SS      +53.9 ps
Hold slack, func, FF       +10.3 ps
Hold slack, func, SS       +29.0 ps
Setup slack, shift, SS     +7,043 ps
Clock latency, SS          491 ps
Clock skew                 27.1 ps
Port skew                  14.7 ps
Clock slew                 23.2 ps
Placed cells (top)         86,050
Registers (top)            18,740
Cell area (top)            12,971 um2
Die                        L inside 313.52 x 442.6 um (bounding box
                           138,764 um2; the L is 111,657 um2)
Router violations          0
Lines, branches covered    98.9%, 98.6%
Mutants caught             28 of 30 (bar 26), 20 of 20 control (bar 14)
Hit throughput, latency    8 operations a cycle, 9 cycles
Bench time (RTL)           33.3 s
Power (workload)           494.6 mW
Static IR drop             1.90% (13.3 mV)
=========================  ==============================================

3. Mutant survivors
===================

The two survivors are those that the record of mutants and tests lists
without a test: a clock-gate cell's clock inverted inside the miss table
(``csc_icg.sv:12``) and bit 0 of a sub-bank output queue's credit count
inverted (``csc_subbank_outq.sv:67``). Both are argued, not proved, to
change nothing at the ports.

4. Earlier runs
===============

The whole run at commit ``234356e`` on ``top-10`` passed 28 checks (setup
+68.3 ps, hold +8.3 ps) but ended SIGNOFF FAIL: ``levels`` read a miss
report that was OPEN, and ``record`` failed, since that run was made
without ``--record``. The first whole run, on ``top-9`` before the RTL
freeze, failed structure, crossings, coverage and the gate-level runs; the
entries under ``[[crossing]]`` and ``[[allow]]`` and the RTL's fixes came
from it.

5. Not checked
==============

The DRC deck ran on 288 of the die's 1,440 windows, and 191,033 markers in
16 rules that stock blocks also break were not judged. The memories have no
layout and a typical view only. Flat timing across the levels is not part
of this run; the project's own check ``checks-4`` measures it
(``runs/own_checks.rst``). The crossing check did not search ``shift``
mode, and the listed scan inputs' crossing stands with its reason, not
verified.

6. Run of record
================

The run of record, one ``make signoff`` on a clean checkout of commit
``380b0e4``, rebuilt the top as ``top-19`` on the views of ``route-8``
(bank) and ``route-6`` (miss), and judged it by the whole run
``signoff-5``, with ``--record`` on eight threads after both partitions'
runs had ended. The run took 101 minutes, 6,051 s of it up to the end of
the DRC deck, and ended SIGNOFF PASS with 29 checks. ``levels`` read both
partitions' ``signoff-5`` reports, each SIGNOFF PASS. The lines below are
the run's own.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  grid         7 of 7 items passed, 267 s
   PASS  crossings    9 of 9 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  bench        16 of 16 items passed, 337 s
   PASS  rtl          6 of 6 items passed, 538 s
   PASS  parasitics   3 of 3 items passed, 992 s
   PASS  electrical   13 of 13 items passed, 993 s
   PASS  slack        42 of 42 items passed, 1024 s
   PASS  macros       11 of 11 items passed, 1025 s
   PASS  coverage     3 of 3 items passed, 1040 s
   PASS  corners      11 of 11 items passed, 1041 s
   PASS  gatesim      24 of 24 items passed, 1625 s
   PASS  routing      6 of 6 items passed, 1787 s
   PASS  power        4 of 4 items passed, 1854 s
   PASS  ir           2 of 2 items passed, 2306 s
   PASS  lvs          7 of 7 items passed, 2368 s
   PASS  exceptions   3 of 3 items passed, 2592 s
   PASS  clocks       16 of 16 items passed, 2593 s
   PASS  constrained  19 of 19 items passed, 2593 s
   PASS  sdc          21 of 21 items passed, 2595 s
   PASS  mutants      2 of 2 items passed, 2662 s
   PASS  drc          3 of 3 items passed, 6051 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table gives the main figures of ``signoff-5``.

=========================  ============================================================
Figure                     Value
=========================  ============================================================
Setup slack, func, SS      +53.9 ps
Hold slack, func, FF       +10.3 ps
Hold slack, func, SS       +29.0 ps
Setup slack, shift, SS     +7,043 ps
Clock slew                 23.2 ps
Port skew, clock skew      14.7 ps, 27.1 ps
Placed cells (top)         86,050
Cell area (top)            12,971 um2
Die (bounding box)         138,764 um2 (goal 138,770 um2)
Router violations          0
Lines, branches covered    98.9%, 98.6%
Mutants caught             28 of 30, 20 of 20 control
Bench time (RTL)           30.7 s
Power (workload)           494.6 mW
Static IR drop             1.90% (13.3 mV)
DRC deck                   288 of 1,440 windows, 191,033 stock-block markers not judged
=========================  ============================================================

The DEF and the synthesized netlist of ``top-19`` are byte for byte those
of ``top-16``, and every figure equals that of the run at commit
``0b3e0bc`` above, apart from the RTL bench time (30.7 s against 33.3 s).
``goals`` now has three items, the die-area goal being the new one.
