"""The downlink carrier turned by half a cycle, so its Costas loop locks inverted, with every slot loaded."""

from scenario import Scenario, SourceSetup, degrees, hertz, period_start, random_bits


def build():
    case = Scenario("costas")
    first = random_bits(303)
    second = random_bits(304)
    case.load(first)
    case.load(second)

    frequency = hertz(3100)
    case.source("down", SourceSetup(prn=129, chip=250, fraction=1500, frequency=frequency,
                                    phase=degrees(10), seed=0x5EED01))
    case.source("load", SourceSetup(prn=129, chip=700, fraction=900, frequency=frequency,
                                    phase=degrees(-15), seed=0x5EED02))
    case.turn("down", 0)
    for channel in ("down", "load"):
        case.source_message(channel, 0, first)
        case.source_message(channel, 1, second)
    # Tracking starts the downlink halfway through a symbol, so its symbol
    # phase must move off the reset value at the first sign change.
    case.start_message("down", 0, 0, 495, 0)
    case.start_message("load", 0, 0, 495, 0)

    case.prepare("down", frequency)
    case.prepare("load", frequency)
    case.track("down", 20000, seed=250)
    case.track("load", 20000, seed=700)

    # Pull-in, after the first sign change
    case.check_state("down", case.quiet_sample(period_start(5)))

    for period in (8, 11, 14, 17, 20, 23):
        quiet = case.quiet_sample(period_start(period) + 10000)
        case.check_state("down", quiet)
        case.check_state("load", quiet)

    case.strobe(period_start(27) + 12000, expect=True)
    quiet = case.quiet_sample(period_start(27) + 20000)
    case.check_state("down", quiet)
    case.check_state("load", quiet)

    # A symbol later the load channel's best match is at offset 2
    case.check_state("load", case.quiet_sample(period_start(29) + 20000))

    # Every slot holds a message, so each pass runs through slot 63
    case.fillers(62, 310)

    # A message dropped after five words leaves slot 0 invalid between two
    # valid slots, with the tail of the first message still in its last word.
    # Slot 1 must then be encoded from zeros on both streams.
    case.drop(case.quiet_sample(period_start(30) + 10000), random_bits(311), 5)
    quiet = case.quiet_sample(period_start(32) + 10000)
    case.check_state("down", quiet)
    case.check_state("load", quiet)
    return case
