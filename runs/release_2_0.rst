Release 2.0: revision 4, laid out for 140 MHz
=============================================

Release 2.0 is release 1.3's RTL (a0ee28c) laid out against the 140 MHz
grade's constraints and signed off at the specification's 130 MHz, on the
outline, pins and supply taps of release 1.1.1. The layout commit is
5316799 (flow) with 3779555 (tools), and the release commit is cec78a5. The trial before any change (``trial_140.rst``) showed what failed
at 140 MHz, and each change below answers one of its findings.

At 140 MHz the layout meets setup (+0.158 ns) and hold (+0.074 ns) in
every mode and corner, but the 140 MHz grade is not signed off. Three of the
locked testbench's nine runs overrun the framer at 140 MHz, on every RTL and
layout with these pins: the framer port moves one word per 100 MHz cycle,
and a 2,100-cycle frame at 140 MHz leaves room for 1,500 of the 1,536 words
that the six lanes hand over (``trial_140.rst``, section Function at 140
MHz). Those runs, and the checks that repeat them (gate-level runs, mutants,
coverage, power and drop), are listed in signoff/pending for ``frd_140``.

Sign-off
--------

The flow was built in a clean clone of 5316799 at 8 threads; its final DEF
is byte for byte that of trial t5, on which ``signoff run --record`` wrote
the figures of both grades to runs/signoff.csv ("SIGNOFF PASS frd: 28
passed" at 130 MHz; commit 5427f12). ``make signoff SIGNOFF_ARGS=--release``
then ran in that clone at 5427f12, every stage up to date by content, and
the clone was moved to cec78a5 while the sign-off command ran, whose only
change is the worst-path script's parser, which the committed script had
stopped on when run by hand on this run's 140 MHz reports. In 45 min 32 s:

- "SIGNOFF PASS frd: 29 passed", record 19 of 19, with the kit's extra DRC
  rules;
- "SIGNOFF PARTIAL frd_140: 12 passed; open: bench, coverage, mutants,
  gatesim, power, ir, goals", each open item listed in signoff/pending, and
  the 140 MHz grade's record 15 of 15. That grade runs only the checks that
  depend on the clocks; the layout's checks and the proofs judge the same
  files in ``frd``;
- "signoff scripts: 0 failed": equivalence of the final netlist and its
  fault case, scan shift, known outputs, BIST, TopMetal2, physical, flow
  results, drop-in and its fault case, the side-by-side testbench and the
  proof of release 1.3's gated RTL against revision 3's, density.

CI dry runs (clone, ``env -i``, empty HOME) passed 20 of 20 steps: 2ae3189
in 39 min 34 s beside the record run, and 57bd3dd in 35 min 37 s on an
otherwise idle machine, the flow 19 to 21 min of it.
In the same checkout ``make views`` stamped every view cec78a5 (stage
``final``) and wrote ``frd.sdc`` and ``frd_140.sdc``; ``make view-check``
failed on ``axi_`` alone, 52 to 126 ps pessimistic, as in every release
(``view_check.rst``), and ``make dropin-check`` passed: 510 pins, 576 shapes
and 10 taps as in release 1.1.1.

Changes and what each fixed
---------------------------

The figures are sign-off's, from quick runs (``--only timing,power``) on
each trial's layout, at 8 threads. Trials t2 to t5 start from t1's
synthesis and placement, which the changes below leave as they were.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup at 140 MHz, func / bist (ns)
     - hold (ns)
     - hold buffers
     - power at 130 MHz (mW)
   * - t1
     - release 1.3's flow at the 140 MHz constraints, repair aiming at +0.14 ns
     - +0.275 / +0.032
     - +0.074
     - 655
     - not run
   * - t2
     - clock tree with buf_16 and 120 um clusters; a delay cell on each
       lane's port B register branch
     - not run
     - +0.059
     - 1,051
     - 153.85
   * - t3
     - macro lead 0.8 ns in place of 1.1 ns
     - stopped at the tree
     - 
     - 1,076 at the tree
     - 
   * - t4
     - lead 1.1 ns again; far macro taps repeated beside their pins
     - +0.154 / +0.154
     - +0.053
     - 1,037
     - 153.74
   * - t5
     - hold kept with 0.10 ns in hand on the routed layout, not 0.08
     - +0.158 / +0.158
     - +0.074
     - 1,145
     - 153.76

Clock tree (fix for the derate on unshared clock paths). Release 1.3's
tree was 12 to 14 buffers deep (2.42 to 2.58 ns at the slow corner), the
same flow's tree on trial t1's placement 15 to 21 (2.62 to 2.75 ns), and its
depth had moved by 0.5 ns between the trials of release 1.3. With buf_16 in the tree's
cells and clusters up to 120 um across, the tree is 8 to 10 buffers deep and
1.82 to 1.98 ns long, and built on release 1.3's placement it came out at
the same mean arrival to 5 ps (1.955 and 1.960 ns, placement estimates), with
3,222 and 3,327 cells against 4,827 and 4,384. Sign-off's clock latency fell
from 2.697 to 2.020 ns. The clock tree's power did not move (21.01 to
21.07 mW at 130 MHz): the tree has 824 fewer cells, but larger ones.

SRAM read in BIST (fix for the one class that the repair could not close).
A ``sg13g2_dlygate4sd2_1`` between each lane's port B multiplexer and the
tree of its port B registers delays those registers by 0.326 ns at the slow
corner, while the memory's ``B_CLK`` stays on the multiplexer's output. Its
lead over ``fr_rd_data`` went from 0.200 to 0.375 ns and the read from
+0.032 to +0.211 ns at 140 MHz (lane 0, bist, slow corner). Sign-off's
clock skew figure rose from 0.318 to 0.627 ns with it, since it spans the
framer clock's registers on both sides of the delay cells; port skew stays at
0.219 ns, under the limit of 0.300 ns.

Macro leads and hold. On the shallower tree the taps with the arrival that
the macros' 1.1 ns lead asks for lie near the root, up to 2.2 mm from the
macros, and the tree's gated lane branches leave no tap in between. The lead
at the fast corner came out at 0.15 to 0.5 ns against the macros' 0.32 to
0.71 ns of input hold, so 849 of the 1,037 hold buffers of t4 sit on macro
inputs (114 in release 1.3). A shorter lead (t3) took more. The repeater
beside the pins of far taps sharpened the macros' clock (a 512x32 address
pin's hold time was 0.71 ns at 0.53 ns of slew) but left the count where it
was. The hold buffers cost 8,932 um2 and 0.06 mW more than release 1.3's.

Hold margin. Sign-off read hold 28 ps under the flow's routed repair on t4
(+0.053 against +0.081 ns), on lane input registers into the datapath. With
0.10 ns in hand, t5 reads +0.074 ns at sign-off for 108 more hold buffers.

Placement and floorplan stay release 1.3's: the classes that crossed the
block in the trial (register block to lanes, AXI4-Lite inputs to the read
data) met +0.345 and +0.952 ns after the repair at 140 MHz, so nothing was
moved. The RTL is unchanged (``rtl_freeze.rst``, section Revision 4).

Before and after
----------------

Release 1.3 from its record run (a0ee28c) and its layout timed at 140 MHz;
release 2.0 from its release run (cec78a5), and where that run has no
figure (cells and power by class) from trial t5, whose final DEF is the
same. Power rests on the SRAMs'
typical views and is an estimate; at 140 MHz sign-off cannot measure it, as
its workload run overruns the framer, and the 130 MHz figure scaled by
140/130 is given instead.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.3
     - release 2.0
   * - setup, slow corner, func / bist / shift, 130 MHz (ns)
     - +0.388 / +0.388 / +7.421
     - +0.691 / +0.691 / +7.578
   * - setup, slow corner, func / bist, 140 MHz (ns)
     - -0.145 / -0.145
     - +0.158 / +0.158
   * - setup, typical and fast corners, func, 140 MHz (ns)
     - +1.630, +2.240
     - +1.765, +2.301
   * - hold, fast / typical / slow corner, every mode (ns)
     - +0.089 / +0.161 / +0.224
     - +0.074 / +0.133 / +0.181
   * - setup endpoints under +0.10 ns at 140 MHz, bist: register block to
       datapath, datapath to datapath, lane control to datapath, AXI4-Lite
       inputs, register block to lane control, SRAM reads
     - 112, 126, 44, 5, 2, 43 (332)
     - 0 (worst class +0.158 ns, lane control to datapath)
   * - clock tree: depth, flow's latency at the slow corner
     - 12 to 14 buffers, 2.42 to 2.58 ns
     - 8 to 10 buffers, 1.82 to 1.98 ns
   * - sign-off clock latency, clock skew, port skew (ns)
     - 2.697, 0.318, 0.162
     - 2.020, 0.627, 0.219
   * - clock slew at the registers, typical corner
     - 87.0 ps
     - 102.8 ps
   * - logic from synthesis: cells, um2
     - 87,051; 835,658
     - 86,118; 830,594
   * - scan flops: cells, um2
     - 15,496; 985,228
     - 15,496; 984,858
   * - control trees: cells, um2
     - 4,278; 32,037
     - 4,396; 32,973
   * - clock tree: cells, um2
     - 4,110; 45,977
     - 3,286; 41,352
   * - hold buffers: cells, um2
     - 461; 4,565
     - 1,145; 13,497
   * - setup and load repair: cells, um2
     - 9,431; 72,053
     - 9,520; 73,637
   * - ties, port buffers, spares, diodes: cells
     - 702, 481, 2,646, 11
     - 702, 481, 2,646, 10
   * - placed cells, without decap and fill
     - 124,667
     - 123,800
   * - cell area, um2
     - 2,025,246
     - 2,026,634
   * - power at 130 MHz, mW: registers, SRAMs, synthesized logic, clock tree
     - 70.232, 29.173, 25.576, 21.011
     - 70.132, 29.171, 25.641, 21.069
   * - power at 130 MHz, mW: repair buffers, port and hold buffers and others
     - 6.825, 0.655
     - 7.064, 0.687
   * - power at 130 MHz (sign-off ``power_mw``, estimate)
     - 153.47 mW
     - 153.76 mW
   * - power at 140 MHz (130 MHz figure x 140/130, estimate)
     - 165.3 mW
     - 165.6 mW
   * - global-route overflow at the routing stage (gcell edges)
     - 0
     - 3
   * - wire length (sign-off)
     - 8,473,842 um
     - 8,591,351 um
   * - router DRC, sign-off DRC and LVS of the filled GDS
     - 0, clean, clean
     - 0, clean, clean
   * - static drop at the workload, VDD / VSS (estimate)
     - 0.62% / 0.68%
     - 0.66% / 0.74%
