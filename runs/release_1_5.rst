Release 1.5: clock and scan-enable wiring, the top's extra DRC rules and power by group
=======================================================================================

Release 1.5 rebuilds both levels with clock trees that keep every clock net
within the team's current rule, a planned ``scan_en`` tree in the slice, noise
passes that check their own nets, and repairs of hold and setup with the
crosstalk term on. The RTL, ports, registers, bench, view set and outlines are
those of release 1.4, which still builds from commit 02e7572. The figures
below come from one ``make signoff`` from a clean checkout of commit
ca4d45b with an empty build folder at ``THREADS=4`` and
``SIGNOFF_ARGS=--record``, which took 75 minutes. It rebuilt both
levels from the RTL, ran the whole sign-off of each level (SIGNOFF PASS at
both), flat timing, the stricter antenna deck, every netlist check and
``make handoff``, and then ``make crosstalk noise em`` on the final layouts.
``signoff run --release`` then passed at both levels on the same build, each
in its own output folder (``runs/release.txt``). The release 1.4 figures come
from its own release build (run record Release 1.4).

Order of the work
-----------------

#. The trunk check was corrected first (Current density of the supply grids,
   Release 1.5: trunk check). It counts cuts as drawn and judges every clock
   tree net above one cut's limit, and ``make em-trunk-cuts`` showed it read a
   one-cut trunk over the rule and a two-cut trunk within it before any
   rebuild.
#. The clock trees of both levels were rebuilt for the rule, the slice's
   ``scan_en`` became a planned tree, and the noise passes were made to check
   what they create (work recorded at commit d8a20b8 in this record's history).
   That left the top 0.125 ns short of setup with crosstalk and seven clock
   nets over the noise margin.
#. Each was then traced to its cause and fixed in the flow, as described
   under Closing below.
#. Three release builds ran. The first (commit 7f0f877) passed the whole
   sign-off of both levels and failed ``make handoff``: flat timing with the
   hand-off constraints read -0.007 ns of hold on ``m_axis_tdata[99]``. The
   second (commit b32fb00) was stopped 20 minutes in, when the same commit's
   working build read -0.192 ns of setup with crosstalk at the top. The third
   (commit ca4d45b) is the release build.

Closing
-------

Top setup with crosstalk. The worst path ran from ``m_axis_tready`` into the
merge's FIFO counters through a delay cell of 0.87 ns at the slow corner
(``sg13g2_dlygate4sd3_1`` as the port's input buffer, driving 410 um of wire).
That padding came from the layout's extra hold allowance of 0.3 ns on the
``clk`` inputs, which release 1.4 kept because flat timing counted the port
budgets from a mean arrival 0.3 ns ahead of the top's own. With the new trees
the flat mean lies 0.04 ns ahead (the same endpoints read +0.38 ns of hold at
the top and +0.34 ns flat), so the allowance is now 0.1 ns
(``flow/top/layout.sdc``). Swapping that one delay cell for a buffer on the
routed layout took setup with crosstalk from -0.125 to +0.186 ns while hold
through it stayed at +0.14 ns (+0.10 ns flat). The last repair's own setup
repair with the crosstalk term could not mend the path: each try changed a
cell that shifted the reference register's clock and was taken back when
timed in full.

A later build showed a second path of the same kind: size-1 buffers of
earlier repairs drove up to 0.17 pF of wire into a slice's ``scan_in`` with
1.1 ns edges, and the crosstalk term put 2.5 ns on that path (-0.192 ns with
crosstalk, +2.32 ns without). The top's last repair now holds data edges to
0.6 ns at the slow corner before it repairs timing
(``TOP_ECO_MAX_SLEW``), which resized 354 cells and added 220 buffers in that
build.

Clock noise. The top's tree builder had no bound on the way between tree
cells, and five top nets of 0.4 to 1.1 mm behind fourth-size buffers were over
the margin. It now keeps that way within 250 um. In the slice the trunk to
bank 3's SRAM had its repeater put on the straight line's middle, which lay
on bank 2's SRAM, so the legalizer moved it back beside its driver and left
820 um of wire behind it. Split buffers now go to the nearest point along
either bend of the route that lies off the macros, and join their loads'
fence. A clock net that is still over the margin once routed takes a
fourth-size repeater that drives all its loads, which keeps its subtree
balanced, or else a copy of its driver for its far loads, never a larger
driver, which would break the current rule. A first try with repeaters on
the SRAM trunk put bank 3's SRAM clock one stage later, its input hold then
grew, and the slice's setup with crosstalk fell from +0.301 to +0.069 ns, so
the repeater was placed where the tree is built instead.

Hand-off hold. The hand-off constraints give the port budgets as numbers,
and flat timing with them loses the credit of the clock path that an output's
register shares with the reference register (0.08 ns at the fast corner).
The layout now keeps 0.1 ns more hold on the ``clk`` outputs, and the flat
reading of the hand-off constraints went from -0.007 to +0.043 ns.

Before and after
----------------

Slack is sign-off's worst of every mode at the named corner, and with
crosstalk that of ``make crosstalk``. Cells are sign-off's placed cells,
which leave out fill and decap. Hold buffers are the cells named ``hold*`` in
the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.4
     - Slice 1.5
     - Top 1.4
     - Top 1.5
   * - Setup slack, slow / fast (ns)
     - +1.584 / +3.483
     - +1.106 / +3.461
     - +1.718 / +3.666
     - +1.000 / +3.421
   * - Hold slack, slow / fast (ns)
     - +0.189 / +0.093
     - +0.300 / +0.097
     - +0.387 / +0.120
     - +0.347 / +0.108
   * - Shift setup, slow (ns)
     - +26.522
     - +26.425
     - +3.641
     - +3.745
   * - Setup with crosstalk, slow (ns)
     - +0.195
     - +0.255
     - +0.659
     - +0.506
   * - Hold with crosstalk, fast (ns)
     - +0.046
     - +0.071
     - +0.103
     - +0.058
   * - Flat, setup slow / hold fast (ns)
     -
     -
     - +1.583 / +0.093
     - +0.909 / +0.095
   * - Flat with crosstalk, setup slow / hold fast (ns)
     -
     -
     - +0.405 / +0.037
     - +0.323 / +0.028
   * - Worst clock tree net, RMS current (use of one Via1 cut)
     - 1.210 mA (302%)
     - 0.287 mA (72%)
     - 0.745 mA (186%)
     - 0.254 mA (64%)
   * - Clock nets over the team's rule / judged
     - 19 / 22
     - 0 / 7
     - 11 / 17
     - 0 / 18
   * - Worst trunk net from the port
     - ``clock_root`` 0.764 mA (191%)
     - ``clknet_0_clk`` 0.180 mA (45%)
     - ``clknet_1_0_0_hclk`` 0.431 mA (108%)
     - ``clknet_1_0__f_clk`` 0.116 mA (29%)
   * - Latency at registers, slow corner (ns)
     - 2.102 to 2.421
     - 3.084 to 3.527
     - 3.524 to 3.598 (``clk``), 0.876 to 0.884 (``hclk``)
     - 5.575 to 5.877 (``clk``), 3.289 to 3.306 (``hclk``)
   * - Skew at registers, slow / fast (ps)
     - 319 / 187
     - 443 / 194
     - 74 / 33 (``clk``)
     - 302 / 106 (``clk``)
   * - Worst clock pin slew, typical (ps)
     - 93.3
     - 88.0
     - 106.6
     - 83.9 (83.1 by sign-off)
   * - Clock power (mW), cells
     - 3.222, 455
     - 4.612, 572
     - 5.212 and 0.168 (``hclk``), 866 and 21
     - 5.595 and 0.156 (``hclk``), 871 and 54
   * - Clock wire length (mm)
     - 58.56
     - 68.68
     - 84.17 and 4.09
     - 85.40 and 4.42
   * - Worst noise on reset / clock / scan-enable nets (margin 0.30)
     - 0.220 / 0.246 / 0.327 (3 over)
     - 0.218 / 0.220 / 0.232
     - 0.281 / 0.221 / 0.245
     - 0.249 / 0.247 / 0.254
   * - Worst noise on clamp enables / power-good / gate output
     -
     -
     - 0.265 / 0.205 / 0.242
     - 0.255 / 0.223 / 0.208
   * - Worst grid current against the kit's limit
     - 16.6% (VSS Metal1 at cell pins)
     - 16.1% (VDD_SW Metal1 rails)
     - 45.0% (VSS tap on TopMetal2)
     - 46.8% (VSS tap on TopMetal2)
   * - Wire length (um)
     - 1,175,137
     - 1,270,145
     - 1,763,190
     - 1,755,827
   * - Cells after synthesis
     - 6,326
     - 6,326
     - 13,605
     - 13,688
   * - Placed cells with spares
     - 9,687
     - 10,094
     - 18,012
     - 20,160
   * - Hold cells in the final netlist (of them delay cells)
     - 611 (243)
     - 993 (391)
     - 141 (114)
     - 1,902 (751)
   * - Noise fixes of the last repair: drivers upsized, buffers, repeaters, spaced or moved nets
     - 80, 1, 3, 1
     - 4, 3, 5, 0
     - 60, 6, 6, 2
     - 57, 5, 6, 1
   * - Decap cells, capacitance (estimate)
     - 74,219, 3.52 nF
     - 74,234, 3.52 nF
     - 30,627, 1.41 nF
     - 30,808, 1.41 nF
   * - Utilization (spares in, decap out)
     - 54.18%
     - 54.73%
     - 81.20%
     - 81.39%
   * - Power in the transform window (mW), leakage (uW)
     - 52.1, 64
     - 54.3, 64
     - 229.2, 27
     - 238.4, 28
   * - Static IR drop
     - VDD_SW 0.072%, VSS 0.092%
     - VDD_SW 0.110%, VSS 0.091%
     - VDD 0.198%, VDD_SW 0.398%, VSS 0.344%
     - VDD 0.146%, VDD_SW 0.414%, VSS 0.359%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean; extra rules 0 markers
   * - Global-route overflow before detailed routing (final congestion report)
     - 0
     - 1 track over the adjusted capacity on one Metal2 edge
     - 0
     - 0
   * - ``make signoff`` run time
     -
     -
     - 66 min (both levels)
     - 75 min (both levels)

Clock trees
-----------

``make em-clock`` and ``make clock-figures`` ran on the release build (the
figures' sources are listed in the run record Clock figures). No clock tree
net of either level is over the team's rule: the slice's 573 tree nets reach
0.287 mA at most (``clock_split_net_130_a``), the top's 927 reach 0.254 mA
(``clknet_30_46_0_clk``), against 0.40 mA for one Via1 cut. Every net of both
trees is drawn with single-cut vias, as the router draws them, and carries no
non-default rule. The slice's trunk from ``clk`` runs through
``clknet_0_clk`` (0.180 mA), the root repeaters and ``clock_root``
(0.163 mA); the top's ``hclk`` trunk, 108% of one cut in release 1.4, is now
at 18% (``clknet_1_0_0_hclk``, 0.072 mA), since its tree is built from the
second and fourth size with a fourth-size root.

The cost is in latency and skew. Smaller buffers and split nets put the
slice's registers 3.1 to 3.5 ns behind its clock port at the slow corner
(2.1 to 2.4 ns in release 1.4), and the top's registers, which are balanced
against the slices' own registers, 5.6 to 5.9 ns behind the top's port. The
slice's skew at the registers rose from 319 to 443 ps and the top's from 74
to 302 ps. The top's ``hclk`` registers, on a tree of their own, went from
0.88 to 3.3 ns; that tree was not balanced against anything, and the rise was
not traced further. Both levels meet setup and hold with crosstalk with these
trees. Clock power rose by 1.4 mW in a slice and 0.4 mW at the top, and clock
wire by 10 mm in a slice.

Noise
-----

``make noise`` ran on the final layouts of the release build. No net of any
judged class is over the margin of 0.30 of the supply at either level:

.. code-block:: text

    # build/noise/slice.rpt
    class         nets untimed  worst  worst net                            over
    clock          573       0  0.220  clock_copy_net_115                      0
    reset          352       0  0.218  noise_net5524                           0
    scan_enable    440       0  0.232  noise_net5528                           0

    # build/noise/top.rpt
    class         nets untimed  worst  worst net                            over
    clamp           69       0  0.255  _00795_                                 0
    clock          927       0  0.247  clknet_leaf_2_clk                       0
    gate_output     13       0  0.208  noise_net19710                          0
    power_good      12       0  0.223  noise_net19711                          0
    reset          794       0  0.249  net14557                                0
    scan_enable    753       0  0.254  net15436                                0

The noise fixes of the release build, from its flow logs:

.. code-block:: text

    slice, last repair:   noise: 4 drivers upsized, 3 buffers, 5 repeaters, 0 nets spaced or moved
    slice, noise passes:  noise: 0 drivers upsized, 0 buffers, 1 repeaters, 0 nets spaced or moved
    top, last repair:     noise: 57 drivers upsized, 5 buffers, 6 repeaters, 1 nets spaced or moved
    top, noise passes:    noise: 15 drivers upsized, 2 buffers, 7 repeaters, 0 nets spaced or moved
                          noise: 1 drivers upsized, 0 buffers, 3 repeaters, 0 nets spaced or moved

In the slice the clock nets' fixes were a copy of the driver of
``clock_copy_net_115``, whose loads lay on both halves of its wire, and
repeaters that take all the loads of single-load clock nets. The slice's
scan-enable nets, three of them over the margin in release 1.4 (up to 0.327),
read 0.232 at worst. The scan shift slack is +26.43 ns in the slice and
+3.745 ns at the top (sign-off, slow corner).

The kit's extra DRC rules
-------------------------

``make top-extra-drc`` ran the top's drc with the kit's extra rules once on
the release build's top GDS (SHA-256 ``682c3ccf...``), in its own
configuration (``signoff/extra_rules/hdm_top.toml``) and output folder
(``build/extra_rules/hdm_top``), beside the build's own runs at 4 jobs: 862
KLayout rules ran in 2,863 s and found no marker (``drc`` passed, 3 of 3
items; the slice a black box on its passing sign-off run). An earlier run on
the first release build's top GDS, which differs from the release GDS by
the hold cells on the outputs and the 0.6 ns slew repair, also passed, in
2,941 s. The run on release 1.4 had passed in 2,637 s. With no marker there
was nothing to fix, so no second run followed a fix. The release and
metal-only configurations keep the extra rules out, as the sign-off command
does above 10,000 cells.

Power by group
--------------

``make power-split`` split the release runs' transform window, and ``make
power-accumulation`` ran the power check once more over the accumulation
of the first dense frame (127 spectra at one spectrum per 64 cycles, from
102,463.152 ns to ``transform_from_ns``, 180,622 ns), each level in its own
output folder, on the release build (run record Power by group, Release
1.5). In mW, with each slice counted four times at the top:

.. list-table::
   :header-rows: 1

   * - Group
     - Slice, transform
     - Slice, accumulation
     - Whole design, transform
     - Whole design, accumulation
   * - SRAMs
     - 35.086 (64.7%)
     - 2.836 (16.2%)
     - 140.344 (58.9%)
     - 11.345 (12.4%)
   * - Registers, clock pins included
     - 10.658 (19.6%)
     - 8.841 (50.5%)
     - 57.338 (24.0%)
     - 49.978 (54.7%)
   * - Clock tree (buffers and clock gates)
     - 4.612 (8.5%)
     - 4.612 (26.3%)
     - 24.199 (10.2%)
     - 24.198 (26.5%)
   * - Combinational logic
     - 3.840 (7.1%)
     - 1.160 (6.6%)
     - 16.248 (6.8%)
     - 5.531 (6.1%)
   * - Leakage
     - 0.064
     - 0.064
     - 0.284
     - 0.284
   * - Total
     - 54.261
     - 17.514
     - 238.412
     - 91.337

The three largest groups are those of release 1.4, and what sets them is
unchanged (run record Power by group, Largest groups and their causes). In
the transform the SRAMs lead, set by the transform's access rate: each bank
is accessed in almost every cycle. The registers come second, set by their
count (1,818 a slice, 3,152 at the top), all clocked every cycle, most of
their power coming with the clock edge. The clock tree comes third, set by
its switched capacitance at 104 MHz; it runs in both windows (the slice has
no clock gate), so its 4.6 mW a slice is the same in both. In the
accumulation the registers lead, the clock tree is second and the SRAMs
third, since each bank is accessed in a quarter of the cycles. The new trees
cost 1.4 mW a slice more clock power than release 1.4 (3.2 mW), and the
top's 1,902 hold cells 0.24 mW. Nothing in the design was changed for the split.

Metal-only change
-----------------

The metal-only change was made and signed off on copies of this build's
databases, with the same two variants as in release 1.4 at each level: a
spare buffer put into a net whose new route breaks the antenna rule, cured
once by a spare diode and once by a jumper (run record Metal-only change
trial, Release 1.5). No try moved a clock net; the taken tries moved 3 nets
in the slice and 3 (diode) and 4 (jumper) at the top. Each of the four changed layouts passed its whole sign-off with the base
layers frozen (SIGNOFF PASS, 33 checks each; slice 1,422 and 1,492 s, top
1,196 and 1,227 s). The
netlist checks, the stricter antenna deck and the spare check passed on the
changed netlists and GDS. A change took about 27 minutes at the top and 26 in
the slice from the edit to its whole sign-off.

Open
----

* The slice's global route ended with one track over the router's adjusted
  capacity on one Metal2 edge, at (849.6, 417.6) to (878.4, 446.4) um in the
  east margin beside bank 3's band, where bank 3's trunk buffers now stand.
  The router reports that edge as having free tracks, and detailed routing
  finished with no violation. It was found after the release build, in
  ``make clock-figures``, and not fixed.
* The top's last repair added 1,116 hold buffers in its hold repair with the
  crosstalk term, whose own reading put hold at -0.25 ns where ``make
  crosstalk`` reads +0.058 ns on the final layout. The top's final netlist
  holds 1,902 hold cells against 141 in release 1.4. The two readings were not
  reconciled.
* The clock skew at the registers rose in both levels, and the top's ``hclk``
  latency from 0.88 to 3.3 ns; the cause of the latter was not traced.
* The last repair's own setup repair with the crosstalk term did not mend the
  ``m_axis_tready`` path of the earlier build: each try changed a cell that
  shifted the reference register's clock, and was taken back when timed in
  full. The fix was made at the cause, in the constraints of the layout.
