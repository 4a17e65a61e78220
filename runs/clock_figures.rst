Clock figures
=============

``make clock-figures`` tabulates the clock trees of both levels on whatever
layouts ``build/`` holds, so that the trees of release 1.5 can be held
against those of release 1.4. The column below is the release 1.4 layouts,
from the copy of the clean build of commit 02e7572 in ``build/``, with
``make em-clock`` and then ``make clock-figures`` at commit 40e1e2c. It took
about a minute at 4 threads. Results are in ``build/clock_figures/hdm_slice`` and
``build/clock_figures/hdm_top`` (``figures.tsv`` and one pin table and log a
corner).

Sources
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
   * - Trunk nets, tree nets above one cut, nets over the rule
     - The trunk check's ``build/em/hdm_*/clock.json``. A net's use is its
       worst piece against the team's RMS rule (Current density of the supply
       grids, Release 1.5: trunk check).
   * - Latency and skew
     - The late arrival of the rising clock edge at every register clock pin
       and macro clock pin (the SRAMs' ``A_CLK`` and ``A_BIST_CLK`` in the
       slice, the slices' ``clk`` at the top), from the final netlist and its
       extracted parasitics with sign-off's func constraints and propagated
       clocks, one session a corner. Skew is the spread over the register
       pins.
   * - Worst clock pin slew
     - The larger of the rise and fall slews at the same pins.
   * - Clock power
     - The total power in sign-off's instance table
       (``build/signoff/hdm_*/power/instances.tsv``) of every cell that
       drives a clock tree net. Clock gates are the ``sg13g2_*lgcp*`` cells.
       The registers' own clock pin power is not included.
   * - Clock wire length
     - The routed length of every tree net in the final DEF.
   * - Crosstalk on clock nets
     - The largest delta delay on a tree net in the crosstalk analysis's
       ``build/crosstalk/hdm_*/*_deltas.tsv``, which list the nets of the
       worst 25 paths of each mode and corner.
   * - Global route overflow
     - The last final congestion report of the level's global route log.

A level's figures fail when any input is missing or unread. ``make
clock-figures-negative`` (12 s, after ``make clock-figures``) moves each of
the six inputs of the slice away in turn and sees each fail.

Release 1.4
-----------

.. list-table::
   :header-rows: 1

   * - Level, clock, figure
     - Release 1.4
   * - Slice ``clk``, trunk nets (I_rms, use of the rule)
     - ``clk`` 0.249 mA (62%), ``clknet_0_clk`` 0.200 mA (50%),
       ``clknet_leaf_0_clk`` 0.139 mA (35%), ``clock_root`` 0.764 mA (191%)
   * - Slice ``clk``, tree nets above one cut
     - 18, largest ``clknet_0_clock_tap_bank0`` 1.210 mA (302%)
   * - Slice ``clk``, nets over the rule
     - 19 of 22 judged
   * - Slice ``clk``, latency at registers, slow and fast
     - 2.102 to 2.421 ns, 0.856 to 1.042 ns (1818 pins)
   * - Slice ``clk``, latency at SRAMs, slow and fast
     - 1.525 to 1.620 ns, 0.599 to 0.674 ns (8 pins)
   * - Slice ``clk``, skew at registers, slow and fast
     - 319 ps, 187 ps
   * - Slice ``clk``, worst clock pin slew, slow, typ and fast
     - 152.5, 93.3 and 61.3 ps
   * - Slice ``clk``, clock power
     - 3.222 mW in 455 buffers and inverters, no clock gate
   * - Slice ``clk``, clock wire length
     - 58.56 mm (456 nets)
   * - Slice ``clk``, crosstalk on clock nets
     - 0.0 ps on every entry (4520 entries, 157 nets)
   * - Slice, global route overflow
     - 0
   * - Top ``clk``, trunk nets
     - ``clk`` 0.163 mA (41%), ``clknet_0_clk`` 0.194 mA (49%),
       ``clknet_leaf_0_clk`` 0.153 mA (38%)
   * - Top ``clk``, tree nets above one cut
     - 10, largest ``clknet_12_0_0_clk`` 0.745 mA (186%)
   * - Top ``clk``, nets over the rule
     - 10 of 13 judged
   * - Top ``clk``, latency at registers, slow and fast
     - 3.524 to 3.598 ns, 1.461 to 1.495 ns (3082 pins)
   * - Top ``clk``, latency at the slices' pins, slow and fast
     - 1.443 to 1.494 ns, 0.583 to 0.603 ns (4 pins)
   * - Top ``clk``, skew at registers, slow and fast
     - 74 ps, 33 ps
   * - Top ``clk``, worst clock pin slew, slow, typ and fast
     - 165.6, 106.6 and 69.7 ps
   * - Top ``clk``, clock power
     - 5.192 mW in 862 buffers, 0.020 mW in 4 clock gates
   * - Top ``clk``, clock wire length
     - 84.17 mm (867 nets)
   * - Top ``clk``, crosstalk on clock nets
     - 0.0 ps on every entry (8138 entries, 179 nets)
   * - Top ``hclk``, trunk nets
     - ``hclk`` 0.085 mA (21%), ``clknet_0_hclk`` 0.390 mA (97%),
       ``clknet_1_0_0_hclk`` 0.431 mA (108%), ``clknet_2_0_0_hclk`` 0.311 mA
       (78%)
   * - Top ``hclk``, nets over the rule
     - 1 of 4 judged, no tree net above one cut
   * - Top ``hclk``, latency at registers, slow and fast
     - 0.876 to 0.884 ns, 0.420 to 0.426 ns (70 pins)
   * - Top ``hclk``, skew at registers, slow and fast
     - 8 ps, 5 ps
   * - Top ``hclk``, worst clock pin slew, slow, typ and fast
     - 48.0, 30.9 and 20.8 ps
   * - Top ``hclk``, clock power
     - 0.168 mW in 21 buffers, no clock gate
   * - Top ``hclk``, clock wire length
     - 4.09 mm (22 nets)
   * - Top ``hclk``, crosstalk on clock nets
     - 0.0 ps on every entry (2304 entries, 22 nets)
   * - Top, global route overflow
     - 0

The worst typical slews equal sign-off's clock figures of release 1.4 (93.3
and 106.6 ps). The slices' pins at the top are reached about 2 ns before the
top's registers at the slow corner, since the slices' own tree lies behind
them. The SRAMs are clocked ahead of the slice's registers by design, as
Slice back end (Clock tree) describes.

Release 1.5
-----------

``make em-clock`` and ``make clock-figures`` on the release 1.5 build (the
clean build of commit ca4d45b in ``build/``), at commit 64bdcc1 of the
scripts, about a minute at 4 threads. The figures as the target printed them:

.. code-block:: text

    slice clk   trunk net clk                              0.100 mA, 25% of the rule
    slice clk   trunk net clock_split_net_30_a             0.109 mA, 27% of the rule
    slice clk   trunk net clock_split_net_1_a              0.159 mA, 40% of the rule
    slice clk   trunk net clknet_0_clk                     0.180 mA, 45% of the rule
    slice clk   trunk net clock_split_net_2_a              0.135 mA, 34% of the rule
    slice clk   trunk net clknet_leaf_0_clk                0.173 mA, 43% of the rule
    slice clk   trunk net clock_root                       0.163 mA, 41% of the rule
    slice clk   nets over the rule                         0 of 7 judged
    slice clk   latency at register clock pins, slow       3.084 to 3.527 ns (1818 pins)
    slice clk   latency at macro clock pins, slow          2.495 to 3.370 ns (8 pins)
    slice clk   skew at register clock pins, slow          443 ps
    slice clk   latency at register clock pins, fast       1.228 to 1.422 ns (1818 pins)
    slice clk   latency at macro clock pins, fast          0.995 to 1.310 ns (8 pins)
    slice clk   skew at register clock pins, fast          194 ps
    slice clk   worst clock pin slew, slow                 135.9 ps at u_readout.filled[1]$_DFF_PN0_/CLK
    slice clk   worst clock pin slew, typ                  88.0 ps at u_readout.filled[1]$_DFF_PN0_/CLK
    slice clk   worst clock pin slew, fast                 58.6 ps at u_readout.filled[1]$_DFF_PN0_/CLK
    slice clk   clock buffer power                         4.612 mW (572 cells)
    slice clk   clock gate power                           0.000 mW (0 cells)
    slice clk   clock wire length                          68.68 mm (573 nets)
    slice clk   crosstalk delta on clock nets              largest +0.0 ps (clk, func_fast), 7540 entries on 236 nets
    slice all   global route overflow                      1 tracks
    top   clk   trunk net clk                              0.050 mA, 12% of the rule
    top   clk   trunk net clock_split_net_3_a              0.049 mA, 12% of the rule
    top   clk   trunk net clock_split_net_1_a              0.063 mA, 16% of the rule
    top   clk   trunk net clknet_0_clk                     0.107 mA, 27% of the rule
    top   clk   trunk net clknet_1_0__f_clk                0.116 mA, 29% of the rule
    top   clk   trunk net clknet_leaf_0_clk                0.056 mA, 14% of the rule
    top   clk   nets over the rule                         0 of 6 judged
    top   clk   latency at register clock pins, slow       5.575 to 5.877 ns (3082 pins)
    top   clk   latency at macro clock pins, slow          2.364 to 2.572 ns (4 pins)
    top   clk   skew at register clock pins, slow          302 ps
    top   clk   latency at register clock pins, fast       2.250 to 2.356 ns (3082 pins)
    top   clk   latency at macro clock pins, fast          0.952 to 1.021 ns (4 pins)
    top   clk   skew at register clock pins, fast          106 ps
    top   clk   worst clock pin slew, slow                 136.7 ps at u_slice1/clk
    top   clk   worst clock pin slew, typ                  83.9 ps at u_slice1/clk
    top   clk   worst clock pin slew, fast                 55.0 ps at u_merge.g_fifo[1].u_fifo.data[7][27]$_DFFE_PP0P_/CLK
    top   clk   clock buffer power                         5.579 mW (867 cells)
    top   clk   clock gate power                           0.016 mW (4 cells)
    top   clk   clock wire length                          85.40 mm (872 nets)
    top   clk   crosstalk delta on clock nets              largest +0.0 ps (clk, func_fast), 18623 entries on 266 nets
    top   hclk  trunk net hclk                             0.041 mA, 10% of the rule
    top   hclk  trunk net clock_split_net_4_a              0.044 mA, 11% of the rule
    top   hclk  trunk net clock_split_net_2_a              0.063 mA, 16% of the rule
    top   hclk  trunk net clknet_0_hclk                    0.072 mA, 18% of the rule
    top   hclk  trunk net clknet_1_0_0_hclk                0.072 mA, 18% of the rule
    top   hclk  trunk net clknet_2_0_0_hclk                0.060 mA, 15% of the rule
    top   hclk  trunk net clknet_3_0_0_hclk                0.061 mA, 15% of the rule
    top   hclk  trunk net clknet_4_0_0_hclk                0.066 mA, 16% of the rule
    top   hclk  trunk net clknet_5_0_0_hclk                0.064 mA, 16% of the rule
    top   hclk  trunk net clknet_6_0_0_hclk                0.069 mA, 17% of the rule
    top   hclk  trunk net clknet_7_0_0_hclk                0.064 mA, 16% of the rule
    top   hclk  trunk net clknet_8_0_0_hclk                0.064 mA, 16% of the rule
    top   hclk  nets over the rule                         0 of 12 judged
    top   hclk  latency at register clock pins, slow       3.289 to 3.306 ns (70 pins)
    top   hclk  skew at register clock pins, slow          17 ps
    top   hclk  latency at register clock pins, fast       1.244 to 1.249 ns (70 pins)
    top   hclk  skew at register clock pins, fast          5 ps
    top   hclk  worst clock pin slew, slow                 105.6 ps at u_cmd_sync.held_index[1]$_DFFE_PP0P_/CLK
    top   hclk  worst clock pin slew, typ                  68.2 ps at u_cmd_sync.held_index[1]$_DFFE_PP0P_/CLK
    top   hclk  worst clock pin slew, fast                 45.2 ps at u_cmd_sync.held_index[1]$_DFFE_PP0P_/CLK
    top   hclk  clock buffer power                         0.156 mW (54 cells)
    top   hclk  clock gate power                           0.000 mW (0 cells)
    top   hclk  clock wire length                          4.42 mm (55 nets)
    top   hclk  crosstalk delta on clock nets              largest +0.1 ps (clknet_leaf_14_hclk, shift_slow), 5400 entries on 54 nets
    top   all   global route overflow                      0 tracks

The run record Release 1.5 sets them beside release 1.4. The slice's global
route line counts the one track over the router's adjusted capacity that the
release build's slice ended with; the router reports that edge as having
free tracks.

Not covered
-----------

* Every clock net entry of the crosstalk analysis reads 0.0000 ns at both
  levels. Whether that analysis computes a crosstalk delta on clock nets at
  all was not checked, so the row says nothing about coupling on the trees.
* Only the func mode is read. The shift and sleep modes' trees are not
  tabulated.
* Flat latency across the hierarchy is not given. Each level is timed on
  its own.
