===================================
Credit State Cache: Design Review
===================================

The plan was reviewed against its requirements by reviewers who had no part
in it. Each finding below gives the failing case, its severity, the fix in
*Credit State Cache: Specification* (section numbers in parentheses) and the
testbench run or check that covers it. Bench runs are named by their
``+test`` argument and select a directed case by ``+cases``. A cover marked
planned names a check that has not been written yet.


1. First review
===============

The findings of the first review are listed below.

===  ==================================================  ========  ==============================================  ==============================
ID   Failing case                                        Severity  Fix (specification section)                     Cover
===  ==================================================  ========  ==============================================  ==============================
R1   Two sub-banks of one bank take a grant every cycle  serious   ``mreq`` is credit-based, and a sub-bank        test=miss, case r1
     for a missed line that already has an entry. S4               issues only with a miss-queue slot for every
     offers two ``MISS`` per cycle to a channel that               operation up to S4. The bank's arbiter sends
     carries one, and grants are lost.                             a record only against an engine credit (3.7,
                                                                   4.1).
R2   Eight sub-banks poll missed VOQs with ``VOQ_READ``  serious   16 parked words are reserved per sub-bank and   test=miss, case r2
     every cycle, and the 128 shared parked words run              taken as credits at issue (4.1, 5.1).
     out in 16 cycles, before any fill returns.
R3   Each merged grant to one destination takes an       serious   The engine returns the entry credit of every    test=miss, case r3
     entry credit that never comes back, and the                   ``MISS`` that needs no new entry, and of every
     sub-bank stops.                                               freed entry (5.3, 5.6).
R4   Two fills to one set arrive together, a hit makes   serious   One fill credit per sub-bank, returned when     test=miss, case r4, protocol
     the first line LRU, and the second fill evicts it             ``LATE`` has passed the tag check, so no        model
     before ``LATE`` brings its late changes.                      second ``FILL`` reaches the set first (5.6).
R5   A read or write issued just before the fill's       serious   The engine keeps the line after ``FILL``,       test=miss, case r5
     issue misses after the replay. ``LATE`` carried               applies late misses exactly with their
     only deltas, so the read is never answered and the            messages, and ``LATE`` carries the whole line
     write is lost.                                                (5.3, 5.6).
R6   ``GRANT`` then ``VOQ_READ`` on a missed line sent   serious   Replay in acceptance order, and merged          test=miss, case r6, per-VOQ
     ``VOQ_RSP`` before the grant's ``ELIG``, and a                semantics stated with saturation counted (5.6,  order in every run
     merged run saturated differently from sequential              5.7).
     application.
R7   A burst of misses fills the command queue with      serious   A ``READ`` is sent only with a write-back slot  test=store, case r7, protocol
     ``READ``. The store waits for fill credits, the               reserved for its victim (5.5).                  model deadlock check
     install's ``EVICT`` needs a command slot, and
     nothing moves.
R8   After a core reset alone, a fill of a ``READ``      serious   The ``bs_clk`` side keeps running, drops and    test=reset, test=reset_min in
     sent before the reset matches a new entry and                 credits fills during the reset and advances     each cycle of a crossing
     installs the wrong line.                                      the generation, and fills match entry,
                                                                   generation and destination (6.2, 5.6).
R9   With ``elig_ready`` low, disabling writes each      serious   Worst-case reservation per operation, and       test=output, case r9
     make two messages in slots reserved for one, and              engine messages only against lent slots (3.7).
     messages are lost.
R10  ``INSTALLED`` passed a held ``MISS`` of the same    minor     The miss queue keeps a sub-bank's records in    test=miss, case r5, protocol
     destination.                                                  pipeline order, and the engine never holds a    model
                                                                   message for lack of an entry and takes each
                                                                   bank's ``mreq`` in order (3.7, 5.1).
R11  ``CFG_RSP`` had no path through the return          minor     The configuration decoder is a ninth source     test=config
     arbiter.                                                      with its own response register (3.5, 3.6).
R12  The raw tag compare misses on a single-bit tag      minor     Syndrome beside the compare, and replay of the  test=ecc, case r12
     error and makes a second, stale copy of a dirty               cancelled operation against the corrected
     line.                                                         word (3.4).
R13  Tag words hold power-up or scan contents after      minor     Tags are cleared after ``rst_n`` and before     planned: gate-level runs from
     reset.                                                        ``ing_ready`` rises (6.2).                      random starts, four-state
                                                                                                                   reset simulation
R14  ``ing_ready`` could accept a transfer at the edge   minor     Registered readies and ``fab_credit`` are       test=reset, transfer at the
     where reset asserts.                                          gated by the asynchronously asserted reset      edge after assertion
                                                                   (6.1).
R15  A backing-store reset alone lost the write-backs    minor     The ``clk`` side keeps ``WRITE`` commands, and  test=reset, ``bs_rst_n`` alone
     in the command crossing.                                      the ``bs_clk`` side resumes at the first        in traffic
                                                                   command not delivered (6.3).
R16  A parked write did not fit its 64-bit word with a   minor     A write parks two words, the change before it   test=miss, case parked_write,
     change beside it.                                             and its written state (5.4).                    model tests
R17  The drop along a partition M6 strap fell in         minor     M7 via stacks at most 8.64 um apart on every    planned: IR-drop script on the
     neither IR-drop share.                                        partition strap (9.6).                          top with the partition straps
===  ==================================================  ========  ==============================================  ==============================


2. Second review
================

A second review worked further cases through the plan. The five that held
are listed below, and the design as built has a fix for each.

==  ==================================================  ========  ==============================================  =============================
ID  Failing case                                        Severity  Status and fix (specification section)          Cover
==  ==================================================  ========  ==============================================  =============================
C1  Seventeen misses from two sub-banks all evict       serious   Fixed. ``WRITE`` commands go ahead of every     test=store, case
    dirty lines. ``READ`` 1 to 16 hold every                      ``READ`` that waits for a write-back slot,      writeback_pass
    write-back slot, ``READ`` 17 waits at the head,               and no ``READ`` passes an older ``WRITE``
    and the ``WRITE`` commands queued behind it, which            (5.5).
    would free the slots, never leave.
C2  A ``FILL`` waits at the head of ``mrsp`` for        serious   Fixed. ``mrsp`` needs no channel credit, and a  test=store, case credit_loop
    ``mreq`` credits that ``MISS`` traffic holds,                 ``FILL`` issues only holding the two ``mreq``
    while the engine, working in order, cannot send               credits kept for its sub-bank's ``EVICT`` and
    the ``ELIG`` of the first ``MISS`` for lack of                ``INSTALLED`` (4.1, 5.6).
    ``mrsp`` credit.
C3  A grant of 5 merges on a missed, enabled VOQ with   serious   Fixed. A ``VOQ_WRITE`` parks two words, the     test=miss, case parked_write,
    count 1 and balance 0, then a disabling                       first holding the change merged before it,      model tests
    ``VOQ_WRITE`` parks. The word has no room for the             and takes two parked-word credits at issue
    change, so the replay sends nothing and 5 credits             (3.7, 5.4).
    are never returned.
C4  A two-bit tag error is written back uncorrected,    serious   Fixed. An uncorrectable tag word is rewritten   test=ecc, case tag_double
    the reissued operation sees it again, and the                 as a valid word with both ways invalid and
    sub-bank replays without end.                                 counted, and the lines' unwritten changes are
                                                                  lost (3.4).
C5  With ``elig_ready`` = 4'b1110, ``ELIG`` 1 of a VOQ  serious   Fixed. The return arbiter grants no source      test=output, cases lane_order
    stalls on lane 0 and its next ``ELIG`` 0 leaves on            with a message still waiting in an output       and backpressure
    lane 1 first, so the scheduler keeps the VOQ                  lane (3.5).
    eligible.
==  ==================================================  ========  ==============================================  =============================


3. Found while writing the specification
========================================

The cases below were found while the specification was written and checked
against the same requirements.

==  ==================================================  ========  ============================================  ==============================
ID  Failing case                                        Severity  Fix (specification section)                   Cover
==  ==================================================  ========  ============================================  ==============================
S1  With ``mreq`` credits taken at issue and            serious   The reservation at issue is a slot in a       test=workload, ``FIGURE
    ``MREQ_DEPTH`` = 8, four credits of a bank are                four-entry miss queue per sub-bank, and the   hit_ops_per_cycle`` at least 8
    kept for fills and four remain for ``MISS``. Two              engine's credits are spent only as records
    sub-banks at full rate need eight reservations,               leave it, so the hit rate does not depend on
    so hits issue at half rate, 4 operations per                  ``MREQ_DEPTH``, which is 12 (3.7, 4.2).
    cycle.
S2  After a backing-store reset alone, a ``READ``       serious   Every ``READ`` in the crossing at the reset,  test=reset, ``bs_rst_n``
    resent from the crossing and the engine's resend              and every one the engine sends before its     alone, test=reset_min
    give two fills for one entry. The second can match            resend mark, is voided, and the engine sends
    a later entry of the same destination and install             them again after the mark (6.3).
    a stale line.
==  ==================================================  ========  ============================================  ==============================


4. Review of the changed plan
=============================

The plan was reviewed again after the design decisions of the RTL were taken
into it, by a reviewer who had only the requirements and the plan. Each case
was then run as a directed case against the RTL, and the same case was run on
a scratch copy of the RTL with the guarding rule removed, to show that the
case reaches the fault.

==  ==================================================  ========  ==============================================  ==============================
ID  Failing case                                        Severity  Fix or finding (specification section)          Cover
==  ==================================================  ========  ==============================================  ==============================
V1  An operation cancelled by a tag error waits in      serious   Not in the RTL. The replay hold applies only    directed case, scratch bench;
    the replay buffer for a destination whose           (plan)    to operations from the input queue, so the      test=ecc, test=miss
    ``FILL`` has reached the fill slot, while the                 ``FILL`` issues past it. The plan now says so
    ``FILL`` waits for the replay buffer to empty.                (3.7).
V2  An operation issued just before its ``FILL``        serious   Not in the RTL, which sends ``MISS`` for every  directed case, scratch bench;
    reached the fill slot neither hits nor misses at    (plan)    uncached destination at S4. The plan now says   test=miss, test=protocol
    S4, and its update and credits are lost.                      so (5.3).
V3  A late disabling ``VOQ_WRITE`` sends ``ELIG`` and   serious   Not in the RTL, whose two steps each hold one   directed case, scratch bench;
    ``CREDIT_RETURN`` against one engine-message        (plan)    credit. The plan now says so (5.2).             test=store, test=protocol
    credit and overfills the output FIFO.
V4  The victim of a ``FILL`` is read before an older    serious   Not in the RTL, which bypasses the victim by    directed case, scratch bench;
    grant to it is written, so the ``EVICT`` loses      (plan)    its own destination from every older write.     test=random
    the grant.                                                    The plan now says so (5.6).
V5  A second source's message sits in the skid entry    minor     Fixed in the RTL. The skid message of a lane    return-path directed case
    of a lane whose ``elig_ready`` stays low, and that            stalled for four edges moves to another lane,   (scratch bench); not yet a run
    source is never granted again.                                and stalled lanes are filled last (3.5).        of the project's testbench
V6  With one ``elig_ready`` bit held low from idle,     serious   Fixed in the specification and the RTL. An      test=output, case stalled_lane
    the return arbiter puts a message into that                   empty lane register takes a message only when
    lane's empty register; the message must stay, its             its lane was ready at the last edge, and a
    source is never granted again, the hub fills and              move targets only such a lane (3.5; *Ports
    the block stops.                                              and Registers* 4.3, 5.6).
==  ==================================================  ========  ==============================================  ==============================

The directed cases of this table, and those of the model-checking counterexamples
that were run against the RTL, live in scratch benches outside the repository.
Only the project's testbench runs are kept. V5 has no run of the project's
testbench yet, which is listed as open. V6 was found by the project's
testbench itself, whose case stalled_lane failed on the RTL before the fix.


5. Review of the credit reclaim drop
====================================

The credit reclaim drop (*Credit State Cache: Specification*, section 11)
was reviewed against the requirements and the plan only, by a reviewer who
had no part in it. The cases were worked through the plan by hand, cycle by
cycle where timing mattered, and none was run. The covers were written
afterwards in the reclaim revision's testbench, and each passes there (the
revision bank's whole sign-off run, bench check, section 5 of the record of
the credit reclaim revision).

The plan's budgets were recomputed from its own figures and agree with it. A
sweep slot and the four operations that can follow it reserve 4 + 4 x 2 = 12
output slots. A pass takes 256 x 5 = 1,280 cycles with nothing to reclaim and
1,024 x 2 = 2,048 cycles with every VOQ reclaimed. The drop's 283 flops and
1,388 cells give 246.0 um2 per sub-bank, and the bank's core utilization
becomes (3,792.1 + 492.1 + 2,809.0) / 11,384.1 = 62.3%, or 68.6% when scaled
to the cells of the signed-off base layout. The new registers take offsets
0x08 to 0x0F of each sub-bank's existing window of 32. They were later
moved to offsets 0x10 to 0x16 (*Credit State Cache: Ports and Registers*,
section 7.4), since the base's ``config`` testbench run reads offset 0x08
as unmapped and must pass unchanged on the revision.

The faults found are listed below with the fixes taken into the plan.

==  ==================================================  ========  ==============================================  ==============================
ID  Failing case                                        Severity  Fix (specification section)                     Cover
==  ==================================================  ========  ==============================================  ==============================
D1  A ``GRANT`` of 100 on a VOQ with count 0, balance   serious   The slot registers at S2 the destination of     test=config,reclaim, cases
    50 and T = 0 writes its word in S4 while the sweep            its way from the bypassed tag word, as the      sweep_after_grant and
    slot of that line reads the old word in its SRAM              victim of a ``FILL`` does, and takes its line   sweep_after_late
    cycle. The plan gives the slot its destination                through that bypass from every older write,
    only from S2 on, when the ``GRANT`` has left the              the one in S4 included (11.4, 5.6). A
    bypass window, so the sweep returns 50 and writes             destination lives in one way of its set, so
    balance 0 over the grant, and 100 credits are                 this equals the proposed match by set and way
    lost. A ``LATE`` that has just passed the tag                 and needs no second comparator. The fill slot
    check is missed in the same way, and the late                 rule and the S2 rule of 11.3 hold the slot
    changes are overwritten.                                      behind a ``LATE``.
D2  A ``GRANT`` on the swept line is in S4 when the     serious   A sweep slot whose set and way are those of     test=config,reclaim, case
    sweep slot merges. The clamp control then comes               the operation in S2 is dropped at issue, and    sweep_behind_op; the merge
    from the S4 result through the bypass select and a            the pointer stays. Its base is then always the  loop's worst path in the
    16-bit signed compare, so it is not registered as             S3 register, which alone feeds the compare,     reclaim bank's synthesis and
    11.5 says. The compare and the 64 old-balance                 the clamp and the surplus, and the clamp is a   placement runs
    flops load the bypass select output, which is on              term on the S3 side of the pass-through
    the adder path, and the clamp select has the depth            select, so the loop gains no logic and no
    of the saturation select, so the sweep's path is              load. The reclaim bank's synthesis reports the
    as long as the adder's balance path. Nothing has              loop before the drop lands (11.3, 11.5).
    been timed, and the bank signed off with +18.6 ps
    of setup slack.
D3  The sub-bank is idle, and every VOQ of the line at  serious   *Ports and Registers* section 8 gives the hit   test=output, case
    the pointer has count 0 and a balance above T. A              latency for a sub-bank whose sweep is           sweep_latency
    ``GRANT`` that makes its VOQ eligible is accepted             disabled, counts sweep messages as contention
    at edge 1. The sweep takes the idle read slot at              and states that each sweep message ahead adds
    edge 2 and pushes four ``CREDIT_RETURN`` ahead of             up to 2 cycles. A visit now sends at most two,
    the ``ELIG``. At one message per source every                 so the first message can be 4 cycles late. The
    second cycle they transfer at edges 9, 11, 13 and             workload run keeps the sweep off (11.8).
    15, and the ``ELIG`` at edge 17, 16 cycles after
    acceptance. *Ports and Registers* section 8 says
    that the 10-cycle limit holds with the sweep
    enabled.
D4  ``EPOCH`` is lowered from 4,095 to 7 at cycle       minor     The epoch timer counts down from ``EPOCH``      test=config,reclaim, case
    10,000 of an epoch. Compared with the live                    loaded when the epoch begins, so no copy of     epoch_write
    register, the epoch ends at once or, with an                  the register is needed (11.1, 11.2).
    equality compare, only when the 24-bit timer wraps
    after 16,777,216 cycles, because no copy of
    ``EPOCH`` is kept.
D5  A sweep slot cancelled by a tag error puts the      minor     A cancelled sweep slot carries the corrected    test=ecc, case
    word as read into the tag bypass. An operation                word in the tag bypass, as every cancelled      sweep_tag_single
    read again behind it takes the flipped word with              operation does (11.4, 3.4).
    its syndrome ignored, which is the case of R12.
D6  ``op_valid`` reaches the macro address without a    minor     Sections 3.2, 9.7 and 11.3 name it. The bank's  op_valid to the macro address
    register, as the select of the read-address mux,              constraints already give ``op_valid`` the       in the reclaim bank's
    and fans out to every address bit. Sections 3.2               input delay of ``op_data``.                     synthesis and placement runs
    and 9.7 do not name it.
D7  A sweep never writes a data word found              minor     *Ports and Registers* section 7.4 says so, and  test=ecc, case
    uncorrectable, so ``BANK_DATA_UNCORRECTABLE``                 11.10 leaves those two VOQs out (11.4).         sweep_data_double
    rises again on every pass until an operation
    writes that word, and the invariants of 11.10 fail
    on its two VOQs.
D8  After a core reset, a clamp that was not written    minor     *Ports and Registers* section 10 requires the   test=reset, case
    back is lost although its ``CREDIT_RETURN`` has               fabric scheduler to resynchronise its credits   sweep_core_reset
    left, and a later pass returns the same surplus               after a core reset of the block. The block
    again from the store's copy.                                  itself has no fix.
D9  A clamp keeps a later grant from saturating, so     minor     11.10 limits the invariant to sequences that    test=config,reclaim, case
    the second invariant of 11.10 fails where                     saturate no balance, and 11.3 states the        sweep_saturate
    sequential application saturates. The reservation             output rate under which the reservation holds
    statement of 11.3 fails when the operations behind            no operation.
    a sweep slot send more than one message every
    second cycle.
==  ==================================================  ========  ==============================================  ==============================

The fixed plan also visits one data word of a line per sweep slot instead of
the whole line, which keeps the message push at the base's width of two, and
it counts no lines visited. With these changes the drop's estimate falls to
about 8.6% of the bank's cells (*Credit State Cache: Specification*, section
11.9). They were made after this review and have not been reviewed.


6. Review of the changed reclaim plan
=====================================

After the review of section 5 the plan was changed again. A sweep slot now
visits one data word of a line, so a set visit is four slots and a slot
sends at most two messages, which the output FIFO already takes. The sweep
keeps ``BANK_SWEEP_OVERRUNS`` (16 bits), ``BANK_RECLAIM_RETURNS`` and
``BANK_RECLAIM_CREDITS``, and ``BANK_SWEEP_STATUS`` shows the progress of a
pass. The changed plan was reviewed against the requirements, *Credit State
Cache: Specification*, section 11, and the text of *Credit State Cache:
Ports and Registers* marked for the reclaim revision only. The cases were
worked through the plan by hand, cycle by cycle where timing mattered, and
none was run.

The budgets were recomputed from the plan's own figures and agree with it.
A pass reads 512 words at one slot every 5 cycles, 2,560 cycles. With the
first slot read at the edge after the epoch begins, word 511 passes the tag
check 2,557 cycles later, so ``EPOCH`` = 10 (2,816 cycles) leaves 259 cycles
to spare. With every VOQ reclaimed the 1,024 messages need 2,048 cycles at
one every second cycle, which fits in the slot time. A sweep slot and the
four operations behind it reserve 2 + 4 x 2 = 10 of the 12 output slots, as
five operations do. When a visit is read in the slot just before an
operation, its two messages delay the operation's ``ELIG`` by 3 cycles in
the worked case, within the 4 that the plan states. The area table sums to
197 flops and 890 cells, 163.4 um2 per sub-bank, which is 8.6% of the
bank's cells and 60.9% of its fixed core.

The following cases held, with credits conserved and the messages of each
VOQ in order:

* ``GRANT`` and ``REQUEST`` operations on a line between the slots of its
  two words, and one directly ahead of a slot, which drops the slot.
* a ``FILL`` that evicts the line between its two words. The ``EVICT``
  carries the first word's clamp through the victim bypass, and the second
  slot visits that word of the new line only.
* a disabling ``VOQ_WRITE`` or a threshold write between the two words.
  Each visit is judged against one threshold.
* a single or a double tag error on the second word's slot, ``elig_ready``
  low on every lane, an epoch end between the two words, a cleared enable
  bit, and a core reset, whose lost clamps D8 already covers.

The faults found are listed below.

==  ==================================================  ========  ==============================================  ==============================
ID  Failing case                                        Severity  Fix (specification section)                     Cover
==  ==================================================  ========  ==============================================  ==============================
E1  The pointer names a word of the line of             minor     11.8 and *Ports and Registers* section 5.3      test=reclaim, case
    destination D, whose VOQ has ``count`` 0. A fabric            state that a pass stops while every idle slot   ``sweep_line_stall``: a
    lane sends a ``GRANT`` to D every second cycle,               directly follows an operation on the line at    ``GRANT`` every second cycle
    and nothing else arrives. Each ``GRANT`` is read              the pointer, as at half load on one line, and   on the line at the pointer;
    at edge n and the sweep takes the idle slot at                that ``BANK_SWEEP_OVERRUNS`` and an unchanged   ``make reclaim-covers``, pass
    n+1. In the slot's SRAM cycle the ``GRANT`` is in             ``BANK_SWEEP_STATUS`` show it. The sweep still
    S2 on the slot's set and way, so the slot is                  never holds an operation (11.3, 11.8).
    dropped and the pointer stays. The pass never
    moves although half the read slots are idle, and
    D's balance grows without being reclaimed. 11.8
    says that a pass under load completes late, and
    *Ports and Registers* section 5.3 names only an
    operation in every cycle as the case of no
    progress.
E2  ``EPOCH`` is 0 and an operation issues in every     minor     *Ports and Registers* section 7.1 names         test=reclaim, case
    cycle, so an epoch ends during the pass every 256             ``BANK_SWEEP_OVERRUNS`` as the one counter of   ``sweep_overrun_saturate``:
    cycles. After 65,535 x 256 = 16,776,960 cycles the            16 bits, which saturates at 0xFFFF (11.7).      65,539 epochs of 256 cycles;
    16-bit ``BANK_SWEEP_OVERRUNS`` stays at 0xFFFF.                                                               ``make reclaim-covers``, pass
    *Ports and Registers* section 7.1 says that every
    counter is 32 bits and saturates at 0xFFFFFFFF,
    and section 7.4 that the sweep's counters saturate
    like the base's, so a testbench written from it
    expects 0x10000 at the next epoch end.
==  ==================================================  ========  ==============================================  ==============================

Neither fault loses a credit or changes the order of the messages of a
VOQ. Both fixes are taken into the specification. Both covers are
testbench cases of the revision that run outside the sign-off bench, since
the second takes 16.8 million cycles (``make reclaim-covers``), and both
passed (*Credit Reclaim Revision*, section 6).
