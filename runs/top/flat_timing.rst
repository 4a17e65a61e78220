Flat timing across the hierarchy
================================

``make top-flat`` times the top's final netlist linked with the slice's final
netlist in all four places, with each level's parasitics (the slices' by
``read_spef -path``), in every mode at the slow and the fast corner. It now
reads both flows' final netlists and their parasitics of the same corner
(maximum RC at the slow corner, minimum RC at the fast one), and times each
mode and corner in a session of its own with the parasitics read before the
constraints, as sign-off does. The first runs below took one nominal
extraction for both corners, or sign-off's files, as noted. Every run before
the section on the reference register read all modes' constraints in one
session per corner, ahead of the parasitics.

Port hold at the fast corner
----------------------------

The first run on the final views failed hold at the fast corner on the
spectra inputs, although the top's own sign-off run (``--only timing,layout``)
had passed hold there by 0.116 ns::

    Startpoint: s_axis_tdata[34] (input port clocked by clk)
    Endpoint: u_input.port_data[34]$_DFF_PP0_
       0.002    1.143 ^ u_slice0/g_bank[1].u_sram.dout[47]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       0.000    1.143 v input external delay
       ...
               -0.074   slack (VIOLATED)

The port budgets count from the mean clock arrival over the registers. At the
top the slices are blocks, so the mean is the band's, about 1.40 ns at the fast
corner. Flat, the slices' 4 x 1,845 registers join the band's 3,152, and the
reference register is one inside a slice at 1.14 ns. The tree is balanced at the slow
corner, where the two agree; at the fast corner the slices' short internal
trees shrink more than the band's long one. The layout now keeps 0.3 ns more
hold on the clk inputs (a minimum input delay of -0.3 ns in the layout's own
constraints), which the sign-off modes do not see.

.. list-table::
   :header-rows: 1

   * - Run
     - func slow setup / hold (ns)
     - func fast setup / hold (ns)
     - shift fast hold (ns)
   * - first run on the final views
     - 0.737 / 0.053
     - 3.819 / -0.074
     - -0.074
   * - 0.3 ns more hold on the clk inputs
     - 0.737 / 0.200
     - 3.570 / 0.068
     - 0.068
   * - signed-off layout, sign-off's netlists and SPEF of both levels
     - 0.742 / 0.201
     - 3.489 / 0.069
     - 0.031

The slow-corner setup figure of 0.737 ns is a path inside slice 1 (the
butterfly's difference register), which the slice's own
timing owns. Sleep mode reads as func. The last shift figure, 0.031 ns, is the
same shift of reference on a top chain's scan input (``scan_in[19]`` to the
merge's first scan flop), which the layout's extra hold leaves out because
scan inputs carry no hold in the functional mode.

Parasitics by corner
--------------------

Each level now writes slow, typical and fast parasitics, with the extracted
capacitance 12% up and 12% down for the outer corners, and the slice's timing
views are written from the file of their own corner. On the top rebuilt on
those views, flat shift hold at the fast corner fell to 0.001 ns, from
``scan_in[16]`` to ``u_band0.res_data[28]``. The functional constraints cut
hold from the scan inputs, so the layout had never repaired them, and the flat
mean arrival moved with the slices' new tree. The layout now times the scan
inputs' hold against the shift budget less 0.3 ns, as it does for the clk
inputs. Flat timing also reports the worst hold from each of the two input
groups on its own.

.. list-table::
   :header-rows: 1

   * - Run
     - func slow setup / hold (ns)
     - func fast setup / hold (ns)
     - shift fast hold (ns)
     - spectra / scan inputs, fast hold (ns)
   * - slice views by corner, top rebuilt
     - 0.653 / 0.169
     - 3.214 / 0.078
     - 0.001
     - not reported
   * - scan inputs held in the layout
     - 0.918 / 0.169
     - 3.403 / 0.078
     - 0.078
     - 0.320 / 0.302
   * - first clean ``make signoff``, from a checkout of e192e8c (top laid out on the interim slice abstract)
     - 0.965 / 0.172
     - 3.508 / 0.059
     - 0.059
     - 0.225 / 0.231
   * - release build, ``make signoff`` from a clean checkout of 520f6ac (slice's loadless leaves removed, diodes by script)
     - 0.965 / 0.172
     - 3.356 / 0.059
     - 0.059
     - 0.328 / 0.323

The release 1.0 documents first gave the figures of the row before the last
as the release build's. That row comes from the first clean ``make
signoff``, which started before 520f6ac and so laid the top out on the
interim slice abstract (13,863 cells after synthesis against the release
build's 13,801). Its top sign-off failed on ``rebuilt``, and the release
build was started again from 520f6ac. The slice is the same in both, so
slow setup and fast hold, whose worst paths lie inside a slice, agree, while
the paths through the top's own ports differ. A later clean ``make signoff``
of 6f40eb2, with the same sources, gave the release build's figures again.

The worst fast-corner hold of the last two rows, 0.059 ns, is inside a slice,
from a bank's ``din_q`` register to its SRAM. The slice's own sign-off run
reads +0.076 ns as its worst hold at the fast corner, so flat timing reads
about 17 ps less than the slice alone, and the slice keeps that margin.

Reference register of the port budgets
--------------------------------------

``make top-flat`` was run four times on a copy of the release build (twice at
four threads, once at one and once at two). Every report was the same byte
for byte, so the script repeats on one build, and the figures of the release
row above are what it gives there.

Those runs still differed from sign-off in the order of reading. The port
budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks while the SDC is read. The script read all three
modes' SDC before any SPEF, so the register was chosen from arrivals without
wires. Sign-off reads the SPEF first, and each mode in a session of its own.
Flat, the two orders pick different slice registers:

.. list-table::
   :header-rows: 1

   * - Order
     - Reference register of ``clk``
     - Early arrival, fast (ns)
   * - SDC before SPEF
     - ``u_slice1/g_bank[0].u_sram.dout[0]``
     - 1.251
   * - SPEF before SDC
     - ``u_slice2/g_bank[3].u_sram.dout[47]``
     - 1.194

The same hold path from the spectra inputs, before and after::

       1.251    1.251   clock network delay (propagated)
       0.000    1.251 v input external delay
       ...
                0.328   slack (MET)

       1.194    1.194   clock network delay (propagated)
       0.000    1.194 v input external delay
       ...
                0.270   slack (MET)

The script now loads one corner and one mode a session, reads the SPEF of
both levels, then the SDC with the tree built, and propagates every clock.
Single-mode sessions in the old order gave the old figures exactly, so the
three modes of one session carried nothing over between them. The order
alone moves the figures.

.. list-table::
   :header-rows: 1

   * - Figure on the release build (ns)
     - All modes in one session, SDC first
     - One mode a session, SPEF first
   * - func and sleep, slow setup / hold
     - 0.965 / 0.172
     - 0.965 / 0.172
   * - shift, slow setup / hold
     - 2.504 / 0.172
     - 2.504 / 0.172
   * - spectra / scan inputs, slow hold
     - 0.840 / 0.763
     - 0.859 / 0.782
   * - func and sleep, fast setup / hold
     - 3.356 / 0.059
     - 3.416 / 0.059
   * - shift, fast setup / hold
     - 6.814 / 0.059
     - 6.814 / 0.059
   * - spectra / scan inputs, fast hold
     - 0.328 / 0.323
     - 0.270 / 0.266

OpenSTA, with sign-off's own helper and the same files, gave +3.417 ns fast
func setup and +0.269 and +0.266 ns fast hold from the spectra and scan inputs
in the new order, and +3.358 and +0.326 ns in the old one. Three runs of the
new script (at four, four and two threads) wrote identical reports. The
fast-corner hold from the top's ports is 57 to 58 ps less than the old script
showed, and still positive. Sign-off itself times the top on the slice's
timing models, so it was not compared flat. The first clean build no longer
exists, so its figures were not taken again with the new script.

Bad input
---------

The script was run once with the slice's SPEF scaled six times in capacitance
and resistance. It exited 1::

    flat: func   slow  setup -20.775 ns hold  -3.743 ns
    flat: shift  slow  setup  -3.272 ns hold  -3.652 ns
    flat: sleep  slow  setup -20.775 ns hold  -3.652 ns

Release 1.1
-----------

The release 1.1 build, ``make signoff`` from a clean checkout of 87cd628 with
the script above, met every mode at both corners:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Fast
   * - func and sleep, setup / hold
     - 0.320 / 0.207
     - 3.486 / 0.078
   * - shift, setup / hold
     - 2.543 / 0.207
     - 6.827 / 0.078
   * - spectra / scan inputs, hold
     - 0.792 / 0.782
     - 0.293 / 0.290

The worst setup is lane 0's 32-bit sum in slice 0, from ``u_gather.word0[1]``
to ``u_butterfly.sum[31]``, 0.52 ns below the slice's own +0.841 ns. The
worst fast hold is in slice 2, from ``g_bank[2].u_sram.addr_q[3]`` to its
SRAM, 14 ps below the slice's own +0.092 ns.
