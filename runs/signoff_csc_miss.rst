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
