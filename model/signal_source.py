"""Python twin of tb/signal_source.sv, sample for sample."""

from dataclasses import dataclass, field

import numpy as np

from message_code import MESSAGE_BITS, MESSAGE_SYMBOLS, encode
from sbas_code import code_chips

HALF_CHIPS = 2046
MESSAGE_SLOTS = 64
CODE_RATE_NOMINAL = 0x0CCCCCCD
NOISE_TAPS = 0x80200003
NOISE_BITS_PER_SAMPLE = 16
MASK32 = 0xFFFFFFFF


def table_value(index, function):
    return int(round(31 * function(2 * np.pi * index / 32)))


COS_TABLE = np.array([table_value(index, np.cos) for index in range(32)], dtype=np.int64)
SIN_TABLE = np.array([table_value(index, np.sin) for index in range(32)], dtype=np.int64)


def noise_bits_slow(seed, count):
    state = seed & MASK32 or 1
    bits = np.zeros(count, dtype=np.uint8)
    for position in range(count):
        bit = state & 1
        bits[position] = bit
        state >>= 1
        if bit:
            state ^= NOISE_TAPS
    return bits


def noise_bits(seed, count):
    """Output bits of the Galois register, the first 32 stepped, the rest by recurrence.

    The output stream obeys b[k+32] = b[k+31] ^ b[k+30] ^ b[k+10] ^ b[k], and
    over GF(2) also the same relation with every lag multiplied by a power of
    two, which lets numpy fill m bits at a time once 32 m bits exist.
    """
    bits = np.zeros(max(count, 32), dtype=np.uint8)
    bits[:32] = noise_bits_slow(seed, 32)
    length = 32
    while length < count:
        step = 1
        while 64 * step <= length:
            step *= 2
        block = min(step, count - length)
        start = length - 32 * step
        bits[length:length + block] = (bits[start + 31 * step:start + 31 * step + block]
                                       ^ bits[start + 30 * step:start + 30 * step + block]
                                       ^ bits[start + 10 * step:start + 10 * step + block]
                                       ^ bits[start:start + block])
        length += block
    return bits[:count]


@dataclass
class SourceChannel:
    g2_initial: int
    code_chip: int = 0
    code_fraction: int = 0
    code_rate: int = CODE_RATE_NOMINAL
    carrier_frequency: int = 0
    carrier_phase: int = 0
    amplitude: int = 14
    noise_amplitude: int = 0
    noise_seed: int = 1
    turn_sample: int = None
    levels: list = field(default_factory=list)
    messages: dict = field(default_factory=dict)
    starts: list = field(default_factory=lambda: [(0, 0, 0, 0)])

    def set_message(self, index, bits):
        assert len(bits) == MESSAGE_BITS
        self.messages[index % MESSAGE_SLOTS] = list(bits)
        self._encoded = None

    def start_message(self, sample, index, symbol, period):
        self.starts = [start for start in self.starts if start[0] != sample]
        self.starts.append((sample, index % MESSAGE_SLOTS, symbol, period))
        self.starts.sort(key=lambda start: start[0])

    def set_level(self, sample, amplitude):
        """From this sample number on, the signal has this amplitude (the testbench sets signal_level)."""
        self.levels = sorted([level for level in self.levels if level[0] != sample] + [(sample, amplitude)])

    def amplitudes(self, samples):
        amplitude = np.full(len(samples), self.amplitude, dtype=np.int64)
        for sample, level in self.levels:
            amplitude[samples >= sample] = level
        return amplitude

    def start_position(self):
        """Code position at sample 0 in units of 2^-32 half chip."""
        half = 2 * self.code_chip + (self.code_fraction >> 11)
        return (half << 32) | ((self.code_fraction & 0x7FF) << 21)

    def encoded_symbols(self):
        if getattr(self, "_encoded", None) is None:
            table = np.zeros((MESSAGE_SLOTS, MESSAGE_SYMBOLS), dtype=np.int64)
            zero = [0] * MESSAGE_BITS
            for index in range(MESSAGE_SLOTS):
                previous = self.messages.get((index - 1) % MESSAGE_SLOTS)
                table[index] = encode(self.messages.get(index, zero), previous)
            self._encoded = table
        return self._encoded

    def positions(self, samples):
        return self.start_position() + samples * self.code_rate

    def message_state(self, samples):
        """Message index, symbol and period in progress at each sample."""
        epochs = (self.positions(samples) >> 32) // HALF_CHIPS
        index = np.zeros(len(samples), dtype=np.int64)
        symbol = np.zeros(len(samples), dtype=np.int64)
        period = np.zeros(len(samples), dtype=np.int64)
        starts = self.starts
        for number, (sample, start_index, start_symbol, start_period) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else None
            selected = samples >= sample
            if end is not None:
                selected &= samples < end
            start_epochs = (self.positions(np.array([sample])) >> 32)[0] // HALF_CHIPS
            periods = start_period + epochs[selected] - start_epochs
            symbols = start_symbol + (periods >> 1)
            index[selected] = (start_index + symbols // MESSAGE_SYMBOLS) % MESSAGE_SLOTS
            symbol[selected] = symbols % MESSAGE_SYMBOLS
            period[selected] = periods & 1
        return index, symbol, period

    def chips(self):
        if getattr(self, "_chips", None) is None:
            self._chips = code_chips(self.g2_initial)
        return self._chips

    def noise(self, count):
        """At least count output bits of the noise register."""
        cached = getattr(self, "_noise", None)
        if cached is None or len(cached) < count:
            self._noise = noise_bits(self.noise_seed, max(count, 2 * len(cached) if cached is not None else count))
        return self._noise

    def carrier(self, samples):
        phase = (self.carrier_phase + samples * self.carrier_frequency) & MASK32
        if self.turn_sample is not None:
            phase = np.where(samples >= self.turn_sample, (phase + (1 << 31)) & MASK32, phase)
        return phase

    def generate(self, first, count):
        samples = np.arange(first, first + count, dtype=np.int64)
        chips = self.chips()[((self.positions(samples) >> 32) % HALF_CHIPS) >> 1]
        index, symbol, _ = self.message_state(samples)
        data = self.encoded_symbols()[index, symbol]
        signed = (1 - 2 * (chips ^ data)) * self.amplitudes(samples)
        table_index = self.carrier(samples) >> 27
        in_phase = (signed * COS_TABLE[table_index]) >> 5
        quadrature = (signed * SIN_TABLE[table_index]) >> 5

        if self.noise_amplitude:
            bits = self.noise(NOISE_BITS_PER_SAMPLE * (first + count))
            bits = bits[NOISE_BITS_PER_SAMPLE * first:NOISE_BITS_PER_SAMPLE * (first + count)].reshape(count, NOISE_BITS_PER_SAMPLE).astype(np.int64)
            weights = 1 << np.arange(8, dtype=np.int64)
            low = bits[:, :8] @ weights
            high = bits[:, 8:] @ weights
            low = np.where(low >= 128, low - 256, low)
            high = np.where(high >= 128, high - 256, high)
            in_phase = in_phase + ((low * self.noise_amplitude) >> 7)
            quadrature = quadrature + ((high * self.noise_amplitude) >> 7)

        return np.clip(in_phase, -128, 127), np.clip(quadrature, -128, 127)
