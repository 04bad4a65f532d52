"""Bit-exact reference model of the Lishui-ACQ acquisition block."""

from dataclasses import dataclass, field

import numpy as np

ANTENNAS = 4
CODE_LENGTH = 127
PHASES = 8
LAGS = 1016
FOLD_SYMBOLS = 16
FOLD_SAMPLES = FOLD_SYMBOLS * LAGS
FOLD_LINES = FOLD_SAMPLES // 2
SYMBOL_WORDS = 254
WORD_SAMPLES = 4
CORR_COLUMNS = 13
ACCUMULATOR_BITS = 18
MATRIX_BITS = 43
WEIGHT_ONE = 2047
ALL_ANTENNAS = 0b1111
CORDIC_START = 9944
CORDIC_STEPS = 12
COMBINE_SHIFT = 13

REGISTER_ID = 0x000
REGISTER_CTRL = 0x004
REGISTER_STATUS = 0x008
REGISTER_CFAR = 0x00C
REGISTER_THRESHOLD = 0x010
REGISTER_TRIM = 0x020
REGISTER_CODE = 0x040
CODE_REGISTERS = 8
REGISTER_DROP_COUNT = 0x0A8

# block code "ACQ" and register interface revision 3
ID_VALUE = 0x41435103

STATUS_ENABLED = 1 << 0
STATUS_BUSY = 1 << 1
STATUS_CONFIG_BUSY = 1 << 2
STATUS_CORE_RESET = 1 << 3
STATUS_RESULT_FULL = 1 << 4

RESULT_ENTRIES = 2
COUNT_LIMIT = 0xFFFF

CHIP_BITS = {1: 0b01, -1: 0b11, 0: 0b00}


def saturate(values, bits):
    low = -(1 << (bits - 1))
    return np.clip(values, low, -low - 1)


def bitlen(value):
    return abs(int(value)).bit_length()


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, limit):
    return max(-limit, min(limit, value))


# Configuration and register image

@dataclass
class Config:
    code: list = field(default_factory=lambda: [0] * CODE_LENGTH)
    trims: list = field(default_factory=lambda: [(0, 0)] * ANTENNAS)
    train: int = 2
    guard: int = 2
    scale: int = 48
    window: int = 32
    peak_threshold: int = 0x40
    enable: bool = False
    antenna_enable: int = ALL_ANTENNAS

    def ctrl_word(self):
        return int(self.enable) | self.antenna_enable << 4

    @property
    def training_cells(self):
        return 2 ** (self.train + 1)

    def cfar_word(self):
        return self.train | self.guard << 4 | self.scale << 8 | self.window << 16

    def register_writes(self, zero_chip_codes=(0b00,)):
        """Writes that load this configuration, CTRL last. Zero chips take the codes in turn (00 or 10)."""
        writes = [(REGISTER_CFAR, self.cfar_word()), (REGISTER_THRESHOLD, self.peak_threshold)]
        for antenna, (offset_i, offset_q) in enumerate(self.trims):
            writes.append((REGISTER_TRIM + 4 * antenna, (offset_i & 63) | (offset_q & 63) << 8))

        code_words = [0] * CODE_REGISTERS
        zero_count = 0
        for k, chip in enumerate(self.code):
            bits = CHIP_BITS[chip]
            if chip == 0:
                bits = zero_chip_codes[zero_count % len(zero_chip_codes)]
                zero_count += 1
            code_words[k // 16] |= bits << (2 * (k % 16))
        for index, word in enumerate(code_words):
            writes.append((REGISTER_CODE + 4 * index, word))

        writes.append((REGISTER_CTRL, self.ctrl_word()))
        return writes

    @classmethod
    def from_register_writes(cls, writes):
        """Configuration after reset and then the given writes."""
        config = cls()
        code_words = [0] * CODE_REGISTERS
        for address, data in writes:
            address &= 0xFFC
            if address == REGISTER_CTRL:
                config.enable = bool(data & 1)
                config.antenna_enable = data >> 4 & 0xF
            elif address == REGISTER_CFAR:
                config.train = data & 0x3
                config.guard = data >> 4 & 0x7
                config.scale = data >> 8 & 0xFF
                config.window = data >> 16 & 0x7F
            elif address == REGISTER_THRESHOLD:
                config.peak_threshold = data & 0xFFFF
            elif REGISTER_TRIM <= address < REGISTER_TRIM + 4 * ANTENNAS:
                config.trims[(address - REGISTER_TRIM) // 4] = (sign_extend(data, 6), sign_extend(data >> 8, 6))
            elif REGISTER_CODE <= address < REGISTER_CODE + 4 * CODE_REGISTERS:
                code_words[(address - REGISTER_CODE) // 4] = data

        # 10 decodes as a zero chip, like 00
        chip_values = {0b00: 0, 0b01: 1, 0b10: 0, 0b11: -1}
        config.code = [chip_values[code_words[k // 16] >> (2 * (k % 16)) & 3] for k in range(CODE_LENGTH)]
        return config


def format_register_writes(writes):
    return "".join(f"{address:03x} {data:08x}\n" for address, data in writes)


def parse_register_writes(text):
    writes = []
    for line in text.split("\n"):
        if line.strip():
            address, data = line.split()
            writes.append((int(address, 16), int(data, 16)))
    return writes


def format_fold_writes(fold_writes):
    """One line per write: the fold that it is meant for, then address and data."""
    return "".join(f"{fold:x} {address:03x} {data:08x}\n" for fold, writes in sorted(fold_writes.items())
                   for address, data in writes)


def parse_fold_writes(text):
    fold_writes = {}
    for line in text.split("\n"):
        if line.strip():
            fold, address, data = line.split()
            fold_writes.setdefault(int(fold, 16), []).append((int(address, 16), int(data, 16)))
    return fold_writes


def fold_configs(writes, fold_writes, folds):
    """Configuration of each fold after the first set and the writes meant for each later fold."""
    configs = []
    for fold in range(folds):
        writes = writes + fold_writes.get(fold, [])
        configs.append(Config.from_register_writes(writes))
    return configs


# ADC port words

def pack_adc_lines(samples):
    """One line per clk_adc cycle: adc_valid, then adc_data[95:0] in 24 hex digits."""
    fields = (samples[..., 0] & 63) | (samples[..., 1] & 63) << 6
    antenna_words = (fields[:, 0::2] | fields[:, 1::2] << 12).tolist()
    return [
        f"1{word3:06x}{word2:06x}{word1:06x}{word0:06x}\n"
        for word0, word1, word2, word3 in zip(*antenna_words)
    ]


def parse_adc_lines(lines):
    valid = np.array([int(line[0], 16) for line in lines], dtype=np.int64)
    antenna_words = np.array(
        [[int(line[1 + 6 * (3 - a):7 + 6 * (3 - a)], 16) for a in range(ANTENNAS)] for line in lines],
        dtype=np.int64,
    ).T
    fields = np.stack([antenna_words & 0xFFF, antenna_words >> 12], axis=2).reshape(ANTENNAS, -1)
    samples = np.stack([fields & 63, fields >> 6 & 63], axis=2)
    samples = np.where(samples >= 32, samples - 64, samples)
    return valid, samples


# Ingest and fold

def trim(samples, trims):
    return saturate(samples - np.array(trims, dtype=np.int64)[:, None, :], 6)


def fold_samples(trimmed):
    fold = trimmed.reshape(ANTENNAS, FOLD_SYMBOLS, LAGS, 2).sum(axis=1)
    assert np.abs(fold).max() < 1 << 15
    return fold


# Correlator

def correlate_direct(fold, code):
    lags = np.arange(LAGS)
    taps = np.arange(CODE_LENGTH)
    index = (lags[:, None] + 8 * taps[None, :]) % LAGS
    return np.einsum("altc,t->alc", fold[:, index, :], np.array(code, dtype=np.int64))


def pass_schedule(columns):
    """Each pass as (phase, [(q, valid), ...]) with one entry per lag column."""
    passes_per_phase = -(-CODE_LENGTH // columns)
    for phase in range(PHASES):
        for pass_index in range(passes_per_phase):
            first = pass_index * columns
            yield phase, [(q, q < CODE_LENGTH) for q in range(first, first + columns)]


def response_address(antenna, lag):
    """Channel-response RAM, word and lane that hold one lag of one antenna."""
    return antenna // 2, 127 * (antenna % 2) + lag // 8, lag % 8


def correlate_passes(fold, code, columns=CORR_COLUMNS):
    """Correlation as the lag columns compute it, with the log of channel-response writes."""
    words = fold.reshape(ANTENNAS, SYMBOL_WORDS, WORD_SAMPLES, 2)
    code = np.array(code, dtype=np.int64)
    taps = np.arange(CODE_LENGTH)
    r = np.zeros((ANTENNAS, LAGS, 2), dtype=np.int64)
    writes = []

    for phase, column_lags in pass_schedule(columns):
        # g_p[m] = f[8m + p] sits in word 2m + p/4 at position p mod 4
        g = words[:, 2 * taps + phase // 4, phase % 4, :]

        # column j starts with g_p[q0 + j] and the window shifts by one each cycle
        q = np.array([lag for lag, _ in column_lags])
        window = (q[:, None] + taps[None, :]) % CODE_LENGTH
        sums = np.einsum("ajkc,k->ajc", g[:, window, :], code)
        assert np.abs(sums).max() < 1 << (ACCUMULATOR_BITS - 1)

        for column, (lag_q, valid) in enumerate(column_lags):
            if not valid:
                continue
            lag = 8 * lag_q + phase
            for antenna in range(ANTENNAS):
                ram, word, lane = response_address(antenna, lag)
                writes.append((antenna, lag, ram, word, lane))
                r[antenna, lag] = sums[antenna, column]

    return r, writes


def round_response(r):
    return saturate((r + 1) >> 1, 16)


# Estimator

def correlation_matrix(h):
    """Exact Hermitian matrix R[a][b] = sum over lags of conj(h_a) h_b as (real, imag) int64 arrays."""
    h_i = h[..., 0]
    h_q = h[..., 1]
    real = h_i @ h_i.T + h_q @ h_q.T
    imag = h_i @ h_q.T - h_q @ h_i.T
    assert max(np.abs(real).max(), np.abs(imag).max()) < 1 << (MATRIX_BITS - 1)
    return real, imag


def matrix_times_weights(matrix, weights):
    """rho_a = sum over b of matrix[a][b] * w_b, exact, with matrix entries as (re, im) pairs."""
    rho = []
    for row in matrix:
        re = sum(m_re * w_i - m_im * w_q for (m_re, m_im), (w_i, w_q) in zip(row, weights))
        im = sum(m_re * w_q + m_im * w_i for (m_re, m_im), (w_i, w_q) in zip(row, weights))
        rho.append((re, im))
    return rho


def unit(re, im):
    if re == 0 and im == 0:
        return (WEIGHT_ONE, 0)

    b = bitlen(max(abs(re), abs(im)))
    if b > 18:
        x, y = re >> (b - 18), im >> (b - 18)
    else:
        x, y = re << (18 - b), im << (18 - b)
    flip = x < 0
    if flip:
        x, y = -x, -y

    ux, uy = CORDIC_START, 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            ux, uy = ux - (uy >> i), uy + (ux >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            ux, uy = ux + (uy >> i), uy - (ux >> i)

    weight_i = clamp((ux + 4) >> 3, WEIGHT_ONE)
    weight_q = clamp((uy + 4) >> 3, WEIGHT_ONE)
    if flip:
        weight_i, weight_q = -weight_i, -weight_q
    return (weight_i, weight_q)


@dataclass
class Estimate:
    strongest: int
    shift: int
    scaled: list
    weights: list
    iterations: list


def estimate_weights(real, imag, antenna_enable=ALL_ANTENNAS):
    """Weights from a matrix whose rows and columns of disabled antennas are already zero."""
    enabled = [bool(antenna_enable >> a & 1) for a in range(ANTENNAS)]
    energies = [int(real[a, a]) for a in range(ANTENNAS)]
    candidates = [a for a in range(ANTENNAS) if enabled[a]]
    largest = max((energies[a] for a in candidates), default=0)
    strongest = next((a for a in candidates if energies[a] == largest), 0)
    shift = max(0, bitlen(largest) - 15)

    # the upper triangle is shifted and the lower one is its conjugate, as the hardware stores it
    scaled = [[None] * ANTENNAS for _ in range(ANTENNAS)]
    for a in range(ANTENNAS):
        for b in range(a, ANTENNAS):
            scaled[a][b] = (int(real[a, b]) >> shift, int(imag[a, b]) >> shift)
            scaled[b][a] = (scaled[a][b][0], -scaled[a][b][1])
    assert all(-(1 << 15) <= part < 1 << 15 for a in range(ANTENNAS) for b in range(a, ANTENNAS)
               for part in scaled[a][b])

    weights = [(0, 0)] * ANTENNAS
    if candidates:
        weights[strongest] = (WEIGHT_ONE, 0)
    iterations = []
    for _ in range(3):
        # unit(0, 0) is full weight, so the mask must come after it
        rho = matrix_times_weights(scaled, weights)
        weights = [unit(re, im) if enabled[a] else (0, 0) for a, (re, im) in enumerate(rho)]
        iterations.append(weights)

    return Estimate(strongest, shift, scaled, weights, iterations)


def mask_response(h, antenna_enable):
    """The estimator's lag input, with a disabled antenna's response zeroed."""
    enabled = np.array([antenna_enable >> a & 1 for a in range(ANTENNAS)], dtype=np.int64)
    return h * enabled[:, None, None]


# Combiner and detector

def combine(h, weights):
    weight_i = np.array([w[0] for w in weights], dtype=np.int64)[:, None]
    weight_q = np.array([w[1] for w in weights], dtype=np.int64)[:, None]
    h_i = h[..., 0]
    h_q = h[..., 1]
    y_i = (weight_i * h_i - weight_q * h_q).sum(axis=0) >> COMBINE_SHIFT
    y_q = (weight_i * h_q + weight_q * h_i).sum(axis=0) >> COMBINE_SHIFT

    big = np.maximum(np.abs(y_i), np.abs(y_q))
    small = np.minimum(np.abs(y_i), np.abs(y_q))
    magnitude = big + (small >> 2) + (small >> 3)
    assert magnitude.max() < 1 << 17
    return y_i, y_q, magnitude


def cfar_pass(magnitude, lag, config):
    total = 0
    for i in range(1, config.training_cells + 1):
        total += int(magnitude[(lag - config.guard - i) % LAGS])
        total += int(magnitude[(lag + config.guard + i) % LAGS])
    mean = total >> (config.train + 2)
    return (int(magnitude[lag]) << 3) > config.scale * mean


@dataclass
class Detection:
    peak: int
    first_path: int
    detected: bool
    peak_magnitude: int


def detect(magnitude, config):
    peak = int(np.argmax(magnitude))

    def qualifies(lag):
        return cfar_pass(magnitude, lag, config) and magnitude[lag] >= config.peak_threshold

    first_path = peak
    for offset in range(config.window, -1, -1):
        lag = (peak - offset) % LAGS
        if qualifies(lag):
            first_path = lag
            break

    return Detection(peak, first_path, qualifies(peak), min(int(magnitude[peak]), 0xFFFF))


def result_word(detection, strongest, sequence_number):
    return (detection.first_path
            | detection.peak << 10
            | detection.peak_magnitude << 20
            | int(detection.detected) << 36
            | strongest << 37
            | (sequence_number % 512) << 39)


# Result port

class ResultBuffer:
    """The result port's two entries, stepped once per clk_core edge.

    A drop is counted on the edge after it, as in the detector. rst_core_n empties the entries and
    clears the count, while hresetn leaves both alone.
    """

    def __init__(self):
        self.entries = []
        self.drop_count = 0
        self.dropped = False

    @property
    def valid(self):
        return bool(self.entries)

    @property
    def full(self):
        return len(self.entries) == RESULT_ENTRIES

    def snapshot(self):
        """RESULT_FULL and DROP_COUNT of a status snapshot taken on the next edge."""
        return self.full, self.drop_count

    def step(self, ready, arriving=None):
        """One edge with res_ready as given and perhaps a new result. Returns the word transferred, or None."""
        taken = self.entries.pop(0) if self.entries and ready else None
        if self.dropped:
            self.drop_count = min(self.drop_count + 1, COUNT_LIMIT)
        self.dropped = False
        if arriving is not None:
            if len(self.entries) < RESULT_ENTRIES:
                self.entries.append(arriving)
            else:
                self.dropped = True
        return taken

    def core_reset(self):
        self.entries = []
        self.drop_count = 0
        self.dropped = False


def status_word(enabled=False, busy=False, config_busy=False, core_reset=False, result_full=False):
    return (STATUS_ENABLED * enabled | STATUS_BUSY * busy | STATUS_CONFIG_BUSY * config_busy
            | STATUS_CORE_RESET * core_reset | STATUS_RESULT_FULL * result_full)


# One fold, end to end

@dataclass
class FoldResult:
    fold: np.ndarray
    r: np.ndarray
    h: np.ndarray
    writes: list
    real: np.ndarray
    imag: np.ndarray
    estimate: Estimate
    y_i: np.ndarray
    y_q: np.ndarray
    magnitude: np.ndarray
    detection: Detection

    @property
    def strongest(self):
        return self.estimate.strongest

    @property
    def weights(self):
        return self.estimate.weights

    def word(self, sequence_number):
        return result_word(self.detection, self.strongest, sequence_number)


def process_fold(samples, config, columns=CORR_COLUMNS):
    """One fold from the radio's samples, shape (ANTENNAS, FOLD_SAMPLES, 2) with I then Q."""
    fold = fold_samples(trim(samples, config.trims))
    r, writes = correlate_passes(fold, config.code, columns)
    h = round_response(r)
    real, imag = correlation_matrix(mask_response(h, config.antenna_enable))
    estimate = estimate_weights(real, imag, config.antenna_enable)
    y_i, y_q, magnitude = combine(h, estimate.weights)
    detection = detect(magnitude, config)
    return FoldResult(fold, r, h, writes, real, imag, estimate, y_i, y_q, magnitude, detection)


def run_stream(samples, configs, columns=CORR_COLUMNS):
    """Results of consecutive folds from the first sample on, one configuration per fold."""
    results = []
    for index, config in enumerate(configs):
        fold_span = samples[:, index * FOLD_SAMPLES:(index + 1) * FOLD_SAMPLES]
        assert fold_span.shape[1] == FOLD_SAMPLES
        results.append(process_fold(fold_span, config, columns))
    return results
