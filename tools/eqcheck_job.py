import argparse
import re
import shutil
from pathlib import Path

# CHECK SETTINGS
TOP = "frd"
CLOCKS = ["clk_core", "clk_fr", "jtag_tck"]
HELD = {"scan_en": 0, "test_mode": 0}
REMOVED_OUTPUTS = ["scan_out"]
THREADS = 8
WALL_SECONDS = 900
MEMORY_GB = 16


def strip_outputs(text, names):
    """Take ports off the top's header and keep them as inner wires."""
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise SystemExit(f"no module {TOP} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    missing = set(names) - set(ports)
    if missing:
        raise SystemExit(f"the netlist has no port {', '.join(sorted(missing))}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {name};", text)
        if count != 1:
            raise SystemExit(f"found {count} declarations of the output {name}")
    return text


def job_lines(run, libraries, hints):
    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    held = ", ".join(f"{name}: {value}" for name, value in HELD.items())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {listed(libraries)}",
        "mode: replace",
        # The RTL reads past the end of some arrays, which the reference gives as x.
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {listed(CLOCKS)}",
        "control_rule: off",
        f"constants: {{{held}}}",
    ]
    if hints:
        lines.append(f"hints: {listed(hints)}")
    lines += [
        f"threads: {THREADS}",
        f"budget_wall_s: {WALL_SECONDS}",
        f"budget_rss_gb: {MEMORY_GB}",
        f"report_json: '{run / 'report.json'}'",
        f"log_file: '{run / 'eqcheck.log'}'",
        f"trace_vcd: '{run / 'difference.vcd'}'",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path, help="working folder, free of symbolic links")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", type=Path, help="inner stages of the synthesis run")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, cells first")
    arguments = parser.parse_args()

    run = arguments.run.resolve()
    inputs = run / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    text = arguments.netlist.read_text()
    (inputs / "net.v").write_text(strip_outputs(text, REMOVED_OUTPUTS))

    hints = []
    stages = inputs / "stages"
    shutil.rmtree(stages, ignore_errors=True)
    if arguments.stages and arguments.stages.is_dir():
        shutil.copytree(arguments.stages, stages)
        hints.append("in/stages")
    else:
        print(f"no stages at {arguments.stages}: the check runs without hints")

    libraries = [str(Path(library).resolve()) for library in arguments.lib]
    (run / "job.yaml").write_text("\n".join(job_lines(run, libraries, hints)) + "\n")


if __name__ == "__main__":
    main()
