# ECO METAL FILL
# Usage: klayout -zz -r flow/eco_fill.py -rd layer=Metal2 -rd number=10 -rd start_gds=S -rd eco_gds=E
#   -rd start_fill=SP -rd eco_fill=EP -rd fill_file=OUT
# The fill of release 1.0 stays wherever the layer's wires are unchanged.
# Around each wire that the ECO changed, in a window 10 um wider, the old fill
# gives way to the fill computed on the ECO layout, kept a fill gap inside the
# window so that it keeps its spacing to the old fill outside.
import pya

WINDOW = 10.0
GAP = 0.42
FILLER = 22


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def drawn(layout, number):
    top = layout.top_cell()
    return pya.Region(top.begin_shapes_rec(layout.layer(int(number), 0)))


def fill_shapes(layout, number):
    top = layout.top_cell()
    return pya.Region(top.begin_shapes_rec(layout.layer(int(number), FILLER)))


start = read(start_gds)
eco = read(eco_gds)
dbu = start.dbu
changed = drawn(start, number) ^ drawn(eco, number)
window = changed.sized(int(round(WINDOW / dbu)))
window.merge()

# The layouts must outlive the regions taken from them.
start_parts = read(start_fill)
eco_parts = read(eco_fill)
old_fill = fill_shapes(start_parts, number)
new_fill = fill_shapes(eco_parts, number)
kept = old_fill.not_interacting(window)
added = new_fill.inside(window.sized(-int(round(GAP / dbu))))

output = pya.Layout()
output.dbu = dbu
top = output.create_cell(start.top_cell().name)
top.shapes(output.layer(int(number), FILLER)).insert(kept + added)
output.write(fill_file)

# The density line has the form of the full fill's, for the combined report.
die = start.top_cell().bbox()
total = drawn(eco, number) + kept + added
total.merge()
with open(fill_file + ".txt", "w") as handle:
    handle.write(f"{layer} {100.0 * total.area() / die.area():.1f} % of the die, {(kept + added).count()} fill shapes\n")
print(f"eco fill: {layer} changed area {changed.area() * dbu * dbu:.1f} um2 in {window.count()} windows, "
      f"{old_fill.count() - kept.count()} old fill shapes removed, {added.count()} added")
