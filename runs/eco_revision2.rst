Revision 2: metal-only ECO on release 1.0
=========================================

Revision 2 changes two things in the register block. An AXI4-Lite access to
an offset that the register table does not name answers OKAY (a read
returns 0, a write changes nothing) where release 1.0 answered SLVERR, and
``ID`` reads 0x46524402. The change is made on the routed and filled
database of release 1.0 as ``make`` rebuilds it, with spare cells and metal
alone (``flow/eco_revision2.tcl``).

Plan
----

We derived this plan from the frozen netlist before writing the ECO script,
which carries it out.

RTL difference (``eco/rtl.patch`` on ``rtl/frd_regs.sv``):

- write response: ``write_kind == KIND_NONE`` leaves the SLVERR term, which
  keeps ``KIND_LOAD_DATA`` and a refused ``RUN`` write;
- read response: ``read_kind == KIND_NONE`` leaves the SLVERR term, which
  keeps ``KIND_LOAD_DATA``;
- ``KIND_ID`` reads 0x46524402 in place of 0x46524401, so read data bit 0
  falls and bit 1 rises on an ID read.

Read data was already 0 at an unnamed offset, so the only registers whose
next state changes are ``u_regs/axi_bresp[1]``, ``u_regs/axi_rresp[1]``,
``u_regs/axi_rdata[0]`` and ``u_regs/axi_rdata[1]``.

We found the nets of the frozen netlist that carry the changed terms by
simulating the next-state cones of these four registers on 65,536 patterns,
with every 12-bit address on both address channels and random register
states, and by comparing each net in the cones with the register decode.
The nets that the patch uses:

.. list-table::
   :header-rows: 1

   * - net
     - function in release 1.0
   * - ``u_regs/_0169_``
     - write decode, an input of the write error term that selects unnamed
       offsets (with ``ID``, ``CONFIG`` and ``SCRATCH``, which the term masks)
   * - ``u_regs/_0096_``
     - write decode of ``LOAD_DATA``
   * - ``u_regs/_0250_``
     - read error term, unnamed offsets or ``LOAD_DATA``
       (``_0237_ & _0088_ | net18056``, cell ``u_regs/_3590_``)
   * - ``net18056``
     - read decode of ``LOAD_DATA``
   * - ``u_regs/_0223_``
     - read fire (``axi_arvalid`` and ``axi_arready``)
   * - ``u_regs/_0088_``, ``u_regs/_0301_``
     - read decode; their AND is exactly offset 0x000 (``ID``) over all
       4,096 addresses
   * - ``u_regs/_0298_``
     - the term of read data bit 0 that is 1 for ``ID`` (cell
       ``u_regs/_3638_``, one load, ``u_regs/_3646_/A1``)
   * - ``u_regs/_0429_``
     - the term that holds read data bit 1 low on an ``ID`` read (one load,
       ``u_regs/_3770_/A2``); with it low the bit reads as for ``CONFIG``,
       which is 1

The patch in gates:

.. list-table::
   :header-rows: 1

   * - change
     - new function
   * - ``u_regs/_3520_/A_N`` (nand2b) moves from ``_0169_`` to ``_0096_``
     - write error term: ``LOAD_DATA`` or refused ``RUN``; ``LOAD_DATA`` is
       ORed in again behind it
   * - ``u_regs/_3590_/A2`` (a21o) moves from ``_0088_`` to the net on its
       own ``B1`` (``net18056``, a repair copy of the decode in the layout)
     - ``_0250_`` becomes ``_0237_ & LOAD_DATA | LOAD_DATA``, which is
       ``LOAD_DATA``
   * - spare nand3: ``eco_id_read_n = !(_0223_ & _0088_ & _0301_)``
     - low on an accepted ``ID`` read
   * - spare and2: ``eco_rdata0_term = _0298_ & eco_id_read_n``; feeds
       ``u_regs/_3646_/A1`` in place of ``_0298_``
     - read data bit 0 is 0 on an ``ID`` read
   * - spare nand2 and inv_4: ``eco_rdata1_term = _0429_ & eco_id_read_n``;
       feeds ``u_regs/_3770_/A2`` in place of ``_0429_``
     - read data bit 1 is 1 on an ``ID`` read

Each of the four registers' new next state matched the patched RTL's on
the 65,536 patterns with the patch applied in simulation. The proofs are
the equivalence checks of the ECO netlist (below).

The spares come from the group nearest the register block's changed logic,
the mean place of the four changed pins, (1931.6, 1404.4) um. The ECO script
chooses them by the same rule, the free spare of the master nearest that
point:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - drives
     - distance (um)
   * - ``spare_7_5_12``
     - sg13g2_nand3_1
     - ``eco_id_read_n``
     - 116
   * - ``spare_7_5_11``
     - sg13g2_and2_1
     - ``eco_rdata0_term``
     - 122
   * - ``spare_7_5_15``
     - sg13g2_nand2_1
     - ``eco_rdata1_term_n``
     - 94
   * - ``spare_7_5_18``
     - sg13g2_inv_4
     - ``eco_rdata1_term``
     - 88

Nets to be rerouted, 15 in all: the 4 new nets (``eco_id_read_n``,
``eco_rdata0_term``, ``eco_rdata1_term_n``, ``eco_rdata1_term``); the 8
nets that gain or lose a load (``u_regs/_0169_``, ``u_regs/_0096_``,
``u_regs/_0088_``, ``net18056``, ``u_regs/_0223_``, ``u_regs/_0301_``,
``u_regs/_0298_``, ``u_regs/_0429_``); and the 3 tie nets of group
``spare_7_5`` that the spare inputs leave (``spare_7_5_low3``,
``spare_7_5_low4``, ``spare_7_5_low5``). No clock net, no scan net and no
cell changes. Every other net keeps its wires: while the 15 are routed, the
nets with wire near the change are held as special wiring, which the router
does not move.

Run
---

``make eco-final`` ran the script on the final database of release 1.0
(``build/flow/final.odb``, rebuilt by ``make`` with the same final DEF as
release 1.0's). It took about 3 minutes to the routed database and 8 more to
the filled GDS:

::

    eco: u_regs/_3520_/A_N from u_regs/_0169_ to u_regs/_0096_
    eco: u_regs/_3590_/A2 from u_regs/_0088_ to net18056
    eco: spare_7_5_12 (sg13g2_nand3_1) drives eco_id_read_n, 116 um from the register block's logic
    eco: spare_7_5_11 (sg13g2_and2_1) drives eco_rdata0_term, 122 um from the register block's logic
    eco: spare_7_5_15 (sg13g2_nand2_1) drives eco_rdata1_term_n, 94 um from the register block's logic
    eco: spare_7_5_18 (sg13g2_inv_4) drives eco_rdata1_term, 88 um from the register block's logic
    eco: 5718 nets held in (1780 1348) to (1987 2227)
    summary final: router_drc 0 antenna_violations 0 unrouted_nets 0 setup_wns_ns 0.457 hold_wns_ns 0.083

The first tries routed the touched nets with every other wire free. The
router then moved two to four neighbouring nets to clear four spacing
markers of its first pass (a via of ``_0102_`` next to the spare group, a
jog of ``gen_lane[4]...angle_h2_q[10]`` beside the long read-fire net), so
the rerouted nets came to 19 against the planned 15. Marking the other nets
``dont_touch`` changed nothing, and putting the neighbours' old wires back
left three shorts and spacing markers. The script now holds every other net
with wire in the box of the change (5,718 nets): their wires are set aside
and their shapes put in as special wiring, which the router does not move,
while the 15 nets are routed; afterwards the wires go back. The first pass
then had no marker, and the final check of the whole database found none.

Metal fill was redone only in 10 um windows around the changed wires; the
rest of each metal layer keeps release 1.0's fill, and the Activ fill is
release 1.0's part file:

.. list-table::
   :header-rows: 1

   * - layer
     - changed wire area (um2)
     - windows
     - fill shapes removed
     - fill shapes added
   * - Metal1
     - 0
     - 0
     - 0
     - 0
   * - Metal2
     - 33.4
     - 4
     - 313
     - 226
   * - Metal3
     - 95.1
     - 5
     - 80
     - 52
   * - Metal4
     - 479.5
     - 4
     - 337
     - 265
   * - Metal5
     - 94.8
     - 7
     - 108
     - 47
   * - TopMetal1
     - 0
     - 0
     - 0
     - 0

Densities after the ECO are those of release 1.0 to the first decimal
(Metal1 41.6%, Metal2 38.3%, Metal3 40.4%, Metal4 47.5%, Metal5 50.8%,
TopMetal1 36.6%, Activ 37.1%).

Frozen check and targets
------------------------

``signoff run signoff/frd_eco1.toml --record`` on the ECO layout, with the
ECO's equivalence proof running beside it, took 78 minutes:

::

    PASS  frozen       6 of 6 items passed, 551 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS frd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - result
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each
   * - nets rerouted
     - at most 15 (the plan)
     - 15
   * - base layers, pins, pin order, outline, ports, clock tree
     - unchanged
     - 0 changes each

The ``[frozen]`` table keeps ``base_layers``, ``pins``, ``pin_order``,
``outline``, ``ports`` and ``clock_tree``. Its ``layers`` list names layers
that must not change at all: the first configuration listed Metal1 to
TopMetal1 and their vias there, meaning the layers that may change, and the
check then failed on every changed wire. The list is left out, so the metal
and via layers may change and the base layers are held by ``base_layers``.

Timing
------

Sign-off, worst over every mode and corner, and the flow's reports of the
four changed endpoints before and after the ECO (setup at the slow corner,
hold at the fast one, extracted wires):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0 (ns)
     - revision 2 (ns)
   * - worst setup (sign-off, BIST mode)
     - +0.455
     - +0.455
   * - worst setup in func (sign-off)
     - +0.512
     - +0.512
   * - worst hold (sign-off, fast corner)
     - +0.0846
     - +0.0846
   * - setup to ``axi_rdata[1]``
     - +1.407
     - +1.423
   * - setup to ``axi_rdata[0]``
     - +2.212
     - +2.229
   * - setup to ``axi_bresp[1]``
     - +2.884
     - +2.882
   * - setup to ``axi_rresp[1]``
     - +3.351
     - +3.327
   * - hold at the four endpoints
     - +0.257 to +0.386
     - +0.257 to +0.386

The drop (VDD 0.64%, VSS 0.69% at 161.5 mW, estimate) and the clock figures
(skew 0.246 ns, port skew 0.149 ns) are release 1.0's.

Spares after the ECO
--------------------

``flow/eco_physical.tcl`` counts a spare whose output drives a net as used:
4 used, the free spares 2.91% of the cell area (60,775 um2 against 60,811 in
release 1.0), the farthest point of the core 246 um from a free spare. The
check fails as it must on a bad input: with every spare within 400 um of the
register block taken (``make eco-spares-fault``), ``spare_farthest_um`` is
386 and ``scripts/check_physical.py`` fails.

Equivalence
-----------

The sign-off configuration's reference netlist (``files.synth``) is release
1.0's synthesized netlist with the same patch (``flow/eco_netlist.tcl``):
``equiv`` passed against it. The patched RTL synthesized on its own does not
serve there. ``equiv`` against it failed on 13 read-data registers
(``u_regs.axi_rdata[0]``, ``[8]``, ``[11]``, ``[15]`` to ``[24]``), and a
simulation of both next-state cones showed the cause: they differ only with
``load_lane`` at 6 or 7 while a load is in flight, where the RTL reads past
the end of ``ld_rdata`` and leaves the value unknown, and which no sequence
reaches (a load is only issued for a lane below 6, and ``LOAD_ADDR`` is not
written while one is in flight). Each synthesis settles that unknown its own
way, and ``equiv`` compares next states from any matching state.

``rtl`` compares the ECO netlist with the patched RTL, an unknown of the RTL
matching either value, and passed, with 1,285 of 54,143 compare points
(the lanes' datapath registers) resting on random runs, as for release 1.0.

Bench
-----

``eco/bench.patch`` expects OKAY, read data 0 and no effect at unnamed
offsets and ``ID`` 0x46524402, sweeps all 980 unnamed word offsets of the
4 KB window (a write with random data and strobes, then a read), reads back
every named register and one ``LOAD_DATA`` word of each lane afterwards, and
tests each remaining SLVERR at the first cycle it applies: a ``LOAD_DATA``
access two edges after a ``RUN`` write resumes the lane or after
``LOAD_ADDR`` points at lane 6 or 7 or target 3, and a ``LOAD_DATA`` access
or a ``RUN`` write that sets a bit at the first edge of BIST. On the
patched RTL every run passes (5,225 AXI transfers checked, 2,083 of them to
unnamed offsets); on release 1.0's RTL the registers run fails (``AXI read
0x000 ... gave 46524401, expected 46524402``), and with the sweep moved
first it reports all 1,960 sweep accesses refused. The runs take 13 s
together, against 10.6 s before.

Weaknesses of the new checks, left as they are:

- The sweep runs with every lane paused and ``RUN`` at 0, so a stray write
  that only clears ``RUN`` bits would not show.
- Only one memory word a lane is read back, and the result memories cannot
  be read through ``LOAD_DATA``.
- Offsets that are not word aligned are not swept, and the sweep applies no
  ``bready`` or ``rready`` back-pressure.
- The search for the first cycle of BIST depends on the clock phases; at
  the nominal periods it lands within 3 tries of 10, across 8 other core
  periods within 5. A miss in all 10 would be a false failure.
- The scoreboard still accepts SLVERR for a write to a read-only register,
  where the interface says OKAY, and its message for an unexpected write
  SLVERR prints the accepted transfer, with ``resp 0``.

What was not run or did not pass
--------------------------------

The project's own proof of the ECO netlist against the patched RTL
(``make eco-equivalence``) ended without an answer each time, which fails
the target. The tries, with the settings named in tools/README.rst:

.. list-table::
   :header-rows: 1

   * - guide and settings
     - time allowed
     - outcome
   * - release 1.0's synthesis stages
     - 15 min
     - no answer, 645 of 7,540 compare points open (lanes' datapath
       registers such as ``error_wide_q``)
   * - the patched RTL's synthesis stages
     - 15 min
     - no answer, 607 open
   * - both sets of stages
     - 15 min
     - no answer, 108 open
   * - both sets of stages
     - 60 min
     - no answer after 50 minutes: no relation found between the registers
       from any power-up state, and the checker asked for the resets
   * - both sets of stages, the three resets held low for 4 cycles
     - 90 min
     - no answer: time spent, no relation found between the registers
       (release run of c738568)
   * - registers paired by name
     - none
     - refused: pairing is not allowed while an unknown of the RTL may take
       any value, and without that release 1.0's own proof already ended
       with no answer

What limits it: neither synthesis's stages lead from the patched RTL to
this netlist. Release 1.0's stages follow release 1.0's RTL, which differs
in the register block, and the patched RTL's synthesis builds the lanes
differently (11,142 cells in lane 0's datapath against 11,095), although
the lanes' RTL is the same, so its stages do not match the netlist's gates.
Asking that synthesis to build its operators as release 1.0 did left the
netlist the same. The stand-ins: sign-off's ``rtl`` check compares the ECO
netlist with the patched RTL and passed, with 1,285 datapath points on
random runs; ``equiv`` proved the ECO netlist equal to release 1.0's
synthesis with the same patch; release 1.0's own proof covers the netlist
outside the patch; the patched bench passes on the ECO netlist
(``gatesim``, 18 of 18). This stays open.
