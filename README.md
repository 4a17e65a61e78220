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

## Release 1.1

This is release 1.1, the two-lane speed grade: two butterfly lanes a slice, so that a frame
is transformed and streamed out within 25,000 cycles. Its figures come from one `make
signoff` from a clean checkout of commit 87cd628 with an empty build folder at `THREADS=4`,
which rebuilt both levels from the RTL, ran the whole sign-off of each level with `--record`
(report excerpts in `runs/slice/signoff_hdm_slice.txt` and `runs/top/signoff_hdm_top.txt`),
flat timing, the stricter antenna deck and every netlist check, and gathered the hand-off
with `make handoff`. `signoff run --release` then passed at both levels on the same build
(SIGNOFF PASS, 32 checks each), each in its own output folder (`runs/release.txt`). Timing
is at the slow corner (slow_1p08V_125C) for setup and the fast corner (fast_1p32V_m40C) for
hold, with each corner's extracted parasitics and 5% derates. The closure of the two-lane
layout, with a table against release 1.0, is recorded in `runs/two_lanes.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns), 3% uncertainty | slice +0.841 ns, top +1.276 ns worst slack | whole sign-off of each level |
| Hold | 50 ps uncertainty, slow and fast corners | slice +0.092 ns, top +0.116 ns | whole sign-off of each level |
| Modes | func and shift with the slices on, sleep at the top | all timed at three corners, none negative | whole sign-off (slack, constrained) |
| Flat timing across the hierarchy | no negative slack | func, shift and sleep met at both corners: setup +0.320 ns slow, hold +0.078 ns fast; spectra and scan inputs +0.293 and +0.290 ns of hold fast | `make top-flat` |
| AHB-Lite clock and crossings | 50 MHz, asynchronous, bounded by 9.6 ns | crossings and bounds pass | top sign-off (crossings, sdc, constrained) |
| Scan shift | 25 MHz | shift setup slice +25.12 ns, top +2.681 ns | whole sign-off |
| Port budgets | spectra 3.8 ns, results 4.3 ns, gate pulse 3.4 ns, AHB-Lite 10 ns | sdc and slack pass | top sign-off |
| Spectrum rate | one spectrum per 64 cycles | 64 cycles | bench workload run |
| Frame to last result | 25,000 cycles with two lanes | 22,576 cycles, two lanes (`CAPABILITY.LANES` reads 2) | bench workload run, top sign-off goals |
| Gate pulse after strobe | at most 4 cycles, fixed | 2 cycles | bench workload run |
| Outline | rectangle 1.3:1 | 3,990.24 x 3,069.36 um and 957.28 x 2,455.26 um as in 1.0; die-area goals met | sign-off (placement, goals) |
| Slice utilization | 53% | 53.9% | slice sign-off (placement) |
| Routing ahead of detailed routing | no global-route overflow | 0 at both levels | flow logs |
| Routing layers | slices Metal1 to Metal5, top to TopMetal1, TopMetal2 supplies only | pass | whole sign-off (routing) |
| Supply taps | 6 VDD_SW, 4 VDD, 6 VSS on TopMetal2 | as specified, in `signoff/hdm_top.power.toml` | top sign-off (ir) |
| Power in the transform window | | slice 51.7 mW, top 227.8 mW with the slices | whole sign-off (power) |
| Static IR drop | 2% at 1.25 x the power of the dense transform, split 0.8% slice and 0.8% top | slice VDD_SW 0.073%, VSS 0.104%; top VDD 0.151%, VDD_SW 0.395%, VSS 0.342%; at 1.25 x VDD 0.19%, VDD_SW 0.58%, VSS 0.56% with both levels added | whole sign-off (power, ir) |
| Clock-pin slew, typical | 150 ps | slice 116.3 ps, top 101.2 ps | whole sign-off (clocks) |
| DRC and LVS | no violation | 0 and clean at both levels (the kit's extra rules left out, as allowed over 10,000 cells) | whole sign-off (drc, lvs) |
| Antennas across the slice edge | ratio at most 220 by the stricter deck | 0 markers on the merged GDS | `make antenna-strict` |
| Netlist checks on the final netlists | clamps and UPF, four-state reset, scan flush, BIST, power cycle | 13 clamp and UPF items, reset four-state on RTL and netlist, 21 chains with 0 wrong bits, BIST PASS on all 16, power cycle by command and by unrequested falls, each frame after exact | `make netlist-checks` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; slice 93% and 90%, top 93% and 90%; the survivors planted by `make mutant-tests` | whole sign-off, `make unit` |
| Cells | statement of work: about 78,000 placed; planned 16,000 a slice and 14,000 at the top, corrected at RTL freeze | 6,302 a slice and 13,867 at the top after synthesis; 56,634 placed in all (4 x 9,548 and 18,442) | whole sign-off (size, placement) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, slice abstracts | built and committed in `views/`, held equal at sign-off; SDC in standard SDC, one file a mode and corner, read by a timer without the sign-off command's files; top's arcs within 30 ps of flat timing | `make handoff` (`check-views`, `check-handoff-sdc`) |

### Changes from release 1.0

* `LANES` is 2 (it stays a parameter, and release 1.0 builds from commit 520f6ac). Two lanes
  came out 121 cells smaller than one, and the frame takes 22,576 cycles against 36,912. The
  top's own sign-off configuration holds the release to two lanes and 25,000 cycles.
* The slice's reset net is built as a tree by location ahead of the placement repairs, where
  it had become a chain along the column that left recovery 0.020 ns short.
* The slice's TopMetal1 supply straps are 8 um wide instead of 2.2 um, with the via stacks to
  the rails as narrow as before, because the top's VDD_SW drop at the transform window's
  power was 0.99% against its 0.8% share.
* Each SRAM's clock gets a driver of its own where its source lies more than 150 um away.
* The slice's sign-off takes power over the transform window. Release 1.0's slice figure
  (18.6 mW) was the average of the whole run, so its stated drops on VDD_SW were too low.
* The hand-off SDC is standard SDC, with the clock arrival of the routed tree as numbers by
  corner, and is checked in a timing session without the sign-off command's files.
* Flat timing runs one session a mode and corner, with the parasitics read before the
  constraints as in sign-off. Release 1.0's flat hold from the spectra and scan inputs was
  stated from an earlier build and is corrected in `doc/release_notes.rst`.
* Each mutant that survived the bench is planted by `make mutant-tests` against a unit or
  fault bench meant to catch it.

## Closed and open

Closed: both levels are routed with two lanes and pass their whole and release sign-off runs,
global route has no overflow at either level ahead of detailed routing, the frame is within
25,000 cycles, the static drop holds at the transform window's power, the hand-off SDC is
standard SDC, and the project's own checks listed above pass on the final layouts and
netlists of the same build. No item is listed as pending.

Open, and not signed off beyond what the command judges:

* The kit's extra DRC rules, its density rules and metal fill were not run. They are left to
  the chip (`doc/integration.rst`, Obligations of the chip).
* Mutants that survive the bench: at the slice the BIST comparator stuck off (two) and two in
  the readout's pacing, at the top `sts_sat` and `input_enable` without reset, `scan_release`
  stuck at 1 and the `LEAVE` state's `bist_men`. The bench is locked and may not reach inside
  the design. Each is planted from a patch in `tests/mutants` by `make mutant-tests`, which
  requires the bench meant for it to fail. The BIST fault bench catches the comparator and
  `bist_men` mutants, the slice's unit bench the early `sts_ready`, and the unit benches of
  the slice band, the power controller and the slices' pins the other three. The readout's
  `res_data` loaded between beats passes every bench, because `res_data` is defined only in a
  beat, and it is listed with that reason in `tests/mutants/mutants.mk`.
* Two crossings are taken by the sign-off command on their written reasons alone
  (`hresetn`, released synchronously to `hclk` as AMBA requires, and the scan inputs).
* The hand-off SDC's output delays are numbers, so they give the chip no credit for the clock
  path that a port register shares with the reference register. On `m_axis_tdata[0]` this
  is 0.33, 0.21 and 0.14 ns at the three corners, and the numbers need a propagated clock.
* The drop at 1.25 times the power is scaled from the measured drop, which is linear in
  current, and was not run. Release 1.0's drop at the transform window's power was not run
  again.
* The flat setup margin (+0.320 ns) lies on lane 0's 32-bit sum inside a slice, a ripple
  adder from synthesis.
* The gate-level power-cycle run takes one unrequested fall of `pwr_good` in a stalled
  readout; other fall points in a readout are covered by the RTL bench.

Release 1.0 (one lane, commit 520f6ac) is described in `doc/release_notes.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the unit runs of the slice and of the top's host
port, input distribution, merge, power controller and slice band, a run of the top with
stand-ins for the slices, the planted mutants, the BIST fault bench, and the sign-off
command's lock, design, bench and mutant checks at both levels. It then takes the slice
through global placement with its equivalence proof and floorplan check, places the top on
the slice's views with its own floorplan check, and runs the early constraint check at both
levels. On a clean clone of commit 2ce2b9c it took 15 minutes on this machine,
beside a release sign-off run; `make mutant-tests` alone takes under two minutes on four
cores.

`make signoff` rebuilds both levels from the RTL to GDS, runs the whole sign-off of each
level, flat timing, the stricter antenna deck and the project's own netlist checks
(`tests/netlist`), and ends with `make handoff`, which gathers the views and check results
into `build/handoff` with a manifest. `SIGNOFF_ARGS=--record` records the figures. It took
45 minutes on 15 cores at `THREADS=4` for release 1.1. The Makefile includes the flow fragments in
`flow/slice`, `flow/top` and `flow/`. The tools that run each step, and their versions, are
listed in `tools/README.rst`.

The machine must provide the sign-off command `signoff`, which is the project's sign-off.
Only its SIGNOFF PASS counts as signed off. It must also provide the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, together with OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. The stock flow scripts are expected in `$FLOW_HOME`. Build results go under
`build/`, which is best made a link to a cache folder.

Runs and their records are in `runs/` (`runs/README.rst` holds the run table).
