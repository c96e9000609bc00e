Trial at 140 MHz: what fails, by class
======================================

Revision 4 asks for a 140 MHz grade of the block (core clock 7.1429 ns,
register clock 14.2857 ns) on release 1.3's outline, pins and taps. Before
any change we timed two layouts against the grade's constraints
(configuration ``frd_140``):

- release 1.3's own layout (a0ee28c, built for 130 MHz), with sign-off's
  ``timing`` checks alone;
- trial t1, release 1.3's RTL laid out anew with the 140 MHz constraints:
  synthesis, placement, tree and routing as in release 1.3, and the repair
  on extracted wires aiming at +0.14 ns in place of +0.32 ns. The flow ran
  at 8 threads. Sign-off's ``timing`` checks ran at both grades, and its
  ``bench`` check at 140 MHz.

The endpoint counts come from ``scripts/endpoint_classes.py`` on each run's
timing tables (slow corner, setup) and the stage sums from a report of the
listed paths with their input pins, read from the same run's parasitics.

Setup by class
--------------

Endpoints with setup slack under 0 and under +0.10 ns at the slow corner.
Func and bist give the same rows but for the one marked bist.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - 1.3 layout, < 0
     - 1.3 layout, < +0.10
     - trial t1, < 0
     - trial t1, < +0.10
     - t1 worst (ns)
   * - register block
     - lane datapath
     - 101
     - 112
     - 0
     - 0
     - +0.345
   * - lane datapath
     - lane datapath
     - 55
     - 126
     - 0
     - 0
     - +0.311
   * - lane control (reference and state reads)
     - lane datapath
     - 28
     - 44
     - 0
     - 0
     - +0.275
   * - AXI4-Lite port
     - register block
     - 3
     - 5
     - 0
     - 0
     - +0.952
   * - register block
     - lane control
     - 1
     - 2
     - 0
     - 0
     - +0.393
   * - SRAM read, result memory port B (bist)
     - lane control
     - 0
     - 43
     - 0
     - 72
     - +0.032
   * - all
     - all
     - 188
     - 332
     - 0
     - 72
     - +0.032

No other class came within +0.10 ns in either layout: the channelizer port
(+0.966 ns in t1), the correction port (+0.998), the framer and its port
(over +2.4), BIST (+0.541) and the SRAM writes (over +2.9). Hold met +0.05 ns
at the fast corner in both (worst +0.089 and +0.074 ns), with 24 and 26
endpoints under +0.10 ns, all at the margin that the hold repair keeps.

Worst path of each class
------------------------

Release 1.3's layout at 140 MHz, func mode, slow corner. The clock arrives
at the launching register at about 2.85 ns, and every path is a chain of
cells whose wires add under 0.13 ns.

.. list-table::
   :header-rows: 1

   * - path
     - launch clock
     - cells
     - wires
     - capture clock
     - slack
   * - ``ref_read_q[11]`` to ``theta_q[15]``, lane 3
     - 2.848
     - 32 stages, 6.402
     - 0.056
     - 2.490
     - -0.145
   * - ``gain_a[5][11]`` to ``amplitude_next_q[3]``, lane 5
     - 2.812
     - 37 stages, 6.563
     - 0.042
     - 2.568
     - -0.140
   * - ``magnitudes_d[3][2]`` to ``slope_shifted_q[16]``, lane 5
     - 2.857
     - 35 stages, 6.613
     - 0.024
     - 2.536
     - -0.137
   * - ``axi_araddr[7]`` to ``axi_rdata[9]``
     - 10.492 (input at the budget)
     - 22 stages, 5.718
     - 0.128
     - 2.590
     - -0.050
   * - ``ramp_step[1][0]`` to ``ramp_q[15]``, lane 1
     - 2.850
     - 27 stages, 6.160
     - 0.105
     - 2.451
     - -0.012

Every capture clock is 0.24 to 0.40 ns earlier than the launch clock of its
path, although both registers of each path sit in one lane. The tree of
release 1.3 is a binary one, 15 to 21 buffers deep (2.62 to 2.75 ns), whose
branches part 0.69 ns below the root, so 2.1 ns of each clock path is not
shared and takes the 5% derate on both sides. The reconvergence credit is
0.066 to 0.233 ns. Sign-off read a clock latency of 2.697 ns and a skew of
0.318 ns on release 1.3, and 2.782 and 0.294 ns on t1.

Trial t1 at 140 MHz, bist mode, slow corner, the one class under +0.10 ns:

.. list-table::
   :header-rows: 1

   * - path
     - launch clock
     - SRAM access
     - wires
     - capture clock
     - slack
   * - lane 5 result memory port B to ``fr_rd_data[0]``
     - 2.610 at ``B_CLK``
     - 6.994
     - 0.002
     - 2.810
     - +0.032

In BIST every result memory's port B runs on the core clock, and the 512x32
read takes 6.994 ns of the 7.143 ns period. Its clock is hung on the port B
multiplexer's output, the earliest point of the branch that also clocks the
registers taking the read data, so the memory's lead over them is only the
depth of their own tree (0.20 ns). The repair on extracted wires stopped
there: "the repairs of round 2 changed nothing", since neither sizing nor
buffering shortens an SRAM's access time. The func paths of t1 met +0.275 ns
at sign-off, 0.135 ns over the aim of the repair.

Function at 140 MHz
-------------------

The locked testbench fails three of its nine runs at 140 MHz on the RTL of
release 1.3 (sign-off's ``bench`` check of ``frd_140``; every run passes at
130 MHz):

::

   fail run/test=workload: MISMATCH at 186846.433 ns: lane 4 OVERRUN_COUNT: 2, expected 0
   fail run/test=lanes: MISMATCH at 363182.413 ns: lane 0 OVERRUN_COUNT: 4, expected 3
   fail run/test=reset_fr: MISMATCH at 56593.200 ns: framer lane 0 channel 0 word c1a9287b, expected 5f6fb0b3 (frame 3, bank 1)

The cause is the framer port, not the core. The testbench runs every lane at
a frame of 2,100 core cycles with all six lanes' frames starting together,
and expects no overrun. The framer sends one 32-bit word per ``clk_fr``
cycle, and ``clk_fr`` stays at 100 MHz in the 140 MHz grade. By the
specification's own sum (section Shortest frame without overrun), the last
bank is free again after 19 + 3 + 3 + (3 + 1,536 + 24 + 3) x 1.4 = 2,217
core cycles at 140 MHz, against 2,061 at 130 MHz. Even a framer with no
cycle between banks and no hand-over time would need 1,536 x 1.4 = 2,150
core cycles. A 2,100-cycle frame lasts 15.0 us at 140 MHz, in which the port
can move at most 1,500 words of the 1,536 that the six lanes hand over.
No RTL or layout at the same pins and framer clock can pass these runs, so
the bench's three runs, and the checks that repeat them (gate-level runs,
mutants, and the power run on the workload), are listed as open for
``frd_140``.

To see that nothing else fails at 140 MHz, we ran a scratch copy of the
testbench, outside the project, with the framer clock scaled by 130/140 to
9.286 ns (107.7 MHz), which keeps release 1.3's ratio of core to framer
clock: all nine runs passed at 140 MHz, and only sign-off's own check of the
framer period (10.0 ns stated, 9.286 ns applied) failed. The bench printed
840.0 M channel-samples/s, as it does in the failing workload run.

What the trial allows
---------------------

No path of the trial holds more logic than a 140 MHz cycle allows: the
repair closed every func class with +0.275 ns to spare, and the one class it
could not close is the SRAM read, whose fix is a clock lead in the layout.
No RTL change is needed for timing, and none can mend the framer's
bandwidth, so the RTL stays frozen (``rtl_freeze.rst``, section Revision 4).
