import argparse
import sys

import numpy as np

import cfr_model as model


# VECTOR FORMS OF THE MODEL ARITHMETIC
def rsqrt_vector(m, rom):
    exponent = np.frexp(m.astype(np.float64))[1]
    shift = (32 - exponent) & ~1
    normalized = (m << shift) & 0xFFFFFFFF
    return rom[normalized >> 24], shift >> 1


def residual_vector(i, q, threshold, rom, margin=3, gain=0x8000, main_tap=0x7FFF):
    m = i * i + q * q
    root, half_shift = rsqrt_vector(m, rom)
    target = np.maximum(threshold - margin, 0)
    fraction = (target * root) >> (15 - half_shift)
    scale = ((65536 - fraction) * gain) >> 15
    error_i = np.clip((i * scale + 0x8000) >> 16, -32768, 32767)
    error_q = np.clip((q * scale + 0x8000) >> 16, -32768, 32767)
    part_i = np.clip((main_tap * error_i + 0x4000) >> 15, -32768, 32767)
    part_q = np.clip((main_tap * error_q + 0x4000) >> 15, -32768, 32767)
    out_i = np.clip(i - part_i, -32768, 32767)
    out_q = np.clip(q - part_q, -32768, 32767)
    return out_i * out_i + out_q * out_q


# RECIPROCAL SQUARE ROOT
def check_rsqrt(rom):
    """Every m in 1..2**32-1 falls in one (index, shift) interval; R must not exceed 1/sqrt(m) anywhere in it."""
    failures = []
    covered = 0
    worst_error = 0.0
    for half_shift in range(16):
        shift = 2 * half_shift
        for index in range(64, 256):
            low = -((-index << 24) >> shift)
            high = (((index + 1) << 24) - 1) >> shift
            if low > high:
                continue
            covered += high - low + 1
            root = rom[index]
            for m in (low, high):
                if rom is model.ROM and model.rsqrt(m) != (root, half_shift):
                    failures.append(f"rsqrt({m}) does not use index {index} and shift {shift}")
            if root * root * high > 1 << (62 - shift):
                failures.append(f"index {index}, shift {shift}: R = {root} overestimates 1/sqrt({high})")
            worst_error = max(worst_error, 1.0 - root * (low ** 0.5) / 2.0 ** (31 - half_shift))
    if covered != (1 << 32) - 1:
        failures.append(f"the intervals cover {covered} values of m, not 2**32 - 1")
    if worst_error > 0.0078:
        failures.append(f"largest underestimate {worst_error:.4%} is above 0.78%")
    return failures, f"rsqrt: {covered} values of m, largest underestimate {worst_error:.3%}"


def check_rsqrt_function():
    """The scalar rsqrt must agree with the table at every interval edge."""
    failures = []
    for m in [1, 2, 3, 4, 255, 256, (1 << 31) - 1, 1 << 31, (1 << 32) - 1]:
        root, half_shift = model.rsqrt(m)
        if root * root * m > 1 << (62 - 2 * half_shift):
            failures.append(f"rsqrt({m}) overestimates")
    return failures


# CLIP
def check_clip(rom, samples=2_000_000, seed=7):
    failures = []

    # the gain is largest for m = Tc*Tc + 1, since R * 2**half_shift never rises with m
    threshold = np.arange(65536, dtype=np.int64)
    m = threshold * threshold + 1
    root, half_shift = rsqrt_vector(m, rom)
    gain = (threshold * root) >> (15 - half_shift)
    if gain.max() >= 65536:
        failures.append(f"clip gain reaches {int(gain.max())} for threshold {int(gain.argmax())}")

    # rounding at the largest gain
    x = np.arange(-32768, 32768, dtype=np.int64)
    rounded = (x * 65535 + 0x8000) >> 16
    if np.any(np.abs(rounded) > np.abs(x)):
        failures.append("rounding at gain 65535 raises a component")

    # whole samples through the scalar model
    rng = np.random.default_rng(seed)
    corners = [(-32768, -32768), (-32768, 32767), (32767, 32767), (32767, -32768), (1, 0), (0, -1)]
    values = rng.integers(-32768, 32768, size=(samples // 100, 2)).tolist() + corners
    thresholds = rng.integers(0, 65536, size=len(values)).tolist()
    thresholds[:len(corners)] = [0, 1, 23170, 46340, 0, 65535]
    worst_overshoot = -1e9
    for (i, q), tc in zip(values, thresholds):
        ci, cq, m_pre = model.clip_sample(i, q, 1, tc)
        if ci * ci + cq * cq > m_pre or abs(ci) > abs(i) or abs(cq) > abs(q):
            failures.append(f"clip raises ({i}, {q}) to ({ci}, {cq}) at threshold {tc}")
        if m_pre > tc * tc:
            worst_overshoot = max(worst_overshoot, (ci * ci + cq * cq) ** 0.5 - tc)

    # the same with numpy on many more samples
    i = rng.integers(-32768, 32768, samples)
    q = rng.integers(-32768, 32768, samples)
    tc = rng.integers(0, 65536, samples)
    m = i * i + q * q
    above = m > tc * tc
    i, q, tc, m = i[above], q[above], tc[above], m[above]
    root, half_shift = rsqrt_vector(m, rom)
    gain = (tc * root) >> (15 - half_shift)
    ci = (i * gain + 0x8000) >> 16
    cq = (q * gain + 0x8000) >> 16
    if np.any(ci * ci + cq * cq > m):
        failures.append("vector clip raises a magnitude")
    worst_overshoot = max(worst_overshoot, float(np.max(np.sqrt(ci * ci + cq * cq) - tc)))
    checked = len(values) + len(i)
    return failures, f"clip: {checked} samples, output at most {worst_overshoot:.2f} LSB above the threshold"


# ISOLATED PEAK RESIDUAL
def check_residual(rom, margin=3, peaks=20_000_000, seed=11):
    """An isolated peak up to three times the threshold, gain 1.0, main tap 0x7FFF, must leave at or below T."""
    rng = np.random.default_rng(seed)
    failures = 0
    worst = -1e9
    tested = 0
    while tested < peaks:
        count = 1_000_000
        threshold = rng.integers(16, 32768, count)
        radius = threshold * (1.0 + 2.0 * rng.random(count))
        angle = 2.0 * np.pi * rng.random(count)
        i = np.clip(np.round(radius * np.cos(angle)), -32768, 32767).astype(np.int64)
        q = np.clip(np.round(radius * np.sin(angle)), -32768, 32767).astype(np.int64)
        above = i * i + q * q > threshold * threshold
        i, q, threshold = i[above], q[above], threshold[above]
        left = residual_vector(i, q, threshold, rom, margin)
        failures += int(np.count_nonzero(left > threshold * threshold))
        worst = max(worst, float(np.max(np.sqrt(left) - threshold)))
        tested += len(threshold)
    result = [] if failures == 0 else [f"{failures} of {tested} isolated peaks leave above the threshold"]
    return result, f"residual, margin {margin}: {tested} peaks, largest residual {worst:+.3f} LSB against T"


def full_range_residual(rom, margin, peaks=20_000_000, seed=13):
    rng = np.random.default_rng(seed)
    failures = 0
    tested = 0
    worst = -1e9
    while tested < peaks:
        count = 1_000_000
        threshold = rng.integers(16, 32768, count)
        i = rng.integers(-32768, 32768, count)
        q = rng.integers(-32768, 32768, count)
        above = i * i + q * q > threshold * threshold
        i, q, threshold = i[above], q[above], threshold[above]
        left = residual_vector(i, q, threshold, rom, margin)
        failures += int(np.count_nonzero(left > threshold * threshold))
        worst = max(worst, float(np.max(np.sqrt(left) - threshold)))
        tested += len(threshold)
    return f"full range, margin {margin}: {failures} of {tested} peaks above T, largest residual {worst:+.3f} LSB"


def main():
    parser = argparse.ArgumentParser(description="Checks of the model arithmetic.")
    parser.add_argument("--full-range", action="store_true",
                        help="also report the residual over the whole input range for margins 2 and 3")
    arguments = parser.parse_args()

    rom = np.array(model.ROM, dtype=np.int64)
    failures = check_rsqrt_function()
    for check in (lambda: check_rsqrt(model.ROM), lambda: check_clip(rom), lambda: check_residual(rom)):
        found, note = check()
        print(note)
        failures += found
    if arguments.full_range:
        for margin in (2, 3):
            print(full_range_residual(rom, margin))
    for failure in failures[:20]:
        print("FAIL", failure)
    print("CHECKS FAIL" if failures else "CHECKS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
