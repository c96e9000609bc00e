Design review
=============

The plan was read by reviewers who had no part in it, with only the
requirements and the plan in hand. Each finding below was shown with a worked
case. A second reading of the plan added the cases C1 to C5. The plan and the
specification were changed as the fix column says.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The register port ran on a gated clock made inside the block, whose
       phase follows the core reset synchronizer. A master one core cycle
       out of phase saw -0.47 ns on inputs before any logic.
     - serious
     - The register clock is forwarded on ``axi_aclk``, and the AXI4-Lite
       port delays count from that pin.
     - sign-off sdc and slack on ``axi_*`` in func and bist; every bench
       run's AXI4-Lite agent is clocked from ``axi_aclk``
   * - R2
     - Without a full-adder cell a 16x16 product costs about 1,100 cells.
       Twenty products a lane gave about 157,000 cells, past one sign-off
       run, and the lane rule would then give 4 lanes and 520 M samples/s.
     - serious
     - Shapes stored as magnitude and phase (four shape products), gains by
       shift and add, state B read just before use. One lane is synthesized
       first.
     - trial synthesis record in runs/
   * - R3
     - A cell ceiling of 210,000 lets the netlist reach 315,000, so the size
       check cannot fail before the machine does.
     - serious
     - Not changed: the ceiling is twice the estimate. The lane count is
       set by trial synthesis, whose record gives the count against one
       sign-off run's reach.
     - trial synthesis record in runs/
   * - R4
     - Latency goals read only the workload run, so a 21-cycle sample in
       another run passed.
     - serious
     - Every run that processes samples prints its latency figures, and the
       goals bound the maximum over runs and the spread.
     - every bench run; sign-off goals
   * - R5
     - Two loop-state macros and a channel per 390 um slice left 6 um
       between lanes, and the core was 63.6% full, not 62%.
     - serious
     - Columns rebalanced (reference and state A west, state B middle,
       results east), core recomputed at 7.29 mm2.
     - ``make floorplan-check`` in CI; routing with no overflow and no
       router violation (runs/first_full_pass.rst)
   * - R6
     - The 512x32 Liberty times port B's read data only from its clock, so
       the core-rate BIST read through port B was timed from ``clk_fr``.
     - serious
     - A clock mux drives port B from ``clk_fr`` in use and ``clk_core`` in
       BIST, fixed by case analysis per mode; capture registers at the pins.
     - sign-off slack in bist mode; sign-off crossings, with the BIST and
       port-B paths listed per mode
   * - R7
     - BIST started in mid-traffic raised the BIST enables while lanes and
       the framer used the macros, and lanes sent corrections from test
       patterns.
     - serious
     - The BIST sequence pauses the lanes, parks the framer, then raises
       the enables; lanes stay paused after.
     - bench run ``test=bist``; ``make bist-sim`` on the final netlist,
       with a planted stuck bit
   * - R8
     - The macros need about 0.85 ns of address hold and 1.03 ns of data
       hold at the slow corner, about 4,000 hold buffers on a balanced tree.
     - serious
     - Macro clock pins clocked about 0.8 ns early by a shorter branch;
       setup into the macros rechecked.
     - sign-off hold at slow and fast; 409 hold buffers in the final layout
       (runs/first_full_pass.rst)
   * - R9
     - The TAP's reset synchronizer holds it for two TCK edges, so a host
       that moves TMS at once loses its first IR scan.
     - minor
     - The interface states the two edges; the first-access test starts
       there.
     - bench runs ``test=bist`` and ``test=reset_min``
   * - R10
     - Counters on the 65 MHz register clock miss half the core-rate events.
     - minor
     - Counters count on ``clk_core`` in the lane.
     - bench run ``test=registers`` (150 drops on consecutive cycles)
   * - R11
     - The framer needs at least 15.36 us for 1,536 words, so short frames
       always overrun.
     - minor
     - The specification gives the shortest frame, 2,100 core cycles.
     - bench runs ``test=workload`` (2,100-cycle frames, no overrun) and
       ``test=framer`` (stalled reader, overruns)
   * - R12
     - Peak power is about 310 mW, and a sheet estimate gives 1.4% drop
       against the 1.6% limit.
     - minor
     - The grid is sized from the first drop map.
     - sign-off ir (runs/first_full_pass.rst)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A lane resumed in mid-frame started its ramp counter at 0, half a
       ramp off, and drove every loop the wrong way until the next frame.
     - serious
     - After a resume a lane drops and counts samples until the next frame
       start.
     - bench run ``test=lanes``
   * - C2
     - A paused lane hands nothing over, so a framer that waited for all
       six banks stalled the running lanes.
     - serious
     - Each lane's banks are handed over and drained on their own, with
       ``fr_last`` ending each lane's 256 words.
     - bench runs ``test=lanes`` and ``test=framer``
   * - C3
     - An asynchronous core reset could cut an ``axi_aclk`` pulse short and
       change SRAM inputs inside their setup and hold window.
     - serious
     - Clock-gate enables and SRAM pin registers are cleared synchronously
       from a synchronized reset.
     - bench runs ``test=reset_core`` and ``test=reset_min`` (no
       ``axi_aclk`` edge from the third core edge of a reset)
   * - C4
     - After a core reset alone a lane could write the bank that the framer
       was still draining.
     - serious
     - The framer abandons a drain when the bank's request falls, and a lane
       uses no bank until it has seen the framer's busy bit low.
     - bench run ``test=reset_core``
   * - C5
     - BIST overwrote banks that the framer was still draining, and loads
       were accepted during BIST.
     - serious
     - Loads and resumes get SLVERR from the BIST request to its end, and
       undrained banks are discarded before the framer is released.
     - bench run ``test=bist``
