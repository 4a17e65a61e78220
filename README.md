# Hadamard drift-time demultiplexer

This block drives the ion gate of an ion-mobility drift tube with a 127-chip
maximal-length sequence and adds each time-of-flight spectrum into the drift row of its
extraction strobe. Once the frame is complete it inverts the multiplexing along drift time for
all 256 flight-time bins, using a 128-point fast Hadamard transform that is permuted by
addressing, and streams the drift-by-flight-time result out on a 128-bit AXI4-Stream. It is
built in IHP SG13G2 at 104 MHz. The top level (`hdm_top`, on VDD) holds the input
distribution, the gate sequencer, a 32-bit AHB-Lite register block, the result merge, the
power controller and the isolation clamps. It places four copies of the hardened slice
(`hdm_slice`, on the switched rail VDD_SW), and each slice holds its frame in four 1024 x 64
SRAMs.

![Top-level layout](doc/layout.png)

The design is described in `doc/specification.rst`. What the ports and registers do is
specified in `doc/interface.rst`, the design review in `doc/design_review.rst`, the
hand-off in `doc/integration.rst`, and this release in `doc/release_notes.rst`.

## Release 1.5

This is release 1.5. Its clock trees keep every clock net within the team's current rule (RMS
current at most the DC limit of its drawn metal and of one via cut), the slice's `scan_en` is
a planned buffer tree, the noise passes check the nets that they create, and each level's last
repair repairs setup and hold with the crosstalk term on. The RTL, ports, registers, bench,
view set and outlines are those of release 1.4, which still builds from commit 02e7572. The
figures come from one `make signoff` from a clean checkout of commit ca4d45b with an empty
build folder at `THREADS=4` (75 minutes). It rebuilt both levels from the RTL and ran the
whole sign-off of each level with `--record` (SIGNOFF PASS at both; report excerpts in
`runs/slice/signoff_hdm_slice.txt` and `runs/top/signoff_hdm_top.txt`), flat timing, the
stricter antenna deck, every netlist check, `make handoff`, and the crosstalk, noise and grid
checks. `signoff run --release` then passed at both levels on the same build (SIGNOFF PASS,
32 checks each), each in its own output folder (`runs/release.txt`). The top's drc with the
kit's extra rules ran once on the same GDS in a configuration of its own and passed. The
changes against release 1.4 are recorded in `runs/release_1_5.rst`, with a before-and-after
table.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns), 3% uncertainty | slice +1.106 ns, top +1.000 ns worst slack | whole sign-off of each level |
| Hold | 50 ps uncertainty, slow and fast corners | slice +0.097 ns, top +0.108 ns | whole sign-off of each level |
| Modes | func and shift with the slices on, sleep at the top | all timed at three corners, none negative | whole sign-off (slack, constrained) |
| Flat timing across the hierarchy | no negative slack | func, shift and sleep met at both corners: setup +0.909 ns slow, hold +0.095 ns fast; spectra and scan inputs +0.464 and +0.435 ns of hold fast | `make top-flat` |
| The flow's timing against sign-off | within 1% of the period (96 ps), without crosstalk | slice +1.106/+0.097 ns against +1.106/+0.097 ns; top +0.999 ns against +1.000 ns of setup | final reports of the flow |
| Crosstalk on timing | no negative slack with switching neighbours | slice setup +0.255 ns, hold +0.071 ns; top +0.506 and +0.058 ns; flat +0.323 and +0.028 ns | `make crosstalk` |
| Crosstalk noise on quiet nets | no reset, clock, scan-enable, clamp-enable, power-good or gate-output net over 0.30 of the supply | none over at either level; worst slice clock 0.220, reset 0.218, scan enable 0.232; top clock 0.247, reset 0.249, scan enable 0.254, clamp 0.255, power-good 0.223, gate output 0.208 | `make noise` |
| Clock current | RMS current of every clock net within the DC limit of its drawn wire and of its vias' cuts (the team's rule) | no net over at either level; worst tree net 0.287 mA in the slice and 0.254 mA at the top, against 0.40 mA for one Via1 cut | `make em-clock`, `make clock-figures` |
| Current density of the grids | the process specification's limits, at 1.25 x the transform window's power | every piece within its limit; worst 46.8% (top VSS tap), 16.1% in the slice (VDD_SW Metal1 rails) | `make em` |
| Timing views | one view set for every stage and sign-off | the kit's Liberty at all three corners in every stage and check; 0 reads outside the set | `make check-liberty` (run by the final stages) |
| AHB-Lite clock and crossings | 50 MHz, asynchronous, bounded by 9.6 ns | crossings and bounds pass | top sign-off (crossings, sdc, constrained) |
| Scan shift | 25 MHz | shift setup slice +26.43 ns, top +3.745 ns | whole sign-off |
| Port budgets | spectra 3.8 ns, results 4.3 ns, gate pulse 3.4 ns, AHB-Lite 10 ns | sdc and slack pass | top sign-off |
| Spectrum rate | one spectrum per 64 cycles | 64 cycles | bench workload run |
| Frame to last result | 25,000 cycles with two lanes | 22,576 cycles, two lanes (`CAPABILITY.LANES` reads 2) | bench workload run, top sign-off goals |
| Gate pulse after strobe | at most 4 cycles, fixed | 2 cycles | bench workload run |
| Outline | rectangle 1.3:1 | 3,990.24 x 3,069.36 um and 957.28 x 2,455.26 um as in 1.0; die-area goals met | sign-off (placement, goals) |
| Slice utilization | 53% | 54.73% (cells and macros over the core, spares in, decap out) | slice sign-off (placement) |
| Decoupling capacitance | a cycle's charge within 120 mV (specification, Grid and IR drop): 3.48 nF a slice, 1.39 nF at the top | slice 3.52 nF on VDD_SW, top 1.41 nF on VDD (estimates); 14.1 nF on the VDD_SW switch | `make slice-check-decap top-check-decap` |
| Spare cells | about 1% of the placed cells | 10 groups (140 cells with 40 diodes) a slice, 18 groups (252 cells with 72 diodes) at the top | `make netlist-spares`, `make spares-table` |
| Routing ahead of detailed routing | no global-route overflow | top 0; slice 1 track over the global router's adjusted capacity on one Metal2 edge, which the router reports as having free tracks (see Closed and open) | flow logs (final congestion report) |
| Routing layers | slices Metal1 to Metal5, top to TopMetal1, TopMetal2 supplies only | pass | whole sign-off (routing) |
| Supply taps | 6 VDD_SW, 4 VDD, 6 VSS on TopMetal2 | as specified, in `signoff/hdm_top.power.toml` | top sign-off (ir) |
| Power in the transform window | | slice 54.3 mW, top 238.4 mW with the slices; by group in `runs/power_split.rst` | whole sign-off (power), `make power-split` |
| Static IR drop | 2% at 1.25 x the power of the dense transform, split 0.8% slice and 0.8% top | slice VDD_SW 0.110%, VSS 0.091%; top VDD 0.146%, VDD_SW 0.414%, VSS 0.359% | whole sign-off (power, ir) |
| Clock-pin slew, typical | 150 ps | slice 88.0 ps, top 83.1 ps | whole sign-off (clocks) |
| DRC and LVS | no violation | 0 and clean at both levels, decap and spares included (the slice with the kit's extra rules; the top without them in its sign-off, as allowed over 10,000 cells, and with them in a run of its own: 862 rules, 0 markers, 48 minutes) | whole sign-off (drc, lvs), `make top-extra-drc` |
| Antennas across the slice edge | ratio at most 220 by the stricter deck | 0 markers on the merged GDS | `make antenna-strict` |
| Netlist checks on the final netlists | clamps and UPF, four-state reset, scan flush, BIST, power cycle, spares | clamp and UPF items, reset four-state on RTL and netlist, scan flush, BIST, power cycle by command and by unrequested falls, 28 spare groups, all pass | `make netlist-checks` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines and branches, 93.3% of mutants and 90.0% of control mutants at each level; the survivors planted by `make mutant-tests` | whole sign-off, `make unit` |
| Cells | statement of work: about 78,000 placed; planned 16,000 a slice and 14,000 at the top, corrected at RTL freeze | 6,326 a slice and 13,688 at the top after synthesis; 60,536 placed in all with the spares (4 x 10,094 and 20,160), decap and fill not counted | whole sign-off (size, placement) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, slice abstracts | the text views of both levels committed in `views/` and held equal at sign-off; GDS, netlists and SPEF built by `make handoff` | `make handoff` (`check-views`, `check-handoff-sdc`) |

### Changes from release 1.4

* Clock current. The trunk check counts each via's cuts as drawn, the router's own vias
  included, takes each wire's drawn width, and judges every clock tree net above one cut's
  limit (`make em-trunk-cuts` shows it read a one-cut trunk over and a two-cut trunk within).
  On the release 1.4 layouts it finds 19 slice nets and 11 top nets over the rule, up to
  1.21 mA. Wide wires with the kit's double-cut vias were tried and dropped: the router kept
  single-cut vias, and the wider wire raised the current. The trees are now built from smaller
  buffers, heavily loaded or long nets are split (`flow/common/clock_rule.tcl`), the top's
  tree keeps the way between its cells within 250 um, and clock nets over the noise margin
  take a repeater for all their loads or a copy of their driver. No clock net of either level
  is over the rule; the slice's clock latency rose from 2.1 to 2.4 ns to 3.1 to 3.5 ns at the
  slow corner, and the top's from 3.5 to 3.6 ns to 5.6 to 5.9 ns.
* Scan enable. The slice's `scan_en` is a planned buffer tree of segments of 300 um at most
  (`make slice-scan`); the noise passes run three times, each checked on its own layout.
* Crosstalk. Each level's last repair also repairs hold with the crosstalk term on. The top's
  last repair holds data edges to 0.6 ns at the slow corner before it repairs timing, and
  the layout's extra hold on the top's `clk` inputs follows the new trees (0.1 ns, was
  0.3 ns); the top keeps 0.1 ns more hold on its `clk` outputs for the hand-off constraints'
  flat reading.
* The top's drc with the kit's extra rules has its own configuration (`make top-extra-drc`).
* Power is split by group for the transform window and for an accumulation interval
  (`make power-split`, `make power-accumulation`, `runs/power_split.rst`).
* The metal-only change is scripted through its tries, checks and whole sign-offs
  (`make eco-trial-*`); the top's checked GDS names the slice's release run, so the slice is
  a black box there (`runs/metal_eco.rst`).

## Release 1.4

This is release 1.4. Its layouts are timed by the flow as sign-off times them, and it adds
three analyses that the sign-off command does not make: crosstalk on timing, crosstalk noise
on quiet nets, and current density in the supply grids. Each was run on the rebuilt layouts,
and what it found was fixed in the flow. The RTL, ports, registers, bench, view set and
outlines are those of release 1.3, which still builds from commit 4c25751. The figures come
from one `make signoff` from a clean checkout of commit 02e7572 with an empty build folder at
`THREADS=4`. It rebuilt both levels from the RTL and ran the whole sign-off of each level with
`--record` (report excerpts in `runs/slice/signoff_hdm_slice.txt` and
`runs/top/signoff_hdm_top.txt`). It also ran flat timing, the stricter antenna deck, every
netlist check, `make handoff`, and the crosstalk, noise and grid checks. `signoff run
--release` then passed at both levels on the same build (SIGNOFF PASS, 32 checks
each), each in its own output folder (`runs/release.txt`). Setup is timed at the slow corner
(slow_1p08V_125C) and hold at the fast corner (fast_1p32V_m40C), each with its own extracted
parasitics and 5% derates. The changes against release 1.3 are recorded in
`runs/release_1_4.rst`, with a before-and-after table.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns), 3% uncertainty | slice +1.584 ns, top +1.718 ns worst slack | whole sign-off of each level |
| Hold | 50 ps uncertainty, slow and fast corners | slice +0.093 ns, top +0.120 ns | whole sign-off of each level |
| Modes | func and shift with the slices on, sleep at the top | all timed at three corners, none negative | whole sign-off (slack, constrained) |
| Flat timing across the hierarchy | no negative slack | func, shift and sleep met at both corners: setup +1.583 ns slow, hold +0.093 ns fast; spectra and scan inputs +0.398 and +0.439 ns of hold fast | `make top-flat` |
| The flow's timing against sign-off | within 1% of the period (96 ps), without crosstalk | slice +1.5833/+0.0932 ns against +1.5841/+0.0930 ns; top +1.717 ns against +1.718 ns of setup | `make correlation`, final reports of the flow |
| Crosstalk on timing | no negative slack with switching neighbours | slice setup +0.195 ns, hold +0.046 ns; top +0.659 and +0.103 ns; flat +0.405 and +0.037 ns | `make crosstalk` |
| Crosstalk noise on quiet nets | no reset, clock or clamp-enable net over 0.30 of the supply | none over at either level; three scan-enable nets of the slice over it (0.310 to 0.327); worst reset 0.220 and 0.281, clock 0.246 and 0.221, clamp 0.265 at the slice | `make noise` |
| Current density of the grids | the process specification's limits, at 1.25 x the transform window's power | every piece within its limit; worst 45.0% (top VSS tap), 16.6% in the slice (VSS Metal1 at cell pins) | `make em` |
| Timing views | one view set for every stage and sign-off | the kit's Liberty at all three corners in every stage and check; 0 reads outside the set | `make check-liberty` (run by the final stages) |
| AHB-Lite clock and crossings | 50 MHz, asynchronous, bounded by 9.6 ns | crossings and bounds pass | top sign-off (crossings, sdc, constrained) |
| Scan shift | 25 MHz | shift setup slice +26.52 ns, top +3.641 ns | whole sign-off |
| Port budgets | spectra 3.8 ns, results 4.3 ns, gate pulse 3.4 ns, AHB-Lite 10 ns | sdc and slack pass | top sign-off |
| Spectrum rate | one spectrum per 64 cycles | 64 cycles | bench workload run |
| Frame to last result | 25,000 cycles with two lanes | 22,576 cycles, two lanes (`CAPABILITY.LANES` reads 2) | bench workload run, top sign-off goals |
| Gate pulse after strobe | at most 4 cycles, fixed | 2 cycles | bench workload run |
| Outline | rectangle 1.3:1 | 3,990.24 x 3,069.36 um and 957.28 x 2,455.26 um as in 1.0; die-area goals met | sign-off (placement, goals) |
| Slice utilization | 53% | 54.18% (cells and macros over the core, spares in, decap out) | slice sign-off (placement) |
| Decoupling capacitance | a cycle's charge within 120 mV (specification, Grid and IR drop): 3.48 nF a slice, 1.39 nF at the top | slice 3.52 nF on VDD_SW, top 1.41 nF on VDD (estimates); 14.1 nF on the VDD_SW switch | `make slice-check-decap top-check-decap` |
| Spare cells | about 1% of the placed cells | 10 groups (140 cells with 40 diodes) a slice, 18 groups (252 cells with 72 diodes) at the top | `make netlist-spares`, `make spares-table` |
| Routing ahead of detailed routing | no global-route overflow | 0 at both levels | flow logs (final congestion report) |
| Routing layers | slices Metal1 to Metal5, top to TopMetal1, TopMetal2 supplies only | pass | whole sign-off (routing) |
| Supply taps | 6 VDD_SW, 4 VDD, 6 VSS on TopMetal2 | as specified, in `signoff/hdm_top.power.toml` | top sign-off (ir) |
| Power in the transform window | | slice 52.1 mW, top 229.2 mW with the slices | whole sign-off (power) |
| Static IR drop | 2% at 1.25 x the power of the dense transform, split 0.8% slice and 0.8% top | slice VDD_SW 0.072%, VSS 0.092%; top VDD 0.198%, VDD_SW 0.398%, VSS 0.344% | whole sign-off (power, ir) |
| Clock-pin slew, typical | 150 ps | slice 93.3 ps, top 106.6 ps | whole sign-off (clocks) |
| DRC and LVS | no violation | 0 and clean at both levels, decap and spares included (the slice with the kit's extra rules, the top without them, as allowed over 10,000 cells) | whole sign-off (drc, lvs) |
| Antennas across the slice edge | ratio at most 220 by the stricter deck | 0 markers on the merged GDS | `make antenna-strict` |
| Netlist checks on the final netlists | clamps and UPF, four-state reset, scan flush, BIST, power cycle, spares | 13 clamp and UPF items, reset four-state on RTL and netlist, 21 chains with 0 wrong bits, BIST PASS on all 16, power cycle by command and by unrequested falls, 28 spare groups with open diodes, tied and out of the chains | `make netlist-checks` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | as in release 1.3; the survivors planted by `make mutant-tests` | whole sign-off, `make unit` |
| Cells | statement of work: about 78,000 placed; planned 16,000 a slice and 14,000 at the top, corrected at RTL freeze | 6,326 a slice and 13,605 at the top after synthesis; 56,760 placed in all with the spares (4 x 9,687 and 18,012), decap and fill not counted | whole sign-off (size, placement) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, slice abstracts | built and committed in `views/`, held equal at sign-off | `make handoff` (`check-views`, `check-handoff-sdc`) |

### Changes from release 1.3

* The flow times what sign-off times. The slice's stages had timed `scan_en` and `test_mode`
  free under the functional constraints, so the repairs chased `scan_en` paths at the
  functional budget that no sign-off mode times (0.39 ns of the 0.42 ns gap on the 1.3
  layout). Its last repair read the layout tool's own extraction, 2 to 4% more capacitance a
  net (0.11 ns on sign-off's worst path), and the constraints were read before the
  parasitics, so the port budgets counted from another register (3 ps of hold). Every slice
  stage now times sign-off's func and shift modes at both corners, and a scan mode bounds
  `scan_en`'s tree at the tester's period. The repairs on extracted wires at both levels read
  sign-off's extractor, and the constraints are read after the parasitics
  (`runs/correlation.rst`).
* Crosstalk. Each level's last repair repairs setup once more with the router's crosstalk
  term on and its other aimed factors off. In the release build that took the slice's worst
  setup with crosstalk from -0.121 to +0.099 ns and the top's from -0.254 to +0.144 ns, in
  the repair's own session; the slice's misses were MBIST address chains of size-1 buffers
  over long coupled wires (`runs/crosstalk.rst`).
* Noise. The noise check runs on each level's routed layout and again after the last
  repair, and names for each quiet net near or over its margin a larger driver, a buffer
  beside a driver that cannot grow, a repeater halfway along a long wire, or, for a clock, a
  move to TopMetal1. The last repair and a following noise pass make those fixes. On the 1.3
  layouts, timed by the same check, 21 slice nets and 41 top nets were over the margin
  (`runs/noise.rst`).
* Grid current density is checked at both levels against the process specification's
  limits per width and per via cut (`runs/em.rst`).

## Closed and open

This section describes release 1.5, whose figures come from the release build of commit
ca4d45b.

Closed: both levels are built from the RTL on the kit's views and pass their whole and
release sign-off runs, DRC and LVS are clean at both levels, the top's drc with the kit's
extra rules found no marker, every stage of the build reads one Liberty file for each view,
and the project's own checks listed above pass on the final layouts and netlists of the same
build. Every path of both levels and flat meets setup and hold with crosstalk. No reset,
clock, scan-enable, clamp-enable, power-good or gate-output net is over its noise margin, no
clock net of either level is over the team's current rule with cuts counted as drawn, and no
piece of either grid is over the kit's current limit. The crosstalk, noise and grid checks
were each seen to fail on a bad input (`make crosstalk-negative`, `make noise-negative`,
`make em-negative`), and the trunk check on a one-cut trunk (`make em-trunk-cuts`). The
metal-only change was made on copies of the release databases, a spare buffer put into a net
whose new route breaks the antenna rule and cured once by a spare diode and once by a jumper at
each level; no try moved a clock net, and each of the four changed layouts passed its whole
sign-off with the base layers frozen, the netlist checks and the stricter antenna deck
(`runs/metal_eco.rst`). No item is listed as pending.

Open, and not signed off beyond what the command judges:

* The metal-only variants are scratch layouts: no views were written for them, and the change
  is a spare buffer in a net of ample slack, not a functional patch. On the release 1.5 slice
  the spare had to be taken 600 um from the net's driver, not 400, for its route to break the
  antenna rule below Metal4.
* The slice's global route ended with one track over the router's adjusted capacity on one
  Metal2 edge, at (849.6, 417.6) to (878.4, 446.4) um in the east margin beside bank 3's band,
  where the clock buffers of bank 3's trunk now stand; the router reports that edge as having
  free tracks, and detailed routing finished with no violation. Release 1.4 and the working
  builds before the last clock changes ended with none.
* The top's last repair adds 1,116 hold buffers in its hold repair with the crosstalk term,
  whose reading put hold at -0.25 ns where `make crosstalk` reads +0.06 ns on the final
  layout; the top's final netlist holds 1,902 hold cells against 141 in release 1.4. The two
  readings were not reconciled.
* The slice's clock skew at the registers rose from 319 to 443 ps, and the top's from 74 to
  302 ps at the slow corner (`make clock-figures`); both levels meet setup and hold with it.
* The noise figures are bounds of the project's own (all aggressors switching together at
  their fastest slews, a lumped time constant), against a margin of 0.30 of the supply that
  was chosen here from the library's 50% threshold. No glitch was simulated, and timing
  windows are not used.
* The crosstalk term is the router's model, not compared with a circuit simulation or
  another timer. Flat crosstalk timing reads netlists, so it sees no wire neighbours across
  the slice's edge, and no extraction couples the top's wires to wires inside a slice. Every
  clock net entry of the crosstalk analysis reads a delta of 0.0 to 0.1 ps; whether the
  analysis computes coupling on clock nets at all was not checked.
* The clock current rule is the team's own (the kit gives no RMS limit), and the currents
  come from the trunk check's formula at the fast corner, not from a simulation.
* The kit's current limits hold at 105 C; the derating to the 125 C corner (about half the
  current) rests on assumed constants. The SRAMs' internal grids are not analysed.
* The decap capacitance is an estimate from the cells' gate area and the kit's oxide
  thickness, and the 120 mV droop allowance was chosen here, since the specification gives
  no figure for it. The switch's in-rush figure counts only the decap.
* The kit's density rules and metal fill were not run at either level. They are left to the
  chip (`doc/integration.rst`, Obligations of the chip).
* The slice's worst hold (+0.097 ns) is an input port path under the slice's port budget.
  Flat timing replaces that budget by the top's drivers.
* The release 1.1 layout was not kept, so the setup gain between releases 1.1 and 1.2 rests
  on release 1.1's recorded report of the path, not on its layout.
* Mutants that survive the bench: at the slice the BIST comparator stuck off (two) and two in
  the readout's pacing, at the top `sts_sat` and `input_enable` without reset, `scan_release`
  stuck at 1 and the `LEAVE` state's `bist_men`. The bench is locked and may not reach inside
  the design. Each is planted from a patch in `tests/mutants` by `make mutant-tests`, which
  requires the bench meant for it to fail. The readout's `res_data` loaded between beats
  passes every bench, because `res_data` is defined only in a beat, and it is listed with that
  reason in `tests/mutants/mutants.mk`.
* Two crossings are taken by the sign-off command on their written reasons alone
  (`hresetn`, released synchronously to `hclk` as AMBA requires, and the scan inputs).
* The hand-off SDC's output delays are numbers, so they give the chip no credit for the clock
  path that a port register shares with the reference register, and the numbers need a
  propagated clock; the top keeps 0.1 ns more hold on its `clk` outputs for that reason.
* The IR drop at 1.25 times the power is scaled from the measured drop; the grid current
  runs at that power report drops only as a by-product.
* The gate-level power-cycle run takes one unrequested fall of `pwr_good` in a stalled
  readout; other fall points in a readout are covered by the RTL bench.

Release 1.4 (commit 02e7572) and release 1.3 (commit 4c25751) are described above and in
`doc/release_notes.rst`, with releases 1.2 (commit b2af837), 1.1 (commit 87cd628) and 1.0
(commit 520f6ac).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the unit runs of the slice and of the top's host
port, input distribution, merge, power controller and slice band, a run of the top with
stand-ins for the slices, runs of the whole top that check result framing around a short
power failure, `BIST_RESULT` across aborts and `STATUS` through an acquisition, the fault
runs that every check of these benches must fail (`make top-faults`, `make slice-faults`),
the planted mutants, the BIST fault bench, and the sign-off
command's lock, design, bench and mutant checks at both levels. It then takes the slice
through global placement with its equivalence proof and floorplan check, places the top on
the slice's views with its own floorplan check, and runs the early constraint check at both
levels. On a clean clone of commit 02e7572 it took 17 minutes on this machine while a
release build ran beside it (14 minutes alone for release 1.3); `make mutant-tests` alone
takes under two minutes on four cores.

`make signoff` rebuilds both levels from the RTL to GDS, runs the whole sign-off of each
level, the decap checks of both layouts, flat timing, the stricter antenna deck and the
project's own netlist checks with the spare check (`tests/netlist`), and ends with `make
handoff`, which gathers the views and check results into `build/handoff` with a manifest,
and then runs the crosstalk timing (`make crosstalk`), the noise report (`make noise`) and
the grids' current density (`make em`), of which crosstalk and current density fail the
build. `SIGNOFF_ARGS=--record` records the figures. It took 75 minutes on 15 cores at
`THREADS=4` for release 1.5 (66 for release 1.4). `make correlation` times the routed slice with the flow's old
and new timing terms one at a time. `VIEW_SET` selects the cell and SRAM views (`kit` by default, `stock` for the
layout flow's copy), and the build fails if two of its stages read different Liberty files
(`make check-liberty`). The Makefile includes the flow fragments in
`flow/slice`, `flow/top` and `flow/`. The tools that run each step, and their versions, are
listed in `tools/README.rst`.

The machine must provide the sign-off command `signoff`, which is the project's sign-off.
Only its SIGNOFF PASS counts as signed off. It must also provide the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, together with OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. The stock flow scripts are expected in `$FLOW_HOME`. Build results go under
`build/`, which is best made a link to a cache folder.

Runs and their records are in `runs/` (`runs/README.rst` holds the run table).
