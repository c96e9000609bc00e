"""Measure TopMetal2 in the final GDS against the kit's rule TM2.bR.

TopMetal2 belongs to the chip, so the block should draw nothing there. Where
anything is drawn, lines wider than 5 um must keep 5 um from their neighbours
wherever they run side by side for more than 50 um.

    $PYTHON_EXE scripts/check_topmetal2.py build/flow/final.gds
"""

import sys

import klayout.db as db

LAYERS = [(134, 0), (134, 1), (134, 2), (134, 22)]  # drawing, label, pin and fill
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    if len(sys.argv) != 2:
        print("FAIL usage: check_topmetal2.py GDS")
        return 1
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    if top is None:
        print("FAIL the GDS has no single top cell")
        return 1
    dbu = layout.dbu
    metal = db.Region()
    count = 0
    for layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        count += region.count()
        if datatype in (0, 22):
            metal += region
    metal.merge()
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    pairs = wide.separation_check(metal - wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection)
    pairs += wide.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection)
    long_runs = [pair for pair in pairs.each()
                 if min(pair.first.length(), pair.second.length()) * dbu > RUN_UM]
    print(f"TopMetal2 shapes in {top.name}: {count}")
    print(f"wide lines closer than {SPACE_UM} um over more than {RUN_UM} um: {len(long_runs)}")
    for pair in long_runs[:10]:
        print("  at", pair.first.bbox().transformed(db.CplxTrans(dbu)))
    if long_runs:
        print("FAIL TM2.bR")
        return 1
    print("pass TM2.bR" + (" (nothing drawn on TopMetal2)" if count == 0 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
