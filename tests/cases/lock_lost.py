"""Revision C: each channel loses its signal once locked and sets its own lock_lost, which a write of bit 6 clears; a start, a stop and a search on locked channels set nothing."""

from scenario import (BANK_OVERFLOW, LOCK_LOST, MASK32, SAMPLES_PER_PERIOD, TRACK_CONTROL, Role, ScenarioError,
                      SearchControl)
from strobe_filter import AMPLITUDE, LOCK_EPOCH, WINDOW, acquire

# The lock counter falls by one a period from 24, so the load channel's loss
# comes at the 16th epoch after its signal goes. The downlink locked half a
# period earlier and counts the part of a period that still had its signal as
# good, so its count falls from 25 and its loss comes at the 18th epoch after
# its lock, a period and a half after the load channel's.
LOSS_EPOCHS = 16
DOWN_LOSS_EPOCHS = 18

# A lost channel whose signal is back counts up from 8 and locks again after
# 16 epochs.
RELOCK_EPOCHS = 16

# The testbench holds its strobe, or places its probe, from this many samples
# before the epoch that it times.
LEAD = 3000


def build():
    # Noise alone would move the downlink's symbol phase while its signal is gone, and its aligner
    # would then match at the wrong symbol.
    case, epochs = acquire("lock_lost", down_noise=0)
    locked = epochs["load"][LOCK_EPOCH - 1]
    lost = epochs["load"][LOCK_EPOCH - 1 + LOSS_EPOCHS]
    down_lost = epochs["down"][LOCK_EPOCH - 1 + DOWN_LOSS_EPOCHS]

    # The testbench times the load channel's lock, the later one, from its strobe held over the
    # epoch. Both flags read 0 once both channels are locked. Both signals then go.
    case.epoch("load", locked - LEAD, Role.READY_RISE)
    case.level("load", locked + 3000, 0)
    case.level("down", locked + 3000, 0)
    case.check_state("down", locked + 5000)
    case.check_state("load", locked + 5000)
    case.ready(locked + 7000, locked + 7000 + WINDOW)

    # The load channel's count falls to 8 first, and its flag alone is set. The testbench clears
    # it in the cycle of the loss.
    case.epoch("load", lost - LEAD, Role.LOCK_LOSS)
    sample = lost + 4000
    case.check_state("down", sample)
    case.check_state("load", sample)

    # Writes without bit 6, and a clear on the other channel, leave it set. Writing 0x40 clears it.
    sample += 1000
    case.write_status("load", sample, MASK32 ^ LOCK_LOST)
    case.write_status("load", sample, BANK_OVERFLOW)
    case.write_status("down", sample, LOCK_LOST)
    case.check_state("load", sample)
    case.check_state("down", sample)
    case.write_status("load", sample, LOCK_LOST)
    case.check_state("load", sample)
    case.level("load", sample + 3000, AMPLITUDE)

    # The downlink's count reaches 8 a period and a half later and sets its flag alone, which the
    # same writes leave set and 0x40 clears.
    sample = down_lost + 4000
    case.check_state("down", sample)
    case.check_state("load", sample)
    sample += 1000
    case.write_status("down", sample, MASK32 ^ LOCK_LOST)
    case.write_status("down", sample, BANK_OVERFLOW)
    case.write_status("load", sample, LOCK_LOST)
    case.check_state("down", sample)
    case.check_state("load", sample)
    case.write_status("down", sample, LOCK_LOST)
    case.check_state("down", sample)
    case.level("down", sample + 3000, AMPLITUDE)

    # A start on the load channel, locked again. Its seed 0 starts it again at its next epoch, in
    # step with the source.
    relocked = lost + RELOCK_EPOCHS * SAMPLES_PER_PERIOD
    case.check_state("load", relocked + 4000)
    case.track("load", relocked + 5000, seed=0)
    case.check_state("load", relocked + 7000)

    # A stop on the downlink, locked again
    down_relocked = down_lost + RELOCK_EPOCHS * SAMPLES_PER_PERIOD
    case.check_state("down", down_relocked + 4000)
    case.write_channel("down", down_relocked + 5000, TRACK_CONTROL, 2, "TRACK_CONTROL, stop")
    case.check_state("down", down_relocked + 7000)

    # A search on the load channel, locked again after its start
    restart = next(epoch for epoch in epochs["load"] if epoch > relocked + 5000)
    load_locked = restart + LOCK_EPOCH * SAMPLES_PER_PERIOD
    case.check_state("load", load_locked + 4000)
    case.search("load", load_locked + 5000, 0, SearchControl(sweeps=1, first_group=0, group_count=1))
    case.check_state("load", load_locked + 7000)
    return case


def lock_changes(channel):
    """(sample, locked) at each epoch where locked changes."""
    changes = []
    for record in channel.periods:
        if record.locked != (changes[-1][1] if changes else False):
            changes.append((record.sample, record.locked))
    return changes


def check(run):
    """Each channel locks, loses lock and locks again where the events expect it, the load channel
    after its loss and after its start, and each loss sets that channel's flag."""
    down, load = run.channels["down"], run.channels["load"]
    down_changes = lock_changes(down)
    load_changes = lock_changes(load)
    if len(down.starts) != 1 or [locked for _, locked in down_changes] != [True, False, True]:
        raise ScenarioError(f"lock_lost: downlink starts at {down.starts}, locked changes {down_changes}")
    if len(load.starts) != 2 or [locked for _, locked in load_changes] != [True, False, True, False, True]:
        raise ScenarioError(f"lock_lost: load starts at {load.starts}, locked changes {load_changes}")
    return [f"  down locked changes {down_changes}, load {load_changes}"]
