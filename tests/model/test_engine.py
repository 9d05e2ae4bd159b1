import math

import numpy as np
import pytest

from anadyr.engine import transform


def snapshot(gamma, skew_symbols, pol=0, q=0):
    """Decision-frame taps whose bins carry rho = (gamma - j w tau) / 2 exactly."""
    bins = np.arange(16)
    signed_bins = np.where(bins < 8, bins, bins - 16)
    omega = 2 * math.pi * signed_bins / 16
    rho = (gamma - 1j * omega * 2 * skew_symbols) / 2
    rho[8] = gamma / 2
    linear = np.zeros(16, dtype=complex)
    linear[7] = 16384
    linear_f = np.fft.fft(linear)
    conj_f = -rho * np.conj(linear_f[(16 - bins) % 16])
    conjugate = np.fft.ifft(conj_f)
    history = np.zeros((16, 2, 2, 4), dtype=np.int64)
    for k in range(16):
        p_value = linear[k]
        q_value = conjugate[k]
        history[k, pol, q] = [
            round((p_value.real + q_value.real) / 2),
            round((q_value.imag - p_value.imag) / 2),
            round((p_value.imag + q_value.imag) / 2),
            round((p_value.real - q_value.real) / 2),
        ]
    return history


@pytest.mark.parametrize("gamma,skew", [(0.04, 0.05), (-0.03, 0.02), (0.01, -0.08)])
def test_gain_and_skew_scale_and_sign(gamma, skew):
    result = transform(snapshot(gamma, skew))
    print(f"gamma {gamma} skew {skew}: GAIN {result.gain[0]} SKEW {result.skew[0]}")
    assert abs(result.gain[0] - gamma * 16384) <= 4
    assert abs(result.skew[0] - skew * 1024 * 93 * 28 * math.pi / 8 / 1024) <= 2
    assert result.input_pol[0] == 0


def test_input_polarization_choice():
    history = snapshot(0.04, 0.05, pol=1, q=1)
    result = transform(history)
    assert result.input_pol[1] == 1
    assert abs(result.gain[1] - 655) <= 4


def test_empty_snapshot_reads_zero():
    result = transform(np.zeros((16, 2, 2, 4), dtype=np.int64))
    assert result.skew == [0, 0] and result.gain == [0, 0]
    assert all(value == (0, 0) for value in result.response[0])
