"""Copy a flat netlist from stdin with the named output ports made plain wires."""

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
kept = [port for port in header[1].split(",") if port.strip() not in names]
text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]
for name in names:
    text = re.sub(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text, flags=re.M)
sys.stdout.write(text)
