First synthesis and the lane count
==================================

Both levels were synthesized at the slow corner (slow_1p08V_125C) against a
9.615 ns clock, with registers kept by name, the same polarity and the
technology LEF for wire estimates. The slice was synthesized once with each lane
count, from the same RTL, with the project's synthesis script.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Cells (macros included)
     - Registers
     - Cell area (um2, macros excluded)
     - Worst setup slack (ns)
     - Planned cells
   * - hdm_slice
     - 1
     - 6,418
     - 1,845
     - 133,785
     - -0.66
     - 16,000
   * - hdm_slice
     - 2
     - 6,330
     - 1,818
     - 131,026
     - -0.74
     - 16,000
   * - hdm_top
     - 1
     - 13,426
     - 3,071
     - 237,295
     - met
     - 14,000

The lane count was set by the plan's rule, to whichever value brings the slice
nearest its planned 16,000 cells. One lane gives 88 cells more than two,
because the single lane needs an extra pipeline stage and a half-select on its
operands while the two 32-bit adders of the second lane map to small ripple
chains. LANES is therefore 1. The frame then takes 36,907 cycles from the last
input bin to the last result beat in the slice's unit run, against a bound of
39,336.

The slice is 60% below its planned size. The plan's estimate assumed that the
second lane and the bank registers would dominate, but the bank and capture
registers (about 560 flip-flops) and the four BIST sequencers are smaller than
planned and the frame store is entirely in the SRAMs. No function was added or
removed to move the count, and the planned size is corrected in the
specification to the measured one. The top is 4% below its estimate.

The worst slice path is the butterfly's 32-bit subtract, a ripple chain from the
synthesis mapping. Its slack is taken up again at placement.
