import argparse
import re
from collections import Counter

from layout_db import Layout, classify, read_lef, read_verilog


def held_kind(layout, inst, pin):
    master = layout.cells[inst][0]
    if master.startswith("RM_IHPSG13"):
        return "memory " + re.sub(r"\[\d+\]$", "", pin)
    if pin in ("SCE", "SCD", "TE"):
        return "scan pin " + pin
    unit = re.sub(r"\[\d+\]", "[N]", "/".join(inst.split("/")[:-1])) or "top"
    return f"logic {unit} {pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    layout = Layout(options.layout, read_lef(options.lef))
    synth_cells, _, _ = read_verilog(options.netlist)

    kind_of = {name: classify(name, master, synth_cells) for name, (master, _, _) in layout.cells.items()}
    ties = [name for name, kind in kind_of.items() if kind == "tie"]

    def leaves(net):
        found, buffers = [], 0
        for inst, pin in layout.sinks(net):
            if inst == "PIN":
                continue
            if kind_of[inst] in ("repair", "hold", "port"):
                below, count = leaves(layout.output_net(inst))
                found += below
                buffers += count + 1
            else:
                found.append((inst, pin))
        return found, buffers

    buffered = Counter()
    buffered_pins = Counter()
    pins_per_tie = Counter()
    held = Counter()
    ties_by_kind = Counter()
    distance = Counter()
    farthest = {}
    for tie in ties:
        net = layout.output_net(tie)
        sinks, buffers = leaves(net) if net else ([], 0)
        pins_per_tie[len(sinks) if len(sinks) < 10 else "10 or more"] += 1
        if buffers:
            kind = held_kind(layout, *sinks[0])
            buffered[kind] += buffers
            buffered_pins[kind] += len(sinks)
        x, y = layout.centre(tie)
        kinds = set()
        for inst, pin in sinks:
            kind = held_kind(layout, inst, pin)
            held[kind] += 1
            kinds.add(kind)
            sink_x, sink_y = layout.centre(inst)
            if layout.cells[inst][0].startswith("RM_IHPSG13"):
                sink_x, sink_y = pin_point(layout, inst, x, y)
            length = abs(sink_x - x) + abs(sink_y - y)
            band = next(limit for limit in (5, 10, 20, 50, 100, 200, 500, 10**6) if length <= limit)
            distance[band] += 1
            farthest[kind] = max(farthest.get(kind, 0.0), length)
        for kind in kinds:
            ties_by_kind[kind] += 1

    print(f"tie cells;{len(ties)}")
    print(f"held pins;{sum(held.values())}")
    print("pins per tie;ties")
    for count, ties_count in sorted(pins_per_tie.items(), key=str):
        print(f"{count};{ties_count}")
    print("\nheld through buffers;pins;buffers")
    for kind, count in buffered.most_common():
        print(f"{kind};{buffered_pins[kind]};{count}")
    print("\nheld;pins;tie cells;farthest_um")
    for kind, count in held.most_common():
        print(f"{kind};{count};{ties_by_kind[kind]};{farthest[kind]:.0f}")
    print("\ndistance up to um;pins")
    for band in sorted(distance):
        print(f"{band};{distance[band]}")


def pin_point(layout, inst, x, y):
    # A macro is large, so the nearest point of its outline stands in for the pin.
    master, left, bottom = layout.cells[inst]
    size = layout.masters[master]
    return (min(max(x, left), left + size["width"]), min(max(y, bottom), bottom + size["height"]))


main()
