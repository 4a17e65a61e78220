Top layout: clock tree to merged GDS
====================================

The top was taken from its placed database through the clock tree, global and
detailed routing, antenna repair, fill and the GDS merge, first on the interim
slice abstract and then on the slice's own views. Figures below are from the
flow's logs with its own extraction (nominal RC), unless a sign-off run is
named.

Clock tree on the interim abstract
----------------------------------

The first tree was built on the abstract made from the slice's placed
database. Its clock pin carried the slice's whole unbuffered clock net
(5.8 pF), so the top's slice clock gates drove it with a 2,171 ps slew and the
view gave no internal latency to balance against. The abstract was then made
from the slice's clocked database with propagated clocks, which gave a
74 fF pin and 1.70 ns of internal latency at the slow corner, close to the
final view's 1.88 ns.

.. list-table::
   :header-rows: 1

   * - Slice view
     - Clock pin
     - Internal latency, slow (ns)
     - Tree latency at the top (ns)
     - Largest slew at a register (ps)
   * - placed database
     - 5.8 pF
     - 0
     - 2.67 to 2.72
     - 2,171
   * - clocked database
     - 26 fF
     - 1.70
     - 1.19 to 3.03
     - 179
   * - final views
     - 74 fF
     - 1.88
     - 1.52 to 3.57
     - 179

With the final views the band's registers arrive at about 3.1 ns at the slow
corner and the slices' own registers at their pin arrival plus 1.88 ns, so the
two sides of every slice port are balanced.

Keep-out edge of the TopMetal1 straps
-------------------------------------

The router's checker left four markers after detailed routing, all
``Metal Spacing`` on TopMetal1 between ``VDD`` and the keep-out's routing
obstruction::

    violation type: Metal Spacing
        srcs: net:VDD obstruction:
        bbox = (3678.0400, 350.0000) - (3680.2400, 350.9100) on Layer TopMetal1

The grid generator ends each strap over the keep-out on a via stack down to
the first Metal1 rail, whose TopMetal1 pad lies 0.91 um from the obstruction
against the layer's 1.64 um spacing. Cutting back the strap alone left the
stack. The grid script now removes those stacks and starts the four straps
2 um above the keep-out, and the rail is fed from the next strap west.

Logic beside the slices and port buffers
----------------------------------------

The final floorplan check failed ``channel_cells``: seven cells rebuilt by the
timing repair (``remap16575`` and others, ``sg13g2_a22oi_1``, ``or2``, ``nor2``)
stood in the channel between slices 1 and 2, on the host port's paths. Every
stage now moves such cells straight down into the band before it legalizes
(``keep_logic_in_band``), and one cell was moved in the next run.

The first sign-off run of the timing and layout groups (``--only
timing,layout``) failed ``electrical``::

    fail port_buffers: 102 ports meet logic with no buffer or pad between:
    ahb_addr[0], ahb_addr[1], ahb_size[2], m_axis_tdata[100], ...

Placement now buffers every port but the clocks. The next run still named
``scan_out[0]`` to ``scan_out[15]``, since the clamps that drive them are
``dont_touch`` and the buffering refused them (RSZ-0084). Their ``dont_touch``
is lifted around the call.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells beside the slices
     - Unbuffered ports
     - Router markers
   * - first route on the final views
     - 7
     - 102
     - 4
   * - strap ends cut back, ports buffered
     - 7
     - 16
     - 0
   * - clamps freed for the port buffers, logic kept in the band
     - 0
     - 0
     - 0

Final layout
------------

The last build used the slice's views and GDS of its passing whole run, and
was the one signed off below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - placement, ideal clocks, slow corner only
     - 2.02
     - 0.31 (slow)
     - 129 input and 187 output port buffers
   * - clock tree and repair
     - 0.97
     - 0.09
     - 869 clk and 22 hclk buffers, depth 3 to 17
   * - global route
     - 1.26
     - 0.10
     - 324 slice-boundary diodes, no overflow, 9.9% of tracks used
   * - detailed route, fill, extracted
     - 1.33
     - 0.03
     - 0 router markers, 0 antenna violations
   * - repair stage on the extracted layout
     - 1.33
     - 0.12
     - 31 hold buffers and 16 resized cells for 4 ends under the 0.05 ns margin

The die is 3,990.24 x 3,069.36 um (1.3000:1) and the band 573.46 um tall,
with a 243.46 um result corridor over the keep-out. The floorplan check on the
final DEF passes every item, with 427,678 routed segments held to the
keep-out and all 131 result nets inside the corridor. The GDS is merged by
KLayout from the final DEF with the kit's cell and SRAM GDS and the slice's
GDS (233 cells, 52 duplicate copies of kit cells from the slice's layout
folded into one).

Two faults of the merge were found on the way. KLayout looks for relative LEF
and GDS paths from the DEF's folder, so the slice's GDS was not found and its
cell came out empty; all paths are now absolute and an empty cell stops the
merge. KLayout also drops the message of ``sys.exit`` and exits 0, so the
script writes its own message and exits 1.

A third fault of the merge was found by sign-off. The decks run
(``--only drc,lvs``) on the first merged GDS failed::

    fail gds/macros: 1 macros differ from their own GDS files: hdm_slice

Folding the duplicate kit cells had reassigned their instances through a list
of parent references that went stale after the first change, so the slice's
cell lost 87,476 of its 208,826 instances and kept 3 of its 55 kit cell kinds.
Each parent cell's instances are now replaced one by one, the slice's via
cells keep their own names (the top's are renamed), and the merge stops unless
the slice's tree reads cell for cell and instance for instance as its own GDS.

The floorplan check was seen to fail on a bad input: a copy of the final DEF
with one ``VDD`` TopMetal2 strap moved 16 um north and one Metal4 segment moved
6 um east into the keep-out gave::

    FAIL keepout_empty          2 cells, rows or shapes inside, of 177117 cells and 427678 routed segments, first net14468 wire
    FAIL topmetal2_spacing      98 lines, 1 pairs closer than 5 um, first (0.0 473.7) and (0.0 487.7)
    floorplan check: 2 failed
