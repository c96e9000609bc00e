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
