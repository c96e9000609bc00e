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
way, and ``equiv`` compares next states from any matching state. (That
synthesis served only the proofs and is no longer built.)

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

The review of the bench found five leniencies, and the bench now closes
them (b733af9). The scoreboard expects exactly the interface's response on
every transfer, OKAY for a write to a read-only register included, and its
messages print the response received. The sweep runs twice, the second time
with every lane running and ``RUN`` at 0x3F, and then checks ``RUN`` and
``STATUS``. It covers the 980 unnamed words, the 132 offsets inside named
words that are not word aligned and one unaligned offset inside each unnamed
word (2,092 offsets), with ``bready`` and ``rready`` low in 30% of the
cycles of every other group of 32 (399 and 398 held responses in the first
sweep). After each sweep it reads back channel 0, a middle channel and
channel 255 of every target of each lane. The search for the first edge of
BIST narrows bounds on the crossing delay instead of retrying, and landed
on its first try in each case. Each new check failed on a broken copy of the
RTL or the bench, for example ``RUN after the second sweep: 16, expected 63``
when a write to 0x7F0 ANDs its data into ``RUN``.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0's RTL
     - patched RTL
   * - bench, coverage
     - 14 of 14, 99.63% lines, 97.74% branches
     - 14 of 14, 99.63%, 97.74%
   * - mutants, all modules (26 of 30 needed)
     - 30 of 30, as before
     - 30 of 30, as before
   * - mutants, control logic (14 of 20 needed)
     - 17 of 20, as before
     - 17 of 20, as before

No mutant changed its verdict. Survivors 91, 100 and 104 were run again
against the new tests at three core periods and still pass, for the reasons
in runs/bench_and_mutants.rst (a faulty memory cell, the park
synchronizers, a capture that the register block never reads). Left as they
are: in the BIST window and at the edge where a lane reports paused the
scoreboard still accepts either response, as the interface only bounds
those crossings, and judges the effect; release 1.0's bench sweeps no
unnamed offsets and meets unaligned ones only in random traffic; the result
memories are seen only through the framer port.

Own equivalence proof
---------------------

The first round of tries (release run of c738568) ended with no answer each
time:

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
   * - both sets, 60 min, then with the three resets held for 4 cycles
     - 90 min
     - no answer, no relation found between the registers
   * - registers paired by name
     - none
     - refused while an unknown of the RTL may take any value

We then looked for the cause before trying more. Release 1.0's own proof of
its final netlist, with the same stages, passes in 28 s. The lanes' RTL and
gates are the same in both revisions, so the difference had to be in the
reference or in how the stages meet it.

- The patched reference does renumber the inner names: every one of the
  1,360 registers of the reference is numbered 8 lower (``_8257_`` is
  ``shape_q`` of lane 0 in release 1.0's reference and ``error_wide_q`` in
  the patched one), and a plain diff differs in 47,431 lines. Renumbered
  line by line after release 1.0's, the patched reference differs in 49
  lines, all in the register block. But names are not the cause: release
  1.0's proof with every name of its reference shifted by 8 still passed in
  28 s, and the renumbered patched reference with release 1.0's stages left
  632 points open, as before.
- The checker climbs from the reference through every stage that synthesis
  wrote (24 of them, from the first reading to the sized netlist) to the
  netlist, and drops the whole climb where one step does not hold. With the
  patched reference it dropped it, with 6,356 points undecided, and the
  search went on without it. Release 1.0's stages hold the old logic before
  the register bits that the patch changed, so their first step, from the
  patched reference to the first stage, does not hold. The patched
  synthesis' stages end at other gates in the lanes, so their last step
  does not hold.
- With ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` taken off the patched
  reference, the ECO netlist and release 1.0's stages, the same job passed
  at once. So the changed registers alone stopped the climb.

Method. ``tools/graft_stages.py`` copies release 1.0's stages and gives the
four changed register bits (``axi_bresp[1]``, ``axi_rresp[1]``,
``axi_rdata[1:0]``), in each stage, the patched reference's own cone: 150
cells and assignments that read 99 registers and inputs, joined to each
stage's nets by register name. Every other step of the climb is release
1.0's, and the last step meets the ECO's gates. The stages only guide the
search, and the checker believes nothing in them. The reference, the
netlist and the job are those of release 1.0's proof, with the patched RTL.
The methods of this round:

.. list-table::
   :header-rows: 1

   * - method
     - outcome (15 min allowed)
   * - the kept certificate of release 1.0's proof beside the patched
       stages, with the reference as written and renumbered
     - no answer, 675 and 681 open; a certificate fits only its own job
   * - reference renumbered after release 1.0's, release 1.0's stages
     - no answer, 632 open
   * - both sets of stages, each under its own names
     - no answer, 622 open; only the first set is climbed
   * - release 1.0's stages with the ECO netlist's gates in place of the
       changed bits' logic
     - no answer; the early stages then fail on unknown values, also with
       release 1.0's own netlist
   * - the register block's outputs alone, SRAM inputs cut
     - no answer, 108 open: ``axi_rdata`` reads lane registers that the
       datapath drives
   * - release 1.0's stages with the patched reference's logic before the
       changed bits
     - passed (exit 0) in 28 s

``make eco-equivalence`` takes 50 s with the reference and the stages, at 8
threads, and passes with release 1.0's claim and assumptions word for word;
tools/README.rst (section Equivalence check) quotes its lines and lists what
a pass leaves unchecked. On a copy of the ECO netlist with the write error
term's pin left on its old net (``make eco-equivalence-fault``) the same job
finds the difference (exit 1), at ``axi_bresp[1]`` with the suspects in
``u_regs``. Taking ``eco_id_read_n`` to the and2 spare's other input would be
no fault, since the and2 is symmetric. Both targets run in CI and in
``make signoff``. The patched RTL is no longer synthesized on its own.
