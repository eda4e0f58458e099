===========================
uplink_sync: port interface
===========================

Seen from its pins, the uplink synchronizer is a set of synchronous
interfaces on the core clock ``clk`` (ADC samples, the message port, the
handoff port and the pass-through sample bus), an APB3 slave on ``pclk`` and
the test ports. Every input and output is registered inside the block next
to its pin, so an input is first seen by the logic one cycle after the edge
that samples it, and no output is driven by logic straight from a pin. What
the block computes is in the block specification. This document gives what a
testbench needs to drive and check the pins.

Ports
=====

The budget is counted from the mean arrival of the port's clock at the
block's registers. For an input it is the latest time after that arrival at
which the data may reach the pin. For an output it is the time that the
outside needs before the next such arrival. Minimum delays are 0 ns in both
directions. The same budgets hold in the ``shift`` mode, which is the only
mode in which the scan ports are timed.

================== === ===== ========== ===== ====== =========================================
port               dir width clock      side  budget reset value or behaviour
================== === ===== ========== ===== ====== =========================================
``clk``            in  1                west         core clock, 81.84 MHz
``rst_n``          in  1     async      west         core reset, active low
``adc_strobe``     in  1     ``clk``    west  4.9    ignored during core reset
``adc_down_i``     in  8     ``clk``    west  4.9    signed, ignored during core reset
``adc_down_q``     in  8     ``clk``    west  4.9    signed, ignored during core reset
``adc_load_i``     in  8     ``clk``    west  4.9    signed, ignored during core reset
``adc_load_q``     in  8     ``clk``    west  4.9    signed, ignored during core reset
``bus_in``         in  68    ``clk``    west  6.1    ignored during core reset
``bus_out``        out 68    ``clk``    east  6.1    0 during core reset
``handoff_strobe`` in  1     ``clk``    east  5.5    ignored during core reset
``handoff_valid``  out 1     ``clk``    east  5.5    0
``handoff_state``  out 48    ``clk``    east  5.5    0, then the last word sent
``pclk``           in  1                north        APB clock, 50 MHz, asynchronous to ``clk``
``presetn``        in  1     async      north        APB reset, active low
``psel``           in  1     ``pclk``   north 9.0    an access waits during APB reset
``penable``        in  1     ``pclk``   north 9.0
``pwrite``         in  1     ``pclk``   north 9.0
``paddr``          in  12    ``pclk``   north 9.0
``pwdata``         in  32    ``pclk``   north 9.0
``prdata``         out 32    ``pclk``   north 9.0    0, defined only in the last cycle of a read
``pready``         out 1     ``pclk``   north 9.0    0 during APB reset
``pslverr``        out 1     ``pclk``   north 9.0    0, defined only while ``pready`` is high
``msg_valid``      in  1     ``clk``    north 4.9    ignored during core reset
``msg_last``       in  1     ``clk``    north 4.9
``msg_data``       in  32    ``clk``    north 4.9
``msg_ready``      out 1     ``clk``    north 4.9    0 during core reset
``scan_en``        in  1     both       south 10.0   held at 0 in ``func``
``test_mode``      in  1                south        0 in ``func``, 1 for scan test
``scan_in``        in  17    both       south 10.0   bits 0 to 15 on ``clk``, bit 16 on ``pclk``
``scan_out``       out 17    both       south 10.0   tied low in the RTL, last flop of each chain in the netlist
================== === ===== ========== ===== ====== =========================================

The width of ``scan_in`` and ``scan_out`` is ``SCAN_CHAINS``. Outputs take
their reset value as soon as their reset is asserted, without waiting for a
clock edge. The core leaves reset at the second ``clk`` edge after ``rst_n``
rises, and ``msg_ready`` is high within 4 ``clk`` cycles of that rise. ``pready`` and ``pslverr`` change only on
``pclk`` edges, apart from the assertion of ``presetn``.

ADC samples
===========

``adc_strobe`` is high in each core cycle that holds a new sample, which is
every other cycle in normal operation. The four sample buses are sampled only
in those cycles, and their value in other cycles is ignored::

    clk cycle      1    2    3    4    5    6
    adc_strobe     1    0    1    0    1    0
    adc_down_i     s0   x    s1   x    s2   x

A longer gap between strobes is allowed, and the front ends and both NCOs
simply wait, because they count samples rather than cycles. The strobe must
never be high in two cycles in a row, because the mixer takes two cycles for
each sample, and what the front end makes of such samples is not defined.
Strobes during core reset are ignored. Before lock and during a
search the front ends take samples as usual, since the search works on them.

Sample bus
==========

``bus_out`` carries ``bus_in`` exactly two cycles later. The first register
stage sits at the west pins and the second at the east pins::

    clk cycle      1    2    3    4    5
    bus_in         a    b    c    d    e
    bus_out        0    0    a    b    c

Both stages are reset by the core reset, so ``bus_out`` is 0 from the moment
``rst_n`` falls until two cycles after the core leaves reset. The bus does not
depend on any register, search or APB state.

Message port
============

A word is transferred at each ``clk`` edge at which ``msg_valid`` and
``msg_ready`` are both high. ``msg_last`` and ``msg_data`` are sampled only
then. ``msg_valid`` may be lowered between words, and need not be held until
accepted. A message is eight words, and ``msg_last`` comes with the eighth::

    clk cycle      1    2    3    4    5    6    7    8    9    10
    msg_valid      1    1    1    0    1    1    1    1    1    0
    msg_ready      1    1    1    1    1    1    1    1    1    1
    msg_last       0    0    0    x    0    0    0    0    1    x
    msg_data       w0   w1   w2   x    w3   w4   w5   w6   w7   x

``msg_ready`` is high whenever the core is out of reset, because a loader
write always takes the store's port ahead of the aligners. The slot is marked
valid, and ``MSG_STATUS`` counts it, within 4 cycles of the edge that accepts
the eighth word. A message whose ``msg_last`` comes early or late is dropped
as the block specification describes (section *Message store*), and
``message_error`` is set within 4 cycles of the edge that accepts the word
with ``msg_last``.
The slot pointer moves on only when a message is complete, so the next
message goes into the slot that the dropped one was using. A core reset
marks every slot invalid and sets the next slot to 0, so the station must
load its messages again after a core reset. The store's contents are not
cleared, but no invalid slot is ever read as a message.

Handoff port
============

A strobe is a ``clk`` cycle in which ``handoff_strobe`` is high. If it is
taken, the word holds both channels' counts and carrier phases as they stand
in the cycle after the edge that samples the strobe. ``handoff_valid`` is
high for one cycle, at most 5 cycles after that edge, with the word on
``handoff_state``::

    clk cycle        0    1    2    3    4    5    6
    handoff_strobe   1    0    0    0    0    0    0
    handoff_valid    0    0    0    0    1    0    0
    handoff_state    old  old  old  old  new  new  new

The word stays on ``handoff_state`` until the next one is sent.
``HANDOFF_LOW`` and ``HANDOFF_HIGH`` read it from the edge at which
``handoff_valid`` rises, and ``handoff_sent`` is set one edge later.

``CONTROL.handoff_enable`` and the lock and alignment bits are taken as they
stand in the cycle that samples the strobe. The outcome of a strobe depends
only on when it comes:

=============================================== =================== ===================
strobe sampled                                  outcome             flag in ``STATUS``
=============================================== =================== ===================
handoff enabled, both channels locked, aligned  word sent           ``handoff_sent``
during core reset or before the core leaves it  ignored             none
with handoff disabled                           refused             ``handoff_refused``
before both channels are locked and aligned     refused             ``handoff_refused``
while either channel searches                   refused             ``handoff_refused``
while a word is being formed                    ignored             none
in the cycle in which ``handoff_valid`` is high as any other strobe as any other strobe
=============================================== =================== ===================

A word is being formed from the edge that samples its strobe up to the edge
at which ``handoff_valid`` rises.

A strobe held high for several cycles therefore counts as a new strobe in
every cycle after the previous word has left. A refused strobe sets its flag
within 5 cycles of the sampling edge. Since a search start ends tracking on
its channel, a strobe during a search is also a strobe before lock.

In revision C a strobe must be sampled high at two successive edges (see
*Revision C*). The table above then applies to the cycle that holds both
samples, and the word arrives one cycle later than shown.

APB port
========

The APB port is an APB3 slave with wait states. The APB half of the register
bridge registers the setup phase at its pins, loads the crossing registers
and raises a request to the core half, which performs the access on ``clk``
and answers with an acknowledge (block specification, section *Register
bridge*). Only one access is in flight at a time, so ``pready`` stays low
until the acknowledge has come back.

A single access on an idle bridge takes 7 or 8 ``pclk`` cycles from the start
of its setup phase, depending on the phase of the two clocks. The core half
spends 3 to 4 ``clk`` cycles of that (two in its request synchronizer, one
for the register access and up to one of phase). A ``BIN_ENERGY`` read takes
longer, as its register description gives. A typical read::

    pclk cycle     1    2    3    4    5    6    7    8
    psel           1    1    1    1    1    1    1    0
    penable        0    1    1    1    1    1    1    0
    pwrite         0    0    0    0    0    0    0    x
    paddr          A    A    A    A    A    A    A    x
    pready         0    0    0    0    0    0    1    0
    prdata         x    x    x    x    x    x    D    x
    pslverr        x    x    x    x    x    x    0    x

A write looks the same with ``pwrite`` and ``pwdata`` held from cycle 1. The
register is written in the core before ``pready`` rises, so a read that
follows a write always returns the new value. An access that follows
another waits while the previous handshake returns to zero. At 50 MHz it
takes 9 ``pclk`` cycles when its setup phase starts at the edge that ends the
previous access and 8 when it starts a cycle later, and from two cycles after
the previous access the bridge is idle. Every access ends within 16 ``pclk`` cycles of the start of its
setup phase, except a ``BIN_ENERGY`` read during a search, whose bound is
given with the register. A testbench can take these as its time-outs.

An access ends with ``pslverr`` high, ``prdata`` zero and no effect when its
address is not in the register map (``paddr[1:0]`` other than 0 included), or
when the core is in reset. In the second case the APB half answers by itself
after 3 or 4 ``pclk`` cycles. A write to a read-only register ends normally
and is ignored.

Registers
=========

Offsets are byte addresses on ``paddr``. Every register is read in one core
cycle, so the fields of one register are always consistent with each other.
All registers are in the core and are reset by ``rst_n`` alone. Reserved bits
read 0 and ignore writes. Configuration fields read back as written. Where
the block specification clamps a field or counts 0 as 1, that applies where
the field is used.

====== =====================================================================
access meaning
====== =====================================================================
RO     read only, writes ignored
RW     read and write
W1C    read, writing 1 clears it, writing 0 has no effect
WP     writing 1 gives a one-cycle pulse in the core, reads 0
====== =====================================================================

Common registers
----------------

====== ================ ======= ==================== ====== ================
offset register         bits    field                access reset
====== ================ ======= ==================== ====== ================
0x000  ``INFO``         [7:0]   correlators          RO     ``CORRELATORS``
\                       [15:8]  groups               RO     G
\                       [31:16] identifier           RO     0x5553
0x004  ``CONTROL``      [0]     handoff_enable       RW     0
0x008  ``STATUS``       [0]     handoff_refused      W1C    0
\                       [1]     message_error        W1C    0
\                       [2]     handoff_sent         W1C    0
0x00C  ``ALIGN_CONFIG`` [12:0]  match_threshold      RW     0
\                       [21:16] match_length         RW     0 (used as 8)
\                       [25:24] persistence          RW     0 (used as 1)
\                       [31:28] symbol_shift         RW     0
0x010  ``LOOP_CONFIG``  [4:0]   dll_shift            RW     0
\                       [9:5]   pll_prop_shift       RW     0
\                       [14:10] pll_int_shift        RW     0
\                       [19:15] fll_shift            RW     0
0x014  ``LOCK_CONFIG``  [9:0]   lock_threshold       RW     0
0x018  ``MSG_STATUS``   [6:0]   valid slots          RO     0
\                       [13:8]  next slot            RO     0
\                       [18:16] words in progress    RO     0
0x01C  ``HANDOFF_LOW``  [31:0]  word bits [31:0]     RO     0
0x020  ``HANDOFF_HIGH`` [15:0]  word bits [47:32]    RO     0
====== ================ ======= ==================== ====== ================

At 34 correlators ``INFO`` reads 0x5553_1F22. In ``MSG_STATUS``, the next
slot is the one that the next first word will go into. It moves on when a
message is complete (its eighth word stored with ``msg_last``), and the words
in progress return to 0 when a message ends or is dropped. While words after
an eighth are being dropped, the words in progress read 0.

Channel registers
-----------------

The downlink channel's registers start at 0x100 and the load channel's at
0x200, so the load channel's ``PEAK`` is at 0x210.

====== ================== ======= ========================== ====== ======
offset register           bits    field                      access reset
====== ================== ======= ========================== ====== ======
0x00   ``STATUS``         [0]     search_busy                RO     0
\                         [1]     search_done                RO     0
\                         [2]     tracking                   RO     0
\                         [3]     locked                     RO     0
\                         [4]     aligned                    RO     0
\                         [5]     align_sign                 RO     0
\                         [6]     reserved, revisions A, B   RO     0
\                         [6]     lock_lost, revision C      W1C    0
\                         [13:8]  group in progress          RO     0
\                         [19:16] sweep in progress          RO     0
\                         [31]    reserved, revision A       RO     0
\                         [31]    bank_overflow, B and C     W1C    0
0x04   ``SEARCH_CONTROL`` [0]     start                      WP     0
\                         [7:4]   sweeps                     RW     0
\                         [15:8]  first_group                RW     0
\                         [23:16] group_count                RW     0
0x08   ``SEARCH_FREQ``    [31:0]  frequency word             RW     0
0x0C   ``PRN_G2``         [9:0]   initial G2 state           RW     0
0x10   ``PEAK``           [9:0]   peak bin                   RO     0
0x14   ``PEAK_ENERGY``    [31:0]  peak bank value            RO     0
0x18   ``BIN_SELECT``     [9:0]   bin                        RW     0
0x1C   ``BIN_ENERGY``     [31:0]  bank word                  RO     none
0x20   ``TRACK_CONTROL``  [0]     start                      WP     0
\                         [1]     stop                       WP     0
\                         [25:16] code seed                  RW     0
0x24   ``CARRIER_FREQ``   [31:0]  frequency word             RO     0
0x28   ``CODE_STATE``     [9:0]   chip                       RO     0
\                         [21:10] fraction                   RO     0
\                         [22]    period                     RO     0
\                         [31:23] symbol                     RO     0
0x2C   ``CARRIER_PHASE``  [31:0]  carrier NCO phase          RO     0
0x30   ``ALIGN_STATE``    [5:0]   matched slot               RO     0
\                         [11:8]  matched offset             RO     0
\                         [28:16] last best magnitude        RO     0
====== ================== ======= ========================== ====== ======

``search_busy`` rises with the write that starts a search and falls when
``search_done`` rises. ``search_done`` stays high until the next search start
or a core reset, so a tracking start leaves a completed search's result
readable. While ``search_busy`` is high, the group and sweep in progress show
the group being integrated (``first_group`` until the first epoch) and the
sweep counted from 0, and the last group and sweep from the last epoch until
``search_done`` rises. They read 0 otherwise. ``PEAK`` and
``PEAK_ENERGY`` are meaningful only while ``search_done`` is high, and may
change during a search. ``locked`` and ``aligned`` fall whenever tracking
ends. ``BIN_ENERGY`` has no reset value, since it is read from the bank, and
bin 1023 is a word that no search writes.

A ``BIN_ENERGY`` read fetches its word from the bank through the search unit.
While no dump is running, the core half spends exactly 6 ``clk`` cycles more
on it than on a read of any other register, 9 to 10 in all, so on an idle
bridge the access takes 10 or 11 ``pclk`` cycles from the start of its setup
phase. The dump that follows each epoch of a search holds the banks for up to
38 ``clk`` cycles, and a read that meets it waits. During a search the core
half therefore spends 6 to 44 ``clk`` cycles more than on other registers,
and on an idle bridge the access ends within 34 ``pclk`` cycles. ``CODE_STATE`` and
``CARRIER_PHASE`` leave 0 with the first sample after reset.

A search takes ``SEARCH_CONTROL`` at the start write and ``PRN_G2`` one cycle
later, and later writes take effect at the next start. Tracking takes
``PRN_G2`` when it sets ``h`` to 0 after a start, and a later write takes
effect at the next start. Group numbers are not
taken modulo G, so groups at or above G write nothing. The replica must be
moved to the first group before the search begins, which takes about
``(first_group + 1) * (CORRELATORS + 1)`` cycles, so a start written closer
than that to an epoch begins one code period later. ``SEARCH_FREQ`` is used from
the next sample, during a search too. ``TRACK_CONTROL`` takes its code seed
from the write that starts tracking. ``ALIGN_CONFIG``, ``LOOP_CONFIG`` and
``LOCK_CONFIG`` are used from the next epoch on, and ``CONTROL`` from the next
strobe.

Revision B
----------

Two revisions of the block ship. In revision A, bit 31 of each channel's
``STATUS`` is reserved and the bank update wraps modulo 2^32. In revision B
the bank update saturates at 0xFFFF_FFFF, and bit 31 is ``bank_overflow``, a
sticky flag of the channel's two banks (block specification, section
*Revision B*).

The flag is set at the rising edge at which a search loads a saturated sum
for either of the channel's banks, one cycle before that word is written into
the bank. A ``STATUS`` read that the core performs after that edge returns
bit 31 high. Only the search's bank writes set it, and only from the second
sweep of a search on, because the first sweep writes each energy alone.
``BIN_ENERGY`` reads never set it. A write of ``STATUS`` with bit 31 high
clears it, a write with bit 31 low leaves it as it is, and the other bits of
``STATUS`` ignore writes in both revisions. The flag stays set until it is
cleared or ``rst_n`` is asserted. A new search, a tracking start or stop and
``presetn`` leave it as it is.

With saturated bins the search results read as follows:

* ``BIN_ENERGY`` returns the stored word, 0xFFFF_FFFF for a saturated bin,
* ``PEAK_ENERGY`` reads 0xFFFF_FFFF when any bin written in the last sweep
  holds 0xFFFF_FFFF,
* ``PEAK`` then reads the lowest such bin, because the last sweep's bins are
  compared in ascending order and a tie keeps the lower bin.

For example, a search of 4 sweeps in which bins 17, 18 and 600 saturate ends
with ``PEAK`` at 17, ``PEAK_ENERGY`` at 0xFFFF_FFFF and bit 31 of that
channel's ``STATUS`` high, while the other channel's bit 31 stays low. Apart
from this bit and the saturated words, the two revisions are the same at the
ports, and ``INFO`` reads the same in both.

Revision C
----------

Revision C is revision B with two changes (block specification, section
*Revision C*).

A strobe counts only when ``handoff_strobe`` is sampled high at two successive
``clk`` edges. A strobe high for one cycle is neither taken nor refused, and
sets no flag. A taken strobe's word reaches the pins 4 cycles after the edge
that first samples it, at most 5. A strobe held high is taken every 3 cycles,
and a refusal also needs two samples::

    clk cycle        0    1    2    3    4    5    6
    handoff_strobe   1    1    0    0    0    0    0
    handoff_valid    0    0    0    0    0    1    0
    handoff_state    old  old  old  old  old  new  new

Bit 6 of each channel's ``STATUS`` is ``lock_lost``, a sticky flag that is set
when the channel's lock detector clears ``locked`` because its lock count
fell to 8. A ``STATUS`` read that the core performs after that edge returns
bit 3 low and bit 6 high, even if the channel has locked again since. A
tracking start or stop, a new search and ``rst_n`` clear ``locked`` without
setting the flag. A write of ``STATUS`` with bit 6 high (0x40) clears it, and
a loss in the clear's core cycle leaves it set. ``rst_n`` clears it, and
``presetn`` alone leaves it as it is.

Requests that meet
==================

The block has a few places where two requests can reach one register or one
memory in the same cycle. Where the outcome is fixed, it is given here. Where
the order is free, the testbench must accept either result.

================================================= ========================================================================
requests                                          outcome
================================================= ========================================================================
APB write of 1 to a W1C bit, hardware set         the bit is set (set wins)
APB write to a RO register, hardware update       the hardware value is kept, the write is ignored
search start during a running search              the running search stops at once and the new one begins at the next epoch
two search starts before the epoch                one search begins, with the fields as they stand at the epoch
search start while the channel tracks             tracking ends at the write, the carrier NCO returns to ``SEARCH_FREQ``
tracking start during a search                    the search stops at once, ``search_done`` stays low
tracking start while tracking                     tracking starts again from the new code seed
tracking start and stop in one write              stop wins
tracking stop while not tracking                  no effect
``BIN_ENERGY`` read during a search               waits for a free bank cycle, returns the word before or after a pending update of that bin (order free)
``bank_overflow`` clear while bins saturate       revision B: the bit is set after the clear if a saturating write came in the clear's core cycle or later, and clear otherwise (order free)
a search or tracking start, bin in its add stage  that bin is still written, and in revision B sets ``bank_overflow`` if it saturates
``BIN_ENERGY`` read of a saturated bin            revision B: 0xFFFF_FFFF, and ``bank_overflow`` is unchanged
channel ``STATUS`` read, saturating write         revision B: a read in the write's core cycle returns ``bank_overflow`` as it was before the write
``lock_lost`` clear, loss in the same core cycle  revision C: the bit stays set (set wins)
channel ``STATUS`` read, loss of lock             revision C: a read in the loss's core cycle returns ``locked`` high and ``lock_lost`` low
loader write and aligner read of the store        the write goes first, the read waits for a cycle without a write
loader starts a slot that a pass is reading       the pass uses that slot's old message or leaves the slot out (order free), never a mix
both aligners read the store                      order free, both passes complete
both channels' epochs reach the loop datapath     the downlink's update runs first, and the load channel's words take effect 13 cycles later than alone
``HANDOFF_LOW`` and ``HANDOFF_HIGH`` read apart   a word sent between the two reads gives halves of two words
================================================= ========================================================================

A stopped search leaves the bank words that it has already written, and
bins outside the next search's window keep them. A burst of message words
delays an aligner pass by one cycle per word and nothing more. Both
channels share one loop datapath, which takes 13 cycles for an update, in
the order of their epochs, the downlink first when both periods end on the
same sample. An update starts at the ``clk`` edge that samples the last
sample of the code period, or when the other channel's update ends if that
is later. The new code rate is used from the first sample sampled 17 or more
cycles after the update starts, and the new carrier frequency from the first
sample sampled 22 or more cycles after it (at one sample every two cycles,
the 9th and the 11th sample, and the 15th and the 18th for the load channel
when both periods end together). To read a consistent handoff word, software clears
``handoff_sent``, reads both halves, and reads them again if
``handoff_sent`` is set by then.

Resets
======

``rst_n`` resets the core, all registers, the store's slot state and both
halves of the sample bus. ``presetn`` resets only the APB half of the
register bridge. Each is asserted asynchronously and released through a
two-flop synchronizer in its own domain, and each half of the bridge sees the
other domain's reset only through a synchronizer on its own clock (block
specification, section *Clocks and resets*).

Each reset must be held low for at least 8 cycles of ``clk`` and 8 cycles of
``pclk``, with both clocks running. The resets may be asserted and released
in any order and at any time. In ``test_mode`` the synchronizers are bypassed
and the pin reset reaches the flops directly.

APB accesses and the resets
---------------------------

============================================================== ============================================================
case                                                           outcome
============================================================== ============================================================
access while the core is in reset                              ``pslverr`` high, ``prdata`` zero, no effect
``rst_n`` falls during an access                               ends normally if the core had already answered, otherwise with ``pslverr`` high
access starting within 4 ``pclk`` cycles after ``rst_n`` rises ends with ``pslverr`` high and no effect, or normally
access starting later than that                                ends normally
access while the APB half is in reset                          ``pready`` stays low, and the access is served once that half leaves reset
``presetn`` falls during an access                             the access is dropped, and the core completes a write in full or not at all
access in the first cycle after ``presetn`` rises              waits until the APB half has left reset and sees the core half idle, then ends normally
============================================================== ============================================================

A write is therefore always complete or absent, and a read never returns zero
with ``pslverr`` low because of a reset. A read that ends normally across a
core reset returns the value the register held before the reset. A reset of
one domain alone leaves the other domain's state as it was. ``presetn`` does
not touch any register or any core function, and ``rst_n`` does not reset the
APB half, which only ends its access as above. In revision B, ``rst_n``
clears ``bank_overflow``, and ``presetn`` alone leaves it as it was. A clear
of the flag that ``presetn`` cuts short is made in full or not at all, like
every write. After either reset, a half waits until the other half's
handshake level is low before it starts, so a handshake that a reset cut
short is never taken up again.

Other ports and the core reset
------------------------------

While the core is in reset, ``msg_ready``, ``handoff_valid``, ``bus_out`` and
``handoff_state`` are 0, and ADC samples and handoff strobes are ignored. A
message in progress when ``rst_n`` falls is lost, as are all stored messages.
A search, tracking and alignment all stop, and start again only when software
starts them.
