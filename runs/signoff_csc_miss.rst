===========================
Sign-off of the miss engine
===========================

The miss partition was judged by a whole run of ``signoff run
signoff/csc_miss.toml --record`` on its routed DEF and GDS (run ``route-4``
of ``runs.csv``). The run took 42 minutes on four threads, most of it in
the benches, the gate-level runs and the timing audit. Every layout and
timing check passed. The verdict was FAIL on three checks of the function
group, all caused by the testbench and the top's RTL, and on the structure
check, whose 33 unread inputs are a read-only register file's write port.
Each miss stands in ``signoff/pending``.

1. Verdict
==========

The lines below are the run's own, shortened.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   FAIL  structure    5 of 6 items passed        unread_input: 33 (cfg_write, cfg_wdata)
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed        (20643 stock-block markers not judged)
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   OPEN  bench        14 of 15 items passed      run/test=output (pending)
   ERROR coverage     1 of 2 items passed        test=output does not pass
   ERROR mutants      0 of 1 items passed        test=output does not pass
   FAIL  gatesim      0 of 24 items passed       csc_ret.sv:98 request_check at 0.000 ns
   SIGNOFF FAIL csc_miss (not signed off): 22 passed; failed: coverage, mutants, gatesim, structure

2. Figures
==========

The table gives the main figures of the run.

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack, func, SS      +10.6 ps
Hold slack, func, FF       +6.2 ps
Hold slack, func, SS       +18.4 ps
Clock latency, SS          246 ps
Clock skew                 25.4 ps
Port skew                  14.9 ps
Clock slew, TT             21.0 ps
Placed cells               49,336
Cell area                  8,521 um2
Utilisation (with taps)    70.6%
Router violations          0
Power (workload)           37.4 mW
Static IR drop             0.78% (5.4 mV)
=========================  ==============

3. Not checked
==============

The DRC deck ran on 36 of the die's 144 windows, which is the command's
own sample. The memories have no layout and only a typical view, so every
path through them and their power and drop are estimates. The [[allow]]
entry for the unread inputs was added after this run and has not been
through a whole run.
