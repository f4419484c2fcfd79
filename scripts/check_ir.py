#!/usr/bin/env python3
"""Static IR drop per rail, the top's and each partition's added up."""

import argparse
import json
import os
import re
import sys

from checklib import BUILD, PARTITIONS, TOP, CannotRun, need, run, signoff_name

LIMIT_PCT = 3.0
TOP_LIMIT_PCT = 2.0
PARTITION_LIMIT_PCT = 1.0


def drops(path):
    """{rail: drop in percent of the supply} from a sign-off report."""
    need(path)
    with open(path) as text:
        report = json.load(text)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{os.path.relpath(path)} has no IR result")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if match and value and item.get("status") in ("pass", "fail"):
            found[match.group(1)] = float(value.group(1))
    if not found:
        raise CannotRun(f"{os.path.relpath(path)} gives no drop per rail (IR check {check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default=os.path.join(BUILD, "signoff"), help="folder of the sign-off runs")
    options = parser.parse_args()

    def body():
        levels = {level: drops(os.path.join(options.reports, signoff_name(level), "report.json")) for level in (TOP,) + PARTITIONS}
        rails = sorted(levels[TOP])
        failures = []
        for level, found in levels.items():
            if sorted(found) != rails:
                raise CannotRun(f"{level} reports rails {', '.join(sorted(found))}, the top {', '.join(rails)}")
            limit = TOP_LIMIT_PCT if level == TOP else PARTITION_LIMIT_PCT
            print(f"{level:12} " + ", ".join(f"{rail} {value:.2f}%" for rail, value in found.items()) + f" (limit {limit:g}%)")
            failures += [f"{level} {rail} {value:.2f}%" for rail, value in found.items() if value > limit]

        figures = []
        for rail in rails:
            worst = max(PARTITIONS, key=lambda level: levels[level][rail])
            total = levels[TOP][rail] + levels[worst][rail]
            figures.append(f"{rail} {total:.2f}% (top {levels[TOP][rail]:.2f} + {worst} {levels[worst][rail]:.2f})")
            if total > LIMIT_PCT:
                failures.append(f"{rail} {total:.2f}% in all")
        figure = ", ".join(figures)
        if failures:
            figure += " [over: " + "; ".join(failures) + "]"
        return not failures, figure

    run("ir", body)


if __name__ == "__main__":
    sys.exit(main())
