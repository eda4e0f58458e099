"""Reference model of the uplink synchronizer."""

from dataclasses import dataclass, field

import numpy as np

from message_code import MESSAGE_SYMBOLS, encode
from sbas_code import CODE_LENGTH, chip_signs, code_chips
from signal_source import COS_TABLE, SIN_TABLE

MASK32 = 0xFFFFFFFF
HALF_CHIPS = 2 * CODE_LENGTH
CODE_RATE_NOMINAL = 0x0CCCCCCD
CORRELATORS = 34
GROUPS = -(-CODE_LENGTH // CORRELATORS)
LAST_BIN = CODE_LENGTH - 1
SAMPLES_PER_PERIOD = 40920
OFFSETS = 16
MESSAGE_SLOTS = 64
FRACTION_UNITS = 4096
CODE_MODULUS = MESSAGE_SYMBOLS * 2 * CODE_LENGTH * FRACTION_UNITS

# Cycles that a valid slot keeps a pass busy (least, most), and the most
# cycles from the sample of a register write or of a burst's start to its
# effect in the core
PASS_SLOT_CYCLES = (50, 100)
CUT_WRITE_CYCLES = 40
BURST_START_CYCLES = 10

LOCK_SET = 24
LOCK_CLEAR = 8
LOCK_MAX = 31

# Revision B is the change order: saturating bank updates and the bank_overflow flag. Revision C
# is revision B with the handoff's strobe filter and the lock_lost flag.
REVISIONS = ("A", "B", "C")
SATURATING = ("B", "C")
FILTERED = ("C",)
REPORTS_LOSS = ("C",)
BANK_OVERFLOW = 1 << 31
LOCK_LOST = 1 << 6


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=8):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def saturate_array(values, bits=8):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


# Front end

def mix(in_phase, quadrature, phases):
    index = np.asarray(phases, dtype=np.int64) >> 27
    cosine = COS_TABLE[index]
    sine = SIN_TABLE[index]
    return in_phase * cosine + quadrature * sine, quadrature * cosine - in_phase * sine


def carries_needed(code_phase, rate, count):
    """Samples from now until the count-th carry of the code NCO, that carry included."""
    return -(-((count << 32) - code_phase) // rate)


class FrontEnd:
    """Carrier NCO, mixer, decimator and code NCO of one channel."""

    def __init__(self, source):
        self.source = source
        self.sample = 0
        self.carrier_phase = 0
        self.code_phase = 0
        self.partial_i = 0
        self.partial_q = 0

    def run(self, count, frequency, rate):
        """Process count samples and return the decimated samples that they complete."""
        in_phase, quadrature = self.source.generate(self.sample, count)
        steps = np.arange(count, dtype=np.int64)
        phases = (self.carrier_phase + steps * frequency) & MASK32
        mixed_i, mixed_q = mix(in_phase, quadrature, phases)
        code = self.code_phase + steps * rate
        carry = np.nonzero(((code + rate) >> 32) - (code >> 32))[0]

        total_i = np.cumsum(mixed_i)
        total_q = np.cumsum(mixed_q)
        sums_i = np.diff(np.concatenate(([-self.partial_i], total_i[carry])))
        sums_q = np.diff(np.concatenate(([-self.partial_q], total_q[carry])))
        if len(carry):
            self.partial_i = int(total_i[-1] - total_i[carry[-1]])
            self.partial_q = int(total_q[-1] - total_q[carry[-1]])
        else:
            self.partial_i += int(total_i[-1])
            self.partial_q += int(total_q[-1])

        self.carrier_phase = (self.carrier_phase + count * frequency) & MASK32
        self.code_phase = (self.code_phase + count * rate) & MASK32
        self.sample += count
        return saturate_array(sums_i >> 7), saturate_array(sums_q >> 7)


# Code search

def group_sums(samples_i, samples_q, signs, first_bin, correlators=CORRELATORS):
    """19-bit coherent sums of one group over one code period."""
    half_chip = np.arange(HALF_CHIPS, dtype=np.int64) >> 1
    bins = first_bin + np.arange(correlators, dtype=np.int64)
    replica = signs[(half_chip[None, :] + bins[:, None]) % CODE_LENGTH]
    sums_i = replica @ np.asarray(samples_i, dtype=np.int64)
    sums_q = replica @ np.asarray(samples_q, dtype=np.int64)
    return [signed(int(value), 19) for value in sums_i], [signed(int(value), 19) for value in sums_q]


def energy(sum_i, sum_q):
    return ((sum_i >> 3) ** 2 + (sum_q >> 3) ** 2) & MASK32


@dataclass
class SearchControl:
    sweeps: int = 1
    first_group: int = 0
    group_count: int = 0

    @classmethod
    def from_register(cls, value):
        return cls((value >> 4) & 0xF, (value >> 8) & 0xFF, (value >> 16) & 0xFF)

    def register(self):
        return 1 | (self.sweeps << 4) | (self.first_group << 8) | (self.group_count << 16)

    def window(self):
        # Group numbers are not taken modulo GROUPS: groups past the last one write nothing.
        count = self.group_count if 0 < self.group_count <= GROUPS else GROUPS
        return [self.first_group + step for step in range(count)]

    def sweep_count(self):
        return max(self.sweeps, 1)

    def sweep_gap(self):
        # The replica is wound back to the first group between sweeps. When
        # that takes more than CORRELATORS chips it cannot finish between two
        # samples, and the next sweep waits one code period.
        rewind = (-(len(self.window()) - 1) * CORRELATORS) % CODE_LENGTH
        return 1 if rewind > CORRELATORS else 0

    def periods(self):
        return len(self.window()) * self.sweep_count() + self.sweep_gap() * (self.sweep_count() - 1)


class Search:
    """One search of one Doppler bin: group sums, bank words and peak.

    With saturate set (revision B) a sum above 32 bits is written as all ones,
    and the bins of such writes are kept in saturated.
    """

    def __init__(self, control, g2_initial, banks, saturate=False):
        self.control = control
        self.saturate = saturate
        self.signs = chip_signs(code_chips(g2_initial))
        self.banks = banks
        self.groups = control.window()
        self.periods = control.periods()
        self.stride = len(self.groups) + control.sweep_gap()
        self.period = 0
        self.peak_bin = None
        self.peak_energy = None
        self.sweep_words = []
        self.written = set()
        self.saturated = set()

    def done(self):
        return self.period >= self.periods

    def integrate(self, samples_i, samples_q):
        """One code period. Returns the number of writes that saturated."""
        saturations = 0
        sweep, step = divmod(self.period, self.stride)
        if step >= len(self.groups):
            self.period += 1
            return saturations
        group = self.groups[step]
        sums_i, sums_q = group_sums(samples_i, samples_q, self.signs, group * CORRELATORS)
        last_sweep = sweep == self.control.sweep_count() - 1
        for correlator in range(CORRELATORS):
            bin_number = group * CORRELATORS + correlator
            if bin_number > LAST_BIN:
                continue
            value = energy(sums_i[correlator], sums_q[correlator])
            if sweep > 0:
                value = self.banks[bin_number] + value
                if value > MASK32 and self.saturate:
                    value = MASK32
                    self.saturated.add(bin_number)
                    saturations += 1
                value &= MASK32
            self.banks[bin_number] = value
            self.written.add(bin_number)
            if last_sweep:
                better = self.peak_energy is None or value > self.peak_energy
                tie = value == self.peak_energy and bin_number < self.peak_bin
                if better or tie:
                    self.peak_bin = bin_number
                    self.peak_energy = value
        self.period += 1
        if step == len(self.groups) - 1:
            self.sweep_words.append(dict(self.banks))
        return saturations


# Tracking loops

@dataclass
class LoopConfig:
    dll_shift: int = 2
    pll_prop_shift: int = 4
    pll_int_shift: int = 9
    fll_shift: int = 9

    def register(self):
        return (self.dll_shift | (self.pll_prop_shift << 5) | (self.pll_int_shift << 10)
                | (self.fll_shift << 15))

    def load(self, value):
        self.dll_shift = value & 0x1F
        self.pll_prop_shift = (value >> 5) & 0x1F
        self.pll_int_shift = (value >> 10) & 0x1F
        self.fll_shift = (value >> 15) & 0x1F


@dataclass
class LoopState:
    freq_integrator: int
    ip_prev: int = 0
    qp_prev: int = 0
    first: bool = True


def shift_right(value, amount):
    return signed(value, 32) >> amount


def loop_update(state, sums, config):
    """Code rate and carrier frequency after one period, from IE, QE, IP, QP, IL, QL."""
    early_i, early_q, prompt_i, prompt_q, late_i, late_q = sums
    dll = ((abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q))) & MASK32
    code_rate = (CODE_RATE_NOMINAL + shift_right(dll, config.dll_shift)) & MASK32

    pll = (prompt_q if prompt_i >= 0 else -prompt_q) & MASK32
    ip = prompt_i >> 7
    qp = prompt_q >> 7
    if state.first:
        fll = 0
    else:
        cross = state.ip_prev * qp - state.qp_prev * ip
        dot = state.ip_prev * ip + state.qp_prev * qp
        fll = (cross if dot >= 0 else -cross) & MASK32
    state.freq_integrator = (state.freq_integrator + shift_right(pll, config.pll_int_shift)
                             + shift_right(fll, config.fll_shift)) & MASK32
    carrier_freq = (state.freq_integrator + shift_right(pll, config.pll_prop_shift)) & MASK32
    state.ip_prev, state.qp_prev, state.first = ip, qp, False
    return code_rate, carrier_freq


def good_period(prompt_i, prompt_q, lock_threshold):
    return abs(prompt_i) > abs(prompt_q) and (abs(prompt_i) >> 8) >= lock_threshold


def tracking_sums(samples_i, samples_q, signs):
    half_chip = np.arange(HALF_CHIPS, dtype=np.int64)
    sums = []
    for offset in (1, 0, -1):
        replica = signs[((half_chip + offset) % HALF_CHIPS) >> 1]
        sums.append(signed(int(replica @ samples_i), 19))
        sums.append(signed(int(replica @ samples_q), 19))
    return tuple(sums)


# Symbol aligner

@dataclass
class AlignConfig:
    match_threshold: int = 0
    match_length: int = 8
    persistence: int = 2
    symbol_shift: int = 12

    def register(self):
        return (self.match_threshold | (self.match_length << 16) | (self.persistence << 24)
                | (self.symbol_shift << 28))

    def load(self, value):
        self.match_threshold = value & 0x1FFF
        self.match_length = (value >> 16) & 0x3F
        self.persistence = (value >> 24) & 0x3
        self.symbol_shift = (value >> 28) & 0xF

    def length(self):
        return min(max(self.match_length, 8), 32)


class MessageStore:
    def __init__(self):
        self.slots = {}
        self.next_slot = 0

    def load(self, bits):
        slot = self.next_slot
        self.slots[slot] = list(bits)
        self.next_slot = (slot + 1) % MESSAGE_SLOTS
        return slot

    def replica(self, slot, length):
        """First length encoded symbols of a slot as +1 and -1."""
        previous = self.slots.get((slot - 1) % MESSAGE_SLOTS)
        return 1 - 2 * encode(self.slots[slot], previous)[:length]


def correlate(history, latest, length, store):
    """All (magnitude, slot, offset, sum) of one pass, best first.

    Only offsets whose window lies in the written history take part. Ties go
    to the lower slot, then the lower offset.
    """
    results = []
    for slot in sorted(store.slots):
        replica = store.replica(slot, length)
        for offset in range(OFFSETS):
            if offset + length > len(history):
                break
            window = history[latest - (length - 1) - offset:latest + 1 - offset]
            total = int(np.dot(replica, window))
            results.append((abs(total), slot, offset, total))
    results.sort(key=lambda result: (-result[0], result[1], result[2]))
    return results


@dataclass
class PassRecord:
    sample: int
    symbols: int
    results: list
    accepted: bool
    slots: int = 0
    cut: str = None


class Aligner:
    def __init__(self, config, store):
        self.config = config
        self.store = store
        self.negative = False
        self.matched_slot = 0
        self.matched_offset = 0
        self.best_magnitude = 0
        self.passes = []
        self.cuts = []
        self.store_busy = []
        self.restart()

    def restart(self):
        """A start of tracking. The sign, slot, offset and best magnitude stay as they were."""
        self.stop()
        self.symbol_phase = 0
        self.held_sign = None
        self.run_length = 0
        self.run_parity = 0
        self.previous_prompt = None
        self.history = []
        self.phase_changes = []

    def stop(self):
        self.aligned = False
        self.index = 0
        self.open_pass = None

    def results(self):
        return (self.aligned, self.negative, self.matched_slot, self.matched_offset, self.best_magnitude,
                self.index)

    def cut(self, sample, cause):
        """Drop the pass in progress, whose result is lost."""
        record, before = self.open_pass
        self.open_pass = None
        record.cut = cause
        self.cuts.append((sample, cause, record, before, self.results()))
        self.aligned, self.negative, self.matched_slot, self.matched_offset, self.best_magnitude, self.index = before

    def running(self, record, sample, delay):
        """Whether the pass of a record still runs delay cycles after a sample.

        A valid slot keeps a pass busy for 50 to 100 cycles (two streams of
        W + 9 steps, eight compares and the store reads), and a burst of
        message words holds it while it lasts. Anything between the two
        bounds is left to the scenario to avoid.
        """
        held = sum(max(0, min(last, sample) - max(first, record.sample)) for first, last in self.store_busy)
        work = 2 * (sample - record.sample - held) + delay
        if work < PASS_SLOT_CYCLES[0] * record.slots:
            return True
        if work > PASS_SLOT_CYCLES[1] * record.slots:
            return False
        raise ValueError(f"the pass at {record.sample} may or may not run {work} cycles later")

    def period_field(self, parity):
        return parity ^ self.symbol_phase

    def end_of_period(self, prompt_i, parity, sample=None):
        """Transition detector, soft symbol and pass at the epoch that ends a period."""
        sign = prompt_i < 0
        if self.held_sign is None:
            self.held_sign = sign
        elif sign != self.held_sign:
            if self.run_length == 0:
                self.run_parity = parity
            self.run_length += 1
            if self.run_length >= max(self.config.persistence, 1):
                if self.symbol_phase != self.run_parity:
                    self.phase_changes.append(sample)
                self.symbol_phase = self.run_parity
                self.held_sign = sign
                self.run_length = 0
        else:
            self.run_length = 0

        previous = self.previous_prompt
        self.previous_prompt = prompt_i
        if parity == self.symbol_phase or previous is None:
            return None
        soft = saturate((previous + prompt_i) >> self.config.symbol_shift)
        self.history.append(soft)
        # A pass that a burst still holds up is dropped by the new symbol.
        if self.open_pass is not None and self.running(self.open_pass[0], sample, 0):
            self.cut(sample, "symbol")
        self.open_pass = None
        self.index = (self.index + 1) % MESSAGE_SYMBOLS
        # No pass before W symbols, and correlate() takes only the offsets
        # whose window was written since the start.
        length = self.config.length()
        if len(self.history) < length:
            return soft
        results = correlate(np.array(self.history), len(self.history) - 1, length, self.store)
        if not results:
            self.best_magnitude = 0
            self.open_pass = None
            return soft
        magnitude, slot, offset, total = results[0]
        before = self.results()
        self.best_magnitude = min(magnitude, (1 << 13) - 1)
        accepted = magnitude >= self.config.match_threshold
        record = PassRecord(sample, len(self.history), results[:4], accepted, len(self.store.slots))
        self.passes.append(record)
        self.open_pass = (record, before)
        if accepted:
            self.aligned = True
            self.negative = total < 0
            self.index = (length + offset) % MESSAGE_SYMBOLS
            self.matched_slot = slot
            self.matched_offset = offset
        return soft


# Handoff word

def code_value(symbol, period, chip, fraction):
    return ((symbol * 2 + period) * CODE_LENGTH + chip) * FRACTION_UNITS + fraction


def code_fields(value):
    value %= CODE_MODULUS
    value, fraction = divmod(value, FRACTION_UNITS)
    value, chip = divmod(value, CODE_LENGTH)
    symbol, period = divmod(value, 2)
    return symbol, period, chip, fraction


def handoff_word(down, load):
    """48-bit word from two snapshots of (symbol, period, chip, fraction, phase, negative)."""
    difference = code_value(*down[:4]) - code_value(*load[:4])
    symbol, period, chip, fraction = code_fields(difference)
    carrier = ((down[4] + (down[5] << 31)) - (load[4] + (load[5] << 31))) & MASK32
    return (symbol << 39) | (period << 38) | (chip << 28) | (fraction << 16) | (carrier >> 16)


class HandoffPort:
    """Take or refuse of strobes at the handoff port, edge by edge.

    edge() takes the strobe pin as one clock edge samples it and whether the
    block is ready (handoff enabled, both channels locked and aligned) in the
    cycle after that edge. Revisions A and B count every sample. Revision C
    counts a strobe only at the second of two high samples in a row. A taken
    strobe keeps the port busy for two more edges, during which strobes are
    ignored, and its word reaches the pins WORD_EDGES edges after the take.
    """

    WORD_EDGES = 3

    def __init__(self, revision="A"):
        self.filtered = revision in FILTERED
        self.previous = False
        self.busy = 0

    def edge(self, strobe, ready):
        """'take', 'refuse' or None for the cycle after this edge."""
        counted = strobe and (self.previous or not self.filtered)
        self.previous = strobe
        busy = self.busy > 0
        self.busy = max(self.busy - 1, 0)
        if not counted or busy:
            return None
        if ready:
            self.busy = 2
            return "take"
        return "refuse"

    def run(self, strobes, ready=True):
        """Edges of the takes and refusals, and of the handoff_valid pulses, for a list of samples."""
        takes, refusals = [], []
        for number, strobe in enumerate(strobes):
            outcome = self.edge(bool(strobe), ready if isinstance(ready, bool) else ready[number])
            if outcome == "take":
                takes.append(number)
            elif outcome == "refuse":
                refusals.append(number)
        return takes, refusals, [number + self.WORD_EDGES for number in takes]


def split_word(word):
    return ((word >> 39) & 0x1FF, (word >> 38) & 1, (word >> 28) & 0x3FF, (word >> 16) & 0xFFF,
            word & 0xFFFF)


# Closed loop of one channel

@dataclass
class PeriodRecord:
    sample: int
    sums: tuple
    rate: int
    frequency: int
    lock_count: int
    locked: bool
    soft: int
    aligned: bool
    index: int


@dataclass
class Settings:
    align: AlignConfig = field(default_factory=AlignConfig)
    loop: LoopConfig = field(default_factory=LoopConfig)
    lock_threshold: int = 0
    handoff_enable: bool = True
    latency: int = 0
    revision: str = "A"

    def __post_init__(self):
        if self.revision not in REVISIONS:
            raise ValueError(f"unknown revision {self.revision}")


class ChannelModel:
    """One channel from the ADC pins to the channel count, run in blocks of samples.

    Both new loop words take effect one latency from the settings after an
    epoch. The block's own timing is in the port interface, section Requests
    that meet.
    """

    def __init__(self, source, settings, store):
        self.front = FrontEnd(source)
        self.settings = settings
        self.search_freq = 0
        self.g2_initial = 0
        self.frequency = 0
        self.rate = CODE_RATE_NOMINAL
        self.pending = None
        self.h = 0
        self.parity = 0
        self.period_i = []
        self.period_q = []
        self.banks = {}
        self.bank_overflow = False
        self.search = None
        self.search_waiting = None
        self.searches = []
        self.track_seed = None
        self.tracking = False
        self.loop = None
        self.signs = None
        self.lock_count = 0
        self.locked = False
        self.lock_lost = False
        self.aligner = Aligner(settings.align, store)
        self.starts = []
        self.periods = []

    # register writes

    def write_search_freq(self, value):
        self.search_freq = value & MASK32
        if not self.tracking:
            self.frequency = self.search_freq

    def write_prn(self, value):
        self.g2_initial = value & 0x3FF

    def start_search(self, control):
        self.stop_tracking("search")
        self.search = None
        self.search_waiting = Search(control, self.g2_initial, self.banks, self.settings.revision in SATURATING)
        self.searches.append(self.search_waiting)

    def write_status(self, value):
        if self.settings.revision in SATURATING and value & BANK_OVERFLOW:
            self.bank_overflow = False
        if self.settings.revision in REPORTS_LOSS and value & LOCK_LOST:
            self.lock_lost = False

    def start_tracking(self, seed):
        self.stop_tracking("start")
        self.track_seed = seed % CODE_LENGTH

    def stop_tracking(self, cause="stop"):
        """End tracking, or the wait for a start, and drop a pass that is still running."""
        if self.aligner.open_pass is not None and self.aligner.running(self.aligner.open_pass[0],
                                                                       self.front.sample, CUT_WRITE_CYCLES):
            self.aligner.cut(self.front.sample, cause)
        self.tracking = False
        self.track_seed = None
        self.pending = None
        self.frequency = self.search_freq
        self.rate = CODE_RATE_NOMINAL
        self.lock_count = 0
        self.locked = False
        self.aligner.stop()

    # sample processing

    def track_target(self):
        return 2 * ((CODE_LENGTH - self.track_seed) % CODE_LENGTH)

    def advance_to(self, target):
        while self.front.sample < target:
            needed = HALF_CHIPS - self.h
            if self.track_seed is not None:
                needed = min(needed, (self.track_target() - self.h) % HALF_CHIPS or HALF_CHIPS)
            end = self.front.sample + carries_needed(self.front.code_phase, self.rate, needed)
            end = min(end, target)
            if self.pending is not None:
                end = min(end, self.pending[0])
            samples_i, samples_q = self.front.run(end - self.front.sample, self.frequency, self.rate)
            self.period_i.extend(samples_i.tolist())
            self.period_q.extend(samples_q.tolist())
            self.h += len(samples_i)
            if self.pending is not None and self.front.sample >= self.pending[0]:
                _, self.rate, self.frequency = self.pending
                self.pending = None
            if len(samples_i) == needed:
                if self.track_seed is not None and self.h % HALF_CHIPS == self.track_target():
                    self.begin_tracking()
                elif self.h == HALF_CHIPS:
                    self.epoch()

    def begin_tracking(self):
        self.h = 0
        self.parity = 0
        self.period_i = []
        self.period_q = []
        self.track_seed = None
        self.tracking = True
        self.signs = chip_signs(code_chips(self.g2_initial))
        self.loop = LoopState(self.search_freq)
        self.lock_count = 0
        self.locked = False
        self.aligner.restart()
        self.starts.append(self.front.sample)

    def count_lock(self, good):
        """Lock counter of one period. Only the counter's fall to 8 sets lock_lost (revision C).

        A start, a stop or a search clears locked in stop_tracking and
        begin_tracking, which leave the flag alone.
        """
        if good:
            self.lock_count = min(self.lock_count + 1, LOCK_MAX)
        else:
            self.lock_count = max(self.lock_count - 1, 0)
        if self.lock_count >= LOCK_SET:
            self.locked = True
        elif self.lock_count <= LOCK_CLEAR:
            if self.locked and self.settings.revision in REPORTS_LOSS:
                self.lock_lost = True
            self.locked = False

    def next_epoch(self):
        """Sample count at the channel's next epoch, once the last loop words are in use."""
        if self.pending is not None or self.track_seed is not None:
            raise ValueError(f"the next epoch after sample {self.front.sample} depends on a coming change")
        return self.front.sample + carries_needed(self.front.code_phase, self.rate, HALF_CHIPS - self.h)

    def epoch(self):
        samples_i = np.array(self.period_i, dtype=np.int64)
        samples_q = np.array(self.period_q, dtype=np.int64)
        self.h = 0
        self.parity ^= 1
        self.period_i = []
        self.period_q = []

        if self.search is not None and not self.search.done():
            if self.search.integrate(samples_i, samples_q):
                self.bank_overflow = True
        if self.search_waiting is not None:
            self.search = self.search_waiting
            self.search_waiting = None

        if self.tracking:
            self.track_period(samples_i, samples_q)

    def track_period(self, samples_i, samples_q):
        sums = tracking_sums(samples_i, samples_q, self.signs)
        rate, frequency = loop_update(self.loop, sums, self.settings.loop)
        self.pending = (self.front.sample + self.settings.latency, rate, frequency)
        if self.settings.latency == 0:
            self.rate, self.frequency, self.pending = rate, frequency, None

        prompt_i, prompt_q = sums[2], sums[3]
        self.count_lock(good_period(prompt_i, prompt_q, self.settings.lock_threshold))

        ended_parity = self.parity ^ 1
        cuts = len(self.aligner.cuts)
        soft = self.aligner.end_of_period(prompt_i, ended_parity, self.front.sample)
        if len(self.aligner.cuts) > cuts:
            # The dropped pass never set what the periods since it show.
            _, _, dropped, kept, _ = self.aligner.cuts[-1]
            for record in self.periods:
                if record.sample >= dropped.sample:
                    record.aligned = kept[0]
        self.periods.append(PeriodRecord(self.front.sample, sums, rate, frequency, self.lock_count,
                                         self.locked, soft, self.aligner.aligned, self.aligner.index))

    # observation

    def snapshot(self):
        """(symbol, period, chip, fraction, carrier phase, negative) at the current sample."""
        fraction = ((self.h & 1) << 11) | (self.front.code_phase >> 21)
        return (self.aligner.index, self.aligner.period_field(self.parity), self.h >> 1, fraction,
                self.front.carrier_phase, int(self.aligner.negative))

    def status(self):
        searching = self.search_waiting is not None or (self.search is not None and not self.search.done())
        done = self.search is not None and self.search.done() and self.search_waiting is None
        tracking = self.tracking or self.track_seed is not None
        return (int(searching) | (int(done) << 1) | (int(tracking) << 2) | (int(self.locked) << 3)
                | (int(self.aligner.aligned) << 4) | (int(self.aligner.negative) << 5)
                | (LOCK_LOST if self.lock_lost else 0) | (BANK_OVERFLOW if self.bank_overflow else 0))
