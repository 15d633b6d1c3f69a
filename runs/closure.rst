==============
Closure Record
==============

The credit state cache is closed at three levels on ASAP7 at 0.952 ns: the
bank partition ``csc_bank`` (four instances), the miss partition
``csc_miss`` and the top ``csc_top``. Each level is judged by a whole
sign-off run, and the block across its levels by the project's own checks.
This record sets every violation class at the first full pass against the
run of record, with the runs in which the class failed, its cause and the
fix that closed it. Run names are those of the table of runs
(``runs/runs.csv``), and commits are given by their short hash.

1. Run of record
================

The run of record is one ``make signoff`` on a clean checkout of commit
``380b0e4``. That commit holds the RTL of the freeze (``a59d68c``), the
bank's placement density addon of 0.15 (the settings of ``route-7``), the
top's blockages over the gap beside the miss partition and its mouth (those
of ``top-15``), the outlines of the freeze as die-area goals in the locked
limits, and one include for the layout settings that the two partitions
share. The die-area goals are new to the partitions' runs, whose earlier
runs had no goal with a bound.

The run removes every level's build and rebuilds each level to GDS and its
views, the two partitions side by side and the top once both are done. The
two partitions are then judged by their whole sign-off runs side by side,
each with ``--record`` on five threads, beside the scan shift, four-state
reset and flat timing checks. The top's whole sign-off run with
``--record`` on eight threads follows. The layout targets come last, since
their IR sum reads all three sign-off reports. Every step runs even when
one fails, and the run fails if any did. Its figures fill the column
``Run of record`` of every table below.

The table gives the run times of commit ``380b0e4``. The log carries no
clock times of its own, so each time is taken from the seconds that the
log and the reports give and from the times at which the run wrote its
files. The run started at 01:09:18, which is the log's last write less
the 11,137 s of its last line. The partitions' runs and the scan, reset
and flat timing checks ran side by side, so the times do not add up.

==========================================  ==============  ==============================================
Step                                        Run time        Taken from
==========================================  ==============  ==============================================
Rebuild of every level to GDS and views     17 min 31 s     start of the log to the first sign-off line,
                                                            whose run folders were started at 01:26:49
Whole sign-off run, csc_bank                50 min 14 s     its last check's seconds (mutants, 3,013 s),
                                                            report written at 02:17:03
Whole sign-off run, csc_miss                66 min 7 s      its last check's seconds (sdc, 3,967 s),
                                                            report written at 02:32:56
Scan shift, four-state reset, flat timing   23 min 48 s     first output of the checks at 01:26:51 to the
                                                            last flat timing log at 01:50:39
Whole sign-off run, csc_top                 100 min 53 s    run folder started at 02:33:07, report written
                                                            at 04:14:00 (drc, its last check, at 6,051 s)
Layout targets                              55 s            top's report at 04:14:00 to the log's last
                                                            line at 04:14:55
make signoff in all                         185 min 37 s    the log's last line, rc=0 in 11,137 s
==========================================  ==============  ==============================================

The rebuilt layouts reproduce the earlier ones exactly. The DEFs of
``route-8``, ``route-6`` and ``top-19`` and the three synthesized netlists
are byte for byte those that ``signoff-4`` judged on ``route-7``,
``route-5`` and ``top-16``, and only the GDS files differ in their bytes.
The flow's figures (cells, area, setup and hold slack, overflow and router
DRC) equal those of the same three runs in the table of runs, and so do
the sign-off figures of all three levels: the recorded figures of the bank
and the top equal the rows that ``signoff-4`` wrote (commits ``6fb296e``
and ``0d6ddc1``), and those of the miss partition equal its ``signoff-4``
figures in the table of runs and in its sign-off record (setup +2.3 ps,
hold +5.3 ps). Before this run the figures file held the bank's
``signoff-3`` rows (setup +31.1 ps, hold +5.5 ps), which commit
``0d6ddc1`` had put back, and the miss partition's ``signoff-1`` rows
(setup +10.6 ps, hold +6.2 ps). Both are now replaced by the rows of
``signoff-5``.
Three things differ. The die-area goals are new, so each partition passes
28 checks in place of 27 (``goals`` 1 of 1) and the top's ``goals`` check
has 3 items in place of 2. The run times differ, and the top's RTL bench
took 30.7 s against 33.3 s. The bank's record of ``signoff-4`` gives
19,099 stock-block DRC markers, whereas its report, like ``signoff-5``,
gives 18,528.

2. Bank partition
=================

The first full pass of a level is its first layout judged by a whole
sign-off run. For the bank that is ``route-4`` with ``signoff-1``, recorded
at commit ``4e3c13e``, which ended SIGNOFF FAIL with 23 checks passed after
27 minutes on four threads. Earlier whole runs on the layouts before
``route-4`` have no run name, and only their failures are recorded. They
appear below as causes. The whole run at commit ``0fff8cf``, on the first
rebuild at the freeze, has no run name either.

The table gives every class of the bank.

======================  ============================  ============================  ==================  ============================  ==============================
Class                   First full pass               Run of record                 Failed in           Cause                         Fix
======================  ============================  ============================  ==================  ============================  ==============================
Setup                   +27.2 ps, func SS             +18.6 ps, func SS             synth-1, estimate   tree estimate taken off the   zero clock latency in
                        (signoff-1)                   (signoff-5)                                       output budgets, -8 ps         synthesis (synth-2)
Hold                    +6.6 ps, func FF (signoff-1)  +7.6 ps, func FF (signoff-5)  trial before        a 20 ps margin stopped        margin 5 ps (route-2), +7.4 ps
                                                                                    route-2, route-2    repair at 5,058 buffers on    in route-3
                                                                                    at -0.9 ps          scan hops
Slew                    pass, electrical 13 of 13,    pass, worst 227 ps (limit     sign-off before     66 scan_en pins to 0.42 ns    scan_en tree repaired with its
                        figure not recorded           320), func SS (signoff-5)     route-4, not named  (limit 0.32), the repairs     case analysis lifted (route-4)
                        (signoff-1)                                                                     left the constant net alone
Capacitance             pass, electrical 13 of 13,    pass, worst 11.9 fF (limit    none recorded
                        figure not recorded           23.0) (signoff-5)
                        (signoff-1)
Fanout                  pass, electrical 13 of 13,    figure not reported, no       none recorded
                        figure not recorded           fanout limit in Liberty or
                        (signoff-1)                   SDC, electrical 13 of 13
                                                      (signoff-5)
Port buffers            pass, electrical 13 of 13     pass, electrical 13 of 13     sign-off before     setup repair removed the      buffers put back at the ports
                        (signoff-1)                   (signoff-5)                   route-4, run at     buffers at 5 ports, later at  (route-4), held by dont_touch
                                                                                    0fff8cf             mreq_entry_credit[1]          (8df70a4, route-5)
Clock slew              21.4 ps, TT (signoff-1)       20.6 ps, TT (signoff-5)       first sign-off, on  long leaf nets and far        leaves of 32 sinks within
                                                                                    route-2             memory clock pins, 88.1 ps    12 um at 35 ps, a BUFx12 at
                                                                                                        (limit 60)                    each memory (route-3)
Skew at port registers  port skew 15.4 ps, clock      port skew 15.9 ps, clock      none recorded
                        skew 28.5 ps (signoff-1)      skew 24.9 ps (signoff-5)
Router DRC              0 (route-4)                   0 (route-8)                   route-1             memories placed with -exact,  -exact dropped (route-2)
                                                                                                        1,260 pins off the tracks
                                                                                                        (DRT-0073)
DRC deck                pass, 36 of 126 windows,      pass, 36 of 126 windows,      none recorded
                        19,649 stock-block markers    18,528 stock-block markers
                        not judged (signoff-1)        not judged (signoff-5)
Antennas                not in the run's lines        not applicable, the kit has   none                not applicable, the kit has
                        (signoff-1)                   no antenna rules (signoff-5)                      no antenna rules
Global-route overflow   0 edges at the first route,   0 edges at the first route    route-2, route-5,   M3 and M5 beside the tag      pin-side blockage and 15%
                        after repair not recorded     and after every repair        route-6             memories, then the read-data  reserve (route-3), routability
                        (route-4)                     (route-8)                                         columns                       target 0.9 (route-6), density
                                                                                                                                      addon 0.15 (route-7),
                                                                                                                                      section 6
IR drop                 0.81% (5.7 mV) (signoff-1)    0.81% (5.7 mV) (signoff-5)    none in sign-off
Crossings               pass, 2 of 2 (signoff-1)      pass, 2 of 2 (signoff-5)      none recorded
Structure               pass, 7 of 7, 29 unread       pass, 7 of 7, 29 unread       none recorded
                        inputs listed (signoff-1)     inputs listed (signoff-5)
Bench                   14 of 15, test=output         15 of 15 (signoff-5)          signoff-1           case stalled_lane, a message  messages only on lanes that
                        (signoff-1)                                                                     put on a lane that was not    were ready (a59d68c)
                                                                                                        ready
Coverage                no figure, test=output        98.2% lines, 98.1% branches   signoff-1           the bench's failing run       a59d68c, 98.2% and 98.1% in
                        failed (signoff-1)            (signoff-5)                                                                     signoff-2
Mutants                 not judged, test=output       27 of 30 and 19 of 20         signoff-1, run at   the bench's failing run,      cases for the survivors
                        failed (signoff-1)            control, 4 survivors          0fff8cf             then 24 of 30 (bar 26)        (7d57096), 27 of 30 and 19
                                                      (signoff-5)                                                                     of 20 in signoff-2, 4
                                                                                                                                      survivors open, see
                                                                                                                                      runs/mutants.rst
Gate-level runs         0 of 24, csc_ret.sv:98 at     24 of 24 (signoff-5)          signoff-1           the top's assertion fired     assertions wait for the first
                        0.000 ns (signoff-1)                                                            before reset                  reset (a59d68c), 24 of 24 from
                                                                                                                                      the run at 0fff8cf
Equivalence             pass, 6 of 6 (signoff-1)      pass, 6 of 6 (signoff-5)      first routes, not   7 of 10 memories clocked      memory clock pins on ungated
                                                                                    named               from gated leaves             leaves only (route-3)
RTL check               pass, 7 of 7 (signoff-1)      pass, 7 of 7, 374 of 21,332   none recorded
                                                      points on random cycles
                                                      (signoff-5)
Lock                    not in the run's lines        pass, 2 of 2, die area        before 55cc84d,     not recorded                  die-area goals at the outlines
                        (signoff-1)                   11,865 um2 (goal 11,870)      not named                                         of the RTL freeze (55cc84d)
                                                      (signoff-5)
======================  ============================  ============================  ==================  ============================  ==============================

On ``route-2`` the flow read a hold slack of -0.9 ps where the sign-off run
read +3.7 ps, and the records give no cause for the difference. The
overflow of ``route-5`` and ``route-6`` and the trials that closed it are in
section 6. The four mutant survivors are argued, not proved, to change
nothing at the ports (see runs/mutants.rst).

3. Miss partition
=================

The first full pass of the miss partition is ``route-4`` with
``signoff-1``, recorded at commit ``4e3c13e``, which ended SIGNOFF FAIL with
22 checks passed after 42 minutes on four threads. The fixes for clock
slew, port buffers and the scan enable tree that the bank's runs called
for went into both partitions, and no failure of them is recorded for the
miss partition.

The table gives every class of the miss partition.

======================  ============================  ============================  ==================  ============================  ==============================
Class                   First full pass               Run of record                 Failed in           Cause                         Fix
======================  ============================  ============================  ==================  ============================  ==============================
Setup                   +10.6 ps, func SS             +2.3 ps, func SS (signoff-5)  none recorded
                        (signoff-1)
Hold                    +6.2 ps, func FF (signoff-1)  +5.3 ps, func FF (signoff-5)  none recorded
Slew                    pass, electrical 13 of 13,    pass, worst 210 ps (limit     none recorded
                        figure not recorded           320), func SS (signoff-5)
                        (signoff-1)
Capacitance             pass, electrical 13 of 13,    pass, worst 13.4 fF (limit    none recorded
                        figure not recorded           23.0), FF (signoff-5)
                        (signoff-1)
Fanout                  pass, electrical 13 of 13,    figure not reported, no       none recorded
                        figure not recorded           fanout limit in Liberty or
                        (signoff-1)                   SDC, electrical 13 of 13
                                                      (signoff-5)
Port buffers            pass, electrical 13 of 13     pass, electrical 13 of 13     none recorded
                        (signoff-1)                   (signoff-5)
Clock slew              21.0 ps, TT (signoff-1)       21.0 ps, TT (signoff-5)       none recorded
Skew at port registers  port skew 14.9 ps, clock      port skew 15.1 ps, clock      none recorded
                        skew 25.4 ps (signoff-1)      skew 26.4 ps (signoff-5)
Router DRC              0 (route-4)                   0 (route-6)                   route-1             memories placed with -exact,  -exact dropped (route-2)
                                                                                                        pins off the tracks
                                                                                                        (DRT-0073)
DRC deck                pass, 36 of 144 windows,      pass, 36 of 144 windows,      none recorded
                        20,643 stock-block markers    20,990 stock-block markers
                        not judged (signoff-1)        not judged (signoff-5)
Antennas                not in the run's lines        not applicable, the kit has   none                not applicable, the kit has
                        (signoff-1)                   no antenna rules (signoff-5)                      no antenna rules
Global-route overflow   0 edges (route-4)             0 edges at the first route    route-2, 1 edge     congestion beside the         pin-side blockage and 15%
                                                      and after repair (route-6)                        memories                      reserve (route-3)
IR drop                 0.78% (5.4 mV) (signoff-1)    0.78% (5.4 mV) (signoff-5)    none in sign-off
Crossings               pass, 2 of 2 (signoff-1)      pass, 2 of 2 (signoff-5)      none recorded
Structure               5 of 6, 33 unread inputs      pass, 7 of 7, 33 unread       signoff-1           cfg_write and cfg_wdata of    [[allow]] entry (4e3c13e),
                        (signoff-1)                   inputs listed (signoff-5)                         read-only registers           pass in signoff-2
Bench                   14 of 15, test=output, on     15 of 15 (signoff-5)          signoff-1           case stalled_lane, a message  messages only on lanes that
                        the pending list (signoff-1)                                                    put on a lane that was not    were ready (a59d68c)
                                                                                                        ready
Coverage                no figure, test=output        99.0% lines, 98.5% branches   signoff-1           the bench's failing run       a59d68c, 99.0% and 98.5% in
                        failed (signoff-1)            (signoff-5)                                                                     signoff-2
Mutants                 not judged, test=output       29 of 30 and 18 of 20         signoff-1,          the bench's failing run,      miss-engine cases (6c0df05),
                        failed (signoff-1)            control, 3 survivors          signoff-2           then 24 of 30 (bar 26)        29 of 30 and 18 of 20 in
                                                      (signoff-5)                                                                     signoff-3, 3 survivors open,
                                                                                                                                      see runs/mutants.rst
Gate-level runs         0 of 24, csc_ret.sv:98 at     24 of 24 (signoff-5)          signoff-1           the top's assertion fired     assertions wait for the first
                        0.000 ns (signoff-1)                                                            before reset                  reset (a59d68c), 24 of 24 in
                                                                                                                                      signoff-2
Equivalence             pass, 6 of 6 (signoff-1)      pass, 6 of 6 (signoff-5)      first routes, not   2 of 3 memories clocked from  memory clock pins on ungated
                                                                                    named               gated leaves                  leaves only (route-3)
RTL check               pass, 6 of 6 (signoff-1)      pass, 6 of 6 (signoff-5)      none recorded
Lock                    not in the run's lines        pass, 2 of 2, die area        before 55cc84d,     not recorded                  die-area goals at the outlines
                        (signoff-1)                   13,839 um2 (goal 13,845)      not named                                         of the RTL freeze (55cc84d)
                                                      (signoff-5)
======================  ============================  ============================  ==================  ============================  ==============================

Setup is the thinnest margin of any level, +2.3 ps in ``signoff-2`` to
``signoff-4`` on ``route-5``, and it was never negative in a layout run.
The three mutant survivors are open (see runs/mutants.rst).

4. Top
======

The first full pass of the top is ``top-9``, on the views of ``route-4``,
with ``signoff-1``, recorded at commit ``4e3c13e``. The DRC deck and the
check of the levels were still running after 75 minutes when that run was
recorded, so it has no verdict on record, and its slack, clock and IR
figures were not written down. A figure marked flow is the flow's own
report of ``top-9``.

The table gives every class of the top.

======================  ============================  ============================  ==================  ============================  ==============================
Class                   First full pass               Run of record                 Failed in           Cause                         Fix
======================  ============================  ============================  ==================  ============================  ==============================
Setup                   pass, 42 of 42, figure not    +53.9 ps, func SS             synth-2, estimate   -31 ps on the return          +1 ps in synth-3 on grown RTL,
                        recorded (flow +56.0 ps,      (signoff-5)                                       arbiter's lane select         fix not recorded
                        top-9)
Hold                    pass, figure not recorded     +10.3 ps, func FF             none recorded
                        (flow +8.7 ps, top-9)         (signoff-5)
Slew                    pass, electrical 13 of 13,    pass, worst 221 ps (limit     top-5, top-8        partition outputs driven      buffers at the partitions'
                        figure not recorded           316), func SS (signoff-5)                         from far inside, to 389 ps,   output pins (top-6), scan_en
                        (signoff-1)                                                                     then 22 scan_en pins to       tree repaired after hold
                                                                                                        360 ps (limit 320)            repair and held by dont_touch
                                                                                                                                      (top-9)
Capacitance             pass, electrical 13 of 13,    pass, worst 12.6 fF (limit    none recorded
                        figure not recorded           23.0), FF (signoff-5)
                        (signoff-1)
Fanout                  pass, electrical 13 of 13,    figure not reported, no       none recorded
                        figure not recorded           fanout limit in Liberty or
                        (signoff-1)                   SDC, electrical 13 of 13
                                                      (signoff-5)
Clock slew              pass, clocks 16 of 16,        23.2 ps, TT (signoff-5)       none recorded
                        figure not recorded
                        (signoff-1)
Skew at port registers  pass, clocks 16 of 16,        port skew 14.7 ps, clock      none recorded
                        figure not recorded           skew 27.1 ps (signoff-5)
                        (signoff-1)
Router DRC              0 (top-9)                     0 (top-19)                    top-4, 836          pins on the notch edge, M8    pins 0.1 um inside the edge,
                                                                                                        and M9 straps 0.8 um apart    straps 1.0 um apart (top-5)
DRC deck                still running when recorded,  pass, 288 of 1,440 windows,   none recorded
                        result not recorded           191,033 stock-block markers
                        (signoff-1)                   not judged (signoff-5)
Antennas                not in the run's lines        not applicable, the kit has   none                not applicable, the kit has
                        (signoff-1)                   no antenna rules (signoff-5)                      no antenna rules
Global-route overflow   12 at the end of global       2 edges at the end of global  top-2 to top-18     full band and crosstalk       density 0.45 (top-3),
                        routing (top-9)               routing, 2 after repair                           buffers, then the nets past   crosstalk cure off (top-4),
                                                      (top-19)                                          the corner of u_bank2         gap kept free (top-15),
                                                                                                                                      2 edges open, section 6
IR drop                 pass, 2 of 2, figure not      1.90% (13.3 mV) (signoff-5)   none in sign-off
                        recorded (signoff-1)
Crossings               2 of 3, 6,295 unlisted in     pass, 9 of 9, scan inputs     signoff-1           backing-store FIFOs, reset    [[crossing]] entries
                        func (signoff-1)              listed with a reason                              synchronizers and scan        (4e3c13e), 0 of 6,301 unlisted
                                                      (signoff-5)                                       inputs without entries        at 0fff8cf, pass in signoff-2
Structure               5 of 6, 87 unread inputs      pass, 7 of 7, 87 unread       signoff-1           fill format's bits beyond     [[allow]] entries (188f68b),
                        (signoff-1)                   inputs listed (signoff-5)                         the fill register, fabric     pass in signoff-2
                                                                                                        lanes' ignored bits
Bench                   15 of 16, test=output, on     16 of 16 (signoff-5)          signoff-1           case stalled_lane, a message  messages only on lanes that
                        the pending list (signoff-1)                                                    put on a lane that was not    were ready (a59d68c)
                                                                                                        ready
Coverage                no figure, test=output        98.9% lines, 98.6% branches   signoff-1           the bench's failing run       a59d68c, pass in signoff-2
                        failed (signoff-1)            (signoff-5)
Mutants                 not judged, test=output       28 of 30 and 20 of 20         signoff-1           the bench's failing run       a59d68c and case resend_slot
                        failed (signoff-1)            control, 2 survivors                                                            (b42b78b), 28 of 30 and 20
                                                      (signoff-5)                                                                     of 20 in signoff-2, 2
                                                                                                                                      survivors open, see
                                                                                                                                      runs/mutants.rst
Gate-level runs         0 of 24,                      24 of 24 (signoff-5)          signoff-1           the bank's assertion fired    assertions wait for the first
                        csc_subbank_outq.sv:99 from                                                     before reset                  reset (a59d68c), 24 of 24 in
                        every start (signoff-1)                                                                                       signoff-2
Equivalence             pass, 6 of 6 (signoff-1)      pass, 6 of 6 (signoff-5)      own check, not      a database from before the    only stitched databases taken
                                                                                    named               scan stitch, refused
RTL check               pass, 6 of 6 (signoff-1)      pass, 6 of 6 (signoff-5)      none recorded
Levels                  still running when recorded,  pass, 2 of 2, both            signoff-1,          partitions' runs FAIL, then   partitions' PASS runs, pass in
                        could not pass (signoff-1)    partitions' signoff-5 PASS    signoff-2           the miss report OPEN          signoff-3
Record                  not in the run's lines        18 figures written            signoff-2           run made without --record     --record in every whole run
                        (signoff-1)                   (signoff-5)                                                                     (dcd30be), row written in
                                                                                                                                      signoff-3
Lock                    not in the run's lines        pass, 2 of 2, goals 3 of 3    before 55cc84d,     not recorded                  die-area goals at the outlines
                        (signoff-1)                   (signoff-5)                   not named                                         of the RTL freeze (55cc84d)
======================  ============================  ============================  ==================  ============================  ==============================

The overflow is open. The first route of ``top-16`` ends with 2 gcell edges
one track over the adjusted capacity at ``u_bank2``'s north-west corner,
which 657 nets pass, and 2 edges remain after repair. Each has free tracks,
and the detailed router routes them with no violation. The floorplan is
frozen, and moving the miss partition's east pins to its north edge would
still bring these nets past the same corner. The two mutant survivors are
open (see runs/mutants.rst).

5. Checks across the levels
===========================

The project's own checks judge the block flattened across its levels. Their
first full pass is ``checks-1``, one ``make checks`` on ``route-4`` and
``top-9``, the layouts of the levels' first full passes, and every check
passed. The failures below come from earlier runs on builds that the flow
replaced while they ran. Slew, capacitance, fanout, DRC, antennas,
overflow, crossings, structure, coverage, mutants and the gate-level runs
are judged at each level only.

The table gives every class of the checks.

======================  ============================  ============================  ==================  ============================  ==============================
Class                   First full pass               Run of record                 Failed in           Cause                         Fix
======================  ============================  ============================  ==================  ============================  ==============================
Setup, flat             +43.0 ps, func slow           +15.5 ps, func slow           none recorded
                        (checks-1)                    (checks-5)
Hold, flat              +6.4 ps, fast (checks-1)      +5.9 ps, fast (checks-5)      first routed top,   -16.4 ps at the hub's         port paths reported apart,
                                                                                    not named           inputs, budget reference      verdict on paths inside the
                                                                                                        moved by the partitions'      block
                                                                                                        registers
Parasitics              0 loaded nets without         0 loaded nets without         first routed top,   1,496 unloaded adder          unloaded outputs left out,
                        parasitics (checks-1)         parasitics (checks-5)         not named           outputs, then 151 port nets   names matched by the next
                                                                                                        misnamed in the top's SPEF    build
Skew between levels     -14.8 to +2.5 ps from the     -14.1 to +11.0 ps from the    earlier builds,     -33.6 ps (u_bank1) and        fix not recorded, later builds
                        top's mean (checks-1)         top's mean, slow (checks-5)   not named           +34.9 ps (u_miss), slow,      within 22 ps
                                                                                                        cause not recorded
IR drop, summed         VSS 2.67%, VDD 2.56%, top     VSS 2.71%, VDD 2.62%, top     earlier build, not  top and bank at 3.20% on      the bank's drop taken from its
                        and bank (checks-1)           and bank (checks-5)           named               VSS, the bank's own estimate  sign-off report
                                                                                                        about twice its sign-off
                                                                                                        drop
SLVT share              6.7%, 16,079 of 239,612       6.4%, 15,594 of 244,791       none recorded
                        cells (checks-1)              cells (checks-5)
Utilization             bank 0.580, miss 0.620        bank 0.580, miss 0.620        none recorded
                        (checks-1)                    (checks-5)
Channels                10.02 and 9.88 um (checks-1)  10.02 and 9.88 um (checks-5)  none recorded
Cells                   239,612 cells, 43 memories    244,791 cells, 43 memories    none recorded
                        (checks-1)                    (checks-5)
Scan shift              17 chains, 57,941 of 57,941   17 chains, 57,941 of 57,941   earlier run, not    trace stopped at a CKINVDC    both traces follow the
                        scan flops (checks-1)         scan flops (checks-5)         named, and top-15   inverter on a scan hop        inverter (40d038e for the
                                                                                                                                      floorplan check)
Four-state reset        0 unknown samples, RTL and    0 unknown samples, RTL and    none recorded
                        netlists (checks-1)           netlists (checks-5)
======================  ============================  ============================  ==================  ============================  ==============================

The IR sum of ``checks-1`` took the top's drop from the own estimate at
default activity and the bank's from its sign-off report. In the run of
record the layout targets run after the top's sign-off, so all three drops
come from sign-off reports. The sum stays a bound, because it adds the
worst drops wherever they lie.

The own checks of the run of record, ``checks-5``, are the scan shift,
four-state reset and flat timing checks, run beside the partitions'
sign-off runs, and the layout targets, run after the top's. They read the
layouts ``route-8``, ``route-6`` and ``top-19``, and both groups ended
CHECKS PASS. Every figure equals that of ``checks-4`` on the same layouts,
the IR sum being the one that ``checks-4`` gave once it read the top's
sign-off report. The table gives the results of ``checks-5``.

=====================  ==================================================  ======================  ======
Check                  Figure                                              Limit                   Result
=====================  ==================================================  ======================  ======
Scan shift             13 chains at the top, 2 in each partition; 57,941   every bit as shifted    PASS
                       of 57,941 scan flops on chains, 0 wrong bits
Four-state reset       RTL and netlist: 0 unknown samples on 5 control     none unknown            PASS
                       outputs
Flat timing, setup     func slow +15.5 ps, func fast +294.4 ps, shift      0 ps                    PASS
                       slow +9,028.4 ps, shift fast +9,342.4 ps; TNS 0
Flat timing, hold      slow +20.3 ps, fast +5.9 ps in both modes; TNS 0;   0 ps                    PASS
                       0 loaded nets without parasitics
SLVT share             15,594 of 244,791 cells, 6.4%                       28%                     PASS
Utilization            bank 0.580, miss 0.620 (layouts 0.636, 0.697)       58%, 62% +- 1 point     PASS
Channels               ``u_bank0``-``u_bank1`` 10.02 um,                   12 um                   PASS
                       ``u_bank2``-``u_bank3`` 9.88 um
Skew between levels    slow: -14.1 to +11.0 ps, fast: -5.5 to +9.9 ps      30 ps                   PASS
                       from the top's mean
Cells                  244,791 cells (top 86,050, bank 27,349 x 4, miss    405,000 cells, 43       PASS
                       49,345), 43 memories
IR drop                top and bank VDD 1.81% + 0.80% = 2.62%, VSS 1.90%   3% a rail               PASS
                       + 0.81% = 2.71%; top and miss 2.59% and 2.67%
=====================  ==================================================  ======================  ======

6. Overflow trials
==================

Global-route overflow took the most runs to close, and it is still open at
the top. Overflow below is the total over the adjusted capacity as each
record gives it, at the end of global routing, or at the first route and
after timing repair where both are recorded.

The table gives the bank's runs and trials.

==========  ==========================================  ==========================  ========================
Run         Change                                      Overflow                    Result
==========  ==========================================  ==========================  ========================
not named   memories as placed                          12 edges on M3 and M5       beside the tag memories
not named   soft blockage along each memory's pin side  21, 8 after repair          moved to the pipelines
route-2     memories off -exact, hold margin 5 ps       5
route-3     blockage kept, 15% reserve on M3 to M7      0                           kept
route-5     RTL freeze, outline fixed                   2, 4 after repair           beside the tag memories
route-6     routability target 0.9                      0, 2 after repair           kept
route-6     global route again with 50 passes           2 after repair              same edges, not kept
route-7t    routability target 0.85                     0, 1 after repair           not kept
route-7     density addon 0.15 (target 0.653)           0, 0 after every repair     kept
==========  ==========================================  ==========================  ========================

The two runs without a name came before ``route-3``, and their order
against ``route-2`` is not recorded. The trial at 0.85 and the density
addon were judged at global route before ``route-7`` was built.

The table gives the top's runs and trials. The trials on ``top-15`` routed
its database again, and ``top-17`` and ``top-18`` ran from the floorplan on
the ``route-6`` views.

==========  ==========================================  ==========================  ========================
Run         Change                                      Overflow                    Result
==========  ==========================================  ==========================  ========================
top-2       density 0.65, band 58 um                    1,745, 39,484 after repair  GRT-0232, no route
top-3       density 0.45, band 83 um                    152, 11,163 after repair    no route
top-4       crosstalk cure off                          56                          kept
top-5       notch pins and straps                       33
top-6       partition output buffers                    32
top-7       reserve on M4 and M6, new RTL               8                           kept
top-8       route-4 views                               22
top-9       top scan_en tree held                       12
top-10      RTL freeze, route-5 views                   24, 15 after repair
top-11      route-6 views                               18, 30 after repair
top-12      soft blockage over the gap                  25, 21 after repair         moved east, not kept
top-13      100 congestion passes in place of 30        24, 15 after repair         no change, not kept
top-14      soft blockage over the band's lowest 25 um  68, 48 after repair         not kept
top-15      gap and its mouth kept free                 2, 7 after repair           kept
top-15      global route again with 50 passes           3 after repair              not kept
top-15      no timing weight on nets                    2, 1 after repair           not kept
top-15      -keep_to_tracks                             2, 3 after repair           not kept
top-15      M2 region adjustment 0.15 over the strip    8 after repair              not kept
not named   hard placement blockage over the lowest     none                        DPL-0033, not kept
            rows
top-17      rows cut over the band's lowest 4 um        5, 7 after repair           not kept
top-18      rows cut over the band's lowest 8 um        1, 6 after repair           not kept
top-16      route-7 bank views                          2, 2 after repair           open
==========  ==========================================  ==========================  ========================

A region adjustment of M2 at its own 0.25 gave 23 edges, so an adjustment
can only add overflow. The hard placement blockage stopped detailed
placement (DPL-0033), since the rows' tap and edge cells lay under it, and
the rows were cut instead.

7. Open and not checked
=======================

The following stay open or unchecked at the run of record, as far as the
records show.

* The top's global-route overflow of 2 gcell edges at ``u_bank2``'s
  north-west corner (section 4).
* Nine mutant survivors (top 2, bank 4, miss 3), argued, not proved, to
  change nothing at the ports (see runs/mutants.rst).
* The DRC deck samples 36 of 126 windows in the bank, 36 of 144 in the miss
  partition and 288 of 1,440 at the top, and markers in rules that stock
  blocks also break are not judged.
* The memories have no layout and a typical view only, derated by 10%.
* The crossing check does not search ``shift`` mode, and the scan inputs'
  crossing stands with its reason.
* No antenna check runs, since the kit has no antenna rules.
* Figures that the first full pass did not record are marked so and were
  not reconstructed.
