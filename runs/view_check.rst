Timing views against flat timing
================================

We held each Liberty view to the flat timing of the routed block, port group
by port group, at the three corners of the views. The layout is that of
commit f5ec3e9, the one in ``build/flow`` and ``build/views``. For the check
``make views`` wrote a second set of views into ``build/views_dev`` from the
same ``final.odb``, with the new first-line stamp, at checkout 89ea5a1 with
uncommitted changes. These views differ from ``build/views`` in their first
line alone, and the check ran on them:

::

    make view-check VIEWS_DIR=build/views_dev VIEW_CHECK_DIR=build/views_dev/view_check

Each corner takes two OpenSTA sessions. The flat one reads the netlist view
with the corner's SPEF, the other a wrapper with the cell ``frd`` from the
corner's Liberty view. Both read ``frd.sdc`` with every ``-reference_pin``
taken out, so each port budget counts from the clock edge at the port. The
sign-off counts it from the mean register clock arrival, for ``clk_core``
about 2.5 ns later at the slow corner, which is why the inputs show negative
hold and ``tc_`` negative setup here. The wrapper's constraints leave out what names
the block's inside (``clk_reg`` and the case analysis on the BIST control
registers). A flat session takes 29 to 40 s on 4 threads, a wrapper session
under a second, and the whole check 1 min 39 s.

Register clock
--------------

The views have no ``clk_reg``, so the AXI4-Lite registers meet ``clk_core``
at the model's pins. The first wrapper run captured the AXI4-Lite inputs at
the next core edge and came out about a core period short (-6.72 ns against
0.93 ns at the slow corner). With a multicycle of 2
(hold at the launch edge) the setup figures came within the core period, but
the model stayed optimistic, because its capture clock brought the core
clock's setup uncertainty (0.231 ns) where the flat path has the register
clock's (0.462 ns). The wrapper now gives the paths from ``axi_aclk`` to
``clk_core`` the register clock's uncertainty.

.. list-table::
   :header-rows: 1

   * - ``axi_`` setup, model minus flat (ns)
     - slow
     - typ
     - fast
   * - multicycle alone
     - +0.038
     - +0.111
     - +0.153
   * - with the register clock's uncertainty
     - -0.193
     - -0.120
     - -0.078

What is left is the clock reconvergence credit. The forwarded ``axi_aclk``
and the register block's clock leave one clock gate
(``u_clkrst/u_reg_gate/u_icg``), so the flat timing takes back the derate on
their common path, and the model, whose arcs are separate, cannot. From the
hold path of ``axi_awvalid`` at the slow corner:

::

    flat:   -0.19    2.45   clock reconvergence pessimism     slack 0.44
    model:   0.000   0.050  clock reconvergence pessimism     slack 0.247

Result
------

The model is within 5 ps of the flat timing in every group but ``axi_``, which
is pessimistic by the reconvergence credit at every corner, beyond the
check's 50 ps. ``make view-check`` therefore fails.

::

    group  corner           timing view              setup flat  model   diff    hold flat  model   diff    verdict
    ch_    slow_1p08V_125C  frd_slow_1p08V_125C.lib  5.531       5.531   +0.000  -2.294     -2.294  +0.000  ok
    tc_    slow_1p08V_125C  frd_slow_1p08V_125C.lib  -0.494      -0.496  -0.002  2.813      2.812   -0.001  ok
    fr_    slow_1p08V_125C  frd_slow_1p08V_125C.lib  1.106       1.106   -0.001  -1.196     -1.197  -0.000  ok
    axi_   slow_1p08V_125C  frd_slow_1p08V_125C.lib  0.932       0.739   -0.193  0.440      0.247   -0.193  OFF
    jtag_  slow_1p08V_125C  frd_slow_1p08V_125C.lib  6.936       6.936   +0.000  -0.058     -0.059  -0.001  ok
    scan_  slow_1p08V_125C  frd_slow_1p08V_125C.lib  0.489       0.484   -0.005  -1.903     -1.903  -0.000  ok
    ch_    typ_1p20V_25C    frd_typ_1p20V_25C.lib    5.057       5.057   +0.000  -1.375     -1.375  -0.000  ok
    tc_    typ_1p20V_25C    frd_typ_1p20V_25C.lib    1.150       1.150   +0.000  1.707      1.707   +0.000  ok
    fr_    typ_1p20V_25C    frd_typ_1p20V_25C.lib    2.721       2.721   -0.000  -0.735     -0.735  +0.000  ok
    axi_   typ_1p20V_25C    frd_typ_1p20V_25C.lib    3.487       3.367   -0.120  0.265      0.146   -0.119  OFF
    jtag_  typ_1p20V_25C    frd_typ_1p20V_25C.lib    7.653       7.653   -0.000  -0.101     -0.101  +0.000  ok
    scan_  typ_1p20V_25C    frd_typ_1p20V_25C.lib    2.489       2.488   -0.001  -1.207     -1.207  -0.000  ok
    ch_    fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  4.768       4.767   -0.000  -0.867     -0.867  -0.000  ok
    tc_    fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  2.088       2.088   -0.000  1.079      1.079   -0.000  ok
    fr_    fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  3.632       3.632   +0.000  -0.478     -0.478  +0.000  ok
    axi_   fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  4.929       4.851   -0.078  0.162      0.085   -0.077  OFF
    jtag_  fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  8.067       8.067   +0.000  -0.101     -0.100  +0.001  ok
    scan_  fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  3.629       3.628   -0.000  -0.803     -0.804  -0.000  ok
    view check FAIL: 3 of 18 group figures beyond 50 ps or without a path (ns, slack)

A wrong input fails as it should. The fast corner's view against the slow
corner's flat timing puts every group out, by 0.04 to 3.9 ns:

::

    python3 scripts/view_check.py --views build/views_dev --out build/views_dev/view_check_wrong_corner \
      --corners slow_1p08V_125C --liberty build/views_dev/frd_fast_1p32V_m40C.lib

    ch_    slow_1p08V_125C  frd_fast_1p32V_m40C.lib  5.531       4.767  -0.763  -2.294     -0.867  +1.427  OFF
    tc_    slow_1p08V_125C  frd_fast_1p32V_m40C.lib  -0.494      2.088  +2.582  2.813      1.079   -1.733  OFF
    axi_   slow_1p08V_125C  frd_fast_1p32V_m40C.lib  0.932       4.851  +3.919  0.440      0.085   -0.355  OFF
    view check FAIL: 6 of 6 group figures beyond 50 ps or without a path (ns, slack)

Layout of 661d7b7
-----------------

The same check on views written from the layout of 661d7b7 (a clean
checkout, ``make views VIEWS_DIR=build/views_test`` and ``make view-check``)
gave the same picture: five groups within 6 ps at every corner, and
``axi_`` off by the reconvergence credit.

::

    axi_   slow_1p08V_125C  frd_slow_1p08V_125C.lib  1.136       0.940   -0.196  0.433      0.238   -0.194  OFF
    axi_   typ_1p20V_25C    frd_typ_1p20V_25C.lib    3.607       3.486   -0.122  0.261      0.141   -0.120  OFF
    axi_   fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  5.014       4.935   -0.079  0.160      0.082   -0.077  OFF
    view check FAIL: 3 of 18 group figures beyond 50 ps or without a path (ns, slack)

Revision 2
----------

The same check on revision 2's views, written by ``make views`` from the ECO
layout in the clean checkout of the release run of c738568 (every view
stamped c738568, stage ``eco``), then ``make view-check``: five groups within
6 ps at every corner, and ``axi_`` off by the reconvergence credit as before.

::

    axi_   slow_1p08V_125C  frd_slow_1p08V_125C.lib  1.114       0.914   -0.201  0.440      0.241   -0.199  OFF
    axi_   typ_1p20V_25C    frd_typ_1p20V_25C.lib    3.578       3.452   -0.126  0.269      0.144   -0.124  OFF
    axi_   fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  4.979       4.896   -0.084  0.169      0.086   -0.082  OFF
    scan_  slow_1p08V_125C  frd_slow_1p08V_125C.lib  0.337       0.331   -0.006  -1.974     -1.974  -0.001  ok
    view check FAIL: 3 of 18 group figures beyond 50 ps or without a path (ns, slack)

Revision 3
----------

On release 1.2's views (6aae755) the ``tc_`` group read 95 ps early in the
slow view (-1.099 against -1.194 ns flat). Its worst output,
``tc_phase[83]``, was driven by a buf_1 port buffer 1.56 mm from its pin,
on 287 fF of wire, close to the buffer's 300 fF limit, and the model's arc
for that pin took no load at all. Release 1.2.1 places each output buffer
next to its pin (runs/release_1_2_1.rst). Its views, written by ``make
views`` in the clean checkout of the record run of 279a6f2 (every view
stamped 279a6f2, stage ``final``), then ``make view-check``: ``tc_`` within
1 ps at every corner, five groups within 6 ps, and ``axi_`` off by the
reconvergence credit as before.

::

    tc_    slow_1p08V_125C  frd_slow_1p08V_125C.lib  -1.024      -1.024  -0.001  2.959      2.959   -0.000  ok
    axi_   slow_1p08V_125C  frd_slow_1p08V_125C.lib  1.047       0.837   -0.210  0.435      0.219   -0.215  OFF
    axi_   typ_1p20V_25C    frd_typ_1p20V_25C.lib    3.670       3.541   -0.129  0.251      0.122   -0.128  OFF
    axi_   fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  5.074       4.994   -0.080  0.148      0.067   -0.081  OFF
    view check FAIL: 3 of 18 group figures beyond 50 ps or without a path (ns, slack)

Release 1.3 places each input buffer next to its pin as well. Its views,
written by ``make views`` in a checkout of a0ee28c from the release run's
layout (every view stamped a0ee28c, stage ``final``), then ``make
view-check``: ``ch_`` within 1 ps at every corner, ``tc_``, ``fr_``,
``jtag_`` and ``scan_`` within 8 ps, and ``axi_`` off by the reconvergence
credit as before (77 to 220 ps). The wire from each ``ch_`` pin to its lane
is now inside the block, so the flat setup slack of the ``ch_`` group at the
slow corner fell from +5.412 to +4.019 ns, and the views carry it.

::

    ch_    slow_1p08V_125C  frd_slow_1p08V_125C.lib  4.019       4.019   +0.000  -2.275     -2.276  -0.001  ok
    fr_    slow_1p08V_125C  frd_slow_1p08V_125C.lib  0.909       0.908   -0.002  -1.039     -1.039  +0.000  ok
    axi_   slow_1p08V_125C  frd_slow_1p08V_125C.lib  1.022       0.802   -0.220  0.455      0.249   -0.206  OFF
    axi_   typ_1p20V_25C    frd_typ_1p20V_25C.lib    3.478       3.344   -0.133  0.255      0.132   -0.124  OFF
    axi_   fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  4.821       4.739   -0.083  0.143      0.066   -0.077  OFF
    view check FAIL: 3 of 18 group figures beyond 50 ps or without a path (ns, slack)

Release 2.0's views, written by ``make views`` in the release run's
checkout (stamped cec78a5, stage ``final``), fail the check on ``axi_``
alone, 52 to 126 ps pessimistic at the three corners, against 77 to 220 ps in
release 1.3: the shallower tree shares less clock path between ``axi_aclk``
and the register clock, so the credit that the model cannot carry is
smaller. Every other group agrees within 3 ps. The check reads ``frd.sdc``,
the 130 MHz constraints; ``frd_140.sdc`` differs in the periods alone.

::

    ch_    slow_1p08V_125C  frd_slow_1p08V_125C.lib  3.494       3.494   +0.000  -1.537     -1.536  +0.001  ok
    axi_   slow_1p08V_125C  frd_slow_1p08V_125C.lib  1.909       1.783   -0.126  0.537      0.411   -0.126  OFF
    axi_   typ_1p20V_25C    frd_typ_1p20V_25C.lib    4.053       3.973   -0.080  0.301      0.221   -0.079  OFF
    axi_   fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  5.222       5.170   -0.052  0.169      0.117   -0.052  OFF
    view check FAIL: 3 of 18 group figures beyond 50 ps or without a path (ns, slack)

Release 2.1's views, written by ``make views`` in the release run's
checkout (stamped 66d3514, stage ``final``), fail the check on ``axi_`` at
the slow and typical corners alone, 99 and 76 ps pessimistic, and agree
within 50 ps at the fast corner (50 ps on setup, 40 ps on hold). Every other
group agrees within 6 ps (``scan_`` setup at the slow corner).

::

    axi_   slow_1p08V_125C  frd_slow_1p08V_125C.lib  1.946       1.846   -0.099  0.408      0.310   -0.098  OFF
    axi_   typ_1p20V_25C    frd_typ_1p20V_25C.lib    4.179       4.103   -0.076  0.234      0.172   -0.062  OFF
    axi_   fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  5.367       5.317   -0.050  0.131      0.090   -0.040  ok
    scan_  slow_1p08V_125C  frd_slow_1p08V_125C.lib  0.424       0.418   -0.006  -1.356     -1.356  -0.000  ok
    view check FAIL: 2 of 18 group figures beyond 50 ps or without a path (ns, slack)

Release 2.2's views, written by ``make views`` in the release run's
checkout (stamped 876a50e, stage ``final``), fail the check on ``axi_`` at
the slow and typical corners alone, 100 and 63 ps pessimistic, and agree
within 50 ps at the fast corner (42 ps on setup and on hold). Every other
group agrees within 6 ps (``scan_`` setup at the slow corner).

::

    axi_   slow_1p08V_125C  frd_slow_1p08V_125C.lib  1.340       1.241   -0.100  0.583      0.483   -0.099  OFF
    axi_   typ_1p20V_25C    frd_typ_1p20V_25C.lib    3.708       3.645   -0.063  0.332      0.269   -0.063  OFF
    axi_   fast_1p32V_m40C  frd_fast_1p32V_m40C.lib  5.004       4.962   -0.042  0.179      0.137   -0.042  ok
    scan_  slow_1p08V_125C  frd_slow_1p08V_125C.lib  -0.029      -0.036  -0.006  -1.252     -1.252  -0.000  ok
    view check FAIL: 2 of 18 group figures beyond 50 ps or without a path (ns, slack)

Open
----

- ``axi_`` stays beyond 50 ps. The error is on the safe side, and a model
  that carries the common clock path would need a generated clock inside the
  Liberty view, which the timing model writer does not give.
- The figures count from the port clock edge, not from the sign-off's
  reference pins, so this check compares the models and does not restate
  the port budgets.
- ``rst_core_n`` and ``rst_fr_n`` are in no group and were not compared.
  ``jtag_trst_n`` is in ``jtag_`` with its maximum delay, but its paths are
  not the group's worst.
