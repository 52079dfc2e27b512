#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# baghlan_model.py : bit-exact reference model of the matcher
# -----------------------------------------------------------------------------
import argparse
import math
import sys
import time

import numpy as np

DISPARITIES = 32
SAMPLE_MAX = 1023
VECTOR_MAX = 127
ROW_SUM_LIMIT = 1 << 15
WINDOW_SUM_LIMIT = 1 << 17
CONFIDENCE_LIMIT = 1 << 16


# -----------------------------------------------------------------------------
# Normalizer
# -----------------------------------------------------------------------------
def rsqrt_entry(m):
    # Largest r with (2r-1)^2 * m <= 2^32, which is round(2^15 / sqrt(m)).
    return (math.isqrt((1 << 32) // m) + 1) // 2


RSQRT = np.array([0] + [rsqrt_entry(m) for m in range(1, 256)], dtype=np.int64)


def normalize(samples):
    samples = np.asarray(samples, dtype=np.int64)
    total = samples.sum(axis=-1, keepdims=True)
    deviation = 4 * samples - total
    energy = (deviation * deviation).sum(axis=-1, keepdims=True)

    # range reduction to a mantissa of 1..255
    shift = np.zeros_like(energy)
    for _ in range(12):
        shift += (energy >> (2 * shift)) >= 256
    mantissa = energy >> (2 * shift)

    scale = RSQRT[mantissa]
    rounded = (deviation * scale + (1 << (7 + shift))) >> (8 + shift)
    vector = np.clip(rounded, -VECTOR_MAX, VECTOR_MAX)
    return np.where(energy == 0, 0, vector)


# -----------------------------------------------------------------------------
# Scores
# -----------------------------------------------------------------------------
def dot_products(vector_left, vector_right, offset):
    height, width, _ = vector_left.shape
    scores = np.zeros((height, width, DISPARITIES), dtype=np.int64)
    for index in range(DISPARITIES):
        disparity = offset + index
        if disparity >= width:
            continue
        shifted = np.zeros_like(vector_right)
        shifted[:, disparity:] = vector_right[:, :width - disparity]
        scores[:, :, index] = (vector_left * shifted).sum(axis=-1) >> 1
    return scores


def row_sums(dot):
    # centers on rows 1..H-2
    return dot[:-2] + dot[1:-1] + dot[2:]


def column_sums(rows):
    window = np.zeros_like(rows)
    window[:, 1:-1] = rows[:, :-2] + rows[:, 1:-1] + rows[:, 2:]
    return window


def candidate_mask(width, offset):
    center = np.arange(width)[:, None]
    disparity = offset + np.arange(DISPARITIES)[None, :]
    inside = (center >= 1) & (center <= width - 2)
    return inside & (center - disparity - 1 >= 0)


# -----------------------------------------------------------------------------
# Winner
# -----------------------------------------------------------------------------
NO_SCORE = -(1 << 40)


def best_left(window, valid):
    masked = np.where(valid[None], window, NO_SCORE)
    index = masked.argmax(axis=-1)
    score = np.take_along_axis(masked, index[..., None], axis=-1)[..., 0]
    found = valid.any(axis=-1)[None, :].repeat(window.shape[0], axis=0)
    return index, score, found


def best_right(window, valid, offset):
    # candidate (c, i) belongs to right column c - offset - i
    rows, width, _ = window.shape
    by_right = np.full((rows, width, DISPARITIES), NO_SCORE, dtype=np.int64)
    for index in range(DISPARITIES):
        disparity = offset + index
        if disparity >= width:
            continue
        score = np.where(valid[:, index][None], window[:, :, index], NO_SCORE)
        by_right[:, :width - disparity, index] = score[:, disparity:]
    index = by_right.argmax(axis=-1)
    found = by_right.max(axis=-1) > NO_SCORE
    return offset + index, found


def match_frame(left, right, offset):
    vector_left = normalize(left)
    vector_right = normalize(right)
    width = left.shape[1]

    dot = dot_products(vector_left, vector_right, offset)
    rows = row_sums(dot)
    window = column_sums(rows)

    valid = candidate_mask(width, offset)
    left_index, left_score, left_found = best_left(window, valid)
    left_disparity = offset + left_index
    right_disparity, right_found = best_right(window, valid, offset)

    # left-right check
    center = np.arange(width)[None, :]
    right_column = np.clip(center - left_disparity, 0, width - 1)
    paired = np.take_along_axis(right_disparity, right_column, axis=1)
    paired_found = np.take_along_axis(right_found, right_column, axis=1)
    checked = left_found & paired_found & (np.abs(left_disparity - paired) <= 1)

    disparity_word = np.where(checked, 0x8000, 0) | np.where(left_found, left_disparity & 0xFF, 0)
    confidence_word = np.where(left_found, np.maximum(left_score, 0) >> 1, 0)
    return {
        "rows": rows,
        "window": window,
        "disparity_word": disparity_word,
        "confidence_word": confidence_word,
    }


# -----------------------------------------------------------------------------
# Bus words
# -----------------------------------------------------------------------------
def check_frame_shape(left, right, width, height):
    assert left.shape == (height, width, 4), left.shape
    assert right.shape == (height, width, 4), right.shape
    assert 3 <= height and 1 <= width


def apply_conf_min(words, conf_min):
    # revision 2 threshold on the valid bit
    assert 0 <= conf_min <= 0xFFFF
    pairs = np.array(words, dtype=np.int64).reshape(-1, 2)
    below = pairs[:, 1] < conf_min
    pairs[below, 0] &= 0x7FFF
    return [int(word) for word in pairs.reshape(-1)]


def frame_words(left, right, width, height, offset, conf_min=0):
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    check_frame_shape(left, right, width, height)
    result = match_frame(left, right, offset)
    pairs = np.stack([result["disparity_word"], result["confidence_word"]], axis=-1)
    return apply_conf_min([int(word) for word in pairs.reshape(-1)], conf_min)


def frame_words_damaged(left, right, width, height, offset, first_dropped_row):
    assert 0 <= first_dropped_row < height
    words = frame_words(left, right, width, height, offset)
    first_blank = max(1, first_dropped_row - 1)
    start = (first_blank - 1) * width * 2
    return words[:start] + [0] * (len(words) - start)


def pixel_words(left, right):
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    low = np.zeros(left.shape[:-1], dtype=np.int64)
    high = np.zeros(left.shape[:-1], dtype=np.int64)
    for k in range(4):
        low |= left[..., k] << (10 * k)
        high |= right[..., k] << (10 * k)

    words = np.stack([
        low & 0xFFFF,
        (low >> 16) & 0xFFFF,
        ((low >> 32) & 0xFF) | ((high & 0xFF) << 8),
        (high >> 8) & 0xFFFF,
        (high >> 24) & 0xFFFF,
    ], axis=-1)
    return [int(word) for word in words.reshape(-1)]


# -----------------------------------------------------------------------------
# Scenes
# -----------------------------------------------------------------------------
def shifted_pair(rng, disparity, noise):
    # right[y][x] = left[y][x + d], with random texture past the left edge
    height, width = disparity.shape
    wide = rng.integers(0, SAMPLE_MAX + 1, size=(height, width + int(disparity.max()) + 1, 4))
    row = np.arange(height)[:, None]
    column = np.arange(width)[None, :] + disparity
    left = wide[:, :width].copy()
    right = wide[row, column]
    if noise:
        right = right + rng.integers(-noise, noise + 1, size=right.shape)
        right = np.clip(right, 0, SAMPLE_MAX)
    return left, right


def smooth_field(rng, width, height, center, amplitude):
    phase = rng.uniform(0, 2 * math.pi, size=2)
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    wave = np.sin(2 * math.pi * x / (2 * max(width, 64)) + phase[0] + 0.3 * y)
    wave = 0.8 * wave + 0.2 * np.sin(2 * math.pi * x / 48 + phase[1])
    return np.rint(center + amplitude * wave).astype(np.int64)


def dense_scene(seed, width, height, offset, center=None, amplitude=12):
    rng = np.random.default_rng(seed)
    if center is None:
        center = offset + (DISPARITIES - 1) / 2
    disparity = smooth_field(rng, width, height, center, amplitude)
    assert disparity.min() >= 0
    return shifted_pair(rng, disparity, noise=8)


def constant_scene(seed, width, height, disparity, noise):
    rng = np.random.default_rng(seed)
    field = np.full((height, width), disparity, dtype=np.int64)
    return shifted_pair(rng, field, noise)


def perfect_scene(seed, width, height, disparity):
    return constant_scene(seed, width, height, disparity, noise=0)


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------
def loop_reference(left, right, offset):
    # plain loops over the same rules, to cross-check the vector code
    height, width, _ = left.shape
    vector_left = normalize(left).tolist()
    vector_right = normalize(right).tolist()

    def dot(y, x, i):
        d = offset + i
        if x - d < 0:
            return 0
        return sum(a * b for a, b in zip(vector_left[y][x], vector_right[y][x - d])) >> 1

    def score(y, c, i):
        return sum(dot(y + dy, c + dx, i) for dy in (-1, 0, 1) for dx in (-1, 0, 1))

    def valid(c, i):
        return 1 <= c <= width - 2 and c - (offset + i) - 1 >= 0

    words = []
    for y in range(1, height - 1):
        scores = {(c, i): score(y, c, i) for c in range(width) for i in range(DISPARITIES) if valid(c, i)}

        best_right_of = {}
        for (c, i), value in sorted(scores.items(), key=lambda item: item[0][1]):
            column = c - offset - i
            if column not in best_right_of or value > best_right_of[column][0]:
                best_right_of[column] = (value, offset + i)

        for c in range(width):
            candidates = [(scores[(c, i)], i) for i in range(DISPARITIES) if (c, i) in scores]
            if not candidates:
                words += [0, 0]
                continue
            best_value = max(value for value, _ in candidates)
            best_index = min(i for value, i in candidates if value == best_value)
            disparity = offset + best_index
            ok = abs(disparity - best_right_of[c - disparity][1]) <= 1
            words += [(0x8000 if ok else 0) | (disparity & 0xFF), max(best_value, 0) >> 1]
    return words


def energy_bound():
    # Upper bound of sum(n_k^2) over all inputs: the mantissa truncation raises
    # E / 4^s to below m + 1 and the rounding adds at most 1/2 per element.
    bound = 0.0
    for m in range(1, 256):
        reduced = m + 1 if m >= 64 else m
        exact = reduced * int(RSQRT[m]) ** 2 / 2 ** 16
        bound = max(bound, (math.sqrt(exact) + 1) ** 2)
    return bound


def extreme_samples():
    corners = [[(code >> k & 1) * SAMPLE_MAX for k in range(4)] for code in range(16)]
    single = []
    for k in range(4):
        for level in (1, SAMPLE_MAX):
            hot = [0, 0, 0, 0]
            hot[k] = level
            single.append(hot)
        cold = [SAMPLE_MAX] * 4
        cold[k] = 0
        single.append(cold)
    small = [[a, b, c, d] for a in range(8) for b in range(8) for c in range(8) for d in range(8)]
    return np.array(corners + single + small, dtype=np.int64)


def uniform_frame(sample_left, sample_right, width, height):
    left = np.broadcast_to(np.array(sample_left), (height, width, 4))
    right = np.broadcast_to(np.array(sample_right), (height, width, 4))
    return left, right


def sum_ranges(result):
    rows = result["rows"]
    window = result["window"]
    fits = (-ROW_SUM_LIMIT <= rows.min() and rows.max() < ROW_SUM_LIMIT
            and -WINDOW_SUM_LIMIT <= window.min() and window.max() < WINDOW_SUM_LIMIT
            and result["confidence_word"].max() < CONFIDENCE_LIMIT)
    return fits, int(np.abs(rows).max()), int(np.abs(window).max())


def self_check():
    failures = 0

    def report(name, condition, detail=""):
        nonlocal failures
        print(f"{'PASS' if condition else 'FAIL'}  {name:44s} {detail}")
        failures += 0 if condition else 1

    # RSQRT table
    entries_ok = all(
        (2 * r - 1) ** 2 * m <= 1 << 32 < (2 * r + 1) ** 2 * m
        for m, r in ((m, int(RSQRT[m])) for m in range(1, 256))
    )
    report("rsqrt largest r definition", entries_ok)
    report("rsqrt end values", RSQRT[1] == 32768 and RSQRT[255] == 2052,
           f"RSQRT[1]={RSQRT[1]} RSQRT[255]={RSQRT[255]}")
    report("rsqrt fits 16 bits unsigned", RSQRT.max() < 1 << 16)

    # normalizer energy
    rng = np.random.default_rng(1)
    samples = np.concatenate([extreme_samples(), rng.integers(0, SAMPLE_MAX + 1, size=(200000, 4))])
    vectors = normalize(samples)
    deviation = 4 * samples - samples.sum(axis=-1, keepdims=True)
    live = (deviation != 0).any(axis=-1)
    energy = (vectors * vectors).sum(axis=-1)
    spread = np.abs(energy[live] - 16384).max() / 16384
    report("zero-mean input gives zero vector", (vectors[~live] == 0).all())
    report("energy within 3% of 16384", spread < 0.03, f"worst {100 * spread:.2f}%")
    report("vector elements within +-127", np.abs(vectors).max() <= VECTOR_MAX,
           f"max |n| = {np.abs(vectors).max()}")
    bound = energy_bound()
    report("energy bound over all inputs", bound < 16384 * 1.04, f"{bound:.0f}")
    dot_bound = int(bound) >> 1
    report("bound gives 16-bit three-row sum", 3 * dot_bound < ROW_SUM_LIMIT, f"{3 * dot_bound}")
    report("bound gives 18-bit 3x3 sum", 9 * dot_bound < WINDOW_SUM_LIMIT, f"{9 * dot_bound}")
    report("bound gives 16-bit confidence", (9 * dot_bound) >> 1 < CONFIDENCE_LIMIT)

    # sum ranges on scenes
    left, right = dense_scene(11, 384, 8, 16)
    start = time.perf_counter()
    result = match_frame(left, right, 16)
    seconds = time.perf_counter() - start
    fits, row_peak, window_peak = sum_ranges(result)
    report("dense 384x8 sums in range", fits, f"max |S| {row_peak}, max |C| {window_peak}")
    report("dense 384x8 under 1 s", seconds < 1.0, f"{seconds * 1000:.0f} ms")

    all_fit = True
    window_peak = 0
    for sample_left in extreme_samples()[:40]:
        for sample_right in (sample_left, SAMPLE_MAX - sample_left):
            frame_left, frame_right = uniform_frame(sample_left, sample_right, 64, 3)
            fits, _, peak = sum_ranges(match_frame(frame_left, frame_right, 0))
            all_fit = all_fit and fits
            window_peak = max(window_peak, peak)
    report("extreme uniform frames sums in range", all_fit, f"max |C| {window_peak}")

    # perfect match
    width, height, truth = 64, 5, 5
    left, right = perfect_scene(5, width, height, truth)
    words = np.array(frame_words(left, right, width, height, 0)).reshape(height - 2, width, 2)
    inner = words[:, truth + 1:width - 1]
    report("perfect scene valid at true disparity", (inner[..., 0] == 0x8000 | truth).all(),
           f"columns {truth + 1}..{width - 2}")
    report("perfect scene confidence near 9*16384/4", inner[..., 1].min() > 35000,
           f"min {inner[..., 1].min()} max {inner[..., 1].max()}")
    report("border columns emit zeros", (words[:, [0, width - 1]] == 0).all())

    # vector code against plain loops
    for seed, width, offset in ((21, 64, 0), (22, 64, 3), (23, 80, 40)):
        left, right = dense_scene(seed, width, 5, offset)
        same = frame_words(left, right, width, 5, offset) == loop_reference(left, right, offset)
        report(f"loops match vectors (W={width}, offset={offset})", same)
    flat_left = rng.integers(0, 2, size=(5, 64, 4))
    flat_right = rng.integers(0, 2, size=(5, 64, 4))
    same = frame_words(flat_left, flat_right, 64, 5, 2) == loop_reference(flat_left, flat_right, 2)
    report("loops match vectors on tied scores", same)

    # damaged frame
    left, right = dense_scene(31, 64, 8, 0)
    full = frame_words(left, right, 64, 8, 0)
    counts = [len(frame_words_damaged(left, right, 64, 8, 0, row)) for row in range(8)]
    report("damaged frame keeps (H-2)*W pairs", set(counts) == {len(full)})
    damaged = frame_words_damaged(left, right, 64, 8, 0, 4)
    report("damaged from row 4 blanks rows 3..6", damaged[:2 * 64 * 2] == full[:2 * 64 * 2]
           and not any(damaged[2 * 64 * 2:]))

    # confidence threshold
    left, right = dense_scene(41, 64, 6, 0)
    raw = frame_words(left, right, 64, 6, 0)
    report("threshold 0 leaves words unchanged", apply_conf_min(raw, 0) == raw)
    pairs = [(raw[n], raw[n + 1]) for n in range(0, len(raw), 2)]
    confidences = sorted({confidence for disparity, confidence in pairs if disparity & 0x8000})
    middle = confidences[len(confidences) // 2]
    rule_ok = True
    for conf_min in (1, confidences[0], middle, middle + 1, confidences[-1], 0xFFFF):
        words = frame_words(left, right, 64, 6, 0, conf_min)
        expected = []
        for disparity, confidence in pairs:
            if confidence < conf_min:
                disparity &= 0x7FFF
            expected += [disparity, confidence]
        rule_ok = rule_ok and words == expected
    report("threshold clears valid below CONF_MIN only", rule_ok, f"CONF_MIN up to {middle + 1}")
    kept = frame_words(left, right, 64, 6, 0, middle)
    equal = [n for n, (disparity, confidence) in enumerate(pairs)
             if disparity & 0x8000 and confidence == middle]
    report("threshold equal to confidence keeps valid", all(kept[2 * n] & 0x8000 for n in equal),
           f"{len(equal)} pair(s) at {middle}")
    report("threshold 0xFFFF clears valid below 0xFFFF",
           not any(word & 0x8000 for word in frame_words(left, right, 64, 6, 0, 0xFFFF)[0::2]))

    # pixel words
    packed = pixel_words(np.array([[[1, 2, 3, 1023]]]), np.array([[[1023, 0, 512, 7]]]))
    value = sum(word << (16 * n) for n, word in enumerate(packed))
    unpacked = [(value >> (10 * k)) & 0x3FF for k in range(8)]
    report("pixel word packing", unpacked == [1, 2, 3, 1023, 1023, 0, 512, 7])

    print(f"{failures} failure(s)")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="run the self-check")
    arguments = parser.parse_args()
    if arguments.check:
        sys.exit(0 if self_check() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
