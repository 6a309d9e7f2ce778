#!/usr/bin/env python3
"""Bench runs at a mapper width, and a sweep of framer pauses before staged turns.

The design's files are copied into OUT/src with the package's TONES_PER_CYCLE set to
--width, the bench is built once, and then
  * each run listed (--tests, or the design's bench runs with --bench-runs) must end
    with BENCH PASS, and
  * --sweep N runs of test=pause_probe, at settings drawn from a fixed seed, must each
    report both symbols at one cycle a beat and end with BENCH PASS.
Every output line of a sweep run must be one of the bench's known lines; anything else,
a time-out or a missing verdict is a miss. The summary goes to OUT/summary.csv.
"""

import argparse
import csv
import json
import math
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

BENCH_TOP = "txenc_tb"
RING_BYTES = 16384
RING_MARGIN = 128
WIDTH_LINE = re.compile(r"^(\s*localparam int TONES_PER_CYCLE = )\d+;", re.M)

PROBE_LINES = [
    ("header", r"txenc_tb: test pause_probe seed \d+ core period [\d.]+ ns, (\d+) tones a cycle"),
    ("setting", r"pause probe: N = (\d+), R = (\d+), I = (\d+), D = (\d+), P0 = \d+, (\d+) tones of (\d+) bits, "
                r"(\d+) single beats (\d+) cycles apart"),
    ("symbol", r"pause probe: symbol (\d) took (\d+) cycles for (\d+) beats and gaps, strobe latency (-?\d+)"),
    ("total", r"\d+ beats checked, \d+ symbols, strobe latency -?\d+ \(worst -?\d+\), \d+ cycles"),
    ("switches", r"line switches checked for no idle cycle: \d+"),
    ("error", r"ERROR at cycle \d+ \(\d+\): (.*)"),
    ("pass", r"BENCH PASS"),
    ("fail", r"BENCH FAIL"),
]
PROBE_LINES = [(kind, re.compile(text + "$")) for kind, text in PROBE_LINES]


def fail(message):
    print(f"wide-bench: FAIL: {message}")
    sys.exit(1)


def settings(count, seed):
    """Single-line settings with whole framer beats in a codeword (K a multiple of 4), I and D
    coprime and the span within the ring beside a symbol's bytes"""
    rng = random.Random(seed)
    chosen = []
    seen = set()
    tries = 0
    while len(chosen) < count:
        tries += 1
        if tries > 100 * count:
            fail(f"only {len(chosen)} settings found for {count}")
        n = rng.choice([60, 100, 138, 178, 200, 240, 254])
        r = rng.choice([2, 4, 8, 10, 16])
        block = rng.choice([1, 2, 3, 4, 5, 7, 8, 11, 16, 23, 32, 64, 93, 128, 255])
        depth = rng.choice([1, 2, 3, 4, 5, 7, 8, 9, 12, 13, 16, 17, 31, 33, 39, 63, 64])
        tones = rng.choice([234, 500, 2000])
        bits = rng.choice([15, 15, 14, 13, 12])
        gap = rng.choice([15, 16, 17, 20, 24, 28, 32, 40])
        singles = rng.choice([1, 2, 3, 4, 6])
        if (n - r) % 4 or math.gcd(block, depth) != 1:
            continue
        symbol_bytes = (tones * bits + 7) // 8 * n // (n - r) + 2 * n
        if (block - 1) * (depth - 1) + symbol_bytes + RING_MARGIN > RING_BYTES:
            continue
        key = (n, r, block, depth, tones, bits, gap, singles)
        if key in seen:
            continue
        seen.add(key)
        chosen.append(key)
    return chosen


def check_probe(text, setting, width):
    """Returns (result, note) of one sweep run's output"""
    n, r, block, depth, tones, bits, gap, singles = setting
    header = named = seen_pass = seen_fail = False
    symbols = {}
    error = None
    for number, line in enumerate(text.splitlines(), 1):
        for kind, pattern in PROBE_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            return "error", f"unparsed line {number}: {line[:160]}"
        if kind == "header":
            header = True
            if int(match.group(1)) != width:
                return "error", f"the bench ran at {match.group(1)} tones a cycle"
        elif kind == "setting":
            named = tuple(int(value) for value in match.groups()) == (n, r, block, depth, tones, bits, singles, gap)
            if not named:
                return "error", f"line {number} names another setting: {line}"
        elif kind == "symbol":
            symbols[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
        elif kind == "error":
            error = error or match.group(1)
        elif kind == "pass":
            seen_pass = True
        elif kind == "fail":
            seen_fail = True
    if not header or not named:
        return "error", "the bench did not start the setting"
    if seen_pass == seen_fail:
        return "error", "no single BENCH PASS or BENCH FAIL"
    slow = [f"symbol {s} took {c} cycles for {b}" for s, (c, b, _) in sorted(symbols.items()) if c != b]
    if seen_fail:
        return "miss", "; ".join(slow) or error or "BENCH FAIL"
    if sorted(symbols) != [0, 1]:
        return "error", f"BENCH PASS with symbols {sorted(symbols)} reported"
    if slow:
        return "error", "BENCH PASS with " + "; ".join(slow)
    return "pass", ""


def run(command, log, seconds):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return None
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default="design.json", help="its file paths count from the current folder")
    parser.add_argument("--width", type=int, required=True, help="tones a cycle")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True, help="bench build command, as tools/tools.mk gives it")
    parser.add_argument("--run", required=True, help="bench run command, as tools/tools.mk gives it")
    parser.add_argument("--tests", default="", help="runs by name, comma-separated")
    parser.add_argument("--bench-runs", action="store_true", help="also the runs that the design's bench lists")
    parser.add_argument("--sweep", type=int, default=0, help="settings of test=pause_probe")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seconds", type=float, default=600.0, help="time-out of one run")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = design["files"] + design["bench"]["files"]
    tests = [name for name in args.tests.split(",") if name]
    if args.bench_runs:
        for plusarg in design["bench"]["plusargs"]:
            if not plusarg.startswith("+test="):
                fail(f"bench run {plusarg} is not a +test= run")
            tests.append(plusarg[len("+test="):])
    if not tests and not args.sweep:
        fail("nothing to run")

    shutil.rmtree(args.out, ignore_errors=True)
    src = os.path.join(args.out, "src")
    copies = []
    widths_set = 0
    for name in files:
        target = os.path.join(src, name.replace("../", ""))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(name) as handle:
            text = handle.read()
        text, count = WIDTH_LINE.subn(lambda match: f"{match.group(1)}{args.width};", text)
        widths_set += count
        with open(target, "w") as handle:
            handle.write(text)
        copies.append(target)
    if widths_set != 1:
        fail(f"TONES_PER_CYCLE is set in {widths_set} places of the design's files, not one")

    build_dir = os.path.join(args.out, "build")
    status = subprocess.run(shlex.split(args.build) + [build_dir, BENCH_TOP] + copies).returncode
    if status != 0:
        fail(f"the bench build failed (exit {status})")
    bench = os.path.join(build_dir, "bench")
    logs = os.path.join(args.out, "logs")
    os.makedirs(logs)

    rows = []

    def one_test(name):
        log = os.path.join(logs, f"{name}.log")
        status = run(shlex.split(args.run) + [bench, f"+test={name}"], log, args.seconds)
        text = open(log).read()
        verdicts = [line for line in text.splitlines() if line in ("BENCH PASS", "BENCH FAIL")]
        if status is None:
            return name, "error", "time-out"
        if verdicts == ["BENCH PASS"] and status == 0:
            return name, "pass", ""
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        return name, "miss" if verdicts == ["BENCH FAIL"] else "error", (errors[0] if errors else f"exit {status}")

    def one_setting(setting):
        n, r, block, depth, tones, bits, gap, singles = setting
        name = f"pause_n{n}_r{r}_i{block}_d{depth}_t{tones}_b{bits}_g{gap}_s{singles}"
        log = os.path.join(logs, f"{name}.log")
        status = run(shlex.split(args.run) + [bench, "+test=pause_probe", f"+pn={n}", f"+pr={r}", f"+pi={block}",
                                              f"+pd={depth}", f"+pt={tones}", f"+pc={bits}", f"+pg={gap}",
                                              f"+ps={singles}"], log, args.seconds)
        if status is None:
            return name, "error", "time-out"
        result, note = check_probe(open(log).read(), setting, args.width)
        if result == "pass" and status != 0:
            result, note = "error", f"exit {status} after BENCH PASS"
        return name, result, note

    with ThreadPoolExecutor(args.threads) as pool:
        rows += list(pool.map(one_test, tests))
        rows += list(pool.map(one_setting, settings(args.sweep, args.seed)))

    with open(os.path.join(args.out, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "result", "note"])
        writer.writerows(rows)

    bad = [row for row in rows if row[1] != "pass"]
    for name, result, note in bad[:20]:
        print(f"wide-bench: {result}: {name}: {note}")
    if len(bad) > 20:
        print(f"wide-bench: {len(bad) - 20} more runs did not pass")
    print(f"wide-bench: {len(rows) - len(bad)} of {len(rows)} runs passed at {args.width} tones a cycle "
          f"({len(tests)} named runs, {args.sweep} pause settings, seed {args.seed}); see {args.out}/summary.csv")
    if bad:
        fail(f"{len(bad)} runs did not pass")
    print("wide-bench: PASS")


if __name__ == "__main__":
    main()
