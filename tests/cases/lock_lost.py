"""Revision C: the load channel loses its signal once locked and sets its own lock_lost, which a write of bit 6 clears; a start, a stop and a search on locked channels set nothing."""

from scenario import (BANK_OVERFLOW, LOCK_LOST, MASK32, SAMPLES_PER_PERIOD, TRACK_CONTROL, Role, ScenarioError,
                      SearchControl)
from strobe_filter import AMPLITUDE, LOCK_EPOCH, WINDOW, acquire

# The lock counter falls by one a period from 24, so the loss comes at the
# 16th epoch after the signal goes.
LOSS_EPOCHS = 16

# The testbench holds its strobe, or places its probe, from this many samples
# before the epoch that it times.
LEAD = 3000


def build():
    case, epochs = acquire("lock_lost")
    locked = epochs["load"][LOCK_EPOCH - 1]
    lost = epochs["load"][LOCK_EPOCH - 1 + LOSS_EPOCHS]

    # The testbench times the load channel's lock, the later one, from its strobe held over the
    # epoch. Both flags read 0 once both channels are locked.
    case.epoch("load", locked - LEAD, Role.READY_RISE)
    case.level("load", locked + 3000, 0)
    case.check_state("down", locked + 5000)
    case.check_state("load", locked + 5000)
    case.ready(locked + 7000, locked + 7000 + WINDOW)

    # The load channel's count falls to 8, and its flag alone is set. The testbench clears it
    # in the cycle of the loss.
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

    # A start on the locked downlink. Its seed 0 starts it again at its next epoch, in step with
    # the source. The load channel gets its signal back and locks again.
    sample += 3000
    case.track("down", sample, seed=0)
    case.level("load", sample, AMPLITUDE)
    case.check_state("down", sample + 2000)

    # A stop on the load channel, locked again
    relocked = lost + LOSS_EPOCHS * SAMPLES_PER_PERIOD
    case.check_state("load", relocked + 4000)
    case.write_channel("load", relocked + 5000, TRACK_CONTROL, 2, "TRACK_CONTROL, stop")
    case.check_state("load", relocked + 7000)

    # A search on the downlink, locked again
    restart = next(epoch for epoch in epochs["down"] if epoch > sample)
    down_locked = restart + LOCK_EPOCH * SAMPLES_PER_PERIOD
    case.check_state("down", down_locked + 4000)
    case.search("down", down_locked + 5000, 0, SearchControl(sweeps=1, first_group=0, group_count=1))
    case.check_state("down", down_locked + 7000)
    return case


def lock_changes(channel):
    """(sample, locked) at each epoch where locked changes."""
    changes = []
    for record in channel.periods:
        if record.locked != (changes[-1][1] if changes else False):
            changes.append((record.sample, record.locked))
    return changes


def check(run):
    """Each channel locks, loses lock and locks again where the events expect it."""
    down, load = run.channels["down"], run.channels["load"]
    down_changes = lock_changes(down)
    load_changes = lock_changes(load)
    if len(down.starts) != 2 or [locked for _, locked in down_changes] != [True, False, True]:
        raise ScenarioError(f"lock_lost: downlink starts at {down.starts}, locked changes {down_changes}")
    if [locked for _, locked in load_changes] != [True, False, True]:
        raise ScenarioError(f"lock_lost: load locked changes {load_changes}")
    return [f"  down locked changes {down_changes}, load {load_changes}"]
