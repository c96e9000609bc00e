import argparse
import re
import sys
from collections import Counter

# Instance name patterns of the cells that the flow adds, first match wins.
ADDED = [
    ("spare cells", r"^spare_"),
    ("control trees", r"^control_tree_"),
    ("decap", r"^DECAP_"),
    ("fill", r"^FILLER_"),
    ("antenna diodes", r"^ANTENNA_"),
    ("clock tree", r"^(clkbuf_|macro_clock_|axi_aclk_tap_(buffer|repeater)|port_b_delay_|port_b_select_buffer)"),
    ("hold buffers", r"^hold\d+$"),
    ("setup and load repair", r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|gate_clone|wire)\d+$"),
    ("port buffers", r"^(input\d+|output\d+|scan_in_buffer_\d+)$"),
]


def components(def_path):
    listing = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                listing = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if listing and line.lstrip().startswith("- "):
                fields = line.split()
                yield fields[1], fields[2]


def classify(name, master, macros):
    if master in macros:
        return "macros"
    if master.startswith("sg13g2_tie") and not name.startswith("spare_"):
        return "tie cells"
    for label, pattern in ADDED:
        if re.match(pattern, name):
            return label
    if master.startswith("sg13g2_sdf"):
        return "scan flops (swapped from synthesis flops)"
    if "/" in name or re.match(r"^_\d+_$", name):
        return "logic from synthesis"
    return "other"


def master_areas(lef_path):
    areas = {}
    master = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[master] = float(words[1]) * float(words[3])
                master = None
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("macros", help="macro masters, separated by commas")
    parser.add_argument("--most-ties", type=int, help="fail above this many tie cells")
    parser.add_argument("--lef", help="cell LEF, to give each class's area too")
    arguments = parser.parse_args()
    macros = set(arguments.macros.split(","))
    areas = master_areas(arguments.lef) if arguments.lef else None
    counts = Counter()
    area = Counter()
    unknown = []
    for name, master in components(arguments.def_file):
        label = classify(name, master, macros)
        counts[label] += 1
        if areas is not None and label != "macros":
            if master not in areas:
                sys.exit(f"no size of {master} in {arguments.lef}")
            area[label] += areas[master]
        if label == "other":
            unknown.append(f"{name} {master}")
    if not counts:
        sys.exit(f"no components in {arguments.def_file}")
    if unknown:
        print("cells of no known class:", *unknown[:20], sep="\n  ")
        sys.exit(1)

    order = ["logic from synthesis", "scan flops (swapped from synthesis flops)", "tie cells", "control trees", "port buffers",
             "clock tree", "hold buffers", "setup and load repair", "spare cells", "antenna diodes"]
    placed = 0
    placed_area = 0.0
    column = (lambda label: f" {area[label]:>12.0f}") if areas is not None else (lambda label: "")
    print(f"{'class':<44} {'cells':>8}" + (f" {'area (um2)':>12}" if areas is not None else ""))
    for label in order:
        print(f"{label:<44} {counts[label]:>8}" + column(label))
        placed += counts[label]
        placed_area += area[label]
    total = f" {placed_area:>12.0f}" if areas is not None else ""
    print(f"{'placed cells, without decap and fill':<44} {placed:>8}" + total)
    print(f"{'decap':<44} {counts['decap']:>8}" + column("decap"))
    print(f"{'fill':<44} {counts['fill']:>8}" + column("fill"))
    print(f"{'macros':<44} {counts['macros']:>8}")
    if arguments.most_ties is not None:
        verdict = "PASS" if counts["tie cells"] <= arguments.most_ties else "FAIL"
        print(f"tie cells: {verdict} {counts['tie cells']} against at most {arguments.most_ties}")
        if verdict == "FAIL":
            sys.exit(1)


main()
