# DENSITY FILL
# Two uses, so that the layers can be filled side by side:
#   klayout -zz -r flow/fill.py -rd gds_file=IN -rd macros=M1,M2 -rd layers=Metal1 -rd fill_file=PART
#   klayout -zz -r flow/fill.py -rd gds_file=IN -rd parts=P1,P2 -rd filled_file=OUT -rd report=R
# The first writes the fill of the given layers alone with their density,
# the second adds every part to the layout's top cell and gathers the
# densities into one report. Fill
# shapes stand on a grid on the layer's filler datatype (22), clear of the
# layer's own shapes by its filler spacing. TopMetal2 belongs to the chip and
# gets nothing.
import pya

# Layer: (number, fill boxes as width and height, gap between boxes,
# keep-out from own shapes, whether macros and whether standard cells are
# solid for it), in um. Each box fills what the ones before it left. Metal
# takes large squares in open areas first, then bars along the layer's routing
# direction for the narrow gaps between routed wires, then the smallest
# square. The kit's filler rules ask at least 1.0 um of width, 0.42 um between
# fill boxes and from the layer's own shapes, and at most 5.0 um on a side.
HORIZONTAL = [(4.9, 4.9), (4.9, 1.0), (1.0, 1.0)]
VERTICAL = [(4.9, 4.9), (1.0, 4.9), (1.0, 1.0)]
FILL = {
    "Activ": (1, [(3.4, 3.4)], 1.6, 1.1, True, True),
    "Metal1": (8, HORIZONTAL, 0.42, 0.42, True, False),
    "Metal2": (10, VERTICAL, 0.42, 0.42, True, False),
    "Metal3": (30, HORIZONTAL, 0.42, 0.42, True, False),
    "Metal4": (50, VERTICAL, 0.42, 0.42, True, False),
    "Metal5": (67, HORIZONTAL, 0.42, 0.42, False, False),
    "TopMetal1": (126, [(5.0, 5.0)], 3.0, 3.0, False, False),
}
# Activ filler keeps clear of GatPoly, contacts and wells. GatPoly gets no
# filler: the cells alone cover about a fifth of the die, above the kit's
# global minimum, and filler next to the Activ filler would need end caps
# over it.
ALSO_CLEAR = {"Activ": [(5, 0), (6, 0), (31, 0)]}
FILLER = 22
NOFILL = 23

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def fill_layers():
    macro_names = set(macros.split(","))
    macro_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name in macro_names]
    macro_boxes = pya.Region()
    cell_boxes = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in macro_cells:
            macro_boxes.insert(instance.bbox())
        elif layout.cell(instance.cell_index).bbox().width() > 0 and not layout.cell(instance.cell_index).name.startswith("VIA"):
            cell_boxes.insert(instance.bbox())
    macro_boxes.merge()
    cell_boxes.merge()

    densities = []
    output = pya.Layout()
    output.dbu = dbu
    output_top = output.create_cell(top.name)
    for name in layers.split(","):
        number, boxes, gap, keepout, macro_solid, cell_solid = FILL[name]
        blocked = pya.Region()
        for layer_number, datatype in [(number, 0), (number, 2), (number, NOFILL)] + ALSO_CLEAR.get(name, []):
            if cell_solid:
                # Cells are solid here, so only the top cell's own shapes count.
                blocked.insert(top.shapes(layer(layer_number, datatype)))
            else:
                iterator = top.begin_shapes_rec(layer(layer_number, datatype))
                if macro_solid:
                    iterator.unselect_cells(macro_cells)
                blocked.insert(pya.Region(iterator))
        blocked.merge()
        blocked.size(um(keepout))
        if macro_solid:
            blocked += macro_boxes.sized(um(keepout))
        if cell_solid:
            blocked += cell_boxes.sized(um(keepout))
            blocked += macro_boxes.sized(um(keepout))
        free = pya.Region(die.enlarged(-um(2.0), -um(2.0))) - blocked

        for index, (box_width, box_height) in enumerate(boxes):
            if index > 0:
                placed = pya.Region(output_top.shapes(output.layer(number, FILLER)))
                free -= placed.sized(um(gap))
            fill_cell = output.create_cell(f"fill_{name}_{index}")
            fill_cell.shapes(output.layer(number, FILLER)).insert(pya.Box(0, 0, um(box_width), um(box_height)))
            # Several passes, each on the grid that suits what the one before
            # left, a gap away from the fill already placed.
            output_top.fill_region_multi(free, fill_cell.cell_index(),
                                         pya.Box(0, 0, um(box_width + gap), um(box_height + gap)),
                                         pya.Vector(um(box_width + gap), 0), pya.Vector(0, um(box_height + gap)),
                                         pya.Vector(um(gap), um(gap)), None, pya.Box())
            output_top.flatten(-1, True)
        fill = output_top.shapes(output.layer(number, FILLER))
        print(f"fill: {name} {fill.size()} shapes over {free.area() * dbu * dbu / 1e6:.2f} mm2 of free area", flush=True)
        drawn = pya.Region(top.begin_shapes_rec(layer(number, 0))) + pya.Region(fill)
        drawn.merge()
        densities.append(f"{name} {100.0 * drawn.area() / die.area():.1f} % of the die, {fill.size()} fill shapes")
    output.write(fill_file)
    with open(fill_file + ".txt", "w") as handle:
        handle.write("\n".join(densities) + "\n")


def combine_parts():
    lines = []
    for part in parts.split(","):
        fill = pya.Layout()
        fill.read(part)
        for index in fill.layer_indexes():
            info = fill.get_info(index)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(fill.top_cell().shapes(index))
        with open(part + ".txt") as handle:
            lines.append(handle.read().strip())
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    layout.write(filled_file)


if "parts" in globals():
    combine_parts()
else:
    fill_layers()
