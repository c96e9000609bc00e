Whole sign-off run
==================

The sign-off command ran every check on the layout of commit f5ec3e9, alone
on the machine (``make signoff SIGNOFF_ARGS=--record``, 8 cores, 61 minutes,
``build/signoff/frd``). It is the first whole run to finish. Three changes
since the first full pass went into it.

- The metal fill broke the kit's filler rules on every box: 0.8 um bars
  against a minimum width of 1.0 um, 0.3 um apart against 0.42 um. The
  extra rules marked 11.9 million boxes on Metal1 to Metal5 in a DRC run
  on the previous layout, and the command's reader of that 3.4 GB report
  grew to 40 GB and was stopped by the machine running out of memory. Metal now takes 4.9 um squares in open areas, then
  1.0 um bars along the routing direction, then 1.0 um squares.
- The GatPoly fill overlapped the Activ fill without its end cap (GFil.j,
  4,870 markers), because the two were filled in separate runs. The cells
  alone cover 19.6% of the die with GatPoly against the kit's 15%, so
  GatPoly gets no fill.
- Ten scan chains ended on registers without reset, so their scan_out was
  unknown after reset outside scan. Each chain now ends on the
  reset-cleared register that adds the least wire.

The flow's own figures did not move with the scan change (setup +0.585 ns,
hold +0.070 ns at the fast corner, no overflow, no router or antenna
violation), and its count of unconstrained endpoints is now 0 once
endpoints bounded by set_max_delay and the forwarded clock's port are
recognised.

Results
-------

::

    PASS  slack        60 of 60 items passed, 411 s
    PASS  gatesim      18 of 18 items passed, 694 s
    PASS  ir           2 of 2 items passed, 909 s
    FAIL  lvs          12 of 13 items passed, 1217 s
          fail pending/*: nothing fails under the pending row frd:lvs: remove the row
    PASS  mutants      2 of 2 items passed, 1443 s
    FAIL  rtl          7 of 8 items passed, 1628 s
          fail pending/*: nothing fails under the pending row frd:rtl: remove the row
          note: not a full proof: 1285 of 54143 compare points rest on 20000 random cycles
    OPEN  drc          3 of 4 items passed, 3629 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    SIGNOFF FAIL frd (not signed off): 26 passed; failed: rtl, lvs, record; open: drc

Every check passed but the TopMetal2 density, which stays open because the
block must draw nothing on TopMetal2. The three failures were the pending
rows of checks that had never finished (lvs, rtl and record), and the drc
row, which the command printed in place of TM2.c's own. Those rows are
removed in bc9d847.

A second whole run on the same layout, with those rows gone (``make
signoff`` at commit 369f233, 62 minutes, ``build/signoff/frd``), gave the
verdict that stands:

::

    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  drc          3 of 4 items passed, 3707 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN frd (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

The record check found every figure within 2% of runs/signoff.csv, and the
project's own checks in ``make signoff`` all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - this run
   * - worst setup slack, every mode and corner
     - -0.016 ns
     - +0.454 ns (bist, slow corner)
   * - worst hold slack
     - met
     - +0.069 ns (fast corner)
   * - DRC markers, main and extra rules
     - 4,870 (a sixth of the extra rules)
     - 1 (TM2.c)
   * - LVS
     - not finished
     - opens, shorts, ports and devices clean
   * - static drop, VDD and VSS
     - 0.80%, 0.70%
     - 0.65%, 0.71%
   * - power (estimate, typical SRAM views)
     - 160.6 mW
     - 162.3 mW
   * - cells placed, utilization
     - 132,076, 64.7%
     - 133,366, 65.0%
   * - gate-level runs
     - 0 of 18
     - 18 of 18

Densities after fill, from the flow's report: Activ 37.1%, Metal1 41.6%,
Metal2 38.2%, Metal3 40.3%, Metal4 47.7%, Metal5 51.0%, TopMetal1 36.8%.
The project's own checks passed on the same layout: scan shift through all
16 chains, known control outputs after reset (35 bits for 1,000 cycles),
BIST and the TAP with a planted fault, no shape on TopMetal2, decap 4.50%
and spares 2.88% with the farthest core point 246 um away.

What is not checked
-------------------

- The rtl check proves every output, clock, reset and macro input, and
  14,264 of 15,549 registers' next states, against the RTL. The other
  1,285 (the first named are lane 0's amplitude registers) rest on 64
  random runs of 20,000 cycles, with no difference found. The project's
  own equivalence proof of the final netlist against the RTL (``make
  equivalence``, run in a clean checkout of 369f233, whose flow rebuilt
  the same layout) ends EQUIVALENT with scan held off, registers matched
  freely and an unknown RTL value taken as any value.
- Power and with it the drop rest on the SRAMs' typical views, and are
  estimates.
- Inside the 24 SRAMs, DRC and LVS see only the kit's black boxes.
