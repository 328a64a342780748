#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))))

from tests.unit.pencil import cases  # noqa: E402
from tests.unit.pencil.cases import pencil  # noqa: E402

RECORD_WORDS = 85
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

rng = np.random.default_rng(4242)


def from_record(targets, tau=0x20, snr_db=None, amplitude=12000):
    samples = cases.record(targets, snr_db=snr_db, rng=rng, amplitude=amplitude)
    scaled, exponent = cases.transform(samples)
    alpha, v = cases.float_svd(scaled)
    return dict(alpha=alpha, v=v, tau=tau, exponent=exponent)


def from_eigenvalues(eigen, tau=0x20):
    e = cases.subspace_from_eigenvalues(eigen, rng)
    alpha, v = cases.placed(e, rng)
    return dict(alpha=alpha, v=v, tau=tau, exponent=int(rng.integers(-12, 5)))


def random_subspace(order, tau=0x20):
    q = np.linalg.qr(rng.standard_normal((16, 16)))[0]
    v = np.clip(np.round(q * 16384), -32768, 32767).astype(np.int64)
    alpha = [int(rng.integers(0, 1 << 20)) for _ in range(16)]
    for j, c in enumerate(rng.permutation(16)[:order]):
        alpha[c] = int(rng.integers(1 << 30, 1 << 39)) >> j
    return dict(alpha=alpha, v=v, tau=tau, exponent=int(rng.integers(-12, 5)))


def build_cases():
    result = []

    for u in [0.0, 0.5, -0.5, 0.8, -0.8, 0.95, -0.95, 0.99, -0.99]:
        result.append(("single %+.2f" % u, from_record([(u, 1.0)])))

    for index in range(6):
        result.append(("close pair 10 dB", from_record([(0.10, 1.0), (0.12, 1.0)], snr_db=10)))
        result.append(("close pair 10 dB low threshold", from_record([(0.10, 1.0), (0.12, 1.0)], tau=0x18, snr_db=10)))

    psi_complex = np.array([[-0.1942, 0.1091], [-0.0062, -0.1689]])
    psi_real = np.array([[0.3, 0.1], [0.05, -0.2]])
    psi_cyclic = 0.1 * np.array([[0, 0, 1], [1, 0, 0], [0, 1, 0]])
    for name, psi in [("psi complex pair", psi_complex), ("psi real pair", psi_real), ("psi cyclic", psi_cyclic)]:
        for index in range(3):
            result.append((name, from_eigenvalues(np.linalg.eigvals(psi))))

    for index in range(4):
        centre = rng.uniform(-0.5, 0.5) + 1j * rng.uniform(0.05, 0.3)
        other = centre * (1 + rng.uniform(-0.01, 0.01))
        eigen = [centre, np.conj(centre), other, np.conj(other)]
        result.append(("two close complex pairs", from_eigenvalues(eigen)))

    for order in [1, 2, 3, 4]:
        for index in range(25):
            result.append(("random subspace d=%d" % order, random_subspace(order)))

    for order in [2, 3, 4]:
        for index in range(20):
            us = np.sort(rng.uniform(-0.95, 0.95, order))
            targets = [(u, rng.uniform(0.4, 1.0) * np.exp(2j * np.pi * rng.random())) for u in us]
            result.append(("record d=%d" % order, from_record(targets, tau=0x10, snr_db=rng.uniform(10, 40))))

    # endfire alone and with others, so that every orientation of the pencil is taken
    for u in [0.998, -0.998, 0.9995, -0.9995, 1.0]:
        result.append(("single %+.4f" % u, from_record([(u, 1.0)], snr_db=40)))
    for others in [[0.6], [-0.5], [0.0], [0.01], [-0.4, 0.3], [0.0, 0.5, -0.5]]:
        for sign in [1, -1]:
            us = [sign * rng.uniform(0.9975, 1.0)] + others
            targets = [(u, rng.uniform(0.4, 1.0) * np.exp(2j * np.pi * rng.random())) for u in us]
            result.append(("endfire with %d d=%d" % (sign, len(us)), from_record(targets, tau=0x10, snr_db=35)))

    # one target near each direction where one of the first four orientations loses rank
    for offset in [0.0, 0.002, 0.005, 0.01, 0.02, 0.03]:
        for index in range(2):
            us = [(base + rng.uniform(-offset, offset) + 1) % 2 - 1 for base in (1.0, 0.5, 0.0, -0.5)]
            targets = [(u, np.exp(2j * np.pi * rng.random())) for u in us]
            result.append(("four near null directions", from_record(targets, snr_db=40)))

    zero = dict(alpha=[0] * 16, v=np.zeros((16, 16), dtype=np.int64), tau=0x20, exponent=0)
    result.append(("order zero", zero))
    for tau in [0x00, 0x01, 0x80, 0xFF]:
        result.append(("threshold %02x" % tau, random_subspace(4, tau=tau)))
    ties = random_subspace(2)
    ties["alpha"] = [5 << 30] * 3 + [1 << 20] * 13
    result.append(("equal singular values", ties))
    for index in range(4):
        result.append(("malformed", dict(malformed=True)))
    return result


def vector_words(case, tag, backpressure):
    slot = int(rng.integers(0, 3))
    if case.get("malformed"):
        alpha = [0] * 16
        v = np.zeros((16, 16), dtype=np.int64)
        tau = int(rng.integers(0, 256))
        exponent = 0
        sweeps = int(rng.integers(1, 7))
        reports = pencil.malformed_report(tag)
        cycles = pencil.MALFORMED_CYCLES
    else:
        alpha = case["alpha"]
        v = case["v"]
        tau = case["tau"]
        exponent = case["exponent"]
        sweeps = int(rng.integers(1, 7))
        output = pencil.pencil(alpha, v, tau, exponent, sweeps, tag)
        reports = output["reports"]
        cycles = output["cycles"]
    header = tag | (tau << 16) | ((exponent & 31) << 24) | (sweeps << 29)
    header |= int(bool(case.get("malformed"))) << 32 | slot << 33 | int(backpressure) << 35
    header |= len(reports) << 36 | cycles << 40
    words = [header]
    words += [int(value) & MASK40 for value in alpha]
    for column in range(16):
        for w in range(4):
            word = 0
            for r in range(4):
                word |= (int(v[4 * w + r][column]) & 0xFFFF) << (16 * r)
            words.append(word)
    expected = [data for data, _ in reports] + [0] * (4 - len(reports))
    words += expected
    assert len(words) == RECORD_WORDS
    return words, reports


def main():
    parser = argparse.ArgumentParser(description="pencil unit vectors")
    parser.add_argument("output")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected u to check that the bench fails")
    arguments = parser.parse_args()

    all_cases = build_cases()
    words = []
    taken = {}
    for index, (name, case) in enumerate(all_cases):
        backpressure = index % 17 == 5
        record, _ = vector_words(case, 0x1000 + index, backpressure)
        if not case.get("malformed") and max(case["alpha"]) > 0:
            output = pencil.pencil(case["alpha"], case["v"], case["tau"], 0, 1, 0)
            if output["order"] > 0:
                key = (output["order"], output["solved"]["orientation"])
                taken[key] = taken.get(key, 0) + 1
        if arguments.corrupt and index == 3:
            record[81] ^= 1 << 27
        words += record
    with open(arguments.output, "w") as handle:
        handle.write("%016x\n" % len(all_cases))
        for word in words:
            handle.write("%016x\n" % (word & MASK64))
    with open(os.path.splitext(arguments.output)[0] + ".names", "w") as handle:
        for index, (name, _) in enumerate(all_cases):
            handle.write("%d %s\n" % (index, name))
    print("cases", len(all_cases))
    for order in range(1, pencil.MAX_ORDER + 1):
        counts = [taken.get((order, index), 0) for index in range(pencil.ORIENTATIONS)]
        print("order %d, cases in orientations 0 to %d: %s" % (order, pencil.ORIENTATIONS - 1, " ".join(map(str, counts))))


if __name__ == "__main__":
    main()
