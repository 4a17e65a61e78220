Decap in both levels
====================

Release 1.1 filled both layouts with plain fill only, because decap cells laid
after detailed routing had broken the kit's rule M1.b. The decap cells are now
placed in the routing stage ahead of ``detailed_route`` (``flow/slice/decap.tcl``
and ``flow/top/decap.tcl``), so the router sees their Metal1. Plain fill still
takes the sites that are left after routing. The amount and the estimate of
each cell's capacitance are derived in the specification (Grid and IR drop).

The repair stages on extracted parasitics used ``remove_fillers``, which takes
every spacer cell, and the decap cells are spacers in the kit's LEF. Both now
remove only the plain fill.

Both levels were rebuilt from the RTL on the release 1.1 sources with the decap
in: ``make slice-final``, ``make slice-views``, then ``make top-final top-gds``,
all at ``THREADS=4``. The slice settings changed, and every slice stamp holds
them, so the slice was synthesized again (6,306 cells).

::

    5_3_fill.log (slice)
    decap: sg13g2_decap_8    32217
    decap: sg13g2_decap_4     1156
    decap: capacitance 1574.2 pF (estimate), area 417571 um2, leakage 25.95 uW at typ_1p20V_25C
    decap: 0 supply pins off VDD_SW and VSS

    5_2_route.log (top)
    decap: 28631 cells, 1306.1 pF estimated, 60% of the free sites in the boxes
    decap: 0 supply pins off VDD and VSS

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Source
   * - ``sg13g2_decap_8``, ``sg13g2_decap_4``
     - 32,217 and 1,156
     - 25,790 and 2,841
     - ``make slice-check-decap``, ``make top-check-decap``
   * - Decap capacitance (estimate)
     - 1.57 nF on ``VDD_SW``
     - 1.31 nF on ``VDD``
     - same
   * - Leakage added, typ_1p20V_25C
     - 26.0 uW
     - 21.5 uW
     - same
   * - Router markers after detailed routing
     - 0
     - 0
     - ``5_3_fill.log``, ``5_2_route.log``
   * - Keep-out
     - 
     - empty, 0 cells, rows or shapes
     - ``make top-check-final``
   * - Setup and hold in the flow, final layout
     - +0.764 and +0.127 ns (release 1.1: +0.771 and +0.100)
     - +1.316 ns slow, -0.004 ns hold fast (release 1.1: +1.103, +0.095)
     - ``6_final.log``, ``final.log``
   * - Sign-off setup and hold, worst of every mode and corner
     - +0.845 and +0.122 ns (release 1.1: +0.841 and +0.092)
     - +1.522 and +0.133 ns (release 1.1: +1.276 and +0.116)
     - ``signoff run ... --only placement,slack,electrical,drc,lvs -j 4``
   * - Sign-off slack, electrical, placement
     - PASS (42, 19 and 3 items)
     - PASS (69, 28 and 3 items)
     - same
   * - DRC, no waiver
     - PASS (3 items, 0 markers; density not checked)
     - not finished when this was recorded
     - same
   * - LVS
     - PASS (10 items; the SRAMs are black boxes)
     - not finished when this was recorded
     - same
   * - Slice utilization as in release 1.1, cells and macros over the core
     - 53.9% (187,370 um2 of cells, decap and fill not counted)
     - 
     - sign-off placement figures
   * - Slice utilization with the decap counted
     - 72.0% (417,571 um2 of decap added)
     - 
     - same, with ``make slice-check-decap``

The slice's sign-off run wrote its folder to ``build/so_slice_decap`` (the
build link's target), and the top's to ``build/so_top_decap``. Sign-off counts
``cell_area_um2`` without spacer cells, so the utilization of the
specification is measured as before and the decap leaves it at 53.9%.

Open
----

* The top's fast-corner hold in the flow is -0.004 ns after the repair on the
  extracted layout, while sign-off reads +0.133 ns. That repair's first round
  was undone by the tool with DPL-0002 (a gap of one site between two input
  buffers at the core's south-west corner, outside the decap boxes), and
  release 1.1 did not run it, because its hold was +0.095 ns.
* The top's DRC and LVS had not finished when this was recorded.
* The slice's decap (1.57 nF) is less than the 3.4 nF that one cycle's charge
  needs within 120 mV, because the rows beside the macros and over the named
  units hold no more. The top's is 1.31 nF against 1.4 nF, since each gap is
  filled to a whole number of cells.
* The committed hand-off views in ``views/`` are those of release 1.1. They
  were not written again from this layout, so sign-off's ``rebuilt`` check
  will fail until ``make update-views`` is run. Flat timing, the netlist
  checks, the stricter antenna deck, the power and drop runs and the whole
  sign-off were not run on this build.

Fixed decap, free bank bands
----------------------------

With the spares and the kept reset tree merged in, the slice's repair on
extracted parasitics added 339 hold buffers at the SRAM inputs, in bank bands
that the decap had filled. The decap was placed as movable, so the repair's
legalization moved it and the logic around it:

::

    5_4_eco.log (slice)
    [WARNING DPL-9537] On the routed layout 27520 cell(s) moved over 12 rows, DECAP_20386 by 755.6 um, since no place was free nearer.
    worst slack max 1.217     (before the repair)
    worst slack max -0.826    (after it)

The decap is now laid as fixed, and the slice's bank bands take none. Every
other free row of the slice takes decap, two sites away from the logic, since
the rows beside the macros and over the named units alone held only 0.91 nF.
The top's repair on extracted parasitics was undone by the tool itself
(DPL-0002 above), because its refill found only decap cells for gaps of one
to three sites. It now runs as an incremental route with the standard repair
commands, as the slice's does, and takes out only the plain fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - ``sg13g2_decap_8``, ``sg13g2_decap_4``
     - 63,303 and 1,448
     - 25,897 and 2,656
   * - Decap capacitance (estimate)
     - 3.07 nF
     - 1.31 nF
   * - Leakage added, typical / fast
     - 51 / 188 uW
     - 22 / 80 uW
   * - Setup and hold in the flow, final layout
     - +1.324 and +0.089 ns
     - +1.191 and +0.124 ns (router's extraction)

The figures of the release build are in the release record.
