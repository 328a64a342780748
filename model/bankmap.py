import argparse
import itertools
import os
import re
import sys

from model import schedule
from model import swale

SLOTS = 3
WORKSPACE = 102
DEPTH = 128
COMMAND = "python3 -m model.bankmap"
COMPARISON = "Cycle comparison"
CASES = "tests/cases"
WORKLOAD = "workload"
TOP = "rtl/swale_doa.sv"


class ScheduleError(Exception):
    pass


class LogError(Exception):
    pass


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def design_lanes():
    if os.path.exists(TOP):
        with open(TOP) as handle:
            match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read())
        if match:
            return int(match.group(1))
    raise ScheduleError(f"no LANES parameter in {TOP}")


# schedule checks

def check_step(accesses, pairs, converged, norm_only):
    """One access per bank and cycle, and every rotated column word written back within the limit.

    Returns the longest write-back distance."""
    users = {}
    for access in accesses:
        cycle, bank = access[0], access[1]
        if (cycle, bank) in users:
            raise ScheduleError(f"bank {bank} asked twice in cycle {cycle}: {users[(cycle, bank)][2:6]} and {access[2:6]}")
        users[(cycle, bank)] = access

    last_read = {}
    written = {}
    worst = 0
    for cycle, bank, lane, kind, column, word, where in sorted(accesses):
        if kind == "r":
            last_read[(bank, where)] = cycle
            continue
        if (bank, where) not in last_read:
            raise ScheduleError(f"column {column} word {word} written back in cycle {cycle} without a read")
        distance = cycle - last_read[(bank, where)]
        if distance > schedule.WRITE_LIMIT:
            raise ScheduleError(f"column {column} word {word} written back {distance} cycles after its read, "
                                f"limit {schedule.WRITE_LIMIT}")
        written[(column, word)] = written.get((column, word), 0) + 1
        worst = max(worst, distance)

    expected = {}
    for p, (i, j) in enumerate(pairs):
        if norm_only or converged[p]:
            continue
        for column, word in itertools.product((i, j), range(schedule.COLUMN_WORDS)):
            expected[(column, word)] = 1
    if written != expected:
        missing = sorted(set(expected) - set(written))
        extra = sorted(key for key, count in written.items() if expected.get(key) != count)
        raise ScheduleError(f"write-backs differ from the rotated columns: missing {missing[:4]}, "
                            f"unexpected {extra[:4]}")
    return worst


def check_schedule():
    """Every step of every lane count, for every pattern of converged pairs, and the norm-only step."""
    results = {}
    steps = schedule.round_robin()
    for lanes in (2, 3, 4):
        order = schedule.order_table(lanes)
        worst = 0
        count = 0
        for index, pairs in enumerate(steps):
            for converged in itertools.product((False, True), repeat=len(pairs)):
                accesses, _ = schedule.step_accesses(pairs, order[index], lanes, converged)
                worst = max(worst, check_step(accesses, pairs, converged, False))
                count += 1
        converged = [True] * len(schedule.norm_pairs())
        accesses, _ = schedule.step_accesses(schedule.norm_pairs(), order[-1], lanes, converged, norm_only=True)
        check_step(accesses, schedule.norm_pairs(), converged, True)
        results[lanes] = (count + 1, worst)
    return results


# address map

def address_rows():
    rows = []
    for slot in range(SLOTS):
        for column in range(schedule.COLUMNS):
            first = schedule.address(slot, column, 0)
            last = schedule.address(slot, column, schedule.COLUMN_WORDS - 1)
            rows.append((slot, column, column % schedule.BANKS, first, first + schedule.DATA_WORDS - 1,
                         first + schedule.DATA_WORDS, last))
    return rows


def phase_use(pairs, swapped, lanes, norm_only):
    use = {bank: ["."] * schedule.FRAME for bank in range(schedule.BANKS)}

    def claim(bank, phase, user):
        if use[bank][phase] != ".":
            raise ScheduleError(f"bank {bank} frame cycle {phase} taken by {use[bank][phase]} and {user}")
        use[bank][phase] = user

    for p, (i, j) in enumerate(pairs):
        lane = p % lanes
        first, second = (j, i) if swapped[p] else (i, j)
        for offset, column in enumerate((first, second)):
            phase = (lane + offset) % schedule.FRAME
            bank = column % schedule.BANKS
            claim(bank, phase, f"r{column}")
            if not norm_only:
                claim(bank, (phase + schedule.WRITE_DISTANCE) % schedule.FRAME, f"w{column}")
    return use


def cycle_rows(lanes, index):
    pairs = schedule.round_robin()[index]
    swapped = schedule.order_table(lanes)[index]
    converged = [False] * len(pairs)
    accesses, length = schedule.step_accesses(pairs, swapped, lanes, converged)
    worst = check_step(accesses, pairs, converged, False)

    by_cycle = {}
    for cycle, bank, lane, kind, column, word, where in accesses:
        by_cycle.setdefault(cycle, {})[bank] = (lane, kind, column, word, where)

    rows = []
    idle_from = None
    last_read = {}
    for cycle in range(length + 1):
        use = by_cycle.get(cycle)
        if use is None and cycle < length:
            idle_from = cycle if idle_from is None else idle_from
            continue
        if idle_from is not None:
            label = str(idle_from) if idle_from == cycle - 1 else f"{idle_from} to {cycle - 1}"
            rows.append([label] + ["."] * schedule.BANKS + [""])
            idle_from = None
        if use is None:
            break
        cells = []
        distances = []
        for bank in range(schedule.BANKS):
            if bank not in use:
                cells.append(".")
                continue
            lane, kind, column, word, where = use[bank]
            cells.append(f"{lane} {kind}{column}.{word}")
            if kind == "r":
                last_read[(bank, where)] = cycle
            else:
                distances.append(str(cycle - last_read[(bank, where)]))
        rows.append([str(cycle)] + cells + [" ".join(distances)])
    return rows, length, worst


# model of the workload

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def workload_beats():
    segments = read_hex(os.path.join(CASES, "segments.hex"))
    packets = read_hex(os.path.join(CASES, "packets.hex"))
    beats = read_hex(os.path.join(CASES, "beats.hex"))
    with open(os.path.join(CASES, "segments.hex")) as handle:
        names = [line.split("//")[-1].strip() for line in handle if "//" in line and not line.startswith("//")]
    if WORKLOAD not in names:
        raise LogError(f"no {WORKLOAD} segment in {CASES}/segments.hex")
    segment = segments[names.index(WORKLOAD)]
    first = (segment >> 16) & 0xFFFF
    count = (segment >> 32) & 0xFFFF
    stream = []
    for packet in packets[first:first + count]:
        start = packet & 0xFFFFFFFF
        length = packet >> 32
        stream += [(beat & ((1 << 128) - 1), bool(beat >> 128)) for beat in beats[start:start + length]]
    return stream


# bench logs

def read_log(path, label):
    if not path:
        raise LogError(f"no {label} log given")
    if not os.path.isfile(path):
        raise LogError(f"{label} log {path} does not exist")
    run = dict(path=path, reports=[], detections=[], failures=[], verdict=None, summary=None, settings=None,
               netlist=None, simulator=None)
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.fullmatch(r"REPORT (\d+) cycle (\d+) got ([01]) ([0-9a-f]{16}) expected ([01]) ([0-9a-f]{16})",
                                 line)
            if match:
                run["reports"].append(dict(number=int(match.group(1)), cycle=int(match.group(2)),
                                           got=(int(match.group(3)) << 64) | int(match.group(4), 16),
                                           expected=(int(match.group(5)) << 64) | int(match.group(6), 16)))
                continue
            match = re.fullmatch(r"DETECTION ([0-9a-f]{4}) cycle (\d+) interval (\d+) model (\d+)", line)
            if match:
                run["detections"].append(dict(tag=int(match.group(1), 16), cycle=int(match.group(2)),
                                              interval=int(match.group(3)), model=int(match.group(4))))
                continue
            match = re.fullmatch(r"RUN test (\w+) seed (\d+) core period ([0-9.]+) ns test_mode (\d)", line)
            if match:
                run["settings"] = dict(test=match.group(1), seed=int(match.group(2)), period=match.group(3),
                                       test_mode=int(match.group(4)))
                continue
            match = re.fullmatch(r"NETLIST (\S+) sha256 ([0-9a-f]{64})", line)
            if match:
                run["netlist"] = (match.group(1), match.group(2))
                continue
            match = re.search(r"S i m u l a t i o n   R e p o r t: (Verilator [0-9.]+)", line)
            if match:
                run["simulator"] = match.group(1)
            if line.startswith("run "):
                run["summary"] = line
            elif line == "BENCH PASS":
                run["verdict"] = "BENCH PASS"
            elif line.startswith("BENCH FAIL"):
                run["failures"].append(line)
                if re.fullmatch(r"BENCH FAIL \w+: \d+ failed checks", line):
                    run["verdict"] = line
    if run["settings"] is None:
        raise LogError(f"{label} log {path} does not say which run it is (no RUN line)")
    if run["settings"]["test"] != WORKLOAD:
        raise LogError(f"{label} log {path} is of run {run['settings']['test']}, not {WORKLOAD}")
    if run["verdict"] is None:
        raise LogError(f"{label} log {path} ends before the bench's verdict")
    match = re.search(r"(\d+) clk_core cycles", run["summary"] or "")
    run["cycles"] = int(match.group(1)) if match else None
    return run


def compare(model, run):
    """Per detection (interval result, reports result) and per report the word seen, against the model."""
    reports = [(int(last) << 64) | data for data, last in model["reports"]]
    seen = [entry["got"] for entry in run["reports"]]
    vectors = [entry["expected"] for entry in run["reports"]]
    problems = list(run["failures"])
    if vectors != reports[:len(vectors)]:
        problems.append("the bench's expected reports are not the model's (run python3 tests/cases/generate.py)")
    if len(seen) != len(reports):
        problems.append(f"{len(seen)} reports seen, the model gives {len(reports)}")

    rows = []
    position = 0
    for index, detection in enumerate(model["detections"]):
        count = len(detection["reports"])
        words = seen[position:position + count]
        identical = words == reports[position:position + count]
        position += count
        measured = run["detections"][index] if index < len(run["detections"]) else None
        if measured is None:
            rows.append(dict(interval=None, equal=False, identical=False, words=words))
            problems.append(f"detection {detection['tag']:04x}: no DETECTION line")
            continue
        if measured["tag"] != detection["tag"]:
            problems.append(f"detection {index + 1}: tag {measured['tag']:04x}, the model's {detection['tag']:04x}")
        # the first detection's interval runs from the start of the run, so it is shown and not compared
        equal = index == 0 or measured["interval"] == detection["lane_cycles"]
        if index > 0 and measured["model"] != detection["lane_cycles"]:
            problems.append(f"detection {detection['tag']:04x}: the bench's model figure {measured['model']} "
                            f"is not the model's {detection['lane_cycles']}")
        if not equal:
            problems.append(f"detection {detection['tag']:04x}: {measured['interval']} cycles, "
                            f"the model's {detection['lane_cycles']}")
        if not identical:
            problems.append(f"detection {detection['tag']:04x}: reports differ from the model's")
        rows.append(dict(interval=measured["interval"], equal=equal, identical=identical, words=words))
    if run["verdict"] != "BENCH PASS" and run["verdict"] not in problems:
        problems.append(run["verdict"])
    return rows, problems


# document

def model_part(lanes):
    steps = schedule.round_robin() + [schedule.norm_pairs()]
    names = [str(index) for index in range(len(steps) - 1)] + ["norm"]
    checks = check_schedule()
    lines = [
        "Working store bank map",
        "======================",
        "",
        f"This file is generated by ``{COMMAND}``. The sections up to the cycle comparison come from the "
        f"reference model (model/schedule.py) alone. The cycle comparison comes from the logs of the bench "
        f"runs named in it and from the reference model (model/swale.py) run on the same vectors.",
        "",
        "Addresses",
        "---------",
        "",
        f"Column c of slot s, word w, is held in bank c mod 8 at address 34 s + 17 (c div 8) + w. "
        f"Words 0 to 12 hold data rows 4w to 4w + 3 (rows 50 and 51 are zero) and words 13 to 16 hold "
        f"V rows 0 to 15. Addresses {WORKSPACE} to {DEPTH - 1} of every bank are the pencil unit's workspace.",
        "",
    ]
    lines += table(("slot", "column", "bank", "data from", "data to", "V from", "V to"), address_rows())
    lines += [
        "",
        "Pair order",
        "----------",
        "",
        "A sweep is the 15 steps below, each of 8 disjoint pairs (i, j), followed after the last sweep by "
        "the norm-only step. Pair p of a step goes to lane p mod LANES, and every lane takes its pairs in "
        "increasing p. The entry gives the pair as first and second column read. The columns of a pair keep "
        "their roles i < j in the rotation whichever is read first.",
        "",
    ]
    for count in (2, 3, 4):
        order = schedule.order_table(count)
        rows = []
        for index, pairs in enumerate(steps):
            cells = []
            for p, (i, j) in enumerate(pairs):
                first, second = (j, i) if order[index][p] else (i, j)
                cells.append(f"{first}-{second}")
            rows.append([names[index]] + cells)
        lines += [f"LANES = {count}:", ""]
        lines += table(["step"] + [f"p{p}" for p in range(8)], rows)
        lines.append("")
    lines += [
        "Bank use by frame cycle",
        "-----------------------",
        "",
        "Lane l starts every frame in a cycle that is l modulo 4 after the step start. It reads its first "
        "column in frame cycle 0 and its second in frame cycle 1, and writes each word back 10 cycles after "
        "its read. Each entry lists the user of the bank in cycles 0, 1, 2 and 3 modulo 4 from the step "
        "start (rN read of column N, wN write-back of column N, a dot when no lane uses it). The two "
        "columns of a bank always use cycles of opposite parity, so no bank is asked twice in a cycle "
        "whatever pairs converge. The loader and the pencil unit are served in the cycles marked with a "
        "dot and in every cycle that the lanes leave idle.",
        "",
    ]
    for count in (2, 3, 4):
        order = schedule.order_table(count)
        rows = []
        for index, pairs in enumerate(steps):
            use = phase_use(pairs, order[index], count, norm_only=index == len(steps) - 1)
            rows.append([names[index]] + [" ".join(use[bank]) for bank in range(schedule.BANKS)])
        lines += [f"LANES = {count}:", ""]
        lines += table(["step"] + [f"bank {bank}" for bank in range(schedule.BANKS)], rows)
        lines.append("")

    rows, length, worst = cycle_rows(lanes, 0)
    counts = sorted({checks[count][0] for count in checks})
    summary = (f"{counts[0]:,} step schedules for each" if len(counts) == 1
               else ", ".join(f"{checks[count][0]:,} for LANES = {count}" for count in checks))
    lines += [
        "Bank use by cycle",
        "-----------------",
        "",
        f"The table gives every bank access of step 0 with every pair rotating, for LANES = {lanes} as "
        f"built, cycle by cycle from the step start to its end at cycle {length}. An entry names the lane, "
        f"then rC.W for a read of word W of column C or wC.W for its write-back. The last column gives, for "
        f"each write-back in the cycle, the cycles since the read of the same word. Runs of cycles in "
        f"which no lane uses a bank are folded into one row.",
        "",
        f"The generator builds these accesses from the schedule and stops with an error if a bank is asked "
        f"twice in one cycle, if a word is written back more than {schedule.WRITE_LIMIT} cycles after its "
        f"read, or if a word of a rotated column is not written back exactly once. It checks every step of "
        f"the sweep with every pattern of converged pairs, and the norm-only step, for LANES = 2, 3 and 4, "
        f"{summary}. No bank is asked twice in a cycle, and the longest write-back distance is "
        f"{max(checks[count][1] for count in (2, 3, 4))} cycles, {worst} in the step below.",
        "",
    ]
    lines += table(["cycle"] + [f"bank {bank}" for bank in range(schedule.BANKS)] + ["write-back after"], rows)
    lines += ["", ""]
    return lines


def comparison_part(lanes, model, runs, commit, netlist_commit):
    rtl, gate = runs
    lines = [
        COMPARISON,
        "----------------",
        "",
        "The workload run of the top testbench sends a configuration with the two-sweep cap and then four "
        "records back to back, with out_ready high, so each record waits in its slot while the one before "
        "it is processed. For each detection the testbench counts the clk_core cycles from the previous "
        "detection's last report to its own last report, and compares every report with the vectors. The "
        "tables below set the counts and the reports of the RTL run and of the netlist run against the "
        f"reference model run on the same beats with LANES = {lanes}.",
        "",
        f"The section is generated by ``{COMMAND} --rtl-log LOG --gate-log LOG --commit COMMIT`` "
        f"(``make bank-map``) from the two logs below. COMMIT is the working tree's commit when the runs "
        f"were made, with -modified added when its RTL, testbench, vectors or model differed from it.",
        "",
    ]
    rows = []
    for name, run in (("RTL", rtl), ("netlist", gate)):
        if run["netlist"]:
            design = f"{run['netlist'][0]}, sha256 {run['netlist'][1][:12]}, from RTL {netlist_commit}"
        else:
            design = f"RTL of {commit}"
        settings = run["settings"]
        rows.append([name, design, f"{settings['test']}, seed {settings['seed']}, {settings['period']} ns",
                     run["simulator"] or "not recorded", run["path"], f"{run['cycles']:,}", run["verdict"]])
    lines += table(("run", "design", "bench run", "simulator", "log", "clk_core cycles", "verdict"), rows)
    lines += [
        "",
        f"The testbench, the vectors and the model are those of {commit} in both runs.",
        "",
        "Cycles per detection",
        "~~~~~~~~~~~~~~~~~~~~",
        "",
        "The model's count is the detection's lane time, the sweeps, the norm-only step, the pencil step "
        f"and the hand-over of {swale.HANDOFF_CYCLES} cycles. The first detection's interval runs from the "
        "start of the run, so it also holds the reset, the record's transfer and its load, which the model "
        "does not time. The testbench does not compare it, and neither does this table.",
        "",
    ]
    rtl_rows, rtl_problems = compare(model, rtl)
    gate_rows, gate_problems = compare(model, gate)
    rows = []
    for index, detection in enumerate(model["detections"]):
        sweeps = " + ".join(f"{cycles:,}" for cycles in detection["sweep_cycles"])
        measured = []
        for result in (rtl_rows[index], gate_rows[index]):
            if result["interval"] is None:
                measured.append("missing")
            elif index == 0:
                measured.append(f"({result['interval']:,}) not compared")
            else:
                measured.append(f"{result['interval']:,} {'equal' if result['equal'] else 'differs'}")
        rows.append([str(index + 1), f"{detection['tag']:04x}", str(detection["sweeps"]), sweeps,
                     str(detection["norm_cycles"]), f"{detection['pencil_cycles']:,}",
                     f"{detection['lane_cycles']:,}"] + measured)
    lines += table(("detection", "tag", "sweeps", "sweep cycles", "norm-only", "pencil", "model",
                    "RTL run", "netlist run"), rows)
    lines += [
        "",
        "Reports",
        "~~~~~~~",
        "",
        "Each report is given as the out_last bit and the 64-bit out_data word that the model produces. The "
        "run columns say whether the run's word is identical in all 65 bits, and give the run's word where "
        "it is not.",
        "",
    ]
    expected = [(int(last) << 64) | data for data, last in model["reports"]]
    rows = []
    for number, word in enumerate(expected):
        cells = [str(number + 1), f"{word & 0xFFFF:04x}", f"{word >> 64} {word & ((1 << 64) - 1):016x}"]
        for run in (rtl, gate):
            if number >= len(run["reports"]):
                cells.append("missing")
            elif run["reports"][number]["got"] == word:
                cells.append("identical")
            else:
                got = run["reports"][number]["got"]
                cells.append(f"{got >> 64} {got & ((1 << 64) - 1):016x}")
        rows.append(cells)
    lines += table(("report", "tag", "model", "RTL run", "netlist run"), rows)
    lines.append("")

    problems = [f"RTL run: {problem}" for problem in rtl_problems]
    problems += [f"netlist run: {problem}" for problem in gate_problems]
    if problems:
        lines += ["The comparison found these differences:", ""]
        lines += [f"- {problem}" for problem in problems]
    else:
        lines += ["In both runs the three compared detections took exactly the model's cycles, and all "
                  f"{len(expected)} reports are identical to the model's."]
    lines.append("")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="write the working store bank map and the cycle comparison")
    parser.add_argument("--output", default="doc/bank_map.rst")
    parser.add_argument("--check", action="store_true",
                        help="fail when the model's part of the file differs from the model")
    parser.add_argument("--rtl-log", help="log of the workload run on the RTL")
    parser.add_argument("--gate-log", help="log of the workload run on a netlist (tests/gate/run.sh)")
    parser.add_argument("--commit", help="commit of the RTL, testbench and vectors that the runs used")
    parser.add_argument("--netlist-commit", default="not recorded", help="commit of the RTL the netlist was built from")
    arguments = parser.parse_args()

    try:
        lanes = design_lanes()
        lines = model_part(lanes)
    except ScheduleError as error:
        print(f"FAIL: schedule: {error}")
        return 1
    text = "\n".join(lines)

    if arguments.check:
        with open(arguments.output) as handle:
            written = handle.read()
        if not written.startswith(text + COMPARISON + "\n"):
            print(f"FAIL: {arguments.output} is not what the model gives, or has no {COMPARISON.lower()}; "
                  f"run make bank-map")
            return 1
        print(f"{arguments.output} matches the model (the cycle comparison is made from bench logs, "
              f"and is not checked here)")
        return 0

    try:
        if not arguments.commit:
            raise LogError("no --commit given")
        runs = (read_log(arguments.rtl_log, "RTL"), read_log(arguments.gate_log, "netlist"))
        if runs[0]["netlist"] is not None or runs[1]["netlist"] is None:
            raise LogError("the RTL log must come from the RTL bench and the netlist log from tests/gate/run.sh")
        model = swale.run(workload_beats(), lanes)
    except (LogError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    comparison, problems = comparison_part(lanes, model, runs, arguments.commit, arguments.netlist_commit)
    with open(arguments.output, "w") as handle:
        handle.write(text + "\n".join(comparison))
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"{arguments.output}: {len(model['detections'])} detections and {len(model['reports'])} reports "
          f"of both runs match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
