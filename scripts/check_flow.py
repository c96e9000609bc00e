"""Fail on what the last stage of the flow left behind, unless signoff/pending lists it.

Each stage writes reports/STAGE.summary, one 'name value' a line. The last stage
that exists is judged: negative setup or hold slack, global-route overflow,
router DRC violations, unrouted nets and unconstrained endpoints. A rule that
fails and is listed in signoff/pending as flow/NAME is reported as open; a
listed rule that no longer fails is itself a failure.

    python3 scripts/check_flow.py build/flow
"""

import os
import sys

STAGES = ["placed", "cts", "routed", "final"]
RULES = {
    # name: (test on the value, what it means)
    "setup_wns_ns": (lambda value: value >= 0.0, "worst setup slack at the slow corner"),
    "hold_wns_ns": (lambda value: value >= 0.0, "worst hold slack"),
    "overflow": (lambda value: value == 0, "global-route overflow in tracks"),
    "router_drc": (lambda value: value == 0, "detailed-route DRC violations"),
    "unrouted_nets": (lambda value: value == 0, "nets without complete routing"),
    "unconstrained_endpoints": (lambda value: value == 0, "endpoints that no clock times"),
}
REQUIRED = {
    "placed": ["setup_wns_ns", "overflow", "unconstrained_endpoints"],
    "cts": ["setup_wns_ns", "hold_wns_ns", "unconstrained_endpoints"],
    "routed": ["setup_wns_ns", "hold_wns_ns", "router_drc", "unrouted_nets", "unconstrained_endpoints"],
    "final": ["setup_wns_ns", "hold_wns_ns", "router_drc", "unrouted_nets", "unconstrained_endpoints"],
}
PENDING = "signoff/pending"


def listed_rules():
    rules = set()
    if os.path.exists(PENDING):
        for line in open(PENDING):
            words = line.split()
            if words and words[0].startswith("flow/"):
                rules.add(words[0][len("flow/"):])
    return rules


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
    reached = [stage for stage in STAGES if os.path.exists(os.path.join(folder, "reports", stage + ".summary"))]
    if not reached:
        print("FAIL no stage summary found under", os.path.join(folder, "reports"))
        return 1
    stage = reached[-1]
    values = {}
    with open(os.path.join(folder, "reports", stage + ".summary")) as summary:
        for number, line in enumerate(summary, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                print(f"FAIL unparsed line {number} of {stage}.summary: {line.rstrip()}")
                return 1
            try:
                values[words[0]] = float(words[1])
            except ValueError:
                print(f"FAIL unparsed value on line {number} of {stage}.summary: {line.rstrip()}")
                return 1
    listed = listed_rules()
    failures = 0
    seen_open = set()
    print(f"stage reached: {stage}")
    for name in REQUIRED[stage]:
        if name not in values:
            print(f"FAIL {name}: missing from {stage}.summary")
            failures += 1
            continue
        test, meaning = RULES[name]
        if test(values[name]):
            print(f"pass {name} {values[name]:g} ({meaning})")
        elif name in listed:
            print(f"OPEN {name} {values[name]:g} ({meaning}; listed in {PENDING})")
            seen_open.add(name)
        else:
            print(f"FAIL {name} {values[name]:g} ({meaning})")
            failures += 1
    for name in sorted(listed - seen_open):
        if name in REQUIRED[stage]:
            print(f"FAIL pending flow/{name}: listed but it does not fail")
            failures += 1
    print(f"flow check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
