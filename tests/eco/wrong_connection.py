import argparse
from pathlib import Path

# The write error term's pin left on its net of release 1.0, as if the ECO
# had not moved it.
CELL = "sg13g2_nand2b_1 \\u_regs/_3520_  ("
MOVED = ".A_N(\\u_regs/_0096_ )"
OLD = ".A_N(\\u_regs/_0169_ )"

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
arguments = parser.parse_args()

text = arguments.netlist.read_text()
start = text.find(CELL)
end = text.find(";", start)
if text.count(CELL) != 1 or MOVED not in text[start:end]:
    raise SystemExit(f"wrong_connection: {arguments.netlist} has no {CELL}...{MOVED}")
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text[:start] + text[start:end].replace(MOVED, OLD) + text[end:])
print(f"wrong_connection: u_regs/_3520_ A_N back on u_regs/_0169_ in {arguments.output}")
