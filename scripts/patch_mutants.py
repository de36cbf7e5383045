#!/usr/bin/env python3
"""List the sign-off's mutants that fall on lines a patch adds or changes."""

import argparse
import csv
import re
import sys


def patched_lines(patch_path):
    lines = {}
    current = None
    new_line = 0
    with open(patch_path) as patch:
        for text in patch:
            if text.startswith("+++ "):
                current = re.sub(r"^\+\+\+ [ab]/", "", text.split("\t")[0].strip())
                lines.setdefault(current, set())
                continue
            hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", text)
            if hunk:
                new_line = int(hunk.group(1))
                continue
            if current is None or text.startswith("--- "):
                continue
            if text.startswith("+"):
                lines[current].add(new_line)
                new_line += 1
            elif text.startswith(" "):
                new_line += 1
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--mutants", required=True, help="mutants.csv of the sign-off's mutants check")
    args = parser.parse_args()

    lines = patched_lines(args.patch)
    if not any(lines.values()):
        sys.exit(f"patch_mutants: no added lines in {args.patch}")
    total = 0
    on_patch = []
    with open(args.mutants, newline="") as table:
        for row in csv.DictReader(table):
            total += 1
            place = re.match(r"^(\S+?):(\d+):", row["change"])
            if not place:
                sys.exit(f"patch_mutants: no place in mutant {row['number']}: {row['change']}")
            # the mutants name the patched copy of a file by any path that ends in the patch's
            path = place.group(1)
            for patched, numbers in lines.items():
                if (path == patched or path.endswith("/" + patched)) and int(place.group(2)) in numbers:
                    on_patch.append(row)
    if total == 0:
        sys.exit(f"patch_mutants: no mutants in {args.mutants}")
    for row in on_patch:
        print(f"{row['number']:>4} {row['draw']:<8} {row['verdict']:<10} {row['run']:<28} {row['change']}")
    print(f"{len(on_patch)} of {total} mutants on the patch's {sum(len(v) for v in lines.values())} added lines")


if __name__ == "__main__":
    main()
