#!/usr/bin/env python3
"""Compare tb/signal_source.sv, run by the simulator on a vector file, with its Python twin."""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

from message_code import bits_from_words
from signal_source import SourceChannel

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
SOURCE, MESSAGE, START, TURN, LEVEL = 3, 4, 5, 6, 13
WEIGHT_PERIOD = 65521
MASK32 = 0xFFFFFFFF


def read_vectors(path):
    words = []
    for line in Path(path).read_text().splitlines():
        words.extend(int(word, 16) for word in line.split("//")[0].split())
    return words


def twin_sources(words):
    """Python sources set up by the same events as the testbench's."""
    setups = {}
    messages = {0: {}, 1: {}}
    starts = {0: [], 1: []}
    turns = {}
    levels = {0: [], 1: []}
    for number in range(words[1]):
        kind, sample, channel, first, second, third, _, record = words[words[2] + 8 * number:][:8]
        if kind == SOURCE:
            setups[channel] = words[record:record + 9]
        elif kind == MESSAGE:
            messages[channel][first] = bits_from_words(words[record:record + 8])
        elif kind == START:
            starts[channel].append((sample, first, second, third))
        elif kind == TURN:
            turns[channel] = first
        elif kind == LEVEL:
            levels[channel].append((sample, first))
    sources = []
    for channel in (0, 1):
        g2, chip, fraction, rate, frequency, phase, amplitude, noise, seed = setups[channel]
        source = SourceChannel(g2, chip, fraction, rate, frequency, phase, amplitude, noise, seed,
                               turns.get(channel))
        for index, bits in messages[channel].items():
            source.set_message(index, bits)
        for start in starts[channel]:
            source.start_message(*start)
        for level in levels[channel]:
            source.set_level(*level)
        sources.append(source)
    return sources


def checksum(values):
    weights = np.arange(len(values), dtype=np.int64) % WEIGHT_PERIOD + 1
    return int(np.sum((weights * values) & MASK32) & MASK32)


def build(directory):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "source_check_tb",
               "-Mdir", str(directory), str(ROOT / "tb" / "signal_source.sv"), str(HERE / "source_check_tb.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return Path(directory) / "Vsource_check_tb"


def compare(binary, vectors):
    words = read_vectors(vectors)
    output = subprocess.run([str(binary), f"+vectors={vectors}"], check=True, capture_output=True,
                            text=True).stdout
    sources = twin_sources(words)
    last = words[3]
    samples = [source.generate(0, last) for source in sources]
    expected = [samples[0][0], samples[0][1], samples[1][0], samples[1][1]]
    mismatches = 0
    seen = 0
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == "SAMPLE":
            number = int(fields[1])
            values = [int(value) for value in fields[2:6]]
            seen += 1
            if values != [int(stream[number]) for stream in expected]:
                mismatches += 1
        elif fields and fields[0] == "CHECKSUM":
            if int(fields[1]) != last or [int(value) for value in fields[2:6]] != [checksum(stream) for stream
                                                                                    in expected]:
                mismatches += 1
            seen += 1
    return seen, mismatches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vectors", nargs="*", help="vector files (default: every tests/cases/*.hex)")
    arguments = parser.parse_args()
    files = arguments.vectors or sorted(str(path) for path in (ROOT / "tests" / "cases").glob("*.hex"))
    failed = 0
    with tempfile.TemporaryDirectory() as directory:
        binary = build(directory)
        for vectors in files:
            seen, mismatches = compare(binary, vectors)
            verdict = "ok" if seen and not mismatches else "MISMATCH"
            print(f"{Path(vectors).name}: {seen} lines compared, {mismatches} differ, {verdict}")
            failed += verdict != "ok"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
