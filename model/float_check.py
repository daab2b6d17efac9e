#!/usr/bin/env python3
# ==============================================================================
# float_check.py
# Compares the reference model with a floating-point computation
# ==============================================================================

import argparse
import math
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import sre_model

OFFSETS = (0x0000, 0x1400, 0x2800, 0x3C00)

CORDIC_LIMIT = 4
ANGLE_LIMIT = 16
SCORE_LIMIT = 64
RANK_MARGIN = 128


# ==============================================================================
# Floating-point chain
# ==============================================================================

def unpack(occasion_words):
    values = np.zeros((4, 64, 32), dtype=complex)
    for k, words in enumerate(occasion_words):
        for w, word in enumerate(words):
            raw = np.frombuffer(word.to_bytes(32, "little"), dtype="<i2").astype(float)
            values[k, w >> 2, 8 * (w & 3):8 * (w & 3) + 8] = raw[0::2] + 1j * raw[1::2]
    return values


def wrap_turn(value):
    return (value + 32768.0) % 65536.0 - 32768.0


def float_ldl(matrix):
    a = matrix.copy()
    remaining = [0, 1, 2, 3]
    pivots = []
    for _ in range(4):
        p = max(remaining, key=lambda i: (a[i, i].real, -i))
        d = a[p, p].real
        pivots.append(max(d, 0.0))
        remaining.remove(p)
        if d <= 0 or not remaining:
            continue
        for i in remaining:
            for j in remaining:
                a[i, j] -= a[i, p] * a[p, j] / d
    return pivots


def float_scores(pivots, offsets):
    total = 0.0
    result = []
    for r in range(4):
        total += 256.0 * math.log2(pivots[r]) if pivots[r] > 0 else 0.0
        result.append(total - offsets[r])
    return result, int(np.argmax(result)) + 1


def float_ue(occasion_words, states, gain, offsets):
    x = unpack(occasion_words) / 16.0
    top = x / 16.0

    # angles and filter
    correlation = np.sum(top[:, 1:, :] * np.conj(top[:, :-1, :]), axis=(1, 2)) / 16.0
    angles = np.angle(correlation) * 65536.0 / (2.0 * math.pi)
    updated = [wrap_turn(f + gain / 256.0 * wrap_turn(t - f)) for f, t in zip(states, angles)]
    slopes = [wrap_turn(updated[k] - updated[0]) for k in range(1, 4)]

    # alignment and Gram matrices
    subband = np.arange(64)[:, None]
    aligned = [x[0] * 16.0]
    for k in range(1, 4):
        aligned.append(x[k] * (2047.0 / 128.0) * np.exp(-2j * math.pi * subband * slopes[k - 1] / 65536.0))
    h = np.stack(aligned) / 256.0
    band = np.einsum("ksp,lsp->kl", h, np.conj(h))
    pivots = float_ldl(band)
    scores, rank = float_scores(pivots, offsets)
    return {"angles": angles, "slopes": slopes, "pivots": pivots, "scores": scores, "rank": rank}


# ==============================================================================
# Comparison
# ==============================================================================

def compare(count, seed):
    rng = random.Random(seed)
    faults = []
    states = {}
    print(f"{'ue':>3s} {'rank':>4s} {'cordic':>6s} {'angle':>6s} {'slope':>6s} {'score':>6s}  model/float rank")
    for index in range(count):
        ue = index % max(1, count // 2)
        drift = gen_cases.Drift(rng, rng.choice([0.2, 0.1, 0.03]))
        words = gen_cases.draw_channel(rng, index % 4 + 1, drift, index % 3 == 0)
        state_word = states.get(ue, 0)
        gain = rng.choice([64, 128, 256])

        model = sre_model.evaluate_ue(words, state_word, gain, OFFSETS)
        states[ue] = model["state_word"]
        reference = float_ue(words, sre_model.unpack_states(state_word), gain, OFFSETS)

        # CORDIC against atan2 of the model correlation
        cordic = max(abs(wrap_turn(angle - math.atan2(c_q, c_i) * 65536.0 / (2.0 * math.pi)))
                     for angle, (c_i, c_q) in zip(model["angles"], model["correlations"]))
        angle = max(abs(wrap_turn(a - b)) for a, b in zip(model["angles"], reference["angles"]))
        slope = max(abs(wrap_turn(a - b)) for a, b in zip(model["slopes"], reference["slopes"]))
        band = model["band"]
        # Pivots far below the first are dominated by the 8-bit rounding of the Gram inputs, so
        # only scores whose pivots are within 32 times the first are compared.
        strong = [r for r in range(4) if min(reference["pivots"][:r + 1]) >= reference["pivots"][0] / 32.0]
        score = max(abs(band["scores"][r] - reference["scores"][r]) for r in strong)
        print(f"{ue:3d} {index % 4 + 1:4d} {cordic:6.2f} {angle:6.2f} {slope:6.2f} {score:6.1f}  "
              f"{band['rank']}/{reference['rank']}")

        if cordic > CORDIC_LIMIT:
            faults.append(f"UE {index}: CORDIC error {cordic:.2f} LSB")
        if angle > ANGLE_LIMIT or slope > ANGLE_LIMIT:
            faults.append(f"UE {index}: angle error {angle:.2f}, slope error {slope:.2f} LSB")
        if score > SCORE_LIMIT:
            faults.append(f"UE {index}: score error {score:.1f}")
        if band["rank"] != reference["rank"]:
            margin = reference["scores"][reference["rank"] - 1] - reference["scores"][band["rank"] - 1]
            if margin > RANK_MARGIN:
                faults.append(f"UE {index}: rank {band['rank']} against {reference['rank']} by {margin:.0f}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the reference model with floating point.")
    parser.add_argument("--count", type=int, default=16, help="number of UEs")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    faults = compare(args.count, args.seed)
    for fault in faults:
        print(f"float_check: {fault}")
    if faults:
        sys.exit(1)
    print(f"float_check: {args.count} UEs within limits")


if __name__ == "__main__":
    main()
