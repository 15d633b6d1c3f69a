==============================================
Credit State Cache: Ports and Registers
==============================================

The credit state cache (``csc_top``) holds the credit balance, request count
and eligibility of 65,536 virtual output queues (VOQs) for one ingress pipe.
A VOQ is named by a 14-bit destination and a 2-bit class. Request updates and
configuration packets enter on four ingress lanes, credit grants on four
fabric lanes, and eligibility changes, credit returns and responses leave on
four output lanes. Lines that are not cached are fetched from, and written
back to, an external backing store over a credit-based link on its own
clock.

This document states what is seen at the ports and in the configuration
registers. Field positions, type codes and addresses are also defined in
the package ``csc_pkg``, which the RTL and the testbench share.

The block has two revisions. The reclaim revision adds a credit reclaim
sweep to every sub-bank (section 3.4) and the sweep's registers (section
7.4). Text marked as holding for the reclaim revision applies to it only.
In the base revision the sweep's register offsets are unmapped.


1. Ports
========

1.1 Port list
-------------

The table lists every top-level port. Lane ``i`` of a 192-bit lane bus
occupies bits ``[48*i+47 : 48*i]``.

=====================  =====  =====  ========  ======================================================
Port                   Dir    Width  Clock     Function
=====================  =====  =====  ========  ======================================================
``clk``                in     1                core clock, 0.952 ns or slower
``bs_clk``             in     1                backing-store clock, 1.25 ns or slower, asynchronous
                                               to ``clk``, at most 32 ``clk`` periods
``rst_n``              in     1      async     core reset, active low
``bs_rst_n``           in     1      async     backing-store reset, active low
``ing_valid``          in     4      clk       ingress lane valid
``ing_data``           in     192    clk       ingress lane data (section 2)
``ing_ready``          out    4      clk       ingress lane ready, registered
``fab_valid``          in     4      clk       fabric grant valid
``fab_data``           in     192    clk       fabric grant data (section 2.3)
``fab_credit``         out    4      clk       one pulse per freed fabric slot
``elig_valid``         out    4      clk       output lane valid
``elig_data``          out    192    clk       output message (section 2.4)
``elig_ready``         in     4      clk       output lane ready, one bit per lane
``bs_evict_valid``     out    1      bs_clk    backing-store command valid
``bs_evict_data``      out    160    bs_clk    ``READ`` or ``WRITE`` command (section 4.4)
``bs_evict_credit``    in     1      bs_clk    one pulse per command slot freed by the store
``bs_fill_valid``      in     1      bs_clk    fill valid
``bs_fill_data``       in     160    bs_clk    fill (section 4.4)
``bs_fill_credit``     out    1      bs_clk    one pulse per fill slot freed by the block
``scan_en``            in     1                scan shift enable, 0 in functional mode
``scan_in``            in     13               scan chain inputs (section 9)
``scan_out``           out    13               scan chain outputs (section 9)
=====================  =====  =====  ========  ======================================================

1.2 Port timing and placement
-----------------------------

The external delays below apply in functional mode. A ready or credit port
takes the budget of its interface in its own direction. In scan shift every
port has 2.0 ns.

===================  ==================================  ===============  ===========
Interface            Ports                               Budget, in/out   Edge
===================  ==================================  ===============  ===========
Ingress              ``ing_*``                           380 ps           west
Fabric grants        ``fab_*``                           420 ps           notch
Output               ``elig_*``                          430 ps           notch
Backing store        ``bs_evict_*``, ``bs_fill_*``       600 ps           south
Clocks, resets       ``clk``, ``bs_clk``, ``rst_n``,     not budgeted     west
                     ``bs_rst_n``
Scan                 ``scan_*``                          2.0 ns (shift)   west
===================  ==================================  ===============  ===========


2. Lane formats
===============

2.1 Common lane format
----------------------

Every 48-bit lane on the ingress, fabric and output buses has the layout
below.

=========  =======  ==================================================
Bits       Field    Meaning
=========  =======  ==================================================
[47:45]    type     operation or message type
[44:29]    voq      ``{destination[13:0], class[1:0]}``
[28:0]     payload  depends on the type
=========  =======  ==================================================

The configuration packets and ``CFG_RSP`` use ``[43:32]`` as a 12-bit
register word address and ``[31:0]`` as data, in place of the VOQ and
payload fields.

2.2 Ingress operations
----------------------

The ingress types and their payloads are listed below. Bits not named are
ignored.

=======  ==============  ===============================================================
Type     Name            Payload
=======  ==============  ===============================================================
0        ``REQUEST``     ``[26:16]`` count delta (11-bit signed), ``[14:0]`` debit (unsigned)
1        ``VOQ_READ``    none
2        ``VOQ_WRITE``   ``[26]`` enabled, ``[25:16]`` count, ``[15:0]`` balance (signed)
4        ``CFG_WRITE``   ``[43:32]`` address, ``[31:0]`` data
5        ``CFG_READ``    ``[43:32]`` address
3, 6, 7  none            not valid on ingress
=======  ==============  ===============================================================

A transfer with type 3, 6 or 7 is accepted and then dropped. It changes no
VOQ, sends no message and increments ``CFG_BAD_OPCODE``.

2.3 Fabric grants
-----------------

A fabric lane carries only ``GRANT``. The type field and bits ``[28:15]`` are
ignored.

=========  ==========================================
Bits       Field
=========  ==========================================
[44:29]    VOQ
[14:0]     credits, unsigned
=========  ==========================================

2.4 Output messages
-------------------

The output types are listed below. Every bit that the table does not name is
driven to zero.

====  ====================  ============================================================
Type  Name                  Payload
====  ====================  ============================================================
0     ``ELIG``              ``[0]`` new value of ``eligible``
1     ``CREDIT_RETURN``     ``[15:0]`` credits returned (sections 3.1 and 3.4)
2     ``VOQ_RSP``           ``[27:0]`` VOQ state (section 2.5)
3     ``CFG_RSP``           ``[43:32]`` address, ``[31:0]`` register value, ``[44]`` zero
====  ====================  ============================================================

2.5 VOQ state
-------------

A VOQ's state is 28 bits. The same layout is used in ``VOQ_RSP``, in
``VOQ_WRITE`` (bits ``[26:0]``) and in backing-store lines.

=========  ============  ========================================================
Bits       Field         Range
=========  ============  ========================================================
[15:0]     ``balance``   signed, -32,768 to 32,767, saturating
[25:16]    ``count``     unsigned, 0 to 1,023, saturating
[26]       ``enabled``
[27]       ``eligible``  ``enabled`` and ``count`` > 0 and ``balance`` > 0
=========  ============  ========================================================

A line holds the four classes of one destination, 112 bits, with class ``c``
at ``[28*c+27 : 28*c]``.

2.6 Sub-bank and set of a destination
-------------------------------------

A destination ``d`` is cached in one sub-bank and one set, computed as
follows (``^`` is exclusive or):

.. code-block:: text

   fold    = d[2:0] ^ d[5:3] ^ d[8:6] ^ d[11:9] ^ {1'b0, d[13:12]}
   subbank = fold[2:0]        (SUB_BANKS = 2, fold[1:0] when SUB_BANKS = 1)
   set     = d[6:0]
   bank    = subbank / SUB_BANKS,  sub-bank in the bank = subbank % SUB_BANKS

Each sub-bank has 128 sets of two ways. For a given set index, the 128
destinations that share it spread evenly over the eight sub-banks, so 16
destinations compete for each pair of ways.


3. Operations
=============

3.1 Effect of each operation
----------------------------

The table gives the effect of each data operation on its VOQ and the
messages it sends. Balances are signed, and every sum saturates at the limits
of section 2.5. ``eligible`` is recomputed after every change.

=================  ==============================================  ===============================================
Operation          State change                                    Messages, in this order
=================  ==============================================  ===============================================
``REQUEST``        ``count += delta``, ``balance -= debit``        ``ELIG`` if ``eligible`` changed
``GRANT``          ``balance += credits``                          ``ELIG`` if ``eligible`` changed
``VOQ_READ``       none                                            ``VOQ_RSP`` with the state
``VOQ_WRITE``      ``balance``, ``count``, ``enabled`` as written  ``ELIG`` if ``eligible`` changed, then
                                                                   ``CREDIT_RETURN`` (see below)
=================  ==============================================  ===============================================

A ``VOQ_WRITE`` sends ``CREDIT_RETURN`` when it clears ``enabled`` (the VOQ
was enabled and the write has ``enabled`` = 0) and the balance before the
write is positive. The message carries that balance, and the VOQ keeps the
balance as written. A write that leaves ``enabled`` at 0, or that finds a
balance of zero or less, returns nothing.

A ``VOQ_RSP`` carries the state after every earlier operation on that VOQ in
acceptance order (section 5.1). Operations on different VOQs, including the
four VOQs of one line, do not affect each other.

3.2 Saturation
--------------

A sum that leaves the range of its field is clamped to the limit and counted
once per operation, or once per merged run (section 5.4), that clamped a
field. Operations applied in a sub-bank count in ``BANK_SATURATED``, those
applied by the miss engine in ``MISS_SATURATED``. Saturation is an error
condition in correct use. The results of section 5.4 are exact only where
sequential application would not saturate.

3.3 Initial state
-----------------

The cache holds no VOQ state of its own after reset, and every VOQ starts as
the backing store holds it. When a fill installs a line, ``eligible`` of each
of its four VOQs is recomputed, and a ``VOQ_READ`` returns the recomputed bit.
For a VOQ whose stored bit differs, ``ELIG`` with the new value is sent ahead
of its other messages, also when the VOQ has no operation. Sequential
application in section 5.4 starts with this recomputation, whose ``ELIG``
belongs to the first segment of the VOQ. The model vectors assume a store
whose every line is zero.

3.4 Credit reclaim
------------------

This section holds for the reclaim revision only. While the enable bit of
a sub-bank is set (``BANK_RECLAIM_CTRL[0]``, section 7.4), the sub-bank
sweeps its cached lines in passes and visits each line once per pass. A pass
starts when the enable bit is set and at the end of each epoch
(``BANK_RECLAIM_EPOCH``). An epoch that ends during a pass lets the next pass
start as soon as that pass completes. The sweep uses only cycles in which the
sub-bank has no operation to issue. A visit takes one data word of a line,
which holds the VOQs of classes 0 and 1 or those of classes 2 and 3, so a
line is visited in two steps. Each VOQ of the word is judged against the
threshold ``T`` (``BANK_RECLAIM_THRESHOLD``) as the table gives.

=================================================  ======================  =================================
VOQ at the visit                                   State change            Messages
=================================================  ======================  =================================
``count`` = 0 and ``balance`` > ``T``              ``balance`` = ``T``     ``CREDIT_RETURN``, ``[15:0]`` =
                                                                           ``balance`` - ``T``
``count`` > 0                                      none                    none
``balance`` <= ``T``, zero and negative included   none                    none
=================================================  ======================  =================================

The clamp changes ``balance`` only. ``count``, ``enabled`` and ``eligible``
keep their values and no ``ELIG`` is sent, because ``count`` = 0 makes
``eligible`` 0 in a consistent state (section 3.3). ``enabled`` plays no
part, so a disabled VOQ with a balance above ``T`` is clamped too. ``T`` is
0 to 32,767 and ``balance`` at most 32,767, so the surplus is 1 to 32,767.
A clamp never saturates and is never counted in ``BANK_SATURATED``. The two
VOQs of one visit are judged against one value of ``T``, and their messages
leave in class order. The two VOQs of a data word found uncorrectable
(section 7.7) are left alone.

Only cached lines are swept. A VOQ whose line is in the store or being
fetched keeps its balance, and its pending change, until its line is cached
and a pass visits it. A visit is applied at one point among the operations
of its sub-bank. The clamp sees every operation on the VOQ before that
point, and the operations after it see the clamped balance. The order
between a visit and the operations in flight is free (section 5.3).


4. Handshakes and credits
=========================

4.1 Ingress
-----------

A transfer takes place on lane ``i`` at every rising edge of ``clk`` at which
``ing_valid[i]`` and ``ing_ready[i]`` are both high. ``ing_ready`` comes
from a register and never depends on ``ing_valid`` in the same cycle. The
sender may raise ``ing_valid`` without waiting for ``ing_ready`` and may
change the data between transfers. ``ing_ready[i]`` is high only while
every buffer of lane ``i`` has room for the operation just accepted, one that
may arrive in the current cycle and one more, because the destination of the
next transfer is not known when the ready is registered. The configuration
decoder serves one packet at a time, so a lane takes no further transfer
after a ``CFG_WRITE`` or ``CFG_READ`` until the decoder has taken that packet.
``ing_ready`` is low while ``rst_n`` is low and until the tag clear of section
6.1 has finished.

4.2 Fabric grants
-----------------

Each fabric lane is credit-based, with ``FAB_CREDITS`` = 4 slots per lane.
The sender keeps one counter per lane, zero while ``rst_n`` is low. Every
cycle with ``fab_credit[i]`` high adds one credit, and every cycle with
``fab_valid[i]`` high is one grant and uses one credit. The sender must not
raise ``fab_valid[i]`` without a credit, and a grant so sent is not defined.
The block never refuses a credited grant.

After reset and tag clear the block pulses four credits on each lane, one
per cycle, and then one for each grant of that lane as the grant is
dispatched to its sub-bank. That pulse comes at the earliest in the cycle
after the grant's transfer, so four credits let a lane send a grant every
cycle while its grants are not held in the block. ``fab_credit`` is low, and
``fab_valid`` is ignored, while ``rst_n`` is low.

4.3 Output
----------

A message transfers on lane ``i`` at every rising edge of ``clk`` at which
``elig_valid[i]`` and ``elig_ready[i]`` are both high. Once the block raises
``elig_valid[i]``, it keeps it high and keeps ``elig_data`` on that lane
unchanged until the transfer. ``elig_data`` has no defined value, and may
change, while ``elig_valid`` is low. The ready bits are independent, and the
receiver may hold any subset low for any time. ``elig_valid`` is low while
``rst_n`` is low. Which lane carries a message is not specified, but the
block raises ``elig_valid[i]`` for a new message only when ``elig_ready[i]``
was high at the previous rising edge, or at the edge at which the lane
transfers its previous message.
A lane held low is therefore given no message, and a message waits on a lane
only when its ready bit fell after the message was placed.

4.4 Backing store
-----------------

Both directions are credit-based and run on ``bs_clk``. Every cycle with
``bs_evict_valid`` high carries one command, and every cycle with
``bs_fill_valid`` high carries one fill.

The command format on ``bs_evict_data`` is given below. Bits ``[159:143]``
are zero.

==========  ============  ==========================================================
Bits        Field         Meaning
==========  ============  ==========================================================
[1:0]       kind          1 ``READ``, 2 ``WRITE``
[8:2]       entry         miss-engine entry of a ``READ``, zero for ``WRITE``
[16:9]      generation    link generation of a ``READ``, zero for ``WRITE``
[30:17]     destination   line address
[142:31]    line          line of a ``WRITE`` (section 2.5), zero for ``READ``
==========  ============  ==========================================================

The fill format on ``bs_fill_data`` is given below. Bits ``[159:141]`` are
ignored.

==========  ============  ==========================================================
Bits        Field         Meaning
==========  ============  ==========================================================
[6:0]       entry         copied from the ``READ``
[14:7]      generation    copied from the ``READ``
[28:15]     destination   copied from the ``READ``
[140:29]    line          the stored line
==========  ============  ==========================================================

The credits work as follows:

* The block holds a command-credit counter, zero after ``bs_rst_n``. The
  store pulses ``bs_evict_credit`` once per free command slot, and the block
  sends a command only while the counter is above zero. The number of slots
  is the store's choice, one or more. The counter saturates at 31, so slots
  beyond 31 stay unused. The store pulses its first credit
  after a ``bs_rst_n`` no earlier than the cycle in which the block's first
  ``bs_fill_credit`` pulse is high. Earlier pulses may be lost.
* The block grants ``BS_FILL_CREDITS`` = 4 fill slots after ``bs_rst_n``, by
  four pulses of ``bs_fill_credit``, and then one pulse per fill consumed or
  dropped. Every fill gets its credit back, whether it matched or not.
* ``bs_evict_valid`` and ``bs_fill_credit`` are low while ``bs_rst_n`` is
  low.

The store must meet these rules:

* It answers each ``READ`` with one fill that copies entry, generation and
  destination. Fills may return in any order.
* A ``READ`` returns the line as written by every ``WRITE`` of that
  destination that the store took before it. The block never sends a
  ``READ`` of a line ahead of the ``WRITE`` of that line that precedes it.
* A ``WRITE`` that the store has taken is applied, whatever resets follow.
* While ``bs_rst_n`` is low the store discards every ``READ`` that it has not
  answered and clears its own credit counter.

Each miss sends one ``READ``, and a ``READ`` may be sent again after a
backing-store reset (section 6.2). A ``WRITE`` is sent for every valid line
that is evicted. After a backing-store reset a ``WRITE`` may arrive twice,
and its second copy comes before any later command of that destination.


5. Order and concurrency
========================

5.1 Acceptance order
--------------------

Operations are ordered by the cycle of their port transfer, then by lane:
ingress lanes 0 to 3, then fabric lanes 0 to 3. All results and messages
are defined against this order.

5.2 Message order
-----------------

Messages of one VOQ leave in acceptance order of the operations that caused
them, and messages of one operation leave in the order of section 3.1. Two
messages of one VOQ never transfer in the same cycle, so their order is
always defined by the cycle, on any lanes and with any pattern of
``elig_ready``. In the reclaim revision a ``CREDIT_RETURN`` of the sweep
stands where its visit was applied among the operations on the VOQ (section
3.4), and the messages of one VOQ keep that order. ``CFG_RSP`` messages leave in acceptance order of their
configuration packets. No order is defined between messages of different
VOQs, or between configuration responses and data messages.

5.3 Where requests meet
-----------------------

The table gives the outcome wherever two requests can meet on one VOQ,
line or resource.

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
One destination on several lanes in one cycle   Applied one after the other in lane order (section 5.1), with
                                                messages in that order.
Operations on a line that is being fetched      Merged as in section 5.4. The state equals sequential
                                                application, and only the ``ELIG`` messages inside a merged
                                                run may be fewer.
``VOQ_READ`` or ``VOQ_WRITE`` on such a line    Exact. The response or write sees every earlier operation, and
                                                its messages follow those of the earlier operations.
Hit after the fill of its line                  Exact. Every operation that reached the fetch before the line
                                                was installed is applied before it.
Fills returning out of order                    Each fill completes its own line, and per-VOQ order is kept.
Two fills for one set of one sub-bank           Both complete, the second installed after the first.
Configuration against data                      Order free. A configuration packet takes effect at some point
                                                among the data operations in flight, and counters are exact
                                                only when the block is idle (section 7.6).
Configuration against configuration             Acceptance order. A ``CFG_READ`` returns the value written by
                                                an earlier ``CFG_WRITE``.
``elig_ready`` low on every lane                Messages wait and none is lost. Ingress and fabric slow down
                                                through ``ing_ready`` and ``fab_credit`` (section 5.5).
``elig_ready`` low on some lanes only           Messages wait on the lanes that hold them, and other sources
                                                continue on the free lanes with per-VOQ order kept (section
                                                5.6).
Many misses from several sub-banks              Each miss is parked in the miss engine, and no update is lost.
A miss when the store gives no command credits  The miss waits, and hits on other lines continue.
==============================================  ==============================================================

In the reclaim revision the sweep of section 3.4 meets requests as below.

==============================================  ==============================================================
Case (reclaim revision)                         Outcome
==============================================  ==============================================================
Sweep and an operation on the same line         Order free between the visit and the operations in flight. The
                                                clamp sees every operation applied before the visit, later
                                                operations see the clamped balance, and the VOQ's messages
                                                follow that order.
Sweep and a line being fetched                  Not swept while it is fetched. Its pending changes are not
                                                clamped, and the pass goes on with other lines.
Sweep and a fill or its late operations         From the fill's arrival until every late operation has been
                                                applied to the installed line, the sweep visits no line of
                                                that set and waits. The installed line is visited when a pass
                                                reaches it.
Sweep and an eviction                           A line visited before its eviction reaches the store clamped.
                                                A line evicted first reaches it unclamped and is not visited
                                                by that pass. No surplus is returned twice.
Tag error on a line being visited               The visit is cancelled and made again, and the word is
                                                corrected and counted once. After an uncorrectable tag word
                                                the lines of the set are gone, and nothing is returned for
                                                them.
Data error on a line being visited              A corrected word is judged exactly, counted once and written
                                                back. An uncorrectable word is counted, and its two VOQs are
                                                left alone.
Sweep and a ``VOQ_WRITE`` that disables         Order free. Visit first: the sweep returns ``balance`` - ``T``
the VOQ                                         and the write returns ``T`` if ``T`` > 0, together the balance
                                                before both. Write first: the write returns the whole balance,
                                                and the visit judges the written state like any other.
Threshold written during a pass                 Lines visited after the write takes effect are judged against
                                                the new value, and lines visited before keep their result
                                                until the next pass. The two VOQs of one visit are judged
                                                against one value.
Epoch written during a pass                     The epoch in progress keeps its length. The new length applies
                                                from the next epoch.
Enable cleared during a pass                    After the write's ``CFG_RSP`` at most one more visit completes,
                                                with its messages. The pass is dropped. Setting the bit again
                                                starts a pass at the first word of set 0 and a new epoch, and
                                                writing 1 to a set bit changes nothing.
Core reset during a pass                        The sweep is off after the reset, with its registers at their
                                                reset values. As for every other change, a clamp that has not
                                                reached the store is lost, even when its ``CREDIT_RETURN`` has
                                                been transferred.
Backing-store reset during a pass               No effect on the sweep.
Sweep against ``elig_ready`` low                A visit starts only with room for its two messages in the
                                                sub-bank's output buffer, so none is lost. The sweep stops
                                                with the other operations, the up to eight messages of a set
                                                (four visits) leave as the output frees, and the pass
                                                completes late.
Pass longer than its epoch                      The pass is not cut. It goes on past the end of the epoch,
                                                each epoch end during it is counted in
                                                ``BANK_SWEEP_OVERRUNS``, and the next pass starts when it
                                                completes. With an operation issued in every cycle, or with
                                                every idle slot directly after an operation on the line at
                                                the pointer, the sweep makes no progress.
                                                ``BANK_SWEEP_OVERRUNS`` then rises once per
                                                epoch and ``BANK_SWEEP_STATUS`` shows the pass in progress at
                                                one word.
                                                The sweep never holds an operation to win a cycle.
==============================================  ==============================================================

5.4 Operations on a missed line
-------------------------------

While a line is being fetched, the ``GRANT`` and ``REQUEST`` operations on
each of its VOQs are summed into one pending change, and a ``VOQ_READ`` or
``VOQ_WRITE`` of that VOQ ends the sum before it. When the fill returns,
each sum is applied to the VOQ with one saturation, and ``ELIG`` is sent
only if ``eligible`` after the sum differs from ``eligible`` before it.
``VOQ_RSP``, ``CREDIT_RETURN`` and the ``ELIG`` of a ``VOQ_WRITE`` are exact.
Operations that reach the miss engine after the fill has returned are
applied one at a time with their own messages.

Which operations fall into a merged run depends on timing. Each sub-bank has
16 parked words for its lines being fetched, one per ``VOQ_READ`` and two per
``VOQ_WRITE`` (32 with ``SUB_BANKS`` = 1). A query beyond them waits at issue,
with every later operation of that sub-bank, until a fill returns words, and
the waiting operations on the line of that fill are then applied one at a
time. A testbench that does not track residency cuts the VOQ's operations at
every ``VOQ_READ`` and ``VOQ_WRITE`` and checks ``ELIG`` per segment. Within
each segment of ``GRANT`` and ``REQUEST`` operations, the block sends the
``ELIG`` messages of sequential application with zero or more adjacent pairs
removed. So the ``ELIG`` values of one VOQ alternate, a segment never has more
``ELIG`` messages than sequential application gives, and it has the same
number modulo two. Every other message is exact. Where traffic only hits (the
lines were filled earlier and have not been evicted), ``ELIG`` is exact too.

5.5 Output back-pressure
------------------------

With ``elig_ready`` low, each sub-bank stops issuing when its output buffer
cannot take the worst case of the operations it has in flight, so no message
is lost. Held operations fill the lane buffers, and then ``ing_ready`` falls
and ``fab_credit`` pulses stop. The miss engine holds its messages until the
sub-bank has room. When ``elig_ready`` rises, traffic resumes with no
message lost, duplicated or reordered per VOQ.

5.6 Independent ready bits
--------------------------

A message is placed on an output lane only when the lane's ready bit was
high at the previous edge (section 4.3), so a lane whose ready bit stays low
is given no message and traffic continues on the other lanes. A message
placed on an output lane stays on that lane until it transfers. The block
places no further message from the same source (a sub-bank or the
configuration decoder) on any lane while an earlier one from it is still
waiting. A lane whose ready bit falls while it holds a message therefore
holds back only that message's source, and other sources continue on the
remaining lanes; if the lane stays low, that source's buffers fill and the
block slows as in section 5.5.


6. Resets
=========

6.1 Core reset, ``rst_n``
-------------------------

``rst_n`` is asserted asynchronously and released through a synchronizer on
``clk``. From assertion, ``ing_ready`` and ``elig_valid`` are low and
``fab_credit`` does not pulse, so no transfer takes place at a ``clk`` edge
with ``rst_n`` low. A core reset:

* clears every tag, so every line misses afterwards, and loses every change
  that had not been written back to the store.
* discards operations in flight and messages not yet transferred.
* discards the commands still crossing to ``bs_clk``, each of which is either
  delivered whole before the reset is seen on ``bs_clk`` or not at all.
* leaves the ``bs_clk`` side running, with its command credits. Fills that
  arrive during the reset, and fills of ``READ`` commands sent before it,
  are dropped and their credits returned.

After a core reset, every VOQ holds the state that the store holds at the
release of ``rst_n``. After release each sub-bank clears its 128 tag words,
one per cycle, and only then does ``ing_ready`` rise and the four credits
per fabric lane pulse. ``CFG_STATUS[0]`` reads 1 from then on.

6.2 Backing-store reset, ``bs_rst_n``
-------------------------------------

``bs_rst_n`` is asserted asynchronously and released through a synchronizer
on ``bs_clk``. From assertion, ``bs_evict_valid`` and ``bs_fill_credit`` are
low. A backing-store reset alone:

* keeps every VOQ state and every cached line, and hits continue on ``clk``.
* keeps every ``WRITE`` that had not reached the store, and sends it after
  the release in its place in the order. A command whose transfer had not
  completed when ``bs_rst_n`` was asserted is sent again, so a ``WRITE``
  arrives twice only when the assertion falls on the edge of its transfer.
* discards every fill still crossing to ``clk``, and every ``READ`` that has
  not left the block.
* after the release, sends a new ``READ``, with a new generation, for every
  miss still waiting for its fill, and grants four fill credits again.

Misses wait through the reset and complete afterwards with correct results.

6.3 Both resets together
------------------------

When both resets are asserted at once the block starts afresh. The command
counter and the link generation are zero, and every VOQ holds the store's
state. Both resets must be asserted together at power-up.

6.4 Link generation
-------------------

The ``bs_clk`` side keeps an 8-bit generation, stamps it on every ``READ``
as it leaves, and drops every fill whose generation differs. It follows the
resets as the ``bs_clk`` side sees them, each through its synchronizer, by
the rules below:

* While both resets are seen at once, the generation is zero.
* It advances, past every recorded value (below), when a core reset is first
  seen while no backing-store reset is seen.
* It advances by one when the backing-store reset is released while no core
  reset is seen.

``bs_rst_n`` alone does not clear it. No command leaves in a cycle in which
the generation changes, so every ``READ`` carries the generation that its
fill is checked against. Dropped fills are counted in ``CFG_BS_DROPPED``.

The store may hold a ``READ`` across any number of core resets. At a core
reset the block records the generation of the ``READ`` commands still
unanswered, with their number, in one of four records, and the generation
skips every recorded value. A record frees when its last ``READ`` is
answered, and every record clears at a backing-store reset. A core reset that
finds all four records in use, while ``READ`` commands of the current
generation are unanswered, holds every command until a record frees or those
``READ`` commands are answered.

6.5 Minimum lengths and times after release
-------------------------------------------

The table gives the reset lengths that the block needs and the times that it
guarantees. Both clocks must run during any reset.

=======================================================  ======================================================
Item                                                     Value
=======================================================  ======================================================
``rst_n`` low, alone or with ``bs_rst_n``                at least 16 ``clk`` and 16 ``bs_clk`` rising edges
``bs_rst_n`` low, alone or with ``rst_n``                at least 16 ``clk`` and 16 ``bs_clk`` rising edges
Either at nominal periods                                20 ns
Tag clear after ``rst_n`` release                        128 ``clk`` cycles
``ing_ready`` rise after ``rst_n`` release               at least 128, at most 160 ``clk`` cycles
Four ``fab_credit`` pulses per lane after release        complete at most 164 ``clk`` cycles after release
Four ``bs_fill_credit`` pulses after ``bs_rst_n``        complete at most 16 ``bs_clk`` cycles after release
=======================================================  ======================================================

The count of ``clk`` cycles starts at the first rising edge of ``clk`` with
``rst_n`` high. The first accepted transfer may come in the cycle that
``ing_ready`` first rises.


7. Configuration registers
==========================

7.1 Access
----------

``CFG_WRITE`` and ``CFG_READ`` each answer one ``CFG_RSP`` with the address
and the register's value, which is the value after the write for
``CFG_WRITE`` and the current value for ``CFG_READ``. Writes to read-only registers are ignored, and the
response gives the unchanged value. An unmapped address reads zero and
ignores writes. Every counter is 32 bits, saturates at ``0xFFFFFFFF``, is
read-only and is cleared by the reset of its domain, except
``BANK_SWEEP_OVERRUNS`` of the reclaim revision, which is 16 bits and
saturates at ``0xFFFF``.

7.2 Address map
---------------

The 12-bit word address space is divided as below.

================  =============================================================
Addresses         Contents
================  =============================================================
0x000 to 0x004    top registers (section 7.3)
0x100 to 0x13F    miss engine, register index in ``[5:0]`` (section 7.5)
0x200 to 0x2FF    bank ``b`` at ``0x200 + 0x40*b``, where ``[5]`` selects the
                  sub-bank and ``[4:0]`` the register (section 7.4)
other             unmapped
================  =============================================================

With ``SUB_BANKS`` = 2, the registers of sub-bank ``s`` (section 2.6) start
at ``0x200 + 0x20*s``. With ``SUB_BANKS`` = 1, bank addresses with ``[5]``
= 1 are unmapped.

7.3 Top registers
-----------------

The top registers are listed below.

=======  ===================  ======  ===========  ======================================================
Addr     Name                 Access  Reset        Contents
=======  ===================  ======  ===========  ======================================================
0x000    ``CFG_ID``           RO      0x0C5C0100   block identifier
0x001    ``CFG_SCRATCH``      RW      0            32 bits, no function
0x002    ``CFG_STATUS``       RO      0            ``[0]`` tag clear done, other bits zero
0x003    ``CFG_BAD_OPCODE``   RO      0            ingress transfers with type 3, 6 or 7
0x004    ``CFG_BS_DROPPED``   RO      0            fills dropped on ``bs_clk`` (old generation, or
                                                   arriving during a core reset), cleared only by
                                                   ``bs_rst_n``, and a dropped fill is counted in every
                                                   ``CFG_READ`` accepted 22 ``clk`` cycles or more
                                                   after the ``bs_clk`` edge that transfers it, at the
                                                   nominal periods
=======  ===================  ======  ===========  ======================================================

7.4 Sub-bank registers
----------------------

Each sub-bank has the registers below at offsets ``[4:0]``. In the base
revision offsets 8 to 31 are unmapped.

======  ============================  ======  =============================================================
Offset  Name                          Access  Contents
======  ============================  ======  =============================================================
0x00    ``BANK_TAG_CORRECTED``        RO      tag words corrected
0x01    ``BANK_TAG_UNCORRECTABLE``    RO      tag words found uncorrectable (both ways then invalidated)
0x02    ``BANK_DATA_CORRECTED``       RO      data words corrected (a word corrected on a hit is
                                              written back and counted once)
0x03    ``BANK_DATA_UNCORRECTABLE``   RO      data words found uncorrectable, counted at every read of
                                              the line until a ``REQUEST``, ``GRANT`` or ``VOQ_WRITE`` on
                                              one of their two VOQs, or the install of a fill, writes them
0x04    ``BANK_SATURATED``            RO      operations on a cached line that clamped a field
0x05    ``BANK_ERR_INJECT``           RW      ``[0]`` arm, ``[1]`` data word (1) or tag word (0),
                                              ``[2]`` two bits, other bits zero
0x06    ``BANK_HITS``                 RO      operations that hit
0x07    ``BANK_MISSES``               RO      operations sent to the miss engine
======  ============================  ======  =============================================================

Every data operation (``REQUEST``, ``GRANT``, ``VOQ_READ``, ``VOQ_WRITE``)
is counted exactly once, in ``BANK_HITS`` or in ``BANK_MISSES`` of its
sub-bank. An operation that is replayed after a tag correction is counted
once.

In the reclaim revision each sub-bank also has the sweep's registers below,
at offsets 0x10 to 0x16. Offsets 0x08 to 0x0F and 0x17 to 0x1F stay
unmapped in both revisions, so software written for the base sees the same
map on the reclaim revision. A write keeps only the bits named, and the
other bits read zero.

======  ============================  ======  ==========  =====================================================
Offset  Name                          Access  Reset       Contents
======  ============================  ======  ==========  =====================================================
0x10    ``BANK_RECLAIM_CTRL``         RW      0x00000000  ``[0]`` sweep enable
0x11    ``BANK_RECLAIM_THRESHOLD``    RW      0x00007FFF  ``[14:0]`` threshold ``T``, 0 to 32,767
0x12    ``BANK_RECLAIM_EPOCH``        RW      0x00000FFF  ``[15:0]`` ``EPOCH``, an epoch of (``EPOCH`` + 1) x 256
                                                          ``clk`` cycles, 256 to 16,777,216
0x13    ``BANK_SWEEP_STATUS``         RO      0x00000000  ``[8:0]`` next word to visit (4 x set + 2 x way +
                                                          half, where half 0 holds classes 0 and 1),
                                                          ``[9]`` pass in progress, ``[10]`` next pass due
                                                          when this one completes
0x14    ``BANK_SWEEP_OVERRUNS``       RO      0           ``[15:0]`` epochs that ended during a pass
0x15    ``BANK_RECLAIM_RETURNS``      RO      0           ``CREDIT_RETURN`` messages of the sweep
0x16    ``BANK_RECLAIM_CREDITS``      RO      0           credits returned by the sweep, the sum of the
                                                          payloads of its messages
======  ============================  ======  ==========  =====================================================

The sweep is off after reset, and the reset value of the threshold reclaims
nothing. Software sets the threshold and the epoch before the enable bit,
and section 5.3 gives the effect of a write during a pass. A read of
``BANK_RECLAIM_THRESHOLD`` after reset gives 0x00007FFF in the reclaim
revision and zero in the base, which tells the revisions apart. A visit is
counted in neither ``BANK_HITS`` nor ``BANK_MISSES``, and the errors it finds
are counted in the four error counters. The counters saturate like the
base's. A visit counts the errors of its own data word only. The sweep never writes
a data word found uncorrectable, so ``BANK_DATA_UNCORRECTABLE`` counts that
word again once per pass until an operation writes it.

7.5 Miss-engine registers
-------------------------

The miss engine's registers are listed below. Indices 5 to 63 are unmapped.

=====  ========================  ======  ============================================================
Index  Name                      Access  Contents
=====  ========================  ======  ============================================================
0x00   ``MISS_DROPPED_FILLS``    RO      fills that matched no waiting entry
0x01   ``MISS_SATURATED``        RO      merged runs and operations applied by the engine that clamped a field
0x02   ``MISS_ENTRIES_USED``     RO      entries allocated now (a level, 0 to 128)
0x03   ``MISS_READS_SENT``       RO      ``READ`` commands issued by the miss engine, resends
                                         included, and those discarded inside the block by a
                                         backing-store reset
0x04   ``MISS_WRITES_SENT``      RO      ``WRITE`` commands sent, resends not included
=====  ========================  ======  ============================================================

7.6 Counters at rest
--------------------

Counters and ``MISS_ENTRIES_USED`` are exact when the block is idle, which
means no transfer on ``ing``, ``fab`` or ``bs_fill`` for 200 ``clk`` cycles,
with ``elig_ready`` high and the store returning command credits and
answering every ``READ``. At rest ``MISS_ENTRIES_USED`` reads zero. In the
reclaim revision this holds only while the sweep of every sub-bank is
disabled, because a sweep reads lines, corrects and counts their errors and
changes its own counters without traffic.

7.7 Error injection
-------------------

Writing ``BANK_ERR_INJECT`` with ``[0]`` = 1 arms the sub-bank. The next
write of the selected kind in that sub-bank inverts bit 0 of the encoded word
(and bit 1 with ``[2]`` = 1), and ``[0]`` then clears. For a data write of
two words in one cycle, the word of the lower-numbered macro is hit. The
write that is hit is whichever comes first after the configuration write
takes effect, so a test that needs a known target keeps the sub-bank idle
around the arming. In the reclaim revision a data write of the sweep can
take the armed error too, so such a test also disables the sweep.

The effects are as follows:

* One bit in a tag word: corrected when next read, counted, and the
  operation that read it replayed. Results are unchanged.
* Two bits in a tag word: counted as uncorrectable. Both ways of the set are
  invalidated, and the changes of their lines that were not written back are
  lost. Each such destination then reads as the store holds it.
* One bit in a data word: corrected when read and counted. A hit writes the
  corrected word back. The words of a filled line are read again when the
  miss engine's final copy overwrites them, so an error injected into the
  install of a fill is also counted. Results are unchanged.
* Two bits in a data word: counted as uncorrectable, and the two VOQs of
  that word take undefined values until they are written.


8. Performance
==============

The table gives the guaranteed throughput and latency.

===============================================  ==================================================
Item                                             Value
===============================================  ==================================================
Operations on hits                               8 per cycle (``SUB_BANKS`` = 2), 4 per cycle
                                                 (``SUB_BANKS`` = 1)
Output messages                                  4 per cycle over all lanes (``SUB_BANKS`` = 2),
                                                 2 per cycle (``SUB_BANKS`` = 1)
Messages from one source                         at least one every second cycle
Hit latency, port to port, without contention    at most 10 ``clk`` cycles
===============================================  ==================================================

The throughput on hits holds when each cycle's eight operations go to eight
different sub-banks and the messages they cause stay within the output
rates above. Latency is counted from the ``clk`` edge that completes the
input transfer to the edge that completes the transfer of the resulting
message, with ``elig_ready`` high, the sub-bank idle and no other message
waiting for the output lanes. In the reclaim revision this latency holds
for a sub-bank whose sweep is disabled. The sweep's messages count as
contention, and each sweep message ahead of an operation's first message
adds up to 2 cycles. A visit sends at most two, so a sweep that takes the
read slot just before an operation arrives can delay that operation's first
message by up to 4 cycles.

Operations on lines that are not cached are taken by the miss engine at
most one per cycle over all sub-banks together, and the engine pauses that
intake while it replays a fill, so traffic with many misses runs well below
the rate of hits. In the reclaim revision the sweep takes only cycles in
which the sub-bank has no operation to issue, so the throughput figures
above hold with the sweep enabled, and its messages count among the
sub-bank's messages. Configuration packets are served one at a time
(section 4.1).


9. Scan
=======

Test is full scan with 13 chains. In functional mode ``scan_en`` must be 0,
``scan_in`` is ignored and ``scan_out`` carries no defined value. In shift
mode both clocks run at 10 ns. The chains are allocated as below.

=================  =======================  =========
Chain bits         Logic                    Clock
=================  =======================  =========
``[1:0]``          top                      ``clk``
``[2]``            top                      ``bs_clk``
``[4:3]``          ``u_bank0``              ``clk``
``[6:5]``          ``u_bank1``              ``clk``
``[8:7]``          ``u_bank2``              ``clk``
``[10:9]``         ``u_bank3``              ``clk``
``[12:11]``        ``u_miss``               ``clk``
=================  =======================  =========

Every scan flop inverts its data (output QN), so a chain with an odd number
of flops returns its input inverted. The length of each chain is recorded
with the scan insertion.


10. Integration requirements
============================

The block relies on the following from its environment:

* The fabric sender's credit counters are zero while ``rst_n`` is low.
* The backing store meets the rules of section 4.4.
* Both resets are asserted together at power-up, for the lengths of section
  6.5, with both clocks running.
* ``scan_en`` is 0 in functional mode.
* In the reclaim revision, the fabric scheduler resynchronises its credits
  for the block after every core reset of the block. A clamp that had not
  reached the store is lost although its ``CREDIT_RETURN`` has left, and a
  later pass returns the same surplus again from the store's copy.
