Release notes
=============

Release 1.6
-----------

Release 1.6 repairs four defects of the release 1.5 RTL and lays out both
levels again. A ``pwr_good`` pulse shorter than a clock period could let the
clamp enable fall for one cycle, a clear after an abort dropped the BIST
result, ``STATUS.PRIMING`` read 1 for one cycle after the last kept strobe,
and a reset of one clock domain alone cleared the far half of the register
crossing asynchronously. The interface document and the specification close
sixteen gaps and describe the register block as built. The figures come from
one ``make signoff`` from a clean checkout of commit 4f3b6b2 with an empty
build folder at ``THREADS=4`` (38 minutes), and ``signoff run --release``
passed at both levels on that build (run record Release 1.6).

Signed off in 1.6
~~~~~~~~~~~~~~~~~

* Whole and release sign-off runs: SIGNOFF PASS at both levels, 31 checks
  each in the whole runs. Setup +1.047 ns in the slice and +0.817 ns at the
  top, hold +0.084 and +0.118 ns; DRC 0 and LVS clean at both levels.

The project's own checks on the same build:

* Crosstalk timing: slice +0.480 / +0.053 ns, top +0.292 / +0.023 ns, flat
  +0.226 / +0.025 ns (setup slow / hold fast).
* Noise: no reset, clock, scan-enable, clamp-enable, power-good or
  gate-output net over 0.30 of the supply at either level (worst 0.288, the
  top's ``hclk`` at its pin).
* Grid current density: every piece within its limit (worst 46.4%, the top's
  VSS tap).
* Flat timing, the stricter antenna deck, the netlist checks and the
  hand-off checks pass; the top's timing model lies within 13 ps of its flat
  timing.

Changes against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The power-fail flag is a chain of five stages, released only after the
  power controller holds the clamps itself in every armed state.
* Only the clear that ends a BIST run raises ``bist_done``, so
  ``BIST_RESULT`` holds across aborts until the next ``BIST``.
* ``STATUS.PRIMING`` needs the gate's run active; the cycle after the last
  kept strobe counts as ``ACQUIRING``.
* Each half of the register crossing is reset by its own domain's reset
  alone and clears its toggle at its own edges while the far half's live
  flag is low. A register access takes 8 ``hclk`` cycles (6 in release 1.5).
* The slice's crosstalk repair buffers slow drivers on paths short of its
  margin; the top keeps more hold on its ``clk`` outputs and at the slices'
  clock pins, and drives every output from a fourth-size buffer at the pin.
* New benches: the whole top around a short power failure, across aborts and
  through an acquisition, and each reset alone raced against every cycle of
  register accesses.

Open in 1.6
~~~~~~~~~~~

Nothing is listed as pending. The README's Closed and open lists what is
open beyond the sign-off command, among them one slice clock net 4% over the
team's current rule, the top's 2,645 hold cells and the slice's clock skew of
606 ps.

Release 1.5
-----------

Release 1.5 rebuilds both layouts with clock trees that keep every clock net
within the team's current rule, a planned ``scan_en`` tree in the slice,
noise passes that check the nets that they create, and last repairs that
repair setup and hold with the crosstalk term on. The function, ports,
registers, bench, view set and outlines are those of release 1.4, which
still builds from commit 02e7572. The figures come from one ``make signoff``
from a clean checkout of commit ca4d45b with an empty build folder at
``THREADS=4`` (75 minutes), and ``signoff run --release`` passed at both
levels on that build (run record Release 1.5).

Signed off in 1.5
~~~~~~~~~~~~~~~~~

* Whole and release sign-off runs: SIGNOFF PASS at both levels, 31 and 32
  checks. Setup +1.106 ns in the slice and +1.000 ns at the top, hold
  +0.097 and +0.108 ns; DRC 0 and LVS clean at both levels.

The project's own checks on the same build:

* Crosstalk timing: slice +0.255 / +0.071 ns, top +0.506 / +0.058 ns, flat
  +0.323 / +0.028 ns (setup slow / hold fast).
* Noise: no reset, clock, scan-enable, clamp-enable, power-good or
  gate-output net over 0.30 of the supply at either level (worst 0.255, a
  clamp-enable net of the top).
* Clock current: no clock tree net over one via cut's DC limit, cuts counted
  as drawn (worst 0.287 mA in the slice, 0.254 mA at the top, against
  0.40 mA).
* Grid current density: every piece within its limit (worst 46.8%, the top's
  VSS tap).
* The top's drc with the kit's extra rules, in a run of its own on the
  release GDS: 862 rules, 0 markers, 48 minutes.
* Flat timing, the stricter antenna deck, the netlist checks and the
  hand-off checks pass.

Changes against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock current check counts cuts as drawn and takes drawn widths, and
  judges every clock tree net above one cut's limit. On the release 1.4
  layouts it finds 19 slice and 11 top nets over the team's rule, where the
  release 1.4 notes named one at each level. This corrects the release 1.4
  figures of the clock trunks (191% and 108% were the worst trunk nets only;
  the worst tree nets are at 302% and 186%).
* The clock trees of both levels keep every net within one via cut's
  current: smaller buffers, long or heavily loaded nets split, a bound of
  250 um between the top's tree cells, and repeaters or driver copies on
  clock nets over the noise margin. The clock latency at the registers rises
  from 2.1–2.4 to 3.1–3.5 ns in the slice and from 3.5–3.6 to 5.6–5.9 ns at
  the top (slow corner).
* The slice's ``scan_en`` is a planned buffer tree, and the noise passes run
  three times, each checked on its own layout.
* The last repair of each level also repairs hold with the router's
  crosstalk term on, and the top's holds data edges to 0.6 ns at the slow
  corner before it repairs timing.
* The top's extra hold on its ``clk`` inputs follows the new trees (0.1 ns,
  was 0.3 ns), and it keeps 0.1 ns more hold on its ``clk`` outputs for the
  flat reading of the hand-off constraints.
* The top's drc with the kit's extra rules runs on its own
  (``make top-extra-drc``).
* Power is split by group for the transform window and an accumulation
  interval (run record Power by group).
* The metal-only change is scripted through its tries, its checks and its
  whole sign-off, and the top's checked GDS keeps the slice a black box.

Open in 1.5
~~~~~~~~~~~

Nothing is listed as pending, and nothing is open at the release bars. The
README's Closed and open lists what is open beyond the sign-off command: one
track over the global router's adjusted capacity in the slice, the top's
1,902 hold cells, and the higher clock skew of the new trees among them. The
four metal-only variants of the release databases, scratch layouts that are
not released, passed their whole sign-offs (run record Metal-only change
trial, Release 1.5).

Release 1.4
-----------

Release 1.4 rebuilds both layouts with a flow that times them as sign-off
does, and adds three analyses that the sign-off command does not make:
crosstalk on timing, crosstalk noise on quiet nets, and current density in
the supply grids. What they found was fixed in the flow, and the release
build runs them on its final layouts. The function, the ports, the
registers, the bench, the view set and both outlines are those of release
1.3, which still builds from commit 4c25751. Its figures come from one
``make signoff`` from a clean checkout of commit 02e7572 with an empty build
folder at ``THREADS=4``, which rebuilt both levels from the RTL, ran the
whole sign-off of each level with ``--record``, flat timing, the stricter
antenna deck, every netlist check and the hand-off, and then the crosstalk,
noise and grid checks. The release runs (``signoff run --release``, each
level in its own output folder) followed on the same build. The changes are
recorded in the run record Release 1.4.

Signed off in 1.4
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hdm_slice``
     - ``hdm_top``
   * - Sign-off run, whole
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Sign-off run, release
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Setup slack, slow corner, func (ns)
     - +1.584
     - +1.718
   * - Hold slack, fast corner (ns)
     - +0.093
     - +0.120
   * - Setup slack, slow corner, shift (ns)
     - +26.52
     - +3.641
   * - Cells after synthesis, placed with spares
     - 6,326, 9,687
     - 13,605, 18,012
   * - Spare groups, cells
     - 10, 140 (40 diodes)
     - 18, 252 (72 diodes)
   * - Decap cells, capacitance (estimate)
     - 74,219, 3.52 nF on ``VDD_SW``
     - 30,627, 1.41 nF on ``VDD``
   * - Utilization with spares, and with decap too
     - 54.18%, 94.6%
     - 81.20%, 84.3%
   * - Frame, workload run (cycles)
     - 22,576
     - 22,576
   * - Power in the transform window (mW), leakage (uW)
     - 52.1, 64
     - 229.2 (slices 4 x 52.1), 27
   * - Static IR drop
     - VDD_SW 0.072%, VSS 0.092%
     - VDD 0.198%, VDD_SW 0.398%, VSS 0.344%
   * - Clock-pin slew, typical (ps)
     - 93.3
     - 106.6

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - The flow's final timing against sign-off, no crosstalk
     - slice +1.5833/+0.0932 ns against +1.5841/+0.0930 ns; top setup +1.717 against +1.718 ns
   * - Crosstalk on timing (``make crosstalk``), setup slow / hold fast
     - slice +0.195 / +0.046 ns, top +0.659 / +0.103 ns, flat +0.405 / +0.037 ns, every mode met
   * - Crosstalk noise (``make noise``), margin 0.30 of the supply
     - no reset, clock, clamp-enable, power-good or gate-output net over it; three scan-enable nets of the slice at 0.310 to 0.327
   * - Grid current density (``make em``), 1.25 x the transform window's power
     - every piece within the process specification's limit; worst 45.0% (top ``VSS`` tap), 16.6% in the slice
   * - One view set in every stage (``flow/check_liberty.py``)
     - 157 Liberty reads, one file for each view, all from the kit
   * - Flat timing, every mode at both corners, one session each
     - met: setup +1.583 ns slow, hold +0.093 ns fast; spectra and scan inputs +0.398 and +0.439 ns of hold fast
   * - Slice reset tree
     - depth 9 to 10 at the 1,818 reset pins (one buffer against noise), limit 10
   * - Decap of the final layouts
     - 74,219 cells and 3520.0 pF in the slice, 30,627 and 1410.1 pF at the top, each at or above its target
   * - Stricter antenna deck on the merged GDS
     - 0 markers
   * - Netlist checks (clamps and UPF, spares, power cycle, BIST, scan flush, four-state reset)
     - 13 clamp and UPF items; 28 spare groups; RUN PASS in both power-cycle runs; BIST PASS on all 16 macros; 21 chains with 0 wrong bits; reset four-state pass on RTL and netlist
   * - Views check and hand-off SDC check
     - views check 10 passed, 0 failed; hand-off SDC passed at three corners

Changes against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The flow times what sign-off times. Every slice stage times sign-off's
  func and shift modes at both corners, and a scan mode (the shift
  constraints with ``scan_en`` free) bounds ``scan_en``'s tree at the
  tester's period. The repairs on extracted wires at both levels read
  sign-off's extractor on a DEF of their layout, and every stage reads the
  constraints again after its parasitics (run record Flow and sign-off
  agreement).
* Crosstalk. Each level's last repair repairs setup once more with the
  router's crosstalk term on and its other aimed factors off.
* Noise. The noise check of the routed layout, and again of the repaired
  one, names a larger driver, a buffer beside the driver, a repeater halfway
  along the wire, a move to TopMetal1 for a clock, or wider spacing for a
  net driven from a port. The last repair and a noise pass after it make
  those fixes, and keep them from later sizing.
* ``make signoff`` runs ``make crosstalk``, ``make noise`` and ``make em``
  after the hand-off. Crosstalk timing and grid current density fail the
  build.

Corrections to release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.3 left the slice's 0.6 ns between its last repair and sign-off
  unexplained. On the 1.3 layout it was 0.42 ns: 0.39 ns from ``scan_en``
  paths that only the flow timed, 0.11 ns from the layout tool's extraction,
  and 3 ps of hold from the time the constraints were read.
* Release 1.3 listed the reset tree's crosstalk as unanalysed. By this
  release's check its worst net was at 0.66 of the supply by the router's
  estimate, and 21 slice and 41 top nets were over the margin.

Open in 1.4
~~~~~~~~~~~

Nothing is listed as pending, and nothing is open at the release bars. These
items stand outside what the sign-off command judges:

* The metal-only steps were tried on copies of this release's databases,
  with a spare diode and with a jumper at each level (run record Metal-only
  change trial). ``frozen``, ``equiv``, ``routing`` and ``antenna`` passed
  for all four; ``drc`` and ``lvs`` passed for the slice's variants and were
  not finished for the top's. Slack, electrical and clocks were not run on
  the changed layouts, though the jumpers moved clock nets.
* Three scan-enable nets of the slice are over the noise margin, by at most
  0.027 of the supply.
* The noise figures are the project's own bounds against a margin chosen
  here; no glitch was simulated and timing windows are not used. The
  crosstalk term is the router's model, and flat crosstalk timing sees no
  wire neighbours across the slice's edge.
* The clock trunks' RMS current is over the team's own rule on the slice's
  ``clock_root`` and the top's ``clknet_1_0_0_hclk``. The kit gives no RMS
  limit.
* The kit's current limits hold at 105 C, and their derating to 125 C rests
  on assumed constants. The SRAMs' internal grids are not analysed.
* The decap capacitance is an estimate, and the 120 mV allowance was chosen
  here.
* The kit's extra DRC rules at the top, and the density rules and metal fill
  at both levels, were not run.
* The slice's worst hold is an input port path under its port budget.
* The mutants that survive the locked bench are those of release 1.3.
* Two crossings are taken by the sign-off command on their written reasons
  alone: ``hresetn`` and the scan inputs.
* The hand-off SDC's output delays are numbers.
* The IR drop at 1.25 times the power is scaled, not run.
* The gate-level power-cycle run takes one fall of ``pwr_good`` in a stalled
  readout.

Release 1.3
-----------

Release 1.3 signs ``hdm_top`` off on the kit's own cell and SRAM views: IHP
SG13G2 in ``$PDK_ROOT``, with the standard-cell Liberty revision 0.1.4 of
November 2025 at all three corners, where releases 1.0 to 1.2 were timed on
the stock flow's copy, revision 0.1.3. It also brings both levels' decap to
the amount derived from a cycle's charge, adds spare antenna diodes to every
spare group, and corrects the steps of a metal-only change. The function,
the ports, the registers, the bench and both outlines are those of release
1.2, which still builds from commit b2af837. Its figures come from one
``make signoff`` from a clean checkout of commit 4c25751 with an empty build
folder at ``THREADS=4``, which rebuilt both levels from the RTL, ran the
whole sign-off of each level with ``--record``, flat timing, the stricter
antenna deck and every netlist check, and gathered the hand-off. The release
runs (``signoff run --release``, each level in its own output folder)
followed on the same build. The changes are recorded in the run record
Release 1.3.

Signed off in 1.3
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hdm_slice``
     - ``hdm_top``
   * - View set
     - the kit's, cell Liberty 0.1.4
     - the kit's, cell Liberty 0.1.4
   * - Sign-off run, whole
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Sign-off run, release
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Setup slack, slow corner, func (ns)
     - +1.097
     - +1.395
   * - Hold slack, fast corner (ns)
     - +0.089
     - +0.114
   * - Setup slack, slow corner, shift (ns)
     - +26.60
     - +2.413
   * - Cells after synthesis, placed with spares
     - 6,326, 9,573
     - 13,660, 18,073
   * - Spare groups, cells
     - 10, 140 (40 diodes)
     - 18, 252 (72 diodes)
   * - Decap cells, capacitance (estimate)
     - 74,210, 3.52 nF on ``VDD_SW``
     - 30,759, 1.41 nF on ``VDD``
   * - Utilization without spares and decap, with spares, with decap too
     - 54.06%, 54.13%, 94.6%
     - 81.17%, 81.19%, 84.3%
   * - Frame, workload run (cycles)
     - 22,576
     - 22,576
   * - Power in the transform window (mW), leakage (uW)
     - 52.3, 64
     - 230.0 (slices 4 x 52.3), 27
   * - Static IR drop
     - VDD_SW 0.109%, VSS 0.084%
     - VDD 0.153%, VDD_SW 0.398%, VSS 0.345%
   * - Static IR drop at 1.25 x, both levels added
     - 
     - VDD 0.19%, VDD_SW 0.63%, VSS 0.54% (limit 2%)
   * - Clock-pin slew, typical (ps)
     - 105.1
     - 110.4
   * - Mutants caught, all and control draws
     - 93% and 90%
     - 93% and 90%
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 100%

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - One view set in every stage (``flow/check_liberty.py``)
     - 139 Liberty reads, one file for each view, all from the kit; sign-off's corners name the same files; no script names a Liberty folder or calls ``read_liberty`` itself
   * - Flat timing, every mode at both corners, one session each
     - met: setup +1.097 ns slow, hold +0.092 ns fast; inside the slices equal to the slice's sign-off within 1 ps on paths between registers; spectra and scan inputs +0.357 and +0.360 ns of hold fast
   * - Slice reset tree
     - depth 9 at every one of 1,818 reset pins, insertion delay 1.266 to 1.704 ns at the slow corner
   * - Decap of the final layouts
     - 74,210 cells and 3520.0 pF in the slice on ``VDD_SW`` and ``VSS``, 30,759 and 1412.8 pF at the top on ``VDD`` and ``VSS``, each at or above its target, none off its supplies
   * - Stricter antenna deck on the merged GDS
     - 0 markers
   * - Slice outputs clamped, UPF consistent with the netlist
     - 13 passed, 0 failed on the final netlists
   * - Spare groups on the final netlists
     - 18 groups (252 cells) at the top and 10 (140) in the slice, four open diodes in each, every input on its group's ties, no output loaded, flops held in reset with the clock low
   * - Gate-level power cycle (Icarus), by command and by unrequested falls of ``pwr_good``
     - RUN PASS in both runs, 0 errors
   * - Memory BIST on the final netlist
     - RUN PASS, DONE and PASS on all 16 macros
   * - Scan flush through all 21 chains
     - 21 chains (16 of 454 or 455, 4 of 769, 1 of 68), 0 wrong bits
   * - Control outputs after reset, four-state
     - pass on RTL and final netlist
   * - Views check and hand-off SDC check
     - views check 10 passed, 0 failed; hand-off SDC 63 passed, 0 failed at three corners

Changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Views. Synthesis, every layout stage, the timing views and abstracts, flat
  timing, the hand-off views and their checks and the netlist checks read the
  kit's cell and SRAM views, named by one make variable (``VIEW_SET``). The
  build fails where two stages read different Liberty files for one view,
  where a read falls outside the set, where a script names a Liberty folder
  of its own, or where sign-off's corners name another file. Sign-off's
  configurations give the kit's Liberty at all three corners and the kit's
  SRAM Liberty by corner. The slice is laid out on the kit's technology LEF.
  The hand-off views are made from the same set (integration notes, Views).
* The kit's SRAM view gives ``A_DOUT`` the 0.064 pF limit that its tables
  reach, so the slice's sign-off configuration no longer lists that pin.
* Decap. The slice puts the rest of its target into the bank bands as the
  same share of every free gap there, and both levels raise that share until
  whole cells reach the target. The targets follow from release 1.3's power
  (specification, Grid and IR drop), and the decap check fails a final
  layout below them. The switch on ``VDD_SW`` now charges about 14.1 nF of
  decap.
* Spares. Every group holds four unconnected antenna diodes as well.
* Metal-only changes. The steps tie a spare diode, or route a jumper on a
  higher metal, where a touched net breaks the antenna rule, instead of
  running antenna repair, and take sign-off's ``frozen`` check with ``keep =
  ["base_layers"]`` as the proof that the base layers are unchanged.

Corrections to release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.2 put 0.451 ns of flat timing's gap down to the kit's revision
  giving each cell on the chain a longer delay. The cells' delay and
  constraint tables agree with the stock copy's within 0.3%, and the longer
  stage delays come from the loads: nearly every input pin of revision 0.1.4
  carries a
  capacitance range about 10% either side of the nominal value, which the
  timer takes as the load in setup (upper bound) and in hold (lower bound).
  On release 1.2's layouts that costs 0.414 ns of setup and 0.020 ns of
  hold at the slice, and 0.155 and 0.024 ns at the top, every check still
  passing (run record Release 1.2 on the kit's views).
* The specification derived the decap from release 1.1's power and rounded
  the amounts down, to 3.4 and 1.4 nF. A cycle's charge within 120 mV took
  3.45 and 1.40 nF on that power, and takes 3.49 and 1.39 nF on release
  1.3's.
* Release 1.2 gave no cause for the slice's setup gain over release 1.1
  (+0.879 to +1.324 ns). It came from the placement repair's cell sizes on
  the lane chains (run record Slice setup between release 1.1 and 1.2).

Open in 1.3
~~~~~~~~~~~

Nothing is listed as pending, and nothing is open at the release bars. These
items stand outside what the sign-off command judges:

* The decap capacitance is an estimate from the cells' gate area and the
  kit's oxide thickness, and the 120 mV allowance was chosen here. The
  switch's in-rush figure counts only the decap.
* The metal-only steps were tried on copies of the release 1.2 layouts.
  Neither a spare diode nor a jumper was needed there, so those two steps
  are untried.
* The kit's extra DRC rules at the top, and the density rules and metal fill
  at both levels, were not run. They are left to the chip.
* The slice's worst hold is an input port path under its port budget, which
  flat timing replaces by the top's drivers.
* The slice's repair on extracted parasitics reads about 0.6 ns less setup in
  its own session than the final extraction and sign-off; the cause was not
  found.
* The mutants that survive the locked bench are those of release 1.2, each
  planted by ``make mutant-tests`` against the bench meant for it, and the
  readout's ``res_data`` loaded between beats is shown by none.
* Two crossings are taken by the sign-off command on their written reasons
  alone: ``hresetn`` and the scan inputs.
* The hand-off SDC's output delays are numbers, so the chip gets no credit for
  the clock path that a port register shares with the reference register, and
  they need a propagated clock.
* The drop at 1.25 times the power is scaled from the measured drop, which is
  linear in current, and was not run at that power.
* The repairs mark up to six upper nets of the kept reset tree as open to
  crosstalk in placement, and one (``reset_tree_1_442900``, up to 0.62 of the
  supply) after extraction. The tree is ``dont_touch``, and no noise analysis
  was run.
* The gate-level power-cycle run takes one fall of ``pwr_good`` in a stalled
  readout. Falls on a row boundary or on the last beat are covered by the RTL
  bench only.

Release 1.2
-----------

Release 1.2 adds decoupling capacitance and spare cells to both layouts of
``hdm_top``, keeps the slice's reset tree through the repairs, and times the
slices in flat timing with the Liberty and parasitics of their own sign-off.
The function, the ports, the registers, the bench and both outlines are those
of release 1.1, which still builds from commit 87cd628. Its figures come from
one ``make signoff`` from a clean checkout of commit b2af837 with an empty
build folder at ``THREADS=4``, which rebuilt both levels from the RTL, ran the
whole sign-off of each level with ``--record``, flat timing, the stricter
antenna deck and every netlist check, and gathered the hand-off. The release
runs (``signoff run --release``, each level in its own output folder)
followed on the same build. The changes are recorded in the run record
Release 1.2.

Signed off in 1.2
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hdm_slice``
     - ``hdm_top``
   * - Sign-off run, whole
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Sign-off run, release
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Setup slack, slow corner, func (ns)
     - +1.324
     - +1.175
   * - Hold slack, fast corner (ns)
     - +0.089
     - +0.120
   * - Setup slack, slow corner, shift (ns)
     - +26.62
     - +2.827
   * - Cells after synthesis, placed with spares
     - 6,302, 9,212
     - 13,879, 18,567
   * - Spare groups, cells
     - 10, 100
     - 18, 180
   * - Decap cells, capacitance (estimate)
     - 64,751, 3.07 nF on ``VDD_SW``
     - 28,558, 1.31 nF on ``VDD``
   * - Utilization without spares and decap, with spares, with decap too
     - 53.88%, 53.93%, 89.2%
     - 81.23%, 81.25%, 84.2%
   * - Frame, workload run (cycles)
     - 22,576
     - 22,576
   * - Power in the transform window (mW), leakage (uW)
     - 51.5, 56
     - 226.3 (slices 4 x 51.5), 25
   * - Static IR drop
     - VDD_SW 0.088%, VSS 0.094%
     - VDD 0.148%, VDD_SW 0.392%, VSS 0.340%
   * - Static IR drop at 1.25 x, both levels added
     - 
     - VDD 0.19%, VDD_SW 0.60%, VSS 0.54% (limit 2%)
   * - Clock-pin slew, typical (ps)
     - 122.0
     - 106.9
   * - Mutants caught, all and control draws
     - 93% and 90%
     - 93% and 90%
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 100%

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, every mode at both corners, one session each
     - met: setup +1.324 ns slow, hold +0.089 ns fast; inside the slices equal to the slice's sign-off in every mode and corner; spectra and scan inputs +0.312 and +0.339 ns of hold fast
   * - Slice reset tree
     - depth 9 at every reset pin, within the tree's 8 levels and the port's buffer
   * - Decap of the final layouts
     - 64,751 cells in the slice on ``VDD_SW`` and ``VSS``, 28,558 at the top on ``VDD`` and ``VSS``, none off its supplies
   * - Stricter antenna deck on the merged GDS
     - 0 markers on the merged GDS
   * - Slice outputs clamped, UPF consistent with the netlist
     - 13 passed, 0 failed on the final netlists
   * - Spare groups on the final netlists
     - 18 groups (180 cells) at the top and 10 (100) in the slice, every input on its group's ties, no output loaded, flops held in reset with the clock low; the check fails on a spare flop on the clock and on one on the reset
   * - Gate-level power cycle (Icarus), by command and by unrequested falls of ``pwr_good``
     - pass, as in release 1.1
   * - Memory BIST on the final netlist
     - pass: DONE and PASS on all 16 macros
   * - Scan flush through all 21 chains
     - 21 chains (16 of 454 or 455, 4 of 769, 1 of 68), 0 wrong bits, no spare flop in a chain
   * - Control outputs after reset, four-state
     - pass on RTL and final netlist
   * - Views check and hand-off SDC check
     - views check 10 passed, 0 failed (the arcs of s_axis_tdata[0] and m_axis_tdata[0] within 22 ps of flat timing, tolerance 30 ps); hand-off SDC 63 passed, 0 failed at three corners, and the check fails on a file that still calls the sign-off command's procedure
   * - Planted mutants (``make mutant-tests``)
     - 11 passed, 0 failed: 7 survivors caught by the bench meant for them, 1 listed

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Decap. ``sg13g2_decap_8`` and ``sg13g2_decap_4`` are placed ahead of
  detailed routing, fixed, two sites away from the logic. The slice takes
  them in every free row outside its bank bands, and the top in the rows over
  its band. Plain fill takes what is left after routing. The amount and the
  droop are derived in the specification (Grid and IR drop), and the
  integration notes give the switch's load on ``VDD_SW``.
* Spares. Ten groups a slice and eighteen at the top, of ten cells each, are
  made after the first global placement under ``dont_touch``. Their inputs
  are tied, their outputs open, and their flops are in no scan chain and no
  clock tree. The integration notes list the groups and the steps of a
  metal-only change.
* The slice's reset tree is built by location and wire length and kept
  through every stage. Its depth is 9 buffers at every pin, where release
  1.1 had 8 to 26 after the repairs had added crosstalk and timing buffers.
* Flat timing, the top's flow and the hand-off checks read the stock flow's
  Liberty, as sign-off does, and both levels' final parasitics are extracted
  from the final DEF by OpenROAD in a session of their own, as sign-off
  extracts them.
* The top's repair on extracted parasitics is an incremental route with the
  standard repair commands. With decap in place, the earlier repair command's
  refill could not close gaps of one to three sites and undid its own round.

Corrections to release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.1's flat timing read lane 0's sum +0.320 ns and the worst hold
  inside a slice +0.078 ns, against +0.879 and +0.092 ns in the slice's
  sign-off. The difference was not the slice's clock port, as the release 1.1
  record said. Flat timing read the kit's Liberty revision 0.1.4 where
  sign-off reads the stock flow's 0.1.3 (0.451 ns), and the router's
  parasitics where sign-off extracts its own (0.108 ns). On sign-off's
  Liberty and parasitics the same build reads +0.879 and +0.092 ns flat, so
  release 1.1's slices met flat timing with the margins of their own
  sign-off. The run record Slice timing alone and in the top gives the
  reports.
* The top's own flow of release 1.1 repaired against the kit's Liberty
  revision. Its sign-off, on the stock flow's revision, passed.

Open in 1.2
~~~~~~~~~~~

Nothing is listed as pending, and nothing is open at the release bars. These
items stand outside what the sign-off command judges:

* The decap capacitance is an estimate from the cells' gate area and the
  kit's oxide thickness. Neither level reaches the amount that holds one
  cycle's charge within 10% droop (3.07 against 3.4 nF a slice, 1.31 against
  1.4 nF at the top), and the switch's in-rush figure counts only the decap.
* No metal-only change has been carried out, so its steps are untried.
* The kit's extra DRC rules at the top, and the density rules and metal fill
  at both levels, were not run. They are left to the chip.
* The mutants that survive the locked bench are those of release 1.1, each
  planted by ``make mutant-tests`` against the bench meant for it, and the
  readout's ``res_data`` loaded between beats is shown by none.
* Two crossings are taken by the sign-off command on their written reasons
  alone: ``hresetn`` and the scan inputs.
* The hand-off SDC's output delays are numbers, so the chip gets no credit for
  the clock path that a port register shares with the reference register, and
  they need a propagated clock.
* The drop at 1.25 times the power is scaled from the measured drop, which is
  linear in current, and was not run at that power.
* The placement repair marks some upper nets of the kept reset tree as open
  to crosstalk. The repair on extracted parasitics marks none, and no noise
  analysis was run.
* The gate-level power-cycle run takes one fall of ``pwr_good`` in a stalled
  readout. Falls on a row boundary or on the last beat are covered by the RTL
  bench only.

Release 1.1
-----------

Release 1.1 is the two-lane speed grade of ``hdm_top``: each slice has two
butterfly lanes, and a frame is transformed and streamed out within 25,000
cycles. The outlines, ports, registers and hand-off are those of release 1.0,
except that ``CAPABILITY.LANES`` reads 2 and the hand-off SDC is standard SDC.
Its figures come from one ``make signoff`` from a clean checkout of commit
87cd628 with an empty build folder at ``THREADS=4``, which rebuilt both levels
from the RTL, ran the whole sign-off of each level with ``--record``, flat
timing, the stricter antenna deck and every netlist check, and gathered the
hand-off. The release runs (``signoff run --release``, each level in its own output folder) followed on the same build. The closure of the two-lane layout is recorded in
the run record Two butterfly lanes.

Signed off in 1.1
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hdm_slice``
     - ``hdm_top``
   * - Sign-off run, whole
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Sign-off run, release
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Setup slack, slow corner, func (ns)
     - +0.841
     - +1.276
   * - Hold slack, fast corner (ns)
     - +0.092
     - +0.116
   * - Setup slack, slow corner, shift (ns)
     - +25.12
     - +2.681
   * - Cells after synthesis, placed
     - 6,302, 9,548
     - 13,867, 18,442
   * - Utilization
     - 53.9%
     - 81.2%
   * - Frame, workload run (cycles)
     - 22,576
     - 22,576
   * - Power in the transform window (mW)
     - 51.7
     - 227.8 (slices 4 x 51.7)
   * - Static IR drop
     - VDD_SW 0.073%, VSS 0.104%
     - VDD 0.151%, VDD_SW 0.395%, VSS 0.342%
   * - Static IR drop at 1.25 x, both levels added
     - 
     - VDD 0.19%, VDD_SW 0.58%, VSS 0.56% (limit 2%)
   * - Clock-pin slew, typical (ps)
     - 116.3
     - 101.2
   * - Mutants caught, all and control draws
     - 93% and 90%
     - 93% and 90%
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 100%

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, every mode at both corners, one session each
     - met: setup +0.320 ns slow, hold +0.078 ns fast; spectra and scan inputs +0.293 and +0.290 ns of hold fast
   * - Stricter antenna deck on the merged GDS
     - 0 markers on the merged GDS
   * - Slice outputs clamped, UPF consistent with the netlist
     - 13 passed, 0 failed on the final netlists
   * - Gate-level power cycle (Icarus), by command and by unrequested falls of ``pwr_good``
     - pass: power-down and power-up by command, unrequested falls of 3 us and 2 ns in priming, and one in a readout with beat 4,001 on offer and m_axis_tready low; the abort beat closes the cut packet (4,003 beats), no top output unknown, and each frame after is exact (8,128 beats)
   * - Memory BIST on the final netlist
     - pass: BIST_RESULT 0x00030000, DONE and PASS on all 16 macros
   * - Scan flush through all 21 chains
     - 21 chains (16 of 454 or 455, 4 of 769, 1 of 68), 0 wrong bits
   * - Control outputs after reset, four-state
     - pass on RTL and final netlist
   * - Views check of the top's LEF and Liberty
     - 10 passed, 0 failed: the slow-corner arcs of s_axis_tdata[0] and m_axis_tdata[0] within 15 ps of flat timing (tolerance 30 ps)
   * - Hand-off SDC read without the sign-off command's files, and its port timing
     - 63 passed, 0 failed at three corners: every file read with no warning by the Liberty views and flat, and the top's port slacks within 30 ps of the sign-off constraints; the check fails on a file that still calls the sign-off command's procedure
   * - Planted mutants (``make mutant-tests``)
     - 11 passed, 0 failed: 7 survivors caught by the bench meant for them, 1 listed

Changes against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``LANES`` is 2. At synthesis two lanes gave 6,306 cells and one 6,427, so
  two lanes are both smaller and faster, and the frame takes 22,576 cycles
  against 36,912. The top's own sign-off configuration holds the release to
  two lanes and 25,000 cycles. ``LANES`` stays a parameter, and release 1.0
  builds from commit 520f6ac.
* The slice's reset net is built as a tree by location before the placement
  repairs. Buffered for load and repaired against ideal clocks, it had become
  a chain along the column, and recovery missed by 0.020 ns after routing.
* The slice's TopMetal1 supply straps are 8 um wide instead of 2.2 um, and
  their via stacks to the rails keep the narrow straps' five columns. At the
  transform window's power the top's drop on ``VDD_SW`` was 0.99%, over its
  0.8% share.
* An SRAM whose clock source lies more than 150 um from its clock pin gets a
  driver of its own beside the source. Without it, bank 0 was clocked over
  840 um from a buf_1 in one build and the sign-off's port skew failed.
* The slice's sign-off takes power over the transform window, as the top's
  does.
* The hand-off SDC is one file a mode and corner, in standard SDC, with the
  routed tree's clock arrival as numbers. ``make handoff`` reads each in a
  timing session without the sign-off command's files and times the top's
  ports, and the check was seen to fail on a file that still calls the
  sign-off command's procedure.
* Flat timing runs one session a mode and corner and reads the parasitics
  before the constraints, as sign-off does.
* Each mutant that survived the bench is planted by ``make mutant-tests``
  against the unit or fault bench meant to catch it. The unit benches of the
  slice band, the power controller and the slices' pins are new.

Corrections to release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The slice's power in release 1.0 (18.6 mW) is the average of the whole
  workload run, not of the transform window, since the slice's sign-off then
  had no power window. The top counted each slice with it, so release 1.0's
  stated drops on ``VDD_SW`` are too low. They were not measured again.
* Release 1.0's flat hold from the spectra and scan inputs was stated from an
  earlier clean build, and is corrected below to the release build's figures.

Open in 1.1
~~~~~~~~~~~

Nothing is listed as pending, and nothing is open at the release bars. These
items stand outside what the sign-off command judges:

* The kit's extra DRC rules, the density rules and metal fill were not run.
  They are left to the chip.
* Mutants that survive the locked bench are the eight of release 1.0. Seven
  are caught by the bench that ``make mutant-tests`` plants them against. The
  readout's ``res_data`` loaded between beats passes every bench, because
  ``res_data`` is defined only in a beat.
* Two crossings are taken by the sign-off command on their written reasons
  alone: ``hresetn`` and the scan inputs.
* The hand-off SDC's output delays are numbers, so the chip gets no credit for
  the clock path that a port register shares with the reference register
  (0.33, 0.21 and 0.14 ns on ``m_axis_tdata[0]``), and they need a propagated clock.
* The drop at 1.25 times the power is scaled from the measured drop, which is
  linear in current, and was not run at that power.
* The worst flat setup (+0.320 ns) is on lane 0's 32-bit sum inside a slice,
  a ripple adder from synthesis.
* The gate-level power-cycle run takes one fall of ``pwr_good`` in a stalled
  readout. Falls on a row boundary or on the last beat are covered by the RTL
  bench only.

Release 1.0
-----------

Release 1.0 hands ``hdm_top`` to chip integration: the block with its four
``hdm_slice`` partitions and 16 SRAMs, routed, merged into one GDS and signed
off on both rails. Its figures come from one ``make signoff`` from a clean
checkout of commit 520f6ac with an empty build folder, which rebuilt both
levels from the RTL, ran the whole sign-off of each level with ``--record``,
flat timing, the stricter antenna deck and every netlist check, and gathered
the hand-off. The release runs (``signoff run --release``, each level in its
own output folder) followed on the same build.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hdm_slice``
     - ``hdm_top``
   * - Sign-off run, whole
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Sign-off run, release
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Setup slack, slow corner, func (ns)
     - +1.393
     - +1.120
   * - Hold slack, fast corner (ns)
     - +0.076
     - +0.120
   * - Setup slack, slow corner, shift (ns)
     - +25.67
     - +2.639
   * - Cells after synthesis, placed
     - 6,423, 9,319
     - 13,801, 18,130
   * - Die (um)
     - 957.28 x 2,455.26
     - 3,990.24 x 3,069.36
   * - Utilization
     - 53.7%
     - 
   * - Static IR drop
     - VDD_SW 0.107%, VSS 0.146%
     - VDD 0.148%, VDD_SW 0.360%, VSS 0.210% (VDD_SW in all 0.467%, 0.58% at 1.25 x)
   * - Clock-pin slew, typical (ps)
     - 113.2
     - 101.1
   * - Power in the transform window (mW)
     - 18.6
     - 95.4 (slices 4 x 18.6)
   * - Mutants caught, all and control draws
     - 93% and 90%
     - 93% and 90%
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 100%

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, every mode at both corners
     - func, shift and sleep met at both corners: setup +0.965 ns slow, hold +0.059 ns fast; spectra and scan inputs +0.328 and +0.323 ns of hold fast (corrected: +0.225 and +0.231 ns came from an earlier clean build, see Flat timing across the hierarchy, Parasitics by corner)
   * - Stricter antenna deck on the merged GDS
     - 0 markers on the merged GDS
   * - Slice outputs clamped, UPF consistent with the netlist
     - 13 passed, 0 failed on the final netlists
   * - Gate-level power cycle (Icarus), by command and by unrequested falls of ``pwr_good``
     - pass: power-down and power-up by command with the slice outputs forced unknown, unrequested falls of 3 us and 2 ns in priming and one in a readout stalled by m_axis_tready; the abort beat closes the cut packet, no top output unknown, each frame after exact (8,128 beats)
   * - Memory BIST on the final netlist
     - pass: BIST_RESULT 0x00030000, DONE and PASS on all 16, then a frame exact (8,128 beats)
   * - Scan flush through all 21 chains
     - 21 chains, 0 wrong bits
   * - Control outputs after reset, four-state
     - pass on RTL and final netlist
   * - Views check of the top's LEF and Liberty
     - 10 passed, 0 failed: the slow-corner arcs of s_axis_tdata[0] and m_axis_tdata[0] within 13 ps of flat timing (tolerance 30 ps)

Open
----

``signoff/pending`` has no row, and nothing is open at the release bars.
These items stand outside what the sign-off command judges:

* The kit's extra DRC rules, which a release of over 10,000 cells leaves out,
  the density rules and metal fill were not run. They are left to the chip.
* Mutants that survive the bench at the slice: the BIST comparator stuck off
  (two), and two in the readout's pacing. The comparator mutants are caught by
  the BIST fault bench, which the slice's sign-off runs on a planted
  comparator fault. The readout mutants change only the slice's own
  ``sts_ready`` a few cycles early and ``res_data`` between beats, and the
  top's merge reads neither at those times.
* Mutants that survive at the top: ``sts_sat`` in a band and the power
  controller's ``input_enable`` without reset, which the same reset reaches
  by another path before any reader leaves reset; ``scan_release`` stuck at
  1, which no functional port can show because the slices ignore their scan
  inputs with ``scan_en`` low; and the ``LEAVE`` state's ``bist_men``, which
  leaves one SRAM untested by BIST and shows only with a faulty SRAM, so the
  fault bench catches it.
* Two crossings are taken by the sign-off command on their written reasons
  alone: ``hresetn``, which the chip must release synchronously to ``hclk``,
  and the scan inputs.
* The gate-level power-cycle run takes one fall of ``pwr_good`` in a stalled
  readout, with a beat on offer in mid-row. Falls on a row boundary or on the
  last beat are covered by the RTL bench only.

Changes against the plan
------------------------

* Planned sizes. The plan estimated 16,000 cells a slice and 14,000 at the
  top, about 78,000 placed cells in all. Synthesis gave 6,423 a slice and
  13,801 at the top, and the block places 55,406 cells
  (4 x 9,319 and 18,130). The specification's sizes were
  corrected to the measured ones, and the design was not padded.
* Die. The outline is derived from the measured slice, 3,990.24 x
  3,069.36 um at 1.3:1, instead of the planned 4.2 x 3.2 mm.
* Lane count. The plan's rule chose the lane count nearest the planned slice
  size, which gave one butterfly lane a slice. One lane came out 88 cells
  larger than two, so two would have been smaller and faster. A frame is read
  out 36,912 cycles after its end, within the 39,336 allowed with one lane.
* Malformed spectra abort the acquisition and drop alignment, instead of
  accumulating the rest of the frame (design review S4).
