#!/usr/bin/env python3
"""Stitch scan chains into a copy of the synthesized netlist, for simulation alone.

Usage: stitch_netlist.py NETLIST OUTPUT REPORT
The chains have the layout's shape (every core and framer flop as its scan
twin, 15 chains on clk_core and one on clk_fr) but are cut in name order, and
the report has the layout's format.
"""
import argparse
import re
import sys

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
CORE_CHAINS = 15

# Cells that pass a clock on, and the input that the clock comes in on. The
# port-B clock mux is followed on its clk_fr input, which test mode selects.
CLOCK_THROUGH = {
    "sg13g2_buf_1": "A", "sg13g2_buf_2": "A", "sg13g2_buf_4": "A",
    "sg13g2_buf_8": "A", "sg13g2_buf_16": "A",
    "sg13g2_inv_1": "A", "sg13g2_inv_2": "A", "sg13g2_inv_4": "A",
    "sg13g2_inv_8": "A", "sg13g2_inv_16": "A",
    "sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK",
    "sg13g2_mux2_1": "A0", "sg13g2_mux2_2": "A0",
}
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "Q_N"}

HEADER = re.compile(r"^  (\S+) (\\\S+ |\S+) ?\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")


def read_cells(lines):
    """Yield (first line, last line, cell, name, pins) of each instance."""
    index = 0
    while index < len(lines):
        match = HEADER.match(lines[index])
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            index += 1
            continue
        first = index
        pins = {}
        index += 1
        while lines[index].strip() != ");":
            pin = PIN.match(lines[index])
            if pin:
                pins[pin.group(1)] = pin.group(2).strip()
            index += 1
        yield first, index, match.group(1), match.group(2).strip(), pins
        index += 1


def net_text(net):
    # An escaped name ends at white space, so it keeps one before a bracket.
    return net + " " if net.startswith("\\") else net


def clock_root(net, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell, pins = drivers[net]
        if cell not in CLOCK_THROUGH:
            return None
        net = pins.get(CLOCK_THROUGH[cell])
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("report")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")
    cells = list(read_cells(lines))

    drivers = {}
    scan_out_buffers = {}
    for _, _, cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, pins)
        port = re.fullmatch(r"scan_out\[(\d+)\]", pins.get("X", ""))
        if port:
            scan_out_buffers[int(port.group(1))] = name

    # CHAIN MEMBERS
    core_flops = []
    fr_flops = []
    for first, last, cell, name, pins in cells:
        if cell not in SCAN_TWIN:
            continue
        root = clock_root(pins["CLK"], drivers)
        if root == "clk_core":
            core_flops.append((name, first, last))
        elif root == "clk_fr":
            fr_flops.append((name, first, last))
        elif root != "jtag_tck":
            sys.exit(f"no clock root for {name} (clock net {pins['CLK']})")
    core_flops.sort()
    fr_flops.sort()

    chains = []
    for index in range(CORE_CHAINS):
        start = index * len(core_flops) // CORE_CHAINS
        end = (index + 1) * len(core_flops) // CORE_CHAINS
        chains.append((index, "clk_core", core_flops[start:end]))
    chains.append((CORE_CHAINS, "clk_fr", fr_flops))

    # STITCHING
    edits = {}
    extra_wires = []
    for index, _, flops in chains:
        previous = f"scan_in[{index}]"
        for name, first, last in flops:
            cell, _, _ = lines[first].strip().partition(" ")
            header = lines[first].replace(cell, SCAN_TWIN[cell], 1)
            body = lines[first + 1:last]
            q_net = None
            for position, line in enumerate(body):
                pin = PIN.match(line)
                if pin and pin.group(1) == "Q":
                    q_net = pin.group(2).strip()
                    if not q_net:
                        q_net = f"scan_net_{len(extra_wires)}"
                        extra_wires.append(q_net)
                        body[position] = f"    .Q({q_net}),"
            if q_net is None:
                sys.exit(f"{name} has no Q pin")
            if not body[-1].endswith(","):
                body[-1] += ","
            body += [f"    .SCD({net_text(previous)}),", "    .SCE(scan_en)"]
            edits[first] = (last, [header] + body)
            previous = q_net
        buffer_name = scan_out_buffers[index]
        for first, last, _, name, pins in cells:
            if name == buffer_name:
                body = [re.sub(r"\.A\(.*\)", lambda _: f".A({net_text(previous)})", line) for line in lines[first:last]]
                edits[first] = (last, body)
                break

    with open(args.output, "w") as handle:
        index = 0
        while index < len(lines):
            if index in edits:
                last, body = edits[index]
                handle.write("\n".join(body) + "\n")
                index = last
                continue
            handle.write(lines[index] + "\n")
            if lines[index].startswith("  output [15:0] scan_out;"):
                for wire in extra_wires:
                    handle.write(f"  wire {wire};\n")
            index += 1

    with open(args.report, "w") as handle:
        handle.write(f"{'chain':<6} {'clock':<9} {'length':>7}  first register / last register\n")
        for index, clock, flops in chains:
            handle.write(f"{index:<6d} {clock:<9} {len(flops):7d}  {flops[0][0]} / {flops[-1][0]}\n")
    print(f"{len(core_flops)} clk_core and {len(fr_flops)} clk_fr flops in {len(chains)} chains")


if __name__ == "__main__":
    main()
