"""Checks of the reference model and of the committed test cases."""

import math
import os
import re
import sys
import traceback

import numpy as np

import acq_model as model
import gen_cases

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def random_fold(rng):
    return rng.integers(-512, 497, size=(model.ANTENNAS, model.LAGS, 2))


def random_code(rng):
    return [int(chip) for chip in rng.choice([-1, 0, 1], size=model.CODE_LENGTH)]


def rotate(h, quarter_turns):
    for _ in range(quarter_turns % 4):
        h = np.stack([-h[..., 1], h[..., 0]], axis=-1)
    return h


def angle_error(weight, degrees):
    angle = math.degrees(math.atan2(weight[1], weight[0]))
    return abs((angle - degrees + 180) % 360 - 180)


# Ingest, registers and port formats

def test_trim_saturates():
    samples = np.array([[[-32, 31], [31, -32], [0, 0], [5, -5]]] * model.ANTENNAS)
    trims = [(5, -5), (-5, 5), (0, 0), (-32, 31)]
    trimmed = model.trim(samples, trims)
    assert trimmed[0].tolist() == [[-32, 31], [26, -27], [-5, 5], [0, 0]]
    assert trimmed[1].tolist() == [[-27, 26], [31, -32], [5, -5], [10, -10]]
    assert trimmed[3].tolist() == [[0, 0], [31, -32], [31, -31], [31, -32]]


def test_register_round_trip():
    rng = np.random.default_rng(1)
    config = model.Config(code=random_code(rng), trims=[(-32, 31), (-1, 1), (0, -7), (13, -20)],
                          train=3, guard=7, scale=255, window=127, peak_threshold=0xFFFF, enable=True)
    for zero_codes in ((0b00,), (0b10,), (0b00, 0b10)):
        writes = config.register_writes(zero_chip_codes=zero_codes)
        assert writes[-1] == (model.REGISTER_CTRL, 0xF1)
        assert model.Config.from_register_writes(writes) == config
        text = model.format_register_writes(writes)
        assert all(re.fullmatch(r"[0-9a-f]{3} [0-9a-f]{8}", line) for line in text.splitlines())
        assert model.parse_register_writes(text) == writes
        code7 = dict(writes)[model.REGISTER_CODE + 28]
        assert code7 >> 30 == 0

    defaults = model.Config()
    assert defaults.cfar_word() == 0x00203022 and defaults.training_cells == 8


def test_ctrl_round_trip():
    assert model.Config().ctrl_word() == 0xF0
    for mask in range(16):
        for enable in (False, True):
            config = model.Config(enable=enable, antenna_enable=mask)
            writes = config.register_writes()
            assert writes[-1] == (model.REGISTER_CTRL, mask << 4 | int(enable))
            assert model.Config.from_register_writes(writes) == config

    # bits 3:1 and 31:8 are dropped on the way in and read back as 0
    for data, ctrl in ((0xFFFFFFFF, 0xF1), (0xFFFFFF0E, 0x00), (0x12345AB5, 0xB1), (0x00000001, 0x01)):
        config = model.Config.from_register_writes([(model.REGISTER_CTRL, data)])
        assert config.register_writes()[-1] == (model.REGISTER_CTRL, ctrl), (hex(data), config)


def test_adc_pack_round_trip():
    rng = np.random.default_rng(2)
    samples = rng.integers(-32, 32, size=(model.ANTENNAS, 64, 2))
    lines = model.pack_adc_lines(samples)
    assert all(re.fullmatch(r"1[0-9a-f]{24}\n", line) for line in lines)
    valid, parsed = model.parse_adc_lines(lines)
    assert valid.tolist() == [1] * 32 and (parsed == samples).all()

    # antenna 1, later sample, Q = -1 sits in adc_data[47:42]
    single = np.zeros((model.ANTENNAS, 2, 2), dtype=np.int64)
    single[1, 1, 1] = -1
    word = int(model.pack_adc_lines(single)[0][1:], 16)
    assert word == 0x3F << 42


def test_result_word_fields():
    detection = model.Detection(peak=1015, first_path=987, detected=True, peak_magnitude=0xFFFF)
    word = model.result_word(detection, strongest=2, sequence_number=513)
    assert word & 0x3FF == 987
    assert word >> 10 & 0x3FF == 1015
    assert word >> 20 & 0xFFFF == 0xFFFF
    assert word >> 36 & 1 == 1
    assert word >> 37 & 3 == 2
    assert word >> 39 == 1
    assert word < 1 << 48


def test_id_and_status_fields():
    assert model.ID_VALUE >> 8 == int.from_bytes(b"ACQ", "big")
    assert model.ID_VALUE & 0xFF == 3
    assert model.status_word() == 0
    assert model.status_word(enabled=True, result_full=True) == 0x11
    assert model.status_word(True, True, True, True, True) == 0x1F


# Result port

def test_third_result_dropped():
    buffer = model.ResultBuffer()
    buffer.step(ready=False, arriving=10)
    assert buffer.valid and not buffer.full
    buffer.step(ready=False, arriving=11)
    assert buffer.full and buffer.drop_count == 0

    # the drop leaves both entries in place, and the count steps on the next edge
    buffer.step(ready=False, arriving=12)
    assert buffer.full and buffer.entries == [10, 11] and buffer.drop_count == 0
    buffer.step(ready=False)
    assert buffer.full and buffer.drop_count == 1

    assert buffer.step(ready=True) == 10
    assert not buffer.full and buffer.valid
    assert buffer.step(ready=True) == 11
    assert not buffer.valid and buffer.drop_count == 1


def test_flag_and_count_around_a_drop():
    """Snapshots taken on the edges around a drop on edge D, as the interface's table gives them."""
    for take_on_next_edge in (False, True):
        buffer = model.ResultBuffer()
        buffer.step(ready=False, arriving=0)
        buffer.step(ready=False, arriving=1)
        snapshots = [buffer.snapshot()]
        buffer.step(ready=False, arriving=2)
        snapshots.append(buffer.snapshot())
        buffer.step(ready=take_on_next_edge)
        snapshots.append(buffer.snapshot())
        buffer.step(ready=False)
        snapshots.append(buffer.snapshot())

        # edges D, D + 1, D + 2 and D + 3
        if take_on_next_edge:
            assert snapshots == [(True, 0), (True, 0), (False, 1), (False, 1)]
        else:
            assert snapshots == [(True, 0), (True, 0), (True, 1), (True, 1)]


def test_arrival_with_transfer_kept():
    buffer = model.ResultBuffer()
    buffer.step(ready=False, arriving=1)
    buffer.step(ready=False, arriving=2)
    assert buffer.step(ready=True, arriving=3) == 1
    assert buffer.full and buffer.entries == [2, 3] and buffer.drop_count == 0

    # a word that arrives at an empty port can't leave on the same edge
    empty = model.ResultBuffer()
    assert empty.step(ready=True, arriving=7) is None
    assert empty.entries == [7]


def test_core_reset_empties_buffer():
    buffer = model.ResultBuffer()
    for word in range(3):
        buffer.step(ready=False, arriving=word)
    buffer.core_reset()
    buffer.step(ready=False)
    assert not buffer.valid and not buffer.full and buffer.drop_count == 0


def test_full_needs_a_held_word():
    """The testbench's rule: the flag can only be up after an edge where a word waited with res_ready low."""
    rng = np.random.default_rng(13)
    for ready_share in (0.0, 0.3, 0.9, 1.0):
        buffer = model.ResultBuffer()
        held = False
        for cycle in range(4000):
            ready = bool(rng.random() < ready_share)
            arriving = cycle if rng.random() < 0.05 else None
            held |= buffer.valid and not ready
            buffer.step(ready, arriving)
            if buffer.full:
                assert held, (ready_share, cycle)
        if ready_share == 1.0:
            assert not held and buffer.drop_count == 0


# Correlator

def test_phase_structure_matches_direct():
    rng = np.random.default_rng(3)
    fold = random_fold(rng)
    code = random_code(rng)
    direct = model.correlate_direct(fold, code)
    for columns in (12, 13, 16, 24):
        by_passes, _ = model.correlate_passes(fold, code, columns)
        assert (by_passes == direct).all(), columns

    # one lag by the definition itself
    tau = 517
    expected = sum(code[k] * fold[:, (tau + 8 * k) % model.LAGS] for k in range(model.CODE_LENGTH))
    assert (direct[:, tau] == expected).all()


def test_pass_schedule_writes_each_lag_once():
    rng = np.random.default_rng(4)
    fold = random_fold(rng)
    code = random_code(rng)
    h_direct = model.round_response(model.correlate_direct(fold, code))
    real_direct, imag_direct = model.correlation_matrix(h_direct)

    for columns in range(12, 25):
        passes_per_phase = -(-model.CODE_LENGTH // columns)
        schedule = list(model.pass_schedule(columns))
        assert len(schedule) == 8 * passes_per_phase
        for phase in range(model.PHASES):
            last = [lags for p, lags in schedule if p == phase][-1]
            invalid = sum(not valid for _, valid in last)
            assert invalid == passes_per_phase * columns - model.CODE_LENGTH

        r, writes = model.correlate_passes(fold, code, columns)
        counts = np.zeros((model.ANTENNAS, model.LAGS), dtype=int)
        for antenna, lag, ram, word, lane in writes:
            local = antenna % 2
            assert ram == antenna // 2
            assert 127 * local <= word <= 127 * local + 126, (columns, antenna, word)
            assert (word - 127 * local) * 8 + lane == lag
            counts[antenna, lag] += 1
        assert (counts == 1).all(), columns

        # the matrix built from the written lags equals the one over all lags
        real, imag = model.correlation_matrix(model.round_response(r))
        assert (real == real_direct).all() and (imag == imag_direct).all()


def test_rounding():
    r = np.array([-3, -2, -1, 0, 1, 2, 3, 65024, -65024])
    assert model.round_response(r).tolist() == [-1, -1, 0, 0, 1, 1, 2, 32512, -32512]
    assert model.round_response(np.array([70000, -70000])).tolist() == [32767, -32768]


# Estimator

def test_matrix_product_equals_inner_products():
    rng = np.random.default_rng(5)
    for spread in (30, 3000, 30000):
        h = np.clip(np.rint(rng.standard_normal((model.ANTENNAS, model.LAGS, 2)) * spread),
                    -32768, 32767).astype(np.int64)
        real, imag = model.correlation_matrix(h)
        matrix = [[(int(real[a, b]), int(imag[a, b])) for b in range(4)] for a in range(4)]
        weights = [model.unit(int(re), int(im)) for re, im in rng.integers(-10**6, 10**6, size=(4, 2))]
        rho = model.matrix_times_weights(matrix, weights)

        # lag by lag: <h_a, sum_b w_b h_b>
        reference_i = sum(w_i * h[b, :, 0].astype(object) - w_q * h[b, :, 1].astype(object)
                          for b, (w_i, w_q) in enumerate(weights))
        reference_q = sum(w_i * h[b, :, 1].astype(object) + w_q * h[b, :, 0].astype(object)
                          for b, (w_i, w_q) in enumerate(weights))
        for a in range(model.ANTENNAS):
            h_i = h[a, :, 0].astype(object)
            h_q = h[a, :, 1].astype(object)
            inner_re = int((h_i * reference_i + h_q * reference_q).sum())
            inner_im = int((h_i * reference_q - h_q * reference_i).sum())
            assert rho[a] == (inner_re, inner_im), (spread, a)

        # The scaled matrix rounds each component down, so 2^S rho' differs from rho
        # by less than 2^S times the sum of |wI| + |wQ| in each component.
        estimate = model.estimate_weights(real, imag)
        scaled_rho = model.matrix_times_weights(estimate.scaled, weights)
        bound = (1 << estimate.shift) * sum(abs(w_i) + abs(w_q) for w_i, w_q in weights)
        for exact, scaled in zip(rho, scaled_rho):
            for exact_part, scaled_part in zip(exact, scaled):
                gap = exact_part - (scaled_part << estimate.shift)
                assert -bound < gap < bound
                if estimate.shift == 0:
                    assert gap == 0


def test_weights_at_axes_and_dominant():
    rng = np.random.default_rng(6)
    base = rng.integers(-3000, 3001, size=(model.LAGS, 2))

    for strongest in (0, 2):
        for turns in ((1, 2, 3), (0, 0, 0), (1, 1, 1), (2, 2, 2), (3, 3, 3), (3, 0, 1)):
            others = iter(turns)
            quarter_turns = [0 if a == strongest else next(others) for a in range(model.ANTENNAS)]
            h = np.stack([2 * base if a == strongest else rotate(base, quarter_turns[a])
                          for a in range(model.ANTENNAS)])
            estimate = model.estimate_weights(*model.correlation_matrix(h))
            assert estimate.strongest == strongest
            # The CORDIC ends 0.028 degrees off at -90 degrees, giving (-1, -2047), and that can
            # tip the strongest antenna to (2047, -1). It must never leave +1.0 on the real axis.
            for weights in estimate.iterations:
                assert weights[strongest][0] == model.WEIGHT_ONE and abs(weights[strongest][1]) <= 1, weights
            for antenna, weight in enumerate(estimate.weights):
                assert max(abs(weight[0]), abs(weight[1])) <= model.WEIGHT_ONE
                assert angle_error(weight, -90 * quarter_turns[antenna]) < 0.1, (turns, antenna, weight)
                assert abs(math.hypot(*weight) - model.WEIGHT_ONE) < 3

    for strongest in range(model.ANTENNAS):
        h = rng.integers(-40, 41, size=(model.ANTENNAS, model.LAGS, 2))
        h[strongest] = rng.integers(-20000, 20001, size=(model.LAGS, 2))
        estimate = model.estimate_weights(*model.correlation_matrix(h))
        assert estimate.strongest == strongest
        assert estimate.weights[strongest] == (model.WEIGHT_ONE, 0), estimate.weights


def test_weights_follow_exact_angle():
    rng = np.random.default_rng(7)
    for _ in range(20):
        h = rng.integers(-5000, 5001, size=(model.ANTENNAS, model.LAGS, 2))
        estimate = model.estimate_weights(*model.correlation_matrix(h))
        rho = model.matrix_times_weights(estimate.scaled, estimate.iterations[1])
        for weight, (re, im) in zip(estimate.weights, rho):
            assert angle_error(weight, math.degrees(math.atan2(im, re))) < 0.1


def test_unit_special_values():
    assert model.unit(0, 0) == (model.WEIGHT_ONE, 0)
    assert model.unit(1, 0) == (model.WEIGHT_ONE, 0)
    assert model.unit(-(1 << 40), 0) == (-model.WEIGHT_ONE, 0)
    assert model.unit(0, 12345) == (0, model.WEIGHT_ONE)
    assert angle_error(model.unit(0, -12345), -90) < 0.1


# Antenna enable

def fold_of_levels(rng, amplitudes):
    """Samples of one fold with each antenna's own amplitude."""
    return np.stack([rng.integers(-amplitude, amplitude + 1, size=(model.FOLD_SAMPLES, 2))
                     for amplitude in amplitudes])


def direct_combine(h, weights, antennas):
    """The combiner's response summed over the given antennas only."""
    y_i = sum(weights[a][0] * h[a, :, 0] - weights[a][1] * h[a, :, 1] for a in antennas) >> model.COMBINE_SHIFT
    y_q = sum(weights[a][0] * h[a, :, 1] + weights[a][1] * h[a, :, 0] for a in antennas) >> model.COMBINE_SHIFT
    big = np.maximum(np.abs(y_i), np.abs(y_q))
    small = np.minimum(np.abs(y_i), np.abs(y_q))
    return big + (small >> 2) + (small >> 3)


def test_masked_estimate_on_random_folds():
    rng = np.random.default_rng(11)
    for mask in range(1, 15):
        enabled = [a for a in range(model.ANTENNAS) if mask >> a & 1]
        code = random_code(rng)
        config = model.Config(code=code, enable=True, antenna_enable=mask)

        # distinct levels, then every antenna with the same samples so that all energies tie
        distinct = fold_of_levels(rng, rng.permutation([3, 7, 15, 31]))
        tied = np.repeat(fold_of_levels(rng, [20]), model.ANTENNAS, axis=0)
        for samples in (distinct, tied):
            result = model.process_fold(samples, config)
            h = result.h.astype(object)
            energies = [int((h[a] * h[a]).sum()) for a in range(model.ANTENNAS)]
            largest = max(energies[a] for a in enabled)
            assert result.strongest == min(a for a in enabled if energies[a] == largest), (mask, energies)
            assert result.estimate.shift == max(0, largest.bit_length() - 15), mask

            # enabled entries are the full matrix's, the rest are zero
            full_real, full_imag = model.correlation_matrix(result.h)
            for a in range(model.ANTENNAS):
                for b in range(model.ANTENNAS):
                    both = a in enabled and b in enabled
                    assert result.real[a, b] == (full_real[a, b] if both else 0)
                    assert result.imag[a, b] == (full_imag[a, b] if both else 0)

            for weights in result.estimate.iterations:
                for antenna, weight in enumerate(weights):
                    if antenna in enabled:
                        assert abs(math.hypot(*weight) - model.WEIGHT_ONE) < 3, (mask, weights)
                    else:
                        assert weight == (0, 0), (mask, weights)
            assert result.weights[result.strongest][0] == model.WEIGHT_ONE

            assert (result.magnitude == direct_combine(h, result.weights, enabled)).all(), mask


def test_no_antenna_enabled():
    rng = np.random.default_rng(12)
    samples = fold_of_levels(rng, [31, 20, 10, 5])
    for train, scale, threshold in ((2, 48, 0x40), (0, 0, 0), (3, 255, 0xFFFF)):
        config = model.Config(code=random_code(rng), train=train, scale=scale, peak_threshold=threshold,
                              enable=True, antenna_enable=0)
        result = model.process_fold(samples, config)
        assert result.strongest == 0 and result.estimate.shift == 0
        assert all(weights == [(0, 0)] * model.ANTENNAS for weights in result.estimate.iterations)
        assert (result.magnitude == 0).all()
        assert result.detection == model.Detection(peak=0, first_path=0, detected=False, peak_magnitude=0)
        assert result.word(300) == 300 << 39


def test_zero_fold_strongest_is_enabled():
    zero = np.zeros((model.ANTENNAS, model.FOLD_SAMPLES, 2), dtype=np.int64)
    expected = {
        0b1110: (1, [(0, 0), (2047, 0), (2047, 0), (2047, 0)]),
        0b1100: (2, [(0, 0), (0, 0), (2047, 0), (2047, 0)]),
        0b1111: (0, [(2047, 0)] * model.ANTENNAS),
    }
    for mask, (strongest, weights) in expected.items():
        result = model.process_fold(zero, model.Config(code=[1] * model.CODE_LENGTH, enable=True,
                                                       antenna_enable=mask))
        assert (result.strongest, result.estimate.shift, result.weights) == (strongest, 0, weights), mask
        assert not result.detection.detected


# fold, mask, strongest, weights, S, peak, first path, magnitude, detected
ANTENNA_ENABLE_TABLE = [
    (0, 0b1011, 0, [(2047, -7), (557, -1970), (0, 0), (719, 1916)], 14, 347, 335, 6797, 1),
    (1, 0b1110, 3, [(0, 0), (-1794, -985), (-623, 1950), (2047, 0)], 14, 347, 336, 5670, 1),
    (2, 0b0100, 2, [(0, 0), (0, 0), (2047, 0), (0, 0)], 14, 347, 336, 1860, 1),
    (3, 0b0000, 0, [(0, 0), (0, 0), (0, 0), (0, 0)], 0, 0, 0, 0, 0),
    (4, 0b1111, 0, [(2047, -13), (486, -1989), (-2039, 181), (766, 1898)], 14, 347, 336, 8698, 1),
    (5, 0b0001, 0, [(2047, 0), (0, 0), (0, 0), (0, 0)], 14, 347, 336, 2481, 1),
    (6, 0b1101, 3, [(-657, -1938), (0, 0), (1866, -841), (2047, -1)], 9, 500, 500, 415, 1),
    (7, 0b1110, 1, [(0, 0), (2047, 0), (2047, 0), (2047, 0)], 0, 0, 0, 0, 0),
]


def antenna_enable_folds():
    """Data and released configuration of each fold of the antenna enable table."""
    periodic, periodic_samples = gen_cases.read_case("periodic")
    dominant, dominant_samples = gen_cases.read_case("dominant")
    levels, levels_samples = gen_cases.read_case("levels")
    span = model.FOLD_SAMPLES
    return ([(periodic_samples[:, :span], periodic)] * 6
            + [(dominant_samples[:, :span], dominant), (levels_samples[:, span:2 * span], levels)])


def test_antenna_enable_table():
    folds = antenna_enable_folds()
    for (fold, mask, strongest, weights, shift, peak, first_path, magnitude, detected), (samples, config) \
            in zip(ANTENNA_ENABLE_TABLE, folds):
        result = model.process_fold(samples, gen_cases.with_settings(config, antenna_enable=mask))
        detection = result.detection
        assert (result.strongest, result.weights, result.estimate.shift) == (strongest, weights, shift), fold
        assert (detection.peak, detection.first_path, detection.peak_magnitude) == (peak, first_path, magnitude), fold
        assert detection.detected == detected, fold

    # with all four enabled
    dominant = model.process_fold(*folds[6])
    assert (dominant.strongest, dominant.estimate.shift) == (1, 13)
    zero = model.process_fold(*folds[7])
    assert zero.strongest == 0 and zero.weights == [(2047, 0)] * model.ANTENNAS
    with open(os.path.join(CASES, "periodic", "expect.hex")) as handle:
        released = int(handle.readline(), 16)
    assert model.process_fold(*folds[4]).word(0) == released

    # the committed case holds the same figures, with RESULT_COUNT at fold + 1
    with open(os.path.join(CASES, "antenna_enable", "expect.hex")) as handle:
        words = [int(line, 16) for line in handle]
    assert len(words) == len(ANTENNA_ENABLE_TABLE)
    for (fold, _, strongest, _, _, peak, first_path, magnitude, detected), word in zip(ANTENNA_ENABLE_TABLE, words):
        detection = model.Detection(peak, first_path, bool(detected), magnitude)
        assert word == model.result_word(detection, strongest, fold), fold


# Detector

def test_first_path_window_wraps():
    rng = np.random.default_rng(8)
    config = model.Config()
    magnitude = rng.integers(20, 40, size=model.LAGS)
    magnitude[3] = 5000
    magnitude[1011] = 3000
    detection = model.detect(magnitude, config)
    assert (detection.peak, detection.first_path, detection.detected) == (3, 1011, True)


def test_cfar_cells_wrap():
    rng = np.random.default_rng(9)
    config = model.Config()
    magnitude = rng.integers(20, 40, size=model.LAGS)
    magnitude[1014] = 5000
    assert model.detect(magnitude, config).detected

    # training cells of lag 1014 are 1 to 8 on the right, past lag 0
    magnitude[1:9] = 4000
    detection = model.detect(magnitude, config)
    assert detection.peak == 1014 and not detection.detected


def test_wrap_case_lags():
    words = [int(line, 16) for line in open(os.path.join(CASES, "wrap", "expect.hex"))]
    first, second = words
    assert (first >> 10 & 0x3FF, first & 0x3FF, first >> 36 & 1) == (3, 1011, 1)
    assert (second >> 10 & 0x3FF, second >> 36 & 1) == (1014, 1)


# Alignment

def test_periodic_fold_alignment():
    rng = np.random.default_rng(10)
    code, _ = gen_cases.make_code((7, 6), 16)
    geometry = [(336, 8.0), (347, 11.0), (371, 4.0)]
    channels = gen_cases.antenna_channels(rng, geometry, [1.0, 0.8, 0.7, 0.9], rng.uniform(0, 2 * np.pi, 4))
    symbol = gen_cases.fold_signal(rng, code, channels, 4.0, [(2, -3)] * 4, symbols=1)
    stream = np.tile(symbol, (1, model.FOLD_SYMBOLS + 1, 1))
    config = model.Config(code=code, trims=[(2, -3)] * 4, enable=True)

    reference = model.process_fold(stream[:, :model.FOLD_SAMPLES], config)
    assert (reference.magnitude == reference.magnitude.max()).sum() == 1
    assert reference.detection.first_path != reference.detection.peak
    for offset in (1, 2, 335, 336, 346, 347, 348, 700, 1015):
        result = model.process_fold(stream[:, offset:offset + model.FOLD_SAMPLES], config)
        shifted = (np.arange(model.LAGS) + offset) % model.LAGS
        assert (result.h == reference.h[:, shifted]).all()
        assert result.detection.peak == (reference.detection.peak - offset) % model.LAGS
        assert result.detection.peak_magnitude == reference.detection.peak_magnitude
        assert result.detection.detected == reference.detection.detected
        assert result.strongest == reference.strongest
        assert result.weights == reference.weights
        spacing = (result.detection.peak - result.detection.first_path) % model.LAGS
        assert spacing == (reference.detection.peak - reference.detection.first_path) % model.LAGS


# Fold adder

def fold_adder_faults():
    """Every stuck-at on a pin of acq_fold's prefix cells, as (kind, level, bit, pin, value)."""
    faults = []
    for level in range(4):
        for bit in range(15):
            if (bit >> level) % 2 == 0:
                continue
            for pin in ("generate", "propagate", "lower", "out"):
                faults += [("generate", level, bit, pin, value) for value in (0, 1)]
            if level < 3 and bit >> (level + 1) != 0:
                for pin in ("propagate", "lower", "out"):
                    faults += [("propagate", level, bit, pin, value) for value in (0, 1)]
    return faults


def fold_add(word, sample, fault=None):
    """acq_fold's 16-bit Sklansky add of a sign-extended sample, bit by bit, with at most one pin stuck."""
    word = word & 0xFFFF
    addend = sample & 0xFFFF
    ones = np.ones_like(word)

    def pin(value, kind, level, bit, name):
        if fault is not None and fault[:4] == (kind, level, bit, name):
            return ones * fault[4]
        return value

    bit_propagate = [(word ^ addend) >> k & 1 for k in range(16)]
    generate = [(word & addend) >> k & 1 for k in range(15)]
    propagate = bit_propagate[:15]
    for level in range(4):
        next_generate = list(generate)
        next_propagate = list(propagate)
        for bit in range(15):
            if (bit >> level) % 2 == 0:
                continue
            lower = ((bit >> level) << level) - 1
            term = (pin(generate[bit], "generate", level, bit, "generate")
                    | pin(propagate[bit], "generate", level, bit, "propagate")
                    & pin(generate[lower], "generate", level, bit, "lower"))
            next_generate[bit] = pin(term, "generate", level, bit, "out")
            if level < 3 and bit >> (level + 1) != 0:
                term = (pin(propagate[bit], "propagate", level, bit, "propagate")
                        & pin(propagate[lower], "propagate", level, bit, "lower"))
                next_propagate[bit] = pin(term, "propagate", level, bit, "out")
        generate, propagate = next_generate, next_propagate

    carries = [0 * word] + generate
    return sum((bit_propagate[k] ^ carries[k]) << k for k in range(16))


def fold_reads():
    """Every running sum that an update can read (1 to 15 samples) against every sample."""
    limit = 32 * (model.FOLD_SYMBOLS - 1)
    words, samples = np.meshgrid(np.arange(-limit, limit - 14), np.arange(-32, 32), indexing="ij")
    return words.ravel(), samples.ravel()


def lane_reads(trimmed, antenna, lane):
    """Indices into fold_reads() of the adds that one lane of one fold makes."""
    symbols = trimmed[antenna, :, lane % 2].reshape(model.FOLD_SYMBOLS, model.LAGS)[:, lane // 2::4]
    running = np.cumsum(symbols, axis=0)
    return (running[:-1] + 32 * (model.FOLD_SYMBOLS - 1)) * 64 + symbols[1:] + 32


# Committed cases

def bench_cases():
    """Case folders of the top-level testbench; other checks keep their own inputs beside them."""
    return sorted(name for name in os.listdir(CASES) if os.path.exists(os.path.join(CASES, name, "adc.hex")))


def case_configs(directory, folds):
    """Each fold's configuration from config.hex and, where the case has them, the writes for later folds."""
    with open(os.path.join(directory, "config.hex")) as handle:
        writes = model.parse_register_writes(handle.read())
    fold_writes = {}
    if os.path.exists(os.path.join(directory, "fold_writes.hex")):
        with open(os.path.join(directory, "fold_writes.hex")) as handle:
            fold_writes = model.parse_fold_writes(handle.read())
        assert min(fold_writes) >= 1 and max(fold_writes) < folds
    return model.fold_configs(writes, fold_writes, folds)


def test_cases_match_model():
    names = bench_cases()
    assert {"workload", "periodic", "phases", "dominant", "wrap", "levels", "config_change",
            "boundary", "antenna_enable"} <= set(names)
    total_bytes = 0
    for name in names:
        directory = os.path.join(CASES, name)
        with open(os.path.join(directory, "info.txt")) as handle:
            assert handle.readline() == "generated by model/gen_cases.py\n"

        with open(os.path.join(directory, "config.hex")) as handle:
            writes = model.parse_register_writes(handle.read())
        assert writes[-1][0] == model.REGISTER_CTRL and writes[-1][1] & 1
        config = model.Config.from_register_writes(writes)

        with open(os.path.join(directory, "expect.hex")) as handle:
            expected = handle.read().splitlines()
        assert all(re.fullmatch(r"[0-9a-f]{12}", line) for line in expected)
        configs = case_configs(directory, len(expected))
        if name != "antenna_enable":
            assert writes[-1][1] == 0xF1 and configs == [config] * len(expected), name
        if name == "config_change":
            with open(os.path.join(directory, "config_b.hex")) as handle:
                changed = model.Config.from_register_writes(writes + model.parse_register_writes(handle.read()))
            configs = [config, config, changed]

        with open(os.path.join(directory, "adc.hex")) as handle:
            lines = handle.read().splitlines()
        assert len(lines) == len(expected) * model.FOLD_LINES
        assert all(len(line) == 25 for line in lines)
        valid, samples = model.parse_adc_lines(lines)
        assert valid.all()

        results = model.run_stream(samples, configs)
        assert [f"{result.word(index):012x}" for index, result in enumerate(results)] == expected, name
        total_bytes += sum(os.path.getsize(os.path.join(directory, file)) for file in os.listdir(directory))
    assert total_bytes < 15 * 2 ** 20


def test_boundary_case_sits_below_a_shift_boundary():
    directory = os.path.join(CASES, "boundary")
    with open(os.path.join(directory, "config.hex")) as handle:
        config = model.Config.from_register_writes(model.parse_register_writes(handle.read()))
    with open(os.path.join(directory, "adc.hex")) as handle:
        _, samples = model.parse_adc_lines(handle.read().splitlines())
    result = model.process_fold(samples, config)
    peak = result.detection.peak
    sum_i, _ = gen_cases.combined_sums(result.h, result.weights)
    assert result.detection.detected
    assert gen_cases.below_boundary(sum_i[peak], 256), sum_i[peak]
    assert gen_cases.booth_row_bit(result.weights[2][1], int(result.h[2, peak, 1]), 8) == 0
    assert (sum_i[peak] + 256) >> model.COMBINE_SHIFT == result.y_i[peak] + 1


def test_cases_show_every_visible_fold_adder_fault():
    words, samples = fold_reads()
    exact = (words + samples) & 0xFFFF
    assert (fold_add(words, samples) == exact).all()

    # the correlator reads bits 9:0 of a fold sum, so only those bits can carry a fault to a result
    visible = {}
    for fault in fold_adder_faults():
        changed = (fold_add(words, samples, fault) ^ exact) & 0x3FF != 0
        if changed.any():
            visible[fault] = changed

    # bit 13 forced into the level-0 propagate of bits 13:12 needs a sum of 0x1FE1 to 0x1FFF
    assert not (fold_add(words, samples, ("propagate", 0, 13, "propagate", 1)) != exact).any()

    made = np.zeros((model.ANTENNAS, 8, words.size), dtype=bool)
    for name in bench_cases():
        directory = os.path.join(CASES, name)
        with open(os.path.join(directory, "adc.hex")) as handle:
            _, stream = model.parse_adc_lines(handle.read().splitlines())
        configs = case_configs(directory, stream.shape[1] // model.FOLD_SAMPLES)
        for fold, config in enumerate(configs):
            start = fold * model.FOLD_SAMPLES
            trimmed = model.trim(stream[:, start:start + model.FOLD_SAMPLES], config.trims)
            for antenna in range(model.ANTENNAS):
                for lane in range(8):
                    made[antenna, lane, lane_reads(trimmed, antenna, lane).ravel()] = True

    for fault, changed in visible.items():
        for antenna in range(model.ANTENNAS):
            for lane in range(8):
                assert (changed & made[antenna, lane]).any(), (fault, antenna, lane)


if __name__ == "__main__":
    tests = [(name, value) for name, value in list(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
