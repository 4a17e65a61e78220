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

## Release 1.3

This is release 1.3. It signs the block off on the kit's own cell and SRAM views (IHP SG13G2
in `$PDK_ROOT`, standard-cell Liberty revision 0.1.4 of November 2025), where releases 1.0 to
1.2 were timed on the stock flow's copy (revision 0.1.3). It also brings both levels' decap to
the amount derived from a cycle's charge, adds four spare antenna diodes to every spare group,
and corrects the steps of a metal-only change. The RTL, ports, registers, bench and outlines
are those of release 1.2, which still builds from commit b2af837, and release 1.1 from commit
87cd628. Its figures come from one `make signoff` from a clean checkout of commit 4c25751 with
an empty build folder at `THREADS=4`, which rebuilt both levels from the RTL, ran the whole
sign-off of each level with `--record` (report excerpts in `runs/slice/signoff_hdm_slice.txt`
and `runs/top/signoff_hdm_top.txt`), flat timing, the stricter antenna deck and every netlist
check, and gathered the hand-off with `make handoff`. `signoff run --release` then passed at
both levels on the same build (SIGNOFF PASS, 32 checks each), each in its own output folder
(`runs/release.txt`). Timing is
at the slow corner (slow_1p08V_125C) for setup and the fast corner (fast_1p32V_m40C) for
hold, with each corner's extracted parasitics and 5% derates. The changes against release
1.2, with a before-and-after table, are recorded in `runs/release_1_3.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns), 3% uncertainty | slice +1.097 ns, top +1.395 ns worst slack | whole sign-off of each level |
| Hold | 50 ps uncertainty, slow and fast corners | slice +0.089 ns, top +0.114 ns | whole sign-off of each level |
| Modes | func and shift with the slices on, sleep at the top | all timed at three corners, none negative | whole sign-off (slack, constrained) |
| Flat timing across the hierarchy | no negative slack | func, shift and sleep met at both corners: setup +1.097 ns slow, hold +0.092 ns fast; inside the slices equal to the slice's sign-off within 1 ps on paths between registers; spectra and scan inputs +0.357 and +0.360 ns of hold fast | `make top-flat` |
| Timing views | one view set for every stage and sign-off | the kit's Liberty at all three corners in synthesis, every layout stage, the views, flat timing, the hand-off checks and sign-off's corners; 0 reads outside the set | `make check-liberty` (run by the final stages) |
| AHB-Lite clock and crossings | 50 MHz, asynchronous, bounded by 9.6 ns | crossings and bounds pass | top sign-off (crossings, sdc, constrained) |
| Scan shift | 25 MHz | shift setup slice +26.60 ns, top +2.413 ns | whole sign-off |
| Port budgets | spectra 3.8 ns, results 4.3 ns, gate pulse 3.4 ns, AHB-Lite 10 ns | sdc and slack pass | top sign-off |
| Spectrum rate | one spectrum per 64 cycles | 64 cycles | bench workload run |
| Frame to last result | 25,000 cycles with two lanes | 22,576 cycles, two lanes (`CAPABILITY.LANES` reads 2) | bench workload run, top sign-off goals |
| Gate pulse after strobe | at most 4 cycles, fixed | 2 cycles | bench workload run |
| Outline | rectangle 1.3:1 | 3,990.24 x 3,069.36 um and 957.28 x 2,455.26 um as in 1.0; die-area goals met | sign-off (placement, goals) |
| Slice utilization | 53% | 54.06% (cells and macros over the core, without spares and decap) | slice sign-off (placement) |
| Decoupling capacitance | a cycle's charge within 120 mV (specification, Grid and IR drop): 3.49 nF a slice, 1.39 nF at the top | slice 3.52 nF on VDD_SW, top 1.41 nF on VDD (estimates); 14.1 nF on the VDD_SW switch | `make slice-check-decap top-check-decap` |
| Spare cells | about 1% of the placed cells | 10 groups (140 cells with 40 diodes) a slice, 18 groups (252 cells with 72 diodes) at the top | `make netlist-spares`, `make spares-table` |
| Routing ahead of detailed routing | no global-route overflow | 0 at both levels | flow logs |
| Routing layers | slices Metal1 to Metal5, top to TopMetal1, TopMetal2 supplies only | pass | whole sign-off (routing) |
| Supply taps | 6 VDD_SW, 4 VDD, 6 VSS on TopMetal2 | as specified, in `signoff/hdm_top.power.toml` | top sign-off (ir) |
| Power in the transform window | | slice 52.3 mW, top 230.0 mW with the slices | whole sign-off (power) |
| Static IR drop | 2% at 1.25 x the power of the dense transform, split 0.8% slice and 0.8% top | slice VDD_SW 0.109%, VSS 0.084%; top VDD 0.153%, VDD_SW 0.398%, VSS 0.345%; at 1.25 x VDD 0.19%, VDD_SW 0.63%, VSS 0.54% with both levels added | whole sign-off (power, ir) |
| Clock-pin slew, typical | 150 ps | slice 105.1 ps, top 110.4 ps | whole sign-off (clocks) |
| DRC and LVS | no violation | 0 and clean at both levels, decap and spares included (the slice with the kit's extra rules, the top without them, as allowed over 10,000 cells) | whole sign-off (drc, lvs) |
| Antennas across the slice edge | ratio at most 220 by the stricter deck | 0 markers on the merged GDS | `make antenna-strict` |
| Netlist checks on the final netlists | clamps and UPF, four-state reset, scan flush, BIST, power cycle, spares | 13 clamp and UPF items, reset four-state on RTL and netlist, 21 chains with 0 wrong bits, BIST PASS on all 16, power cycle by command and by unrequested falls, each frame after exact, 28 spare groups with open diodes, tied and out of the chains | `make netlist-checks` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; slice 93% and 90%, top 93% and 90%; the survivors planted by `make mutant-tests` | whole sign-off, `make unit` |
| Cells | statement of work: about 78,000 placed; planned 16,000 a slice and 14,000 at the top, corrected at RTL freeze | 6,326 a slice and 13,660 at the top after synthesis; 56,365 placed in all with the spares (4 x 9,573 and 18,073), decap and fill not counted | whole sign-off (size, placement) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, slice abstracts | built and committed in `views/`, held equal at sign-off; SDC in standard SDC, one file a mode and corner, read by a timer without the sign-off command's files | `make handoff` (`check-views`, `check-handoff-sdc`) |

### Changes from release 1.2

* Every stage, check and sign-off corner reads the kit's own views. One make variable,
  `VIEW_SET`, names the set, and the build fails where two stages read different Liberty
  files or a script names a Liberty folder of its own. On the unchanged release 1.2 layouts
  the kit's Liberty took 0.414 ns of setup and 0.020 ns of hold from the slice and 0.155 and
  0.024 ns from the top, because its input pins carry capacitance ranges that load every net
  harder in setup and lighter in hold; its delay tables agree with the stock copy's within
  0.3% (`runs/view_set.rst`, `runs/library_only.rst`). The rebuild on the kit's views
  won back 0.187 ns of the slice's setup and all of its hold, and the top's setup rose past
  release 1.2's.
* The slice is laid out on the kit's technology LEF, as the top was. The kit's SRAM view
  gives `A_DOUT` the 0.064 pF limit that its tables reach, so sign-off no longer needs a
  macro-pin entry for it.
* Both levels hold the decap that keeps a cycle's charge within 120 mV. The slice places the
  rest of its target in the bank bands as the same share of every free gap, and leaves the
  other part of each gap for the hold buffers of the last repair (`runs/decap.rst`).
* Every spare group holds four unconnected antenna diodes, and the steps of a metal-only
  change in the integration notes use them, or a jumper, in place of antenna repair. The
  steps were tried once on copies of the release 1.2 layouts, and the sign-off of each
  changed layout passed `frozen` (base layers kept), `equiv`, `routing`, `antenna`, `drc`
  and `lvs` (`runs/metal_eco.rst`).
* The slice's setup gain between releases 1.1 and 1.2 (+0.445 ns) came from the placement
  repair's sizes on the lane chains, not from wires or clocks, and follows from whatever
  precedes that repair (`runs/setup_gain.rst`). In release 1.3 the slice's worst path is
  `u_gather.word1[33]` to `u_butterfly.difference[63]`, at +1.097 ns.

## Closed and open

Closed: both levels are built from the RTL on the kit's views and pass their whole and
release sign-off runs, DRC and LVS are clean at both levels, global route has no overflow at
either level ahead of detailed routing, every stage of the build reads one Liberty file for
each view, flat timing inside the slices equals the slice's own sign-off in every mode at
both corners, both levels hold the derived decap, and the project's own checks listed above
pass on the final layouts and netlists of the same build. No item is listed as pending: the
sign-off command read the kit's Liberty at every corner.

Open, and not signed off beyond what the command judges:

* The decap capacitance is an estimate from the cells' gate area and the kit's oxide
  thickness, and the 120 mV droop allowance was chosen here, since the specification gives
  no figure for it. The switch's in-rush figure counts only the decap.
* The metal-only steps were tried on copies of the release 1.2 layouts, not on these. No
  antenna violation arose there, so the spare diodes and the jumper were not exercised.
* The kit's extra DRC rules at the top, and its density rules and metal fill at both levels,
  were not run. They are left to the chip (`doc/integration.rst`, Obligations of the chip).
* The slice's worst hold (+0.089 ns) is an input port path under the slice's port budget.
  Flat timing replaces that budget by the top's drivers; the slice's worst path between
  registers (+0.092 ns) is the one that flat timing matches.
* The slice's repair on extracted parasitics reads about 0.6 ns less setup inside its own
  session than the final extraction and sign-off read on the same layout. The cause was not
  found; the repair adds 89 hold buffers there.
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
  propagated clock.
* The drop at 1.25 times the power is scaled from the measured drop, which is linear in
  current, and was not run.
* The repairs mark up to six upper nets of the kept reset tree as open to crosstalk in
  placement, and one (`reset_tree_1_442900`, up to 0.62 of the supply) after extraction. The
  tree is `dont_touch`, and the sign-off command has no noise check, so this is not verified.
* The gate-level power-cycle run takes one unrequested fall of `pwr_good` in a stalled
  readout; other fall points in a readout are covered by the RTL bench.

Releases 1.2 (commit b2af837), 1.1 (commit 87cd628) and 1.0 (commit 520f6ac) are described
in `doc/release_notes.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the unit runs of the slice and of the top's host
port, input distribution, merge, power controller and slice band, a run of the top with
stand-ins for the slices, the planted mutants, the BIST fault bench, and the sign-off
command's lock, design, bench and mutant checks at both levels. It then takes the slice
through global placement with its equivalence proof and floorplan check, places the top on
the slice's views with its own floorplan check, and runs the early constraint check at both
levels. On a clean clone of commit d1a2e5a it took 14 minutes on this machine with nothing
else running; `make mutant-tests` alone takes under two minutes on four cores.

`make signoff` rebuilds both levels from the RTL to GDS, runs the whole sign-off of each
level, the decap checks of both layouts, flat timing, the stricter antenna deck and the
project's own netlist checks with the spare check (`tests/netlist`), and ends with `make
handoff`, which gathers the views and check results into `build/handoff` with a manifest.
`SIGNOFF_ARGS=--record` records the figures. It took 52 minutes on 15 cores at `THREADS=4` for
release 1.3. `VIEW_SET` selects the cell and SRAM views (`kit` by default, `stock` for the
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
