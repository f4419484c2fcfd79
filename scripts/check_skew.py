#!/usr/bin/env python3
"""Core clock skew at every register and SRAM clock pin of all levels, flat, on sign-off's extraction at both corners."""

import argparse
import concurrent.futures
import os
import sys

from checklib import BUILD, TOP, CannotRun, flat_inputs, partition_instances, run, run_flat

LIMIT_PS = 100.0
PARTITION_LIMIT_PS = 40.0
TOP_LIMIT_PS = 40.0
CORNERS = ("slow", "fast")


def spread(values):
    return max(values) - min(values)


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", metavar="LEVEL=PATH", help="in place of the level's 6_final.v")
    parser.add_argument("--spef", action="append", metavar="LEVEL=PATH",
                        help="in place of sign-off's extraction of the level at both corners, or none")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--logs", default=os.path.join(BUILD, "checks", "skew"))
    options = parser.parse_args()

    def body():
        # Each corner's session reads sign-off's extraction at that corner
        inputs = {corner: flat_inputs(options, corner) for corner in CORNERS}
        netlists = inputs[CORNERS[0]][0]
        instances = sorted(partition_instances(netlists[TOP]))
        os.makedirs(options.logs, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            sessions = {corner: pool.submit(run_flat, netlists, inputs[corner][1], "func", corner, ["arrivals"],
                                            log=os.path.join(options.logs, f"func_{corner}.log")) for corner in CORNERS}
            results = {corner: session.result() for corner, session in sessions.items()}

        failures = []
        relative = []
        figures = []
        for corner in CORNERS:
            lines = results[corner]
            unclocked = [line[1] for line in lines if line[0] == "unclocked"]
            if unclocked:
                failures.append(f"{len(unclocked)} sinks without a core_clk arrival at {corner}, such as {unclocked[0]}")
            arrivals = {line[1]: float(line[2]) for line in lines if line[0] == "arrival"}
            if not arrivals:
                raise CannotRun(f"no core_clk sink was found at {corner}")

            # Split by level
            groups = {instance: [] for instance in instances}
            top = []
            for pin, time in arrivals.items():
                owner = pin.split("/", 1)[0]
                (groups[owner] if owner in groups and "/" in pin else top).append(time)
            empty = [instance for instance, times in groups.items() if not times]
            if empty or not top:
                raise CannotRun(f"no sinks at {corner} in {', '.join(empty) or 'the top'}")

            total = spread(list(arrivals.values()))
            inside = {instance: spread(times) for instance, times in groups.items()}
            # The top balances its own registers against each partition's mean insertion delay.
            top_share = spread(top + [mean(times) for times in groups.values()])
            center = mean(list(arrivals.values()))
            relative += [time - center for time in arrivals.values()]

            print(f"{corner:4}: {len(arrivals)} sinks, arrival {min(arrivals.values()):.1f} to {max(arrivals.values()):.1f} ps, "
                  f"skew {total:.1f} ps, top {top_share:.1f} ps, "
                  + ", ".join(f"{instance} {value:.1f}" for instance, value in inside.items()))
            if total > LIMIT_PS:
                failures.append(f"skew {total:.1f} ps at {corner}")
            if top_share > TOP_LIMIT_PS:
                failures.append(f"top share {top_share:.1f} ps at {corner}")
            failures += [f"{instance} {value:.1f} ps at {corner}" for instance, value in inside.items() if value > PARTITION_LIMIT_PS]
            figures.append(f"{total:.1f} ps {corner} (top {top_share:.1f}, partitions up to {max(inside.values()):.1f})")

        # Across corners, each arrival is taken from the mean of its own corner.
        across = spread(relative)
        if across > LIMIT_PS:
            failures.append(f"skew across corners {across:.1f} ps")
        missing = sorted({level for _, spefs in inputs.values() for level, path in spefs.items() if not path})
        if missing:
            failures.append(f"no parasitics for {', '.join(missing)}")
        figure = "; ".join(figures) + f"; {across:.1f} ps across corners"
        if failures:
            figure += " [" + "; ".join(failures) + "]"
        return not failures, figure

    run("skew", body)


if __name__ == "__main__":
    sys.exit(main())
