Slice timing alone and in the top
=================================

In the release 1.1 build, flat timing of the whole die read the worst setup
slack of lane 0's sum in slice 0 (``u_gather.word0[1]`` to
``u_butterfly.sum[31]``) as +0.320 ns at the slow corner, while the slice's
own sign-off read the same path as +0.879 ns. Flat fast-corner hold inside the
slices was +0.078 ns against the slice's +0.092 ns. The path starts and ends
inside the slice, so the top's clock tree cancels up to the point where launch
and capture part, and both runs apply the same 5% early and late derates.

Both reports of the path are kept here with the clock expanded:
``slice_signoff_1.1.rpt`` (sign-off of the slice, func mode, slow corner),
``flat_1.1.rpt`` (flat timing of the release build) and
``flat_1.1_stock_liberty.rpt`` (flat timing of the same build with the first
cause removed).

Terms that differ
-----------------

The path was split into its terms, in ns, at the slow corner. The clock term
is launch latency less capture latency less the reconvergence credit.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock term
     - Clock to Q
     - Data path
     - Setup time
     - Slack
   * - Slice sign-off
     - 0.023
     - 0.436
     - 8.085
     - 0.339
     - +0.879
   * - Flat, release 1.1
     - 0.069
     - 0.452
     - 8.595
     - 0.343
     - +0.320
   * - Flat, stock flow's Liberty, router's parasitics
     - 0.025
     - 0.443
     - 8.191
     - 0.340
     - +0.771
   * - Flat, stock flow's Liberty, sign-off's parasitics
     - 0.023
     - 0.436
     - 8.086
     - 0.339
     - +0.879

Two inputs of the flat run differed from sign-off's, and together they make
up the whole 0.559 ns.

* Cell library (0.451 ns). Flat timing read the cell Liberty from the kit's
  own folder, revision 0.1.4. The slice flow and sign-off read the stock
  flow's copy, revision 0.1.3, whose delays are up to 19 ps lower on each of
  the 46 cells of the data path (0.406 ns in all, clock to Q 0.452 against
  0.443 ns), 0.044 ns lower on the clock term and 3 ps lower in setup time.
  The top's own flow, its interim abstract and the hand-off view checks read
  the kit's copy too.
* Parasitics (0.108 ns). Flat timing read the slice's parasitics from the
  router's extraction in the final stage. Sign-off extracts the same DEF with
  OpenROAD's extractor, the same rules and the same cut resistances, and gets
  about 1% less capacitance in total (177.5 against 179.3 pF over 9,838
  nets). The 1 to 5 ps per cell on the chain add up to 0.105 ns of data path.

The slew at the slice's ``clk`` pin, the derates, the setup time of the
capture flop and the clock's common path explain less than 5 ps. The flat run
was therefore the one in error, and the slice's constraints were not changed.
The hold difference has the same two causes: on sign-off's Liberty and
parasitics the flat fast hold inside the slices is +0.092 ns, as in the
slice's sign-off.

Correction
----------

Flat timing, the top's flow and the hand-off checks now read the stock flow's
Liberty, which sign-off reads. Each level's final parasitics are extracted by
OpenROAD from the final DEF in a session of their own, and the slice's slow
file then equals sign-off's net for net. Flat timing also reports the worst
setup and hold of paths that start and end inside one slice, to compare with
the slice's sign-off.

On the release 1.1 slice with the rebuilt top, every mode and corner of flat
timing inside the slices equals the slice's sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Slice sign-off setup
     - Flat setup inside
     - Slice sign-off hold
     - Flat hold inside
   * - func
     - slow
     - +0.879
     - +0.879
     - +0.223
     - +0.223
   * - func
     - fast
     - +5.871
     - +5.871
     - +0.092
     - +0.092
   * - shift
     - slow
     - +30.353
     - +30.353
     - +0.223
     - +0.223
   * - shift
     - fast
     - +35.345
     - +35.345
     - +0.092
     - +0.092

The top rebuilt on the stock flow's Liberty passed sign-off's slack, electrical
and clocks checks (setup +1.449 ns, hold +0.119 ns, against +1.276 and
+0.116 ns in release 1.1).

In the release 1.2 build (clean checkout of b2af837), with decap, spares and
the kept reset tree, flat timing inside the slices reads within 1 ps of the
slice's sign-off in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Slice sign-off setup
     - Flat setup inside
     - Slice sign-off hold
     - Flat hold inside
   * - func
     - slow
     - +1.324
     - +1.324
     - +0.264
     - +0.264
   * - func
     - fast
     - +6.046
     - +6.046
     - +0.089
     - +0.089
   * - shift
     - slow
     - +30.798
     - +30.797
     - +0.264
     - +0.264
   * - shift
     - fast
     - +35.520
     - +35.520
     - +0.089
     - +0.089

Not done
--------

The kit's later Liberty revision was not used for any sign-off figure. Which
revision matches silicon better was not judged.
