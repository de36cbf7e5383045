#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire, for the equivalence job."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_port: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {port} is not a port of {source}")
kept = ",".join(f"\n    {name}" for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port} in {source}")
open(target, "w").write(text)
