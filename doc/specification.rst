=====================================================
Hot-standby uplink synchronizer: block specification
=====================================================

The uplink synchronizer sits in the backup generator of an SBAS ground uplink
station. It receives two signals at 40.92 Msps: the primary's uplink as it
comes back from the GEO satellite (the downlink channel, ``down``) and the
backup's own output into the dummy load (the load channel, ``load``). For each
channel it searches for the code phase, tracks code and carrier, and finds the
symbol phase and the position in the current message. When the station strobes
a switchover, the block sends the downlink's phases relative to the load
channel as one 48-bit word, so the transmit NCO of the backup can take over
without a phase hit. A 68-bit transmit sample bus also passes through the
block, west to east, in exactly two register stages.

Two revisions of the block ship. Revision A is the design frozen with the
RTL. Revision B carries the change order: the energy update of the four
search banks saturates instead of wrapping, and bit 31 of each channel's
``STATUS`` becomes a sticky overflow flag. Where this document names no
revision, both behave alike.

This document is the specification that the RTL, the reference model and the
testbench are written from. Port timing, register fields and the outcome of
colliding requests are in the block's interface description.

Parameters
==========

=============== ======= ===================================================
parameter       value   meaning
=============== ======= ===================================================
``CORRELATORS`` 34      complex correlators per search unit (even, 24 to 40)
``SCAN_CHAINS`` 17      scan chains (16 on ``clk``, one on ``pclk``)
=============== ======= ===================================================

A search sweep covers the 1,023 code-phase bins in ``G = ceil(1023 /
CORRELATORS)`` groups, 31 groups at 34 correlators. The plan started from 32
correlators. The first synthesis of the whole block gave 36,674 cells at 32
and 38,172 at 34, so the block is built with 34, the even size nearest to the
38,000 cells of the requirements.

Clocks and resets
=================

========== ========= ========= ===========================================
clock      frequency period    contents
========== ========= ========= ===========================================
``clk``    81.84 MHz 12.219 ns everything but the APB half of the bridge
``pclk``   50 MHz    20.0 ns   APB half of the register bridge
========== ========= ========= ===========================================

The clocks are asynchronous. In scan shift the tester drives both at 25 MHz.
There is no divided or generated clock. The ADC runs at half the core rate,
and ``adc_strobe`` is high in each core cycle that holds a new sample, so every
front-end register is on ``clk`` with an enable. Sample indices below count
``adc_strobe`` cycles.

``rst_n`` resets the core and ``presetn`` the APB half. Each is asserted
asynchronously in its own domain and released through a reset synchronizer
(two flops) there. Each half of the register bridge also takes the other
domain's reset, but only through a two-flop synchronizer on its own clock, for
assertion as well as release, so a transfer is ended or dropped at a clock edge
of that half. In ``test_mode`` the reset synchronizers pass the pin reset
straight through.

Each reset must be held low for at least 8 cycles of ``clk`` and 8 cycles of
``pclk`` (160 ns at the nominal clocks). That covers the two-flop synchronizer
into the other domain, one cycle for the other half to end its transfer, and
the release synchronizer of the reset's own domain, with margin.

While the core is in reset:

* an APB access completes with ``pslverr`` high, ``prdata`` zero and no effect,
* ``msg_ready`` is low,
* ADC samples and ``handoff_strobe`` are ignored, and ``handoff_valid`` is low.

While the APB half is in reset, ``pready`` is low, so an access that is
presented then waits and is served once that half leaves reset.

A core reset keeps the contents of the SRAMs, except that the word addressed
in the cycle in which ``rst_n`` falls is undefined. The macros take an access
at the rising edge of ``clk`` and write it at the falling edge, and the reset
reaches their control pins asynchronously, so a reset in the high half of a
cycle comes after the access of that cycle was taken but before its write.
No access is taken at a rising edge while the core is in reset. The undefined
word is harmless, because the first sweep of every search writes each bin it
covers instead of adding to it, and the reset leaves no message slot valid.
Until the next search writes it, a bank word read through ``BIN_ENERGY`` may
hold anything in that one bin.

Front end
=========

Each channel has its own front end (``u_front_down``, ``u_front_load``): a
32-bit carrier NCO, a complex mixer and an integrate-and-dump decimator. It
follows the mix-then-filter receiver of the Digital AM Receiver report
(section 2.2, Digital Signal Processing): the NCO's cosine and sine multiply the input first, and the
low-pass filter then removes what lies outside the wanted band before
decimation.

Carrier NCO
-----------

The phase accumulator ``carrier_phase`` (32 bits, zero after reset) adds the
frequency word once per sample, in one cycle. Sample ``t`` is mixed with the
phase ``phi(t)``, and ``phi(t+1) = (phi(t) + f) mod 2^32``. The frequency word
``f`` is the channel's ``SEARCH_FREQ`` register while the channel is idle or
searching, and the carrier loop's output while it tracks. A new word takes
effect from the next sample.

Mixer
-----

The table index is ``p = phi(t) >> 27`` (32 entries). The table values are
``cos_table[p] = round(31 * cos(2 * pi * p / 32))`` and ``sin_table[p] =
round(31 * sin(2 * pi * p / 32))``, signed 6-bit. With the input ``I`` and
``Q`` as signed 8-bit values::

    mixed_i = I * cos_table[p] + Q * sin_table[p]
    mixed_q = Q * cos_table[p] - I * sin_table[p]

Both are exact (15-bit signed). The multipliers are pipelined over the two
cycles that each sample allows.

Decimator and code NCO
----------------------

The decimation instants come from the channel's code NCO, so that the code loop
can move them on the 40.92 Msps grid (1/40 chip). The code NCO ``code_phase``
(32 bits, zero after reset) adds the code rate word once per sample. A carry
out of bit 31 marks the end of a half chip. The nominal rate is
``CODE_RATE_NOMINAL = 0x0CCCCCCD``, about one carry every 20 samples (two
samples a chip at 2.046 Msps).

The decimated sample ``k`` is the sum of ``mixed_i`` (and ``mixed_q``) over all
samples after the carry that ended sample ``k - 1``, up to and including the
sample whose addition carries. It is then scaled and saturated to signed
8 bits::

    sample_i = saturate_8(sum_i >>> 7)       (arithmetic shift, then clamp to -128..127)

Each channel counts decimated samples in its half-chip counter ``h``
(0 to 2045). A code period is one wrap of ``h``, and the moment at which ``h``
wraps to 0 is the channel's epoch. The counter also holds a period parity bit
that toggles at each epoch. Together with the code NCO these form the channel
count:

======== ======== ===========================================================
field    range    source
======== ======== ===========================================================
symbol   0..499   the symbol aligner's index of the symbol in progress
period   0..1     code period within the symbol (from parity and symbol phase)
chip     0..1022  ``h >> 1``
fraction 0..4095  ``{h[0], code_phase[31:21]}``, units of 1/4096 chip
======== ======== ===========================================================

Code generator
--------------

The SBAS codes are 1,023-chip Gold codes made as the GPS C/A codes are:
``G1 = 1 + x^3 + x^10`` from all ones, ``G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9
+ x^10`` from the PRN's initial state, and chip ``c[n] = G1_out xor G2_out``.
The initial G2 state of each SBAS PRN is given in RTCA DO-229, Appendix A
(PRN code assignments). Software writes it into the channel's ``PRN_G2``
register, so the RTL holds no PRN table. In correlations a chip of 0 counts
as +1 and a chip of 1 as -1.

Code search
===========

Each channel has a search unit (``u_search_down``, ``u_search_load``) with
``CORRELATORS`` complex correlators and two banks of bin energy:
``u_bank_even`` and ``u_bank_odd`` (512 x 32 bits each).

Bins and groups
---------------

Bin ``b`` (0 to 1,022) holds the energy with the replica advanced by ``b``
chips, that is the replica chip ``c[((h >> 1) + b) mod 1023]`` at half-chip
sample ``h``. A signal whose chip at sample ``h`` is ``c[((h >> 1) + b0) mod
1023]`` peaks at bin ``b0``. Group ``g`` is made of bins ``g * CORRELATORS +
k`` for ``k = 0 .. CORRELATORS - 1``. One group integrates over exactly one
code period, from one epoch to the next, coherently in I and Q::

    acc_i[k] = sum over h = 0..2045 of sample_i(h) * chip_sign(((h >> 1) + b) mod 1023)

The accumulators are 19-bit signed. The replica for the whole group comes from
one code generator and a shift register of ``CORRELATORS`` chips. Between
groups the generator and the shift register advance ``CORRELATORS`` extra chips
in consecutive core cycles, before the next chip is needed.

Energy and the banks
--------------------

At each epoch the group's sums are moved to a holding register and dumped
serially. For each correlator::

    energy = (acc_i >>> 3)^2 + (acc_q >>> 3)^2        (32-bit unsigned, never overflows)

Even bins go to ``u_bank_even`` and odd bins to ``u_bank_odd``, at address
``b >> 1``, so both banks update in parallel. A read-modify-write takes four
cycles on port 0 (read, capture on the next rising edge, add into a registered
sum, write from that register). Port 1 of every SRAM is tied off. In the first
sweep of a search the bank word is written with the energy without a read.
In later sweeps revision A writes ``(old + energy) mod 2^32``, and revision B
writes ``old + energy`` held at 0xFFFF_FFFF (section *Revision B*). Bins above
1,022 are never written, whatever the group count, because their addresses
would wrap onto low bins at any ``CORRELATORS`` that does not divide 1,024.

Sequencing
----------

Software sets ``SEARCH_FREQ``, ``PRN_G2`` and ``SEARCH_CONTROL`` (sweeps, first
group, group count) and writes the start bit. The replica is first moved on to the
first group, which takes about ``(first_group + 1) * (CORRELATORS + 1)``
cycles, and the search begins at the next epoch after that. A sweep integrates groups ``first_group`` to ``first_group +
group_count - 1`` (``group_count`` 0 means all ``G`` groups), one code period
each, and the search runs ``sweeps`` sweeps (0 counts as 1). A later sweep
begins at the epoch that ends the sweep before it when the replica then lies
at most ``CORRELATORS`` chips short of the first group (modulo 1,023 chips),
as after a window of one group or of ``G`` groups, and one code period later
otherwise, while the replica moves back. Group numbers
are not taken modulo ``G``: a window that runs past the last group goes on
with groups whose bins all lie above 1,022, and those write nothing. The
fields of ``SEARCH_CONTROL`` are taken at the start write, and ``PRN_G2`` one
cycle later. During the last
sweep the unit keeps the largest written bank value and its bin, starting
from the first bin that it writes, whatever its value. A sweep of zero
energies therefore reports the window's first written bin with
``PEAK_ENERGY`` 0. A tie goes to the lower bin, because the bins are written in ascending order and a bin
replaces the peak only with a strictly larger value. When the last write is
done, ``search_done`` is set, and ``PEAK`` and ``PEAK_ENERGY`` hold the
result. A tracking start on the channel stops a
search in progress, which then ends without ``search_done``. Starting a search again (for the
next Doppler bin) repeats the first-sweep rule, so neither the power-up
contents nor the previous bin's totals are added in.

At one sweep of all groups, a Doppler bin takes ``G`` code periods plus the
last dump, 31 ms at 34 correlators. The testbench measures this figure from
the progress that ``STATUS`` reports.

Software can read any bin's bank word through ``BIN_SELECT`` and
``BIN_ENERGY``. The read waits for a bank cycle that the search does not use.

Tracking
========

The tracking unit ``u_track`` holds, for each channel, the code NCO, the
half-chip counter, a replica code generator, and early, prompt and late
complex correlators half a chip apart. The discriminators and loop filters are
one datapath shared by both channels, used at each channel's epoch in turn.

Start
-----

Software writes ``TRACK_CONTROL`` with the start bit and the code seed ``b``
(usually the peak bin of the search). The frequency loop starts from
``SEARCH_FREQ``. At the first decimated sample at which the new ``h`` would be
``2 * ((1023 - b) mod 1023)``, the unit sets ``h`` to 0, the parity to 0 and
the replica generator to its first chip, so the replica then lines up with the
peak that the search found. The correlators start integrating there. A stop
bit, a new search on the channel or a core reset ends tracking.

Correlators
-----------

With half-chip samples ``h``, the replicas are::

    early  c[((h + 1) mod 2046) >> 1]
    prompt c[h >> 1]
    late   c[((h - 1) mod 2046) >> 1]

Each of ``IE, QE, IP, QP, IL, QL`` is a 19-bit signed sum over one code period.

Loops
-----

At each epoch the shared datapath computes, with ``>>>`` an arithmetic shift
and the shifts taken from ``LOOP_CONFIG``::

    dll   = (|IE| + |QE|) - (|IL| + |QL|)
    code_rate = CODE_RATE_NOMINAL + (dll >>> dll_shift)

    pll   = IP >= 0 ? QP : -QP
    ip, qp = IP >>> 7, QP >>> 7                          (12-bit)
    cross = ip_prev * qp - qp_prev * ip
    dot   = ip_prev * ip + qp_prev * qp
    fll   = dot >= 0 ? cross : -cross                    (0 in the first period)
    freq_integrator += (pll >>> pll_int_shift) + (fll >>> fll_shift)
    carrier_freq     = freq_integrator + (pll >>> pll_prop_shift)

All sums are 32-bit two's complement and wrap. A positive ``dll`` means that
the replica lags the signal, and the larger rate moves it on.

Lock
----

A period is good when ``|IP| > |QP|`` and ``(|IP| >> 8) >= lock_threshold``.
A 5-bit counter (0 to 31) counts up on a good period and down otherwise.
``locked`` is set when the counter reaches 24 and cleared when it falls to 8.
A new start clears the counter and ``locked``.

Symbol aligner
==============

Each channel has a symbol aligner (``u_align_down``, ``u_align_load``) with a
history ring ``u_history`` (1024 x 8 bits).

Transitions
-----------

We take the persistent threshold crossing of The Hard Core Digital
Oscilloscope (section II, Triggering). A sign change of ``IP`` between two
code periods counts as a symbol transition only once the new sign has held for
``persistence`` code periods (1 to 3, from ``ALIGN_CONFIG``). The parity of the
code period in which the new sign started is then the symbol phase: a symbol
is made of a period with that parity and the period after it. The new phase
already applies to the period that confirms the transition. The symbol phase
is 0 after a start, and a stop leaves it as it was.

Soft symbols
------------

At the epoch that ends the second period of a symbol::

    soft = saturate_8((IP_first + IP_second) >>> symbol_shift)

The soft symbol is written to the history ring at the next address (the ring
wraps at 1,024). The period field of the channel count is 0 in the first
period of a symbol and 1 in the second.

Re-encoding
-----------

A message is 250 bits in eight 32-bit words, bit ``j`` in word ``j >> 5`` at
bit ``j & 31``, bit 0 sent first. It is encoded with the K=7 rate 1/2
convolutional code of the SBAS standard (RTCA DO-229, Appendix A), generators
171 and 133 octal. For message bit ``i`` the register is ``r = {m[i], m[i-1],
.., m[i-6]}`` (``m[i]`` as bit 6), and the symbols are::

    symbol[2i]     = parity(r & 0o171)
    symbol[2i + 1] = parity(r & 0o133)

The register starts each message with the last six bits (244 to 249) of the
message in the slot before it, or with zeros where that slot is not valid. An
encoded symbol 0 counts as +1 and 1 as -1.

Correlation
-----------

After each soft symbol is written at address ``w``, the aligner runs a pass.
For each valid message slot ``s`` and each offset ``o`` from 0 to 15, with
``W`` the match length (8 to 32, from ``ALIGN_CONFIG``)::

    C(s, o) = sum over j = 0..W-1 of e(s, j) * history[(w - (W - 1) - o + j) mod 1024]

The pass keeps the largest ``|C|``. A tie goes to the lower slot, then the
lower offset. If that magnitude is at least ``match_threshold``, the match is
accepted: ``aligned`` is set, the sign of ``C`` is kept, and the index of the
symbol in progress becomes ``(W + o) mod 500``. Between accepted matches the
index advances by one at each symbol and wraps from 499 to 0. A pass that
finds nothing above the threshold leaves the index, the sign and ``aligned``
as they were. A start of tracking, or its end, clears ``aligned`` and the
index.

The Costas loop locks at either of two phases half a cycle apart, so a
negative sign means the channel's soft symbols are inverted. The channel's
carrier phase is then taken half a cycle on (plus ``2^31``) before it goes into
the handoff word.

Message store
=============

The message store ``u_msg_store`` holds 64 message slots of eight words in
``u_store`` (512 x 32 bits, slot ``s`` at addresses ``8s`` to ``8s + 7``). The
slots form a ring. Messages are loaded over the message port, one word per
accepted transfer (``msg_valid`` and ``msg_ready`` both high), and a new
message always goes into the slot after the last one written, replacing the
oldest. The slot is made invalid when its first word is accepted and valid
when its eighth word, which carries ``msg_last``, is stored. A match never
frees a slot. A message whose ``msg_last`` comes on another word than the
eighth is dropped, its slot stays invalid, and ``message_error`` is set in
``STATUS``. Words after the eighth and before ``msg_last`` are dropped.

The station may load up to 63 messages ahead of the one being transmitted.
The downlink copy of a message arrives about a quarter of a second after the
load copy, so both channels find it in the store.

Loader writes and aligner reads share port 0 of ``u_store``. A write takes the
port in the cycle it is accepted, and a read waits for a cycle without a
write, so ``msg_ready`` is high whenever the core is out of reset.

Handoff
=======

On a strobe, ``u_handoff`` snapshots both channel counts and carrier phases in
one cycle and sends the downlink minus the load channel as one word. The
subtraction is done with borrows, field by field, modulo one message (500
symbols of two periods of 1,023 chips)::

    fraction  (4096)   chip  (1023)   period  (2)   symbol  (500)
    carrier = (phi_down + sign_down * 2^31) - (phi_load + sign_load * 2^31)   mod 2^32

============ ======== ===========================================
bits         field    meaning
============ ======== ===========================================
[47:39]      symbol   symbol difference, 0..499
[38]         period   code period difference within the symbol
[37:28]      chip     chip difference, 0..1022
[27:16]      fraction chip fraction difference, 1/4096 chip
[15:0]       carrier  top 16 bits of the carrier phase difference
============ ======== ===========================================

``handoff_valid`` is high for one cycle with the word. The strobe is taken
only while handoff is enabled and both channels are locked and aligned. A
strobe at any other time (during reset, before lock, while a search runs) is
refused: no word is sent and ``handoff_refused`` is set in ``STATUS``. A strobe
that comes while a word is still being formed is ignored. ``handoff_valid``
rises at most 5 cycles after the clock edge that samples the strobe.

Bus pipe
========

``bus_in`` is registered at the west pins and again at the east pins, and
leaves on ``bus_out`` exactly two cycles later. Both stages are reset to 0.

Register bridge
===============

``u_regs`` is an APB3 slave on ``pclk`` in front of the register file on
``clk``. The APB half registers the access, loads its address, direction and
write data into crossing registers without reset, and raises a request level.
The core half sees the request through a two-flop synchronizer, does the
access, loads the read data into a crossing register without reset and raises
an acknowledge level, which the APB half sees through its own synchronizer.
The APB half then ends the access with ``pready`` and drops the request, and
the core half drops the acknowledge. One access is in flight at a time.

After its own reset, each half waits until it sees the other half's level low
before it starts anything, so a handshake that a reset cut short is never
taken up again.

Register map
============

Offsets are byte addresses on ``paddr``. Access to an address that is not
listed ends with ``pslverr`` and no effect. Writes to read-only registers are
ignored. W1C bits are cleared by writing 1, and a set by the hardware in the
same cycle wins. Start bits read as 0.

Common registers
----------------

====== =============== ====== ==================================================
offset name            access fields
====== =============== ====== ==================================================
0x000  INFO            RO     [7:0] CORRELATORS, [15:8] groups per sweep G, [31:16] 0x5553
0x004  CONTROL         RW     [0] handoff_enable
0x008  STATUS          RO/W1C [0] handoff_refused (W1C), [1] message_error (W1C), [2] handoff_sent (W1C)
0x00C  ALIGN_CONFIG    RW     [12:0] match_threshold, [21:16] match_length W (8..32, clamped), [25:24] persistence (0 counts as 1), [31:28] symbol_shift
0x010  LOOP_CONFIG     RW     [4:0] dll_shift, [9:5] pll_prop_shift, [14:10] pll_int_shift, [19:15] fll_shift
0x014  LOCK_CONFIG     RW     [9:0] lock_threshold
0x018  MSG_STATUS      RO     [6:0] valid slots (0..64), [13:8] next slot, [18:16] words of the message in progress
0x01C  HANDOFF_LOW     RO     last handoff word [31:0]
0x020  HANDOFF_HIGH    RO     [15:0] last handoff word [47:32]
====== =============== ====== ==================================================

Channel registers
-----------------

The downlink channel's registers start at 0x100 and the load channel's at
0x200.

====== =============== ====== ==================================================
offset name            access fields
====== =============== ====== ==================================================
0x00   STATUS          RO     [0] search_busy, [1] search_done, [2] tracking, [3] locked, [4] aligned, [5] align_sign (1 negative), [13:8] group in progress, [6] reserved (reads 0) in revisions A and B, lock_lost (W1C) in revision C, [19:16] sweep in progress, [31] reserved (reads 0) in revision A, bank_overflow (W1C) in revisions B and C
0x04   SEARCH_CONTROL  RW     [0] start (write 1), [7:4] sweeps, [15:8] first_group, [23:16] group_count
0x08   SEARCH_FREQ     RW     carrier frequency word
0x0C   PRN_G2          RW     [9:0] initial G2 state
0x10   PEAK            RO     [9:0] peak bin
0x14   PEAK_ENERGY     RO     peak bank value
0x18   BIN_SELECT      RW     [9:0] bin
0x1C   BIN_ENERGY      RO     bank word of the selected bin
0x20   TRACK_CONTROL   RW     [0] start (write 1), [1] stop (write 1), [25:16] code seed
0x24   CARRIER_FREQ    RO     frequency word in use
0x28   CODE_STATE      RO     [9:0] chip, [21:10] fraction, [22] period, [31:23] symbol
0x2C   CARRIER_PHASE   RO     carrier NCO phase
0x30   ALIGN_STATE     RO     [5:0] matched slot, [11:8] matched offset, [28:16] last best magnitude
====== =============== ====== ==================================================

The register file calls the channel's ``STATUS`` ``CHANNEL_STATUS``. In
revision A its bit 31 is reserved, reads 0 and ignores writes. In revision B
it is ``bank_overflow``, which the next section describes. Bit 6 reads 0 in
revisions A and B and is ``lock_lost`` in revision C.

Revision B
==========

Revision B's RTL is the frozen RTL with one patch, which make applies to a
copy. It changes the bank update and adds one overflow flag per channel.
Every other function, register and port is as in revision A. ``INFO`` reads
the same in both, so software cannot tell the revisions apart by it.

Saturating bank update
----------------------

Each bank update adds the old word and the energy in 33 bits. When the sum
carries out of bit 31, the registered sum before ``din0`` is all ones instead
of its low 32 bits::

    total = old + energy                            (33 bits)
    word  = total[32] ? 0xFFFF_FFFF : total[31:0]

The first sweep of a search writes the energy alone, and an energy is at most
2^31, so the first sweep never saturates, whatever the bank held before.
A bin can saturate from the second sweep on, and once it holds 0xFFFF_FFFF
it keeps that word for the rest of the search. One update adds at most 2^31
and a search runs up to 15 sweeps, so a bin whose energy per sweep exceeds
2^32 / 15 (about 2.9 x 10^8) can saturate. For example, a bin that gets
0x6000_0000 in every sweep holds 0x6000_0000, 0xC000_0000 and then
0xFFFF_FFFF after the third sweep, where revision A would hold 0x2000_0000.

Overflow flag
-------------

Each channel has one flag, ``bank_overflow`` (``overflow_q`` in the register
file), read as bit 31 of the channel's ``STATUS``.

The flag is set by a search write of either of the channel's banks whose sum
carries. The search signals it in the add stage of that bin, so the flag is
set at the rising edge that loads the saturated word into the bank's sum
register, one cycle before the word is written into the bank. Only the
search's own bank writes count:

* a ``BIN_ENERGY`` read never writes a bank, so it never sets the flag,
* bins above 1,022 are never written and never set it,
* one channel's banks set only that channel's flag,
* a word at 0xFFFF_FFFF sets the flag again in a later sweep when its new
  energy is not zero, and not when it is zero (the sum then does not carry),
* a word that reaches exactly 0xFFFF_FFFF without a carry does not set it.

A tracking start or a new search start ends the search at once and drops the
bins in its pipeline, except one that has reached its add stage. That bin is
still written and still sets the flag if it saturates.

Software clears the flag by writing the channel's ``STATUS`` with bit 31 set
(0x8000_0000, for example). The clear takes effect in the core cycle in which
the register file performs the write. Writing 0 to bit 31 has no effect, and
the other bits of ``STATUS`` ignore writes. If a saturating write sets the
flag in the same core cycle as a clear, the flag stays set, as for every W1C
bit. A saturation in any later cycle sets it again. A new search and the start or
stop of tracking leave the flag as it is.

The flag is reset by the core reset (``rst_n`` through its synchronizer), so
it is 0 from the assertion of ``rst_n`` and reads 0 in the first access after
the core leaves reset. ``presetn`` does not reach it. A reset of the APB half
alone leaves the flag as it was, and saturations during that reset still set
it. A clear that is in flight when ``presetn`` falls is completed by the core
in full or not at all, so the flag is then either cleared or unchanged, and
set in either case by a saturation in the same cycle or later.

The two flags are scan flops on an ungated leaf of the ``clk`` tree. A gated
leaf of a correlator group would stop while the search is idle, and a clear
written then would never reach the flop. They are two spare scan flops of the
base, which are already in their chains, so revision B's chains are those of
revision A. After a
scan test they hold shifted data like every other flop, until ``rst_n``
clears them.

Peak and bin reads
------------------

The peak search looks only at the writes of the last sweep, in ascending bin
order, and takes a new bin only when its word is strictly larger. A saturated
bin holds the largest possible word, so all saturated bins of the last sweep
tie and the lowest of them is kept:

.. list-table::
   :header-rows: 1

   * - register
     - revision A
     - revision B
   * - ``PEAK_ENERGY``
     - largest word written in the last sweep
     - the same, so 0xFFFF_FFFF when a bin of the last sweep holds it
   * - ``PEAK``
     - bin of that word, the lower bin on a tie
     - the lowest bin of the last sweep that holds 0xFFFF_FFFF, when there
       is one
   * - ``BIN_ENERGY``
     - stored word, the sum of the energies modulo 2^32
     - stored word, 0xFFFF_FFFF for a saturated bin

For example, if bins 17, 18 and 600 hold 0xFFFF_FFFF after the last sweep,
``PEAK`` reads 17 and ``PEAK_ENERGY`` reads 0xFFFF_FFFF. In revision A the
same bins wrap, and the peak can then lie at a weaker bin.

The layout of revision B is made by an ECO script on revision A's routed
base, in wires and vias alone. Every cell of revision A, spares and fillers
included, keeps its master and its place, and the macros, the clock tree and
the power grid stay as they are. The script maps each gate of the change
order onto the nearest free spare of its kind in the group meant for it (see
Spare cells), lifts that spare's dont-touch, cuts its inputs off the tie net
and connects the change's nets. The two flags are the free spare flops
between each channel's banks, whose ``D`` leaves its tie for the next state.
Spare size-4 buffers take the new loads off a changed net whose driver edge
exceeds 1.2 ns at ss, and stand in front of each SRAM data driver whose
``din0`` pin reads 0.095 ns or more at ss on the global-route estimate,
because the ``din0`` pins have 0.1 ns of slew. The flags' four long nets, the
clear to each flag and each flag's read, get a spare size-8 buffer at each
end. A new endpoint that misses hold at ff gets a spare delay cell. Only the
changed nets are routed again, with every cell locked. The router mends
antennas by changing layers, and a net that still breaks the rule would get
a spare diode. Metal fill is removed and laid again round the new wires.

Revision C
==========

Revision C's RTL is revision B's with a second patch, which make applies
after revision B's. It adds a filter on ``handoff_strobe`` and one
``lock_lost`` flag per channel. Everything else, bank saturation and
``bank_overflow`` included, is as in revision B, and ``INFO`` reads the same.

Strobe filter
-------------

In revisions A and B every cycle with ``handoff_strobe`` high is a strobe, so
a one-cycle glitch on the station's strobe line sends a handoff word, and the
transmit NCO loads it. In revision C a strobe counts only when
``handoff_strobe`` is sampled high at two successive clock edges. The handoff
keeps the first sample in ``strobe_q`` as before and the one before it in
``second_q``, and the take and refuse decisions read ``strobe_q & second_q``
where revision B read ``strobe_q``.

* A strobe high for one cycle is neither taken nor refused. It sends no word
  and sets no flag.
* A strobe high for two cycles is taken or refused at the second sample. The
  word reaches the pins 4 cycles after the edge that first samples the strobe,
  one cycle later than in revision B.
* A strobe held high is taken again after the two busy cycles, as in
  revision B, so it is taken every 3 cycles.
* A refusal also needs two samples.

For a strobe held for cycles 0 and 1, with the handoff enabled and both
channels locked and aligned::

    clk cycle        0    1    2    3    4    5    6
    handoff_strobe   1    1    0    0    0    0    0
    strobe_q         0    1    1    0    0    0    0
    second_q         0    0    1    1    0    0    0
    handoff_valid    0    0    0    0    0    1    0

The enable and the lock and alignment bits are taken as they stand in the
cycle that holds both samples. A strobe line that goes high for one cycle,
low for one and high again gives no strobe, and a station must hold its
strobe for at least two cycles of ``clk``.

Lock-loss flag
--------------

``locked`` can fall and come back between two polls of a channel's
``STATUS``, so software cannot tell from ``locked`` alone that a channel lost
lock. Each channel has one flag, ``lock_lost`` (``lock_lost_q`` in the
register file), read as bit 6 of the channel's ``STATUS``.

The flag is set when that channel's lock detector clears ``locked``, which is
the loop update in which a locked channel's lock count falls to 8. The flag is
set at the same rising edge at which ``locked_q`` falls, so a ``STATUS`` read
that the core performs after that edge returns bit 3 low and bit 6 high. The
lock count also passes 8 on its way up during every acquisition, so the set
is the detector's clear term gated by ``locked_q``. Only a real loss sets it:

* a tracking start, a tracking stop or a new search ends tracking and clears
  ``locked`` without setting the flag,
* a core reset clears both,
* a channel that has never locked never sets it,
* one channel's loss sets only that channel's flag.

Software clears the flag by writing the channel's ``STATUS`` with bit 6 set
(0x0000_0040, for example). The clear is decoded from the core half's
crossing registers, as every other write. Writing 0 to bit 6 has no effect,
and a write of 0x8000_0040 clears both flags of the word. If a loss sets the
flag in the same core cycle as a clear, the flag stays set, as for every W1C
bit. The flag is reset by the core reset, and ``presetn`` does not reach it.

The two flags are scan flops on an ungated leaf of the ``clk`` tree, which are
spare scan flops of the base and already in their chains.

Layout of revision C
--------------------

The layout of revision C is made by a second ECO script on revision B's
routed layout, in wires and vias alone, with the base's general spare
modules (see Spare cells). No cell is added, removed, resized or moved
against revision B, and the macros, the clock tree and the power grid stay
as they are.

========================== ==================================================
change                     spares
========================== ==================================================
``second_q``               the scan flop of ``module_6``, about 290 um from the east pins
strobe AND                 the AND2 of ``module_6``
``lock_lost_q``            the scan flop of each of the two modules in the north gap
loss set, far and near end a spare ``buf_4`` at each end of each channel's set net
clear decode               the request group's last ``and3_1``, ``nand3b_1`` and ``and2_1``, and module NAND2 and inverters
read into bit 6            the response group's spares and module gates
========================== ==================================================

The set of each flag is taken at the lock flop as ``Q & ~D`` with that
channel's tracking start, tracking stop and search start masked, since each
of those forces ``D`` low. The clear is ``and3`` of the ``STATUS`` word access,
``request_write_q`` and ``request_data_q[6]``, qualified by each channel's
page. Revision B's clear nets hold bit 31 and cannot serve, and ``pwdata`` is
on ``pclk``. The filter's AND2 feeds the handoff's take clock gate, so that
path ends at a clock-gating check. A new endpoint that misses hold at ff gets
a spare delay cell, and an antenna that a change of layers cannot mend gets a
spare diode.

Details of operation
====================

These rules follow from the RTL as built. The model and the testbench take
them as part of this specification.

Channel timing
--------------

* The carrier NCO, the code NCO and ``h`` run from reset. While a channel is
  idle or searching, its code rate is ``CODE_RATE_NOMINAL`` and its frequency
  word is ``SEARCH_FREQ``. A stop or a search start returns both, and clears
  the lock counter and ``locked``.
* An epoch is a wrap of ``h``. The reset state is not an epoch, and neither
  is the reset of ``h`` at a tracking start, which begins the first tracked
  period with parity 0, even when it falls on a wrap of ``h`` (code seeds 0
  and 1023).
* The decimated sample reaches the correlators 4 cycles after the code NCO
  carry, and the epoch pulse comes 3 cycles after the last sample of a
  period. The loop words are read during the 26 cycles after an epoch, so a
  write of ``LOOP_CONFIG`` or ``LOCK_CONFIG`` then may take effect in part.
* The lock counter saturates at 0 and 31.

Aligner
-------

* ``IP`` of 0 counts as positive. The first period after a start only sets
  the reference sign.
* A pass starts once ``W`` soft symbols have been written since the start of
  tracking, and an offset takes part only when its whole window was written
  since then. A new symbol, a start or the end of tracking drops a pass in
  progress, and its result is lost.
* A pass ends within 8,000 cycles of the epoch that ends its symbol, plus one
  cycle for each message word accepted meanwhile. With all 64 slots valid,
  ``W`` = 32 and both aligners passing together, it takes 7,371 cycles.
* The aligner's count of symbols is 0 after a start and advances one cycle
  after each epoch that ends a symbol. The index that the channel count
  shows is in step with the carry instead (section *Handoff* below).
  ``ALIGN_STATE`` shows the best magnitude of the last
  completed pass (0 when no slot was valid). The sign, slot and offset change
  only when a match is accepted.

Message store
-------------

* The slot pointer moves on only when a message is complete, so a dropped
  message leaves its slot to the next one. Words after the eighth are
  dropped, and the word count then reads 0.
* ``msg_ready`` rises at the first clock edge after the core leaves reset.

Handoff
-------

* Every cycle with ``handoff_strobe`` high counts as a strobe. A strobe in the
  two cycles after one is taken is ignored, and so is a strobe during a core
  reset, which sets no refusal. A word reaches the pins 3 cycles after the
  edge that samples the strobe. Revision C counts only a strobe sampled at two
  successive edges (see Revision C).
* The channel count moves at the code NCO carry, but the aligner counts a
  symbol only one cycle after the epoch that ends it, several cycles later.
  From a carry that starts a symbol until that count or the symbol phase
  moves, and in the cycle in which a symbol end is pending, the aligner gives
  the index one on. The second case matters at an epoch that confirms a
  transition, moves the symbol phase and ends a symbol at once (with
  ``persistence`` 2, for example): the new phase applies from the next edge,
  one cycle before the count moves, and the carry before that epoch did not
  start a symbol under the old phase. The handoff snapshot and
  ``CODE_STATE`` both take this index, so a strobe in that window gets the
  same word as one a little later, and a read never mixes two symbols. The
  window holds whenever the channel tracks, aligned or not. Only a carry
  after the first tracked period opens it, because no symbol ends before the
  first epoch after a start, and the parity changes of a start are not
  carries.

Register bridge
---------------

* An access takes 7 or 8 ``pclk`` cycles from its setup phase on an idle
  bridge, and up to 9 right after another (port interface, section *APB
  port*). While the core is in reset, the APB half
  ends an access with ``pslverr`` in its fourth cycle. Accesses that start up
  to about 3 ``pclk`` cycles after ``rst_n`` rises may still end that way.
* A ``paddr`` with bit 0 or 1 set counts as unlisted. An access that ends with
  ``pslverr`` returns ``prdata`` 0.

SRAM wrappers
-------------

A read requested in cycle ``n`` is on the wrapper's ``read_data`` from cycle
``n + 2`` and held until the next read.

Floorplan
=========

The outline is a 2:1 rectangle. The SRAMs alone fill about two thirds of it,
so the 46% utilization of the requirements is read as standard-cell area over
the core area that the macros leave free::

    core area = macro area + cell area / 0.46
              = 1,829,239 um2 + 464,984 um2 / 0.46  = 2,840,074 um2
    core      = 2,383.72 x 1,194.08 um (width sqrt(2 x area), snapped to sites and rows)

The seven macros stand in two rows with their port 0 faces towards a central
west-to-east channel, which holds nearly all the logic:

===== ============================================================ ==================
row   macros, west to east                                         orientation
===== ============================================================ ==================
north down even bank, down odd bank, message store                 R0 and MY (pins face south)
south load even bank, load odd bank, down history, load history    MX and R180 (pins face north)
===== ============================================================ ==================

Within a row the macros are mirrored in pairs, so two faces with port 0
control pins share one gap of 35 um (30 um would leave rows too narrow for
taps), and the tied-off port 1 faces abut across 5 um. The south row then
needs 2,351.8 um, less than the core width, so the area rule sets the width.
The north row leaves about 300 um between the down odd bank and the message
store, where the APB slave, the register file and the message loader sit
under their pins. The channel between the rows is 331 um high.

Each macro has a 10 um keep-out ring, no row runs under a macro, each
``addr0`` bit is driven by its own ``inv_16`` within about 14 um of its pin,
and the macro's port 0 clock gate stands at its ``clk0`` pin.
Each bank's read capture flops and write-data group sit beside its data pins,
and the bus pipe's two stages sit at the west and east pins.

The placed density must stay at or under 60% in every 60 um bin, because a
routed density of 68% routed clean on met1 to met4 and 74% did not. The 46%
rule counts the keep-out rings and the blocked gaps as free area, so the rows
that cells may use hold about 53% of their area in cells on average. Global
placement aims at 0.53, and the placer meets that in its own bins, but repair
then sizes and buffers, so a few 60 um bins still end over 60%. After legal
placement, the cells at the edge of each bin over 58% move a few microns into
its least dense neighbour and are legalized again, for up to ten rounds.
``make density-check`` fails on any bin over 60%.

Pins are on the sides of their interfaces: ADC, ``bus_in``, ``clk`` and
``rst_n`` on the west, ``bus_out`` and the handoff on the east, APB,
``pclk``, ``presetn`` and the message port on the north, scan and test on the
south. The supplies run on met5 across the block, and signals use met1 to
met4.

Timing budgets
==============

At the slow corner (ss, 1.60 V, 100 C) with 5% OCV and 0.37 ns of setup
uncertainty, a register-to-register path has about 10.5 ns for logic and
wire out of the 12.219 ns period. A full adder or a 4-input mux costs about
1.2 ns there, so a stage holds at most about eight such levels. The mixer's
multipliers use the two cycles that each sample allows, the decimated sample
is registered again for each group of eight correlators so that no net drives
more than about 20 loads, and the carrier NCO adds in one cycle.

The SRAMs give their read data after the falling edge of their clock, so a
read leaves about half a period, less the macros' access time, to reach the
capture flop at the pins. No logic stands between the pin and that flop. The
bank sum registers before ``din0`` keep 4 ns of slack at ss for the change
order's saturation logic, and the flow's own SDC bounds those paths to the
period less 4.37 ns. The saturation chain takes about 2.8 ns, its flag flop
has a longer setup than a sum register, and on an ungated leaf it can be
clocked 0.4 ns before the gated flops that start these paths. With 3 ns the
flag missed setup by 0.06 ns in run 37.

SRAM corners
------------

The SRAMs come with a typical view only (tt, 1.80 V, 25 C), so their delays
and timing checks at ss and ff are scaled from it. We take the factors from
the kit's own standard cells, whose delays and checks move between the same
corners. ``scripts/sram_derates.py`` reads the first table entry (smallest
slew and load) of a few arcs in the three Liberty files and prints:

.. list-table::
   :header-rows: 1

   * - cell and arc
     - tt (ns)
     - ss (ns)
     - ff (ns)
     - ss / tt
     - ff / tt
   * - ``dfxtp_1`` CLK to Q, rise
     - 0.2692
     - 0.5657
     - 0.1657
     - 2.10
     - 0.62
   * - ``dfxtp_1`` CLK to Q, fall
     - 0.2652
     - 0.5234
     - 0.1689
     - 1.97
     - 0.64
   * - ``dfxtp_1`` D setup, rise
     - 0.0508
     - 0.1228
     - 0.0276
     - 2.42
     - 0.54
   * - ``dfxtp_1`` D setup, fall
     - 0.1033
     - 0.2602
     - 0.0643
     - 2.52
     - 0.62
   * - ``dfxtp_1`` D hold, rise
     - -0.0285
     - -0.0676
     - -0.0163
     - 2.37
     - 0.57
   * - ``dfxtp_1`` D hold, fall
     - -0.0468
     - -0.0969
     - -0.0346
     - 2.07
     - 0.74
   * - ``buf_1`` A to X, rise and fall
     - 0.0491, 0.0593
     - 0.0916, 0.1094
     - 0.0327, 0.0392
     - 1.87, 1.84
     - 0.67, 0.66
   * - ``inv_1`` A to Y, rise and fall
     - 0.0203, 0.0144
     - 0.0309, 0.0252
     - 0.0152, 0.0099
     - 1.52, 1.76
     - 0.75, 0.69

The late derate of each kind is the largest ss / tt ratio rounded up to 0.05,
and the early derate the smallest ff / tt ratio rounded down:

============== ===== =====
SRAM derate    late  early
============== ===== =====
cell delay     2.15  0.60
timing check   2.55  0.50
============== ===== =====

The func, shift and layout SDCs apply them to both SRAM cells at every corner,
in place of the cells' 5% OCV. One factor for every corner is conservative
where it is larger than needed: the late factors also stretch the SRAMs'
delays and setup checks at tt and ff, and the early delay factor shrinks
their delays at tt and ss. The access time of 0.38 to 0.53 ns grows to 0.82
to 1.14 ns at ss, and the setup check of 0.103 ns to 0.263 ns.

The early check factor applies in the layout's SDC only. The SRAMs' hold
requirement is negative (-0.056 ns), so the factor of 0.50 makes it less
negative, which is the safe side. Sign-off's constraint check reads any
early check factor under 1 as easing the hold checks, so the func and shift
SDCs leave the SRAMs' hold checks at the typical value. At ff the kit's
ratio would make them up to 26 ps tighter, which the worst hold slack at an
SRAM input covers (run 11).

The macros' input pins are characterized for slews up to 40 ps, which no
cell meets at ss over a routed wire. The switching inputs (``addr0``,
``din0``, ``csb0``, ``web0`` and ``wmask0``) are therefore held to a design
limit of 0.1 ns. The timer takes no transition limit on a pin, so
``make macro-pin-check`` reads the routed slews at the slow corner and fails
over the limit. Each ``addr0`` pin has a size-16 inverter with a buffer at
the pin, and each switching ``din0``, ``csb0`` and ``web0`` pin a size-8
buffer of its own. The ``wmask0`` pins are tied. Port 1 of every SRAM is tied
off too: ``csb1`` high, ``clk1`` low and ``addr1`` low. Those pins never
switch, so their slews of up to 0.12 ns (``addr1``) set no timing and they are
listed as macro pins in the sign-off configuration. The ``clk0`` pins are held
by the clock checks.

Port budgets count from the mean clock arrival at the block's registers:
ADC and message port 4.9 ns, pass-through bus 6.1 ns, handoff 5.5 ns, APB
9 ns and scan 10 ns (in the shift mode), with 0 ns as the least delay. The
crossings between ``clk`` and ``pclk`` are bounded to one core period with
``set_max_delay -ignore_clock_latency`` and have no hold check.

Timing exceptions
-----------------

Each mode's constraints hold seven exceptions, 14 in all: one case analysis
and six path exceptions. Every path exception starts at a reset pin or
crosses between ``clk`` and ``pclk``. No register-to-register path inside one
clock is excepted, and there is no multicycle path and no full false path, so
no exception needs a proof or a testbench assertion. The path-class script
(``make path-classes``) counts the endpoints under each exception from the
constraints as the timer reads them back, and it fails when an excepted path
runs from a register to a register of the same clock. The counts below are
from its run on the routed layout (run record *Worst paths by class and
excepted endpoints*).

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 32 30

   * - mode
     - exception
     - endpoints
     - what it covers
     - reason
   * - func
     - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     -
     - the scan enable of every scan flop and clock gate, and the select of
       the reset synchronizers' bypass
     - Both pins are low in operation, so the mode times the block as it
       runs in the field.
   * - func
     - ``set_max_delay`` of one core period, ``-ignore_clock_latency``, from
       ``rst_n`` and ``presetn``
     - 7
     - ``RESET_B`` of both flops of ``u_core_reset_sync`` and
       ``u_apb_reset_sync``, and the pin input of each synchronizer's
       test-mode bypass mux, where the case analysis ends the path
     - The reset pins are asynchronous and carry no input delay. Assertion
       acts at once and release is retimed by the synchronizer, so only the
       wire from the pin is bounded.
   * - func
     - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - 7
     - the same pins
     - A pin reset has no hold or removal relation to either clock. The
       second stage of the synchronizer retimes the release.
   * - func
     - ``set_max_delay`` of one core period, ``-ignore_clock_latency``, from
       ``clk`` to ``pclk``
     - 35
     - ``prdata_q`` (32) and ``pslverr_q`` of the APB half, loaded from the
       held response, and the first stages of ``u_acknowledge_sync`` and of
       ``u_regs.u_apb.u_core_reset_sync``
     - The response words are held until the acknowledge has crossed its
       two-flop synchronizer, so they are read only once settled. The bound
       keeps the skew between the bits of a word under one core period.
   * - func
     - ``set_max_delay`` of one core period, ``-ignore_clock_latency``, from
       ``pclk`` to ``clk``
     - 269
     - the first stages of ``u_request_sync`` and
       ``u_regs.u_file.u_apb_reset_sync``, and 267 register-file flops loaded
       from the held request address and data (``search_freq_q``,
       ``response_data_q`` and the other written registers)
     - The same handshake in the other direction: the request words are
       held until the request has crossed.
   * - func
     - ``set_false_path -hold`` from ``clk`` to ``pclk``, and from ``pclk``
       to ``clk``
     - 35 and 269
     - the same endpoints as the two bounds above
     - Hold between asynchronous clocks has no meaning at a synchronizer's
       first stage, and the held words are read only after the handshake.
   * - shift
     - ``set_case_analysis 1`` on ``test_mode``
     -
     - the reset synchronizers, which then pass the pin resets straight
       through, while ``scan_en`` stays free with its 10 ns input delay
     - The tester drives the resets directly during scan.
   * - shift
     - ``set_max_delay`` of one shift period, ``-ignore_clock_latency``, from
       ``rst_n`` and ``presetn``
     - 1,810
     - 1,807 asynchronous reset and set pins, reached through the
       test-mode bypass, the D pins of the bridge's two cross-domain reset
       synchronizers, and one bypass mux input
     - The resets are held steady while the chains shift, and only the wire
       from the pin is bounded, as in func.
   * - shift
     - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - 1,810
     - the same pins
     - As in func.
   * - shift
     - ``set_max_delay`` of one shift period, ``-ignore_clock_latency``, from
       ``clk`` to ``pclk``
     - 170
     - the bridge endpoints of func except the APB half's core-reset
       synchronizer (34), which takes ``rst_n`` directly here, and the
       ``SCE`` pins of the 136 ``pclk`` flops
     - For the bridge as in func. ``scan_en`` has an input delay against
       each clock, and the one against ``clk`` reaches the ``pclk`` chain
       across this crossing. The delay against ``pclk`` gives those pins
       their own setup and hold checks.
   * - shift
     - ``set_max_delay`` of one shift period, ``-ignore_clock_latency``, from
       ``pclk`` to ``clk``
     - 9,357
     - the bridge endpoints of func except the core half's APB-reset
       synchronizer, which takes ``presetn`` directly here (268), and the
       ``SCE`` pins of the ``clk`` flops and clock gates (9,089)
     - For the bridge as in func. ``scan_en``'s delay against ``pclk``
       reaches the ``clk`` flops across this crossing, and its delay
       against ``clk`` times them.
   * - shift
     - ``set_false_path -hold`` from ``clk`` to ``pclk``, and from ``pclk``
       to ``clk``
     - 170 and 9,357
     - the same endpoints as the two bounds above
     - As in func.

Summed over the exceptions, as sign-off counts them, the endpoints number 622
in func and 22,674 in shift, 23,296 of the 50,555 timed endpoints (run 13).
Most of the shift mode's are the ``SCE`` pins, which ``scan_en`` reaches
from both of its input delays, and every one of them is timed against its
own clock as well.

The layout's own constraints, which sign-off does not read, leave
``scan_en`` and ``test_mode`` free. They bound the paths from those two pins
to three core periods, which the shift mode then times at the 40 ns period,
and they hold the bank sum paths to the period less 3.37 ns, as above.
Neither is a multicycle or false path.

Clock gating and scan
=====================

Gated branches come from ``clock_gate`` instances in the RTL, each with
``scan_en`` as its test enable. A gate is enabled in every cycle in which a
register or macro behind it can change, so gating never changes the function.

=================================== ============================================ ==========================
gate                                enable                                       clocks
=================================== ============================================ ==========================
each front end                      a sample in any stage, or a dump             NCO and stage valids
each front-end stage (five)         that stage's valid                           the stage's data registers
each group of eight correlators     samples moving, a transfer or a dump         the correlators
tracking correlators                a correlating channel                        the correlators
each aligner                        a pass, or the period after an epoch         the soft-symbol registers
each SRAM, port 0                   the select that drives ``csb0``              the macro's ``clk0``
each SRAM's read capture            the read one cycle earlier                   ``rdata_q``
loop filter datapath                an update in progress                        operands, products, sums
loop filter integrators             an update, or a track start                  integrators, last prompts
handoff snapshot, differences, word the cycle that loads each                    each stage's registers
register file                       a common write, a channel write, a response  configuration, response
=================================== ============================================ ==========================

The SRAMs charge their full internal power on every ``clk0`` edge, selected or
not, so port 0 sees an edge only in a cycle that presents an access. Its gate
stands at the ``clk0`` pin and latches the select while the clock is low, so
the enable has exactly the timing of ``csb0``. The macro still samples at the
rising edge and reads or writes at the falling edge of the same pulse.

Every flop is a scan flop. The chains are stitched by location after global
placement, 16 on ``clk`` and one on ``pclk``, each of at most 600 flops. Once the
clock tree is built, each core chain starts and ends on the flop, among its
first and last 24, whose clock arrives nearest the mean. The scan port budgets
count from that mean, and a leaf can come several hundred picoseconds early
or late against it. The
spare flops are stitched with the rest, and revision B's flags are two of
them, so both revisions have the same chains. No chain mixes clocks or ends on the first stage of a synchronizer. The
scan ports stand in the RTL with ``scan_out`` tied low.

Spare cells
===========

Release 1.2 lays revision A out with spare cells, so that a change order that
comes after the base masks can be made by changing wires and vias alone. The
spares are sized from release 1.1's change order, which added 191 cells on
that base, with at least a quarter more of each kind in each group, and placed
where that change order put its logic.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - group
     - place
     - cells, each count of a kind
   * - ``bank_<channel>_<bank>``, four
     - two rows beside the bank's write-data group, on the channel side, the
       OR gates evenly along the group in the nearer row
     - 40 ``or2b_1`` (saturation), 2 ``nand2_1``, 2 ``maj3_1`` and 2
       ``inv_1`` (carry), 3 ``buf_8`` (carry spread and a repeater), 7
       ``buf_4`` (SRAM data drivers), 2 ``dlygate4sd3_1``, 3 ``diode_2``
   * - ``between_<channel>``, two
     - at the channel mouth of the gap between the channel's two banks
     - 2 ``mux2i_1``, 2 ``and2_1``, 2 ``a21o_1``, 2 ``sdfrtp_1``, 3 ``buf_8``
       (the flags' near ends), 3 ``buf_4``, 2 ``dlygate4sd3_1``, 2
       ``diode_2``
   * - ``regs_request``
     - round the APB request flops
     - 3 ``nor4_1``, 2 ``nor2_1``, 3 ``and3_1``, 2 ``and4b_2``, 2
       ``and2_1``, 3 ``nand3b_1``, 3 ``and2b_1``, 4 ``buf_4``, 3 ``buf_8``,
       2 ``dlygate4sd3_1``, 2 ``diode_2``
   * - ``regs_response``
     - round ``response_data_q``
     - 2 ``and2b_1``, 4 ``a21o_1``, 3 ``and3_1``, 2 ``or2_1``, 3 ``buf_8``
       (the flags' far ends), 2 ``dlygate4sd3_1``, 2 ``diode_2``
   * - ``lock``
     - round the two lock flops of the loop filter
     - 2 ``o21ai_1``, 2 ``a21oi_1``, 2 ``or2_1``, 2 ``nor2_1``, 2
       ``nand2_1``, 2 ``inv_1``, 2 ``buf_4``, ``dlygate4sd3_1``,
       ``diode_2``
   * - ``module_<n>``, nine
     - seven along the middle of the channel at a 300 um pitch, two in the
       north gap
     - 2 ``inv_1``, 2 ``nand2_1``, 2 ``nor2_1``, ``and2_1``, ``or2_1``,
       ``xor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_4``,
       ``dlygate4sd3_1``, ``diode_2``, ``sdfrtp_1``

The counts come from release 1.1's change order as follows. Each bank took
32 OR gates, one NAND, one majority gate, one inverter and one carry-spread
buffer, and the busiest bank took five of the nine SRAM data-driver buffers.
Each channel took one ``mux2i_1``, one ``and2_1``, one ``a21o_1``, one flag and two
buffers on the taps of its bin count, beside the gap. The register file took
two ``nor4_1``, one ``nor2_1``, two ``and3_1``, one ``and4b_2``, one ``and2_1``,
two ``nand3b_1`` and two ``and2b_1`` for the decode and the clear, and one
``and2b_1``, three ``a21o_1``, two ``and3_1`` and one ``or2_1`` for the read
and the response's next state. Each of the flags' four long nets had a size-8
buffer at both ends. That change order needed no delay cell and one diode, so
each group keeps two of each for hold and antennas.

The decode and clear gates stand beside the request flops, because a gate at
the status register would load the request address flops with a long wire
that a metal-only change cannot buffer. Release 1.1's first try broke the
slew limit on six address flops in that way. Each channel's flag, its next
state and the channel's set gates stand together between the banks, so the
set path keeps the slack it had in release 1.1.

The ``lock`` group serves revision C's lock-loss set, which rebuilds a lock
flop's next state from the inputs of its gate. Those inputs come from small
gates, so they must not run far. In the layout of run 37 the lock flops lay
200 um from the nearest general module, and the set missed setup by 1.1 ns.

Every spare name starts with ``spare_`` and names its group. Each spare gate
input goes to the ``LO`` output of a ``conb_1`` of its group, one tie cell for
about 16 inputs, placed among the spares it ties, and every spare output is
open. Each spare flop has ``D`` tied, its clock from the ``clk`` port before
the tree is built, so that the tree hangs it on an ungated leaf, the core
reset that most ``clk`` flops take, ``scan_en``, and ``SCD`` and ``Q`` in the chain
that stitching gives it by location. The spares are placed FIRM in free sites
after the first global placement, with a free site on either side (two in
the clusters), outside the placement groups' regions and 2 um clear of the
macros. Placement, repair and legalization then flow round them. The spare
gates and tie cells are dont-touch from insertion. The spare flops become
dont-touch after the hold repair of the routing stage, because a dont-touch
cell refuses the connections that stitching and the tree make.

The spares take 3,970 um2 (546 cells, of which 59 are tie cells), counted in
sign-off's ``cell_area_um2``, which must stay within release 1.0's 506,222
um2. The general modules take 124 um2 each, so nine of them fit beside the
islands with a reserve for the relaid base.

RTL freeze
==========

The RTL is frozen at commit 7c57aa0 ("Add the self-checking testbench and
pass all ten runs in sign-off"), with 34 correlators. Later RTL changes need
a reason from a sign-off report, a review finding or a failing test.
Revision B is not such a change, because its patch is applied to a copy and
the frozen sources stay as they are.

At freeze the synthesized standard cells, with every flop counted at its scan
twin, take 464,984 um2 (run 05). The 46% rule then gives a core of 2,383.72 x
1,194.08 um and a die of 2,394.76 x 1,204.96 um, with a 5.52 um margin round
the core. The area rule sets the width: the south macro row with its gaps
needs 2,351.8 um. The control gaps are 35 um rather than 30, because rows
narrower than that get no tap.

The outline stays at these figures after the freeze. The floorplan sizes the
core from the frozen cell area rather than from the latest synthesis, so a
later RTL change moves no macro, row or strap.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 0d07830
     - the handoff takes the aligner's symbol index one on from a code NCO
       carry that starts a symbol until the index moves
     - a failing test: the ``review2`` run's strobes one sample into a symbol
       got a symbol field one too low on both channels (the second review's
       case on strobe timing)
   * - 973b4e2
     - each SRAM's port 0 clock passes a clock gate opened by the select
       that drives ``csb0``
     - the power report of release 1.0: the SRAMs' Liberty took 14.48 mW of
       the 40.3 mW beside the fixed 35 mW, because every ``clk0`` edge costs
       the same whether the macro is selected or not
   * - 6fba6ec
     - the loop filter's datapath and integrators, the handoff's snapshot,
       differences and word, the register file's configuration and response,
       and the front end's data stages each take a gated clock
     - the power report of release 1.0: these units' flops led the list after
       the SRAMs (``u_track`` 2.18 mW, ``u_regs`` 1.31 mW, ``u_front_load`` and
       ``u_front_down`` 1.11 and 1.07 mW, ``u_handoff`` 0.88 mW) while loading
       in a few cycles in thousands, and the front ends' shared gate was open
       nearly always
   * - 4497a46
     - each SRAM wrapper's read capture takes a clock gated by the pending
       read
     - a failing timing class: the capture's hold multiplexer left the
       half-cycle read at +1.804 ns at ss, against the +3 ns it must keep
