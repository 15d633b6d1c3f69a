=====================================
Credit State Cache: Specification
=====================================

The credit state cache (``csc_top``) keeps the credit state of 65,536
virtual output queues (VOQs) for one ingress pipe of a fabric-attached
line-card ASIC. A VOQ is one class of one destination, with 16,384
destinations of 4 classes. For each VOQ the cache holds a signed credit
``balance``, a request ``count``, an ``enabled`` bit and the derived
``eligible`` bit. Request updates and fabric grants change the state, and
every change of ``eligible`` is reported to the scheduler.

The cache has 8 sub-banks, each 2-way set associative with 128 sets, so it
holds 8 x 128 x 2 = 2,048 lines of one destination each, one eighth of all
destinations. Every line also lives in an external backing store. Hits run at
8 operations per cycle on the 1.05 GHz core clock (``clk``, 0.952 ns). A miss
parks in a miss engine, which fetches the line over an asynchronous link
(``bs_clk``, 1.25 ns) and merges every operation that arrives for the line
meanwhile.

The ports, lane formats, operation semantics, ordering rules, reset
behaviour seen at the ports and the configuration registers are specified in
*Credit State Cache: Ports and Registers*. This document covers the design
behind them, its sizes and its floorplan.


1. Structure
============

1.1 Levels
----------

The block is built in three levels. Their module and instance names are used
unchanged in RTL, constraints, flow and sign-off files.

==============  ============  ==========================  ============================================  ======
Level           Module        Instances                   Contents                                      Macros
==============  ============  ==========================  ============================================  ======
Top             ``csc_top``   1                           hub, return arbiter, configuration decoder,   0
                                                          backing-store interface, reset synchronizers
Bank partition  ``csc_bank``  ``u_bank0`` to ``u_bank3``  ``SUB_BANKS`` sub-banks and the bank's        10
                                                          miss-channel arbiter
Miss partition  ``csc_miss``  ``u_miss``                  miss CAM, pending changes, parked queries,    3
                                                          fill engine, command queue
==============  ============  ==========================  ============================================  ======

The block has 4 x 10 + 3 = 43 macros. The table below compares the planned
cell counts with the first full-size netlist (synthesis run ``synth-4``) and
with the placement run of the first full-size netlist.

==================  =========  ===========  ============
Level               Planned    Synthesized  Placed
==================  =========  ===========  ============
Top, own cells      28,000     69,712       about 77,700
Bank partition      50,000     20,234       23,362
Miss partition      40,000     39,149       43,023
Block               268,000    189,797      about 214,200
==================  =========  ===========  ============

The top is larger than planned because its lane FIFOs alone hold 9,728
flops (section 3.1), and the bank is smaller. ``SUB_BANKS`` in the package
``csc_pkg`` is the sizing parameter (planned 2, range 1 to 2). It already has
its highest value, so it cannot bring the block nearer 270,000 cells. At 1
the block has 4 sub-banks, 4 x 5 + 3 = 23 macros and 4 operations per
cycle. The top instantiates the partitions without parameter overrides.

1.2 Memories
------------

Every memory is the kit's 1R1W macro ``fakeregfile_128x64`` (8.36 x 33.6 um,
128 words of 64 bits, 210 signal pins on the west edge on M4) behind the
wrapper ``csc_sram_1r1w``. A read in the cycle of a write to the same word
returns the old word. The kit's Liberty view is typical only, so every
timing figure that rests on it is an estimate, and sign-off derates it by
10%. The uses are listed below.

===============  ========  =====  ============================================================
Use              Per       Count  Word at address ``a``
===============  ========  =====  ============================================================
Tag              sub-bank  8      set ``a``: per way ``valid``, ``dirty`` and destination[13:0],
                                  one LRU bit, 33 bits under SEC-DED (40,33), bits [63:40]
                                  unused (section 3.4)
Data             sub-bank  32     macro ``2*way+half`` of set ``a``: VOQs ``2*half`` and
                                  ``2*half+1`` of the line, 2 x 28 bits and a spare bit under
                                  SEC-DED (64,57)
Pending changes  miss      2      entry ``a``: classes 0 and 1 in one macro, 2 and 3 in the
                                  other, 32 bits per class holding an 18-bit balance change
                                  and a 12-bit count change, or the 28-bit state once the
                                  fill has arrived
Parked queries   miss      1      word ``a`` of the parked lists (section 5.4)
===============  ========  =====  ============================================================

The line format (four 28-bit states) is frozen for both revisions. The tag
and data macros of a sub-bank are read every cycle once its tag clear has
finished, whether or not an operation issues.

1.3 Hash and set index
----------------------

The hub sends each operation to the sub-bank given by an XOR fold of the
destination, and the sub-bank indexes its sets with the low 7 destination
bits. The formulas are in *Credit State Cache: Ports and Registers*, section
2.6. The fold takes every destination bit, so strided destination patterns
(stride 8, 64 or 512) still reach all eight sub-banks. A stride of 128 keeps
the set index fixed and uses one set in each sub-bank, 16 lines in all, which
is the worst case for conflict misses. Because bits ``[6:0]`` enter both the
fold and the set index, each (sub-bank, set) pair is shared by
16384 / (8 x 128) = 16 destinations. The tag holds the full 14-bit
destination, which keeps the compare a plain equality and costs 7 redundant
bits per way inside a word that has room.

The global sub-bank index ``s`` maps to bank ``s / SUB_BANKS`` and to
sub-bank ``s % SUB_BANKS`` inside it, and the miss engine reserves entries
and parked words by ``s``.


2. Internal formats
===================

2.1 Hub to bank, ``op``
-----------------------

The hub sends operations to a sub-bank in the 48-bit lane format of *Credit
State Cache: Ports and Registers*, section 2.1. An ingress operation keeps
its type and payload, with bits ``[47]`` and ``[28:27]`` zero, because no
ingress data operation uses them. A fabric grant is sent with type 3
(``GRANT``), its VOQ, credits in ``[14:0]`` and zero elsewhere. Types 4 to 7
never reach a bank from the hub. A sub-bank passes such an operation through
its pipeline without effect and counts it neither as a hit nor as a miss.

2.2 Bank to miss engine, ``mreq``
---------------------------------

Each bank sends at most one message per cycle to the miss engine. The format
is given below (129 bits).

==========  ==============================================================
Bits        Field
==========  ==============================================================
[1:0]       kind: 0 ``MISS``, 1 ``EVICT``, 2 ``INSTALLED``
[2]         sub-bank inside the bank
[16:3]      destination (of the operation, of the victim, of the fill)
[64:17]     ``MISS``: the 48-bit operation as the hub sent it
[128:17]    ``EVICT``: the victim line
==========  ==============================================================

``INSTALLED`` carries only its destination. The engine reads the type of a
``MISS`` from ``[64:62]``, so a grant arrives there as ``GRANT``.

2.3 Miss engine to bank, ``mrsp``
---------------------------------

The engine sends at most one message per cycle to each bank, in the format
below (129 bits).

==========  ==============================================================
Bits        Field
==========  ==============================================================
[1:0]       kind: 0 ``MSG``, 1 ``FILL``, 2 ``LATE``
[2]         sub-bank inside the bank
[16:3]      destination
[64:17]     ``MSG``: a 48-bit output message for the sub-bank's output FIFO
[128:17]    ``FILL``: the merged line, ``LATE``: the whole line after late misses
==========  ==============================================================

2.4 Miss engine and backing-store interface
-------------------------------------------

Commands (``bsc``, 135 bits) carry the kind in ``[1:0]`` (0 resend mark, 1
``READ``, 2 ``WRITE``), the entry of a ``READ`` in ``[8:2]``, the destination
in ``[22:9]`` and the line of a ``WRITE`` in ``[134:23]``. The resend mark is
consumed by the top (section 6.3). Fills (``bsf``, 133 bits) carry the entry
in ``[6:0]``, the destination in ``[20:7]`` and the line in ``[132:21]``. The
top's interface adds the generation on ``bs_clk`` and removes it from fills
after its check. The external formats are in *Credit State Cache: Ports and
Registers*, section 4.4.


3. Data flow and pipeline
=========================

3.1 Hub
-------

The hub is the top's logic at the elbow of the floorplan. Each of the eight
source lanes (ingress 0 to 3, fabric 0 to 3) has a port register. The type
and the sub-bank of an operation are decoded before that register, which
keeps the hash out of the dispatch cycle, and every operation enters the hub
in the cycle after its port transfer. Each lane then has one FIFO per
sub-bank, ``LANE_FIFO_DEPTH`` = 4 deep, 64 FIFOs in all. An ingress FIFO
stores 45 bits per operation and a fabric FIFO 31 (VOQ and credits), so the
FIFOs hold 32 x 4 x 45 + 32 x 4 x 31 = 9,728 flops.

Acceptance order is kept per sub-bank by an order queue of lane masks, 32
deep (8 lanes x 4 entries). Each cycle that brings at least one operation
for the sub-bank pushes the mask of the lanes that brought one. The
sub-bank's dispatcher takes the lowest lane in the head mask, clears that
bit and pops the mask when it is empty. An empty path is bypassed, so a hit
spends one cycle in the hub. A dispatch needs an operation credit of the
sub-bank (section 4.1).

An ingress lane's ready is registered. It is high only while every FIFO of
the lane has room for the operation in the port register, one that may
arrive in the current cycle and one more, because the destination of the
next transfer is not known when the ready is registered. An ingress transfer
with an invalid type is dropped at the port register and counted, up to four
per cycle. A configuration packet waits in a one-entry hold of its lane, and
the lane stays closed until the configuration decoder has taken it (section
3.6).

A fabric lane is only its port register and never refuses a credited grant.
Its credit is pulsed in the cycle in which the grant is dispatched to its
sub-bank, so a credit can carry a new grant three cycles after the grant
that returned it, and four credits keep a lane busy every cycle while its
grants are dispatched at once. ``FAB_CREDITS`` equals ``LANE_FIFO_DEPTH``,
so the grants of one lane cannot overflow a FIFO even when all of them go to
one sub-bank.

3.2 Sub-bank pipeline
---------------------

A sub-bank issues at most one operation per cycle. The table gives the
stages of a hit. Edge 0 completes the input transfer and edge 9 the output
transfer.

====  =========================  ===========================================================
Edge  Register                   Work in the cycle before the edge
====  =========================  ===========================================================
0     ingress input register     port transfer
1     hub dispatch register      FIFO bypass, oldest-first select
2     SRAM read, sub-bank S1     wire to the partition, set index to the 5 macros
3     S2                         SRAM output, tag compare, way select, issue decision
4     S3                         SEC-DED correction, tag syndrome acted on
5     S4 merge result            bypass select, 16-bit saturating add, eligibility update
6     bank output register       SEC-DED encode, SRAM write, message into output FIFO
7     hub return register        wire to the hub
8     output lane register       return arbitration over nine sources
9     receiver's register        output transfer
====  =========================  ===========================================================

The hit latency is 9 cycles, one less than the limit of *Credit State
Cache: Ports and Registers*, section 8, and the sustained workload run
(``+test=workload``) measures 9 cycles and 8.00 operations per cycle. No
register is added on the long wires around the elbow. Section 9.7 shows that
those wires fit in one cycle, and the spare cycle stays in reserve.

The set index goes from ``op_data`` straight to the SRAM read address when
the sub-bank's input queue (``OP_CREDITS`` = 4 entries) is empty, so the
SRAM read starts in the cycle the operation arrives. It is the only
partition input that is not registered at the pin. In the reclaim revision
``op_valid`` joins it as a select input of the read-address mux (section
11.3).

Issue is speculative. The operation to be read at the next edge is chosen
from registered state on the assumption that the operation now in S1
issues, and the issue decision for the operation in S1 is made in the SRAM
cycle from registered counts (section 3.7). An operation held there is read
again two cycles later, and the one read behind it in the meantime is held
in turn, so the order is kept.

3.3 Merge loop and bypass
-------------------------

Back-to-back operations on one line must issue in consecutive cycles, so the
loop from the S4 result through the bypass select, the 16-bit saturating add
and the eligibility update back to the S4 result is one cycle. The tag read,
compare and way select share the SRAM cycle.

An operation compares its set and destination against every operation
between S1 and the SRAM write, fills included. Tag state is bypassed by set
(an install changes the ways of the set) and line data by destination. Each
data word holds two VOQs, and the merge writes the whole word, so the bypass
forwards the word and not the single VOQ.

3.4 Error correction and replay
-------------------------------

The tag is compared raw in the SRAM cycle for speed, and its syndrome is
computed beside the compare. The 24 unused bits of the tag word join the
parity check, so a flip there is scrubbed like an error in a parity bit. A
nonzero syndrome on a tag word that no younger write has replaced cancels
the operation at S2. In that cycle every issue of the sub-bank is held, not
only the issue to that set, so no younger operation follows the cancelled one
and the replay buffer needs one entry. The cancelled operation passes the
rest of the pipeline only to write the corrected tag word, or, for a word
that cannot be corrected, a valid-ECC word with both ways invalid. It is
reissued from the replay buffer ahead of the input queue and takes the
rewritten word through the bypass. An uncorrectable tag word therefore ends
in a miss instead of an endless replay, and the unwritten changes of its two
lines are lost. A cancelled ``FILL`` or ``LATE`` is retried from the fill
slot and never loads the replay buffer. The syndrome is ignored whenever the
bypass supplied the tag, because an older operation in flight rewrites that
word. A word bypassed from a miss keeps its error in the SRAM until the next
read that is not bypassed corrects and counts it.

Data words are corrected at S3. The spare bit of each word is written as
zero, so a word whose correction sets it is counted as uncorrectable. A hit
that reads a word with a corrected error writes the word back, which counts
the error once. An uncorrectable data word is counted and used as read. The
counters are in *Credit State Cache: Ports and Registers*, section 7.4.

3.5 Return path
---------------

Each sub-bank has an output FIFO of ``OUT_FIFO_DEPTH`` = 16 messages, and
its message lane sends to the top's receive FIFO for that sub-bank
(``MSG_CREDITS`` = 4 entries) against credits. The configuration decoder is a
ninth source with a one-message response register (section 3.6).

The return arbiter works round-robin over the nine sources, takes at most one
message per source per cycle and at most four in all, and puts each granted
message into a free output lane. Each output lane is a register with one
skid entry behind it. The arbiter never grants a source while an earlier
message from that source waits in an output lane. This keeps the messages of
one source, and so of one VOQ, in order when the ``elig_ready`` bits differ.
An empty lane register takes a message only when that lane's ``elig_ready``
was high at the last edge, so a lane that its receiver holds low is given no
message and holds back no source. A message placed on a lane whose
``elig_ready`` then falls stays there until it transfers (*Credit State
Cache: Ports and Registers*, section 4.3), and its source waits with it.

A lane whose register has not sent for four edges in a row (``STALL_EDGES``)
gives the message in its skid entry to another lane's register as that
register advances, so a second source never waits behind a stalled lane. The
target is the lowest lane with an empty skid entry that was ready in the
last cycle, and stalled lanes take turns. The arbiter fills
lanes that stalled at the last edge after all other free lanes. A moved
message still counts as its source's message in a lane until it transfers.
Under back-pressure the moves cost 1 to 2 % of the output rate against an
arbiter without them (return-path directed case, 20,000 cycles).

The rule is applied to registered requests. A source requests for the next
cycle only when it will hold a message, was not granted in this cycle and
keeps no message in a lane after this edge. This sets the rate per source of
*Credit State Cache: Ports and Registers*, section 8, and limits the hit
throughput only where more than one operation in two on a sub-bank sends a
message. The round-robin
order is updated one cycle late to keep it off the grant path. It stays
fair, because a source granted in the cycle between still has its message in
a lane and cannot win.

3.6 Configuration decoder
-------------------------

The configuration decoder serves one packet at a time. It takes the packets
held by the ingress lanes oldest first, and packets held from one cycle in
lane order, which is acceptance order. A top register answers at once. A
request for a partition goes out on the partition's configuration bus, and
every partition answers every request exactly two cycles after it arrives,
a write with the register's value after the write. The top registers the
answer before use. The decoder has no timeout, so a partition must answer
every request. The response waits in the decoder's response register until
the return arbiter takes it, and only then is the next packet served.

3.7 Issue conditions
--------------------

A sub-bank issues the operation in S1 only when all of the following hold:

* its output FIFO has room for the worst case of every operation in flight
  and the new one, counting ``REQUEST``, ``GRANT`` and ``VOQ_READ`` as 1 and
  ``VOQ_WRITE`` as 2 (an ``ELIG`` and a ``CREDIT_RETURN``). A fill install
  counts 0, because its messages come from the engine. The slots lent to
  the engine (section 4.1) are not available here.
* it holds, for every operation between issue and its miss decision at S4, a
  slot in its miss queue, a CAM-entry credit and, for a ``VOQ_READ``, one
  parked-word credit or, for a ``VOQ_WRITE``, two.
* for a ``FILL``, it holds a slot in its miss queue and the two ``mreq``
  credits that the bank keeps for the sub-bank's fills (section 4.1).
* the destination is not the one in the fill slot (section 5.6).
* no tag error was found in this cycle (section 3.4), and, for an operation
  from the input queue, no cancelled operation waits in the replay buffer.
  A ``FILL`` or ``LATE`` from the fill slot issues past a waiting replay, so
  the two can never hold each other.

The miss queue holds four records per sub-bank in pipeline order, each a
``MISS`` or the record of an installed fill, which leaves as ``EVICT`` (for a
valid victim) and then ``INSTALLED``. A slot is reserved at issue, so the
push at S4 never finds the queue full, and the engine's ``mreq`` credits are
spent at the bank's arbiter only when a record leaves the queue.

The reservations of an operation that hits are released at its S4 decision
and count for the issue decision of that cycle. A sub-bank that issues every
cycle therefore holds one reservation of each kind for each of S1, S2, S3 and
S4, four in all. The output FIFO needs at most five operations (S1 to the
output register) x 2 = 10 of its 12 slots.


4. Credits and reservations
===========================

4.1 Credit table
----------------

Every flow-controlled path of the block is listed below. A counter marked
full starts at its size when reset ends. One marked pulsed starts at zero and
is filled by one pulse per credit. The engine-message and fill-slot credits
are pulsed right after reset, and the operation and fabric credits only after
the tag clear. Every return is one pulse or one local count per credit.

=====================  ======================================  ========  ========  ========================  =====================================
Credit                 Size                                    Holder    At reset  Taken                     Returned
=====================  ======================================  ========  ========  ========================  =====================================
fabric slot            ``FAB_CREDITS`` = 4 per lane            sender    pulsed    grant                     grant dispatched to its sub-bank
operation              ``OP_CREDITS`` = 4 per sub-bank         hub       pulsed    dispatch                  sub-bank issues it
message                ``MSG_CREDITS`` = 4 per sub-bank        bank      full      ``msg`` send              top frees a receive FIFO entry
output FIFO            16 - 4 = 12 per sub-bank                sub-bank  full      issue, worst case         S4 (the unused part), or the
                                                                                                             message leaves the FIFO
miss queue             4 per sub-bank                          sub-bank  full      issue of an operation or  S4 without a push, or the record
                                                                                   a ``FILL``                leaves for the engine
``mreq`` for ``MISS``  ``MREQ_DEPTH`` - 2 x ``SUB_BANKS``      bank      full      ``MISS`` leaves the miss  engine takes a message
                       = 8 per bank                                                queue
``mreq`` for fills     ``MREQ_FILL_SLOTS`` = 2 per sub-bank    bank      full      ``FILL`` issue            engine takes ``EVICT`` or
                                                                                                             ``INSTALLED``
CAM entry              ``CAM_PER_SUBBANK`` = 16                sub-bank  full      issue                     S4 hit, a ``MISS`` that needs no new
                                                                                                             entry, or an entry freed
parked word            ``PARK_PER_SUBBANK`` = 16               sub-bank  full      issue: 1 read, 2 write    S4 hit, a late miss, or the replay
                                                                                                             reads the word
engine message         ``ENGINE_MSG_SLOTS`` = 4 per sub-bank   engine    pulsed    ``MSG`` send, or a late   the message leaves the output FIFO,
                                                                                   miss at P2                or a late miss sends none
fill slot              ``FILL_SLOTS`` = 1 per sub-bank         engine    pulsed    ``FILL`` send             ``LATE`` passes the tag check
write-back slot        ``WRITEBACK_SLOTS`` = 16                engine    full      first ``READ`` of an      ``WRITE`` leaves, or ``INSTALLED``
                                                                                   entry                     without ``EVICT``
engine command         ``BSC_CREDITS`` = 4                     engine    full      command to the top        the crossing has room for every
                                                                                                             credit the engine holds
engine fill            ``BSF_CREDITS`` = 4                     top       full      fill to the engine        engine consumes or drops it
store command          store's choice                          top       pulsed    command                   store frees a slot
store fill             ``BS_FILL_CREDITS`` = 4                 store     pulsed    fill                      fill consumed or dropped
=====================  ======================================  ========  ========  ========================  =====================================

A credit that the engine returns on ``mreq`` first refills a fill reserve of
the bank that is short, and otherwise the ``MISS`` pool. When a ``FILL``
found a clean victim and sends no ``EVICT``, the reserve gets its unused
credit back at ``INSTALLED``. The engine command credit goes back while the
credits the engine holds and the level of the command crossing stay below
its depth of 8.

The ``mrsp`` channel has no channel credit. The bank takes every ``mrsp``
message on arrival. A ``MSG`` goes into the output FIFO against an
engine-message credit, and a ``FILL`` or ``LATE`` into the sub-bank's single
fill slot.

4.2 Sizing
----------

The sizes follow from the loop each credit covers:

* Operation credits. A dispatch registered at edge ``k`` reaches the
  partition, where the SRAM read registers S1 at ``k+1``. The issue is
  decided in the next cycle, ``op_credit`` leaves at ``k+2``, the hub counts
  it at ``k+3`` and the next dispatch on that credit is registered at
  ``k+4``. The loop is four cycles, so all four credits are needed for one
  operation per cycle, and a register added on the long wires would lower
  the rate to four operations in five cycles.
* Miss queue and ``mreq`` credits. Four miss-queue slots cover S1 to S4 at
  full rate. The engine's credits are spent only as records leave the queue,
  so the hit rate does not depend on ``MREQ_DEPTH``. With ``MREQ_DEPTH`` =
  12 each bank has 8 credits for ``MISS`` and keeps 2 per sub-bank for
  ``EVICT`` and ``INSTALLED``. The engine never holds more than
  ``MREQ_DEPTH`` messages of one bank, and a delivered ``FILL`` never waits
  for ``MISS`` traffic.
* CAM entries and parked words. 16 per sub-bank leave 12 for waiting misses
  when four are reserved in the pipeline. With 16 parked words per sub-bank,
  reads to missed lines from all eight sub-banks at one per cycle each fill
  their share in 16 cycles and then hold only their own sub-bank.
* Write-back slots. Each ``READ`` in flight holds one, so 16 slots allow 16
  outstanding fills. At an assumed store round trip of 60 ``clk`` cycles that
  is 16 / 60 = 0.27 fills per cycle.
* Fill slot. One ``FILL`` per sub-bank is in flight until its ``LATE``
  passes the tag check, about 20 cycles, so each sub-bank installs about one
  line per 20 cycles and the block about 0.4 per cycle.


5. Miss engine protocol
=======================

5.1 Entries and channels
------------------------

The miss engine holds 128 CAM entries and 128 parked words, 16 of each
reserved for each sub-bank by its global index (section 1.3). Each bank
merges its sub-banks onto one ``mreq`` channel to the engine and one ``mrsp``
channel back. The engine takes at most one ``mreq`` message per cycle from
all four banks together, serving the banks round-robin and each bank
strictly in order, and a replay pauses this intake (section 5.6). Because
every ``MISS`` was issued holding an entry credit, and every ``VOQ_READ`` and
``VOQ_WRITE`` also holding parked-word credits, the engine never holds a
message for lack of an entry or a word.

An entry passes through these states: waiting to send its ``READ``, waiting
for its fill, holding the line from the replay until ``INSTALLED`` (late
misses are applied then), free. A ``MISS`` of a type that the engine does not
know, or an ``INSTALLED`` that matches no entry, is dropped and an assertion
fires.

5.2 Engine pipeline
-------------------

Each ``mreq`` message passes the five stages below.

=====  ========================================================================
Stage  Work
=====  ========================================================================
P1     CAM compare of the destination with all 128 entries, keeping the
       matches of the message's sub-bank
P2     decision, entry allocation and credit returns, with the entry that the
       previous message committed forwarded
P3     parked-list append, pending-word read, ``EVICT`` line into its
       write-back slot
P4     merge, park, late apply and messages, with the two macro writes still
       in flight forwarded
P5     macro write
=====  ========================================================================

Messages to one destination follow each other without a hold cycle. A
``VOQ_WRITE`` runs as two steps, one per parked word, and its bank is locked
between them so that no replay falls between the two. A late miss waits in P2
until it holds an engine-message credit of its sub-bank, which it keeps until
P4 knows whether it sends a message. A late disabling ``VOQ_WRITE`` sends its
``ELIG`` in its first step and its ``CREDIT_RETURN`` in its second, so each
step holds one credit and no step sends two messages.

5.3 Miss
--------

At S4 an operation whose destination is not cached sends ``MISS`` with the
operation, whether or not the destination has since reached the fill slot.
The fill-slot test acts at issue only. The engine handles it as follows:

* If the destination has no entry, one is allocated (its credit was held by
  the sub-bank), its pending changes start, and a ``READ`` is queued.
* If the entry waits for its ``READ`` or its fill, ``GRANT`` and ``REQUEST``
  merge into the VOQ's pending change, ``VOQ_READ`` and ``VOQ_WRITE`` are
  parked (section 5.4), and the entry credit goes back.
* If the entry holds the line, the operation is applied exactly to the
  engine's copy, with its messages, and its entry and parked-word credits go
  back at once. This covers the late misses that reach the engine after
  ``FILL`` and before ``INSTALLED``.

5.4 Pending changes and parked queries
--------------------------------------

The pending change of a VOQ is an 18-bit signed balance change and a 12-bit
signed count change, each saturating at its own limits. These limits never
change the result, because any sum beyond them saturates the 16-bit balance
or 10-bit count the same way when it is applied. One bit more than the
smallest width that holds the full range of the state is kept so that a
clamped sum always saturates again when it is applied, and the saturation is
then counted exactly once. The sum is applied once, with one saturation,
when the run ends.

A ``VOQ_READ`` or ``VOQ_WRITE`` on an entry that waits for its fill is parked
in the entry's list. Each parked word holds its kind, the class and one
value, as the table shows.

=========================  ==================================================================
Word                       Value
=========================  ==================================================================
read                       pending change before it
write, first word          pending change before it, marked to give no ``VOQ_RSP``
write, second word         written ``balance``, ``count`` and ``enabled``
=========================  ==================================================================

The VOQ's pending change restarts after a read and after the first word of a
write. The links of the lists, and the first and last word of each entry,
are registers beside the macro. A write takes two words, one per step of the
engine pipeline. Without the first word the changes merged before a
disabling write would be lost, and with them the credits that the write must
return.

5.5 Write-back slots and command order
--------------------------------------

The engine sends the first ``READ`` of an entry only while it can reserve one
of the 16 write-back slots for the victim of that fill. A ``READ`` sent again
after a backing-store reset keeps its reservation. The slot is freed when the
victim's ``WRITE`` leaves, or when ``INSTALLED`` arrives without ``EVICT``
(the way was invalid). A fill therefore never waits on the store's command
credits.

A resend mark that is owed leaves first (section 6.3), then any ``WRITE``,
then a ``READ``. No ``READ`` leaves while the victim of an ``EVICT`` waits for
its ``WRITE``, so a ``WRITE`` passes every ``READ`` that waits and a ``READ``
never passes an older ``WRITE``. The ``READ`` commands are picked round-robin
over the eight sub-bank groups. An entry whose first ``READ`` needs a slot is
a candidate of its group only while a slot is free, so a resend, which keeps
its slot, is still picked while every slot is reserved. With 16 slots held by
outstanding ``READ``
commands and a seventeenth waiting, the ``WRITE`` commands of the returning
fills still leave and free their slots. An earlier ``READ`` of a line has
always completed before the line can be evicted, so the store sees the
commands of one line in order.

5.6 Fill, install and ``LATE``
------------------------------

Fills from the top wait in a FIFO of ``BSF_CREDITS`` places and are handled
in arrival order. A fill is matched on entry and destination (the top has
already checked the generation). A fill that matches no entry waiting for
its fill is dropped, counted in ``MISS_DROPPED_FILLS`` and its credit
returned. A matching fill waits at the head until the engine holds the fill
credit of its sub-bank and no earlier ``FILL`` to the same (sub-bank, set)
waits for ``LATE``. The replay then:

1. stops the intake of ``mreq`` messages and waits for the pipeline to empty.
2. walks the parked list over the line in acceptance order. For each word it
   applies the pending change before it (``ELIG`` if ``eligible`` changed),
   then answers a read with ``VOQ_RSP`` or applies a write with its ``ELIG``
   and ``CREDIT_RETURN``. Each word is freed, and its parked-word credit
   returned, as the replay reads it.
3. applies each VOQ's remaining change, with its ``ELIG``.
4. sends every message as ``MSG`` as soon as it is produced, each against an
   engine-message credit of the sub-bank.
5. writes the merged line into the entry's pending words and sends ``FILL``,
   spending the fill credit.

The replay waits on nothing but engine-message credits, and the intake
resumes after the ``FILL``.

The bank puts the ``FILL`` into the sub-bank's fill slot. From then until the
``LATE`` passes the tag check, every operation on that destination, the
reclaim sweep included, waits at issue. The ``FILL`` issues holding a
miss-queue slot and the two ``mreq`` credits kept for the sub-bank, so a
delivered ``FILL`` never waits for ``MISS`` traffic. It installs the line
dirty in the LRU way (an invalid way first) and evicts the victim. If the
destination already hits, the line is installed into that way without an
eviction. The victim's line is read with the ``FILL`` and is bypassed by the
victim's own destination from every older write in flight, so the ``EVICT``
carries every update that issued before the ``FILL``. The fill's record
leaves the miss queue as ``EVICT`` (for a valid victim) and then
``INSTALLED``.

Operations on the destination that issued before the ``FILL`` decide their
miss before the install, reach the engine ahead of ``INSTALLED`` and are
applied there as late misses. The engine answers ``INSTALLED`` with ``LATE``
carrying the whole line and frees the entry, returning its entry credit.
``LATE`` issues from the fill slot like an operation and overwrites the
installed copy without messages, and it counts the data errors of the words
it overwrites. If an uncorrectable tag error has invalidated that way
meanwhile, ``LATE`` writes nothing. The sub-bank returns the fill credit
when ``LATE`` has passed the tag check.

With one fill credit per sub-bank, no second ``FILL`` reaches a set while a
line of that set waits for ``LATE``, so that line is never the victim.

5.7 Merged results
------------------

While a line is missed, the operations of each VOQ between two parked
queries are one run, applied as one sum with one saturation, and ``ELIG``
reports the net change of the run. Where sequential application would not
saturate, the result equals it. Saturation is counted in ``MISS_SATURATED``.
The rule that a testbench applies to ``ELIG`` is given in *Credit State
Cache: Ports and Registers*, section 5.4.


6. Resets
=========

6.1 Synchronizers and distribution
----------------------------------

``rst_n`` and ``bs_rst_n`` are asserted asynchronously and released through
``csc_reset_sync`` in their own domain. Two more synchronizers let the
``bs_clk`` side see the core reset and the ``clk`` side see the backing-store
reset. Only the synchronizers have asynchronous resets, because ASAP7's scan
flops have none. Each partition gets ``rst_n`` from a top register near it
and registers it again at its pin, so the banks and the miss engine leave
reset in the same cycle.

``ing_ready``, ``elig_valid``, ``fab_credit``, ``bs_evict_valid`` and
``bs_fill_credit`` are each a register ANDed with a reset-synchronizer
register of their domain. That register clears at the assertion, so no
transfer takes place at an edge where the logic behind the port is in reset.

The assertion acts at once only on registers that the reset clears and on
the port gates. The registers of the backing-store interface that keep their
value across a reset (the crossings' pointers and words, the generation and
its records) see the reset through one register of their own clock, which
decides once an edge whether the reset came before that edge. On ``bs_clk``
that register decides whether the command in the output slot completed its
transfer, and the read pointer moves one edge later. A reset whose assertion
falls on the edge of a transfer therefore sends that command again at worst.

6.2 Core reset alone
--------------------

The partitions and the ``clk`` side of the top restart. After release each
sub-bank writes its 128 tag words (valid ECC, both ways invalid) one per
cycle, then pulses its four operation credits. The engine-message and
fill-slot credits are pulsed right after release. The hub raises
``ing_ready`` and pulses the fabric credits when every sub-bank has credited
it, which also sets ``CFG_STATUS[0]``.

The backing-store interface keeps its ``bs_clk`` side running with its
command credits, and its ``clk`` side stays in flush until the ``bs_clk``
side no longer sees the core reset. While the ``bs_clk`` side sees it, that
side empties the command crossing (a command is delivered whole or not at
all), clears the fill write pointer and drops every fill, returning its
credit. The generation advances once and skips the generations of
``READ`` commands that the store still holds (*Credit State Cache: Ports and
Registers*, section 6.4), so every fill of an older generation is dropped
afterwards. The ``clk`` side clears the command write pointer only after the
``bs_clk`` side has seen the reset, so that side never delivers a half-seen
command.

The interface relies on the engine sending no command for about 8 cycles
after its reset ends. This holds because no miss can occur before the tag
clear ends, and an assertion checks it.

6.3 Backing-store reset alone
-----------------------------

The ``bs_clk`` side restarts with a zero command-credit counter and grants
its fill credits again. The ``clk`` side, on seeing the reset:

* marks void every ``READ`` in the command crossing, and every ``READ`` that
  it takes from the engine while the void window is open. The window is open
  while the reset is seen and until the engine has answered every
  ``bsf_resend`` pulse with its mark.
* keeps the ``WRITE`` commands. The ``bs_clk`` side resumes at the first
  command whose transfer had not completed when the reset was asserted, so a
  ``WRITE`` is sent twice only if the assertion falls on the edge of its
  transfer.
* empties the fill crossing, whose credits the store has also cleared. The
  fill crossing is emptied while either reset is seen.
* on the release, pulses ``bsf_resend`` to the engine.

On ``bsf_resend`` the engine first waits until every fill already delivered
to it has been matched or dropped. It then sends one resend mark (``bsc``
kind 0), which takes a command credit like any command and leaves ahead of
every other command (section 5.5). After the mark it sends ``READ`` again for
every entry whose ``READ`` had left and whose fill has not arrived. The top
counts the ``bsf_resend`` pulses it has sent and the marks it has taken, and
closes the void window when the counts are equal. Because ``bsc`` is in
order, every ``READ`` sent before the mark is void and every one after it is
live, whatever the delay between the engine and the crossing, so no ``READ``
reaches the store twice and no two fills can match one entry. A mark or a
void ``READ`` takes one slot cycle on ``bs_clk`` without a store credit, and
the mark never leaves the block.

The generation advances at the release, so a fill of an older ``READ`` that a
store still delivers is dropped.

6.4 Both resets
---------------

While the ``bs_clk`` side sees both resets at once, both crossings are
emptied and the generation starts again by the rule of *Credit State Cache:
Ports and Registers*, section 6.4. That is the only time the generation
register is cleared, which is why power-up asserts both resets together, and
a backing-store reset alone cannot bring back a generation that an older fill
carries.

6.5 Minimum lengths
-------------------

The minimum length of each reset must cover the assertion path on both
clocks. On ``clk`` the reset reaches the partitions through two registers
and must then be seen at one edge, 3 edges. The copy on the other clock
passes a 2-flop synchronizer and then empties the crossings and, for a core
reset, advances the generation, about 5 edges, and the Gray pointers of both
crossings need 3 edges of the receiving clock to settle at their reset
values. Each reset is therefore specified at about three times the longest
of these on each clock, and the lengths are given in *Credit State Cache:
Ports and Registers*, section 6.5.

The tag clear follows the release and takes 128 cycles. With 2 cycles of
synchronizer, 2 of distribution, 128 of clear and about 8 for the credit
pulses to reach the hub, ``ing_ready`` rises about 140 cycles after the
release, within the limit of *Credit State Cache: Ports and Registers*,
section 6.5. The testbench measures 136 cycles at power-up.


7. Clocking
===========

7.1 Clocks
----------

The clocks are listed below. Partitions see only ``clk``, and ``bs_clk``
exists only in the top's backing-store interface.

==========  =================  ====================================  ==============
Clock       Mode ``func``      Relation                              Mode ``shift``
==========  =================  ====================================  ==============
``clk``     0.952 ns           reference                             10 ns
``bs_clk``  1.25 ns            asynchronous to ``clk``               10 ns
==========  =================  ====================================  ==============

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Timing is
signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

7.2 Crossings
-------------

Every crossing between the clocks is one of the following:

* the command and fill FIFOs, ``ASYNC_FIFO_DEPTH`` = 8 deep, with Gray
  pointers through ``csc_sync`` (two flops).
* the reset copies of section 6.1.
* ``CFG_BS_DROPPED``, which is counted on ``bs_clk`` and fetched by a
  free-running request and acknowledge pair through ``csc_sync``, with the
  count held stable while the acknowledge is high. The ``clk`` copy is
  refreshed about every 10 cycles.

Every path between ``clk`` and ``bs_clk`` is bounded by ``set_max_delay`` of
952 ps, one period of the faster clock. This keeps the bits of a Gray pointer
within one increment of each other at the synchronizer and covers the FIFO
words, which are read at least two receiving cycles after they are written.
Hold is not checked between the clocks. The paths from ``rst_n`` and
``bs_rst_n`` are bounded to one period of their own clock, so that an
assertion reaches every synchronizer and port gate within a cycle, and their
removal is not checked because the release is resynchronized.

7.3 Clock trees
---------------

Each level has its own clock tree. The top's tree balances its registers
against the clock insertion delay of the partitions, which their timing
views give, and flat timing across the levels is the project's own check.
Clock gates are ``ICGx1`` behind ``csc_icg``, with SE driven by ``scan_en``.


8. Test
=======

Test is full scan with mux-D scan flops ``SDFH``, whose output QN inverts, so
a chain of odd length returns its data inverted. Clock gates are transparent
in shift through SE. Each partition has two chains and the top has two
``clk`` chains and one ``bs_clk`` chain, 13 in all, mapped to ``scan_in`` and
``scan_out`` as *Credit State Cache: Ports and Registers*, section 9, gives.
No chain mixes clocks, and no chain ends on the first stage of a
synchronizer. In mode ``shift`` ``scan_en`` is 1 by case analysis, and in
``func`` it is 0. In ``func`` the paths from ``scan_in`` and to ``scan_out``
are not timed for setup, because no scan mux then takes its scan input and
ten of the chains start and end inside the partitions, where the wire to the
west edge would not fit in the cycle. Hold stays checked, and mode ``shift``
times every chain.

The chain lengths follow the register counts. The top has 18,720 registers
in the first full-size netlist (synthesis run ``synth-4``), nearly all on
``clk``, so each of its two ``clk`` chains is about 9,000 long and limits the
shift time to about 9,000 x 10 ns = 90 us per pattern. A bank has 6,535
registers and the miss partition 13,067, so their chains are about 3,300 and
6,500 long. The macros are not in the chains.


9. Floorplan
============

9.1 Outline
-----------

The top outline is a rectangle with its north-east quarter notched out for
the fabric interface block, drawn as a six-point polygon. Ingress enters on
the west edge, the fabric grants and the output on the two notch edges next
to the elbow, and the backing store on the south edge. A band of top logic
runs across the die at the height of the notch's floor and holds the hub at
the elbow. The levels are placed by quarter as below.

=========================  ================================================================
Quarter                    Contents
=========================  ================================================================
North-west                 ``u_bank0``, ``u_bank1``, orientation R0 (N), standing on the
                           band with their pins on their south edges
South-east (under notch)   ``u_bank2``, ``u_bank3``, orientation MX (FS), hanging below the
                           band with their pins on their north edges
South-west                 ``u_miss`` under the band, the backing-store interface below it
                           along the south edge
Band                       the hub at the elbow, the fabric and output port registers, the
                           ingress port registers at its west end
=========================  ================================================================

Partitions route on M1 to M6 and the top on M1 to M7, so the top crosses a
partition only vertically on M7, and every horizontal top wire runs in a
channel or in the band. M8 and M9 carry the top's power mesh. The plain
channels between partitions and the 5 um margins to the die edge carry
wires only, and their rows are removed, because the placer would otherwise
fill them with chains of repeaters.

9.2 Outline rule
----------------

Every outline follows from the synthesized netlist. A partition's core area
is the area of its cells, with every flop counted at the size of its scan
twin because the swap comes after the floorplan, plus its macros, divided by
the utilization target (58% for the bank, 62% for the miss partition).
Utilization here is cells and macros over the core. The core is made at a
given aspect ratio, but never lower than its memory column. Its height is
rounded up to whole pairs of rows (0.54 um) and its width to whole sites
(0.054 um), and a 1 um margin around the core gives the partition's outline.
A macro is 8.36 x 33.6 um (280.9 um2), macros in a column stand 4 rows (1.08
um) apart, and the macro halo is 2 um across and 1 um along the column. The
figures below come from the netlists of the RTL freeze (commit ``a59d68c``;
the first full-size netlist, synthesis run ``synth-4``, gave the same
outlines). They take the macro's size from its abstract and do not depend on
its timing view. At the freeze the outlines were fixed: each partition's
settings give its core and die as ``CORE_AREA`` and ``DIE_AREA``, and the top
a band of 83 um, so that later RTL is placed in the same floorplan. The
outline script still derives the size from the netlist and records it beside
the fixed one, with the utilization that the netlist reaches.

9.3 Bank partition
------------------

The bank's two memory columns stand on its west and east edges. Sub-bank 0's
column is mirrored (MY, FN in DEF) and sub-bank 1's unturned (R0), so that the
pins of both, on the macro's west side, face the pipelines between them. Each
column starts at the south edge, next to the partition's ports, with the tag
macro in the middle so that the tag compare is no farther from a data macro
than from the next. The sizes follow.

=========================================  ==============================================
Item                                       Value
=========================================  ==============================================
Cells, flops at scan size                  3,792.1 um2
Macros                                     10 x 280.9 = 2,809.0 um2
Core area at 58%                           6,601.1 / 0.58 = 11,381.2 um2
Height at aspect 2                         sqrt(2 x 11,381.2) = 150.9 um, below the column
Memory column                              5 x 33.6 + 4 x 1.08 = 172.32 um
Core height                                172.32 um rounded up to 320 row pairs = 172.8 um
Core width                                 11,381.2 / 172.8 = 65.86, so 65.88 um (1,220 sites)
Core                                       65.88 x 172.8 um = 11,384.1 um2, utilization 58.0%
Outline (die)                              67.88 x 174.8 um = 11,865.4 um2
Utilization after the drop (+8% logic)     (1.08 x 3,792.1 + 2,809.0) / 11,384.1 = 60.6%
Utilization after the drop (+20% logic)    (1.20 x 3,792.1 + 2,809.0) / 11,384.1 = 64.7%
=========================================  ==============================================

The bank has 549 signal pins, all on its south edge between the columns,
where 65.88 - 2 x (8.36 + 2.0) = 45.16 um are free of macro and halo. They
are placed in three regions in proportion to their number: sub-bank 0's
lanes, the shared ports (``mreq``, ``mrsp``, configuration, clock, reset and
scan) in the middle, and sub-bank 1's lanes. The pins take M3 and M5, 48.6
tracks per um together (0.036 and 0.048 um pitch), and 549 pins over
45.16 um use 12.2 per um, a quarter of those tracks.

9.4 Miss partition
------------------

The miss partition's three macros stand in one column on its west edge,
mirrored (MY) so that their pins face the interior, from the south edge up.
The sizes follow.

=========================================  ==============================================
Item                                       Value
=========================================  ==============================================
Cells, flops at scan size                  7,447.0 um2
Macros                                     3 x 280.9 = 842.7 um2
Core area at 62%                           8,289.7 / 0.62 = 13,370.5 um2
Height at aspect 1                         sqrt(13,370.5) = 115.63 um, above the column
Memory column                              3 x 33.6 + 2 x 1.08 = 102.96 um
Core height                                115.63 um rounded up to 215 row pairs = 116.10 um
Core width                                 13,370.5 / 116.10 = 115.16, so 115.18 um (2,133 sites)
Core                                       115.18 x 116.10 um = 13,372.6 um2, utilization 62.0%
Outline (die)                              117.18 x 118.10 um = 13,839.2 um2
=========================================  ==============================================

The miss partition has 1,429 signal pins, each group on the edge that faces
its partner in the top. The ``mreq`` and ``mrsp`` pins of banks 0 and 1 (538)
lie on its north edge, over the 104.8 um east of the macro column. Those of
banks 2 and 3 (538), with configuration, clock, reset and scan (80), lie on
its east edge toward the hub, and the ``bsc`` and ``bsf`` pins (273) on its
south edge toward the backing-store interface. The densest edge, the east,
has 618 pins over 116.1 um, 5.3 per um against 20.8 M4 tracks per um.

9.5 Top outline
---------------

The top's outline follows from the partition outlines and the margins below.

=========================================  ==============================================
Margin                                     Value
=========================================  ==============================================
Die edge to a partition                    5 um
Plain channel between partitions           10 um, within the limit of 12 um
``u_bank1`` to the notch's west edge       12 um, a strip for the fabric ports
Band height                                the top's logic at placement density 0.45
                                           over the die width (0.65 in the first plan
                                           left the band's global route overflowed)
=========================================  ==============================================

The sizes follow.

=========================================  ==============================================
Item                                       Value
=========================================  ==============================================
Elbow, x                                   5 + 2 x 67.88 + 10 + 12 = 162.76 um
Width                                      162.76 + 2 x 67.88 + 10 + 5 = 313.52 um
Top logic, flops at scan size              11,680.1 um2
Band height                                11,680.1 / 0.45 / 313.52 = 82.8, so 83 um (fixed)
Elbow, y                                   5 + 174.8 + 83 = 262.8 um
Height                                     262.8 + 174.8 + 5 = 442.6 um
Die area                                   313.52 x 262.8 + 162.76 x 179.8 = 111,657 um2
Partitions                                 4 x 67.88 x 174.8 + 117.18 x 118.10 = 61,301 um2
Left for the top                           50,356 um2
=========================================  ==============================================

The partitions are placed as below (lower-left corner, um).

==============  ==============  ===========  =========================================
Instance        Origin          Orientation  Note
==============  ==============  ===========  =========================================
``u_bank0``     5.0, 262.8      R0 (N)       on the band, pins south
``u_bank1``     82.88, 262.8    R0 (N)       12 um from the notch's west edge
``u_bank2``     162.76, 5.0     MX (FS)      under the band, pins north
``u_bank3``     240.64, 5.0     MX (FS)      5 um from the east edge
``u_miss``      5.0, 61.7       R0 (N)       north edge on the band's floor
==============  ==============  ===========  =========================================

The band carries the traffic of all four banks to the hub and holds most of
the top's cells. The 40.6 um gap between ``u_miss`` and ``u_bank2`` carries
the miss partition's wires to banks 2 and 3. Global placement is kept out of
the gap and out of a strip 25 um high on the band's floor from the gap's
mouth to 30 um past the corner of ``u_bank2``, so that those wires turn east
in rows without pins; repair buffers may still stand in both. The space
below ``u_miss`` holds the backing-store interface and the rest of the top's
logic.

The ports are placed by script, each group on tracks of its layer (M4 on the
west edge and on the notch's west edge, M5 on the south edge and on the
notch's floor), four tracks apart where there is room:

* the ingress pins (200), two tracks apart, on the west edge at the height of
  the band.
* the clocks, resets and scan pins (31) on the west edge below ``u_miss``.
* the backing-store pins (324) on the south edge from its west end toward
  the elbow's x.
* the fabric pins (200) up the notch's west edge from the elbow, over
  38.4 um.
* the output pins (200) along the notch's floor from the elbow, over 38.4 um.

9.6 Power
---------

The static IR-drop limit is 3% per rail, 18.9 mV at 0.63 V. It is shared as
2.0% (12.6 mV) for the top and 1.0% (6.3 mV) for each partition, because the
drops of the levels add. Each macro is taken at 4 mW, so the macros of a
bank draw 40 mW, 63 mA at 0.63 V, before any logic. The grid is listed below
(width and pitch in um).

==========  ==========  ===============  ==================================================
Layer       Levels      Width, pitch     Use
==========  ==========  ===============  ==================================================
M1, M2      all         0.018, rows      rails
M5          all         0.12, 5.4        straps, with vias to the macros' M4 stripes
M6          all         0.288, 5.4       straps, the supply pins of a partition
M7          top         0.544, 8.64      straps over the whole die
M8, M9      top         1.6, 21.6        mesh fed from the bumps, supply pins on M9
==========  ==========  ===============  ==================================================

The top's M7 straps cross every partition M6 strap at most 8.64 um apart and
land a via stack at each crossing, within the 10 um that keeps the drop along
a partition strap inside the partition's share. The via arrays from M6 to M7
and from M8 to M9 use cut pitches of 0.078 and 0.114 um to keep inside the
kit's via spacing. The drop has not been computed yet, and the project's
check of the top with the partitions' straps in place is still to be
written.

9.7 Partition port budgets
--------------------------

Every partition port is registered inside the partition next to its pin,
except the set index of ``op_data`` and, in the reclaim revision,
``op_valid`` (section 11.3). A budget is the time that the top may
use outside the pin, out of 922 ps (the 952 ps period less 30 ps
uncertainty), counted from the mean clock arrival at the registers, and the
partition keeps the rest. The budgets in the partition constraints are given
below.

============  ==========================================  =========  =========  ========
Level         Ports                                       Outside    Kept       Top path
                                                          the pin    inside     estimate
============  ==========================================  =========  =========  ========
``csc_bank``  ``op_*``, ``msg_*``, ``cfg_*``, ``rst_n``,  500 ps     422 ps     355 ps
              scan
``csc_miss``  ``bsc_*``, ``bsf_*``, ``cfg_*``,            500 ps     422 ps     355 ps
              ``rst_n``, scan
both          ``mreq_*``, ``mrsp_*`` and their credits    700 ps     222 ps     355 ps
============  ==========================================  =========  =========  ========

The path estimates assume a repeated wire at SS of 0.73 to 0.78 ps/um (about
0.8 ps/um with the derate), 90 ps of register delay, 30 ps of skew between
levels and a routing detour of 20%. The farthest bank pin is about 245 um
from the hub, 295 um routed, which takes about 355 ps and fits in 500. The
bank's path from the ``op_data`` pin through the set index to the SRAM
address needs about 255 ps of its 422. In the reclaim revision ``op_valid``
selects the same mux and fans out to its seven bits, and that path is
reported in the reclaim bank's timing run. The ``mreq`` and ``mrsp`` wires run
from a bank straight to the miss partition, with registers inside both, up
to 405 um routed from ``u_bank3``. That takes 325 ps of wire, or 355 ps with
skew. Both ends keep 222 ps, so the top wire gets 922 - 2 x 222 = 478 ps. The SRAM address setup
rests on the typical-only Liberty view, so the set-index figure is an
estimate.

The resets are bounded as section 7.2 gives, and the scan ports are timed as
section 8 gives.

9.8 Placement results
---------------------

The table gives the results of the placement run of the first full-size
netlist at 0.952 ns, slow corner, 5% OCV and 30 ps uncertainty, with the
scan flops swapped in and the clock gates in place. The bank's worst path
ends at a tag macro, and every path through a macro rests on the
typical-only SRAM view, so the slacks are estimates.

============  ============  ============  ==============  ============  =======
Level         Synthesized   Placed        Placed area     Setup WNS     TNS
              cells         cells         (um2)
============  ============  ============  ==============  ============  =======
``csc_bank``  20,234        23,362        6,843 (60%)     +34.6 ps      0
``csc_miss``  39,149        43,023        8,629 (65%)     +43.7 ps      0
``csc_top``   69,712        about 77,700  not given       +108.9 ps     0
============  ============  ============  ==============  ============  =======


10. Verification
================

A Python reference model (``model/csc_model.py``) applies operations in
acceptance order to all 65,536 VOQ states and gives the messages of each,
with sequential and merged application. It writes test vectors by
``python3 model/csc_model.py vectors --seed N --out tests/cases``, which
give a list of operations with idle gaps and lanes and the expected state of
every VOQ they name. The operations use a few dozen destinations that crowd
four (sub-bank, set) pairs, with disabling writes and no saturation. The vectors assume a store whose
lines start at zero. The model also lists the messages of an operation file
(``messages``) and the sub-bank and set of a destination (``where``). It
leaves out every counter whose value depends on timing.

The self-checking top-level testbench is written from *Credit State Cache:
Ports and Registers* by an author other than the RTL's and compares every
output message against its reference. Its runs are selected by ``+test``
(``workload``, ``model``, ``random``, ``miss``, ``store``, ``output``,
``ecc``, ``config``, ``reset`` and ``reset_min``), and the directed cases of
a run by ``+cases``. The sustained workload is hit-only traffic in which
each cycle's eight operations go to eight different sub-banks and rarely
change ``eligible``. It prints ``FIGURE hit_ops_per_cycle`` and ``FIGURE
hit_latency_cycles``. The review cases and the runs that cover them are in
*Credit State Cache: Design Review*.

Two Murphi models run under ``make model``. One covers the messages of the
protocol of section 5 at the smallest size at which requests collide (two
operations on one destination, one entry, fills out of order, the eviction of
a line waiting for ``LATE``), and one covers a sub-bank's pipeline cycle by
cycle with its tables and only the stalls and bypasses stated here.


11. Credit reclaim
==================

The final RTL drop adds to each sub-bank a sweep that visits every cached
line once per configured epoch, in idle issue slots only. A VOQ with
``count`` = 0 and ``balance`` above the reclaim threshold is clamped to the
threshold, and the surplus leaves as ``CREDIT_RETURN`` on the sub-bank's
output. The drop adds no pins at any level and keeps the line format and the
message format. Its registers are reached over the existing configuration
bus, and its effect at the ports is given in *Credit State Cache: Ports and
Registers*, sections 3.4, 5.3 and 7.4. The base revision stays frozen. The
reclaim revision is built from a patch applied to a copy of the frozen
sources and is implemented on the base's outline, partition footprints,
macro locations and pins. Everything in this section holds for the reclaim
revision only.

11.1 Sweep state
----------------

A sweep slot visits one data word, which holds two VOQs of one line (section
1.2). Each sub-bank keeps the sweep state below.

================  =====  =====  ================================================================
Item              Bits   Reset  Use
================  =====  =====  ================================================================
word pointer      9      0      next data word to visit, numbered 4 x set + 2 x way + half
pass flag         1      0      a pass is in progress
start flag        1      0      an epoch ended during the pass, so the next pass starts as soon
                                as this one completes
epoch prescaler   8      0      cycles left in the present 256
epoch count       16     0      periods of 256 cycles left in the epoch
sweep flags       2      0      S3 and S4, marking a sweep slot (S1 and S2 by its source code)
clamp flags       2             S4, one per VOQ of the word, set where the slot clamped it
surpluses         30            S4, 15 bits per VOQ of the word
================  =====  =====  ================================================================

The pointer, the two flags and the epoch timer are cleared by ``rst_n`` and
by a write that clears the enable bit. The sweep flags are cleared by
``rst_n`` only, so that a slot in flight completes, and the S4 registers
need no reset.

The enable bit, the threshold and the epoch length of *Credit State Cache:
Ports and Registers*, section 7.4, are held in the sub-bank beside its merge,
so that the threshold reaches the compare over a short wire. The bank's
configuration block writes and reads them. The sweep's counters stand in the
configuration block beside the base's counters and count strobes that the
sub-bank registers after S4. The slot's set, destination and line ride in
the pipeline registers that every operation uses.

11.2 Epochs and passes
----------------------

A pass visits the words 0 to 511 in order. In each set it takes way 0 and
then way 1, and in each way the word of classes 0 and 1 (half 0) and then
the word of classes 2 and 3 (half 1), so a set visit is four sweep slots.
Setting the enable bit starts a pass at word 0 and a new epoch.

The epoch timer counts down. When an epoch begins, the epoch count is loaded
from ``EPOCH`` and the prescaler with 255. The count steps down each time the
prescaler passes zero, and the epoch ends when both are zero. An epoch thus
lasts (``EPOCH`` + 1) x 256 cycles, and a write of ``EPOCH`` applies from the
next epoch without a copy of the register.

At the end of an epoch a new pass starts at word 0 if none is in progress.
Otherwise the pass goes on, ``BANK_SWEEP_OVERRUNS`` counts the epoch, and
the start flag is set, so the next pass begins when this one completes. The
flag holds one start however many epochs end during a pass. A pass completes
when its word 511 passes the tag check (section 11.3). An epoch that ends in
the cycle in which its pass completes is not counted, and the next pass
starts at once.

Clearing the enable bit stops the timer and drops the pass. A sweep slot
that has already issued completes with its messages. It advances the
pointer only when the pointer still names its word, so a pass started again
meanwhile begins at word 0.

A line is visited when it is valid in its way at the time the slot reads
the tag. A line installed into a set that the pass has left behind is
visited by the next pass, and a line evicted before the pass reaches it is
not visited by this one.

11.3 Issue of a sweep slot
--------------------------

The pick of section 3.2 takes, for each read edge, the replay buffer, then
the fill slot, then the input queue or the port. A read slot is idle when
the pick finds none of them, that is when all of the following hold:

* the tag clear has finished.
* the replay buffer is empty, or its operation is the one in S1.
* the fill slot holds no ``FILL`` or ``LATE`` that the pick may read
  (section 3.7), or the one it holds is in S1.
* the input queue holds no operation other than a head that is in S1.
* ``op_valid`` is low.

The sweep takes an idle slot when the enable bit is set, a pass is in
progress and no sweep slot is in S1 to S4. The set from the pointer is the
lowest term of the read-address select. ``op_valid`` becomes a select input
of that mux, so it is the second partition input, beside the set index of
``op_data``, that reaches the macro address without a register (sections
3.2 and 9.7). Its path fans out to the seven address bits.

In the SRAM cycle the sweep slot issues only when all of the following
hold, in the same way as an operation under section 3.7:

* its output FIFO has room for two messages on top of the worst case of
  every operation in flight. The slots lent to the engine are not available
  here.
* no tag error was found in this cycle (section 3.4).
* the fill slot holds no destination of the slot's set. This covers the
  time from the arrival of a ``FILL`` until its ``LATE`` passes the tag
  check, in which the engine's copy of the line would overwrite a clamp of
  the installed copy (section 5.6).
* the operation in S2 is not on the slot's line, that is, its set differs
  or its way (the way it hit, or the way a ``FILL`` installs into) differs
  from the slot's. Both are registered, so the test is off the tag compare.
* the enable bit is set.

A sweep slot needs no miss-queue slot, CAM entry, parked word, ``mreq``
credit or operation credit, because it never misses and never came from the
hub. It is not ordered against the replay buffer or the input queue.

A sweep slot that does not issue is dropped, and the pointer stays, so the
word is read again in a later idle slot. A sweep slot whose own tag word has
an error is cancelled at S2 like any operation. It writes the corrected
word (or both ways invalid) and is counted, but it does not load the replay
buffer, and the pointer stays. Otherwise the pointer advances when the slot
passes the tag check at S2.

At most one sweep slot is between S1 and S4 at a time, so the sweep reads at
most one word every five cycles, and the pointer needs no speculation. A
sweep slot reserves two output slots, and with the worst case of the four
operations that can follow it (4 x 2) it takes 10 of the 12 slots of section
3.7, as five operations do. A sweep slot therefore holds an operation at
issue no more than an operation in its place would. That holds while the
FIFO drains, that is while the messages in flight keep within the output
rate of one every second cycle. Above that rate the FIFO fills and holds the
operations behind, as in the base revision.

11.4 Reading and writing a word
-------------------------------

A sweep slot is an operation on one data word of one way of one set. Its S1
register carries the set from the pointer, the way and the half in payload
bits ``[1:0]``, and the type ``OP_RECLAIM`` (6) with a source code of its
own, so an operation of type 6 from the hub keeps the base behaviour of
section 2.1. In the SRAM cycle the slot takes its tag word through the tag
bypass, and the way named by the pointer gives the line's valid bit and
destination. The destination is registered at S2 in place of the slot's
own, as the victim of a ``FILL`` is (section 5.6). From S2 on, the line
bypass and every younger compare treat the slot as an operation on that
destination. The two data words of the way are corrected at S3 and bypassed
by destination from every older operation up to two edges past its SRAM
write, as for a hit. That covers the operation that is in S4 in the slot's
SRAM cycle. A destination lives in at most one way of its set and the tag
bypass gives the way's present owner, so the match by destination equals a
match by set and way, and a line whose word came from the bypass is clamped
on the value that the older operation wrote.

An invalid way is skipped. Its slot passes the pipeline without effect, is
no line bypass source, counts nowhere, and the pointer advances.

On a valid way the slot changes at most the two balances of its word. It
judges, counts and repairs its own word only, so a pass counts each data
error once. It writes its word when it clamped a VOQ there or found a
corrected error in it, so that the error is counted once. It writes no tag
word. The LRU bit stays, so the sweep does not change which
way is evicted, and the dirty bit needs no change because a line is
installed dirty (section 5.6). Its entry in the tag bypass carries the word
as read, or, when the slot is cancelled by a tag error, the corrected word
that it writes, as for any cancelled operation (section 3.4). The two VOQs
of a data word found uncorrectable are not clamped, because their values
are not known, and that word is counted and not written. The sweep thus
counts it again once per pass until an operation writes the word.

11.5 Merge
----------

The issue rule of section 11.3 keeps the operation directly ahead of a sweep
slot off its line, so the slot never takes its line from the S4 result. Its
base is always the S3 register, and in the merge cycle each VOQ of its word
clamps when ``count`` is zero and ``balance``, read as signed, is above the
threshold ``T``. A clamped VOQ gets ``balance`` = ``T`` and keeps ``count``,
``enabled`` and ``eligible``. With ``count`` = 0 its ``eligible`` is 0 before
and after in a consistent state, so no ``ELIG`` is sent.

The clamp is a term on the S3 side of the pass-through select, as follows:

.. code-block:: text

   clamped[c] = sweep and clamp[c]   ? S3 base[c] with balance = T
              :                        S3 base[c]
   pass[c]    = S3 base chosen       ? clamped[c]
              :                        S4 result[c]
   result[c]  = operation on class c ? adder's state
              : FILL or LATE         ? slot line[c]
              :                        pass[c]

The compare and the clamp start at the S3 register and the threshold
register, so the loop's adder path (S4 result, bypass select, saturating add,
eligibility, S4 result) and its pass-through path gain no logic and no load.
This matters because the base bank signed off with +18.6 ps of setup slack
(*Sign-off of the bank partition*, section 2). The synthesis of the reclaim
bank reports the loop's worst path before the drop lands.

The surplus is kept off the loop too. Beside the compare, in the same cycle
and against the same threshold, each VOQ's balance less ``T`` is formed from
the S3 register, and S4 registers it with the clamp flag. A threshold write
therefore cannot split the compare from the subtraction. The surplus feeds
only the message, beside the SEC-DED encode.

``T`` is 0 to 32,767 and ``balance`` at most 32,767, so the surplus is 1 to
32,767 and fits the 16-bit payload. A clamp never saturates a field and is
never counted in ``BANK_SATURATED``.

11.6 Messages and the output FIFO
---------------------------------

In its S4 cycle a sweep slot pushes one ``CREDIT_RETURN`` for each clamped
VOQ, lower class first, carrying the VOQ and the surplus in ``[15:0]``. It
sends no other message. Two messages are the width of the base's pipeline
push, so the output FIFO is unchanged.

A sweep slot counts two in the output reservation of section 3.7 from issue,
and S4 returns the part it did not use, as for an operation. A set visit
thus sends up to eight messages, from four slots at least five cycles apart,
each issued only with room for its two. Under back-pressure the sweep stops
with the operations, and no message is lost.

The sub-bank pushes messages in issue order. The ``CREDIT_RETURN`` of a VOQ
therefore stands among that VOQ's messages where the sweep slot issued among
the operations on the VOQ, and the messages of one VOQ keep their order.

11.7 Counting
-------------

A sweep slot is not a data operation. It is counted in neither
``BANK_HITS`` nor ``BANK_MISSES``, and never in ``BANK_SATURATED``. The
errors that it finds in its own word, and in the tag word, are counted in
the four error counters as for a hit's read. The sweep's own counters saturate like the base's and change as
follows:

* ``BANK_SWEEP_OVERRUNS`` (16 bits) counts each epoch that ends during a
  pass.
* ``BANK_RECLAIM_RETURNS`` counts the slot's ``CREDIT_RETURN`` messages, 0
  to 2 per slot, one cycle after S4.
* ``BANK_RECLAIM_CREDITS`` adds the slot's surpluses, up to 2 x 32,767 per
  slot, through one register after S4.

The progress of a pass is read from ``BANK_SWEEP_STATUS``, so the lines
visited are not counted.

11.8 Pass time and latency
--------------------------

The time of a pass follows from the one-slot rule of section 11.3 and the
output rate of one message per source every second cycle (section 3.5). It
is given below for a sub-bank without other traffic, with ``elig_ready``
high.

========================================  ====================================  ===============
Case                                      Limit                                 Pass
========================================  ====================================  ===============
nothing to reclaim                        one slot every 5 cycles               512 x 5 = 2,560
                                                                                cycles
every VOQ reclaimed                       two messages per slot, 4 cycles of    512 x 5 = 2,560
                                          output, within the slot time          cycles
an operation in every read slot           no idle slot                          no progress
========================================  ====================================  ===============

An epoch of at least 2,816 cycles (``EPOCH`` of 10 or more) therefore lets a
pass complete on a sub-bank without other traffic. Under load the sweep gets
only the idle slots. When the pass is longer than the epoch, the overrun is
counted and the pass completes late. A pass also stops, and does not
complete, while every idle slot directly follows an operation on the line
at the pointer, as with a grant every second cycle to that line and nothing
else, since the slot behind such an operation is dropped (section 11.3);
``BANK_SWEEP_OVERRUNS`` then rises and ``BANK_SWEEP_STATUS`` stays on one
word. The sweep never takes a slot from an operation.

A sweep slot can take the idle read slot just before an operation arrives.
Its up to two ``CREDIT_RETURN`` messages then leave ahead of the
operation's, and each adds up to 2 cycles at the rate of one message per
source every second cycle. An ``ELIG`` that transfers 9 cycles after
acceptance with the sweep off can thus take 13 cycles. *Credit State Cache:
Ports and Registers*, section 8, gives the hit latency for a sub-bank whose
sweep is disabled and counts the sweep's messages as contention. The
workload run keeps the sweep off, and the output run's case
``sweep_latency`` measures the added delay.

11.9 Area and utilization
-------------------------

The table estimates the logic that the drop adds to one sub-bank from the
state and functions above. Flops are taken at the size of the scan flop
(0.3645 um2) and other cells at the base bank's mean of 0.1029 um2
(1,410.1 um2 over 13,699 cells of synthesis run ``synth-4``).

==============================================  =====  =====  =========
Function                                        Flops  Cells  Area, um2
==============================================  =====  =====  =========
enable, threshold and epoch registers           32     20     13.7
pointer, flags, epoch timer, pick and issue     35     150    28.2
slot destination and tag selects at S2          0      60     6.2
sweep flags, clamp flags, surpluses             34     0      12.4
compare and clamp select, two VOQs              0      100    10.3
surplus subtraction, two VOQs                   0      90     9.3
messages and data write enables                 0      110    11.3
three counters and the credit sum register      96     230    58.7
configuration read select, 7 registers          0      130    13.4
Sub-bank                                        197    890    163.4
Bank partition (two sub-banks)                  394    1,780  326.8
==============================================  =====  =====  =========

The drop thus adds about 8.6% to the bank's 3,792.1 um2 of cells. A visit of
one word per slot keeps the message push at the base's two, and the count
of lines is left to ``BANK_SWEEP_STATUS``. On the fixed core (section 9.3)
the utilization becomes (3,792.1 + 326.8 + 2,809.0) / 11,384.1 = 60.9%,
close to the row for 8% of section 9.3. The same ratio on the signed-off
base layout (4,427 um2 of cells, *Sign-off of the bank partition*, section 2)
gives about 66.9%. The miss partition and the top's logic are unchanged,
apart from the bank registers' addresses, which the top's decoder already
passes to the bank.

The first synthesis of the reclaim bank, from the patched copy of the
sources, gives 22,665 cells against the base's 20,307, and 4,152.1 um2 of
cells with flops at scan size, 9.5% more than the base's 3,792.1 um2. On the
fixed core that is (4,152.1 + 2,809.0) / 11,384.1 = 61.1%.

11.10 Checking the sweep
------------------------

The sweep slots issue at times that depend on traffic, so the reference
model does not place them. A testbench checks the sweep by its invariants:

* each sweep ``CREDIT_RETURN`` names a VOQ whose ``count`` is zero at that
  point in the VOQ's message order, and its payload is the balance there
  less the threshold in force.
* per VOQ, the balance that sequential application gives, less the payloads
  of the sweep's ``CREDIT_RETURN`` messages since the last ``VOQ_WRITE``,
  equals the block's balance, as read by ``VOQ_READ`` or in the store. This
  holds only where sequential application saturates no balance, because a
  clamp can keep a later ``GRANT`` from saturating.
* after a pass that ran without traffic, every cached VOQ with ``count`` = 0
  has a balance at or below the threshold.
* ``BANK_RECLAIM_RETURNS`` and ``BANK_RECLAIM_CREDITS`` equal the count and
  the sum of the sweep's messages of the sub-bank.
* with the enable bit clear, the block behaves as the base revision.

The two VOQs of a data word found uncorrectable are left out of the second
and third invariants.
