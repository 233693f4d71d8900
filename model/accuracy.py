#!/usr/bin/env python3
"""Signal-to-error of the MINV fixed-point datapath and of the interpolation scheme."""

import os
import sys
from multiprocessing import Pool

# one BLAS thread per worker, the pool sets the parallelism
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import channels
import interp
from fixed import rnd, sat
from minv_model import packet_words
from weight import weight_tone

DEGREES = (4, 5, 6)
BOUND_DB = 40.0
WORKERS = 4
SEED = 20251222
WIDE_BITS = 64
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model", "accuracy.txt")


# double-precision run of the same algorithm

def float_adjugate(matrices):
    """Adjugate and determinant of each input-unit matrix in double precision."""
    gram = np.array([channels.link_matrix(d, o) for d, o in matrices])
    adjugate = np.zeros_like(gram)
    for i in range(4):
        for j in range(4):
            rows = [r for r in range(4) if r != j]
            columns = [c for c in range(4) if c != i]
            sign = -1.0 if (i + j) % 2 else 1.0
            adjugate[:, i, j] = sign * np.linalg.det(gram[:, rows][:, :, columns])
    determinant = np.linalg.det(gram).real
    return adjugate, determinant


def lagrange_weights(nodes, position):
    weights = []
    for j, xj in enumerate(nodes):
        weight = 1.0
        for m, xm in enumerate(nodes):
            if m != j:
                weight *= (position - xm) / (xj - xm)
        weights.append(weight)
    return np.array(weights)


def float_reference(matrices, gram_exp, degree):
    """(inverse, determinant) per tone from the float Newton interpolation over the same windows."""
    adjugate, determinant = float_adjugate(matrices)
    count = len(matrices)
    inverses = []
    determinants = []
    for k in range(count):
        nodes = interp.node_order(k, count, degree)
        for u in range(interp.TONES_PER_INTERVAL):
            weights = lagrange_weights(nodes, k + u / interp.TONES_PER_INTERVAL)
            adjugate_tone = np.tensordot(weights, adjugate[nodes], axes=1)
            determinant_tone = weights @ determinant[nodes]
            inverses.append(adjugate_tone / determinant_tone * 2.0 ** -gram_exp)
            determinants.append(determinant_tone)
    return np.array(inverses), np.array(determinants)


# fixed-point run

def fixed_run(matrices, gram_exp, degree):
    """(inverse, interpolated determinant, clamp, lane saturated) per tone from the bit-exact model."""
    words = packet_words(gram_exp, matrices)
    count = len(words)
    inverses = []
    determinants = []
    clamps = []
    saturated = []
    for k in range(count):
        start = interp.window_start(k, count, degree)
        coefficients, exponents, nodes = interp.newton_table(words[start:start + degree + 1], k, count, degree)
        for u in range(interp.TONES_PER_INTERVAL):
            values = interp.lane_values(coefficients, k, nodes, u)
            rows, inv_exp, clamp = weight_tone(values, exponents, gram_exp)
            matrix = np.array([[complex(*rows[r][c]) for c in range(4)] for r in range(4)])
            inverses.append(matrix * 2.0 ** inv_exp)
            determinants.append(values[0][0] * 2.0 ** exponents[0])
            clamps.append(clamp)
            wide = [interp.horner(c, k, nodes, u, WIDE_BITS) for c in coefficients]
            saturated.append(wide != values)
    return np.array(inverses), np.array(determinants), np.array(clamps), np.array(saturated)


def valid_inverse(inverse, determinant):
    """Tones whose double-precision result is a positive definite matrix."""
    eigen = np.linalg.eigvalsh(inverse)
    return (determinant > 0) & (eigen[:, 0] > 0)


def signal_to_error(reference, measured):
    """Per tone 10 log10(|ref|^2 / |measured - ref|^2) over the 4x4."""
    signal = np.sum(np.abs(reference) ** 2, axis=(-2, -1))
    error = np.sum(np.abs(measured - reference) ** 2, axis=(-2, -1))
    return 10 * np.log10(signal / np.maximum(error, 1e-300))


def determinant_error_db(reference, measured):
    return 20 * np.log10(np.maximum(np.abs(measured - reference), 1e-300) / np.abs(reference))


# random multipath channels

def random_channel(seed, count):
    """(input-unit matrices, gram_exp, exact inverse of every tone, delay spread) of a random channel on an even grid."""
    rng = np.random.default_rng(seed)
    rms_delay = rng.choice([25e-9, 50e-9, 100e-9])
    condition = rng.uniform(10, 100) if rng.uniform() < 0.7 else 100.0
    subcarriers = channels.uniform_subcarriers()
    offset = rng.integers(0, len(subcarriers) - 8 * count + 1)
    tones = subcarriers[offset:offset + 8 * count]
    gram = channels.channel_gram(channels.frequency_response(channels.multipath_taps(rng, rms_delay), tones))
    gram = channels.regularized_gram(gram, condition)
    gram_exp = int(rng.integers(-8, 9))
    base = gram[::interp.TONES_PER_INTERVAL]
    matrices = channels.to_link(base)
    exact_inverse = np.linalg.inv(gram * channels.link_scale(base)) * 2.0 ** -gram_exp
    return matrices, gram_exp, exact_inverse, rms_delay


def channel_job(arguments):
    degree, seed, count = arguments
    matrices, gram_exp, exact_inverse, rms_delay = random_channel(seed, count)
    reference, _ = float_reference(matrices, gram_exp, degree)
    measured, _, clamps, saturated = fixed_run(matrices, gram_exp, degree)
    interval = np.repeat(np.arange(count), interp.TONES_PER_INTERVAL)
    return {"degree": degree,
            "ser": signal_to_error(reference, measured),
            "scheme": signal_to_error(exact_inverse, reference),
            "position": np.tile(np.arange(interp.TONES_PER_INTERVAL), count),
            "kind": np.where(interval == 0, 1, np.where(interval == count - 1, 2, 0)),
            "clamps": clamps,
            "saturated": saturated,
            "delay": np.full(len(clamps), rms_delay)}


def channel_study(pool, lines):
    jobs = []
    for degree in DEGREES:
        for index in range(4):
            jobs.append((degree, SEED + 1000 * degree + index, 245))
        for index in range(48):
            jobs.append((degree, SEED + 1000 * degree + 100 + index, 20))
    results = pool.map(channel_job, jobs, chunksize=1)

    lines.append("Fixed point against the same algorithm in double precision, SER in dB per tone")
    lines.append("random 4x4 Rayleigh multipath (exponential profile, 25/50/100 ns rms) on an even tone grid,")
    lines.append("Gram = H^H H + sigma^2 I with sigma^2 set for a largest condition number of 10..100, full-scale")
    lines.append("16-bit input; per degree 4 packets of 245 base tones and 48 of 20 base tones. The table holds")
    lines.append("the tones where the scheme itself (double precision) is within 40 dB of the exact inverse.")
    for degree in DEGREES:
        chosen = [r for r in results if r["degree"] == degree]

        def joined(key):
            return np.concatenate([r[key] for r in chosen])

        ser = joined("ser")
        scheme = joined("scheme")
        position = joined("position")
        kind = joined("kind")
        clamps = joined("clamps")
        saturated = joined("saturated")
        scope = scheme >= BOUND_DB
        lines.append("")
        lines.append(f"DEGREE {degree}: {len(ser)} tones, scheme within bound on {int(scope.sum())}; of those"
                     f" {int(np.sum(ser[scope] < BOUND_DB))} below {BOUND_DB:.0f} dB, {int(clamps[scope].sum())} clamped,"
                     f" {int(saturated[scope].sum())} with a saturated lane")
        lines.append(f"  outside the bound: {int((~scope).sum())} tones, {int(np.sum(ser[~scope] < BOUND_DB))} below"
                     f" {BOUND_DB:.0f} dB, {int(clamps[~scope].sum())} clamped, {int(saturated[~scope].sum())} with a"
                     f" saturated lane")
        delay = joined("delay")
        shares = ", ".join(f"{value * 1e9:.0f} ns {100 * np.mean(scope[delay == value]):.0f}%"
                           for value in np.unique(delay))
        lines.append(f"  scheme within bound by delay spread: {shares}")
        lines.append("  u   inner min   inner 0.1%   inner median   first min   first median   last min   last median")
        for u in range(interp.TONES_PER_INTERVAL):
            inner = ser[scope & (position == u) & (kind == 0)]
            first = ser[scope & (position == u) & (kind == 1)]
            last = ser[scope & (position == u) & (kind == 2)]
            lines.append(f"  {u}   {inner.min():9.1f}   {np.percentile(inner, 0.1):10.1f}   {np.median(inner):12.1f}"
                         f"   {first.min():9.1f}   {np.median(first):12.1f}   {last.min():8.1f}   {np.median(last):11.1f}")


# full scale at the last tone

def synthetic_run(matrices, degree):
    """(SER, valid, float determinant, fixed determinant, lane saturated) per tone at gram_exp 0."""
    reference, reference_det = float_reference(matrices, 0, degree)
    measured, measured_det, _, saturated = fixed_run(matrices, 0, degree)
    return (signal_to_error(reference, measured), valid_inverse(reference, reference_det),
            reference_det, measured_det, saturated)


def full_scale_study(lines):
    lines.append("")
    lines.append("Channel reaching full scale at the last base tone (gain rising 20 times over 40 base tones)")
    matrices = channels.full_scale_channel(np.random.default_rng(SEED), 40)
    for degree in DEGREES:
        ser, valid, _, _, _ = synthetic_run(matrices, degree)
        lines.append(f"  DEGREE {degree}: min {ser[valid].min():.1f} dB over {int(valid.sum())} valid tones,"
                     f" last interval min {ser[-8:].min():.1f} dB, last tone {ser[-1]:.1f} dB")


# gain steps inside a window

def spike_case(scale, count=16, position=8):
    """scale * I at one base tone, full-scale I at the others."""
    matrices = [channels.scaled_identity(1.0)] * count
    matrices[position] = channels.scaled_identity(scale)
    return matrices


def step_case(scale, count=16, tail=6):
    """Full-scale I, then scale * I at the last tail base tones."""
    return [channels.scaled_identity(1.0)] * (count - tail) + [channels.scaled_identity(scale)] * tail


class ContractDeterminant:
    """Determinant with 16-bit coefficients, no guard bits and a 17-bit lane, for comparison."""

    names = {"DETERMINANT_GUARD_BITS": 0, "DETERMINANT_COEFFICIENT_BITS": 16,
             "DETERMINANT_LANE_BITS": 17, "DETERMINANT_ALIGN_ZERO_SHIFT": 21}

    def __enter__(self):
        self.saved = {name: getattr(interp, name) for name in self.names}
        for name, value in self.names.items():
            setattr(interp, name, value)

    def __exit__(self, *exception):
        for name, value in self.saved.items():
            setattr(interp, name, value)


def sticky_last_determinant(words, degree):
    """Determinant of the last interval if the window kept each value rounded to the largest exponent seen."""
    count = len(words)
    seen = [w.determinant_exponent for w in words]
    for k in range(count):
        start = interp.window_start(k, count, degree)
        window = range(start, start + degree + 1)
        largest = max(words[x].determinant_exponent for x in window)
        for x in window:
            seen[x] = max(seen[x], largest)

    k = count - 1
    start = interp.window_start(k, count, degree)
    nodes = interp.node_order(k, count, degree)
    window = range(start, start + degree + 1)
    largest = max(words[x].determinant_exponent for x in window)
    samples = {}
    for x in window:
        word = words[x]
        kept = interp.align(word.determinant << interp.DETERMINANT_GUARD_BITS, seen[x] - word.determinant_exponent,
                            interp.DETERMINANT_ALIGN_ZERO_SHIFT)
        samples[x] = kept << (seen[x] - largest)
    weights = interp.scaled_differences(samples, nodes, degree)
    shift = interp.coefficient_shift(weights, interp.DETERMINANT_COEFFICIENT_BITS)
    coefficients = [(sat(rnd(w, shift), interp.DETERMINANT_COEFFICIENT_BITS), 0) for w in weights]
    exponent = largest - interp.DETERMINANT_GUARD_BITS - interp.FRACTION_BITS + shift
    values = [interp.horner(coefficients, k, nodes, u, interp.DETERMINANT_LANE_BITS)[0]
              for u in range(interp.TONES_PER_INTERVAL)]
    return np.array(values) * 2.0 ** exponent


def dip_study(lines):
    lines.append("")
    lines.append("Dips (16 base tones): case 4 has 0.12 I at base tone 8 and I elsewhere, case 5 has I up to B-7 and")
    lines.append("0.06 I at the last six. SER over tones whose double-precision result is positive definite.")
    dip = 8 * interp.TONES_PER_INTERVAL
    for degree in DEGREES:
        matrices = spike_case(0.12)
        ser, valid, _, _, _ = synthetic_run(matrices, degree)
        with ContractDeterminant():
            plain, _, _, _, _ = synthetic_run(matrices, degree)
        lines.append(f"  case 4 DEGREE {degree}: 32-bit determinant min {ser[valid].min():.1f} dB, at the dip"
                     f" {ser[dip]:.1f} dB; 16-bit determinant min {plain[valid].min():.1f} dB, at the dip {plain[dip]:.1f} dB")

    degree = 5
    matrices = step_case(0.06)
    ser, valid, reference_det, measured_det, _ = synthetic_run(matrices, degree)
    det_error = determinant_error_db(reference_det, measured_det)
    sticky = sticky_last_determinant(packet_words(0, matrices), degree)
    sticky_error = determinant_error_db(reference_det[-8:], sticky)
    lines.append(f"  case 5 DEGREE 5: determinant error at the last tone {det_error[-1]:.1f} dB realigned per table,"
                 f" {sticky_error[-1]:.1f} dB if aligned values stayed rounded; last interval SER min"
                 f" {ser[-8:].min():.1f} dB; {int((~valid).sum())} tones not positive definite in double precision")


GAIN_SCALES = (0.9, 0.8, 0.7, 0.6, 0.5, 0.4, 0.3, 0.25, 0.2, 0.16, 0.12, 0.1, 0.08, 0.06, 0.04)
GAIN_SWEEP_FLOOR = 0.1
GAIN_PACKETS = (20, 16)
LAST_SIX = -1


def gain_step_job(arguments):
    """(min SER over valid tones, saturated lane on a tone below the bound, float determinant <= 0 unclamped)."""
    count, placement, degree, scale = arguments
    if placement == LAST_SIX:
        matrices = step_case(scale, count)
    else:
        matrices = spike_case(scale, count, placement)
    reference, reference_det = float_reference(matrices, 0, degree)
    measured, _, clamps, saturated = fixed_run(matrices, 0, degree)
    ser = signal_to_error(reference, measured)
    valid = valid_inverse(reference, reference_det)
    failing = valid & (ser < BOUND_DB)
    return ser[valid].min(), bool(saturated[failing].any()), bool(np.any((reference_det <= 0) & ~clamps))


def placement_classes(count):
    """(name, placements) of the step, in print order."""
    return [("tone 0", [0]),
            (f"tones 3-{count - 5}", list(range(3, count - 4))),
            (f"tone {count - 1}", [count - 1]),
            ("last six", [LAST_SIX]),
            ("tone 1", [1]),
            ("tone 2", [2]),
            (f"tone {count - 4}", [count - 4]),
            (f"tone {count - 3}", [count - 3]),
            (f"tone {count - 2}", [count - 2])]


def placement_names(placements):
    """Runs of base tones as 'a-b', then 'last six'."""
    tones = sorted(p for p in placements if p != LAST_SIX)
    runs = []
    for tone in tones:
        if runs and tone == runs[-1][1] + 1:
            runs[-1][1] = tone
        else:
            runs.append([tone, tone])
    names = [f"{low}" if low == high else f"{low}-{high}" for low, high in runs]
    if LAST_SIX in placements:
        names.append("last six")
    return ", ".join(names) if names else "none"


def holding_scale(values):
    """Smallest scale down to which every scale from the largest keeps the bound, None if the largest fails."""
    holding = None
    for scale, value in zip(GAIN_SCALES, values):
        if value < BOUND_DB:
            break
        holding = scale
    return holding


def gain_step_study(pool, lines):
    jobs = []
    for count in GAIN_PACKETS:
        for degree in DEGREES:
            for placement in list(range(count)) + [LAST_SIX]:
                for scale in GAIN_SCALES:
                    jobs.append((count, placement, degree, scale))
    results = dict(zip(jobs, pool.map(gain_step_job, jobs, chunksize=8)))
    swept = [s for s in GAIN_SCALES if s >= GAIN_SWEEP_FLOOR]

    lines.append("")
    lines.append("Gain change inside a window: c I at one base tone among full-scale I, or at the last six base")
    lines.append("tones. Minimum SER over valid tones and over the placements of a class; s where a tone below the")
    lines.append("bound had a saturated lane, n where the double-precision determinant is <= 0 on a tone that the")
    lines.append("fixed point does not clamp.")
    for count in GAIN_PACKETS:
        lines.append("")
        lines.append(f"{count} base tones")
        lines.append(("  scale c            " + " ".join(f"{s:6.2f}  " for s in GAIN_SCALES)).rstrip())
        summary = []
        for name, placements in placement_classes(count):
            for degree in DEGREES:
                cells = []
                for scale in GAIN_SCALES:
                    chosen = [results[(count, p, degree, scale)] for p in placements]
                    cells.append((min(c[0] for c in chosen), any(c[1] for c in chosen), any(c[2] for c in chosen)))
                lines.append((f"  {name:12s} D{degree}  " + " ".join(
                    f"{value:6.1f}{'s' if saturated else ' '}{'n' if unclamped else ' '}"
                    for value, saturated, unclamped in cells)).rstrip())

                # worst placement over the swept scales
                value, scale, placement = min((results[(count, p, degree, s)][0], s, p) for p in placements for s in swept)
                where = "last six" if placement == LAST_SIX else f"tone {placement}"
                holding = holding_scale([cell[0] for cell in cells])
                if holding is None:
                    limit = f"fails at c = {GAIN_SCALES[0]}"
                else:
                    limit = f"holds down to c = {holding}"
                unclamped = ", ".join(str(s) for s, cell in zip(GAIN_SCALES, cells) if cell[2])
                line = f"  {name:12s} D{degree}  {value:6.1f} dB at c = {scale:<4} ({where:8s})  {limit:22s}"
                if unclamped:
                    line += f"  unclamped at c = {unclamped}"
                summary.append(line.rstrip())
        lines.append(f"  worst from c = {GAIN_SCALES[0]} to {GAIN_SWEEP_FLOOR}, largest change that keeps {BOUND_DB:.0f} dB")
        lines.extend(summary)

        # placements that keep the bound over the whole sweep
        for degree in DEGREES:
            holding = []
            for placement in list(range(count)) + [LAST_SIX]:
                cells = [results[(count, placement, degree, s)] for s in swept]
                if all(value >= BOUND_DB and not unclamped for value, _, unclamped in cells):
                    holding.append(placement)
            lines.append(f"  D{degree} keeps {BOUND_DB:.0f} dB from c = {GAIN_SCALES[0]} to {GAIN_SWEEP_FLOOR} at: "
                         + placement_names(holding))


# interpolation scheme on the real tone plan

def gap_classes(subcarriers, degree):
    """Per tone: 0 window without gaps, 1 window spans only pilot gaps, 2 a 5-tone null, 3 the DC null."""
    count = len(subcarriers) // interp.TONES_PER_INTERVAL
    gaps = np.diff(subcarriers)
    classes = np.zeros(len(subcarriers), dtype=int)
    for k in range(count):
        start = interp.window_start(k, count, degree)
        low = interp.TONES_PER_INTERVAL * start
        high = min(interp.TONES_PER_INTERVAL * (start + degree), len(subcarriers) - 1)
        high = max(high, interp.TONES_PER_INTERVAL * k + interp.TONES_PER_INTERVAL - 1)
        span = gaps[low:high]
        if span.max() >= 20:
            value = 3
        elif span.max() >= 6:
            value = 2
        elif span.max() >= 2:
            value = 1
        else:
            value = 0
        classes[interp.TONES_PER_INTERVAL * k:interp.TONES_PER_INTERVAL * (k + 1)] = value
    return classes


def interpolation_ser(gram, degree):
    """SER of the float scheme (adjugate and determinant interpolated in data-tone index) per tone."""
    base = gram[::interp.TONES_PER_INTERVAL]
    determinant = np.linalg.det(base).real
    adjugate = np.linalg.inv(base) * determinant[:, None, None]
    count = len(base)
    estimates = []
    for k in range(count):
        nodes = interp.node_order(k, count, degree)
        for u in range(interp.TONES_PER_INTERVAL):
            weights = lagrange_weights(nodes, k + u / interp.TONES_PER_INTERVAL)
            estimates.append(np.tensordot(weights, adjugate[nodes], axes=1) / (weights @ determinant[nodes]))
    return signal_to_error(np.linalg.inv(gram), np.array(estimates))


def tone_plan_job(arguments):
    rms_delay, seed = arguments
    rng = np.random.default_rng(seed)
    taps = channels.multipath_taps(rng, rms_delay)
    real = channels.data_subcarriers()
    uniform = channels.uniform_subcarriers()
    output = {}
    for name, subcarriers in (("real", real), ("uniform", uniform)):
        gram = channels.channel_gram(channels.frequency_response(taps, subcarriers))
        gram = channels.regularized_gram(gram, 100.0)
        output[name] = {degree: interpolation_ser(gram, degree) for degree in DEGREES}
    return rms_delay, output


def tone_plan_study(pool, lines):
    delays = (50e-9, 200e-9)
    jobs = [(delay, SEED + 7 + index + int(delay * 1e9)) for delay in delays for index in range(24)]
    results = pool.map(tone_plan_job, jobs, chunksize=2)
    real = channels.data_subcarriers()
    names = ("no gap", "pilot gap", "5-tone null", "DC null")
    lines.append("")
    lines.append("Interpolation scheme alone (double precision) against the exact per-tone inverse, SER in dB")
    lines.append("1960 data tones of the 160 MHz 2x996-tone plan, base tone every 8th data tone, 24 channels per")
    lines.append("delay spread, condition up to 100; 'uniform' puts the same data tones on an even grid")
    lines.append("window class      delay   degree   real median   real 5%   uniform median   uniform 5%")
    for degree in DEGREES:
        classes = gap_classes(real, degree)
        for delay in delays:
            chosen = [r[1] for r in results if r[0] == delay]
            real_ser = np.concatenate([c["real"][degree] for c in chosen])
            uniform_ser = np.concatenate([c["uniform"][degree] for c in chosen])
            tiled = np.tile(classes, len(chosen))
            for value, name in enumerate(names):
                mask = tiled == value
                if not mask.any():
                    continue
                lines.append(f"{name:16s} {delay * 1e9:5.0f} ns   {degree:6d}   {np.median(real_ser[mask]):11.1f}"
                             f"   {np.percentile(real_ser[mask], 5):7.1f}   {np.median(uniform_ser[mask]):14.1f}"
                             f"   {np.percentile(uniform_ser[mask], 5):10.1f}")


def main():
    lines = []
    with Pool(WORKERS) as pool:
        channel_study(pool, lines)
        tone_plan_study(pool, lines)
        full_scale_study(lines)
        dip_study(lines)
        gain_step_study(pool, lines)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
