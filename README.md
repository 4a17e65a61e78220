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

## Release 1.2

This is release 1.2. It adds decoupling capacitance and spare cells to both layouts, keeps
the slice's reset tree through the repairs, and times the slices in flat timing with the
same Liberty and parasitics as their own sign-off. The RTL, ports, registers, bench and
outlines are those of release 1.1, with two butterfly lanes a slice. Its figures come from
one `make signoff` from a clean checkout of commit b2af837 with an empty build folder at
`THREADS=4`, which rebuilt both levels from the RTL, ran the whole sign-off of each level
with `--record` (report excerpts in `runs/slice/signoff_hdm_slice.txt` and
`runs/top/signoff_hdm_top.txt`), flat timing, the stricter antenna deck and every netlist
check, and gathered the hand-off with `make handoff`. `signoff run --release` then passed at
both levels on the same build (SIGNOFF PASS, 32 checks each), each in its own output
folder (`runs/release.txt`). Timing is at the slow corner (slow_1p08V_125C) for setup and
the fast corner (fast_1p32V_m40C) for hold, with each corner's extracted parasitics and 5%
derates. The changes against release 1.1, with a before-and-after table, are recorded in
`runs/release_1_2.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns), 3% uncertainty | slice +1.324 ns, top +1.175 ns worst slack | whole sign-off of each level |
| Hold | 50 ps uncertainty, slow and fast corners | slice +0.089 ns, top +0.120 ns | whole sign-off of each level |
| Modes | func and shift with the slices on, sleep at the top | all timed at three corners, none negative | whole sign-off (slack, constrained) |
| Flat timing across the hierarchy | no negative slack | func, shift and sleep met at both corners: setup +1.324 ns slow, hold +0.089 ns fast; inside the slices equal to the slice's sign-off; spectra and scan inputs +0.312 and +0.339 ns of hold fast | `make top-flat` |
| AHB-Lite clock and crossings | 50 MHz, asynchronous, bounded by 9.6 ns | crossings and bounds pass | top sign-off (crossings, sdc, constrained) |
| Scan shift | 25 MHz | shift setup slice +26.62 ns, top +2.827 ns | whole sign-off |
| Port budgets | spectra 3.8 ns, results 4.3 ns, gate pulse 3.4 ns, AHB-Lite 10 ns | sdc and slack pass | top sign-off |
| Spectrum rate | one spectrum per 64 cycles | 64 cycles | bench workload run |
| Frame to last result | 25,000 cycles with two lanes | 22,576 cycles, two lanes (`CAPABILITY.LANES` reads 2) | bench workload run, top sign-off goals |
| Gate pulse after strobe | at most 4 cycles, fixed | 2 cycles | bench workload run |
| Outline | rectangle 1.3:1 | 3,990.24 x 3,069.36 um and 957.28 x 2,455.26 um as in 1.0; die-area goals met | sign-off (placement, goals) |
| Slice utilization | 53% | 53.88% (cells and macros over the core, without spares and decap) | slice sign-off (placement) |
| Decoupling capacitance | derived from a cycle's charge in the transform window (specification, Grid and IR drop) | slice 3.07 nF on VDD_SW, top 1.31 nF on VDD (estimates); 12.3 nF on the VDD_SW switch | `make slice-check-decap top-check-decap` |
| Spare cells | about 1% of the placed cells | 10 groups (100 cells) a slice, 18 groups (180 cells) at the top | `make netlist-spares`, `make spares-table` |
| Routing ahead of detailed routing | no global-route overflow | 0 at both levels | flow logs |
| Routing layers | slices Metal1 to Metal5, top to TopMetal1, TopMetal2 supplies only | pass | whole sign-off (routing) |
| Supply taps | 6 VDD_SW, 4 VDD, 6 VSS on TopMetal2 | as specified, in `signoff/hdm_top.power.toml` | top sign-off (ir) |
| Power in the transform window | | slice 51.5 mW, top 226.3 mW with the slices | whole sign-off (power) |
| Static IR drop | 2% at 1.25 x the power of the dense transform, split 0.8% slice and 0.8% top | slice VDD_SW 0.088%, VSS 0.094%; top VDD 0.148%, VDD_SW 0.392%, VSS 0.340%; at 1.25 x VDD 0.19%, VDD_SW 0.60%, VSS 0.54% with both levels added | whole sign-off (power, ir) |
| Clock-pin slew, typical | 150 ps | slice 122.0 ps, top 106.9 ps | whole sign-off (clocks) |
| DRC and LVS | no violation | 0 and clean at both levels, decap and spares included (the slice with the kit's extra rules, the top without them, as allowed over 10,000 cells) | whole sign-off (drc, lvs) |
| Antennas across the slice edge | ratio at most 220 by the stricter deck | 0 markers on the merged GDS | `make antenna-strict` |
| Netlist checks on the final netlists | clamps and UPF, four-state reset, scan flush, BIST, power cycle, spares | 13 clamp and UPF items, reset four-state on RTL and netlist, 21 chains with 0 wrong bits, BIST PASS on all 16, power cycle by command and by unrequested falls, each frame after exact, 28 spare groups tied and out of the chains | `make netlist-checks` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; slice 93% and 90%, top 93% and 90%; the survivors planted by `make mutant-tests` | whole sign-off, `make unit` |
| Cells | statement of work: about 78,000 placed; planned 16,000 a slice and 14,000 at the top, corrected at RTL freeze | 6,302 a slice and 13,879 at the top after synthesis; 55,415 placed in all with the spares (4 x 9,212 and 18,567), decap and fill not counted | whole sign-off (size, placement) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, slice abstracts | built and committed in `views/`, held equal at sign-off; SDC in standard SDC, one file a mode and corner, read by a timer without the sign-off command's files | `make handoff` (`check-views`, `check-handoff-sdc`) |

### Changes from release 1.1

* Both levels carry decap cells, placed ahead of detailed routing and fixed, so that the
  router keeps Metal1 clear of them. The slice's bank bands take none, because the last
  timing repair puts its hold buffers there.
* Both levels carry spare groups for metal-only changes, under `dont_touch`, with their
  inputs tied and their flops out of the scan chains and the clock tree. The integration
  notes list them and the steps of a metal-only change.
* The slice's reset tree is built by location and wire length and marked `dont_touch`, so
  no later repair lengthens it. Its depth is 9 buffers at every reset pin, where release
  1.1 had up to 26.
* Flat timing read the kit's later Liberty revision and the router's own parasitics, and so
  read lane 0's sum 0.56 ns stricter than the slice's sign-off. Flat timing, the top's flow
  and its hand-off checks now read sign-off's Liberty, and the final parasitics of both
  levels are extracted from the DEF as sign-off extracts them (`runs/timing_context.rst`).
* The top's repair on extracted parasitics is an incremental route with the standard
  repair commands, which keeps the decap in place.

## Closed and open

Closed: both levels are routed with decap and spares and pass their whole and release
sign-off runs, DRC and LVS are clean at both levels, global route has no overflow at either
level ahead of detailed routing, the slice's reset keeps its tree's depth, flat timing inside
the slices equals the slice's own sign-off in every mode at both corners, and the project's
own checks listed above pass on the final layouts and netlists of the same build. No item is
listed as pending.

Open, and not signed off beyond what the command judges:

* The decap capacitance is an estimate from the cells' gate area and the kit's oxide
  thickness. Neither level reaches the amount that holds one cycle's charge within 10%
  droop (3.07 against 3.4 nF a slice, 1.31 against 1.4 nF at the top), and the switch's
  in-rush figure counts only the decap.
* No metal-only change has been carried out on these layouts, so the steps in the
  integration notes are untried.
* The kit's extra DRC rules at the top, and its density rules and metal fill at both levels,
  were not run. They are left to the chip (`doc/integration.rst`, Obligations of the chip).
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
  propagated clock.
* The drop at 1.25 times the power is scaled from the measured drop, which is linear in
  current, and was not run.
* The placement repair still marks some upper nets of the kept reset tree as open to
  crosstalk. The tree is `dont_touch`, the repair on extracted parasitics marks none, and the
  sign-off command has no noise check, so this is not verified.
* The gate-level power-cycle run takes one unrequested fall of `pwr_good` in a stalled
  readout; other fall points in a readout are covered by the RTL bench.

Releases 1.1 (commit 87cd628) and 1.0 (commit 520f6ac) are described in
`doc/release_notes.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the unit runs of the slice and of the top's host
port, input distribution, merge, power controller and slice band, a run of the top with
stand-ins for the slices, the planted mutants, the BIST fault bench, and the sign-off
command's lock, design, bench and mutant checks at both levels. It then takes the slice
through global placement with its equivalence proof and floorplan check, places the top on
the slice's views with its own floorplan check, and runs the early constraint check at both
levels. On a clean clone of commit f5ac9db it took 13 minutes on this machine,
beside a release sign-off run; `make mutant-tests` alone takes under two minutes on four
cores.

`make signoff` rebuilds both levels from the RTL to GDS, runs the whole sign-off of each
level, the decap checks of both layouts, flat timing, the stricter antenna deck and the
project's own netlist checks with the spare check (`tests/netlist`), and ends with `make
handoff`, which gathers the views and check results into `build/handoff` with a manifest.
`SIGNOFF_ARGS=--record` records the figures. It took 49 minutes on 15 cores at `THREADS=4` for
release 1.2. The Makefile includes the flow fragments in
`flow/slice`, `flow/top` and `flow/`. The tools that run each step, and their versions, are
listed in `tools/README.rst`.

The machine must provide the sign-off command `signoff`, which is the project's sign-off.
Only its SIGNOFF PASS counts as signed off. It must also provide the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, together with OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. The stock flow scripts are expected in `$FLOW_HOME`. Build results go under
`build/`, which is best made a link to a cache folder.

Runs and their records are in `runs/` (`runs/README.rst` holds the run table).
