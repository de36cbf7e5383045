#!/usr/bin/env python3
import argparse
import sys


def slacks(path):
    found = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack":
            found[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
    if not found:
        sys.exit(f"compare_interfaces: no slack in {path}")
    return found


# lines of CORNER INTERFACE CHECK REASON; blank lines and lines from # on are skipped
def known_differences(path):
    known = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split(None, 3)
        if not words:
            continue
        if len(words) < 4:
            sys.exit(f"compare_interfaces: {path}:{number}: give the corner, interface, check and the cause")
        known[tuple(words[:3])] = words[3].strip()
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-ps", type=float, default=20.0)
    parser.add_argument("--known", help="differences over the limit whose cause is known")
    parser.add_argument("pairs", nargs="+", help="CORNER:FLAT.tsv:MODEL.tsv")
    args = parser.parse_args()

    known = known_differences(args.known) if args.known else {}
    unused = set(known)
    failed = 0
    print(f"{'corner':6} {'interface':13} {'check':5} {'views':>8} {'flat':>8} {'diff ps':>8}")
    for pair in args.pairs:
        corner, flat_path, model_path = pair.split(":")
        flat, model = slacks(flat_path), slacks(model_path)
        if set(flat) != set(model):
            failed += 1
            print(f"{corner}: the flat and the model runs report different interfaces  FAIL")
        for key in flat:
            views, reference = model.get(key), flat[key]
            if views is None and reference is None:
                continue
            if views is None or reference is None:
                failed += 1
                print(f"{corner:6} {key[0]:13} {key[1]:5} {views!s:>8} {reference!s:>8}  FAIL: timed on one side only")
                continue
            difference = (views - reference) * 1000
            verdict = ""
            if abs(difference) > args.limit_ps:
                reason = known.get((corner, *key))
                unused.discard((corner, *key))
                verdict = f"  known: {reason}" if reason else "  FAIL"
                failed += not reason
            print(f"{corner:6} {key[0]:13} {key[1]:5} {views:8.4f} {reference:8.4f} {difference:8.1f}{verdict}")

    # an entry that no longer differs is taken off the list, so that it can't hide a later change
    for entry in sorted(unused):
        failed += 1
        print(f"{' '.join(entry)}: listed as a known difference, but within {args.limit_ps:g} ps or not timed  FAIL")
    if failed:
        sys.exit(f"compare_interfaces: FAIL, {failed} differences over {args.limit_ps:g} ps or stale entries")
    print(f"compare_interfaces: every interface within {args.limit_ps:g} ps of the flat timing or a known difference")


if __name__ == "__main__":
    main()
