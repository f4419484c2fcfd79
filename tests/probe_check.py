#!/usr/bin/env python3
"""Run the bench's runs in four states with probes bound into the RTL: mean-read round trip and end of pass 2."""

import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import sim_check

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent

# MEAN_READ_LATENCY of the specification (Mean-read round trip)
ROUND_TRIP = 6

# Fewest core_clk cycles from the last UPDATE in a slice request register to the first
# DRAIN_NEXT, as measured on the RTL
MIN_GAP = 22

GAP = re.compile(r"^PROBE gap tile (\d+): (\d+) cycles")
MEAN = re.compile(r"^PROBE mean bank (\d): (\d+) reads, (\d+) not after")
STRAY = re.compile(r"^PROBE mean unmatched (\d+), in flight (\d+)")
DONE = re.compile(r"\) done: \d+ voxels")


def run_name(plusargs):
    return "-".join(word.split("=", 1)[1] for word in plusargs.split())


def judge(name, text):
    """Problems found in one run's log, and its gaps."""
    problems = []
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        problems.append("bench did not pass (%s)" % (verdicts[-1].strip() if verdicts else "no verdict"))
    gaps = [int(m.group(2)) for m in map(GAP.match, lines) if m]
    means = {int(m.group(1)): (int(m.group(2)), int(m.group(3))) for m in map(MEAN.match, lines) if m}
    strays = [m for m in map(STRAY.match, lines) if m]
    completed = sum(1 for line in lines if DONE.search(line))

    if len(means) != 4 or not strays:
        problems.append("no probe summary in the log")
        return problems, gaps, means
    for bank, (reads, wrong) in sorted(means.items()):
        if wrong:
            problems.append("bank %d: %d of %d mean reads not registered after %d cycles" % (bank, wrong, reads, ROUND_TRIP))
        if completed and reads == 0:
            problems.append("bank %d: no mean read measured" % bank)
    if int(strays[0].group(1)):
        problems.append("%s means with no read in flight" % strays[0].group(1))
    if completed and not gaps:
        problems.append("no end of pass 2 seen in %d completed tiles" % completed)
    short = [(tile, gap) for tile, gap in enumerate(gaps) if gap < MIN_GAP]
    for tile, gap in short[:3]:
        problems.append("tile %d: first DRAIN_NEXT %d cycles after the last UPDATE, at least %d required" % (tile, gap, MIN_GAP))
    return problems, gaps, means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {args}")
    parser.add_argument("--rtl-root", type=Path, default=PROJECT, help="checkout whose rtl/ is simulated")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/probes")
    parser.add_argument("--design", type=Path, default=PROJECT / "design.json", help="design JSON whose RTL and bench are run")
    parser.add_argument("--runs", nargs="*", help="run names (default: every run of the bench)")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    design = json.loads(options.design.read_text())
    files = [options.rtl_root / name for name in design["files"]]
    files += sorted((options.rtl_root / "rtl/models").glob("*.sv"))
    files += [PROJECT / name for name in design["bench"]["files"]]
    files += sorted((HERE / "probes").glob("*.sv"))
    missing = [str(name) for name in files if not name.exists()]
    if missing:
        return sim_check.report("probes", False, "-", f"cannot run: missing {missing[0]}")

    runs = {run_name(plusargs): plusargs for plusargs in design["bench"]["plusargs"]}
    if options.runs:
        unknown = [name for name in options.runs if name not in runs]
        if unknown:
            return sim_check.report("probes", False, "-", f"cannot run: no bench run {unknown[0]}")
        runs = {name: runs[name] for name in options.runs}

    def simulate(name):
        return sim_check.run(options.simulator, design["bench"]["top"], files, options.work,
                             args=runs[name], log_name=f"{name}.log", cwd=str(PROJECT))

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = dict(zip(runs, pool.map(simulate, runs)))

    failures = []
    all_gaps = []
    reads = [0, 0, 0, 0]
    for order, (name, (code, text)) in enumerate(results.items()):
        problems, gaps, means = judge(name, text)
        if code != 0 and not problems:
            problems.append(f"simulator exit {code}")
        for bank, (count, _) in means.items():
            reads[bank] += count
        all_gaps += [(gap, order, tile, name) for tile, gap in enumerate(gaps)]
        counts = " ".join(str(means.get(bank, ("-",))[0]) for bank in range(4))
        print(f"{name}: mean reads per bank {counts}; gap per tile {' '.join(map(str, gaps)) or '-'}")
        for problem in problems:
            print(f"  {problem}")
            failures.append(f"{name}: {problem}")

    if all_gaps:
        gap, _, tile, name = min(all_gaps)
        figure = f"min_gap={gap} (first in {name}, drained tile {tile}) mean_reads={sum(reads)}"
    else:
        figure = f"min_gap=- mean_reads={sum(reads)}"
    note = f"{len(failures)} problems, first: {failures[0]}" if failures else f"round trip {ROUND_TRIP} on every bank, gap at least {MIN_GAP}"
    return sim_check.report("probes", not failures, figure, note)


if __name__ == "__main__":
    sys.exit(main())
