import argparse
import re
from pathlib import Path

# The write response's error bit takes the read response's error term, as if
# a wire had landed on the wrong pin.
VICTIM = r"\u_regs/axi_bresp[1]$"
DONOR = r"\u_regs/axi_rresp[1]$"


def instance(text, prefix):
    start = text.find(" " + prefix)
    if start < 0 or text.find(" " + prefix, start + 1) >= 0:
        raise SystemExit(f"wrong_connection: no single register {prefix}...")
    return start, text.find(";", start)


def data_net(block):
    match = re.search(r"\.D\(([^()]*)\)", block)
    if not match:
        raise SystemExit(f"wrong_connection: no data pin in {block[:80]}")
    return match


parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
arguments = parser.parse_args()

text = arguments.netlist.read_text()
donor_start, donor_end = instance(text, DONOR)
donor = data_net(text[donor_start:donor_end]).group(1)
start, end = instance(text, VICTIM)
victim = data_net(text[start:end])
if victim.group(1) == donor:
    raise SystemExit("wrong_connection: both registers already share a data net")
block = text[start:end]
changed = block[:victim.start(1)] + donor + block[victim.end(1):]
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text[:start] + changed + text[end:])
print(f"wrong_connection: {VICTIM[1:-1]} D moved from {victim.group(1).strip()} to {donor.strip()} in {arguments.output}")
