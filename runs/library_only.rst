Release 1.2 on the kit's views
==============================

Release 1.2 was laid out and signed off on the stock flow's copy of the cell
Liberty (revision 0.1.3). Before the rebuild on the kit's own views (revision
0.1.4, see the record Kit views against the stock flow's copy), the release
1.2 layouts were timed again on the kit's Liberty with nothing else changed:
the same netlists, DEFs and sign-off parasitics, at every mode and corner.

What was run
------------

The runs read the clean build of commit b2af837 (release 1.2) from a checkout
whose sign-off corners and SRAM views name the kit's files::

    make library-only-timing LIBRARY_ONLY_OUT=... SIGNOFF_JOBS=4
    make top-flat THREADS=4

``library-only-timing`` (flow/library_only.mk) writes the slice's timing
views of each corner from its final database on the kit's Liberty, runs the
slice's sign-off timing group, and runs the top's with
``-D slice_views=`` pointing at those views. Release 1.2 laid the slice out
on the stock flow's technology LEF, whose Metal5 to TopMetal1 via rule
(viagen56) the kit's LEF lacks, so the slice's layout is read with that LEF
here. LEF does not enter the timing except through the via resistance of
the extraction, which the two LEFs give alike on the signal layers. Flat
timing read the release's netlists and final parasitics with the kit's
Liberty at both corners. Both sign-off runs ended in SIGNOFF PARTIAL with
every timing check passed, and flat timing met in every mode and corner.
The logs and the slice's worst setup path under each library are kept in
``runs/library_only/``.

Slack, in ns
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Stock Liberty (release 1.2)
     - Kit Liberty, same layout
     - Change
   * - Slice
     - setup func slow / typ / fast
     - +1.324 / +3.175 / +3.579
     - +0.910 / +3.106 / +3.522
     - -0.414 / -0.069 / -0.057
   * - Slice
     - setup shift slow
     - +26.617
     - +26.609
     - -0.008
   * - Slice
     - hold slow / typ / fast (func and shift)
     - +0.264 / +0.163 / +0.089
     - +0.203 / +0.127 / +0.069
     - -0.060 / -0.036 / -0.020
   * - Top
     - setup func and sleep slow / typ / fast
     - +1.175 / +2.603 / +3.437
     - +1.020 / +2.485 / +3.346
     - -0.155 / -0.118 / -0.091
   * - Top
     - setup shift slow / fast
     - +2.827 / +6.899
     - +2.775 / +6.871
     - -0.052 / -0.028
   * - Top
     - hold slow / typ / fast (every mode)
     - +0.406 / +0.241 / +0.120
     - +0.382 / +0.213 / +0.096
     - -0.023 / -0.028 / -0.024
   * - Flat
     - setup inside the slices, func slow
     - +1.324
     - +0.910
     - -0.414
   * - Flat
     - hold inside the slices, fast
     - +0.089
     - +0.069
     - -0.020
   * - Flat
     - hold from the spectra inputs, slow / fast
     - +0.815 / +0.312
     - +0.710 / +0.264
     - -0.105 / -0.048
   * - Flat
     - hold from the scan inputs, slow / fast
     - +0.913 / +0.339
     - +0.812 / +0.284
     - -0.101 / -0.055

Every check still passed on the kit's Liberty, with 0.910 ns of setup and
0.069 ns of hold left at the slice. Flat slack inside the slices equals the
slice's own sign-off in every mode at both corners under either library.

Cause
-----

The delay and constraint tables of the two revisions agree to within 0.3%
at every entry. The kit's file gives nearly every input pin a rise and fall
capacitance range, about 10% above and below the nominal value, where the
stock copy's range is the nominal value alone. The timer takes the upper
bound in setup analysis and the lower bound in hold analysis, so every net
is loaded harder when setup is judged and lighter when hold is judged. On
the slice's worst path (``u_gather.word1[1]`` to
``u_butterfly.difference[31]``) each stage's load grew by up to 10% and its
delay with it::

    stock:  2   10.2064    0.1879    0.1874    3.5270 ^ _07989_/Y (sg13g2_a22oi_1)
    kit:    2   11.1500    0.2004    0.1993    3.6172 ^ _07989_/Y (sg13g2_a22oi_1)

Split into its terms, the path lost 0.368 ns in the data path from the
launch flop's clock pin over 42 stages, 0.040 ns in a later launch clock and
0.044 ns in an earlier capture clock (the early analysis takes the lower
bound), and 0.003 ns of setup time, less a reconvergence credit 0.041 ns
larger: 0.414 ns in all. The slice's other paths, which are shorter, and the
top's, which are mostly wire and port budget, lost less.

The record Release 1.3 sets the rebuild on the kit's views beside both.
