=====================================
Reference model and test vectors
=====================================

The reference model in ``model/`` is a Python description of the uplink
synchronizer, written from the specification with the standard library and
numpy only. It computes what the testbench expects of the block, and it also
generates the ADC samples that ``tb/signal_source.sv`` drives, so that both
sides start from exactly the same signal.

What the model covers
=====================

Most of the block is modelled bit for bit:

* the signal source (``model/signal_source.py``), a sample-for-sample twin of
  ``tb/signal_source.sv``,
* the SBAS code generator (``model/sbas_code.py``) with the G2 initial states
  of the PRNs that the tests use, typed in from RTCA DO-229, Appendix A, and
  checked against their G2 delays by running the G2 register,
* the K=7 rate 1/2 encoder with generators 171 and 133 octal
  (``model/message_code.py``),
* the carrier NCO, mixer table, decimator, code NCO and half-chip counter,
* the search: group sums, energies, bank words after each sweep with the
  first-sweep rule and the bin 1,022 rule, and the peak,
* the loop equations for one period from given early, prompt and late sums,
  and the lock counter,
* the symbol aligner (transitions, soft symbols, history, the 16-offset
  correlation) and the handoff word.

These pieces are joined in ``ChannelModel``, which runs one channel from its
ADC samples to its channel count. The closed tracking loop is as exact as the
moment at which a new code rate and carrier word take effect. The interface
gives the block's timing (section *Requests that meet*): the new code rate
from the 9th sample after the one that ends the period and the carrier word
from the 11th, at one sample every two cycles. The model takes one latency
for both words as a parameter, counted in samples from the one after the
epoch. The generator takes the expected values from a run at 7 and runs every
scenario again at 0 and at 3,000 samples. Search results and register states
must come out the same in all three runs, and the handoff words must stay
inside the tolerances given below.

The best magnitude in ``ALIGN_STATE`` is the one field that the model cannot
always define. It comes from soft symbols, and the model's loop is not
cycle-exact (its handoff words differ from the block's by a few units of the
code and carrier fields), so a soft symbol near a step of the symbol shift
can come out one off. A check therefore compares the magnitude only where the
runs at 7 and 0 agree. At 3,000 samples, far beyond the interface's latency,
several passes in ``costas`` and ``review2`` give a magnitude one lower
(for example 306 against 307), and those checks still compare it, because the
testbench finds the block's value equal to the run at 7 there. In the scenarios as they stand no check
leaves the magnitude out. The slot, offset and sign keep the last accepted
match across a start or stop of tracking, as the specification says, so they
are compared at every check.

The model has no cycle timing of its own, so it decides from the samples
whether an aligner pass is still running when something cuts it. A valid
slot keeps a pass busy for 50 to 100 cycles, and a burst of message words
(event ``BURST``) holds it for as long as the burst lasts. A register write
reaches the core within 40 cycles of its sample, and a burst takes the port
within 10. A start, a stop, a search start or the next symbol drops the pass
if it comes early enough, leaves it if it comes late enough, and the model
refuses a scenario in which it comes in between, or in which a burst starts
in between. No check follows a burst within 8,000 samples, and the generator
refuses a cut whose lost result would leave ``ALIGN_STATE`` and the sign as
they were.

Revisions
---------

The model describes both revisions of the block. ``Settings.revision`` is
``"A"`` (the default, the frozen design) or ``"B"`` (the change order), and a
scenario passes it on from ``Scenario(name, revision=...)``. In revision B a
bank update whose sum passes 2^32 is written as 0xFFFF_FFFF, the search keeps
the bins of such writes in ``Search.saturated``, and the channel's
``bank_overflow`` flag is set after the epoch whose dump saturated. A write of
the channel's ``STATUS`` with bit 31 set clears it. The model is not cycle
accurate, so it has no view of a clear that meets a saturating write, and the
testbench checks that case on its own (below). A ``STATE_CHECK`` of a revision B
scenario also compares bit 31 of ``STATUS``. Every scenario of revision A gives
the same records when it is run as revision B, because none of them saturates.

In the saturate run the testbench probes the downlink's flag during the dumps
of periods 5 to 12, each of which saturates bin 71 and follows a clear of the
flag in the scenario. Before each probe it stretches a low phase of ``pclk``
so that ``pclk`` rises at one fixed time after a ``clk`` falling edge, a whole
number m of ``clk`` periods after the epoch. Every probe therefore meets the
same phase of the two clocks, and an access started at m + 1 is performed in
the core exactly one cycle after one started at m. Reads back to back over the
first dump, then one read a dump that halves the interval, find the first m
whose read sees the saturating write (12 in the RTL). A clear at m - 1 must
then leave the flag set, and a clear at m in the last dump must clear it.
Since these two clears are performed one cycle apart, the first one was
performed in the cycle of the saturating write, and the run fails when either
result is missing or wrong.

Revision C is revision B with two changes, and ``Settings.revision = "C"``
turns both on. ``HandoffPort`` models the take and refusal of strobes edge by
edge: in revisions A and B every high sample counts, and in revision C a
strobe counts only at the second of two high samples in a row, so a one-cycle
strobe is neither taken nor refused and a word comes 4 edges after the first
sample. A taken strobe keeps the port busy for two more edges in every
revision, so a held strobe is taken every 3 cycles. The scenarios do not use
this class, since their strobes are judged by the sample, but the self-test
checks it and the testbench's handoff monitor follows the same rule. Each
channel's ``lock_lost`` is set when the lock counter falls to 8 while
``locked`` is high, which a start, a stop or a search never does, and a write
of ``STATUS`` with bit 6 set clears it. A state check of a revision C
scenario also compares bit 6.

The lock_lost run places its own strobes and accesses around two epochs of the
load channel. With its strobe held over the epoch at which the load channel
locks second, the first word marks the first edge at which the block is
ready, 21 cycles after the source issues the epoch's last sample in the RTL.
In the window that follows, writes of ``CONTROL`` that enable handoff, placed
as in the saturate run, meet strobes moved edge by edge, which shows how many
cycles after its place a write takes effect (7 in the RTL). At the epoch of
the loss the testbench then places a clear of bit 6 to take effect at the
edge at which the block stops being ready, and counts a strobe at that edge.
The strobe must be refused, so ``locked`` fell by that edge, and the flag must
stay set, so the clear did not come after the set. Both hold only if the two
met in one cycle and the set won.
The downlink's loss later in the run is not timed. State checks just after
it, and after each write to its ``STATUS``, show its flag set by the loss and
cleared only by a write of bit 6 to its own page.

``model/self_test.py`` checks the code generator against published GPS C/A
facts (IS-GPS-200, Table 3-Ia: the first ten chips of PRN 1 are 1440 octal,
with G2 delay 5) and the other parts against hand-worked cases. It closes with
a line such as ``14 passed, 0 failed``.

Running the generator
=====================

The scenarios are Python files in ``tests/cases/``, one per scenario, with the
shared machinery in ``tests/cases/scenario.py``. The generator runs the model
over each one and writes ``tests/cases/<name>.hex``::

    python3 tests/cases/generate.py              # every scenario
    python3 tests/cases/generate.py costas       # one scenario
    python3 tests/cases/generate.py --check      # fails if a file is out of date
    python3 model/check_source.py                # simulator against the Python twin

The generator is deterministic and takes about five seconds. Besides writing
the files, it refuses a scenario that would make a fragile test: a false
match (a window of the transmitted symbols, in either pairing of the periods,
that equals the first symbols of a stored message anywhere but at its start),
an accepted match with less than 3% margin above the threshold or a rejected
one less than 3% below it, a symbol phase that settles less than a symbol
before the message boundary, a strobe within one period of a change in lock
or alignment, or a register read within 2,000 samples of an epoch. For the
revision C events it also refuses an EPOCH whose epoch does not change the
channel's lock and the block's readiness as its role says, or that an epoch
of the other channel comes within 2,000 samples of, a READY window in which
either channel's state changes, and any event inside a READY window.

``model/check_source.py`` builds ``tb/signal_source.sv`` with Verilator and a
small bench (``model/source_check_tb.sv``) that reads a vector file the way
the testbench does, then compares the first and last 2,000 samples of each
channel and a weighted checksum over all samples with the Python twin.

Stimulus
========

The signal source drives one sample every other ``clk`` cycle while ``run``
is high, with ``adc_strobe`` high in the cycle that holds it. Samples are
numbered from 0. All arithmetic is on integers, with ``>>`` an arithmetic
shift that rounds towards minus infinity.

Each channel keeps a code position in half chips (``half``, 0 to 2045) and a
32-bit fraction (``phase``), a carrier accumulator ``theta``, a noise register
and the message state (slot, symbol 0 to 499, period 0 or 1). The programmed
code phase of ``chip`` chips and ``fraction`` 4096ths sets ``half = 2 chip +
(fraction >> 11)`` and ``phase = (fraction & 0x7FF) << 21``. Sample ``n`` is
made from the state before its own step::

    c      = code chip number (half >> 1), from the channel's G2 initial state
    d      = encoded symbol of the message state
    a      = amplitude if (c xor d) == 0, else -amplitude
    p      = (theta + (n >= turn_sample ? 2^31 : 0)) mod 2^32 >> 27
    w      = next 16 output bits of the noise register, first bit in bit 0
    I      = clamp(((a * cos_table[p]) >> 5) + ((signed(w[7:0])  * noise_amplitude) >> 7))
    Q      = clamp(((a * sin_table[p]) >> 5) + ((signed(w[15:8]) * noise_amplitude) >> 7))

``cos_table`` and ``sin_table`` are the mixer tables of the specification, and
``clamp`` limits to -128..127. The noise register is a 32-bit Galois register
shifted right, whose output bit is bit 0 and which XORs ``0x80200003`` into
the shifted value when that bit is 1 (a zero seed counts as 1). After the
sample, ``phase + code_rate`` carries into ``half``, which wraps from 2046 to
0 at the source's own epoch. An epoch toggles the period, a period going back
to 0 advances the symbol, and symbol 500 is symbol 0 of the next slot.
``theta`` adds ``carrier_frequency``.

Symbols are the encoded message bits, a symbol of 0 sent as +1. A message is
encoded with the register started from bits 244 to 249 of the message in the
slot before it, or from zeros if that slot was never set, as the message store
does. A slot that was never set sends 250 zero bits.

The source's tasks, documented at their declarations in ``tb/signal_source.sv``:

===================== =================================================================================
task                  arguments and effect
===================== =================================================================================
``configure_channel`` channel (0 downlink, 1 load), G2 initial state, code chip and fraction, code rate,
                      carrier frequency and start phase, amplitude, noise amplitude and noise seed
``set_message``       channel, slot, the 250 message bits
``start_message``     channel, slot, symbol and period of the next sample
``turn_carrier``      channel, the sample from which half a cycle is added to the carrier
``stop_at``           no sample of this number or later is issued
``restart_count``     counts samples from 0 again, as the model does from reset (the reset run calls it at
                      each release of ``rst_n`` and configures the channels again)
``sample_count``      samples issued since the start or the last restart, which is also the number of the
                      next sample
``wait_count``        waits until ``sample_count()`` reaches the count
===================== =================================================================================

The scenarios use an amplitude of 14 and a noise amplitude of 48. After the
front end this gives decimated samples of about 65 with noise of about 30, so
a prompt sum of about 134,000 and soft symbols of about 65 at a symbol shift
of 12.

Vector files
============

A vector file is 32-bit words for ``$readmemh``, at most 4,096 of them. Its
first line says that it is generated and from which scenario. Words 0 to 15
are the header, then come the events of eight words each, then the records
that the events point to.

====== ============================================
word   header
====== ============================================
0      format, ``0x55530001``
1      number of events
2      word address of the first event (16)
3      sample of the last event
4      number of words in the file
====== ============================================

An event is ``kind, sample, channel, a, b, c, d, record`` with ``channel`` 0
for the downlink and 1 for the load channel and ``record`` the word address of
its record (0 if it has none). Events are sorted by sample. Before each event
the testbench stops the source at the event's sample (``stop_at`` and
``wait_count``), does the event and lets the source go on. A strobe is the
exception: the source keeps running and the strobe is raised in the cycle in
which ``sample_count()`` reaches the event's sample. The source starts only
once the events of sample 0 are done, so the carrier NCO of the block and the
source both start their phase at sample 0, which fixes the carrier offset that
a scenario programs.

==== ============ =================================================================================
kind name         testbench action
==== ============ =================================================================================
1    WRITE        APB write of ``b`` to byte address ``a``
2    LOAD         the record's eight words through the message port, ``msg_last`` on the eighth
3    SOURCE       ``configure_channel`` with the record: G2 state, chip, fraction, code rate, carrier
                  frequency, carrier phase, amplitude, noise amplitude, noise seed
4    MESSAGE      ``set_message`` of slot ``a`` with the record's eight words (bit j in word j >> 5)
5    START        ``start_message(channel, a, b, c)``
6    TURN         ``turn_carrier(channel, a)``
7    SEARCH_CHECK wait for ``search_done``, then compare ``PEAK``, ``PEAK_ENERGY`` and bank words
8    STATE_CHECK  compare the channel's ``STATUS``, ``ALIGN_STATE`` and ``CODE_STATE`` under masks
9    STROBE       one-cycle ``handoff_strobe`` (two-cycle in revision C), then the outcome in the record
10   END          the run is over
11   DROP         the record's first ``a`` words through the message port, ``msg_last`` on the last
12   BURST        messages of ``b`` words, ``msg_last`` on the last, back to back while the source runs
                  up to sample ``a``, then the outcome in the record
13   LEVEL        the channel's signal amplitude becomes ``a`` (``signal_level`` of the source)
14   EPOCH        while the source runs, the testbench times the lock change at the channel's next
                  epoch, at the sample in the record: ``a`` is 1 for the rise that makes the block
                  ready and 2 for a loss of lock
15   READY        while the source runs, the testbench's own strobes and placed writes, which must
                  end by sample ``a``
==== ============ =================================================================================

The records of the checks:

============ ============================================================================================
event        record
============ ============================================================================================
EPOCH        the sample count at the epoch
SEARCH_CHECK bin count ``n``, first bin ``f``, peak bin, peak energy, then the bank words of bins
             ``(f + k) mod 1023`` for ``k = 0 .. n - 1``, read through ``BIN_SELECT`` and ``BIN_ENERGY``
STATE_CHECK  three pairs of mask and value for ``STATUS``, ``ALIGN_STATE`` and ``CODE_STATE``
STROBE       1 if the strobe is taken (0 if refused), word bits [47:32], word bits [31:0], code
             tolerance, carrier tolerance
DROP         the eight words, then the valid slot count and next slot of ``MSG_STATUS`` afterwards
BURST        the valid slot count and next slot of ``MSG_STATUS`` afterwards
============ ============================================================================================

A dropped message and a burst must set ``message_error`` and leave
``MSG_STATUS`` with no words in progress. A burst must also keep a word on
the port in every cycle.

A refused strobe must give no ``handoff_valid`` and must set
``handoff_refused``. A taken strobe must give ``handoff_valid`` within 5
cycles, with a word that matches the expected one within the tolerances. For
the code fields, both words are turned into one count ``((symbol * 2 +
period) * 1023 + chip) * 4096 + fraction``, and their difference, taken modulo
4,190,208,000 into the range of plus or minus half of that, must not exceed
the code tolerance. The carrier fields are compared the same way modulo
65,536. The count is used because a small error near a field's limit moves
every field above it (0.1 chip either side of chip 0 reads chip 0 or chip
1,022 of the period before).

Tolerances
==========

Search results, lock, alignment, slots, offsets, symbols and periods are
exact. Only the code and carrier fields of a handoff word have tolerances,
because they are two tracking loops' view of the source.

======== ================= ===============================================================
field    tolerance         reason
======== ================= ===============================================================
code     256 (1/16 chip)   each delay-locked loop can only see whole samples, so it rests
                           anywhere within about one sample (1/40 chip, 102 units) of its
                           source, and the two channels add, with half a sample for noise
carrier  728 (4 degrees)   each carrier loop's phase error stays under 1 degree rms in the
                           model, and the wider figure leaves room for another update latency
======== ================= ===============================================================

The generator also requires the model's own closed-loop word to fall within
three quarters of each tolerance at both latencies.

Scenarios
=========

Every scenario uses both channels. Lengths are in ``clk`` cycles of running
source, without the time that the testbench spends on register accesses while
the source is stopped.

.. list-table::
   :header-rows: 1

   * - scenario
     - checks
     - cycles
   * - workload
     - a full sweep of all 31 groups on both channels (PRN 135 on both, code phases 612.71 and 145.07 chips, carriers 20 Hz apart), bank words of all 1,023 bins and the peaks, tracking from the peaks, alignment one period apart, one handoff
     - 4,920,816
   * - doppler
     - two neighbouring Doppler bins, 500 Hz apart, two sweeps each over groups 3 and 4: the second search's words are its own energies, not the sum with the first's (a period between the sweeps)
     - 984,080
   * - costas
     - the downlink carrier turned by half a cycle, so its loop locks inverted: a negative sign on the downlink, the half-cycle correction in the handoff word, and the right slot, offset, symbol and period. A message then ends after five words and leaves slot 0 invalid between two valid slots with the old tail in its last word: ``message_error``, ``MSG_STATUS`` and both aligners' state (slot 1 is encoded from zeros)
     - 2,703,392
   * - wrap
     - group 0 alone, then a window from the last group (30) on (two groups, two sweeps, a period between the sweeps), signals at code phases 1,021.7 and 2.1 chips: the 37 bins 1,020 to 1,022 and 0 to 33 against the model, where bins 0 to 33 must still hold the first search's words
     - 656,720
   * - review2
     - refused strobes before lock and while not aligned, a message that was never loaded (no match, ``aligned`` stays low), then a jump to a loaded message with the downlink exactly one period and 1,229/4,096 chip behind the load: five strobes at 10, 100, 500, 1,100 and 1,900 us into a symbol, and one a sample into a symbol on each channel, give the same word (fraction 2,867). A third slot holds a filler. Dropped messages of seven words take the store's port from 60 samples into the load channel's first matching pass, after it has read slot 1, until after the next symbol of both channels, so that symbol drops the first matching pass of each channel and the match comes a symbol later at offset 1. At the end a tracking start on the load channel and a stop on the downlink, each 16 samples into a pass, drop it, and ``ALIGN_STATE`` keeps the match of the pass before
     - 4,346,498
   * - saturate
     - revision B only: chip-aligned signals in bin 71 of the downlink (group 2, one search of 11 sweeps) and bin 350 of the load channel (group 10, two searches of 3 sweeps). The load channel saturates alone in the third sweep of its first search, and the downlink saturates in every sweep from its fourth on, while the other channel's flag stays clear. On each channel, writing 0 to bit 31 or 1 to the other channel's bit keeps the flag, and writing 1 clears it. The saturated word reads 0xFFFF_FFFF and ``PEAK`` names its bin. A new load search leaves the flag set, writes its first sweep over the saturated word without a carry and saturates again in its third sweep, and that flag then stays set to the end and through the downlink's clears. The downlink's flag is cleared before each of its saturating epochs, where the testbench probes it (above), and ``BIN_ENERGY`` reads of the saturated word after the last clear leave it clear. A core reset at the end clears the load channel's flag
     - 984,080
   * - strobe_filter
     - revision C only: chip-aligned signals at the carrier NCO's frequency (PRN 129 on both, chips 761 and 250, amplitude 20, no noise on the load channel), so that both channels lock at their 24th epoch and align on slot 1 before that. In a window of 30,000 samples once both are locked the testbench drives one-cycle strobes, a two-cycle strobe, a strobe held for 10 samples and, with handoff disabled, a one-cycle and a two-cycle strobe, and finds the lag of a placed write (above)
     - 2,100,000
   * - lock_lost
     - revision C only: the strobe_filter scenario without noise on the downlink, with the load channel's lock timed. Both signals go 3,000 samples after the load channel locks. Its count falls to 8 at the 16th epoch after, and the testbench clears bit 6 in the cycle of the loss. The load flag alone is then set, and writes of 0xFFFF_FFBF and 0x8000_0000 to it and of 0x40 to the downlink leave it set, and 0x40 clears it. The downlink, whose count had risen to 25, reaches 8 a period and a half later and sets its own flag alone, which the same writes with the channels swapped leave set and 0x40 clears. A start on the load channel once its signal is back and it has locked again (seed 0, so that it starts again at its next epoch in step with the source), a stop on the downlink once it has locked again, and a search on the load channel once it has locked after its start set neither flag
     - 6,704,880
   * - reset_during_access
     - one sweep over groups 2 and 3 from sample 1,000, with the downlink (PRN 126, chip 120.24) free of noise and carrier offset and the load channel (PRN 131, chip 80.44, 1.5 kHz) with noise. The testbench plays it after a core reset and a restart of the source, and first resets the core twice in later sweeps of the same window with the source started as here, so the words that those sweeps had written would show in the comparison if the first sweep added onto them. Because every period gives the downlink the same energy, a word that a second sweep wrote holds exactly twice the model's word
     - 247,520

In every scenario the match length is 8, the persistence 2 and the symbol
shift 12. The match threshold is fifteen sixteenths of a full match at the
settled soft symbol level (488 or 495, and 690 and 705 in the two revision C
scenarios), so only a window in which all eight symbols agree is taken. The
loop shifts are 2 (code), 4 (proportional), 7 (integral) and 10 (frequency),
and the lock threshold is 200. The revision C scenarios hold the code loop at
its nominal rate with a code shift of 31, so that the epochs stay where the
scenario places its events, and use a lock threshold of 300. A prompt sum is
then about 190,000 with the signal and 0 without it on a channel without
noise, against 76,800 for a good period. The load channel has no noise in
both scenarios, and the downlink none in lock_lost, because noise alone moves
the symbol phase of a channel that has lost its signal, and its aligner then
matches at the wrong symbol.

Bin 1,023 is never written, so the testbench can read it before and after the
wrap scenario and expect no change.
