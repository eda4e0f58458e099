"""Two neighbouring Doppler bins, two sweeps each, over one short group window."""

from scenario import Scenario, SearchControl, SourceSetup, degrees, hertz, random_bits


def build():
    case = Scenario("doppler")
    message = random_bits(201)
    # The downlink saturates the decimated samples, so a matched sweep leaves
    # bank words above 2^30 at odd bin 111 for the second sweep to add to.
    case.source("down", SourceSetup(prn=120, chip=111, fraction=0, frequency=hertz(1500),
                                    phase=degrees(45), amplitude=100, seed=0x3C1F07))
    case.source("load", SourceSetup(prn=126, chip=141, fraction=3500, frequency=hertz(-1000),
                                    phase=degrees(-120), seed=0x4D2E18))
    for channel in ("down", "load"):
        case.source_message(channel, 0, message)
    case.start_message("down", 0, 0, 17, 0)
    case.start_message("load", 0, 0, 40, 1)

    window = SearchControl(sweeps=2, first_group=3, group_count=2)
    first_done = case.search("down", 0, hertz(1000), window)
    case.search("load", 0, hertz(-500), window)
    case.check_search("down", first_done)
    case.check_search("load", first_done)

    second_done = case.search("down", first_done, hertz(1500), window)
    case.search("load", first_done, hertz(-1000), window)
    case.check_search("down", second_done)
    case.check_search("load", second_done)
    return case
