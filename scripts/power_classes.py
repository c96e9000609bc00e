import argparse
import csv
import re
from collections import defaultdict

from layout_db import classify, read_verilog

COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def cell_class(name, master, kind, buffers):
    if master.startswith("RM_IHPSG13"):
        return "macros"
    if kind == "clock tree" or re.match(r"sg13g2_(s?lgcp)", master):
        return "clock tree"
    if kind == "synthesis":
        return "registers" if re.match(r"sg13g2_s?df", master) else "logic from synthesis"
    if kind == "repair":
        return "repair buffers, " + buffers.get(name, "no root")
    return {"hold": "hold buffers", "port": "port buffers", "tie": "tie cells", "spare": "spare cells"}.get(
        kind, "decap, fill and diodes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power table")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--buffers", required=True, help="per-buffer table with root nets")
    options = parser.parse_args()

    synth_cells, _, _ = read_verilog(options.netlist)
    groups = {}
    lanes = {}
    with open(options.buffers) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            groups[row["instance"]] = row["group"]
            lanes[row["instance"]] = row["root_net"]

    by_class = defaultdict(lambda: [0.0] * 4)
    by_lane = defaultdict(lambda: [0.0] * 4)
    with open(options.power) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, master = row["instance"], row["cell"]
            label = cell_class(name, master, classify(name, master, synth_cells), groups)
            values = [float(row[column]) for column in COLUMNS]
            for index, value in enumerate(values):
                by_class[label][index] += value
            owner = lanes.get(name, name)
            match = re.match(r"(?:clkbuf_.*_)?gen_lane[\[_](\d)", owner)
            lane = f"lane {match.group(1)}" if match else "outside the lanes"
            for index, value in enumerate(values):
                by_lane[lane][index] += value

    for title, table in (("class", by_class), ("lane", by_lane)):
        print(f"{title};internal_mw;switching_mw;leakage_mw;total_mw")
        for label, values in sorted(table.items(), key=lambda item: -item[1][3]):
            print(label, *(f"{value * 1e3:.3f}" for value in values), sep=";")
        totals = [sum(values[index] for values in table.values()) for index in range(4)]
        print("total", *(f"{value * 1e3:.3f}" for value in totals), sep=";")
        print()


main()
