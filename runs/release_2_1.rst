Release 2.1: revision 5, four RTL repairs and a new layout
==========================================================

Release 2.1 is release 2.0's RTL with four repairs (commit 93b9a0f), laid
out anew with release 2.0's flow at the 140 MHz grade's constraints and
signed off at the specification's 130 MHz, on the outline, pins and supply
taps of release 1.1.1. The spare cells are placed against an exact bound of
their distance from every point of the core (5997b86). The record commit,
66d3514, is the release commit (section Sign-off).

Faults and repairs
------------------

Each fault broke a rule of the specification or the interface in release
2.0. Each repair has a testbench run that fails on the RTL before 93b9a0f
and passes on it.

Bank order. A lane's ``first_bank`` changed only while exactly one of its
banks waited, so after a drain of bank 1 it kept 1, and two requests seen in
the same ``clk_fr`` cycle sent bank 1 first. This needs a frame of one cycle
(two frame starts one edge apart, the second frame an overrun), and the two
frames carry one tag, so the reader cannot see the swap. ``first_bank`` now
follows the lone waiting bank and is 0 while neither waits. Run
``bank_order`` on the old RTL::

    MISMATCH at 16003.200 ns: framer sends lane 1's bank 1 (frame 3, handed over at edge 2072)
    before its bank 0 (frame 2, handed over at edge 2071, 0.140 ns after a clk_fr edge),
    expected bank 0 first

The fault shows for hand-overs 0.14 to 2.45 ns after a ``clk_fr`` edge at
130 MHz. The run places ten rounds on each of two lanes at phases no more than
1.3 ns apart, and pauses and resumes the second lane in each round.

``RUN`` refusal. The register block refused a ``RUN`` write during BIST when
the merged value (new bytes over the old ``RUN``) had a bit set. In the one
register cycle in which the request had landed and ``RUN`` was not yet
cleared, a write with byte 0 unselected kept the old run bits and answered
SLVERR. The refusal now looks at the run bits that the write itself sets.
Run ``bist_run_write`` on the old RTL::

    MISMATCH at 45764.554 ns: RUN write of d8f23f94 with strobes 1110 accepted at edge 5918,
    8 clk_core edges from the first axi_aclk edge after the MBIST_START Update-DR:
    response 2, expected OKAY (0)

BIST start. The TAP dropped its start request only once it saw BIST running
through its synchronizer, and the core took a start on a rising edge of the
request. With ``jtag_tck`` stopped for a whole run, the request stayed high
and every later MBIST_START was lost until ``jtag_trst_n``. The start is now
a four-phase handshake: the core's synchronized request is the acknowledge,
the TAP drops the request on it and raises a new one only after it has
fallen, keeping an Update-DR that comes in between. Run ``bist_tck_stop`` on
the old RTL::

    MISMATCH at 41718.562 ns: run 2 (data scan alone, TCK stopped one edge later): STATUS 0002003f
    at a read 22.4 clk_core cycles after the MBIST_START Update-DR, expected bit 16 (BIST requested)
    within 12 clk_core cycles and one jtag_tck cycle

The fault needs ``jtag_tck`` to stop before the TAP sees running, which one
edge in Run-Test/Idle after Update-DR does not always give at these clocks
(the core shows running about 23 ns after the request, the edge comes 40 ns
after Update-DR). The run stops the clock both at the entry to Run-Test/Idle
and one edge later, over four runs.

BIST status. Running and done changed on one core edge and crossed through
two synchronizers into one captured word, so a capture could read neither.
The core now sends started (high from the first run on) and done, which never
change on the same edge, the TAP shows running as started and not done, and
the fail bits keep the last result until the next run records its own (the
register block reads them under done). The project's bench
``tests/bist_status`` holds the TAP's done synchronizer one ``jtag_tck``
cycle late after each change and places captures on that cycle;
``make bist-status-fault`` runs it on the old RTL::

    bist-status-fault: PASS, the RTL before 93b9a0f fails as it must: run 2, capture at edge 2354
    (1036 after Update-DR): MBIST_STATUS 00000000 shows neither running nor done after a run started

A capture cannot reach the cycles just after a start (the instruction scan
back to MBIST_STATUS takes about 12 edges), so a mixed pair at a start and
the fail bits in that window are not checked by any bench.

The clock gates of release 1.3 are untouched: ``make rtl-equivalence``
proves the RTL against b6f6d00 with the repairs applied (paired, from reset
and the frozen lowering, EQUIVALENT), and ``make gate-cosim`` ran three seeds
of 300,000 cycles with no difference.

Spare coverage
--------------

The final stage measured the point of the core farthest from a spare group on
a 20 um grid from the core's lower left corner. The grid stopped short of the
north and east edges (by about 19 and 5 um) and could miss up to 14 um
between points, so release 2.0's 246 um did not show the 250 um rule met. The
figure is now a bound over every point of the core, edges included, at most
0.5 um above the true distance (``flow/spare_coverage.tcl``). Placement used
the same grid to add groups where the middle of a macro stack was far from
them, and stopped at the first point whose nearest free spot was over 240 um
away.

.. list-table::
   :header-rows: 1

   * - layout
     - groups
     - farthest point
   * - revision 5 netlist, release 2.0's spare loop, at placement
     - 147
     - 250.5 um bound (250.0 um reached), over the rule
   * - revision 5 netlist, the bound in the loop with its old stopping rule,
       at placement
     - 132
     - 265.0 um bound (the loop stopped after 2 extra groups)
   * - revision 5 netlist, new loop, at placement
     - 153
     - 247.6 um bound
   * - release 2.1, final
     - 153 (130 grid, 23 extra)
     - 247.6 um bound (247.2 um reached), spares 2.10% of the cell area

Placement now adds a group at the free spot nearest the farthest point while
the bound is over 235 um and the group brings that point closer. What limits
it is a point at (2,593, 423 um), among lane 0's macros in the east, whose
nearest free spot stands 247 um off. Release 2.0's own layout was not measured again.

Sign-off
--------

The flow was built at 8 threads in the working checkout with the scripts of
5997b86 (synthesis about 4 min, placement to the filled GDS 19 min 43 s); a
clean clone's CI run of 0df3c40 rebuilt it to the same final DEF, byte for
byte. ``make signoff
SIGNOFF_ARGS=--record`` at 0df3c40 (147 min, beside the CI run):

- "SIGNOFF PASS frd: 29 passed", record not compared (figures written);
- "SIGNOFF PARTIAL frd_140 (not signed off): 12 passed; open: bench,
  coverage, mutants, gatesim, power, ir, goals", each open item in
  signoff/pending, as in release 2.0: the workload, lanes and reset_fr runs
  overrun the framer at 140 MHz, and the three new runs pass there;
- "signoff scripts: 0 failed": equivalence of the final netlist (every point
  decided) and its fault case, scan shift, known outputs, BIST and TAP on the
  final netlist, TopMetal2, physical, flow results, drop-in and its fault
  case, the side-by-side testbench and the RTL proof with their fault cases,
  the status capture bench and its fault case, density.

``make signoff SIGNOFF_ARGS=--release`` then ran in the CI run's clone,
moved to 66d3514 (the record commit; it differs from 0df3c40 in
runs/signoff.csv alone), with every stage up to date by content. In 62 min
30 s:

- "SIGNOFF PASS frd: 29 passed", record 19 of 19, with the kit's extra DRC
  rules. The lock comparison is not applicable in a clone outside the
  working folder; it passed (2 of 2) in the record run;
- "SIGNOFF PARTIAL frd_140: 12 passed; open: bench, coverage, mutants,
  gatesim, power, ir, goals", every open item listed, record 15 of 15;
- "signoff scripts: 0 failed", the worst-path table the same as the record
  run's.

In the same clone ``make views`` stamped every view 66d3514 (stage
``final``); ``make view-check`` failed on ``axi_`` at the slow and typical
corners alone (``view_check.rst``), and ``make dropin-check`` passed: 510
pins, 576 shapes and 10 taps as in release 1.1.1.

CI dry runs (a clone, ``env -i``, empty HOME) passed 22 of 22 steps: 0df3c40
in 45 min 25 s beside the record run (the flow 25 min 37 s of it), and
0f23795 in 42 min 48 s on an otherwise idle machine (the flow 21 min 39 s).
Both final DEFs are byte for byte the working checkout's.

Before and after
----------------

Release 2.0 from its release run (cec78a5), release 2.1 from the record run
of its layout. Power rests on the SRAMs' typical views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 2.0
     - release 2.1
   * - setup, slow corner, func and bist, 130 MHz (ns)
     - +0.691
     - +0.640
   * - setup, slow corner, func and bist, 140 MHz (ns)
     - +0.158 (``theta_q[15]``)
     - +0.107 (load read data of lane 0)
   * - hold, fast corner, every mode (ns)
     - +0.074
     - +0.079
   * - flow's routed setup at 140 MHz, hold (ns)
     - +0.158, +0.101
     - +0.158, +0.101
   * - synthesized cells (sign-off)
     - 106,695
     - 106,285
   * - placed cells, without decap and fill
     - 123,800
     - 124,359
   * - spare cells, hold buffers, clock tree cells
     - 2,646, 1,145, 3,286
     - 2,754, 1,112, 3,344
   * - cell area, um2
     - 2,026,634
     - 2,037,586
   * - power at 130 MHz, mW (estimate)
     - 153.76
     - 154.84 (registers 70.29, SRAMs 29.17, logic 34.41, clock 20.98)
   * - clock latency, clock skew, port skew, slew (sign-off)
     - 2.020 ns, 0.627 ns, 0.219 ns, 102.8 ps
     - 2.053 ns, 0.524 ns, 0.196 ns, 103.1 ps
   * - wire length (sign-off)
     - 8,591,351 um
     - 8,696,449 um
   * - static drop at the workload, VDD / VSS (estimate)
     - 0.66% / 0.74%
     - 0.70% / 0.74%
   * - density: Activ, Metal1 to Metal5, TopMetal1
     - 37.0%, 39.7 to 50.5%, 36.1%
     - 37.0%, 39.8 to 50.6%, 36.3%
   * - coverage (lines, branches); mutants (all, control)
     - 99.7%, 97.8%; 28 of 30, 17 of 20
     - 99.7%, 97.8%; 28 of 30, 17 of 20
   * - sign-off rtl: next states left to random runs
     - 1,284 of 54,143 points
     - 1,284 of 15,553 registers' next states

The 140 MHz setup slack is 7 ps over its target. The worst path crosses the
block from the register block's load target to lane 0's load read data, and
the flow read it 51 ps better than sign-off does (``worst_paths.rst``). The
flow's estimate of this class is the weakest of the layout's; it was not
changed for this release. The mutant survivors are release 2.0's (22, 34,
91, 96, 102).

Not run or not checked
----------------------

- Power and throughput at 140 MHz, as in release 2.0 (the workload overruns
  the framer at that clock).
- The status bench does not reach the cycles just after a BIST start.
- The testbench's twelve runs take 41 to 49 s together on a loaded machine,
  over the 40 s that sign-off asks for; it notes this and passes.
