"""Estimator partition."""

from dataclasses import dataclass, field

import numpy as np

from .arith import rnd, sat, rnd_array, sat_array, wrap, signed
from .trig import cos_tab, sin_tab, TABLE_SIZE

SYMBOLS = 512
SAMPLES = 2 * SYMBOLS
LANES = 4
DELAYS = 16
RX_TAPS = 5
FILL_SYMBOLS = 10
HISTORY_SLOTS = 4
SNAPSHOT_SPACING = 32
GRADIENT_SPACING = 64
GRADIENT_OFFSET = 16
GRADIENT_LAG = 32
PHASE_BITS = 24
LEVEL_COUNT = {0: 1, 1: 2, 2: 4, 3: 4}
PILOT_WORDS = 4
PILOTS_PER_WORD = 8
MAX_PILOTS = PILOT_WORDS * PILOTS_PER_WORD
TURNS = 4

COS = np.array([cos_tab(index) for index in range(TABLE_SIZE)], dtype=np.int64)
SIN = np.array([sin_tab(index) for index in range(TABLE_SIZE)], dtype=np.int64)


@dataclass
class Config:
    fmt: int = 2
    passes: int = 4
    rx_passes: int = 0
    kp: int = 2
    kf: int = 8
    mu_step: int = 32
    rx_step: int = 0
    freq_init: int = 0
    # PILOT_CFG fields as written (F, G, N) and the words PILOT_0 to PILOT_3
    pilot_first: int = 0
    pilot_spacing: int = 0
    pilot_count: int = 0
    pilot_words: tuple = (0, 0, 0, 0)

    @classmethod
    def from_registers(cls, config, step, freq_init, pilot_cfg=0, *pilot_words):
        words = tuple(word & 0xFFFFFFFF for word in pilot_words)
        words = words + (0,) * (PILOT_WORDS - len(words))
        assert len(words) == PILOT_WORDS
        return cls(fmt=config & 3,
                   passes=(config >> 2) & 15,
                   rx_passes=(config >> 6) & 15,
                   kp=(config >> 10) & 15,
                   kf=(config >> 14) & 15,
                   mu_step=step & 255,
                   rx_step=(step >> 8) & 255,
                   freq_init=signed(freq_init, PHASE_BITS),
                   pilot_first=pilot_cfg & 0x1FF,
                   pilot_spacing=(pilot_cfg >> 9) & 0x1FF,
                   pilot_count=(pilot_cfg >> 18) & 0x3F,
                   pilot_words=words)

    def registers(self):
        """CONFIG, STEP, FREQ_INIT, PILOT_CFG and PILOT_0 to PILOT_3."""
        config = (self.fmt | (self.passes << 2) | (self.rx_passes << 6)
                  | (self.kp << 10) | (self.kf << 14))
        step = self.mu_step | (self.rx_step << 8)
        pilot_cfg = (self.pilot_first | (self.pilot_spacing << 9)
                     | (self.pilot_count << 18))
        return (config, step, wrap(self.freq_init, PHASE_BITS), pilot_cfg,
                *self.pilot_words)

    @property
    def pass_count(self):
        return max(self.passes, 1)

    def pilots(self):
        """Pilots used in every pass: (symbol n_i, four sign bits P_i), pilot 0 first.

        A spacing of 0 counts as 1, a count above 32 as 32, and a pilot past
        symbol 511 is not used.
        """
        spacing = max(self.pilot_spacing, 1)
        count = min(self.pilot_count, MAX_PILOTS)
        used = []
        for index in range(count):
            symbol = self.pilot_first + index * spacing
            if symbol < SYMBOLS:
                word = self.pilot_words[index // PILOTS_PER_WORD]
                used.append((symbol, (word >> (4 * (index % PILOTS_PER_WORD))) & 15))
        return used


def pilot_words_from_bits(bits):
    """PILOT_0 to PILOT_3 from the four sign bits of each pilot, pilot 0 first."""
    assert len(bits) <= MAX_PILOTS
    words = [0] * PILOT_WORDS
    for index, value in enumerate(bits):
        words[index // PILOTS_PER_WORD] |= (value & 15) << (4 * (index % PILOTS_PER_WORD))
    return tuple(words)


@dataclass(frozen=True)
class Reference:
    """Reference result of a history slot: turns k_0, k_1 and the exchange x."""
    k: tuple = (0, 0)
    x: int = 0

    def word(self):
        """The slot's 5-bit field of REF_RESULT."""
        return self.k[0] | (self.k[1] << 2) | (self.x << 4)


def reference_from_counts(m0, m1, used):
    """Reference of a pass from the match counts M0[p][q], M1[p][q] and U.

    Returns the Reference and the counts (S_0, S_1) of the chosen turns.
    """
    turn = [[0, 0], [0, 0]]
    best = [[0, 0], [0, 0]]
    for p in range(2):
        for q in range(2):
            counts = (m0[p][q], m1[p][q], used - m0[p][q], used - m1[p][q])
            # The lowest turn among equal counts
            k = max(range(TURNS), key=lambda index: (counts[index], -index))
            turn[p][q] = k
            best[p][q] = counts[k]
    x = 1 if best[0][1] + best[1][0] > best[0][0] + best[1][1] else 0
    k_out = (turn[0][x], turn[1][1 ^ x])
    s_out = (best[0][x], best[1][1 ^ x])
    return Reference(k=k_out, x=x), s_out


def count_matches(decision, bits, counts_0, counts_1):
    """Add one pilot's matches: decision holds dI, dQ of X then Y, bits the sign bits P_i."""
    for p in range(2):
        neg_i = 1 if decision[2 * p] < 0 else 0
        neg_q = 1 if decision[2 * p + 1] < 0 else 0
        for q in range(2):
            ref_i = (bits >> (2 * q)) & 1
            ref_q = (bits >> (2 * q + 1)) & 1
            # j (sI + j sQ) = (-sQ, sI)
            counts_0[p][q] += (neg_i == ref_i) + (neg_q == ref_q)
            counts_1[p][q] += (neg_i == 1 - ref_q) + (neg_q == ref_i)


@dataclass
class RunResult:
    history: dict
    taps: np.ndarray
    rx_taps: np.ndarray
    phase: int
    freq: int
    last_slot: int
    references: dict = field(default_factory=dict)
    match: tuple = (0, 0, 0)
    trace: dict = field(default_factory=dict)

    def snapshot(self, slot):
        """History slot as the snapshot port returns it, turned by the slot's reference."""
        return turn_history(self.history[slot], self.references.get(slot, Reference()))

    @property
    def snapshots(self):
        return {slot: self.snapshot(slot) for slot in self.history}

    @property
    def ref_result(self):
        """REF_RESULT: slot s in bits [8 s + 4 : 8 s]."""
        return ref_result_word(self.references)

    @property
    def ref_match(self):
        """REF_MATCH: S_0 in [6:0], S_1 in [14:8], U in [22:16]."""
        return ref_match_word(self.match)


def ref_result_word(references):
    word = 0
    for slot in range(HISTORY_SLOTS):
        word |= references.get(slot, Reference()).word() << (8 * slot)
    return word


def ref_match_word(match):
    s_0, s_1, used = match
    return s_0 | (s_1 << 8) | (used << 16)


def turn_history(history, reference):
    """Turn a slot's fields as the snapshot port does.

    history[k][p][q][e] holds field e (a, b, c, d) of block (p, q, k). Group p
    of the result is group p xor x of the stored slot, and a group taken from
    output o with an odd k_o has each block (a, b, c, d) made
    (d, sat16(-c), sat16(-b), a).
    """
    history = np.asarray(history, dtype=np.int64)
    turned = np.empty_like(history)
    for p in range(2):
        source = p ^ reference.x
        group = history[:, source]
        if reference.k[source] & 1:
            group = np.stack([group[..., 3],
                              sat_array(-group[..., 2], 16),
                              sat_array(-group[..., 1], 16),
                              group[..., 0]], axis=-1)
        turned[:, p] = group
    return turned


def turn_word(word, reference):
    """One 256-bit history word as the snapshot port returns it."""
    fields = [signed(word >> (16 * index), 16) for index in range(16)]
    out = [0] * 16
    for p in range(2):
        source = p ^ reference.x
        for q in range(2):
            a, b, c, d = fields[4 * (2 * source + q):4 * (2 * source + q) + 4]
            if reference.k[source] & 1:
                a, b, c, d = d, sat(-c, 16), sat(-b, 16), a
            out[4 * (2 * p + q):4 * (2 * p + q) + 4] = [a, b, c, d]
    result = 0
    for index, value in enumerate(out):
        result |= wrap(value, 16) << (16 * index)
    return result


def identity_taps(center=7, scale=1 << 13):
    taps = np.zeros((LANES, LANES, DELAYS), dtype=np.int64)
    for lane in range(LANES):
        taps[lane, lane, center] = scale
    return taps


def identity_rx_taps():
    rx_taps = np.zeros((2, 2, 2, RX_TAPS), dtype=np.int64)
    for pol in range(2):
        for lane in range(2):
            rx_taps[pol, lane, lane, 2] = 1 << 14
    return rx_taps


def rx_matrix(rx_taps):
    # Spread the two 2x2 stages over the four lanes, zero across polarizations
    matrix = np.zeros((LANES, LANES, RX_TAPS), dtype=np.int64)
    for pol in range(2):
        matrix[2 * pol:2 * pol + 2, 2 * pol:2 * pol + 2, :] = rx_taps[pol]
    return matrix


def rx_taps_from_matrix(matrix):
    rx_taps = np.zeros((2, 2, 2, RX_TAPS), dtype=np.int64)
    for pol in range(2):
        rx_taps[pol] = matrix[2 * pol:2 * pol + 2, 2 * pol:2 * pol + 2, :]
    return rx_taps


def rotate_block(a, b, c, d, phase):
    index = (2 * (phase >> 14)) % TABLE_SIZE
    cos2 = COS[index]
    sin2 = SIN[index]
    sum_a = a + d
    sum_c = c - b
    diff_a = a - d
    diff_c = c + b
    conj_real = rnd_array(diff_a * cos2 + diff_c * sin2, 10)
    conj_imag = rnd_array(diff_c * cos2 - diff_a * sin2, 10)
    return (sat_array((sum_a + conj_real) >> 1, 16),
            sat_array((conj_imag - sum_c) >> 1, 16),
            sat_array((sum_c + conj_imag) >> 1, 16),
            sat_array((sum_a - conj_real) >> 1, 16))


def derotate(samples, phase):
    """Turn the I and Q lanes of each polarization back by a phase."""
    index = phase >> 14
    cos_value = COS[index]
    sin_value = SIN[index]
    in_phase = samples[0::2]
    quadrature = samples[1::2]
    turned = np.empty_like(samples)
    turned[0::2] = sat_array(rnd_array(in_phase * cos_value + quadrature * sin_value, 10), 8)
    turned[1::2] = sat_array(rnd_array(quadrature * cos_value - in_phase * sin_value, 10), 8)
    return turned


def rotate_forward(pairs, phase):
    """Turn receiver-side gradient pairs (I, Q) forward by a phase."""
    index = phase >> 14
    cos_value = COS[index]
    sin_value = SIN[index]
    in_phase = pairs[0::2]
    quadrature = pairs[1::2]
    turned = np.empty_like(pairs)
    turned[0::2] = sat_array(rnd_array(in_phase * cos_value - quadrature * sin_value, 10), 16)
    turned[1::2] = sat_array(rnd_array(in_phase * sin_value + quadrature * cos_value, 10), 16)
    return turned


class Partition:
    """State and schedule of one channel's estimator."""

    def __init__(self, taps=None, rx_taps=None):
        self.taps = identity_taps() if taps is None else np.array(taps, dtype=np.int64)
        rx_taps = identity_rx_taps() if rx_taps is None else np.array(rx_taps, dtype=np.int64)
        self.rx = rx_matrix(rx_taps)
        self.history = {}
        # Reference result of each slot written since reset, and the last pass's counts
        self.references = {}
        self.match = (0, 0, 0)
        self.phase = 0
        self.freq = 0

    def snapshot(self, slot):
        """History slot as the snapshot port returns it, turned by the slot's reference."""
        return turn_history(self.history[slot], self.references.get(slot, Reference()))

    def run(self, samples, config, rotate_snapshots=True, rewind_phase=True, trace=False):
        samples = np.asarray(samples, dtype=np.int64)
        assert samples.shape == (SAMPLES, LANES)
        levels = LEVEL_COUNT[config.fmt]
        decision_high = 128 * levels - 64
        mu_step = config.mu_step
        rx_step = config.rx_step
        kp = config.kp
        kf = config.kf

        # Pad the raw history so that samples before the pass start read as zero
        raw = np.zeros((LANES, SAMPLES + RX_TAPS - 1), dtype=np.int64)
        raw[:, RX_TAPS - 1:] = samples.T
        taps = self.taps
        rx = self.rx
        records = ({"phase": [], "theta": [], "freq": [], "error": [], "z": [],
                    "decision": [], "reference": []}
                   if trace else None)
        pilots = dict(config.pilots())
        used = 2 * len(pilots)

        phase = 0
        theta = 0
        freq = config.freq_init
        last_theta = 0
        last_freq = freq
        last_slot = 0
        for pass_index in range(config.pass_count):
            linear = pass_index < config.rx_passes
            slot = pass_index % HISTORY_SLOTS
            last_slot = slot
            history = np.zeros((DELAYS, 2, 2, 4), dtype=np.int64)
            window = np.zeros((LANES, DELAYS), dtype=np.int64)
            rx_flat = rx.reshape(LANES, LANES * RX_TAPS)
            pending = None
            gradient = None
            counts_0 = [[0, 0], [0, 0]]
            counts_1 = [[0, 0], [0, 0]]

            # Rewind the derotation phase to symbol 0, keep phi and f
            if pass_index > 0 and rewind_phase:
                theta = wrap(last_theta - (SYMBOLS - 1) * last_freq, PHASE_BITS)

            for symbol in range(SYMBOLS):
                # Apply the receiver-side update due at this symbol
                if pending is not None and symbol == pending[0]:
                    rx = sat_array(rx + rnd_array(pending[1] * rx_step, 12), 16)
                    rx_flat = rx.reshape(LANES, LANES * RX_TAPS)
                    pending = None

                # Form the two receiver-side outputs and derotate them
                for offset in (0, 1):
                    sample = 2 * symbol + offset
                    recent = raw[:, sample:sample + RX_TAPS][:, ::-1]
                    out = sat_array(rnd_array(rx_flat @ recent.reshape(-1), 14), 8)
                    window[:, 1:] = window[:, :-1]
                    window[:, 0] = derotate(out, theta)

                # Filter
                acc = taps.reshape(LANES, LANES * DELAYS) @ window.reshape(-1)
                y = [sat(rnd(int(value), 11), 12) for value in acc]

                # Rotate into the decision frame and slice
                index = phase >> 14
                cos_value = int(COS[index])
                sin_value = int(SIN[index])
                fill = symbol < FILL_SYMBOLS
                z = [0] * LANES
                decision = [0] * LANES
                error = [0] * LANES
                phase_error = 0
                for pol in range(2):
                    y_i = y[2 * pol]
                    y_q = y[2 * pol + 1]
                    z_i = sat(rnd(y_i * cos_value + y_q * sin_value, 10), 12)
                    z_q = sat(rnd(y_q * cos_value - y_i * sin_value, 10), 12)
                    d_i = min(max(128 * (z_i >> 7) + 64, -decision_high), decision_high)
                    d_q = min(max(128 * (z_q >> 7) + 64, -decision_high), decision_high)
                    z[2 * pol] = z_i
                    z[2 * pol + 1] = z_q
                    decision[2 * pol] = d_i
                    decision[2 * pol + 1] = d_q
                    if not fill:
                        eps_i = d_i - z_i
                        eps_q = d_q - z_q
                        error[2 * pol] = sat(rnd(eps_i * cos_value - eps_q * sin_value, 10), 12)
                        error[2 * pol + 1] = sat(rnd(eps_q * cos_value + eps_i * sin_value, 10), 12)
                        phase_error += z_q * d_i - z_i * d_q

                # Count the decisions' sign matches at a pilot symbol
                if symbol in pilots:
                    count_matches(decision, pilots[symbol], counts_0, counts_1)

                # Sample taps for the snapshot average
                position = symbol % SNAPSHOT_SPACING
                if position >= DELAYS:
                    delay = position - DELAYS
                    block = taps[:, :, delay]
                    a = block[0::2, 0::2]
                    b = block[0::2, 1::2]
                    c = block[1::2, 0::2]
                    d = block[1::2, 1::2]
                    if rotate_snapshots:
                        a, b, c, d = rotate_block(a, b, c, d, phase)
                    fields = np.stack([rnd_array(x, 4) for x in (a, b, c, d)], axis=-1)
                    if symbol < SNAPSHOT_SPACING:
                        history[delay] = fields
                    else:
                        history[delay] = sat_array(history[delay] + fields, 16)

                # Gather the receiver-side gradient
                if linear:
                    position = symbol % GRADIENT_SPACING
                    if position == GRADIENT_OFFSET:
                        held_error = np.array(error, dtype=np.int64)
                        held_theta = theta
                        sample = 2 * symbol + 1 + RX_TAPS - 1
                        held_raw = raw[:, sample - 19:sample + 1][:, ::-1].copy()
                        gradient = np.zeros((LANES, LANES, RX_TAPS), dtype=np.int64)
                    elif gradient is not None and GRADIENT_OFFSET < position <= 2 * DELAYS:
                        delay = position - GRADIENT_OFFSET - 1
                        back = sat_array(rnd_array(held_error @ taps[:, :, delay], 13), 16)
                        back = rotate_forward(back, held_theta)
                        for lag in range(RX_TAPS):
                            gradient[:, :, lag] += np.outer(back, held_raw[:, delay + lag])
                        if delay == DELAYS - 1:
                            for lane in range(LANES):
                                pol = lane // 2
                                gradient[lane, 2 * (1 - pol):2 * (1 - pol) + 2, :] = 0
                            pending = (symbol - DELAYS + GRADIENT_LAG, gradient)
                            gradient = None

                # Update the main taps for the next symbol
                scaled = np.array([sat(rnd(value * mu_step, 8), 12) for value in error],
                                  dtype=np.int64)
                if linear:
                    se_i = scaled[0::2][:, None, None]
                    se_q = scaled[1::2][:, None, None]
                    v_i = window[0::2][None, :, :]
                    v_q = window[1::2][None, :, :]
                    delta = np.empty((LANES, LANES, DELAYS), dtype=np.int64)
                    d_a = (se_i * v_i + se_q * v_q + 64) >> 7
                    delta[0::2, 0::2] = d_a
                    delta[1::2, 1::2] = d_a
                    delta[0::2, 1::2] = (se_i * v_q - se_q * v_i + 64) >> 7
                    delta[1::2, 0::2] = (se_q * v_i - se_i * v_q + 64) >> 7
                else:
                    delta = rnd_array(scaled[:, None, None] * window[None, :, :], 6)
                # Drop the last symbol's update, since the next pass starts from a cleared
                # window and no slot follows the last pass.
                if symbol < SYMBOLS - 1:
                    taps = sat_array(taps + delta, 16)

                # Advance the carrier loop
                if trace:
                    records["phase"].append(phase)
                    records["theta"].append(theta)
                    records["freq"].append(freq)
                    records["error"].append(error)
                    records["z"].append(z)
                    records["decision"].append(decision)
                last_theta = theta
                last_freq = freq
                theta = wrap(theta + freq, PHASE_BITS)
                phase = wrap(phase + (phase_error >> kp), PHASE_BITS)
                freq = sat(freq + (phase_error >> kf), PHASE_BITS)

            self.history[slot] = history
            reference, best = reference_from_counts(counts_0, counts_1, used)
            self.references[slot] = reference
            self.match = (best[0], best[1], used)
            if trace:
                records["reference"].append((counts_0, counts_1, reference, best, used))

        self.taps = taps
        self.rx = rx
        self.phase = phase
        self.freq = freq
        result = RunResult(history=dict(self.history), taps=taps.copy(),
                           rx_taps=rx_taps_from_matrix(rx), phase=phase,
                           freq=wrap(freq, PHASE_BITS), last_slot=last_slot,
                           references=dict(self.references), match=self.match)
        if trace:
            references = records.pop("reference")
            result.trace = {key: np.array(value) for key, value in records.items()}
            result.trace["reference"] = references
        return result


def history_words(history):
    """History words of a slot as integers, field 4 (2 p + q) + e at bits 16 f."""
    words = []
    for delay in range(DELAYS):
        word = 0
        for p in range(2):
            for q in range(2):
                for e in range(4):
                    value = int(history[delay][p, q, e])
                    word |= wrap(value, 16) << (16 * (4 * (2 * p + q) + e))
        words.append(word)
    return words


def history_from_words(words):
    history = np.zeros((DELAYS, 2, 2, 4), dtype=np.int64)
    for delay, word in enumerate(words):
        for p in range(2):
            for q in range(2):
                for e in range(4):
                    history[delay, p, q, e] = signed(word >> (16 * (4 * (2 * p + q) + e)), 16)
    return history
