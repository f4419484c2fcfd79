#!/usr/bin/env python3
"""Run the patched bench on hand-written mutants of the ECO's RTL change; fail on a survivor.

Each mutant is a set of exact edits to one file of the patched copy. An edit whose text is
not found exactly once, a bench run that ends without a verdict and a copy that fails
unmutated all make the check fail, since the mutant could not be judged.
"""

import argparse
import json
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import sim_check

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent


def run_name(plusargs):
    return "-".join(word.split("=", 1)[1] for word in plusargs.split())


def verdict(code, text):
    """'pass', 'fail' with the first failure, or 'error' with the reason."""
    lines = text.splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        return "error", f"no bench verdict, simulator exit {code}: {sim_check.tail(text, 3)}"
    if verdicts[-1] == "BENCH PASS" and code == 0:
        return "pass", ""
    if verdicts[-1] == "BENCH PASS":
        return "error", f"BENCH PASS but simulator exit {code}"
    first = next((line for line in verdicts if line.startswith("BENCH FAIL ")), verdicts[-1])
    return "fail", first


def mutate(text, edits):
    """The text with every edit made, or the reason why one cannot be made."""
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            return None, f"edit text found {count} times: {old.strip().splitlines()[0]!r}"
        text = text.replace(old, new)
    return text, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {args}")
    parser.add_argument("--design", type=Path, required=True, help="the patched copy's design JSON")
    parser.add_argument("--source", type=Path, default=PROJECT / "build/eco/source", help="root of the patched copy")
    parser.add_argument("--mutants", type=Path, default=HERE / "eco_mutants.json")
    parser.add_argument("--only", nargs="*", help="mutant names (default: every mutant)")
    parser.add_argument("--no-waivers", action="store_true", help="fail on a waived survivor too")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/eco_mutants")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    design = json.loads(options.design.read_text())
    table = json.loads(options.mutants.read_text())
    source = options.source.resolve()
    target = (source / table["file"]).resolve()

    files = [(PROJECT / name).resolve() for name in design["files"]]
    files += sorted((source / "rtl/models").glob("*.sv"))
    files += [(PROJECT / name).resolve() for name in design["bench"]["files"]]
    missing = [str(name) for name in files if not name.exists()]
    if missing:
        return sim_check.report("eco-mutants", False, "-", f"cannot run: missing {missing[0]}")
    if target not in files:
        return sim_check.report("eco-mutants", False, "-", f"cannot run: {table['file']} is not a design file of the copy")
    runs = {run_name(plusargs): plusargs for plusargs in design["bench"]["plusargs"]}
    if not runs:
        return sim_check.report("eco-mutants", False, "-", "cannot run: the design has no bench runs")

    mutants = table["mutants"]
    if options.only:
        unknown = sorted(set(options.only) - {mutant["name"] for mutant in mutants})
        if unknown:
            return sim_check.report("eco-mutants", False, "-", f"cannot run: no mutant {unknown[0]}")
        mutants = [mutant for mutant in mutants if mutant["name"] in options.only]
    if not mutants:
        return sim_check.report("eco-mutants", False, "-", "cannot run: no mutants")

    original = target.read_text()
    jobs = []
    problems = []
    for mutant in [{"name": "unmutated", "edits": []}] + mutants:
        text, why = mutate(original, mutant["edits"])
        if text is None:
            problems.append(f"{mutant['name']}: {why}")
            continue
        if text == original and mutant["edits"]:
            problems.append(f"{mutant['name']}: the edits leave the file as it was")
            continue
        work = options.work / mutant["name"]
        work.mkdir(parents=True, exist_ok=True)
        copy = work / target.name
        copy.write_text(text)
        mutant_files = [copy if name == target else name for name in files]
        jobs += [(mutant["name"], name, mutant_files, work) for name in runs]

    def simulate(job):
        name, run, mutant_files, work = job
        code, text = sim_check.run(options.simulator, design["bench"]["top"], mutant_files, work,
                                   args=runs[run], log_name=f"{run}.log", cwd=str(PROJECT))
        return name, run, verdict(code, text)

    results = {}
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for name, run, outcome in pool.map(simulate, jobs):
            results.setdefault(name, {})[run] = outcome

    for problem in problems:
        print(f"cannot judge {problem}")
    base = results.get("unmutated", {})
    broken = [f"{run}: {detail or kind}" for run, (kind, detail) in base.items() if kind != "pass"]
    for line in broken:
        print(f"unmutated copy fails {line}")
        problems.append(f"unmutated copy fails {line}")

    caught = 0
    survivors = []
    waived = []
    for mutant in mutants:
        name = mutant["name"]
        if name not in results:
            continue
        outcomes = results[name]
        errors = [f"{run}: {detail}" for run, (kind, detail) in outcomes.items() if kind == "error"]
        catches = [(run, detail) for run, (kind, detail) in outcomes.items() if kind == "fail"]
        if errors:
            print(f"{name}: cannot judge, {errors[0]}")
            problems.append(f"{name}: {errors[0]}")
        elif catches:
            caught += 1
            runs_caught = ", ".join(run for run, _ in catches)
            print(f"{name}: caught by {len(catches)} of {len(outcomes)} runs ({runs_caught}); first: {catches[0][1]}")
        elif mutant.get("waived") and not options.no_waivers:
            waived.append(name)
            print(f"{name}: SURVIVED every run, waived: {mutant['waived']}")
        else:
            survivors.append(name)
            print(f"{name}: SURVIVED every run ({mutant['breaks']})")

    figure = f"caught={caught}/{len(mutants)} waived={len(waived)}"
    if problems:
        note = f"{len(problems)} could not be judged, first: {problems[0]}"
    elif survivors:
        note = f"survivors: {', '.join(survivors)}"
    else:
        note = f"every mutant not waived fails the bench in at least one of {len(runs)} runs"
        if waived:
            note += f"; survivors waived: {', '.join(waived)}"
    return sim_check.report("eco-mutants", not problems and not survivors, figure, note)


if __name__ == "__main__":
    sys.exit(main())
