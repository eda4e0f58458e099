"""Test scenarios, their run on the reference model and their vector files."""

import random
import sys
from dataclasses import dataclass, field
from enum import IntEnum
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from message_code import MESSAGE_BITS, MESSAGE_SYMBOLS, encode, words_from_bits  # noqa: E402
from sbas_code import SBAS_G2  # noqa: E402
from signal_source import SourceChannel  # noqa: E402
from uplink_model import (BANK_OVERFLOW, BURST_START_CYCLES, CODE_LENGTH, CODE_RATE_NOMINAL, CORRELATORS,  # noqa: E402
                          GROUPS, HALF_CHIPS, LOCK_LOST, MASK32, REPORTS_LOSS, SAMPLES_PER_PERIOD, SATURATING,
                          AlignConfig, ChannelModel, LoopConfig, MessageStore,
                          SearchControl, Settings, code_value, handoff_word, split_word)

FORMAT = 0x55530001
EVENT_START = 16
EVENT_WORDS = 8
FILE_WORDS = 4096
CHANNELS = ("down", "load")
CHANNEL_BASE = {"down": 0x100, "load": 0x200}

CONTROL = 0x004
ALIGN_CONFIG = 0x00C
LOOP_CONFIG = 0x010
LOCK_CONFIG = 0x014
CHANNEL_STATUS = 0x00
SEARCH_CONTROL = 0x04
SEARCH_FREQ = 0x08
PRN_G2 = 0x0C
TRACK_CONTROL = 0x20

STATUS_TRACKING = 1 << 2
STATUS_LOCKED = 1 << 3
STATUS_ALIGNED = 1 << 4
STATUS_SIGN = 1 << 5

# Handoff tolerances: 2.5 samples of code (1/16 chip) and 4 degrees of carrier
CODE_TOLERANCE = 256
CARRIER_TOLERANCE = 728

# Latencies in samples from the one after an epoch to the new loop words. The
# first is the interface's figure (the eighth sample after the one that ends
# the period) and gives the expected values. The best magnitude must come out
# the same at 0, and the flags and the handoff tolerances must hold at 3,000.
LATENCIES = (7, 0, 3000)
MAGNITUDE_LATENCIES = (7, 0)

# A search has finished its last dump this long after its last epoch
SEARCH_SETTLE = 1000

# Register reads keep this far from an epoch of a tracking channel
EPOCH_GUARD = 2000
MAGNITUDE_FIELD = 0x1FFF0000

# The first half chip of tracking ends this long after the write at least
TRACK_GUARD = 64

# No register is read during a burst of message words or this soon after it,
# because the passes that it held up run after it. A pass over 64 slots takes
# up to 6,400 cycles, and two passes may share the port.
BURST_GUARD = 8000


class ScenarioError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ScenarioError(message)


class Kind(IntEnum):
    WRITE = 1
    LOAD = 2
    SOURCE = 3
    MESSAGE = 4
    START = 5
    TURN = 6
    SEARCH_CHECK = 7
    STATE_CHECK = 8
    STROBE = 9
    END = 10
    DROP = 11
    BURST = 12
    LEVEL = 13
    EPOCH = 14
    READY = 15


# What the testbench does at an EPOCH event
class Role(IntEnum):
    READY_RISE = 1
    LOCK_LOSS = 2


# An EPOCH or READY event keeps this far from every epoch whose lock update it
# does not expect, so that the other channel's update cannot delay the one it
# times and no state changes inside a READY window.
UPDATE_GUARD = 2000


def hertz(frequency):
    """Carrier frequency word for a frequency in Hz at 40.92 Msps."""
    return round(frequency / 40.92e6 * 2 ** 32) & MASK32


def degrees(angle):
    return round(angle / 360 * 2 ** 32) & MASK32


def period_start(period):
    """First sample of a code period counted from reset at the nominal code rate."""
    return -(-(HALF_CHIPS * period << 32) // CODE_RATE_NOMINAL)


def next_period(sample):
    """The first code period, counted from reset at the nominal rate, that starts after a sample."""
    period = sample * CODE_RATE_NOMINAL // (HALF_CHIPS << 32)
    while period_start(period) <= sample:
        period += 1
    return period


def tracking_epochs(seed, write, count):
    """Samples of the first count epochs of a channel whose tracking a write starts from a seed.

    The channel must not search, and its code rate must stay nominal, as it
    does with the code loop's shift at 31, where the rate moves by at most 1.
    The model's run gives the exact epochs.
    """
    target = 2 * ((CODE_LENGTH - seed) % CODE_LENGTH)
    carries = write * CODE_RATE_NOMINAL >> 32
    first = carries + ((target - carries) % HALF_CHIPS or HALF_CHIPS)
    return [-(-((first + HALF_CHIPS * number) << 32) // CODE_RATE_NOMINAL) for number in range(1, count + 1)]


def random_bits(seed):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(MESSAGE_BITS)]


@dataclass
class Event:
    kind: Kind
    sample: int
    channel: int = 0
    arguments: list = field(default_factory=list)
    record: list = None
    note: str = ""
    expect: object = None


@dataclass
class SourceSetup:
    prn: int
    chip: int
    fraction: int
    frequency: int
    phase: int
    amplitude: int = 14
    noise: int = 48
    seed: int = 1
    rate: int = CODE_RATE_NOMINAL

    def record(self):
        return [SBAS_G2[self.prn][1], self.chip, self.fraction, self.rate, self.frequency, self.phase,
                self.amplitude, self.noise, self.seed]


class Scenario:
    def __init__(self, name, revision="A"):
        self.name = name
        self.revision = revision
        self.events = []
        self.align = AlignConfig(match_threshold=None, match_length=8, persistence=2, symbol_shift=12)
        self.loop = LoopConfig(dll_shift=2, pll_prop_shift=4, pll_int_shift=7, fll_shift=10)
        self.lock_threshold = 200
        self.sources = {}
        self.source_messages = {channel: {} for channel in CHANNELS}
        self.starts = {channel: [] for channel in CHANNELS}
        self.turns = {}
        self.levels = {}
        self.loaded = []
        self.filler_requests = []

    # stimulus

    def add(self, kind, sample, channel="down", arguments=(), record=None, note="", expect=None):
        event = Event(kind, sample, CHANNELS.index(channel), list(arguments), record, note, expect)
        self.events.append(event)
        return event

    def write_channel(self, channel, sample, offset, value, note=""):
        return self.add(Kind.WRITE, sample, channel, [CHANNEL_BASE[channel] + offset, value], note=note)

    def load(self, bits):
        self.loaded.append(list(bits))
        self.add(Kind.LOAD, 0, record=words_from_bits(bits), note=f"message to slot {len(self.loaded) - 1}")
        return len(self.loaded) - 1

    def drop(self, sample, bits, last_word):
        """A message with msg_last on another word than the eighth, which leaves its slot invalid.

        The slot keeps the words of the message before it from last_word on.
        """
        require(1 <= last_word < 8, f"a dropped message ends on word {last_word}")
        return self.add(Kind.DROP, sample, arguments=[last_word], record=words_from_bits(bits),
                        note=f"message dropped after word {last_word}")

    def burst(self, sample, last, last_word=7):
        """Messages dropped after last_word words, back to back from sample until last.

        Every word takes the store's port, so the aligners' passes wait for
        the end. The slot at the pointer stays invalid, and no other slot
        changes.
        """
        require(1 <= last_word < 8, f"a burst of messages ends on word {last_word}")
        return self.add(Kind.BURST, sample, arguments=[last, last_word],
                        note=f"messages of {last_word} words back to back up to sample {last}")

    def fillers(self, count, seed):
        """Load count messages for spare slots, chosen once the run's length is known."""
        first = len(self.loaded)
        for _ in range(count):
            self.loaded.append(None)
            self.add(Kind.LOAD, 0, note=f"message to slot {len(self.loaded) - 1}")
        self.filler_requests.append((first, count, seed))

    def choose_fillers(self, first, count, seed, last):
        """Messages for spare slots, each far from every window of symbols that the sources send.

        Random messages often match some stretch of 8 received symbols, so a
        candidate is kept only when no window up to the last sample agrees with
        it in more than length - 2 symbols. The last filler's tail also sets
        the first symbols of slot 0, which is checked again with it.
        """
        length = self.align.length()
        windows = []
        for channel in self.sources:
            periods = transmitted_symbols(self.source_model(channel), 0, last)
            for pairing in (0, 1):
                values = [(periods[number] + periods[number + 1]) / 2
                          for number in range(pairing, len(periods) - 1, 2)]
                windows.extend(values[start:start + length] for start in range(len(values) - length + 1))
        windows = np.array(windows)

        def clear(bits, previous):
            replica = 1 - 2 * encode(bits, previous)[:length]
            return np.max(np.abs(windows @ replica)) <= length - 4

        messages = []
        previous = self.loaded[first - 1]
        while len(messages) < count:
            bits = random_bits(seed)
            seed += 1
            if not clear(bits, previous):
                continue
            if len(messages) == count - 1 and not clear(self.loaded[0], bits):
                continue
            messages.append(bits)
            previous = bits
        self.loaded[first:first + count] = messages
        loads = [event for event in self.events if event.kind == Kind.LOAD]
        for number, bits in enumerate(messages):
            loads[first + number].record = words_from_bits(bits)

    def source(self, channel, setup):
        self.sources[channel] = setup
        self.add(Kind.SOURCE, 0, channel, record=setup.record(), note=f"{channel} source, PRN {setup.prn}")

    def source_message(self, channel, index, bits):
        self.source_messages[channel][index] = list(bits)
        self.add(Kind.MESSAGE, 0, channel, [index], record=words_from_bits(bits),
                 note=f"{channel} source message {index}")

    def start_message(self, channel, sample, index, symbol, period):
        self.starts[channel].append((sample, index, symbol, period))
        self.add(Kind.START, sample, channel, [index, symbol, period],
                 note=f"{channel} source at message {index}, symbol {symbol}, period {period}")

    def turn(self, channel, sample):
        self.turns[channel] = sample
        self.add(Kind.TURN, 0, channel, [sample], note=f"{channel} carrier turned from sample {sample}")

    def search(self, channel, sample, frequency, control):
        """Start a search at the next epoch and return a sample at which it has finished."""
        first = next_period(sample)
        require(period_start(first) - sample > SEARCH_SETTLE, f"search at {sample} is too close to an epoch")
        end = first + control.periods()
        self.write_channel(channel, sample, SEARCH_FREQ, frequency, "SEARCH_FREQ")
        self.write_channel(channel, sample, PRN_G2, SBAS_G2[self.sources[channel].prn][1], "PRN_G2")
        self.write_channel(channel, sample, SEARCH_CONTROL, control.register(),
                           f"SEARCH_CONTROL, start, epochs {first} to {end}")
        return period_start(end) + SEARCH_SETTLE

    def check_search(self, channel, sample):
        return self.add(Kind.SEARCH_CHECK, sample, channel, note=f"{channel} search results")

    def prepare(self, channel, frequency):
        """SEARCH_FREQ and PRN_G2 at sample 0, for a channel that tracks without a search.

        The carrier NCO runs from reset, so the frequency word must be in place
        before the first sample to keep the phase offset the source programs.
        """
        self.write_channel(channel, 0, SEARCH_FREQ, frequency, "SEARCH_FREQ")
        self.write_channel(channel, 0, PRN_G2, SBAS_G2[self.sources[channel].prn][1], "PRN_G2")

    def write_status(self, channel, sample, value):
        """A write of the channel's STATUS, which clears bank_overflow (bit 31) from revision B on and
        lock_lost (bit 6) in revision C."""
        note = "STATUS, bank_overflow cleared" if value & BANK_OVERFLOW else "STATUS, bank_overflow kept"
        if self.revision in REPORTS_LOSS:
            note += ", lock_lost cleared" if value & LOCK_LOST else ", lock_lost kept"
        return self.write_channel(channel, sample, CHANNEL_STATUS, value, note)

    def track(self, channel, sample, seed=None):
        """Start tracking from a code seed, or from the channel's last peak when seed is None."""
        value = None if seed is None else 1 | seed << 16
        return self.write_channel(channel, sample, TRACK_CONTROL, value, "TRACK_CONTROL, start")

    def check_state(self, channel, sample):
        return self.add(Kind.STATE_CHECK, sample, channel, note=f"{channel} state")

    def strobe(self, sample, expect):
        return self.add(Kind.STROBE, sample, expect=expect, note="handoff strobe")

    def level(self, channel, sample, amplitude):
        """The channel's signal amplitude from this sample on, noise unchanged."""
        self.levels.setdefault(channel, []).append((sample, amplitude))
        return self.add(Kind.LEVEL, sample, channel, [amplitude], note=f"{channel} signal amplitude {amplitude}")

    def epoch(self, channel, sample, role):
        """The testbench times what the channel's next epoch after this sample does to its lock.

        The record holds that epoch's sample count, which the model run fills in.
        """
        return self.add(Kind.EPOCH, sample, channel, [int(role)], expect=role,
                        note=f"{channel} epoch, {role.name.lower().replace('_', ' ')}")

    def ready(self, sample, last):
        """A window from sample to last in which the block stays ready for a handoff and the
        testbench drives its own strobes."""
        return self.add(Kind.READY, sample, arguments=[last], note=f"ready for handoff up to sample {last}")

    def finish(self):
        """Register writes at sample 0 ahead of everything, and the end after the last event.

        Fillers are chosen here, so they stay clear of the received symbols up
        to the end of the run.
        """
        last = max(event.arguments[0] if event.kind == Kind.READY else event.sample for event in self.events)
        for request in self.filler_requests:
            self.choose_fillers(*request, last)
        head = [
            Event(Kind.WRITE, 0, 0, [ALIGN_CONFIG, None], note="ALIGN_CONFIG"),
            Event(Kind.WRITE, 0, 0, [LOOP_CONFIG, self.loop.register()], note="LOOP_CONFIG"),
            Event(Kind.WRITE, 0, 0, [LOCK_CONFIG, self.lock_threshold], note="LOCK_CONFIG"),
            Event(Kind.WRITE, 0, 0, [CONTROL, 1], note="CONTROL, handoff enabled"),
        ]
        self.events = head + self.events + [Event(Kind.END, last, note="end")]

    # source helpers

    def source_model(self, channel):
        setup = self.sources[channel]
        source = SourceChannel(SBAS_G2[setup.prn][1], setup.chip, setup.fraction, setup.rate, setup.frequency,
                               setup.phase, setup.amplitude, setup.noise, setup.seed, self.turns.get(channel))
        for index, bits in self.source_messages[channel].items():
            source.set_message(index, bits)
        for start in self.starts[channel]:
            source.start_message(*start)
        for sample, amplitude in self.levels.get(channel, []):
            source.set_level(sample, amplitude)
        return source

    def source_epoch(self, channel, after):
        """First sample of the first source code period that starts after a sample."""
        source = self.source_model(channel)
        half = (source.start_position() + after * source.code_rate) >> 32
        target = (half // HALF_CHIPS + 1) * HALF_CHIPS
        return -(-((target << 32) - source.start_position()) // source.code_rate)

    def quiet_sample(self, after):
        """A sample within a period after the given one, as far as it can be from every source epoch."""
        def clearance(sample):
            distances = []
            for channel in self.sources:
                following = self.source_epoch(channel, sample)
                preceding = self.source_epoch(channel, sample - SAMPLES_PER_PERIOD)
                distances.extend([following - sample, abs(sample - preceding)])
            return min(distances)
        return max(range(after, after + SAMPLES_PER_PERIOD, 256), key=clearance)

    def symbol_start(self, channel, after):
        """First sample of the first source symbol that starts after a sample."""
        sample = after
        source = self.source_model(channel)
        while True:
            sample = self.source_epoch(channel, sample)
            if source.message_state(np.array([sample]))[2][0] == 0:
                return sample

    def message_symbol_start(self, channel, after, index, symbol):
        """First sample after a sample at which the channel's source starts a given symbol of a message."""
        source = self.source_model(channel)
        sample = self.symbol_start(channel, after)
        while True:
            state = source.message_state(np.array([sample]))
            if state[0][0] == index and state[1][0] == symbol:
                return sample
            sample = self.symbol_start(channel, sample + 1)

    # model run

    def run(self, latency=0, threshold=None):
        return Run(self, latency, threshold)


def source_position(source, sample):
    """(symbol, period, chip, fraction, carrier phase, 0) of a source at a sample."""
    samples = np.array([sample], dtype=np.int64)
    _, symbol, period = (int(value[0]) for value in source.message_state(samples))
    position = int(source.positions(samples)[0])
    half = (position >> 32) % HALF_CHIPS
    fraction = ((half & 1) << 11) | ((position & MASK32) >> 21)
    return symbol, period, half >> 1, fraction, int(source.carrier(samples)[0]), 0


def code_error(word, expected):
    """Signed difference of the code fields of two handoff words, in 1/4096 chip."""
    actual = code_value(*split_word(word)[:4])
    target = code_value(*split_word(expected)[:4])
    modulus = MESSAGE_SYMBOLS * 2 * CODE_LENGTH * 4096
    difference = (actual - target) % modulus
    return difference - modulus if difference > modulus // 2 else difference


def carrier_error(word, expected):
    difference = ((word & 0xFFFF) - (expected & 0xFFFF)) % 0x10000
    return difference - 0x10000 if difference >= 0x8000 else difference


class Run:
    """One pass of the model over a scenario's events."""

    def __init__(self, scenario, latency, threshold):
        self.scenario = scenario
        self.align = AlignConfig(threshold, scenario.align.match_length, scenario.align.persistence,
                                 scenario.align.symbol_shift)
        self.settings = Settings(self.align, LoopConfig(), 0, False, latency, scenario.revision)
        self.store = MessageStore()
        self.sources = {channel: scenario.source_model(channel) for channel in CHANNELS}
        self.channels = {channel: ChannelModel(self.sources[channel], self.settings, self.store)
                         for channel in CHANNELS}
        self.records = []
        self.loads = 0
        self.words = []
        self.resolved = {}
        self.track_writes = []
        for event in sorted(scenario.events, key=lambda event: event.sample):
            for channel in self.channels.values():
                channel.advance_to(event.sample)
            self.records.append((event, self.apply(event)))

    def apply(self, event):
        channel_name = CHANNELS[event.channel]
        channel = self.channels[channel_name]
        if event.kind == Kind.WRITE:
            address, value = event.arguments
            if value is None:
                value = self.resolve(address)
            self.resolved[id(event)] = value
            self.write(address, value)
        elif event.kind == Kind.LOAD:
            self.store.load(self.scenario.loaded[self.loads])
            self.loads += 1
        elif event.kind == Kind.DROP:
            self.store.slots.pop(self.store.next_slot, None)
            return list(event.record) + [len(self.store.slots), self.store.next_slot]
        elif event.kind == Kind.BURST:
            self.store.slots.pop(self.store.next_slot, None)
            for model in self.channels.values():
                if model.aligner.open_pass is not None:
                    model.aligner.running(model.aligner.open_pass[0], event.sample, BURST_START_CYCLES)
                model.aligner.store_busy.append((event.sample, event.arguments[0]))
            return [len(self.store.slots), self.store.next_slot]
        elif event.kind == Kind.SEARCH_CHECK:
            return self.search_record(channel)
        elif event.kind == Kind.STATE_CHECK:
            return self.state_record(channel)
        elif event.kind == Kind.STROBE:
            return self.strobe_record(event)
        elif event.kind == Kind.EPOCH:
            return [channel.next_epoch()]
        return None

    def resolve(self, address):
        """Values that the model supplies: the match threshold and a tracking seed from the peak."""
        if address == ALIGN_CONFIG:
            return self.align.register()
        name = next(name for name, base in CHANNEL_BASE.items() if base <= address < base + 0x100)
        return 1 | (self.channels[name].search.peak_bin << 16)

    def write(self, address, value):
        if address == ALIGN_CONFIG:
            self.align.load(value)
            return
        if address == LOOP_CONFIG:
            self.settings.loop.load(value)
            return
        if address == LOCK_CONFIG:
            self.settings.lock_threshold = value & 0x3FF
            return
        if address == CONTROL:
            self.settings.handoff_enable = bool(value & 1)
            return
        name = next(name for name, base in CHANNEL_BASE.items() if base <= address < base + 0x100)
        channel = self.channels[name]
        offset = address - CHANNEL_BASE[name]
        if offset == CHANNEL_STATUS:
            channel.write_status(value)
        elif offset == SEARCH_FREQ:
            channel.write_search_freq(value)
        elif offset == PRN_G2:
            channel.write_prn(value)
        elif offset == SEARCH_CONTROL:
            channel.start_search(SearchControl.from_register(value))
        elif offset == TRACK_CONTROL and value & 2:
            channel.stop_tracking()
        elif offset == TRACK_CONTROL and value & 1:
            channel.start_tracking((value >> 16) & 0x3FF)
            self.track_writes.append((name, channel.front.sample))

    def search_record(self, channel):
        search = channel.search
        require(search is not None and search.done(), "search not finished at its check")
        bins = []
        for group in search.groups:
            # A group past the last one writes nothing, so its place in the
            # record holds the low bins, which must keep their earlier words.
            first_bin = (group % GROUPS) * CORRELATORS
            bins.extend(bin_number for bin_number in range(first_bin, first_bin + CORRELATORS)
                        if bin_number < CODE_LENGTH)
        first = bins[0]
        require(bins == [(first + step) % CODE_LENGTH for step in range(len(bins))], "window not contiguous")
        words = [search.banks[bin_number] for bin_number in bins]
        return [len(bins), first, search.peak_bin, search.peak_energy] + words

    def state_record(self, channel):
        """Masks and values of STATUS, ALIGN_STATE and CODE_STATE.

        The slot, offset and sign keep the last accepted match, also after
        tracking ends or starts again, so they are compared at every check.
        """
        aligner = channel.aligner
        status = channel.status()
        status_mask = STATUS_TRACKING | STATUS_LOCKED | STATUS_ALIGNED | STATUS_SIGN
        if self.scenario.revision in SATURATING:
            status_mask |= BANK_OVERFLOW
        if self.scenario.revision in REPORTS_LOSS:
            status_mask |= LOCK_LOST
        record = [status_mask, status & status_mask,
                  MAGNITUDE_FIELD | 0x3F | 0xF00,
                  (aligner.best_magnitude << 16) | aligner.matched_slot | (aligner.matched_offset << 8), 0, 0]
        if channel.tracking:
            symbol, period = channel.snapshot()[:2]
            record[4:6] = [0xFFC00000, (symbol << 23) | (period << 22)]
        return record

    def ready(self, channel):
        return channel.tracking and channel.locked and channel.aligner.aligned

    def strobe_record(self, event):
        ready = all(self.ready(channel) for channel in self.channels.values())
        accepted = self.settings.handoff_enable and ready
        if not accepted:
            self.words.append((event, None, None))
            return [0, 0, 0, CODE_TOLERANCE, CARRIER_TOLERANCE]
        ideal = handoff_word(source_position(self.sources["down"], event.sample),
                             source_position(self.sources["load"], event.sample))
        model = handoff_word(self.channels["down"].snapshot(), self.channels["load"].snapshot())
        self.words.append((event, ideal, model))
        return [1, ideal >> 32, ideal & MASK32, CODE_TOLERANCE, CARRIER_TOLERANCE]

    # summaries

    def soft_level(self):
        """Median soft symbol magnitude over the second half of each channel's symbols."""
        levels = []
        for channel in self.channels.values():
            history = channel.aligner.history
            levels.extend(abs(value) for value in history[len(history) // 2:])
        return int(np.median(levels)) if levels else None


# checks of a scenario against its own intent

def transmitted_symbols(source, first, last):
    """Data signs (+1, -1) of each source code period between two samples."""
    signs = []
    sample = first
    while sample < last:
        samples = np.array([sample], dtype=np.int64)
        index, symbol, _ = source.message_state(samples)
        data = source.encoded_symbols()[index[0], symbol[0]]
        signs.append(1 - 2 * int(data))
        half = (source.start_position() + sample * source.code_rate) >> 32
        target = (half // HALF_CHIPS + 1) * HALF_CHIPS
        sample = -(-((target << 32) - source.start_position()) // source.code_rate)
    return signs


def check_false_matches(run, channel_name, length):
    """No window of whole or straddled symbols matches a stored message, but at its start."""
    channel = run.channels[channel_name]
    source = run.sources[channel_name]
    require(channel.starts, f"{channel_name} never tracks")
    first = channel.starts[-1]
    last = channel.front.sample
    periods = transmitted_symbols(source, first, last)
    replicas = {slot: run.store.replica(slot, length) for slot in run.store.slots}
    boundaries = set()
    sample = first
    for number in range(len(periods)):
        state = source.message_state(np.array([sample + 200], dtype=np.int64))
        if state[1][0] == 0 and state[2][0] == 0:
            boundaries.add(number)
        sample = run.scenario.source_epoch(channel_name, sample)
    for pairing in (0, 1):
        values = [(periods[number] + periods[number + 1]) / 2
                  for number in range(pairing, len(periods) - 1, 2)]
        for start in range(len(values) - length + 1):
            window = np.array(values[start:start + length])
            for slot, replica in replicas.items():
                if abs(np.dot(replica, window)) < length:
                    continue
                require(2 * start + pairing in boundaries,
                        f"{channel_name}: a window at period {2 * start + pairing} matches slot {slot}")


def check_passes(run, threshold):
    """Accepted passes are real boundaries with margin, and the rest stay clear of the threshold.

    The symbol phase must also be settled a symbol before the boundary, so that
    the first symbols of the message are paired right whatever the aligner does
    with the pair in progress when its phase changes.
    """
    for name, channel in run.channels.items():
        source = run.sources[name]
        accepted = [record for record in channel.aligner.passes if record.accepted and record.cut is None]
        if accepted:
            symbols = run.align.length() + accepted[0].results[0][2]
            boundary = accepted[0].sample - 2 * symbols * SAMPLES_PER_PERIOD
            changes = [sample for sample in channel.aligner.phase_changes if sample <= accepted[0].sample]
            require(not changes or changes[-1] <= boundary - SAMPLES_PER_PERIOD,
                    f"{name}: symbol phase settles at {changes[-1] if changes else 0}, boundary near {boundary}")
        for record in channel.aligner.passes:
            if record.cut is not None:
                continue
            best = record.results[0][0]
            runner_up = record.results[1][0] if len(record.results) > 1 else 0
            if record.accepted:
                require(best >= threshold * 1.03, f"{name}: match at {record.sample} has little margin ({best})")
                require(runner_up <= threshold * 0.97,
                        f"{name}: second candidate at {record.sample} is close ({runner_up})")
                truth = source.message_state(np.array([record.sample + 200], dtype=np.int64))[1][0]
                index = (run.align.length() + record.results[0][2]) % MESSAGE_SYMBOLS
                require(index == truth, f"{name}: match at {record.sample} gives symbol {index}, not {truth}")
            else:
                require(best <= threshold * 0.97, f"{name}: pass at {record.sample} is close ({best})")


def nearest_epoch(channel, sample):
    epochs = channel.starts + [record.sample for record in channel.periods]
    return min((abs(sample - epoch) for epoch in epochs), default=10 ** 9)


def ready_at(channel, sample):
    states = [record for record in channel.periods if record.sample <= sample]
    return bool(states) and states[-1].locked and states[-1].aligned


def check_events(run):
    """Register reads keep clear of epochs and bursts, strobe outcomes hold for a period either side,
    tracking does not start within a few samples of its write, and a cut pass would have shown."""
    for name, sample in run.track_writes:
        starts = [start for start in run.channels[name].starts if start >= sample]
        require(starts and starts[0] - sample >= TRACK_GUARD, f"{name}: tracking starts {starts} after {sample}")
    bursts = [(event.sample, event.arguments[0]) for event, _ in run.records if event.kind == Kind.BURST]
    for name, channel in run.channels.items():
        for sample, cause, record, kept, lost in channel.aligner.cuts:
            require(kept[1:5] != lost[1:5], f"{name}: the pass at {record.sample} cut by a {cause} "
                                          f"would leave the same ALIGN_STATE and sign")
    for event, record in run.records:
        if event.kind in (Kind.STATE_CHECK, Kind.STROBE, Kind.SEARCH_CHECK):
            for first, last in bursts:
                require(not first <= event.sample < last + BURST_GUARD,
                        f"{event.kind.name} at {event.sample} is during or just after a burst")
        if event.kind == Kind.STATE_CHECK:
            for channel in run.channels.values():
                require(nearest_epoch(channel, event.sample) >= EPOCH_GUARD,
                        f"state check at {event.sample} is near an epoch")
        if event.kind == Kind.STROBE:
            accepted = bool(record[0])
            require(event.expect is None or event.expect == accepted,
                    f"strobe at {event.sample}: model says {'accepted' if accepted else 'refused'}")
            for offset in (-SAMPLES_PER_PERIOD, SAMPLES_PER_PERIOD):
                around = all(ready_at(channel, event.sample + offset) for channel in run.channels.values())
                require(around == accepted, f"strobe at {event.sample} is within a period of a change")
        if event.kind == Kind.EPOCH:
            check_epoch_event(run, event, record[0])
        if event.kind == Kind.READY:
            check_ready_window(run, event.sample, event.arguments[0])
    check_running_events(run)


def block_ready(run, sample):
    return all(ready_at(channel, sample) for channel in run.channels.values())


def check_epoch_event(run, event, epoch):
    """The epoch changes the channel's lock as the role says and the block's readiness with it, and
    the other channel's lock updates keep clear of it."""
    name = CHANNELS[event.channel]
    channel = run.channels[name]
    label = f"{name} epoch at {epoch} ({event.expect.name})"
    require(0 < epoch - event.sample <= SAMPLES_PER_PERIOD // 2, f"{label} is not just after its event at "
            f"{event.sample}")
    records = [record for record in channel.periods if record.sample <= epoch]
    require(len(records) >= 2 and records[-1].sample == epoch, f"{label}: no epoch of the model there")
    before, after = records[-2], records[-1]
    rising = event.expect == Role.READY_RISE
    require(before.locked != rising and after.locked == rising, f"{label}: locked goes from {before.locked} "
            f"to {after.locked}")
    require(before.aligned and after.aligned, f"{label}: the channel is not aligned")
    require(block_ready(run, epoch - 1) != rising and block_ready(run, epoch) == rising,
            f"{label}: the block's readiness does not change there")
    if not rising:
        require(channel.settings.revision not in REPORTS_LOSS or after.lock_count == 8,
                f"{label}: the count falls to {after.lock_count}")
    for other_name, other in run.channels.items():
        if other_name != name:
            require(nearest_epoch(other, epoch) >= UPDATE_GUARD, f"{label}: the {other_name} epoch is near")


def check_ready_window(run, first, last):
    """Both channels locked and aligned through a window, with no change within UPDATE_GUARD of it."""
    for channel in run.channels.values():
        samples = [first - UPDATE_GUARD] + [record.sample for record in channel.periods
                                             if first - UPDATE_GUARD <= record.sample <= last + UPDATE_GUARD]
        for sample in samples:
            require(block_ready(run, sample), f"ready window {first} to {last}: not ready at {sample}")


def check_running_events(run):
    """Each event that runs with the source ends before the next event, with margin."""
    records = sorted(run.records, key=lambda pair: pair[0].sample)
    for number, (event, record) in enumerate(records[:-1]):
        following = records[number + 1][0].sample
        if event.kind == Kind.READY:
            require(following >= event.arguments[0], f"event at {following} inside the ready window of "
                    f"{event.sample}")
        if event.kind == Kind.EPOCH:
            require(following > record[0] + UPDATE_GUARD, f"event at {following} too soon after the epoch at "
                    f"{record[0]}")


def compare_runs(primary, other):
    """Results that must not depend on the loop latency, and the handoff words within tolerance.

    A best magnitude that moves between the latencies of MAGNITUDE_LATENCIES
    is left out of the check. One that moves only at a longer latency is kept.
    """
    magnitudes = other.settings.latency in MAGNITUDE_LATENCIES
    for (event, record), (_, other_record) in zip(primary.records, other.records):
        if event.kind == Kind.STATE_CHECK and record[3] >> 16 != other_record[3] >> 16:
            # The soft symbols, and so the best magnitude, may move with the loop latency.
            if magnitudes:
                record[2] &= ~MAGNITUDE_FIELD
                record[3] &= ~MAGNITUDE_FIELD
            other_record = record[:3] + [(other_record[3] & ~MAGNITUDE_FIELD) | (record[3] & MAGNITUDE_FIELD)] \
                + other_record[4:]
        if event.kind in (Kind.SEARCH_CHECK, Kind.STATE_CHECK, Kind.EPOCH):
            require(record == other_record, f"{event.note} at {event.sample} depends on the loop latency")
        if event.kind == Kind.STROBE:
            require(record[0] == other_record[0], f"strobe at {event.sample} depends on the loop latency")
    for (event, ideal, model) in other.words + primary.words:
        if ideal is None:
            continue
        code = code_error(model, ideal)
        carrier = carrier_error(model, ideal)
        require(abs(code) <= CODE_TOLERANCE * 3 // 4 and abs(carrier) <= CARRIER_TOLERANCE * 3 // 4,
                f"strobe at {event.sample}: model word is {code} code units and {carrier} carrier units off")
