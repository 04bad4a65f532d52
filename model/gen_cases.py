"""Writes the testbench cases under tests/cases/ from the reference model."""

import os
import sys

import numpy as np

import acq_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

PULSE = {-1: 0.3, 0: 1.0, 1: 0.3}


# Codes

def cyclic_autocorrelation(code):
    spectrum = np.fft.fft(np.array(code, dtype=float))
    return np.rint(np.fft.ifft(np.abs(spectrum) ** 2).real).astype(int)


def largest_sidelobe(codes):
    spectrum = np.fft.fft(codes.astype(float), axis=-1)
    sidelobes = np.abs(np.fft.ifft(np.abs(spectrum) ** 2, axis=-1).real[..., 1:])
    return sidelobes.max(axis=-1) + 1e-3 * (sidelobes ** 2).sum(axis=-1)


def m_sequence(feedback_taps):
    """Binary m-sequence of a 7-bit Fibonacci LFSR from the all-ones state, mapped 0 to +1 and 1 to -1."""
    state = [1] * 7
    chips = []
    for _ in range(model.CODE_LENGTH):
        chips.append(1 - 2 * state[-1])
        feedback = 0
        for tap in feedback_taps:
            feedback ^= state[tap - 1]
        state = [feedback] + state[:-1]
    return np.array(chips)


def make_code(feedback_taps, zero_count):
    """m-sequence with some chips set to zero where they disturb the cyclic sidelobes least."""
    sequence = m_sequence(feedback_taps)
    assert (cyclic_autocorrelation(sequence)[1:] == -1).all()

    code = sequence.copy()
    for _ in range(zero_count):
        nonzero = np.flatnonzero(code)
        candidates = np.repeat(code[None, :], nonzero.size, axis=0)
        candidates[np.arange(nonzero.size), nonzero] = 0
        code = candidates[np.argmin(largest_sidelobe(candidates))]

    # move zeros while that lowers the largest sidelobe
    while True:
        zeros = np.flatnonzero(code == 0)
        nonzero = np.flatnonzero(code)
        best_cost, best_code = largest_sidelobe(code), None
        for position in zeros:
            candidates = np.repeat(code[None, :], nonzero.size, axis=0)
            candidates[:, position] = sequence[position]
            candidates[np.arange(nonzero.size), nonzero] = 0
            costs = largest_sidelobe(candidates)
            if costs.min() < best_cost:
                best_cost, best_code = costs.min(), candidates[np.argmin(costs)]
        if best_code is None:
            break
        code = best_code

    polynomial = " + ".join(f"x^{tap}" for tap in feedback_taps) + " + 1"
    autocorrelation = cyclic_autocorrelation(code)
    description = (
        f"binary m-sequence of the Fibonacci LFSR with feedback polynomial {polynomial}, started from all ones, "
        f"bit 0 as chip +1 and bit 1 as chip -1. Then {zero_count} chips were set to zero, one at a time, each "
        f"where it kept the largest cyclic sidelobe lowest, and the zeros were moved while that lowered it further. "
        f"Cyclic autocorrelation peak {autocorrelation[0]}, largest sidelobe {np.abs(autocorrelation[1:]).max()}."
    )
    return [int(chip) for chip in code], description


def code_text(code):
    return "".join({1: "+", -1: "-", 0: "0"}[chip] for chip in code)


# Radio signal

def symbol_waveform(code, taps):
    """One received symbol for one antenna, cyclic over 1,016 samples; taps are (delay, complex gain)."""
    chips = np.zeros(model.LAGS)
    chips[8 * np.arange(model.CODE_LENGTH)] = code
    channel = np.zeros(model.LAGS, dtype=complex)
    for delay, gain in taps:
        for offset, weight in PULSE.items():
            channel[(delay + offset) % model.LAGS] += gain * weight
    return np.fft.ifft(np.fft.fft(chips) * np.fft.fft(channel))


def quantize(wave, dc_offsets):
    samples = np.stack([np.rint(wave.real + dc_offsets[0]), np.rint(wave.imag + dc_offsets[1])], axis=-1)
    return np.clip(samples, -32, 31).astype(np.int64)


def fold_signal(rng, code, channels, noise, dc_offsets, symbols=model.FOLD_SYMBOLS):
    """Samples of one fold, shape (ANTENNAS, symbols * LAGS, 2), with fresh noise in every symbol."""
    samples = []
    for antenna in range(model.ANTENNAS):
        wave = np.tile(symbol_waveform(code, channels[antenna]), symbols)
        wave = wave + noise * (rng.standard_normal(wave.size) + 1j * rng.standard_normal(wave.size))
        samples.append(quantize(wave, dc_offsets[antenna]))
    return np.stack(samples)


def multipath(rng, first_delay, amplitude, first_strongest):
    """Delays and gains of a few taps within 40 samples, the same geometry seen by every antenna."""
    count = int(rng.integers(3, 6))
    offsets = sorted(rng.choice(np.arange(4, 41), count - 1, replace=False).tolist())
    delays = [first_delay] + [first_delay + offset for offset in offsets]
    strengths = np.exp(-(np.array(delays) - first_delay) / 20.0) * (0.5 + rng.random(count))
    if first_strongest:
        strengths[0] = 1.3 * strengths.max()
    else:
        strengths[0] = 0.6 * strengths[1:].max()
    return [(int(delay), amplitude * strength) for delay, strength in zip(delays, strengths)]


def antenna_channels(rng, geometry, antenna_gains, antenna_phases):
    """Each antenna gets its own phase and its own random phase on every tap."""
    channels = []
    for gain, phase in zip(antenna_gains, antenna_phases):
        taps = []
        for index, (delay, strength) in enumerate(geometry):
            tap_phase = 0.0 if index == 0 else rng.uniform(0, 2 * np.pi)
            taps.append((delay, gain * strength * np.exp(1j * (phase + tap_phase))))
        channels.append(taps)
    return channels


def random_dc(rng):
    return [tuple(int(value) for value in rng.integers(-6, 7, size=2)) for _ in range(model.ANTENNAS)]


def clipped_fraction(samples):
    return float(np.mean((samples == -32) | (samples == 31)))


# Case output

def write_case(name, description, configs, samples, notes, config_change=None, periodic=False, fold_writes=None):
    """Writes one case and returns its results and a summary line. configs holds one configuration per fold."""
    results = model.run_stream(samples, configs)
    directory = os.path.join(CASES, name)
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "config.hex"), "w") as handle:
        handle.write(model.format_register_writes(configs[0].register_writes()))
    if config_change is not None:
        with open(os.path.join(directory, "config_b.hex"), "w") as handle:
            handle.write(model.format_register_writes(config_change))
    if fold_writes is not None:
        with open(os.path.join(directory, "fold_writes.hex"), "w") as handle:
            handle.write(model.format_fold_writes(fold_writes))
    with open(os.path.join(directory, "adc.hex"), "w") as handle:
        handle.writelines(model.pack_adc_lines(samples))
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        for sequence_number, result in enumerate(results):
            handle.write(f"{result.word(sequence_number):012x}\n")

    lines = samples.shape[1] // 2
    info = [
        "generated by model/gen_cases.py",
        "",
        description,
        "",
        f"folds: {len(results)}",
        f"adc.hex lines: {lines} (counted from 1 below)",
        f"samples at -32 or +31: {100 * clipped_fraction(samples):.2f}%",
    ]
    for index in range(len(results)):
        info.append(f"fold {index} begins at adc.hex line {1 + index * model.FOLD_LINES}")
    info.append("")
    info += notes
    info.append("")
    show_mask = any(config.antenna_enable != model.ALL_ANTENNAS for config in configs)
    last_code = None
    for index, config in enumerate(configs):
        if index == 0 or config != configs[index - 1]:
            line = (f"configuration from fold {index}: train {config.train} (T = {config.training_cells}), "
                    f"guard {config.guard}, scale {config.scale} ({config.scale / 8:g}), window {config.window}, "
                    f"peak threshold {config.peak_threshold}, trims (I, Q) {config.trims}")
            if show_mask:
                line += f", antenna enable {config.antenna_enable:04b}"
            info.append(line)
            if config.code != last_code:
                info.append(f"  code {code_text(config.code)}")
                last_code = config.code
    info.append("")

    for index, result in enumerate(results):
        detection = result.detection
        weights = " ".join(f"({w_i},{w_q})" for w_i, w_q in result.weights)
        info.append(
            f"fold {index}: strongest {result.strongest}, shift {result.estimate.shift}, weights {weights}, "
            f"peak {detection.peak}, first path {detection.first_path}, peak magnitude {detection.peak_magnitude}, "
            f"detected {int(detection.detected)}, result {result.word(index):012x}"
        )

    if periodic:
        first = results[0].detection
        info.append("")
        info.append(
            f"alignment-invariant values: peak magnitude {first.peak_magnitude}, detected {int(first.detected)}, "
            f"strongest {results[0].strongest}, (peak - first path) mod 1016 = "
            f"{(first.peak - first.first_path) % model.LAGS}"
        )

    with open(os.path.join(directory, "info.txt"), "w") as handle:
        handle.write("\n".join(info) + "\n")

    detected = sum(result.detection.detected for result in results)
    peaks = ", ".join(f"{r.detection.peak}/{r.detection.first_path}" for r in results)
    return results, (f"{name:14s} {len(results)} folds, {lines} lines, detected {detected}/{len(results)}, "
                     f"peak/first path {peaks}")


def with_settings(config, **settings):
    values = dict(config.__dict__)
    values.update(settings)
    values["code"] = list(values["code"])
    values["trims"] = list(values["trims"])
    return model.Config(**values)


def base_config(code, trims):
    return model.Config(code=code, trims=list(trims), enable=True)


# Cases

def workload_case(code, code_note):
    rng = np.random.default_rng(101)
    dc_offsets = random_dc(rng)
    config = with_settings(base_config(code, dc_offsets), train=2, guard=3, scale=56, window=40,
                           peak_threshold=0x180)
    folds = []
    notes = [f"code A: {code_note}",
             "Each fold has its own multipath channel of 3 to 5 taps within 40 samples, the first tap at lag "
             "611, each antenna with its own phase and gain, white noise of sigma 6 per component that differs "
             "from symbol to symbol, and DC offsets that the trims remove. A strong peak's code sidelobes "
             "can qualify as a first path (fold 3)."]
    for index in range(6):
        geometry = multipath(rng, 611, 14.0, first_strongest=index % 3 == 0)
        gains = 0.6 + 0.8 * rng.random(model.ANTENNAS)
        phases = rng.uniform(0, 2 * np.pi, model.ANTENNAS)
        channels = antenna_channels(rng, geometry, gains, phases)
        folds.append(fold_signal(rng, code, channels, 6.0, dc_offsets))
        notes.append(f"fold {index} taps (lag, strength): "
                     + ", ".join(f"({delay}, {strength:.1f})" for delay, strength in geometry))
    return write_case("workload", "Realistic multipath stream, six folds, continuous.",
                      [config] * 6, np.concatenate(folds, axis=1), notes)


def periodic_case(code, code_note):
    rng = np.random.default_rng(202)
    dc_offsets = random_dc(rng)
    config = base_config(code, dc_offsets)
    geometry = [(336, 8.0), (347, 11.0), (371, 4.0)]
    channels = antenna_channels(rng, geometry, [1.0, 0.8, 0.7, 0.9], rng.uniform(0, 2 * np.pi, 4))
    symbol = fold_signal(rng, code, channels, 4.0, dc_offsets, symbols=1)
    samples = np.tile(symbol, (1, 8 * model.FOLD_SYMBOLS, 1))

    notes = [f"code A: {code_note}",
             "Paths at lags 336, 347 (strongest) and 371. "
             "One 1,016-sample symbol, noise included, repeated for the whole stream, so every fold is the same "
             "and a fold that starts at sample offset o gives the response shifted by o. The peak is unique. "
             "The results below are at alignment 0."]
    case = write_case("periodic", "Signal that repeats exactly every 1,016 samples, eight folds.",
                      [config] * 8, samples, notes, periodic=True)
    magnitude = case[0][0].magnitude
    assert (magnitude == magnitude.max()).sum() == 1, "periodic peak is not unique"
    return case


def phases_case(code, code_note):
    rng = np.random.default_rng(303)
    dc_offsets = random_dc(rng)
    config = with_settings(base_config(code, dc_offsets), train=0, guard=0, scale=40, window=127,
                           peak_threshold=0x300)
    strongest = 2
    folds = []
    notes = [f"code A: {code_note}",
             f"Antenna {strongest} is strongest. In fold i every other antenna sees the same channel at 0.6 of "
             "its amplitude, turned by i x 90 degrees, with its own noise, so its weight should sit near "
             "-(i x 90) degrees."]
    for index in range(4):
        geometry = multipath(rng, 150 + 200 * index, 8.0, first_strongest=True)
        base_phase = rng.uniform(0, 2 * np.pi)
        gains = [0.6] * model.ANTENNAS
        gains[strongest] = 1.0
        phases = [base_phase + index * np.pi / 2] * model.ANTENNAS
        phases[strongest] = base_phase
        channels = []
        tap_phases = rng.uniform(0, 2 * np.pi, len(geometry))
        tap_phases[0] = 0.0
        for gain, phase in zip(gains, phases):
            channels.append([(delay, gain * strength * np.exp(1j * (phase + tap_phase)))
                             for (delay, strength), tap_phase in zip(geometry, tap_phases)])
        folds.append(fold_signal(rng, code, channels, 4.0, dc_offsets))

    case = write_case("phases", "Antenna phases near 0, 90, 180 and 270 degrees from the strongest, four folds.",
                      [config] * 4, np.concatenate(folds, axis=1), notes)
    for index, result in enumerate(case[0]):
        assert result.strongest == strongest
        for antenna, (w_i, w_q) in enumerate(result.weights):
            if antenna != strongest:
                angle = np.degrees(np.angle(w_i + 1j * w_q))
                error = (angle + 90 * index + 180) % 360 - 180
                assert abs(error) < 10, (index, antenna, angle)
    return case


def dominant_case(code, code_note):
    rng = np.random.default_rng(404)
    dc_offsets = random_dc(rng)
    config = base_config(code, dc_offsets)
    folds = []
    for strongest, others in ((1, 0.05), (3, 0.0)):
        geometry = multipath(rng, 500, 12.0, first_strongest=True)
        gains = [others] * model.ANTENNAS
        gains[strongest] = 1.0
        channels = antenna_channels(rng, geometry, gains, rng.uniform(0, 2 * np.pi, 4))
        folds.append(fold_signal(rng, code, channels, 3.0, dc_offsets))
    notes = [f"code A: {code_note}",
             "Fold 0: antenna 1 carries the signal and the others 0.05 of it. "
             "Fold 1: antenna 3 carries the signal and the others only noise."]
    case = write_case("dominant", "One antenna far stronger than the rest, two folds.",
                      [config] * 2, np.concatenate(folds, axis=1), notes)
    for result, strongest in zip(case[0], (1, 3)):
        assert result.strongest == strongest
        assert result.weights[strongest] == (model.WEIGHT_ONE, 0), result.weights
    return case


def wrap_case(code, code_note):
    rng = np.random.default_rng(505)
    dc_offsets = random_dc(rng)
    config = with_settings(base_config(code, dc_offsets), peak_threshold=0x400)
    phases = rng.uniform(0, 2 * np.pi, 4)
    gains = [1.0, 0.9, 0.8, 0.7]
    first = antenna_channels(rng, [(3, 10.0), (1011, 7.5)], gains, phases)
    second = antenna_channels(rng, [(1014, 10.0), (5, 3.0)], gains, phases)
    samples = np.concatenate([fold_signal(rng, code, first, 3.0, dc_offsets),
                              fold_signal(rng, code, second, 3.0, dc_offsets)], axis=1)
    notes = [f"code A: {code_note}",
             "Fold 0 has the strongest path at lag 3 and a weaker one 8 samples earlier at lag 1011, so the "
             "first-path window (W = 32) wraps and must report 1011. Fold 1 has the peak at lag 1014 and a "
             "later path at lag 5, inside the CFAR training cells that wrap past lag 0."]
    case = write_case("wrap", "First-path window and CFAR cells that wrap past lag 0, two folds.",
                      [config] * 2, samples, notes)
    first_result, second_result = case[0]
    assert (first_result.detection.peak, first_result.detection.first_path) == (3, 1011)
    assert first_result.detection.detected
    assert second_result.detection.peak == 1014 and second_result.detection.detected
    return case


def levels_case(code, code_note):
    rng = np.random.default_rng(606)
    config = base_config(code, [(0, 0)] * model.ANTENNAS)

    # full scale, every sample at -32 or +31, the code's signs at lag 200
    signs = rng.choice([-1, 1], size=(model.ANTENNAS, model.FOLD_SYMBOLS, model.LAGS, 2))
    chips = np.array(code)
    active = np.flatnonzero(chips)
    antenna_signs = np.array([(1, 1), (1, -1), (-1, 1), (-1, -1)])
    signs[:, :, (200 + 8 * active) % model.LAGS, :] = (chips[active][None, None, :, None]
                                                        * antenna_signs[:, None, None, :])
    full_scale = np.where(signs > 0, 31, -32).reshape(model.ANTENNAS, model.FOLD_SAMPLES, 2)

    zero = np.zeros((model.ANTENNAS, model.FOLD_SAMPLES, 2), dtype=np.int64)

    silent = [[] for _ in range(model.ANTENNAS)]
    noise_only = fold_signal(rng, code, silent, 6.0, [(0, 0)] * model.ANTENNAS)

    weak_channels = antenna_channels(rng, [(777, 1.5)], [1.0, 1.0, 1.0, 1.0], rng.uniform(0, 2 * np.pi, 4))
    weak = fold_signal(rng, code, weak_channels, 6.0, [(0, 0)] * model.ANTENNAS)

    notes = [f"code A: {code_note}",
             "Fold 0: every sample at full scale (-32 or +31), following the code's signs at lag 200. "
             "Fold 1: all samples zero. Fold 2: noise of sigma 6 and no code, so no detection. "
             "Fold 3: a weak single path at lag 777 (1.5 per chip against noise of sigma 6) that is still detected."]
    case = write_case("levels", "Full scale, zero, noise only and a weak signal, four folds.",
                      [config] * 4, np.concatenate([full_scale, zero, noise_only, weak], axis=1), notes)
    results = case[0]
    assert results[0].detection.peak == 200 and results[0].detection.detected
    assert results[1].detection.peak_magnitude == 0 and not results[1].detection.detected
    assert not results[2].detection.detected
    assert results[3].detection.peak == 777 and results[3].detection.detected
    return case


def config_change_case(code_a, note_a, code_b, note_b):
    rng = np.random.default_rng(707)
    dc_offsets = random_dc(rng)
    config_a = base_config(code_a, dc_offsets)
    config_b = with_settings(config_a, code=code_b, train=1, guard=1, scale=40, window=20, peak_threshold=0x30)
    writes_b = [write for write in config_b.register_writes(zero_chip_codes=(0b00, 0b10))
                if write[0] not in range(model.REGISTER_TRIM, model.REGISTER_TRIM + 16)]
    assert model.Config.from_register_writes(config_a.register_writes() + writes_b) == config_b

    folds = []
    for index in range(3):
        geometry = multipath(rng, 820, 9.0, first_strongest=index != 1)
        channels = antenna_channels(rng, geometry, 0.6 + 0.8 * rng.random(4), rng.uniform(0, 2 * np.pi, 4))
        folds.append(fold_signal(rng, code_a, channels, 5.0, dc_offsets))
    samples = np.concatenate(folds, axis=1)
    unchanged = model.process_fold(samples[:, 2 * model.FOLD_SAMPLES:], config_a)
    notes = [f"code A: {note_a}",
             f"code B: {note_b}",
             "The signal is built with code A in all three folds. config.hex loads code A. config_b.hex loads "
             "code B and other CFAR settings, leaves the trims alone, and codes the zero chips of code B as 00 "
             "and 10 in turn. It is written during fold 1, so folds 0 and 1 are processed with code A and "
             "fold 2 with code B.",
             f"For comparison, fold 2 processed with configuration A would give result {unchanged.word(2):012x}."]
    case = write_case("config_change", "Configuration change between fold 1 and fold 2, three folds.",
                      [config_a, config_a, config_b], samples, notes, config_change=writes_b)
    assert all(result.detection.detected for result in case[0][:2])
    return case


def combined_sums(h, weights):
    """Exact yI and yQ sums of every lag, before the shift by COMBINE_SHIFT."""
    weight_i = np.array([w[0] for w in weights], dtype=np.int64)[:, None]
    weight_q = np.array([w[1] for w in weights], dtype=np.int64)[:, None]
    sum_i = (weight_i * h[..., 0] - weight_q * h[..., 1]).sum(axis=0)
    sum_q = (weight_i * h[..., 1] + weight_q * h[..., 0]).sum(axis=0)
    return sum_i, sum_q


def booth_row_bit(weight, response, bit):
    """Bit of the digit-0 Booth row of -weight * response as the detector forms it for yI."""
    low = weight & 3
    if low == 0:
        return 1
    if low == 1:
        return (response >> bit & 1) ^ 1
    if low == 2:
        return response >> (bit - 1) & 1
    return response >> bit & 1


def below_boundary(value, margin):
    limit = 1 << model.COMBINE_SHIFT
    return value % limit >= limit - margin


def boundary_case(code, code_note):
    rng = np.random.default_rng(808)
    dc_offsets = random_dc(rng)
    config = base_config(code, dc_offsets)
    margin = 256
    antenna = 2
    geometry = multipath(rng, 433, 10.0, first_strongest=True)
    channels = antenna_channels(rng, geometry, 0.6 + 0.8 * rng.random(4), rng.uniform(0, 2 * np.pi, 4))

    # fresh noise until the peak's yI sum sits just below a shift boundary, and 256 more in the yI sum
    # of every lag where that row bit is clear changes the result
    for trial in range(20000):
        samples = fold_signal(rng, code, channels, 5.0, dc_offsets)
        result = model.process_fold(samples, config)
        peak = result.detection.peak
        sum_i, sum_q = combined_sums(result.h, result.weights)
        weight_q = result.weights[antenna][1]
        response_q = int(result.h[antenna, peak, 1])
        if not (result.detection.detected and below_boundary(sum_i[peak], margin)
                and booth_row_bit(weight_q, response_q, 8) == 0):
            continue
        raised = np.array([booth_row_bit(weight_q, int(value), 8) == 0 for value in result.h[antenna, :, 1]])
        y_i = (sum_i + margin * raised) >> model.COMBINE_SHIFT
        y_q = sum_q >> model.COMBINE_SHIFT
        big = np.maximum(np.abs(y_i), np.abs(y_q))
        small = np.minimum(np.abs(y_i), np.abs(y_q))
        changed = model.detect(big + (small >> 2) + (small >> 3), config)
        if changed != result.detection:
            break
    else:
        raise AssertionError("no fold with its peak below a shift boundary")

    notes = [f"code A: {code_note}",
             f"One multipath channel with the first tap at lag 433 and noise of sigma 5, redrawn {trial + 1} "
             f"times until the exact yI sum at the peak lay within {margin} below a multiple of "
             f"2^{model.COMBINE_SHIFT} and bit 8 of the digit-0 Booth row of antenna {antenna}'s -wQ x hQ term "
             f"was clear there. A stuck-at-1 on that bit in the detector's adder tree adds {margin} to the yI "
             "sum of every lag where the bit is clear, which moves yI at the peak by one.",
             f"At the peak (lag {peak}): yI sum {sum_i[peak]}, yQ sum {sum_q[peak]}, antenna {antenna} "
             f"wQ {weight_q} and hQ {response_q}.",
             f"With that fault the result would be peak {changed.peak}, first path {changed.first_path}, "
             f"peak magnitude {changed.peak_magnitude}, detected {int(changed.detected)}."]
    return write_case("boundary", "Peak just below a boundary of the combiner's shift by 13, one fold.",
                      [config], samples, notes)


def read_case(name):
    """Configuration and samples of a case already written."""
    directory = os.path.join(CASES, name)
    with open(os.path.join(directory, "config.hex")) as handle:
        config = model.Config.from_register_writes(model.parse_register_writes(handle.read()))
    with open(os.path.join(directory, "adc.hex")) as handle:
        _, samples = model.parse_adc_lines(handle.read().splitlines())
    return config, samples


# mask of each fold, antenna 3 first, and the CTRL word that sets it
ANTENNA_ENABLE_FOLDS = [
    (0b1011, 0x000000B1),
    (0b1110, 0x000000E1),
    (0b0100, 0x00000041),
    (0b0000, 0x00000001),
    (0b1111, 0xFFFFFFFF),
    (0b0001, 0x00000011),
    (0b1101, 0x000000D1),
    (0b1110, 0x000000E1),
]


def antenna_enable_case(code_note):
    periodic, periodic_samples = read_case("periodic")
    dominant, dominant_samples = read_case("dominant")
    levels, levels_samples = read_case("levels")
    span = model.FOLD_SAMPLES
    samples = np.concatenate([periodic_samples[:, :span]] * 6
                             + [dominant_samples[:, :span], levels_samples[:, span:2 * span]], axis=1)

    bases = [periodic] * 6 + [dominant, levels]
    configs = [with_settings(base, antenna_enable=mask) for base, (mask, _) in zip(bases, ANTENNA_ENABLE_FOLDS)]

    # folds 6 and 7 change the trims, so they get the whole set
    fold_writes = {}
    for fold in range(1, len(configs)):
        ctrl = ANTENNA_ENABLE_FOLDS[fold][1]
        if bases[fold] is bases[fold - 1]:
            fold_writes[fold] = [(model.REGISTER_CTRL, ctrl)]
        else:
            fold_writes[fold] = configs[fold].register_writes()[:-1] + [(model.REGISTER_CTRL, ctrl)]
    assert model.fold_configs(configs[0].register_writes(), fold_writes, len(configs)) == configs

    notes = [f"code A: {code_note}",
             "Folds 0 to 5 carry fold 0 of the periodic case, fold 6 fold 0 of the dominant case and fold 7 "
             "fold 1 of the levels case (all samples zero), each with its own case's configuration. Only "
             "ANTENNA_ENABLE changes between folds 0 to 5, and it differs from one fold to the next in every fold.",
             "fold_writes.hex gives the writes meant for each fold from fold 1 on, as fold, address and data. "
             "The testbench makes them in the middle of the fold before, so each takes effect at the boundary. "
             "Fold 4 writes CTRL as ffffffff, which reads back as 000000f1, and fold 3 writes 00000001, "
             "which enables no antenna."]
    return write_case("antenna_enable", "Antenna enable mask changed at every fold boundary, eight folds.",
                      configs, samples, notes, fold_writes=fold_writes)


def main():
    code_a, note_a = make_code((7, 6), 16)
    code_b, note_b = make_code((7, 3), 24)
    cases = [
        workload_case(code_a, note_a),
        periodic_case(code_a, note_a),
        phases_case(code_a, note_a),
        dominant_case(code_a, note_a),
        wrap_case(code_a, note_a),
        levels_case(code_a, note_a),
        config_change_case(code_a, note_a, code_b, note_b),
        boundary_case(code_a, note_a),
        antenna_enable_case(note_a),
    ]
    for _, summary in cases:
        print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
