Top: antennas across the slice edge
===================================

A net that crosses a slice edge joins a gate or driver inside the slice to
wire in the top. The router judges it by the antenna figures of the slice
abstract, and the sign-off command does not judge it at all. The kit's antenna
deck takes a net as protected once any diffusion is on it, even where that
driver joins only on a higher metal than the wire in question, so it passes
most such nets. The stricter copy of the deck from the kit notes counts a
driver on a layer only once the layers up to it reach it. A ratio of up to 220
against the limit of 200 may stand.

``make antenna-strict`` makes that copy in the build folder, runs it on the
top's merged GDS and fails on any marker over 220, on a marker whose ratio
cannot be read, or on a missing report. The deck's markers are gate polygons
that carry the net's ratios, and a gate is marked again on every layer above
the first one it breaks. ``make antenna-strict-negative`` runs the same deck
on two small layouts drawn from kit cells: an inverter input on a 500 um
Metal2 wire whose driver is reached only through a Metal3 jumper, and the same
wire with an ``sg13g2_antennanp`` abutting the load. The kit's own deck passes
the first. The stricter deck fails it and passes the second::

    antenna: 12 markers, 12 with a ratio on 2 gates, 12 over the limit times 1.1 on 2 gates, 0 of rules without a ratio, 0 unparsed
          414.0      0.715      0.960  Metal2       Ant.b_Metal2       antenna_bare  over
    antenna: FAIL, 2 gates over the limit times 1.1, 0 markers of rules without a ratio
    antenna: PASS
    antenna-strict-negative: the bare wire failed, the wire with its diode passed, the cut report was refused

Layouts compared
----------------

Three layouts of the top were judged. The first is the GDS that the flow had
built, with 324 diodes placed by the global-route step as it stands. The other two were taken from the same clock-tree database
through global and detailed routing, the routed-layout repair and the GDS
merge, once with no diode at the slice edge and once with
``flow/top/antenna_diodes.tcl`` in place of the written-in placement. These two
used one copy of the slice's views and GDS, taken after the slice's latest
rebuild, whose pins match those of the database. The first was merged with
the slice of its own build.

The script puts a diode just outside every slice input pin and east of every
gate that a slice output drives, connects the supplies, legalizes and then
checks that each pin has a diode on its net within 50 um::

    antenna diodes: 324 placed
    antenna diodes: 324 slice pins and gates, farthest diode 23.5 um from u_clamp1.g_bit\[27\].u_and/A

The 324 are 144 slice inputs (36 a slice) and 180 clamp inputs. Every slice
pin is on the south edge. The pins sit 0.96 um apart, closer than the diode's
1.44 um width, so the diodes of one bus fill two or more rows, and 226 of
them end 5 to 20 um from their pin. The check passed again after the repairs
of the global-route step, at 27.4 um, with every diode still on its pin's net.
It failed as it should with a reach of 5 um (236 pins), with one diode taken
off its net, and when the script was sourced a second time.

.. list-table::
   :header-rows: 1

   * - Layout
     - Diodes
     - Strict markers (over 220)
     - Gates at 50 or more
     - Worst strict ratio
     - Clamp gates at 50 or more
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - flow's GDS, written-in diodes
     - 324
     - 0 (0)
     - not run
     - below 200
     - not run
     - +1.315
     - +0.129
   * - no slice-edge diodes
     - 0
     - 0 (0)
     - 2,915
     - 199.1
     - 4, worst 73.8
     - +1.212
     - +0.098
   * - antenna_diodes.tcl
     - 324
     - 0 (0)
     - 2,839
     - 199.4
     - 0
     - +1.219
     - +0.103

The slack is the flow's own after its last repair, in the functional mode.
The first row was built on the slice's earlier views, so its slack does not
compare with the other two. The columns at 50 come from a second run of the
strict deck, by hand, with the metal limit lowered to 50 through a copy of the
kit's rules file. That run was made on a layout whose diodes stood exactly
where the script puts them, before the diodes were renamed. The clamp gates
are the strict markers inside the clamps' outlines.

Findings
--------

The strict deck finds no marker on any of the three layouts, even without
diodes at the slice edge. The lowered limit shows why. Every net of the top
and of the slices stays just under 200 (199.4 at worst), which is where the
router's own antenna repair stops. The router sees the gate and diffusion
figures of every slice pin but ``test_mode`` in the slice's views. The diodes at the clamps take their
inputs' ratios from up to 73.8 to nothing. A diode on the top's side of a
slice input does not help the wire inside the slice below the pin's layer.
The gates inside the slice near its pin edge that the lowered limit marks
(184.9 at worst) are the same in both layouts.

With the script, global routing ended with no overflow (0 in every layer of
the final congestion report, as without it). The floorplan check passed all
15 items on the final layout, the router reported no DRC or antenna violation,
and the clamp and UPF check passed 13 of 13, counting 45 diodes beside the
clamps of each slice.

Hooking and what was not run
----------------------------

The script is sourced in the global-route step after the modes are read, in
place of the diode placement that was written into that step, and
``check_slice_diodes`` runs again after the step's repairs. ``make signoff``
runs the strict deck on the final GDS.

The strict deck took 11 to 14 minutes on one core and 2.2 GB on the top. The
runs above were made before the script was hooked in, so no sign-off run was
made on those layouts.
