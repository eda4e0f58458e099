Core reset during bank and message store accesses
=================================================

The cause
---------

Until this run no test reset the core while a search read or wrote its banks.
The SRAMs take an access at the rising edge of ``clk`` and write it at the
falling edge, and ``rst_n`` reaches their control pins asynchronously. A
reset in the high half of a cycle that took a write therefore comes before the
write itself, and in silicon the word of that cycle is undefined. A check that
no write follows the reset would fail on half of the trials, and the search
after the reset could not be compared exactly with one that had no reset,
because the signal source ran on through the reset while the block's
timebase started again at its release.

The fix
-------

The specification now says that the word addressed in the cycle of the
assertion is undefined, and why that is harmless (section Clocks and resets).
The signal source can count its samples from zero again, and the testbench
configures it again at each release with the same arguments and noise seeds.
The new run ``reset_during_access`` does the following on every revision:

* a reset of its own, so that it can follow another test;
* a search of one group over two sweeps, reset 1 to 5 ns into the low half of
  a cycle in the middle of the second sweep's dump, when both banks of both
  channels take a read or a write at every edge;
* a search of groups 2 and 3 over two sweeps, reset in the high half of a
  cycle in the first group's second dump, after its rising edge took a read
  and a write;
* after each of these, every register of the map at its reset value,
  ``CODE_STATE`` at 0 before any sample, and the bank words of group 2 read
  through ``BIN_ENERGY``. The words that the dump wrote come first in bin
  order and hold exactly twice the model's word on the downlink, whose source
  has no noise, and the others hold the model's word. One word may break this
  pattern;
* the model's one-sweep search over groups 2 and 3 from the release
  (``tests/cases/reset_during_access.hex``), compared exactly in ``PEAK``,
  ``PEAK_ENERGY`` and all 68 bins of each channel;
* a reset in a message load, once in each half of the cycle, then a whole
  message, which ``MSG_STATUS`` must show as the only valid slot.

The APB traffic of the reset_core run goes on through every reset.
Revision C's bench already has the twelve runs that sign-off allows, so there
the run follows reset_core in one simulation (``+test=reset_core
+then=reset_during_access``). Sign-off's bench may not look inside the
design, and it refused a ``bind`` of a watcher into the SRAM models::

    fail bench/inside: 2 places where the bench reaches inside the design

The watch on the models' port 0 (``tb/sram_watch.sv``) therefore runs in
``make reset-run`` alone, in the simulator. It fails on an access taken at a
rising edge while ``rst_n`` is low, prints what was in flight when ``rst_n``
fell and compares the message loaded after each reset with what was written.

Results
-------

``make reset-run`` on revision A (B gives the same lines, and C the same after its reset_core
trials, at 928,352 cycles)::

    sram watch: rst_n fell 7.572 ns after a write of word 42 in uplink_sync_tb.dut.u_search_down.u_bank_even.u_macro.u_watch
    sram watch: rst_n fell 7.572 ns after a read of word 43 in uplink_sync_tb.dut.u_search_down.u_bank_odd.u_macro.u_watch
    after a core reset in a dump, low half down: the dump had written 17 of 34 bins, 0 word(s) off the pattern
    sram watch: rst_n fell 2.909 ns after a read of word 44 in uplink_sync_tb.dut.u_search_down.u_bank_even.u_macro.u_watch
    sram watch: rst_n fell 2.909 ns after a write of word 42 in uplink_sync_tb.dut.u_search_down.u_bank_odd.u_macro.u_watch
    after a core reset in a dump, high half down: the dump had written 18 of 34 bins, 0 word(s) off the pattern
    sram watch: rst_n fell 4.062 ns after a write of word 3 in uplink_sync_tb.dut.u_msg_store.u_store.u_macro.u_watch
    sram watch: rst_n fell 10.508 ns after a write of word 10 in uplink_sync_tb.dut.u_msg_store.u_store.u_macro.u_watch
    cycles run: 917717
    BENCH PASS

No access was taken in reset, and the write taken 2.9 ns before the
high-half reset landed whole. The search from the release matched the model
in every word on both channels.

``signoff run CONFIG --only lock,design,bench --out ...`` on each revision,
with the three runs one after another on a machine that other jobs shared::

    PASS  bench        15 of 15 items passed, 534 s      (uplink_sync)
    PASS  bench        16 of 16 items passed, 583 s      (uplink_sync_eco)
    PASS  bench        16 of 16 items passed, 730 s      (uplink_sync_c)

Each verdict was SIGNOFF PARTIAL with lock, design and bench passed. Most of
each check's time is the compilation of the bench. The bench's run time,
which sign-off notes against its 40 s aim:

========== ============== ============== ===============================
revision   runs before    runs after     run time of all runs, after
========== ============== ============== ===============================
A          10             11             102 s
B          11             12             96 s
C          12             12             167 s
========== ============== ============== ===============================

Run 28 gave 88, 110 and 154 s on another machine load. Alone in the
simulator the new run takes 917,717 cycles and about 10 s on each revision.

``--only coverage,mutants`` on revision A took 841 s::

    PASS  coverage     3 of 3 items passed, 463 s
    PASS  mutants      2 of 2 items passed, 840 s

Lines stay at 99.9% (1,128 of 1,129) and branches rise from run 28's 98.5% to
98.7% (515 of 522). The mutants check caught 27 of 30 and 17 of 20, with the
survivors of run 30 (0, 6, 18, 91, 96 and 107, and 102 set aside). The new
run catches none of the three that drop a reset (18, 91, 96). Why it does not
was not examined.

The same checks on revision C took 1,150 s::

    PASS  coverage     3 of 3 items passed, 634 s
    PASS  mutants      2 of 2 items passed, 1149 s

Lines are at 99.9% (1,144 of 1,145) and branches at 98.9% (524 of 530), as in
run 28. The mutants check caught 27 of 30 and 17 of 20, against 16 of 20 in run
30, with 97 and 102 set aside by sign-off's rule this time and the same six
survivors as in A. Revision B's coverage and mutants were not run.

Failing copies
--------------

``make reset-run-fails`` applies two patches to copies of revision A's RTL.
In ``reset_keeps_adding`` the search remembers a later sweep until a search
finishes, through a start and the core reset, and adds onto the banks in the
next first sweep. The run passes the two dump checks on it, since the
interrupted sweep of the first trial was the last one and ended the flag, and
fails at the comparison with the model::

    ERROR at 11139283.7 ns, cycle 911562: reset_during_access at sample 123760 down PEAK_ENERGY (0x114) read 0x148f958a, expected 0x0a47cac5 under mask 0xffffffff

In ``store_write_in_reset`` the message store keeps its accepted flag through
the reset, and the watch refuses the store's accesses while ``rst_n`` is low.
The same fault as ``tests/faults/reset_keeps_adding.patch`` is a ``[[fault]]``
of revision A's sign-off configuration. ``signoff run signoff/uplink_sync.toml
--only faults`` took 853 s::

    PASS  faults       1 of 1 items passed, 852 s
    reset_keeps_adding pass caught by bench:run/test=reset_during_access: BENCH FAIL: 20 check(s) failed in reset_during_access

What was not checked
--------------------

The run does not reach the search's software reads, the history SRAMs of the
aligners (idle in this run) or a reset in the cycle of a rising edge. The
watch is not part of sign-off's bench and does not run on netlists. Gate
simulation of the new run was not run.
