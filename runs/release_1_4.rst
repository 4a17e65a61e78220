Release 1.4: sign-off's timing in the flow, crosstalk, noise and grid current
=============================================================================

Release 1.4 rebuilds both levels with a flow that times the layout as
sign-off does, and adds three analyses of the project's own: crosstalk on
timing, crosstalk noise on quiet nets, and current density in the supply
grids. The RTL, ports, bench, view set and outlines are those of release 1.3.
The figures below come from one ``make signoff`` from a clean checkout of
commit 02e7572 with an empty build folder at ``THREADS=4`` and
``SIGNOFF_ARGS=--record``, which took 66 minutes. The release 1.3 figures
come from the same command on commit 4c25751, and its crosstalk, noise and
grid figures from the same checks run later on copies of its layouts.

Order of the work
-----------------

The work went in the order that the plan's review asked for:

#. The flow's agreement with sign-off (run record Flow and sign-off
   agreement). The terms that differed were the modes, the extraction and
   the time at which the constraints were read. After the fix the flow's
   final reading equals sign-off within 1 ps at both levels.
#. One rebuild of both levels with that flow, on which the crosstalk, noise
   and grid analyses were first run (run records Crosstalk on timing,
   Crosstalk noise on quiet nets, Current density of the supply grids).
#. The fixes the analyses called for, in the flow: a setup repair with the
   crosstalk term in each level's last repair, and noise fixes ahead of it
   and in a noise pass after it.
#. The release build, whose figures are below. It ran the three analyses
   on its final layouts. An earlier release build, of commit 6f18969, was
   stopped when the slice's sign-off failed its grid check: a buffer that
   the noise fixes put beside a reset driver had marked every net on its
   pins ``dont_touch``, the supply nets included, so ``global_connect`` left
   the fill of the last repair off the grid. Commit 02e7572 keeps only the
   buffer's signal nets.
#. The metal-only trial on copies of this build's final databases (run
   record Metal-only change trial).

Before and after
----------------

Slack is sign-off's worst of every mode at the named corner, and with
crosstalk that of ``make crosstalk`` (the same layout, parasitics with their
couplings as pairs, the router's crosstalk term alone). Cells are sign-off's
placed cells, which leave out fill and decap. Utilization is sign-off's,
spares in and decap out, and with decap adds the decap's area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.3
     - Slice 1.4
     - Top 1.3
     - Top 1.4
   * - Setup slack, slow / fast (ns)
     - +1.097 / +3.508
     - +1.584 / +3.483
     - +1.395 / +3.511
     - +1.718 / +3.666
   * - Hold slack, slow / fast (ns)
     - +0.264 / +0.089
     - +0.189 / +0.093
     - +0.361 / +0.114
     - +0.387 / +0.120
   * - Shift setup, slow (ns)
     - +26.604
     - +26.522
     - +2.413
     - +3.641
   * - Setup with crosstalk, slow (ns)
     - +0.390
     - +0.195
     - -0.392
     - +0.659
   * - Hold with crosstalk, fast (ns)
     - +0.031
     - +0.046
     - +0.096
     - +0.103
   * - Flat, setup slow / hold fast (ns)
     -
     -
     - +1.097 / +0.092
     - +1.583 / +0.093
   * - Flat with crosstalk, setup slow / hold fast (ns)
     -
     -
     - +0.461 / +0.038
     - +0.405 / +0.037
   * - The flow's last reading against sign-off, setup (ns)
     - +0.676 / +1.097
     - +1.583 / +1.584
     - +1.362 / +1.395
     - +1.717 / +1.718
   * - Worst noise on reset nets (share of the supply, margin 0.30)
     - 0.660 (router's estimate), 1 net over
     - 0.220, none over
     - 0.570, 9 over
     - 0.281, none over
   * - Worst noise on clock nets
     - 0.210
     - 0.246
     - 0.348, 1 over
     - 0.221, none over
   * - Worst noise on scan enable nets
     - 0.396, 20 over
     - 0.327, 3 over
     - 0.413, 6 over
     - 0.245, none over
   * - Worst noise on clamp enables, power-good input, gate output
     -
     -
     - 0.683 (16 over), 0.570 (5), 0.613 (4)
     - 0.265, 0.205, 0.242, none over
   * - Worst grid current against the kit's limit
     - 20.8% (VDD_SW Metal1 rails)
     - 16.6% (VSS Metal1 at cell pins)
     - 45.1% (VSS tap on TopMetal2)
     - 45.0% (VSS tap on TopMetal2)
   * - Wire length (um)
     - 1,161,890
     - 1,175,137
     - 1,758,482
     - 1,763,190
   * - Cells after synthesis
     - 6,326
     - 6,326
     - 13,660
     - 13,605
   * - Placed cells with spares, without
     - 9,573, 9,433
     - 9,687, 9,547
     - 18,073, 17,821
     - 18,012, 17,760
   * - Hold buffers in the final netlist, of them added by the last repair
     - 520, 89
     - 611, 145
     - 164, 55
     - 141, 42
   * - Noise fixes: drivers upsized, buffers, repeaters, spaced or moved nets
     -
     - 82, 1, 5, 1
     -
     - 63, 6, 10, 2
   * - Decap cells, capacitance (estimate)
     - 74,210, 3.52 nF
     - 74,219, 3.52 nF
     - 30,759, 1.41 nF
     - 30,627, 1.41 nF
   * - Utilization, and with decap
     - 54.13%, 94.6%
     - 54.18%, 94.6%
     - 81.19%, 84.3%
     - 81.20%, 84.3%
   * - Power in the transform window (mW), leakage (uW)
     - 52.3, 64
     - 52.1, 64
     - 230.0, 27
     - 229.2, 27
   * - Static IR drop
     - VDD_SW 0.109%, VSS 0.084%
     - VDD_SW 0.072%, VSS 0.092%
     - VDD 0.153%, VDD_SW 0.399%, VSS 0.345%
     - VDD 0.198%, VDD_SW 0.398%, VSS 0.344%
   * - Clock-pin slew, typical (ps)
     - 105.1
     - 93.3
     - 110.4
     - 106.6
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - Global-route overflow before detailed routing (final congestion report)
     - 0
     - 0
     - 0
     - 0
   * - ``make signoff`` run time
     - 52 min (both levels)
     -
     - 
     - 66 min (both levels)

The release 1.3 columns of crosstalk and grid current come from the same
checks run on copies of the 1.3 layouts before any 1.4 change to them (run
records Crosstalk on timing and Current density of the supply grids), and
the noise column from ``make noise`` with the check as released, run on the
1.3 layouts (``build/noise/release_1_3``). The 1.3 top missed setup with
crosstalk by 0.392 ns on its ``gate_pulse`` output chain, which the release
1.4 top meets with +0.659 ns.

The 1.4 slice's worst hold, +0.093 ns, is again an input port path under the
slice's port budget (``rst_n`` to a bank register). The slice's last repair
adds more hold buffers than in release 1.3 because it now reads sign-off's
extraction (run record Flow and sign-off agreement). The slice's global route
reported a tightest area of 106% of what detailed routing can fill (91% in
release 1.3) with no overflow at the end, and detailed routing finished with
0 violations.

The top's drop on ``VDD`` rose from 0.153 to 0.198%, now worst at the clock
root buffer ``clkbuf_0__00199_``, and stays far under its limit. The grids
themselves are unchanged.

Noise and crosstalk fixes
-------------------------

The slice's last repair took the worst setup with crosstalk from -0.121 to
+0.099 ns in its own session, and the top's from -0.254 to +0.144 ns. The
final check reads +0.195 and +0.659 ns on the routed layouts. On the slice
the misses were MBIST address chains of size-1 buffers over long coupled
wires, which the repair upsized.

The noise fixes of both passes, from the flow logs of the release build:

.. code-block:: text

    slice, last repair:  noise: 80 drivers upsized, 1 buffers, 3 repeaters, 1 nets spaced or moved
    slice, noise pass:   noise: 2 drivers upsized, 0 buffers, 2 repeaters, 0 nets spaced or moved
    top, last repair:    noise: 60 drivers upsized, 6 buffers, 6 repeaters, 2 nets spaced or moved
    top, noise pass:     noise: 3 drivers upsized, 0 buffers, 4 repeaters, 1 nets spaced or moved

Wider spacing went only to nets driven from a port, whose driver is the
board's: ``clk`` in the slice and ``hresetn`` at the top. One clock net of
the top (``clknet_10_0_0_clk``) was moved to TopMetal1. No rule went to a
whole tree. The slice's reset tree
gained one buffer, so its depth check allows one level more (depth 9 to 10,
limit 10).

Left over: three of the slice's scan-enable nets stay over the margin, at
0.327, 0.324 and 0.310 of the supply. The two largest are the output nets of
two noise repeaters, 1,326 and 1,134 um long (legalization moved the first
69 um from its place), and the ``sg13g2_buf_16`` that the check names for
each gives 0.302 and 0.288. For the third
(``net2403``, already driven by a ``sg13g2_buf_16``) no place off the macros
was found near the middle of its wire. ``scan_en`` is held low in functional
operation, and a glitch on it would load a scan input for one cycle.

Checks of the project's own
---------------------------

``make crosstalk``, ``make noise`` and ``make em`` ran on the final layouts
in the release build:

.. code-block:: text

    # build/crosstalk/flat/summary.rpt
    mode   check corner     plain     quiet crosstalk  (worst slack, ns)
    func   setup slow      1.5833    1.5833    0.4048
    func   hold  fast      0.0932    0.0932    0.0411
    shift  setup slow      3.6401    3.6401    2.3258
    shift  hold  fast      0.0932    0.0932    0.0365
    sleep  setup slow      1.5833    1.5833    0.4782
    sleep  hold  fast      0.0932    0.0932    0.0411

    # build/noise/top.rpt
    class         nets untimed  worst  worst net                            over
    clamp           68       0  0.265  noise_net18059                          0
    clock          889       0  0.221  clknet_10_0_0_clk                       0
    gate_output      5       0  0.242  net17575                                0
    power_good      10       0  0.205  net14242                                0
    reset          785       0  0.281  hresetn                                 0
    scan_enable    734       0  0.245  net17489                                0

    # build/em, make em
    em top: every piece within its limit
    em slice: every piece within its limit
    em top clock trunks: over the team's RMS rule, reported only
    em slice clock trunks: within the team's RMS rule

Each check was seen to fail once on a bad input: ``make
crosstalk-negative`` (the slice timed at a period 0.6 ns shorter, and a
missing SPEF), ``make em-negative`` (limits lowered, an unread line, a cut
layer without a limit) and ``make noise-negative`` (a SPEF without couplings,
a missing layout). The runs are recorded in their own run records.

The top's hclk trunk ``clknet_1_0_0_hclk`` carries 0.431 mA RMS through
single-cut vias, 108% of a cut's DC limit, which is the team's own rule for
clock wires and not a limit of the kit. Two cuts on that net's vias would
halve it.

Not run or not checked
----------------------

The kit's extra DRC rules at the top, density and fill were not run, as in
release 1.3. No glitch was simulated; the noise figures are bounds of the
project's own against a margin chosen here. The crosstalk term is the
router's model, not checked against a simulation or another timer, and the
flat analysis sees no wire neighbours across the slice's edge.
