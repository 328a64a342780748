#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))))

from tests.unit.pencil import cases  # noqa: E402
from tests.unit.pencil.cases import pencil  # noqa: E402

LSB = 1 / 32768
STATUS = {0: "VALID", 1: "MERGED", 2: "UNRESOLVED", 3: "ORDER_ZERO", 4: "MALFORMED"}

# bounds of |u - u_float| in Q1.15 steps, by number of targets; a single target in orientations 2 to 7
# has the wider bound
BOUND_SINGLE = 5
BOUND_SINGLE_SUM = 12
BOUND_PAIR = 64
BOUND_MULTIPLE = 512

failures = 0


def steps(model, reference):
    # largest error over targets, both lists sorted by u; a target near u = +-1 may come out at the
    # other end of the range, so every cyclic pairing is tried
    count = len(model)
    best = None
    for offset in range(count):
        worst = max(cases.wrapped(model[(i + offset) % count] - reference[i]) for i in range(count))
        best = worst if best is None else min(best, worst)
    return best / LSB


def single_bound(alpha, v):
    column = pencil.rank(alpha)[0][1]
    e = np.asarray(v, dtype=float)[:, [column]] / 16384
    return BOUND_SINGLE if cases.orientation(e) < 2 else BOUND_SINGLE_SUM


def run(alpha, v, tau):
    result = pencil.pencil(alpha, v, tau, 0, 1, 0)
    return [cases.decode(data) for data, _ in result["reports"]]


def single_targets():
    global failures
    print("Single targets (float SVD of the transformed record, V in Q2.14)")
    print()
    print("=======  ==========  ==========  ======  ==========  ==========")
    print("true u   model u     float u     status  model-true  model-float")
    print("=======  ==========  ==========  ======  ==========  ==========")
    for u in [0.0, 0.5, -0.5, 0.8, -0.8, 0.95, -0.95, 0.99, -0.99, 0.998, -0.998, 0.9995, -0.9995, 1.0]:
        scaled, _ = cases.transform(cases.record([(u, 1.0)]))
        alpha, v = cases.float_svd(scaled)
        report = run(alpha, v, 0x20)[0]
        reference = cases.reference(alpha, v, 0x20)[0][0]
        model_u = report["u"] * LSB
        error = steps([model_u], [reference])
        failures += error > single_bound(alpha, v)
        print("%+7.4f  %+10.6f  %+10.6f  %-6s  %+8.1f    %+8.1f" % (
            u, model_u, reference, STATUS[report["status"]][:6], (model_u - u) / LSB, (model_u - reference) / LSB))
    print("=======  ==========  ==========  ======  ==========  ==========")
    print()


def matrices():
    print("Pencil matrices given directly (entry point solve_from_psi)")
    print()
    print("===================  ===============================  ===============================  ==========")
    print("case                 model u (status)                 float u (status)                 iterations")
    print("===================  ===============================  ===============================  ==========")
    named = [
        ("complex pair", [[-0.1942, 0.1091], [-0.0062, -0.1689]]),
        ("real pair", [[0.3, 0.1], [0.05, -0.2]]),
        ("3 by 3 cyclic", (0.1 * np.array([[0, 0, 1], [1, 0, 0], [0, 1, 0]])).tolist()),
    ]
    for name, psi in named:
        solved = pencil.solve_from_psi(cases.psi_input(psi))
        model = sorted((t[0], t[1]) for t in solved["targets"])
        reference = cases.reference_from_psi(np.array(psi))
        model_text = ", ".join("%+.4f %s" % (u * LSB, STATUS[s][0]) for u, s in model)
        reference_text = ", ".join("%+.4f %s" % (u, STATUS[s][0]) for u, s in reference)
        exceptional = [i for i, step in enumerate(solved["trace"]) if step and step[2]]
        note = "%d" % pencil.ITERATIONS[len(psi)]
        if exceptional:
            note += ", exc. %s" % ",".join(str(i) for i in exceptional)
        print("%-19s  %-31s  %-31s  %s" % (name, model_text, reference_text, note))
    print("===================  ===============================  ===============================  ==========")
    print()


def close_pair():
    rng = np.random.default_rng(10)
    cases_by_tau = {}
    for tau in [0x20, 0x18]:
        counts = {}
        errors = []
        for _ in range(200):
            samples = cases.record([(0.10, 1.0), (0.12, 1.0)], snr_db=10, rng=rng)
            scaled, _ = cases.transform(samples)
            alpha, v = cases.float_svd(scaled)
            reports = run(alpha, v, tau)
            key = "order %d, %s" % (len(reports), "/".join(STATUS[r["status"]] for r in reports))
            counts[key] = counts.get(key, 0) + 1
            reference = cases.reference(alpha, v, tau)
            for report, (u, status) in zip(reports, reference):
                if status == pencil.STATUS_VALID and report["status"] == pencil.STATUS_VALID:
                    errors.append(steps([report["u"] * LSB], [u]))
        cases_by_tau[tau] = (counts, errors)
    print("Close pair u = 0.10 and 0.12 at 10 dB, 200 records for each threshold")
    print()
    print("=========  ======================================  =========")
    print("threshold  outcome (records)                       max error")
    print("=========  ======================================  =========")
    for tau, (counts, errors) in cases_by_tau.items():
        lines = sorted(counts.items())
        for index, (key, count) in enumerate(lines):
            head = "0x%02x" % tau if index == 0 else ""
            tail = "%.1f" % max(errors) if index == 0 and errors else ""
            print("%-9s  %-38s  %s" % (head, "%s (%d)" % (key, count), tail))
    print("=========  ======================================  =========")
    print()


def multiple_targets():
    global failures
    rng = np.random.default_rng(11)
    print("Random records of 2 to 4 targets, |u| < 0.99, SNR 5 to 40 dB, threshold 0x04")
    print()
    print("=====  =======  ==========  ======  ======  ======  ======  ==========")
    print("order  records  all VALID   p50     p99     max     bound   over bound")
    print("=====  =======  ==========  ======  ======  ======  ======  ==========")
    for order in [2, 3, 4]:
        errors = []
        total = 0
        for _ in range(400):
            us = np.sort(rng.uniform(-0.99, 0.99, order))
            targets = [(u, rng.uniform(0.3, 1) * np.exp(2j * np.pi * rng.random())) for u in us]
            samples = cases.record(targets, snr_db=rng.uniform(5, 40), rng=rng)
            scaled, _ = cases.transform(samples)
            alpha, v = cases.float_svd(scaled)
            reports = run(alpha, v, 4)
            if len(reports) != order:
                continue
            total += 1
            reference = cases.reference(alpha, v, 4)
            if all(r["status"] == 0 for r in reports) and all(s == 0 for _, s in reference):
                errors.append(steps([r["u"] * LSB for r in reports], [u for u, _ in reference]))
        errors = np.array(errors)
        bound = BOUND_PAIR if order == 2 else BOUND_MULTIPLE
        over = int(np.sum(errors > bound))
        failures += over
        print("%5d  %7d  %10d  %6.1f  %6.1f  %6.1f  %6d  %10d" % (
            order, total, len(errors), np.percentile(errors, 50), np.percentile(errors, 99), errors.max(), bound, over))
    print("=====  =======  ==========  ======  ======  ======  ======  ==========")
    print()


def endfire_targets():
    global failures
    rng = np.random.default_rng(12)
    print("Random records of 1 to 4 targets, one at 0.9975 <= |u| <= 1, the others |u| < 0.99 and")
    print("0.15 apart, for order 2 one of them |u| < 0.02, SNR 20 to 40 dB, threshold 0x04; records")
    print("in each orientation 0 to 7")
    print()
    print("=====  =======  ====================  ==========  ======  ======  ======  ==========")
    print("order  records  orientation           all VALID   p50     max     bound   over bound")
    print("=====  =======  ====================  ==========  ======  ======  ======  ==========")
    for order in [1, 2, 3, 4]:
        errors = []
        over = 0
        total = 0
        oriented = [0] * pencil.ORIENTATIONS
        for _ in range(150):
            while True:
                us = [rng.choice([-1, 1]) * rng.uniform(0.9975, 1.0)] + list(rng.uniform(-0.99, 0.99, order - 1))
                if order == 2:
                    us[1] = rng.uniform(-0.02, 0.02)
                if all(cases.wrapped(a - b) > 0.15 for i, a in enumerate(us) for b in us[i + 1:]):
                    break
            targets = [(u, rng.uniform(0.4, 1) * np.exp(2j * np.pi * rng.random())) for u in us]
            samples = cases.record(targets, snr_db=rng.uniform(20, 40), rng=rng)
            scaled, _ = cases.transform(samples)
            alpha, v = cases.float_svd(scaled)
            result = pencil.pencil(alpha, v, 4, 0, 1, 0)
            reports = [cases.decode(data) for data, _ in result["reports"]]
            if len(reports) != order:
                continue
            total += 1
            oriented[result["solved"]["orientation"]] += 1
            reference = cases.reference(alpha, v, 4)
            if all(r["status"] == 0 for r in reports) and all(s == 0 for _, s in reference):
                error = steps([r["u"] * LSB for r in reports], [u for u, _ in reference])
                bound = single_bound(alpha, v) if order == 1 else BOUND_PAIR if order == 2 else BOUND_MULTIPLE
                errors.append(error)
                over += error > bound
        errors = np.array(errors)
        bound = "%d/%d" % (BOUND_SINGLE, BOUND_SINGLE_SUM) if order == 1 else BOUND_PAIR if order == 2 else BOUND_MULTIPLE
        failures += over
        print("%5d  %7d  %-20s  %10d  %6.1f  %6.1f  %6s  %10d" % (
            order, total, "/".join(str(count) for count in oriented), len(errors), np.percentile(errors, 50),
            errors.max(), bound, over))
    print("=====  =======  ====================  ==========  ======  ======  ======  ==========")
    print()


def null_directions():
    global failures
    rng = np.random.default_rng(13)
    print("Four targets of equal amplitude, one within the given offset of each of u = +-1, 0, -1/2 and")
    print("1/2, random phases, noise of 2 LSB rms in I and Q at an amplitude of 7,000, threshold 0x20,")
    print("300 records for each offset")
    print()
    print("======  =======  ====================  ==========  ======  ======  ======  ==========")
    print("offset  records  orientation           all VALID   p50     max     bound   over bound")
    print("======  =======  ====================  ==========  ======  ======  ======  ==========")
    n = np.arange(40)
    for offset in [0.0, 0.002, 0.005, 0.01, 0.02, 0.03]:
        errors = []
        total = 0
        oriented = [0] * pencil.ORIENTATIONS
        for _ in range(300):
            us = [(base + rng.uniform(-offset, offset) + 1) % 2 - 1 for base in (1.0, 0.5, 0.0, -0.5)]
            values = sum(7000 * np.exp(1j * (np.pi * u * n + rng.uniform(0, 2 * np.pi))) for u in us)
            values = values + 2 * (rng.standard_normal(40) + 1j * rng.standard_normal(40))
            samples = np.floor(values.real + 0.5) + 1j * np.floor(values.imag + 0.5)
            scaled, _ = cases.transform(samples)
            alpha, v = cases.float_svd(scaled)
            result = pencil.pencil(alpha, v, 0x20, 0, 1, 0)
            reports = [cases.decode(data) for data, _ in result["reports"]]
            if len(reports) != 4:
                continue
            total += 1
            oriented[result["solved"]["orientation"]] += 1
            reference = cases.reference(alpha, v, 0x20)
            if all(r["status"] == 0 for r in reports) and all(s == 0 for _, s in reference):
                errors.append(steps([r["u"] * LSB for r in reports], [u for u, _ in reference]))
        errors = np.array(errors)
        over = int(np.sum(errors > BOUND_MULTIPLE))
        failures += over + total - len(errors)
        print("%6.3f  %7d  %-20s  %10d  %6.1f  %6.1f  %6d  %10d" % (
            offset, total, "/".join(str(count) for count in oriented), len(errors), np.percentile(errors, 50),
            errors.max(), BOUND_MULTIPLE, over))
    print("======  =======  ====================  ==========  ======  ======  ======  ==========")
    print()


def cycles():
    print("Cycles from pn_start to pn_done, rp_ready high")
    print()
    print("==========  ======")
    print("order       cycles")
    print("==========  ======")
    print("malformed   %6d" % pencil.MALFORMED_CYCLES)
    for order in range(5):
        print("%-10d  %6d" % (order, pencil.pencil_cycles(order)))
    print("==========  ======")
    print()


def main():
    single_targets()
    close_pair()
    matrices()
    multiple_targets()
    endfire_targets()
    null_directions()
    cycles()
    print("PASS" if failures == 0 else "FAIL (%d over bound)" % failures)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
