Integration notes
=================

``frd`` is handed to chip integration as one hardened block. These notes give
what the chip must place, supply, time and test around it. Ports and
registers are in *MAPUTO-FRD interface*, and the reasons behind the numbers
in *MAPUTO-FRD specification*.

Revision
--------

The block to integrate is revision 7, release 2.3 (commit fed75be).
It is release 2.2's RTL with one repair of the BIST start (*MAPUTO-FRD
interface*, section Revisions) and the same register map and ``ID``
(0x46524402), laid out anew for a 140 MHz core clock and signed off at the
specification's 130 MHz by the record run that the README gives. Its
release run and its hand-off views are still to be made. Its outline, its pin names, layers and shapes, and
its supply taps are release 1.1.1's: ``make dropin-check`` compares the
pins of the LEF view and the taps of the sign-off configuration with the
table that commit 7b5f5ec writes (``tests/dropin/release_1_1_1.txt``), and
``make dropin-fault`` shows that the comparison fails on a copy with one pin
moved. A chip that placed release 1.1.1, 1.2.1, 1.3, 2.0, 2.1 or 2.2
therefore takes release 2.3 in place of it with no change to its floorplan, its supply
or its constraints at 130 MHz.

Every layer differs, so the chip takes all of release 2.3's views together
and repeats what it derives from them: its own DRC and LVS with the new GDS,
timing with the new Liberty or SPEF, the drop of its supply, and its test
patterns. The scan chains keep their number, ports, clocks and pin settings,
but not the order of their registers: ``frd_scan.txt`` gives the chains and
their lengths. *MAPUTO-FRD interface*, section Revisions, lists what differs
between the revisions that software sees. Revision 5's are the bank order
of two requests seen together, the response to a ``RUN`` write that sets no
run bit as BIST is requested, a BIST start after a run with ``jtag_tck``
stopped, and MBIST_STATUS captured as a run ends. Revision 6's are a second
MBIST_START during a run with ``jtag_tck`` then stopped (now ignored), a
core reset during a run with ``jtag_tck`` stopped (now no run follows), and
MBIST_STATUS captured at a core reset after a finished run (now done or
neither). Revision 7's is an MBIST_START during a core reset that follows a
run with ``jtag_tck`` stopped, with ``jtag_tck`` stopped again after it (now
the run starts when the reset ends).

Clock grades
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - core clock
     - release to integrate
     - constraints
     - status
   * - 130 MHz (``clk_core`` 7.6923 ns, ``clk_reg`` and ``axi_aclk``
       15.3846 ns)
     - 2.3
     - ``frd.sdc``
     - signed off
   * - 140 MHz (``clk_core`` 7.1429 ns, ``clk_reg`` and ``axi_aclk``
       14.2857 ns)
     - none
     - ``frd_140.sdc``
     - not signed off

Release 2.3 meets setup (+0.256 ns) and hold (+0.093 ns) at 140 MHz in every
mode and corner, but the 140 MHz grade is not signed off, and no release
should be integrated at that clock with the testbench's frames. With
``clk_fr`` at 100 MHz the framer moves at most 1,500 words in a 2,100-cycle
frame at 140 MHz, fewer than the 1,536 that the lanes hand over, so such
frames overrun. At 140 MHz a frame must be at least 2,240 core cycles long
with a 100 MHz framer clock (*MAPUTO-FRD specification*, section Shortest
frame without overrun). A chip that wants 140 MHz must keep its frames that
long or run the framer clock faster, and sign the block off at that
condition itself. Neither was run with the project's testbench; only a
scratch copy of it with a 107.7 MHz framer clock ran at 140 MHz, outside
the project's checks, and passed every run. The
timing models serve both grades: only ``clk_core``'s minimum period differs
between models written from the two constraint files (4.443 against 4.460 ns
at the typical corner), every arc being the same.

Releases 1.0 (466bc14) and 1.1.1 (7b5f5ec) stay buildable from their own
commits: ``make release-1.0`` and ``make release-1.1.1`` rebuild and sign
each off in a worktree under ``build/releases``. Releases 1.2 (6aae755),
1.2.1 (279a6f2), 1.3 (a0ee28c), 2.0 (cec78a5), 2.1 (66d3514) and 2.2
(876a50e) are
rebuilt by ``make signoff`` in a checkout of their commit. The input ports load the chip with one buffer at
each pin, and the wire to the logic is the block's (its ``ch_`` budgets in
the views carry it).

Views
-----

``make views`` writes the hand-off views of revision 7 into
``build/views/`` from the routed and filled layout, ``build/flow/final.*``.
The GDS to integrate is ``build/views/frd.gds``, a copy of
``build/flow/final.gds``: the merged layout with the SRAMs' and cells' own
GDS and the density fill of Activ and Metal1 to TopMetal1 (TopMetal2 is
the chip's). Every view but the GDS
opens with a comment that names the commit of the checkout that wrote it and
the flow stage that it was written from (``final``).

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
   * - parasitics, one corner each
     - ``frd_slow_1p08V_125C.spef``, ``frd_typ_1p20V_25C.spef``,
       ``frd_fast_1p32V_m40C.spef``
   * - constraints, 130 MHz and 140 MHz
     - ``frd.sdc``, ``frd_140.sdc``
   * - scan chains, traced in the layout
     - ``frd_scan.txt``
   * - memory BIST, with the macro of each fail bit
     - ``frd_bist.rst``

Each timing view was written in a session with only its own corner's
libraries loaded, from the func constraints without their driving cells, so
that no view carries another corner's clock-to-output or a driver's delay.

Outline and pins
----------------

The die is 3,144.96 x 2,419.20 um, and the origin is its lower left corner.
Signals and the supply grid use Metal1 to TopMetal1. TopMetal2 holds
nothing of the block and belongs to the chip.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``ch_*`` (156), each lane inside its sixth of the height, lane 0 at
       the south, in bit order
     - Metal3
   * - east
     - ``tc_*`` (150), likewise by lane, and ``fr_*`` (46) at the middle of
       the edge
     - Metal3
   * - north
     - scan and test (34), ``jtag_*`` (5), ``clk_core``, ``clk_fr``,
       ``rst_core_n``, ``rst_fr_n``, then ``axi_*`` (113, ``axi_aclk``
       among them)
     - Metal2

The LEF closes every layer from Metal1 to TopMetal1 over the whole die
(one obstruction a layer), so the chip routes over the block on TopMetal2
alone and reaches the supply pins from above. VDD and VSS are pins on the
TopMetal1 straps: 35 each, 8 um wide at a 90 um pitch, VDD and VSS 12 um
apart, running north to south between y = 30.02 and 2,389.18 um.

Every input expects a driver no weaker than ``sg13g2_buf_4`` and every
output a load of at most 20 fF, as the constraints assume.

TopMetal2 over the block
------------------------

The chip draws on TopMetal2 over the block:

- the supply taps, one strap of its grid over each of the block's tap
  positions, five a rail on the die's horizontal centre line (table below)
- its own TopMetal2 fill, which the block leaves to it, up to the kit's
  density rules for TopMetal2 (TM2.c asks 25% over the chip)
- its signal wires across the block

TopMetal2 lines wider than 5 um that run side by side for more than 50 um
must stand 5 um apart (the kit's TM2.bR), straps and rings included. Each
VSS tap stands 78 um east of its VDD tap, so straps over the two of a pair
have room for that spacing at any width up to 73 um.

.. list-table::
   :header-rows: 1

   * - rail
     - tap x (um), at y = 1,209.6 um
   * - VDD
     - 342.24, 972.24, 1,602.24, 2,232.24, 2,862.24
   * - VSS
     - 420.24, 1,050.24, 1,680.24, 2,310.24, 2,940.24

The block's density fill stands on datatype 22 of Activ, Metal1 to Metal5
and TopMetal1, in its top cell. GatPoly has no fill, since the cells alone
cover about 19.9% of the die against the kit's 15%. The chip's own fill must
keep the kit's filler spacing from the block's edge. The densities of the
layers the block draws, from the kit's density deck on the filled GDS:

.. list-table::
   :header-rows: 1

   * - layer
     - density
   * - Activ
     - 37.0%
   * - GatPoly
     - 19.9%
   * - Metal1
     - 41.7%
   * - Metal2
     - 39.9%
   * - Metal3
     - 41.5%
   * - Metal4
     - 47.4%
   * - Metal5
     - 50.4%
   * - TopMetal1
     - 36.1%

Supply and drop
---------------

The static drop limit is 2% of the supply per rail at 1.25 times the peak
power, for the block and the chip together, since their drops add. The peak
case is the testbench's workload (every lane at one sample per cycle, loops
slewing, the framer draining). The block's own drop is measured from the
five taps a rail, with the taps held at the supply.

.. list-table::
   :header-rows: 1

   * - rail
     - block, at the workload
     - block, at 1.25 times
     - left for the chip, at 1.25 times
   * - VDD
     - 0.67%
     - 0.84%
     - 1.16%
   * - VSS
     - 0.76%
     - 0.95%
     - 1.05%

The workload's power is 154.8 mW at the typical corner and 130 MHz. It rests
on the SRAMs' typical Liberty views, which are the only ones with power, so
it and the drop are estimates. At 140 MHz sign-off cannot measure it (its
workload run overruns the framer), and the 130 MHz figure scaled by 140/130,
166.7 mW, is only an estimate. The figures are from sign-off's record run of
release 2.3's layout (fed75be), and the densities from the density check of
the same run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (ns)
     - notes
   * - ``clk_core``
     - input ``clk_core``
     - 7.6923
     - lanes, BIST, result memories' port A
   * - register clock
     - output ``axi_aclk``
     - 15.3846
     - gated from ``clk_core`` inside the block and forwarded; the SoC's
       AXI4-Lite master must run on ``axi_aclk``
   * - ``clk_fr``
     - input ``clk_fr``
     - 10.0
     - framer, asynchronous to ``clk_core``
   * - ``jtag_tck``
     - input ``jtag_tck``
     - 40.0
     - TAP, asynchronous to both

The periods are those of the specification's 130 MHz. The 140 MHz grade
(section Clock grades) shortens ``clk_core`` to 7.1429 ns and the register
clock to 14.2857 ns, and keeps the others and every port budget in ns; its
constraints are ``frd_140.sdc``.

The phase of the register clock against ``clk_core`` is set by when the core
reset is released, so the master may not use a divided ``clk_core`` of its
own.

Port budgets, in ns, leave the rest of each period to the chip. Each counts
from the reference pin that ``frd.sdc`` names: for the channelizer,
tone-correction, framer and TAP ports a register clock pin at the mean clock
arrival of its domain, and for AXI4-Lite the ``axi_aclk`` pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ch_*``
     - ``clk_core``
     - 3.1
     -
   * - ``tc_*``
     - ``clk_core``
     -
     - 3.8
   * - ``fr_*``
     - ``clk_fr``
     - 4.5
     - 4.5
   * - ``axi_*``
     - ``axi_aclk``
     - 7.7
     - 7.7
   * - ``jtag_*``
     - ``jtag_tck``
     - 10.0
     - 10.0
   * - ``scan_*``
     - ``clk_core`` (chain 15: ``clk_fr``)
     - a quarter period
     - a quarter period

The timing views have no register clock, so the AXI4-Lite inputs and
outputs meet ``clk_core`` at the model's pins. A chip-level run must give
those paths a multicycle of 2 (hold at the launch edge) and the inputs the
register clock's uncertainty. On these paths a view stays pessimistic by the
clock reconvergence credit that flat timing takes between ``axi_aclk`` and
the register clock, up to 0.22 ns at the slow corner. ``make view-check``
holds each view to the flat timing of the routed block by port group; the
other groups agree within 6 ps (runs/view_check.rst).

Resets
------

Each reset is asserted asynchronously and released inside the block through
a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles with ``clk_core`` running
     - clears the lanes, the register block and BIST; ``axi_aclk`` stops
       while it is low; memory contents are kept
   * - ``rst_fr_n``
     - 8 ``clk_fr`` cycles with ``clk_fr`` running
     - clears the framer; a drain in progress is lost and drained again
       from its first word
   * - ``jtag_trst_n``
     - 2 ``jtag_tck`` cycles
     - puts the TAP in Test-Logic-Reset; a BIST run goes on

The AXI4-Lite port may take a transfer from the second ``axi_aclk`` rising
edge after the clock restarts. The specification's Resets gives what the
ports show during and after each reset.

Test
----

Scan is full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 shift on ``clk_core`` and chain 15 on ``clk_fr``, each at up to 25 MHz.
Shift holds ``test_mode`` and ``scan_en`` at 1, and capture holds
``test_mode`` at 1 with ``scan_en`` at 0. ``frd_scan.txt`` gives each chain's
ports, clock, length and cells in order, and the pin settings. It is traced
from the final database, and its lengths are held to the chain report that
the scan shift simulation of the final netlist reads.

Memory BIST is started by the TAP instruction MBIST_START (1000) and read
through MBIST_STATUS (1001), or through the registers ``STATUS`` and
``BIST_FAIL``. ``frd_bist.rst`` gives the sequence, its length in core
cycles, the March algorithm, each macro with its fail bit, and what a pass
and a fail look like at the TAP and in the registers. The test program
should time BIST out at twice that length, since a fault in the BIST
sequence's clock gate enable would leave ``done`` low. A run waits for the
framer to park, so with ``rst_fr_n`` low the time-out counts from its
release. ``jtag_tck`` may stop in Run-Test/Idle while a run goes on, and
every MBIST_START after it starts a new run. Releases up to 2.0 ignore every
MBIST_START after a run during which ``jtag_tck`` stood still, until
``jtag_trst_n``, so a program written for them keeps the clock running. A
core reset ends a run; in releases up to 2.1 it does not while ``jtag_tck``
stands still, since the run then starts again after the reset, so a
program that recovers from the time-out by a core reset should keep the
clock running for those releases. In release 2.2 an MBIST_START during a
core reset that follows a run with ``jtag_tck`` stopped starts its run only
once ``jtag_tck`` runs again after the reset, so a program for that release
keeps the clock running for a few cycles after the reset ends.

Every clock gate opens while ``test_mode`` is 1, so scan capture does not
test the logic of the gate enables. A stuck-at fault there shows only in
function, as a counter that misses events, a load that returns an old word
or a BIST run that does not end.

``test_mode`` must be held at 0 in functional use.
