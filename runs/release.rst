Release 1.0
===========

Release 1.0 of ``frd`` is commit 466bc14. From a clean checkout of it, alone
on the machine, we ran ``make signoff SIGNOFF_ARGS=--release``, which
rebuilt every stage from the RTL, ran the sign-off command with the release
bars and then the project's own scripts, and then ``make views`` and ``make
view-check``. The layout is the one signed off at 661d7b7 (the same final
DEF); 466bc14 only adds that run's record and documents.

Sign-off
--------

The whole run took 39 minutes. The verdict, with the record check against
runs/signoff.csv that the run of 661d7b7 wrote:

::

    PASS  drc          3 of 3 items passed, 1343 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS frd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the report marks the
run as a release. With the release bars the command does not run the kit's
extra DRC rules on a design of over 10,000 cells ("the kit's extra rules
were not run: this is a release of over 10,000 cells"). They ran in the
whole run of 661d7b7 on the same layout and passed (``PASS drc 3 of 3 items
passed, 3662 s``).

The own scripts of ``make signoff`` all passed:

::

    SCAN PASS: 16 chains, 3029 shifts at 40 ns (2 s)
    XCHECK PASS: 13 control ports (35 bits) known for 1000 clk_core cycles after reset (0 s)
    BIST PASS: IDCODE, BYPASS, and BIST fail map 0x000000 as expected (1 s)
    BIST PASS: IDCODE, BYPASS, and BIST fail map 0x000400 as expected (2 s)
    not judged TM2.c (TopMetal2): 1 markers, 0.000 %, limit 25.000 (min). The chip draws and fills TopMetal2 over the block.
    density: PASS no marker on the block's own layers in build/flow/final.gds (618 s)
    signoff scripts: 0 failed

The two BIST lines are the released netlist in simulation: memory BIST
started and read through the TAP, first clean, then with one read bit of
lane 2's loop-state B memory stuck, which BIST finds as fail-map bit 10
(0x000400) and no other.

Views
-----

``make views`` wrote every view into ``build/views/`` in 2 minutes, each but
the GDS stamped ``frd hand-off view, written at commit 466bc14 from stage
final``. The scan description traced 16 chains with 15,496 registers and
matched the chain report that the scan simulation read. The BIST
description traced 24 macros, each with one fail-map bit, and matched the
fault simulation's bit.

``make view-check`` fails, as on the layout of 661d7b7 before: five port
groups agree with the flat timing within 6 ps at every corner, and ``axi_``
is 77 to 196 ps pessimistic (runs/view_check.rst). That stays open.

What was not run for the release: a new whole run with the extra DRC rules
(they passed on the same layout at 661d7b7), and a chip-level timing run
with the views, which belongs to the chip.
