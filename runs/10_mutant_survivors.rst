Surviving mutants answered
==========================

Run 09 left eight mutants alive: 0, 3 and 16 of the draw over all modules,
and 90, 91, 98, 99 and 109 of the control draw. Each was worked through
against the specification and the interface document, and each was applied
by hand to a copy of the RTL where a test could reach it. Only mutant 90
changes behaviour that the documents define. The ``costas`` run now catches
it. ``make signoff SIGNOFF_ARGS=--record`` on commit 6f5e16d, with the layout of
run 09 up to date, then took 16 min 40 s and gave SIGNOFF PASS with 27 of 30
mutants caught over all modules and 16 of 20 in control logic (15 before),
98.5% of lines and 98.0% of branches covered, and the same recorded figures
as run 09. The testbench's runs took 55 s together.

Mutant 90 makes the down aligner's ``previous_valid_q`` follow the wrong
cycles, so a slot after an invalid one is encoded from the invalid slot's old
tail rather than from zeros. The ``costas`` run now ends a message after five
words once the ring is full. Slot 0 is then invalid between two valid slots,
and its last word still holds the first message's tail. The run checks
``message_error``, ``MSG_STATUS`` and both aligners' state after it. On the
mutated copy the run failed::

    ERROR at 33065383.7 ns, cycle 2705842: costas at sample 1351696 down ALIGN_STATE
    (0x130) read 0x020b0301, expected 0x00000201 under mask 0x00000f3f

The others change nothing that the documents let a test see:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test can see it
   * - 0
     - ``epoch_parity_q`` of the load channel loads while no decimated sample is valid
     - The parity only changes on a decimated sample, so it loads the same value, and the aligner reads it only at the tracked epoch, three cycles after that sample.
   * - 3
     - ``done_q`` of the load search ignores the even bank's last write
     - Every dump covers 34 bins from a multiple of 34, so its last bin is odd and the even bank's last write comes a cycle earlier, while the dump is still busy. Past bin 1,022 the last write comes 30 cycles before the dump ends.
   * - 16
     - ``transfer_q`` of one down search group has no reset
     - Its input is 0 while reset holds the group idle, and a reset lasts at least 8 ``clk`` cycles, so the flop is 0 when reset ends.
   * - 91
     - ``prime_q`` of the load channel has no reset
     - Its input needs ``tracking_q``, which reset clears, so it is 0 after the first clock edge of any reset of the minimum length.
   * - 98
     - ``first_base_q`` of the load search loads a few cycles early
     - While ``fill_blocks_q`` is 0 the base already holds the first group's base, so the same value is loaded, and it is read only at the end of a sweep.
   * - 99
     - ``software_pending_q`` of the load search never clears
     - The unit rereads the selected bin in every free cycle, and a ``BIN_ENERGY`` read returns the same word, since ``BIN_SELECT`` is stable for about ten cycles before the read. During a search the word may come from before an update of that bin, which the interface leaves open. Only the access gets about four cycles shorter, and the interface gives no lower limit.
   * - 109
     - ``accumulate_q`` of the load aligner is set on an abort
     - The stray accumulate changes only offset sums that the eight clearing shifts of the next pass reload before any comparison.

For 0, 3 and 98 a throwaway copy of the RTL also carried a register that
follows the mutated logic beside the real one, with an assertion wherever the
value is used. The two never differed in the ``registers``, ``wrap``,
``doppler``, ``costas``, ``review2``, ``workload``, ``reset_core`` and
``reset_both`` runs.

Weak points of the testbench found on the way, none of them tested yet:

* No run cuts an aligner pass short. The rule that a new symbol, a start or
  the end of tracking drops a pass in progress is not exercised.
* The interface gives no exact latency for a ``BIN_ENERGY`` read, only the
  16-cycle time-out, so mutant 99's shorter access cannot be checked.
* ``ALIGN_STATE`` checks often mask the best-magnitude field, because it moves
  with the loop latency.
* The ``costas`` fillers are kept clear of the received symbols only up to
  period 33, so any longer run must move that limit.
* The search polls ``search_done`` every 200 cycles and never checks that it
  is not raised together with ``search_busy``.
* The runs take more than the 40 s that sign-off aims at.
