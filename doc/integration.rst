Integration
===========

``hdm_top`` is a hard block with two supplies. Its four slices run on
``VDD_SW``, which the board switches off between acquisitions, and everything
else runs on ``VDD``. Ports, registers and
behaviour are defined in the interface document, and the internal design in
the specification.

Views
-----

The Makefile builds all views from a clean checkout. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The block with its slices and the 16 SRAMs merged in, ready for the chip's own DRC and LVS.
   * - LEF
     - The block's abstract, with signal pins on their edges, the TopMetal2 supply taps as pins of ``VDD``, ``VDD_SW`` and ``VSS``, and obstructions on every layer up to TopMetal1 except in the keep-out.
   * - Liberty
     - One timing model for each corner: ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
   * - Netlist
     - The final Verilog netlist of the top, with scan stitched, and of ``hdm_slice``.
   * - SPEF
     - Parasitics of the final layout at each corner, maximum RC with the slow corner and minimum RC with the fast.
   * - SDC
     - One file for each mode: ``func``, ``shift`` and ``sleep``.
   * - UPF
     - The domains ``PD_TOP`` and ``PD_SLICE``, their supplies and the isolation rules mapped to the clamp instances.
   * - Slice abstracts
     - LEF, Liberty and GDS of ``hdm_slice``, for flat checks at chip level.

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
resets and releases the clamps. The chain lengths are known only after stitching and must
be taken from the final netlist. Memory BIST needs no test pin, because it is
started and read over AHB-Lite.

Estimates and measurements
--------------------------

The figures below rest on planning estimates and are replaced by measured
values as the flow reaches each stage. Each is derived in the specification, in
the section named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Basis of the estimate
     - Section
   * - Cells of a slice and of the top
     - Planned counts
     - Levels and units
   * - Slice outline and side margins
     - Average cell area after repair, bus track use
     - Floorplan
   * - Die size, band height and result corridor
     - Slice outline
     - Floorplan
   * - Frame time
     - Drain and merge latency
     - Cycle budget
   * - Wire delay in the north channel
     - Channel length
     - Timing

Measured results are listed in the README, with the run that produced each.
