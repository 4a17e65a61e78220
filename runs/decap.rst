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

Decap to the derived amount
---------------------------

Release 1.2 placed 3.07 nF in a slice and 1.31 nF at the top, against the
3.4 and 1.4 nF of the specification (Grid and IR drop). ``make
slice-decap-sites`` on the release 1.2 slice counted where the room was left
after the final stage. The bank bands hold 133,903 row sites, of which 28,478
carry logic and 105,425 (79%) were plain fill. Outside the bands only 17,691
sites were free, all in runs of one to seven sites beside the logic (the two
kept sites on each side and gaps too short for a decap cell). So the rows
outside the bands are full at 3.08 nF, and fewer kept sites could add at most
0.12 nF there, while the bands held about 0.72 nF of unused room. The repair
on extracted parasitics needs little of it: on the kit's views it adds 96 hold
buffers and 7 other buffers (100 of them ``sg13g2_buf_1``, about 420 sites in
all) and moves 21 placed cells.

::

    decap_sites.rpt (release 1.2 slice)
    sites: logic  band      28478
    sites: decap  band          0
    sites: fill   band     105425
    sites: fill   other     17691

At the top the shortfall was rounding. Each gap was filled to its share and
then cut down to whole cells of seven or four sites, which lost up to three
sites a gap. The band's units alone hold about 2.3 nF of room, and the top's
rows 958,000 free sites in all.

The slice now places the rest of its target in the bank bands, as the same
share of every gap there, laid from the gap's left end, so that every gap near
an SRAM input keeps a free part for the hold buffers. ``place_decap`` raises
its share until the whole cells reach the target, which closes the top's gap
in the band's units without moving any decap away from the current. The
targets themselves were rounded down in the specification: 0.414 nC within
120 mV takes 3.45 nF, and the top's 0.168 nC takes 1.40 nF, so the flows now
aim at 3.46 and 1.41 nF. The decap check fails where the final layout, counted
after the repair on extracted parasitics, has less than the target. It failed
on the release 1.2 layouts (3073.3 pF against 3400, 1306.2 pF against 1400)
before any layout change.

::

    5_3_fill.log (slice)
    decap: 64780 cells, 3076.0 pF estimated, 100% of the free sites in the boxes
    decap: 8160 cells, 384.0 pF estimated, 60% of the free sites in the boxes
    5_2_route.log (top)
    decap: 30737 cells, 1410.1 pF estimated, 62% of the free sites in the boxes
    make slice-check-decap top-check-decap
    PASS decap: 72940 cells, 3460.0 pF of the 3460 pF needed, all on VDD_SW and VSS
    PASS decap: 30737 cells, 1410.1 pF of the 1410 pF needed, all on VDD and VSS

Other ways were weighed and not taken. The repair on extracted parasitics
already runs after two hold repairs in the placement and tree stages and adds
about 100 cells, so running hold repair again before the decap would free
little. Letting that repair take out decap where it needs room was not
needed, since no gap in the bands is full. Extending the top's decap to every
free row would have spread the same amount thinner, away from the band's
current. The keep-out stays empty (``make top-check-final``).

The first column is the release 1.2 build (clean checkout of b2af837, stock
views). The other two are built on the kit's views at ``THREADS=4``: the
middle one from main at 91d687a, whose decap is placed as in release 1.2, in
a work tree of its own, and the last from 911dee2 (``make slice-final
slice-views slice-clocks``, ``make top-final top-gds``). Slack is sign-off's
worst of every mode at the named corner, from ``signoff run ... --only
placement,slack,electrical,clocks -j 4``, and DRC and LVS from ``--only
drc,lvs -j 4``. Utilization is sign-off's, cells with the spares and macros
over the core, and then with the decap area added. Moved cells are placed
cells whose origin differs between the filled layout and the final one, which
includes the bank cells that the repair pulls into their bands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2
     - Slice, kit, as 1.2
     - Slice, kit, now
     - Top 1.2
     - Top, kit, as 1.2
     - Top, kit, now
   * - ``sg13g2_decap_8``, ``sg13g2_decap_4``
     - 63,303, 1,448
     - 63,385, 1,395
     - 71,227, 1,713
     - 25,865, 2,693
     - 26,094, 2,673
     - 28,016, 2,721
   * - Decap capacitance (estimate)
     - 3.07 nF
     - 3.08 nF
     - 3.46 nF
     - 1.31 nF
     - 1.32 nF
     - 1.41 nF
   * - Share of the free sites filled in the bank bands, or at the top in the band's units
     - none
     - none
     - 60%
     - 60%
     - 59%
     - 62%
   * - Leakage added, typical / fast (uW)
     - 51 / 188
     - 51 / 188
     - 57 / 212
     - 22 / 80
     - 22 / 81
     - 23 / 86
   * - Repair on extracted parasitics: hold buffers, other buffers
     - 60, 3
     - 96, 7
     - 96, 7
     - 86, 0
     - 45, 0
     - 48, 0
   * - Same repair: placed cells moved, largest move
     - 18, 413.2 um
     - 19, 11.4 um
     - 21, 13.9 um
     - none by the legalizer
     - none by the legalizer
     - none by the legalizer
   * - Setup slack, slow / fast
     - +1.324 / +3.579
     - +1.270 / +3.509
     - +1.270 / +3.509
     - +1.175 / +3.437
     - +0.938 / +3.384
     - +0.981 / +3.384
   * - Hold slack, slow / fast
     - +0.264 / +0.089
     - +0.264 / +0.096
     - +0.249 / +0.092
     - +0.406 / +0.120
     - +0.382 / +0.114
     - +0.354 / +0.115
   * - Utilization, without and with decap
     - 53.93%, 89.2%
     - 54.13%, 89.5%
     - 54.13%, 93.9%
     - 81.25%, 84.2%
     - 81.24%, 84.2%
     - 81.23%, 84.4%
   * - DRC markers (kit deck, no waiver), LVS
     - 0, clean
     - not run
     - 0, clean
     - 0, clean
     - not run
     - 0, clean

The decap in the bank bands costs the slice no setup and 4 ps of hold at the
fast corner. The repair on extracted parasitics adds the same 103 cells with
decap in the bands as without, and the legalizer moves them at most 13.9 um
(11.4 um without). The kit's views cost the slice 0.055 ns of setup against
release 1.2. The top's setup fell to about +0.95 ns with the kit's views in
both arrangements. Its placement already read 1.65 and 1.74 ns against 1.96 ns
in release 1.2, and the decap is placed only after global routing, so it plays
no part in that. ``make top-flat`` on the new layouts met every mode and
corner: setup +1.161 ns slow and hold +0.092 ns fast, and inside the slices
+1.269 and +0.092 ns, equal to the slice's own sign-off.

The sign-off runs of the new layouts wrote ``so_slice_final_timing``,
``so_slice_final_drclvs``, ``so_top_final_timing`` and ``so_top_final_drclvs``
under the build link's target, and those of main's arrangement
``so_slice_base_timing`` and ``so_top_base_timing2``. The slice's DRC ran the
kit's 862 rules with its extra rules, the top's 590 rules without them, as in
release 1.2.

After these runs main's spare diodes (four unconnected ``sg13g2_antennanp`` in
every spare group) were merged, and both levels were built again from
09b8908 in the same way. Its sign-off runs wrote the ``so_*_merged_*``
folders. The decap reaches its targets as before, and the repair still adds
only buffers in free sites and leaves every decap cell in place (72,959
before and after it).

::

    make slice-check-decap top-check-decap (09b8908)
    PASS decap: 72959 cells, 3460.6 pF of the 3460 pF needed, all on VDD_SW and VSS
    PASS decap: 30829 cells, 1412.8 pF of the 1410 pF needed, all on VDD and VSS

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Decap cells, capacitance (estimate)
     - 72,959, 3.46 nF (60% of the bands' free sites)
     - 30,829, 1.41 nF (71% in the band's units)
   * - Repair on extracted parasitics: hold buffers, placed cells moved, largest move
     - 89, 11, 12.2 um
     - 54, none by the legalizer
   * - Setup slack, slow / fast
     - +1.097 / +3.509
     - +0.983 / +3.356
   * - Hold slack, slow / fast
     - +0.264 / +0.089
     - +0.370 / +0.114
   * - Utilization, without and with decap
     - 54.13%, 93.9%
     - 81.24%, 84.4%
   * - DRC markers (kit deck, no waiver), LVS
     - 0 (862 rules), clean
     - 0 (590 rules), clean

The slice's setup fell from +1.270 to +1.097 ns with the diodes. The same
sources with the slice's decap placed as in release 1.2 read the same +1.097
ns in the flow's final report (hold +0.091 against +0.092 ns), so the change
comes with the diodes' placement and not with the decap. ``make top-flat`` met
every mode and corner, setup +1.097 ns slow and hold +0.092 ns fast, the same
inside the slices. The slice's own sign-off reads 3 ps less hold (+0.089 ns),
which was not looked into. That 3 ps is an input port path
(``in_row[3]`` to ``in_row_q[3]``, +0.0886 ns) under the slice's port budget,
which flat timing replaces by the top's real drivers. The slice's worst
internal hold path (``g_bank[1].u_sram.din_q[55]`` into its SRAM, +0.0917 ns)
equals flat timing's +0.092 ns.

Release build
~~~~~~~~~~~~~

The whole sign-off of the first clean build on the kit's views measured the
slice's power in the transform window at 52.3 mW, where the targets had taken
release 1.1's 51.7 mW. A cycle then takes 0.419 nC, which needs 3.49 nF
within 120 mV, so the slice's target was raised to 3.52 nF, about 1% above
(specification, Grid and IR drop). The bank bands take 69% of their free
sites where they took 60%, and the slice's slack did not move (setup
+1.097 ns, hold +0.089 ns). The release 1.3 record gives the final figures.

Not run or open
~~~~~~~~~~~~~~~

* The whole sign-off, the power and drop runs, the netlist checks, the
  stricter antenna deck and the release runs were not run on these layouts.
  The committed hand-off views in ``views/`` are not written again, so
  sign-off's ``rebuilt`` check will fail until ``make update-views`` is run.
* The targets rest on the window's power of release 1.1 (51.7 and 227.8 mW).
  The power of the kit-view layouts was not measured.
* The capacitance is an estimate from gate area and oxide thickness. The
  capacitance of the logic and SRAM arrays that do not switch is not counted.
* The repair on extracted parasitics reads setup 0.65 ns after its edits in
  its own session on the slice, where the final extraction from the DEF and
  sign-off read +1.27 ns. Main's arrangement shows the same (0.64 ns), and the
  cause was not looked into.
* Of sign-off's timing group only placement, slack, electrical and clocks
  were run. Its corners, parasitics, sdc, constrained and exceptions checks
  were not.
* The DRC of the middle columns' layouts was not run.
