# GDS MERGE
# Usage: klayout -zz -r flow/gds.py -rd def_file=D -rd gds_file=G -rd lef_files=L1,L2 -rd gds_views=V1,V2
#   -rd layer_map=MAP -rd top=frd
# The routed DEF is read with the technology and cell LEF, then every cell
# drawn from its LEF view is replaced by the kit's own layout of it.
import pya

layout = pya.Layout()
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split(",")
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef
layout.read(def_file, options)
top_cell = layout.top_cell()
if top_cell.name != top:
    top_cell.name = top

# KIT LAYOUTS
# Each view cell replaces the cell of the same name; its subcells come along.
placed = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top_cell.cell_index()}
missing = set(placed)
for path in gds_views.split(","):
    view = pya.Layout()
    view.read(path)
    for name, cell in placed.items():
        source = view.cell(name)
        if source is None or name not in missing:
            continue
        cell.clear()
        cell.copy_tree(source)
        missing.discard(name)

# Cells that only fill rows have no devices; every other cell must have come
# from a kit layout.
unresolved = sorted(name for name in missing if not name.startswith("VIA") and "_VIA" not in name and "via" not in name.lower())
if unresolved:
    raise RuntimeError("no layout for cells: " + ", ".join(unresolved[:20]))

layout.cleanup()
layout.write(gds_file)
print(f"gds: {len(placed) - len(missing)} cells from kit layouts, written to {gds_file}")
