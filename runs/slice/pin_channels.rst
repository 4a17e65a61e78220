Outer pin channels at global route
==================================

The slice's global route after the clock tree left 189 tracks of overflow on
152 gcell edges, all horizontal, at the two ends of the outer banks' pin
channels that face the busier margin: the west end of the upper channel
(x 40 to 200 um, y 2,045 to 2,113 um) and the east end of the lower one
(x 720 to 880 um, y 344 to 412 um). Detailed routing started from it and
finished clean, but the design review (R11) asks for none.

Cause
-----

The congestion report names about 285 nets in each hot spot. Counting the
global routes that cross the channel's end (x = 86.4 um, between the
channel and the side margin) gave 229 nets at the upper west end, against
the 78 wires of half a bank bus that the floorplan sized the channel for.
Of the 229, 118 were nets of buffers, delay cells and tie cells made by the
repairs, and most ran between the channel and cells in the side margin
beside the outer macro:

.. list-table::
   :header-rows: 1

   * - Nets across the upper west end
     - Count
   * - a tie cell in the margin to a macro pin in the channel
     - 20
   * - a register in the channel to a buffer in the margin
     - 36
   * - a delay cell (hold repair) in the margin to a macro pin
     - 15
   * - a buffer in the margin to a macro pin (BIST data fan-out)
     - 18

Global placement keeps each bank's cells (those that share a small net with
a macro pin) in a region along the pin edge. Placement repair replaces the
tie cells, and the repairs and the tree add buffers, delay cells and leaf
buffers on those nets. None of the new cells belonged to a bank's group, so
legalization put many of them into the sparse side margins beside the outer
macros, and each of their wires then crossed the channel's end. The channel
itself was only 20% full.

Fix
---

After each repair and after the tree, every cell on a small net of a macro
pin, and every clock buffer whose loads all belong to a bank, joins that
bank's group and is moved into its band beside the pins it connects to,
ahead of the next legalization (flow/slice/banks.tcl). The outline is
unchanged.

.. list-table::
   :header-rows: 1

   * - At global route after the tree
     - Before
     - After
   * - Overflow (tracks, gcell edges)
     - 189, 152
     - 0, 0
   * - Tightest area, of what detailed routing can fill
     - 115%
     - 97%
   * - Tie cells in the upper channel
     - 71
     - 129
   * - Cells in the margins beside the upper outer bank
     - 330
     - 183
   * - Setup slack, slow corner (ns)
     - +1.124
     - +1.344
   * - Hold slack, fast corner (ns)
     - +0.101
     - +0.088

The pictures show the upper west end at global route before
(channel_end_before.png) and after (channel_end_after.png), with the
supply straps taken out. The upper macro lies above the dark channel, the
inner one below it, and the side margin is on the left.

Detailed routing now starts from no overflow and ends with no violation, and
the router's own count fell from 140 markers after its first pass to 0.

A whole sign-off run of the slice on this layout passed every check but the
record, whose figures moved: setup slack at the slow corner rose from
+0.885 to +1.355 ns, wire length fell from 1.345 to 1.190 m, and power from
19.35 to 18.67 mW. Hold at the fast corner was +0.096 ns, against +0.092.
The figures are recorded again with the release build.
