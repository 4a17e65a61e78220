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

## Release 1.6

This is release 1.6. It repairs four defects of the release 1.5 RTL: the clamp enable could
fall for one cycle after a `pwr_good` pulse shorter than a clock period, a clear after an
abort dropped the BIST result, `STATUS.PRIMING` read 1 for one cycle after the last kept
strobe, and a reset of one clock domain alone cleared the far half of the register crossing
asynchronously. Both levels were laid out again from the repaired RTL. The figures come from
one `make signoff` from a clean checkout of commit 4f3b6b2 with an empty build folder at
`THREADS=4` (38 minutes). It rebuilt both levels from the RTL and ran the whole sign-off of
each level with `--record` (SIGNOFF PASS at both, 31 checks each; report excerpts in
`runs/slice/signoff_hdm_slice.txt` and `runs/top/signoff_hdm_top.txt`), flat timing, the
stricter antenna deck, every netlist check, `make handoff`, and the crosstalk, noise and
grid checks. `signoff run --release` then passed at both levels on the same build (SIGNOFF
PASS, 32 checks each), each in its own output folder (`runs/release.txt`). The top's drc with
the kit's extra rules ran once on the same GDS in a configuration of its own and passed. The changes against release 1.5 are recorded in
`runs/release_1_6.rst`, with a before-and-after table.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns), 3% uncertainty | slice +1.047 ns, top +0.817 ns worst slack | whole sign-off of each level |
| Hold | 50 ps uncertainty, slow and fast corners | slice +0.084 ns, top +0.118 ns | whole sign-off of each level |
| Modes | func and shift with the slices on, sleep at the top | all timed at three corners, none negative | whole sign-off (slack, constrained) |
| Flat timing across the hierarchy | no negative slack | func, shift and sleep met at both corners: setup +0.713 ns slow, hold +0.058 ns fast; spectra and scan inputs +0.407 and +0.473 ns of hold fast | `make top-flat` |
| The flow's timing against sign-off | within 1% of the period (96 ps), without crosstalk | slice +1.046/+0.084 ns against +1.047/+0.084 ns; top +0.817/+0.118 ns against +0.817/+0.118 ns | final reports of the flow |
| Crosstalk on timing | no negative slack with switching neighbours | slice setup +0.480 ns, hold +0.053 ns; top +0.292 and +0.023 ns; flat +0.226 and +0.025 ns | `make crosstalk` |
| Crosstalk noise on quiet nets | no reset, clock, scan-enable, clamp-enable, power-good or gate-output net over 0.30 of the supply | none over at either level; worst slice clock 0.253, reset 0.233, scan enable 0.207; top clock 0.288 (`hclk` at its pin), reset and power-good 0.261 (`pwr_good` at its pin), scan enable 0.253, clamp 0.250, gate output 0.243 | `make noise` |
| Clock current | RMS current of every clock net within the DC limit of its drawn wire and of its vias' cuts (the team's rule) | one slice net over: `clock_copy_net_119`, 0.417 mA through one Via1 cut against 0.40 mA (104%); no top net over, worst 0.137 mA | `make em`, `make clock-figures` |
| Current density of the grids | the process specification's limits, at 1.25 x the transform window's power | every piece within its limit; worst 46.4% (top VSS tap), 22.2% in the slice (VSS Metal1 at cell pins) | `make em` |
| Timing views | one view set for every stage and sign-off | the kit's Liberty at all three corners in every stage and check; 0 reads outside the set | `make check-liberty` (run by the final stages) |
| AHB-Lite clock and crossings | 50 MHz, asynchronous, bounded by 9.6 ns | crossings and bounds pass, with the waivers narrowed to the registers their reasons cover | top sign-off (crossings, sdc, constrained) |
| Scan shift | 25 MHz | shift setup slice +26.38 ns, top +2.622 ns | whole sign-off |
| Port budgets | spectra 3.8 ns, results 4.3 ns, gate pulse 3.4 ns, AHB-Lite 10 ns | sdc and slack pass | top sign-off |
| Spectrum rate | one spectrum per 64 cycles | 64 cycles | bench workload run |
| Frame to last result | 25,000 cycles with two lanes | 22,576 cycles, two lanes (`CAPABILITY.LANES` reads 2) | bench workload run, top sign-off goals |
| Gate pulse after strobe | at most 4 cycles, fixed | 2 cycles | bench workload run |
| Outline | rectangle 1.3:1 | 3,990.24 x 3,069.36 um and 957.28 x 2,455.26 um as in 1.0; die-area goals met | sign-off (placement, goals) |
| Slice utilization | 53% | 54.71% (cells and macros over the core, spares in, decap out) | slice sign-off (placement) |
| Decoupling capacitance | a cycle's charge within 120 mV (specification, Grid and IR drop): 3.48 nF a slice, 1.39 nF at the top | slice 3.52 nF on VDD_SW, top 1.41 nF on VDD (estimates); 14.1 nF on the VDD_SW switch | `make slice-check-decap top-check-decap` |
| Spare cells | about 1% of the placed cells | 10 groups (140 cells with 40 diodes) a slice, 18 groups (252 cells with 72 diodes) at the top | `make netlist-spares`, `make spares-table` |
| Routing ahead of detailed routing | no global-route overflow | 0 at both levels | flow logs (final congestion report), `make clock-figures` |
| Routing layers | slices Metal1 to Metal5, top to TopMetal1, TopMetal2 supplies only | pass | whole sign-off (routing) |
| Supply taps | 6 VDD_SW, 4 VDD, 6 VSS on TopMetal2 | as specified, in `signoff/hdm_top.power.toml` | top sign-off (ir) |
| Power in the transform window | | slice 53.7 mW, top 236.8 mW with the slices | whole sign-off (power) |
| Static IR drop | 2% at 1.25 x the power of the dense transform, split 0.8% slice and 0.8% top | slice VDD_SW 0.094%, VSS 0.138%; top VDD 0.157%, VDD_SW 0.410%, VSS 0.355% | whole sign-off (power, ir) |
| Clock-pin slew, typical | 150 ps | slice 88.4 ps, top 77.3 ps | whole sign-off (clocks) |
| DRC and LVS | no violation | 0 and clean at both levels, decap and spares included (the slice with the kit's extra rules; the top without them in its sign-off, as allowed over 10,000 cells, and with them in a run of its own: 862 rules, 0 markers, 28 minutes) | whole sign-off (drc, lvs), `make top-extra-drc` |
| Antennas across the slice edge | ratio at most 220 by the stricter deck | 0 markers on the merged GDS | `make antenna-strict` |
| Netlist checks on the final netlists | clamps and UPF, four-state reset, scan flush, BIST, power cycle, spares | clamp and UPF items, reset four-state on RTL and netlist, scan flush, BIST, power cycle by command and by unrequested falls, 28 spare groups, all pass | `make netlist-checks` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines and branches at each level; 93.3% of mutants and 90.0% of control mutants in the slice, 90.0% and 85.0% at the top; the survivors planted by `make mutant-tests` | whole sign-off, `make unit` |
| Cells | statement of work: about 78,000 placed; planned 16,000 a slice and 14,000 at the top, corrected at RTL freeze | 6,310 a slice and 13,689 at the top after synthesis; 61,864 placed in all with the spares (4 x 10,157 and 21,236), decap and fill not counted | whole sign-off (size, placement) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, slice abstracts | the text views of both levels committed in `views/` and held equal at sign-off; GDS, netlists and SPEF built by `make handoff`; the top's model within 13 ps of its flat timing | `make handoff` (`check-views`, `check-handoff-sdc`) |

### Changes from release 1.5

* Power-failure clamp. The fail flag is a chain of five stages, so it is released only after
  the power controller holds the clamps itself, in every armed state.
* BIST result. Only the clear that ends a BIST run raises `bist_done`, so `BIST_RESULT` holds
  across aborts until the next `BIST`.
* `STATUS.PRIMING` needs the gate's run active, and the cycle after the last kept strobe
  counts as `ACQUIRING`.
* Register crossing. Each half of the command handshake is reset by its own domain's reset
  alone and clears its toggle at its own edges while the far half's live flag is low; the
  toggles pass three stages, the live flags two. A transfer takes 8 `hclk` cycles (6 in
  release 1.5). The top's crossing waivers name the registers their reasons cover.
* Tests. A bench of the whole top (`tests/top/tb_top_frames.sv`) checks result framing around
  a short power failure, `BIST_RESULT` across aborts and `STATUS` in every cycle of an
  acquisition; a bench of the top with slice stand-ins (`tests/top/tb_reset_race.sv`) races
  each reset alone against every cycle of a write, a read and a command; the power
  controller's and the slice's unit benches have runs of their own for the other repairs.
  Each fails on the release 1.5 RTL (`runs/release_1_6.rst`).
* Layout. The slice's crosstalk repair buffers drivers slower than 0.5 ns on paths short of
  its margin; the top keeps 0.2 ns more hold on its `clk` outputs, times hold at the slices'
  clock pins with 0.15 ns more uncertainty, and drives every output from a fourth-size buffer
  at the pin.
* Documents. The interface document and the specification close sixteen gaps (the `COMMAND`
  bits, alignment counts, `BIST_RESULT`'s life, the power-failure beats, `STATUS` and `ERROR`
  details, the slice's command rules and others) and describe the register block as built.

## Release 1.5

Release 1.5 rebuilt both levels so that its clock trees keep every clock net within the team's current rule (RMS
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

## Earlier releases

Releases 1.4 (commit 02e7572), 1.3 (4c25751), 1.2 (b2af837), 1.1 (87cd628) and 1.0 (520f6ac)
are described in `doc/release_notes.rst` and in their run records in `runs/`.

## Closed and open

This section describes release 1.6, whose figures come from the release build of commit
4f3b6b2.

Closed: the four RTL defects of release 1.5 are repaired, each with a unit run that fails on
the release 1.5 RTL and passes here (`runs/release_1_6.rst`), and the interface document and
the specification state the sixteen points that a reader had to guess at. Both levels are
built from the repaired RTL on the kit's views and pass their whole and release sign-off
runs, DRC and LVS are clean at both levels, every stage of the build reads one Liberty file
for each view, and the project's own checks listed above pass on the final layouts and
netlists of the same build. Every path of both levels and flat meets setup and hold with
crosstalk, no judged net is over its noise margin, no piece of either grid is over the kit's
current limit, and global routing ends with no overflow at either level. The top's crossing
waivers name only the registers their reasons cover. No item is listed as pending.

Open, and not signed off beyond what the command judges:

* Clock current. One slice clock net, `clock_copy_net_119`, carries 0.417 mA of RMS current
  through a single Via1 cut, 4% over the team's rule of 0.40 mA. The net (116 fF, driving
  two further copies) is a driver copy that the slice's clock rule made at the clock tree
  stage, and the rule's eight passes ended with it at 0.392 mA by the placement's estimate,
  against an aim of 0.22 mA. `make em` reports the rule without failing on it. No top clock
  net is over the rule (worst 0.137 mA).
* The reset-domain crossings are checked by the reset race bench, in zero-delay simulation,
  by watching that no signal which the other domain's registers load changes at a reset's
  fall. The sign-off command does not judge reset-domain crossings, and the narrowed
  crossing waivers were not run against a release 1.5 netlist. Outcomes with both resets
  falling near each other were explored once and not checked.
* The new crossing relies on the minimum reset length (40 ns) for the `clk` half to see a
  `hresetn` pulse, and on `hclk` being no faster than `clk` for its ordering margins; both
  hold for the specified clocks and resets.
* The top's final netlist holds 2,645 hold cells (1,902 in release 1.5, 141 in release 1.4);
  where they stand was not counted. 187 outputs end in a fourth-size buffer of their own. The
  top's crosstalk hold repair reads its own hold lower than `make crosstalk` does; the two
  readings were not reconciled.
* The slice's clock skew at the registers is 606 ps (443 ps in release 1.5), and its
  registers sit 3.35 to 3.96 ns behind its clock port at the slow corner; the top's skew is
  143 ps (302 ps). Both levels meet setup and hold with crosstalk with these trees.
* The noise figures are bounds of the project's own (all aggressors switching together at
  their fastest slews, a lumped time constant), against a margin of 0.30 of the supply that
  was chosen here from the library's 50% threshold. No glitch was simulated, and timing
  windows are not used.
* The crosstalk term is the router's model, not compared with a circuit simulation or
  another timer. Flat crosstalk timing reads netlists, so it sees no wire neighbours across
  the slice's edge, and no extraction couples the top's wires to wires inside a slice.
* The clock current rule is the team's own (the kit gives no RMS limit), and the currents
  come from the trunk check's formula at the fast corner, not from a simulation.
* The kit's current limits hold at 105 C; the derating to the 125 C corner rests on assumed
  constants. The SRAMs' internal grids are not analysed.
* The decap capacitance is an estimate from the cells' gate area and the kit's oxide
  thickness, and the 120 mV droop allowance was chosen here. The switch's in-rush figure
  counts only the decap.
* The kit's density rules and metal fill were not run at either level. They are left to the
  chip (`doc/integration.rst`, Obligations of the chip).
* The metal-only change trial (`make eco-trial-*`, `flow/eco_trial`) ran on the release 1.5
  databases at commit a820ff8 and was not repeated for release 1.6; its default spare
  distances were chosen on those databases.
* Power by group (`make power-split`, `runs/power_split.rst`) was last run on release 1.5.
  On the release 1.6 build, `make power-accumulation` stopped at its own window check: the
  probe run drives the first kept beat at 102,771.000 ns, 0.152 ns before the window that
  the sign-off run's log gives, where the check wants the window to open within the cycle
  before that beat. The cause was not traced, and `signoff/hdm_top_accumulation.toml`,
  which that target generates, still holds the release 1.5 crossing entries.
* Mutants that survive the bench: at the slice the BIST comparator stuck off (two) and two in
  the readout's pacing, at the top `sts_sat` and `input_enable` without reset, `scan_release`
  stuck at 1, the `LEAVE` state's `bist_men`, the crossing's acknowledge synchronizer read
  inverted and its payload loaded outside the launch. The bench is locked and may not reach
  inside the design. Each is planted from a patch in `tests/mutants` by `make mutant-tests`,
  which requires the bench meant for it to fail; two pass every bench and are listed with
  their reasons in `tests/mutants/mutants.mk` (the readout's `res_data` loaded between beats,
  and the inverted acknowledge reading).
* Two crossings are taken by the sign-off command on their written reasons alone
  (`hresetn`, released synchronously to `hclk` as AMBA requires, and the scan inputs), and
  two more for the crossing's payload and read word, each cleared by the reset of the
  registers that load it.
* The hand-off SDC's output delays are numbers, so they give the chip no credit for the clock
  path that a port register shares with the reference register, and the numbers need a
  propagated clock.
* The IR drop at 1.25 times the power is scaled from the measured drop.
* The gate-level power-cycle run takes one unrequested fall of `pwr_good` in a stalled
  readout; other fall points in a readout are covered by the RTL benches.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the unit runs of the slice and of the top's host
port, input distribution, merge, power controller and slice band, a run of the top with
stand-ins for the slices, races of each reset alone against the cycles of register
accesses on the same top, runs of the whole top that check result framing around a short
power failure, `BIST_RESULT` across aborts and `STATUS` through an acquisition, the fault
runs that every check of these benches must fail (`make top-faults`, `make slice-faults`),
the planted mutants, the BIST fault bench, and the sign-off
command's lock, design, bench and mutant checks at both levels. It then takes the slice
through global placement with its equivalence proof and floorplan check, places the top on
the slice's views with its own floorplan check, and runs the early constraint check at both
levels. On a clean clone of commit 324c509 it took 14 minutes on this machine with an empty
HOME. `make unit` alone takes under four minutes on four cores.

`make signoff` rebuilds both levels from the RTL to GDS, runs the whole sign-off of each
level, the decap checks of both layouts, flat timing, the stricter antenna deck and the
project's own netlist checks with the spare check (`tests/netlist`), and ends with `make
handoff`, which gathers the views and check results into `build/handoff` with a manifest,
and then runs the crosstalk timing (`make crosstalk`), the noise report (`make noise`) and
the grids' current density (`make em`), of which crosstalk and current density fail the
build. `SIGNOFF_ARGS=--record` records the figures. It took 38 minutes on 15 cores at
`THREADS=4` for release 1.6 (75 for release 1.5). `make correlation` times the routed slice with the flow's old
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
