Release 2.3: revision 7, the BIST start acknowledge in a core reset
===================================================================

Release 2.3 is release 2.2's RTL with one change to the BIST sequencer
(commit 4e217fc), laid out anew at the 140 MHz
grade's constraints and signed off at the specification's 130 MHz, on the
outline, pins and supply taps of release 1.1.1. The flow has two changes,
in how the scan chains pick the register they end on (63d520b) and in the
load limits after the routed hold padding (fed75be). The record run ran at
the release commit (section Sign-off).

Fault and repair
----------------

Release 2.2 broke a rule of the interface (section Memory BIST): a start
asked for while the core is in reset runs once the core leaves reset. The
seen copy of the start request, which is the acknowledge, moved only while
the core was out of reset. After a run taken with ``jtag_tck`` stopped, the
copy was 1. When ``jtag_tck`` ran again during a later core reset, the TAP
saw the acknowledge and dropped its request, but the copy could not follow
it down until the reset ended. The TAP took the next MBIST_START for one
that comes while the last handshake finishes and kept it until it saw the
acknowledge fall, which it could see only on ``jtag_tck`` edges after the
reset. With ``jtag_tck`` stopped again after the Update-DR, no run started.

The copy now follows the synchronized request while the core is out of
reset or while that request is low. It falls with the request during a
reset but cannot rise, so a request that a run took still stays taken
through a reset while the TAP holds it, and one raised during the reset is
taken when it ends.

The testbench's ``bist_tck_stop`` run has a new step at its end: a run
taken with ``jtag_tck`` stopped one edge after Update-DR, a core reset of
300 to 500 cycles, 100 to 4,000 cycles into it, ``jtag_tck`` running a few
cycles into the reset for a data scan of MBIST_START whose Update-DR falls
inside the reset and five or more edges after the restart, then stopped
again. The run that follows ends with ``jtag_tck`` stopped and is the first
run of the same case with the reset after the run's end. On the RTL before
4e217fc (the run's default seed)::

    MISMATCH at 504223.138 ns: start in a core reset during a run, TCK stopped: STATUS 0000003f
    at a read 23.8 clk_core cycles after rst_core_n rose, expected bit 16 (BIST requested) within
    12 clk_core cycles and one jtag_tck cycle

The step returns after that failure, so the case with the reset after the
run's end was run on the old RTL only in a scratch copy of the testbench,
outside the project, where it failed in the same way (23.5 cycles). On
4e217fc both cases start their run 23 to 24 core cycles after the release,
the first access after the reset going ahead of the read, as in the
step before it. The run now ends at about 605 us of simulated time (469 us
before), under its 700 us watchdog.

``make rtl-equivalence`` takes the repairs of 93b9a0f, 3bde9f9 and 4e217fc
in turn on revision 3's frozen RTL.

Layout
------

The flow is release 2.2's with two changes, at 8 threads.

Scan chain ends (63d520b). The placement of revision 7's netlist put the
first fifteenth of the ``clk_core`` registers in band order on lane 0's
datapath and correction outputs alone, so chain 0 held no register that a
reset clears and that may end a chain, and the placement stage stopped::

    Error: stage.tcl, 8 chain of scan_out[0] holds no register that a reset clears

Such a chain now takes the nearest register that may end it, along the band
order, from the nearest chain that keeps another. Chain 0 took lane 0's
``tc_valid`` register from chain 1, and the known-outputs check of the final
netlist passed on it.

Load limits after the hold padding (fed75be). The first layout of revision
7 (flow of 63d520b) failed sign-off's electrical check at both clocks, on
two register outputs whose nets the hold padding at the end of the repair
on extracted wires had routed again::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_regs/ramp_step[2][7]$_DFFE_PP0P_/Q
    364.7 fF (at most 300), gen_lane[1].u_lane/ld_rdata[15]$_DFF_P_/Q 312.1 fF (at most 300)

Both drive about 0.31 to 0.35 pF of wire from ``sg13g2_sdfrbpq_1``, one of
them to lane 2 400 um away. After the padding, each driver whose load at
the slow corner, with 10% more wire capacitance than the flow's slow
extraction, is over its limit now takes the next drive strength of its
cell, and the router wires the nets again. On the first layout's final
database the rule picked exactly these two pins; in the new layout it sized
both to ``sg13g2_sdfrbpq_2`` (0.6 pF limit) and left the flow's routed
setup and hold where they were (+0.208 and +0.098 ns at 140 MHz). The SRAM
outputs that the flow's own count of 384 drivers over the limit includes
are not sized (they are macro pins). The route stage and the rest ran again
from the saved clock-tree database: 19 min 24 s to the filled GDS, beside
the same stages in a clean clone. That clone (the CI dry run's, moved to fed75be) rebuilt
them to the same final DEF, byte for byte.

Before the first layout's fault was seen, a CI dry run of 63d520b (a clone,
``env -i``, empty HOME) passed 23 of 23 steps in 62 min 12 s beside the
working checkout's flow and a sign-off run, and built the working
checkout's first final DEF byte for byte. Its flow step does not judge the
electrical limits, so it passed on that layout.

Sign-off
--------

A first ``make signoff SIGNOFF_ARGS=--record`` on the layout of 63d520b
was stopped once both configurations had failed electrical on the two pins
above ("SIGNOFF FAIL frd_140 (not signed off): 11 passed; failed:
electrical", and electrical 22 of 28 at 130 MHz).

``make signoff SIGNOFF_ARGS=--record`` in the working checkout at fed75be
(139 min 30 s, its first 80 min beside the clone's flow and a release run
that was stopped):

- "SIGNOFF PASS frd: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record". Electrical 28 of 28, bench 17 of 17 (52 s), coverage,
  mutants 28 of 30 and 17 of 20 (survivors 22, 34, 91, 96, 102 as before),
  gatesim 24 of 24, rtl, equiv, crossings 13 of 13, DRC with the kit's
  extra rules, LVS, goals 10 of 10. The figures went to runs/signoff.csv.
- "SIGNOFF PARTIAL frd_140 (not signed off): 12 passed; open: bench,
  coverage, mutants, gatesim, power, ir, goals", every open item in
  signoff/pending, as in release 2.2.
- "signoff scripts: 0 failed": equivalence of the final netlist and its
  fault case, scan shift, known outputs, BIST and TAP on the final netlist,
  TopMetal2, physical, flow results, drop-in and its fault case, the
  side-by-side testbench and the RTL proof with their fault cases, the
  status bench and both its fault cases, density.

Not run for release 2.3: ``make signoff SIGNOFF_ARGS=--release`` in a clean
clone (started, then stopped unfinished so that the record run could end in
the time left), and ``scripts/worst_paths.py`` into runs/worst_paths.rst
(that record is still release 2.2's). After the record commit, ``make
views`` in the working checkout stamped every view 00f4719 but the LEF view,
which the record run's drop-in step had written as "fed75be-dirty" while
runs/signoff.csv was being renewed. ``make dropin-check`` passed: 510 pins,
576 shapes and 10 taps as in release 1.1.1. ``make view-check`` failed on
``axi_`` alone, at all three corners, 115, 95 and 62 ps pessimistic, the
structural difference of runs/view_check.rst; every other group agreed.

Before and after
----------------

Release 2.2 from the record run of its layout (f8d82ac), release 2.3 from
the record run of its layout (fed75be). Power and drop rest on the SRAMs'
typical views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 2.2
     - release 2.3
   * - setup, slow corner, func and bist, 130 MHz (ns)
     - +0.694
     - +0.788
   * - setup, slow corner, func and bist, 140 MHz (ns)
     - +0.161
     - +0.256
   * - hold, fast corner, every mode (ns)
     - +0.092
     - +0.093
   * - flow's routed setup at 140 MHz, hold (ns)
     - +0.204, +0.101
     - +0.208, +0.098
   * - synthesized cells (sign-off)
     - 106,392
     - 106,189
   * - placed cells, hold buffers, clock tree cells
     - 124,057, 617, 3,434
     - 123,454, 534, 3,365
   * - cell area (um2)
     - 2,032,857
     - 2,025,288
   * - power, 130 MHz (mW, estimate)
     - 155.24
     - 154.76
   * - static drop, VDD and VSS
     - 0.64%, 0.69%
     - 0.67%, 0.76%
   * - clock skew, port skew (ns)
     - 0.696, 0.431
     - 0.559, 0.210
   * - spare groups, farthest point of the core (bound)
     - 153, 248.0 um
     - 153, 248.0 um (247.6 um reached)
   * - testbench, twelve runs (s)
     - 49
     - 52 (42 alone)
