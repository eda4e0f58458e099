"""Revision B: a downlink strong enough to saturate two neighbouring bins over 15 sweeps."""

from scenario import BANK_OVERFLOW, MASK32, Scenario, ScenarioError, SearchControl, SourceSetup, degrees, period_start

WINDOW_GROUP = 2
SWEEPS = 15
EVEN_SATURATION = 9
ODD_SATURATION = 11

# The downlink sits about half a chip past bin 70, so bins 70 and 71 share
# its energy. Both decimated rails clamp at 45 degrees. The code phase falls
# one sample short of the middle, which gives the even bin 4.8e8 a sweep and
# the odd bin 4.3e8. The even bank alone saturates in sweeps 9 and 10, and
# both bins tie at all ones from sweep 11 on.
DOWN = SourceSetup(prn=124, chip=70, fraction=1950, frequency=0, phase=degrees(45), amplitude=40, seed=0x5A7B01)

# The load channel climbs past 2^31 but stays below 2^32 after 15 sweeps.
LOAD = SourceSetup(prn=136, chip=350, fraction=0, frequency=0, phase=degrees(-30), amplitude=12, seed=0x5A7B02)
LOAD_GROUP = 10

# Samples from an epoch to a register access, far from every dump
QUIET = 20000


def build():
    case = Scenario("saturate", revision="B")
    case.source("down", DOWN)
    case.source("load", LOAD)

    # Both searches begin at epoch 1, and sweep n is written just after epoch n + 1.
    done = case.search("down", 1000, 0, SearchControl(sweeps=SWEEPS, first_group=WINDOW_GROUP, group_count=1))
    case.search("load", 1000, 0, SearchControl(sweeps=SWEEPS, first_group=LOAD_GROUP, group_count=1))

    # no saturation up to sweep 8
    sample = period_start(EVEN_SATURATION) + QUIET
    case.check_state("down", sample)
    case.check_state("load", sample)

    # The load channel keeps its flag clear while the downlink's rises.
    sample = period_start(EVEN_SATURATION + 1) + QUIET
    case.check_state("down", sample)
    case.check_state("load", sample)

    # Writing 0 to bit 31, or 1 to the other channel's bit, keeps the flag.
    case.write_status("down", sample + 1000, MASK32 ^ BANK_OVERFLOW)
    case.write_status("load", sample + 1000, BANK_OVERFLOW)
    case.check_state("down", sample + 1000)

    # Writing 1 clears it, and the next sweep sets it again.
    case.write_status("down", sample + 2000, BANK_OVERFLOW)
    case.check_state("down", sample + 2000)
    sample = period_start(EVEN_SATURATION + 2) + QUIET
    case.check_state("down", sample)

    case.check_search("down", done)
    case.check_search("load", done)
    case.check_state("down", done)
    case.check_state("load", done)

    # A new search leaves the flag set. Its single sweep finds the banks
    # full of saturated words and must write the fresh energies over them.
    start = done + 1000
    fresh = case.search("down", start, 0, SearchControl(sweeps=1, first_group=WINDOW_GROUP, group_count=1))
    case.check_state("down", start)
    case.write_status("down", start + 1000, BANK_OVERFLOW)
    case.check_state("down", start + 1000)
    case.check_search("down", fresh)
    case.check_state("down", fresh)
    case.check_state("load", fresh)
    return case


def check(run):
    """The downlink saturates a tied pair in the long search and nothing after, the load channel never."""
    down, load = run.channels["down"], run.channels["load"]
    long_search, fresh_search = down.searches
    words = long_search.sweep_words[-1]
    tied = sorted(bin_number for bin_number in long_search.written if words[bin_number] == MASK32)
    if len(tied) < 2 or long_search.peak_bin != tied[0] or long_search.peak_energy != MASK32:
        raise ScenarioError(f"saturate: saturated bins {tied}, peak {long_search.peak_bin}")
    if long_search.saturated != set(tied):
        raise ScenarioError(f"saturate: bins {sorted(long_search.saturated)} saturated, {tied} read all ones")
    if fresh_search.saturated or any(fresh_search.banks[bin_number] == MASK32 for bin_number in tied):
        raise ScenarioError("saturate: the one-sweep search left saturated words")
    if any(search.saturated for search in load.searches):
        raise ScenarioError("saturate: the load channel saturated")
    if max(load.searches[0].banks[bin_number] for bin_number in load.searches[0].written) < 1 << 31:
        raise ScenarioError("saturate: the load channel's peak stays below 2^31")
    first = {bin_number: next(number + 1 for number, sweep in enumerate(long_search.sweep_words)
                              if sweep[bin_number] == MASK32) for bin_number in tied}
    if first != {tied[0]: EVEN_SATURATION, tied[1]: ODD_SATURATION} or tied[0] % 2:
        raise ScenarioError(f"saturate: first saturating sweeps {first}")
    return [f"  down saturates bin {tied[0]} from sweep {EVEN_SATURATION} and bin {tied[1]} from sweep "
            f"{ODD_SATURATION} of {SWEEPS}"]
