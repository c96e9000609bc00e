import argparse
import os
import re
import subprocess
import sys
import time

GROUPS = ["ch", "tc", "fr", "axi", "jtag", "scan"]
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# The SRAMs have no -40 C view, so their -55 C one stands in at the fast
# corner, as in the flow and the views.
MACRO_CORNERS = {"fast_1p32V_m40C": "fast_1p32V_m55C"}


def liberty_view(name):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    folders = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib"),
               os.path.join(kit, "sg13g2_stdcell", "lib"), os.path.join(kit, "sg13g2_sram", "lib")]
    for folder in folders:
        if os.path.isfile(os.path.join(folder, name)):
            return os.path.join(folder, name)
    sys.exit(f"view check: no Liberty view {name}")


def commands(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


# CONSTRAINTS
# Both sides read the hand-off constraints with each port budget counted from
# the clock edge at the port. The block's own figures count from the mean
# clock arrival at its registers, through a reference pin inside the block,
# which a timing model cannot offer.
def flat_constraints(text):
    stripped, count = re.subn(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", text)
    if not count:
        sys.exit("view check: the constraints give no port budget against a register clock pin")
    return stripped


def model_constraints(text):
    kept = []
    dropped = []
    internal = {}
    divided = {}
    port_clock = {}
    uncertainty = {}
    for command in commands(flat_constraints(text)):
        word = command.split()[0]
        if word == "current_design":
            continue
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$", command)
        if match:
            port_clock[match.group(2)] = match.group(1)
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", command)
        if match:
            uncertainty[(match.group(3), match.group(1))] = match.group(2)
        if word == "create_generated_clock":
            name = re.search(r"-name\s+(\S+)", command).group(1)
            target = command.rsplit("[", 1)[1]
            if target.startswith("get_pins"):
                source = re.search(r"-source\s+(\[get_ports \{\S+\}\])", command)
                edges = re.search(r"-edges\s+\{([\d ]+)\}", command)
                if not source or not edges:
                    sys.exit(f"view check: cannot carry the clock {name} to the model: {command}")
                internal[name] = (source.group(1), [int(edge) for edge in edges.group(1).split()])
                continue
            master = re.search(r"-master_clock\s+\[get_clocks \{(\S+)\}\]", command)
            if master and master.group(1) in internal:
                if "-divide_by 1 " not in command + " ":
                    sys.exit(f"view check: cannot carry the clock {name} to the model: {command}")
                source, edges = internal[master.group(1)]
                command = (f"create_generated_clock -name {name} -source {source} "
                           f"-edges {{{' '.join(map(str, edges))}}} [{target}")
                divided[name] = (master.group(1), re.search(r"\{(\S+)\}", source).group(1), (edges[2] - edges[0]) // 2)
        for name in internal:
            command = re.sub(r"\s*\[get_clocks \{" + re.escape(name) + r"\}\]", "", command)
        words = command.split()
        if words[-1] in internal or command in ("set_propagated_clock",) or "[list ]" in command:
            continue
        if re.search(r"get_(pins|cells|nets)", command):
            dropped.append(command)
            continue
        kept.append(command)

    # The model has no register clock, so the AXI4-Lite registers answer to
    # clk_core at its pins. Their paths get the register clock's multiple of
    # the core period back, for setup, with hold at the launch edge, and the
    # inputs the register clock's uncertainty in place of the core clock's.
    for name, (register_clock, source_port, factor) in divided.items():
        core_clock = port_clock.get(source_port)
        if not core_clock or (register_clock, "setup") not in uncertainty or (register_clock, "hold") not in uncertainty:
            sys.exit(f"view check: no clock or uncertainty to stand in for {register_clock}")
        inputs = sorted(set(re.findall(r"set_input_delay .*-clock \[get_clocks \{" + name + r"\}\].*\[get_ports \{(\S+)\}\]", text)))
        outputs = sorted(set(re.findall(r"set_output_delay .*-clock \[get_clocks \{" + name + r"\}\].*\[get_ports \{(\S+)\}\]", text)))
        if factor < 2 or not inputs or not outputs:
            sys.exit(f"view check: no ports on the divided clock {name}")
        inputs = " ".join(inputs)
        outputs = " ".join(outputs)
        kept += [
            f"set_clock_uncertainty -from [get_clocks {{{name}}}] -to [get_clocks {{{core_clock}}}] -setup "
            f"{uncertainty[(register_clock, 'setup')]}",
            f"set_clock_uncertainty -from [get_clocks {{{name}}}] -to [get_clocks {{{core_clock}}}] -hold "
            f"{uncertainty[(register_clock, 'hold')]}",
            f"set_multicycle_path -setup -end {factor} -from [get_ports {{{inputs}}}]",
            f"set_multicycle_path -hold -end {factor - 1} -from [get_ports {{{inputs}}}]",
            f"set_multicycle_path -setup -start {factor} -to [get_ports {{{outputs}}}]",
            f"set_multicycle_path -hold -start {factor - 1} -to [get_ports {{{outputs}}}]",
        ]
    return "\n".join(kept) + "\n", dropped


def wrapper(netlist):
    with open(netlist) as source:
        header = ""
        for line in source:
            header += line
            if re.match(r"\s*(wire|sg13g2_|RM_)", line):
                break
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)
    if not ports:
        sys.exit(f"view check: no ports in {netlist}")
    lines = [f"module frd_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''} {name};".replace("  ;", ";") for direction, width, name in ports]
    lines.append(f"  frd u_frd ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# SESSIONS
def session(args, corner, side, liberty):
    figures = os.path.join(args.out, f"{side}_{corner}.txt")
    environment = dict(os.environ, VIEW_CHECK_FIGURES=figures, VIEW_CHECK_GROUPS=" ".join(GROUPS))
    macro_corner = MACRO_CORNERS.get(corner, corner)
    if side == "flat":
        environment.update(
            VIEW_CHECK_LIBERTY=" ".join([liberty_view(f"sg13g2_stdcell_{corner}.lib")] +
                                        [liberty_view(f"{macro}_{macro_corner}.lib") for macro in MACROS]),
            VIEW_CHECK_NETLIST=os.path.join(args.views, "frd.v"),
            VIEW_CHECK_TOP="frd",
            VIEW_CHECK_SPEF=os.path.join(args.views, f"frd_{corner}.spef"),
            VIEW_CHECK_SDC=os.path.join(args.out, "flat.sdc"))
    else:
        environment.update(
            VIEW_CHECK_LIBERTY=liberty,
            VIEW_CHECK_NETLIST=os.path.join(args.out, "wrapper.v"),
            VIEW_CHECK_TOP="frd_wrapper",
            VIEW_CHECK_SPEF="",
            VIEW_CHECK_SDC=os.path.join(args.out, "model.sdc"))
    for name in ("VIEW_CHECK_NETLIST", "VIEW_CHECK_SPEF"):
        if environment[name] and not os.path.isfile(environment[name]):
            sys.exit(f"view check: no {environment[name]}")
    for library in environment["VIEW_CHECK_LIBERTY"].split():
        if not os.path.isfile(library):
            sys.exit(f"view check: no {library}")
    if os.path.exists(figures):
        os.remove(figures)
    log = os.path.join(args.out, f"{side}_{corner}.log")
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(args.sta.split() + ["-no_init", "-threads", str(args.threads), "-exit",
                                                   "scripts/view_check.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    print(f"view check: {side} {corner} in {time.time() - start:.0f} s, log {log}")
    if status != 0 or not os.path.isfile(figures):
        sys.exit(f"view check FAIL: the {side} session of {corner} ended with status {status}, log {log}")
    with open(log) as output:
        errors = [line.strip() for line in output if line.startswith("Error")]
    if errors:
        sys.exit(f"view check FAIL: the {side} session of {corner} reported {errors[0]}")
    results = {}
    with open(figures) as source:
        for line in source:
            words = line.split()
            results[(words[0], words[1])] = None if words[2] == "none" else (float(words[2]), words[3], words[4])
    return results


def main():
    parser = argparse.ArgumentParser(description="Hold the Liberty views to the flat timing of the final netlist, port group by port group.")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--out", default="build/view_check")
    parser.add_argument("--corners", default="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C")
    parser.add_argument("--liberty", help="timing view to check in place of each corner's own")
    parser.add_argument("--tolerance", type=float, default=0.050, help="ns")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.views, "frd.sdc")) as source:
        constraints = source.read()
    with open(os.path.join(args.out, "flat.sdc"), "w") as target:
        target.write(flat_constraints(constraints))
    model, dropped = model_constraints(constraints)
    with open(os.path.join(args.out, "model.sdc"), "w") as target:
        target.write(model)
    for command in dropped:
        print(f"view check: left out of the model's constraints, as it names the block's inside: {command}")
    with open(os.path.join(args.out, "wrapper.v"), "w") as target:
        target.write(wrapper(os.path.join(args.views, "frd.v")))

    rows = []
    failures = 0
    for corner in args.corners.split():
        liberty = args.liberty or os.path.join(args.views, f"frd_{corner}.lib")
        flat = session(args, corner, "flat", liberty)
        model = session(args, corner, "model", liberty)
        for group in GROUPS:
            row = [f"{group}_", corner, os.path.basename(liberty)]
            verdict = "ok"
            for check in ("setup", "hold"):
                flat_figure = flat.get((group, check))
                model_figure = model.get((group, check))
                if flat_figure is None or model_figure is None:
                    row += ["-" if flat_figure is None else f"{flat_figure[0]:.3f}",
                            "-" if model_figure is None else f"{model_figure[0]:.3f}", "-"]
                    verdict = "NO PATH"
                    continue
                difference = model_figure[0] - flat_figure[0]
                row += [f"{flat_figure[0]:.3f}", f"{model_figure[0]:.3f}", f"{difference:+.3f}"]
                if abs(difference) > args.tolerance and verdict == "ok":
                    verdict = "OFF"
            failures += verdict != "ok"
            rows.append(row + [verdict])

    header = ["group", "corner", "timing view", "setup flat", "model", "diff", "hold flat", "model", "diff", "verdict"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    table = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "view_check.txt"), "w") as target:
        target.write(table)
    print(table, end="")
    if failures:
        sys.exit(f"view check FAIL: {failures} of {len(rows)} group figures beyond {args.tolerance * 1000:.0f} ps "
                 f"or without a path (ns, slack)")
    print(f"view check PASS: every group within {args.tolerance * 1000:.0f} ps at {len(args.corners.split())} corners")


if __name__ == "__main__":
    main()
