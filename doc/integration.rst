==========================================
Credit State Cache: Integration Notes
==========================================

The credit state cache holds the credit state of 65,536 VOQs for one ingress
pipe of the line-card ASIC. The chip places two of them, one per pipe, each
as a hard macro with its own outline, pins, power grid and views. The block
is built in three levels (four bank partitions and one miss partition under
the top), and chip integration sees only the top, ``csc_top``. Its ports and
their behaviour are given in *Credit State Cache: Ports and Registers*, and
its structure in *Credit State Cache: Specification*.

Nothing in the block is shared between the two instances. Each needs its own
clocks, resets, scan ports, power connection and fabric interface block, and
the two may be placed in mirror image only if the pin sides below are
mirrored with them at chip level.


1. Clocks and resets
====================

1.1 Clocks
----------

The block has two clocks, listed below (*Credit State Cache: Specification*,
section 7.1).

==========  ============  ====================================  ===========
Clock       Mode func     Relation                              Mode shift
==========  ============  ====================================  ===========
``clk``     0.952 ns      core clock                            10 ns
``bs_clk``  1.25 ns       asynchronous to ``clk``               10 ns
==========  ============  ====================================  ===========

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. The
block builds its own clock trees, so each clock enters as a single pin on
the west edge and needs no balancing inside. The chip-level tree must
balance ``clk`` at the pin against the registers that talk to the block's
ports, because the port budgets of section 2 count from the block's own
mean clock arrival. Every crossing between ``clk`` and ``bs_clk`` is
synchronized inside the block.

1.2 Resets
----------

Both resets are active low and asserted asynchronously, and each is
released through a synchronizer in its own domain. The minimum lengths are
given below (*Credit State Cache: Ports and Registers*, section 6.5).

=======================================  ===============================================
Item                                     Value
=======================================  ===============================================
``rst_n`` low                            at least 16 ``clk`` and 16 ``bs_clk`` rising edges
``bs_rst_n`` low                         at least 16 ``clk`` and 16 ``bs_clk`` rising edges
Either, at nominal periods               20 ns
``ing_ready`` rise after ``rst_n``       128 to 160 ``clk`` cycles
=======================================  ===============================================

Both clocks must run during either reset. At power-up both resets must be
asserted together, for those lengths (*Credit State Cache: Ports and
Registers*, section 10). The fabric sender's credit counters must be zero
while ``rst_n`` is low. Assertion is bounded inside the block to one period
of the reset's own clock, and removal is not checked because the release is
resynchronized (*Credit State Cache: Specification*, section 7.2).


2. Ports
========

2.1 Budgets and pin sides
-------------------------

The external delays below apply in functional mode (*Credit State Cache:
Ports and Registers*, section 1.2). A budget is the time allowed outside the
block's pin, and a ready or credit port takes the budget of its interface
in its own direction. The layers and pin counts are those of the top's pin
placement (*Credit State Cache: Specification*, section 9.5).

=================  =================================  ==========  ===========================  =====  =====
Interface          Ports                              Budget      Edge                         Layer  Pins
=================  =================================  ==========  ===========================  =====  =====
Ingress            ``ing_*``                          380 ps      west, at the band's height   M4     200
Fabric grants      ``fab_*``                          420 ps      notch's west edge            M4     200
Output             ``elig_*``                         430 ps      notch's floor                M5     200
Backing store      ``bs_evict_*``, ``bs_fill_*``      600 ps      south, from the west end     M5     324
Clocks, resets,    ``clk``, ``bs_clk``, ``rst_n``,    see below   west, below ``u_miss``       M4     31
scan               ``bs_rst_n``, ``scan_*``
=================  =================================  ==========  ===========================  =====  =====

The budgets count from the mean clock arrival at the block's registers, so
the outside path must fit in the budget with the chip's own clock arrival at
its launching or capturing register taken into account. The backing-store
ports are on ``bs_clk`` and every other budgeted port on ``clk``. In scan
shift every port has 2.0 ns. The clocks and resets are not budgeted. In the
stand-alone constraints of section 5 the reference is the clock pin of the
register nearest the mean arrival, named with ``-reference_pin``.

2.2 Fabric interface block
--------------------------

The north-east quarter of the outline is notched out for the fabric
interface block, which sits in the notch against both notch edges
(*Credit State Cache: Specification*, section 9.1). The fabric grant pins run
up the notch's west edge from the elbow over 38.4 um on M4, and the output
pins run east along the notch's floor from the elbow over 38.4 um on M5
(*Credit State Cache: Specification*, section 9.5). The fabric interface
block should place its grant and output registers at the elbow, since the
420 ps and 430 ps budgets leave no room for a wire around the notch. The
grant port is credit based and the output port valid and ready, as
*Credit State Cache: Ports and Registers*, sections 4.2 and 4.3, give.


3. Floorplan and power
======================

3.1 Outline and keep-outs
-------------------------

The outline is a rectangle of 313.52 x 442.6 um with its north-east quarter
removed, drawn as a six-point polygon with the elbow at (162.76, 262.8) um
from the south-west corner. The die area is 111,657 um2 (*Credit State
Cache: Specification*, section 9.5). The block routes its signals on M1 to
M7 and carries its power mesh on M8 and M9 over the whole outline (*Credit
State Cache: Specification*, section 9.1). Chip-level signal routing must
therefore stay off the block on every layer up to M9, except for the
connections to the block's pins and supply pins. The block keeps a 5 um
margin between its partitions and its own edge, which carries wires only,
so no chip-level halo beyond the usual spacing rules is needed.

3.2 Power hook-up on M8 and M9
------------------------------

The block's grid is listed below (*Credit State Cache: Specification*,
section 9.6). The supply pins are the M9 stripes, and the chip's grid
connects to them from above or by abutment of matching stripes.

=======  ==============  ==========  ===================================================
Layer    Width (um)      Pitch (um)  Use
=======  ==============  ==========  ===================================================
M7       0.544           8.64        straps over the whole die, down to the partitions
M8       1.6             21.6        mesh, fed from the bumps
M9       1.6             21.6        mesh, supply pins of the block
=======  ==============  ==========  ===================================================

The static IR-drop limit is 3% per rail (18.9 mV at 0.63 V), of which the
block uses 2.0% in its top and 1.0% in each partition. The chip's grid down
to the M9 pins must therefore add no drop of its own within that budget,
or the chip must take its share from a tighter limit. Each of the 43 memory
macros is taken at 4 mW.


4. Test
=======

The block is full scan with 13 chains and mux-D scan flops (*Credit State
Cache: Ports and Registers*, section 9). ``scan_en`` must be 0 in functional
mode. In shift both clocks run at 10 ns, and no chain mixes clocks. The
chains are allocated as below, with lengths from the first full-size netlist
(*Credit State Cache: Specification*, section 8).

=============  =============  ============  ===============
Chain bits     Logic          Clock         Length (about)
=============  =============  ============  ===============
``[1:0]``      top            ``clk``       9,000 each
``[2]``        top            ``bs_clk``    1,500
``[4:3]``      ``u_bank0``    ``clk``       3,300 each
``[6:5]``      ``u_bank1``    ``clk``       3,300 each
``[8:7]``      ``u_bank2``    ``clk``       3,300 each
``[10:9]``     ``u_bank3``    ``clk``       3,300 each
``[12:11]``    ``u_miss``     ``clk``       6,500 each
=============  =============  ============  ===============

Every scan flop inverts its data, so a chain with an odd number of flops
returns its input inverted. The longest chains limit the shift time to about
90 us per pattern. The memories are not in the chains.


5. Hand-off views
=================

``make handoff`` writes the views of every level into ``build/handoff/LEVEL``
from the final layout: GDS, LEF, Liberty at the slow, typical and fast
corners, the netlist, the SPEF, and one SDC for each mode and corner. The
chip uses the views of ``csc_top``. The partitions' views are included for
flat timing across the levels.

The SDC files are named ``LEVEL.MODE.CORNER.sdc``, with the modes ``func``
and ``shift`` and the corners ``slow``, ``typ`` and ``fast`` of the Liberty
views (``csc_top.func.slow.sdc``, for example). Each is read with the
Liberty view of its own corner, one corner per timing session.

The committed constraints take their port budgets from the sign-off
command's helper while they are read, which a chip-level tool cannot do. The
hand-off SDCs are stand-alone: each is written from the committed one on the
final netlist and SPEF of its level, with the helper's results written in,
and holds no ``source`` and no procedure of the helper. Every budget is a
number against ``-clock`` and ``-reference_pin``, where the reference pin is
the clock pin of the register nearest the mean clock arrival at the file's
own corner, and a comment gives that mean arrival. The register chosen
differs between corners, because the clock tree's arrivals do not scale
alike, so a file must not be used at another corner. A layout change moves
the reference, so the SDCs are written again with every hand-off.

``make check-handoff-sdc`` times every level, mode and corner once with the
committed SDC and once with the stand-alone one of that corner, as sign-off
reads them, and fails when the worst setup or hold slack of any path group,
clock or port differs by more than 1 ps, or when a session could not run.


6. Choosing a revision
======================

Two revisions of the block exist, and they are drop-in replacements for each
other (*Credit State Cache: Specification*, section 11).

==================  ===================================================================
Revision            Content
==================  ===================================================================
Base                the frozen design, which ships first and stays the fallback
Credit reclaim      adds a sweep in each sub-bank that clamps a VOQ's surplus balance
                    to the reclaim threshold and returns the surplus to the fabric as
                    a ``CREDIT_RETURN`` message on the existing output
==================  ===================================================================

The reclaim revision keeps every pin, the outline, the partition footprints
and the macro locations of the base, and the line and message formats, so
the chip's floorplan, power hook-up, routing and fabric interface block are
the same for both. Its registers are reached over the existing configuration
bus, and its effect at the ports is given in *Credit State Cache: Ports and
Registers*, section 3.4. The reclaim revision may be chosen only once the
fabric scheduler has approved the reclaim protocol, because the returned
credit changes what the fabric sees on the output. Until then the base
revision is integrated. Its views are built by ``make reclaim-handoff``,
which runs the hand-off in a patched copy of the sources.
