#!/usr/bin/env python3
"""Checks of the reference model against published code facts and hand-worked cases."""

import sys

import numpy as np

from message_code import encode
from sbas_code import (SBAS_G2, check_g2_table, chip_signs, code_chips, first_chips_octal, g2_after_delay,
                       gps_chips_from_taps, prn_chips)
from signal_source import COS_TABLE, SIN_TABLE, SourceChannel, noise_bits, noise_bits_slow
from uplink_model import (BANK_OVERFLOW, CODE_RATE_NOMINAL, CORRELATORS, GROUPS, LOCK_LOST, MASK32, ChannelModel,
                          HandoffPort, LoopConfig, LoopState, MessageStore, Search, SearchControl, Settings, energy,
                          group_sums, handoff_word, loop_update, split_word)

# GPS C/A codes: G2 phase selector taps, G2 delay and first ten chips in octal,
# from IS-GPS-200, Table 3-Ia
GPS_CODES = {
    1: ((2, 6), 5, 0o1440),
    2: ((3, 7), 6, 0o1620),
    3: ((4, 8), 7, 0o1710),
    4: ((5, 9), 8, 0o1744),
}

checks = []


def check(function):
    checks.append(function)
    return function


@check
def gps_first_chips():
    for prn, (taps, delay, first) in GPS_CODES.items():
        chips = gps_chips_from_taps(*taps)
        assert first_chips_octal(chips) == first, f"GPS PRN {prn} starts {first_chips_octal(chips):04o}"
        assert (code_chips(g2_after_delay(delay)) == chips).all(), f"GPS PRN {prn} delay {delay}"


@check
def sbas_table_matches_delays():
    check_g2_table()


@check
def sbas_table_check_rejects_a_wrong_state():
    wrong = dict(SBAS_G2)
    wrong[120] = (145, SBAS_G2[120][1] ^ 1)
    try:
        check_g2_table(wrong)
    except ValueError:
        return
    raise AssertionError("a wrong G2 state passed")


@check
def sbas_first_chips_follow_from_g2():
    for prn, (_, state) in SBAS_G2.items():
        assert first_chips_octal(prn_chips(prn)) == 0o1777 ^ state, f"PRN {prn}"


@check
def gold_code_correlations():
    first = chip_signs(prn_chips(120))
    second = chip_signs(prn_chips(122))
    cross = {int(np.dot(first, np.roll(second, shift))) for shift in range(1023)}
    auto = {int(np.dot(first, np.roll(first, shift))) for shift in range(1, 1023)}
    assert cross <= {-65, -1, 63} and auto <= {-65, -1, 63}
    assert int(prn_chips(120).sum()) == 512


@check
def encoder_impulse_response():
    # One 1 bit gives the generators' taps, pair by pair, weight 10 (the free distance)
    bits = [1] + [0] * 249
    symbols = encode(bits)
    assert list(symbols[:14]) == [1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 1, 1]
    assert symbols.sum() == 10
    assert not encode([0] * 250).any()


@check
def encoder_takes_the_previous_tail():
    previous = [0] * 249 + [1]
    alone = encode([0] * 250)
    following = encode([0] * 250, previous)
    assert not alone.any()
    assert list(following[:12]) == [1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 1, 1]
    assert not following[12:].any()


@check
def mixer_tables():
    assert COS_TABLE[0] == 31 and SIN_TABLE[8] == 31 and COS_TABLE[16] == -31
    assert np.all(np.abs(COS_TABLE ** 2 + SIN_TABLE ** 2 - 961) <= 40)


@check
def noise_register_fast_form():
    for seed in (1, 0x1234567, 0xFFFFFFFF):
        assert (noise_bits(seed, 5000) == noise_bits_slow(seed, 5000)).all()


@check
def search_group_against_direct_sum():
    generator = np.random.default_rng(7)
    samples_i = generator.integers(-128, 128, 2046)
    samples_q = generator.integers(-128, 128, 2046)
    signs = chip_signs(prn_chips(129))
    sums_i, sums_q = group_sums(samples_i, samples_q, signs, 1000)
    for correlator in (0, 22, 31):
        bin_number = 1000 + correlator
        direct = sum(int(samples_i[h]) * int(signs[((h >> 1) + bin_number) % 1023]) for h in range(2046))
        assert sums_i[correlator] == direct
    assert energy(-9, 17) == (-2) ** 2 + 2 ** 2


@check
def search_first_sweep_and_last_bin():
    banks = {bin_number: 0xFFFFFFFF for bin_number in range(1024)}
    control = SearchControl(sweeps=2, first_group=GROUPS - 1, group_count=2)
    search = Search(control, SBAS_G2[133][1], banks)
    generator = np.random.default_rng(3)
    for _ in range(search.periods):
        search.integrate(generator.integers(-20, 20, 2046), generator.integers(-20, 20, 2046))
    first, second = search.sweep_words
    assert banks[1023] == 0xFFFFFFFF
    assert all(first[bin_number] < 0xFFFFFFFF for bin_number in range((GROUPS - 1) * CORRELATORS, 1023))
    assert all(second[bin_number] == 0xFFFFFFFF for bin_number in range(CORRELATORS))
    best = max(range(1023), key=lambda bin_number: (banks[bin_number] if bin_number in search.written else -1,
                                                    -bin_number))
    assert (search.peak_bin, search.peak_energy) == (best, banks[best])


@check
def search_saturates_only_in_revision_b():
    # Both rails carry bin 40's replica at full scale, so the bin gains about
    # 2.1e9 a sweep and its third sweep passes 2^32.
    signs = chip_signs(code_chips(SBAS_G2[131][1]))
    samples = 127 * signs[((np.arange(2046) >> 1) + 40) % 1023]
    control = SearchControl(sweeps=3, first_group=1, group_count=1)
    words = {}
    for saturate in (False, True):
        banks = {}
        search = Search(control, SBAS_G2[131][1], banks, saturate)
        for _ in range(search.periods):
            search.integrate(samples, samples)
        words[saturate] = banks[40]
        per_sweep = search.sweep_words[0][40]
        assert search.sweep_words[1][40] == 2 * per_sweep
        assert search.saturated == ({40} if saturate else set())
    assert 2 * per_sweep < 1 << 32 < 3 * per_sweep
    assert words[False] == 3 * per_sweep - (1 << 32) and words[True] == MASK32


@check
def loop_update_at_rest():
    state = LoopState(freq_integrator=0x12345678)
    rate, frequency = loop_update(state, (1000, 0, 5000, 0, 1000, 0), LoopConfig())
    assert rate == CODE_RATE_NOMINAL and frequency == 0x12345678


@check
def loop_update_signs():
    config = LoopConfig(dll_shift=2, pll_prop_shift=4, pll_int_shift=7, fll_shift=10)
    state = LoopState(freq_integrator=1000)
    rate, frequency = loop_update(state, (3000, 0, 100000, 1600, 1000, 0), config)
    assert rate == CODE_RATE_NOMINAL + 500
    assert state.freq_integrator == 1000 + 12 and frequency == 1000 + 12 + 100

    # A data transition: the Costas and frequency discriminators keep their signs
    rate, frequency = loop_update(state, (0, 0, -100000, 1600, 0, 0), config)
    assert rate == CODE_RATE_NOMINAL
    assert state.freq_integrator == 1012 - 13 - 19 and frequency == 980 - 100


@check
def handoff_borrows_and_sign():
    word = handoff_word((0, 0, 0, 0, 0, 0), (0, 0, 0, 1, 0, 0))
    assert split_word(word)[:4] == (499, 1, 1022, 4095)
    word = handoff_word((7, 1, 5, 10, 0x40000000, 1), (7, 1, 5, 10, 0x40000000, 0))
    assert split_word(word) == (0, 0, 0, 0, 0x8000)
    word = handoff_word((3, 0, 1000, 0, 0, 0), (2, 1, 1020, 4000, MASK32, 0))
    assert split_word(word) == (0, 0, 1002, 96, 0)


def strobes(*runs):
    """Pin samples from alternating runs of low and high edges, starting low."""
    samples = []
    for number, length in enumerate(runs):
        samples.extend([number % 2 == 1] * length)
    return samples


@check
def strobe_filter_only_in_revision_c():
    # A one-cycle strobe: taken in A and B, neither taken nor refused in C
    for revision, takes in (("A", [2]), ("B", [2]), ("C", [])):
        assert HandoffPort(revision).run(strobes(2, 1, 6)) == (takes, [], [edge + 3 for edge in takes])
        assert HandoffPort(revision).run(strobes(2, 1, 6), ready=False)[1] == takes

    # A two-cycle strobe first sampled at edge 2: the word at edge 5 in B and 6 in C, so 3 and 4
    # edges after the first sample
    assert HandoffPort("B").run(strobes(2, 2, 6))[2] == [5]
    assert HandoffPort("C").run(strobes(2, 2, 6))[2] == [6]

    # A refusal needs both samples in C and makes nothing busy
    assert HandoffPort("C").run(strobes(2, 2, 6), ready=False)[:2] == ([], [3])
    assert HandoffPort("C").run(strobes(2, 5, 6), ready=False)[1] == [3, 4, 5, 6]


@check
def held_strobe_every_three_cycles():
    held = strobes(1, 10, 6)
    assert HandoffPort("B").run(held)[0] == [1, 4, 7, 10]
    assert HandoffPort("C").run(held)[0] == [2, 5, 8]

    # Ready rises while the strobe is held: the first take is in the cycle after the rise, and
    # the word follows three edges later.
    ready = [edge >= 6 for edge in range(17)]
    assert HandoffPort("C").run(held, ready) == ([6, 9], [2, 3, 4, 5], [9, 12])


def channel(revision):
    return ChannelModel(SourceChannel(0), Settings(revision=revision), MessageStore())


@check
def lock_lost_on_a_fall_to_eight_only():
    for revision in ("A", "B", "C"):
        model = channel(revision)
        model.tracking = True

        # The count passes 8 on its way up to 24 without setting the flag.
        for _ in range(24):
            model.count_lock(True)
        assert model.locked and not model.status() & LOCK_LOST

        # Fifteen bad periods take it to 9, still locked; the sixteenth clears locked.
        for _ in range(15):
            model.count_lock(False)
        assert model.locked and model.lock_count == 9 and not model.lock_lost
        model.count_lock(False)
        assert not model.locked
        assert bool(model.status() & LOCK_LOST) == (revision == "C")

        # The count falling further or climbing back sets nothing new, and the flag stays.
        for good in [False] * 3 + [True] * 30:
            model.count_lock(good)
        assert model.locked and bool(model.lock_lost) == (revision == "C")


@check
def lock_lost_clear_and_the_ends_of_tracking():
    model = channel("C")
    model.start_tracking(100)
    model.begin_tracking()
    for _ in range(24):
        model.count_lock(True)

    # A stop, a search start and a new start each end a locked channel's tracking without the flag.
    model.stop_tracking()
    model.start_tracking(100)
    model.begin_tracking()
    for _ in range(24):
        model.count_lock(True)
    model.start_search(SearchControl())
    model.start_tracking(100)
    model.begin_tracking()
    for _ in range(24):
        model.count_lock(True)
    model.start_tracking(200)
    assert not model.locked and not model.lock_lost

    model.begin_tracking()
    for good in [True] * 24 + [False] * 16:
        model.count_lock(good)
    assert model.lock_lost

    # Only bit 6 clears it.
    model.write_status(MASK32 ^ LOCK_LOST)
    assert model.lock_lost
    model.write_status(BANK_OVERFLOW)
    assert model.lock_lost and model.status() & LOCK_LOST
    model.write_status(LOCK_LOST)
    assert not model.lock_lost and not model.status() & LOCK_LOST


def main():
    failed = 0
    for function in checks:
        try:
            function()
        except (AssertionError, ValueError) as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
        else:
            print(f"ok   {function.__name__}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
