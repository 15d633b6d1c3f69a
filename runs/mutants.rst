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

2. Survivors with no test
=========================

Two survivors change nothing that the specification defines at the ports.
They are listed here, and no test was written for them.

* ``csc_icg.sv:12``, the clock inverted at one clock gate of a miss-table
  entry. In a simulation without delays the entry's registers then load at
  the falling edge the values that they would load at the next rising edge,
  since nothing changes between the two. Only timing or a gate-level run
  with delays could show it.
* ``csc_subbank_outq.sv:67``, bit 0 of the message credit count inverted in
  ``credits != 0`` of one sub-bank's output queue. A count of 1 then reads
  as none and a count of 0 never comes about, so the sub-bank uses three of
  its four credits to the top's receive FIFO. Three credits still carry the
  specified rate of one message every second cycle from one source
  (*Credit State Cache: Ports and Registers*, section 8), and the buffering
  under back-pressure is not specified.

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

Four survivors change nothing that the specification defines at the
ports, by the reasons below. These are arguments from reading the RTL, not
proofs.

* ``csc_subbank_lookup.sv:54``, ``!hit`` stuck at 1 in the victim check. It
  differs only when a fill hits its own destination, which cannot happen:
  a destination has one miss entry at a time, and a tag error cancels the
  operation before its victim is loaded.
* ``csc_ecc_correct.sv:35``, one bit of the position constant of data bit
  29. It changes only syndromes 36 and 52, and the error-injection register
  flips only code bits 0 and 1, while the backing store's lines carry no
  code. No port can make either syndrome.
* ``csc_bank_mreq.sv:176``, sub-bank 1 reading sub-bank 0's fill reserve.
  A fill of sub-bank 1 may then wait for the other reserve, and the
  specification sets no fill latency.
* ``csc_subbank.sv:353``, ``s1_normal`` stuck at 1 in ``s1_write``. The only
  operations that are not normal come from the fill slot, whose type field
  is always 0, never ``VOQ_WRITE``.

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
stops the run first. Three survivors are argued, not proved, to change
nothing at the ports: ``send_second`` stuck at 1 in the replay (the second
message is valid only in the send state, and the first wins when both wait),
the lost reset of ``in_valid`` in bank 3's ``mreq`` buffer (its source is
itself reset and clears it on the next edge, well inside the minimum reset),
and slot 2's clock-gate enable without ``evict_write`` (the spurious load
lands only after the command register has read the line).

The write-back slot case fills slots 0 to 7 only, and the engine-slot and
READ-order cases use sub-banks 1 and 5; these are weaknesses of the cases.
The write-back slot mutant is caught by the watchdog, not by a direct check.
