import argparse
import os
import re
import sys
import textwrap

# Memory of each macro wrapper instance in a lane, by the fail port's names.
MEMORIES = {
    "u_ref_ram": "reference",
    "u_state_a_ram": "state A",
    "u_state_b_ram": "state B",
    "u_result_ram": "result",
}

# What each wait of the sequencer stands for.
WAITS = {
    "start_new": "a new start request, through a two-flop synchronizer",
    "!ld_busy": "no register load in progress",
    "&st_paused": "every lane paused",
    "fr_parked": "the framer parked (synchronized acknowledge)",
    "&bist_done_lane": "every engine done",
    "&st_banks_idle": "every lane's result banks free",
    "!fr_parked": "the framer released",
}
STEPS = {
    "IDLE": "wait for MBIST_START",
    "LOAD_WAIT": "refuse loads and resumes, clear every RUN bit",
    "PAUSE_WAIT": "let the lanes drain",
    "PARK_WAIT": "park the framer",
    "CLOCK_WAIT": "switch port B of the result memories to clk_core",
    "ENABLE_WAIT": "raise the macros' BIST enables, then start the engines",
    "TEST_WAIT": "March C- on all macros at once",
    "FINISH_WAIT": "record the fail map, then drop the BIST enables",
    "DISABLE_WAIT": "switch port B back to clk_fr",
    "DISCARD_WAIT": "discard the undrained result banks",
    "RELEASE_WAIT": "release the framer, set done and failed",
}


def fail(message):
    sys.exit(f"bist view: {message}")


def read(path):
    with open(path) as source:
        return source.read()


def find(pattern, text, what, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        fail(f"no {what} in the RTL")
    return match


def number(literal):
    size, base, digits = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", literal).groups()
    return int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base]), int(size)


# RTL READING

def read_tap(text):
    tap = {}
    codes = {}
    for name, literal in re.findall(r"localparam logic \[\d+:0\]\s+(\w+)\s*=\s*(\d+'[bh][0-9a-fA-F_]+);", text):
        codes[name] = number(literal)
    for name in ("IDCODE", "MBIST_START", "MBIST_STATUS", "IDCODE_VALUE"):
        if name not in codes:
            fail(f"no localparam {name} in the TAP")
    tap["codes"] = codes
    tap["ir_length"] = int(find(r"logic \[(\d+):0\]\s+instruction;", text, "instruction register").group(1)) + 1
    tap["capture"] = number(find(r"CAPTURE_IR:\s+ir_shift\s+<=\s+(\d+'b[01]+);", text, "IR capture value").group(1))[0]
    tap["dr_length"] = int(find(r"logic \[(\d+):0\]\s+dr_shift;", text, "data register").group(1)) + 1
    long_names = find(r"assign long_dr = (.+);", text, "long data register select").group(1)
    tap["long"] = re.findall(r"instruction == (\w+)", long_names)
    find(r"default:\s+dr_shift <= '0;", text, "capture of the other instructions")
    find(r"dr_shift <= \{jtag_tdi, dr_shift\[\d+:1\]\};", text, "shift towards bit 0")
    start = find(r"state == UPDATE_DR && instruction == (\w+) && dr_shift\[0\]", text, "start condition").group(1)
    tap["start"] = start
    status = {}
    for bit, source in re.findall(r"^\s*status\[(\d+)\]\s*=\s*(.+);", text, re.M):
        status[int(bit)] = source.strip()
    tap["status"] = status
    find(r"status\[4\*LANES-1:0\]\s*=\s*done_seen \? bist_fail_map : '0;", text, "fail map in the status")
    return tap


def read_registers(text):
    registers = {}
    for offset, kind in re.findall(r"8'h([0-9a-fA-F]{2}):\s+kind = KIND_(STATUS|BIST_FAIL);", text):
        registers[kind] = int(offset, 16)
    if len(registers) != 2:
        fail("no STATUS or BIST_FAIL address in the register block")
    bits = {}
    for bit, source in re.findall(r"^\s*status\[(\d+)\]\s*=\s*(?:bist_done & )?(bist_\w+);", text, re.M):
        bits[source] = int(bit)
    for source in ("bist_busy", "bist_done", "bist_failed"):
        if source not in bits:
            fail(f"STATUS carries no {source}")
    find(r"KIND_BIST_FAIL:\s+read_value\[4\*LANES-1:0\] = bist_done \? bist_fail_map : '0;", text, "BIST_FAIL read")
    registers["bits"] = bits
    return registers


def expression(source):
    source = re.sub(r"\d+'[bdh][0-9a-fA-F_]+", lambda match: str(number(match.group(0))[0]), source)
    source = re.sub(r"(\w+)\[(\d+)\]", r"((\1 >> \2) & 1)", source)
    source = source.replace("||", " or ").replace("&&", " and ")
    return re.sub(r"!(?!=)", " not ", source)


def read_march(text):
    assigns = dict(re.findall(r"^\s*assign (\w+)\s*=\s*(.+);", text, re.M))
    for name in ("has_read", "has_write", "descending", "write_value", "expected_value", "op_read", "op_write"):
        if name not in assigns:
            fail(f"no {name} in the BIST engine")
    if "!phase_q" not in assigns["op_read"] or "phase_q ||" not in assigns["op_write"]:
        fail("the engine no longer reads before it writes")
    ends = [number(literal)[0] for literal in re.findall(r"address_q == (\d+'d\d+)", assigns["sweep_done"])]
    if len(ends) != 2:
        fail("no address range in sweep_done")
    addresses = max(ends) - min(ends) + 1
    last = number(find(r"else if \(element_q == (\d+'d\d+)\) begin\s*\n\s*active_q\s*<= 1'b0;",
                       text, "last March element").group(1))[0]
    elements = []
    for element in range(last + 1):
        values = {name: bool(eval(expression(assigns[name]), {}, {"element_q": element}))
                  for name in ("has_read", "has_write", "descending", "write_value", "expected_value")}
        operations = []
        if values["has_read"]:
            operations.append(f"r{int(values['expected_value'])}")
        if values["has_write"]:
            operations.append(f"w{int(values['write_value'])}")
        elements.append(("down" if values["descending"] else "up", operations))
    tail = int(find(r"logic \[(\d+):0\] tail_q;", text, "completion delay").group(1)) + 1
    roles = find(r"output logic \[3:0\]\s+fail,\s*//\s*(.+)$", text, "fail bit order").group(1)
    order = [role.strip() for role in roles.split(",")]
    return {"addresses": addresses, "elements": elements, "tail": tail, "order": order}


def read_sequencer(text):
    body = find(r"case \(state\)(.*?)\n\s*default:", text, "sequencer states", re.S).group(1)
    blocks = re.split(r"^\s*(\w+): begin\s*$", body, flags=re.M)[1:]
    states = []
    entry_delay = {}
    for name, block in zip(blocks[0::2], blocks[1::2]):
        condition = find(r"if \((.+)\) begin", block, f"condition of {name}").group(1)
        target = find(r"state\s*<=\s*(\w+);", block, f"transition of {name}").group(1)
        delay = re.search(r"delay\s*<=\s*2'd(\d);", block)
        if delay:
            entry_delay[target] = int(delay.group(1))
        terms = [term.strip().removeprefix("(").removesuffix(")") for term in condition.split("&&")]
        waits_delay = "delay == 2'd0" in terms
        terms = [term for term in terms if term != "delay == 2'd0"]
        waits = " && ".join(terms)
        if waits and waits not in WAITS:
            fail(f"state {name} waits for {waits}, which the description does not know")
        if name not in STEPS:
            fail(f"state {name} is not in the description")
        states.append({"name": name, "delay": waits_delay, "waits": WAITS.get(waits, ""), "target": target})
    for state in states:
        state["minimum"] = entry_delay.get(state["name"], 0) + 1 if state["delay"] else 1
    return states


# TRACED MAP

def read_map(path):
    macros = []
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                fail(f"unreadable line in {path}: {line.strip()}")
            bit, macro, cell, register = fields[:4]
            stages = [stage.split() for stage in fields[4:]]
            match = re.fullmatch(r"gen_lane\[(\d+)\]\.u_lane/(\w+)/u_macro", macro)
            if not match or match.group(2) not in MEMORIES:
                fail(f"macro {macro} is not a lane memory")
            size = re.search(r"_(\d+)x(\d+)_", cell)
            macros.append({
                "bit": int(bit), "macro": macro, "cell": cell, "register": register, "stages": stages,
                "lane": int(match.group(1)), "memory": MEMORIES[match.group(2)],
                "size": f"{size.group(1)} x {size.group(2)}" if size else "",
            })
    if not macros:
        fail(f"{path} lists no macro")
    return sorted(macros, key=lambda entry: entry["bit"])


# DOCUMENT

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the memory BIST description from the traced fail map and the RTL.")
    parser.add_argument("map", help="fail map traced in the layout database")
    parser.add_argument("output")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--fault-instance", required=True, help="macro that the fault simulation makes fail")
    parser.add_argument("--fault-map", required=True, help="fail map that the fault simulation expects, hex")
    parser.add_argument("--simulation-log", help="log of the BIST simulation of the final netlist")
    parser.add_argument("--netlist", help="netlist that the log must be newer than")
    args = parser.parse_args()

    tap = read_tap(read(os.path.join(args.rtl, "frd_tap.sv")))
    registers = read_registers(read(os.path.join(args.rtl, "frd_regs.sv")))
    march = read_march(read(os.path.join(args.rtl, "frd_lane_bist.sv")))
    states = read_sequencer(read(os.path.join(args.rtl, "frd_mbist_ctrl.sv")))
    macros = read_map(args.map)
    width = len(macros)

    # The traced bits must follow the order that the engine's fail port and
    # the top level's lane slices give, which the register documents state.
    if [entry["bit"] for entry in macros] != list(range(width)):
        fail("fail map bits are not numbered from 0")
    for entry in macros:
        lane, position = divmod(entry["bit"], 4)
        if lane != entry["lane"] or march["order"][position] != entry["memory"]:
            fail(f"bit {entry['bit']} belongs to {entry['macro']}, against lane {lane} {march['order'][position]}")
    fault = args.fault_instance.replace("\\", "")
    owners = [entry for entry in macros if entry["macro"] == fault]
    if len(owners) != 1:
        fail(f"fault instance {fault} is not a traced macro")
    if 1 << owners[0]["bit"] != int(args.fault_map, 16):
        fail(f"{fault} owns bit {owners[0]['bit']}, the fault simulation expects map 0x{args.fault_map}")

    codes = tap["codes"]
    ir = tap["ir_length"]
    status_bit = {source: bit for bit, source in tap["status"].items()}
    running = status_bit["running_seen"]
    done = status_bit["done_seen"]
    failed = status_bit["done_seen & bist_failed"]
    pass_value = 1 << done
    fail_value = (1 << done) | (1 << failed)
    example = 1 << owners[0]["bit"]
    lanes = width // 4
    operations = sum(len(element[1]) for element in march["elements"])
    engine = march["addresses"] * operations
    bits = registers["bits"]

    lines = [
        "Memory BIST of frd",
        "==================",
        "",
        f"The block holds {width} SRAM macros, four in each of its {lanes} lanes. One March C- "
        f"engine in each lane tests its four macros, and all engines run at once at the core "
        f"clock rate. A run is started and read through the TAP, and its result can also be read "
        f"in the registers ``STATUS`` and ``BIST_FAIL``.",
        "",
        "This description was written by ``scripts/bist_description.py`` from the RTL and from "
        "the fail map that ``flow/bist_view.tcl`` traced in the final layout database. The trace "
        "walks back from each fail map register through the lane's fail and compare registers "
        "to the macro whose read data they check.",
        "",
        "Test access port",
        "----------------",
        "",
        f"The instruction register is {ir} bits long and captures "
        f"{tap['capture']:0{ir}b}. Data registers shift from ``jtag_tdi`` towards bit 0, "
        f"which drives ``jtag_tdo``, so every register is read least significant bit first.",
        "",
    ]
    instruction_rows = []
    for name in ("IDCODE", "MBIST_START", "MBIST_STATUS"):
        length = tap["dr_length"] if name in tap["long"] else 1
        use = {
            "IDCODE": f"captures 0x{codes['IDCODE_VALUE'][0]:08X}",
            "MBIST_START": "Update-DR with bit 0 at 1 starts a run",
            "MBIST_STATUS": "captures the run's status",
        }[name]
        instruction_rows.append([name, f"{codes[name][0]:0{ir}b}", f"{length} bit{'s' if length > 1 else ''}", use])
    instruction_rows.append(["BYPASS", "every other code", "1 bit", "captures 0"])
    lines += table(["instruction", "code", "data register", "use"], instruction_rows)

    lines += [
        "A run is started and read in three TAP sequences from Run-Test/Idle:",
        "",
        f"#. Shift {codes['MBIST_START'][0]:0{ir}b} (MBIST_START) into the instruction register.",
        f"#. Shift a 1 into the 1-bit data register of {tap['start']}. The run starts at Update-DR, "
        f"unless one is already requested or running.",
        f"#. Shift {codes['MBIST_STATUS'][0]:0{ir}b} (MBIST_STATUS) into the instruction register "
        f"and read the {tap['dr_length']}-bit data register until bit {done} (done) is 1.",
        "",
        "MBIST_STATUS captures:",
        "",
    ]
    lines += table(["bits", "field"], [
        [f"{width - 1}:0", "fail map, one bit per macro, valid once done is 1 and 0 before"],
        [str(running), "running"],
        [str(done), "done"],
        [str(failed), "failed, valid once done is 1"],
    ])

    lines += [
        "Sequence",
        "--------",
        "",
        "The sequencer runs in ``clk_core``. The table gives each of its states with the "
        "shortest time it can take. The waits on the lanes and the framer depend on the "
        "traffic when the run is asked for.",
        "",
    ]
    sequence_rows = []
    fixed = 0
    for state in states:
        if state["name"] == "IDLE":
            continue
        minimum = state["minimum"]
        if state["name"] == "TEST_WAIT":
            minimum = max(minimum, engine + march["tail"])
        fixed += minimum
        waits = state["waits"] or "nothing more"
        sequence_rows.append([state["name"], STEPS[state["name"]], waits, f"{minimum:,}"])
    lines += table(["state", "step", "waits for", "core cycles, at least"], sequence_rows)

    lines += [
        f"A run therefore takes at least {fixed:,} core cycles from the request reaching the core. "
        f"The request crosses from ``jtag_tck`` through a two-flop synchronizer, and the status "
        f"crosses back as three levels, one of which moves at each change, before MBIST_STATUS "
        f"shows it.",
        "",
    ]
    measured = None
    if args.simulation_log and os.path.isfile(args.simulation_log):
        fresh = not args.netlist or os.path.getmtime(args.simulation_log) >= os.path.getmtime(args.netlist)
        match = re.search(r"BIST done about (\d+) clk_core cycles after Update-DR", read(args.simulation_log))
        if fresh and match and "BIST PASS" in read(args.simulation_log):
            measured = int(match.group(1))
    if measured is not None:
        lines += [
            f"In the netlist simulation of this layout the first MBIST_STATUS read that showed "
            f"done came {measured:,} core cycles after Update-DR.",
            "",
        ]
    else:
        lines += ["The netlist simulation has not been run on this layout's netlist.", ""]

    lines += [
        "March C-",
        "--------",
        "",
        f"Every engine walks {march['addresses']} addresses, the depth of the largest memory, "
        f"and accesses each memory only below its own depth. Each operation takes one core cycle, "
        f"so a run takes {march['addresses']} x {operations} = {engine:,} cycles, and the "
        f"engine reports done {march['tail']} cycles after the last operation, when the last "
        f"compare has reached the fail bits. Writes go through port A and reads through port B "
        f"of the two-port macros, and the single-port reference memory takes both through its "
        f"one BIST port. A word is written with every bit at the value shown, and a read fails "
        f"when any bit of the word differs.",
        "",
    ]
    lines += table(["element", "address order", "operations"], [
        [str(index), direction, ", ".join(ops)] for index, (direction, ops) in enumerate(march["elements"])
    ])

    lines += [
        "Macros and fail bits",
        "--------------------",
        "",
        "Each macro sets one bit of the fail map. The compare register holds the mismatch of "
        "the macro's read word, and the lane fail register collects it over the run.",
        "",
    ]
    macro_rows = []
    for entry in macros:
        compare = entry["stages"][1][0] if len(entry["stages"]) > 1 and len(entry["stages"][1]) == 1 else ""
        lane_fail = entry["stages"][0][0] if entry["stages"] and len(entry["stages"][0]) == 1 else ""
        macro_rows.append([str(entry["bit"]), str(entry["lane"]), entry["memory"], entry["size"],
                           f"``{entry['macro']}``", f"``{compare}``", f"``{lane_fail}``"])
    lines += table(["bit", "lane", "memory", "words x bits", "macro instance", "compare register",
                    "lane fail register"], macro_rows)

    lines += [
        "Pass and fail",
        "-------------",
        "",
        f"While a run is requested or running, MBIST_STATUS bit {running} and ``STATUS`` bit "
        f"{bits['bist_busy']} are 1. At the end the result stays readable until the next run "
        f"or a core reset. ``STATUS`` is at 0x{registers['STATUS']:03X} and ``BIST_FAIL`` at "
        f"0x{registers['BIST_FAIL']:03X}. The lanes stay paused after a run, so the paused bits "
        f"of ``STATUS`` read 1.",
        "",
    ]
    field = f"[{bits['bist_failed']}:{bits['bist_busy']}]"
    lines += table(["result", "MBIST_STATUS", f"STATUS {field}", "BIST_FAIL"], [
        ["pass", f"0x{pass_value:08X}", "010", "0x000000"],
        ["fail", f"0x{fail_value:08X} with the fail map in bits {width - 1}:0", "110",
         "the fail map"],
        [f"fail of ``{fault}`` alone, as in the fault simulation",
         f"0x{fail_value | example:08X}", "110", f"0x{example:06X}"],
    ])

    # Paragraphs are wrapped, tables and lists are kept as they are.
    text = []
    for line in lines:
        if line and not line.startswith((" ", ".", "#", "-", "=")) and len(line) > 90:
            line = textwrap.fill(line, 90)
        text.append(line)
    with open(args.output, "w") as output:
        output.write("\n".join(text) + "\n")
    print(f"bist view: {width} macros, fail map checked against the RTL and the fault simulation's 0x{args.fault_map}")


if __name__ == "__main__":
    main()
