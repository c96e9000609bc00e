"""Hold a floorplanned or placed layout and the flow's settings to the floorplan and scan targets.

Run with the OpenROAD Python interpreter:
    openroad -python -exit scripts/check_floorplan.py -- LAYOUT.def [--stage floorplan|placed]
Every failed rule prints FAIL and the script exits 1; a rule that cannot be evaluated fails too.
"""

import argparse
import os
import re
import sys

import odb

LANES = 6
ASPECT = 1.3
UTILIZATION = 0.62
HALO_UM = 20.0
TOP_SIGNAL_LAYER = "TopMetal1"
SCAN_CHAINS = 16
MACRO_PATTERN = re.compile(r"^gen_lane\[(\d+)\]\.u_lane/u_(ref|state_a|state_b|result)_ram/u_macro$")
# Role: (column, orientation on even lanes, orientation on odd lanes)
MACRO_PLAN = {
    "ref": (0, {"MX"}, {"MX"}),
    "state_a": (0, {"R0"}, {"R0"}),
    "state_b": (1, {"R0"}, {"MX"}),
    "result": (2, {"R0"}, {"MX"}),
}
NORTH_PORTS = re.compile(r"^(axi_|clk_|rst_|jtag_|test_mode|scan_)")
EAST_PORTS = re.compile(r"^(tc_|fr_)")
WEST_PORTS = re.compile(r"^ch_")
# The TAP and its reset synchronizer run on jtag_tck and stay out of scan.
TAP_DOMAIN = re.compile(r"^(u_tap/|u_clkrst/u_tck_reset_sync/)")
PENDING = "signoff/pending"
LANE_WIDTH = {"valid": 1, "frame_start": 1, "channel": 8, "sample": 16, "phase": 16}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--flow", default="flow")
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    return parser.parse_args(arguments)


class Checker:
    """Counts failed rules; a rule listed in signoff/pending as floorplan/RULE is open, not failed."""

    def __init__(self):
        self.failures = 0
        self.listed = set()
        if os.path.exists(PENDING):
            for line in open(PENDING):
                key = line.split()[0] if line.split() else ""
                if key.startswith("floorplan/"):
                    self.listed.add(key[len("floorplan/"):])
        self.seen_open = set()

    def rule(self, name, passed, detail):
        if passed:
            print(f"pass {name}: {detail}")
        elif name in self.listed:
            print(f"OPEN {name}: {detail} (listed in {PENDING})")
            self.seen_open.add(name)
        else:
            print(f"FAIL {name}: {detail}")
            self.failures += 1

    def finish(self, stage):
        if stage == "placed":
            for name in sorted(self.listed - self.seen_open):
                print(f"FAIL pending/floorplan/{name}: listed in {PENDING} but it does not fail")
                self.failures += 1


def view(name):
    """The reference platform's LEF where it has one, as the flow reads it, else the kit's."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", name)
    if os.path.exists(platform):
        return platform
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    for folder in ("sg13g2_stdcell", "sg13g2_sram"):
        path = os.path.join(kit, folder, "lef", name)
        if os.path.exists(path):
            return path
    raise FileNotFoundError(name)


def read_layout(path):
    database = odb.dbDatabase.create()
    names = ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [
        master + ".lef" for master in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                                       "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    for name in names:
        odb.read_lef(database, view(name))
    odb.read_def(database.getTech(), path)
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(check, block, core):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    check.rule("outline/aspect", abs(width / height - ASPECT) <= 0.005 * ASPECT,
               f"die {width:.2f} x {height:.2f} um, aspect {width / height:.4f} against {ASPECT}")
    slice_height = um(block, core.dy()) / LANES
    check.rule("outline/slices", slice_height > 118.78 + 136.97 + 60.0,
               f"lane slice {slice_height:.2f} um holds both west-column macros and a channel")


def check_utilization(check, block, core, stage):
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not master.isFiller() and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += area
    core_area = um(block, core.dx()) * um(block, core.dy())
    utilization = (cell_area + macro_area) / core_area
    if stage == "floorplan":
        # The outline was sized for 62% at the RTL freeze and is kept since,
        # so a smaller netlist starts below it, and a larger one may not
        # start over it.
        check.rule("utilization/start", utilization <= UTILIZATION + 0.005,
                   f"{100 * utilization:.2f}% at the floorplan, at most {100 * UTILIZATION:.0f}%")
    else:
        check.rule("utilization/placed", utilization < 0.80,
                   f"{100 * utilization:.2f}% after placement and repair")
    print(f"figure cell_area_um2 {cell_area:.0f} macro_area_um2 {macro_area:.0f} core_area_um2 {core_area:.0f}")


def check_macros(check, block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.rule("macros/count", len(macros) == 4 * LANES, f"{len(macros)} macros against {4 * LANES}")
    slice_height = core.dy() / LANES
    columns = {}
    for inst in macros:
        match = MACRO_PATTERN.match(inst.getName().replace("\\", ""))
        if not match:
            check.rule("macros/name", False, f"{inst.getName()} belongs to no lane")
            continue
        lane, role = int(match[1]), match[2]
        column, even, odd = MACRO_PLAN[role]
        box = inst.getBBox()
        orient = inst.getOrient()
        allowed = even if lane % 2 == 0 else odd
        check.rule(f"macros/orientation/{inst.getName()}", orient in allowed,
                   f"{orient}, planned {'/'.join(sorted(allowed))}")
        low = core.yMin() + lane * slice_height
        inside = box.yMin() >= low - 1 and box.yMax() <= low + slice_height + 1
        check.rule(f"macros/slice/{inst.getName()}", inside,
                   f"y {um(block, box.yMin()):.2f} to {um(block, box.yMax()):.2f} um within lane {lane}'s slice")
        columns.setdefault(column, []).append((box.xMin(), box.xMax(), inst.getName()))
        status = inst.getPlacementStatus()
        check.rule(f"macros/fixed/{inst.getName()}", status in ("FIRM", "LOCKED", "COVER"), f"status {status}")
    if len(columns) == 3:
        ordered = all(max(x[1] for x in columns[index]) < min(x[0] for x in columns[index + 1]) for index in range(2))
        check.rule("macros/columns", ordered, "reference and state A west, state B middle, results east, not overlapping")
    else:
        check.rule("macros/columns", False, f"{len(columns)} columns found")


def check_keepouts(check, block):
    dbu = block.getDbUnitsPerMicron()
    halo = int(HALO_UM * dbu) - 1
    zones = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        pins_down = inst.getOrient() == "R0"
        zones.append((box.xMin() - halo, box.yMin() - (halo if pins_down else 0),
                      box.xMax() + halo, box.yMax() + (0 if pins_down else halo), inst.getName()))
    blocked = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x1, y1, x2, y2, _ in zones:
            if box.xMax() > x1 and box.xMin() < x2 and box.yMax() > y1 and box.yMin() < y2:
                blocked += 1
                break
    check.rule("keepouts/cells", blocked == 0, f"{blocked} standard cells within {HALO_UM} um of a macro's pin edge or sides")
    rows = 0
    for row in block.getRows():
        box = row.getBBox()
        for x1, y1, x2, y2, _ in zones:
            if box.xMax() > x1 and box.xMin() < x2 and box.yMax() > y1 and box.yMin() < y2:
                rows += 1
                break
    check.rule("keepouts/rows", rows == 0, f"{rows} rows reach into a macro's keep-out")


def port_lane(name):
    match = re.match(r"^(ch|tc)_(\w+?)\[(\d+)\]$", name) or re.match(r"^(ch|tc)_(\w+)$", name)
    if not match:
        return None
    field = match[2]
    bit = int(match[3]) if match.lastindex >= 3 else 0
    return bit // LANE_WIDTH.get(field, 1)


def check_pins(check, block, core):
    die = block.getDieArea()
    slice_height = core.dy() / LANES
    wrong_edge, wrong_lane, top_layer = [], [], []
    rows = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong_edge.append(f"{name} (unplaced)")
            continue
        box = boxes[0]
        if box.getTechLayer().getName() == "TopMetal2":
            top_layer.append(name)
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        edge = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "north" if box.yMax() >= die.yMax() else "south" if box.yMin() <= die.yMin() else "inside")
        expected = "west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name) else "north" if NORTH_PORTS.match(name) else "?"
        if edge != expected:
            wrong_edge.append(f"{name} on {edge}, planned {expected}")
        lane = port_lane(name)
        if lane is not None:
            low = core.yMin() + lane * slice_height
            if not low <= y <= low + slice_height:
                wrong_lane.append(name)
            bus = name.split("[")[0]
            bit = int(name.split("[")[1].rstrip("]")) if "[" in name else 0
            rows.setdefault(bus, []).append((bit, y))
    check.rule("pins/edges", not wrong_edge, f"{len(wrong_edge)} ports off their edge {wrong_edge[:5]}")
    check.rule("pins/lanes", not wrong_lane, f"{len(wrong_lane)} lane ports outside their lane's slice {wrong_lane[:5]}")
    unordered = [bus for bus, bits in rows.items() if [y for _, y in sorted(bits)] != sorted(y for _, y in bits)]
    check.rule("pins/bit_order", not unordered, f"buses out of bit order {unordered}")
    check.rule("pins/layers", not top_layer, f"{len(top_layer)} ports on TopMetal2")


def check_layers(check, block, flow):
    text = "".join(open(os.path.join(flow, name)).read() for name in sorted(os.listdir(flow)) if name.endswith(".tcl"))
    settings = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    check.rule("layers/setting", bool(settings) and all(top == TOP_SIGNAL_LAYER for _, top in settings),
               f"signal routing layers set to {settings}")
    special = [net.getName() for net in block.getNets() for swire in net.getSWires() for box in swire.getWires()
               if not box.isVia() and box.getTechLayer().getName() == "TopMetal2"]
    supply_pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
                   if box.getTechLayer().getName() == "TopMetal2"]
    special += supply_pins
    check.rule("layers/topmetal2", not special, f"{len(special)} supply shapes on TopMetal2")


def check_scan(check, block, stage):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [inst.getName() for inst in flops if inst not in scan and not TAP_DOMAIN.match(inst.getName().replace("\\", ""))]
    check.rule("scan/flops", not plain, f"{len(scan)} scan flops, {len(plain)} plain flops outside the TAP {plain[:3]}")
    tap_scan = [inst.getName() for inst in scan if TAP_DOMAIN.match(inst.getName().replace("\\", ""))]
    check.rule("scan/tap", not tap_scan, f"{len(tap_scan)} TAP registers in scan")
    if stage == "placed":
        inputs = [b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in") and b.getNet()
                  and any(True for _ in b.getNet().getITerms())]
        check.rule("scan/chains", len(inputs) == SCAN_CHAINS, f"{len(inputs)} of {SCAN_CHAINS} scan inputs drive a chain")


def main():
    arguments = parse_arguments()
    block = read_layout(arguments.layout)
    core = block.getCoreArea()
    check = Checker()
    check_outline(check, block, core)
    check_utilization(check, block, core, arguments.stage)
    check_macros(check, block, core)
    if arguments.stage == "placed":
        check_keepouts(check, block)
    check_pins(check, block, core)
    check_layers(check, block, arguments.flow)
    check_scan(check, block, arguments.stage)
    check.finish(arguments.stage)
    print(f"floorplan check: {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
