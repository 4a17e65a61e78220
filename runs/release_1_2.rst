Release 1.2: decap, spares and the slice's timing context
=========================================================

Release 1.2 adds decoupling capacitance and spare cells to both layouts, keeps
the slice's reset tree through the repairs, and reads the same Liberty and
parasitics in flat timing as in sign-off. The RTL, the ports, the bench and
both outlines are those of release 1.1. The figures below come from one ``make
signoff`` from a clean checkout of commit b2af837 with an empty build folder at
``THREADS=4``, which ran the whole sign-off of each level with ``--record``;
the release 1.1 figures come from the same command on commit 87cd628.

Changes
-------

* Decap. Both levels place ``sg13g2_decap_8`` and ``sg13g2_decap_4`` ahead of
  detailed routing, fixed, two sites away from the logic, and fill what is
  left with plain fill after routing. The slice takes decap in every free row
  outside its four bank bands, and the top in the rows over its band. The
  amount is derived in the specification (Grid and IR drop), and the decap
  record gives the first layouts and why the bank bands stay free.
* Spares. Ten groups a slice and eighteen at the top, each with ten cells
  (two ties, two inverters, NAND2, NOR2, AOI21, MUX2, a buffer and a reset
  flop), are made after the first global placement under ``dont_touch``, with
  inputs on their group's ties and outputs open. The spares record gives the
  details, and the integration notes list the groups and the steps of a
  metal-only change.
* Reset tree. The slice's ``rst_n`` tree is built by location and wire length
  and kept through every later stage. Every reset pin lies 9 buffers from the
  port, where release 1.1 had 8 to 26 (record Slice reset tree kept through
  the repairs).
* Timing context. Flat timing, the top's flow and its hand-off checks read
  the stock flow's Liberty, as sign-off does, and each level's final
  parasitics are extracted from its DEF as sign-off extracts them. Flat timing
  of paths inside the slices now equals the slice's sign-off (record Slice
  timing alone and in the top).
* The top's repair on extracted parasitics runs as an incremental route with
  the standard repair commands and keeps the decap in place.

Before and after
----------------

Slack is the sign-off's worst of every mode at the named corner, in ns. Cells
are sign-off's placed cells, which leave out fill and decap. Utilization is
sign-off's, standard cells and macros over the core, as the specification
defines it; the figures with decap add the decap area. Drops are sign-off's at
the power of the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - Setup slack, slow / fast
     - +0.841 / +2.972
     - +1.324 / +3.579
     - +1.276 / +3.492
     - +1.175 / +3.437
   * - Hold slack, slow / fast
     - +0.223 / +0.092
     - +0.264 / +0.089
     - +0.400 / +0.116
     - +0.406 / +0.120
   * - Flat timing, setup slow / hold fast
     - 
     - 
     - +0.320 / +0.078
     - +1.324 / +0.089
   * - Reset depth, port to pin (buffers)
     - 8 to 26
     - 9 to 9
     - 
     - 
   * - Reset insertion delay, slow corner (ns)
     - 1.294 to 3.224
     - 1.268 to 1.597
     - 
     - 
   * - Recovery slack, slow corner (ns)
     - +0.841
     - +2.467
     - 
     - 
   * - Cells after synthesis
     - 6,302
     - 6,302
     - 13,867
     - 13,879
   * - Placed cells with spares, without
     - 9,548
     - 9,212, 9,112
     - 18,442
     - 18,567, 18,387
   * - Decap cells, capacitance (estimate)
     - none
     - 64,751, 3.07 nF
     - none
     - 28,558, 1.31 nF
   * - Utilization, without spares and decap
     - 53.9%
     - 53.88%
     - 81.2%
     - 81.23%
   * - Utilization with spares, and with decap too
     - 
     - 53.93%, 89.2%
     - 
     - 81.25%, 84.2%
   * - Power in the transform window (mW)
     - 51.7
     - 51.5
     - 227.8
     - 226.3
   * - Leakage, typical corner (uW)
     - 5.5
     - 56
     - 4.0
     - 25
   * - Static drop, ``VDD``
     - 
     - 
     - 0.151%
     - 0.148%
   * - Static drop, ``VDD_SW``
     - 0.073%
     - 0.088%
     - 0.395%
     - 0.392%
   * - Static drop, ``VSS``
     - 0.104%
     - 0.094%
     - 0.342%
     - 0.340%
   * - DRC markers (kit deck), LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - Global-route overflow before detailed routing
     - 0
     - 0
     - 0
     - 0
   * - ``make signoff``, clean checkout, 15 cores
     - 45 minutes for both levels
     - 49 minutes
     - 
     - 

At 1.25 times the measured power the drops become ``VDD`` 0.19%, ``VDD_SW``
0.60% and ``VSS`` 0.54%, with both levels' drops added, against the
limit of 2%. Static drop is linear in current, so these follow from the
measured drops and were not run at 1.25 times.

Both whole sign-off runs of the build ended in SIGNOFF PASS, and ``signoff
run --release`` then passed at both levels on the same build, 32 checks each
(report excerpts in ``slice/signoff_hdm_slice.txt``, ``top/signoff_hdm_top.txt``
and ``release.txt``). A first clean build, of commit 4c9cd41, passed at the
slice and failed the top's ``rebuilt`` check on 13 of its views. Those views
had been written from a working build whose top stages had not rerun when the
slice's timing views changed, since only the floorplan and the clock tree
stage held the views in their stamps. Every top stage now holds them, and the
views were taken from the clean build, which the build of b2af837 then
reproduced.

The slice has 336 fewer placed cells than in release 1.1, with the 100
spares included, because the kept reset tree holds 346 buffers where the
repaired one held 549, and the placement repair no longer buffers the reset
nets against crosstalk. Its worst setup is now lane 0's sum (+1.324 ns),
since recovery rose from +0.841 to more than +2.4 ns. The slice's port skew at
the slow corner rose from 0.250 to 0.393 ns, against the limit of 0.5 ns, and
its worst hold fell from +0.092 to +0.089 ns on an SRAM input.

Not run or not checked
----------------------

* The drop at 1.25 times the power was scaled, not run.
* The decap capacitance is an estimate from gate area and oxide thickness,
  not extracted or measured. The rail's in-rush on ``VDD_SW`` counts only the
  decap.
* No metal-only change was carried out on these layouts, so the steps in the
  integration notes are untried.
* The kit's extra DRC rules at the top, and density and fill at both levels,
  remain the chip's, as in 1.1.
