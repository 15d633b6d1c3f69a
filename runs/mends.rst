===========================
RTL Mends After Release 1.0
===========================

Five defects were found in the RTL that both revisions share after release
1.0 (commit ``7832b9f``). Each was mended at its cause in commit
``c0d1adf`` and has a directed testbench case that fails on the RTL of the
release and passes on the mended RTL. The mended RTL was laid out again at
every level whose netlist changed, and every level of both revisions was
signed off again on the development build (section 4).

1. Defects and mends
====================

The table gives each defect, its cause and the mend.

===  ==========================  ================================================  ================================================
No.  Defect                      Cause                                             Mend
===  ==========================  ================================================  ================================================
1    ``SUB_BANKS`` = 1 issues    ``csc_subbank``'s CAM-entry and parked-word       Both counters are sized from their share
     no data operation           credit counters were 5 bits, so a share of 32     (``$clog2(share + 1)``). At ``SUB_BANKS`` = 2
                                 reset them to 0                                   the bank's netlist is unchanged
2    A backing-store reset with  Stage A of the ``READ`` pick held a candidate     A first ``READ`` is a candidate only while a
     27 misses waiting stops     that needed a write-back slot while all 16 were   write-back slot is free, so the resends, which
     every later ``READ``        reserved, and the resends that hold the slots     hold their slots, are picked
                                 were never picked
3    32 command slots (any       The store-side command-credit count wrapped at    The count saturates at 31, and slots above it
     multiple of 32) stop every  32                                                stay unused
     command
4    A fill of a ``READ`` held   The 8-bit link generation came back to the        The generations of ``READ`` commands still
     across 256 core resets is   held ``READ``'s value                             unanswered at a core reset are kept in four
     installed                                                                     records with their counts and skipped. With all
                                                                                   four in use, a core reset holds commands until
                                                                                   one frees
5    The assertion of a reset    Registers that keep their value across a reset    Those registers see the reset only through one
     reaches the next state of   took the asynchronously asserted reset as data,   register of their clock (``bs_reset_q``,
     retained pointers           each flop deciding on its own                     ``core_reset_q``), which decides once an edge;
                                                                                   the store side's read pointer moves one edge
                                                                                   later
===  ==========================  ================================================  ================================================

2. Directed cases
=================

Each case was run on the RTL of commit ``73b33d3`` (with the new testbench)
and on the mended RTL. The first error line on the earlier RTL is quoted.

======================  ===========================================  ==================================================  ========  ==============
Case                    Command                                      Earlier RTL                                         Mended    Cycles
======================  ===========================================  ==================================================  ========  ==============
``lone_miss``           ``make bench-subbanks1``                     FAIL: no READ in 3000 cycles after a VOQ_READ of    PASS      1,201
                                                                     destination 297
``resend_backlog``      ``make bench-case CASE_TEST=store            FAIL: 0 READs in 3000 cycles after the store        PASS      2,120
                        CASE_NAMES=resend_backlog``                  reset, 27 due
``store_slots``         ``make bench-case CASE_TEST=store            FAIL: no READ in 1000 cycles after a miss with 32   PASS      1,743
                        CASE_NAMES=store_slots``                     command slots
``generation_wrap``     ``make bench-case CASE_TEST=reset            FAIL: VOQ_RSP bal=-45 cnt=5 en=1 el=0, expected     PASS      65,555
                        CASE_NAMES=generation_wrap``                 bal=1234 cnt=7 en=1 el=1
``store_race`` (0, 1)   ``make bench-reset-race``                    FAIL at both values: WRITE 15 at the store is the   PASS      about 3,400
                                                                     WRITE of destination 710, 70 expected
``core_race`` (0, 1)    ``make bench-reset-race``                    FAIL at both values: command 11 at the store was    PASS      2,014
                                                                     never handed over
======================  ===========================================  ==================================================  ========  ==============

The first four cases stand in the sign-off bench's runs (``miss``,
``store`` and ``reset``), and ``lone_miss`` runs once more in a build
whose package sets ``SUB_BANKS`` to 1. At that size only ``lone_miss``
runs: the ``miss``, ``store`` and ``reset`` runs fail there because their
earlier cases pick destinations in sub-banks 5 to 7, which it does not
have. The ``reset`` run grew from about 22,700 to 65,600 cycles.

The race cases run only in the four-state simulator, on the
backing-store interface elaborated so that an unknown select gives unknown
bits where its arms differ, as gates do. An unknown is forced on the
interface's reset net for 5 ps on each side of the racing edge. The
deciding register then settles at 0 in one run and at 1 in the other, and
any other register left unknown after the next edge of its clock settles at
0. On the earlier RTL that leaves the store side's ``cmd_rptr``,
``cmd_rptr_gray`` and ``cmd_read`` at 0 (WRITEs 8 to 15 are never sent), and
the core side's ``cmd_wptr``, its Gray copy and one command entry at 0. On
the mended RTL only the deciding register and one synchronizer's first
stage are unknown. The core-side case holds the store side's copy of the
core reset until 0.9 ns after the edge, the latest arrival that the
one-period bound on the reset paths allows; without that delay the earlier
RTL's half-written command is never sent and the case does not fail there.

3. Layouts
==========

Every level was laid out again from the mended RTL in the development
build, on the floorplans of release 1.0. The bank's synthesized netlist
equals that of commit ``73b33d3`` (``cmp`` of both builds' ``synth.v``),
and its layout (``route-12``) has the release's area and slack. The miss
partition's and the top's netlists changed.

The first miss layout (``route-10``) missed setup by 15.7 ps at one input,
the enable of bank 1's input clock gate in the mreq buffer:

.. code-block:: text

    mreq_valid[1] (in)                                  953.609
    input885/Y (HB1xp67_ASAP7_75t_SL)        22.664     976.274
    rebuffer6560/Y (BUFx6f_ASAP7_75t_SL)     20.315     996.589
    g_bank[1].u_buffer.u_in_icg.u_cell/ENA              998.883
    clock network delay to the gate's CLK    112.969
    library setup time                       -51.810
    slack (VIOLATED)                                    -15.724

The gate's clock leaves the tree about 140 ps ahead of the registers that
launch into the partition's input budget. The port's buffer was an
HB1xp67, which the port-buffer step holds by ``dont_touch``, so the repair
could only add a buffer behind it. Banks 0 and 2, whose port buffers the
placement repair had sized to BUFx3 before they were held, met by 32 and
24 ps. The miss partition's settings now set ``PORT_GATE_BUFFER`` to
BUFx3 (SLVT), and the port-buffer step gives that master to a hold-buffer
cell on a clock gate's enable before it holds it (two cells, at
``mreq_valid[1]`` and ``mreq_valid[3]``). The bank sets no such buffer,
and its layout did not change. ``route-11`` then met setup by 2.9 ps in the
flow, and sign-off's slack check read +4.0 ps.

=====================  ==============  ==============  ==================  =====================
Run                    Level           Setup (flow)    Hold (flow)         Note
=====================  ==============  ==============  ==================  =====================
``route-12``           ``csc_bank``    +19.0 ps        +2.9 ps             netlist of the release
``route-10``           ``csc_miss``    -15.7 ps        +3.2 ps             first layout
``route-11``           ``csc_miss``    +2.9 ps         +5.9 ps             port gate buffer
``top-23``             ``csc_top``     +40.7 ps        +10.1 ps            on ``route-10``
``top-24``             ``csc_top``     +72.0 ps        +0.3 ps             on ``route-11``
``reclaim-route-8``    ``csc_bank``    +3.3 ps         +7.6 ps             23 port buffers swapped
``reclaim-top-5``      ``csc_top``     +20.3 ps        +15.6 ps (slow)     ECO, 8 cells resized
=====================  ==============  ==============  ==================  =====================

The top's final report read +0.3 ps of hold at the fast corner, at
``u_hub.g_ing[2].u_lane.head_data[43]`` from the port ``ing_data[139]``.
A session that read the same SPEF for each corner read +5.0 ps, and
sign-off's slack check +8.2 ps. The revision's bank, placed in the base
bank's floorplan, gave the same flow figures as ``reclaim-route-7`` (its
final report missed setup by 2.76 ps before the threshold swap of 23 port
buffers). The revision's top took ``top-24``'s routed database, and its
ECO on the ``cfg_wdata[15:3]`` wires took setup from -70.6 to +20.3 ps by
resizing 8 cells in place, with no cell added or moved and no net routed
again.

4. Sign-off
===========

Every level of both revisions was judged by a whole sign-off run with
``--record`` on the development build, in ``make signoff``'s order without
its rebuild: the four partition runs side by side, then scan, X-propagation
and the flat timing of both revisions (``checks-10``), then the tops. The
partition runs of ``signoff-9`` (commit ``7437314``) passed. The base top's
run failed one check, ``crossings``, on 2,040 crossings from the command
FIFO's words to the new generation records (``current_out``,
``generation``, ``old_gen``, ``old_out``, ``old_valid``, ``retire_wait``),
which the qualified entry of the command crossing did not name. Every other
check of that run passed (setup +74.2 ps, hold +8.2 ps, power 494.3 mW,
DRC clean in 76 minutes). The entry now names them (commit ``130e296``),
and ``crossings`` alone then passed on the same layout. The revision top's
run of ``signoff-9`` was stopped after 26 minutes, since it read the same
entry.

The miss partition's draw had left a survivor that the case
``writeback_slots`` now catches (``runs/mutants.rst``, section 6). Both
revisions' miss runs were made again with it (``signoff-10``, commit
``aebb3a6``, in a clone holding copies of ``route-11``'s files, at four
threads). The tops were then run again with the corrected entry
(``signoff-11``, ``signoff-11r``, commit ``130e296``). The first attempt
started both tops a minute apart, and their first ten minutes together
took all 47 GB: the kernel stopped the base top's run. The revision top's
run went on alone, and the base top's followed it.

The table gives each level's run of record. Coverage is of lines and
branches, and mutants are those caught of the draw of 30 and of the 20
control mutants.

==================  ============  ========  =========  =========  =========  =============  ===========  ============
Level               Run           Verdict   Setup SS   Hold FF    Power      Coverage       Mutants      Cells
==================  ============  ========  =========  =========  =========  =============  ===========  ============
csc_bank            signoff-9     PASS      +18.6 ps   +7.6 ps    104.5 mW   98.2%/98.1%    27/30 19/20  27,349
csc_miss            signoff-10    PASS      +4.0 ps    +5.7 ps    37.4 mW    99.0%/98.5%    29/30 18/20  51,136
csc_top             signoff-11    PASS (1)  +74.2 ps   +8.2 ps    494.3 mW   98.9%/98.6%    27/30 20/20  86,315
csc_bank-reclaim    signoff-9r    PASS      +16.4 ps   +6.9 ps    104.9 mW   100%/99.6%     28/30 19/20  30,244
csc_miss-reclaim    signoff-10r   PASS      +4.0 ps    +5.7 ps    37.4 mW    99.0%/98.5%    29/30 18/20  51,136
csc_top-reclaim     signoff-11r   PASS      +36.3 ps   +8.2 ps    496.1 mW   99.4%/99.0%    27/30 20/20  86,315
==================  ============  ========  =========  =========  =========  =============  ===========  ============

(1) With the corrected entry, at commit ``6c182d8``, whose design,
constraints and bench are those of ``130e296``: 29 checks passed in 83
minutes, the DRC deck (288 windows, no marker) ending 75 minutes in. An
earlier attempt, after the revision top's run, was stopped at 17:32 with 26
checks passed and none failed, to land the work. Its setup, hold and power
equal ``signoff-9``'s on the same layout. Its IR check read 1.90% on VSS and
1.81% on VDD, and the bench's runs took 23.1 s of simulation. The project's
check of the IR sums on its report (``checks-11``, ``make checks
CHECKS_RUN=check-targets``) passed: VSS 1.90% + 0.81% = 2.71% with the bank,
2.67% with the miss partition.

The lines below are ``signoff-11``'s own, without their notes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  crossings    9 of 9 items passed, 156 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  rtl          6 of 6 items passed, 283 s
   PASS  bench        16 of 16 items passed, 284 s
   PASS  macros       11 of 11 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 594 s
   PASS  electrical   13 of 13 items passed, 616 s
   PASS  slack        42 of 42 items passed, 624 s
   PASS  corners      11 of 11 items passed, 637 s
   PASS  routing      6 of 6 items passed, 1044 s
   PASS  power        4 of 4 items passed, 1223 s
   PASS  gatesim      24 of 24 items passed, 1461 s
   PASS  lvs          7 of 7 items passed, 1757 s
   PASS  ir           2 of 2 items passed, 1955 s
   PASS  exceptions   3 of 3 items passed, 2022 s
   PASS  constrained  19 of 19 items passed, 2022 s
   PASS  clocks       16 of 16 items passed, 2022 s
   PASS  sdc          21 of 21 items passed, 2023 s
   PASS  mutants      2 of 2 items passed, 2430 s
   PASS  drc          3 of 3 items passed, 4503 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The revision top's run (29 checks) read the partition runs of
``signoff-9r`` through its ``levels`` check, and its ``frozen`` check found
no change of ports, pins, pin order or outline against the base's final
DEF. Its IR check read 1.91% on VSS and 1.82% on VDD at ``u_bank2``, and
its DRC deck ran 258 rules on 288 windows with no marker. The bench's runs
took 26.1 s of simulation. The miss partition's run ``signoff-10`` took
its lock check as not applicable, since the clone had no reference folder
beside it; ``signoff-9`` of the same layout passed it.

The project's own checks on this build (``checks-10``) passed: scan on 13
chains with all 58,021 flops shifted and 0 bits wrong, X-propagation, flat
timing of the base (setup +42.3 ps, hold +5.9 ps) and of the revision
(+20.3 ps, +5.9 ps), SLVT 7.3%, 246,847 cells, utilization 0.580 and
0.621, channels 10.02 and 9.88 um, port-register insertion -13.9 to +3.0
ps from the top's mean, and the floorplan comparison of the two revisions.
The stand-alone hand-off SDCs gave the project's slack within 0.000 ps in
all 18 runs of each revision. The clean-clone CI run of ``130e296`` (CI
PASS, 15 min 11 s) rebuilt every netlist and final DEF of both revisions
byte-identical to the development build.

5. What was not run or stays open
=================================

The following were not run, or stay open, after the mends:

* No clean-checkout ``make signoff`` was run at the mended commits. The
  runs of record were made on the development build, in ``make signoff``'s
  order, and ``signoff-10`` in a clone. The CI run's rebuild matched every
  layout byte for byte.
* The four-state race cases model the resolution of each unknown flop, and
  the core-side case holds the ``bs_clk`` side's copy of the core reset
  until 0.9 ns after the racing edge. Without that delay the earlier RTL's
  half-written command is never sent, and the case does not fail there.
* No case reaches the wait for a free generation record (a store holding
  ``READ`` commands of five core-reset periods at once).
* At ``SUB_BANKS`` = 1 only ``lone_miss`` runs.
* The three long covers of the revision (``make reclaim-covers``) and the
  Murphi models were not run again.
* The revision's copy judges its bank against the base's utilization
  target when its layout targets are run there: 0.612 against 0.58 +- 0.01
  fails, as it did before the mends. The revision's own figure is listed in
  the README.
