Slice clock tree, routing and sign-off
======================================

These runs took ``hdm_slice`` from its placed database (6,427 cells and four
SRAMs in 957 x 2455 um, placed setup slack +1.19 ns with ideal clocks) to a
routed and filled layout, its GDS, its abstract views and a whole sign-off
run. Figures are from sign-off's own extraction unless a line says the flow.

Clock tree from the port
------------------------

The stock tree, grown from the clock port on the south edge, reached the
outer banks' pin channels only through the side margins and left them late.
With bank buffers hung under that tree the bank registers were later still::

    CTS-0901  Latency 1113.9 - 1544.9 ps, skew 431.0 ps, largest slew at a register 436.4 ps
    CTS-0928  By the timer the registers of clk lie 1252.3 ps apart ... That passes -max_skew.

The bank registers of the outer upper bank came out at 2.06 to 2.27 ns
against 1.6 ns for the rest. ``-max_skew`` bounds only skew on purpose and
``repair_clock_tree`` changed nothing. The tree is now rooted in the middle of
the logic region and drives five taps (one for each SRAM with its capture,
address and data registers, one for the rest), each built on its own and
evened out by ``sg13g2_buf_2`` stages ahead of the earlier taps. The tap
means came to 2.20 to 2.25 ns in the flow's estimate.

Hold into the SRAMs and the pin channels
----------------------------------------

The SRAM input hold is 1.06 ns at the slow corner. With the SRAMs on the
same latency as their registers, hold repair put 715 delay cells on the
``A_DIN`` and ``A_ADDR`` pins, and global routing overflowed in the outer
banks' pin channels::

    GRT-0096  Total ... 1820      (Metal3 1212, Metal5 598)
    GRT-9011  Tightest area (86.4, 2088.0) (115.2, 2116.8) um: 117% of what detailed routing can fill

Each SRAM is now clocked through a buffer at its clock pin, from the first
net up its own tap that runs 1.0 ns ahead of the tap's registers, or the tap's
highest net where it is shorter. Hold
cells fell to 139 at the tree and the overflow to 43 tracks, with the Metal3
and upper-layer adjustments lowered from 0.4 and 0.15 to 0.15 and 0.1. The
read path gains the same advance (1.95 ns of slack on the flow's extraction).

Two fixes followed from the routed layout. Repair at the tree stage had
built the ``rst_n`` tree as a chain of 45 buffers (recovery -1.96 ns), so
the tree stage repairs timing only. The placement estimates put the tree
about 1 ns later than the routed wires, and outer-channel SRAM pins had
slews of up to 1.01 ns against their limit of 0.595 ns, so an incremental
repair on extracted parasitics (``eco.tcl``) follows the fill.

First sign-off run
------------------

::

    FAIL  structure    unread_input: test_mode
    FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst remap3327/B1 2.768 ns (at most 2.507)
    FAIL  clocks       slew/func/typ_1p20V_25C: 245.75 ps (at most 150), g_bank[3].u_sram.dout[46]$_DFF_PN0_/CLK; 66 of 1845 pins over
    PASS  slack, routing, antenna, grid, ir, drc, lvs, power, equiv, gatesim, mutants

The slice's ``test_mode`` reads nothing, since its reset bypass lies in the
top, and is listed under ``[[allow]]``. The slew miss was an ``xnor2_1`` of
the outer upper bank's BIST driving 900 um of wire, just under the limit on
the flow's nominal extraction and over it with sign-off's 1.12 times the
capacitance, so the repair keeps a margin of 20% on slew and load. The clock
slews came from leaves of the outer banks' trees, which legalization had
pushed out of the full pin channels into the side margins. A tree with a
slew target of 0.12 ns and clusters of 40 um made it worse (37 drivers over,
against 18), so the repair instead upsizes every clock driver whose
slow-corner pin slew is over 0.2 ns (23 drivers).

The global-route script also opened its incremental session only after the
antenna and timing edits, so it now opens it before them. The second
sign-off run, on the layout before that change, was stopped for it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - Setup slack, slow corner, func (ns)
     - 0.608
     - 0.885
   * - Hold slack, fast corner, func (ns)
     - 0.088
     - 0.092
   * - Hold slack, slow corner, func (ns)
     - 0.250
     - 0.255
   * - Clock-pin slew, typical (ps, limit 150)
     - 245.7
     - 146.4
   * - Skew at the registers, slow (ns)
     - 0.433
     - 0.368
   * - Port registers from the mean arrival (ns)
     - 0.332
     - 0.267
   * - Electrical items failed
     - 2
     - 0
   * - Router violations, DRC markers, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Global-route overflow before detailed routing (tracks)
     - not kept
     - 189
   * - IR drop (%, limit 0.8)
     - 0.50
     - 0.48
   * - Placed cells, utilisation
     - 9,267, 53.65%
     - 9,293, 53.67%

The third run passed every check but ``record``, whose row in the run table
is written by a run with ``--record``. The worst setup path is the
``rst_n`` recovery to ``u_readout.res_valid`` (0.885 ns), and the worst hold
is ``A_DIN`` of bank 1 at the fast corner (0.092 ns).

Clock check
-----------

``make slice-clocks`` passed at every corner and mode. At the slow corner
the insertion delay is 1.742 to 2.102 ns (mean 1.845 ns) and the port
registers lie within 0.257 ns of the mean. Every SRAM joins its registers at
its own leaf of the root's tree (157 sinks). It failed as it should on two
bad inputs. The functional constraints with
``set_max_transition 0.1 -clock_path`` added::

    FAIL  func typ_1p20V_25C: slew within the clock-path limit of 0.1 ns at every pin of the tree {clkbuf_0_clk/Y 0.103} ...

and the placed database, which has no tree::

    FAIL  func typ_1p20V_25C: g_bank[0].u_sram.u_macro shares a branch of the tree with the registers at its pins and with no other SRAM

Not done
--------

The detailed router started from 189 tracks of global-route overflow in the
outer channels' corners and finished with no violation; the overflow was
not driven to zero. The views take one nominal extraction for all three
corners. Metal density fill was not added, and the density rules were not
checked.
