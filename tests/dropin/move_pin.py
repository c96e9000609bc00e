"""Copy a LEF view with one pin shape moved: the drop-in check must fail on it."""
import argparse
import re
from pathlib import Path

# The first shape of axi_aclk moves one site east, as if the pin had been
# placed anew.
parser = argparse.ArgumentParser()
parser.add_argument("lef", type=Path)
parser.add_argument("output", type=Path)
arguments = parser.parse_args()

text = arguments.lef.read_text()
start = text.find("PIN axi_aclk")
match = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)").search(text, start)
if start < 0 or not match:
    raise SystemExit(f"move_pin: no shape of axi_aclk in {arguments.lef}")
x0, y0, x1, y1 = (float(value) for value in match.groups())
moved = f"RECT  {x0 + 0.48:.2f} {y0:.2f} {x1 + 0.48:.2f} {y1:.2f}"
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text[:match.start()] + moved + text[match.end():])
print(f"move_pin: axi_aclk moved by 0.48 um in {arguments.output}")
