"""Compare the block's pins and supply taps with a reference table.

Reads the pin shapes (name, direction, use, layer, rectangle) of the block's
LEF view and the supply taps of the sign-off configuration, and fails where a
shape or tap is missing, new, or a tap is off its rail's strap. Without
--reference it prints the table, which is how tests/dropin/release_1_1_1.txt
was written.
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path


def lef_pins(path):
    """Pin shapes of the block's LEF view: name, direction, use, layer, box."""
    rows = []
    pin = direction = use = layer = None
    in_port = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, direction, use = words[1], "", ""
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            direction = words[1]
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            box = " ".join(f"{float(value):.3f}" for value in words[1:5])
            rows.append(f"pin {pin} {direction} {use} {layer} {box}")
        elif words[0] == "END" and in_port and len(words) == 1:
            in_port = False
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
    if not rows:
        sys.exit(f"block_pins: no pin shapes in {path}")
    return rows


def supply_taps(path):
    """Supply taps of the sign-off configuration: rail, layer and point."""
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    rows = []
    for rail, points in sorted(power.get("sources", {}).items()):
        for layer, x, y in points:
            rows.append(f"tap {rail} {layer} {x:.3f} {y:.3f}")
    if not rows:
        sys.exit(f"block_pins: no supply taps in {path}")
    return rows


def on_strap(tap, pins):
    """A tap must stand on a shape of its rail's pin on its layer."""
    _, rail, layer, x, y = tap.split()
    for row in pins:
        _, name, _, _, pin_layer, *box = row.split()
        x0, y0, x1, y1 = map(float, box)
        if name == rail and pin_layer == layer and x0 <= float(x) <= x1 and y0 <= float(y) <= y1:
            return True
    return False


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("config")
parser.add_argument("--reference", help="table to compare with; without it the table is printed")
arguments = parser.parse_args()

pins = lef_pins(arguments.lef)
taps = supply_taps(arguments.config)
table = sorted(pins) + taps
if not arguments.reference:
    print("\n".join(table))
    sys.exit(0)

reference = [line for line in Path(arguments.reference).read_text().splitlines() if line and not line.startswith("#")]
missing = sorted(set(reference) - set(table))
added = sorted(set(table) - set(reference))
off_strap = [tap for tap in taps if not on_strap(tap, pins)]
for line in missing:
    print(f"only in {arguments.reference}: {line}")
for line in added:
    print(f"only in {arguments.lef}: {line}")
for tap in off_strap:
    print(f"tap off its rail's strap: {tap}")
names = len({line.split()[1] for line in pins})
if missing or added or off_strap:
    print(f"block_pins: FAIL {len(missing)} shapes or taps missing, {len(added)} new, {len(off_strap)} taps off their straps")
    sys.exit(1)
print(f"block_pins: PASS {names} pins, {len(pins)} shapes and {len(taps)} taps as in {arguments.reference}")
