Metal-only change trial
=======================

The metal-only steps of the integration notes (Spare cells, Metal-only
changes) were tried once on a copy of the release 1.2 layouts, the clean build
of commit b2af837, to see that they run as written and that the sign-off
checks of such a change pass. The change is neutral: at each level the
nearest spare buffer is put between a driver and its single load on a net
with more than 3 ns of setup slack, so the logic is unchanged and the
synthesized netlist of the release still serves for equivalence. The scratch
layouts are not released.

The trial of each level was made by ``make eco-trial-slice`` (``THREADS=3``)
and ``make eco-trial-top`` (``THREADS=4``), both with
``ECO_RELEASE=/var/cache/hdm-clean13``, and its checks by ``make
eco-trial-slice-signoff`` and ``make eco-trial-top-signoff`` (``THREADS=4``),
which run ``signoff run signoff/eco_trial/LEVEL.toml --only
frozen,equiv,routing,antenna,drc,lvs -j 4``. All results are in
``/var/cache/hdm-metal/eco_trial``: the copies of the release in
``release/``, the changed layouts in ``hdm_slice/`` and ``hdm_top/``, and the
sign-off runs in ``so_slice/`` and ``so_top/``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Spare
     - Net
     - Driver and load
     - Slack before (setup, hold)
     - Touched nets, routed length
   * - ``hdm_slice``
     - ``spare_7_buf``, 2.4 um from the driver
     - ``_01972_``
     - ``_06452_`` (``sg13g2_xor2_1``) in bank 1's BIST counter, one load
     - +7.219 ns, +0.245 ns
     - ``_01972_`` 4.6 um, ``_01972__eco`` 31.8 um, ``spare_7_lo`` 35.3 um
   * - ``hdm_top``
     - ``spare_10_buf``, 2.9 um from the driver
     - ``_08159_``
     - ``_18845_`` (``sg13g2_a22oi_1``) in the merge, one load
     - +6.427 ns, +0.271 ns
     - ``_08159_`` 4.1 um, ``_08159__eco`` 4.3 um, ``spare_10_lo`` 35.7 um

The slack is read on the release's final parasitics before the edit. The tie
net of the used buffer is a touched net too, because the buffer's input is
cut from it. ``check_antennas`` found no violation after the route at either
level, so no spare diode or jumper was needed. The release 1.2 groups have no
spare diodes, so that part of the steps was not exercised.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - ``hdm_slice``
     - ``hdm_top``
   * - Open the database, read parasitics, choose the net
     - 0.2 s to choose
     - 1.5 s to choose
   * - Edit, ``global_route -start_incremental`` to ``-end_incremental``
     - 0.2 s
     - 0.5 s
   * - ``detailed_route``
     - 0.6 s
     - 0.8 s
   * - ``check_antennas``, DEF, netlist and database
     - 0.1 s
     - 0.2 s
   * - Whole layout session
     - 1.6 s
     - 8.9 s
   * - GDS merge
     - 1.5 s
     - 27.4 s
   * - Layer XOR and shape counts
     - 45.7 s
     - 244.8 s
   * - Sign-off, six checks
     - 912.9 s
     - 1,015.2 s

The times inside the layout session are from its log (``eco time:`` lines),
the others from ``times.txt`` in each level's folder.

Changed layers
--------------

``flow/eco_trial/compare_gds.py`` runs KLayout's ``strmxor`` in deep mode on
the release GDS and the changed one, and counts the shapes of each layer as
drawn flat. It fails where a layer other than Metal1 to TopMetal1 and their
vias shows a difference. At both levels only Metal2, Via1, Via2 and Metal3
changed. Metal1 gained one shape at each level with no XOR area, a via's
landing inside an existing pin.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice shapes, release and changed
     - Slice XOR shapes (um2)
     - Top shapes, release and changed
     - Top XOR shapes (um2)
   * - Metal1 (8/0)
     - 7,015,170, 7,015,171
     - 0
     - 28,628,773, 28,628,774
     - 0
   * - Metal2 (10/0)
     - 3,051,611, 3,051,618
     - 26 (1.785)
     - 12,434,984, 12,434,987
     - 33 (1.223)
   * - Via1 (19/0)
     - 2,654,068, 2,654,069
     - 3 (0.108)
     - 10,726,124, 10,726,125
     - 1 (0.036)
   * - Via2 (29/0)
     - 1,203,745, 1,203,747
     - 8 (0.289)
     - 4,924,193, 4,924,194
     - 9 (0.325)
   * - Metal3 (30/0)
     - 1,158,724, 1,158,724
     - 16 (13.687)
     - 4,781,236, 4,781,237
     - 13 (5.454)
   * - Every other layer
     - equal
     - 0
     - equal
     - 0

Sign-off
--------

Each configuration is generated from the level's own by ``make
eco-trial-configs``. It includes the same locked limits and holds the same
settings, with ``files.def`` and ``files.gds`` on the changed layout, every
other build file on the copy of the release, and a ``[frozen]`` table with
``start`` the release's final DEF, ``keep = ["base_layers", "ports", "pins",
"pin_order", "outline"]`` and the layers above the level's routing (TopVia1
and TopMetal1 in the slice, TopVia2 and TopMetal2 at the top).

.. list-table::
   :header-rows: 1

   * - Check
     - ``hdm_slice``
     - ``hdm_top``
   * - frozen
     - PASS, 7 of 7 (63 s)
     - PASS, 7 of 7 (169 s)
   * - equiv
     - PASS, 6 of 6 (7 s)
     - PASS, 6 of 6 (28 s)
   * - routing
     - PASS, 6 of 6 (559 s)
     - PASS, 6 of 6 (619 s)
   * - antenna
     - PASS, 1 of 1 (17 s)
     - PASS, 1 of 1 (34 s)
   * - drc
     - PASS, 3 of 3 (910 s)
     - PASS, 3 of 3 (874 s)
   * - lvs
     - PASS, 10 of 10 (333 s)
     - PASS, 10 of 10 (1,012 s)

Lines from the slice's run (``so_slice/report.json`` and the log)::

    PASS  frozen       7 of 7 items passed, 63 s
    base_layers: 0 changes; ports, pins, pin_order, outline, layer/TopVia1, layer/TopMetal1: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3
    PASS  equiv        6 of 6 items passed, 7 s
    1818 of 1818 registers' next states proved equal to the synthesised netlist
    PASS  routing      6 of 6 items passed, 559 s (0 of 9422 signal nets open, 0 violations)
    PASS  drc          3 of 3 items passed, 910 s (862 KLayout rules, 0 violations)
    SIGNOFF PARTIAL hdm_slice (not signed off): 6 passed

Lines from the top's run (``so_top/report.json`` and the log)::

    PASS  frozen       7 of 7 items passed, 169 s
    base_layers: 0 changes; ports, pins, pin_order, outline, layer/TopVia2, layer/TopMetal2: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3
    PASS  equiv        6 of 6 items passed, 28 s
    3156 of 3156 registers' next states proved equal to the synthesised netlist
    PASS  routing      6 of 6 items passed, 619 s (0 of 18427 signal nets open, 0 violations)
    PASS  drc          3 of 3 items passed, 874 s (590 KLayout rules, 0 violations)
    PASS  lvs          10 of 10 items passed, 1012 s (188100 instances, 18591 nets, 338 ports)
    SIGNOFF PARTIAL hdm_top (not signed off): 6 passed

The drc check of the slice ran the kit's extra rules, as the release's did,
and the top's ran without them, as allowed over 10,000 cells. Neither checked
density. The SRAMs are black boxes to drc and lvs at both levels, and the
slice is a black box at the top, taken as passed from the slice's own report
in ``build/signoff/hdm_slice``. In this build that report is the release 1.2
sign-off of the unchanged slice, which is the one that the top's trial
places.

Netlist checks of the changed netlists
--------------------------------------

``make netlist-spares`` with ``SPARES_USED="hdm_slice/spare_7_buf
hdm_top/spare_10_buf"`` and ``SPARE_DIODES=0``, since the release 1.2 groups
have no diodes, passed on both changed netlists (179 and 99 unused spare
cells). Without ``SPARES_USED`` it fails on exactly the two used buffers, as
``spare_7_buf/A is on _01972_, not on a tie of its group``.
``netlist-reset-x`` (2 passed) and ``netlist-scan-flush`` (21 chains) passed
on the changed netlists.

Spare diodes
------------

From release 1.3 every spare group also holds four unconnected
``sg13g2_antennanp`` diodes (``diode_0`` to ``diode_3``). The slice was
rebuilt with them in ``/var/cache/hdm-metal`` (``make slice-final slice-views
slice-clocks THREADS=4``, then ``make top-final top-gds THREADS=4``). Both
levels reached their final stage. The figures below are the flows' own final
reports, not sign-off's, so they only show that timing did not break.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, release 1.2
     - Slice, with diodes
     - Top, release 1.2
     - Top, with diodes
   * - Spare cells
     - 100
     - 140
     - 180
     - 252
   * - Setup slack, slow corner (ns)
     - +1.324
     - +0.900
     - +1.161
     - +1.616
   * - Hold slack, fast corner (ns)
     - +0.089
     - +0.095
     - +0.120
     - +0.117

The slice's setup slack fell by 0.42 ns with nothing but the diodes changed.
The diodes are on no net and add no load, but every stage from placement on
was rebuilt around their places. The cause was not looked into. ``make netlist-spares`` passed on both rebuilt
netlists (18 and 10 groups, 252 and 140 cells), and ``make
netlist-spares-negative`` failed the check, as it must, on a slice diode tied
to ``clk`` and on a group short of one diode. ``netlist-clamp-upf`` (13
passed), ``netlist-reset-x`` (2 passed) and ``netlist-scan-flush`` (21 chains,
0 wrong bits) passed on the same netlists.

Not run or open
---------------

* ``netlist-power-cycle`` and ``netlist-bist`` were not run on the rebuilt
  netlists, nor the whole sign-off of either rebuilt level.
* slack, electrical and clocks were not run on the changed layouts. The
  buffer adds about 0.1 ns to a path with 6 ns or more to spare.
* No antenna violation arose, so the spare diode and jumper steps are untried.
* The stricter antenna deck (``make antenna-strict``) was not run on the
  top's changed GDS.
