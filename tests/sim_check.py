"""Common steps of the simulation checks: file lists, simulator runs and result lines."""

import subprocess
from pathlib import Path


def report(name, passed, figure, note=""):
    """Print the check's result line and give its exit code."""
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {name} {verdict} {figure} {note}".rstrip(), flush=True)
    return 0 if passed else 1


def run(template, top, files, work, args="", log_name="sim.log", **fields):
    """Fill the simulator command's template and run it, keeping the log in work."""
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / (Path(log_name).stem + ".f")
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    command = template.format(top=top, files=file_list, args=args, **fields)
    log = work / log_name
    with open(log, "w") as out:
        out.write(f"# {command}\n")
        out.flush()
        result = subprocess.run(command, shell=True, cwd=fields.get("cwd"), stdout=out, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text(errors="replace")


def result_line(name, text):
    """The CHECK line that a testbench printed, if any."""
    for line in text.splitlines():
        if line.startswith(f"CHECK {name} "):
            return line.strip()
    return None


def tail(text, count=15):
    return "\n".join(text.splitlines()[-count:])
