Runs
====

Each row is a run of the flow or of the sign-off command that decided
something. Slack is in ns at the slow corner for setup (WNS, TNS) and at the
fast corner for hold, from the named source; overflow is the global router's,
in tracks; DRC is the count of the kit's deck at sign-off, or the router's own
markers where no sign-off ran. Records of the runs are in the files named.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - slice
     - first synthesis, LANES 1 and 2
     - synthesis
     - -0.66
     - not read
     - not run
     - not run
     - not run
     - 133,785 um2 of cells
     - first_synthesis.rst
   * - top
     - first synthesis
     - synthesis
     - met
     - 0
     - not run
     - not run
     - not run
     - 237,295 um2 of cells
     - first_synthesis.rst
   * - slice
     - placement, ideal clocks
     - placement
     - +1.189
     - 0
     - not run
     - 144, then 41, 1, 0
     - not run
     - 53.0% utilization
     - slice_global_route.rst
   * - top
     - placement on the interim abstract, ideal clocks
     - global route
     - +1.79
     - 0
     - +0.40
     - 0
     - not run
     - 244,838 um2 of cells
     - top/layout.rst
   * - slice
     - clock tree from the port
     - clock tree
     - not judged
     - not judged
     - 715 hold cells
     - 1,820
     - not run
     - 
     - slice/clock_tree_and_route.rst
   * - slice
     - first whole sign-off
     - sign-off, FAIL (structure, electrical, clocks)
     - +0.608
     - 0
     - +0.092
     - 189 at detailed routing's start
     - 0
     - 53.7% utilization
     - slice/clock_tree_and_route.rst
   * - slice
     - third whole sign-off, then with --record
     - SIGNOFF PASS
     - +0.885
     - 0
     - +0.092
     - 189 at detailed routing's start
     - 0
     - 186,029 um2 of cells, 53.7%
     - slice/signoff_hdm_slice.txt
   * - top
     - flat timing on the final views
     - flat timing
     - +0.737
     - 0
     - -0.074, then +0.068
     - 
     - 
     - 
     - top/flat_timing.rst
   * - top
     - whole sign-off, then with --record
     - SIGNOFF PASS
     - +1.373
     - 0
     - +0.130
     - 0
     - 0
     - 3,990 x 3,069 um die
     - top/signoff.rst
   * - top
     - clamps fixed under their pins, whole sign-off with --record
     - SIGNOFF PASS
     - +1.346
     - 0
     - +0.140
     - 0
     - 0
     - 3,990 x 3,069 um die
     - top_clamp_buffers.rst, top/signoff_hdm_top.txt
   * - slice
     - bank cells kept in their bands, parasitics by corner
     - global route
     - +1.344
     - 0
     - +0.088
     - 189, then 0
     - not run
     - 53.7% utilization
     - slice/pin_channels.rst
   * - slice
     - whole sign-off on that layout
     - SIGNOFF FAIL (record only)
     - +1.355
     - 0
     - +0.096
     - 0
     - 0
     - 185,780 um2 of cells
     - slice/pin_channels.rst
   * - top
     - rebuilt on the slice's views by corner, scan inputs held in the layout
     - flat timing
     - +0.918
     - 0
     - +0.078
     - 0
     - 0 (router)
     - 
     - top/flat_timing.rst
   * - top
     - stricter antenna deck, diodes by script
     - antenna deck
     - 
     - 
     - 
     - 0
     - 0 markers over 220
     - 
     - top/antennas.rst
   * - both
     - release 1.0 build: make signoff from a clean checkout of 520f6ac, with --record
     - SIGNOFF PASS at both levels
     - see the release notes, 1.0
     - 0
     - see the release notes, 1.0
     - 0
     - 0
     - 
     - slice/signoff_hdm_slice.txt, top/signoff_hdm_top.txt as of commit 6f40eb2
   * - slice
     - two lanes, working build, reset net as buffered by the repairs
     - final
     - -0.020
     - -0.034
     - +0.066
     - 0
     - 0 (router)
     - 
     - two_lanes.rst
   * - slice
     - two lanes, reset tree by location
     - final
     - +0.589
     - 0
     - +0.081
     - 0
     - 0 (router)
     - 
     - two_lanes.rst
   * - top
     - two lanes, power and drop with each slice at its window power
     - sign-off power and ir only
     - 
     - 
     - 
     - 
     - 
     - VDD_SW 0.39% with 8 um slice straps
     - two_lanes.rst
   * - slice
     - clean build of 3c82c5b, 8 um straps
     - sign-off, clocks failed
     - 
     - 
     - 
     - 0
     - 0
     - 
     - two_lanes.rst (port skew 0.895 ns failed)
   * - both
     - release 1.1 build: make signoff from a clean checkout of 87cd628, with --record
     - SIGNOFF PASS at both levels
     - +0.841, +1.276
     - 0
     - +0.092, +0.116
     - 0
     - 0
     - 53.9% slice utilization
     - two_lanes.rst, slice/signoff_hdm_slice.txt, top/signoff_hdm_top.txt
   * - both
     - decap ahead of detailed routing, slice 1.57 nF, top 1.31 nF
     - slice sign-off placement, slack, electrical, drc, lvs PASS; top placement, slack, electrical PASS
     - +0.845
     - 0
     - +0.122
     - 0
     - 0
     - 53.9% slice utilization, 72.0% with decap
     - decap.rst
   * - both
     - spare groups, 10 a slice and 18 at the top, rebuilt from synthesis
     - sign-off parts, PASS at both levels
     - +0.070, +1.636
     - 0
     - +0.098, +0.137
     - not read
     - 0
     - 54.08% slice utilization
     - spares.rst
   * - slice
     - reset tree kept through the repairs, sign-off's slack, electrical and clocks groups
     - final, 3 groups passed
     - +1.258
     - 0
     - +0.079
     - 0
     - not run
     - 
     - slice/reset_tree.rst (recovery +2.485)
   * - top
     - flat timing on sign-off's Liberty and the DEF's parasitics, release 1.1 layouts
     - flat timing, every mode and corner
     - +0.879
     - 0
     - +0.092
     - 
     - 
     - 
     - timing_context.rst (release 1.1 flat: +0.320, +0.078)
   * - both
     - decap, spares and reset tree merged, working build
     - slice sign-off FAIL on record only; slice ECO with movable decap in the bank bands -0.826 before the fix
     - +1.324, +1.217
     - 0
     - +0.089, +0.126
     - 0
     - 0
     - 53.93% slice utilization
     - decap.rst (fixed decap, free bank bands); top placed against stale slice views
   * - both
     - clean checkout of 4c9cd41, make signoff with --record
     - slice SIGNOFF PASS; top stopped in its sign-off, whose rebuilt check failed on 13 top views
     - +1.324
     - 0
     - +0.089
     - 0
     - 0
     - 53.93% slice utilization
     - committed top views came from a working build placed against older slice views; stamps mended in 6d88f6f
   * - both
     - release 1.2 build: make signoff from a clean checkout of b2af837, with --record
     - SIGNOFF PASS at both levels; release runs PASS
     - +1.324, +1.175
     - 0
     - +0.089, +0.120
     - 0
     - 0
     - 53.93% slice utilization
     - release_1_2.rst, slice/signoff_hdm_slice.txt, top/signoff_hdm_top.txt
   * - both
     - decap to the derived amount on the kit's views, build of 911dee2
     - decap checks PASS at 3.46 and 1.41 nF; sign-off slack, electrical, clocks, DRC and LVS PASS at both levels; flat timing met
     - +1.270, +0.981
     - 0
     - +0.092, +0.115
     - stages ahead of the decap unchanged
     - 0
     - 54.13% slice utilization, 93.9% with decap
     - decap.rst (decap to the derived amount)
   * - both
     - the same with main's spare diodes merged, build of 09b8908
     - decap checks PASS at 3.46 and 1.41 nF; sign-off slack, electrical, clocks, DRC and LVS; flat timing met
     - +1.097, +0.983
     - 0
     - +0.089, +0.114
     - stages ahead of the decap unchanged
     - 0
     - 54.13% slice utilization, 93.9% with decap
     - decap.rst (decap to the derived amount); the setup change comes with the diodes
   * - both
     - release 1.2 layouts timed on the kit's Liberty, ``make library-only-timing``, ``make top-flat``
     - sign-off timing groups PASS at both levels; flat timing met
     - +0.910, +1.020
     - 0
     - +0.069, +0.096
     - 
     - 
     - 
     - library_only.rst
   * - both
     - first build on the kit's views, 2863d93, decap as in release 1.2
     - slice timing, DRC, LVS, antenna and routing PASS; top timing PASS; flat timing met
     - +1.270, +0.938
     - 0
     - +0.096, +0.114
     - 0
     - 0
     - 
     - runs on their own, no record beyond this row
   * - both
     - metal-only change trial on copies of the release 1.2 layouts
     - frozen (base layers), equiv, routing, antenna, drc and lvs PASS at both levels
     - 
     - 
     - 
     - 
     - 0
     - 
     - metal_eco.rst
   * - both
     - clean checkout of a654336, make signoff with --record
     - SIGNOFF PASS at both levels; stopped in its netlist checks when its power run raised the slice's decap target
     - +1.097, +0.983
     - 0
     - +0.089, +0.114
     - 0
     - 0
     - 54.13% slice utilization
     - release_1_3.rst
   * - both
     - release 1.3 build: make signoff from a clean checkout of 4c25751, with --record
     - SIGNOFF PASS at both levels; release runs PASS
     - +1.097, +1.395
     - 0
     - +0.089, +0.114
     - 0
     - 0
     - 54.13% slice utilization
     - release_1_3.rst, slice/signoff_hdm_slice.txt, top/signoff_hdm_top.txt
   * - slice
     - make correlation on the release 1.3 slice: the flow's old terms and sign-off's, one at a time
     - timing only
     - +0.676 flow, +1.097 sign-off's terms
     - 
     - +0.099, +0.088
     - 
     - 
     - 
     - correlation.rst
   * - both
     - crosstalk, noise and grid current checks on copies of the release 1.3 layouts
     - top misses setup with crosstalk (-0.392); 21 slice and 41 top nets over the noise margin; every grid piece within its limit
     - +0.390, -0.392 with crosstalk
     - 
     - +0.031, +0.096 with crosstalk
     - 
     - 
     - 
     - crosstalk.rst, noise.rst, em.rst
   * - both
     - clean checkout of 6f18969, make signoff with --record
     - slice sign-off grid FAIL (28,688 fill supply pins off their nets, because a noise buffer had marked the supply nets dont_touch); stopped there, fixed in 02e7572
     - +1.584
     - 0
     - +0.093
     - 0
     - 
     - 
     - release_1_4.rst
   * - both
     - release 1.4 build: make signoff from a clean checkout of 02e7572, with --record, then crosstalk, noise and grid current
     - SIGNOFF PASS at both levels; crosstalk and grid checks pass; release runs PASS (32 checks each)
     - +1.584, +1.718 (+0.195, +0.659 with crosstalk)
     - 0
     - +0.093, +0.120 (+0.046, +0.103 with crosstalk)
     - 0
     - 0
     - 54.18% slice utilization
     - release_1_4.rst, slice/signoff_hdm_slice.txt, top/signoff_hdm_top.txt
   * - both
     - metal-only change trial on copies of the release 1.4 databases, spare diode and jumper at each level
     - frozen (base layers), equiv, routing and antenna PASS for all four; drc and lvs PASS for the slice's, not finished for the top's
     - 
     - 
     - 
     - 
     - 0 (slice)
     - 
     - metal_eco.rst
   * - both
     - power split by group of the release 1.4 runs, and power over the first dense frame's accumulation (make power-split, make power-accumulation)
     - transform window: slice 52.112 mW, SRAMs 67.3%; top 229.235 mW, SRAMs 61.2% with the slices; accumulation window: slice 15.912 mW, top 84.350 mW, registers 58.8%
     - 
     - 
     - 
     - 
     - 
     - 
     - power_split.rst
   * - top
     - drc with the kit's extra rules on the release 1.4 layout (make top-extra-drc configuration, clean build of 02e7572)
     - drc PASS, 862 rules, 0 markers, 2,637 s
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1_5.rst
   * - both
     - working build of d8a20b8: clock trees within one via cut, scan-enable tree, three noise passes, crosstalk hold repair
     - no clock net over the current rule (worst 0.308, 0.317 mA); 7 clock nets over the noise margin; top fails setup with crosstalk
     - +1.554, +0.505 (+0.301, -0.125 with crosstalk)
     - 0
     - +0.086, +0.121 (+0.040, +0.114 with crosstalk)
     - 0
     - 
     - 
     - release_1_5.rst
   * - both
     - working builds of 2fe4739: top inputs' hold allowance 0.1 ns, the top's tree cells within 250 um, clock repeaters off the macros, noise repeaters and driver copies on clock nets
     - no clock or other quiet net over the noise margin; crosstalk setup top +0.426, slice +0.255, flat +0.322
     - +1.106, +0.868 (+0.255, +0.426 with crosstalk)
     - 0
     - +0.097, +0.107
     - 1 (slice), 0
     - 
     - 
     - release_1_5.rst
   * - both
     - first release 1.5 build, clean checkout of 7f0f877 (make signoff)
     - whole sign-off PASS at both levels; make handoff FAIL: flat reading of the hand-off constraints, m_axis_tdata[99] hold -0.007 ns
     - +1.106, +0.868
     - 0
     - +0.097, +0.107
     - 1 (slice), 0
     - 0, 0
     - 54.73%, 81.35%
     - release_1_5.rst
   * - top
     - working build of b32fb00, clk outputs with 0.1 ns more hold
     - hand-off constraints' flat hold +0.048; setup with crosstalk -0.192 (size-1 buffers into a slice's scan_in); its release build stopped after 20 minutes
     - +0.728 (-0.192 with crosstalk)
     - 
     - +0.108
     - 0
     - 
     - 
     - release_1_5.rst
   * - both
     - release 1.5 build, clean checkout of ca4d45b (make signoff, then signoff run --release at both levels)
     - whole and release sign-off PASS at both levels; crosstalk, noise, grid and clock current checks pass; 75 minutes
     - +1.106, +1.000 (+0.255, +0.506 with crosstalk)
     - 0
     - +0.097, +0.108 (+0.071, +0.058 with crosstalk)
     - 1 (slice), 0
     - 0, 0
     - 54.73%, 81.39%
     - release_1_5.rst, slice/signoff_hdm_slice.txt, top/signoff_hdm_top.txt, release.txt
   * - top
     - drc with the kit's extra rules on the release 1.5 GDS (make top-extra-drc)
     - drc PASS, 862 rules, 0 markers, 2,863 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - release_1_5.rst
   * - both
     - metal-only change on copies of the release 1.5 databases, spare diode and jumper at each level (the eco-trial make targets)
     - whole sign-off PASS for all four (33 checks each, frozen base layers); netlist checks, stricter antenna deck and spare check pass; no clock net moved
     - 
     - 
     - 
     - 
     - 0
     - 
     - metal_eco.rst
   * - both
     - power split by group of the release 1.5 runs and of the accumulation window (make power-split, make power-accumulation)
     - transform window: slice 54.261 mW, SRAMs 64.7%; top 238.412 mW, SRAMs 58.9% with the slices; accumulation window: slice 17.514 mW, top 91.337 mW, registers 54.7%
     - 
     - 
     - 
     - 
     - 
     - 
     - power_split.rst, release_1_5.rst
   * - both
     - working build of the repaired RTL (commit 8bdade8 and the fixes after it), first layout
     - plain checks pass; setup with crosstalk -0.255 in the slice (MBIST paths of banks 0 and 3), flat hold with crosstalk -0.028 on the m_axis_tdata outputs
     - +1.047, +0.805 (-0.255, +0.335 with crosstalk)
     - 
     - +0.084, +0.119 (+0.053, +0.085 with crosstalk)
     - 0, 0
     - 
     - 
     - release_1_6.rst
   * - slice
     - trials of the crosstalk repair on the routed slice: price of period 20, high effort, single-cell steps, sizing alone, a 0.6 ns slew limit, buffers for slow drivers
     - the repair's own reading -0.049 for the first four, -1.888 with the slew limit, +0.492 with eight buffers for drivers slower than 0.5 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1_6.rst
   * - both
     - working builds with the slow-driver buffers, 0.2 ns more output hold, port drivers and the slices' clock-pin uncertainty
     - slice +0.480 with crosstalk; flat hold with crosstalk -0.062 into slice 3 before the clock-pin uncertainty, +0.043 after; check-views 40 ps off before the port drivers, 13 ps after
     - 
     - 
     - 
     - 0, 0
     - 
     - 
     - release_1_6.rst
   * - both
     - release 1.6 build, clean checkout of 4f3b6b2 (make signoff, then signoff run --release at both levels)
     - whole and release sign-off PASS at both levels; crosstalk, noise and grid checks pass; one slice clock net 4% over the team's current rule; 38 minutes
     - +1.047, +0.817 (+0.480, +0.292 with crosstalk)
     - 0
     - +0.084, +0.118 (+0.053, +0.023 with crosstalk)
     - 0, 0
     - 0, 0
     - 54.71%, 81.51%
     - release_1_6.rst, slice/signoff_hdm_slice.txt, top/signoff_hdm_top.txt, release.txt
   * - top
     - drc with the kit's extra rules on the release 1.6 GDS (make top-extra-drc)
     - drc PASS, 862 rules, 0 markers, 1,689 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - release_1_6.rst
   * - slice
     - 12 instead of 8 passes of the clock rule, in a build of its own
     - clock_tap_logic 0.475 mA (119% of one Via1 cut); dropped
     - 
     - 
     - 
     - 0
     - 
     - 
     - release_1_6.rst

The slice's detailed routing of the earlier runs started from 189 tracks of
global-route overflow in the corners of the outer banks' pin channels. Since
the bank cells are kept in their bands, global routing ends with no overflow
and detailed routing starts from it.
