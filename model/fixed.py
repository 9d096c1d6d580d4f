# -----------------------------------------------------------------------------
# fixed.py    Fixed-point helpers shared by the models
# -----------------------------------------------------------------------------

import numpy as np


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, int(value)))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((int(value) + half) & ((1 << bits) - 1)) - half


def wrap_array(values, bits):
    half = np.int64(1 << (bits - 1))
    mask = np.int64((1 << bits) - 1)
    return ((values + half) & mask) - half


def sat16(value):
    return sat(value, 16)


def wrap14(value):
    return wrap(value, 14)
