Two butterfly lanes
===================

Release 1.1 sets ``LANES`` to 2, which the frame bound of 25,000 cycles needs.
At synthesis the slice came out smaller with two lanes (6,306 cells and
130,692 um2 of cells) than with one (6,427 cells and 134,030 um2). The bench's
workload run reads ``frame_cycles`` 22,576 and ``butterfly_lanes`` 2, and every
run of the bench passes. The outlines of both levels are those of release 1.0.

Placement
---------

The two-lane schedule was judged on the placed slice at the slow corner, with
scan flops, clock gates, 5% derates and 3% setup uncertainty in and ideal
clocks. The register paths had +1.189 ns of slack, the worst being lane
0's 32-bit sum behind the gather register, and the SRAM read path had +1.344
ns. Routing was to start only with placed timing within 5% of the period,
and it met with 12% of the period to spare, so no pipeline stage was added to
the bank issue or the gather. These figures are from the release build below.

The reset net was the limit. In the first placement rst_n, with 1,818 reset
pins along the whole column, was buffered for load and slew in a chain along
the column, and the repair against ideal clocks lengthened it to 30 to 40
buffers. The later repairs kept the chain, and recovery missed by 0.020 ns
after routing:

::

     2    0.006    0.051    0.110    9.276 ^ rebuffer1762/X (sg13g2_buf_1)
     2    0.008    0.062    0.127    9.404 ^ load_slew2962/X (sg13g2_buf_1)
     ...
                   0.122    0.004   10.920 ^ g_bank[2].u_sram.dout[38]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                    -0.020   slack (VIOLATED)

The placement now removes the buffers below the port's own buffer and builds
the net as a tree by location: the loads are halved along the longer side
until at most eight remain in a group, each group gets a buffer at its centre,
and the buffers are grouped the same way (``flow/slice/reset_tree.tcl``).
In the working build, recovery at placement went from -5.006 ns without the
tree to +0.801 ns with it, and in the release build it reads +1.177 ns.

Supply
------

The slice's sign-off had no power window, so its power figure was the average
of the whole workload run (18.6 mW in release 1.0, 22.2 mW with two lanes),
and the top's drop analysis counted each slice with it. Over the transform
window, as at the top, a slice draws 51.7 mW. At that power the top's drop on
``VDD_SW``, linear in the slices' current, scaled from 0.43% at 22.2 mW to
0.99%, over the top's share of 0.8% (the specification, Grid and IR drop).
Most of it lay along the slices' TopMetal1 straps, which carry the rail along
the column from the tap's TopMetal2 strap. The straps were widened from 2.2 to
8 um. Their via stacks down to the Metal1 rails keep the five columns of the
narrow strap, so that they block no more Metal2 to Metal5 tracks, which had
made the wide straps of the first layout overflow (see Slice global route).
The top's drop on ``VDD_SW`` then read 0.39% at the window's power, in a run
of the top's power and drop checks with each slice set to 51.5 mW. The release
build's own sign-off gives the figures in the table below.

SRAM clocks
-----------

With the wider straps the placement moved a little, and bank 0's SRAM was
clocked over 840 um of wire from a buf_1 at a leaf of the root's tree, with
1.05 ns of slew. Its capture registers ran 0.9 ns behind the mean arrival and
the sign-off's port skew failed (0.895 ns against 0.5) in a clean build of
commit 3c82c5b, which stopped there. A source farther than 150 um from the
SRAM's clock pin now drives a buffer of its own beside it. All four banks took
one, and the port registers lie within 0.250 ns of the mean.

Release build
-------------

One ``make signoff`` from a clean checkout of commit 87cd628 with an empty
build folder, at ``THREADS=4``, ended in SIGNOFF PASS at both levels. Release
1.0's figures are from its own clean build of commit 520f6ac. Setup slack is
the worst of setup, recovery and output paths in func, hold the worst of
hold, removal and output hold. Drops are the sign-off's, at the power of the
same run. Release 1.0's slice power, and with it the top's drop on
``VDD_SW``, was taken over the whole workload run (see Supply).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - Setup slack, slow / fast (ns)
     - +1.393 / +3.210
     - +0.841 / +2.972
     - +1.120 / +3.425
     - +1.276 / +3.492
   * - Hold slack, slow / fast (ns)
     - +0.192 / +0.076
     - +0.223 / +0.092
     - +0.378 / +0.120
     - +0.400 / +0.116
   * - Cells after synthesis, placed
     - 6,423, 9,319
     - 6,302, 9,548
     - 13,801, 18,130
     - 13,867, 18,442
   * - Utilization
     - 53.7%
     - 53.9%
     - 81.5%
     - 81.2%
   * - Power (mW)
     - 18.6, whole run
     - 51.7, transform window
     - 95.4
     - 227.8
   * - Static drop, ``VDD``
     - 
     - 
     - 0.148%
     - 0.151%
   * - Static drop, ``VDD_SW``
     - 0.107%
     - 0.073%
     - 0.360%
     - 0.395%
   * - Static drop, ``VSS``
     - 0.146%
     - 0.104%
     - 0.210%
     - 0.342%
   * - Frame, workload run (cycles)
     - 36,912
     - 22,576
     - 36,912
     - 22,576
   * - Global-route overflow before detailed routing
     - 0
     - 0
     - 0
     - 0
   * - Flat timing, setup slow / hold fast (ns)
     - 
     - 
     - +0.965 / +0.059
     - +0.320 / +0.078

At 1.25 times the measured power the drops become ``VDD`` 0.19%, ``VDD_SW``
(0.395% + 0.073%) x 1.25 = 0.58% and ``VSS`` (0.342% + 0.104%) x 1.25 = 0.56%,
against the limit of 2%. Static drop is linear in current, so the scaled
figures follow from the measured ones and were not run at 1.25 times.

The flat timing's worst setup lies in a slice, on lane 0's sum, 0.52 ns below
the slice's own figure, because the slice is timed alone with its clock port
ideal. Its worst hold is also inside a slice. From the spectra and scan inputs
it read +0.293 and +0.290 ns of hold at the fast corner.

Not run or not checked
----------------------

* The IR drop of release 1.0 at the transform window's power was not run
  again. Its stated drops used the slices' whole-run power and are too low.
* The top's drop at 1.25 times the power was scaled, not run.
* The kit's extra DRC rules, density and fill remain the chip's, as in 1.0.
* Timing with one lane was not run again on this flow. ``LANES`` stays a
  parameter, and release 1.0 builds from its own commit.
