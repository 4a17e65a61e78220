Specification
=============

Slice interface
---------------

``hdm_slice`` is hardened once and placed four times. Every output is driven
from a register inside the slice and every input is registered on entry. All
signal pins are on the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Slice clock, gated in the top.
   * - ``rst_n``
     - in
     - Slice reset from the power controller, asynchronous assertion, release synchronous to ``clk``.
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Four scan chains, stitched after placement. ``scan_out`` is tied low in the RTL.
   * - ``in_valid``
     - in
     - One bin of a kept spectrum this cycle.
   * - ``in_first``
     - in
     - With ``in_valid``: this is local bin 0 of a spectrum. Pairing restarts here.
   * - ``in_bin[15:0]``
     - in
     - Unsigned bin value. Local bin j of a spectrum is flight-time bin ``4j + s`` for slice s.
   * - ``in_row[6:0]``
     - in
     - Drift row d of the spectrum, 0 to 126, constant through a spectrum.
   * - ``ctl_transform``
     - in
     - One-cycle command: drain the accumulate pipeline, transform the frame and read it out.
   * - ``ctl_clear``
     - in
     - One-cycle command: clear the frame (all 4,096 words).
   * - ``ctl_bist``
     - in
     - One-cycle command: run memory BIST on the four banks, then clear the frame.
   * - ``res_credit``
     - in
     - One-cycle pulse for each result slot freed in the top's result FIFO.
   * - ``res_valid``, ``res_data[31:0]``, ``res_last``
     - out
     - Result stream: rows d = 0 to 126, local bins j = 0 to 63 in each row; ``res_last`` on the last. One beat per cycle at most, and only while a credit is held.
   * - ``sts_ready``
     - out
     - Slice idle: not clearing, draining, transforming, reading out or in BIST.
   * - ``sts_sat``
     - out
     - One-cycle pulse when an accumulate saturated.
   * - ``bist_done``, ``bist_fail[3:0]``
     - out
     - ``bist_done`` is high from the end of a BIST run until the next ``ctl_bist`` or reset; ``bist_fail[b]`` is the result of bank b.

Commands are issued only when ``sts_ready`` is high. A command that arrives
while ``sts_ready`` is low is ignored. Local bins after the 64th of a spectrum are ignored, and an
unpaired bin left when ``in_first`` restarts pairing is dropped. The slice holds
``RESULT_CREDITS`` (16) credits after reset.
