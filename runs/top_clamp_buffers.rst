Top: repair buffers ahead of the clamps
=======================================

The project's clamp check reads the top's netlist with the four slices as
instances and requires each slice output to reach the always-on logic through
exactly one clamp. On the routed top it failed for 24 of the 180 slice
outputs (16 of ``u_slice0`` and 8 of ``u_slice3``, the two outer slices)::

    u_slice0/sts_ready: net _00056_ has 2 loads, not one clamp: rebuffer16562/A, slice_diode_78/A
    u_slice0/bist_fail[0]: net _00059_ has 2 loads, not one clamp: max_length14772/A, slice_diode_1/A
    FAIL clamps of u_slice0: 16 problem(s)

The clamp cells were kept from resizing, but the nets into them were not. The
placer had left some clamps near the merge logic in the middle of the band,
and design repair then buffered the long wires from the slice pins. Such a
buffer is powered from ``VDD`` but reads a slice output before the clamp, so
with the slice rail off it passes an unknown value and can draw current. The
check had passed on the synthesized netlist, which has no repair buffers.

The flow now sets every clamp in a row just under its slice pin after global
placement, fixes it there, and marks the net from the slice pin to the clamp
so that no repair touches it. The antenna diode that the top puts beside every
gate a slice drives is the one load such a net may gain, and the check counts
a cell without an output as a load that reads nothing.

.. list-table::
   :header-rows: 1

   * - Run
     - Clamp check
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
     - Router violations
   * - routed top before the change
     - 10 passed, 3 failed (24 outputs buffered)
     - +1.33
     - +0.118
     - 0
   * - clamps fixed under their pins
     - 13 passed, 0 failed
     - +1.315
     - +0.129
     - 0

The slack figures are from the flow's own extraction after the routed-layout
repair, in the functional mode. The whole sign-off of the new layout, run with
``--record``, ended in SIGNOFF PASS with setup +1.346 ns at the slow corner and
hold +0.140 ns at the fast corner in every mode, and no DRC or LVS fault.
