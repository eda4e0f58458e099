"""Full sweep of both channels, then tracking from the peaks, alignment and a handoff."""

from scenario import Scenario, SearchControl, SourceSetup, degrees, hertz, period_start, random_bits


def build():
    case = Scenario("workload")
    first = random_bits(101)
    second = random_bits(102)
    case.load(first)
    case.load(second)

    down_frequency = hertz(-2400)
    load_frequency = hertz(-2380)
    case.source("down", SourceSetup(prn=135, chip=612, fraction=2900, frequency=down_frequency,
                                    phase=degrees(25), seed=0x1D0A51))
    case.source("load", SourceSetup(prn=135, chip=145, fraction=300, frequency=load_frequency,
                                    phase=degrees(-40), seed=0x2E0B62))
    for channel in ("down", "load"):
        case.source_message(channel, 0, first)
        case.source_message(channel, 1, second)
    case.start_message("down", 0, 0, 479, 1)
    case.start_message("load", 0, 0, 479, 0)

    full_sweep = SearchControl(sweeps=1, first_group=0, group_count=0)
    done = case.search("down", 0, down_frequency, full_sweep)
    case.search("load", 0, load_frequency, full_sweep)
    case.check_search("down", done)
    case.check_search("load", done)
    case.track("down", done)
    case.track("load", done)

    case.strobe(period_start(59) + 20000, expect=True)
    quiet = case.quiet_sample(period_start(59) + 30000)
    case.check_state("down", quiet)
    case.check_state("load", quiet)
    return case
