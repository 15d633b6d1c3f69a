==============================
Sign-off of the bank partition
==============================

The bank partition was judged by a whole run of ``signoff run
signoff/csc_bank.toml --record`` at commit ``0b3e0bc`` on its routed DEF and
GDS of run ``route-7`` (RTL freeze ``a59d68c``; global placement at a
density addon of 0.15), into build/signoff_csc_bank. It took 29 minutes on
six threads, beside a CI run, and ended SIGNOFF PASS, with no item on the
pending list, and wrote the bank's rows of ``runs/signoff.csv``. The run
before it, at commit ``eb63936`` on ``route-6``, also passed (setup
+31.1 ps, hold +5.5 ps), and so did the one at commit ``2cdf462`` on
``route-5`` (setup +10.8 ps, hold +6.8 ps).

1. Verdict
==========

The lines below are the run's own, shortened.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2. Figures
==========

The table gives the main figures of the run.

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack, func, SS      +18.6 ps
Hold slack, func, FF       +7.6 ps
Hold slack, func, SS       +20.3 ps
Clock latency, SS          248 ps
Clock skew                 24.9 ps
Port skew                  15.9 ps
Clock slew                 20.6 ps
Placed cells               27,349
Registers                  6,535
Cell area                  4,427 um2
Die                        67.88 x 174.8 um, 11,865 um2
Router violations          0
Lines, branches covered    98.2%, 98.1%
Mutants caught             27 of 30, 19 of 20 control
Power (workload)           104.5 mW
Static IR drop             0.81% (5.7 mV)
=========================  ==============

3. Earlier runs
===============

A run at commit ``0fff8cf`` on the layout of the first rebuild
at the freeze, failed ``electrical``: the port ``mreq_entry_credit[1]`` met an
AND gate with no buffer. Setup repair after global routing had removed the
buffer that stood at the port. The flow now holds every buffer that stands
at a port by ``dont_touch`` after the clock tree (``clock_repair.tcl``), and
the port keeps its buffer. That run also caught only 24 of 30 mutants; the
cases of ``tb/csc_tb_cases_bank.sv`` were written for its survivors
(``runs/mutants.rst``).

4. Not checked
==============

The DRC deck ran on 36 of the die's 126 windows, and 19,099 markers in
11 rules that stock blocks also break were not judged. The memories have no
layout and a typical view only. The four mutant survivors are argued, not
proved, to be invisible at the ports.

5. Run of record
================

The run of record, one ``make signoff`` on a clean checkout of commit
``380b0e4``, rebuilt the bank as ``route-8`` with the settings of
``route-7`` and judged it by the whole run ``signoff-5``, with
``--record`` on five threads beside the miss partition's run. The run took
50 minutes and ended SIGNOFF PASS with 28 checks. The lines below are the
run's own. The console log interleaves both partitions' lines, so the
bank's were picked by the seconds that its report gives for each check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 212 s
   PASS  routing      6 of 6 items passed, 546 s
   PASS  macros       7 of 7 items passed, 628 s
   PASS  rtl          7 of 7 items passed, 909 s
   PASS  electrical   13 of 13 items passed, 1005 s
   PASS  parasitics   3 of 3 items passed, 1006 s
   PASS  corners      11 of 11 items passed, 1009 s
   PASS  slack        36 of 36 items passed, 1009 s
   PASS  crossings    2 of 2 items passed, 1089 s
   PASS  equiv        6 of 6 items passed, 1418 s
   PASS  power        3 of 3 items passed, 1776 s
   PASS  bench        15 of 15 items passed, 1989 s
   PASS  exceptions   3 of 3 items passed, 2049 s
   PASS  constrained  19 of 19 items passed, 2050 s
   PASS  clocks       10 of 10 items passed, 2051 s
   PASS  sdc          20 of 20 items passed, 2053 s
   PASS  coverage     3 of 3 items passed, 2150 s
   PASS  ir           2 of 2 items passed, 2296 s
   PASS  gatesim      24 of 24 items passed, 2676 s
   PASS  drc          3 of 3 items passed, 2774 s
   PASS  mutants      2 of 2 items passed, 3013 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives the main figures of ``signoff-5``.

=========================  ========================================================
Figure                     Value
=========================  ========================================================
Setup slack, func, SS      +18.6 ps
Hold slack, func, FF       +7.6 ps
Hold slack, func, SS       +20.3 ps
Clock slew                 20.6 ps
Port skew, clock skew      15.9 ps, 24.9 ps
Placed cells               27,349
Cell area                  4,427 um2
Die                        67.88 x 174.8 um, 11,865 um2 (goal 11,870 um2)
Router violations          0
Lines, branches covered    98.2%, 98.1%
Mutants caught             27 of 30, 19 of 20 control
Power (workload)           104.5 mW
Static IR drop             0.81% (5.7 mV)
DRC deck                   36 of 126 windows, 18,528 stock-block markers not judged
=========================  ========================================================

The DEF and the synthesized netlist of ``route-8`` are byte for byte those
of ``route-7``, and every figure equals that of the run at commit
``0b3e0bc`` above. The one new check is ``goals``, which holds the die
area to the outline of the RTL freeze. The count of stock-block DRC
markers that section 4 gives, 19,099, does not match the report of the run
at ``0b3e0bc``, which gives 18,528 as ``signoff-5`` does.
