========================
Sign-off of the bank
========================

The bank partition was judged by a whole run of ``signoff run
signoff/csc_bank.toml --record`` on its routed DEF and GDS (run ``route-4``
of ``runs.csv``). The run took 27 minutes on four threads. Every layout,
timing and logic check passed. The verdict was FAIL on four checks of the
function group, all caused by the testbench and the top's RTL, and each
stands in ``signoff/pending``.

1. Verdict
==========

The lines below are the run's own, shortened.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed        (29 unread inputs listed)
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  drc          3 of 3 items passed        (19649 stock-block markers not judged)
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  bench        14 of 15 items passed      run/test=output
   ERROR coverage     1 of 2 items passed        test=output does not pass
   ERROR mutants      0 of 1 items passed        test=output does not pass
   FAIL  gatesim      0 of 24 items passed       csc_ret.sv:98 request_check at 0.000 ns
   SIGNOFF FAIL csc_bank (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

2. Figures
==========

The table gives the main figures of the run.

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack, func, SS      +27.2 ps
Hold slack, func, FF       +6.6 ps
Hold slack, func, SS       +20.7 ps
Clock latency, SS          244 ps
Clock skew                 28.5 ps
Port skew                  15.4 ps
Clock slew, TT             21.4 ps
Placed cells               26,513
Cell area                  4,366 um2
Utilisation (with taps)    92.8%
Router violations          0
Power (workload)           104.5 mW
Static IR drop             0.81% (5.7 mV)
=========================  ==============

The utilisation counts cells, taps and memories over the core that the
check measures, which leaves out the halos and pin-escape strips. The flow
reports 64% of the outline.

3. Not checked
==============

The DRC deck ran on 36 of the die's 126 windows, which is the command's
own sample. The memories have no layout and only a typical view, so every
path through them and their power and drop are estimates.
