import argparse
import re
from collections import Counter, defaultdict

from layout_db import Layout, classify, net_pins, prefix, read_components, read_lef, read_verilog

CARRIED = {"repair", "hold", "port"}

# ROOT NET GROUPS
RESET_PORTS = {"rst_core_n", "rst_fr_n", "jtag_trst_n"}
MULTIPLIER_OPERANDS = r"u_datapath/.*(flux|ramp|magnitude|cos_h|sin_h|amplitude|shape_d|gradient_d|error_q)"
MACRO_PINS = [
    ("memory address", r"ADDR"),
    ("memory data-in and bit masks", r"DIN|BM"),
    ("memory enables", r"WEN|REN|MEN|BIST_EN|DLY"),
]


class Grouping:
    """Names the group of a root net from its driver, its sinks and its name."""

    def __init__(self, cells, ports, masters):
        self.cells = cells
        self.ports = ports
        self.driver, self.sinks = net_pins(cells, masters)

    def leaves(self, net, seen=None):
        found = []
        for inst, pin in self.sinks.get(net, []):
            master, pins = self.cells[inst]
            if master.startswith("sg13g2_buf"):
                found += self.leaves(pins["X"])
            else:
                found.append((master, pin))
        if self.ports.get(net) == "output":
            found.append(("PORT", net))
        return found

    def fanout(self, net):
        return len(self.leaves(net))

    def group(self, net):
        if net in ("scan_en", "test_mode"):
            return net.replace("_", " ").replace("en", "enable")
        if net in RESET_PORTS:
            return "resets"
        if re.match(r"clk_|jtag_tck|axi_aclk", net):
            return "clocks and clock gate enables"
        source = self.driver.get(net)
        master = self.cells[source[0]][0] if source else ""
        inputs = set(self.cells[source[0]][1].values()) if source else set()
        if master.startswith("sg13g2_tie"):
            return "constants"
        if master.startswith("RM_IHPSG13"):
            return "memory read data"
        leaves = self.leaves(net)
        pins = Counter(pin for _, pin in leaves)
        total = max(len(leaves), 1)
        if (pins["RESET_B"] + pins["SET_B"]) / total >= 0.5 or inputs & RESET_PORTS:
            return "resets"
        if any(master.startswith(("sg13g2_lgcp", "sg13g2_slgcp")) and pin == "GATE" for master, pin in leaves):
            return "clocks and clock gate enables"
        macro = [pin for master, pin in leaves if master.startswith("RM_IHPSG13")]
        if len(macro) / total >= 0.5:
            for label, pattern in MACRO_PINS:
                if sum(bool(re.search(pattern, pin)) for pin in macro) >= len(macro) / 2:
                    return label
        name = source[0] if source and re.match(r"_\d+_$", net.split("/")[-1]) else net
        if net.startswith("ch_"):
            return "lane inputs (ch_*)"
        if any(master == "PORT" and pin.startswith("tc_") for master, pin in leaves):
            return "lane outputs (tc_*)"
        if re.search(r"cfg_run|lane_en|run_q|paused|running", name):
            return "lane enables and run"
        if re.search(MULTIPLIER_OPERANDS, name):
            return "multiplier operands"
        for label, pattern in [("register block", r"^(u_regs/|axi_)"), ("framer", r"^(u_framer/|fr_)"),
                               ("memory BIST", r"u_mbist/|u_bist/"), ("test access port", r"^u_tap/"),
                               ("other, lane datapath", r"u_datapath/"), ("other, lane control", r"^gen_lane")]:
            if re.search(pattern, name):
                return label
        return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--buffers", help="per-buffer table to write")
    parser.add_argument("--top", type=int, default=30)
    options = parser.parse_args()

    masters = read_lef(options.lef)
    stages = dict(options.stage)
    last = list(stages)[-1]
    layout = Layout(stages[last], masters)
    synth_cells, ports, _ = read_verilog(options.netlist)
    _, synth_sinks = net_pins(synth_cells, masters)
    grouping = Grouping(synth_cells, ports, masters)
    group_of = grouping.group

    first_stage = {}
    for stage, path in stages.items():
        cells = layout.cells if stage == last else read_components(path)
        for name in cells:
            first_stage.setdefault(name, stage)

    kind = {name: classify(name, master, synth_cells) for name, (master, _, _) in layout.cells.items()}
    buffers = [name for name in layout.cells if kind[name] in CARRIED]

    # Names count up through a run, so a timing rebuffer numbered below the
    # stage's first design-rule buffer came from timing-driven placement.
    def index(name):
        return int(re.search(r"(\d+)$", name).group(1))

    rule_start = {}
    for name in buffers:
        if prefix(name) in ("fanout", "load_slew", "max_cap", "max_length"):
            stage = first_stage[name]
            rule_start[stage] = min(rule_start.get(stage, index(name)), index(name))

    def step(name):
        stage = first_stage[name]
        if kind[name] != "repair":
            return f"{stage} {kind[name]}"
        if prefix(name) in ("fanout", "load_slew", "max_cap", "max_length"):
            return f"{stage} design rules ({prefix(name)})"
        if stage == "placed" and index(name) < rule_start.get(stage, 0):
            return "placed timing-driven placement"
        return f"{stage} setup repair ({prefix(name)})"

    # 1a: STEP, PREFIX AND MASTER
    table = Counter()
    area = Counter()
    for name in buffers:
        key = (kind[name], first_stage[name], prefix(name), layout.cells[name][0])
        table[key] += 1
        area[key] += layout.area(name)
    print("class stage prefix master count area_um2")
    for key in sorted(table):
        print(*key, table[key], f"{area[key]:.1f}")
    numbers = defaultdict(list)
    for name in buffers:
        match = re.search(r"(\d+)$", name)
        if match and kind[name] != "port":
            numbers[(first_stage[name], prefix(name))].append(int(match.group(1)))
    print("\nstage prefix count lowest_index highest_index")
    for key in sorted(numbers, key=lambda key: min(numbers[key])):
        print(*key, len(numbers[key]), min(numbers[key]), max(numbers[key]))

    removed = Counter()
    removed_area = Counter()
    for name, (master, _) in synth_cells.items():
        if name not in layout.cells:
            removed[master] += 1
            removed_area[master] += masters[master]["width"] * masters[master]["height"]
    print("\nsynthesis cells gone from the last stage;master;count;area_um2")
    for master, count in removed.most_common():
        print("", master, count, f"{removed_area[master]:.1f}", sep=";")

    # 1c: ROOT NETS
    def root(name):
        inst = name
        while True:
            inputs = layout.inputs(inst)
            if len(inputs) != 1:
                return (inst, None)
            net = layout.pin_net[inst][inputs[0]]
            source = layout.driver.get(net)
            if source is None:
                return ("NET", net)
            if source[0] == "PIN" or kind[source[0]] not in CARRIED:
                return source
            inst = source[0]

    def synth_net(source):
        inst, pin = source
        if inst == "PIN":
            return pin
        if inst in synth_cells and pin in synth_cells[inst][1]:
            return synth_cells[inst][1][pin]
        if inst == "NET":
            return pin
        return layout.pin_net[inst].get(pin, inst)

    def leaves(net):
        found = []
        for inst, pin in layout.sinks(net):
            if inst != "PIN" and kind[inst] in CARRIED:
                found += leaves(layout.output_net(inst))
            else:
                found.append((inst, pin))
        return found

    def synth_fanout(net):
        count = 0
        for inst, pin in synth_sinks.get(net, []):
            if synth_cells[inst][0].startswith("sg13g2_buf"):
                count += synth_fanout(synth_cells[inst][1]["X"])
            else:
                count += 1
        return count + (ports.get(net) == "output")

    def tree_net(source):
        inst, pin = source
        if inst == "NET":
            return pin
        if inst == "PIN":
            return next((net for net, driver in layout.driver.items() if driver == source), None)
        return layout.pin_net[inst].get(pin)

    trees = {}

    def tree(source):
        if source not in trees:
            net = tree_net(source)
            points = [layout.centre(leaf) for leaf, _ in leaves(net) if leaf != "PIN"] if net else []
            span = (0.0, 0.0)
            if points:
                span = (max(x for x, _ in points) - min(x for x, _ in points),
                        max(y for _, y in points) - min(y for _, y in points))
            trees[source] = (len(points), span)
        return trees[source]

    roots = {}
    for name in buffers:
        source = root(name)
        roots[name] = (source, synth_net(source))

    steps = Counter()
    step_area = Counter()
    for name in buffers:
        wide = "over 8" if tree(roots[name][0])[0] > 8 else "8 or less"
        steps[(step(name), wide)] += 1
        step_area[(step(name), wide)] += layout.area(name)
    print("\nstep;root fanout;count;area_um2")
    for key in sorted(steps):
        print(*key, steps[key], f"{step_area[key]:.1f}", sep=";")

    by_group = Counter()
    group_area = Counter()
    by_root = Counter()
    root_source = {}
    for name, (source, net) in roots.items():
        if kind[name] != "repair":
            continue
        by_group[group_of(net)] += 1
        group_area[group_of(net)] += layout.area(name)
        by_root[net] += 1
        root_source[net] = source
    floor = Counter()
    for net, source in root_source.items():
        fanout = tree(source)[0]
        if fanout > 8:
            floor[group_of(net)] += -(-(fanout - 8) // 7)
    print("\ngroup;repair_buffers;area_um2;root_nets;fanout_floor")
    nets_in = Counter(group_of(net) for net in by_root)
    for label, count in by_group.most_common():
        print(f"{label};{count};{group_area[label]:.1f};{nets_in[label]};{floor[label]}")

    print("\nroot_net;synth_fanout;synth_fanout_through_buffers;layout_fanout;repair_buffers;span_x_um;span_y_um;group")
    for net, count in by_root.most_common(options.top):
        fanout, span = tree(root_source[net])
        print(net, len(synth_sinks.get(net, [])), grouping.fanout(net), fanout, count,
              f"{span[0]:.0f}", f"{span[1]:.0f}", group_of(net), sep=";")

    if options.buffers:
        with open(options.buffers, "w") as table:
            print("instance\tclass\tstep\tprefix\tmaster\tarea_um2\troot_net\tgroup", file=table)
            for name in buffers:
                net = roots[name][1]
                print(name, kind[name], step(name), prefix(name), layout.cells[name][0],
                      f"{layout.area(name):.4f}", net, group_of(net), sep="\t", file=table)


main()
