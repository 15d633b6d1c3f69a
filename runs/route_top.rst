=====================
Top tree and routing
=====================

The top was taken from placement to GDS on the partitions' routed views:
their LEF and one Liberty file for each corner, each written in a session
of its own from an SDC without driving cells. Runs ``top-2`` to ``top-15``
of ``runs.csv`` are the passes below, each from the floorplan on eight
threads (four from ``top-10`` on).

1. Global routing at a placement density of 0.65
================================================

With the band of top logic 58 um tall (its height follows the placement
density, ``top_plan.tcl``), global routing overflowed at once and then
failed:

.. code-block:: text

   Total   6937580  1510073  21.77%   8 / 8 / 1745        (first route)
   [INFO RSZ-9972] Found 18286 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 22275 buffers in 21130 nets.
   Total   6937253  1631138  23.51%  11 / 10 / 39484      (after repair)
   [ERROR GRT-0232] Routing congestion too high.

Two causes stood side by side. The band was full from end to end: the
placement held 60 to 66% in every 10 um square of it, and the hub spilled
down the 40 um gap between the miss partition and ``u_bank2``, where 2,918
nets had to cross into the band (GRT-1286). The worst gcell was the corner
of ``u_bank2`` at (163, 178) um. Then the router's repair buffered every net
that runs into or over a hardened block against crosstalk, 22,275 buffers
that no limit asks for, and left the die unroutable.

The placement density of the top is now 0.45, so the band is 83 um tall
and the die 313.7 by 442.6 um, 7% more area. The first route then
overflowed on 152 tracks, not 1,745, while the repair's buffers still took
it to 11,163. The top's floorplan hook turns the crosstalk cure off (see
tools/README.rst), and the next pass routed globally with 56 tracks over.

2. Router violations at the notch and on M8 and M9
==================================================

The first detailed route left 836 violations:

.. code-block:: text

   [WARNING DRT-9950] 800 violations lie between ports or fixed metal and a notch of the
   die, which counts as an obstruction (first: elig_data[0]). No wire mends them.
   Viol/Layer          M4     M5     M8     M9
   EOL                200    200      0      0
   Metal Spacing        0      0     21     15
   Short              200    200      0      0

Every fabric and output pin ended exactly on a notch edge, which the router
takes for an obstruction, so each broke the end-of-line rule. These pins now
stop 0.1 um short of the edge. The M8 and M9 supply straps were 1.6 um wide
and 0.8 um apart, and the kit wants 1.0 um beside metal of 1 um and more
over a long run. The straps now stand 1.0 um apart at the same pitch.

3. Slew at the partitions' outputs
==================================

The routed top met setup and hold but broke the 320 ps slew limit at eight
partition outputs (``u_bank3/op_credit[0]`` at 389 ps and every bank's
``scan_out[1]`` at 336 to 345 ps). Inside the bank these outputs were driven
by buffers 112 to 189 um from their pins, and the top could not mend a slew
that the partition's own wire sets. Each partition now puts a buffer beside
every output pin whose driver stands more than 10 um away
(``runs/route_partitions.rst``), and the next top met the limit.

4. Clock tree
=============

The top's tree drives the partitions' clock pins early enough that their
own trees, whose insertion delay their models give, end near the top's
registers. On the final layout at the slow corner, with extracted wires,
the top's registers sit at 491 to 518 ps, the partitions' clock pins at 222
to 246 ps, and the bank's model gives 264 to 310 ps of late insertion
inside (the bank's own sign-off measured a mean of 244 ps). The partitions'
registers therefore sit about 10 to 30 ps ahead of the top's. The tree is
deep (11 levels) and long. A model written with the partition's SDC
derates carries them into the top again, which makes the insertion read
about 5% late and is why the top balances to the late figure. Flat timing
across the levels measures the real offset.

5. Scan enable at the top
=========================

With the partitions' own scan enable trees mended, the top's still broke
the slew limit once extracted: 22 pins at up to 360 ps behind an INVx1 that
drove eleven inverters. The tree had been repaired after the clock tree,
but hold repair then shrank its cells to make room, since no slew of a
constant net held it back. The tree is now repaired after hold repair and
its 1,210 cells are held by dont_touch, and the extracted top met the limit.

6. Results
==========

The table gives the flow's own figures of each pass, with extracted
parasitics at both corners. Overflow is the total over the adjusted
capacity at the end of global routing.

=======  ========  ==========  =======  =======  ========  =====  ==============================
Run      Density   Band (um)   WNS ps   Hold ps  Overflow  DRC    Change
=======  ========  ==========  =======  =======  ========  =====  ==============================
top-2    0.65      58          none              39,484           as placed
top-3    0.45      83          none              11,163           density
top-4    0.45      83          +87.5    +0.8     56        836    crosstalk cure off
top-5    0.45      83          +62.0    +10.2    33        0      notch pins, M8 and M9
top-6    0.45      83          +73.5    +10.9    32        0      partition output buffers
top-7    0.45      83          +23.3    +7.8     8         0      reserve on M4 and M6, new RTL
top-8    0.45      83          +86.3    +9.0     22        0      partition scan enable trees
top-9    0.45      83          +56.0    +8.7     12        0      top scan enable tree held
top-10   0.45      83          +62.0    +8.8     24 (15)   0      RTL freeze, route-5 views
top-11   0.45      83          +60.6    +9.2     18 (30)   0      route-6 bank views
top-15   0.45      83          +41.2    +10.5    2 (7)     0      gap and mouth kept free
top-16   0.45      83          +49.7    +10.2    2 (2)     0      route-7 bank views
=======  ========  ==========  =======  =======  ========  =====  ==============================

In ``top-2`` and ``top-3`` (WNS ``none``) routing stopped before the
detailed router. From ``top-10`` on, the overflow is given at the end of the first global
route, and in brackets after timing repair, which routes the repair's
buffers again.

The run times were 4 minutes for a top alone from the placed database,
9 to 10 from its floorplan with both partitions' views, and 14 to 24 where
the partitions were rebuilt first.

7. The gap beside the miss partition
====================================

In ``top-10`` and ``top-11`` the overflow stayed in the band's lowest rows
at the corner of ``u_bank2`` (x 157 to 190 um, y 180 to 209 um), each edge
one track over the adjusted capacity on gcells of 0.57 um. The nets on
those edges run from the gap between the miss partition and ``u_bank2``
(x 122 to 163 um, under the band) to the south-east banks' pins: the miss
partition's east pins, and the dispatch lanes of sub-banks 5 to 7, which
global placement had spread into the gap (2,218 cells there at about 40%
density). Their wires leave the gap's mouth and turn east past the corner.
Four trials followed, each from the floorplan:

========  =================================================  ==========  ==============
Trial     Change                                             Overflow    Result
========  =================================================  ==========  ==============
top-12    soft blockage over the gap (route-5 views)         25 (21)     moved east
top-13    100 congestion passes in place of 30               24 (15)     no change
top-14    soft blockage over the band's lowest 25 um from    68 (48)     cells pushed
          the mouth to 30 um past the corner                             into the gap
top-15    both blockages                                     2 (7)       kept
========  =================================================  ==========  ==============

The global router stops its passes once every edge left over has free
tracks beyond the adjusted capacity (pass 26 of 30 and of 100 alike), so
more passes changed nothing. With the gap and the strip at its mouth kept
free of global placement (``macros_top.tcl``), the lanes' cells stay in the
band above their banks and the wires turn in rows without pins. The
overflow left (``top-15``) is 2 edges at the first route and 7 after
repair, at the corner (x 162 to 190 um, y 181 to 193 um) and at the miss
partition's south-east corner (x 122 um, y 61 um). The detailed router
routed them with no violation; it stays an open point of the floorplan, and
a lane order that spreads the south-east lanes over the band's height, or
the miss partition's east pins moved to its north edge, would be the next
step. Setup slack fell from +60.6 to +41.2 ps and hold rose from +9.2 to
+10.5 ps.

8. The corner of the south-east banks
=====================================

The first global route of ``top-15`` and ``top-16`` leaves its edges on
the gcell column at ``u_bank2``'s north-west corner (x 162.45 to 163.59 um,
y 179.6 to 181.8 um), one track over the adjusted capacity, where the
lowest gcell row is half over the partition and has 12 tracks. A count of
the global route's guides (``flow/checks/count_crossings.tcl`` on the
database of ``top-15``) gives the cause: 658 nets cross the line
x = 162.9 um on M2, M4 and M6 between the band's south edge (y 179.8 um)
and y 196 um, which is about what those 28 gcell rows hold at 24 to 28
tracks each. 152 of them join a south-east bank, 51 the miss partition and
52 both; 403 join top cells only. Of those, 386 end on a repair buffer and
244 join a cell in the band east of the corner to one in the gap beside
the miss partition (sorted by cell name and place with a scratch script
that was not kept). The wires leave the
banks' north pins, run west along the band's lowest rows and turn south
into the gap, so that every one of them passes the corner (657 such nets
in ``top-16``). The router ends its passes once each edge left has free
tracks beyond the adjusted capacity, and these nets then stay in the
lowest rows.

Trials, each judged at global route. The first four routed the databases
of ``top-15`` again: the first column from its clock tree (the first
route), the second from its repaired global route. The last two ran from
the floorplan on the ``route-6`` views, and the second column is the
flow's route after repair.

=================================================  ===============  ===============
Trial                                              First route      After repair
=================================================  ===============  ===============
``top-15`` as built                                2 edges          7 edges
global route again with 50 passes                                   3 edges
no timing weight on nets (critical nets 0%)        2 edges          1 edge
``-keep_to_tracks``                                2 edges          3 edges
region adjustment of M2 0.15 over the strip                         8 edges
``top-17``: rows cut over the band's lowest 4 um   5 edges          7 edges
east of the miss partition
``top-18``: the same over 8 um                     1 edge           6 edges
=================================================  ===============  ===============

A region adjustment takes capacity away on top of the layer's own (a
region at M2's own 0.25 gave 23 edges), so it can only add overflow. A
hard placement blockage over the lowest rows first stopped detailed
placement (DPL-0033), since the rows' tap and edge cells lay under it;
the rows were then cut instead. With them free of cells, the repair
buffers moved up, but the nets still took the lowest rows at the corner.
None of the trials was kept. With the bank of ``route-7`` (``top-16``) the first route again ends
with 2 edges at the corner, and the routes after repair end with 2 edges
at x 200.6 um, y 256 um, below the notch's floor where the fabric ports
enter; the detailed router routed all of them with no violation. The
overflow is open: the floorplan is frozen, and moving the miss
partition's east pins to its north edge would still bring these nets past
the same corner, along the band.
