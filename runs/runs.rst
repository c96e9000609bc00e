Runs
====

.. list-table::
   :header-rows: 1

   * - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - f77c0cd
     - synthesis of one lane
     -
     -
     -
     -
     -
     - 17,904 cells
     - trial_synthesis.rst
   * - 38b0967
     - placement
     - -0.42
     - -0.42
     -
     - 29
     -
     - 1,964,839
     - placement.rst
   * - 89be2db
     - placement
     - +0.49
     - 0
     -
     - 2
     -
     - 1,642,385 synthesized
     - placement.rst
   * - b5c62ad (layout of 12:56)
     - filled GDS, full sign-off
     - -0.016
     - -0.022
     - met at every corner
     - 0
     - 0
     - 2,081,701
     - first_full_pass.rst
   * - a7b4a19
     - filled GDS (flow's own timing)
     - +0.440
     - 0
     - +0.079
     - 0
     - 0
     - 2,089,527
     - first_full_pass.rst
   * - f5ec3e9
     - filled GDS, whole sign-off
     - +0.454
     - 0
     - +0.069
     - 0
     - 1 (TM2.c)
     - 2,108,491
     - full_signoff.rst
   * - trial, uncommitted (chains ordered along the tree as a whole)
     - filled GDS (flow's own timing)
     - +0.332
     - 0
     - -0.002
     - 0
     - 0
     - 2,091,406
     - closure.rst
   * - trial, uncommitted (tree order in 150 um stretches, hold margin 0.05)
     - filled GDS, sign-off slack only
     - +0.455
     - 0
     - +0.068
     - 0
     - 0
     - 2,088,264
     - closure.rst
   * - 661d7b7
     - filled GDS, whole sign-off, SIGNOFF PASS
     - +0.455
     - 0
     - +0.085
     - 0
     - 0
     - 2,088,576
     - closure.rst
   * - 466bc14 (release 1.0)
     - filled GDS, release sign-off, SIGNOFF PASS
     - +0.455
     - 0
     - +0.085
     - 0
     - 0
     - 2,088,576
     - release.rst
   * - uncommitted (revision 2 ECO, every other wire free)
     - ECO layout, router and frozen check only
     - +0.457 (flow)
     - 0
     - +0.083 (flow)
     -
     - 0
     - 2,088,576
     - eco_revision2.rst (19 nets rerouted, 4 of them neighbours)
   * - c738568 (revision 2 ECO, neighbours held)
     - ECO layout, whole sign-off, SIGNOFF PASS frd_eco1
     - +0.455
     - 0
     - +0.085
     -
     - 0
     - 2,088,576
     - eco_revision2.rst
   * - 7b5f5ec (release 1.1.1, the same layouts)
     - release run from a clean checkout, SIGNOFF PASS frd and frd_eco1, own scripts and the ECO's own equivalence proof pass
     - +0.455
     - 0
     - +0.085
     -
     - 0
     - 2,088,576
     - release_1_1_1.rst
   * - r3a: 3aae92b with the placement changes of 7778716 (revision 3's first layout)
     - filled GDS, flow's timing
     - +0.533 (flow)
     - 0
     - +0.066 (flow)
     - 1
     - 0
     - 2,070,383
     - recovery_revision3.rst
   * - r3b: 0f4219f with synthesis at high effort and spares at 1.85%
     - filled GDS; sign-off power, slack and electrical only
     - +0.332
     - 0
     - +0.006
     - 8
     - 0
     - 2,042,639
     - recovery_revision3.rst
   * - r3c: 2eab316
     - filled GDS; sign-off up to its rtl check, stopped before DRC
     - +0.349 (flow)
     - 0
     - +0.082 (flow)
     - 9
     - 0
     - 2,030,965
     - recovery_revision3.rst
   * - 6aae755 (revision 3)
     - clean checkout, filled GDS, whole sign-off with --record
     - +0.247
     - 0
     - +0.088
     - 5
     - 0
     - 2,031,854
     - recovery_revision3.rst
   * - r7: 4482b65's tree (revision 3's second layout)
     - filled GDS, flow's timing; sign-off slack and electrical
     - +0.378
     - 0
     - +0.086
     - 2
     - 0
     - 2,014,403
     - release_1_2_1.rst
   * - 279a6f2 (release 1.2.1)
     - clean checkout, filled GDS, whole sign-off with --record
     - +0.378
     - 0
     - +0.086
     - 2
     - 0
     - 2,014,403
     - release_1_2_1.rst
   * - g3: 7f1b756's RTL before its last two gates
     - filled GDS; sign-off slack, electrical, power (157.32 mW)
     - +0.352 (flow)
     - 0
     - +0.081 (flow)
     - 0
     - 0
     - 2,022,379
     - release_1_3.rst
   * - g4: 7f1b756's RTL
     - filled GDS; sign-off slack, electrical (slew on 9 pins), power (153.47 mW)
     - +0.415
     - 0
     - +0.078
     - 0
     - 0
     - 2,025,141
     - release_1_3.rst
   * - g7: a0ee28c's tree
     - filled GDS; sign-off slack, electrical, clocks, ir, power (153.47 mW)
     - +0.388
     - 0
     - +0.089
     - 0
     - 0
     - 2,025,246
     - release_1_3.rst
   * - a0ee28c (release 1.3)
     - clean checkout, filled GDS, whole sign-off with --release (fails on
       record only, figures then 1.2.1's), with --record (SIGNOFF PASS), and
       with --release on 7fca5a8 (SIGNOFF PASS, 29 passed)
     - +0.388
     - 0
     - +0.089
     - 0
     - 0
     - 2,025,246
     - release_1_3.rst
   * - a0ee28c's layout at 140 MHz
     - sign-off timing of ``frd_140`` alone
     - -0.145
     - 
     - +0.089
     - 0
     - 
     - 2,025,246
     - trial_140.rst
   * - t1: a0ee28c's RTL at 140 MHz
     - filled GDS; sign-off timing at 140 and 130 MHz, bench at 140 MHz
       (three runs overrun the framer)
     - +0.032
     - 0
     - +0.074
     - 1
     - 0
     - 125,351 cells
     - trial_140.rst
   * - t2: tree with buf_16, port B delay cells
     - filled GDS; sign-off timing and power at 130 MHz (153.85 mW)
     - +0.758 at 130 MHz
     - 0
     - +0.059
     - 1
     - 0
     - 124,055 cells
     - release_2_0.rst
   * - t3: macro lead 0.8 ns
     - clock tree (1,076 hold buffers), stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - release_2_0.rst
   * - t4: far macro taps repeated
     - filled GDS; sign-off timing at 140 MHz and timing and power at 130
       MHz (153.74 mW)
     - +0.154
     - 0
     - +0.053
     - 3
     - 0
     - 123,692 cells
     - release_2_0.rst
   * - t5: routed hold margin 0.10 ns (5316799's layout)
     - filled GDS; sign-off timing at 140 MHz and timing and power at 130
       MHz (153.76 mW); final DEF equal to the clean checkout's
     - +0.158
     - 0
     - +0.074
     - 3
     - 0
     - 2,026,634
     - release_2_0.rst
   * - cec78a5 (release 2.0)
     - clean checkout of 5316799, filled GDS; --record on t5's layout (frd
       SIGNOFF PASS, 28 passed), then --release at 5427f12 and cec78a5: frd
       SIGNOFF PASS, 29 passed; frd_140 PARTIAL, open items listed
     - +0.691 (+0.158 at 140 MHz)
     - 0
     - +0.074
     - 3
     - 0
     - 2,026,634
     - release_2_0.rst
   * - 93b9a0f: revision 5 RTL, release 2.0's spare loop
     - placement (stopped at the tree: spare bound 250.5 um at placement,
       over the rule)
     - +0.144 (flow, 140 MHz)
     - 0
     - 
     - 0
     - 
     - 
     - release_2_1.rst
   * - before 5997b86: the exact bound with release 2.0's stopping rule
     - placement (stopped: spare bound 265.0 um, the loop ended at the first
       point whose nearest free spot was over 235 um away)
     - 
     - 
     - 
     - 
     - 
     - 
     - release_2_1.rst
   * - 66d3514 (release 2.1)
     - filled GDS; --record at 0df3c40: frd SIGNOFF PASS, 29 passed;
       frd_140 PARTIAL, open items listed; then --release at 66d3514
       (frd SIGNOFF PASS, 29 passed, record 19 of 19; frd_140 PARTIAL,
       open items listed; scripts 0 failed)
     - +0.640 (+0.107 at 140 MHz)
     - 0
     - +0.079
     - 0
     - 0
     - 2,037,586
     - release_2_1.rst
   * - 876a50e (release 2.2; layout of f8d82ac, RTL of 3bde9f9)
     - filled GDS; --record at f8d82ac: frd SIGNOFF FAIL, 28 passed, failed
       crossings on one name of the list (fdd9e73); crossings alone then
       13 of 13; frd_140 PARTIAL, open items listed; scripts all passed
       but the command's verdict; then --release at 876a50e (frd SIGNOFF
       PASS, 29 passed, record 19 of 19; frd_140 PARTIAL, open items
       listed; scripts 0 failed)
     - +0.694 (+0.161 at 140 MHz)
     - 0
     - +0.092
     - 0
     - 0
     - 2,032,857
     - release_2_2.rst
   * - 63d520b (revision 7's first layout)
     - filled GDS; sign-off at 140 MHz FAIL, electrical (two register
       outputs over 300 fF), other items passed or open as listed; the run
       was stopped there
     - +0.256 at 140 MHz
     - 0
     - +0.093
     - 0
     - 0
     - 2,025,284
     - release_2_3.rst
   * - fed75be (release 2.3)
     - filled GDS; --record at fed75be: frd SIGNOFF PASS, 29 passed;
       frd_140 PARTIAL, open items listed; scripts 0 failed; no
       --release run
     - +0.788 (+0.256 at 140 MHz)
     - 0
     - +0.093
     - 0
     - 0
     - 2,025,288
     - release_2_3.rst
