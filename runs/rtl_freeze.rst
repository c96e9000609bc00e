RTL freeze
==========

The RTL is frozen at commit 89be2db, its last change (the BIST compare
registered beside each macro, for a setup miss of 0.42 ns at placement).
From here on an RTL change needs a reason from a report, a review or a
failing test, and CI runs the coverage check on every landing.

What the reports asked of the RTL
---------------------------------

We read the synthesis log, the first full sign-off run
(``first_full_pass.rst``) and the mutants draw (``bench_and_mutants.rst``)
for anything that called for a change.

- Synthesis warns of 20 reads that can pass the end of an array, in
  ``frd_regs``, ``frd_framer`` and ``frd_sine``. We read each one. Every
  index is bounded by the logic around it: register reads and writes of lane
  6 and 7 decode to no register, the framer's lane and buffer indices wrap
  below six and five, and the sine table's folded index is at most 64. The
  reads stay as they are, and the equivalence proof treats the unknown value
  of such a read as free.
- The mutants that survive want better tests, not RTL changes.
- Sign-off's slack, crossings, structure and equiv checks found nothing in
  the RTL.

No RTL change was made for the freeze.

Figures at freeze
-----------------

The outline is derived in the floorplan script from the measured cell area:
cells and macros at 62% of the core, a die 1.3 times as wide as tall, and a
margin of 30.24 um (63 sites, 8 rows) all round. The figures come from the
floorplan stage as committed in a7b4a19, whose inputs the freeze leaves
unchanged (``build/flow/floorplan.log``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (sign-off's count, buffers and ties aside)
     - 104,383
   * - synthesized standard-cell area
     - 1,642,385 um2
   * - standard-cell area with the scan flops, at the floorplan
     - 1,868,469 um2
   * - macro area (24 SRAMs)
     - 2,618,184 um2
   * - core
     - 3,084.48 x 2,358.72 um (7.275 mm2), 61.7% used at the floorplan
   * - die
     - 3,144.96 x 2,419.20 um, 7,608,287 um2
   * - lane slice height
     - 393.12 um

The supply taps, five a rail on the die's horizontal centre line at
y = 1,209.6 um, stand on the TopMetal1 straps:

.. list-table::
   :header-rows: 1

   * - rail
     - tap x (um)
   * - VDD
     - 342.24, 972.24, 1,602.24, 2,232.24, 2,862.24
   * - VSS
     - 420.24, 1,050.24, 1,680.24, 2,310.24, 2,940.24

The drop solver takes each tap as a point on a node of its strap, within
5 um of the centre line (see ``first_full_pass.rst``).

Revision 3
----------

Revision 3 folds revision 2 into the source: the register block's change
(unnamed offsets answer OKAY, ``ID`` reads 0x46524402) is now in
``rtl/frd_regs.sv``, and the testbench is revision 2's. The same commit
bounds the 20 reads that could pass an array's end, because the equivalence
proofs had to take their unknown values as free (``eco_revision2.rst``).
The RTL is frozen again at that commit.

.. list-table::
   :header-rows: 1

   * - unit
     - reads
     - bound
   * - ``frd_regs``
     - ``ramp_step``, ``gain_p``, ``gain_i``, ``gain_a``, ``gain_o``,
       ``cnt_drop``, ``cnt_early``, ``cnt_overrun`` by the read address's
       lane (8)
     - a loop over the six lanes selects the lane's registers, and lanes 6
       and 7 read 0, which no access sees since they decode to no register
   * - ``frd_regs``
     - ``st_paused`` and ``ld_rdata`` by ``load_lane``, ``ld_tgl`` by
       ``load_lane``, ``cnt_clear_tgl`` by the write address's lane (4)
     - the same loop form; ``load_lane`` 6 or 7 never starts a load, so
       the read data of lanes 6 and 7 is 0 and no toggle moves
   * - ``frd_framer``
     - ``lane_waiting``, ``pending``, ``first_bank``, ``req_sync`` by lane
       number (4)
     - copies padded with zeros to eight lanes
   * - ``frd_framer``
     - ``rd_data`` by ``drain_lane``, ``buffer`` by ``head`` (2)
     - a loop over the six lanes and the five buffer words
   * - ``frd_sine``
     - the table and its steps by the folded index (2)
     - the index is clamped at 64, which it never passes

Synthesis now gives no warning of a read past an array's end. The
synthesized netlist has 108,247 cells (1,638,979 um2) against 108,758
(1,642,385 um2) at release 1.0. A first form of the sine table's bound,
``index[6] ? TABLE[64] : TABLE[index[5:0]]``, gave 111,721 cells: synthesis
built the table as wider logic, so the clamp was kept.

The outline stays that of the freeze: the floorplan script now derives it
from the cell area measured then (1,868,469 um2 with scan twins), not from
the netlist in hand, so that revision 3 keeps the die, pins and taps of
revision 2.


Release 1.3
-----------

The RTL changed once after the freeze of revision 3 (b6f6d00), for
revision 3's power goal, which four layouts of the frozen RTL had missed.

.. list-table::
   :header-rows: 1

   * - change
     - report that allowed it
     - review
     - proof and tests
   * - clock gates on the state write mask, the load read data, each
       counter, the BIST sequence and each framer buffer entry (specification,
       section Clocks); the framer's buffer becomes one register a word
     - ``register_activity.rst``: these registers hold their value in over
       99% of the workload's cycles and are clocked in 59% to 100% of them
     - doc/design_review.rst, rows G1 to G8 and H1 to H7
     - register-by-register proof against b6f6d00 with the gates taken as
       enables (``make rtl-equivalence``), the side-by-side testbench
       (``make gate-cosim``), the locked bench and the mutant draw

Revision 4
----------

The 140 MHz grade needs no RTL change. The trial of release 1.3's RTL at
the grade's constraints (``trial_140.rst``) closed every func path in the
layout, and the one class that the repair could not close, the 512x32
result memory's read in BIST, is a clock lead in the layout. The three
testbench runs that fail at 140 MHz fail on the framer port's bandwidth,
which no RTL at the same pins and framer clock can raise. The RTL of
release 2.0 is that of release 1.3 (a0ee28c).

Revision 5
----------

Revision 5 changes the RTL after the freeze in four places, each where
release 2.0 broke a rule of the specification or the interface
(commit 93b9a0f):

.. list-table::
   :header-rows: 1

   * - unit
     - fault
     - change
   * - framer
     - a lane's bank 1 went first when both its requests were seen in one
       ``clk_fr`` cycle after a drain of bank 1, since ``first_bank`` kept
       the 1 of that drain
     - ``first_bank`` follows the lone waiting bank and is 0 while neither
       waits
   * - register block
     - a ``RUN`` write with byte 0 unselected answered SLVERR in the one
       cycle in which the BIST request had landed and ``RUN`` was not yet
       cleared, because the refusal looked at the merged value
     - the refusal looks at the run bits that the write itself sets
   * - TAP and BIST sequencer
     - the TAP dropped the start request only when it saw BIST running, so
       after a run during which ``jtag_tck`` stood still the request stayed
       high and every later MBIST_START was lost
     - four-phase handshake: the core's synchronized request is the
       acknowledge, and the TAP raises a new request only after it has
       fallen
   * - BIST sequencer and TAP
     - running and done changed on one core edge and crossed through two
       synchronizers, so a capture could read neither
     - the core sends started and done, which change one at a time, and
       keeps the fail bits until the next run records its own; the
       register block reads them under done

The clock gates of release 1.3 are untouched. ``make rtl-equivalence``
proves them against revision 3's frozen RTL (b6f6d00) with the same four
changes applied as a patch, taken from git by the make rule, and
``make gate-cosim`` runs the frozen lane and framer with the framer's change
applied beside the present ones.

Revision 6
----------

Revision 6 changes the RTL of the TAP and the BIST sequencer in three
places, each where release 2.1 broke a rule of the interface (commit
3bde9f9):

.. list-table::
   :header-rows: 1

   * - unit
     - fault
     - change
   * - TAP
     - an Update-DR that came while the acknowledge of a running run was
       still up was kept and raised after the handshake; with ``jtag_tck``
       stopped until the run had ended it started a second run
     - an Update-DR is ignored while the request is up, or while the
       acknowledge is up and the status shows running; it is kept only
       where the status shows done or neither
   * - BIST sequencer
     - the core reset cleared the request's synchronizer and edge detector
       while the TAP, with ``jtag_tck`` stopped, still held the request, so
       the run started again after the reset
     - the synchronizer and its seen copy, now the acknowledge, are outside
       the core reset, and the copy moves only while the core is out of
       reset
   * - BIST sequencer and TAP
     - the core reset cleared started and done on one edge, so a capture
       could read running after a finished run; it also cleared the fail
       bits while the TAP could still show done
     - the status crosses as three levels of which one moves at each
       change; started and done clear on the synchronized core reset, and
       the fail bits keep the last result through it

The sequencer's state and its outputs to the lanes, the framer and the
macros keep their asynchronous reset. ``make rtl-equivalence`` takes the
repairs of 93b9a0f and 3bde9f9 in turn on revision 3's frozen RTL, and
``make gate-cosim`` is unchanged, since neither commit touches the lane's
clock gates.

Revision 7
----------

Revision 7 changes one statement of the BIST sequencer, where release 2.2
broke a rule of the interface (commit 4e217fc):

.. list-table::
   :header-rows: 1

   * - unit
     - fault
     - change
   * - BIST sequencer
     - after a run taken with ``jtag_tck`` stopped, a core reset held the
       acknowledge high once the TAP had dropped its request, so the TAP
       kept an MBIST_START raised during the reset until it saw the
       acknowledge fall on ``jtag_tck`` edges after the reset; with
       ``jtag_tck`` stopped again no run started
     - the seen copy follows the synchronized request while the core is
       out of reset or while that request is low, so it falls during a
       reset but cannot rise

``make rtl-equivalence`` takes the repairs of 93b9a0f, 3bde9f9 and 4e217fc
in turn on revision 3's frozen RTL. ``make gate-cosim`` lists the new
commit, which changes no lane or framer file.
