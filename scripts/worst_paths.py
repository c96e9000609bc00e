import argparse
import os
import re
import sys

MODES = ["func", "shift", "bist"]
CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
PATH_TYPES = {"setup": "max", "hold": "min"}
ASYNCHRONOUS = {"setup": "recovery", "hold": "removal"}
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
ARRIVAL = re.compile(r"\s[\^v] (\S+) \(\S+\)\s*$")
# At 140 MHz the timer finds no common period of clk_core and another clock
# and says so ahead of the paths; those crossings are bounded by
# set_max_delay, so the warning changes no path.
COMMON_PERIOD = re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.$")


class ReportError(Exception):
    pass


def field(lines, name):
    for number, line in enumerate(lines):
        if line.startswith(name + ":"):
            value = line[len(name) + 1:].strip()
            # pin name, then its description on the same or the next line
            if "(" not in value and number + 1 < len(lines) and lines[number + 1].lstrip().startswith("("):
                value += " " + lines[number + 1].strip()
            return value
    return None


def read_paths(path, check):
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    blocks = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("Startpoint:"):
            blocks.append((number, []))
        elif not blocks and line.strip() and not COMMON_PERIOD.match(line):
            raise ReportError(f"{path}:{number}: text before the first path: {line.rstrip()}")
        if blocks:
            blocks[-1][1].append(line.rstrip("\n"))
    if not blocks:
        raise ReportError(f"{path}: no paths")

    paths = []
    for number, lines in blocks:
        start = field(lines, "Startpoint")
        end = field(lines, "Endpoint")
        group = field(lines, "Path Group")
        path_type = field(lines, "Path Type")
        slacks = [SLACK.match(line) for line in lines if SLACK.match(line)]
        if not start or not end or not group or len(slacks) != 1:
            raise ReportError(f"{path}:{number}: path without Startpoint, Endpoint, Path Group or one slack line")

        # A macro is one endpoint instance with many data pins, so paths are told apart by the pin.
        arrivals = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
        pin = ARRIVAL.search(lines[arrivals[0] - 1]) if arrivals and arrivals[0] > 0 else None
        if not pin or not pin.group(1).startswith(end.split(" (")[0]):
            raise ReportError(f"{path}:{number}: no endpoint pin before the data arrival time")
        if path_type != PATH_TYPES[check]:
            raise ReportError(f"{path}:{number}: path type {path_type} in a {check} report")
        kind = ASYNCHRONOUS[check] if f"({ASYNCHRONOUS[check]} check" in end else check
        if group == "asynchronous" and kind == check:
            raise ReportError(f"{path}:{number}: asynchronous path without a {ASYNCHRONOUS[check]} check")
        paths.append({"start": start.split(" (")[0], "end": pin.group(1), "group": group,
                      "check": kind, "slack": float(slacks[0].group(1))})
    return paths


def worst(paths, count):
    by_endpoint = {}
    for path in paths:
        if path["end"] not in by_endpoint or path["slack"] < by_endpoint[path["end"]]["slack"]:
            by_endpoint[path["end"]] = path
    return sorted(by_endpoint.values(), key=lambda path: path["slack"])[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="build/signoff/frd")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    rows = []
    try:
        for mode in MODES:
            for check, corner in CORNERS.items():
                report = os.path.join(arguments.folder, "timing", mode, corner, check + ".rpt")
                for path in worst(read_paths(report, check), arguments.count):
                    rows.append([mode, corner, path["check"], path["group"], path["start"], path["end"],
                                 f"{path['slack']:.4f}"])
    except (ReportError, OSError) as error:
        print(f"worst paths: FAIL {error}", file=sys.stderr)
        return 1

    # List table
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Mode", "Corner", "Check", "Path group", "Startpoint", "Endpoint", "Slack (ns)"]
    for row in [header] + [[*row[:4], f"``{row[4]}``", f"``{row[5]}``", row[6]] for row in rows]:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
