Power by group
==============

Sign-off's power check gives one total for each instance of a level, over one
window of the workload run. ``make power-split`` splits each level's total
into SRAMs, clock tree, registers, combinational logic and leakage, from the
release runs of sign-off in ``build/release/hdm_slice`` and
``build/release/hdm_top``. ``make power-accumulation`` runs the power check
once more over the accumulation of the same workload's first dense frame and
splits that run the same way. Nothing in the design was changed for either.

The figures below are from the release 1.4 build (commit 02e7572, copied
into ``build/``), with ``make power-split`` and ``make power-accumulation``
on branch ``power``. The working runs in ``build/signoff/hdm_*`` hold the
same layouts, and their instance tables and power scripts are equal to those
of the release runs, so they split to the same figures.

Method
------

``flow/power_classes.tcl`` opens each level's final DEF in OpenROAD with the
kit's LEF and typical-corner Liberty, reads the functional constraints of the
level, propagates the clocks and writes, for every instance, the master's LEF
class, the Liberty facts of its cell (memory, buffer, inverter, constant
outputs, number of outputs), whether it is a register (``all_registers``) or a
clock gate (``is_clock_gate``), and whether any of its pins carries a clock.
``flow/power_split.py`` joins that file with the instance table of a power
run (``power/instances.tsv``) and sums internal and switching power of each
instance into its group. The leakage of every instance, whatever its class,
goes into the leakage group.

The split fails where an instance fits no class, where the table and the
layout do not list the same instances with the same cells, where a line of
the table cannot be read or its three parts do not add up to its total, and
where the groups do not add up to the run's ``power_mw`` within 0.001 mW. At
the top the sum includes the slices, counted as the power check counts them.
``make power-split-negative`` shows each case fail on a copy of the slice's
inputs (a macro whose LEF class is changed, a table without
``clkbuf_0_clk``, an unreadable value on line 1000, and a report total raised
by 0.01 mW). It also shows the window generator fail on a run log whose
spectrum rate is 65 cycles and on a probe log whose first kept beat is one
period later::

    power_split: FAIL 1 instances fit no class: g_bank[2].u_sram.u_macro (RM_IHPSG13_1P_1024x64_c2_bm_bist)
    power_split: FAIL the table and the layout differ: 0 instances only in the table (), 1 only in the layout (clkbuf_0_clk)
    power_split: FAIL build/power_split/negative/unread/power/instances.tsv line 1000 is not read: [...]
    power_split: FAIL the groups add up to 52.1116 mW, the run reports 52.1216 mW
    power_window: FAIL spectrum_cycles is 65, not the strobe period 64
    power_window: FAIL build/power_split/negative/late_probe.log: the first kept beat is driven at 102473.384 ns, the window starts at 102463.152 ns

Class rules
-----------

The first rule that matches decides.

.. list-table::
   :header-rows: 1

   * - Rule
     - Group
     - Class
     - Slice
     - Top
   * - LEF class ``BLOCK`` with a Liberty memory cell
     - SRAMs
     - macros, one bank each
     - 4
     - 0
   * - LEF class ``BLOCK``, other
     - slices
     - ``hdm_slice``
     - 0
     - 4
   * - Name ``spare_N_*`` (the spare groups)
     - combinational
     - spare cells
     - 140
     - 252
   * - LEF class ``CORE SPACER``, cell name with ``decap``
     - combinational
     - decap
     - 74,219
     - 30,627
   * - LEF class ``CORE SPACER``, other
     - combinational
     - fill
     - 14,344
     - 138,796
   * - LEF class ``CORE ANTENNACELL``
     - combinational
     - antenna diodes
     - 5
     - 331
   * - Clock gate (Liberty clock gating cell)
     - clock tree
     - clock gates
     - 0
     - 4
   * - Register (a flip-flop or latch by Liberty)
     - registers
     - registers
     - 1,818
     - 3,152
   * - An output carries a clock: buffer, inverter or other
     - clock tree
     - clock buffers, inverters, logic
     - 49, 406, 0
     - 883, 0, 0
   * - Every output constant (``tiehi``, ``tielo``)
     - combinational
     - tie cells
     - 530
     - 1
   * - Buffer or inverter named ``hold*`` (hold repair)
     - combinational
     - hold buffers
     - 611
     - 141
   * - Other buffer or inverter (repair, port, reset tree and noise repeaters)
     - combinational
     - buffers, inverters
     - 1,644, 973
     - 3,786, 3,091
   * - Any other cell with outputs
     - combinational
     - logic gates
     - 3,511
     - 6,371

Fill cells have no power. Decap, tie and spare cells have leakage alone, and
the decap is most of each level's leakage (0.058 of 0.064 mW in the slice,
0.023 of 0.027 mW at the top). Antenna diodes have a few pW of internal power
each, some of it negative. One diode of the slice sits on a clock net, and it
is counted as an antenna diode. The registers' clock pins are inside the
registers' totals, since the table has one total per instance. The switching
power of a net is counted at its driver, so the wires and clock pins of the
clock tree are in the clock tree group.

The top's table lists each slice with no power of its own. The power check
adds the power of the slice's own run to each instance (the run's note reads
``each hdm_slice counts with the 52.11 mW of its own run``), so the top's
slices group is four times the slice's run. The table at the top therefore
holds no SRAM, and the SRAM share of the whole design is the slice's SRAM
group counted four times. Note that the slice's activity is taken from
``u_slice0`` alone, so the four slices are assumed to be equal.

Accumulation interval
---------------------

The workload run (``+test=workload``) primes the drift tube for 127 strobe
periods and then keeps the next 127 spectra of the first dense frame, one
per row with one kept period (``run_frame(1, 8, MODE_DENSE, ...)``). The
testbench's strobes come every 64 cycles (``strobe_period``), and a kept
spectrum starts on its strobe plus the fixed latency. The run log prints
``FIGURE spectrum_cycles 64``, the longest interval between the starts of two
kept spectra, so no kept spectrum was late and every interval is 64 cycles.
``FIGURE transform_from_ns 180622`` is the time at which the last beat of the
last kept spectrum is taken, which ends the accumulation and starts the
transform.

The testbench prints no start time for the accumulation, and the power window
takes a number as well as a figure's name (``signoff help function``,
``[power]``). ``flow/power_window.py`` therefore writes the start as a number
and the end as the figure:

* The clock toggles every half period, rounded to the testbench's 1 ps
  precision, so the period of the run is 9.616 ns. The power check reports
  the same (``runs clk at 9.616 ns``).
* 127 spectra at 64 cycles are 8,128 cycles, or 78,158.8 ns.
* The window runs from 102,463.152 ns to ``transform_from_ns``. It begins in
  the cycle before the first kept beat is taken, in which that beat is
  driven.

The generator reads ``ROWS``, ``BEATS``, the strobe period and the first
dense frame's call from ``tb/hdm_tb.sv``, and fails if the log's
spectrum rate is not the strobe period or a figure is missing.

``make power-probe`` runs the same workload in the simulator with a probe
beside the testbench (``tests/power/accumulation_probe.sv``), which reads the
testbench's record of the kept spectra. Its log
(``build/power_split/probe/workload.log``) confirms the window::

    PROBE kept_spectra 127
    PROBE first_take_ns 102472.904
    PROBE last_take_ns 180622.136
    PROBE last_spectrum_cycles 63
    PROBE frame_cycles 8128
    ...
    FIGURE transform_from_ns 180622
    BENCH PASS

No interval between kept starts differs from 64 cycles. The first kept beat is
driven at 102,463.288 ns, 0.136 ns after the window opens, and the last is
taken at 180,622.136 ns, which the printed figure rounds to 180,622. That last
edge therefore falls into the transform window, as the testbench defines it.
The generator fails unless the probe saw 127 kept spectra, no late start, a
last spectrum of 64 beats, and a window that opens between one and two periods
before the first kept beat is taken. It writes
``signoff/hdm_slice_accumulation.toml`` and
``signoff/hdm_top_accumulation.toml``, which equal the level's configuration
but for the window. The top's file also sets ``macro_mw.hdm_slice`` to the
slice's power in the same window, from
``build/power_accumulation/hdm_slice/report.json``, so the slice's run must
come first.

Results
-------

Transform window, 180,622 to 319,564 ns (``make power-split``, from
``build/release``; results in ``build/power_split/transform``):

.. list-table::
   :header-rows: 1

   * - Group
     - Slice (mW)
     - Share
     - Top's cells (mW)
     - Share
     - Top with slices (mW)
     - Share
   * - SRAMs
     - 35.086
     - 67.3%
     - none
     -
     - 140.342
     - 61.2%
   * - Registers
     - 10.435
     - 20.0%
     - 14.615
     - 6.4%
     - 56.353
     - 24.6%
   * - Clock tree
     - 3.222
     - 6.2%
     - 5.380
     - 2.3%
     - 18.269
     - 8.0%
   * - Combinational logic
     - 3.305
     - 6.3%
     - 0.767
     - 0.3%
     - 13.989
     - 6.1%
   * - Leakage
     - 0.064
     - 0.1%
     - 0.027
     - 0.0%
     - 0.282
     - 0.1%
   * - Slices
     -
     -
     - 208.446
     - 90.9%
     -
     -
   * - Total
     - 52.112
     -
     - 229.235
     -
     - 229.235
     -

Accumulation window, 102,463 to 180,622 ns (``make power-accumulation``;
sign-off runs in ``build/power_accumulation``, results in
``build/power_split/accumulation``):

.. list-table::
   :header-rows: 1

   * - Group
     - Slice (mW)
     - Share
     - Top's cells (mW)
     - Share
     - Top with slices (mW)
     - Share
   * - SRAMs
     - 2.836
     - 17.8%
     - none
     -
     - 11.345
     - 13.5%
   * - Registers
     - 8.768
     - 55.1%
     - 14.525
     - 17.2%
     - 49.597
     - 58.8%
   * - Clock tree
     - 3.222
     - 20.2%
     - 5.379
     - 6.4%
     - 18.268
     - 21.7%
   * - Combinational logic
     - 1.022
     - 6.4%
     - 0.769
     - 0.9%
     - 4.858
     - 5.8%
   * - Leakage
     - 0.064
     - 0.4%
     - 0.027
     - 0.0%
     - 0.282
     - 0.3%
   * - Slices
     -
     -
     - 63.650
     - 75.5%
     -
     -
   * - Total
     - 15.912
     -
     - 84.350
     -
     - 84.350
     -

Each of the slice's four banks takes 8.768 to 8.775 mW in the transform and
0.709 to 0.710 mW in the accumulation. From the split of the slice's
transform run (``build/power_split/transform/hdm_slice/split.txt``)::

    group           class               cells  internal switching   leakage
    clock           clock buffers          49    0.4682    0.5868    0.0000
    clock           clock inverters       406    0.3036    1.8636    0.0001
    combinational   buffers              1644    0.1724    1.6380    0.0004
    combinational   decap               74219    0.0000    0.0000    0.0580
    combinational   hold buffers          611    0.2622    0.1384    0.0001
    combinational   inverters             973    0.0186    0.2413    0.0001
    combinational   logic gates          3511    0.3307    0.5038    0.0005
    registers       registers            1818    9.4572    0.9774    0.0013
    sram            macros                  4   35.0632    0.0224    0.0032
    power_split: hdm_slice PASS, 98254 instances classed, groups within 0.001 mW of the run's 52.112 mW

and from the top's accumulation run::

    power_split: hdm_top PASS, 187439 instances classed, groups within 0.001 mW of the run's 84.350 mW

The power check of each accumulation run passed its items (``annotated``,
``total``, ``period``), with the note ``activity is counted from 102463 to
180622 ns of the run's 777497``. At the top it also notes that ``the power of
hdm_slice is only what Liberty and power.macro_mw state``, which is the
slice's accumulation figure of 15.912 mW set by the generated configuration.

Largest groups and their causes
-------------------------------

In the transform the three largest groups of the whole design are the SRAMs,
the registers and the clock tree. In the slice alone the combinational logic
(3.305 mW) is just above the clock tree (3.222 mW).

* SRAMs are set by the transform's access rate. A pass of the 128-point
  transform reads and writes each of the slice's 4,096 words, so the seven
  passes make 57,344 accesses over four banks in the window's 14,449 cycles,
  so each bank is accessed in 99.2% of the cycles. The activity file of the run gives
  ``A_MEN`` high in 99.3% of the cycles, with ``A_REN`` and ``A_WEN`` each
  high in 49.6%. The macro's typical Liberty charges 91.8 pJ for a read and
  110.9 pJ for a write on the clock edge.
* Registers are set by their count, 1,818 in each slice and 3,152 at the top,
  all clocked in every cycle at 104 MHz. Each takes 4.6 to 5.7 uW. Most of it
  comes with the clock edge whatever the data do, so the top's registers take
  almost the same in both windows (14.615 and 14.525 mW).
* The clock tree is set by its switched capacitance at 104 MHz. Its switching
  power, at C V^2 f with 1.2 V and 104.0 MHz, gives 16.4 pF in the slice
  (2.450 mW over 49 buffers and 406 inverters, which drive 1,818 register
  clock pins of about 2.9 fF each and the banks' clock pins) and 22.8 pF at
  the top (3.419 mW over 883 buffers and the four slice clock gates). The
  clock runs in both windows, so the group is the same in both.

In the accumulation the three largest groups are the registers, the clock
tree and the SRAMs, at both levels and for the whole design. Each spectrum
brings 32 words to a slice, each read and written once in its 64 cycles, so
each bank is accessed in a quarter of the cycles (``A_MEN`` high 25.0%,
``A_REN`` and ``A_WEN`` 12.5% each). Note also that with one kept period each
word is read only once, from the cleared frame, so the SRAMs' read data do not
toggle (``A_DOUT[0]`` of bank 0 toggles 12,795 times a second, against 26.3
million in the transform). Against the transform, the slice's registers take
1.7 mW less and its combinational logic 2.3 mW less, because less data switches
and the butterfly lanes are idle. The top's own cells rank registers, clock
tree and combinational logic first in both windows.

Release 1.5
-----------

Both targets ran again on the release 1.5 build (the clean build of commit
ca4d45b in ``build/``, with its release runs in ``build/release``), at
commit 64bdcc1 of the scripts. ``make power-split`` took 41 seconds and
``make power-accumulation`` 375 seconds, beside the build's metal-only runs.
Both splits passed their totals (within 0.001 mW of each run). The
accumulation configuration of the top now takes the slice's 17.514 mW.

.. code-block:: text

    hdm_slice: build/release/hdm_slice, 180622 to 319564 ns, 54.261 mW
    SRAMs 35.086 (64.7%), registers 10.658 (19.6%), clock tree 4.612 (8.5%),
    combinational logic 3.840 (7.1%), leakage 0.064
    hdm_top: build/release/hdm_top, 180622 to 319564 ns, 238.412 mW
    slices 217.043, registers 14.705, clock tree 5.751, combinational 0.886, leakage 0.028
    with each slice's groups counted 4 times: SRAMs 140.344 (58.9%), registers 57.338 (24.0%),
    clock tree 24.199 (10.2%), combinational logic 16.248 (6.8%), leakage 0.284

    hdm_slice: build/power_accumulation/hdm_slice, 102463 to 180622 ns, 17.514 mW
    registers 8.841 (50.5%), clock tree 4.612 (26.3%), SRAMs 2.836 (16.2%),
    combinational logic 1.160 (6.6%), leakage 0.064
    hdm_top: build/power_accumulation/hdm_top, 102463 to 180622 ns, 91.337 mW
    slices 70.055, registers 14.614, clock tree 5.751, combinational 0.890, leakage 0.028
    with each slice's groups counted 4 times: registers 49.978 (54.7%), clock tree 24.198 (26.5%),
    SRAMs 11.345 (12.4%), combinational logic 5.531 (6.1%), leakage 0.284

The order of the groups is that of release 1.4 in both windows. The slice's
clock tree rose from 3.222 to 4.612 mW with the trees built for the current
rule (572 cells against 455, 68.7 against 58.6 mm of clock wire), and the
top's hold cells (1,902 against 141) take 0.24 mW. In the slice alone the
clock tree (4.612 mW) is now above the combinational logic (3.840 mW) in the
transform.

Not measured and open
---------------------

* Reads and writes of the SRAMs cannot be split, since the table gives one
  figure for each macro. The macro's figures are reproduced when its access
  energies are weighted by the duties of ``A_MEN``, ``A_WEN`` and ``A_REN``
  taken as independent: that gives 32.9 mW of the slice's 35.1 mW in the
  transform and 2.5 of 2.8 mW in the accumulation for the clock edge's part,
  and the macro's other pins make up the rest. The duties are consistent with each access being
  either a read or a write (``A_MEN``'s duty is the sum of the other two). An
  estimate by hand that counts each access once at its own energy gives 41.9
  and 10.5 mW for that part, 8.9 and 8.0 mW more a slice. This estimate is
  not a measurement, and it is not in the tables above.
* The slices' power at the top rests on ``u_slice0``'s activity, counted
  four times. The other three slices were not measured.
* Glitch power is not counted, since the activity comes from a run without
  cell delays (the power check's note).
* Power is at the typical corner only (typ_1p20V_25C), as the power check
  takes it. Leakage at the slow corner was not measured.
* The clock port's own net, driven from outside the level, is in no
  instance's total, and the tables add up to the runs' totals without it.
* The probe ran on the RTL in the simulator, not on the final netlist that
  the power check simulates. Both runs print the same figures
  (``transform_from_ns``, ``transform_to_ns``, ``frame_cycles``), but the
  netlist run's start of the accumulation was not read.
* Both targets read whatever ``build/`` holds, and ``make
  power-accumulation`` rewrites the two generated configurations, whose top
  file then takes the new slice figure.

Run times
---------

``make power-split`` took 47 seconds, most of it in the two classing
sessions (10 and 22 seconds). ``make power-accumulation`` took 5 minutes 46
seconds, of which each level's power check took about 2.5 minutes at ``-j 2``
and the probe 2 seconds. ``make power-split-negative`` takes 10 seconds after
``make power-split``.
