#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.append(ROOT)

from model import jacobi, loader, pencil, swale  # noqa: E402

COMMAND = "python3 tests/cases/generate.py"
FULL_SCALE = 32767
MASK128 = (1 << 128) - 1

TYPE_RECORD = 0x01
TYPE_CONFIG = 0x02
STATUS_VALID = 0
STATUS_MERGED = 1
STATUS_UNRESOLVED = 2
SMALLEST_POINT = 14

# capacities of the testbench arrays
BEAT_CAPACITY = 4096
PACKET_CAPACITY = 1024
REPORT_CAPACITY = 1024
SEGMENT_CAPACITY = 32
DIRECTION_CAPACITY = 64

# largest distance, in Q1.15 steps, from a VALID report to the nearest true direction, by target count
DIRECTION_BOUNDS = {1: 16, 2: 64, 3: 512, 4: 512}

rng = np.random.default_rng(20240611)
next_tag = 0x0100


def new_tag():
    global next_tag
    tag = next_tag
    next_tag += 1
    return tag


def junk(bits):
    value = 0
    for _ in range((bits + 31) // 32):
        value = (value << 32) | int(rng.integers(0, 1 << 32))
    return value & ((1 << bits) - 1)


# packets

def record(samples, tag=None):
    tag = new_tag() if tag is None else tag
    beats = [TYPE_RECORD | (junk(8) << 8) | (tag << 16) | (junk(96) << 32)]
    for beat in range(10):
        data = 0
        for k in range(4):
            sample = samples[4 * beat + k]
            data |= (int(sample.real) & 0xFFFF) << (32 * k)
            data |= (int(sample.imag) & 0xFFFF) << (32 * k + 16)
        beats.append(data)
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def config(tau, cap, beats=1):
    packet = []
    for index in range(beats):
        data = TYPE_CONFIG | (tau << 8) | (cap << 16) | (junk(109) << 19)
        packet.append((data, index == beats - 1))
    return packet


def resize(packet, length):
    # cut a record short, or run it on past beat 11 with sample-like beats
    body = [data for data, _ in packet][:length]
    while len(body) < length:
        body.append(junk(128))
    return [(data, index == length - 1) for index, data in enumerate(body)]


def short_record(length):
    return resize(record(noise_samples(2000.0)), length)


def unknown(kind, length):
    beats = [kind | (junk(120) << 8)] + [junk(128) for _ in range(length - 1)]
    return [(data, index == length - 1) for index, data in enumerate(beats)]


# samples

def quantize(values):
    real = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return [complex(int(a), int(b)) for a, b in zip(real, imag)]


def targets(directions, amplitudes, noise_rms=0.0):
    n = np.arange(40)
    values = np.zeros(40, dtype=complex)
    for u, amplitude in zip(directions, amplitudes):
        phase = rng.uniform(0.0, 2.0 * np.pi)
        values += amplitude * np.exp(1j * (np.pi * u * n + phase))
    if noise_rms > 0.0:
        values += noise_rms / np.sqrt(2.0) * (rng.standard_normal(40) + 1j * rng.standard_normal(40))
    return quantize(values)


def tones(directions, amplitudes, phases, noise_rms=0.0):
    # floor(x + 0.5) of the sums of cosines and sines, so that records given by formula are rebuilt exactly
    noise = [0j] * 40
    if noise_rms > 0.0:
        noise = noise_rms / np.sqrt(2.0) * (rng.standard_normal(40) + 1j * rng.standard_normal(40))
    samples = []
    for n in range(40):
        real = sum(a * math.cos(math.pi * u * n + p) for u, a, p in zip(directions, amplitudes, phases))
        imag = sum(a * math.sin(math.pi * u * n + p) for u, a, p in zip(directions, amplitudes, phases))
        real = min(32767, max(-32768, math.floor(real + noise[n].real + 0.5)))
        imag = min(32767, max(-32768, math.floor(imag + noise[n].imag + 0.5)))
        samples.append(complex(real, imag))
    return samples


def noise_samples(rms):
    return targets([], [], rms)


def snr_noise(amplitude, snr_db):
    return amplitude / 10.0 ** (snr_db / 20.0)


# report fields

def field(data, low, width):
    return (data >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def run_model(packets, lanes):
    beats = [beat for packet in packets for beat in packet]
    return swale.run(beats, lanes)


def q15(u):
    return round(u * 32768) & 0xFFFF


def wrapped_distance(a, b):
    # u = 1 and u = -1 are one direction, so distances are taken modulo 2^16 steps
    difference = (a - b) & 0xFFFF
    return min(difference, 0x10000 - difference)


def direction_errors(reports, directions):
    # (u, distance to the nearest true direction) of every VALID report
    truths = [q15(u) for u in directions]
    errors = []
    for u, status in reports:
        if status == STATUS_VALID:
            errors.append((signed(u, 16), min(wrapped_distance(u, truth) for truth in truths)))
    return errors


def oriented_pencil(samples, tau, cap, lanes, choices):
    # the pencil solved in the least weighted of the first `choices` orientations only
    matrix, exponent = loader.transform(samples)
    rotation = jacobi.rotate(matrix, cap, lanes)
    alpha = [int(value) for value in rotation["alpha"]]
    order = pencil.model_order(alpha, tau) if max(alpha) > 0 else 0
    if order == 0:
        return []
    v_rows = rotation["columns"][52:68, :]
    columns = [[int(v_rows[row][column]) for row in range(16)] for _, column in pencil.rank(alpha)[:order]]
    weights = [max(abs(sum(n * value for n, value in zip(pencil.NULL_VECTORS[index], e))) for e in columns)
               * pencil.WEIGHT_SCALE[index] for index in range(choices)]
    index = min(range(choices), key=lambda index: weights[index])
    matrix = pencil.least_squares(pencil.orient(pencil.form_pencil(columns), order, index), order)
    psi = pencil.back_substitute(matrix, order)
    return [(u & 0xFFFF, status) for u, status, _, _ in pencil.solve_from_psi(psi, index)["targets"]]


# segments

class Segment:
    def __init__(self, name, packets, prefix=0, timed=False, model=True, directions=None):
        self.name = name
        self.packets = packets
        self.prefix = prefix
        self.timed = timed
        self.model = model
        self.directions = directions or []
        self.reports = []
        self.detections = []


def build(lanes):
    problems = []
    notes = []

    def statuses(samples, cap):
        result = run_model([config(0x20, cap), record(samples, tag=0)], lanes)
        return {field(data, 24, 3) for data, _ in result["reports"]}

    def first_sweeps(samples):
        result = run_model([record(samples, tag=0)], lanes)
        return result["detections"][0]["sweeps"]

    # close pairs at 10 dB, searched for a merged case, and close triples and quads for an unresolved one
    pair_records = [targets([0.10, 0.12], [6000.0, 6000.0], snr_noise(6000.0, 10.0))]
    merged = None
    for attempt in range(32):
        samples = targets([0.10, 0.12], [6000.0, 6000.0], snr_noise(6000.0, 10.0))
        if STATUS_MERGED in statuses(samples, 2):
            merged = samples
            pair_records.append(samples)
            break
    notes.append(f"close pair: merged case {'found' if merged is not None else 'not found'} in {attempt + 1} records")
    if merged is None:
        problems.append("no close pair gives a merged report")

    unresolved = []
    for attempt in range(600):
        directions = [[0.10, 0.12, 0.14], [-0.05, 0.0, 0.05, 0.10]][attempt % 2]
        samples = targets(directions, [6000.0] * len(directions), snr_noise(6000.0, 10.0 + 5.0 * (attempt % 2)))
        if STATUS_UNRESOLVED in statuses(samples, 1):
            unresolved.append(samples)
            break
    notes.append(f"close triples and quads: unresolved case {'found' if unresolved else 'not found'} "
                 f"in {attempt + 1} records")
    if not unresolved:
        problems.append("no close triple or quad gives an unresolved report")

    # default-configuration detector: a record that needs more than one sweep at the default cap
    candidates = [targets([0.0], [10000.0]),
                  targets([0.3], [10000.0], 50.0),
                  targets([-0.45, 0.2], [9000.0, 7000.0], 40.0),
                  targets([0.6], [12000.0], 300.0),
                  targets([-0.2, 0.35, 0.75], [9000.0, 6000.0, 4000.0], 60.0)]
    sweeps = [first_sweeps(samples) for samples in candidates]
    usable = [(count, index) for index, count in enumerate(sweeps) if count >= 2]
    detector = candidates[min(usable)[1] if usable else 0]
    notes.append(f"default-configuration detector: sweeps of the candidates {sweeps}")
    if not usable:
        problems.append("no detector record takes more than one sweep at the default cap")

    single = {u: targets([u], [12000.0], snr_noise(12000.0, 30.0))
              for u in (0.0, 0.5, -0.5, 0.8, -0.8, 0.95, -0.95, 0.99, -0.99)}
    order = [targets([-0.6, -0.2, 0.25, 0.7][:count], [10000.0, 7000.0, 5000.0, 3500.0][:count], 30.0)
             for count in range(1, 5)]
    five = targets([-0.7, -0.35, 0.0, 0.35, 0.7], [6000.0] * 5, 30.0)
    multi = targets([-0.3, 0.15, 0.55], [10000.0, 2500.0, 900.0], 40.0)
    small = targets([0.42], [1000.0], 10.0)
    eighth = [complex(int(value.real) // 8, int(value.imag) // 8) for value in small]
    scaled = [complex(int(value.real) * 8, int(value.imag) * 8) for value in eighth]
    zero = [0j] * 40
    full = [complex(FULL_SCALE, FULL_SCALE)] * 40
    broadside = targets([0.0], [10000.0])

    # the order is fixed by the SEG_ numbers of the testbench
    segments = []

    segments.append(Segment("workload", [
        config(0x20, 2),
        record(single[0.5]),
        record(pair_records[0]),
        record(order[2]),
        record(order[3]),
    ], timed=True))

    # noise records that run to the six-sweep cap at the default configuration
    stream = []
    for attempt in range(40):
        samples = noise_samples(4000.0)
        if first_sweeps(samples) == 6:
            stream.append(record(samples))
            if len(stream) == 4:
                break
    notes.append(f"stream: {len(stream)} noise records at the six-sweep cap in {attempt + 1} records")
    segments.append(Segment("stream", stream, timed=True))

    cases = [config(0x20, 2)]
    cases += [record(single[u]) for u in single]
    cases += [record(samples) for samples in pair_records]
    cases += [config(0x20, 1)]
    cases += [record(zero), record(full), record(broadside), record(eighth), record(scaled)]
    cases += [record(samples) for samples in unresolved]

    # one sweep leaves spurious singular values above the threshold, so the order cases take two
    cases += [config(0x20, 2)]
    cases += [record(samples) for samples in order] + [record(five)]
    segments.append(Segment("cases", cases))

    segments.append(Segment("configuration", [
        config(0x20, 1), record(multi),
        config(0x60, 2), record(multi),
        config(0x08, 0), record(multi),
        config(0x08, 7), record(single[0.8]),
        config(0x08, 1, beats=2), record(multi),
        config(0x00, 1, beats=3),
        config(0x08, 1), config(0xC0, 1), record(multi),
        config(0x00, 1), record(order[3]),
        config(0xFF, 1), record(multi), record(zero),
    ]))

    malformed = [config(0x20, 1), record(order[1])]
    malformed += [short_record(length) for length in range(1, 11)]
    malformed += [unknown(0x00, 1), unknown(0x03, 3), unknown(0xFF, 11), unknown(0x81, 1), unknown(0x41, 11)]
    malformed += [resize(record(order[0]), 12), resize(record(order[0]), 16), resize(record(order[0]), 23)]
    malformed += [record(single[-0.5]), short_record(10), resize(record(order[0]), 12), unknown(0x11, 2)]
    segments.append(Segment("malformed", malformed))

    pressure = [config(0x20, 1), record(order[3]), record(order[2])]
    pressure += [short_record(1 + index % 3) for index in range(14)]
    pressure += [record(single[0.0])] + [short_record(2) for _ in range(4)] + [unknown(0x05, 4), record(order[1])]
    segments.append(Segment("backpressure", pressure))

    segments.append(Segment("core_traffic", [config(0x20, 1), record(order[1]), record(order[3])]))
    segments.append(Segment("after_cut", [config(0x20, 1), record(order[2])]))
    segments.append(Segment("detector", [record(detector)]))

    # packets to cut by a core reset: every later beat parses as a record header, and the last as
    # a configuration of cap 1, so a forwarded remainder gives a MALFORMED report or a wrong sweep count
    trap_tag = 0xE000
    trap = [TYPE_RECORD | (trap_tag << 16)]
    trap += [TYPE_RECORD | ((trap_tag + beat) << 16) | (junk(96) << 32) for beat in range(1, 10)]
    trap += [TYPE_CONFIG | (0xF0 << 8) | (1 << 16) | (junk(96) << 32)]
    trap_record = [(data, index == 10) for index, data in enumerate(trap)]
    trap_config = [(TYPE_CONFIG | (0xF0 << 8) | (1 << 16), index == 3) for index in range(4)]
    segments.append(Segment("trap", [trap_record, trap_config, config(0xF0, 1)], model=False))

    segments.append(Segment("short", [short_record(2 + index % 3) for index in range(20)]))

    fe_stream = [config(0x20, 1), record(order[1])]
    fe_stream += [short_record(1 + index % 4) for index in range(2)]
    fe_stream += [record(single[0.8])]
    fe_stream += [short_record(2) for _ in range(2)]
    fe_stream += [record(order[2])]
    fe_stream += [short_record(3) for _ in range(2)]
    segments.append(Segment("fe_stream", fe_stream))

    segments.append(Segment("first", [config(0x20, 1), record(order[2])]))
    segments.append(Segment("first_next", [config(0x20, 1), record(single[-0.8])], prefix=1))

    # eigenvalues seen by the octant reduction and the 2 by 2 closed form
    def solved(samples, cap):
        matrix, exponent = loader.transform(samples)
        rotation = jacobi.rotate(matrix, cap, lanes)
        result = pencil.pencil(rotation["alpha"], rotation["columns"][52:68, :], 0x20, exponent,
                               rotation["sweeps"], 0)
        return result.get("solved")

    # magnitudes of one bit length at the octant reduction, |y| > |x|, with the denominator formed by
    # the adder of the K1 + K2 and K1 - K2 orientations in one record and taken as 1 in another
    def octant_terms(value, point, index):
        one = 1 << point
        return [(value, one), (one, value), (value, 2 * one - value), (value, 2 * one + value),
                (2 * value, 4 * one - value), (2 * value, 4 * one + value),
                (4 * one - value, 2 * value), (4 * one + value, 2 * value)][index]

    equal_length = []
    kinds = set()
    for attempt in range(200):
        directions = [[-0.998, 0.0, -0.6], [0.998, 0.0, 0.6], [0.35, 0.6], [-0.3, -0.62]][attempt % 4]
        samples = targets(directions, [12000.0] * len(directions), 5.0)
        result = solved(samples, 1)
        if not result:
            continue
        index = result["orientation"]
        kind = "adder" if index >= 2 else "one"
        if kind in kinds:
            continue
        for value, status, _, point in [(t[2], t[1], t[2], t[3]) for t in result["targets"]]:
            y, x = octant_terms(value, point, index)
            if status != STATUS_UNRESOLVED and abs(y) > abs(x) and abs(y).bit_length() == abs(x).bit_length():
                equal_length.append(samples)
                kinds.add(kind)
                break
        if len(kinds) == 2:
            break
    notes.append(f"octant: {len(equal_length)} records with |y| > |x| of one length in {attempt + 1} records")
    if len(kinds) < 2:
        problems.append("no record gives magnitudes of one length at the octant reduction in both orientation kinds")

    # a 2 by 2 block that starts at row 1, below a split 1 by 1 block
    inner_block = []
    for attempt in range(200):
        directions = [[0.998, -0.55, 0.2], [0.99, -0.6, 0.1, 0.5], [-0.5, 0.25, 0.75]][attempt % 3]
        samples = targets(directions, [12000.0] * len(directions), 20.0)
        result = solved(samples, 1)
        flags = pencil.negligible(result["matrix"]) if result else []
        if flags[1:3] == [True, False] and (len(flags) == 3 or flags[3]):
            inner_block.append(samples)
            if len(inner_block) == 2:
                break
    notes.append(f"inner 2 by 2 block: {len(inner_block)} records in {attempt + 1} records")
    if len(inner_block) < 2:
        problems.append("no record gives a 2 by 2 block at rows 1 and 2")

    # both signs, from tiny eigenvalues to endfire
    near = {u: targets([u], [12000.0], snr_noise(12000.0, 30.0)) for u in (0.0015, -0.0015, 0.03, -0.03, 0.3, -0.3)}
    angles = [config(0x20, 1)]
    angles += [record(samples) for samples in equal_length + inner_block]
    angles += [config(0x20, 2)]
    angles += [record(samples) for samples in near.values()]
    segments.append(Segment("angles", angles))

    # targets at and near endfire, each record with its true directions
    endfire_records = []
    exact = [([0.999, 0.6], [8000.0, 8000.0], [0.4, 1.1]),
             ([-0.9995, -0.5], [8000.0, 8000.0], [0.4, 1.1]),
             ([-0.999], [20000.0], [0.4]),
             ([1.0], [20000.0], [0.4])]
    for index, (directions, amplitudes, phases) in enumerate(exact):
        endfire_records.append((0x1240 + index, directions, tones(directions, amplitudes, phases)))

    for u, phase, noise_rms in [(1.0, 0.0, 1.0), (1.0, 1.6, 4.0), (1.0, 3.1, 7.0), (1.0, 4.7, 10.0),
                                (-1.0, 0.8, 2.0), (-1.0, 2.4, 5.0), (-1.0, 3.9, 8.0), (-1.0, 5.5, 10.0)]:
        endfire_records.append((new_tag(), [u], tones([u], [20000.0], [phase], noise_rms)))
    for u in (0.998, -0.998, 0.9995, -0.9995):
        endfire_records.append((new_tag(), [u], tones([u], [16000.0], [rng.uniform(0.0, 2.0 * np.pi)], 3.0)))

    mixed = [[0.9985, 0.0], [-0.998, 0.0], [0.9995, -0.5], [-0.999, 0.6], [1.0, 0.6], [-0.9975, -0.5],
             [0.998, 0.0, -0.5], [-0.9995, 0.0, 0.5]]
    for directions in mixed:
        amplitudes = [8000.0] * 2 if len(directions) == 2 else [7000.0] * len(directions)
        phases = rng.uniform(0.0, 2.0 * np.pi, len(directions))
        endfire_records.append((new_tag(), directions, tones(directions, amplitudes, phases, 3.0)))

    # One target near each of u = +-1, 0, -1/2 and 1/2, exact, then within 0.002 to 0.03 with noise of
    # 3 and 2 LSB rms. These take a cap of three sweeps, because two leave the subspace of four
    # targets up to 460 steps from the true directions in every orientation.
    null_records = [(0x1234, [0.999, 0.5, 0.0, -0.5], tones([0.999, 0.5, 0.0, -0.5], [7000.0] * 4, [1.9, 0.5, 3.8, 0.2]))]
    for directions in ([0.999, 0.5, 0.002, -0.498], [-0.999, 0.503, -0.004, -0.5]):
        phases = rng.uniform(0.0, 2.0 * np.pi, 4)
        null_records.append((new_tag(), directions, tones(directions, [7000.0] * 4, phases, 3.0)))
    for offset in (0.002, 0.002, 0.005, 0.005, 0.01, 0.01, 0.02, 0.02, 0.03, 0.03):
        directions = [1.0 - rng.uniform(0.0, offset) if rng.random() < 0.5 else -1.0 + rng.uniform(0.0, offset)]
        directions += [base + rng.uniform(-offset, offset) for base in (0.5, 0.0, -0.5)]
        phases = rng.uniform(0.0, 2.0 * np.pi, 4)
        null_records.append((new_tag(), directions, tones(directions, [7000.0] * 4, phases, 2.0 * math.sqrt(2.0))))

    records = [config(0x20, 2)] + [record(samples, tag) for tag, _, samples in endfire_records]
    records += [config(0x20, 3)] + [record(samples, tag) for tag, _, samples in null_records]
    truths = [(tag, directions) for tag, directions, _ in endfire_records + null_records]
    segments.append(Segment("directions", records, directions=truths))

    for segment in segments:
        if not segment.model:
            continue
        result = run_model(segment.packets, lanes)
        segment.reports = result["reports"]
        segment.detections = result["detections"]
        if segment.prefix:
            before = run_model(segment.packets[:segment.prefix], lanes)
            if before["reports"]:
                problems.append(f"{segment.name}: its prefix gives reports")
        grouped = [beat for detection in segment.detections for beat in detection["reports"]]
        if grouped != list(segment.reports):
            problems.append(f"{segment.name}: detection reports do not add up to the report list")

    cases_segment = segments[2]
    eighth_index = len(single) + len(pair_records) + 3
    if merged is not None and STATUS_MERGED not in {field(data, 24, 3) for data, _ in cases_segment.reports}:
        problems.append("cases: the merged pair is not merged at the cases' cap")
    first = [data for data, _ in cases_segment.detections[eighth_index]["reports"]]
    second = [data for data, _ in cases_segment.detections[eighth_index + 1]["reports"]]
    exponent_mask = 0x1F << 59
    if len(first) != len(second) or any((a ^ b) & ~exponent_mask & ~0xFFFF for a, b in zip(first, second)):
        problems.append("factor-8 pair: reports differ outside the tag and exponent")
    elif any(signed(field(b, 59, 5), 5) - signed(field(a, 59, 5), 5) != 3 for a, b in zip(first, second)):
        problems.append("factor-8 pair: exponents do not differ by 3")

    # every detection of the directions segment must resolve its targets within the bound. The four
    # exact endfire records must miss it when K1 E_s is always the left matrix, and the exact record
    # near the four null directions when only the first four orientations are taken, so that the
    # segment tells the designs apart.
    directions_segment = segments[-1]
    largest = {}
    for (tag, directions), detection in zip(directions_segment.directions, directions_segment.detections):
        count = len(directions)
        reports = [(field(data, 27, 16), field(data, 24, 3)) for data, _ in detection["reports"]]
        errors = direction_errors(reports, directions)
        if detection["tag"] != tag or len(errors) != count or len(reports) != count:
            problems.append(f"directions {tag:04x}: {len(errors)} VALID reports of {len(reports)} for {count} targets")
            continue
        worst = max(distance for _, distance in errors)
        largest[count] = max(largest.get(count, 0), worst)
        if worst > DIRECTION_BOUNDS[count]:
            problems.append(f"directions {tag:04x}: u {errors} against {directions}, bound {DIRECTION_BOUNDS[count]}")
    worst_text = ", ".join(f"{count}: {largest.get(count)} of {DIRECTION_BOUNDS[count]}" for count in sorted(largest))
    notes.append(f"directions: largest distance to the true direction by target count {worst_text}")

    for tag, directions, samples in endfire_records[:len(exact)]:
        errors = direction_errors(oriented_pencil(samples, 0x20, 2, lanes, 1), directions)
        notes.append(f"endfire {tag:04x} with K1 E_s on the left: u and distance {errors}")
        if all(distance <= DIRECTION_BOUNDS[len(directions)] for _, distance in errors):
            problems.append(f"endfire {tag:04x}: within the bound with K1 E_s on the left")
    for tag, directions, samples in null_records[:1]:
        errors = direction_errors(oriented_pencil(samples, 0x20, 3, lanes, 4), directions)
        notes.append(f"null directions {tag:04x} in the first four orientations: u and distance {errors}")
        if all(distance <= DIRECTION_BOUNDS[len(directions)] for _, distance in errors):
            problems.append(f"null directions {tag:04x}: within the bound in the first four orientations")

    orders = {field(data, 18, 3) for data, _ in cases_segment.reports}
    if orders != {0, 1, 2, 3, 4}:
        problems.append(f"cases: model orders {sorted(orders)}, not 0 to 4")
    if any(detection["sweeps"] != 6 for detection in segments[1].detections):
        problems.append("stream: a noise record stops before the six-sweep cap")

    for index, u in enumerate(single):
        detection = cases_segment.detections[index]
        values = [signed(field(data, 27, 16), 16) / 32768.0 for data, _ in detection["reports"]]
        codes = [field(data, 24, 3) for data, _ in detection["reports"]]
        notes.append(f"single u = {u:+.2f}: order {len(values)}, statuses {codes}, "
                     f"u reported {', '.join(f'{value:+.5f}' for value in values)}")

    return segments, problems, notes


def hex_line(value, width):
    return f"{value:0{(width + 3) // 4}x}"


def write(directory, segments):
    beat_lines = []
    packet_lines = []
    report_lines = []
    segment_lines = []
    direction_lines = []

    for number, segment in enumerate(segments):
        first_packet = len(packet_lines)
        first_report = len(report_lines)
        for packet in segment.packets:
            packet_lines.append(hex_line((len(packet) << 32) | len(beat_lines), 48))
            for data, last in packet:
                beat_lines.append(hex_line((int(last) << 128) | (data & MASK128), 129))
        for index, detection in enumerate(segment.detections):
            interval = 0
            if segment.timed and index > 0 and not detection.get("malformed"):
                interval = detection.get("interval", detection.get("lane_cycles")) or 0
            for data, last in detection["reports"]:
                report_lines.append(hex_line(((interval if last else 0) << 65) | (int(last) << 64) | data, 97))
        value = number
        value |= first_packet << 16
        value |= len(segment.packets) << 32
        value |= segment.prefix << 48
        value |= first_report << 64
        value |= (len(report_lines) - first_report) << 80
        value |= len(segment.detections) << 96
        segment_lines.append(hex_line(value, 112) + f" // {segment.name}")

        # one line per record: {u3, u2, u1, u0, bound, count, tag}, 16 + 8 + 16 + 4 x 16 bits, with the
        # true directions in Q1.15 modulo 2^16 (u = 1 is 0x8000) and unused ones 0
        for tag, directions in segment.directions:
            value = tag | (len(directions) << 16) | (DIRECTION_BOUNDS[len(directions)] << 24)
            for index, u in enumerate(directions):
                value |= q15(u) << (40 + 16 * index)
            direction_lines.append(hex_line(value, 104) + " // " + " ".join(f"{u:+.4f}" for u in directions))

    sizes = [(beat_lines, BEAT_CAPACITY, "beats"), (packet_lines, PACKET_CAPACITY, "packets"),
             (report_lines, REPORT_CAPACITY, "reports"), (segment_lines, SEGMENT_CAPACITY, "segments"),
             (direction_lines, DIRECTION_CAPACITY, "directions")]
    for lines, capacity, name in sizes:
        if len(lines) > capacity:
            raise SystemExit(f"{name}: {len(lines)} entries, the testbench holds {capacity}")
        with open(os.path.join(directory, f"{name}.hex"), "w") as handle:
            handle.write(f"// generated by {COMMAND}, do not edit\n")
            handle.write("\n".join(lines) + "\n")


def default_lanes():
    path = os.path.join(ROOT, "rtl", "swale_doa.sv")
    if os.path.exists(path):
        with open(path) as handle:
            match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read())
        if match:
            return int(match.group(1))
    return 2


def main():
    parser = argparse.ArgumentParser(description="build the testbench vectors from the reference model")
    parser.add_argument("--lanes", type=int, default=None, help="lane count of the design (default: the top's)")
    parser.add_argument("--output", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()

    lanes = arguments.lanes or default_lanes()
    segments, problems, notes = build(lanes)
    write(arguments.output, segments)

    print(f"lanes {lanes}")
    for segment in segments:
        cycles = sum(detection.get("lane_cycles") or 0 for detection in segment.detections)
        longest = max([detection.get("interval") or 0 for detection in segment.detections] + [0])
        sweeps = "".join(str(detection["sweeps"]) for detection in segment.detections)
        print(f"{segment.name:14s} packets {len(segment.packets):3d} reports {len(segment.reports):3d} "
              f"detections {len(segment.detections):3d} lane cycles {cycles:7d} longest {longest:6d} sweeps {sweeps}")
    for note in notes:
        print(note)
    for problem in problems:
        print(f"check failed: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
