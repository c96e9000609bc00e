Bench and mutants
=================

The sign-off command's function checks judge the bench on the RTL, its
coverage, and how many drawn mutants of the RTL the bench catches.

First draw
----------

At commit 2770041 the bench's nine runs passed and coverage passed, but the
mutants check caught 23 of 30 drawn mutants over all modules, against 26
needed. The survivors showed what no run exercised: TAP scans through the
pause states, single-byte strobes on the lane registers, the second term of
the amplitude gain, frames shorter than the hand-over delay, back-to-back
AXI4-Lite transfers, BIST requests against loads in flight, reads of a load
word right after a write, and pauses near frame starts.

The bench gained all of these (3efa575). One of them found a true
difference: a lane reported paused 23 cycles after its last sample, not 18.
The design keeps the early-return history of five samples past write-back,
and its pipeline clock may only stop once that history is empty, so the
specification and the model took the design's 23 (4e6b6a6).

Latest draw
-----------

At commit fb41d92 (``build/signoff/function2``):

::

    PASS  bench        14 of 14 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 31 s
    PASS  mutants      2 of 2 items passed, 315 s
          note: survivor 13 (all): ... u_bist.gate_enable_q stuck at 0 at pin GATE
          note: survivor 91 (control): ... u_bist.tail_q[2] inverted in '... || tail_q[2]'
          note: survivor 100 (control): rtl/frd_mbist_ctrl.sv:102: '!ld_busy' stuck at 1
          note: survivor 104 (control): ... 'load_phase_q == 3'd4' stuck at 1 ... ld_rdata
          note: survivor 107 (control): ... frame_event stuck at 0 in 'frame_event && frame_live_q'

.. list-table::
   :header-rows: 1

   * - draw
     - 2770041
     - fb41d92
   * - all modules (26 of 30 needed)
     - 23
     - 29
   * - control logic (14 of 20 needed)
     - passed (count not kept)
     - 16

The survivors still want better tests:

- 13 and 91 change only when a lane's BIST compare registers are clocked.
  Their effect shows only with a faulty memory, which the bench cannot
  plant; the netlist BIST run plants one, but it is not a bench run.
- 100 lets BIST start before a load already accepted has finished. The
  sweep of BIST requests against loads did not land a load in the window
  where that matters.
- 104 captures a load's read data in every phase of the access rather than
  the last; the value at the end happens to be the same.
- 107 changes when a paused lane reports empty if a frame start sits in the
  pipeline.

Third draw
----------

The same draw at commit 45e854a (``build/signoff/mut_all``):

::

    PASS  mutants      2 of 2 items passed, 270 s
          all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 3 set aside)
          control: 85 % (at least 70), 17 of 20 caught
          note: survivor 91 (control) ... u_bist.tail_q[2] inverted ...
          note: survivor 100 (control) ... '!ld_busy' stuck at 1 ...
          note: survivor 104 (control) ... 'load_phase_q == 3'd4' stuck at 1 ...

Two runs gained checks. ``lanes`` pauses every lane with a ``RUN`` write
accepted at the edge of a frame start and reads ``STATUS`` edge-exactly; the
lane must stay running until that frame's hand-over 19 cycles later, which
catches 107. ``bist`` reads loaded words back after each BIST run and
expects zeros, which catches 13: with the compare clock gate stuck off, the
lane's engine never writes its memories at all, so the old words survive.
Coverage stayed at 99.63% of lines and 97.74% of branches.

Three survivors remain, and we found no stimulus within the bench's rules
that shows them:

- 91 leaves a lane's BIST engine clock running while idle. Its only effect
  on a result is that the compare of the last read of the final March
  element misses the fail map, which needs a faulty memory cell. The bench
  may not reach inside the design to plant one. The netlist BIST run does
  plant one, but it runs on the final netlist, not on mutants.
- 100 lets BIST start before an accepted load finishes. The request sweep
  does land loads one cycle before and at the edge where BIST becomes
  busy, but a load's memory access ends about 3 cycles after its request
  and the BIST enables rise about 13 cycles after it, with or without the
  mutant. The mutant only asks the framer to park 2 to 3 cycles earlier,
  which the two synchronizers of the park handshake hide.
- 104 captures a load's read data in every phase of the access. The
  register block reads the lane's read-data register only at the register
  clock edge right after the last-phase capture, so the extra captures are
  never seen at the ports.

Stricter bench
--------------

At b733af9 the bench expects exactly the interface's response on every
transfer, and revision 2's bench sweeps the unnamed and unaligned offsets
twice (the second time with every lane running), with back-pressure, and
finds the first edge of BIST without retries (runs/eco_revision2.rst,
section Bench). The same draw, on both RTLs:

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.0's RTL
     - patched RTL
   * - all modules (26 of 30 needed)
     - 30 of 30
     - 30 of 30
   * - control logic (14 of 20 needed)
     - 17 of 20
     - 17 of 20

No mutant changed its verdict. Survivors 91, 100 and 104 ran again against
the new tests at three core periods, one of them landing a load one
``axi_aclk`` cycle before BIST, and still passed, for the reasons above. The
release run of 7b5f5ec gave the same figures (runs/release_1_1_1.rst).

