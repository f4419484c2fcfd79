#!/usr/bin/env python3
"""Run every bench run of a design at several core_clk periods, with hclk at 2.5 ns; fail on any miss.

A run fails the check when it ends without BENCH PASS, when the simulator exits with an error, or when
the bench does not report the period that it was given.
"""

import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import sim_check

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent

# 2.5/3 puts three core periods in one hclk period, with core edges at 0, 833, 1667 and 2500 ps.
PERIODS = ["0.800", "0.833", str(2.5 / 3), "0.850", "0.900", "0.950", "1.000"]
PERIOD_LINE = re.compile(r"core period ([0-9.]+) ns")


def run_name(plusargs):
    return "-".join(word.split("=", 1)[1] for word in plusargs.split())


def verdict(code, text, period):
    """'pass', or 'fail' with the first failure, or 'error' with the reason."""
    lines = text.splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        return "error", f"no bench verdict, simulator exit {code}: {sim_check.tail(text, 3)}"
    stated = [float(match.group(1)) for match in map(PERIOD_LINE.search, lines) if match]
    if not stated:
        return "error", "the bench did not report its core period"
    if abs(stated[0] - float(period)) > 0.0005:
        return "error", f"the bench ran at {stated[0]} ns, not {period} ns"
    if verdicts[-1] == "BENCH PASS" and code == 0:
        return "pass", ""
    if verdicts[-1] == "BENCH PASS":
        return "error", f"BENCH PASS but simulator exit {code}"
    first = next((line for line in verdicts if line.startswith("BENCH FAIL ")), verdicts[-1])
    return "fail", first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {args}")
    parser.add_argument("--design", type=Path, required=True, help="design JSON whose RTL and bench are run")
    parser.add_argument("--periods", nargs="*", default=PERIODS, help="core_clk periods in ns")
    parser.add_argument("--show", default=r"phases", help="bench lines to print from every run, as a pattern")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/bench_periods")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    design = json.loads(options.design.read_text())
    files = [(PROJECT / name).resolve() for name in design["files"]]
    if not files:
        return sim_check.report("bench-periods", False, "-", "cannot run: the design has no files")
    files += sorted((files[0].parent / "models").glob("*.sv"))
    files += [(PROJECT / name).resolve() for name in design["bench"]["files"]]
    missing = [str(name) for name in files if not name.exists()]
    if missing:
        return sim_check.report("bench-periods", False, "-", f"cannot run: missing {missing[0]}")
    runs = {run_name(plusargs): plusargs for plusargs in design["bench"]["plusargs"]}
    if not runs or not options.periods:
        return sim_check.report("bench-periods", False, "-", "cannot run: no bench runs or no periods")

    jobs = [(period, name) for period in options.periods for name in runs]

    def simulate(job):
        period, name = job
        work = options.work / f"period_{period}"
        code, text = sim_check.run(options.simulator, design["bench"]["top"], files, work,
                                   args=f"{runs[name]} +period_ns={period}", log_name=f"{name}.log",
                                   cwd=str(PROJECT))
        shown = [line.strip() for line in text.splitlines() if re.search(options.show, line)]
        return period, name, verdict(code, text, period), shown

    results = {}
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for period, name, outcome, shown in pool.map(simulate, jobs):
            results.setdefault(period, {})[name] = (outcome, shown)

    misses = []
    for period in options.periods:
        outcomes = results[period]
        passed = sum(kind == "pass" for (kind, _), _ in outcomes.values())
        print(f"core_clk {float(period):.4f} ns: {passed} of {len(outcomes)} runs pass")
        for name, ((kind, detail), shown) in outcomes.items():
            for line in shown:
                print(f"  {name}: {line}")
            if kind != "pass":
                print(f"  {name}: {kind.upper()} {detail}")
                misses.append(f"{float(period):.4f} ns {name}")

    total = len(jobs)
    figure = f"passed={total - len(misses)}/{total} periods={len(options.periods)}"
    note = f"misses: {', '.join(misses[:4])}{' ...' if len(misses) > 4 else ''}" if misses else \
        f"every run passes at {', '.join(f'{float(period):.4f}' for period in options.periods)} ns"
    return sim_check.report("bench-periods", not misses, figure, note)


if __name__ == "__main__":
    sys.exit(main())
