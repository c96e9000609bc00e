Release 2.2: revision 6, three BIST repairs and a new layout
============================================================

Release 2.2 is release 2.1's RTL with three repairs in the TAP and the BIST
sequencer (commit 3bde9f9), laid out anew with release 2.1's flow at the
140 MHz grade's constraints and signed off at the specification's 130 MHz,
on the outline, pins and supply taps of release 1.1.1. The record commit is
the release commit (section Sign-off).

Faults and repairs
------------------

Each fault broke a rule of the interface (section Memory BIST) in release
2.1. Each repair has a check that fails on the RTL before 3bde9f9 and passes
on it: three new steps at the end of the testbench's ``bist_tck_stop`` run,
and a core reset part at the end of the status capture bench.

A start during a run. The TAP kept an Update-DR that came while the
acknowledge of a running run was still up, and raised it once the handshake
had ended. With ``jtag_tck`` stopped in Run-Test/Idle until the run had
ended, that request reached an idle core and started a second run, which
paused every lane, discarded the banks in flight and zeroed every memory
again. The TAP now ignores an Update-DR while its request is up, and while
the acknowledge is up and the status shows running. It keeps one only where
the status shows done or neither, which follows a run during which
``jtag_tck`` stood still, and raises any other at once for the core to take
or ignore. Run ``bist_tck_stop`` on the RTL before 3bde9f9 (two data scans
whose Update-DRs are five ``jtag_tck`` edges apart, then the clock stopped)::

    MISMATCH at 207958.066 ns: two starts 5 jtag_tck edges apart, TCK stopped after the second:
    STATUS 0101003f 54 clk_core cycles into a stretch with no MBIST_START, expected bit 16
    (BIST requested) low for 2000 cycles
    MISMATCH at 209767.100 ns: two starts 5 jtag_tck edges apart, TCK stopped after the second:
    MBIST_STATUS after the run: 20000000, expected 40000000
    MISMATCH at 247525.714 ns: two starts 5 jtag_tck edges apart, TCK stopped after the second:
    lane 0 state A channel 7 read back as 00000000 with response 0, expected 1a141d0b with OKAY (0)

The same step with ``jtag_tck`` running on passes on both RTLs.

A core reset while ``jtag_tck`` stands still. The core reset cleared the
request's synchronizer and its edge detector while the TAP, whose clock had
stopped after the Update-DR, still held the request. After the reset the
core saw it rise again and ran once more. The synchronizer and its seen
copy, which is now the acknowledge, are outside the core reset, and the copy
follows the request only while the core is out of reset, so a request raised
during a reset is still taken when the reset ends. Run ``bist_tck_stop``
(a reset of 21 cycles, 1,490 cycles into the run, from the run's seed)::

    MISMATCH at 316676.794 ns: core reset in a run, TCK stopped: response of a load with no BIST: 2,
    expected 0
    MISMATCH at 316738.330 ns: core reset in a run, TCK stopped, TCK still stopped: STATUS 0101003f
    8 clk_core cycles into a stretch with no MBIST_START, expected bit 16 (BIST requested) low for
    8000 cycles
    MISMATCH at 358727.100 ns: core reset in a run, TCK stopped: MBIST_STATUS once TCK runs again:
    40000000, expected 00000000

The run's third new step, an MBIST_START whose Update-DR comes during a
48-cycle core reset, passes on both RTLs: the start runs once the reset
ends, and once only. The run now lasts about 480 us of simulated time, and
its watchdog went from 400 to 700 us.

MBIST_STATUS at a core reset. The core reset cleared started and done on
one edge after a finished run, and the two crossed through separate
synchronizers, so a capture in which the started synchronizer resolved a
cycle later than the done synchronizer read running. The reset also cleared
the fail bits and failed at once, while the TAP could still show done for
one or two edges, so a capture there read done without the fail bits of a
failing run. The status now crosses as three levels of which one moves at
each change: the first when started changes alone, the second when done
changes alone, and the third when both change, which a core reset after a
finished run does. The TAP reads started and done as xors of them. Started
and done clear on the synchronized core reset, the levels are held at zero
while the TAP is in reset (through a synchronizer of the TAP reset into the
core, a new crossing that the crossing list names), and the fail bits and
failed keep the last result through a core reset, since the TAP and the
register block read them only under done. The status bench now holds each
of its synchronizers one ``jtag_tck`` cycle late in turn across core resets
of 16 cycles after a finished run, at four placements of the reset's fall,
each probed once and then repeated with a capture aimed at each late output.
``make bist-status-reset-fault`` runs it on the RTL before 3bde9f9::

    bist-status-reset-fault: PASS, the RTL of 3bde9f9~1 fails as it must: core reset 1 (started
    synchronizer late, probe), capture at edge 4835 (3 after the fall): MBIST_STATUS 20000000 shows
    running after the core reset that followed a finished run

and among its other failures there::

    core reset 3 (started synchronizer late, probe), capture at edge 7407 (2 after the fall):
    MBIST_STATUS 40000000 shows done with fail bits 000000 and failed 0, expected those of the run
    that ended: 000400 and 1

On revision 6 the started synchronizer changes only at the first start after
a core reset, which no capture can reach (the instruction scan back to
MBIST_STATUS takes about 12 edges), so its count of late outputs read is 0;
the cleared synchronizer's late outputs are read 6 times and the done
synchronizer's 4 times.

The sequencer's state and its outputs to the lanes, the framer and the
macros keep their asynchronous reset. ``make rtl-equivalence`` proves the
clock gates against revision 3's frozen RTL (b6f6d00) with the repairs of
93b9a0f and 3bde9f9 applied in turn (paired, from reset, and the frozen
lowering: EQUIVALENT, 123 s).

Layout
------

The flow is release 2.1's (flow scripts of 5997b86), unchanged, at 8
threads: synthesis about 4 min, placement to the filled GDS 23 min in the
working checkout. A CI run of f8d82ac in a clean clone rebuilt it to the
same final DEF, byte for byte. The new RTL adds about 100 synthesized cells
(106,392 against 106,285), and the placement that follows from it differs
throughout: the flow read +0.500 ns of setup at placement (+0.263 ns for
release 2.1) and +0.204 ns routed (+0.158 ns), both at 140 MHz.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - placed cells, without decap and fill
     - 124,359
     - 124,057
   * - spare cells, hold buffers, clock tree cells
     - 2,754, 1,112, 3,344
     - 2,754, 617, 3,434
   * - spare groups, farthest point of the core (bound)
     - 153, 247.6 um
     - 153, 248.0 um (247.5 um reached)
   * - decap
     - 4.51%
     - 4.51%

Of the 617 hold buffers 378 stand on macro inputs, 106 on scan shift paths,
87 at ports, 41 on functional paths and 5 on crossings
(``build/flow/reports/hold_buffers.txt`` of the layout figures).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the working checkout at f8d82ac
(147 min 34 s, 48 min of it beside the CI run):

- "SIGNOFF FAIL frd (not signed off): 28 passed; failed: crossings". The
  one failing item was the reset entry of ``jtag_trst_n``, whose ``to`` list
  named the core's first stage of the TAP reset, which the raw reset does
  not reach in the searched modes ("matches no crossing that an earlier
  entry has not taken"). fdd9e73 takes the name out; ``signoff run
  signoff/frd.toml --only crossings`` on the same layout then passed 13 of
  13 items. Every other check passed, among them bench 17 of 17, coverage
  99.7% of lines and 97.9% of branches, mutants 28 of 30 and 17 of 20 (the
  survivors of release 2.1: 22, 34, 91, 96, 102), gatesim 24 of 24, rtl,
  equiv, DRC with the kit's extra rules, LVS, and goals 10 of 10; the
  figures went to runs/signoff.csv (record not compared).
- "SIGNOFF PARTIAL frd_140 (not signed off): 12 passed; open: bench,
  coverage, mutants, gatesim, power, ir, goals", each open item in
  signoff/pending, as in release 2.1: the workload, lanes and reset_fr runs
  overrun the framer at 140 MHz.
- The project's scripts: every one passed (equivalence of the final
  netlist and its fault case, scan shift, known outputs, BIST and TAP on
  the final netlist, TopMetal2, physical, flow results, drop-in and its
  fault case, the side-by-side testbench and the RTL proof with their fault
  cases, the status bench and both its fault cases, density), and the
  summary counted the sign-off command's verdict as the one failure.

``make signoff SIGNOFF_ARGS=--release`` then ran in the CI run's clone,
moved to 876a50e (the record commit; it differs from f8d82ac and fdd9e73 in
the crossing list, runs/ and the README alone), with every stage up to date
by content. In 65 min 13 s:

- "SIGNOFF PASS frd: 29 passed", record 19 of 19, crossings 13 of 13. The
  lock comparison is not applicable in a clone outside the working folder;
  it passed (2 of 2) in the record run. Sign-off left the kit's extra DRC
  rules out of this run ("the kit's extra rules were not run: this is a
  release of over 10,000 cells"); they passed in the record run on the
  working checkout's GDS, and KLayout's strmcmp finds the clone's GDS equal
  to it;
- "SIGNOFF PARTIAL frd_140: 12 passed; open: bench, coverage, mutants,
  gatesim, power, ir, goals", every open item listed, record 15 of 15;
- "signoff scripts: 0 failed".

In the same clone ``make views`` stamped every view 876a50e (stage
``final``; the LEF view, which the CI run's drop-in step had written at
f8d82ac, was removed and written again), ``make view-check`` failed on
``axi_`` at the slow and typical corners alone, 100 and 63 ps pessimistic
(``view_check.rst``), and ``make dropin-check`` passed: 510 pins, 576
shapes and 10 taps as in release 1.1.1.

The CI dry run of f8d82ac (a clone, ``env -i``, empty HOME, beside the
record run) passed 23 of 23 steps in 47 min 57 s, the flow 24 min 17 s of
it, and built the working checkout's final DEF byte for byte.

Before and after
----------------

Release 2.1 from the record run of its layout (0df3c40), release 2.2 from
the record run of its layout (f8d82ac). Power rests on the SRAMs' typical
views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 2.1
     - release 2.2
   * - setup, slow corner, func and bist, 130 MHz (ns)
     - +0.640
     - +0.694
   * - setup, slow corner, func and bist, 140 MHz (ns)
     - +0.107 (load read data of lane 0)
     - +0.161 (lane 3's sine lookup of the second harmonic)
   * - hold, fast corner, every mode (ns)
     - +0.079
     - +0.092
   * - flow's routed setup at 140 MHz, hold (ns)
     - +0.158, +0.101
     - +0.204, +0.101
   * - synthesized cells (sign-off)
     - 106,285
     - 106,392
   * - cell area (um2)
     - 2,037,586
     - 2,032,857
   * - power, 130 MHz (mW, estimate)
     - 154.84
     - 155.24
   * - static drop, VDD and VSS
     - 0.70%, 0.74%
     - 0.64%, 0.69%
   * - clock skew, port skew (ns)
     - 0.524, 0.196
     - 0.696, 0.431
   * - testbench, twelve runs (s)
     - 41 to 49
     - 49
