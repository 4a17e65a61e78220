Top sign-off
============

The release 1.0 build, from one ``make signoff`` of a clean checkout, passed
the top's whole run with ``--record`` (``signoff_hdm_top.txt``): setup
+1.120 ns at the slow corner, hold +0.120 ns at the fast corner, IR drop
``VDD`` 0.148%, ``VDD_SW`` 0.360% and ``VSS`` 0.210%, and 95.4 mW, of which
74.5 mW are the slices' own runs (4 x 18.61 mW). The rest of this record
describes the first layouts, before the slices' views were written per
corner.

The top was first signed off on the layout built from the slice's views and GDS
of the slice's passing whole run. That layout was then changed to keep repair
buffers off the slice outputs (see the record of the clamp check), and the
whole run with ``--record`` was repeated on the new layout; its report is in
``signoff_hdm_top.txt`` and its figures replace the recorded ones. The figures
below are from the first layout. The first whole run failed only ``record``,
since ``runs/signoff.csv`` had no row for the top yet; the run with
``--record`` that followed wrote the row and ended::

    PASS  drc          3 of 3 items passed, 990 s
            note: black boxes, not checked inside: hdm_slice (passed in .../signoff/hdm_slice/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          10 of 10 items passed, 916 s
    PASS  ir           3 of 3 items passed, 980 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS hdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

A plain whole run on the same layout then read the row back::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hdm_top: 31 passed; not applicable: frozen, rebuilt, faults

Each whole run took 23 to 25 minutes on 8 jobs, drc 990 to 1,123 s of it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,990.24 x 3,069.36 um (12.25 mm2), utilization 81.4% with the slices
   * - Cells
     - 13,864 synthesized, 17,971 placed (fill aside), 36,482 at all levels
   * - Setup slack, slow corner
     - 1.373 ns in func and sleep (``m_axis_tready`` to the merge's output register), 3.460 ns in shift
   * - Hold slack, fast corner
     - 0.130 ns in every mode (``u_input.in_bins[6]`` to ``u_band1.slice_in_bin[5]`` scan input)
   * - Clock
     - latency 3.00 ns, skew 0.092 ns, slew at typical 106.9 ps (limit 150), port registers within 0.044 ns of the mean
   * - Router markers, DRC, antennas
     - 0, 0, 0
   * - Static IR drop
     - ``VDD`` 0.149%, ``VDD_SW`` 0.374%, ``VSS`` 0.218%, limit 0.8%
   * - Power
     - 98.0 mW, of which 77.4 mW are the slices' own runs (4 x 19.35 mW)
   * - Wire
     - 1.76 m, 142,354 vias, 3.2 mm on TopMetal1 and none on TopMetal2

Slack per mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - 1.373
     - 2.753
     - 3.525
     - 0.415
     - 0.238
     - 0.130
   * - shift
     - 3.460
     - 5.817
     - 7.171
     - 0.415
     - 0.238
     - 0.130
   * - sleep
     - 1.373
     - 2.753
     - 3.525
     - 0.415
     - 0.238
     - 0.130

Flat timing across the hierarchy (``make top-flat``), on sign-off's netlists
and its slow and fast SPEF of both levels, met every mode and corner. Its
worst hold, 0.031 ns at the fast corner in shift, is the only figure under
0.069 ns::

    flat: func   slow  setup   0.742 ns hold   0.201 ns
    flat: shift  slow  setup   2.969 ns hold   0.201 ns
    flat: func   fast  setup   3.489 ns hold   0.069 ns
    flat: shift  fast  setup   7.064 ns hold   0.031 ns

Runs before it
--------------

The groups were first run apart while the slice was still being closed.

.. list-table::
   :header-rows: 1

   * - Run
     - Failed
     - Cause and fix
   * - ``--only timing,layout``
     - ``electrical``, ``power``, ``ir``
     - 102 ports with no buffer; placement now buffers them. The power
       configuration named a bench run that no longer exists; the default,
       the run named for the workload, is used.
   * - ``--only electrical,power,ir``
     - ``electrical``
     - 16 scan outputs behind ``dont_touch`` clamps; freed around the port
       buffering.
   * - ``--only logic``
     - ``structure``, ``crossings``
     - The unread host inputs and the clock-domain crossings were not listed.
       Both are now listed from the interface document and the specification
       (Clocks, resets and modes).
   * - ``--only drc,lvs``
     - ``drc``, ``lvs``
     - Run while the slice had no passing run, so the deck read inside the
       slices and found 16,384 ``metal1_pin_Offgrid`` markers, all inside the
       kit's SRAM layout (1 nm off the 5 nm grid). ``gds/macros`` found the
       merge fault described in the layout record.

What was not run: the kit's extra DRC rules (left out over 10,000 cells, as at
a release) and the density rules, and the stricter antenna deck of the
machine's notes.
