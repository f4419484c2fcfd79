"""Readers and session runners shared by the project's own checks."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("CHECK_BUILD", os.path.join(ROOT, "build"))
RESULTS = os.path.join(BUILD, "flow", "results", "asap7")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOP = "porgy_vfe"
PARTITIONS = ("vfe_bank", "vfe_encoder")
LEVELS = PARTITIONS + (TOP,)
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}


class CannotRun(Exception):
    pass


def level_file(level, name):
    """A file of the level's final layout: the metal-only change's, the functional patch's or the ECO step's
    where one was written."""
    for variant in ("metal", "patch", "eco"):
        path = os.path.join(RESULTS, level, variant, name)
        if os.path.exists(path):
            return path
    return os.path.join(RESULTS, level, "base", name)


def signoff_name(level):
    """The sign-off configuration that judges the level's final layout: the metal-only change's or the
    functional patch's where one was written."""
    if os.path.exists(os.path.join(RESULTS, level, "metal", "6_final.def")):
        return f"{level}_metal"
    if os.path.exists(os.path.join(RESULTS, level, "patch", "6_final.def")):
        return f"{level}_eco"
    return level


def finish(check, passed, figure):
    print(f"CHECK {check} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def run(check, body):
    """Run a check's body, which returns (passed, figure); anything it cannot read fails the check."""
    try:
        passed, figure = body()
    except CannotRun as error:
        finish(check, False, str(error))
    except (OSError, ValueError, KeyError, IndexError) as error:
        finish(check, False, f"cannot read its inputs ({type(error).__name__}: {error})")
    finish(check, passed, figure)


def need(*paths):
    missing = [os.path.relpath(path, ROOT) for path in paths if not os.path.isfile(path)]
    if missing:
        raise CannotRun("missing " + ", ".join(missing))


def pairs(values, known):
    """LEVEL=PATH options as a dictionary."""
    found = {}
    for value in values or []:
        level, _, path = value.partition("=")
        if level not in known or not path:
            raise CannotRun(f"bad option {value!r}, expected LEVEL=PATH with LEVEL one of {', '.join(known)}")
        found[level] = os.path.abspath(path)
    return found


# LEF

def read_lef(paths):
    """{master: {"size": (w, h), "class": str, "pins": {pin: direction}}}"""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master["class"]:
                    master["class"] = words[1].rstrip(";")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def platform_lefs():
    folder = os.path.join(PLATFORM, "lef")
    return [os.path.join(folder, name) for name in sorted(os.listdir(folder))
            if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeram")]


def partition_lefs(folder):
    paths = [os.path.join(folder, f"{level}.lef") for level in PARTITIONS]
    need(*paths)
    return paths


# DEF

def read_def(path):
    """Die and core boxes in um, and {instance: (master, x, y, orientation)} of the placed components."""
    need(path)
    with open(path) as text:
        body = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    die = tuple(float(value) / units for value in
                re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body).groups())
    rows = []
    for x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+)(?: STEP (\S+) (\S+))?", body, re.MULTILINE):
        rows.append((float(x) / units, float(y) / units, int(count_x), float(step_x or 0) / units))
    components = {}
    start = body.index("\nCOMPONENTS")
    for entry in body[start:body.index("END COMPONENTS", start)].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        if match and place:
            components[match.group(1).replace("\\", "")] = (
                match.group(2), float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
    return {"die": die, "rows": rows, "components": components}


def core_box(design, row_height):
    rows = design["rows"]
    if not rows:
        raise CannotRun("the DEF has no rows")
    return (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + row_height)


def footprint(size, x, y, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Verilog netlists

_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]|(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)|([{},])")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, text):
        """The nets of a connection, most significant first; constants are None."""
        result = []
        tokens = [match for match in _TOKEN.finditer(text)]
        position = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            name = token.group(1) or token.group(2)
            if name:
                index = tokens[position] if position < len(tokens) and tokens[position].group(3) else None
                if index:
                    position += 1
                    high = int(index.group(3))
                    low = int(index.group(4)) if index.group(4) is not None else high
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                elif name in self.ranges:
                    high, low = self.ranges[name]
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    result.append(name)
            elif token.group(6):
                width = int(token.group(5)) if token.group(5) else 32
                result += [None] * width
        return result

    def port_bits(self, port):
        if port in self.ranges:
            return self.bits(port)
        return [port]


def read_verilog(paths):
    """{module name: Module} of structural netlists."""
    modules = {}
    for path in paths:
        need(path)
        with open(path) as netlist:
            text = re.sub(r"/\*.*?\*/", " ", netlist.read(), flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        for chunk in re.split(r"\bendmodule\b", text):
            header = re.search(r"\bmodule\s+(\\\S+|\w+)", chunk)
            if not header:
                continue
            module = Module(header.group(1).lstrip("\\"))
            modules[module.name] = module
            body = chunk[header.end():]
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement or statement.startswith("("):
                    continue
                keyword = statement.split(None, 1)[0]
                if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                    width = re.match(r"\w+\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.DOTALL)
                    for name in re.findall(r"\\\S+|[\w$]+", width.group(3)):
                        name = name.lstrip("\\")
                        if width.group(1) is not None:
                            module.ranges[name] = (int(width.group(1)), int(width.group(2)))
                        if keyword in ("input", "output", "inout"):
                            module.ports[name] = keyword
                elif keyword == "assign":
                    left, _, right = statement[len("assign"):].partition("=")
                    module.assigns.append((left.strip(), right.strip()))
                elif keyword not in ("module", "parameter", "localparam", "timescale"):
                    match = re.match(r"(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.DOTALL)
                    if not match:
                        continue
                    connections = {}
                    for pin, net in re.findall(r"\.\s*(\\\S+|[\w$]+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                        connections[pin.lstrip("\\")] = net.strip()
                    module.instances.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), connections))
    return modules


# Flat sessions in OpenSTA

def signoff_spef(level, corner):
    """Sign-off's extraction of the level's final layout at a corner."""
    return os.path.join(BUILD, "signoff", signoff_name(level), "parasitics", f"{SIGNOFF_CORNERS[corner]}.spef")


def flat_inputs(options, corner):
    """Netlists and parasitics of every level at a corner, from LEVEL=PATH options, else the final results.

    The parasitics are sign-off's extraction at that corner. A level without one fails the check, unless
    --spef names another file (or none) for it.
    """
    netlists = {level: level_file(level, "6_final.v") for level in LEVELS}
    netlists.update(pairs(options.netlist, LEVELS))
    spefs = {level: signoff_spef(level, corner) for level in LEVELS}
    chosen = pairs(options.spef, LEVELS)
    absent = [level for level in LEVELS if level not in chosen and not os.path.isfile(spefs[level])]
    if absent:
        raise CannotRun(f"no sign-off extraction at {corner} ({SIGNOFF_CORNERS[corner]}.spef) of "
                        + ", ".join(f"{level} in {os.path.dirname(spefs[level])}" for level in absent))
    for level, path in chosen.items():
        spefs[level] = None if os.path.basename(path) == "none" else path
    need(*netlists.values())
    need(*[path for path in spefs.values() if path])
    return netlists, spefs


def partition_instances(netlist):
    """{instance: level} of the partitions placed in the top netlist."""
    with open(netlist) as text:
        found = re.findall(rf"^\s*({'|'.join(PARTITIONS)})\s+(\\?\S+)\s*\(", text.read(), re.MULTILINE)
    return {instance.lstrip("\\"): level for level, instance in found}


# The kit's clock gates time CLK to GCLK only while ENA or SE is high, so
# OpenSTA passes no clock edge through a gate whose enable is held, and the
# registers behind it go untimed. The flat sessions read copies of the
# sequential libraries without that condition, as sign-off does.
GATE_CONDITION = re.compile(r'^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$')


def ungated_libraries(corner):
    """Folder of the sequential libraries of a corner without the clock gates' arc condition."""
    process = {"slow": "SS", "fast": "FF"}[corner]
    folder = os.path.join(BUILD, "checks", "lib")
    os.makedirs(folder, exist_ok=True)
    for flavour in ("LVT", "RVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{flavour}_{process}_nldm_220123.lib"
        source = os.path.join(PLATFORM, "lib", "NLDM", name)
        need(source)
        with open(source) as text:
            lines = text.read().splitlines(keepends=True)
        kept = [line for line in lines if not GATE_CONDITION.match(line.rstrip("\n"))]
        if len(kept) == len(lines):
            raise CannotRun(f"no clock gate condition found in {name}")
        with open(os.path.join(folder, name), "w") as text:
            text.writelines(kept)
    return folder


def run_flat(netlists, spefs, mode, corner, tasks, hops=None, log=None):
    """One OpenSTA session on the linked levels; returns the lines that the session script wrote."""
    instances = partition_instances(netlists[TOP])
    parasitics = []
    if spefs.get(TOP):
        parasitics += [".", spefs[TOP]]
    for instance, level in sorted(instances.items()):
        if spefs.get(level):
            parasitics += [instance, spefs[level]]
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "out.txt")
        environment = dict(os.environ,
                           FLAT_NETLISTS=" ".join([netlists[TOP]] + [netlists[level] for level in PARTITIONS]),
                           FLAT_TOP=TOP, FLAT_SPEFS=" ".join(parasitics), FLAT_CORNER=corner,
                           FLAT_SEQUENTIAL=ungated_libraries(corner),
                           FLAT_SDC=os.path.join("constraints", f"{TOP}_{mode}.sdc"),
                           FLAT_TASKS=" ".join(tasks), FLAT_HOPS=hops or "", FLAT_OUT=output)
        command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_sta.tcl")]
        with open(log or os.devnull, "w") as stream:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.isfile(output):
            raise CannotRun(f"the {mode} {corner} session failed" + (f", see {os.path.relpath(log, ROOT)}" if log else ""))
        with open(output) as text:
            lines = [line.split() for line in text if line.strip()]
        if not lines or lines[-1] != ["end"]:
            raise CannotRun(f"the {mode} {corner} session stopped early" + (f", see {os.path.relpath(log, ROOT)}" if log else ""))
        return lines[:-1]
