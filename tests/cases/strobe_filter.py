"""Revision C: both channels lock and align fast, then a window in which the testbench drives its own strobes."""

from scenario import LoopConfig, Scenario, SourceSetup, degrees, random_bits, tracking_epochs

# Both sources are chip-aligned with their seeds and sit at the carrier NCO's
# frequency, so every period from the first is good and each channel locks at
# its 24th epoch. The code loop is held at the nominal rate (shift 31), which
# keeps the epochs where tracking_epochs() puts them. The load channel's
# epochs come half a period after the downlink's, so it locks last. Its source
# has no noise, so that once its signal is gone its prompt sums are 0 and
# cannot move the symbol phase.
DOWN_CHIP = 761
LOAD_CHIP = 250
TRACK_WRITE = 2000
LOCK_EPOCH = 24
AMPLITUDE = 20
# Good periods give |IP| >> 8 near 740 and periods of noise alone below 20.
LOCK_THRESHOLD = 300

# The testbench's strobes, reads and writes in the window take about 10,000
# samples.
WINDOW = 30000


def acquire(name, down_noise=48):
    """A scenario in which both channels lock and align, and the epochs of each, as tracking_epochs()
    gives them."""
    case = Scenario(name, revision="C")
    first = random_bits(903)
    second = random_bits(904)
    case.load(first)
    case.load(second)
    case.loop = LoopConfig(dll_shift=31, pll_prop_shift=4, pll_int_shift=7, fll_shift=10)
    case.lock_threshold = LOCK_THRESHOLD

    case.source("down", SourceSetup(prn=129, chip=DOWN_CHIP, fraction=0, frequency=0, phase=degrees(10),
                                    amplitude=AMPLITUDE, noise=down_noise, seed=0x10C101))
    case.source("load", SourceSetup(prn=129, chip=LOAD_CHIP, fraction=0, frequency=0, phase=degrees(-20),
                                    amplitude=AMPLITUDE, noise=0, seed=0x10C102))
    # Slot 1's message starts three symbols in, once the symbol phase has settled.
    for channel in ("down", "load"):
        case.source_message(channel, 0, first)
        case.source_message(channel, 1, second)
        case.start_message(channel, 0, 0, 497, 0)
        case.prepare(channel, 0)
    case.track("down", TRACK_WRITE, seed=DOWN_CHIP)
    case.track("load", TRACK_WRITE, seed=LOAD_CHIP)
    epochs = {"down": tracking_epochs(DOWN_CHIP, TRACK_WRITE, 4 * LOCK_EPOCH),
              "load": tracking_epochs(LOAD_CHIP, TRACK_WRITE, 4 * LOCK_EPOCH)}
    return case, epochs


def build():
    case, epochs = acquire("strobe_filter")
    locked = epochs["load"][LOCK_EPOCH - 1]
    case.check_state("down", locked + 5000)
    case.check_state("load", locked + 5000)
    case.ready(locked + 7000, locked + 7000 + WINDOW)
    return case
