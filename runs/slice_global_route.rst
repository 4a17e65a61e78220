Slice global route: pin-channel and margin overflow
====================================================

The first placed slice (6,427 cells, four SRAMs, 957 x 2,455 um, 53%
utilization) routed globally with overflow at the ends of the outer banks' pin
channels and in the west margin. Three causes were found from the congestion
report and a zoomed picture of each hot spot, and fixed in turn.

* The routing tracks of Metal2 and Metal4 were on a 0.42 um pitch, off the
  cells' pin grid, so pin access wasted tracks. The tracks were moved onto the
  cells' grid (0.48 um in x).
* Stacked supply vias from the wide TopMetal1 straps down to Metal1 blocked
  the ends of the pin channels. The straps were narrowed to 2.2 um, and the
  channel height was sized with 30% of its tracks counted as usable for
  signals.
* The last overflow sat in the west margin beside the inner lower bank, where
  the slice's own pins join the bank buses. The margin was sized again with 35%
  of its Metal2 and Metal4 tracks counted as usable.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (global route)
     - Worst setup slack, slow corner (ns)
   * - tracks on grid, wide straps
     - 144
     - not judged
   * - tracks on grid, 2.2 um straps
     - 41
     - not judged
   * - channel resized
     - 1
     - not judged
   * - margin resized (81.6 um a side)
     - 0
     - +1.16

Slack is from the slow corner with ideal clocks, scan flops in, 5% derates and
3% setup uncertainty. The worst path is the butterfly's 32-bit difference; the
SRAM read path from A_DOUT to its capture register had +1.33 ns. The clock
tree, hold and the fast corner were not judged in these runs.
