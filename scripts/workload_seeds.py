#!/usr/bin/env python3
# ==============================================================================
# workload_seeds.py  Workload throughput over many footprint sequences
# ==============================================================================

import argparse
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Sustained throughput on the resident-heavy workload (Texture Residency Unit
# Specification, section 9.6)
LIMIT = 0.8
THROUGHPUT_FAIL = "workload throughput"

FIGURE = re.compile(r"^FIGURE quads_per_cycle (\d+\.\d+)$", re.M)
SUMMARY = re.compile(r"^workload: 8000 quads, (\d+) footprint tiles, (\d+) of 32 footprints on a nonresident "
                     r"tile, (\d+) misses in (\d+) cycles$", re.M)
STALLS = re.compile(r"^workload cycles: (\d+) with a quad refused, (\d+) with no result while quads wait, "
                    r"(\d+) reissues$", re.M)


class CheckError(Exception):
    pass


def run_seed(bench, work, seed, period):
    log = work / f"seed_{seed}.log"
    with log.open("w") as output:
        status = subprocess.run([str(bench), "+test=workload", f"+workload_seed={seed}", f"+period_ns={period}"],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    return seed, status


def read_log(path):
    """Figures of one run; every line that a figure needs must be present."""
    text = path.read_text()
    figure = FIGURE.search(text)
    summary = SUMMARY.search(text)
    stalls = STALLS.search(text)
    if not (figure and summary and stalls):
        raise CheckError(f"{path}: no complete workload summary")
    failures = [line for line in text.splitlines()
                if line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line]
    other = [line for line in failures if THROUGHPUT_FAIL not in line and not re.match(r"BENCH FAIL \S+: \d+ errors", line)]
    if other:
        raise CheckError(f"{path}: {other[0]}")
    last = [line for line in text.splitlines() if line and not line.startswith("- ")][-1]
    if last != "BENCH PASS" and not last.startswith("BENCH FAIL"):
        raise CheckError(f"{path}: run did not finish (last line: {last})")
    tiles, nonresident, misses, cycles = (int(value) for value in summary.groups())
    refused, waiting, reissues = (int(value) for value in stalls.groups())
    return {"figure": float(figure.group(1)), "tiles": tiles, "nonresident": nonresident, "misses": misses,
            "cycles": cycles, "refused": refused, "waiting": waiting, "reissues": reissues}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", help="testbench binary; without it, only the logs in --work are read")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period", default="1.25")
    args = parser.parse_args()

    work = Path(args.work)
    seeds = list(range(1, args.seeds + 1))
    try:
        if args.bench:
            if not Path(args.bench).is_file():
                raise CheckError(f"missing testbench binary {args.bench}")
            work.mkdir(parents=True, exist_ok=True)
            with ThreadPoolExecutor(max_workers=args.jobs) as pool:
                list(pool.map(lambda seed: run_seed(args.bench, work, seed, args.period), seeds))
        runs = {}
        for seed in seeds:
            log = work / f"seed_{seed}.log"
            if not log.is_file():
                raise CheckError(f"missing log {log}")
            runs[seed] = read_log(log)
    except CheckError as error:
        print(f"workload_seeds: FAIL {error}")
        return 1

    # Table
    print(f"{'seed':>4}  {'quads/cycle':>11}  {'cycles':>6}  {'tiles':>5}  {'nonresident':>11}  {'misses':>6}  "
          f"{'reissues':>8}  {'refused':>7}  {'no result':>9}")
    for seed, run in runs.items():
        print(f"{seed:>4}  {run['figure']:>11.4f}  {run['cycles']:>6}  {run['tiles']:>5}  {run['nonresident']:>11}  "
              f"{run['misses']:>6}  {run['reissues']:>8}  {run['refused']:>7}  {run['waiting']:>9}")

    figures = [run["figure"] for run in runs.values()]
    mean = statistics.mean(figures)
    print(f"mean {mean:.4f}  least {min(figures):.4f}  greatest {max(figures):.4f}  over {len(figures)} seeds")
    below = [seed for seed, run in runs.items() if run["figure"] < LIMIT]
    if below:
        print(f"{len(below)} of {len(figures)} seeds below {LIMIT}: seed {', '.join(str(seed) for seed in below)}")
    if mean < LIMIT:
        print(f"workload_seeds: FAIL mean {mean:.4f} quads a cycle, the limit is {LIMIT}")
        return 1
    print(f"workload_seeds: PASS mean {mean:.4f} quads a cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
