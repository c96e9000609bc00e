"""Hold the final layout's decap and spare cells to the specification.

Reads reports/physical.txt, which the flow's final stage writes from the
layout: decap at least 4% of the standard-cell area, spare-cell groups of at
least 2% of it, and no point of the core farther than 250 um from a group.

    python3 scripts/check_physical.py build/flow/reports/physical.txt
"""

import sys

RULES = [
    ("decap_pct", lambda value: value >= 4.0, "decap of at least 4% of the standard-cell area"),
    ("spare_pct", lambda value: value >= 2.0, "spare-cell groups of at least 2% of the cell area"),
    ("spare_farthest_um", lambda value: value <= 250.0, "no point of the core farther than 250 um from a spare group"),
]


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports/physical.txt"
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            values[words[0]] = float(words[1])
        except (IndexError, ValueError):
            print(f"FAIL unparsed line {number} of {path}: {line}")
            return 1
    failures = 0
    for name, test, meaning in RULES:
        if name not in values:
            print(f"FAIL {name}: missing from {path}")
            failures += 1
        elif test(values[name]):
            print(f"pass {name} {values[name]:g}: {meaning}")
        else:
            print(f"FAIL {name} {values[name]:g}: {meaning}")
            failures += 1
    print(f"physical check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
