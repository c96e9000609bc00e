Layout breakdown of release 1.1.1
=================================

Release 1.1.1 is commit 7b5f5ec. We took a clean, fully built checkout of it
and counted what the flow adds to the synthesized netlist, what each class
costs in area and power, and which nets the added cells serve. The aim is an
area and power recovery on the next layout, so each class is set against the
fewest cells that the limits allow.

We read the stage files ``build/flow/floorplan.def``, ``placed.def``,
``cts.def``, ``routed.def`` and ``final.def``, the stage logs, the
synthesized netlist ``build/synth/frd.v``, the LEF of the standard cells and
of the three SRAM masters, and, for power, the inputs of the revision 2
sign-off (``build/signoff/frd_eco1``). The ECO layout of revision 2 differs
from ``build/flow/final.def`` by four spare cells put to work and 15 rerouted
nets, so the cell counts are taken from ``final.def``. The power figures are
of the ECO layout itself.

The scripts are ``scripts/repair_breakdown.py``, ``scripts/tie_breakdown.py``,
``scripts/fanout_floor.py``, ``scripts/power_instances.tcl`` and
``scripts/power_classes.py``. The make include ``breakdown.mk`` runs them on
the build folder.

Cells added by the flow
-----------------------

``final.def`` holds 131,531 placed cells without decap and fill, 2,088,576
um2 of standard cells. Synthesis gave 108,758 cells with 4,337 buffers and 14
tie cells. Timing-driven placement removed 4,284 of those buffers and 1,807
inverters (6,091 cells, 47,327 um2) and then buffered the design again.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - setup and design-rule repair
     - 15,793
     - 115,035
   * - tie cells
     - 3,584
     - 26,011
   * - clock tree
     - 3,735
     - 53,452
   * - hold buffers
     - 562
     - 5,352
   * - port buffers
     - 481
     - 4,264
   * - spare cells (ties included)
     - 4,704
     - 60,811
   * - antenna diodes
     - 43
     - 234

Repair buffers by step
~~~~~~~~~~~~~~~~~~~~~~

A cell is counted at the first stage file that holds it. The placement stage
runs several steps, so we split it by the index in the cell name, which
counts up through a run: timing rebuffers numbered below the first
design-rule buffer of the stage came from timing-driven placement, and those
above it from the two setup repairs. This split is inferred from the names.
It agrees with the log, where the design-rule repair of that stage inserted
1,236 buffers at indices 28080 to 29316.

.. list-table::
   :header-rows: 1

   * - Stage and step
     - Prefix
     - Cells
     - Area (um2)
   * - placed, timing-driven placement
     - rebuffer
     - 12,457
     - 89,517
   * - placed, design rules
     - fanout, load_slew, max_cap
     - 429, 137, 17
     - 4,948
   * - placed, setup repair
     - rebuffer
     - 674
     - 4,763
   * - cts, design rules
     - fanout, load_slew, max_cap
     - 56, 90, 2
     - 1,452
   * - cts, setup repair
     - rebuffer
     - 1,470
     - 10,596
   * - routed, design rules
     - fanout, load_slew
     - 428, 33
     - 3,759
   * - total
     -
     - 15,793
     - 115,035

By master the repair cells are 7,500 ``buf_1``, 1,384 ``buf_2``, 473
``buf_4``, 90 ``buf_8``, 4 ``buf_16``, one delay cell and 6,341 inverters
(5,236 ``inv_1``, 751 ``inv_2``, 269 ``inv_4``, 58 ``inv_8``, 27 ``inv_16``).
The inverters all carry the rebuffer prefix and come in pairs on the
rebuffered nets. The routed stage's own repair on extracted wires left none
of its 14 design-rule buffers in the final layout, and by their indices 47
of the hold buffers after routing are its own. Hold buffers were added at placement (7),
behind the clock tree (332) and after routing (223).

Repair buffers by limit
~~~~~~~~~~~~~~~~~~~~~~~

The prefixes name the limit for the design-rule repairs only: 913 buffers
for fanout, 260 for slew and 19 for capacitance. The other 14,601 are
timing rebuffers. The constraints set no fanout, slew or capacitance limit of
their own, so the library's apply (fanout 8, capacitance 0.3 pF, transition
2.51 ns at the slow corner). The design-rule repairs also buffer nets into
the SRAMs for sharper edges and nets ahead of reset pins (147, 77 and 62
nets at placement, clock tree and routing). Those buffers carry the same
prefixes, so we cannot tell them apart from fanout and slew buffers. The tie
split at placement added 3,570 tie cells and removed 1,237 buffers behind the
old ties.

Placement buffered while setup was met: its timing-driven iterations read
+0.16 to +0.77 ns worst slack, and both setup repairs of that stage began
with no violating endpoint. Of the 12,457 placement buffers, 9,934 (68,105 um2) sit on
trees of more than eight sinks, which the fanout limit explains, and 2,523
on smaller trees, which only slew or gain can explain.

Repair buffers by net
~~~~~~~~~~~~~~~~~~~~~

Each repair buffer was followed back through the added buffers to the net
of the synthesized netlist that drives its tree. The group comes from that
net's driver, its sink pins (through the buffers of synthesis) and its name.
Unnamed nets that no rule fits stay under "other" with their unit. The floor
is the sum of ceil((F-8)/7) over the group's trees, with F the sinks of the
tree in the layout.

.. list-table::
   :header-rows: 1

   * - Root net group
     - Buffers
     - Area (um2)
     - Trees
     - Floor
   * - constants (tied-high reset pins)
     - 2,930
     - 20,621
     - 13
     - 1,928
   * - scan enable
     - 2,677
     - 17,852
     - 1
     - 2,213
   * - other, lane datapath
     - 2,182
     - 14,642
     - 1,331
     - 1,232
   * - other, lane control
     - 1,688
     - 11,908
     - 829
     - 767
   * - register block
     - 1,483
     - 10,961
     - 625
     - 838
   * - memory data-in and bit masks
     - 1,411
     - 13,581
     - 724
     - 126
   * - multiplier operands
     - 1,376
     - 8,709
     - 850
     - 818
   * - resets
     - 690
     - 6,111
     - 8
     - 453
   * - memory read data
     - 568
     - 4,168
     - 557
     - 0
   * - memory address
     - 253
     - 2,310
     - 217
     - 0
   * - framer
     - 195
     - 1,337
     - 90
     - 87
   * - memory BIST
     - 169
     - 1,154
     - 72
     - 64
   * - memory enables
     - 95
     - 1,018
     - 73
     - 6
   * - test access port, lane enables, test mode, clocks, tc_* outputs
     - 30
     - 251
     - 16
     - 17
   * - other
     - 46
     - 414
     - 24
     - 16

No repair buffer traces back to the lane inputs (``ch_*``), which have port
buffers of their own, and one traces back to the ``tc_*`` outputs. Of the 13
constant trees, seven hold the ``RESET_B`` pins of the registers without a
reset high and six hold three ``D`` pins each. The kit has no flip-flop without a reset pin, so synthesis ties
``RESET_B`` high, one tie cell per lane for 2,221 registers.

The widest trees are ``scan_en`` (15,496 sinks over 3,008 x 2,355 um,
2,677 buffers), the six lanes' ties on ``RESET_B`` (2,221 sinks each, 453 to
513 buffers, up to 2.8 mm wide), the core reset behind the test multiplexer
(1,895 sinks, 360 buffers) and the reset-gated clear (1,106 sinks, 273
buffers). Every other root net has 75 buffers or fewer
(``repair_breakdown.py --top`` lists them).

Fanout floor of the netlist
---------------------------

As synthesized, every net but three resets and the tie outputs keeps to
fanout 8. Placement removes those buffers, and the floor through them is
3,284 buffers on 1,923 nets. The held nets are ``scan_en``, ``test_mode``
and the BIST enable (43 sinks). With the scan enable at its layout fanout
(floor 2,213) the floor of all non-clock nets is 7,938 if the constants are
buffered and 5,504 if they are tied locally. This is against 913
fanout-prefixed buffers, 12,457 placement buffers and 15,793 repair buffers
in all.

Tie cells
---------

Of the 3,584 tie cells, 3,570 were added by the tie split at placement, each
for exactly one SRAM pin. Spare cells have 1,176 more of their own, not
counted here.

.. list-table::
   :header-rows: 1

   * - Held pins
     - Pins
     - Tie cells
   * - SRAM ``A_BIST_BM``
     - 960
     - 960
   * - SRAM ``B_BM``, ``B_DIN``, ``B_BIST_BM``, ``B_BIST_DIN``
     - 4 x 576
     - 2,304
   * - SRAM ``A_BM``
     - 192
     - 192
   * - SRAM ``A_DLY``, ``B_DLY``
     - 24, 18
     - 42
   * - SRAM ``A_REN``, ``A_BIST_REN``, ``B_WEN``, ``B_BIST_WEN``
     - 4 x 18
     - 72
   * - register ``RESET_B`` (lanes, framer), through 2,924 buffers
     - 13,512 (4 of them ``D``)
     - 7
   * - register ``D``, through 6 buffers
     - 18
     - 6

3,570 tie cells hold exactly one pin, and one holds none. Every SRAM tie
stands within 34 um of the macro outline at its pin. The ``RESET_B``
trees reach 3.2 mm from their tie. Held by the 42 SRAM groups (macro and
polarity) at eight pins a tie, the SRAM pins would need 474 tie cells.

Power by class
--------------

We repeated the sign-off power run on the ECO layout: typical corner
(1.20 V, 25 C) with the typical SRAM views, typical extraction, and the
activity of the workload test of the testbench annotated on every pin. It
reads 161.534 mW, the sign-off figure, and like that figure it is an
estimate. Switching power of a net is booked to its driver, so clock wires
count under the clock tree and a repair buffer carries the wire that it
drives.

.. list-table::
   :header-rows: 1

   * - Class
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - registers
     - 67.376
     - 7.351
     - 0.011
     - 74.738
   * - macros
     - 29.069
     - 0.116
     - 0.005
     - 29.189
   * - logic from synthesis
     - 9.389
     - 15.891
     - 0.011
     - 25.292
   * - clock tree (buffers and gates)
     - 11.457
     - 13.734
     - 0.001
     - 25.192
   * - repair buffers
     - 0.783
     - 5.854
     - 0.000
     - 6.639
   * - port buffers
     - 0.149
     - 0.187
     - 0.000
     - 0.336
   * - hold buffers
     - 0.075
     - 0.065
     - 0.000
     - 0.140
   * - decap, fill, diodes, spares, tie cells
     - 0.000
     - 0.000
     - 0.007
     - 0.007
   * - total
     - 118.298
     - 43.199
     - 0.037
     - 161.534

The repair buffers' 6.64 mW falls on the data nets: lane control 2.02,
lane datapath 1.57, multiplier operands 1.14, SRAM data-in 0.87, SRAM read
data 0.76 and the rest 0.28 mW. Their 6,300 buffers on constants, the scan
enable and the resets switch no power at this activity. By lane, booking the
clock buffers named after a lane and the repair buffers by their root net,
each lane takes 24.5 to 25.3 mW and the logic outside the lanes 11.6 mW.

Not measured
------------

- The split of the placement stage into its steps rests on name indices; the
  buffers for sharper edges and for reset pins carry the fanout and slew
  prefixes and are not told apart.
- Root net groups of unnamed nets come from their sinks and drivers by rule,
  and 3,916 buffers stay under the three "other" groups.
- Tie and tree distances use cell centres and, for an SRAM pin, the nearest
  point of the macro outline.
- No change was tried. The counts that a change would remove are estimates
  from these tables, not from a run.
- Power was read at the typical corner only, as sign-off reads it. The slow
  corner was not run.
