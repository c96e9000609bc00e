Revision 3: area and power recovery
===================================

Revision 3 is a new layout of every layer for revision 2's function, on
release 1.1.1's outline, pins and supply taps. The RTL was frozen at the fold
of revision 2 (b6f6d00, runs/rtl_freeze.rst, section Revision 3) and did not
change in this work. Each change below answers a row of the breakdown of
release 1.1.1's layout (runs/breakdown_1_1_1.rst) and was judged at placement,
at the clock tree or at global route before a full run.

Every run below ran at 8 threads from the high-effort synthesis of fcb84e5
and its floorplan, except r3a, which had the medium-effort synthesis; a
trial is named by a label and the commit whose tree it changed (section
Runs). The release figures come from the clean-checkout
run of 6aae755, ``make signoff SIGNOFF_ARGS=--record`` (section Release
run); 6aae755 and the release commit differ in records and documents only.

Release 1.2 missed four of the targets below. Release 1.2.1 (279a6f2), a
second layout of revision 3 with the same RTL, outline, pins and taps, meets
all but power; its causes, fixes and figures are in runs/release_1_2_1.rst.

Before and after
----------------

Release 1.1.1 is commit 7b5f5ec (its breakdown record); revision 3 is the
record run of 6aae755. Cells and area are counted from the final DEF
by ``scripts/placed_cells.py`` (decap and fill aside); power is sign-off's
estimate at the workload's activity, split by ``scripts/power_classes.py``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1.1
     - revision 3
   * - logic and scan flops from synthesis, cells
     - 102,629
     - 102,499 (87,003 and 15,496)
   * - tie cells
     - 3,584
     - 702
   * - control trees (scan enable, core reset, constants)
     - in repair
     - 3,705
   * - clock tree
     - 3,735
     - 4,489
   * - hold buffers
     - 562
     - 708
   * - setup and load repair
     - 15,793
     - 9,602
   * - port buffers
     - 481
     - 481
   * - spare cells
     - 4,704
     - 2,793
   * - antenna diodes
     - 43
     - 69
   * - placed cells (``scripts/placed_cells.py``)
     - 131,531
     - 125,048
   * - cell area, um2: synthesized logic and scan flops
     - 1,823,417
     - 1,820,717
   * - cell area, um2: repair, ties, control trees, ports
     - 145,310
     - 107,494
   * - cell area, um2: clock tree, hold buffers
     - 58,804
     - 61,126
   * - cell area, um2: spares, diodes
     - 61,045
     - 42,517
   * - cell area, um2 (sign-off ``cell_area_um2``)
     - 2,088,580
     - 2,031,854
   * - power, mW: registers
     - 74.738
     - 74.298
   * - power, mW: SRAMs
     - 29.189
     - 29.169
   * - power, mW: synthesized logic (with the control trees)
     - 25.292
     - 26.428
   * - power, mW: clock tree
     - 25.192
     - 25.552
   * - power, mW: repair buffers
     - 6.639
     - 5.947
   * - power, mW: port and hold buffers, others
     - 0.483
     - 0.847
   * - power, mW (sign-off ``power_mw``, estimate)
     - 161.533
     - 162.24
   * - worst setup slack, slow corner, every mode
     - +0.455 ns
     - +0.247
   * - TNS
     - 0
     - 0
   * - worst hold slack, every corner
     - +0.085 ns
     - +0.088
   * - global-route overflow at the routing stage (gcell edges)
     - not recorded
     - 5
   * - wire length (sign-off)
     - 8,383,920 um
     - 8,783,274 um
   * - router DRC, sign-off DRC of the filled GDS
     - 0, clean
     - 0, clean

Switching power is booked to a net's driver, so the wires that repair buffers
drove in release 1.1.1 now count under the logic that drives them: the
repair's 0.7 mW less and the logic's 1.1 mW more are mostly the same wires.
Power moved by under 1% either way, because 80% of it is the registers'
clock pins, the SRAMs and the clock tree, which the layout does not change.

What each change removed
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - change
     - cause in the breakdown
     - what it removed
     - run
   * - Timed global placement keeps no repairs
       (``-keep_resize_below_overflow 0``, flow/place.tcl)
     - 12,457 rebuffers (89,517 um2) from timing-driven placement's early,
       crowded iterations, while its own timing read +0.16 to +0.77 ns
     - those rebuffers: setup and load repair fell from 15,793 cells to
       7,838 in the first full run and to 9,602 in the release; what is left
       is placement's own setup repair (3,920 cells, mostly pairs of
       inverters), design-rule repair (3,343) and the later stages' repairs
     - r3a; release
   * - Planned control trees (flow/trees.tcl): scan enable, the core reset
       and the tied-high reset pins of registers without reset
     - repair's trees on these nets: 2,677 buffers on scan enable (floor
       2,213), 2,930 buffers and 3,570 ties on constants (floor 1,928),
       690 buffers on resets (floor 453)
     - 3,705 cells (26,989 um2) on these nets in all: scan enable and the
       reset at about their floors, the constants on 1,674 buffers and 210
       ties
     - release
   * - Ties shared by up to eight neighbouring pins of one macro
       (flow/ties.tcl); held macro pins off the constant trees
     - one tie per held pin: 3,584 tie cells (26,011 um2)
     - 702 tie cells (5,095 um2), 474 of them on macro pins; the macro
       pins' own ties cleared the 1 ns slew limit that the tree's leaf
       buffers broke in r3b (A_DLY at 1.979 ns)
     - r3b; release
   * - Synthesis at high effort (tools/synth.tcl)
     - synthesized logic is nine tenths of the cell area
     - 2,325 cells and 14,844 um2 of the synthesized netlist (105,922 cells,
       1,624,135 um2)
     - synthesis of fcb84e5
   * - Spare groups sized at 1.7% of the placed area (flow/spares.tcl)
     - spares at 2.91% of the cell area (60,811 um2), sized with room for
       growth and for the macro stacks' extra groups
     - 18,670 um2: spares at 2.07% (42,141 um2), every point of the core
       within 246 um
     - release
   * - buf_2 at every clock-tree leaf (flow/cts.tcl; design review rows V1
       and V2)
     - the tree builder drove 1,557 of 2,977 leaf clusters with buf_4 or
       buf_8
     - in trial cmb against r3b, 5,473 um2 of tree and 1.24 mW; the release
       tree has more leaves (3,423 against 3,128 in r3c with the same
       settings), so its own figure is 54,026 um2 against 53,452 in release
       1.1.1
     - cmb; release
   * - Repair on extracted wires: +0.32 ns setup with 10% load and slew
       margins, no pin swaps, hold padded only where it misses, and the ends
       that an undone round leaves padded after it (tools/routed_repair.tcl)
     - none; these hold the targets. Aimed at zero, cmb ended at -0.169 ns
       at sign-off on a net read at 314.6 fF against 300 fF; the pin swaps
       of kept rounds left the equivalence proof undecided (r3c); the
       default hold padding added 917 buffers in one round (r3d); an undone
       round left hold at +0.010 ns (r3b)
     - 165 um2 for the setup margin on cmb's tree (rtA); 913 hold buffers
       fewer than r3d
     - rtA; r3d; release
   * - Port buffers kept from repair (flow/place.tcl)
     - none: in cmb setup repair took the buffer of ``axi_araddr[6]`` out,
       which sign-off's port buffer check fails
     - nothing; the buffers stay
     - release
   * - Scan chains end on no lane correction output register
       (flow/scan_chains.tcl)
     - none: in r3c three chains ended on ``tc_phase``, which loads the
       pipeline at every clock, and the known-outputs check failed on
       ``scan_out``
     - nothing
     - release

Trials that were not kept
-------------------------

- ``repair_timing -recover_power 100`` at global route, with setup margins of
  0.45, 0.40, 0.30 and 0.20 ns, on the clock-tree database of r3b: the tool
  took back every step ("saved no area, or it cost slack"), area unchanged.
- ``set_opt_config -spend_slack 1`` before placement (sp1): placement's worst
  slack fell from +0.425 to +0.169 ns for 3,000 um2 less area.
- A setup margin of -0.01 ns in placement's setup repair (sm), and
  ``-skip_buffering`` there (cmbsb): the repair's table and area stayed as
  they were.
- Sink clusters of up to 100 um in place of 60 um (ct1): 2,449 leaves in
  place of 2,977, but the tree took buf_8 at 1,152 leaves and grew to
  62,020 um2, and the ``clk_core`` spread at the slow corner rose from 0.180
  to 0.325 ns.
- A setup margin of +0.35 ns at global route as well as on extracted wires
  (cmb2): +0.450 ns in the flow, but 1,362 more repair cells and 13,000 um2.
- Placement density 0.75 in place of 0.65 with a +0.32 ns margin at global
  route (dn) and without it (rtB): +0.307 ns at best, with 907 and 1,330
  hold buffers.
- Synthesis with a power weight (``-power 1``, trial pw): 108,712 cells,
  2,052,696 um2 and 163.23 mW at sign-off.
- A hold margin of 0.08 ns in place of 0.1 ns at global route (gh, on
  r3c's clock-tree database): 1,709 hold buffers in place of 813 and
  2,037,587 um2, since the repair on extracted wires then padded 899 ends.
- Taking the synthesis buffers out before placement (rb): the scan chain
  step stopped on a buffer that it expects; the trial was not carried on.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - target
     - revision 3 (6aae755)
     - met
   * - placed cells (sign-off ``placed_cells``)
     - 131,531
     - at most 125,000
     - 125,048
     - no, by 48
   * - tie cells (``scripts/placed_cells.py``)
     - 3,584
     - at most 1,000
     - 702
     - yes
   * - cell area (sign-off ``cell_area_um2``)
     - 2,088,580 um2
     - at most 2,030,000 um2
     - 2,031,854 um2
     - no, by 1,854 um2
   * - power (sign-off ``power_mw``, estimate)
     - 161.5 mW
     - at most 156.7 mW
     - 162.24 mW
     - no
   * - setup slack, slow corner, every mode
     - +0.455 ns
     - at least +0.30 ns
     - +0.247 ns
     - no
   * - hold slack, every corner
     - +0.085 ns
     - at least +0.05 ns
     - +0.088 ns
     - yes
   * - outline, pin names, layers and shapes, supply taps
     - 
     - release 1.1.1's
     - the same (``make dropin-check``: 510 pins, 576 shapes, 10 taps)
     - yes
   * - decap, spares, density, antenna, DRC and LVS of the filled GDS,
       drop, scan, BIST and TAP on the final netlist, clock-tree slew
     - held
     - held
     - decap 4.50%; spares 2.07%, farthest point 246 um; density within rule on every layer of the block; no antenna, DRC or LVS fault; drop 0.66% and 0.72%; scan, known outputs, BIST and TAP pass; clock slew at most 86.7 ps at the typical corner (limit 150)
     - yes

Missed targets
~~~~~~~~~~~~~~

Power. Three attempts, each a full layout measured by sign-off's power
check: fewer repair buffers and tie cells with synthesis at high effort (r3b,
163.11 mW), buf_2 at the clock tree's leaves (cmb, 161.87 mW) and synthesis
weighing power (pw, 163.23 mW); r3c, with the settings of the release but
for its last three fixes, read 161.14 mW, and the release 162.24 mW. The
best is 161.14 mW against 156.7. Registers (74.3 mW, nearly all the
internal power of their clock pins), the SRAMs (29.2 mW) and the clock tree
(24.1 to 25.6 mW) are four fifths of the figure; the registers and SRAMs are
set by the RTL, which is frozen, and the clock tree by the registers' count
and spread. The repair buffers that the layout could remove carried 6.6 mW in
release 1.1.1, and most of that was the switching of wires that the logic
now drives itself. Clock gating of the lanes' registers in the RTL would be
the next step, with its own design review; it was not tried.

Cell area. Three attempts, each a full layout: the placement changes
(r3a, 2,070,383 um2), synthesis at high effort with the spares sized for
their final share (r3b, 2,042,639 um2) and buf_2 at the clock tree's
leaves with the spares at 1.7% (r3c, 2,030,965 um2, the best); the release
layout has 2,031,854 um2. Synthesized logic and scan flops take 1,820,717
um2 of it, so the flow's own cells must fit in 209,283 um2, and the spares
alone take 42,141 of that by the specification's 2%. Between layouts of the
same settings the clock tree took 48,274 to 54,026 um2 (3,128 to 3,423
leaves, since the registers' spread sets the clusters) and the hold buffers
4,824 to 9,328 um2, a spread larger than the remaining miss. Not tried:
clock gating or other RTL changes (the RTL is frozen), and fewer hold
buffers by a smaller hold margin at the clock tree (trial gh, a margin of
0.08 ns at global route, gave 1,709 hold buffers, not fewer).

Placed cells. r3b (124,529) and r3c (124,664) met the target but failed
other checks (hold and a macro pin's slew in r3b, the known-outputs check
and the equivalence proof in r3c); the release layout, with the fixes for
those, has 125,048, 48 over, and its clock tree has 408 more cells than
r3c's.

Setup slack. r3b met the target at sign-off (+0.332 ns). The release layout
reads +0.247 ns at sign-off on lane 2's ``theta_q[15]`` (from
``ref_read_q[2]``, slow corner, func and bist modes), where the flow's own
timing read +0.307 ns after its repair on extracted wires had stopped short
of its +0.32 ns aim. The flow's extraction and sign-off's agreed within 5
ps on r3b and differ by 60 ps here; a larger margin in the flow, to cover
that, was not tried in this release.

Proofs and checks
-----------------

Equivalence. ``make equivalence`` proves the final netlist equal to the
folded RTL with every compare point decided. In the record run of 6aae755:
"Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
mode replace, with registers free (not paired one to one) ... boxes,
compared at their pins alone: 24", in 35 s (8 threads). With every
array read bounded, the job no longer needs ``golden_x: dont_care`` and runs
with ``golden_x: free``; it passed so on the synthesized netlist of fcb84e5
(49 s) and on r3b's final netlist (34 s). Registers stay free: with
``registers: paired`` r3b's final netlist ended as exit 2 (INCONCLUSIVE),
with 294 registers that no name pairs, since synthesis merges registers that
are equal from reset on; the reads past an array's end were not what kept
the registers from pairing. r3c's final netlist, whose repair on extracted
wires had swapped pins in its kept rounds, left 650 compare points undecided
after 900 s in a CI run, and had no verdict after 720 s alone (golden_x
free) and 360 s (dont_care) when those runs were stopped; with no pin swaps
the release netlist passed in 35 s. ``make equivalence-fault`` puts
the data pin of ``u_regs/axi_bresp[1]`` on the data net of
``u_regs/axi_rresp[1]`` in a copy of the final netlist, and the proof must
end NOT-EQUIVALENT (exit 1): in the record run it did ("Verdict: NOT-EQUIVALENT (exit 1)").

Bench, coverage and mutants, with the locked bench on the folded RTL
(``make function-check``, build of 0f4219f's tree, RTL of b6f6d00): bench 14
of 14 runs, line coverage 99.6% (852 of 855), branch coverage 97.8% (401 of
410), mutants 29 of 30 caught over all modules (3 others proved equivalent,
3 set aside by the tool's rule) and 16 of 20 in control logic. The draw is
the tool's and changed with the RTL's lines, so its numbers differ from
release 1.1.1's. The five survivors stay, since the bench cannot change in
this work:

- 34 (``rtl/frd_regs.sv``: lane 5's early-count clear toggle inverted) and
  96 (lane 5's ``KIND_OVERRUN`` match inverted): each breaks the clear of one
  counter of lane 5 alone (*MAPUTO-FRD interface*, section Counters). The
  bench forces early returns on lane 1 only, so lane 5's early count is 0
  whenever it is cleared; and from lane 5's first overrun to the end of that
  run the bench writes only ``RUN`` and ``SCRATCH``. The loop over lanes
  that bounds these reads gives each lane its own toggle logic, so a fault
  can now stay in lane 5, where the former shared select failed on every
  lane at once; the bench's gap was there before.
- 91 (a lane's BIST engine clock held for one edge after its last compare),
  101 (the BIST sequencer leaves its load wait without the load's end) and
  105 (a lane's load read data register reloaded every cycle): the reasons of
  runs/bench_and_mutants.rst still hold on revision 3's RTL. None shows at
  the ports under a stimulus that the bench may apply: the memory models
  hold no faults, a load always ends before the memories go to BIST, and
  the register block samples the load data only where it is stable.

The sign-off rtl check's points left to random runs: 1,284 of 54,143 in the
record run, against 1,285 at release 1.1.1. They are the same kind as
before, the next states of the lanes' datapath registers (the error, the
projections, the phase, the sine and cosine tables' outputs), 214 in each
lane, which the check does not decide in its time; bounding the reads past
an array's end did not change them, and the sine table's clamp left its
outputs among them. The project's own proof decides every point.

Release run
-----------

A clean checkout of 6aae755 ran ``make signoff SIGNOFF_ARGS=--record``
(104 min, 8 threads); its verdict lines:

::

    FAIL command, see build/checks/signoff-command.log
        SIGNOFF FAIL frd (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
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
    signoff scripts: 1 failed

and the goals check:

::

    FAIL  goals        6 of 10 items passed, 0 s
            fail placed_cells: 1.2505e+05 (at most 1.25e+05)
            fail cell_area_um2: 2.0319e+06 (at most 2.03e+06)
            fail setup_slack_ns: 0.24657 (at least 0.3)
            fail power_mw: 162.24 (at most 156.7) [open: ...]

Every other check of the sign-off command passed, DRC with the kit's extra
rules and LVS of the filled GDS among them; ``lock`` is not applicable in a
checkout without the locked files beside it. The four goals are listed in
signoff/pending at the release commit; that commit changes records and
documents only, and the sign-off command was not run again on it. The run
with the release bars (``--release``), which fails on any open item, was not
made. The run wrote runs/signoff.csv (the rows of the retired ECO
configuration ``frd_eco1`` were taken out of it; they stay at 7b5f5ec).

Views
-----

In the same checkout, with runs/signoff.csv restored, ``make views`` wrote
every view stamped "written at commit 6aae755 from stage final", and ``make
dropin-check`` passed on its LEF: "block_pins: PASS 510 pins, 576 shapes and
10 taps as in tests/dropin/release_1_1_1.txt". ``make view-check`` failed:
``axi_`` differs by -53 to -188 ps (pessimistic) at the three corners, as in
earlier releases, and ``tc_`` setup at the slow corner by +95 ps (the view
optimistic); the other 14 group figures agree within 5 ps. The ``tc_``
difference is open (README, Open items).

CI
--

A clone of 6aae755, run as CI runs it (``.ci/run`` with an empty ``HOME``
and only the system's path), passed: "checks: 15 passed, 0 failed" in 39 min
42 s, beside the views run on the same machine; the flow took 1,389 s, the
equivalence proof 39 s and its wrong-connection case 349 s. An earlier CI
run of 2eab316 had failed the floorplan check (a two-sided bound on the
start utilization, 5e33c80), the equivalence proof (beafe15) and the
known-outputs check (5e825a3), and ``.ci/run`` now installs pytest from the
system's packages (7b2bc41).

Runs
----

.. list-table::
   :header-rows: 1

   * - label
     - tree
     - stage
     - placed cells
     - cell area (um2)
     - setup (ns)
     - hold (ns)
     - power (mW)
   * - r3a
     - 3aae92b with the placement changes of 7778716, synthesis at medium
       effort
     - final, flow's timing
     - 127,405
     - 2,070,383
     - +0.533
     - +0.066
     - not measured
   * - r3b
     - 0f4219f, synthesis at high effort, spares at 1.85%
     - final; sign-off power, slack and electrical
     - 124,529
     - 2,042,639
     - +0.332
     - +0.006
     - 163.11
   * - cmb
     - 69414e1 with 3e7af09's clock tree and the hold padding of 1c5cb84,
       without the port buffers kept and without the margins
     - final; sign-off power, slack and electrical
     - 124,258
     - 2,033,296
     - -0.169
     - +0.076
     - 161.87
   * - rtA
     - 1c5cb84's routing on cmb's clock-tree database
     - routed, flow's timing
     - 124,270
     - 2,033,461
     - +0.340
     - +0.082
     - not measured
   * - pw
     - as cmb, synthesis with ``-power 1``
     - final; sign-off power
     - 127,184
     - 2,052,696
     - +0.431 (flow)
     - +0.081 (flow)
     - 163.23
   * - r3c
     - 2eab316
     - final; sign-off up to its rtl check (stopped for r3c's faults)
     - 124,664
     - 2,030,965
     - +0.349 (flow)
     - +0.082 (flow)
     - 161.14
   * - r3d
     - fdf5f16
     - routed and final, flow's figures (stopped for its hold buffers)
     - 125,961
     - 2,038,789
     - +0.305 (flow)
     - +0.108 (flow)
     - not measured
   * - release
     - 6aae755, clean checkout
     - whole sign-off with ``--record``
     - 125,048
     - 2,031,854
     - +0.247
     - +0.088
     - 162.24

r3c failed the known-outputs check and its equivalence proof ran out of time
in a CI run (sections What each change removed and Proofs and checks); the
release fixes both. Trials ct1, ct3, sp1, sm, rb, dn, rtB, cmbsb and cmb2 are
described in section Trials that were not kept and in the clock-tree change;
their figures were read at the stage named there.
