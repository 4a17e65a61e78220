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
specified in `doc/interface.rst`, the design review in `doc/design_review.rst`, and the
hand-off in `doc/integration.rst`.

## Targets and results

Figures come from commit 21d99a6: the slice's whole sign-off run with `--record`
(report excerpt in `runs/slice/signoff_hdm_slice.txt`), the top's whole sign-off run with
`--record` (`runs/top/signoff_hdm_top.txt`), the bench's workload run inside those sign-off
runs, and the project's own scripts named in the last column. Both levels end in
**SIGNOFF PASS**. Timing is at the slow corner (slow_1p08V_125C) for setup and the fast
corner (fast_1p32V_m40C) for hold, with extracted parasitics and 5% derates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns), 3% uncertainty | slice +0.885 ns, top +1.346 ns worst slack | whole sign-off of each level |
| Hold | 50 ps uncertainty, slow and fast corners | slice +0.092 ns, top +0.140 ns | whole sign-off of each level |
| Modes | func and shift with the slices on, sleep at the top | all timed at both corners, none negative; sleep `check_setup` clean | whole sign-off (slack, constrained) |
| Flat timing across the hierarchy | no negative slack | func, shift and sleep met at both corners: setup +0.742 ns slow, hold +0.069 ns fast | `make top-flat` |
| AHB-Lite clock and crossings | 50 MHz, asynchronous, bounded by 9.6 ns | crossings and bounds pass | top sign-off (crossings, sdc, constrained) |
| Scan shift | 25 MHz | shift setup slice +25.16 ns, top +3.66 ns | whole sign-off |
| Port budgets | spectra 3.8 ns, results 4.3 ns, gate pulse 3.4 ns, AHB-Lite 10 ns | sdc and slack pass | top sign-off |
| Spectrum rate | one spectrum per 64 cycles | 64 cycles | bench workload run |
| Frame to last result | 25,000 cycles + 14,336 with one lane = 39,336 | 36,913 cycles with one lane | bench workload run |
| Gate pulse after strobe | at most 4 cycles, fixed | 2 cycles | bench workload run |
| Outline | rectangle 1.3:1 | 3,990.24 x 3,069.36 um, 1.3000 | top sign-off (placement) |
| Slice utilization | 53% | 53.7% | slice sign-off (placement) |
| Channels between slices | at most 40 um | 39.84 um | `make top-check-final` |
| Pin edges, keep-out 350 x 350 um, TopMetal2 spacing (TM2.bR) | as specified | all items pass, no shape in the keep-out below TopMetal2 | `make top-check-final` |
| Routing layers | slices Metal1 to Metal5, top to TopMetal1, TopMetal2 supplies only | pass | whole sign-off (routing) |
| Supply taps | 6 VDD_SW, 4 VDD, 6 VSS on TopMetal2 | as specified, in `signoff/hdm_top.power.toml` | top sign-off (ir) |
| Static IR drop | 2% at 1.25 x the power of the dense transform, split 0.8% slice and 0.8% top at the measured power | slice 0.48%; top VDD 0.15%, VDD_SW 0.37%, VSS 0.22% (VDD_SW in all 0.86%, 1.07% at 1.25 x) | whole sign-off (power, ir) |
| Clock-pin slew, typical | 150 ps | slice 146.4 ps, top 105.1 ps | whole sign-off (clocks) |
| DRC and LVS | no violation | 0 and clean at both levels (the kit's extra rules left out, as allowed over 10,000 cells) | whole sign-off (drc, lvs) |
| Slice outputs clamped, UPF consistent | every slice-to-top net | 13 passed, 0 failed on the final netlists | `make netlist-clamp-upf` |
| Power-cycle run, final netlist | no top output unknown, next frame exact | pass: power-down and power-up with the slice outputs forced unknown, and unrequested falls of 3 us and 2 ns; no top output unknown, frames after each exact (8,128 beats) | `make netlist-power-cycle` |
| Memory BIST, final netlist | passes on all 16 SRAMs | pass: BIST_RESULT 0x00030000, DONE and PASS on all 16, then a frame exact (8,128 beats) | `make netlist-bist` |
| Scan flush through every chain | 16 slice chains, 4 clk chains, 1 hclk chain | 21 chains, 0 wrong bits | `make netlist-scan-flush` |
| Control outputs after reset, four-state | never unknown | pass on RTL and final netlist | `make netlist-reset-x` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; slice 93% and 90%, top 90% and 90% | whole sign-off |
| Cells | planned 16,000 a slice and 14,000 at the top | 6,423 a slice and 13,864 at the top after synthesis | whole sign-off (size) |

## Closed and open

Closed: both levels are routed and pass their whole sign-off, the RTL is frozen (see the
specification, Measured outline at RTL freeze), and the project's own checks listed above
pass on the final layouts and netlists (`build/hdm_top/final.v` and `build/hdm_slice/final.v`
of the same layouts). `signoff/pending` has no row.

Open, and not signed off beyond what the command judges:

* `make signoff` has not yet been run from a clean checkout in one call. Each of its steps was
  run on its own, in the order it gives, on the layouts above.
* The kit's extra DRC rules, its density rules and the stricter antenna deck of the closing
  notes were not run. Metal fill was not added.
* The slice's detailed routing started from 189 tracks of global-route overflow in the
  corners of the outer banks' pin channels. The router ended with no violation.
* Mutants that survive at the slice: a BIST comparator stuck off (two of them), and two in
  the readout's pacing that no port shows. At the top: the power controller's `armed` and
  `input_enable` without reset, a band register's `sts_sat` without reset, the clamp
  release stuck on in functional mode, and a BIST guard cycle. These are listed as
  weaknesses of the bench. The clamp release is covered by the gate-level power-cycle run,
  which forces the slice outputs unknown, and the guard cycle by an assertion in the SRAM
  wrapper, which mutant runs leave out.
* The slices are 60% below their planned size, and the specification's planned sizes were
  corrected to the measured ones rather than the design padded. One lane was chosen by the
  plan's rule (nearest the planned size), although it is 1% larger than two.
* Two crossings are taken by the sign-off command on their written reasons alone
  (`hresetn`, released synchronously to `hclk` as AMBA requires, and the scan inputs).
* CI takes about 25 minutes against an aim of 20.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the unit runs of the slice and of the top's host
port, input distribution and merge, and the sign-off command's lock, design, bench and
mutant checks at both levels. It then takes the slice through global placement with its
equivalence proof and floorplan check, places the top on the slice's views with its own
floorplan check, and runs the early constraint check at both levels. `make signoff` rebuilds
both levels from the RTL to GDS and runs the whole sign-off and the project's own netlist
checks (`tests/netlist`). The Makefile includes the flow fragments in `flow/slice` and
`flow/top`. The tools that run each step, and their versions, are listed in
`tools/README.rst`.

The machine must provide the sign-off command `signoff`, which is the project's sign-off.
Only its SIGNOFF PASS counts as signed off. It must also provide the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, together with OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. The stock flow scripts are expected in `$FLOW_HOME`. Build results go under
`build/`, which is best made a link to a cache folder.

Runs and their records are in `runs/` (`runs/README.rst` holds the run table).
