"""Floating-point channel for test bursts."""

from dataclasses import dataclass

import numpy as np

from .partition import SAMPLES, LANES

SAMPLE_SCALE = 16
LEVELS = {0: 1, 1: 2, 2: 4, 3: 4}
# With the starting taps' centre at delay 7, output n decides the symbol sent at n - 4
DECISION_LAG = 4


@dataclass
class Impairments:
    tx_skew: tuple = (0.0, 0.0)
    tx_gain: tuple = (0.0, 0.0)
    rx_skew: tuple = (0.0, 0.0)
    rx_gain: tuple = (0.0, 0.0)
    rotation: float = 0.0
    phase: float = 0.0
    freq: float = 0.0
    snr_db: float = 30.0
    rolloff: float = 0.2
    amplitude: float = 1.0
    seed: int = 1


def rrc_response(freq, rolloff):
    """Root-raised-cosine amplitude at freq in cycles a symbol."""
    magnitude = np.abs(freq)
    low = (1 - rolloff) / 2
    high = (1 + rolloff) / 2
    response = np.zeros_like(magnitude)
    response[magnitude <= low] = 1.0
    edge = (magnitude > low) & (magnitude < high)
    if rolloff > 0:
        response[edge] = np.sqrt(0.5 * (1 + np.cos(np.pi / rolloff * (magnitude[edge] - low))))
    return response


def delay_lanes(signal, in_phase_delay, quadrature_delay, in_phase_gain, quadrature_gain):
    """Delay and scale I and Q of a complex signal at two samples a symbol.

    Delays are in symbols, positive is later.
    """
    count = signal.size
    omega = 2 * np.pi * np.fft.fftfreq(count)
    in_phase = np.fft.ifft(np.fft.fft(signal.real) * np.exp(-1j * omega * 2 * in_phase_delay)).real
    quadrature = np.fft.ifft(np.fft.fft(signal.imag) * np.exp(-1j * omega * 2 * quadrature_delay)).real
    return in_phase_gain * in_phase + 1j * quadrature_gain * quadrature


def random_symbols(rng, fmt, count):
    levels = LEVELS[fmt]
    in_phase = 2 * rng.integers(0, 2 * levels, count) - (2 * levels - 1)
    quadrature = 2 * rng.integers(0, 2 * levels, count) - (2 * levels - 1)
    return in_phase + 1j * quadrature


def corner_pilots(fmt, symbols, seed, lag=DECISION_LAG):
    """Pilots on the constellation's corner points with random signs.

    symbols are the decision symbols n_i of the pilots. Returns the sent
    symbols to place, {capture symbol n_i - lag: (X, Y)}, and the four sign
    bits of each pilot (XI, XQ, YI, YQ from bit 0 up, 1 for negative) as
    PILOT_0 to PILOT_3 hold them.
    """
    rng = np.random.default_rng(seed)
    corner = 2 * LEVELS[fmt] - 1
    placed = {}
    bits = []
    for symbol in symbols:
        signs = rng.integers(0, 2, 4)
        lanes = corner * (1 - 2 * signs)
        placed[symbol - lag] = (lanes[0] + 1j * lanes[1], lanes[2] + 1j * lanes[3])
        bits.append(int(signs[0] | (signs[1] << 1) | (signs[2] << 2) | (signs[3] << 3)))
    return placed, bits


def burst(fmt, impairments, total_symbols=4096, start_symbol=1024, placed=None):
    """Raw samples of one 512-symbol capture, shape (1024, 4), and the symbols sent.

    placed maps capture symbols (0 to 511) to the symbols (X, Y) sent there
    instead of random ones, for example pilots; the random draws stay the same.
    """
    rng = np.random.default_rng(impairments.seed)
    count = 2 * total_symbols
    freq_axis = np.fft.fftfreq(count) * 2
    pulse = rrc_response(freq_axis, impairments.rolloff)

    # Shape the symbols of both polarizations
    symbols = [random_symbols(rng, fmt, total_symbols) for _ in range(2)]
    for symbol, sent in (placed or {}).items():
        for pol in range(2):
            symbols[pol][start_symbol + symbol] = sent[pol]
    shaped = []
    for pol in range(2):
        upsampled = np.zeros(count, dtype=complex)
        upsampled[0::2] = symbols[pol]
        shaped.append(np.fft.ifft(np.fft.fft(upsampled) * pulse * 2))

    # Apply the transmitter skew and gain imbalance
    for pol in range(2):
        skew = impairments.tx_skew[pol]
        gamma = impairments.tx_gain[pol]
        shaped[pol] = delay_lanes(shaped[pol], skew / 2, -skew / 2, 1 + gamma / 2, 1 - gamma / 2)

    # Rotate the polarization in the fiber
    cos_rot = np.cos(impairments.rotation)
    sin_rot = np.sin(impairments.rotation)
    fiber_x = cos_rot * shaped[0] - sin_rot * shaped[1]
    fiber_y = sin_rot * shaped[0] + cos_rot * shaped[1]
    received = [fiber_x, fiber_y]

    # Add the carrier and the noise
    time = (np.arange(count) - 2 * start_symbol) / 2
    carrier = np.exp(1j * (impairments.phase + impairments.freq * time))
    # The receive filter passes half the noise power at two samples a symbol
    symbol_energy = np.mean(np.abs(symbols[0]) ** 2)
    noise_sigma = np.sqrt(symbol_energy / 10 ** (impairments.snr_db / 10))
    for pol in range(2):
        noise = noise_sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        received[pol] = received[pol] * carrier + noise

    # Filter and apply the receiver skew and gain imbalance
    lanes = []
    for pol in range(2):
        filtered = np.fft.ifft(np.fft.fft(received[pol]) * pulse)
        skew = impairments.rx_skew[pol]
        gamma = impairments.rx_gain[pol]
        filtered = delay_lanes(filtered, skew / 2, -skew / 2, 1 + gamma / 2, 1 - gamma / 2)
        lanes.extend([filtered.real, filtered.imag])

    # Quantize the capture window
    start = 2 * start_symbol
    window = np.stack([lane[start:start + SAMPLES] for lane in lanes], axis=1)
    samples = np.clip(np.round(window * SAMPLE_SCALE * impairments.amplitude), -128, 127)
    sent = np.stack([s[start_symbol:start_symbol + SAMPLES // 2] for s in symbols], axis=1)
    return samples.astype(np.int64).reshape(SAMPLES, LANES), sent


def inverse_rotation_taps(angle, gain=1.0, center=7):
    """Main taps that undo a real polarization rotation and a sample gain."""
    taps = np.zeros((LANES, LANES, 16), dtype=np.int64)
    inverse = [[np.cos(angle), np.sin(angle)], [-np.sin(angle), np.cos(angle)]]
    for p in range(2):
        for q in range(2):
            value = int(round(8192 * inverse[p][q] / gain))
            taps[2 * p, 2 * q, center] = value
            taps[2 * p + 1, 2 * q + 1, center] = value
    return taps
