Revision B's saturate run on both channels
==========================================

Release 1.0 left two gaps in revision B's saturate run. Only the downlink
saturated, so a load channel whose flag never rose would have passed. The
clear that meets a saturating write was placed by letting the phase of
``pclk`` at the epoch drift by about 5 ns a period, over eleven probe sweeps of
a second search, until a clear happened to land in the write's cycle. This run
closes both and shortens the run. Only the testbench hunk of
``eco/revision_b.patch`` changed, with ``tests/cases/saturate.py`` and its
vectors. The RTL hunks are byte for byte those of commit 17c449f, which
carried them onto the gated register file.

Both channels
-------------

Both sources are now chip-aligned, so each puts its energy into one bin. The
load channel saturates bin 350 in the third sweep of each of its two searches,
the first one alone, and the downlink saturates bin 71 in every sweep from its
fourth on. The model checks on each channel that the flag is set by its own
saturation only, keeps against a write of 0 and the other channel's clear,
reads back and clears. A new load search leaves the flag set, and its first
sweep writes over the saturated word without a carry. The half-chip signal of
release 1.0, whose two bins tied at 0xFFFF_FFFF, took nine sweeps to saturate
and is gone (see below).

The clear in the write's cycle
------------------------------

The downlink's flag is cleared before each of its saturating epochs in periods
5 to 12, and the testbench probes it during each of those dumps. Before every
probe it holds ``pclk`` low until it can rise at the same time after a ``clk``
falling edge (12.159 ns at a 12.22 ns period), a whole number of ``clk``
periods after the epoch. Every probe then meets the same phase of the two
clocks, so offsets one apart are performed one core cycle apart. Reads back to
back over the first dump, then one read a dump halving the interval, find the
first offset whose read sees the write. A clear one cycle earlier must keep the
flag, and a clear at that offset must clear it::

    bank_overflow probe in period 5: read 3 clk cycles after the epoch, flag 0
    bank_overflow probe in period 5: read 23 clk cycles after the epoch, flag 1
    bank_overflow probe in period 6: read 13 clk cycles after the epoch, flag 1
    bank_overflow probe in period 7: read 8 clk cycles after the epoch, flag 0
    bank_overflow probe in period 8: read 10 clk cycles after the epoch, flag 0
    bank_overflow probe in period 9: read 11 clk cycles after the epoch, flag 0
    bank_overflow probe in period 10: read 12 clk cycles after the epoch, flag 1
    bank_overflow probe in period 11: clear 11 clk cycles after the epoch, then flag 1
    bank_overflow probe in period 12: clear 12 clk cycles after the epoch, then flag 0

The two clears are performed exactly one cycle apart, so the first was
performed in the cycle of the saturating write and not before it. The run
fails if the reads disagree, if they have not closed in on one cycle by period
11, or if either clear gives the other result. A copy of the RTL in which a
clear wins over a saturation in the same cycle failed::

    ERROR at 11048796.7 ns, cycle 904157: a clear 11 cycles after the epoch, in the cycle of the saturating write, left bank_overflow clear

Broken load flag
----------------

``make revision-b-broken-flag`` runs the saturate run in the simulator on the
patched RTL, which must pass, and on a copy with
``tests/cases/broken_load_flag.patch`` applied, which ties the load channel's
set term low and must fail with a load ``STATUS`` error. It passed, and the
copy failed with::

    ERROR at 4492323.7 ns, cycle 367621: saturate at sample 183680 load STATUS (0x200) read 0x00000002, expected 0x80000000 under mask 0x8000003c
    ERROR at 12088421.4 ns, cycle 989233: load STATUS before the core reset (0x200) read 0x00000002, expected 0x80000000 under mask 0x80000000

With release 1.0's testbench hunk and vectors in a copy of the tree, the
target itself failed, as it must::

    the saturate run passed with a broken load flag
    make: *** [eco/revision_b.mk:31: revision-b-broken-flag] Error 1

``scripts/run_tests.sh`` runs the target in every landing.

Results
-------

``make revision-b-sources`` and then ``signoff run
signoff/uplink_sync_eco.toml --only lock,design,bench`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 218 s
            note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow

The same command on commit b2fe44a, with the saturate run as it was, gives the
figures before:

============================== ================= ============
figure                         before (b2fe44a)  after
============================== ================= ============
saturate run, clk cycles       2,870,878         989,709
saturate run, wall time        13.8 s            4.4 s
code periods of source         35                12
revision B runs, together      77.9 s            66.6 s
============================== ================= ============

The other ten runs ran the same cycles in both, and the rest of the
difference in the total is the machine's load. On commit 4497a46, which gates
the SRAM read capture, the same command passed again with the same probes and
cycles. On the RTL of release 1.0 the
saturate run took 11.2 s before and 3.7 s after. Revision A's testbench and
vectors are unchanged (``git diff`` against the branch point shows only
``tests/cases/saturate.hex`` under ``tb`` and ``tests/cases``). The saturate
run also passed in the simulator on revision B's synthesized netlist, from
unknown and from random flop states, with the same probes.

Not checked
-----------

* Coverage, mutants and the gate simulation of sign-off were not run. No
  mutant of release 1.0's draw for revision B was caught by the saturate run,
  so its new shape should not move the mutant figures.
* The tie of two saturated bins in the last sweep, where ``PEAK`` keeps the
  lower bin, is no longer exercised. Two bins share a signal only at half a
  chip, which needs nine sweeps to saturate.
* The clear in the write's cycle is shown on the downlink only. The load
  channel's flag has the same logic in the same loop of the register file.
* The reads close in within the five periods left after the first dump only
  while back-to-back probes are at most 32 cycles apart. They are 20 apart
  now, and a slower bridge would fail the run rather than pass it.
* The probes stretch the low phase of ``pclk`` to up to 40 ns, so the APB clock
  runs below 50 MHz for those cycles. It keeps its 20 ns period everywhere
  else in the run.
