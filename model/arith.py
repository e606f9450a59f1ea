# ------------------------------------------------------------------------------
# arith.py  Round half up and symmetric saturation
# ------------------------------------------------------------------------------
import numpy as np


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, -limit, limit)
    return min(max(value, -limit), limit)
