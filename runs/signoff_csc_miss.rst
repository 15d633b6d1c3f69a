===========================
Sign-off of the miss engine
===========================

The miss partition was judged by a whole run of ``signoff run
signoff/csc_miss.toml --record`` at commit ``06bb2de`` on its routed DEF and
GDS of run ``route-5`` (RTL freeze ``a59d68c``), into
build/signoff_csc_miss. It took 40 minutes on six threads. Every check
passed and the verdict is SIGNOFF PASS; the run wrote the miss partition's
rows of ``runs/signoff.csv``. The earlier whole runs were OPEN on the
mutant check at commit ``6603965`` (24 of 30 caught) and PASS at commit
``d93ea91``.

1. Verdict
==========

The lines below are the run's own, shortened.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_miss: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2. Figures
==========

The table gives the main figures of the run.

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack, func, SS      +2.3 ps
Hold slack, func, FF       +5.3 ps
Hold slack, func, SS       +19.4 ps
Clock latency, SS          246 ps
Clock skew                 26.4 ps
Port skew                  15.1 ps
Clock slew                 21.0 ps
Placed cells               49,345
Registers                  13,067
Cell area                  8,481 um2
Die                        117.18 x 118.10 um, 13,839 um2
Utilisation (with taps)    70.3%
Router violations          0
Lines, branches covered    99.0%, 98.5%
Mutants caught (all)       29 of 30 (bar 26)
Mutants caught (control)   18 of 20 (bar 14)
Power (workload)           37.4 mW
Static IR drop             0.78% (5.4 mV)
=========================  ==============

3. Mutant survivors
===================

Three survivors were left: ``send_second`` stuck at 1 in the replay
(``csc_miss_replay.sv:348``), the reset of ``in_valid`` in bank 3's request
buffer (``csc_miss_mreq_buffer.sv:61``, control) and slot 2's clock-gate
enable without ``evict_write`` (``csc_miss_command.sv:96``, control). They
are the ones that the record of mutants and tests argues, without a proof,
to change nothing at the ports.

4. Not checked
==============

The DRC deck ran on 36 of the die's 144 windows, and 20,990 markers in
twelve rules that stock blocks also break were not judged. The memories
have no layout and a typical view only. Hold inside the partition is
judged again by the project's flat timing across the levels
(``runs/own_checks.rst``).

5. Run of record
================

The run of record, one ``make signoff`` on a clean checkout of commit
``380b0e4``, rebuilt the miss partition as ``route-6`` and judged it by
the whole run ``signoff-5``, with ``--record`` on five threads beside the
bank's run. The run took 66 minutes and ended SIGNOFF PASS with 28
checks. The lines below are the run's own. The console log interleaves
both partitions' lines, so the miss partition's were picked by the seconds
that its report gives for each check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 413 s
   PASS  crossings    2 of 2 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 865 s
   PASS  bench        15 of 15 items passed, 1523 s
   PASS  rtl          6 of 6 items passed, 1607 s
   PASS  macros       7 of 7 items passed, 1870 s
   PASS  electrical   13 of 13 items passed, 2207 s
   PASS  parasitics   3 of 3 items passed, 2214 s
   PASS  slack        36 of 36 items passed, 2221 s
   PASS  corners      11 of 11 items passed, 2224 s
   PASS  power        3 of 3 items passed, 2435 s
   PASS  routing      6 of 6 items passed, 2437 s
   PASS  coverage     3 of 3 items passed, 2444 s
   PASS  ir           2 of 2 items passed, 3023 s
   PASS  drc          3 of 3 items passed, 3239 s
   PASS  gatesim      24 of 24 items passed, 3394 s
   PASS  mutants      2 of 2 items passed, 3697 s
   PASS  exceptions   3 of 3 items passed, 3964 s
   PASS  clocks       10 of 10 items passed, 3965 s
   PASS  constrained  19 of 19 items passed, 3965 s
   PASS  sdc          20 of 20 items passed, 3967 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_miss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives the main figures of ``signoff-5``.

=========================  ========================================================
Figure                     Value
=========================  ========================================================
Setup slack, func, SS      +2.3 ps
Hold slack, func, FF       +5.3 ps
Hold slack, func, SS       +19.4 ps
Clock slew                 21.0 ps
Port skew, clock skew      15.1 ps, 26.4 ps
Placed cells               49,345
Cell area                  8,481 um2
Die                        117.18 x 118.10 um, 13,839 um2 (goal 13,845 um2)
Router violations          0
Lines, branches covered    99.0%, 98.5%
Mutants caught             29 of 30, 18 of 20 control
Power (workload)           37.4 mW
Static IR drop             0.78% (5.4 mV)
DRC deck                   36 of 144 windows, 20,990 stock-block markers not judged
=========================  ========================================================

The DEF and the synthesized netlist of ``route-6`` are byte for byte those
of ``route-5``, and every figure equals that of the run at commit
``06bb2de`` above, the three mutant survivors included. The one new check
is ``goals``, which holds the die area to the outline of the RTL freeze.
