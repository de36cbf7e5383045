#!/usr/bin/env python3
import sys


def figures(path):
    found = {}
    try:
        for line in open(path + ".tsv"):
            words = line.split()
            found[words[0]] = [float(word) for word in words[1:]]
    except OSError:
        pass
    return found


def main():
    failed = 0
    for entry in sys.argv[1:]:
        mode, original_path, written_path = entry.split(":")
        original, written = figures(original_path), figures(written_path)
        problems = []
        log = open(written_path + ".log").read()
        for line in log.splitlines():
            if ("Error" in line or "Warning" in line) and "SPEF" not in line.upper() and "spef" not in line:
                problems.append(line.strip())
        if not written or not original:
            problems.append("the timer ended without figures")
        else:
            for check in ("setup", "hold"):
                if written[check][0] == 0:
                    problems.append(f"no {check} path is constrained")
                elif abs(written[check][1] - original[check][1]) > 0.001:
                    problems.append(f"worst {check} {written[check][1]:.4f} ns, the original gives {original[check][1]:.4f}")
            if written["unconstrained"][0] > original["unconstrained"][0]:
                problems.append(f"{written['unconstrained'][0]:g} unconstrained endpoints, the original has "
                                f"{original['unconstrained'][0]:g}")
            if written["clocks"] != original["clocks"]:
                problems.append("the clocks differ")
        for problem in problems[:10]:
            print(f"check_sdc {mode}: {problem}")
        if problems:
            failed += 1
        else:
            print(f"check_sdc {mode}: setup {written['setup'][1]:.4f} ns and hold {written['hold'][1]:.4f} ns as the original, "
                  f"{written['unconstrained'][0]:g} unconstrained endpoints")
    if failed:
        sys.exit(f"check_sdc: FAIL in {failed} modes")


if __name__ == "__main__":
    main()
