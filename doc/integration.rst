Integration
===========

``hdm_top`` is a hard block with two supplies. Its four slices run on
``VDD_SW``, which the board switches off between acquisitions, and everything
else runs on ``VDD``. Ports, registers and
behaviour are defined in the interface document, and the internal design in
the specification.

Views
-----

``make handoff`` gathers every view of the signed-off build into
``build/handoff``, with a manifest of their checksums and of the commit they
were built from. The text views are also committed in ``views/``, and each
level's whole sign-off run holds them equal to the ones that the flow has just
built. The GDS, netlists and parasitics are build products only.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Contents
     - Made from
   * - GDS
     - The block with its slices and the 16 SRAMs merged in, ready for the chip's own DRC and LVS.
     - The top's final DEF, the slice's GDS and the kit's cell and SRAM layouts
   * - LEF
     - The block's abstract, with signal pins on their edges, the TopMetal2 taps as pins of ``VDD`` (4), ``VDD_SW`` (6) and ``VSS`` (6), the rest of the TopMetal2 straps as obstruction, and obstructions on every layer from Metal1 to TopMetal1 except in the keep-out.
     - The routed top, with the taps that sign-off takes as power sources
   * - Liberty
     - One timing model for each corner: ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
     - The routed top with that corner's parasitics and the slice's model of that corner, one session a corner, from the functional constraints without the driving cell
   * - Netlist
     - The final Verilog netlists of the top and of ``hdm_slice``, with scan stitched.
     - The final layouts
   * - SPEF
     - Parasitics of each level at each corner, maximum RC with the slow corner and minimum RC with the fast.
     - Extraction with the kit's rules, capacitance 12% up and down for the two outer corners
   * - SDC
     - Standard SDC, one file for each mode (``func``, ``shift`` and ``sleep``, and the slice's ``func`` and ``shift``) at each corner, with the clock arrival at the registers given as numbers.
     - The committed constraints, resolved on the routed layout with the parasitics of each corner
   * - UPF
     - The domains ``PD_TOP`` and ``PD_SLICE``, their supplies and the isolation rules mapped to the clamp instances.
     - The committed UPF
   * - Slice abstracts
     - LEF, Liberty and GDS of ``hdm_slice``, for flat checks at chip level.
     - The routed slice, one session a corner
   * - Check results
     - The clamp and UPF report, the gate-level power-cycle logs, the BIST log on all 16 SRAMs, the views check and the constraints check.
     - The final netlists and views

Every view is made from the kit's own cell and SRAM views in
``$PDK_ROOT/ihp-sg13g2/libs.ref``: the standard-cell Liberty revision 0.1.4
(November 2025) at all three corners, and the kit's LEF, GDS and SRAM views.
A chip that times the block on the stock flow's copy of the Liberty
(revision 0.1.3) will read more slack than the block was signed off with,
because that copy gives each input pin a single capacitance where 0.1.4 gives
a range, and the timer loads nets with its upper bound for setup and its
lower bound for hold.

The timing models include the block's 5% derates in their setup and hold
values but not in their delay arcs, and carry no clock uncertainty, so the
chip applies its own derates and uncertainty to the arcs. The bounds on
``scan_out`` outside shift are path exceptions that the models leave out.
``make check-views`` places the block from its LEF and slow-corner Liberty in a
larger die and times one path into ``s_axis_tdata[0]`` and one from
``m_axis_tdata[0]``. The model's arcs lie within 30 ps of the block's flat
timing.

The project's own constraint files find the mean clock arrival at the port
registers with the sign-off command's procedure ``at_mean_arrival``. The
hand-off SDC calls no procedure and sources no file. Each file holds one mode
at one corner, and the arrival of each clock at the register nearest the
mean, early and late, is measured on the routed layout with that corner's
parasitics and added to the port delays as numbers. Numbers were chosen over a
reference pin because a chip that times the block from its LEF and Liberty
views has no internal pin to name, and the same numbers serve flat timing. The
port delays hold for a propagated clock at ``clk`` and ``hclk``.
``make check-handoff-sdc`` reads every file in a timer without the sign-off
command's files and times the same two ports against sign-off's own reading.

Supplies and taps
-----------------

Supply enters only at the TopMetal2 taps of ``VDD``, ``VDD_SW`` and ``VSS``,
whose number and placement are given in the specification (Power). The chip
grid must reach each tap. ``VSS`` is common to both domains, and ``VDD`` and
``VDD_SW`` have the same voltage. ``VDD`` feeds the top's logic, the clamps, the
input holds and the slice clock gates, and ``VDD_SW`` feeds the slices and their
SRAMs.

The block meets the static drop limit of the specification measured from the
taps, and the drop of the chip grid up to the taps is outside that budget. The
block's TopMetal2 straps keep the kit's TM2.bR spacing, and straps that the
chip adds beside them must keep it too.

When the board switches ``VDD_SW`` on, it charges the decap of all four slices,
about 14.1 nF (4 x 3.52 nF, where release 1.2 had 4 x 3.07 nF), which sets the
in-rush current together with the switch's ramp. The figure is an estimate from
the decap cells' gate area and the oxide thickness of the kit's models, as
derived in the specification (Grid and IR drop). It includes only the decap
cells, and leaves out the rail wiring, the junctions and gates of the logic and
the SRAM arrays, so the load on the switch is larger. Bringing 14.1 nF to 1.2 V
takes 16.9 nC, which for example is 1.7 mA on average over a ramp of 10 us.

Pins and keep-out
-----------------

Pin edges are listed in the specification (Floorplan). The results leave the
east edge through the corridor between the keep-out and slice 3, so the chip's
result bus should approach from the east at that height.

The southeast corner holds the keep-out for the chip's trim fuse bank, sized in
the specification (Floorplan). The block places no cell there and routes
nothing below TopMetal2, and its abstract has no obstruction there below
TopMetal2, so the chip may place the fuse bank and its wiring inside the square.
The block's TopMetal2 straps may cross it.

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge and ``hclk`` on the north edge.
Both are timed with a ``sg13g2_buf_4`` driver at the pin, and the port budgets
of the interface document count from the mean clock arrival at the port
registers.

``rst_n`` may be released asynchronously, since it is synchronized inside.
``hresetn`` must be released synchronously to ``hclk``. The minimum lengths of
both are in the interface document (Clocks and resets). Either reset may be
asserted alone at any time.

Power sequence
--------------

The board may change ``VDD_SW`` only while ``STATUS.OFF_SAFE`` is 1. The host
and the board follow the steps below.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Action
     - Condition
   * - Up 1
     - Board switches ``VDD_SW`` on.
     - ``OFF_SAFE`` = 1, which holds after ``rst_n``.
   * - Up 2
     - Host writes ``POWER_UP``. It may do so before ``pwr_good`` rises.
     - ``SLICES_ON`` = 0.
   * - Up 3
     - Board raises ``pwr_good`` once ``VDD_SW`` is within its operating range.
     - After step Up 1.
   * - Up 4
     - Host waits, then starts acquisitions or BIST.
     - ``SLICES_ON`` = 1, then ``READY`` = 1.
   * - Down 1
     - Host lets the last result packet finish and writes ``POWER_DOWN``.
     - ``READY`` = 1, else the command is refused with ``ERROR.REFUSED``.
   * - Down 2
     - Host waits.
     - ``OFF_SAFE`` = 1.
   * - Down 3
     - Board switches ``VDD_SW`` off and lowers ``pwr_good``.
     - After step Down 2.

A fall of ``pwr_good`` while the slices are on or powering up is a power
failure. The clamps rise within the bound on that asynchronous path
(specification, Timing), so the board's power-good monitor must lower
``pwr_good`` at least 10 ns before ``VDD_SW`` leaves its operating range. After
a failure ``ERROR.POWER_FAIL`` is set and the slices stay off until the next
``POWER_UP``.

Scan and test
-------------

``test_mode``, ``scan_en``, ``scan_in[20:0]`` and ``scan_out[20:0]`` are on the
south edge, and the interface document gives the order of the chains. Scan test
needs both rails on. ``test_mode`` gives the tester control of the asynchronous
resets and releases the clamps. Scan leaves every register in any state and
only the resets restore them, so functional operation after scan test starts
with ``scan_en`` and then ``test_mode`` falling while ``rst_n`` and ``hresetn``
are asserted (interface document, Ports). Memory BIST needs no test pin,
because it is started and read over AHB-Lite. The chains of the final netlist have these
lengths, in scan cells:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 15 (four in each slice, slice 0 first)
     - ``clk``
     - 454, with 455 in the odd chains
   * - 16 to 19 (top)
     - ``clk``
     - 769
   * - 20 (top)
     - ``hclk``
     - 68


Spare cells
-----------

Both levels carry spare gates for metal-only changes after tape-out. They are
placed in groups of fourteen cells in one row, named ``spare_N_CELL`` after the
group's number and the cell's role. The groups are made after the first
global placement, ahead of the repairs, and legalized with the rest of the
logic. They are under ``dont_touch``, so no repair sizes, moves or removes
them.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Inputs held low
     - Inputs held high
   * - ``tielo``
     - ``sg13g2_tielo``
     - 
     - 
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 
     - 
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_1``
     - ``inv_0`` A
     - ``inv_1`` A
   * - ``nand``
     - ``sg13g2_nand2_1``
     - 
     - A, B
   * - ``nor``
     - ``sg13g2_nor2_1``
     - 
     - A, B
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 
     - A1, A2, B1
   * - ``mux``
     - ``sg13g2_mux2_1``
     - A0, A1, S
     - 
   * - ``buf``
     - ``sg13g2_buf_2``
     - A
     - 
   * - ``flop``
     - ``sg13g2_dfrbp_1``
     - D, CLK, RESET_B
     - 
   * - ``diode_0`` to ``diode_3``
     - ``sg13g2_antennanp``
     - 
     - 

Each tie cell drives eight inputs of its own group, the kit's fanout limit,
and every spare output is left open. The four antenna diodes of a group are
left unconnected, so that a metal-only change can tie one to a net that
breaks the antenna rule. They came in after release 1.2, whose groups held
the first ten cells only. The flop is a plain flop held in reset
with its clock low. It is on no scan chain, because the chains are stitched
before the spares are made and take scan flops alone, and it is no sink of
the clock tree. A group with both ties also gives a change a constant of
either value without a new cell.

The slice has ten groups in five columns and two rows over the logic region
between the inner banks. Each row lies 20 um inside the pin band of bank 1 or
bank 2, beside the bank's ports. The top has eighteen groups in six columns and
three rows over its band, from the input distribution to the merge, kept
40 um clear of the keep-out. The tables below are written from the final
layouts by ``make spares-table``.

.. include:: spare_groups.inc

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hdm_slice``
     - ``hdm_top``
   * - Groups, spare cells
     - 10, 140 (40 diodes)
     - 18, 252 (72 diodes)
   * - Spare cell area (um2)
     - 1,506
     - 2,711
   * - Placed cells with spares, without
     - 9,573, 9,433
     - 18,073, 17,821
   * - Utilization with spares, without
     - 54.13%, 54.06%
     - 81.19%, 81.17%

Utilization is that of the sign-off's placement check, standard cells and
macros over the core, as the specification defines it. The spares are no
synthesized cells, since synthesis never sees them.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change keeps every base layer of the tape-out and redraws wiring
only. In SG13G2 the layers that may change are Metal1 to TopMetal1 and the
vias between them (Via1 to Via4 and TopVia1). TopVia2 and TopMetal2 carry
only the supply taps, and stay as they are. NWell, Activ, GatPoly, the
implants (nSD, pSD), ThickGateOx, SalBlock and Cont are frozen, so every cell
keeps its place and its own drawn Metal1. The router reaches a spare's pins
from Metal2 through Via1.

A change is made on the final database of the level that holds the logic:

#. The spares nearest the logic are picked from the tables above. A group's
   flop needs a clock, which comes from the nearest leaf net of the tree.
#. The spares to be used, and their tie nets, are taken off ``dont_touch``.
   No placement command runs in the session, so every cell, fill and decap
   included, stays where it is.
#. Each used input is disconnected from its tie net, which cuts that net at
   the pin, and is connected to its new net. The spare's output is connected
   to its loads, which are first disconnected from their old driver.
#. The design is routed incrementally: ``global_route -start_incremental``
   before the first edit, ``odb::dbWire_destroy`` on the wire of every
   touched net (tie nets included), ``global_route -end_incremental`` and
   ``detailed_route`` with the level's routing layers. The router's own
   antenna cure must be turned off for this route, because it can add
   repeaters, which are new cells in the base layers, and because a cure of
   its own hides from ``check_antennas`` which net broke the rule. The
   option is named in the tools' notes (Tools, Metal-only change).
#. ``check_antennas`` is run on the routed layout, and each touched net is
   checked alone with ``check_antennas -net``, whose verbose report names the
   layer that breaks the rule. Antenna repair must not be run, because the
   diodes that it inserts are new cells in the base layers. A touched net
   that breaks the rule is cured in one of two ways, each in a new
   incremental session that destroys the wire of that net alone:

   * Spare diode. The open diode of the group nearest to the net's gate
     pins is taken off ``dont_touch`` and its pin ``A`` is connected to the
     net. Where the net is the spare's own input, that group is the spare's
     own.
   * Jumper. The net is given a routing layer range above the layer that
     breaks the rule, so that its long run is moved up. The range must hold
     a layer in each direction, because the router cannot keep other nets'
     wiring in place and on a range of one layer it pushes them aside to
     make room for the wrong-way part of the run. At the top the range is
     Metal5 to TopMetal1, and the long vertical run lies on TopMetal1. In
     the slice, whose routing ends at Metal5, the range is Metal4 to Metal5,
     so a jumper there can only cure a net that breaks the rule on Metal3 or
     below.

   ``check_antennas`` is run again after the second route, and must find
   nothing on the touched nets.
#. The nets whose pins or wiring differ from the tape-out DEF are listed,
   clock nets first. Where the router moved other nets, the change is tried
   again on another pair of spare and net, each try taken back after it is
   written. Of at most three tries, one that moves no clock net is taken,
   and otherwise the one that moves the fewest nets.
#. The final DEF, netlist, parasitics and GDS are written as for a release,
   the GDS by the level's own merge.

The changed layout is then checked as follows:

* The sign-off's ``frozen`` check, with ``start`` the tape-out's final DEF
  and ``keep = ["base_layers"]``, proves that the base layers are unchanged:
  the same cells in the same places, fill included. ``ports``, ``pins``,
  ``pin_order`` and ``outline`` are kept as well, and the layers above the
  routing (TopVia1 and TopMetal1 in the slice, TopVia2 and TopMetal2 at the
  top) are listed under ``layers``. An XOR of both GDS files layer by layer
  shows which layers changed, and must find nothing on a base layer. The
  tape-out GDS for the XOR is merged again from the tape-out DEF by the same
  merge and with the same slice GDS as the changed one, because a GDS that
  was merged at another time can differ in the slices and in the base layers.
* The netlist is proved equal to the changed RTL, and the whole sign-off
  runs (routing, antenna, DRC, LVS, slack, electrical, clocks). At the top,
  drc and lvs take the slice as a black box only where a passing run on the
  same slice GDS is found. The configuration must name the slice's release
  run by ``report`` under its ``[[macro]]``. Without it the run is looked for
  under ``build/signoff`` alone, and where none is there the slice is checked
  flat with its SRAMs' bit cells, which takes well over an hour and over
  30 GB.
* The netlist checks run on the changed netlists: the four-state reset run,
  the scan flush, the power-cycle runs and the BIST. The spare check runs
  with the used spares, diodes included, named in ``SPARES_USED``, so it
  holds the unused groups as before. On a release 1.2 layout, whose groups
  have no diodes, ``SPARE_DIODES=0`` is given as well.
* The stricter antenna deck runs on each changed GDS.
* Where a spare flop was used, or a clock net was moved, the clock tree is
  checked again at every corner and mode.

``make eco-trial-slice`` and ``make eco-trial-top`` go through these steps on
a copy of a release build, named by ``ECO_RELEASE``, with one spare buffer
put into a net of ample slack. With ``ECO_FIX=diode`` or ``ECO_FIX=jumper``
the spare is taken far enough from the net's driver that the new route
breaks the antenna rule, and the violation is cured as in step 5. The tries
and the one taken are written to ``tries.rpt`` in the variant's folder.
``make eco-trial-slice-signoff`` and ``make eco-trial-top-signoff`` run the
whole sign-off of a variant, and ``make eco-trial-signoff-all`` those of all
four, one at a time. ``make eco-trial-slice-checks`` and ``make
eco-trial-top-checks`` run it in groups of checks, each group in its own
output folder. ``make eco-trial-netlists`` and ``make eco-trial-antenna`` run
the netlist checks and the stricter antenna deck on a variant, and ``make
eco-trial-spares`` the spare check. The trials of releases 1.2 and 1.4, and
the preparation for release 1.5 and its four variants with their wall times,
are recorded in the run record Metal-only change trial.

On copies of the release 1.5 databases, with the whole sign-offs one after
another at ``-j 8``, a change at the top took about 27 minutes from the edit
to its whole sign-off (38 s for the edit and route, a minute for the GDS,
6 minutes for the XOR and 20 minutes for the whole sign-off, drc and lvs
included), and one in the slice about 26 minutes (24 of them the whole
sign-off). The netlist checks (36 minutes) and the antenna deck (42 minutes)
ran beside them. On copies of the release 1.4 databases, a
change at the top took about 80 minutes: 9 minutes for the edit, the route,
the GDS and the XOR, 8 minutes for the seven checks besides drc and lvs, and
24 minutes for drc and lvs, with the netlist checks (38 minutes, bound by the
power-cycle runs) and the antenna deck (27 minutes) on single cores beside
them. A change in the slice took 2 minutes for the layout and 17 minutes for
its drc and lvs.

Clock wiring
------------

The team holds each clock net's RMS current, C V sqrt(8 f / (3 t)) at the
fast corner, to the DC limit of its drawn metal and of the cuts of each via
(0.4 mA for one cut of Via1 to Via4, 0.6 mA for a 0.2 um wire on Metal2 to
Metal5). The router draws single-cut vias on clock nets, also under a
non-default rule that names the kit's double-cut vias, so a clock net must
stay under one cut's limit. The trees are built from buffers up to the
eighth size in the slice and the fourth at the top, and a tree net over
0.22 mA by the placement's estimate, or
spanning more than 600 um (300 um at the top), is split under buffers or
shares its loads with a copy of its driver. The top's tree keeps the way
between two of its cells within 250 um. A clock net that is still over the
noise margin once routed takes a fourth-size repeater that drives all its
loads, or a copy of its driver that takes its far loads, and never a larger
driver, which would break the rule. No clock net of either level
carries a non-default rule. In release 1.6 one slice tree net is over the
rule: ``clock_copy_net_119``, a driver copy that the clock rule made at the
clock tree stage, carries 0.417 mA through one Via1 cut. No top net is
over it (worst 0.137 mA). The slice's registers sit 3.35 to 3.96 ns behind
its ``clk`` pin at the slow corner. A
chip-level tree that drives a slice's ``clk`` should keep to the same rule. ``make em-clock`` judges every tree net of both
levels against it.

Scan enable
-----------

In the slice, ``scan_en`` is distributed by a tree that the placement stage
builds by location and keeps ``dont_touch``, as it does the reset tree. Every
tree net has at most 8 loads and 300 um of estimated wire, and repeaters
follow the way round the SRAMs through the west margin. In the working
build of commit d8a20b8 the worst scan-enable noise is 0.211 of the supply,
so no scan-enable net needs a noise fix. The tree has
438 buffers at a depth of 13, and its check (``make slice-scan``) fails where
an ``SCE`` pin is not behind it at that depth or a tree net is not kept. The
noise pass of each level runs three times, and each pass is checked again on
its own layout, so that nets made by one pass are fixed by the next. A top
that drives ``scan_en`` into the slice sees one buffer input on the pin.

Crosstalk, noise and current density
------------------------------------

The sign-off command times every coupling capacitance as load to ground and
judges neither noise nor current density. The block's own checks, run by the
release build on its final layouts, cover them as follows.

Crosstalk on timing. Each level is extracted again with its couplings kept
as pairs of nets, with the grounded part equal to sign-off's, and every mode
is timed twice in the router: once plain, and once with its crosstalk term
alone, at the slow corner for setup and the fast corner for hold. Late edges
count only neighbours whose timing windows overlap them, and early edges
count every neighbour as switching the same way at the worst moment. Every
path of release 1.6 meets with crosstalk:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow, plain / with crosstalk (ns)
     - Hold, fast, plain / with crosstalk (ns)
   * - ``hdm_slice``
     - +1.046 / +0.480
     - +0.084 / +0.053
   * - ``hdm_top``
     - +0.817 / +0.292
     - +0.056 / +0.023
   * - flat
     - +0.713 / +0.226
     - +0.058 / +0.025

The timing models and the hand-off parasitics carry no crosstalk. The
largest deltas lie on the last wires to the output ports (up to 0.90 ns on
``ahb_resp`` and ``ahb_rdata`` at the top and 1.07 ns on ``res_data`` in the
slice), so a chip
that routes its own wires beside these pins must time its side of them with
crosstalk as well.

Noise on quiet nets. The resets, clocks, scan enables, clamp enables, the
``pwr_good`` input path and the ``gate_pulse`` output are checked for the
glitch that switching neighbours can put on them while they are quiet. Each
net's peak is bounded from its driver's drive table, its load and wire delay
and its aggressors' couplings and fastest slews at the fast corner, all
aggressors switching together. Nets of the victim's own tree and tie nets are
not counted as aggressors. The margin is 0.30 of the supply, from the
library's 50% threshold less 0.1 for the droop that the decap allows and 0.1
for the error of the model. No glitch was simulated. In release 1.6 no net of
any judged class is over the margin at either level (worst 0.288, on ``hclk``
at the top's pin). The chip should keep its own wires off the block's reset,
clock and clamp pins, and drive ``rst_n``, ``hresetn``, ``scan_en`` and
``pwr_good`` with at least a ``sg13g2_buf_4`` or its equal, as the block's
constraints assume.

Current density. Every piece of both levels' grids was held to the DC limits
of the SG13G2 process specification (Maximum Current Densities), metals per
width and vias per cut with the cuts of each stack counted from the layout,
at 1.25 times the transform window's power at the typical corner. The four
slices' current is included at the top, through the TopMetal2 straps and
the TopVia2 arrays on the slices' TopMetal1 supply pins. Nothing exceeds its
limit. The highest uses are the top's taps over the slices, counted as if a
tap's whole current entered one 10 um TopMetal2 strap:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap current, most
     - Worst use of a limit
   * - ``VDD``
     - 7.6 mA
     - 13.4% (Metal1 at cell pins)
   * - ``VDD_SW``
     - 41.3 mA
     - 25.8% (tap)
   * - ``VSS``
     - 74.2 mA
     - 46.4% (tap), 22.2% inside the slice

The kit's limits hold at 105 C. At the 125 C corner about half the current
gives the same lifetime (assumed constants, not the kit's), and every use
stays under 50%. A chip grid that feeds a tap must carry that tap's current
within its own limits. The kit gives no RMS limit for the clock nets; the
team's own rule is described under Clock wiring.

Obligations of the chip
-----------------------

The block leaves these to the chip, and its sign-off does not cover them:

* Metal fill and the density rules. The block carries no fill, and its
  sign-off does not check density.
* The kit's extra DRC rules, which a release of over 10,000 cells leaves out.
  The block passes the kit's main rules.
* The release of ``hresetn`` synchronous to ``hclk``, as AMBA requires. The
  block does not synchronize it.
* A fall of ``pwr_good`` at least 10 ns before ``VDD_SW`` leaves its
  operating range, as described under Power sequence.
* Derates and clock uncertainty on the arcs of the timing models, and the
  chip's own clock tree to ``clk`` and ``hclk`` with the insertion delay that
  the models carry.
* A propagated clock when the block's ports are timed with the hand-off SDC,
  because its port delays include the block's own clock arrival.

Sign-off figures
----------------

The figures of release 1.6 come from one ``make signoff`` from a clean
checkout of commit 4f3b6b2, on the kit's views, whose whole and release
sign-off runs passed at both levels. The release notes list the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hdm_slice``
     - ``hdm_top``
   * - Setup slack, slow corner (ns)
     - +1.047
     - +0.817
   * - Hold slack, fast corner (ns)
     - +0.084
     - +0.118
   * - Flat timing, worst setup and hold (ns)
     - 
     - +0.713 slow, +0.058 fast
   * - Setup and hold with crosstalk (ns)
     - +0.480, +0.053
     - +0.292, +0.023 (flat +0.226, +0.025)
   * - Static IR drop
     - ``VDD_SW`` 0.094%, ``VSS`` 0.138%
     - ``VDD`` 0.157%, ``VDD_SW`` 0.410%, ``VSS`` 0.355%
   * - Power in the transform window (mW)
     - 53.7
     - 236.8 with the slices
   * - Decap (estimate)
     - 3.52 nF on ``VDD_SW``
     - 1.41 nF on ``VDD``
   * - Clock-pin slew, typical (ps)
     - 88
     - 77
   * - Clock latency at the registers, slow corner (ns)
     - 3.35 to 3.96
     - 5.83 to 5.98 (``clk``), 3.23 to 3.25 (``hclk``)
