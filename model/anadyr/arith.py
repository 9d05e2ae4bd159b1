"""Fixed-point operations."""

import numpy as np


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def rnd_array(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def sat_array(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(values, -high - 1, high)


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient
