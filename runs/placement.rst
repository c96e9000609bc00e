First placements
================

Commit 38b0967
--------------

The first full-size placement after the lane restructure met the core clock
everywhere but on one register:

::

    gen_lane[0].u_lane/u_bist/fail[3]  from  u_bist/expected_q
    setup -0.42 ns: logic 1.50, buffers 3.50, wire 2.17 ns
    distance 444 um, wire length 3,513 um

The lane's BIST engine compared the read registers of all four macros with
its expected value in one cycle, and the result memory stands in the east
column, up to 2 mm from the engine.

Fix
---

Each compare is registered beside its macro and reaches the fail bits one
cycle later (commit 89be2db). The smoke run of the whole block still passes
BIST in mid-traffic.

Commit 89be2db
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - 38b0967
     - 89be2db
   * - func setup WNS, slow (ns)
     - -0.42
     - +0.49
   * - func setup TNS (ns)
     - -0.42
     - 0
   * - global-route overflow at placement (tracks)
     - 29
     - 2
   * - utilization after placement
     - 63.7%
     - 63.7%

The worst paths left are all logic: the error into the gradient projection
and the reference read into ``theta``, each about 6.5 ns of cells and under
0.1 ns of wire. The die is 3,144.96 x 2,419.20 um and the core 3,084.48 x
2,358.72 um; the floorplan holds 61.6% with scan flops counted. The early
sign-off of this placement passed lock, sdc, constrained and exceptions in all
three modes.

Not yet run here: the clock tree, routing, the power grid's drop and any
check of hold.
