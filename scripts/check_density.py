import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as tree

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
DECK = os.path.join(DECKS, "tech", "drc", "rule_decks", "density.drc")
RULES_DEFAULT = os.path.join(DECKS, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
RULES_KIT = os.path.join(DECKS, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")

# Rule categories of the density deck
CATEGORIES = {"AFil.g": "Activ", "AFil.g1": "Activ", "AFil.g2": "Activ", "AFil.g3": "Activ",
              "GFil.g": "GatPoly",
              "TM1.c": "TopMetal1", "TM1.d": "TopMetal1",
              "TM2.c": "TopMetal2", "TM2.d": "TopMetal2",
              "LBE.i": "LBE",
              "DEN.BND.1": "prBoundary", "DEN.BND.2": "prBoundary", "DEN.BND.3": "prBoundary",
              "Slt.i_TM1": "TopMetal1", "Slt.i_TM2": "TopMetal2"}
for number in range(1, 6):
    for rule in ("M{}.j", "M{}.k", "M{}Fil.h", "M{}Fil.k", "Slt.i_M{}"):
        CATEGORIES[rule.format(number)] = f"Metal{number}"

# TopMetal2 belongs to the chip, so its rules are printed and not judged.
UNJUDGED = {"TopMetal2"}
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
DENSITY_LINE = re.compile(r": (\w+)\s+Density % =\s*([\d.]+)%\s*(.*)$")


def category_name(text):
    return text.strip().strip("'\"")


def read_markers(path):
    root = tree.parse(path).getroot()
    declared = [category_name(element.findtext("name", ""))
                for element in root.findall("./categories//category")]
    markers = {}
    for item in root.iter("item"):
        name = category_name(item.findtext("category", ""))
        figures = {}
        for value in item.iter("value"):
            text = (value.text or "").removeprefix("text:").strip().strip("'")
            key, colon, figure = text.partition(":")
            if colon:
                figures[key.strip()] = figure.strip()
        markers.setdefault(name, []).append(figures)
    return declared, markers


def describe(figures):
    if "ratio_percent" not in figures:
        return "no density given"
    text = f"{figures['ratio_percent']} %, limit {figures.get('limit_percent', 'not given')}"
    if "window_bbox_um" in figures:
        text += f" in window {figures['window_bbox_um']}"
    return text


def read_densities(path):
    densities = {}
    finished = False
    for line in open(path, errors="replace"):
        match = DENSITY_LINE.search(line)
        if match:
            densities[match.group(1)] = (float(match.group(2)), match.group(3).strip())
        if "KLayout DRC run for density table completed" in line:
            finished = True
    return densities, finished


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="frd")
    parser.add_argument("--out", default="build/density")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    arguments = parser.parse_args()

    # Deck run
    for path in (arguments.gds, DECK, RULES_DEFAULT, RULES_KIT):
        if not os.path.isfile(path):
            print(f"density: FAIL missing {path}")
            return 1
    os.makedirs(arguments.out, exist_ok=True)

    # The deck resolves a relative report path from the layout's folder, so every path is made absolute.
    gds = os.path.abspath(arguments.gds)
    stem = os.path.join(os.path.abspath(arguments.out), os.path.splitext(os.path.basename(gds))[0])
    report = stem + ".lyrdb"
    deck_log = stem + ".deck.log"
    for path in (report, deck_log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", DECK,
               "-rd", f"input={gds}", "-rd", f"report={report}", "-rd", f"log={deck_log}",
               "-rd", f"topcell={arguments.top}", "-rd", f"top_cell={arguments.top}",
               "-rd", "run_mode=deep", "-rd", f"threads={arguments.threads}",
               "-rd", f"drc_json={RULES_KIT}", "-rd", f"drc_json_default={RULES_DEFAULT}"]
    print("running", " ".join(command), flush=True)
    start = time.time()
    try:
        with open(stem + ".klayout.log", "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"density: FAIL the deck did not finish: {error}")
        return 1
    seconds = time.time() - start
    print(f"deck run time {seconds:.0f} s, exit {result.returncode}")
    if result.returncode != 0:
        print(f"density: FAIL klayout exit {result.returncode}, see {stem}.klayout.log")
        return 1

    # Klayout can exit 0 after an error in the deck's last step.
    errors = [line.strip() for line in open(stem + ".klayout.log", errors="replace") if line.startswith("ERROR")]
    if errors:
        print(f"density: FAIL {errors[0]}")
        return 1

    # Report and log
    if not os.path.isfile(report) or not os.path.isfile(deck_log):
        print(f"density: FAIL the deck wrote no report or log under {arguments.out}")
        return 1
    try:
        declared, markers = read_markers(report)
    except tree.ParseError as error:
        print(f"density: FAIL cannot parse {report}: {error}")
        return 1
    densities, finished = read_densities(deck_log)
    if not finished:
        print(f"density: FAIL the deck log {deck_log} has no end of run")
        return 1
    missing = [layer for layer in LAYERS if layer not in densities]
    if missing:
        print(f"density: FAIL no density in the deck log for {', '.join(missing)}")
        return 1
    unknown = sorted(set(declared + list(markers)) - set(CATEGORIES))
    if unknown:
        print(f"density: FAIL categories of no known layer: {', '.join(repr(name) for name in unknown)}")
        return 1

    # Density per layer
    print(f"{'layer':10} {'density %':>9}  deck limits")
    for layer in LAYERS:
        density, limits = densities[layer]
        print(f"{layer:10} {density:9.2f}  {limits}")

    # Markers per rule
    failed = []
    for name in sorted(markers):
        layer = CATEGORIES[name]
        figures = "; ".join(describe(figures) for figures in markers[name][:3])
        if layer in UNJUDGED:
            print(f"not judged {name} ({layer}): {len(markers[name])} markers, {figures}."
                  " The chip draws and fills TopMetal2 over the block.")
        else:
            print(f"violation {name} ({layer}): {len(markers[name])} markers, {figures}")
            failed.append(name)

    if failed:
        print(f"density: FAIL {', '.join(failed)} on {arguments.gds} ({seconds:.0f} s)")
        return 1
    print(f"density: PASS no marker on the block's own layers in {arguments.gds} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
