Release 1.2.1: revision 3's second layout
=========================================

Release 1.2.1 is a second layout of revision 3, on the same RTL (frozen at
b6f6d00), outline, pins and supply taps as release 1.2 (6aae755) and 1.1.1.
Release 1.2 missed four of revision 3's own targets (placed cells, cell
area, setup slack and power, runs/recovery_revision3.rst). We read the
release 1.2 layout against sign-off's reports once more, found three causes
of lost slack in the flow and fixed each, and took area out of synthesis'
fanout buffers, the spares and the places of the output buffers.
The layout commit is 279a6f2; this record and the documents follow it.

The clean-checkout run of 279a6f2 (``make signoff SIGNOFF_ARGS=--record``,
108 min, 8 threads) ends SIGNOFF OPEN on ``frd``: 27 checks passed, and the
one open item is revision 3's power goal, which signoff/pending lists
(158.99 against at most 156.7 mW). Placed cells (123,365), cell area
(2,014,403 um2) and setup slack (+0.378 ns) now meet their targets, hold
(+0.086 ns) and ties (704) still do, and every own script passes.

Causes and fixes
----------------

Slow-corner wires. Sign-off times the slow corner at 1.12 times its own
extraction, and the flow timed it at 1.0 times the router's. The router's
extraction reads 2.9% more capacitance than sign-off's on release 1.2's
layout (5% on the median net, 0.6% to 12.3% from the 10th to the 90th
percentile), with the same resistance to within 1.5%. At 1.0 the flow read
lane 2's ``theta_q[15]`` at +0.414 ns, where sign-off read +0.247 ns, so the
repair on extracted wires never saw it; at 1.12 the flow read the worst end
at +0.127 ns, 120 ps under sign-off. At 1.07 it read the worst end at
+0.232 ns and ``theta_q[15]`` at +0.260 ns, within 15 ps of sign-off either
way, so the flow's slow corner now takes 1.07 (``flow/setup.tcl``), and the
repair on extracted wires extracts with a copy of the rules whose
capacitance is scaled by the same factor (tools/README.rst, section Repair
on extracted wires).

Undone repair rounds. On four trial layouts the repair on extracted wires
undid its only round (DPL-0002), once after it had taken setup from +0.200
to +0.345 ns, because the rounds refill the gaps that they open with the
filler kinds already placed, and the decap cells alone (4 and 8 sites)
cannot fill a gap of 1, 2, 5 or 10 sites. The fill cells now go in before
the repair (``flow/route.tcl``), and its rounds were kept on every layout
since. The hold padding after it takes the fill cells out and places them
again.

Framer hold in BIST mode. The flow times func and bist in one session, and
there the bist framer budgets counted from a port B register of a result
memory, which bist clocks from the core clock: ``fr_ready`` arrived at 0 ns,
and hold repair at the clock tree padded its paths by up to 1.3 ns (six
delay cells on ``u_framer/out_channel[2]``), which held their setup at
+0.205 ns in trial r5. Sign-off times bist alone and counts from a framer
register. The flow now leaves the bist hold of ``fr_ready`` to func, which
times the same paths from a register that the framer clock reaches
(``flow/setup.tcl``).

Synthesis buffers. Synthesis builds 4,400 fanout buffers without knowing
where the pins will stand. They are taken out before placement, except
those that a tie cell drives (the tie sharing counts on them: without them
the layout had 1,113 ties) and those at ports, and repair and the planned
trees buffer the nets after placement. At placement that gave 1,210 fewer
cells and 7,600 um2 less area at the same slack (+0.479 against +0.477 ns).

Output buffers. Placement drew each output's buffer to the register that
feeds it, and 117 of them stood over 500 um from their pins, a buf_1 that
repair may not size driving up to 290 fF. The timing view then read
``tc_phase[83]`` 95 ps early at the slow corner (make view-check on release
1.2). Each output buffer now stands next to its pin (``flow/place.tcl``).
In the views of trial r5 the ``tc_`` group agreed with flat timing within
1 ps at all three corners; ``axi_`` stays 83 to 217 ps pessimistic, as in
every release (runs/view_check.rst).

Spares. The spare groups lose one nand2 and are sized at 1.6% of the
placed area, so that each group holds the pattern once and a second scan
flop: 147 cells and 1,067 um2 fewer, and 2.02% to 2.04% of the cell area in
the trial layouts, against the specification's 2%.

Before and after
----------------

Release 1.2 is the record run of 6aae755, release 1.2.1 that of 279a6f2.
Cells and area by class are counted from each final DEF by
``scripts/placed_cells.py --lef``; power is sign-off's estimate at the
workload's activity, split by ``scripts/power_classes.py`` (``make
breakdown``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.2
     - release 1.2.1
   * - logic from synthesis: cells, um2
     - 87,003; 835,840
     - 85,090; 821,254
   * - scan flops: cells, um2
     - 15,496; 984,878
     - 15,496; 985,012
   * - tie cells: cells, um2
     - 702; 5,095
     - 704; 5,109
   * - control trees (scan enable, core reset, constants): cells, um2
     - 3,705; 26,989
     - 3,972; 29,332
   * - port buffers: cells, um2
     - 481; 3,498
     - 481; 3,498
   * - clock tree: cells, um2
     - 4,489; 54,026
     - 4,078; 46,554
   * - hold buffers: cells, um2
     - 708; 7,100
     - 300; 3,366
   * - setup and load repair: cells, um2
     - 9,602; 71,912
     - 10,560; 78,997
   * - spare cells: cells, um2
     - 2,793; 42,141
     - 2,646; 41,074
   * - antenna diodes: cells, um2
     - 69; 376
     - 38; 207
   * - placed cells (sign-off ``placed_cells``)
     - 125,048
     - 123,365
   * - cell area (sign-off ``cell_area_um2``), um2
     - 2,031,854
     - 2,014,403
   * - power, mW: registers
     - 74.298
     - 74.521
   * - power, mW: SRAMs
     - 29.169
     - 29.176
   * - power, mW: synthesized logic (with the control trees)
     - 26.428
     - 25.187
   * - power, mW: clock tree
     - 25.552
     - 23.202
   * - power, mW: repair buffers
     - 5.947
     - 6.486
   * - power, mW: port and hold buffers, others
     - 0.847
     - 0.424
   * - power, mW (sign-off ``power_mw``, estimate)
     - 162.24
     - 158.99
   * - worst setup slack, slow corner, every mode
     - +0.247 ns
     - +0.378 ns
   * - TNS
     - 0
     - 0
   * - worst hold slack, every corner
     - +0.088 ns
     - +0.086 ns
   * - global-route overflow at the routing stage (gcell edges)
     - 5
     - 2
   * - wire length (sign-off)
     - 8,783,274 um
     - 8,437,206 um
   * - router DRC, sign-off DRC of the filled GDS
     - 0, clean
     - 0, clean

The synthesized logic lost 1,913 cells and 14,586 um2 with its fanout
buffers, and repair and the planned trees put back 1,225 cells and 9,428
um2 where placement showed the need. The clock tree is 411 cells smaller
(the same settings; its leaf count follows where the registers stand), and
the hold buffers fell from 708 to 300, the framer's padding among them.
Power fell by 3.2 mW, 2.4 mW of it in the clock tree and 1.2 mW in the
synthesized logic, whose fanout buffers are gone.


Trials
------

Every trial below ran at 8 threads unless the row says 4; a 4-thread run is
a diagnostic and does not repeat at 8. Setup and hold are the flow's own
figures on extracted wires, at the slow corner's 1.0 before the change to
1.07 (r4a on) and at 1.07 after it.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the one before
     - placed cells
     - cell area (um2)
     - setup (ns)
     - hold (ns)
     - outcome
   * - r4a
     - release 1.2's settings, spares trimmed, slow wires at 1.07, repair
       with the scaled rules
     - 124,481
     - 2,033,429
     - +0.200
     - +0.081
     - the repair's round undone (DPL-0002)
   * - r4b (4 threads)
     - r4a with a hold margin of 0.07 ns in place of 0.1 at the clock tree
       and at global route
     - 124,529
     - 2,032,333
     - +0.248
     - +0.062
     - 227 and 342 hold buffers there against 307 and 259; not kept
   * - r4c
     - r4a with the output buffers at their pins and a fill script for the
       repair
     - 125,787
     - 2,048,612
     - +0.126
     - +0.077
     - round undone again; 1,116 hold buffers after a hold miss of -0.070 ns
       on the routed layout
   * - r4e (placement only, 4 threads)
     - r4c with every synthesis buffer taken out
     - 117,882
     - 1,956,526
     - +0.327
     -
     - 1,113 ties; the buffers that ties drive are kept from then on
   * - r5
     - r4c with the synthesis buffers out, decap cells held in place during
       the repair, rounds for any gain
     - 123,415
     - 2,017,348
     - +0.205
     - +0.081
     - rounds kept; ``fr_ready`` paths padded for bist hold
   * - r5b (4 threads)
     - r5 without the output buffers at their pins
     - 124,858
     - 2,033,364
     - +0.404
     - +0.081
     - more repair at the routed stage (rebuffers 6,079 against 4,786)
   * - r6
     - r5 with bist hold of ``fr_ready`` left to func
     - 
     - 
     - -0.073 at the routed stage
     - 
     - round undone on a one-site gap between logic cells, with the decap
       cells held; stopped
   * - r6t
     - the repair alone on r6's routed database, where fill cells stood
     - 
     - 
     - +0.339
     - +0.082
     - rounds kept
   * - r7
     - r6 with the fill cells placed before the repair, decap cells free
     - 123,365
     - 2,014,403
     - +0.344
     - +0.083
     - the tree of 279a6f2

A plain setup repair on the extracted wires of the routed database (aim
+0.32 ns) changed nothing on r4a's layout, and neither did the repair's own
fill script on r4c; both are in tools/README.rst. The record run of 279a6f2
rebuilt r7's layout from an empty build folder.

Record run
----------

A clean checkout of 279a6f2 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` in 107 min 44 s (8 threads). Its final DEF is
byte-identical to trial r7's. The verdict lines:

::

    PASS command
        SIGNOFF OPEN frd (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS scan-sim
    PASS xcheck
    PASS bist-sim
    PASS topmetal2
    PASS physical
    PASS flow-results
    PASS equivalence-fault
    PASS dropin
    PASS dropin-fault
    PASS worst-paths
    PASS layout-figures
    PASS density
    PASS equivalence
    signoff scripts: 0 failed

and the goals check:

::

    pass placed_cells: 1.2336e+05 (at most 1.25e+05)
    pass cell_area_um2: 2.0144e+06 (at most 2.03e+06)
    fail power_mw: 158.99 (at most 156.7) [pending]

Setup is +0.378 ns at the slow corner (func and bist, lane 4's
``shape_shifted_q[16]``), 34 ps over the flow's own +0.344 ns, and hold
+0.086 ns at the fast corner. Sign-off's DRC with the kit's extra rules and
LVS of the filled GDS are clean; the drop is 0.685% on VDD and 0.702% on VSS
(estimates, at the typical SRAM views). The density check passed with
Activ at 36.9% and Metal1 to Metal5 at 40.1% to 51.1%. The rtl check proved
14,265 of 15,549 registers' next states and left 1,284 to 64 random runs of
20,000 cycles, as at release 1.2; the own equivalence proof ended
EQUIVALENT with every compare point decided (golden_x free, registers
free), and its wrong-connection case NOT-EQUIVALENT. Mutants 29 of 30 and 16
of 20, coverage 99.6% of lines and 97.8% of branches, as at release 1.2. The
run rewrote runs/signoff.csv.

In the same checkout ``make views`` wrote every view stamped "written at
commit 279a6f2 from stage final", ``make dropin-check`` passed ("block_pins:
PASS 510 pins, 576 shapes and 10 taps as in tests/dropin/release_1_1_1.txt"),
and ``make view-check`` failed on ``axi_`` alone, 80 to 215 ps pessimistic
(runs/view_check.rst, section Revision 3). A clone of 79f8e11 run as CI runs
it (``.ci/run`` with ``env -i`` and an empty ``HOME``) passed: "checks: 15
passed, 0 failed" in 33 min 27 s, the flow 1,057 s of it.

Open
----

- Power. Revision 3's target of 156.7 mW is missed at 158.99 mW, the best
  of revision 3's layouts (the others read 161.14 to 163.23 mW). The registers' clock pins
  (74.5 mW), the SRAMs (29.2 mW) and the clock tree (23.2 mW) are four fifths
  of it and follow the frozen RTL: the lanes' registers take the core clock
  at nearly every cycle under the workload (about 5 uW each in sign-off's
  per-instance power), and the clock tree's size
  follows their count and spread. Repair buffers carry 6.5 mW. The next step
  would be clock gating of lane registers that hold their value for a whole
  ramp frame, in the RTL and with its own design review; it was not tried.
  The row stays in signoff/pending, and the release bars were not run.
- ``make view-check`` fails on ``axi_`` as in every release
  (runs/view_check.rst).
- Input port buffers still stand by the logic that they feed, up to 2.3 mm
  from their pins; moving them, as the outputs were, was not tried.
- The flow's factor of 1.07 on its slow-corner wires was fitted on release
  1.2's layout; on release 1.2.1 the flow read setup 34 ps under sign-off.
- Trials r4b, r5b and the diagnostic placements ran at 4 threads and do not
  repeat at the flow's 8.
