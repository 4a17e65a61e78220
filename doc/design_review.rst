Design review
=============

The plan was reviewed before design work began, by reviewers who had no part in
it and who worked concrete cases through it. The review also recomputed and
confirmed the inverse and its scale, the 32-bit range of the transform, the
frame budget for one and two lanes, the input rate, a two-lane transform
schedule without bubbles, the clock periods and uncertainties, the port budgets
and the split of the IR-drop limit. Each fault it found is listed below with
the fix that the design now carries and the run that covers it. The bench runs
are named as in the specification (Verification).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Accumulate and readout with a fixed read-to-write latency put two accesses on one bank when the row changes, because the bank of a word moves with ``g(h)``. With the write six cycles after the read and no input gaps, the last words of one row are written in the cycles in which the first words of the next row are read from the same bank, with 192 clashes in 254 spectra. Every fixed latency clashes for some spectrum period from 64 to 67 cycles.
     - high
     - Accumulate and readout read in one slot and write in the other slot of a free-running two-cycle phase, and a bin pair waits one cycle where the phase requires it.
     - Exhaustive address run, the bank assertion in the bank steering, runs ``workload`` and ``backpressure``.
   * - R2
     - The first period had no gate history. Gate chip 0 and spectrum 0 started together, so spectra 0 to 99 missed the ions gated in the period before. One species at drift row 100 gave 0.17 instead of 1 after one period and 9.17 instead of 10 after ten, with 0.14 left in every other row. A model that inverts the accumulated frame agrees with such RTL and hides the error.
     - high
     - One priming period of 127 strobes runs before the first kept spectrum, and only whole periods are kept.
     - Runs ``peaks`` and ``workload``, with spectra built from the real gate history and checked exactly against ``-64 * M * x`` for M = 1 and M = 3.
   * - R3
     - Nothing tied a spectrum to its strobe. With spectra 100 cycles behind their strobes, the spectrum of the strobe before ``START`` arrived after it, so counting spectra put every row one late and wrapped row 126 into row 0.
     - medium
     - A strobe record FIFO in the input distribution, pushed by strobes and popped by first beats, with the latency it covers stated in the interface document. S1 below sets the push rule.
     - Run ``sync``, with latencies of 0, 100 and 300 cycles and the ends of the stated range.
   * - R4
     - The slice input had no spectrum marker. A 63-beat spectrum at extraction 10 left each slice's pairing count odd, so every later spectrum paired bins from two words.
     - medium
     - ``in_first`` marks local bin 0 and restarts pairing in each slice. S4 below sets the outcome for the malformed spectrum.
     - Run ``malformed``.
   * - R5
     - The bank rule allowed columns on two banks only. ``g(2**s) = 1`` for all s met the earlier rule, yet column p then used banks ``p[1:0]`` and ``p[1:0] ^ 1`` alone.
     - medium
     - ``g(2**s)`` is 1 for even s and 2 for odd s, so g takes all four values.
     - Exhaustive address run, which counts 32 words per bank in each column.
   * - R6
     - Independent resets broke the crossings and the AHB-Lite port. ``hresetn`` alone cleared the request toggle while the ``clk`` side still held the old value, which made a phantom write of 0 to offset 0. ``rst_n`` alone repeated the last command. A write in the first ``hclk`` cycle after ``hresetn`` met logic still in reset and was answered OKAY and lost.
     - high
     - Each half of the crossing is reset by its own domain's reset alone and hears of the other's through a synchronized live flag, on which it clears its own toggle at an edge of its own clock. The toggles pass one stage more than the live flags, and the ``clk`` half waits after its reset until it has seen the ``hclk`` half not live, so no command is repeated or invented and no register loads from a register that the other domain's reset clears. Configuration is copied into ``clk`` registers through the handshake. Accesses behind ``rst_n`` get ERROR, and the interface document gives the outcome of each reset alone and of the first access after it.
     - Run ``resets``.
   * - R7
     - An unrequested fall of ``pwr_good`` could not raise the clamps at once. Through the synchronizer the clamps rose two or three edges late, unknown values from the dying slices reached the merge's FIFO pointers, and ``m_axis_tvalid`` stayed unknown until ``rst_n``. A 5 ns low pulse was never sampled. A one-cycle catch aborted the frame but never reset the slices.
     - high
     - ``pwr_good`` sets a fail flag asynchronously, which is ORed into the clamp enable. Its release passes five stages, so it comes after the power controller holds the clamps itself, and the enable never falls in between. The flag aborts the frame and reaches the merge (S2 below), and the controller holds the off state until ``POWER_UP``.
     - Run ``power`` with falls in each phase and 2 ns pulses at several offsets, and the power-cycle run on the final netlist.
   * - R8
     - BIST against functional traffic broke the macro's ``A_BIST_EN`` rule. Started during a transform pass, with every bank busy in every cycle, it put accesses in the cycles around the edges of ``A_BIST_EN``. The March test then overwrote the frame, and the next frame started on the March pattern.
     - high
     - BIST runs only with all slices idle and is refused otherwise. The pipeline is drained, ``A_MEN`` and ``A_BIST_MEN`` are low in the cycle on each side of every ``A_BIST_EN`` edge, and the banks are cleared afterwards.
     - Assertion in the SRAM wrapper, run ``bist`` with a start in each phase, and the final-netlist BIST run.
   * - R9
     - The sleep mode as first described failed the constrained check. Stopping the slice clocks by case analysis left the slices' clock pins unclocked, so every slice input became an unconstrained endpoint. The only clock gate was inside the slice, on the dead rail.
     - medium
     - The slice clock gates sit in the top on ``VDD``. Sleep holds only the clamp enable and the slice resets by case analysis, and the slice clock stays propagated.
     - Sign-off timing of the ``sleep`` mode, and the early constraint check in CI.
   * - R10
     - The slice chains shifted through clamps driven by a scanned register. The clamp enable register is in a top chain, so during shift it carries pattern data, and whenever it held the raised state a slice chain read zeros.
     - medium
     - The clamp wrapper releases all clamps in ``test_mode``. The tester drives the slice resets, and ``scan_en`` opens the slice clock gates.
     - Scan shift simulation, with random data in the top chains and ``pwr_good`` low.
   * - R11
     - The bank buses could not leave the memory column. Over a macro only one Metal2 track is open, Metal4 is blocked by the supply pins and Metal5 is horizontal. With the logic south of the column, all four banks' buses (4 x 347 wires) passed beside the southern macro in 898 tracks, at 155%.
     - high
     - The logic sits in the middle of the column with two macros on each side. BIST generation and comparison sit at each bank, ``A_BM`` is tied high, nothing is routed over a macro, and the side margins are sized from the track count.
     - Global routing of the placed slice without overflow on Metal2 and Metal4 beside the macros, and the floorplan script's report of margin track use.
   * - R12
     - The locked cell counts are twice the estimates, so a slice of 48,000 cells, three times its estimate, would pass the size check.
     - high as raised
     - None to the limits. The ceiling is set at twice the estimate on purpose, because synthesis settings alone move the count by half. The project reports its own count against the planned sizes, and corrects the planned size of a design that stays off the estimate, without padding or cutting logic. ``LANES`` was first set to come nearest the planned size, which gave one lane. It is now 2, because the 25,000-cycle frame bound needs two lanes and two lanes came out 121 cells smaller.
     - Cell count of the first synthesis, in the run table and the README.
   * - R13
     - The band height rule could put the keep-out under slice 3. With the band sized by the keep-out alone, 1.3:1 gave a width of 3.90 mm against 4.12 mm needed, and with 0.49 mm2 of cells a slice the keep-out lay under slice 3 and the result pins had no way out.
     - medium
     - The die height is the larger of the width divided by 1.3 and the slice height plus the keep-out, a result corridor of at least 100 um and the margins. The die is widened to keep 1.3:1.
     - The floorplan check in CI (keep-out clear of all slices, east pin window at least the corridor), and global routing without overflow there.
   * - R14
     - Registers at the north end of the channel had no supply, because the 40 um channel had neither rows nor grid. The wires need no register there, since 5.5 to 9.4 ns are available against about 1 ns of wire.
     - medium
     - The port registers stay in the band. The channels have rows and the ``VDD`` grid for repeaters only.
     - Global placement without an unconnected supply in CI, and sign-off timing of the ``gate_*`` and ``ahb_*`` ports.
   * - R15
     - The SRAM read margin was overstated. ``9.615 - 0.289 - 7.364 x 1.05 - 0.32`` leaves 1.27 ns, not about 1.4 ns, and that must hold every skew and wire along a 784 um pin edge.
     - medium
     - The budget is 1.27 ns. Each capture register sits within a short fixed distance of its ``A_DOUT`` pin, on the macro's clock branch.
     - Sign-off setup at the slow corner, after clock tree synthesis, on each ``A_DOUT`` capture path of all 16 macros.

Second reading
--------------

A second reading of the plan found five more cases. The interface document as
written handles each of them, as shown below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 37 18

   * - ID
     - Failing case
     - Outcome in this design
     - Covered by
   * - S1
     - Spectra in flight when an acquisition started took its first strobe records, so every drift row was off by one whenever the strobe-to-spectrum latency exceeded one strobe period.
     - A record is pushed for every strobe while the input is aligned, not only for counted strobes, and the FIFO is kept across a ``START``. A spectrum in flight therefore pops the record of its own strobe. Alignment after reset needs 512 cycles without a strobe.
     - Run ``sync``.
   * - S2
     - An unrequested fall of ``pwr_good`` reset the result merge, which withdrew ``m_axis_tvalid`` without a handshake and left a packet open.
     - The abort is synchronized into the merge. The beat on offer is held until accepted, and an abort beat with ``m_axis_tlast`` closes the packet.
     - Run ``power``, and the power-cycle run on the final netlist with a fall in a readout stalled by ``m_axis_tready``.
   * - S3
     - A requested power-down with results still in the merge FIFO left the credits inconsistent after power-up.
     - ``POWER_DOWN`` is accepted only when ``STATUS.READY`` is 1, which includes an empty FIFO and all credits returned.
     - Runs ``power`` and ``commands``.
   * - S4
     - One spectrum of wrong length, or without ``s_axis_tlast``, shifted the drift row of every later spectrum.
     - Any malformed spectrum aborts the acquisition with ``ERROR.FRAMING`` and drops alignment, which returns only after a strobe pause with the FIFO empty. This replaces the plan's intent to keep accumulating the later spectra of a frame after a malformed one.
     - Run ``malformed``.
   * - S5
     - Slice inputs held high from ``VDD`` while ``VDD_SW`` is off can feed the dead rail through the input antenna diodes.
     - Every slice input is held low while the slices are off.
     - An RTL assertion in the top, and the power-cycle run on the final netlist.

Release 1.4 plan
----------------

The plan for release 1.4 (the flow's agreement with sign-off, crosstalk,
noise, electromigration of the grid and a metal-only change on the released
layout) was read once more before work started. Its findings and the runs
that cover them:

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The technology LEF gives a cut layer's current limit per square micron, so a Via1 cut of 0.19 x 0.19 um would be held to 0.014 mA, where the process specification allows 0.4 mA a cut. Sound via stacks would fail, and cuts would be added where the rows have no room.
     - high
     - Metals are held to the process specification's limit per width and vias to its limit per cut, with the cuts of each stack counted from the layout. The limits' temperature (105 C) is stated against the 125 C corner. Clock trunks, whose average current is zero, are reported against the team's own RMS rule, stated as such.
     - ``make em`` at 1.25 times the transform window's power on the release 1.4 layouts, and its negative run (limits lowered, an unread line, a cut layer without a limit). Run record Current density of the supply grids.
   * - R17
     - Couplings read with ``read_spef -keep_capacitive_coupling`` alone are still timed as load to ground, and the layout tool's sign-off aim adds a factor on late data and other fitted terms. Aim on against aim off books terms that are not crosstalk, which spacing cannot recover.
     - high
     - Couplings are extracted as pairs, and every mode is timed in two sessions that differ only in the crosstalk term. The session without it equals plain timing within 0.1 ps.
     - ``make crosstalk`` on both levels and flat, with the ten largest delta delays. Run records Crosstalk on timing and Release 1.4.
   * - R18
     - A spacing rule on every clock and reset net brings back global-route overflow in the slice's pin channels.
     - high
     - Only nets found over their noise margin get a fix, and by preference a stronger driver or a buffer. Clock wires over the margin move to TopMetal1. Global-route overflow stays at zero.
     - ``make noise`` before and after, and the global-route overflow of the rebuilt slice. Run records Crosstalk noise on quiet nets and Release 1.4.
   * - R19
     - Analyses made before the flow's correlation fix would be made again, since the fix changes what every repair reads, and a metal-only trial before the release build tries a layout that the release replaces.
     - medium
     - The correlation came first, then one rebuild, the analyses on it, the release build, and the metal-only trial on a copy of the release's databases.
     - Order of the run record Release 1.4.
   * - R20
     - A noise check of the project's own, against a share of the supply chosen here, would be a sign-off check of its own making.
     - medium
     - The noise analysis reports and fails only when it cannot run. Crosstalk timing (the specification's clock and uncertainty) and grid current density (the kit's limits) fail the build.
     - Noise report in the run record Release 1.4, and the negative runs of the crosstalk and electromigration checks.

Release 1.5 plan
----------------

The plan for release 1.5 (clock trunk wiring, scan-enable noise, the top's
DRC with the kit's extra rules, a metal-only change signed off whole and a
power split) was read once more before work started. Its findings and the
runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The clock trunk check takes a via's cuts from one cut block of the technology LEF, so the kit's double-cut vias read as one cut, holds every wire to its layer's default width, and stops on a via that the router generates. No wide wire or second cut can be credited.
     - high
     - Cuts are counted as drawn, the DEF's own vias included, and each piece is judged at its drawn width. Every clock tree net above one cut's limit is judged, not only the port's trunk. The plan's fix of wide wires with the kit's multi-cut vias was tried and dropped, because the router kept single-cut vias under the rule's via list and the wider wire raised the slice root's current to 0.856 mA, over two cuts. The charge per net is cut instead: a planned root with repeaters, trees from buffers up to the eighth size, and heavily loaded or long tree nets split under buffers.
     - ``make em-trunk-cuts`` (one cut over, two cuts within, before the rebuild), ``make em-clock`` and ``make clock-figures`` before and after. Run records Current density of the supply grids and Release 1.5.
   * - R22
     - The kit's extra DRC rules take most of an hour at the top. Run in every sign-off of the top, the release build and both top metal-only variants would not fit in one working session.
     - high
     - One run with the extra rules, in a configuration and output folder of its own (``make top-extra-drc``), started in the background, and again only after a fix. The release and metal-only configurations leave the extra rules out, as sign-off does above 10,000 cells.
     - Extra-rules run of the top with its time and result in the run record Release 1.5.
   * - R23
     - A noise pass that cannot fix a net (a sixteenth-size driver with no room for a repeater) would fail the build on the project's own bound, and passes whose repeaters make new neighbours need not end.
     - medium
     - A fixed number of passes, each checking the nets the one before created, that report what stays over and fail only when they cannot run. The slice's ``scan_en`` is a planned buffer tree of bounded segments. No spacing fix on such nets.
     - Noise reports before and after and the scan shift slack in the run records Crosstalk noise on quiet nets and Release 1.5.
   * - R24
     - The router has no per-net lock and stalls on fixed wires. In the slice the jumper has no layer above Metal5, and breaks on Metal4 sent its run against Metal5's preferred direction, which moved 27 other nets, a clock net among them.
     - medium
     - At the top the jumper gets Metal5 to TopMetal1. In the slice the spare and net are chosen so that the break is on Metal3 or below. Moved nets are listed after each try, at most three tries are made, and the whole sign-off judges the moved nets.
     - Moved-net lists and the whole sign-off verdicts of the four variants in the run record Metal-only change trial.
   * - R25
     - Sign-off's power run covers the transform window alone and gives one total per instance, so the accumulation phase has no figure, and register clock pins and SRAM reads cannot be split out.
     - medium
     - One more power run in its own output folder over a stated accumulation interval. Register clock pins are counted with the registers, SRAMs as one group and per bank.
     - ``make power-split`` and ``make power-accumulation``. Run record Power by group.
