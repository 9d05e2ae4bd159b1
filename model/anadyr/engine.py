"""Transform engine."""

from dataclasses import dataclass

from .arith import rnd, sat, trunc_div
from .trig import twiddle

BINS = 16
SKEW_WEIGHT = 93
SLOPE_BINS = range(-3, 4)
TWIDDLES = [twiddle(index) for index in range(BINS)]


@dataclass
class EngineResult:
    skew: list
    gain: list
    response: list
    input_pol: list

    def words(self):
        """Register values: SKEW_X, GAIN_X, SKEW_Y, GAIN_Y, RESP_X[0..15], RESP_Y[0..15]."""
        values = []
        for pol in range(2):
            values.append(self.skew[pol] & 0xFFFFFFFF)
            values.append(self.gain[pol] & 0xFFFFFFFF)
        for pol in range(2):
            for real, imag in self.response[pol]:
                values.append(((imag & 0xFFFF) << 16) | (real & 0xFFFF))
        return values


def dft(sequence):
    spectrum = []
    for bin_index in range(BINS):
        real = 0
        imag = 0
        for delay, (x_real, x_imag) in enumerate(sequence):
            t_real, t_imag = TWIDDLES[(bin_index * delay) % BINS]
            real += x_real * t_real - x_imag * t_imag
            imag += x_real * t_imag + x_imag * t_real
        spectrum.append((rnd(real, 14), rnd(imag, 14)))
    return spectrum


def ratio(numerator, denominator):
    if denominator == 0:
        return 0
    return sat(trunc_div(numerator * (1 << 14), denominator), 16)


def transform_pol(history, pol):
    """Skew, gain and response of output polarization pol from a history slot.

    history[k][p][q][e] holds field e (a, b, c, d) of block (p, q, k).
    """
    linear = []
    conjugate = []
    energy = []
    for q in range(2):
        p_seq = []
        q_seq = []
        for delay in range(BINS):
            a, b, c, d = (int(x) for x in history[delay][pol][q])
            p_seq.append((a + d, c - b))
            q_seq.append((a - d, c + b))
        linear.append(p_seq)
        conjugate.append(q_seq)
        energy.append(sum(x * x + y * y for x, y in p_seq))

    # Choose the input polarization with more linear energy, X on a tie
    q = 1 if energy[1] > energy[0] else 0
    linear_f = dft(linear[q])
    conj_f = dft(conjugate[q])

    response = []
    for bin_index in range(BINS):
        qf_real, qf_imag = conj_f[bin_index]
        pf_real, pf_imag = linear_f[(BINS - bin_index) % BINS]
        num_real = -(qf_real * pf_real - qf_imag * pf_imag)
        num_imag = -(qf_real * pf_imag + qf_imag * pf_real)
        den = pf_real * pf_real + pf_imag * pf_imag
        response.append((ratio(num_real, den), ratio(num_imag, den)))

    gain = sat(2 * response[0][0], 16)
    slope = sum(m * response[m % BINS][1] for m in SLOPE_BINS)
    skew = sat(-rnd(SKEW_WEIGHT * slope, 14), 16)
    return skew, gain, response, q


def transform(history):
    skew = []
    gain = []
    response = []
    input_pol = []
    for pol in range(2):
        pol_skew, pol_gain, pol_response, q = transform_pol(history, pol)
        skew.append(pol_skew)
        gain.append(pol_gain)
        response.append(pol_response)
        input_pol.append(q)
    return EngineResult(skew, gain, response, input_pol)
