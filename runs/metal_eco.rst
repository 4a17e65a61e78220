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
sign-off runs in ``so_slice/`` and ``so_top/``. The configurations were
generated from the release 1.2 sign-off settings (commit 03090a2). Since
then ``make eco-trial-configs`` writes them from settings that name the kit's
views, which a release 1.2 slice cannot be read with, because its DEF uses a
via rule of the stock flow's technology LEF.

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
on the changed netlists. The slice's change lies in bank 1's BIST counter, so
``make netlist-bist`` was run on them as well: ``BIST_RESULT 00030000, DONE
and PASS on all 16 macros``, then a checked frame with 59,188 checks and 0
errors (``RUN PASS``, 19 minutes in ``build/netcheck/gate/bist.log``).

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
was rebuilt around their places. The cause was not looked into.

``make netlist-spares`` passed on both rebuilt netlists (18 and 10 groups,
252 and 140 cells), and ``make
netlist-spares-negative`` failed the check, as it must, on a slice diode tied
to ``clk`` and on a group short of one diode. ``netlist-clamp-upf`` (13
passed), ``netlist-reset-x`` (2 passed) and ``netlist-scan-flush`` (21 chains,
0 wrong bits) passed on the same netlists.

Not run or open
---------------

* ``netlist-power-cycle`` and ``netlist-bist`` were not run on the netlists
  rebuilt with diodes, nor the whole sign-off of either rebuilt level. The
  spare table in the integration notes still shows release 1.2's places and
  must be written again by ``make spares-table`` from release 1.3's build.
* ``netlist-power-cycle`` was not run on the changed netlists.
* slack, electrical and clocks were not run on the changed layouts. The
  buffer adds about 0.1 ns to a path with 6 ns or more to spare.
* No antenna violation arose, so the spare diode and jumper steps are untried.
* The stricter antenna deck (``make antenna-strict``) was not run on the
  top's changed GDS.

Release 1.4 layouts
-------------------

The metal-only steps of the integration notes (Spare cells, Metal-only
changes) were tried again on the release 1.4 layouts, this time on nets whose
new route breaks the antenna rule, so that the spare diode and the jumper are
both exercised. The trial ran twice from the same commit of the flow. It first
ran on ``build/``, a copy of a build of commit 6f18969, before the release
build had finished. Once the release's databases were put at
``build/release_1_4`` it ran again on them (``ECO_RELEASE=build/release_1_4``).
For the three variants that the first run reached, both runs chose the
same pairs, touched the same nets, wrote the same netlists and gave the same
layer counts and XOR. The top's jumper was made on the release's databases
alone. The folders
under ``build/eco_trial`` hold the second run, and ``build/eco_trial/from_build``
keeps the logs and reports of the first.

.. list-table:: MD5 sums of the final DEFs
   :header-rows: 1

   * - Level
     - ``build/``
     - ``build/release_1_4``
   * - ``hdm_slice``
     - ``b5b222443915768c095d9094fa952f64``
     - ``044ef9d4f918841b1d9ee250cd57a36d``
   * - ``hdm_top``
     - ``eff818690c382211663beafb6a27a444``
     - ``eff818690c382211663beafb6a27a444``

The two slice DEFs differ only in the connection lists of ``VDD_SW`` and
``VSS``, which the release's DEF gives with wildcards (``( * VDD )``) and the
copy's pin by pin. Their components, nets, wiring and supply wiring are the
same, and so are the slice GDS files.

Method
~~~~~~

Each level and variant was made by ``make eco-trial-slice`` and ``make
eco-trial-top`` with ``ECO_FIX=diode`` or ``ECO_FIX=jumper`` and ``THREADS=4``,
first with the default ``ECO_RELEASE=build`` and then with
``ECO_RELEASE=build/release_1_4``. It was checked by ``make
eco-trial-slice-signoff`` and ``make eco-trial-top-signoff`` with the same
``ECO_FIX``, and by ``make eco-trial-spares``. The sign-off runs went one
at a time, each with ``-j 4`` and its own ``--out`` folder. Both variants of
a level start from the same copy of the release in
``build/eco_trial/release``.

A spare beside the driver, as in the release 1.2 trial, gives a route of a
few microns. The metal rule allows a cumulative ratio of 200, which on the
spare buffer's input (0.2132 um2 of gate) is about 43 um2 of metal before
the driver joins, so such a pair cannot break it and none was tried. The
spare was instead taken at least 400 um (slice) or 600 um (top) from the
net's driver (``ECO_SLICE_DISTANCE``, ``ECO_TOP_DISTANCE``). A first slice
run at 400 um with the nearest pair only (``ECO_FIX=none``) routed 401 um
and 395 um with no violation, because both ends met on Metal5.

Each spare buffer was paired with the nearest net whose driver lies that far
away, with more than 3 ns of setup and 0.1 ns of hold slack and at most four
loads, and the pairs were tried nearest first. A pair whose route broke no
antenna rule was taken back with its wiring, and the first pair whose route
did was kept. At both levels the broken rule was Metal4's cumulative area
ratio of 200, on a vertical Metal4 run that joined the gate while the driver
was reached only on Metal5.

The cure was then made on that net alone, in a new incremental session:

* Diode. The open ``sg13g2_antennanp`` of the spare group nearest to the
  net's gate pins was taken off ``dont_touch`` and joined to the net.
* Jumper. The net was given a routing layer range of Metal5 alone, which
  moves its Metal4 run up to Metal5. In the slice, Metal5 is the only routing
  layer above Metal4. The router ran the vertical part of the net on Metal5
  as well.

The detailed route ran without the router's own antenna cure (Tools,
Metal-only change). A scratch run of the slice with that cure on routed the
same ten pairs, and the one pair that breaks the rule was cured by a jumper
of the router's own (``GRT-0302 Inserted 1 jumpers for 1 nets``), so that
``check_antennas`` found nothing on any pair and the trial found no net to
mend. The instance count was the same before and after each of its routes.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Pair kept
     - Net, driver and load
     - Slack before (setup, hold)
     - Violation before the cure
   * - ``hdm_slice``
     - Third of those tried, ``spare_0_buf`` 400.1 um from the driver
     - ``_03797_``, driven by ``_08301_/Y``, four loads
     - +5.639 ns, +0.441 ns
     - ``_03797_`` at ``spare_0_buf/A``, Metal4, 206.82 against 200
   * - ``hdm_top``
     - Eighth of those tried, ``spare_1_buf`` 600.1 um from the driver
     - ``_09660_``, driven by ``_19944_/X``, one load
     - +8.045 ns, +0.209 ns
     - ``_09660__eco`` at ``u_band2.slice_in_bin[8]$_DFF_PP0_/D``, Metal4, 249.83 against 200

In the slice the violating net is the spare's own input, so the nearest
diode is ``spare_0_diode_0`` of the spare's own group, 16.3 um from it. At
the top the violating net is the spare's output, whose load lies near the
original driver. The nearest open diode there is ``spare_13_diode_0``,
266.3 um from the load.

.. list-table:: Cumulative area ratio on the gate pin of the violating net, with the ratio allowed at that layer
   :header-rows: 1

   * - Level and variant
     - Metal4 before
     - Metal4 after
     - Metal5 after
   * - ``hdm_slice``, diode
     - 206.82 (200)
     - 221.20 (40,308)
     - 381.03 (53,852)
   * - ``hdm_slice``, jumper
     - 206.82 (200)
     - 2.73 (200)
     - 423.55 (13,544)
   * - ``hdm_top``, diode
     - 249.83 (200)
     - 3.25 (200)
     - 214.86 (54,444)
   * - ``hdm_top``, jumper
     - 249.83 (200)
     - 2.88 (200)
     - 608.53 (14,136)

The slice's diode is joined below Metal4, so its area raises the allowed
ratio there. At the top the second route of the diode variant also changed
the net's shape, and its Metal4 run no longer reaches the gate, so that route
cured the net as much as the diode did. The ratios are from
``eco_antennas.rpt``, ``diode_antennas.rpt`` and ``jumper_antennas.rpt`` in
each variant's folder.

Touched nets
~~~~~~~~~~~~

``flow/eco_trial/rerouted_nets.py`` lists the nets whose pins or wiring
differ from the release DEF (``nets.rpt``). Its counts equal the frozen
check's ``nets_rerouted`` in each run that wrote a report.

.. list-table::
   :header-rows: 1

   * - Level and variant
     - Nets changed
     - Of these, moved by the router alone
   * - ``hdm_slice``, diode
     - 3: ``_03797_`` (with the diode), ``_03797__eco``, ``spare_0_lo``
     - none
   * - ``hdm_slice``, jumper
     - 30: the same three and 27 more
     - ``clknet_0_clk``, ``clknet_3_1_0_clock_tap_logic``, 23 nets of the logic and two SRAM outputs of bank 3
   * - ``hdm_top``, diode
     - 3: ``_09660_``, ``_09660__eco`` (with the diode), ``spare_1_lo``
     - none
   * - ``hdm_top``, jumper
     - 40: the same three and 37 more
     - ``clknet_leaf_55_clk``, ``noise_net18056`` (a noise fix's net), 17 result and input nets of ``u_band0``, ``u_band3`` and ``u_input``, and 18 nets of the logic

The jumper's run on Metal5 pushed clock nets aside at both levels: the
slice's clock root net and a net of its tree, and a leaf net of the top's
tree. Their parasitics changed, and the clock check was not run on the
changed layouts.

Changed layers
~~~~~~~~~~~~~~

``flow/eco_trial/compare_gds.py`` compared each changed GDS with the
release's, layer by layer. Only Metal2 to Metal5 and Via1 to Via4 changed, at
both levels and in both variants. No base layer changed, and neither did
TopVia1, TopMetal1 or the layers above. Metal1 gained one or two shapes in
each variant with no XOR area, as in the release 1.2 trial.

.. list-table:: XOR shapes by layer, with their area in um2
   :header-rows: 1

   * - Layer
     - Slice, diode
     - Slice, jumper
     - Top, diode
     - Top, jumper
   * - Metal2 (10/0)
     - 103 (6.547)
     - 105 (6.406)
     - 61 (10.708)
     - 66 (9.867)
   * - Via1 (19/0)
     - 10 (0.361)
     - 9 (0.325)
     - 8 (0.289)
     - 9 (0.325)
   * - Via2 (29/0)
     - 26 (0.939)
     - 27 (0.975)
     - 21 (0.758)
     - 23 (0.830)
   * - Metal3 (30/0)
     - 54 (26.839)
     - 79 (33.432)
     - 46 (36.819)
     - 90 (45.324)
   * - Via3 (49/0)
     - 9 (0.325)
     - 23 (0.830)
     - 6 (0.217)
     - 29 (1.047)
   * - Metal4 (50/0)
     - 38 (63.759)
     - 226 (27.396)
     - 15 (146.546)
     - 311 (82.947)
   * - Via4 (66/0)
     - 8 (0.289)
     - 58 (2.094)
     - 4 (0.144)
     - 79 (2.852)
   * - Metal5 (67/0)
     - 18 (89.380)
     - 239 (183.665)
     - 6 (75.764)
     - 319 (253.173)
   * - Every other layer
     - 0
     - 0
     - 0
     - 0

The top's release GDS is merged again from the release DEF with the same
slice GDS before the XOR. The first top run compared against the GDS copied
from ``build/hdm_top``, which is older than that folder's final DEF and was
merged with another build's slice GDS. Its XOR found every layer changed, the base
layers Activ, GatPoly, Cont, pSD and NWell among them, although the frozen
check of the same DEF passes.

Sign-off
~~~~~~~~

Each run is ``signoff run signoff/eco_trial/LEVEL.toml --only
frozen,equiv,routing,antenna,drc,lvs -j 4 -D eco_layout=FOLDER``, with the
configurations from ``make eco-trial-configs``. They now take the changed
layout's folder as the variable ``eco_layout``, so that both variants run
from one configuration. The frozen check's ``start`` is the release copy's
final DEF, with ``keep = ["base_layers", "ports", "pins", "pin_order",
"outline"]`` and the layers above each level's routing. The slice's
variants and the top's diode were judged as the first run made them from
``build/``, and the top's jumper as the second run made it from
``build/release_1_4``.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice, diode
     - Slice, jumper
     - Top, diode
     - Top, jumper
   * - frozen
     - PASS, 7 of 7 (73 s)
     - PASS, 7 of 7 (71 s)
     - PASS, 7 of 7 (168 s)
     - PASS, 7 of 7 (48 s)
   * - equiv
     - PASS, 6 of 6 (8 s)
     - PASS, 6 of 6 (7 s)
     - PASS, 6 of 6 (29 s)
     - PASS, 6 of 6 (20 s)
   * - routing
     - PASS, 6 of 6 (544 s)
     - PASS, 6 of 6 (567 s)
     - PASS, 6 of 6 (477 s)
     - PASS, 6 of 6 (258 s)
   * - antenna
     - PASS, 1 of 1 (18 s)
     - PASS, 1 of 1 (20 s)
     - PASS, 1 of 1 (36 s)
     - PASS, 1 of 1 (28 s)
   * - drc
     - PASS, 3 of 3 (1,266 s)
     - PASS, 3 of 3 (1,316 s)
     - not finished, stopped after 78 minutes
     - not run
   * - lvs
     - PASS, 10 of 10 (730 s)
     - PASS, 10 of 10 (746 s)
     - not finished
     - not run
   * - Folder
     - ``build/eco_trial/so_slice_diode``
     - ``build/eco_trial/so_slice_jumper``
     - ``build/eco_trial/so_top_diode``
     - ``build/eco_trial/so_top_jumper``

Lines from the slice's jumper run (``so_slice_jumper/report.json`` and
``from_build/hdm_slice_jumper/signoff.log``)::

    PASS  frozen       7 of 7 items passed, 71 s
    base_layers: 0 changes; ports, pins, pin_order, outline, layer/TopVia1, layer/TopMetal1: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 30
    PASS  equiv        6 of 6 items passed, 7 s
    1818 of 1818 registers' next states proved equal to the synthesised netlist
    PASS  routing      6 of 6 items passed, 567 s (0 of 9856 signal nets open, 0 violations)
    PASS  antenna      1 of 1 items passed, 20 s (0 nets break an antenna rule)
    PASS  drc          3 of 3 items passed, 1316 s (862 KLayout rules)
    PASS  lvs          10 of 10 items passed, 746 s (98254 instances, 9987 nets and 84 ports)
    SIGNOFF PARTIAL hdm_slice (not signed off): 6 passed

The top's diode run was stopped in drc after 78 minutes, with lvs still
waiting, so it left no ``report.json``. Lines from its log
(``from_build/hdm_top_diode/signoff.log``)::

    PASS  equiv        6 of 6 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 36 s
    PASS  frozen       7 of 7 items passed, 168 s
    PASS  routing      6 of 6 items passed, 477 s

The top's drc in the sign-off copied to ``build/release/hdm_top`` took
906 s, in 2 GB for its first deck. This run's
two deck processes held 19 GB and 13 GB and had reached the Cont rules after
70 minutes. Its ``drc/checked.gds`` holds 220 cells, the SRAMs' bit cells
among them, where the release run's holds 61, so the SRAMs inside the slices
were drawn into the check. The cause was not found. The top's jumper was
then run with ``ECO_CHECKS=frozen,equiv,routing,antenna`` alone.

Lines from the top's jumper run (``so_top_jumper/report.json`` and
``hdm_top_jumper/signoff.log``)::

    PASS  frozen       7 of 7 items passed, 48 s
    base_layers: 0 changes; ports, pins, pin_order, outline, layer/TopVia2, layer/TopMetal2: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 40
    PASS  equiv        6 of 6 items passed, 20 s
    3156 of 3156 registers' next states proved equal to the synthesised netlist
    PASS  routing      6 of 6 items passed, 258 s (0 of 17794 signal nets open, 0 violations)
    PASS  antenna      1 of 1 items passed, 28 s (0 nets break an antenna rule)
    SIGNOFF PARTIAL hdm_top (not signed off): 4 passed

The drc check of the slice ran the kit's extra rules, and the top's ran
without them. Neither checked density. The SRAMs are black boxes to drc and
lvs at both levels, and the slice is a black box at the top.

Run time
~~~~~~~~

.. list-table:: Wall time of each step, from ``times.txt`` and the ``eco time:`` lines of ``eco.log``
   :header-rows: 1

   * - Step
     - Slice, diode
     - Slice, jumper
     - Top, diode
     - Top, jumper
   * - Open the database and parasitics, choose the pairs
     - 3.8 s
     - 4.9 s
     - 8.4 s
     - 9.8 s
   * - Pairs tried and taken back
     - 2 in 3.4 s
     - 2 in 2.9 s
     - 7 in 22.8 s
     - 7 in 24.8 s
   * - Kept pair: edit, global and detailed route, ``check_antennas``
     - 1.4 s
     - 1.2 s
     - 3.2 s
     - 3.1 s
   * - Cure: edit, global and detailed route, ``check_antennas``
     - 0.9 s
     - 1.2 s
     - 2.7 s
     - 3.1 s
   * - DEF, netlist and database written
     - 0.1 s
     - 0.1 s
     - 0.3 s
     - 0.2 s
   * - Whole layout session
     - 9.6 s
     - 10.3 s
     - 37.4 s
     - 41.0 s
   * - GDS merge of the changed layout
     - 2.3 s
     - 1.7 s
     - 27.0 s
     - 27.6 s
   * - GDS merge of the release DEF
     -
     -
     - 28.3 s
     - 30.5 s
   * - Layer XOR and shape counts
     - 60.5 s
     - 66.6 s
     - 219.0 s
     - 262.1 s
   * - Sign-off, six checks
     - 1,268 s
     - 1,318 s
     - stopped at 4,679 s
     - four checks, 260 s

The layout steps are those of the second run. The sign-off times are those
of the runs under Sign-off, most of which ran beside the release build's own
sign-off on the same machine.

Netlist checks
~~~~~~~~~~~~~~

``make eco-trial-spares`` runs ``make netlist-spares`` on both changed
netlists of a variant, with ``SPARES_USED`` taken from the ``eco: spares
used`` line of each level's log. It passed for both variants (the same
netlists in both runs):

.. list-table::
   :header-rows: 1

   * - Variant
     - ``SPARES_USED``
     - Result
   * - Diode
     - ``hdm_slice/spare_0_buf hdm_slice/spare_0_diode_0 hdm_top/spare_1_buf hdm_top/spare_13_diode_0``
     - 2 passed, 0 failed (138 and 250 unused spare cells)
   * - Jumper
     - ``hdm_slice/spare_0_buf hdm_top/spare_1_buf``
     - 2 passed, 0 failed (139 and 251 unused spare cells)

Without ``SPARES_USED`` the check fails on the diode variant's netlists, as
it must, with lines such as ``spare_0_diode_0/A is on _03797_, not
unconnected`` and ``spare_0_buf/A is on _03797_, not on a tie of its group``.
The other netlist checks (``netlist-reset-x``, ``netlist-scan-flush``,
``netlist-power-cycle``, ``netlist-bist``) were not run on the changed
netlists.

Not run or open
~~~~~~~~~~~~~~~

* drc and lvs of the top were not finished for either variant, as told
  under Sign-off. The jumper's wrong-way run on Metal5 passed drc in the
  slice only.
* The sign-off runs of the slice's variants and of the top's diode judged
  the first run's layouts, made from ``build/``. The second run, from
  ``build/release_1_4``, gave the same netlists and the same GDS geometry,
  but its sign-off was run only for the top's jumper.
* slack, electrical and clocks were not run on any changed layout. Each
  change adds two wires of 400 um (slice) or 600 um (top) and a
  ``sg13g2_buf_2`` to a path of 5.6 ns or 8.0 ns of setup slack. The jumper
  moved clock nets at both levels, and the clock check of the integration
  notes was not run on them.
* At the top, the diode variant's second route also reshaped the net, so
  the diode's own share of the cure is not known.
* The router's own antenna cure was seen curing with a jumper on the slice
  only. Whether it adds repeaters on these layouts was not seen.
* The stricter antenna deck (``make antenna-strict``) was not run on the
  changed GDS files.
* ``build/hdm_top/final.gds`` in the copy is older than its final DEF and
  was merged with another build's slice GDS, which is why the trial merges
  the release DEF again for the XOR.
