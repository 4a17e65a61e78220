Spare cells
===========

Ten spare groups were added to the slice and eighteen to the top, each of ten
cells, in the place stage after the first global placement. Both levels were
then built again from synthesis, because the slice's settings are part of every
slice stage's stamp and the top follows the slice's views. The sign-off checks
that see the spares were run on the new layouts, each level in a folder of its
own, with ``--only structure,equiv,rtl,electrical,placement,clocks,constrained,slack,lvs,drc -j 4``.

The spares are under ``dont_touch``, flop included. The flop's clock pin is on
its group's low tie, so the tree builder does not take it for a sink, and both
levels' clock tree stages ran without a message about it. No repair moved a
spare off its tie: the spare check of the netlist checks passes on both final
netlists and fails on the two bad inputs of ``netlist-negative``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, release 1.1
     - Slice, with spares
     - Top, release 1.1
     - Top, with spares
   * - Placed cells
     - 9,548
     - 9,976 (9,876 without spares)
     - 18,442
     - 18,325 (18,145 without spares)
   * - Cell area (um2)
     - 186,945
     - 191,579 (1,288 of spares)
     - 329,604
     - 330,183 (2,319 of spares)
   * - Utilization
     - 53.88%
     - 54.08% (54.02% without spares)
     - 81.23%
     - 81.23% (81.21% without spares)
   * - Setup slack, slow corner (ns)
     - +0.841
     - +0.070
     - +1.276
     - +1.636
   * - Hold slack, fast corner (ns)
     - +0.092
     - +0.098
     - +0.116
     - +0.137

The figures with spares are the sign-off's placement check, in
``/var/cache/hdm-spares/so_slice_spares`` and ``so_top_spares``. The figures
without spares take the spare cells out of the same layout. The release
figures are those of the release 1.1 run.

The rebuilt slice has 328 more cells than release 1.1 besides the spares,
nearly all buffers, and the top 297 fewer. Synthesis of the slice also gave
6,306 cells where release 1.1 had 6,302, from the same RTL. How much of the
change the spares cause, and how much the rebuild, was not measured, since no
build without spares was made from the same synthesis. The slice's worst
setup path is now the recovery of ``rst_n`` at a bank's BIST counter
(+0.070 ns at the slow corner), where the functional paths keep +0.64 ns at
the flow's final report. It passes, but with far less margin than release
1.1.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - structure
     - PASS
     - PASS
   * - equiv
     - PASS
     - PASS
   * - rtl
     - PASS
     - PASS
   * - electrical
     - PASS
     - PASS
   * - placement
     - PASS
     - PASS
   * - clocks
     - PASS
     - PASS
   * - constrained
     - PASS
     - PASS
   * - slack
     - PASS
     - PASS
   * - lvs
     - PASS
     - PASS
   * - drc
     - PASS
     - PASS

Both levels passed every part of the sign-off run (10 of 10 at each level,
verdict SIGNOFF PARTIAL, since the rest was left out). DRC ran the kit's main
rules, without the extra rules and density, as in release 1.1.

Of the netlist checks, ``netlist-spares``, ``netlist-clamp-upf`` (13 passed),
``netlist-reset-x`` (2 passed) and ``netlist-scan-flush`` ran on both final
netlists and passed. The flush left every one of the 21 chains after exactly
its length, with the lengths of release 1.1 (454 and 455 in the slices, 769
and 68 at the top), so no spare joined a chain. ``netlist-spares-negative``
passed, with the check failing on both bad inputs. ``netlist-power-cycle`` and
``netlist-bist``, which take 25 and 15 minutes, were not run, nor the rest of
``netlist-negative``.

``make slice-clocks`` passed on the new slice at every corner and mode. Not
run: the whole sign-off of either level, the flat timing across both levels,
the stricter antenna deck and the hand-off views. The
committed views in ``views/`` still hold release 1.1, so the sign-off's
``rebuilt`` check will fail until ``make update-views`` writes them again.
