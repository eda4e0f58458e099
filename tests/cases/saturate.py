"""Revision B: both channels saturate, with the downlink's flag probed at the dumps of eight epochs."""

from scenario import BANK_OVERFLOW, MASK32, Scenario, ScenarioError, SearchControl, SourceSetup, degrees, period_start

# Both sources are chip-aligned, so all of their energy goes into one bin.
# The downlink gets 28% of 2^32 a sweep in bin 71 and saturates from its
# fourth sweep on. The load channel gets 39% in bin 350 and saturates in the
# third sweep of each of its searches.
DOWN = SourceSetup(prn=124, chip=71, fraction=0, frequency=0, phase=degrees(45), amplitude=30, seed=0x5A7B01)
LOAD = SourceSetup(prn=136, chip=350, fraction=0, frequency=0, phase=degrees(-30), amplitude=40, seed=0x5A7B02)
DOWN_BIN = 71
LOAD_BIN = 350
DOWN_GROUP = 2
LOAD_GROUP = 10
DOWN_SWEEPS = 11
LOAD_SWEEPS = 3

# The testbench probes the downlink's flag at the epochs of these periods,
# each of which follows a clear of that flag here. Its last probe clears the
# flag a cycle after the saturating write, so no state check of the downlink
# comes between that epoch and the clear that follows it.
PROBE_PERIODS = range(5, 13)

# Samples from an epoch to a register access, far from every dump
QUIET = 20000

# Samples from the last epoch to the clear after the last probe
AFTER_DUMP = 500


def build():
    case = Scenario("saturate", revision="B")
    case.source("down", DOWN)
    case.source("load", LOAD)

    # Both searches begin at epoch 1, and sweep n is written just after epoch n + 1.
    down_done = case.search("down", 1000, 0, SearchControl(DOWN_SWEEPS, DOWN_GROUP, 1))
    case.search("load", 1000, 0, SearchControl(LOAD_SWEEPS, LOAD_GROUP, 1))

    # no saturation in the first two sweeps
    sample = period_start(3) + QUIET
    case.check_state("down", sample)
    case.check_state("load", sample)

    # The load channel saturates alone.
    sample = period_start(4) + QUIET
    case.check_state("load", sample)
    case.check_state("down", sample)

    # Writing 0 to bit 31, or 1 to the other channel's bit, keeps the flag.
    case.write_status("load", sample + 1000, MASK32 ^ BANK_OVERFLOW)
    case.write_status("down", sample + 1000, BANK_OVERFLOW)
    case.check_state("load", sample + 1000)

    # The saturated word reads all ones, and a new search leaves the flag set.
    case.check_search("load", sample + 2000)
    fresh_done = case.search("load", sample + 3000, 0, SearchControl(LOAD_SWEEPS, LOAD_GROUP, 1))
    case.check_state("load", sample + 3000)

    # Writing 1 clears it.
    case.write_status("load", sample + 4000, BANK_OVERFLOW)
    case.check_state("load", sample + 4000)

    # The downlink saturates while the load channel's flag stays clear, and
    # its own flag keeps against a write of 0 and the other channel's clear.
    sample = period_start(5) + QUIET
    case.check_state("down", sample)
    case.check_state("load", sample)
    case.write_status("down", sample + 1000, MASK32 ^ BANK_OVERFLOW)
    case.write_status("load", sample + 1000, BANK_OVERFLOW)
    case.check_state("down", sample + 1000)
    case.write_status("down", sample + 2000, BANK_OVERFLOW)
    case.check_state("down", sample + 2000)

    # Each sweep sets the downlink's flag again. The fresh load search
    # writes its first sweep over the saturated word without a carry, and
    # saturates again in its third.
    for period in PROBE_PERIODS[1:-1]:
        sample = period_start(period) + QUIET
        case.check_state("down", sample)
        if period <= 8:
            case.check_state("load", sample)
        if period == 8:
            case.check_search("load", fresh_done)
        case.write_status("down", sample + 1000, BANK_OVERFLOW)

    # After the last probe. A BIN_ENERGY read of the saturated word leaves the
    # clear flag clear, and the load channel's flag has stayed set.
    last = PROBE_PERIODS[-1]
    case.write_status("down", period_start(last) + AFTER_DUMP, BANK_OVERFLOW)
    case.check_search("down", down_done)
    case.check_state("down", down_done)
    case.check_state("load", down_done)
    return case


def first_saturation(search, bin_number):
    return next((number + 1 for number, sweep in enumerate(search.sweep_words) if sweep[bin_number] == MASK32),
                None)


def check(run):
    """One bin a channel saturates, the downlink at every probed epoch, the load channel in each search's third sweep."""
    down, load = run.channels["down"], run.channels["load"]
    (down_search,) = down.searches
    if down_search.saturated != {DOWN_BIN} or first_saturation(down_search, DOWN_BIN) != 4:
        raise ScenarioError(f"saturate: downlink bins {sorted(down_search.saturated)} saturated, bin {DOWN_BIN} "
                            f"first in sweep {first_saturation(down_search, DOWN_BIN)}")
    # Sweep n is written at the epoch of period n + 1.
    if [period - 1 for period in PROBE_PERIODS] != list(range(4, DOWN_SWEEPS + 1)):
        raise ScenarioError("saturate: the probed epochs are not the downlink's saturating sweeps")
    for search in load.searches:
        if search.saturated != {LOAD_BIN} or first_saturation(search, LOAD_BIN) != LOAD_SWEEPS:
            raise ScenarioError(f"saturate: load bins {sorted(search.saturated)} saturated, bin {LOAD_BIN} first "
                                f"in sweep {first_saturation(search, LOAD_BIN)}")
    fresh = load.searches[1].sweep_words[0][LOAD_BIN]
    if fresh >= 1 << 31:
        raise ScenarioError(f"saturate: the fresh load search wrote 0x{fresh:08x} in its first sweep")
    return [f"  down saturates bin {DOWN_BIN} from sweep 4 of {DOWN_SWEEPS}, load bin {LOAD_BIN} in sweep "
            f"{LOAD_SWEEPS} of each search"]
