"""Refused strobes, a message never loaded, then a fixed lag of one period and 0.3 chip."""

from scenario import (BURST_GUARD, SAMPLES_PER_PERIOD, TRACK_CONTROL, Scenario, SourceSetup, degrees, hertz, period_start,
                      random_bits)

UNLOADED = 5
MICROSECONDS = 40.92
# Samples from the epoch that starts a pass over three slots to a burst that
# holds it up after slot 1, and to a write that cuts it
BURST_DELAY = 60
CUT_DELAY = 16


def build():
    case = Scenario("review2")
    before = random_bits(501)
    message = random_bits(502)
    unloaded = random_bits(599)
    case.load(before)
    case.load(message)
    # A third slot keeps each pass busy past the match in slot 1
    case.fillers(1, 520)

    # The downlink lags by 1,229/4,096 chip, off the half-chip grid
    frequency = hertz(4300)
    case.source("down", SourceSetup(prn=122, chip=399, fraction=3867, frequency=frequency,
                                    phase=degrees(-30), seed=0x7A51C3))
    case.source("load", SourceSetup(prn=122, chip=400, fraction=1000, frequency=frequency,
                                    phase=degrees(35), seed=0x8B62D4))
    for channel in ("down", "load"):
        case.source_message(channel, 0, before)
        case.source_message(channel, 1, message)
        case.source_message(channel, UNLOADED, unloaded)
        case.prepare(channel, frequency)
        case.track(channel, 20000, seed=400)
    case.start_message("down", 0, UNLOADED - 1, 498, 1)
    case.start_message("load", 0, UNLOADED - 1, 499, 0)

    # Nothing is locked yet, and later the unloaded message finds no slot
    case.strobe(period_start(5) + 8000, expect=False)
    quiet = case.quiet_sample(period_start(17) + 10000)
    case.check_state("down", quiet)
    case.check_state("load", quiet)

    for period in (8, 11, 14, 21, 24):
        quiet = case.quiet_sample(period_start(period) + 10000)
        case.check_state("down", quiet)
        case.check_state("load", quiet)

    # Both jump to the end of the message before the loaded one, the downlink still a period
    # behind. Its epoch comes 12 samples after the load's, so it finishes its period first.
    jump = case.symbol_start("load", period_start(18))
    case.start_message("load", jump, 0, 497, 0)
    case.start_message("down", jump, 0, 496, 0)

    # Locked but not yet aligned
    case.strobe(period_start(27) + 30000, expect=False)
    quiet = case.quiet_sample(period_start(28))
    case.check_state("down", quiet)
    case.check_state("load", quiet)

    # Dropped messages back to back keep the store's port busy from the
    # middle of the load channel's first matching pass, after slot 1, until
    # after the next symbol of each channel, which drops the first matching
    # pass while it waits. The match then comes a symbol later, at offset 1.
    # Slot 3 stays invalid.
    first = [case.message_symbol_start(channel, jump, 1, case.align.length()) for channel in ("down", "load")]
    burst_end = max(first) + 2 * SAMPLES_PER_PERIOD + 10000
    case.burst(first[1] + BURST_DELAY, burst_end)
    quiet = case.quiet_sample(burst_end + BURST_GUARD)
    case.check_state("down", quiet)
    case.check_state("load", quiet)

    # The same word wherever the strobe falls in a symbol
    symbol = case.symbol_start("load", jump + 24 * SAMPLES_PER_PERIOD)
    for delay in (10, 100, 500, 1100, 1900):
        case.strobe(symbol + round(delay * MICROSECONDS), expect=True)

    # A strobe one sample into a symbol on each channel, where the count has
    # moved on and the aligner's index moves a few cycles later
    load_symbol = case.symbol_start("load", symbol + 2 * SAMPLES_PER_PERIOD - 1)
    down_symbol = case.symbol_start("down", load_symbol)
    for start in (load_symbol, down_symbol):
        case.strobe(start + 1, expect=True)
    quiet = case.quiet_sample(down_symbol + 2 * SAMPLES_PER_PERIOD)
    case.check_state("down", quiet)
    case.check_state("load", quiet)

    # A start on the load channel and a stop on the downlink, each a few
    # cycles into a pass, drop it. ALIGN_STATE keeps the match of the pass
    # before, an offset lower.
    case.track("load", case.symbol_start("load", quiet) + CUT_DELAY, seed=400)
    stop = case.symbol_start("down", quiet) + CUT_DELAY
    case.write_channel("down", stop, TRACK_CONTROL, 2, "TRACK_CONTROL, stop")
    quiet = case.quiet_sample(stop + SAMPLES_PER_PERIOD // 4)
    case.check_state("down", quiet)
    case.check_state("load", quiet)
    return case
