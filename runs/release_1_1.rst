Release 1.1
===========

Release 1.1 of ``frd`` is revision 2 at commit c738568: the layout of
release 1.0 with the metal-only ECO of runs/eco_revision2.rst. From a clean
checkout of c738568, alone on the machine, we ran ``make signoff
SIGNOFF_ARGS=--release``. It rebuilt release 1.0 from the RTL to the filled
GDS (the same final DEF as release 1.0, checksum e811d75b), the patched copy,
both syntheses and the ECO (the same final DEF as the whole run of c738568,
checksum 8a8b3d54), then ran the sign-off command with the release bars on
both configurations and the project's own scripts on both layouts. Then
``make views`` and ``make view-check`` ran in the same checkout.

Sign-off
--------

The whole run took 1 h 52 min and at most 19.7 GB:

::

    PASS command
        SIGNOFF PASS frd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS eco-command
        SIGNOFF PASS frd_eco1: 31 passed; not applicable: rebuilt, levels, faults
    FAIL eco-equivalence, see build/checks/signoff-eco-equivalence.log
    signoff scripts: 1 failed

Both reports are marked as releases, and nothing was open in either when
they ran: the record check matched runs/signoff.csv in 19 of 19 figures for
each. For ``frd_eco1``:

::

    PASS  equiv        6 of 6 items passed, 262 s
    PASS  frozen       6 of 6 items passed, 690 s
    PASS  drc          3 of 3 items passed, 1736 s
    PASS  rtl          7 of 7 items passed, 2093 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The frozen check's figures: 0 cells added, removed, moved or resized, 15
nets rerouted (the plan's 15), and no change to the base layers, pins, pin
order, outline, ports or clock tree. With the release bars the command does
not run the kit's extra DRC rules on a design of over 10,000 cells; they
ran and passed on the same ECO layout in the whole run of c738568.

The own scripts on the ECO layout:

::

    SCAN PASS: 16 chains, 3029 shifts at 40 ns (3 s)
    XCHECK PASS: 13 control ports (35 bits) known for 1000 clk_core cycles after reset
    BIST PASS: IDCODE, BYPASS, and BIST fail map 0x000000 as expected (3 s)
    BIST PASS: IDCODE, BYPASS, and BIST fail map 0x000400 as expected (2 s)
    pass TM2.bR (nothing drawn on TopMetal2)
    physical check: 0 failed
    flow check: 0 failed
    density: PASS no marker on the block's own layers in build/eco/layout/final.gds (777 s)

Every own script on release 1.0's layout passed as well. The one that
failed is the own equivalence proof of the ECO netlist against the patched
RTL: it ended without an answer after its 90 minutes (no relation found
between the registers). runs/eco_revision2.rst gives the tries and the
stand-ins, and ``signoff/pending`` now lists it. Release 1.1 is therefore
signed off by the sign-off command on both configurations, with this one
own check open.

Views
-----

``make views`` wrote revision 2's views into ``build/views/`` from the ECO
layout, each but the GDS stamped ``frd hand-off view, written at commit
c738568 from stage eco``. The GDS is the ECO's filled GDS byte for byte.
The scan description traced 16 chains with 15,496 registers, as the chain
report that the scan simulation read. ``make view-check`` fails as for
release 1.0: five port groups within 6 ps of the flat timing at every
corner, and ``axi_`` 82 to 201 ps pessimistic (runs/view_check.rst).

CI
--

A clean clone of c738568 ran ``.ci/run`` (``make ci``) with an empty
``HOME`` and nothing but ``PATH`` in the environment: 19 passed, 0 failed,
in 19 min 24 s. The ECO steps ran on the database that CI built and gave the
same ECO DEF as the release run (checksum 8a8b3d54); the spare-check fault
failed the physical check as it must (farthest point 386 um).
