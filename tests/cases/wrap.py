"""Group 0, then a window from the last group on, with the signals near code phase 0."""

from scenario import Scenario, SearchControl, SourceSetup, degrees, hertz, random_bits


def build():
    case = Scenario("wrap")
    message = random_bits(401)
    case.source("down", SourceSetup(prn=133, chip=1021, fraction=3000, frequency=hertz(2200),
                                    phase=degrees(200), seed=0x5E3F29))
    case.source("load", SourceSetup(prn=138, chip=2, fraction=500, frequency=hertz(-2700),
                                    phase=degrees(5), seed=0x6F403A))
    for channel in ("down", "load"):
        case.source_message(channel, 0, message)
    case.start_message("down", 0, 0, 100, 0)
    case.start_message("load", 0, 0, 250, 1)

    # Group 0 first, so bins near phase 0 hold known words when the window
    # past the last group runs: it must leave them and bin 1,023 alone.
    first = SearchControl(sweeps=1, first_group=0, group_count=1)
    done = case.search("down", 0, hertz(2200), first)
    case.search("load", 0, hertz(-2700), first)
    case.check_search("down", done)
    case.check_search("load", done)

    # At 34 correlators the last group (30) covers bins 1,020 to 1,053, whose
    # bank addresses from 512 on would wrap onto words 0 to 14.
    window = SearchControl(sweeps=2, first_group=30, group_count=2)
    second = done + 100
    done = case.search("down", second, hertz(2200), window)
    case.search("load", second + 1, hertz(-2700), window)
    case.check_search("down", done)
    case.check_search("load", done)
    return case
