#!/usr/bin/env python3
import argparse
import sys

COMMENT = {".lib": ("/* ", " */"), ".lef": ("# ", "")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    # The writer's own first line names its version, which would change a committed view with no change of content.
    for path in args.views:
        start, end = COMMENT[path[path.rindex("."):]]
        lines = open(path).read().split("\n")
        if not lines[0].startswith(start + "generated-by:"):
            sys.exit(f"view_header: {path} does not start with the writer's comment")
        lines[0] = f"{start}written by make {args.target} from the routed layout{end}"
        open(path, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
