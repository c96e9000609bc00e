#!/usr/bin/env python3
"""Copy a flat netlist with the cell of one instance replaced."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name as the netlist spells it, escaped names with their backslash")
    parser.add_argument("cell", help="module that takes its place, with the same ports")
    parser.add_argument("output")
    args = parser.parse_args()

    found = 0
    with open(args.netlist) as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            # The header may carry the first pin, as the layout's netlists do.
            if len(words) >= 3 and words[1] == args.instance and words[2].startswith("("):
                indent = line[: len(line) - len(line.lstrip())]
                line = indent + args.cell + line.lstrip()[len(words[0]):]
                found += 1
            target.write(line)
    if found != 1:
        sys.exit(f"{args.instance}: {found} instances in {args.netlist}, expected one")


if __name__ == "__main__":
    main()
