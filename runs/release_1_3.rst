Release 1.3: the kit's views
============================

Release 1.3 is built and signed off on the kit's own cell and SRAM views
(standard-cell Liberty revision 0.1.4), where release 1.2 was built and timed
on the stock flow's copy (revision 0.1.3). It also brings both levels' decap
to the derived amount, adds four spare diodes to every spare group, and
corrects the metal-only steps. The RTL, the ports, the bench and both
outlines are those of release 1.2. The figures below come from one ``make
signoff`` from a clean checkout of commit 4c25751 with an empty build folder
at ``THREADS=4``, which ran the whole sign-off of each level with
``--record``; the release 1.2 figures come from the same command on commit
b2af837.

Changes
-------

* View set. Synthesis, every layout stage, the timing views and abstracts,
  flat timing, the hand-off views and their checks and the netlist checks
  read the kit's views, named by one make variable (``VIEW_SET``). Every
  Liberty read is logged, and ``flow/check_liberty.py``, run by both levels'
  final stages and by flat timing, fails a build in which two stages read
  different files for one view, a read falls outside the set, a script names
  a Liberty folder or calls ``read_liberty`` itself, or sign-off's corners
  name another file. It failed on a mixed log, on an empty one and on the
  release 1.2 sources. Sign-off's configurations name the kit's Liberty at
  all three corners and the kit's SRAM Liberty by corner. The slice is laid
  out on the kit's technology LEF, as the top was, and the macro-pin entry
  for ``A_DOUT`` is gone, because the kit's SRAM view gives its 0.064 pF
  limit (record Kit views against the stock flow's copy).
* Decap. The slice fills its rows outside the bank bands as before and puts
  the rest of its target into the bands, as the same share of every free gap,
  laid from the gap's left end. Both levels raise that share until whole
  cells reach the target. The targets follow from release 1.3's own power in
  the transform window (record Decap in both levels, specification Grid and
  IR drop).
* Spare diodes. Every spare group holds four unconnected ``sg13g2_antennanp``
  cells, which the spare check holds open and out of the chains.
* Metal-only steps. The integration notes tie a spare diode or route a jumper
  where a touched net breaks the antenna rule, in place of antenna repair, and
  name ``frozen`` with ``keep = ["base_layers"]`` as the proof (record
  Metal-only change trial).

The library apart from the layout
---------------------------------

The release 1.2 layouts were first timed on the kit's Liberty with nothing
else changed (record Release 1.2 on the kit's views). The middle columns
give that run, so each change splits into what the library moved and what
the rebuild recovered. Slack is sign-off's worst of every mode at the named
corner, in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, stock Liberty
     - 1.2 layout, kit Liberty
     - 1.3, rebuilt on the kit's views
   * - Slice setup, slow / fast
     - +1.324 / +3.579
     - +0.910 / +3.522
     - +1.097 / +3.508
   * - Slice hold, slow / fast
     - +0.264 / +0.089
     - +0.203 / +0.069
     - +0.264 / +0.089
   * - Top setup, slow / fast
     - +1.175 / +3.437
     - +1.020 / +3.346
     - +1.395 / +3.511
   * - Top hold, slow / fast
     - +0.406 / +0.120
     - +0.382 / +0.096
     - +0.361 / +0.114
   * - Flat, setup slow / hold fast inside the slices
     - +1.324 / +0.089
     - +0.910 / +0.069
     - +1.097 / +0.092
   * - Flat, hold fast from the spectra / scan inputs
     - +0.312 / +0.339
     - +0.264 / +0.284
     - +0.357 / +0.360

The library took 0.414 ns of the slice's setup, through the pins'
capacitance ranges, and the rebuild, whose repairs time on the same library,
won back 0.187 ns of it. The slice's hold came back to release 1.2's figure
after the hold repairs, which see the same lower bound. The top's setup rose
0.375 ns above the library-only run. Its synthesis on the kit's Liberty gave
219 fewer cells, and its placement differs from release 1.2's throughout. Flat timing inside the
slices equals the slice's own sign-off within 1 ps on paths between
registers (setup +1.0967 against +1.0974 ns, hold +0.0916 against +0.0917 ns
fast and +0.2646 against +0.2641 ns slow, read at four digits). The slice's
worst hold, +0.0886 ns, is an input port path under its port budget, which
flat timing replaces by the top's drivers.

Before and after
----------------

Cells are sign-off's placed cells, which leave out fill and decap. Utilization
is sign-off's, standard cells and macros over the core; the figures with decap
add the decap area. Drops are sign-off's at the power of the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - Setup slack, slow / fast
     - +1.324 / +3.579
     - +1.097 / +3.508
     - +1.175 / +3.437
     - +1.395 / +3.511
   * - Hold slack, slow / fast
     - +0.264 / +0.089
     - +0.264 / +0.089
     - +0.406 / +0.120
     - +0.361 / +0.114
   * - Shift setup, slow
     - +26.617
     - +26.604
     - +2.827
     - +2.413
   * - Flat timing, setup slow / hold fast
     - 
     - 
     - +1.324 / +0.089
     - +1.097 / +0.092
   * - Cells after synthesis
     - 6,302
     - 6,326
     - 13,879
     - 13,660
   * - Placed cells with spares, without
     - 9,212, 9,112
     - 9,573, 9,433
     - 18,567, 18,387
     - 18,073, 17,821
   * - Decap cells, capacitance (estimate)
     - 64,751, 3.07 nF
     - 74,210, 3.52 nF
     - 28,558, 1.31 nF
     - 30,759, 1.41 nF
   * - Decap target from a cycle's charge at 120 mV
     - 3.4 nF
     - 3.49 nF
     - 1.4 nF
     - 1.39 nF
   * - Utilization, without spares and decap
     - 53.88%
     - 54.06%
     - 81.23%
     - 81.17%
   * - Utilization with spares, and with decap too
     - 53.93%, 89.2%
     - 54.13%, 94.6%
     - 81.25%, 84.2%
     - 81.19%, 84.3%
   * - Power in the transform window (mW)
     - 51.5
     - 52.3
     - 226.3
     - 230.0
   * - Leakage, typical corner (uW)
     - 56
     - 64
     - 25
     - 27
   * - Static drop, ``VDD``
     - 
     - 
     - 0.148%
     - 0.153%
   * - Static drop, ``VDD_SW``
     - 0.088%
     - 0.109%
     - 0.392%
     - 0.398%
   * - Static drop, ``VSS``
     - 0.094%
     - 0.084%
     - 0.340%
     - 0.345%
   * - Clock-pin slew, typical (ps)
     - 122.0
     - 105.1
     - 106.9
     - 110.4
   * - Slice port skew, slow (ns)
     - 0.393
     - 0.121
     - 
     - 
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
     - 49 minutes for both levels
     - 52 minutes
     - 
     - 

At 1.25 times the measured power the drops become ``VDD`` 0.19%, ``VDD_SW``
0.63% and ``VSS`` 0.54%, with both levels' drops added, against the limit of
2%. Static drop is linear in current, so these follow from the measured drops
and were not run at 1.25 times.

Both whole sign-off runs of the build ended in SIGNOFF PASS, and ``signoff
run --release`` then passed at both levels on the same build (report excerpts
in ``slice/signoff_hdm_slice.txt``, ``top/signoff_hdm_top.txt`` and
``release.txt``). A first clean build, of commit a654336, also passed the
whole sign-off at both levels, with the slice's decap at 3.46 nF. Its power
run read 52.3 mW for a slice, above the 51.7 mW of release 1.1 from which
the target had been derived, so the target was raised to 3.52 nF and the
build was stopped during its netlist checks. The views of the release build
came from a build of the same sources in another work tree, which the
release build reproduced.

Raising the slice's band share from 60 to 69% changed neither its slack nor
its power (+1.097 ns and 52.3 mW in both builds). The slice's port skew fell
from 0.393 to 0.121 ns and its clock slew from 122.0 to 105.1 ps. The top's
worst shift-mode path is still the bounded path from ``rst_n`` into the
merge FIFOs, which fell from +2.827 to +2.413 ns.

Not run or not checked
----------------------

* The drop at 1.25 times the power was scaled, not run.
* The decap capacitance is an estimate from gate area and oxide thickness,
  not extracted or measured. The switch's in-rush counts only the decap.
* The metal-only steps were tried on copies of the release 1.2 layouts, not
  on these, and needed neither a spare diode nor a jumper.
* The kit's extra DRC rules at the top, and density and fill at both levels,
  remain the chip's, as in 1.2.
