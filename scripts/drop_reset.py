#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Remove the reset value of one register from a copy of an RTL file.")
parser.add_argument("file", help="the copy, edited in place")
parser.add_argument("register")
args = parser.parse_args()

lines = open(args.file).read().split("\n")
assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=")
reset_branch = re.compile(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)")

# the first assignment of the register inside an if (!rst...) branch
branch_open = False
for number, line in enumerate(lines):
    if reset_branch.search(line):
        branch_open = True
    elif re.search(r"\bend\s+else\b", line):
        branch_open = False
    elif branch_open and assignment.match(line):
        print(f"drop_reset: {args.file}:{number + 1}: removed '{line.strip()}'")
        del lines[number]
        open(args.file, "w").write("\n".join(lines))
        sys.exit(0)
sys.exit(f"drop_reset: no reset assignment of {args.register} in {args.file}")
