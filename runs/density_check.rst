Density check of the filled GDS
===============================

The block draws Activ, GatPoly, Metal1 to Metal5 and TopMetal1, and
TopMetal2 belongs to the chip. The sign-off command no longer runs the
kit's density deck, because the deck's global TopMetal2 minimum (TM2.c,
25%) can only be met by the chip's own TopMetal2. We therefore run the
kit's KLayout density runset ourselves, in place from the PDK, with
``scripts/check_density.py`` (``make density-check``, also a step of
``scripts/run_signoff.sh``).

The check fails on any marker of a rule on the block's own layers (AFil,
GFil, M1 to M5, M1Fil to M5Fil, TM1 and the Slt.i slit rules of those
layers), and on LBE, which the block must not draw. The TM2 markers are
printed with their density and are not judged, since the chip draws and
fills TopMetal2 over the block. The check also fails when klayout exits
with an error, when the report or the deck's log is missing or cannot be
read, when the log lacks a layer's density or the end of the run, and on a
report category that it cannot assign to a layer.

Run on the filled layout
------------------------

We ran the check on ``build/flow/final.gds``, the layout of commit f5ec3e9
(top cell ``frd``), with 4 threads in deep mode. The layout has no
prBoundary, so the deck took the layout extent (3144.96 x 2419.2 um,
7,608,287 um2) as the chip area. The verdict was::

    not judged TM2.c (TopMetal2): 1 markers, 0.000 %, limit 25.000 (min). The chip draws and fills TopMetal2 over the block.
    density: PASS no marker on the block's own layers in build/flow/final.gds (662 s)

The global densities from the deck's log, with the deck's limits, are
given below. The 800 x 800 um window rules (AFil.g2, AFil.g3, M1Fil to
M5Fil) gave no marker.

.. list-table::
   :header-rows: 1

   * - layer
     - density (%)
     - global limits (%)
     - markers
   * - Activ
     - 37.12
     - 35 to 55
     - 0
   * - GatPoly
     - 19.58
     - at least 15
     - 0
   * - Metal1
     - 41.66
     - 35 to 60
     - 0
   * - Metal2
     - 38.22
     - 35 to 60
     - 0
   * - Metal3
     - 40.27
     - 35 to 60
     - 0
   * - Metal4
     - 47.66
     - 35 to 60
     - 0
   * - Metal5
     - 50.96
     - 35 to 60
     - 0
   * - TopMetal1
     - 36.85
     - 25 to 70
     - 0
   * - TopMetal2 (not judged)
     - 0.00
     - 25 to 70
     - 1 (TM2.c)

One run of the deck took 662 s of wall time (19 min of processor time) and
peaked at 1.9 GB, while a layout run shared the machine. An earlier
run of the same deck on the same GDS took 562 s.

Runs on bad inputs
------------------

We took the Metal3 fill (218,572 shapes on 30/22) out of a copy of
``final.gds`` and ran the check on it. It failed on the global and the
window rules of Metal3 alone::

    Metal3         22.37  [Min = 35.00%,  Max = 60.00%]
    violation M3.j (Metal3): 1 markers, 22.371 %, limit 35.000 (min)
    violation M3Fil.h (Metal3): 35 markers, 22.305 %, limit 25.000 (min) in window (1200.000,1619.200) - (2000.000,2419.200); ...
    density: FAIL M3.j, M3Fil.h on build/density/final_no_metal3_fill.gds (700 s)

We also ran it on ``build/flow/merged.gds``, the layout before fill. It
failed on every layer that the flow fills, and GatPoly, which gets no fill,
passed at the same 19.58%::

    violation AFil.g (Activ): 1 markers, 32.737 %, limit 35.000 (min)
    violation M2.j (Metal2): 1 markers, 18.378 %, limit 35.000 (min)
    violation M2Fil.h (Metal2): 40 markers, 14.128 %, limit 25.000 (min) in window (800.000,1619.200) - (1600.000,2419.200); ...
    violation TM1.c (TopMetal1): 1 markers, 24.014 %, limit 25.000 (min)
    density: FAIL AFil.g, M1.j, M1Fil.h, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM1.c on build/flow/merged.gds (1171 s)

The deck spends longer on the unfilled layout (1171 s), mostly in the
window rules that give markers (M2Fil.h took 469 s here and 42 s on the
filled layout), since it measures every failing window again for its
marker text.

Our first run on ``final.gds`` passed the report path relative to the
working folder, and the deck resolved it from the layout's folder. Klayout
then failed to write the report and still exited 0. The check failed on
the missing report, and it now makes every path absolute and also fails on
an ``ERROR`` line in klayout's output.

Not checked
-----------

The deck's optional boundary sanity rules (DEN.BND) were not enabled. The
check reads the densities that the deck reports and computes none itself.
