# ------------------------------------------------------------------------------
# codes.py  Downlink Gold scrambling and OVSF codes
# ------------------------------------------------------------------------------
from functools import lru_cache

import numpy as np

# ------------------------------------------------------------------------------
# Gold code, 3GPP TS 25.213 section 5.2.2
# ------------------------------------------------------------------------------
WIDTH = 18
PERIOD = (1 << WIDTH) - 1
Q_OFFSET = 131072
FRAME_CHIPS = 38400

# x(i+18) = x(i+7) + x(i), y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i)
X_TAPS = (0, 7)
Y_TAPS = (0, 5, 7, 10)
X_INITIAL = 1
Y_INITIAL = PERIOD


def step_register(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << (WIDTH - 1))


@lru_cache(maxsize=None)
def sequence(taps, initial):
    # One period plus the register width, so that every state can be read off.
    bits = [(initial >> k) & 1 for k in range(WIDTH)]
    for index in range(PERIOD):
        term = 0
        for tap in taps:
            term ^= bits[index + tap]
        bits.append(term)
    return np.array(bits, dtype=np.uint8)


def x_sequence():
    return sequence(X_TAPS, X_INITIAL)


def y_sequence():
    return sequence(Y_TAPS, Y_INITIAL)


def register_state(bits, index):
    index %= PERIOD
    return sum(int(bits[index + k]) << k for k in range(WIDTH))


def x_seed(code_number):
    return register_state(x_sequence(), code_number)


@lru_cache(maxsize=None)
def _x_positions():
    bits = x_sequence().astype(np.int64)
    states = np.zeros(PERIOD, dtype=np.int64)
    for k in range(WIDTH):
        states |= bits[k:k + PERIOD] << k
    positions = np.full(1 << WIDTH, -1, dtype=np.int64)
    positions[states] = np.arange(PERIOD)
    return positions


def x_position(seed):
    position = int(_x_positions()[seed])
    if position < 0:
        raise ValueError(f"x seed {seed:#x} is not a state of the x sequence")
    return position


@lru_cache(maxsize=64)
def gold_chips(seed):
    # S = a + jb for one scrambling frame, every chip +1 or -1
    shift = x_position(seed)
    x_bits = x_sequence()[:PERIOD]
    y_bits = y_sequence()[:PERIOD]
    chip = np.arange(FRAME_CHIPS)
    z_i = x_bits[(chip + shift) % PERIOD] ^ y_bits[chip]
    z_q = x_bits[(chip + shift + Q_OFFSET) % PERIOD] ^ y_bits[(chip + Q_OFFSET) % PERIOD]
    a = 1 - 2 * z_i.astype(np.int64)
    b = 1 - 2 * z_q.astype(np.int64)
    a.setflags(write=False)
    b.setflags(write=False)
    return a, b


# ------------------------------------------------------------------------------
# OVSF code
# ------------------------------------------------------------------------------
def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


@lru_cache(maxsize=None)
def ovsf_chips(spreading_factor, code):
    width = spreading_factor.bit_length() - 1
    if spreading_factor != 1 << width or not 0 <= code < spreading_factor:
        raise ValueError(f"no OVSF code {code} at SF{spreading_factor}")
    mask = reverse_bits(code, width)
    chip = np.arange(spreading_factor)
    parity = np.zeros(spreading_factor, dtype=np.int64)
    for k in range(width):
        parity ^= ((chip & mask) >> k) & 1
    chips = 1 - 2 * parity
    chips.setflags(write=False)
    return chips
