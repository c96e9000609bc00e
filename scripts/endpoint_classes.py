#!/usr/bin/env python3
"""Count timing endpoints under a slack threshold by start and end class."""

import argparse
import collections
import pathlib
import re
import sys

PORT_CLASSES = (
    ("ch_", "channelizer port"),
    ("tc_", "correction port"),
    ("axi_", "AXI4-Lite port"),
    ("fr_", "framer port"),
    ("jtag_", "TAP port"),
    ("scan_", "scan port"),
    ("rst_", "reset port"),
)


def pin_class(name, end):
    if "/" not in name:
        for prefix, label in PORT_CLASSES:
            if name.startswith(prefix):
                return label
        return "other port"
    if "/u_macro/" in name:
        return "SRAM write" if end else "SRAM read"
    if "u_bist/" in name or name.startswith("u_mbist/"):
        return "BIST"
    if name.startswith("u_regs/"):
        return "register block"
    if name.startswith("u_framer/"):
        return "framer"
    if "/u_datapath/" in name:
        return "lane datapath"
    if name.startswith("gen_lane["):
        return "lane control"
    if name.startswith("u_tap/"):
        return "TAP"
    if name.startswith("u_clkrst/"):
        return "clocks and resets"
    return "other"


def read_slacks(path, side):
    rows = []
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                raise SystemExit(f"{path}: unparsed slack row: {line.strip()}")
            check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            if check in ("recovery", "removal"):
                continue
            rows.append((slack, start, end))
    if not rows:
        raise SystemExit(f"{path}: no {side} slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="timing folder of a sign-off run (MODE/CORNER/sta.tsv)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--side", default="max", choices=("max", "min"))
    parser.add_argument("--limits", default="0,0.10", help="slack thresholds in ns")
    parser.add_argument("--worst", type=int, default=1, help="worst endpoints listed per class")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.timing) / arguments.mode / arguments.corner / "sta.tsv"
    if not path.exists():
        raise SystemExit(f"no timing table {path}")
    limits = [float(value) for value in arguments.limits.split(",")]
    rows = read_slacks(path, arguments.side)

    counts = collections.Counter()
    worst = {}
    for slack, start, end in rows:
        key = (pin_class(start, False), pin_class(end, True))
        for limit in limits:
            if slack < limit:
                counts[key, limit] += 1
        if slack < max(limits):
            worst.setdefault(key, []).append((slack, start, end))

    print(f"{path.parent}: {len(rows)} endpoints, worst {min(r[0] for r in rows):+.3f} ns")
    header = "| start | end | " + " | ".join(f"under {limit:+.2f}" for limit in limits) + " | worst (ns) |"
    print(header)
    print("|" + "---|" * (3 + len(limits)))
    for key in sorted(worst, key=lambda k: min(worst[k])[0]):
        cells = " | ".join(str(counts[key, limit]) for limit in limits)
        print(f"| {key[0]} | {key[1]} | {cells} | {min(worst[key])[0]:+.3f} |")
    totals = " | ".join(str(sum(counts[k, limit] for k in worst)) for limit in limits)
    print(f"| all | all | {totals} | |")
    for key in sorted(worst, key=lambda k: min(worst[k])[0]):
        for slack, start, end in sorted(worst[key])[: arguments.worst]:
            print(f"  {key[0]} -> {key[1]}: {slack:+.4f} {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
