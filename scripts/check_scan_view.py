import argparse
import re
import sys


def read_description(path):
    chains = {}
    lists = {}
    settings = {}
    section = None
    with open(path) as description:
        for line in description:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("PIN SETTINGS"):
                section = "settings"
                continue
            if line.startswith("CHAINS"):
                section = "chains"
                continue
            if line.startswith("OUTSIDE THE CHAINS"):
                section = "outside"
                continue
            match = re.match(r"CHAIN (\d+)$", line)
            if match:
                section = int(match.group(1))
                lists[section] = []
                continue
            words = line.split()
            if section == "settings" and words[0] != "port":
                settings[words[0]] = words[1]
            elif section == "chains" and words[0] != "chain":
                if len(words) != 9 or words[7] != "/":
                    sys.exit(f"scan view: unreadable chain line in {path}: {line}")
                chains[int(words[0])] = {
                    "scan_in": words[1], "scan_out": words[2], "clock": words[3],
                    "length": int(words[4]), "first": words[6], "last": words[8],
                }
            elif isinstance(section, int):
                if len(words) != 2 or int(words[0]) != len(lists[section]) + 1:
                    sys.exit(f"scan view: unreadable line in chain {section} of {path}: {line}")
                lists[section].append(words[1])
    return chains, lists, settings


# The report's format is the one that the scan shift testbench reads.
def read_report(path):
    chains = {}
    with open(path) as report:
        next(report)
        for line in report:
            match = re.match(r"(\d+)\s+(\S+)\s+(\d+)\s+(\S+) / (\S+)\s*$", line)
            if not match:
                if line.strip():
                    sys.exit(f"scan view: unreadable line in {path}: {line.strip()}")
                continue
            index, clock, length, first, last = match.groups()
            chains[int(index)] = {"clock": clock, "length": int(length), "first": first, "last": last}
    return chains


def read_testbench_pins(path):
    pins = {}
    with open(path) as testbench:
        for match in re.finditer(r"\.(\w+)\s*\(\s*1'b([01])\s*\)", testbench.read()):
            pins[match.group(1)] = match.group(2)
    return pins


def main():
    parser = argparse.ArgumentParser(description="Hold the scan description to the chain report and the scan shift testbench.")
    parser.add_argument("description")
    parser.add_argument("report", help="chain report that the scan shift testbench reads")
    parser.add_argument("testbench")
    args = parser.parse_args()

    chains, lists, settings = read_description(args.description)
    report = read_report(args.report)
    testbench_pins = read_testbench_pins(args.testbench)
    errors = []

    if not chains:
        errors.append(f"{args.description} holds no chain")
    if sorted(chains) != sorted(report):
        errors.append(f"chains {sorted(chains)} traced, {sorted(report)} in {args.report}")
    for index in sorted(set(chains) & set(report)):
        traced = chains[index]
        for field in ("clock", "length", "first", "last"):
            if traced[field] != report[index][field]:
                errors.append(f"chain {index}: {field} {traced[field]} traced, {report[index][field]} in the report")
        if traced["scan_in"] != f"scan_in[{index}]" or traced["scan_out"] != f"scan_out[{index}]":
            errors.append(f"chain {index} runs from {traced['scan_in']} to {traced['scan_out']}")
        registers = lists.get(index, [])
        if len(registers) != traced["length"]:
            errors.append(f"chain {index}: {len(registers)} registers listed for length {traced['length']}")
        elif registers[0] != traced["first"] or registers[-1] != traced["last"]:
            errors.append(f"chain {index}: the list does not run from the first to the last register")

    # The testbench shifts with the settings that the description gives.
    for pin, value in settings.items():
        if pin not in testbench_pins:
            errors.append(f"{pin} is not tied in {args.testbench}")
        elif testbench_pins[pin] != value:
            errors.append(f"{pin} shifts at {value}, the testbench holds it at {testbench_pins[pin]}")

    if errors:
        for error in errors:
            print(f"scan view: {error}")
        sys.exit(f"scan view FAIL: {len(errors)} differences against {args.report}")
    total = sum(chain["length"] for chain in chains.values())
    print(f"scan view PASS: {len(chains)} chains, {total} registers, as {args.report} gives them")


if __name__ == "__main__":
    main()
