Slice setup between release 1.1 and 1.2
=======================================

The slice's worst setup slack in the ``clk`` group at slow_1p08V_125C, func
mode, rose from +0.879 ns in release 1.1 to +1.324 ns in release 1.2, with the
same RTL, constraints and Liberty (the stock flow's copy, revision 0.1.3). In
release 1.1 the worst path was lane 0's sum, ``u_gather.word0[1]`` to
``u_butterfly.sum[31]``. In release 1.2 the worst path is lane 0's difference,
``u_gather.word1[1]`` to ``u_butterfly.difference[31]``. Lane 0's sum is sixth
at +1.506 ns (from ``u_gather.word1[1]``), and +1.561 ns through
``u_gather.word0[1]``.

Inputs
------

The release 1.1 layout is not on this machine. The build folder kept under
release 1.1's name turned out to hold a second build of release 1.2. Its slice
``final.def`` and ``final.v`` are byte for byte those of the release 1.2 clean
build, with 64,751 decap cells and the kept reset tree, and its sign-off
parasitics differ only in the ``*DATE`` line. Timing it reproduced release
1.2's figures and missed the recorded release 1.1 path by 0.682 ns, which is
how the mix-up was found. The release 1.1 commit holds no slice netlist,
DEF or parasitics, only the abstract views.

Release 1.1 is therefore taken from the one record of it, the sign-off report
of lane 0's sum kept with the record Slice timing alone and in the top. That
report has no input pins, so each 1.1 stage delay below holds the wire into
the stage as well as the cell. Its placement, the cells around it and its
other endpoints could not be measured.

Reproduction
------------

``runs/setup_gain/time_slice.tcl`` loads a build the way sign-off's
``sta.tcl`` does: the stock flow's cell Liberty, sign-off's copy of the SRAM
Liberty (it differs from the stock one only in how one ``max_capacitance`` is
written), ``final.v``, sign-off's slow parasitics before and after the func
constraints of the build's commit, propagated clocks, on-chip variation with
the constraints' 5% derates, and recovery checks. ``runs/setup_gain/run.sh``
runs it in ``openroad`` and compares every setup endpoint with sign-off's
``sta.tsv``::

    $ runs/setup_gain/run.sh /var/cache/hdm-clean13 b2af837 build/gain_1.2
    worst setup: run +1.3244, sign-off +1.3244
    u_butterfly.sum[31]$_DFF_PN0_/D: run +1.5064, sign-off +1.5064
    endpoints: run 6101, sign-off 6101, shared 6101, apart by over 1 ps 0
    PASS within 1 ps

The same check on the second folder against the recorded release 1.1 path
failed, as it must on a release 1.2 layout::

    lane 0 sum from u_gather.word0[1]: run +1.5610, recorded +0.8790
    FAIL recorded path

Note that in the stand-alone ``sta`` every register path agreed, but the 45
output and 33 input port paths and the 1,818 recovery checks came out up to 1.9 ps
high. The SDC's port budgets refer to the register nearest the mean clock
arrival, and without the views loaded the SRAM clock pins are counted into
that mean. ``time_slice.tcl`` reads the kit's LEF views when it runs in
``openroad``, which leaves the SRAMs out as sign-off does.

Terms of lane 0's sum
---------------------

``runs/setup_gain/compare_paths.py`` splits both reports into their terms
(``runs/setup_gain/path_terms.txt``). The gain is the increase in slack, in
ns.

.. list-table::
   :header-rows: 1

   * - Term
     - Release 1.1
     - Release 1.2
     - Gain
   * - Launch clock latency
     - 1.908
     - 2.262
     - -0.354
   * - Capture clock latency
     - 1.750
     - 2.055
     - +0.305
   * - Reconvergence credit
     - 0.135
     - 0.167
     - +0.032
   * - Launch flop, clock to Q
     - ``sg13g2_sdfrbpq_1``, 0.436
     - ``sg13g2_sdfrbpq_2``, 0.477
     - -0.041
   * - Inverter pair on the flop's output (``rebuffer2577``, ``rebuffer3950``)
     - 2 x ``sg13g2_inv_1``, 0.271
     - none
     - +0.271
   * - 12 stages of size 1 in 1.1 and size 2 in 1.2
     - 2.475
     - 1.950
     - +0.525
   * - 30 stages of the same cell in both
     - 4.903
     - 4.962
     - -0.059
   * - Data path, Q to D
     - 7.649
     - 6.913
     - +0.736
   * - Setup time
     - 0.339
     - 0.335
     - +0.004
   * - Slack
     - +0.879
     - +1.561
     - +0.682

Both paths run through the same 42 synthesized cells (``_07423_`` to
``_07578_``), so the adder that synthesis built is unchanged. Release 1.1 had
44 stages after the flop and release 1.2 has 42. In release 1.2 the wire
delay along the chain is 0.030 ns in all, and the net capacitance on the
chain is 405.0 fF against 394.9 fF in release 1.1, so the chain did not get
shorter wires. The stages of unchanged cells lost 0.059 ns because their
loads grew by up to 3.8 fF when the next stages were upsized.

The release 1.2 chain is placed in a strip 305.3 by 86.9 um (x 155.3 to
460.6 um, y 973.4 to 1060.3 um), 619.6 um of Manhattan length between cell
centres over 43 hops. The box holds 891 logic cells and flops at 62.2% of its
area and 546 decap cells, 86.1% with them. No reset tree buffer, spare cell, clock
buffer or repair buffer has its centre in it. Against the synthesized netlist, 13 of
the chain's cells are upsized and none is inserted. The launch flop was
``sg13g2_dfrbpq_2`` after synthesis, size 1 after global placement and size 2
again after the placement repair. Every size in the release 1.2 chain was
set by the placement repair (``3_place.def``) and none changed later.

In release 1.2 the clock reaches the logic tap through six ``sg13g2_buf_2``
stages (``clock_tap_logic_delay_14`` to ``_21``) where release 1.1 had two,
and both leaves are 0.3 ns later. Launch and capture share that part, so only
0.016 ns of it reaches the slack.

Where the 0.445 ns came from
----------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - ns
   * - Placement repair upsized 12 chain cells (net of the heavier loads on 30 others)
     - +0.466
   * - Inverter pair on the flop's output not inserted
     - +0.271
   * - Launch flop at size 2 with one load more
     - -0.041
   * - Clock term and setup time
     - -0.012
   * - Lane 0's sum through ``u_gather.word0[1]``, 1.1 to 1.2
     - +0.682
   * - The 1.2 worst path (lane 0's difference) is tighter than lane 0's sum
     - -0.237
   * - Worst ``clk`` setup, 1.1 to 1.2
     - +0.445

The gain came from the repair's choice of sizes and buffers at placement, not
from shorter wires, and the decap did not crowd the chain out. Both clean
builds of release 1.2, made 36 minutes apart, gave the same ``final.def``
byte for byte, so the flow shows no run-to-run noise and the gain is
reproducible for the release 1.2 inputs. The repair sizes all cells together
for slack and area (RSZ-9969) and resized 264 cells at placement in release
1.2. The reset tree record gives 815 for release 1.1, where the repair also
worked on a rebuffered reset tree and spares were absent. The flow change
ahead of the placement repair is the kept reset tree and the spares, so the
gain follows from it deterministically, but through the repair's global
choices and not through any change near the chain. It can be lost by any
later change that alters what the placement repair sees, such as the switch
to the kit's own views on main, which changes every delay it reads. It is not
a margin that the flow holds by design.

The 100 worst register setup endpoints of release 1.2 lie from +1.324 to
+2.176 ns, with a median of +1.965 ns (``runs/setup_gain/top_endpoints.py``).
Lane 0's and lane 1's butterfly outputs take the 18 worst, with 5 endpoints
under +1.5 ns and 11 under +1.8 ns. The same spread for release 1.1 could not
be taken.

Not done
--------

* The release 1.1 layout was not timed, because it is not here. The 1.1
  placement of the chain, its bounding box, the cells and utilization around
  it, the reset tree buffers near it and its repair against synthesis were
  not measured. Release 1.1 was not rebuilt.
* Whether the release 1.1 placement repair put the reset tree or the
  recovery path ahead of lane 0's sum was not checked, because its logs are
  gone.
* Lane 0's difference in release 1.1 is unknown beyond being at least
  +0.879 ns.
* The split of the 12 upsized stages into cell and wire for release 1.1 was
  not possible, since its report has no input pins.

Runs
----

The figures come from ``runs/setup_gain/run.sh`` on
``/var/cache/hdm-clean13`` (commit b2af837) and on ``/var/cache/hdm-clean12``
(the second release 1.2 build), ``runs/setup_gain/compare_paths.py`` on the
recorded 1.1 report and ``runs/setup_gain/lane0_sum_1.2.rpt`` with the
release 1.2 ``final.def``, ``synth.v`` and the stock flow's LEF views, and
``runs/setup_gain/top_endpoints.py`` on the 1.2 endpoint list. The outputs are
in ``runs/setup_gain/``.
