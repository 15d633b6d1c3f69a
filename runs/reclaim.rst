=========================
Credit Reclaim Revision
=========================

The credit reclaim drop (*Credit State Cache: Specification*, section 11)
adds a sweep to every sub-bank. It was absorbed as a second revision, built
by ``make reclaim-TARGET`` from a copy of the frozen sources with the patches
of ``eco/reclaim`` applied in name order, so the base still builds from the
unpatched tree. Only the bank partition is laid out again. It is placed in
the base bank's floorplan, and the floorplan comparison of the two
revisions is clean. The bank was routed twice: ``reclaim-route-1`` with the
RTL and layout patches, and ``reclaim-route-2`` with the testbench patch
added. Their flow logs are the same apart from step times, so the figures
below hold for both. The base bank is run ``route-7`` (*Partition trees and
routing*, section 8).

1. What changed
===============

The patches and what each changes are listed below.

============  ===============================================================
Patch         Change
============  ===============================================================
10-rtl        A sweep in each sub-bank (``csc_subbank_sweep``), the clamp as
              a term on the S3 side of the merge's pass-through select with
              the surplus formed beside it, ``op_valid`` on the read-address
              select, the sweep's registers in the configuration block and
              its counters. The sweep's constants stand in a package of
              their own (``csc_reclaim_pkg``).
20-flow       The bank's and the top's floorplans are read from the base's
              final DEF (``flow/frozen/frozen_floorplan.tcl``): rows,
              memories, pins and blockages, with every pin fixed, and the
              same PDN script builds the grid. The sign-off configurations
              are named ``csc_bank-reclaim`` and ``csc_top-reclaim`` and
              hold a ``[frozen]`` table that starts from the base's final
              DEF and keeps ports, pins, pin order and outline.
30-tb         A ``reclaim`` run joined to the ``config`` run (clamp outcomes
              and limits, every meeting of the sweep with a request, epoch
              writes and overruns, back-pressure, the workload with the
              sweep on, lines visited per epoch), sweep cases in the
              ``output``, ``ecc`` and ``reset`` runs, and a scoreboard that
              places each sweep ``CREDIT_RETURN`` in its VOQ's order and
              checks credit conservation. Three cases outside the sign-off
              bench, run by ``make reclaim-covers``: the second review's E1
              (``sweep_line_stall``) and E2 (``sweep_overrun_saturate``,
              16.8 million cycles) and the model's ``replay_behind_fill``.
60-top-eco    The timing ECO of the reused top (section 7).
65-bank-eco   A threshold swap in place on the routed bank's last setup
              misses, run in its final report before the final files are
              written (section 8).
50-goals      Goals of the revision in both sign-off configurations, listed
              below.
============  ===============================================================

Patch ``40-model`` adds the sweep to the reference model (its registers
and the clamp of one VOQ at a visit; a caller places each sweep slot among
the operations, since the slots depend on traffic) and a Murphi model of
the sub-bank pipeline with the sweep as one more operation
(``pipeline_reclaim.m``, 3,671,351 states in 193 s under ``make
reclaim-model``), whose counterexamples stand as cases under
``tests/cases``. The testbench's scoreboard checks the sweep by the
invariants of *Credit State Cache: Specification*, section 11.10.

The goals of the revision are given below. The bench reports each figure
with the sweep enabled on every sub-bank.

====================================  =====  =====
Figure                                Min    Max
====================================  =====  =====
``bench_sweep_hit_ops_per_cycle``     8.0
``bench_sweep_hit_latency_cycles``           10
``bench_sweep_latency_cycles``               14
``bench_sweep_lines_per_epoch_idle``  25
====================================  =====  =====

The miss partition's layout is carried over. In the copy its build folder
is a link to the base's, and the copy's make never remakes it. Its sign-off
run is the copy's own (``csc_miss-reclaim``, patch ``55-miss-signoff``): the
partition is tested by the top's bench, which reads the whole RTL, so the
base's run of it does not hold for the revision. A first release run took
the base's run over, and the revision top's ``levels`` check failed on it
(*Release Runs of Both Revisions*, section 2). The top's RTL is unchanged, since its decoder already passes every bank
register address to the bank. The sweep's constants were kept out of
the common package, which the miss partition and the top read as well, so
that their sources stay exactly the base's.

The bank's floorplan step read the base's layout as below, and the
comparison after each of the two builds passed.

.. code-block:: text

   Frozen floorplan: 639 rows, 10 blocks, 549 pins, 10 blockages from .../csc_bank/final/csc_bank.def
   PASS floorplans csc_bank: build/reclaim/build matches build

2. Before and after
===================

The table compares the base bank with the revision. Synthesis figures come
from the synthesis report, layout figures from the flow's final report and
logs (slow and fast corners loaded together, extracted parasitics). Cells
at the end count neither fill, taps nor memories. Run times are the sums of
the flow's step times from floorplan to final report, taken on a machine
shared with other runs, so they compare loosely.

============================================  ================  ================  ========
Figure                                        Base, route-7     reclaim-route-2   Change
============================================  ================  ================  ========
Cells after synthesis                         20,307            22,665            +11.6%
Registers                                     6,535             6,948             +413
Cell area, flops at scan size, um2            3,792.1           4,152.1           +9.5%
Utilization of the fixed core (section 11.9)  58.0%             61.1%             +3.1
Cells at the end                              27,349            30,031            +9.8%
Cell area at the end, um2                     4,427             4,806             +8.6%
Design-area utilization after placement       60% (6,860 um2)   64% (7,238 um2)   +4
Design-area utilization at the end            64% (7,283 um2)   67% (7,661 um2)   +3
Setup WNS, TNS                                +19.0 ps, 0       +14.7 ps, 0       -4.3 ps
Hold WNS, TNS                                 +2.9 ps, 0        +7.1 ps, 0        +4.2 ps
Overflow: first route, repair, end (edges)    0, 0, 0           0, 3, 1
Router DRC violations                         0                 0
Synthesis CPU time                            12.2 s            10.5 s
Layout steps                                  297 s             162 s
============================================  ================  ================  ========

The utilization of the fixed core is taken as *Credit State Cache:
Specification*, section 11.9 computes it, from the cell area with flops at
the size of the scan flop and the memories' 2,809.0 um2 over the core's
11,384.1 um2. The whole build of the revision, synthesis and timing views
included, took 249 s (``reclaim-route-1``) and 253 s (``reclaim-route-2``).
The worst setup path of both banks is a port path (``mrsp_data`` to its
input register), not the merge loop. The revision's netlist was proved
equal to its RTL (``EQUIVALENT``, 22 s).

3. Merge loop and the op_valid path
===================================

Both paths were timed on each bank's final netlist and SPEF in an OpenSTA
session of its own, not kept in the repository, with the slow-corner
libraries loaded as the flat timing check loads them and the bank's
functional SDC, with propagated clocks. The bank's worst setup slack in that
session is +17.2 ps for the base and +13.1 ps for the revision. The merge
loop was taken from the ``s4_line`` registers of a sub-bank to its S4
result registers (``s4_line``, ``s4_new``, ``s4_old``), and the address
path from ``op_valid`` to the ``raddr_in`` pins of the sub-bank's five
memories. These are the runs that findings D2 and D6 of *Credit State
Cache: Design Review*, section 5, name as their cover.

The worst slack of each path is given below, with the other sub-bank's
figure in brackets.

==========================================  ==============  ==============
Path                                        Base            Revision
==========================================  ==============  ==============
Merge loop, ``s4_line`` to S4 result        +85.5 (+104.1)  +70.1 (+74.9)
``op_valid`` to a memory read address       no path         +36.2 (+58.0)
``op_valid`` to any endpoint                +54.7 (+80.7)   +36.2 (+50.2)
``op_data`` to a memory read address        +55.8 (+62.9)   +41.8 (+50.4)
==========================================  ==============  ==============

The worst loop path of both banks runs from a balance bit of the class 2
state to the eligible bit of class 3 (``s4_line[111]``), through the bypass
select, the balance adder and the eligibility and result selects. Its
stages, as read from the cells on the path, are listed below.

========================================  =========================  =========================
Stage                                     Base, sub-bank 0, ps       Revision, sub-bank 1, ps
========================================  =========================  =========================
Launch clock latency                      276.5                      269.0
Clock to output                           85.0 (with an inverter)    122.8 (11.5 fF, 149 slew)
Hold buffers                              72.6 (two)                 0
Bypass select                             264.4                      288.6
Adder to its last sum                     159.4                      93.2
Saturation, eligibility, result select    225.3                      309.5
Capture clock latency, pessimism removed  268.9                      258.1
Setup time                                22.2                       26.9
========================================  =========================  =========================

The data path grew by 7.4 ps, from 806.7 to 814.1 ps, and the launch clock
came 7.5 ps earlier, so both paths arrive at 1,083 ps. The slack fell by
15.4 ps at the capture register, whose clock arrives 10.8 ps earlier in the
revision and whose setup time is 4.7 ps longer. The lines below are the
session's own, shortened.

.. code-block:: text

   Startpoint: g_subbank[1].u_subbank.s4_line[58]$_DFFE_PP_
   Endpoint: g_subbank[1].u_subbank.s4_line[111]$_DFFE_PP_
     5   11.5  149.4  122.8  391.8 ^ g_subbank[1].u_subbank.s4_line[58]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     2    1.6   73.5   36.6  717.0 ^ _25172_/CON (FAx1_ASAP7_75t_SL)
     1    1.1   22.6   53.7 1083.0 v _31889_/Y (AO222x2_ASAP7_75t_SL)
                              70.1   slack (MET)

In the base ``op_valid`` reaches no memory address, and its worst path ends
at the input queue's count. In the revision it is a select input of the
read-address mux (*Credit State Cache: Specification*, section 11.3) and
its worst path ends at a data memory's address. From the port that path
takes 326.0 ps after the 500.0 ps input budget. Of that, 113.9 ps are three
hold buffers that hold repair put before the memory pin.

.. code-block:: text

   Startpoint: op_valid[1] (input port clocked by clk)
   Endpoint: g_subbank[1].u_subbank.g_data[2].u_data.u_macro
                      500.0  758.1 v input external delay
     1    0.6   11.7   43.8  983.8 v hold10555/Y (BUFx2_ASAP7_75t_R)
                43.9    0.8 1084.1 ^ g_subbank[1].u_subbank.g_data[2].u_data.u_macro/raddr_in[0] (fakeregfile_128x64)
                              36.2   slack (MET)

4. Congestion
=============

The first global route of the revision ended with no overflow, as the
base's did. Its tightest area reads 116% of what detailed routing can fill,
and 13.4% of the bank is above 100% (the base reads 113% and 7.6%). Timing
repair then left three vertical gcell edges one track over the adjusted
capacity, stacked at x 17.1 to 17.7 um and y 84.4 to 86.1 um, east of the
left memory column (capacity 15, usage 16). Power recovery left one of them.

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The detailed router found free tracks on that edge and ended with no
violation (105, 2, then 0 over its last passes). The base's routes ended
with no overflow after every repair. The placement settings were left as
they are in the base, so the edge stays open.

5. Sign-off
===========

The sign-off figures of both revisions are given below. The base revision's
figures are those of its run of record, and the revision's those of the
whole sign-off run of its bank partition. The miss partition's layout is
the base's, carried over, and judged again against the revision's bench
(``csc_miss-reclaim``). Every level of both revisions passed in the release
run at ``4d52a4a`` (*Release Runs of Both Revisions*, section 2). The
revision with its registers moved was signed off again (section 8).

Base revision, run of record:

The run of record (one ``make signoff`` on a clean checkout of commit
``380b0e4``) gave SIGNOFF PASS at every level: the bank (``signoff-5``)
with setup +18.6 ps and hold +7.6 ps, the miss partition with +2.3 ps and
+5.3 ps, and the top with +53.9 ps and +10.3 ps, and every own check passed
(``checks-5``; *Closure Record*, section 1).

Reclaim revision, bank partition:

The reclaim bank has two whole sign-off runs, both with ``--record`` in
the patched copy. ``signoff-1r`` judged ``reclaim-route-2`` (sources of
commit ``0dfa740``) and passed. ``signoff-2r`` judged ``reclaim-route-3``,
the same bank with every port buffered at its pin (section 7), and is the
revision bank's run. It ended as follows.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 141 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  bench        15 of 15 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  drc          3 of 3 items passed, 1599 s
   PASS  mutants      2 of 2 items passed, 1909 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS csc_bank-reclaim: 28 passed; not applicable: lock, antenna,
   rebuilt, levels, faults, record

Its figures are compared below with the base bank's whole run in the run of
record (``signoff-5``, commit ``380b0e4``). The bench's time is wall time
and moves with the machine's load.

=========================  ====================  ====================  ====================
Figure                     Base (``signoff-5``)  ``signoff-1r``        ``signoff-2r``
=========================  ====================  ====================  ====================
Setup slack, SS            +18.6 ps              +13.6 ps              +15.4 ps
Hold slack, FF             +7.6 ps               +6.7 ps               +5.2 ps
Placed cells               27,349                30,031                30,109
Registers                  6,535                 6,948                 6,948
Power, workload            104.5 mW              104.8 mW              104.8 mW
Static IR drop             0.81%                 0.81%                 0.81%
Coverage, lines/branches   98.2% / 98.1%         99.6% / 99.3%         99.6% / 99.3%
Mutants, all/control       27 of 30, 19 of 20    27 of 30, 17 of 20    27 of 30, 17 of 20
Bench, twelve runs         33.0 s                33.0 s                38.0 s
=========================  ====================  ====================  ====================

The goals of the revision (sweep throughput 8.00 operations per cycle,
hit latency 9 cycles with the sweep on, 12 with sweep messages ahead, 25.6
lines per epoch idle) all pass. The lock check is not applicable in the
patched copy, which has no reference folder beside it; the copy's locked
limits files are the project's own, unchanged. The ``frozen`` check
compared the reclaim bank's ports, pins, pin order and outline with the
base's final DEF. A first attempt before ``signoff-1r`` failed
``structure``: the base's allowance for unread configuration write bits 3
to 31 no longer matched, since the sweep's epoch register reads bits 15:0,
and the revision's list starts at bit 16.

6. Failed and open
==================

* The base's ``config`` run failed unchanged on the revision while the
  sweep's registers stood at offsets 0x08 to 0x0E. They were moved to 0x10
  to 0x16, and the revision was laid out and signed off again (section 8).
* The drop measured 9.5% more cell area at synthesis, against the
  requirement's estimate of about 8% and the specification's 8.6%. The
  fixed core still holds it at 61.1%, and the layout ends at 67%.
  After the register move the figures are 9.6% and 61.2% (section 8).
* The revision bank's first global route was clean, but timing repair left
  3 gcell edges one track over and power recovery 1 (section 4). Each had
  free tracks, and the detailed router routed them with no violation.
* The revision's testbench takes about 39 s of its 40 s limit on the loaded
  machine, so the bench can time out when the machine is busy.
* The model's ``replay_behind_fill`` sequence cannot be driven literally at
  full size. The tag error written by A's install is corrected by A's own
  ``LATE`` before C is read (all 10 offsets of a trial), and a cancelled
  operation sends no miss. The testbench's case therefore arms the
  single-bit error for the tag write of a hit on A, and sends a second
  ``GRANT`` to C 15 to 24 cycles after the store releases C's fill. At
  offsets 5 and 6 the ``GRANT`` waits in the replay buffer while C's
  ``FILL`` holds the fill slot, which is the counterexample's state, and the
  ``FILL`` goes past it and the block drains. Every offset passed on seeds 1
  to 3. The model's case file still describes the literal sequence.
* E2's cover runs the whole 16.8 million cycles, since the shortest epoch
  that the specification allows is 256 cycles. It takes about 20 minutes, so
  it stays outside CI. The target was seen to fail on a wrong expected
  value: with ``COVER_PLUSARGS=+overrun_limit=2000`` the case printed a
  mismatch of ``BANK_SWEEP_OVERRUNS`` and ``BENCH FAIL``, and make stopped,
  although the simulator itself exited with 0.
* The top's flow in the frozen floorplan, run on the base netlist, ended
  with a hold slack of -0.685 ps (TNS -0.685 ps, setup +66.8 ps) at
  ``u_hub.g_ing[3].u_lane.head_data[43]``. The top's RTL is unchanged, so
  its layout is reused instead (section 7).

7. The reused top on the revision's bank
========================================

The top's netlist, synthesized again from the patched sources, equals the
base's byte for byte, since its synthesis reads the partitions as black
boxes. The revision therefore takes the base top's routed layout over and
merges its GDS again with the revision's bank (``make
reclaim-reuse-csc_top``). Runs of the top's ``slack`` and ``electrical``
checks on that layout with the revision bank's views show where the two
meet.

====================================  ==================================  ==================================
Check                                 Bank of ``reclaim-route-2``         Bank with port buffers
====================================  ==================================  ==================================
``electrical``                        FAIL: slew at ``u_bank2/op_data``   PASS, 13 of 13; worst slew slack
                                      ``[87]`` 0.378 ns (limit 0.263),    +105 ps, capacitance +11.5 fF
                                      capacitance at 14 ``msg_data``
                                      pins, 24 to 28 fF (limit 23.04)
``slack``, setup func SS              -42.2 ps, 16 endpoints, -403.8 ps   -31.6 ps, 4 endpoints, -81.6 ps
``slack``, hold FF                    +10.3 ps                            +10.3 ps
====================================  ==================================  ==================================

The first run showed that the revision bank's ports came out weaker than
the base's. The base's port-buffer step keeps an input's first cell when
it is a buffer or an inverter, however far from the pin, and an output's
buffer within 10 um, however small. In the revision ``op_data[87]`` drove
an inverter placed far away (pin capacitance 18.67 fF against the base's
1.16 fF), and 103 of the 269 outputs were driven by cells that may drive
only 23.04 fF, where the top's wires load 24 to 28 fF. The revision's port
step (``eco/reclaim/25-ports.patch``) now buffers every input at its pin
unless a lone buffer stands within 10 um, and drives every output through a
BUFx4 within 10 um. The bank stays in its floorplan (comparison clean),
with setup +15.5 ps and hold +6.6 ps in the flow's report, 30,109 cells,
and 1 gcell edge one track over at the first route and none after the
repairs.

The four endpoints that still missed all ran from ``u_cfg.cfg_wdata[N]``
of the top to a bank's ``cfg_wdata[N]`` (bit 15 to ``u_bank0``, -31.6 ps;
bit 15 to ``u_bank1``, -27.1 ps; bits 14 and 7 to ``u_bank3``, -12.0 and
-10.9 ps). The base bank reads only ``cfg_wdata[2:0]``, so its views time
no other bit, and the base top's repairs left bits 15:3 as long wires with
inverters and slew buffers only: bit 15 reached the bank pin 716 ps after
its register's clock, beyond the bank's input budget of 500 ps, which the
bank itself meets with +226 ps.

The fix belongs to the top, and is a scripted timing ECO of the revision
(``eco/reclaim/60-top-eco.patch``, ``make eco-csc_top`` in the copy). The
reuse rule copies the base top's routed database into the copy, runs the
ECO on it, and merges the GDS from the ECO's DEF. The ECO's scope is the
wires from ``u_cfg`` to every partition's ``cfg_wdata[15:3]`` pins, back
through their buffers and inverters to the driving register (98 repeaters
on 111 nets). Every other cell and net is held by ``dont_touch``, and only
new or resized cells may move through legalisation. Setup repair aims 20 ps
past zero, since the router's extraction reads these wires about 30 ps
slower than sign-off's. A cell resized in place onto pins that cover the
old ones keeps its wires. The ECO stops when a partition's abstract differs
from the one that the top was routed with, when a cell or net outside the
scope changed, on a router violation and on a wiring fault.
``make check-eco-fails-csc_top`` in the copy runs it on a bank abstract
with one pin moved by a row (0.270 um), and it stopped at the abstract
check without writing a database.

The ECO's figures, by the flow's extraction, are given below. It ran once in
the development build and once in the build from a clean checkout of the
release commit, with the same report and the same DEF.

======================================  ==============  ==============
Figure                                  Before the ECO  After the ECO
======================================  ==============  ==============
Setup, func SS                          -61.04 ps       +20.50 ps
Setup TNS, func SS                      -390.1 ps       0
Hold, func FF                           +9.81 ps        +9.81 ps
Cells resized in place                                  18
Cells added, moved or removed                           0
Nets routed again                                       0
Other nets whose wires changed                          0
Router violations                                       0
======================================  ==============  ==============

A run of the top's ``slack`` and ``electrical`` checks on the ECO's layout
(development build) then passed both, with setup +46.6 ps, hold +10.3 ps and
13 of 13 electrical items. The pending row of the setup miss was removed,
as sign-off asked once nothing failed under it. The revision top's
whole sign-off run in the release run at ``2c2dbe0`` (``signoff-3r``)
passed 28 checks, with setup +46.6 ps, hold +10.3 ps, DRC 0, and a
``frozen`` count of 18 cells resized and none added, moved or removed, and
failed ``levels`` on the carried miss partition's run (*Release Runs of Both
Revisions*, sections 2 and 3).

8. Register map moved
=====================

The base's ``config`` run reads offset 0x08 of a sub-bank (address 0x208)
as unmapped, and with the sweep's registers at offsets 0x08 to 0x0E it
failed unchanged on the revision. The registers now stand at offsets 0x10
to 0x16, and offsets 0x08 to 0x0F and 0x17 to 0x1F stay unmapped in both
revisions (*Credit State Cache: Ports and Registers*, section 7.4). The
configuration block reads them through a 15-entry mux whose slot is
``{offset[4], offset[2:0]}``. The revision's ``config,reclaim`` run is the
base's ``config`` case followed by the reclaim cases, and its
``sweep_registers`` case now also reads and writes offsets 0x08 and 0x17 of
every sub-bank. The reference model and its tests take the same map.

With the moved map, all twelve runs of the revision's bench and the base's
``config`` run alone passed in the copy. The same bench on the copy with
the old offsets put back into the RTL failed both configuration runs, as
below.

.. code-block:: text

   +test=config          BENCH FAIL 5 errors, first: CFG_RSP 208=00000001, expected 00000000 under mask ffffffff
   +test=config,reclaim  BENCH FAIL 428 errors, first: sweep register 211 reads 00000000, expected 00007fff

The bank was laid out again on the base's floorplan (``reclaim-route-6``).
Its synthesis gives 22,721 cells and 6,948 registers (22,665 before), and
the fixed core's utilization is 61.2% (4,154.6 um2 of cells with flops at
scan size, against 4,152.1 um2). The layout differs from ``reclaim-route-5``
from placement on. The flow's final report then missed setup at two bank
outputs, by 2.76 ps at ``mreq_data[54]`` and 0.54 ps at ``mreq_data[35]``.
Both launch registers are clocked 56 ps after the register that the port
budgets count from (281.6 ps against 225.6 ps), and each path ends in the
BUFx4 that the port step puts beside the pin, an LVT cell held by
``dont_touch``. Setup repair after global routing stopped at -11.9 ps on
these outputs, where every other cell of the path was already SLVT.

Patch ``65-bank-eco`` closes them with a threshold swap in the bank's final
report session (``flow/eco/eco_vt_swap.tcl``), on the filled and routed
database before the final files are written. It extracts the wires, takes
each endpoint below +10 ps, and swaps the combinational cells of its worst
path to their SLVT twins where the twin's pins cover the old ones, so that
no wire changes. A swap that leaves hold below the lower of the hold before
and +5 ps is taken back. It swapped 23 port buffers, from BUFx4 LVT to
SLVT, and took nothing back.

.. code-block:: text

   Setup WNS     -2.76 ps before,     3.32 ps after
   Hold WNS       7.62 ps before,     7.62 ps after (floor 5.00 ps)
   Cells swapped: 23; path sets taken back: 0

Sign-off times the same outputs from its own reference register on the
final netlist (268.0 ps), so its worst setup path is the ``mrsp_data``
input path, as in the base, and not these outputs. The figures of the new
layout are compared below.

===========================  ==========================  ==========================
Figure                       ``reclaim-route-5``         ``reclaim-route-6``
===========================  ==========================  ==========================
Cells after synthesis        22,665                      22,721
Cells at the end             30,109                      30,244
Design area at the end       7,676 um2                   7,729 um2
Setup, flow's final report   +15.5 ps                    +3.3 ps (-2.8 before the
                                                         threshold swap)
Hold, flow's final report    +6.6 ps                     +7.6 ps
First global route           0 edges over                4 edges one track over,
                                                         each with free tracks
Router violations            0                           0
Equivalence with the RTL     EQUIVALENT                  EQUIVALENT (16 s)
Sign-off, setup SS           +15.4 ps (``signoff-5r``)   +16.4 ps (``signoff-6r``)
Sign-off, hold FF            +5.2 ps                     +6.9 ps
Power, workload              104.8 mW                    104.9 mW
===========================  ==========================  ==========================

The four over-capacity edges of the first route lie at x 50.2 to 51.3 um
and y 82.7 to 97.5 um (vertical, capacity 20 and 23, usage one more). The
incremental routes of the repairs stored no markers of their own, and the
detailed router ended with no violation. The routed check passed (setup
+3.32 ps, hold +7.62 ps, 0 violations, 0 unrouted nets), and the
floorplan comparison of the two revisions stayed clean at every level.

The bank's whole sign-off run in the copy (``signoff-6r``, with
``--record``) passed 28 checks in about 25 minutes, among them ``frozen``, ``bench``
(15 of 15 items, 833 s), ``mutants`` and ``goals`` (5 of 5). The miss
partition's run against the revision's bench (``csc_miss-reclaim``)
passed 27 checks with the same figures as before (setup +2.3 ps, hold
+5.3 ps, mutants 29 of 30 and 18 of 20), since its layout is the base's.

The bank's draw left the same six survivors as ``signoff-5r``. Three lie
in the sweep of sub-bank 1: bit 7 of ``epoch_count - epoch_step`` stuck at
0, ``s4_valid && s4_sweep`` stuck at 0 in ``sweep_busy``, and
``enable_rise || restart`` stuck at 0 as the condition that starts a pass.
The other three (the victim check's ``!hit``, bit 4 of an ECC syndrome
constant, ``s1_normal`` in ``s1_write``) are the base bank's.

A case was added to the ``config,reclaim`` run for the sweep's three
(``sweep_epoch_long``, patch ``30-tb``, after ``signoff-6r``). On sub-bank
1 it enables the sweep with EPOCH 0, writes EPOCH 128 within the first
epoch, and reads the status and the overrun counter three times. At 1,000
cycles the word must be at most one in five cycles
(*Credit State Cache: Specification*, section 11.3). At 2,300 cycles the
first pass must still run with the next pass due. At 6,400 cycles both
passes must be over, with one overrun and no pass due, since the second
epoch lasts 33,024 cycles. Each of the three mutants, written into the RTL
of a copy, fails the run, as below, and the unchanged RTL passes it.

.. code-block:: text

   bit 7 of the decrement   sweep_epoch_long: 25 overruns in 6420 cycles, 1 expected
   s4 term of sweep_busy    sweep_epoch_long: word 252 1010 cycles after the enable, at most 206 expected
   pass start condition     sweep_epoch_long: BANK_SWEEP_STATUS 00000704 6420 cycles after the enable, no pass expected

A run of the bank's ``bench`` and ``mutants`` checks alone on the same
layout then passed 15 of 15 bench items and caught 28 of 30 mutants and
19 of 20 control mutants, leaving only the base bank's three. The
simulation took 32.5 s. A run of the ``coverage`` and ``gatesim`` checks
alone passed as well, with 100% of lines and 99.6% of branches covered
(the case reaches the two lines of the sweep that no run reached before)
and 24 of 24 gate-level items. The bank's whole sign-off run with the
case (``signoff-7r``, commit ``51f2a88``, with ``--record``) then passed 28
checks with the same timing, power and IR figures as ``signoff-6r``,
coverage of 100% and 99.6%, and mutants 28 of 30 and 19 of 20. Its make
rebuilt the bank's layout first, since the patch files were newer, and the
final DEF, netlist, LEF and slow Liberty came out byte-identical to
``reclaim-route-6``. The revision's miss and top runs with the case ran
in the run of release 1.0 at ``7832b9f`` (``signoff-8r``), which passed
at every level with the same timing, power and IR figures; the top's
coverage rose to 99.4% of lines and 99.0% of branches
(``runs/release.rst``, section 2).

The reused top took the new bank's views. Its timing ECO found 9 endpoints
missing setup by up to 35.27 ps on the ``cfg_wdata[15:3]`` wires, where the
earlier bank's views gave 61.04 ps, and resized 9 inverters in place
(``reclaim-top-3``): setup +20.74 ps and hold +9.81 ps by the flow's
extraction, no cell added or moved, no net routed again and 0 router
violations. The revision top's whole sign-off run (``signoff-6r``) then
passed 29 checks: setup +42.4 ps, hold +10.3 ps, power 496.3 mW, IR
1.91%, DRC 0, coverage 99.3% of lines and 98.9% of branches, mutants 28 of
30 and 20 of 20, ``frozen`` with 9 cells resized and none added, moved or
removed, and ``levels`` on the two partition runs above. The flat timing
check in the copy (``checks-8``) read setup +15.5 ps and hold +5.9 ps
across the three levels, as before the move. The stand-alone hand-off SDCs gave the
project's slack within 0.000 ps in all 18 runs of the revision's levels,
modes and corners (``make reclaim-check-handoff-sdc``).

The last lines of the three sign-off runs follow.

.. code-block:: text

   SIGNOFF PASS csc_bank-reclaim: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csc_miss-reclaim: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS csc_top-reclaim: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

All runs of this section were made in the development build at commit
``f392202``, not in a release run from a clean checkout.
