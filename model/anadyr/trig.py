"""Carrier and DFT tables."""

import math

TABLE_SIZE = 1024
TABLE_ONE = 1024
TWIDDLE_ONE = 1 << 14


def cos_tab(index):
    return int(round(TABLE_ONE * math.cos(2 * math.pi * index / TABLE_SIZE)))


def sin_tab(index):
    return int(round(TABLE_ONE * math.sin(2 * math.pi * index / TABLE_SIZE)))


def twiddle(index):
    angle = -2 * math.pi * index / 16
    return (int(round(TWIDDLE_ONE * math.cos(angle))),
            int(round(TWIDDLE_ONE * math.sin(angle))))
