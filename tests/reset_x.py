#!/usr/bin/env python3
"""Run the reset check on the RTL of a checkout (or a copy of it) in four states."""

import argparse
import json
import sys
from pathlib import Path

import sim_check

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {args}")
    parser.add_argument("--rtl-root", type=Path, default=PROJECT, help="checkout whose rtl/ is simulated")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/reset_x")
    parser.add_argument("--design", type=Path, default=PROJECT / "design.json", help="design JSON whose RTL and bench are run")
    options = parser.parse_args()

    design = json.loads(options.design.read_text())
    files = [options.rtl_root / name for name in design["files"]]
    files += sorted((options.rtl_root / "rtl/models").glob("*.sv"))
    files.append(HERE / "reset_x_tb.sv")
    missing = [str(name) for name in files if not name.exists()]
    if missing:
        return sim_check.report("reset_x", False, "-", f"cannot run: missing {missing[0]}")

    code, text = sim_check.run(options.simulator, "reset_x_tb", files, options.work)
    line = sim_check.result_line("reset_x", text)
    if line is None:
        print(sim_check.tail(text), file=sys.stderr)
        return sim_check.report("reset_x", False, "-", f"cannot run: no result from the simulator (exit {code}), see {options.work}/sim.log")
    print(line)
    return 0 if code == 0 and " PASS " in line else 1


if __name__ == "__main__":
    sys.exit(main())
