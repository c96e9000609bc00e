First full pass to a filled GDS
===============================

The flow took the full-size block from synthesis through scan stitching, the
clock tree, spare cells, decap, routing, antenna repair and density fill to
a merged GDS, and the sign-off command then judged that layout in every
check. The layout judged here is a snapshot of the flow's output at 12:56
(``build/snap2``), made by the flow scripts as they then stood in the working
tree; they were committed with later tuning in a7b4a19. The RTL, bench,
constraints and sign-off configuration are those of commit b5c62ad. The flow's own
figures of the committed scripts follow at the end.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed (with spares, decap, tie and antenna cells)
     - 131,701 at the snapshot, 132,076 in the committed flow's latest run
   * - synthesized cells, buffers and ties aside (sign-off's count)
     - 104,383
   * - standard-cell area and utilization after routing
     - 2,081,701 um2, 64.6% at the snapshot
   * - decap, of the standard-cell area
     - 4.50%
   * - spare-cell groups
     - 147, 2.92% of the cell area, farthest core point 246 um away
   * - scan chains
     - 15 of 998 to 999 flops on ``clk_core``, one of 520 on ``clk_fr``
   * - hold buffers
     - 409 at the snapshot, 536 in the committed flow's latest run
   * - global-route overflow, router violations, antenna violations
     - 0, 0, 0

The SRAM clock pins hang on early taps of the ``clk_core`` tree, about
0.8 ns ahead of the registers, which kept the hold buffers near 400 where a
balanced tree needed about 1,600 in an earlier trial of the same flow.

Sign-off
--------

Lines from ``build/signoff/full1`` (the whole run, 8 cores):

::

    PASS  size         2 of 2 items passed
          note: the design has 104383 of the 210000 cells planned
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    PASS  electrical   28 of 28 items passed
    FAIL  slack        58 of 60 items passed
          fail setup/func/slow_1p08V_125C: -0.015879 ns (at least 0),
          u_regs/load_half$_DFFE_PP0P_/Q to gen_lane[5].u_lane/ld_rdata[18]$_DFFE_PP_/D;
          2 of 34603 endpoints miss, by 0.02151 ns in all
    PASS  clocks       39 of 39 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          31 of 31 items passed
    FAIL  gatesim      0 of 18 items passed
          fail synth/test=workload: fails from ones: BENCH FAIL, after:
          MISMATCH at 1.000 ns: AXI bvalid with no write accepted
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed

Hold passes in every mode and corner. The setup miss is at the slow corner,
where sign-off takes the wire capacitance 12% over the nominal extraction
that the flow repairs against. The gate-level runs failed because the bench
judged the AXI4-Lite outputs at 1 ns, before the first reset had acted; the
netlists were not at fault.

Static drop
-----------

The first drop run gave 4.71% on VDD. Its current map showed 132 mA entering
the grid at one tap and almost nothing at the other four. The solver feeds a
source point only where a node of the strap lies inside it, and four of the
five VDD points fell between nodes. With every point moved onto a node of
its strap, within 5 um of the centre line (commit 42b72a0, run
``build/signoff/ir3`` on the same layout):

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - points on nodes
   * - workload power (mW)
     - 160.6
     - 160.6
   * - VDD drop
     - 4.71%
     - 0.80%
   * - VSS drop
     - not reached
     - 0.70%

Both rails are under the 1.6% limit with about half of it to spare, so the
grid was not resized. The power is half the plan's 310 mW estimate, which
came from typical SRAM energies at full activity.

DRC, LVS and what did not finish
--------------------------------

The whole run was stopped after 95 minutes when the machine ran out of
memory: the drop solver's Python process held 16.5 GB while a landing check
built the flow beside it. By then:

- density (the kit's density deck): every layer within its rule but
  TopMetal2, rule TM2.c, at 0% against 25%. TopMetal2 belongs to the chip,
  so the block draws nothing there.
- the kit's extra rules, first of six parts (57 minutes): 4,870 markers of
  GFil.j, GatPoly fill over Activ fill without its 0.18 um end cap. The two
  layers were filled in separate runs side by side, so neither saw the
  other. A fill of GatPoly that keeps clear of the Activ fill was tried and
  found no room for any GatPoly box; the fill has to cap Activ fill with
  GatPoly instead, and that is not done yet. Parts two, three and five
  found nothing.
- LVS: the extraction of the filled GDS finished; the comparison had not
  started.
- The main DRC deck, the rest of the extra rules, the RTL check's random
  runs, the goals and the record were not reached.

All of these stand in ``signoff/pending``.

The committed flow
------------------

The flow as committed in a7b4a19 gave, in its own timing session at the
slow corner with nominal wires: setup WNS +0.440 ns, TNS 0, hold WNS
+0.079 ns at the fast corner, no overflow, no router or antenna violation,
no unrouted net. The flow repairs against nominal wires with no setup
margin, so the slow corner's wider wires still cost it about 0.1 ns there.
The sign-off command's layout checks on that layout
(``build/signoff/layout``) passed:

::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  macros       15 of 15 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       39 of 39 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.33697 hold_slack_ns=0.051818

With the bench's reset fix (fb41d92) the gate-level runs pass on the
synthesized and the final netlist, from all ones and three random starts
(``build/signoff/gatesim2``, 18 of 18 runs, on the snapshot layout).
