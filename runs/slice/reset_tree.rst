Slice reset tree kept through the repairs
=========================================

In release 1.1 the slice's recovery path ran from ``rst_n`` through 26
buffers to ``g_bank[3].u_sram.din_q[33]``, with chains of ``sg13g2_buf_16``
(``load_slew3156`` to ``load_slew3163``) and ``fanout`` and ``load_slew``
buffers between the levels of the tree built at placement. Recovery met
sign-off at the slow corner by 0.841 ns, the smallest slack of the slice.

Cause
-----

The reset report (see "Reset tree" in the slice back end manual) was run on
each stage database of the release build. The tree was built with 292
buffers in 3 levels, and the repairs then added to it as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Repair
     - Added on the tree
     - Reason
   * - placement
     - ``repair_design``
     - 143 ``fanout``, 35 ``load_slew``
     - Crosstalk cures on 39 reset nets (RSZ-9970), no Liberty limit. With
       the cures turned off the same repair added 32.
   * - placement
     - ``repair_timing``
     - port buffer replaced by ``rebuffer2088``, 815 cells resized
     - Sizing of all cells before routing (RSZ-9969)
   * - clock tree
     - ``repair_timing``
     - 9 ``fanout``, 69 ``load_slew``
     - Recovery was the worst endpoint against the built tree (-0.097 ns)
   * - global route, extracted repair
     - ``repair_timing``, ``repair_design``
     - none
     -

No tree net broke the slew, capacitance or fanout limit before the
placement repair. The reset path was deepened by the crosstalk cures and the
timing repair, not by the limits.

Fix
---

The tree is now built by location and wire length, every pin at the same
depth, and its nets and buffers are marked ``dont_touch``. The mark is held
in the database and no later repair touched the tree. It was built in 8
levels (263, 43, 12, 9, 6, 5, 4 and 3 buffers) below the port's buffer,
which was resized to ``sg13g2_buf_8``. ``make slice-final`` now ends with
the reset report, which fails on a deeper tree.

The first build of the kept tree sized each repeater for its one input pin
alone, so the four upper levels were ``sg13g2_buf_2`` cells that each drove
about 600 um of wire in 0.4 to 0.5 ns at the slow corner. Its insertion delay
was 1.387 to 2.706 ns and recovery at sign-off +1.425 ns, and 11 tree nets
drew crosstalk warnings after the extracted repair. Each buffer is now sized
for the wire up to its own place, which gives the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Kept tree
   * - Buffers on ``rst_n``
     - 549
     - 346
   * - Depth, port to reset pin
     - 8 to 26
     - 9 to 9
   * - Insertion delay, slow corner (ns)
     - 1.294 to 3.224
     - 1.262 to 1.580
   * - Recovery slack, slow corner, sign-off (ns)
     - +0.841
     - +2.485
   * - Removal slack, fast corner, sign-off (ns)
     - +0.406
     - +0.366
   * - Setup slack of the ``clk`` group, slow corner, sign-off (ns)
     - +0.879
     - +1.258
   * - Hold slack, sign-off (ns)
     - +0.092
     - +0.079

The insertion delays come from the reset report on ``6_final.odb`` with the
final slow parasitics, for the release on the database of the release
build. The slacks come from ``signoff run signoff/hdm_slice.toml --only
slack,electrical,clocks``, which passed all three groups::

    PASS  electrical   19 of 19 items passed, 31 s
    PASS  slack        42 of 42 items passed, 31 s
    PASS  clocks       10 of 10 items passed, 44 s

The report on the new layout::

    reset: 1818 reset pins, 346 buffers, depth 9 to 9 (spread 0), limit 9
    reset: insertion delay 1.262 to 1.580 ns, latest at g_bank\[0\].u_sram.addr_q\[8\]$_DFF_PN0_/RESET_B
    pass reset: depth 9 within 9

On the release database it failed twice. With no levels recorded it stopped
with ``FAIL reset: the database records no levels of a reset tree``, and with
``RESET_DEPTH_LIMIT=4`` (its 3 levels and the port's buffer) it stopped with
``FAIL reset: depth 26 exceeds 4``.

At the top
----------

The top was laid out again on the new slice views (``make slice-views
top-final top-flat``), and flat timing met in every mode and corner, with
+0.633 ns of setup at the slow corner and +0.068 ns of hold at the fast one.
In a flat session of the functional mode, the worst recovery path into a
slice runs from ``u_band0.slice_rst_n`` through an inverter, the
``test_mode`` multiplexer, an ``sg13g2_inv_8`` and one top buffer to
``u_slice0/rst_n``, then through the port's buffer and the 8 tree levels to
``u_slice0/g_bank[1].u_sram.dout[46]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Kept tree
   * - Buffers inside the slice
     - 26
     - 9
   * - Recovery slack into ``u_slice0``, slow corner (ns)
     - +2.878
     - +5.043
   * - Recovery slack into ``u_slice1`` to ``u_slice3``, slow corner (ns)
     - +3.404 to +3.706
     - +5.875 to +5.925
   * - Removal slack into the slices, fast corner (ns)
     - not measured
     - +0.651 to +0.904

These come from the flat session of ``make top-flat`` with the slices'
final netlists and parasitics, queried with ``report_checks -through`` each
slice's ``rst_n`` pin. The release column was taken from the release
build's top and slices in the same way.

Open
----

Placement repair still reports 7 upper tree nets as open to crosstalk
(RSZ-9971, up to 0.74 of the supply on ``reset_tree_4_53006``), which the
marks leave as they are. The repair on extracted parasitics reports none,
and sign-off has no noise check. Hold at sign-off fell from +0.092 to
+0.079 ns at the fast corner, from ``g_bank[3].u_sram.din_q[47]`` into its
SRAM, a path that the tree does not touch.

The whole sign-off was not run at either level, nor the top's GDS, its own
sign-off groups or the netlist checks. The ``record`` and ``rebuilt`` checks
will fail until the figures and the committed hand-off views are brought up
to date from a full build.
