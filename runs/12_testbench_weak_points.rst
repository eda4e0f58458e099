Testbench weak points closed
============================

The record of the surviving mutants listed six weak points of the testbench.
This run closes five of them on the frozen RTL, which it leaves as it was,
and measures the sixth, the run time, which stays over its aim. The runs
were made with ``signoff run --only bench`` and ``--only
bench,coverage,mutants`` on the commits below.

Aligner passes cut short
------------------------

The ``review2`` run now drops a pass in each of the three ways that the
specification gives. A third slot holds a filler, so a pass reads three
slots. From 60 samples into the load channel's first matching pass, after it
has read slot 1, messages that end on their seventh word come back to back
and keep the store's port busy until after the next symbol of both channels.
That symbol drops the first matching pass of each channel, and the match
comes a symbol later at offset 1. At the end of the run a tracking start on
the load channel and a stop on the downlink come 16 samples into a pass, and
``ALIGN_STATE`` keeps the match of the pass before, at offset 4 rather than 5.
The checks after each cut compare ``STATUS``, ``ALIGN_STATE`` and the symbol
and period of ``CODE_STATE`` with the model, which now keeps the time that a
pass needs and drops the pass when a cut comes inside it.

To see that the checks can fail, a copy of the RTL took each of the three
causes out of the aligner's ``abort`` in turn. Each copy failed ``review2``::

    no drop at a new symbol:
    ERROR at 45126203.7 ns, cycle 3692815: review2 at sample 1845963 load ALIGN_STATE (0x230) read 0x020e0001, expected 0x020e0101 under mask 0x1fff0f3f
    no drop at a start:
    ERROR at 53127443.7 ns, cycle 4347581: review2 at sample 2173249 load ALIGN_STATE (0x230) read 0x00000401, expected 0x020e0401 under mask 0x1fff0f3f
    no drop at the end of tracking:
    ERROR at 53126903.7 ns, cycle 4347537: review2 at sample 2173249 down ALIGN_STATE (0x130) read 0x020e0501, expected 0x020e0401 under mask 0x1fff0f3f

BIN_ENERGY latency
------------------

With no dump running, the core half spends exactly 6 ``clk`` cycles more on
a ``BIN_ENERGY`` read than on any other read (the bank read through the
search unit), and a dump holds the banks for up to 38 cycles after each
epoch. The interface description now gives both in the register's
description, with 10 or 11 ``pclk`` cycles for the whole access on an idle
bridge and at most 34 during a search. The ``registers`` run times 48 reads
against the clock edges, half of them of ``INFO``, and then reads back to
back across an epoch of a running search::

    BIN_ENERGY reads with no search took 10 to 11 pclk cycles
    BIN_ENERGY reads across an epoch took up to 27 pclk cycles

Mutant 99, which let the load search reread its bin in every free cycle and
so shortened the access by 5 cycles, is now caught by ``registers``.

ALIGN_STATE in full
-------------------

The generator now takes its expected values from the model at the
interface's loop latency (new words from the eighth sample after the one
that ends a period) and runs each scenario again at 0 and 3,000 samples. The
best magnitude is masked only where the runs at 7 and 0 disagree, and the
slot and offset are compared at every check, because the block keeps the
last match across a start or stop.

============================================ ====== =====
state checks in costas, review2 and workload before after
============================================ ====== =====
checks                                       36     40
best magnitude masked                        7      0
slot and offset masked                       27     0
============================================ ====== =====

search_done against search_busy
-------------------------------

Every ``STATUS`` read of a running search is judged: the two bits are never
set together, and the first read without ``search_busy`` must show
``search_done`` with the group and sweep fields at 0. From the last group of
the last sweep on, the reads come back to back, about 13 cycles apart. A
tracking start during a search must end it without ``search_done``. A copy
of the RTL that set ``search_done`` while the last dump still ran failed
``registers``::

    ERROR at 3000883.7 ns, cycle 245571: load STATUS 0x00001f03 has search_busy and search_done together

Costas fillers
--------------

The fillers are now chosen when the scenario is finished, so they stay clear
of the received symbols up to the last sample of the run, whatever its
length. The ``costas`` fillers came out the same as before.

Run time
--------

The ten runs stay over the 40 s that sign-off aims at:

==================== ================ ===============
figure               before (2a620a6) after (bd7cdd2)
==================== ================ ===============
``rtl_simulation_s`` 57.35 s          61.60 s
clk cycles, all runs 13,816,253       13,979,989
``review2``          18.4 s           19.0 s
``workload``         19.5 s           22.3 s
==================== ================ ===============

The cycles grew by 1.2% (the cuts at the end of ``review2``), and the rest
of the difference is the load of the machine: ``workload`` ran the same
cycles in both, and with coverage running beside the bench the same runs
took 60.5 s and 67.7 s. Almost all of the time is the block itself. With the bus
traffic off and no message on the source, ``workload`` took 20.2 s instead
of 22.4 s. Working out the source's symbols once a symbol rather than once a
sample gained 3% (19.0 s against 19.7 s), so it was not kept. The long runs are set by what they check: a full sweep of
31 groups, 24 good periods to lock and eight symbols to align.

Mutants
-------

``signoff run --only bench,coverage,mutants`` gave the same figures on bd7cdd2
and on d75677f:

============================ ========= ========
figure                       before    after
============================ ========= ========
mutants caught, all          27 of 30  27 of 30
mutants caught, control      16 of 20  17 of 20
lines covered                98.5%     99.9%
branches covered             98.0%     98.5%
============================ ========= ========

The survivors are mutants 0, 3 and 16 of the draw over all modules and 91,
98 and 109 of the control draw. Each was worked through before (*Surviving
mutants answered*), and none of them changes what a port or register shows:

======= ============================================================================================
mutant  why no test can see it
======= ============================================================================================
0       the parity loads the same value outside a decimated sample and is read only at the epoch
3       the even bank's last write of a dump comes a cycle before the odd one, while the dump is busy
16      the flop's input is 0 all through a reset of the minimum length
91      the flop's input needs tracking, which reset clears at its first edge
98      the base already holds the first group's base when it loads early
109     the stray accumulate after an abort changes only sums that the next pass clears first
======= ============================================================================================

Mutant 103 of the control draw was set aside by the command's rule (a RAM's
idle pins).

Not checked
-----------

* The bound of 34 ``pclk`` cycles during a search was met by every read, but
  the longest read seen took 27, so the bound itself was not reached.
* The model's bounds on a pass (50 to 100 cycles a valid slot, a write
  within 40 cycles of its sample) are read from the RTL. The specification
  gives no pass length.
* Only the load channel's pass is held in its middle. The downlink's first
  matching pass starts while the burst is already running.
* The intermediate commits were not run through the testbench one by one.
  The last commit changes only the model, and its vector files came out the
  same, so it was not run again.
