import argparse
import re
import shutil
import sys
from pathlib import Path

# eqcheck climbs from the reference through every stage that ladder.txt lists
# to the netlist, and drops the whole ladder where one step does not hold.
# For an ECO proof, release 1.0's stages hold the old logic before the
# registers that the patch changed. This copies them and gives those registers,
# in every stage, the patched reference's own cone. The stages only guide the
# search: eqcheck believes nothing in them.
PREFIX = "eco_graft"
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bdhoBDHO][0-9a-fA-FxXzZ_?]+|\.?[A-Za-z_][\w$]*|\d+")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_$][\w$]*)\s+(?:#\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
DECLARATION = re.compile(r"^\s*(?:wire|input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[\w$]+)\s*;", re.M)


def liberty_outputs(paths):
    outputs = {}
    cell = pin = None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
            elif cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def identifiers(expression):
    """Names in an expression: escaped or plain, not numbers, not .pins."""
    return [token.strip() for token in TOKEN.findall(expression)
            if token.startswith("\\") or token[0].isalpha() or token[0] == "_"]


def normal(name):
    """A name without the separators and escapes of any one writer."""
    return re.sub(r"[./\\\s]", "", name)


def bits(expression, widths):
    """The nets of a connection, most significant bit first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = []
        for item in re.findall(r"\\\S+\s(?:\[\d+\])?|[^,{}\s]+(?:\s*\[\d+(?::\d+)?\])?", expression[1:-1]):
            parts.extend(bits(item, widths))
        return parts
    match = re.match(r"^(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    match = re.match(r"^(\\\S+|[\w$]+)$", expression)
    if match and match.group(1) in widths:
        high, low = widths[match.group(1)]
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    return [re.sub(r"\s+\[", "[", expression)]


def verilog_name(net):
    match = re.match(r"^(\\\S+|[\w$]+)\[(\d+)\]$", net)
    if match and match.group(1).startswith("\\"):
        return f"{match.group(1)} [{match.group(2)}]"
    return f"{net} " if net.startswith("\\") else net


# STAGES
def stage_names(text, macros):
    """Named wires, equal nets and flip-flop outputs of one stage."""
    widths = {match.group(3): (int(match.group(1)), int(match.group(2)))
              for match in DECLARATION.finditer(text) if match.group(1)}
    named = {}
    for match in DECLARATION.finditer(text):
        named.setdefault(normal(match.group(3)), match.group(3))
    equal = {}

    def root(net):
        while equal.get(net, net) != net:
            net = equal[net]
        return net

    for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
        left, right = bits(match.group(1), widths), bits(match.group(2), widths)
        if len(left) == len(right):
            for a, b in zip(left, right):
                equal[root(a)] = root(b)
    flops = {}
    for match in INSTANCE.finditer(text):
        kind, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        connections = dict(PIN.findall(pins))
        if kind.startswith("\\$") and "dff" in kind and "Q" in connections:
            for index, net in enumerate(reversed(bits(connections["Q"], widths))):
                flops[root(net)] = (name, index)
    return widths, named, root, flops


def register_net(register, named, widths, first=None):
    """A register bit's net in a stage: by the register's name, else by the
    name that the first stage gives its flip-flop's output."""
    if normal(register) in named:
        return named[normal(register)]
    match = re.match(r"^(.*)\[(\d+)\]$", register)
    if match and normal(match.group(1)) in named:
        wire = named[normal(match.group(1))]
        return f"{wire}[{match.group(2)}]" if wire in widths else None
    if first and register in first:
        net = first[register]
        return net if re.sub(r"\[\d+\]$", "", net) in widths or net in named.values() else None
    return None


def first_stage_map(text, registers, macros):
    widths, named, root, flops = stage_names(text, macros)
    found = {}
    for register in registers:
        net = register_net(register, named, widths)
        if net is not None and root(net) in flops:
            found[register] = root(net)
    return found


# REFERENCE CONE
def read_reference(path, outputs):
    text = path.read_text()
    widths = {}
    for match in DECLARATION.finditer(text):
        widths[match.group(3)] = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
    inputs = set(re.findall(r"^\s*input\s*(?:\[\d+:\d+\])?\s*(\S+)\s*;", text, re.M))
    blocks, drivers = [], {}
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if line.strip().startswith("assign "):
            match = re.match(r"\s*assign\s+(.*?)\s*=\s*(.*);$", line)
            for name in identifiers(match.group(1)):
                drivers.setdefault(name, []).append(len(blocks))
            blocks.append(("assign", line, match.group(1), match.group(2)))
        elif line.startswith("  ") and not line.startswith("   ") and words and words[0] not in (
                "wire", "input", "output", "module", "endmodule", ");"):
            start = index
            while not lines[index].startswith("  );"):
                index += 1
            cell_text = "\n".join(lines[start:index + 1])
            kind = words[0]
            pins = dict(re.findall(r"^\s*\.(\w+)\((.*)\),?\s*$", cell_text, re.M))
            if kind.startswith("\\$"):
                driving = {"Q"} if "dff" in kind else {"Y"}
            else:
                driving = outputs.get(kind, set())
            for pin in driving:
                for name in identifiers(pins.get(pin, "")):
                    drivers.setdefault(name, []).append(len(blocks))
            blocks.append(("cell", cell_text, kind, pins, driving))
        index += 1
    return widths, inputs, blocks, drivers


def reference_cone(wires, inputs, blocks, drivers, macros):
    """Blocks before the data pins of the registers that drive these wires,
    and the wires where the cone stops (inputs and register outputs)."""
    flops = {}
    for number, block in enumerate(blocks):
        if block[0] == "cell" and block[2].startswith("\\$") and "dff" in block[2]:
            for name in identifiers(block[3].get("Q", "")):
                flops[name] = number
    data = {}
    for wire in wires:
        if wire not in flops:
            sys.exit(f"graft_stages: no flip-flop drives {wire} in the reference")
        data[wire] = blocks[flops[wire]][3]["D"]
    taken, leaves, seen = set(), {}, set()
    stack = [name for expression in data.values() for name in identifiers(expression)]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        if name in inputs or name in flops:
            leaves[name] = "port" if name in inputs else "register"
            continue
        if name not in drivers:
            sys.exit(f"graft_stages: nothing drives {name} in the reference")
        for number in drivers[name]:
            block = blocks[number]
            if block[0] == "cell" and block[2] in macros:
                sys.exit(f"graft_stages: the cone reaches the macro output {name}, which this script does not carry")
            taken.add(number)
            if block[0] == "assign":
                stack.extend(identifiers(block[3]))
            else:
                for pin, expression in block[3].items():
                    if pin not in block[4]:
                        stack.extend(identifiers(expression))
    return data, sorted(taken), leaves


def inner(name):
    return "\\" + PREFIX + "/" + name.lstrip("\\") + " "


def graft(stage_text, registers, reference, macros, first):
    widths, inputs, blocks, data, taken, leaves, register_wires = reference
    stage_widths, named, root, flops = stage_names(stage_text, macros)

    def rename(text):
        def each(match):
            token = match.group(0)
            if not (token.startswith("\\") or token[0].isalpha() or token[0] == "_"):
                return token
            name = token.strip()
            if name in leaves:
                return inner("leaf/" + name.lstrip("\\"))
            if name in widths or re.fullmatch(r"_\d+_", name):
                return inner(name)
            return token
        return TOKEN.sub(each, text)

    wires, lines, declared = [], [], set()

    # Each register or input that the cone reads, by the stage's own nets
    for name in sorted(leaves):
        width = widths.get(name, 1)
        if leaves[name] == "port":
            expression = name
        else:
            nets = []
            for bit in range(width - 1, -1, -1):
                register = name.lstrip("\\").replace(".", "/") + (f"[{bit}]" if width > 1 else "")
                net = register_net(register, named, stage_widths, first)
                if net is None:
                    sys.exit(f"graft_stages: the stage has no net of register {register}")
                nets.append(verilog_name(net))
            expression = "{" + ", ".join(nets) + "}"
        wires.append(f"  wire [{width - 1}:0] {inner('leaf/' + name.lstrip(chr(92)))};")
        lines.append(f"  assign {inner('leaf/' + name.lstrip(chr(92)))} = {expression};")

    # The cone itself
    for number in taken:
        block = blocks[number]
        for name in identifiers(block[1]):
            if name not in leaves and name in widths and name not in declared and name not in inputs:
                declared.add(name)
                wires.append(f"  wire [{widths[name] - 1}:0] {inner(name)};")
        if block[0] == "assign":
            lines.append(f"  assign {rename(block[2])} = {rename(block[3])};")
        else:
            cell = re.sub(r"(\)\s*|^\s*\S+\s+)(\\\S+ |[\w$]+)(\s*\(\s*)$",
                          lambda match: match.group(1) + inner("cell/" + match.group(2).strip()) + match.group(3),
                          block[1], count=1, flags=re.M)
            lines.append(rename(cell))

    # New data bits of the changed registers
    new_data = {}
    for register, wire in zip(registers, register_wires):
        alias = inner("data/" + wire.lstrip("\\"))
        if alias not in declared:
            declared.add(alias)
            wires.append(f"  wire [{widths.get(wire, 1) - 1}:0] {alias};")
            lines.append(f"  assign {alias} = {rename(data[wire])};")
        match = re.search(r"\[(\d+)\]$", register)
        net = register_net(register, named, stage_widths, first)
        if net is None or root(net) not in flops:
            sys.exit(f"graft_stages: the stage has no flip-flop of {register}")
        flop, index = flops[root(net)]
        new_data.setdefault(flop, {})[index] = f"{alias}[{match.group(1) if match else 0}]"

    # A flip-flop with an enable keeps it: the ECO changed what these
    # registers load, not when.
    def rewrite(match):
        name, pins = match.group(2).strip(), match.group(3)
        if name not in new_data:
            return match.group(0)
        connections = dict(PIN.findall(pins))
        written = [verilog_name(net) for net in reversed(bits(connections["D"], stage_widths))]
        for index, net in new_data.pop(name).items():
            written[index] = net
        new_pins = pins.replace(f"({connections['D']})", "({" + ", ".join(reversed(written)) + "})", 1)
        if new_pins == pins:
            sys.exit(f"graft_stages: the data pin of {name} was not rewritten")
        return match.group(0).replace(pins, new_pins)

    text = INSTANCE.sub(rewrite, stage_text)
    if new_data:
        sys.exit(f"graft_stages: no data pin found on {', '.join(new_data)}")

    # Declarations go first, since the flip-flops above name these nets.
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    start = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;\n", text, re.S).end()
    return text[:start] + "\n".join(wires) + "\n" + text[start:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", type=Path, required=True, help="stages of the synthesis whose gates the netlist keeps")
    parser.add_argument("--reference", type=Path, required=True, help="the patched RTL's reference")
    parser.add_argument("--register", action="append", required=True, help="a register bit whose logic the ECO changed")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    arguments = parser.parse_args()

    outputs = liberty_outputs(arguments.lib)
    macros = {cell for cell in outputs if cell.startswith("RM_")}
    widths, inputs, blocks, drivers = read_reference(arguments.reference, outputs)
    register_wires = []
    for register in arguments.register:
        base = re.sub(r"\[\d+\]$", "", register)
        found = [name for name in widths if normal(name) == normal(base)]
        if len(found) != 1:
            sys.exit(f"graft_stages: {len(found)} wires named {base} in the reference")
        register_wires.append(found[0])
    data, taken, leaves = reference_cone(sorted(set(register_wires)), inputs, blocks, drivers, macros)

    if arguments.output.exists():
        shutil.rmtree(arguments.output)
    shutil.copytree(arguments.stages, arguments.output)
    stages = re.findall(r"^stage\t\S+\t(\S+)\t", (arguments.output / "ladder.txt").read_text(), re.M)
    wanted = [name.lstrip("\\").replace(".", "/") + (f"[{bit}]" if widths.get(name, 1) > 1 else "")
              for name, kind in leaves.items() if kind == "register" for bit in range(widths.get(name, 1))]
    first = first_stage_map((arguments.output / stages[0]).read_text(), wanted + arguments.register, macros)
    reference = (widths, inputs, blocks, data, taken, leaves, register_wires)
    for stage in stages:
        path = arguments.output / stage
        path.write_text(graft(path.read_text(), arguments.register, reference, macros, first))
    print(f"graft_stages: {len(stages)} stages, {len(taken)} cells and assignments of the reference before "
          f"{len(arguments.register)} register bits, which read {len(leaves)} registers and inputs")


if __name__ == "__main__":
    main()
