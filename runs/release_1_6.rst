Release 1.6: four RTL repairs, a new layout of both levels and the documents' gaps
==================================================================================

Release 1.6 repairs four defects of the release 1.5 RTL: a clamp-enable gap
after a short power failure, the BIST result lost at a clear, a one-cycle
``PRIMING`` after the last kept strobe, and port resets that cleared the far
half of the register crossing asynchronously. Both levels were laid out again
from the repaired RTL, and the figures below come from one ``make signoff``
from a clean checkout of commit 4f3b6b2 with an empty build folder at
``THREADS=4`` and ``SIGNOFF_ARGS=--record`` (38 minutes).
``signoff run --release`` then passed at both levels on the same build, each in
its own output folder (``runs/release.txt``). The release 1.5 figures come from
its own release build (run record Release 1.5).

The repairs
-----------

Power-failure clamp. The clamp enable is ``clamp_held`` ORed with the fail
flag, which a fall of ``pwr_good`` sets asynchronously. The flag was a reset
synchronizer and was released two ``clk`` edges after a pulse shorter than a
period, while the controller set ``clamp_held`` one edge later, so the clamps
fell for a cycle with the slices still on and a band register took one more
result beat after the abort beat. A first repair started the flag's release
only once ``clamp_held`` was set, and the new unit run ``power_ctrl_armed``
found the same gap for a pulse in the second or third cycle of ``RELEASE``,
where ``clamp_held`` was still set and the move to ``ON`` cleared it one edge
before the abort. A second held the release until the controller had left its
armed states, which the sign-off crossing check refused, because the flag's
first stage then fed itself. The flag (``hdm_fail_flag``) is now a plain chain
of five stages. The abort sets ``clamp_held`` at the latest at the fourth edge
after the fall, when the synchronized flag resolves late, and the flag is
released at the fifth at the earliest, so the enable's two terms never change
at the same edge.

BIST result. The slice's clear did ``bist_done <= bist_run``, so the clear
that the top sends after ``ABORT`` or an error abort dropped ``DONE``. Only the
clear that ends a BIST run now raises it.

``STATUS.PRIMING``. The gate sequencer ends its run at the last kept strobe one
edge before the acquisition controller leaves ``RUN``, and in that cycle
``PRIMING`` read 1. ``PRIMING`` now needs the gate's run active, and that cycle
counts as ``ACQUIRING``.

Register crossing. ``hresetn`` cleared the ``clk`` half of the command
handshake through a reset synchronizer with asynchronous assertion, and
``rst_n`` the ``hclk`` half, and registers of the other domain that the reset
leaves alone (``PERIODS``, ``GATE_WIDTH``, the command pulses, ``ahb_rdata``
and the AHB-Lite response) loaded from them. Each half is now reset by its own
domain's reset alone and clears its toggle at an edge of its own clock while
the far half's live flag is low. The toggles pass three stages and the live
flags two, so a half sees a reset of the far half no later than the toggle that
the reset cleared, and the ``clk`` half after its own reset waits to see the
``hclk`` half not live, so no command is repeated (design review R6). The
payload is cleared by ``rst_n`` and the read word by ``hresetn``, the resets of
the registers that load them; without a reset, synthesis tied their reset pins
high, which the noise check cannot judge. A transfer takes 8 ``hclk`` cycles
instead of 6. The top's crossing entries name the registers that their reasons
cover, with two new entries for the payload and the read word.

Tests
-----

Each repair has a unit run that fails on the release 1.5 RTL (commit a820ff8)
and passes on this release, in ``make unit``:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - On the release 1.5 RTL
   * - ``power_ctrl_sequence``, ``power_ctrl_armed`` (power controller)
     - 1.5 ns ``pwr_good`` pulses between two edges in every cycle of ``RESET`` and ``RELEASE`` and the first cycles of ``ON``, the clamp enable watched at every change
     - ``2 ns pulse while on: clamps fell 1 times after the power failure``
   * - ``top_frames_power_early``, ``top_frames_power_late`` (whole top)
     - a 1.5 ns pulse 2,000 and 5,111 beats into a readout with ``m_axis_tready`` high, at most three more beats, one abort beat, then the next packet of 8,128 beats
     - ``result beat 6 edges after the power failure``, ``packet of 8129 beats``
   * - ``top_frames_bist`` (whole top), ``bist_clear_1``, ``bist_clear_2`` (slice)
     - ``BIST_RESULT`` after ``ABORT`` in priming and after a ``FRAMING`` abort; ``bist_done`` across two clears and a frame
     - ``BIST_RESULT after ABORT in priming: register 01c reads 00000000, expected 00030000``
   * - ``top_frames_status`` (whole top)
     - ``STATUS`` every cycle of an acquisition, and a read whose sample falls in the cycle after strobe 253
     - ``STATUS reads 0000000d after strobe 253, expected 00000015``
   * - ``reset_race_sweep``, ``reset_race_phase`` (top with slice stand-ins)
     - 855 races a run: ``rst_n`` (40 and 150 ns) and ``hresetn`` alone at 19 ``hclk`` cycles and 5 offsets of a ``PERIODS`` write, an ``ID`` read and a ``POWER_UP``; no signal that the other domain's registers load may change at a reset's fall
     - 754 and 757 watch failures, such as ``hresetn fall changed access 1->0 access_index 3->0 ... access_wdata a5a50100->00000000``

Every new check has a fault run that must fail (``make top-faults``,
``make slice-faults``). Two mutants that the sign-off command reported as
survivors are planted by ``make mutant-tests``: the fail flag released without
the hold, caught by the power controller's runs, and the acknowledge
synchronizer read inverted, which leaves every acknowledge as it is and is
listed with that reason. The narrowed crossing entries were not run against a
release 1.5 netlist.

Closing the layout
------------------

The first layout of the repaired RTL met every plain check, and the
crosstalk check found four shortfalls. Each was traced to its cause, and the
fixes went into the flow before the release build.

Slice setup with crosstalk (-0.255 ns, flat -0.194 ns). The slice met setup by
1.05 ns without crosstalk, and lost up to 1.2 ns to it on the MBIST paths of
banks 0 and 3. An ``sg13g2_xnor2_1`` drove 86 fF with a 1.11 ns edge into
bank 3's ``element[0]``, and a size-1 buffer and inverters did the same on the
way from bank 0's ``state[2]`` to its ``bist_ren``. The crosstalk repair only
resized cells, since it priced the wires of new buffers too high, and ended
at -0.347 ns in its own reading. Raising its price of period
(``ECO_CROSSTALK_AREA_PER_PERIOD``, 20) took it to -0.049 ns, and trials with
high effort, single-cell steps or sizing alone ended at the same point. A
limit of 0.6 ns on every data edge, as the top's last repair holds, buffered
the slice's input nets and left -1.89 ns on them, so it was not taken. The
repair now also buffers every driver slower than 0.5 ns on a path still short
of its margin (``ECO_CROSSTALK_BUFFER_SLEW``), which put eight fourth-size
buffers into the slice and took its reading to +0.492 ns.

Flat hold with crosstalk on the outputs (-0.028 ns). Flat timing takes a
slice register as the reference of the port budgets, which shares less of the
clock path with the output registers than the band's own reference, and at
the fast corner its reading of ``m_axis_tdata`` lay 0.11 ns below the top's.
The wires lost another 0.09 ns to crosstalk. The layout now keeps 0.2 ns more
hold on the ``clk`` outputs (``flow/top/layout.sdc``, 0.1 ns in release 1.5).

Top views against flat timing (40 ps, over the 30 ps that ``make
check-views`` allows). The extra hold left most outputs behind a chain of
size-1 hold buffers, and the top's timing model of ``m_axis_tdata[0]`` then
lay 40 ps from its flat timing. The last repair now gives every output whose
driver is weaker than a fourth-size buffer one of its own at the pin (187 of
the top's outputs in the release build), and the model lies within 13 ps.

Flat hold with crosstalk into a slice (-0.062 ns). The slices' timing models
carry no crosstalk, and inside slice 3 the wires from its ``in_row`` pins to
their first registers lost up to 0.12 ns of hold to it, which flat timing
counted against band 3's registers. The top's layout now times hold at the
slices' clock pins with 0.2 ns of uncertainty, 0.15 ns more than sign-off's.

Before and after
----------------

Slack is sign-off's worst of every mode at the named corner, and with
crosstalk that of ``make crosstalk``. Clock figures come from ``make
clock-figures`` on the release build, cells are sign-off's placed cells,
which leave out fill and decap, and hold cells are the cells named ``hold*``
in the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.5
     - Slice 1.6
     - Top 1.5
     - Top 1.6
   * - Setup slack, slow / fast (ns)
     - +1.106 / +3.461
     - +1.047 / +3.508
     - +1.000 / +3.421
     - +0.817 / +3.317
   * - Hold slack, slow / fast (ns)
     - +0.300 / +0.097
     - +0.260 / +0.084
     - +0.347 / +0.108
     - +0.368 / +0.118
   * - Shift setup, slow (ns)
     - +26.425
     - +26.382
     - +3.745
     - +2.622
   * - Setup with crosstalk, slow (ns)
     - +0.255
     - +0.480
     - +0.506
     - +0.292
   * - Hold with crosstalk, fast (ns)
     - +0.071
     - +0.053
     - +0.058
     - +0.023
   * - Flat, setup slow / hold fast (ns)
     -
     -
     - +0.909 / +0.095
     - +0.713 / +0.058
   * - Flat with crosstalk, setup slow / hold fast (ns)
     -
     -
     - +0.323 / +0.028
     - +0.226 / +0.025
   * - Clock nets over the team's rule / judged
     - 0 / 7
     - 1 / 8 (``clock_copy_net_119``, 0.417 mA, 104%)
     - 0 / 18
     - 0 / 17
   * - Latency at registers, slow corner (ns)
     - 3.084 to 3.527
     - 3.354 to 3.960
     - 5.575 to 5.877 (``clk``), 3.289 to 3.306 (``hclk``)
     - 5.833 to 5.976 (``clk``), 3.231 to 3.254 (``hclk``)
   * - Skew at registers, slow / fast (ps)
     - 443 / 194
     - 606 / 199
     - 302 / 106 (``clk``)
     - 143 / 64 (``clk``)
   * - Clock power (mW), cells
     - 4.612, 572
     - 4.637, 604
     - 5.595 and 0.156 (``hclk``), 871 and 54
     - 6.008 and 0.115 (``hclk``), 1031 and 35
   * - Clock wire length (mm)
     - 68.68
     - 68.48
     - 85.40 and 4.42
     - 85.15 and 4.54
   * - Worst noise on reset / clock / scan-enable nets (margin 0.30)
     - 0.218 / 0.220 / 0.232
     - 0.233 / 0.253 / 0.207
     - 0.249 / 0.247 / 0.254
     - 0.261 / 0.288 / 0.253
   * - Worst noise on clamp enables / power-good / gate output
     -
     -
     - 0.255 / 0.223 / 0.208
     - 0.250 / 0.261 / 0.243
   * - Worst grid current against the kit's limit
     - 16.1% (VDD_SW Metal1 rails)
     - 22.2% (VSS Metal1 at cell pins)
     - 46.8% (VSS tap on TopMetal2)
     - 46.4% (VSS tap on TopMetal2)
   * - Wire length (um)
     - 1,270,145
     - 1,192,433
     - 1,755,827
     - 1,797,333
   * - Cells after synthesis
     - 6,326
     - 6,310
     - 13,688
     - 13,689
   * - Placed cells with spares
     - 10,094
     - 10,157
     - 20,160
     - 21,236
   * - Hold cells in the final netlist (of them delay cells)
     - 993 (391)
     - 1,084 (225)
     - 1,902 (751)
     - 2,645 (1,272)
   * - Decap cells, capacitance (estimate)
     - 74,234, 3.52 nF
     - 74,190, 3.52 nF
     - 30,808, 1.41 nF
     - 30,849, 1.41 nF
   * - Utilization (spares in, decap out)
     - 54.73%
     - 54.71%
     - 81.39%
     - 81.51%
   * - Power in the transform window (mW), leakage (uW)
     - 54.3, 64
     - 53.7, 64
     - 238.4, 28
     - 236.8, 28
   * - Static IR drop
     - VDD_SW 0.110%, VSS 0.091%
     - VDD_SW 0.094%, VSS 0.138%
     - VDD 0.146%, VDD_SW 0.414%, VSS 0.359%
     - VDD 0.157%, VDD_SW 0.410%, VSS 0.355%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean; extra rules 0 markers
     - 0, clean; extra rules 0 markers
   * - Global-route overflow before detailed routing (final congestion report)
     - 1 track over the adjusted capacity on one Metal2 edge
     - 0
     - 0
     - 0
   * - ``make signoff`` run time
     -
     -
     - 75 min (both levels)
     - 38 min (both levels)

The top's worst setup path runs from ``m_axis_tready`` into the merge FIFO's
counters, as in release 1.5, and is 0.18 ns shorter of its budget; the cause
was not traced. The top's hold cells rose by 743, of them 521 delay cells;
where they stand was not counted.

Not run for release 1.6
-----------------------

The metal-only change trial, the power split by group and ``make
correlation`` were not repeated on this release's databases. ``make
power-split power-accumulation`` was started on the release build and
stopped at its window check (``power_window: FAIL ... the first kept beat
is driven at 102771.000 ns, the window starts at 102771.152 ns``); the cause
was not traced. The clock
current of ``clock_copy_net_119``, a driver copy made by the slice's clock
rule, whose eight passes ended with it at 0.392 mA by the placement's
estimate, is over the team's rule; a trial with 12
instead of 8 passes of the slice's clock rule, in a build of its own, put
``clock_tap_logic`` at 0.475 mA (119%) instead, and was dropped.
