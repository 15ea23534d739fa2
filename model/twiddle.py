"""Twiddle factors of the 512-point transforms, shared by the model and the ROM generator."""

import math

POINTS = 512
TABLE_SIZE = 128


def _round_half_even(value):
    return int(round(value))


def _saturate(value):
    return max(-32768, min(32767, value))


def twiddle_table():
    """(c, s) for k = 0..127, with W^k = c - j*s in Q1.15."""
    table = []
    for k in range(TABLE_SIZE):
        angle = 2.0 * math.pi * k / POINTS
        cosine = _saturate(_round_half_even(math.cos(angle) * 32768.0))
        sine = _saturate(_round_half_even(math.sin(angle) * 32768.0))
        table.append((cosine, sine))
    return table


_TABLE = twiddle_table()


def twiddle(k):
    """(c, s) for k = 0..255; the upper half comes from the table by a quarter turn."""
    if not 0 <= k < 2 * TABLE_SIZE:
        raise ValueError(f"twiddle index {k} out of range")
    if k < TABLE_SIZE:
        return _TABLE[k]
    cosine, sine = _TABLE[k - TABLE_SIZE]
    return (-sine, cosine)
