"""SBAS and GPS C/A Gold codes from the G1 and G2 registers."""

import numpy as np

CODE_LENGTH = 1023

# Initial G2 settings of the SBAS PRNs that the test cases use, with their G2
# delays in chips, as listed in RTCA DO-229, Appendix A (PRN code assignments).
# The settings are octal as printed there, with the leftmost bit in stage 10.
SBAS_G2 = {
    120: (145, 0o1106),
    122: (52, 0o0267),
    124: (237, 0o1617),
    126: (886, 0o1764),
    129: (762, 0o1250),
    131: (1012, 0o0551),
    133: (603, 0o1731),
    135: (359, 0o1216),
    136: (595, 0o0740),
    138: (386, 0o0450),
}


def g1_step(state):
    feedback = ((state >> 2) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def g2_step(state):
    feedback = ((state >> 1) ^ (state >> 2) ^ (state >> 5) ^ (state >> 7) ^ (state >> 8) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def g2_after_delay(delay):
    """G2 state of a PRN whose sequence is the all-ones sequence delayed by delay chips."""
    state = 0x3FF
    for _ in range((CODE_LENGTH - delay) % CODE_LENGTH):
        state = g2_step(state)
    return state


def check_g2_table(table=SBAS_G2):
    """Raise ValueError if a typed initial state does not match its delay."""
    wrong = []
    for prn, (delay, typed) in sorted(table.items()):
        computed = g2_after_delay(delay)
        if computed != typed:
            wrong.append(f"PRN {prn}: delay {delay} gives {computed:04o}, table has {typed:04o}")
    if wrong:
        raise ValueError("G2 table mismatch: " + "; ".join(wrong))


def code_chips(g2_initial):
    """The 1,023 chips (0 or 1) of the Gold code that starts from this G2 state.

    Bit 9 of the state is stage 10, the output stage, as in the PRN_G2 register.
    """
    g1 = 0x3FF
    g2 = g2_initial & 0x3FF
    chips = np.zeros(CODE_LENGTH, dtype=np.int64)
    for n in range(CODE_LENGTH):
        chips[n] = ((g1 >> 9) ^ (g2 >> 9)) & 1
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return chips


def prn_chips(prn):
    return code_chips(SBAS_G2[prn][1])


def chip_signs(chips):
    """Chip 0 counts as +1 and chip 1 as -1."""
    return 1 - 2 * np.asarray(chips, dtype=np.int64)


def gps_chips_from_taps(tap_a, tap_b):
    """A GPS C/A code made with the phase selector of IS-GPS-200 (G2 stages tap_a and tap_b)."""
    g1 = 0x3FF
    g2 = 0x3FF
    chips = np.zeros(CODE_LENGTH, dtype=np.int64)
    for n in range(CODE_LENGTH):
        selected = ((g2 >> (tap_a - 1)) ^ (g2 >> (tap_b - 1))) & 1
        chips[n] = ((g1 >> 9) ^ selected) & 1
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return chips


def first_chips_octal(chips, count=10):
    value = 0
    for chip in chips[:count]:
        value = (value << 1) | int(chip)
    return value
