Closure on the revised limits
=============================

The revised limits drop the kit's density deck, whose TopMetal2 minimum only
the chip can meet, and fix the outline by a goal on the die area. With that,
the layout of f5ec3e9 had nothing open in sign-off. We then read its margins
as an integrator will, and changed the flow where the reading showed a cause
in the layout or in the flow's own timing.

Flow timing against sign-off
----------------------------

The flow reported +0.585 ns of setup slack where sign-off found +0.454 ns.
Two causes were found on the layout of f5ec3e9, each by timing the same
final database several ways in the router's timer.

- The flow's figure covered the func mode alone. The worst setup path is in
  the BIST mode (result memory to its read register, +0.454 ns), whose
  scenes the flow times behind the tree but did not report.
- The flow's extraction left the cuts at the technology's resistance, where
  sign-off's extraction sets each cut (Cont 22 ohm, Via1 to Via4 20 ohm,
  TopVia1 4 ohm, TopVia2 2.2 ohm). This alone cost 33 ps of setup and 16 ps
  of hold.

Sign-off extracts once and scales the capacitance by 1.12 at the slow corner
and 0.88 at the fast one. Scaling the router's own extraction the same way
made the slow corner 125 ps worse than sign-off, since the router's
extraction reads about 4% more capacitance than sign-off's on the same rules
(1,349.5 pF against 1,300.9 pF over all nets) and more on long wires.

.. list-table:: Layout of f5ec3e9, worst slack in ns
   :header-rows: 1

   * - reading
     - func setup, slow
     - BIST setup, slow
     - hold, fast
     - hold, slow
   * - sign-off (run of 369f233)
     - 0.551
     - 0.454
     - 0.0686
     - 0.254
   * - flow before: technology cuts, nominal wires
     - 0.585
     - 0.453
     - 0.070
     - 0.251
   * - sign-off's cuts, 1.12 and 0.88
     - 0.426
     - 0.426
     - 0.059
     - 0.225
   * - sign-off's cuts, nominal at both corners
     - 0.558
     - 0.453
     - 0.054
     - 0.243
   * - sign-off's cuts, nominal at slow and 0.88 at fast (kept)
     - 0.558
     - 0.453
     - 0.059
     - 0.243

The flow now sets sign-off's cut resistances before every extraction, times
the slow corner on the wires as extracted and the fast corner at 0.88 times
their capacitance, and reports the worst slack over the func and BIST
scenes. The repair on extracted wires (the routing step's last repair) sees
the same cuts and nominal wires at both corners, so its fast-corner hold
differs from the reported one by the 0.88 factor alone.

We tried to repair hold once more on the corners' own wires, with the
router's hold repair after the repair on extracted wires and an incremental
route. On the layout with the new scan order it inserted 485 buffers at a
margin of 0.05 ns, 854 at 0.07 and 1,067 at 0.08, where the worst hold slack
was already +0.073 ns, because the repair pads every endpoint that meets hold
narrowly. That step was dropped.

Hold buffers
------------

``make layout-figures`` traces every hold buffer chain back to its driver and
on to the pins that it feeds, and classes it by what it sits between. On the
layout of f5ec3e9 there were 1,093 hold buffers, 648 of them between two
scan registers, and most of those sat on a shift between registers whose
clock branches meet 11 or 12 levels up the tree.

The cause is the chain order. The chains are stitched by location before
the tree exists, along 40 um bands, while the tree builder clusters
registers in 60 um groups of eight. 8,581 of the 15,480 shifts crossed from
one clock leaf to another, and a shift between far branches sees their skew
with no logic to absorb it.

The fix (``flow/scan_order.tcl``, run in the clock-tree step before repair)
keeps each chain's registers and its last register, cuts the chain's strip
into 150 um stretches, and orders the registers of each stretch along the
tree, leaves under one buffer together. A first version ordered whole chains
along the tree. It left 162 shifts longer than 300 um, one of them from a
timing-critical register to the chain's last register 812 um away, and setup
after the tree fell to -0.48 ns. With stretches the longest shifts fall from
73 to 50 over 300 um, and the scan wire from 389 mm to 337 mm.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - class
     - f5ec3e9
     - new scan order, margin 0.05 ns
     - 661d7b7, margin 0.08 ns
   * - scan shift
     - 648
     - 87
     - 88
   * - macro input
     - 252
     - 239
     - 274
   * - functional
     - 108
     - 121
     - 121
   * - port
     - 72
     - 75
     - 75
   * - crossing
     - 13
     - 4
     - 4
   * - total
     - 1,093
     - 526
     - 562

The repair on extracted wires then kept 0.05 ns of hold in hand, and the
layout with the new order read +0.073 ns at the fast corner in the flow and
+0.0682 ns at sign-off (``--only slack``), 0.4 ps under the whole run of
f5ec3e9. The worst path went into lane 1's reference memory (BIST address
bit 7). We raised the margin of that repair and timed each layout again:

.. list-table:: Hold margin of the repair on extracted wires
   :header-rows: 1

   * - margin (ns)
     - hold buffers
     - flow hold, fast (ns)
     - sign-off hold, fast (ns)
   * - 0.05
     - 526
     - 0.073
     - 0.0682
   * - 0.06
     - 529
     - 0.073
     -
   * - 0.08 (kept)
     - 562
     - 0.083
     - 0.0846
   * - 0.10
     - 593
     - 0.091
     -

The macro inputs keep their buffers: the SRAMs ask 0.35 to 0.55 ns of input
hold at the fast corner, and the early clock taps cover most of it by design
(the specification's Clocks). A trial with 1.4 ns of lead in place of 1.1 ran
together with the dropped hold step above, so its count (129 macro-input
buffers) does not isolate the lead; its taps sat up to 1,623 um from the
pins, and the lead stays at 1.1 ns.

Placed cells
------------

The requirements speak of about 105,000 cells as placed. ``make
layout-figures`` counts the final layout's cells by class from their names
and masters (``scripts/placed_cells.py``). Synthesis gave 104,383 cells,
15,548 of them registers.

.. list-table:: Cells of the final layout, commit 661d7b7
   :header-rows: 1

   * - class
     - cells
   * - logic from synthesis, registers without scan among them
     - 87,133
   * - scan registers, swapped in for synthesis registers
     - 15,496
   * - tie cells, one for each held pin after repair
     - 3,584
   * - port buffers
     - 481
   * - clock tree
     - 3,735
   * - hold buffers
     - 562
   * - setup and load repair
     - 15,793
   * - spare cells, ties included
     - 4,704
   * - antenna diodes
     - 43
   * - placed cells, without decap and fill
     - 131,531
   * - decap
     - 7,717
   * - fill
     - 183,923

The design as synthesized and scanned is 102,629 cells (87,133 and 15,496),
or 106,213 with the ties that repair splits out; the rest is what the
layout adds for the tree, repair, spares and antennas.

Whole run
---------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of 661d7b7,
alone on the machine, in 72 minutes. It rebuilt the layout of the trials
above exactly (the same final DEF) and ended:

::

    PASS  slack        60 of 60 items passed, 406 s
    PASS  drc          3 of 3 items passed, 3662 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS frd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own script of ``make signoff`` passed: scan shift, known outputs after
reset, BIST and the TAP with the planted fault, TopMetal2, decap and spares,
the flow's figures and the density of the block's layers
(``runs/density_check.rst`` for the check itself).

.. list-table:: Flow against sign-off on the layout of 661d7b7, ns
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup, slow corner (BIST mode)
     - +0.457
     - +0.455
   * - hold, fast corner
     - +0.083
     - +0.0846
   * - hold, slow corner
     - +0.260
     - +0.2585

The figures are in runs/signoff.csv, written by that run's ``--record``, and
the worst paths in runs/worst_paths.rst.
