Integration notes
=================

``frd`` is handed to chip integration as one hardened block. This note gives
what the chip needs around it. Ports and registers are in *MAPUTO-FRD
interface*, and the reasons behind the numbers in *MAPUTO-FRD
specification*.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
routed and filled layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, with density fill
     - ``frd.gds``
   * - abstract
     - ``frd.lef``
   * - timing, one corner each
     - ``frd_slow_1p08V_125C.lib``, ``frd_typ_1p20V_25C.lib``,
       ``frd_fast_1p32V_m40C.lib``
   * - netlist, with scan
     - ``frd.v``
   * - parasitics
     - ``frd_slow_1p08V_125C.spef``, ``frd_fast_1p32V_m40C.spef``
   * - constraints
     - ``frd.sdc``

The layout's density fill stands on datatype 22 of Activ, Metal1 to
Metal5 and TopMetal1, in the block's top cell. GatPoly has no fill, since
the cells alone cover about 19.6% of the die against the kit's 15%. The
chip's own fill must keep the kit's filler spacing from the block's edge.

The block is not signed off until the README says so. Views built before
that carry the figures of the run that made them, and nothing more.

Outline and pins
----------------

The die is 3,144.96 x 2,419.20 um. Signals and the supply grid use Metal1 to
TopMetal1. TopMetal2 holds nothing of the block and belongs to the chip.

- West edge: the channelizer ports of each lane, inside that lane's sixth of
  the height, lane 0 at the south, in bit order.
- East edge: the tone-correction ports of each lane, likewise, and the
  framer port at the middle of the edge.
- North edge: scan and test, the TAP, clocks and resets, then the AXI4-Lite
  port.

Every port expects a driver no weaker than ``sg13g2_buf_4`` and a load of at
most 20 fF, as the constraints assume.

Supply
------

VDD and VSS enter from TopMetal2 taps that the chip draws over the block's
TopMetal1 straps, five per rail on the die's horizontal centre line:

.. list-table::
   :header-rows: 1

   * - rail
     - tap x (um), at y = 1,209.6 um
   * - VDD
     - 342.24, 972.24, 1,602.24, 2,232.24, 2,862.24
   * - VSS
     - 420.24, 1,050.24, 1,680.24, 2,310.24, 2,940.24

The TopMetal1 straps are 8 um wide at a 90 um pitch, VDD and VSS 12 um
apart. The block's static drop is judged at these taps alone. The chip's own
drop adds to it, so the chip's share of the supply budget must leave the
block's 1.6% at the workload's power. TopMetal2 lines over the block must
keep 5 um between lines wider than 5 um that run side by side for more than
50 um (the kit's TM2.bR).

Clocks
------

- ``clk_core`` (130 MHz) and ``clk_fr`` (100 MHz) are asynchronous to each
  other. ``jtag_tck`` runs at up to 25 MHz.
- The AXI4-Lite master must be clocked by ``axi_aclk``, which the block
  forwards from its internal register clock. Its phase against ``clk_core``
  is set by when the core reset is released, so the master may not use a
  divided ``clk_core`` of its own.
- AXI4-Lite inputs are due 7.7 ns after the ``axi_aclk`` pin's rising edge
  and outputs are valid 7.7 ns before the next, as the limits give.

Resets
------

Each reset is asserted asynchronously and released inside the block. The
minimum lengths (16 ``clk_core`` cycles, 8 ``clk_fr`` cycles and 2
``jtag_tck`` cycles) and what each reset does alone are in the
specification's "Resets".

Test
----

- Scan: 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with ``test_mode`` and
  ``scan_en`` at 1. Chains 0 to 14 shift on ``clk_core`` and chain 15 on
  ``clk_fr``, each at up to 25 MHz. The chain order is in the flow's
  ``reports/scan_chains.txt``.
- Memory BIST: TAP instruction MBIST_START (1000), status through
  MBIST_STATUS (1001) or the register ``STATUS`` and ``BIST_FAIL``.
- ``test_mode`` must be held at 0 in functional use.
