import argparse
import math
from collections import Counter

from layout_db import net_pins, read_lef, read_verilog

CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
BINS = [(1, 1), (2, 2), (3, 4), (5, 8), (9, 16), (17, 32), (33, 64), (65, 128), (129, 512), (513, 4096), (4097, 10**6)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=["scan_en", "test_mode"], help="nets held by case analysis")
    parser.add_argument("--limit", type=int, default=8)
    options = parser.parse_args()

    masters = read_lef(options.lef)
    cells, ports, _ = read_verilog(options.netlist)
    drivers, sinks = net_pins(cells, masters)
    fanout = Counter({net: len(pins) for net, pins in sinks.items()})
    for port, direction in ports.items():
        if direction == "output":
            fanout[port] += 1

    clocks = {net for net, pins in sinks.items() if any(pin in CLOCK_PINS for _, pin in pins)}
    constants = {net for net, (inst, _) in drivers.items() if cells[inst][0].startswith("sg13g2_tie")}
    held = set(options.held) | {net for net, (inst, pin) in drivers.items()
                                if pin == "Q" and ("bist_en_q" in inst or "bist_clk_sel_q" in inst)}

    # FANOUT HISTOGRAM
    def floor(nets):
        return sum(math.ceil((fanout[net] - options.limit) / (options.limit - 1))
                   for net in nets if fanout[net] > options.limit)

    groups = {
        "clock nets": clocks,
        "held by case analysis": held - clocks,
        "tie cell outputs": constants - clocks - held,
    }
    groups["other nets"] = set(fanout) - clocks - held - constants
    print("fanout;" + ";".join(groups))
    for low, high in BINS:
        counts = [sum(low <= fanout[net] <= high for net in nets) for nets in groups.values()]
        print(f"{low}-{high};" + ";".join(map(str, counts)))
    print("floor of buffers;" + ";".join(str(floor(nets)) for nets in groups.values()))

    # Placement drops the buffers of synthesis, so its trees start from the
    # fanout through them.
    def through(net):
        total = 0
        for inst, _ in sinks.get(net, []):
            master, pins = cells[inst]
            total += through(pins["X"]) if master.startswith("sg13g2_buf") else 1
        return total + (ports.get(net) == "output")

    buffered = {net for net, (inst, _) in drivers.items() if cells[inst][0].startswith("sg13g2_buf")}
    collapsed = Counter({net: through(net) for net in fanout if net not in buffered})
    fanout = collapsed
    print("floor through synthesis buffers;" + ";".join(str(floor(nets - buffered)) for nets in groups.values()))
    print("nets over the limit through synthesis buffers;" +
          ";".join(str(sum(collapsed[net] > options.limit for net in nets - buffered)) for nets in groups.values()))

    print("\nheld or constant nets over the limit")
    for net in sorted((held | constants) - clocks, key=lambda net: -fanout[net]):
        if fanout[net] > options.limit:
            print(f"{net};{fanout[net]}")
    print("\nwidest other nets")
    for net in sorted(groups["other nets"], key=lambda net: -fanout[net])[:15]:
        print(f"{net};{fanout[net]};{drivers[net][0] if net in drivers else 'port'}")


main()
