Trial synthesis and the lane count
==================================

We synthesized one ``frd_lane`` first, at the slow corner with the core
clock, to see whether six lanes fit before choosing ``LANES``.

First lane
----------

At commit f77c0cd one lane came to 17,904 cells flat, over the 17,000 that a
lane may take. The four sine units held 3,280 of them and about 1,100
flip-flops only carried state down the pipeline. Each 16x16 product was
about 1,030 cells whole and 1,130 split into two stages, so splitting bought
nothing.

Restructure
-----------

- The sine table went from 129 to 65 entries with an 8-bit interpolation
  (commit 5c84670). It stays within 4 LSB of the exact sine, finer than the
  12-bit harmonic magnitudes use.
- The lookup takes two stages with its sign folded into the interpolation.
  The products are single-stage, the updates move to cycles 11 to 14, and
  the ramp counter runs three cycles behind the input (commit b5ef3f7).

.. list-table::
   :header-rows: 1

   * - one lane
     - f77c0cd
     - 9e6933c
   * - cells
     - 17,904
     - 16,749
   * - cells without buffers
     -
     - 16,262
   * - flip-flops
     - 2,912
     - 2,424
   * - datapath with sines
     - 15,573
     - 13,949

Whole block
-----------

At commit 89be2db the whole block, ``LANES`` = 6, synthesizes to the
following, from ``make synth`` (``build/synth/frd_cells.rpt``).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - without buffers
     - flip-flops
     - area (um2)
   * - lane datapaths (6)
     - 85,212
     - 83,160
     - 8,580
     - 1,149,500
   * - lane control (6)
     - 14,718
     - 13,224
     - 5,430
     - 353,169
   * - lane BIST engines (6)
     - 2,640
     - 2,556
     - 534
     - 45,176
   * - register block
     - 3,977
     - 3,740
     - 636
     - 59,817
   * - framer
     - 1,255
     - 1,167
     - 264
     - 21,616
   * - TAP, BIST sequencer, clocks, top
     - 956
     - 574
     - 104
     - 13,107
   * - total
     - 108,758
     - 104,421
     - 15,548
     - 1,642,385

Choice
------

``LANES`` stays at 6, which gives the 780 M channel-samples/s of the
throughput target. The placed count adds the clock tree, hold buffers and
spares, about 6,000 cells more by the first clock-tree trial, so about
115,000 as placed against the plan's 105,000. One sign-off run on this
machine takes up to about 150,000 cells at 130 nm, so the block fits one
level. The locked ceiling of 210,000 is not near.
