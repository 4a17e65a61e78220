Crosstalk on timing
===================

Sign-off times each level with every coupling capacitance grounded, so a
neighbour that switches against a net is never seen. ``make crosstalk`` times
both levels and the flat design again with the router's crosstalk term and
without it, and fails the build on a negative setup or hold slack with
crosstalk included. The figures below were measured on the release 1.3
layouts (commit 4c25751, the clean build copied into ``build/``) and are
marked 1.3. They must be taken again once the layouts are rebuilt.

Method
------

Each level's ``final.def`` is extracted again at the slow and fast corners by
the flow's corner rule (record Slice back end, Repair on extracted wires): the
kit's rules, the technology LEF's cut resistances, and the capacitance 12% up
for slow and 12% down for fast. The extractor is the one that sign-off runs,
and it keeps every coupling above its threshold as a pair of nets, so the
grounded load equals sign-off's. The router's own extraction with
``-pairs`` lists far more coupling (about 155 pF of 249 pF at the top, against
70 pF) but gives 2.1 to 2.4% more total capacitance, and plain timing on it
was 0.11 ns of setup below sign-off on the slice. It is kept as a variant
(``CROSSTALK_EXTRACTOR=pairs``) and its results are given below.

Every mode is timed in its own session at one corner: setup at the slow
corner and hold at the fast one (slice func and shift, top func, shift and
sleep, from the committed constraints). The session reads the DEF, the
parasitics with their couplings, and the constraints with the tree built and
clocks propagated, as sign-off does. It then sets the router's sign-off aim
with its fitted terms off, so that only the crosstalk term remains, and runs
once with that term on and once with it off. Both sessions also report plain
timing before the aim is set. The summary fails where the session without
crosstalk differs from plain timing by more than 2 ps, and in every mode of
1.3 they were equal to 0.1 ps.

The flat analysis reads both levels' netlists with each slice's parasitics by
instance path, as flat timing does, with and without the term.

The router gives no delta per net. The session with crosstalk writes its 25
worst paths of each path group, and the session without it times exactly
those paths again, pin by pin and edge by edge. A net's delta is the change of
its driver's arc plus the change of its wire arc between the two sessions.
The ten largest deltas are therefore drawn from the nets on those paths, not
from every net of the design.

Assumptions
-----------

The router's help states how the term is formed. Late edges are delayed by
each net's share of coupled wire and by the neighbours whose timing windows
overlap the victim's, so setup assumes aggressors switch only inside their
own computed windows. Early edges are hastened by that share, the input slew
and the gate, with no window test, so hold assumes every neighbour may switch
in the same direction at the worst moment. The term does not change slews.

Without the layout the term is smaller. The flat session reads netlists and
has no wires for the neighbour search, so inside the slices it reads less
crosstalk than the slice's own session (slice func setup +0.390 ns alone,
+0.461 ns flat on the same paths). Flat gates the paths across the slice edge,
and the level sessions gate what lies inside each level. Coupling between the
top's wires and wires inside a slice is in neither extraction.

Results (1.3)
-------------

Worst slack in ns, from ``make crosstalk`` at ``CROSSTALK_THREADS=2``
(reports under ``build/crosstalk/``). The columns give plain timing, the aimed
session without crosstalk and the one with it.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Check, corner
     - Plain
     - Without crosstalk
     - With crosstalk
   * - slice func
     - setup slow
     - 1.0967
     - 1.0967
     - 0.3903
   * - slice func
     - hold fast
     - 0.0884
     - 0.0884
     - 0.0314
   * - slice shift
     - setup slow
     - 26.5537
     - 26.5537
     - 25.2021
   * - slice shift
     - hold fast
     - 0.0884
     - 0.0884
     - 0.0314
   * - top func
     - setup slow
     - 1.3952
     - 1.3952
     - **-0.3922**
   * - top func
     - hold fast
     - 0.1136
     - 0.1136
     - 0.1014
   * - top shift
     - setup slow
     - 2.4103
     - 2.4103
     - 0.9487
   * - top shift
     - hold fast
     - 0.1136
     - 0.1136
     - 0.0959
   * - top sleep
     - setup slow
     - 1.3952
     - 1.3952
     - **-0.3455**
   * - top sleep
     - hold fast
     - 0.1136
     - 0.1136
     - 0.1014
   * - flat func
     - setup slow / hold fast
     - 1.0967 / 0.0916
     - 1.0967 / 0.0916
     - 0.4605 / 0.0399
   * - flat shift
     - setup slow / hold fast
     - 2.4103 / 0.0917
     - 2.4103 / 0.0917
     - 1.0588 / 0.0380
   * - flat sleep
     - setup slow / hold fast
     - 1.0967 / 0.0916
     - 1.0967 / 0.0916
     - 0.5045 / 0.0399

Plain timing equals sign-off's worst slack within 1 ps in func at both
levels (slice 1.0974 and 0.0886, top 1.3951 and 0.1136). In shift it is 3 ps
under sign-off at the top and 50 ps under it at the slice, where the router
finds the output ``bist_fail[0]`` worst at 26.554 ns and sign-off the
``rst_n`` recovery at 26.604 ns. That difference is in the quiet timing of a
port path with 26 ns to spare and was not traced further.

With the router's extraction (``make crosstalk-slice crosstalk-top
CROSSTALK_EXTRACTOR=pairs CROSSTALK_DIR=build/crosstalk_pairs``) the slice
func setup is 0.984 ns plain and 0.189 ns with crosstalk, and the top func
setup 1.365 ns plain and -0.473 ns with crosstalk. The hold figures move by
under 10 ps.

Largest deltas (1.3)
~~~~~~~~~~~~~~~~~~~~

From ``build/crosstalk/*/summary.rpt``. Setup deltas are on late launch
edges. Hold deltas are at most 0.13 ns at the slice and 0.09 ns at the top,
on the input bins, the BIST address and the AHB read data.

.. list-table::
   :header-rows: 1

   * - Level
     - Net, delta in ns, endpoint
   * - slice
     - ``net2307`` 0.988 (``res_data[30]``), ``net2296`` 0.952, ``net1312``
       0.947, ``net2542`` 0.938 (``in_row_q[6]``), ``net2304`` 0.921,
       ``net2299`` 0.903, ``net2302`` 0.881, ``net2308`` 0.878, ``net2287``
       0.874, ``net2285`` 0.870 (``bist_fail[0]``)
   * - top
     - ``net16649`` 1.285 (``ahb_rdata[23]``), ``net16651`` 1.238,
       ``net16643`` 1.194, ``net16657`` 1.193, ``net16629`` 1.154,
       ``net13675`` 1.128 (``m_axis_tdata[16]``), ``net16645`` 1.071,
       ``net16661`` 1.062, ``net16653`` 1.058, ``net16658`` 1.035
   * - flat
     - the top's AHB read-data nets again, ``net16649`` 1.285 first; the
       slices' nets come after them

Nearly all of them drive the last long wire to an output port. The slice's
``res_data`` and ``bist_fail`` outputs and the top's AHB read data are
repeater chains of ``sg13g2_buf_1`` and ``sg13g2_inv_2`` cells, each driving
about 100 fF.

The failing path (1.3)
----------------------

The top misses in func and sleep on one path, ``u_gate.gate_pulse`` to the
output ``gate_pulse``, whose budget is 3.4 ns::

    Startpoint: u_gate.gate_pulse$_DFF_PP0_
    Endpoint: gate_pulse (output port clocked by clk)
       1.2339    5.0998 ^ u_gate.gate_pulse$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       1.4833    6.5955 ^ load_slew14225/X (sg13g2_buf_1)
       1.4953    8.1174 ^ load_slew14226/X (sg13g2_buf_1)
       1.4845    9.6281 ^ load_slew14227/X (sg13g2_buf_1)
      -0.3922   slack (VIOLATED)

Without crosstalk the same stages take 0.66 to 0.73 ns each and the path has
+2.549 ns. The four nets of the chain gain 0.571, 0.790, 0.766 and 0.759 ns.
The last three run 735 to 767 um on Metal4 each, the first 382 um.
``make crosstalk-cause CROSSTALK_DIR=build/crosstalk_pairs`` lists their
strongest neighbours from the router's extraction, where 66 to 99% of each
net's capacitance is coupling::

    net14220: 105.6 fF, 81.6 fF coupled; routed Metal2 0 um, Metal4 766 um
      net16654: 32.10 fF; parallel Metal4 766 um at 0.96 um
      net13907: 26.95 fF; parallel Metal4 544 um at 0.96 um
    net14221: 101.9 fF, 76.3 fF coupled; routed Metal2 0 um, Metal3 1 um, Metal4 767 um
      net16625: 28.83 fF; parallel Metal4 584 um at 0.96 um
    net14222: 101.7 fF, 100.7 fF coupled; routed Metal2 0 um, Metal3 1 um, Metal4 735 um
      net16663: 36.31 fF; parallel Metal4 728 um at 0.96 um
      net16665: 36.02 fF; parallel Metal4 728 um at 0.96 um

The aggressors are the AHB read-data repeater nets (``net16663`` and
``net16665`` feed the output buffers of ``ahb_rdata[3]`` and ``ahb_rdata[4]``),
which run beside the gate pulse in the same Metal4 corridor, two tracks apart (0.96 um between centre lines) for nearly their whole
length. The gap is measured between the DEF's centre lines. Sign-off's
extractor grounds most of this coupling (0.1 to 0.5 fF listed per net).

The cause calls for stronger drivers and for space. The chain's
``sg13g2_buf_1`` repeaters, which drive about 100 fF each, should be sized up
(``sg13g2_buf_4`` or larger), and the gate pulse should be routed with double
spacing, or on Metal5 or TopMetal1 away from the read-data bus. The AHB
read-data chains carry the largest deltas of the top and want the same
treatment, although they still meet setup with crosstalk. The layout was not
changed here, and none of these fixes was tried.

Failing on purpose
------------------

``make crosstalk-negative`` runs the slice in func mode with a copy of its
constraints whose period is 9.015 ns, 0.6 ns short, and then with its
parasitics looked for in an empty folder. Both runs must fail, and the target
passes only if they do. The short period gave setup +0.4967 ns plain and
-0.2108 ns with crosstalk, and the summary failed on the latter. The missing
file failed the first session (``parasitics_slow.spef is missing or
empty``) and the summary then failed on every session without a result. The
period is a make variable (``CROSSTALK_NEGATIVE_PERIOD``). The top's own
1.3 result is a real failure of the same kind.

A copy of the slice's slow parasitics with every coupling turned into
ground capacitance on its own net's node, written by a short script that is
not in the repository, was also run by hand (``make crosstalk-negative-run
CROSSTALK_NEGATIVE=grounded crosstalk_negative_spef=FOLDER/``). The session
failed with ``no coupling capacitance read``. The router's summary still
counted all 9,741 nets as listed, so the per-net count alone would have
passed that file.

The check cannot demand couplings of every net. Sign-off's extractor grounds
each coupling under its threshold, which leaves 774 of the slice's 9,741 nets
and 1,760 of the top's 17,841 without any listed coupling. The session
therefore fails only where the router lists fewer nets than it read, or where
no coupling at all was read. It also fails where the coupling summary is
missing and where a path of the session with crosstalk is not found without
it, and the summary fails on a missing or unreadable report, log or delta
file. These branches were not provoked one by one.

Results on the release 1.4 layouts
----------------------------------

The release build of commit 02e7572 ran ``make crosstalk`` on its final
layouts (``make signoff``, reports under ``build/crosstalk/``). Both levels'
last repairs now repair setup once more with the crosstalk term on, from a
hook in ``tools/`` that sets the same aim and parts as these sessions; that
repair took the slice from -0.121 to +0.099 ns and the top from -0.254 to
+0.144 ns in its own session, before routing.

.. list-table:: Worst slack in ns, plain and with crosstalk
   :header-rows: 1

   * - Level, mode
     - Setup slow, plain / with
     - Hold fast, plain / with
   * - slice func
     - 1.5833 / 0.1954
     - 0.0932 / 0.0461
   * - slice shift
     - 26.4193 / 25.1062
     - 0.0932 / 0.0461
   * - top func
     - 1.7167 / 0.6594
     - 0.1197 / 0.1096
   * - top shift
     - 3.6401 / 2.2793
     - 0.1197 / 0.1029
   * - top sleep
     - 1.7167 / 0.6594
     - 0.1197 / 0.1096
   * - flat func
     - 1.5833 / 0.4048
     - 0.0932 / 0.0411
   * - flat shift
     - 3.6401 / 2.3258
     - 0.0932 / 0.0365
   * - flat sleep
     - 1.5833 / 0.4782
     - 0.0932 / 0.0411

Every path meets setup and hold with crosstalk. The session without
crosstalk equals plain timing in every mode and corner. The top's
``gate_pulse`` chain, which missed by 0.392 ns on the 1.3 layout, is not
among the worst paths any longer.

The ten largest setup deltas are again on the last wires to output ports:
``res_data`` at the slice (up to 1.001 ns on ``net856``) and ``ahb_rdata``
at the top (up to 1.269 ns on ``net13949``). The largest hold deltas are
-0.123 ns at the slice, on the input nets of ``in_bin_q``, and -0.093 ns at
the top, on nets into ``u_cmd_sync.held_write`` in shift mode:

.. code-block:: text

    # build/crosstalk/hdm_slice/summary.rpt
      1.0013  launch  func   net856  -> res_data[7]
      0.9316  launch  shift  net836  -> res_data[18]
      0.9304  launch  func   net840  -> res_data[21]
    -0.1232  launch  func   net2607  -> in_bin_q[5]$_DFF_PN0_
    -0.1198  launch  func   net2598  -> in_bin_q[11]$_DFF_PN0_

    # build/crosstalk/hdm_top/summary.rpt
      1.2686  launch  func   net13949  -> ahb_rdata[1]
      1.2325  launch  func   net14495  -> ahb_rdata[19]
    -0.0925  launch  shift  net14265  -> u_cmd_sync.held_write$_DFFE_PP0P_

Run time
--------

``make crosstalk`` took 1 minute 39 seconds at two threads for both levels
and flat (slice 17 s, top 32 s, flat 65 s with both extractions), and
``make crosstalk-negative`` 15 s. The sessions run one at a time.

Open
----

* The top missed setup by 0.392 ns in func and 0.346 ns in sleep with
  crosstalk on the 1.3 layout. The release 1.4 layouts meet every check with
  crosstalk, after a setup repair with the crosstalk term in each level's
  last repair.
* The crosstalk term is the router's model. It was not compared with a
  circuit simulation of the gate-pulse chain or with another timer.
* The deltas are taken from the 25 worst paths of each path group with
  crosstalk, so a net with a large delta on a path with slack to spare can be
  missing from the lists.
* Flat timing has no layout and reads a smaller term inside the slices than
  the slice's own session.
* A net that should carry couplings but lost them is caught only when the
  whole file has none, as described under Failing on purpose.
* Noise (glitches on quiet nets) is not covered here.
