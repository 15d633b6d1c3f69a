=============================
Partition trees and routing
=============================

The bank and miss partitions were taken from their placement through the
clock tree, global and detailed routing, fillers, extraction and GDS, at
0.952 ns with the slow and fast corners loaded together. Runs ``route-1``
to ``route-4`` of ``runs.csv`` are the passes below. Each run took 3 to 5
minutes from the placed database on four threads, so every fix was tried on
the whole partition.

1. Memory pins off the tracks
=============================

The first global route of both partitions stopped before routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_subbank\[0\].u_subbank.u_tag.u_macro/rdata_out[0]
   (fakeregfile_128x64). 1260 pins have none ... 1260 pins of blocks lie on no track of
   their layer (place_macro puts them on tracks), or fixed metal shuts them in.

The memory columns were placed with ``place_macro -exact``, which keeps the
computed corner even where the memory's M4 pins then fall between M4
tracks. Without ``-exact`` each memory moves by less than a track pitch and
every pin lies on a track. The partition outlines did not change.

2. Hold buffers on the scan chains
==================================

With a hold margin of 20 ps, repair after the tree inserted 5,058 hold
buffers in the bank and stopped at its limit (RSZ-0508). Of the buffered
pins 3,520 were scan inputs: each chain runs from one flop's QN straight to
the next flop's SI, which at the fast corner misses a 20 ps margin by one
buffer. A margin of 5 ps left 2,250 buffers in the bank and 4,208 in the
miss partition, and routed hold stayed positive. The sign-off run of the
bank read a hold slack of 3.7 ps.

3. Clock slew at the registers
==============================

The first whole sign-off of the bank failed the clock slew limit:

.. code-block:: text

   FAIL  clocks  slew/func/TT: 88.103 ps (at most 60),
         g_subbank[1].u_subbank.u_queue.entry[1][34]$_DFFE_PP_/CLK; 221 of 6535 pins over

The tree had been built to 50 ps at the slow corner by the estimate. The
pins over the limit sat on five leaf nets of 36 to 53 registers spread over
14 to 17 um, each with 70 to 80 um of wire and 80 fF on the extracted
layout (clkbuf_leaf_23: 46 sinks, 55.8 ps at the buffer, 88.4 ps at the far
register). Four more leaves had one pin over, each a memory clock pin hung
on a leaf net tens of microns away, which slowed the edge at every register
on that net (clkbuf_leaf_0: 117 ps at the clock gates beside the tag
memories).

Two changes followed. The tree is built of leaves of at most 32 sinks within
12 um, aimed at 35 ps (``CTS_ARGS``), and each memory gets a BUFx12 of its
own beside it, fed from the net that feeds the nearest ungated leaf buffer,
so that it is clocked like the registers around it. The next sign-off
passed the check at every mode and corner.

An earlier version hung the memories on the nearest leaf net of any kind.
Seven memories then landed behind a register clock gate, and the
equivalence check found their clock pins driven by a gated clock
(``fail macros: 14 of 1460 macro inputs differ``). Only leaves whose way
back to the clock port passes buffers alone are taken now.

4. Port buffers and the scan enable tree
========================================

Two electrical failures were found by the bank's sign-off runs:

.. code-block:: text

   fail port_buffers: 5 ports meet logic with no buffer or pad between: mreq_credit,
        mreq_entry_credit[1], mreq_park_credit[1], op_valid[0], op_valid[1]
   fail slew/func/SS: 66 pins over; worst mrsp_data_in[5]$_DFF_P_/SE 0.42 ns (at most 0.32)

Setup repair at placement had folded five input buffers into the logic
behind them, and the 66 scan inputs hung on one repair buffer of the
scan_en tree. The functional SDC holds scan_en at 0 and the repairs leave a
constant net alone. After the tree, the hook now puts a buffer back on every
input that meets logic, and one beside the pin of every output whose driver
stands more than 10 um away (at the top a bank output driven from 165 um
inside missed the slew limit on the top's wire), and repairs the scan_en
tree with its case analysis lifted.

5. Congestion beside the memories
=================================

Global routing of the bank ended with 12 gcell edges over the adjusted
capacity, all on M3 and M5 beside the tag memories (tightest area
(13.7, 91.2) um, 106%), and the miss partition with 3. A soft blockage 3 um
wide along the pin side of each memory, beyond its halo, moved the bank's
hot spot to the middle of the pipelines (21 edges at first, 8 after
repair), where the partition has only M3 and M5 running north and south.
The detailed router found every one of those edges free. The global router
keeps 15% of M3 to M7 for the detailed router in place of the platform's
25% (``flow/scripts/fastroute.tcl``), M2 keeps 25% for the cells' pin
access, and both partitions then routed globally with no overflow.

6. Results
==========

The table gives the figures of each pass from the flow's own report, with
the extracted parasitics at both corners. Area counts cells and memories.

========  ==========  =======  ========  ======  =========  ====  ===================================
Run       Level       WNS ps   Hold ps   Over    DRC        Util  Change
========  ==========  =======  ========  ======  =========  ====  ===================================
route-1   both        none                                        memories placed with ``-exact``
route-2   csc_bank    +29.1    -0.9      5       0          63%   tracks, hold margin 5 ps
route-2   csc_miss    +13.6    +4.9      1       0          68%
route-3   csc_bank    +38.2    +7.4      0       0          64%   tree, memory buffers, blockage,
                                                                  vertical reserve
route-3   csc_miss    +12.7    +5.9      0       0          70%
route-4   csc_bank    +23.0    +7.1      0       0          64%   port buffers, scan enable tree,
                                                                  new bank RTL
route-4   csc_miss    +9.0     +6.4      0       0          71%
route-5   csc_bank    +8.9     +7.2      2       0          64%   RTL freeze, outlines fixed
route-5   csc_miss    +3.1     +2.7      0       0          70%   RTL freeze, outlines fixed
route-6   csc_bank    +29.8    +5.4      0 (2)   0          64%   routability target 0.9
route-7   csc_bank    +19.0    +2.9      0 (0)   0          64%   density addon 0.15
========  ==========  =======  ========  ======  =========  ====  ===================================

In ``route-1`` (WNS ``none``) global routing stopped before the detailed
router. The sign-off of the bank on ``route-4`` is in its own record. The hold
buffers of ``route-4`` number 1,973 in the bank and 4,057 in the miss
partition, most of them on scan hops, and the miss partition's utilization
rose from 62% to 71% with them. A chain stitched in the order of the tree's
leaves would need fewer.

7. Routability target of the bank
=================================

At the RTL freeze (``route-5``) the bank's first global route ended 2
tracks over the adjusted capacity, and 4 after timing repair, on M3 and M5
beside the tag memories, where the memory columns' pins meet the tag
compare logic (x 12 to 17 um and 33 to 36 um, y 94 to 105 um). Global
placement's own routing estimate had read the top 1% of the bank at 1.12
of its target and the vertical top 5% at 1.08, yet left the cells
unswollen. With its target set to 0.9 of the capacity
(``GLOBAL_PLACEMENT_ARGS`` in the bank's settings, run ``route-6``) the
cells beside the tag memories were swollen, the first global route ended
with no overflow, and the share of the bank over 100% of what detailed
routing can fill fell from 11.6% to 8.0%. Timing repair after global
routing still leaves 2 gcell edges one track over the adjusted capacity
(x 15.4 and 54.2 um, y 104.3 um, at the top edge of the tag memories), the
figure in brackets in the table; the detailed router routed them with no
violation. Routed setup slack rose from +8.9 to +29.8 ps; hold fell from
+7.2 to +5.4 ps. The miss partition was left as it was.

8. Density of the bank
======================

The 2 edges left after timing repair in ``route-6`` lie on the bank's
vertical read-data columns, 4 to 6 um east of the left memory column and
west of the right one. There the sub-banks' read-data and way-select
logic lines up beside the memories' pins, and the nets on the two edges
are the memories' read data, the tag memory's address and the repair's
buffers on nets that run 40 to 60 um north and south within the column
(read from the congestion report and the global route's database of
``route-6``). Two placements were tried from the floorplan, each judged at
global route:

==========================================  ==================  ==============  =========
Trial                                       Overflow, first     After repair    GR WNS ps
==========================================  ==================  ==============  =========
routability target 0.85 in place of 0.9     0                   1 edge          +2.1
density addon 0.15 in place of 0.20         0                   0               +1.9
==========================================  ==================  ==============  =========

A full global route again of the repaired ``route-6`` database, with 50
passes, left the same 2 edges, so the cause lies in the placement, not in
the router's passes. With the target density at 0.653 in place of 0.674
(``PLACE_DENSITY_LB_ADDON`` 0.15, run ``route-7``) the columns are spread
a little wider, and the first global route and the routes after repair
design, repair timing and power recovery all end with no overflow. The
tightest area reads 113% of what detailed routing can fill (was 115%), on
7.6% of the bank (was 8.0%). Routed setup slack fell from +29.8 to
+19.0 ps and hold from +5.4 to +2.9 ps; the router's violations and open
nets stay at 0. The bank's whole sign-off run on ``route-7`` is in
``runs/signoff.csv``.
