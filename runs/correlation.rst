Flow and sign-off agreement
===========================

On release 1.3's slice the last repair, which runs on extracted wires, read
+0.676 ns of setup where sign-off read +1.097 ns on the same layout, and it
added 89 hold buffers there. The top's last repair read +1.362 ns against
sign-off's +1.395 ns. This record names the terms that differed, the fix, and
the figures before and after.

Method
------

``make correlation`` times one routed slice in five sessions of the layout
tool, each on the final database, and changes one term at a time:

* ``CORRELATION_MODES``: ``layout`` is what the flow had, the functional
  constraints with ``scan_en`` and ``test_mode`` taken off case analysis, in
  one mode. ``signoff`` is sign-off's func and shift modes, each at the slow
  and the fast corner, as scenes of one session (with the scan scene of
  release 1.4 as well, which no sign-off mode has).
* ``CORRELATION_PARASITICS``: ``own`` is the layout tool's extraction of the
  database, as the last repair had it. ``signoff`` is the extractor that
  sign-off runs, on the final DEF (the flow's ``final_*.spef``).
* ``CORRELATION_SDC_AFTER``: 1 reads the constraints again once the
  parasitics are in, as sign-off does.

Each session prints the worst setup and hold of every scene and the slack of
one named path, by default sign-off's worst setup path of release 1.3
(``u_gather.word1[33]`` to ``u_butterfly.difference[63]``). The sessions
write the worst paths and the named path as reports.

The release 1.3 layout was the clean build of commit 4c25751, copied to
``build/release_1_3/hdm_slice`` (``6_final.odb`` and ``final_*.spef``), and
timed by ``make correlation CORRELATION_BUILD=build/release_1_3/hdm_slice
CORRELATION_OUT=build/correlation/release_1_3``.

Terms
-----

.. list-table:: Release 1.3 slice, slack in ns (slow setup, fast hold)
   :header-rows: 1

   * - Modes
     - Parasitics
     - Constraints read
     - Worst setup
     - Worst hold
     - Named path
   * - layout
     - own
     - before the parasitics
     - 0.6759
     - 0.0990
     - 0.9835
   * - layout
     - sign-off's
     - after
     - 0.7069
     - 0.0883
     - 1.0962
   * - sign-off's
     - own
     - after
     - 0.9840
     - 0.0968
     - 0.9840
   * - sign-off's
     - sign-off's
     - before the parasitics
     - 1.0967
     - 0.0916
     - 1.0967
   * - sign-off's
     - sign-off's
     - after
     - 1.0967
     - 0.0883
     - 1.0967
   * - sign-off itself
     -
     -
     - 1.0974
     - 0.0886
     -

The first row is what the slice's last repair saw (it logged +0.676 ns), and
the last session row equals sign-off within 0.7 ps. The terms are these:

Modes (0.39 ns of worst setup).
    With ``scan_en`` free under the functional constraints, its paths to the
    scan-enable pins of the bank registers were timed against the functional
    port budget of 4.8 ns. No sign-off mode times them, since every mode holds
    ``scan_en`` constant. The flow's worst path was ``scan_en`` to
    ``g_bank[3].u_sram.addr_q[4]`` at +0.741 ns, and every repair spent its
    effort there.

Parasitics (0.113 ns on sign-off's worst path).
    The layout tool's extraction of the database gave every net of the path
    2 to 4% more capacitance than sign-off's extractor gives from the DEF
    (for example 0.0188 against 0.0184 pF at ``_07596_/Y``, and 0.0121
    against 0.0115 pF at ``_08115_/Y``). The named path reads 0.9840 ns with the one
    and 1.0967 ns with the other, whatever the modes.

Port budgets (3 ps of fast hold, up to 76 ps on port paths).
    The constraints count the port budgets from a reference register that
    they pick by the clock arrivals at the time they are read. Read before the
    parasitics, they picked another register than sign-off did. The fast
    hold moved from 0.0916 to 0.0883 ns and shift setup from 26.528 to
    26.604 ns once the constraints were read after the parasitics.

Derates, clock propagation and Liberty's capacitance bound.
    No difference. Both read the same SDC (5% early and late derates), both
    propagate the clock through the built tree, and both time with the same
    Liberty files, whose pin capacitance ranges the timer takes as upper bound
    for setup and lower bound for hold. The last session row, in the layout
    tool with sign-off's parasitics, equals sign-off to 0.7 ps on the worst
    path.

The layout tool's own settings for sign-off.
    None are in use. The flow never calls ``set_signoff_aim`` or
    ``set_signoff_parts``, which the tool keeps in the database, and the
    equality above shows that no aimed factor was active.

Fix
---

* Every slice stage times sign-off's func and shift modes, each at both
  corners, as scenes of one session (``flow/common/kit.tcl``). A third mode,
  ``scan``, holds the shift constraints with ``scan_en`` free, so that the
  tester's switching of ``scan_en`` is bounded by the shift period (it reads
  +21.8 ns of setup). The top keeps its layout mode, whose worst setup
  equals func's, and its shift and sleep modes.
* The repairs on extracted wires, at both levels, take their parasitics from
  sign-off's extractor, run on a DEF of the session
  (``extract_corners_from_def`` in ``flow/common/extract.tcl``).
* Every stage reads the constraints again once its parasitics are in.

Release 1.4
-----------

.. list-table:: Slack in ns: the flow's last reading and sign-off's, on the same layout
   :header-rows: 1

   * - Level, check
     - Release 1.3, flow
     - Release 1.3, sign-off
     - Release 1.4, flow
     - Release 1.4, sign-off
   * - slice, setup
     - +0.676
     - +1.097
     - +1.5833
     - +1.5841
   * - slice, hold
     - +0.099
     - +0.089
     - +0.0932
     - +0.0930
   * - top, setup
     - +1.362
     - +1.395
     - +1.717
     - +1.7185
   * - top, hold
     - +0.115
     - +0.114
     - +0.104
     - +0.1195

For release 1.3 the flow's figure is the last repair's own reading of its
result. For release 1.4 it is the flow's final report (``6_report.log`` and
``final_report.log``), which reads the layout as the last repair does but
after the noise pass that follows it. The slice's last repair itself read
+1.595/+0.049 ns before and +1.583/+0.093 ns after its edits. The gap to
sign-off is under 1 ps on the slice and on the top's setup, against 1% of
the period (96 ps). The top's flow reads its hold in its layout mode, which
keeps 0.3 ns more hold on the inputs that flat timing reads against an
earlier clock (``flow/top/layout.sdc``), so its +0.104 ns is 16 ps under
sign-off's func reading by design; in func the same session reads +0.1197 ns
(``build/crosstalk/hdm_top``, plain), 0.2 ps from sign-off.

On the rebuilt slice the named path reads +1.6180 ns in every session with
sign-off's parasitics and +1.5230 ns with the layout tool's own
(``build/correlation/release_1_4``). With the old layout mode the slice now
reads -2.49 ns of setup: ``scan_en`` to the MBIST registers through a chain of
size-1 buffers that no functional constraint times any longer. The scan mode
bounds that chain at the shift period, which it meets by 21.8 ns.

Hold buffers
------------

.. list-table:: Hold buffers inserted by each repair
   :header-rows: 1

   * - Stage
     - Release 1.3
     - Release 1.4
   * - slice, clock tree
     - 372
     - 342
   * - slice, global route
     - 57
     - 121
   * - slice, last repair
     - 89 (13 ends under the 0.1 ns margin)
     - 145 (100 ends)
   * - slice, in the final netlist
     - 520
     - 611
   * - top, clock tree
     - 49
     - 40
   * - top, global route
     - 79
     - 68
   * - top, last repair
     - 55
     - 42
   * - top, in the final netlist
     - 164
     - 141

The slice's last repair now adds more hold buffers, not fewer. It reads
sign-off's extraction, with 2 to 4% less capacitance than the layout tool's,
so data paths are faster and more ends fall under the 0.1 ns hold margin
(``HOLD_SLACK_MARGIN``). The margin was kept, because switching neighbours
take about 0.05 ns of the slice's fast hold (run record Crosstalk on timing).
The figures come from the logs of the clean builds of release 1.3 and 1.4.
