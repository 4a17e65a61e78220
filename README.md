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

## Release 1.0

This is release 1.0. Its figures come from one `make signoff` from a clean checkout of
commit 520f6ac with an empty build folder, which rebuilt both levels from the RTL, ran the
whole sign-off of each level with `--record` (report excerpts in
`runs/slice/signoff_hdm_slice.txt` and `runs/top/signoff_hdm_top.txt`), flat timing, the
stricter antenna deck and every netlist check, and gathered the hand-off with `make handoff`.
`signoff run --release` then passed at both levels on the same build, each in its own output
folder (`runs/release.txt`). Timing is at the slow corner (slow_1p08V_125C) for setup and the fast corner
(fast_1p32V_m40C) for hold, with each corner's extracted parasitics and 5% derates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns), 3% uncertainty | slice +1.393 ns, top +1.120 ns worst slack | whole sign-off of each level |
| Hold | 50 ps uncertainty, slow and fast corners | slice +0.076 ns, top +0.120 ns | whole sign-off of each level |
| Modes | func and shift with the slices on, sleep at the top | all timed at three corners, none negative; sleep `check_setup` clean | whole sign-off (slack, constrained) |
| Flat timing across the hierarchy | no negative slack | func, shift and sleep met at both corners: setup +0.965 ns slow, hold +0.059 ns fast; spectra and scan inputs +0.328 and +0.323 ns of hold fast (corrected: +0.225 and +0.231 ns came from an earlier clean build, see `runs/top/flat_timing.rst`, Parasitics by corner) | `make top-flat` |
| AHB-Lite clock and crossings | 50 MHz, asynchronous, bounded by 9.6 ns | crossings and bounds pass | top sign-off (crossings, sdc, constrained) |
| Scan shift | 25 MHz | shift setup slice +25.67 ns, top +2.639 ns | whole sign-off |
| Port budgets | spectra 3.8 ns, results 4.3 ns, gate pulse 3.4 ns, AHB-Lite 10 ns | sdc and slack pass | top sign-off |
| Spectrum rate | one spectrum per 64 cycles | 64 cycles | bench workload run |
| Frame to last result | 25,000 cycles + 14,336 with one lane = 39,336 | 36,912 cycles with one lane | bench workload run |
| Gate pulse after strobe | at most 4 cycles, fixed | 2 cycles | bench workload run |
| Outline | rectangle 1.3:1 | 3,990.24 x 3,069.36 um, 1.3000; die-area goals 12,250,000 and 2,381,000 um2 met | top sign-off (placement, goals) |
| Slice utilization | 53% | 53.7% | slice sign-off (placement) |
| Channels between slices | at most 40 um | 39.84 um | `make top-check-final` |
| Pin edges, keep-out 350 x 350 um, TopMetal2 spacing (TM2.bR) | as specified | all items pass, no shape in the keep-out below TopMetal2 | `make top-check-final` |
| Routing layers | slices Metal1 to Metal5, top to TopMetal1, TopMetal2 supplies only | pass | whole sign-off (routing) |
| Supply taps | 6 VDD_SW, 4 VDD, 6 VSS on TopMetal2 | as specified, in `signoff/hdm_top.power.toml` | top sign-off (ir) |
| Static IR drop | 2% at 1.25 x the power of the dense transform, split 0.8% slice and 0.8% top | slice VDD_SW 0.107%, VSS 0.146%; top VDD 0.148%, VDD_SW 0.360%, VSS 0.210% (VDD_SW in all 0.467%, 0.58% at 1.25 x) | whole sign-off (power, ir) |
| Clock-pin slew, typical | 150 ps | slice 113.2 ps, top 101.1 ps | whole sign-off (clocks) |
| DRC and LVS | no violation | 0 and clean at both levels (the kit's extra rules left out, as allowed over 10,000 cells) | whole sign-off (drc, lvs) |
| Antennas across the slice edge | ratio at most 220 by the stricter deck | 0 markers on the merged GDS | `make antenna-strict` |
| Slice outputs clamped, UPF consistent | every slice-to-top net | 13 passed, 0 failed on the final netlists | `make netlist-clamp-upf` |
| Power-cycle run, final netlist | no top output unknown, next frame exact | pass: power-down and power-up by command with the slice outputs forced unknown, unrequested falls of 3 us and 2 ns in priming and one in a readout stalled by m_axis_tready; the abort beat closes the cut packet, no top output unknown, each frame after exact (8,128 beats) | `make netlist-power-cycle` |
| Memory BIST, final netlist | passes on all 16 SRAMs | pass: BIST_RESULT 0x00030000, DONE and PASS on all 16, then a frame exact (8,128 beats) | `make netlist-bist` |
| Scan flush through every chain | 16 slice chains, 4 clk chains, 1 hclk chain | 21 chains, 0 wrong bits | `make netlist-scan-flush` |
| Control outputs after reset, four-state | never unknown | pass on RTL and final netlist | `make netlist-reset-x` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; slice 93% and 90%, top 93% and 90% | whole sign-off |
| Cells | statement of work: about 78,000 placed; planned 16,000 a slice and 14,000 at the top, corrected at RTL freeze | 6,423 a slice and 13,801 at the top after synthesis; 55,406 placed in all (4 x 9,319 and 18,130) | whole sign-off (size, placement) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, slice abstracts | built, text views committed in `views/` and held equal at sign-off; top's arcs within 30 ps of flat timing | `make handoff`, `make check-views` |

## Closed and open

Closed: both levels are routed and pass their whole and release sign-off runs, the slice's
global route has no overflow ahead of detailed routing, each level's parasitics and the
slice's timing views are per corner, the stricter antenna deck finds no marker over 220,
and the project's own checks listed above pass on the final layouts and netlists of the same
build. `signoff/pending` has no row.

Open, and not signed off beyond what the command judges:

* The kit's extra DRC rules, its density rules and metal fill were not run. They are left to
  the chip (`doc/integration.rst`, Obligations of the chip).
* Mutants that survive the bench: at the slice the BIST comparator stuck off (two) and two in
  the readout's pacing, at the top `sts_sat` and `input_enable` without reset, `scan_release`
  stuck at 1 and the `LEAVE` state's `bist_men`. The sign-off forbids a bench that reaches
  inside the design, and none of them shows at a top port with a fault-free SRAM model. Each
  is planted from a patch in `tests/mutants` by `make mutant-tests`, which requires the bench
  meant for it to fail. The BIST fault bench (`make -f tb/bench.mk bist-fault`, also a
  planted fault in the slice's sign-off) catches the comparator and `bist_men` mutants, the
  slice's unit bench the early `sts_ready`, and the unit benches of the slice band, the power
  controller and the slices' pins the other three. The readout's `res_data` loaded between
  beats passes every bench, because `res_data` is defined only in a beat, and it is listed
  with that reason in `tests/mutants/mutants.mk`.
* Two crossings are taken by the sign-off command on their written reasons alone
  (`hresetn`, released synchronously to `hclk` as AMBA requires, and the scan inputs).
* The slices are 60% below their planned size, and the specification's planned sizes were
  corrected to the measured ones rather than the design padded. One lane was chosen by the
  plan's rule (nearest the planned size), although it is 1% larger than two.
* The gate-level power-cycle run takes one unrequested fall of `pwr_good` in a stalled
  readout; other fall points in a readout are covered by the RTL bench.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the unit runs of the slice and of the top's host
port, input distribution, merge, power controller and slice band, a run of the top with
stand-ins for the slices, the planted mutants, the BIST fault bench, and the sign-off
command's lock, design, bench and mutant checks at both levels. It then takes the slice
through global placement with its equivalence proof and floorplan check, places the top on
the slice's views with its own floorplan check, and runs the early constraint check at both
levels. It took 12 minutes on this machine before the planted mutants were added, and
`make mutant-tests` alone takes under two minutes on four cores.

`make signoff` rebuilds both levels from the RTL to GDS, runs the whole sign-off of each
level, flat timing, the stricter antenna deck and the project's own netlist checks
(`tests/netlist`), and ends with `make handoff`, which gathers the views and check results
into `build/handoff` with a manifest. `SIGNOFF_ARGS=--record` records the figures. It took
46 minutes on 15 cores at `THREADS=4`. The Makefile includes the flow fragments in
`flow/slice`, `flow/top` and `flow/`. The tools that run each step, and their versions, are
listed in `tools/README.rst`.

The machine must provide the sign-off command `signoff`, which is the project's sign-off.
Only its SIGNOFF PASS counts as signed off. It must also provide the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, together with OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. The stock flow scripts are expected in `$FLOW_HOME`. Build results go under
`build/`, which is best made a link to a cache folder.

Runs and their records are in `runs/` (`runs/README.rst` holds the run table).
