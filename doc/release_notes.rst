Release notes
=============

Release 1.0
-----------

Release 1.0 hands ``hdm_top`` to chip integration: the block with its four
``hdm_slice`` partitions and 16 SRAMs, routed, merged into one GDS and signed
off on both rails. Its figures come from one ``make signoff`` from a clean
checkout of commit 520f6ac with an empty build folder, which rebuilt both
levels from the RTL, ran the whole sign-off of each level with ``--record``,
flat timing, the stricter antenna deck and every netlist check, and gathered
the hand-off. The release runs (``signoff run --release``, each level in its
own output folder) followed on the same build.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hdm_slice``
     - ``hdm_top``
   * - Sign-off run, whole
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Sign-off run, release
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Setup slack, slow corner, func (ns)
     - +1.393
     - +1.120
   * - Hold slack, fast corner (ns)
     - +0.076
     - +0.120
   * - Setup slack, slow corner, shift (ns)
     - +25.67
     - +2.639
   * - Cells after synthesis, placed
     - 6,423, 9,319
     - 13,801, 18,130
   * - Die (um)
     - 957.28 x 2,455.26
     - 3,990.24 x 3,069.36
   * - Utilization
     - 53.7%
     - 
   * - Static IR drop
     - VDD_SW 0.107%, VSS 0.146%
     - VDD 0.148%, VDD_SW 0.360%, VSS 0.210% (VDD_SW in all 0.467%, 0.58% at 1.25 x)
   * - Clock-pin slew, typical (ps)
     - 113.2
     - 101.1
   * - Power in the transform window (mW)
     - 18.6
     - 95.4 (slices 4 x 18.6)
   * - Mutants caught, all and control draws
     - 93% and 90%
     - 93% and 90%
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 100%

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, every mode at both corners
     - func, shift and sleep met at both corners: setup +0.965 ns slow, hold +0.059 ns fast; spectra and scan inputs +0.328 and +0.323 ns of hold fast (corrected: +0.225 and +0.231 ns came from an earlier clean build, see Flat timing across the hierarchy, Parasitics by corner)
   * - Stricter antenna deck on the merged GDS
     - 0 markers on the merged GDS
   * - Slice outputs clamped, UPF consistent with the netlist
     - 13 passed, 0 failed on the final netlists
   * - Gate-level power cycle (Icarus), by command and by unrequested falls of ``pwr_good``
     - pass: power-down and power-up by command with the slice outputs forced unknown, unrequested falls of 3 us and 2 ns in priming and one in a readout stalled by m_axis_tready; the abort beat closes the cut packet, no top output unknown, each frame after exact (8,128 beats)
   * - Memory BIST on the final netlist
     - pass: BIST_RESULT 0x00030000, DONE and PASS on all 16, then a frame exact (8,128 beats)
   * - Scan flush through all 21 chains
     - 21 chains, 0 wrong bits
   * - Control outputs after reset, four-state
     - pass on RTL and final netlist
   * - Views check of the top's LEF and Liberty
     - 10 passed, 0 failed: the slow-corner arcs of s_axis_tdata[0] and m_axis_tdata[0] within 13 ps of flat timing (tolerance 30 ps)

Open
----

``signoff/pending`` has no row, and nothing is open at the release bars.
These items stand outside what the sign-off command judges:

* The kit's extra DRC rules, which a release of over 10,000 cells leaves out,
  the density rules and metal fill were not run. They are left to the chip.
* Mutants that survive the bench at the slice: the BIST comparator stuck off
  (two), and two in the readout's pacing. The comparator mutants are caught by
  the BIST fault bench, which the slice's sign-off runs on a planted
  comparator fault. The readout mutants change only the slice's own
  ``sts_ready`` a few cycles early and ``res_data`` between beats, and the
  top's merge reads neither at those times.
* Mutants that survive at the top: ``sts_sat`` in a band and the power
  controller's ``input_enable`` without reset, which the same reset reaches
  by another path before any reader leaves reset; ``scan_release`` stuck at
  1, which no functional port can show because the slices ignore their scan
  inputs with ``scan_en`` low; and the ``LEAVE`` state's ``bist_men``, which
  leaves one SRAM untested by BIST and shows only with a faulty SRAM, so the
  fault bench catches it.
* Two crossings are taken by the sign-off command on their written reasons
  alone: ``hresetn``, which the chip must release synchronously to ``hclk``,
  and the scan inputs.
* The gate-level power-cycle run takes one fall of ``pwr_good`` in a stalled
  readout, with a beat on offer in mid-row. Falls on a row boundary or on the
  last beat are covered by the RTL bench only.

Changes against the plan
------------------------

* Planned sizes. The plan estimated 16,000 cells a slice and 14,000 at the
  top, about 78,000 placed cells in all. Synthesis gave 6,423 a slice and
  13,801 at the top, and the block places 55,406 cells
  (4 x 9,319 and 18,130). The specification's sizes were
  corrected to the measured ones, and the design was not padded.
* Die. The outline is derived from the measured slice, 3,990.24 x
  3,069.36 um at 1.3:1, instead of the planned 4.2 x 3.2 mm.
* Lane count. The plan's rule chose the lane count nearest the planned slice
  size, which gave one butterfly lane a slice. One lane came out 88 cells
  larger than two, so two would have been smaller and faster. A frame is read
  out 36,912 cycles after its end, within the 39,336 allowed with one lane.
* Malformed spectra abort the acquisition and drop alignment, instead of
  accumulating the rest of the frame (design review S4).
