#!/usr/bin/env python3
"""Setup and hold across every level, linked flat with each level's parasitics."""

import argparse
import concurrent.futures
import os
import sys

from checklib import BUILD, CannotRun, flat_inputs, run, run_flat

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", metavar="LEVEL=PATH", help="in place of the level's 6_final.v")
    parser.add_argument("--spef", action="append", metavar="LEVEL=PATH",
                        help="in place of sign-off's extraction of the level at both corners, or none")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--logs", default=os.path.join(BUILD, "checks", "flat_timing"))
    options = parser.parse_args()

    def body():
        # Each level's parasitics as sign-off extracted them, so that both time the same wires
        inputs = {corner: flat_inputs(options, corner) for corner in CORNERS}
        netlists = inputs[CORNERS[0]][0]
        os.makedirs(options.logs, exist_ok=True)
        runs = [(mode, corner) for mode in MODES for corner in CORNERS]
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            sessions = {key: pool.submit(run_flat, netlists, inputs[key[1]][1], key[0], key[1], ["slack"],
                                         log=os.path.join(options.logs, f"{key[0]}_{key[1]}.log")) for key in runs}
            results = {key: session.result() for key, session in sessions.items()}

        worst = {}
        unannotated = {}
        for (mode, corner), lines in results.items():
            counts = [line for line in lines if line[0] == "unannotated"]
            if len(counts) != 1:
                raise CannotRun(f"the {mode} {corner} session reported no parasitic annotation")
            if int(counts[0][1]):
                unannotated[f"{mode} {corner}"] = counts[0][1:]
            slacks = {line[1]: (float(line[2]), float(line[3]), int(line[4])) for line in lines if line[0] == "slack"}
            if set(slacks) != {"setup", "hold"}:
                raise CannotRun(f"the {mode} {corner} session reported no slack")
            for check, (wns, tns, count) in slacks.items():
                print(f"{mode:5} {corner:4} {check:5} WNS {wns:9.1f} ps  TNS {tns:11.1f} ps  {count} failing endpoints")
                if check not in worst or wns < worst[check][0]:
                    worst[check] = (wns, f"{mode} {corner}")
            for line in lines:
                if line[0] == "path":
                    print(f"  {mode} {corner}: {' '.join(line[1:])}")

        for where, (count, *pins) in sorted(unannotated.items()):
            print(f"{where}: {count} loaded drivers without parasitics, such as {' '.join(pins)}")

        missing = sorted({level for _, spefs in inputs.values() for level, path in spefs.items() if not path})
        passed = all(wns >= 0 for wns, _ in worst.values()) and not missing and not unannotated
        figure = ", ".join(f"{check} WNS {wns:.1f} ps ({where})" for check, (wns, where) in sorted(worst.items(), reverse=True))
        if missing:
            figure += f", without parasitics for {', '.join(missing)}"
        if unannotated:
            figure += f", nets without parasitics in {', '.join(sorted(unannotated))}"
        return passed, figure

    run("flat-timing", body)


if __name__ == "__main__":
    sys.exit(main())
