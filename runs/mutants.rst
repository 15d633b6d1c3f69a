==================
Mutants and tests
==================

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and the testbench must catch 26 and 14 of them. The top's draw
covers the modules of every level, since the partitions are tested where
they stand. Each partition's own sign-off run draws over its modules alone.

1. Top-level draw
=================

The table lists the draws at the top since the output fix.

============  ==========================  ==============  ==============  ==========
Commit        Bench                       All (bar 26)    Control (14)    Survivors
============  ==========================  ==============  ==============  ==========
``a59d68c``   twelve runs pass            27 of 30        20 of 20        3
``b42b78b``   with case ``resend_slot``   28 of 30        20 of 20        2
============  ==========================  ==============  ==============  ==========

The survivor that the store case ``resend_slot`` now catches stuck one
request bit of the miss engine's command round-robin (``csc_miss_rr``,
group 6) at 0 below the next place. Both entries 96 and 97 are then granted
at once. The index encoder sends entry 97's READ, which is a real waiting
entry, so the store sees nothing wrong. But when entry 97 is a READ resent
after a store reset, which keeps its write-back slot, the group is charged
a second slot that never comes back. The case fills all 16 slots around a
store reset and counts the READs that leave afterwards. The mutant lets 15
through:

.. code-block:: text

   25508.840 ns MISMATCH only 15 reads reached the store, 16 expected
   BENCH FAIL 2 errors, first: only 15 reads reached the store, 16 expected

The unchanged RTL passes the case on seeds 1 to 5, and the mutant fails on
each of them (scratch copy of the RTL with the one change, outside the
repository).

2. Top survivors
================

The top's two survivors, the clock inverted at one clock gate of a
miss-table entry and one bit of a sub-bank's message credit count, are each
caught by a check bound into the design (sections 5.1 and 5.2).

3. Bank partition's draw
========================

The whole run of the bank partition at commit ``0fff8cf`` caught 24 of 30
mutants (bar 26) and passed the control-logic bar. Cases written for its
survivors (``csc_tb_cases_bank.sv``, in the runs ``test=model`` and
``test=ecc``) then caught 27 of 30 and 19 of 20 in a run of the mutant check
alone on the bank. Each targeted mutant was also applied by hand to a
scratch copy of the RTL, and its run failed:

==========================================  ==========  =====================================================
Mutant                                      Run         First failure
==========================================  ==========  =====================================================
merge ``count[6]`` lost in ``eligible``     test=model  ``ELIG voq=0f1a el=0 matches no operation``
uncorrectable data count, bit 11 stuck      test=ecc    ``BANK_DATA_UNCORRECTABLE of sub-bank 0 reads 2049``
miss queue reset inverted                   test=ecc    ``watchdog: no transfer for 6000 cycles``
counter reset lost                          test=ecc    ``counter after a core reset reads 1``
==========================================  ==========  =====================================================

Of the four survivors left, a check bound into the design catches one
(section 5.5), two are proved equal to the RTL (sections 5.4 and 5.6) and
one still survives (section 5.3).

4. Miss partition's draw
========================

The whole run of the miss partition at commit ``6603965`` caught 24 of 30
mutants (bar 26) and passed the control-logic bar. The present bench, with
``resend_slot`` and the sub-bank cases, still caught 24. Cases written for
its survivors (``csc_tb_cases_miss.sv``, in the runs ``test=miss`` and
``test=store``) then caught 29 of 30 and 18 of 20 in a run of the mutant
check alone on the miss partition, and the same in the whole runs at
commits ``d93ea91`` and ``06bb2de``. Each targeted mutant was also applied by
hand to a scratch copy of the RTL, and its run failed:

==============================================  ==========  ==================================================
Mutant                                          Run         First failure
==============================================  ==========  ==================================================
unused message bit 5 stuck at 1                 test=miss   ``MISMATCH unexpected VOQ_RSP voq=0254``
engine message credit pulse stuck at 1          test=miss   ``MISMATCH unexpected VOQ_RSP voq=0654``
command round-robin, group 5                    test=store  ``3 READs reached the store for 2 misses``
write-back slot index bit 0 stuck at 1          test=store  ``watchdog: no transfer for 6000 cycles``
slot 6 line bit 32 inverted                     test=store  ``VOQ_RSP voq=1279 bal=163 ..., expected bal=179``
waiting set never written (control)             test=store  ``watchdog: no transfer for 6000 cycles``
==============================================  ==========  ==================================================

For the first two the copy had the RTL assertions removed, so that the
failure shows at the ports; with them, the sub-bank's output FIFO assertion
stops the run first. Of the three survivors left, one is proved equal to
the RTL (section 5.7) and two still survive (sections 5.8 and 5.9).

The write-back slot case fills slots 0 to 7 only, and the engine-slot and
READ-order cases use sub-banks 1 and 5; these are weaknesses of the cases.
The write-back slot mutant is caught by the watchdog, not by a direct check.

5. Survivors of the sign-off draws
==================================

The nine survivors of the last sign-off draws (top 2, bank 4, miss 3) were
taken one at a time. Each was answered by a check bound into the design, by
a proof that the mutated module equals the RTL, or by a stated reason why
neither applies. The table gives the outcome.

===========================================  =====  ========================================  ================
Mutant                                       Draw   Answer                                    Outcome
===========================================  =====  ========================================  ================
``csc_icg.sv:12``, clock inverted            top    gated-clock edge check                    caught (bound)
``csc_subbank_outq.sv:67``, credit bit 0     top    message lane check                        caught (bound)
``csc_subbank_lookup.sv:54``, ``!hit`` at 1  bank   fill check on the premise                 survives
``csc_ecc_correct.sv:35``, position bit 4    bank   proof under the injected errors           proved
``csc_bank_mreq.sv:176``, reserve index      bank   fill reserve check                        caught (bound)
``csc_subbank.sv:353``, ``s1_normal`` at 1   bank   proof by induction                        proved
``csc_miss_replay.sv:348``, send_second      miss   proof by induction                        proved
``csc_miss_mreq_buffer.sv:61``, reset lost   miss   none                                      survives
``csc_miss_command.sv:96``, slot 2 enable    miss   none                                      survives
===========================================  =====  ========================================  ================

The checks stand in ``tb/csc_tb_checks.sv``. Each is bound to a module,
reads its signals and stops the run with ``$error``, and judges nothing
before its module's first reset. The sign-off bench may not reach inside the
design (its design check failed on the four ``bind`` lines when the file was
listed), so the file is not in the bench's list. ``make check-bound-checks``
(in ``tests/mutants/mutants.mk``) builds the same bench with the file added
in Verilator and runs its twelve runs. The sign-off mutant check therefore
does not count these kills, and its draws still show the mutants as
survivors.

A mutant was applied by hand to a scratch copy of the checkout outside the
repository. The copy changes exactly one instance, chosen by its
hierarchical name at time zero, and leaves every other instance as it is.
The copy and the unchanged checkout were built in Verilator with the
sign-off bench's options and the bound checks, and run with ``+seed=N
+verilator+seed+N +verilator+rand+reset+2`` for N from 1 to 3.

The proofs stand in ``tests/mutants/``, one script per survivor, and run
with ``make check-mutant-proofs`` (include ``tests/mutants/mutants.mk``).
Each script writes the mutated module, or the checked copy, to its output
folder, proves it, and then runs a control claim that is false and must be
refuted. A proof that cannot run, or ends undecided, fails. The scripts
assume a start of zeros, as the sign-off's own mutant proofs do, and make
no other assumption on the module's inputs unless its section states one.

5.1 Clock inverted at a miss-table clock gate
---------------------------------------------

The mutant inverts ``clk`` at pin ``CLK`` of the clock gate of miss-table
entry 46 (``u_miss.u_table.g_entry[46].u_icg.u_cell``). In a simulation
without delays the entry's destination register then loads at the falling
edge what it would load at the next rising edge, and nothing at the ports
changes. The check ``csc_tb_gate_check`` is bound to the clock-gate cell
itself and fails when a gated clock rises while the bench's ``clk`` is low.
Every clock gate of the design is on the core clock. The check is bound to
the cell rather than to the ``csc_icg`` wrapper because the mutant changes
the cell's pin, which the wrapper's ports do not show.

.. code-block:: text

   [11121.000 ns] %Error: csc_tb_checks.sv:23: Assertion failed in
     csc_tb.dut.u_miss.u_table.g_entry[46].u_icg.u_cell.u_gate_check:
     gated clock rose while clk is low

The mutant fails ``test=store`` on seeds 1, 2 and 3 (at 11,121, 10,938 and
10,774 ns, in the case ``cam_full``, which allocates entry 46). In the
simulator the same run, with the same bound check, fails with the same
message on seed 1, and passes on the unchanged RTL. The unchanged RTL
passes ``test=store`` in Verilator on seeds 1 to 3.

5.2 Message credit bit of a sub-bank's output queue
---------------------------------------------------

The mutant inverts bit 0 of ``credits`` in ``credits != 0`` of
``u_bank2.g_subbank[0]``'s output queue. The sub-bank then stops with one
of its four credits unused, which still carries the specified rate but
buffers one message less under back-pressure. The check
``csc_tb_lane_check``, bound to ``csc_subbank_outq``, fails when a message
waits in the queue while the lane holds a credit and none is sent.

.. code-block:: text

   [1947.000 ns] %Error: csc_tb_checks.sv:57: Assertion failed in
     csc_tb.dut.u_bank2.g_subbank[0].u_subbank.u_outq.u_lane_check:
     lane holds 1 credits and sends none of its waiting messages

The mutant fails ``test=output`` on seeds 1, 2 and 3 (at 1,947, 1,994 and
2,003 ns). The unchanged RTL passes ``test=output`` on seeds 1 to 3.

5.3 ``!hit`` stuck at 1 in the lookup's victim check
----------------------------------------------------

The mutant sets ``victim_valid`` of ``u_bank0.g_subbank[1]``'s lookup
whenever the chosen way is valid, also on a hit. It changes the result only
for a FILL that hits its own destination. A destination has one miss entry
at a time, so a FILL never finds its destination in the tags, and a tag
word with an error cancels the FILL at S2 before its victim is used. No
test can therefore reach the mutant.

A proof would need the miss engine's rule of one entry per destination as
an assumption on the sub-bank's inputs, across the whole bank and the
engine, and was not written. Instead the check ``csc_tb_fill_check``,
bound to ``csc_subbank``, holds the premise in the runs of
``check-bound-checks``. It fails when a FILL without a tag error passes S2
with a hit, and none of the twelve runs fires it. A scratch copy with the mutant and a print on a FILL that hits printed
nothing in ``test=store``, ``test=miss`` and ``test=random`` (seed 1).
The mutant still survives.

5.4 Position constant of data bit 29
------------------------------------

The mutant inverts bit 4 of data bit 29's position in the data-word
corrector of ``u_bank0.g_subbank[0]``, half 1, so that syndrome 36 reads as
52. The script ``tests/mutants/ecc_position.py`` builds the data-word path
from the RTL (encoder, error, syndrome, corrector) once with the original
and once with the mutated corrector and proves the two equal with a
combinational miter, reduced by Yosys and decided by ABC's ``iprove``.

The proof rests on two assumptions. Every word that the sub-bank reads
from a data macro was written through ``csc_ecc_encode`` with the error of
BANK_ERR_INJECT, bit 0 alone or bits 0 and 1 (*Credit State Cache: Ports
and Registers*, section 7.7), since fills carry no code and are encoded on
their write. The macro returns the word last written to its address. The
data bits themselves are free. The control run lets the error pattern take
any of its 64 bits, and ABC then finds a counterexample.

.. code-block:: text

   miter    : i/o = 123/1  lat = 0  and = 0     lev = 0
   UNSATISFIABLE  Time = 0.01 sec
   control  : i/o = 123/1  lat = 0  and = 1814  lev = 25
   SATISFIABLE (output = 0) Time = 0.02 sec
   PROOF PASS ecc_position: equal under every injected error, differs under a free one

A copy of the script that mutates data bit 0 instead, whose position is the
syndrome of an injected single error, fails as it must (``PROOF FAIL
ecc_position: the mutant differs under an injected error``). The mutant is
proved, under the two assumptions.

5.5 Fill reserve read by the wrong sub-bank
-------------------------------------------

The mutant makes sub-bank 1 of ``u_bank0`` read sub-bank 0's fill reserve
in ``reserve_ready``. A FILL of sub-bank 1 then waits on the other
sub-bank's reserve, and the fill latency is not specified at the ports. A
scratch copy with the mutant and a print on a reserve taken while short
printed nothing in eight of the runs (seed 1), so no credit was
overdrawn either. The check ``csc_tb_reserve_check``, bound to
``csc_bank_mreq``, fails when a sub-bank's ``reserve_ready`` differs from
its own reserve being full.

.. code-block:: text

   [357.000 ns] %Error: csc_tb_checks.sv:98: Assertion failed in
     csc_tb.dut.u_bank0.u_mreq.u_reserve_check.unnamedblk1:
     sub-bank 1 reads a fill reserve of 0 credits as ready 1

The mutant fails ``test=store`` (at 357, 341 and 357 ns) and ``test=miss``
(at 255, 219 and 219 ns) on seeds 1, 2 and 3. The unchanged RTL passes both
on seeds 1 to 3.

5.6 ``s1_normal`` stuck at 1 in ``s1_write``
--------------------------------------------

The script ``tests/mutants/subbank_s1_write.py`` copies ``csc_subbank``
with the assertion that the mutated ``s1_write`` (``s1_type ==
OP_VOQ_WRITE``) equals the original in every cycle. Since the two designs
then compute the same values in every cycle, no register or output can
differ. SBY proves it by k-induction (smtbmc with Yices, depth 8, the
macros with any start contents, the clock gates as latch and AND gate with
``multiclock on``). The property holds because a FILL or LATE is picked
only from the fill slot, whose operation has type field 0, and never
together with a replay. The control claim, the same change in
``s1_request`` (``OP_REQUEST`` is type 0), fails at step 3 of the base
case.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   PROOF PASS subbank_s1_write: the mutated s1_write equals the original in every cycle; the control claim fails

The mutant is proved, from a start of zeros, for any inputs.

5.7 ``send_second`` of the replay
---------------------------------

The mutant drops ``(state == REPLAY_SEND) && !first_valid`` from
``send_second``. The mutated signal feeds only ``msg_take``, ``msg_valid``,
``msg_data`` and the clear of ``second_valid``, and ``send_first`` comes
first in each. The script ``tests/mutants/replay_send_second.py`` copies
``csc_miss_replay`` with two assertions: ``second_valid`` is high only in
``REPLAY_SEND``, and the mutated ``send_second`` equals the original
wherever ``send_first`` is low. SBY proves both by k-induction (smtbmc with
Yices, depth 8). The control claim, equality without the priority of
``send_first``, fails at step 17 of a base case of depth 30, where both
messages wait.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   PROOF PASS replay_send_second: the mutated send_second changes no output or register; the control claim fails

The mutant is proved, from a start of zeros, for any inputs.

5.8 Lost reset of ``in_valid`` in bank 3's mreq buffer
------------------------------------------------------

Without its reset, ``in_valid`` of ``u_miss.g_bank[3].u_buffer`` follows
``mreq_valid`` also in reset. The bank's ``mreq_valid`` is cleared by the
same registered reset at the same edge, so ``in_valid`` can be high for one
cycle in reset. It then loads message slot 0 and perhaps line slot 0, while
the pointers and counts are held at zero, and the first message after reset
overwrites both slots before they are read. A reset lasts at least 16
``clk`` edges (*Credit State Cache: Ports and Registers*, section 6.5). A scratch copy with the mutant and a print on
``mreq_valid`` high in reset showed the case in ``test=reset`` at 522 ns (a
reset in mid-traffic) and at power-up in every run, and the runs passed. A
proof would need the bank's reset of ``mreq_valid`` as an assumption and an
invariant over the live slots of both FIFOs, and was not written. The
mutant still survives.

5.9 Clock-gate enable of write-back slot 2
------------------------------------------

The mutant drops ``evict_write`` from the enable of write-back slot 2, so
the slot loads ``evict_write_dest`` and ``evict_write_line`` at every edge
at which the P3 register holds slot 2. P3 takes the lowest free slot at
every commit, and slot 2 stays reserved from its READ until its WRITE
leaves. A wrong line could therefore reach the slot only in the cycle right
after its EVICT, when the line buffer has moved on, and only if the engine
commits nothing at that edge. The bank sends INSTALLED right behind its
EVICT, so the engine commits again at that edge. This is an argument from
reading the RTL, not a proof. A scratch copy with the
mutant and a print on a line change of slot 2 while its WRITE waits printed
nothing in ``test=store`` and ``test=miss`` (seed 1). Neither a port test
nor a proof was written. A check that the slot loads only on an EVICT would
restate the enable, and was not added. The mutant still survives.

5.10 Runs, cost and what was not run
------------------------------------

The table lists the runs of record of this work on the unchanged RTL.

==================================================  ==========================================================
Run                                                 Result
==================================================  ==========================================================
``signoff run`` (top, ``--only design,bench``)      design 14 of 14, bench 16 of 16, runs 30.8 s (was 33.3 s)
``make check-bound-checks``                         CHECKS PASS, 12 runs, 35.3 s of runs and a 67 s build
``make check-mutant-proofs``                        three PROOF PASS, 15 s in all
==================================================  ==========================================================

The sign-off bench lists no new file, so its runs take the same time as
before, within the spread of the machine's load. The bound checks cost
their runs about 15% against the sign-off's own build of the same runs.
The sign-off mutant check was not run again, since it cannot see the bound
checks and no file that it reads has changed. The gate-level runs were not
run with the checks.

6. Survivors after the RTL mends
================================

The sign-off draws on the mended RTL (``signoff-9``, ``runs/mends.rst``)
left two survivors that no earlier draw had taken. The others were those of
section 5. Each new one got a check of its own.

==================================================  =====  ============================================  ==========
Mutant                                              Draw   Answer                                        Outcome
==================================================  =====  ============================================  ==========
``csc_miss_command.sv:104``, bit 32 of write-back   miss   testbench case ``writeback_slots`` in the     caught
slot 6's line inverted                                     store run
``csc_miss_rr.sv:36``, request bit 0 dropped from   top    grant check bound to ``csc_miss_rr``          caught
the lower-request prefix of group 6's READ                                                               (bound)
arbiter
==================================================  =====  ============================================  ==========

Write-back slot 6 takes a victim only while slots 0 to 5 hold victims whose
WRITEs have not left, which no case reached. The case ``writeback_slots``
dirties both ways of eight sets of sub-bank 2, holds the store's fills and
command credits while one miss to each set evicts a dirty line, so that
eight victims wait in slots 0 to 7 at once, and then reads every dirty line
back from the store. With the mutant applied by hand, a ``VOQ_RSP`` read
balance 1280 where 1296 was written, in the four-state simulator and in the
sign-off bench check (15 of 16 items). The miss partition's draw of both
revisions was run again with the case (``signoff-10``, ``signoff-10r``).

The arbiter mutant makes the arbiter grant places 0 and 1 together when it
wraps around, and the READ stage then sends entry 1 and leaves entry 0 for
a later pick. The ports do not specify the order of READs within a group,
so no port test applies. The check bound to every ``csc_miss_rr`` stops a
run when a grant holds more than one place, or a place that does not
request. With the mutant applied to group 6's arbiter alone,
``make check-bound-checks`` stopped the store and reset runs (``arbiter
grants 0000000000000011``), and all twelve runs passed on the RTL. The
sign-off mutant check cannot see bound checks, so the top's count stays as
its draw gave it.
