Flat timing across the hierarchy
================================

``make top-flat`` times the top's final netlist linked with the slice's final
netlist in all four places, with each level's parasitics (the slices' by
``read_spef -path``), in every mode at the slow and the fast corner. It takes
sign-off's netlists and SPEF where a whole run of each level has left them, and
the flows' own extraction (nominal RC) otherwise. The first two runs below
used the flows' own files, the last sign-off's.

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

Bad input
---------

The script was run once with the slice's SPEF scaled six times in capacitance
and resistance. It exited 1::

    flat: func   slow  setup -20.775 ns hold  -3.743 ns
    flat: shift  slow  setup  -3.272 ns hold  -3.652 ns
    flat: sleep  slow  setup -20.775 ns hold  -3.652 ns
