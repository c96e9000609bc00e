Release 1.1.1
=============

Release 1.1.1 of ``frd`` is revision 2 at commit 7b5f5ec. Its layout is
release 1.1's; it adds the project's own equivalence proof of the ECO netlist
against the patched RTL, which had ended with no answer in release 1.1
(runs/eco_revision2.rst, section Own equivalence proof), a stricter bench and
one sentence of the interface on offsets that are not word aligned. From a
clean checkout of 7b5f5ec, alone on the machine, we ran ``make signoff
SIGNOFF_ARGS=--release``, then ``make views`` and ``make view-check`` in the
same checkout.

Layout
------

The run rebuilt release 1.0 from the RTL and the ECO on its database. Both
final DEFs are the same files as before (SHA-256):

.. list-table::
   :header-rows: 1

   * - DEF
     - 7b5f5ec
     - earlier
   * - release 1.0, ``build/flow/final.def``
     - e811d75b...
     - e811d75b... (release 1.0 and release 1.1)
   * - revision 2, ``build/eco/layout/final.def``
     - 8a8b3d54...
     - 8a8b3d54... (release 1.1, c738568)

The filled GDS files differ from release 1.1's in bytes only where the
writer stamps the time. KLayout's ``strmcmp``, which compares two layouts
object by object in every cell and layer, found no difference between
7b5f5ec's and c738568's ECO GDS, nor between their release 1.0 GDS (exit 0
each); between release 1.0's GDS and the ECO's it lists the changed vias and
wires and exits 1.

Sign-off
--------

The whole run took 1 h 26 min and at most 19.6 GB. Its verdict lines:

::

    PASS command
        SIGNOFF PASS frd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS eco-command
        SIGNOFF PASS frd_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS eco-equivalence-fault
    PASS eco-density
    PASS eco-equivalence
    signoff scripts: 0 failed

Both reports are marked as releases, with nothing open and
``signoff/pending`` empty; the record check matched runs/signoff.csv in 19
of 19 figures for each. For ``frd_eco1``:

::

    PASS  bench        14 of 14 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  frozen       6 of 6 items passed, 526 s
    PASS  gatesim      18 of 18 items passed, 679 s
    PASS  mutants      2 of 2 items passed, 1418 s
    PASS  drc          3 of 3 items passed, 1505 s
    PASS  rtl          7 of 7 items passed, 1942 s
    PASS  record       19 of 19 items passed, 0 s

The frozen figures are release 1.1's: 0 cells added, removed, moved or
resized, 15 nets rerouted, no change to the base layers, pins, pin order,
outline, ports or clock tree. The mutants of the patched copy: 30 of 30 and
17 of 20, survivors 91, 100 and 104, as on release 1.0's RTL. With the
release bars the command does not run the kit's extra DRC rules on a design
of over 10,000 cells; they passed on the same layout in the whole run of
c738568.

The own scripts on the ECO layout:

::

    SCAN PASS: 16 chains, 3029 shifts at 40 ns (3 s)
    XCHECK PASS: 13 control ports (35 bits) known for 1000 clk_core cycles after reset (1 s)
    BIST PASS: IDCODE, BYPASS, and BIST fail map 0x000000 as expected (2 s)
    BIST PASS: IDCODE, BYPASS, and BIST fail map 0x000400 as expected (2 s)
    pass TM2.bR (nothing drawn on TopMetal2)
    pass spare_farthest_um 246: no point of the core farther than 250 um from a spare group
    physical check: 0 failed
    flow check: 0 failed
    density: PASS no marker on the block's own layers in build/eco/layout/final.gds (615 s)
    eco-equivalence-fault: the proof found the difference, as it must

The own equivalence proof of the ECO netlist against the patched RTL passed
in 33 s of search (tools/README.rst quotes its lines). Every own script on
release 1.0's layout passed as well. Release 1.1.1 is signed off on both
configurations by the sign-off command and by every own script.

Views
-----

``make views`` wrote revision 2's views into ``build/views/`` from the ECO
layout, each but the GDS stamped ``frd hand-off view, written at commit
7b5f5ec from stage eco``; the GDS is the ECO's filled GDS byte for byte.
``make view-check`` fails as in releases 1.0 and 1.1: the five other port
groups agree with the flat timing within 6 ps at every corner, and ``axi_``
is 82 to 201 ps pessimistic (runs/view_check.rst). It stays open.

CI
--

A clean clone of e98b283 (7b5f5ec and two commits of records) ran
``.ci/run`` (``make ci``) with an empty ``HOME`` and nothing but ``PATH`` in
the environment: 21 passed, 0 failed, in 24 min 28 s, partly beside ``make
views``. The two new steps, the ECO netlist's proof and its wrong-connection
fault, took 56 s and 147 s. The ECO stage on the database that CI built gave
the same ECO DEF (8a8b3d54).
