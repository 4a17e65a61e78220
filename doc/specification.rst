Specification
=============

The block drives the ion gate of a drift tube with a maximal-length sequence
of 127 chips, one chip for each extraction strobe, and adds each flight-time
spectrum into the drift row of its strobe. After M whole periods of the
sequence the frame holds the drift spectra convolved cyclically with the gate
sequence. The block then inverts that convolution along drift time, for each of
the 256 flight-time bins, and streams the result out. What is seen at the ports
and registers is defined in the interface document, and this document does not
repeat it.

Function
--------

Gate sequence and frame
~~~~~~~~~~~~~~~~~~~~~~~

The chip sequence ``a(n)`` and the register state ``s(n)`` that produces it are
defined in the interface document (Acquisition). The sequence has period 127,
with 64 ones and 63 zeros, and its cyclic autocorrelation
``sum over e of a(e) * a(e + t)`` is 64 for ``t = 0`` and 32 for any other
shift. Indices of ``a`` are taken modulo 127 throughout. The state ``s(n)`` runs through all 127 nonzero 7-bit values once per
period.

For a steady drift spectrum ``x[t][k]``, the spectrum of strobe n is
``y[n][k] = sum over t of S[n][t] * x[t][k]`` with the cyclic S-matrix
``S[n][t] = a((n - t) mod 127)``. This holds only when the gate has run for a
whole period before strobe n, which is why the first period of an
acquisition primes the drift tube and its spectra are discarded. After M kept
periods without saturation, drift row d of the frame holds
``F[d][k] = M * y[d][k]``.

Inverse
~~~~~~~

Let ``H[u][w] = (-1)**popcount(u & w)`` be the Sylvester Hadamard matrix of
order 128, with u and w from 0 to 127. The map ``hout(d)`` of the interface
document (Results) gives, for each drift row, the nonzero index with
``1 - 2 * S[e][d] = H[s(e)][hout(d)]`` for all e. The S-matrix, with 0 read as
+1 and 1 as -1, is therefore H without its row 0 and column 0, with its rows
permuted by ``hin(e) = s(e)`` and its columns by ``hout(d)``.

The block stores drift row d at Hadamard index ``w = hin(d)``, keeps index 0 at
zero, runs an unnormalized 128-point fast Hadamard transform in place, and
reads result row d from index ``hout(d)``. The result is

``R[d] = H[hout(d)][0] * G[0] + sum over e of (1 - 2 * a(e - d)) * F[e]``
``= sum over e of F[e] - 2 * sum over e of a(e - d) * F[e]``,

since ``G[0]`` is zero.

With ``F = M * S * x``, the first sum is ``64 * M * sum over t of x[t]`` and the
second, by the autocorrelation, is ``32 * M * sum over t of x[t] + 32 * M * x[d]``.
Hence ``R[d][k] = -64 * M * x[d][k]``. Every step is an integer addition, so the
result is exact for any frame in which no accumulator saturates. The block
never divides, and the host scales by ``-64 * M``.

Both permutations are applied through addresses, and no data is moved for
them. ``hin(d)`` is the gate register's state for row d. ``hout(d)`` comes from
a second 7-bit register that starts at ``7'b1000000`` and steps once per result
row as ``hout(d + 1) = {hout(d)[5:0], 1'b0} ^ (hout(d)[6] ? 7'b1000001 : 7'b0)``.

Number range
~~~~~~~~~~~~

Accumulators are 32 bits wide and saturate at ``ACC_CEILING`` (2**24). A 16-bit
bin adds at most 65,535 per period, so a frame of 256 kept periods or fewer can
never saturate. In the transform, each intermediate word is a signed sum of
distinct stored rows. Row 0 is zero, so at most 127 terms of at most 2**24 each
contribute, and the magnitude never exceeds ``127 * 2**24 = 2,130,706,432``,
which is below ``2**31 = 2,147,483,648``. The butterflies therefore work in
32-bit two's complement with neither saturation nor overflow. Note that the
zero row is what makes this fit, because 128 full-scale terms would reach
exactly 2**31.

Levels and units
----------------

There are two levels. ``hdm_slice`` is hardened once and placed four times, as
``u_slice0`` to ``u_slice3``, on the switched rail ``VDD_SW``. Slice s takes
flight-time bins k with ``k mod 4 = s``. ``hdm_top`` contains the four slices
and all other units, on ``VDD``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit
     - Function
   * - ``hdm_slice``
     - accumulate pipeline
     - Pairs two local bins into a word, reads the word, adds with saturation and writes it back.
   * -
     - bank steering
     - Maps row and bin pair to bank and address, arbitrates accumulate, transform, readout, clear and BIST, and holds each bank's address, data and read capture registers.
   * -
     - butterfly lanes
     - ``LANES`` lanes (1 or 2, planned 2) of 32-bit sum and difference. Lane 0 takes the low accumulator of each word and lane 1 the high one.
   * -
     - permutation addressing
     - Produces ``hin``, ``hout`` and the pass addresses of stride ``2**s``.
   * -
     - memory BIST
     - March test of the four banks through the macros' BIST ports, with each bank's pattern generator and comparator beside that bank.
   * -
     - slice controller
     - Sequences clear, accumulate, transform and readout.
   * -
     - wrappers
     - SRAM ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` with ``A_DLY``, ``A_BM`` and ``A_BIST_BM`` tied high (writes are always whole words), and clock gate ``sg13g2_slgcp_1``.
   * - ``hdm_top``
     - input distribution
     - Registers the stream, counts beats, checks ``s_axis_tlast``, keeps the strobe record FIFO and sends each slice its bins with the drift row and the first-bin marker.
   * -
     - gate sequencer
     - Steps the 7-bit gate register once per counted strobe and drives ``gate_pulse``.
   * -
     - register block
     - 32-bit AHB-Lite slave on ``hclk``, with commands and configuration crossing to ``clk`` by handshake.
   * -
     - result merge
     - Joins one result from each slice into a 128-bit beat, with a credit FIFO for backpressure.
   * -
     - power controller
     - Sequences the clamps, the input holds, the slice clock gates (one per slice, on ``VDD``) and the slice resets, from commands and ``pwr_good``.
   * -
     - isolation clamps
     - An AND2 on each slice output, and a hold that keeps each slice input low while the slices are off, both on ``VDD`` behind a wrapper and released in ``test_mode``.
   * -
     - test access
     - Distributes ``scan_en`` and ``test_mode``, bypasses the reset synchronizers in test mode and starts and reads memory BIST.
   * -
     - synchronizers
     - Reset and ``pwr_good`` synchronizers behind a wrapper.

The planned sizes are 16,000 cells for a slice and 14,000 for the top. They are
planning estimates, and the count of the first synthesis is reported against
them. ``LANES`` is the sizing parameter. With one lane the frame bound grows by
14,336 cycles, which the interface document allows (Results). The block is
built with two lanes, which the 25,000-cycle bound needs. At synthesis two
lanes gave 6,306 cells and 130,692 um2 of cells a slice, and one lane 6,427
cells and 134,030 um2, because the single lane needs an extra pipeline stage
and a half-select on its operands. Release 1.0 had one lane.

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

A command is sent only when ``sts_ready`` is high and has fallen in answer to
the previous command, since ``sts_ready`` falls only in the second cycle after
a command. ``in_valid`` is low from the cycle of ``ctl_transform`` until
``sts_ready`` is high again. A slice takes a command when ``sts_ready`` is high
in the cycle after it, and ignores it otherwise. Local bins after the 64th of a spectrum are ignored, and an
unpaired bin left when ``in_first`` restarts pairing is dropped. The slice holds
``RESULT_CREDITS`` (16) credits after reset.

Top units
---------

Input distribution
~~~~~~~~~~~~~~~~~~

The stream is registered at the west edge. Beat j of a spectrum carries local
bin j of all four slices, so the input distribution sends bits ``16i+15:16i`` to
slice i together with the spectrum's drift row and ``in_first`` on beat 0.
``in_valid`` is asserted only for beats of a kept spectrum. Every other beat is
accepted and dropped in the top.

The strobe record FIFO holds ``RECORD_DEPTH`` records of drift row and keep
flag. The edge detector of ``gate_strobe`` and the input registers of the
stream have the same depth, so a strobe and a first beat that meet the pins in
one cycle push and pop in one cycle. The FIFO must then pass the record
straight through, because the interface document allows a latency of 0. The
alignment rules (``SYNC``, the strobe-free interval and the errors that drop
alignment) are those of the interface document (Input alignment).

A malformed spectrum, or a loss of alignment, aborts the acquisition. The top
waits for ``sts_ready`` from all slices, sends ``ctl_clear`` and discards the
frame, so no result packet is sent.

Gate sequencer
~~~~~~~~~~~~~~

The gate register and the row counter step once for each strobe of an
acquisition. The
pulse starts from the same edge-detect register as the strobe record, so its
latency is fixed and independent of the stream. The rise and width of
``gate_pulse`` are given in the interface document (Acquisition).

Register block
~~~~~~~~~~~~~~

The AHB-Lite slave decodes the 4 KiB window, and every register it maps is in
the ``clk`` domain. A command crosses to ``clk`` as a toggle with its payload held
stable, and the ``clk`` side acknowledges with a toggle of its own. ``PERIODS``
and ``GATE_WIDTH`` are copied into ``clk`` registers through the same handshake,
and ``START`` copies them again into working registers. Every mapped access,
reads of ``STATUS`` and ``ERROR`` included, crosses through the handshake, and a
read's answer carries the whole word as it was in one ``clk`` cycle. An access
waits in wait states for the acknowledge.

Result merge
~~~~~~~~~~~~

Each slice has a FIFO of ``RESULT_CREDITS`` entries in the merge, and holds one
credit for each free entry. A beat leaves when all four FIFOs have an entry, and
each slice gets its credit back when its entry is read. The round trip of a
result and its credit, through the clamps and the band's pipeline registers,
must stay shorter than ``RESULT_CREDITS`` cycles, so that the readout runs at
one beat a cycle.

On a power failure the abort reaches the merge through a synchronizer. The beat
on offer stays as it is until accepted, and the abort beat of the interface
document (Results) follows where needed. The merge then empties its FIFOs and
restores all credits, since the slices come back from reset holding their
full count.

Power controller
~~~~~~~~~~~~~~~~

The power controller has the states off, waiting for ``pwr_good``, slice reset,
on and powering down. It drives the clamp enable, the input holds, the enable of
each slice clock gate and each slice's ``rst_n``. Its sequences and its
handling of a power failure are given under Power below.

Memory organization
-------------------

A slice keeps its 64 local bins by 128 Hadamard rows as 8,192 accumulators in
four banks of 1,024 words by 64 bits. Word ``(h, p)`` holds the accumulators of
local bins ``2p`` (bits 31:0) and ``2p + 1`` (bits 63:32) of Hadamard row h, with
h of 7 bits and the bin pair p of 5 bits. Its bank and address are

``bank = p[1:0] ^ g(h)``, ``address = {h, p[4:2]}``

where g is linear over GF(2) with ``g(2**s) = 1`` for even s and 2 for odd s,
that is ``g(h) = {h[1] ^ h[3] ^ h[5], h[0] ^ h[2] ^ h[4] ^ h[6]}``.

Bank properties
~~~~~~~~~~~~~~~

The schedules below rely on five properties of this map.

1. An accumulate row (one h, all p) visits the four banks in rotation. For a
   fixed h, ``p[1:0]`` takes all four values in any four consecutive pairs, and an
   XOR with a constant is a bijection.
2. A transform column (one p, all h) puts 32 words in each bank. g is linear and
   onto, since ``g(1) = 1`` and ``g(2) = 2``, so each of its four values is taken
   by exactly 32 of the 128 rows.
3. Butterfly partners h and ``h ^ 2**s`` lie in different banks, because their
   banks differ by ``g(2**s)``, which is never 0.
4. In every transform cycle the two reads and the two writes of an earlier
   butterfly use four different banks. The partners of pass s occupy one of the
   two bank pairs ``{b, b ^ g(2**s)}``. The loop order makes the pair alternate
   every cycle, and the read-to-write latency L is odd, so the write-backs of
   the butterfly started L cycles earlier always fall in the other pair.
5. Accumulate and readout never put two accesses on one bank in a cycle. They
   handle at most one word every two cycles, reads take the even slot of a
   free-running two-cycle phase and writes take the odd slot, so no cycle holds
   more than one access. A word whose bin pair completes in the wrong phase
   waits one cycle. A fixed latency alone is not enough, because the bank of a
   word changes with the row and the spectrum period is not always 64 cycles.

The bank steering asserts at most one access per bank per cycle, and the
exhaustive address run (Verification) checks all five properties.

Transform
~~~~~~~~~

The transform runs seven passes, s = 0 to 6. Pass s reads words ``(h, p)`` and
``(h ^ 2**s, p)`` with bit s of h clear, forms the sum and the difference of
each lane's accumulators, and writes the sum to h and the difference to
``h ^ 2**s``. With two lanes one word pair is started every cycle, so a pass
takes 2,048 cycles. With one lane each pair is started every second cycle, reads
fall on even cycles and writes on odd ones, and a pass takes 4,096 cycles.

Bit 0 of the pass's cycle counter selects the bank pair. The bit of ``p[1:0]`` that
separates the two pairs (``p[1]`` when ``g(2**s)`` is 1, ``p[0]`` when it is 2) is
set to that counter bit XOR the same bit of ``g(h)``. The remaining counter bits
enumerate the six free bits of h and the other four bits of p. Each word is read
once and written once in a pass, so there is no read-after-write hazard within a
pass. The next pass reads words that this one writes, so the controller drains
the pipeline between passes.

Row 0 must read as zero in pass 0. It holds the previous frame's result at
index 0, which no result row uses (``hout(d)`` is never 0) and the readout
therefore never clears, so the bank steering substitutes zero for it.

Accumulate and readout
~~~~~~~~~~~~~~~~~~~~~~

The accumulate pipeline pairs local bins ``2p`` and ``2p + 1``, reads word
``(hin(d), p)`` in the read slot, adds both bins with saturation and writes the
word back in a later write slot. A word is revisited only by the spectrum of the
same drift row, 127 strobes later, so the pipeline needs no forwarding. Pairing
restarts at ``in_first``.

The readout reads rows ``hout(0)`` to ``hout(126)`` with p from 0 to 31, one word
per two cycles, and sends the low accumulator and then the high one on
``res_data``. It writes zero to each word in the next write slot, after the
word's second accumulator has left, so a finished readout leaves all rows but
row 0 clear.

Clearing
~~~~~~~~

After a slice reset, and after an abort or a BIST run, the controller writes
zero to all 4,096 words, one word per bank per cycle, which takes 1,024 cycles.

Memory BIST
~~~~~~~~~~~

BIST runs only while the slice is idle. The top sends ``ctl_bist`` only when
all slices are ready, and a slice ignores it otherwise. The controller drains
the pipeline first. ``A_MEN`` and ``A_BIST_MEN`` are low in the cycle before and
the cycle after each change of ``A_BIST_EN``, as the macro requires, and an
assertion in the SRAM wrapper checks this. The March test runs on all four
banks at once, each with its own generator and comparator, and the banks are
cleared afterwards.

Cycle budget
------------

The frame bound counts from the last accepted beat of a frame to its last result
beat with ``m_axis_tready`` high. The accumulate pipeline makes one read and one
write per word at two cycles per word, so the input runs at one beat a cycle and
adds only its pipeline depth to the bound.

.. list-table::
   :header-rows: 1

   * - Step
     - Two lanes (cycles)
     - One lane (cycles)
   * - Transform
     - 7 x 2,048 = 14,336
     - 7 x 4,096 = 28,672
   * - Accumulate drain, pass drains and merge latency (estimate)
     - about 150
     - about 150
   * - Readout, 127 x 64 beats
     - 8,128
     - 8,128
   * - Total (estimate)
     - about 22,600
     - about 36,950
   * - Bound
     - 25,000
     - 39,336
   * - Measured, bench workload run
     - 22,576
     - 36,912

Timing
------

Setup is closed at the slow corner (1.08 V, 125 C) with 3% setup uncertainty and
a 5% derate, and hold at the slow and fast corners. The kit's fast SRAM library
is characterized at 1.32 V and -55 C, and it stands in for the macros at the
fast corner of the cells (-40 C).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget and arrangement
   * - SRAM read
     - Clock to ``A_DOUT`` is 7.36 ns, 7.73 ns with the derate. ``9.615 - 0.289 - 7.73 - 0.32 = 1.27`` ns remain for clock skew and wire, after the setup of a scan flop. Each ``A_DOUT`` bit goes straight into a capture register placed within a short fixed distance of its pin, on the macro's own clock branch. Bank selection and the crossbar to the lanes follow in the next cycle.
   * - SRAM address, data and enables
     - Address setup is negative, but ``A_WEN`` and ``A_MEN`` need up to 0.85 ns of setup, and hold on the data pins reaches 1.05 ns. Address, data and enables come from registers beside the macro pins, and the bank select and permuted address are computed one cycle earlier. Hold buffers are expected on these pins.
   * - Butterfly and accumulate
     - One 32-bit addition or subtraction, with saturation for accumulate, from register to register.
   * - Slice ports
     - Both sides of each slice port are registered, so each side gets half the period, 4.8 ns.
   * - Slice to band
     - A pipeline register is placed in the band wherever a wire passes about 1.5 mm.
   * - AHB-Lite, gate and ``pwr_good``
     - Timed straight from their registers in the band, with no register at the north edge. ``gate_strobe`` has ``9.615 - 0.289 - 3.8 = 5.5`` ns, ``gate_pulse`` has ``9.615 - 0.289 - 3.4 = 5.9`` ns and AHB-Lite has ``20 - 0.6 - 10 = 9.4`` ns, against about 1 ns of wire down the channel (estimate).
   * - ``pwr_good`` to the clamps
     - An asynchronous path, bounded by a maximum delay of 9.6 ns.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` and ``sleep``
     - ``shift``
     - Reaches
   * - ``clk``
     - ``clk``
     - 9.615 ns
     - 40 ns
     - The top's core logic and, through one clock gate each, the four slices. The slices have no other clock.
   * - ``hclk``
     - ``hclk``
     - 20 ns
     - 40 ns
     - The AHB-Lite slave and the ``hclk`` half of each crossing. Asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Level
     - Conditions
     - Timed
   * - ``func``
     - both
     - Slices on, ``scan_en`` and ``test_mode`` low, both clocks at speed.
     - Everything.
   * - ``shift``
     - both
     - Slices on, ``scan_en`` and ``test_mode`` high, both clocks at 25 MHz.
     - Scan shift paths and the test inputs.
   * - ``sleep``
     - top
     - Clamp enable and slice resets held by case analysis, both clocks at speed.
     - The always-on logic. The slice clock stays propagated, because a stopped clock would leave the slices' arcs unclocked.

The port resets are ``rst_n`` for ``clk`` and ``hresetn`` for ``hclk``. Both are
asserted asynchronously. ``rst_n`` is released through a two-stage synchronizer,
and the host releases ``hresetn`` synchronously to ``hclk``. The two halves of the command handshake tell
each other of a reset through a live flag each, which the far half reads through
a two-stage synchronizer. The ``hclk`` half is live while it sees the ``clk``
half ready, and after its own reset the ``clk`` half becomes ready only once it
has seen the ``hclk`` half not live. While the far half is not live, a half
clears its toggle at an edge of its own clock. The toggles pass three stages, one
more than the live flags, so a half sees a reset of the far half no later than
the change of the toggle that the reset cleared. A reset of one domain alone
therefore clears both halves of the handshake, no command is repeated or
invented, and no register is loaded from a register that the other domain's
reset clears. The payload is cleared by ``rst_n`` and the read word by
``hresetn``, the resets of the registers that load them. The slice reset is
driven on each slice's ``rst_n`` by the power controller. The minimum lengths
and the effect of each reset alone are given in the interface document (Clocks
and resets). Assertion is asynchronous at every register that a reset clears,
synchronizer stages included, so each is clear well within that length.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - Commands
     - ``hclk``
     - ``clk``
     - Toggle handshake with the payload held stable until acknowledged. The toggles pass three stages, and each half's live flag two.
   * - ``PERIODS`` and ``GATE_WIDTH``
     - ``hclk``
     - ``clk``
     - Copied through the command handshake.
   * - Read data of every register, ``STATUS`` and ``ERROR`` included
     - ``clk``
     - ``hclk``
     - The handshake's acknowledge, with the whole word from one ``clk`` cycle.
   * - ``pwr_good``
     - pin
     - ``clk``
     - Two-stage synchronizer, plus the asynchronous set of the fail flag.
   * - ``rst_n``
     - pin
     - ``clk``
     - Reset synchronizer with asynchronous assertion, and the asynchronous set of the fail flag.
   * - ``hresetn``
     - pin
     - ``hclk``
     - Asynchronous assertion, released synchronously by the host.

There is no other asynchronous input.

Power
-----

Domains
~~~~~~~

``VDD`` feeds the top and ``VDD_SW`` the four slices, and ``VSS`` is common. The
board switches ``VDD_SW``, so the block has no switch cell, and both rails have
the same voltage, so it has no level shifter.

.. list-table::
   :header-rows: 1

   * - Domain
     - Elements
     - Supply
     - States
   * - ``PD_TOP``
     - ``hdm_top`` without the slices
     - ``VDD``, ``VSS``
     - on
   * - ``PD_SLICE``
     - ``u_slice0`` to ``u_slice3``
     - ``VDD_SW``, ``VSS``
     - on, off

The UPF gives each output of ``PD_SLICE`` a clamp-to-zero isolation rule,
powered from ``VDD``, located in the parent and mapped to the clamp instances
of the RTL. The clamps and input holds are ordinary AND2 cells in ``PD_TOP``.
While the slices are off all slice inputs are low, ``clk`` included (its clock
gate is closed) and ``rst_n`` included (asserted). A slice input held high from
``VDD`` would feed the dead rail through the input's antenna diode.

Sequences
~~~~~~~~~

The power controller carries out the sequences of the interface document
(Power). On power-down the clamps rise first, so that nothing from the slices
reaches the top once their rail starts to fall, and the inputs are held low
before the clock gates close and the resets are asserted. On power-up the slice
resets are held and released with the clock running, because their release is
synchronous to the slice clock. The clamps open only after the release, since
the slice outputs are unknown until the reset has acted. ``POWER_DOWN`` is
accepted only when the result FIFO is empty and all credits have returned, so
the slices come back from reset with credits that match the merge.

Power failure
~~~~~~~~~~~~~

A fall of ``pwr_good`` that was not requested sets a fail flag asynchronously.
The flag is ORed into the clamp enable, so the clamps rise at once, even for a
pulse shorter than a clock period, before unknown values from the dying slices
can reach a register in the top. The flag aborts the frame and passes the abort
to the result merge through a synchronizer. The flag is released through five
stages, so its release comes at least one edge after the power controller has
raised its own hold of the clamps on the synchronized flag, and the clamp enable
stays high from the failure on. The controller holds the off state (clamps
raised, clocks stopped, resets asserted) until the host sends ``POWER_UP``.

Grid and IR drop
~~~~~~~~~~~~~~~~

A slice grid has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4 supply
pins, and TopMetal1 straps that are the slice's supply pins. The SRAM pins
``VDD!`` and ``VDDARRAY!`` both connect to ``VDD_SW``. The top has its own grid
from Metal1 to TopMetal1 in the band and the channels, and TopMetal2 straps
across the die that carry ``VDD``, ``VDD_SW`` and ``VSS`` and join the slices'
TopMetal1 straps. Supply enters at TopMetal2 taps, which are the sources for the
drop analysis.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 taps
     - Placed over
   * - ``VDD_SW``
     - 6
     - the slices
   * - ``VDD``
     - 4
     - the band
   * - ``VSS``
     - 6
     - slices and band

TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by side
for more than 50 um (the kit's rule TM2.bR), in straps and rings alike.

The static drop limit is 2% on each rail at 1.25 times the power of all four
slices transforming dense random data. Static drop is proportional to power,
so the limit is 1.6% at the measured power. The two levels' drops add, so the
1.6% is split as 0.8% for the slice grid, from its TopMetal1 pins to its cells
and macros, and 0.8% for the top grid, from the taps to the slices' pins and to
the band's cells. The workload run's power window covers the transform of a
dense random frame in all four slices.

Within a cycle the supply current comes first from the capacitance between
the rails and only then through the grid. In the release 1.3 layout a slice
draws 52.3 mW in the transform window, 43.6 mA at 1.2 V, so each cycle at
104 MHz takes 0.419 nC from ``VDD_SW``. The top's own share of the window's
power is 230.1 - 4 x 52.3 = 20.9 mW, or 0.168 nC a cycle from ``VDD``. The
droop allowed within a cycle is taken as 10% (120 mV), since the slow corner
is characterized at 1.08 V. Holding a whole cycle's charge within it takes
0.419 / 0.12 = 3.49 nF in a slice and 0.168 / 0.12 = 1.40 nF at the top. The
flows' targets, 3.52 nF (``DECAP_TARGET_PF``) and 1.41 nF
(``TOP_DECAP_TARGET_PF``), leave about 1% for the power's change from one
layout to the next, and the decap check of each final layout fails below
them.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed before
detailed routing in the free sites where the current is drawn, and are fixed
there. In the slice these are all rows of the logic region, with the lanes,
the gather and the bank issue and steering logic, and the rows beside the
SRAMs, which hold about 3.08 nF. The rest of the target goes into the bank
bands along the SRAMs' pin edges, as the same share of every free gap there.
The other part of each gap stays free, because the last timing repair adds its
hold buffers at the SRAM inputs in the bands. At the top the decap goes in the
rows over the band from the input distribution to the merge, as the same share
of every gap. Two sites beside every logic cell are left to plain fill, so that
later repairs find room. The capacitance of a cell is estimated from the drawn
gate area of its two transistors and the oxide thickness of the kit's typical
models (2.24 nm n-channel, 1.97 nm p-channel), about 48 fF for
``sg13g2_decap_8`` and 24 fF for ``sg13g2_decap_4``. The estimate leaves out
junction, overlap and wiring capacitance, and the capacitance of the cells and
SRAM arrays that do not switch, which also holds charge. Leakage is the
Liberty's ``cell_leakage_power`` at the typical corner (typ_1p20V_25C) and at
the fast corner (fast_1p32V_m40C), where gate leakage is highest.

The figures below are those of the release 1.3 layouts, from ``make
signoff`` on a clean checkout of commit 4c25751 at ``THREADS=4``, as counted
by ``make slice-check-decap`` and ``make top-check-decap`` after the last
timing repair.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice (``VDD_SW``)
     - Top (``VDD``)
   * - Charge a cycle in the transform window
     - 0.419 nC
     - 0.168 nC
   * - Decap target at 120 mV
     - 3.52 nF
     - 1.41 nF
   * - ``sg13g2_decap_8``, ``sg13g2_decap_4``
     - 72,457 and 1,753
     - 28,106 and 2,653
   * - Decap area
     - 0.933 mm2
     - 0.376 mm2
   * - Decap capacitance (estimate)
     - 3.52 nF
     - 1.41 nF
   * - Droop from one cycle's charge on the decap alone
     - 0.119 V (9.9%)
     - 0.119 V (9.9%)
   * - Added leakage, typical / fast corner
     - 58 / 215 uW
     - 23 / 86 uW

Both levels reach their targets, so a cycle's charge is held within the 10%
allowed on the decap alone. The capacitance of the logic that does not switch
and the grid's current within the cycle are left as margin. The added leakage
is 0.1% of the slice's power in the window at the typical corner, and 0.4% at
the fast one.

Test
----

Scan uses mux-D flip-flops, swapped in after the floorplan and stitched by
location after the first global placement. Each slice has ``SLICE_CHAINS`` (4)
chains on its own scan ports. The top has ``TOP_CLK_CHAINS`` (4) chains of
``clk`` registers and ``TOP_HCLK_CHAINS`` (1) chain of ``hclk`` registers. The
order of the chains on ``scan_in`` and ``scan_out`` is given in the interface
document (Ports).

These rules hold for all chains:

* No chain crosses a power domain or a clock domain.
* No chain ends on the first stage of a synchronizer.
* Every clock gate, the slice clock gates in the top included, takes ``scan_en``
  on its test enable.
* In ``test_mode`` the tester controls every asynchronous reset, the slice
  resets included, and the reset synchronizers are bypassed.
* In ``test_mode`` the clamp wrapper releases all clamps and input holds, so a
  clamp enable register that is itself in a top chain cannot block the slice
  chains while it shifts pattern data.

Shift runs at 25 MHz on both clocks. The slices are on throughout scan test.

Memory BIST is started by the ``BIST`` command over AHB-Lite and read from
``BIST_RESULT``, with one pass or fail bit for each of the 16 macros.

Floorplan
---------

Slice
~~~~~

The SRAM ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` is 784.48 um wide and 336.46 um
tall, with all signal pins on Metal2 along one long edge and its supply pins on
Metal4. It blocks Metal1 to Metal4, so no signal crosses a macro from north to
south. The four macros of a slice stand in a column with the logic region in
its middle. The two above it are placed R0 with their pins down, and the two
below it MX with their pins up. The inner macros face the logic region
directly. Each outer macro faces a pin channel between it and the back of its
inner neighbour, and each bank's address, data and capture registers and its
BIST generator and comparator sit along its own pin edge.

The bus from the logic region to an outer bank's registers passes the inner
macro in the side margins, on the vertical layers Metal2 and Metal4 (0.48 um
pitch). With ``A_BM`` and ``A_BIST_BM`` tied at the macro and the BIST patterns
made beside it, the bus has 145 wires: 10 of address, 64 of write data, 64 of
captured read data, 3 enables and 4 of BIST control. The slice's 82 signal pins
(37 inputs, 45 outputs) are reached from the logic region through the margins
beside the lower macros. Each side margin is sized so that it could carry two
banks' buses and the slice I/O by itself, 372 wires, at 70% of its Metal2 and
Metal4 tracks. This gives ``372 * 0.48 / (2 * 0.7) = 128`` um, rounded to 130 um.
The busiest section, beside the lower inner macro, carries one bus and the
slice I/O, 227 wires, so an even split between the two sides needs less than a
third of this. The reserve covers an uneven split, the turns at the macro
corners and the repeaters. The floorplan script recomputes the margins, the
pin channels and the core height from the synthesized netlist, and reports the
track use of each margin section. The first global routing then confirms it.

Slice utilization is standard cells plus macros over the slice core, and its
target is 53%. The working cell area is the planned slice size at about
22 um2 a cell after repair, and it is recomputed from the first synthesis.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 1.056 mm2
     - 4 x 784.48 x 336.46 um
   * - Cell area (estimate)
     - 0.352 mm2
     - 16,000 x 22 um2
   * - Core area (estimate)
     - 2.656 mm2
     - (1.056 + 0.352) / 0.53
   * - Core width (estimate)
     - 1,045 um
     - 784.48 + 2 x 130
   * - Core height (estimate)
     - 2,545 um
     - 2.656 mm2 / 1,045 um
   * - Outline (estimate)
     - 1,055 x 2,555 um
     - core and a 4.8 um core margin
   * - Height left for the logic region, pin channels and halos (estimate)
     - 1,199 um
     - 2,545 - 4 x 336.46

Die
~~~

The die is a rectangle 1.3 times as wide as it is tall. The four slices stand in
a row across its north side, ``u_slice0`` to ``u_slice3`` from west to east, all
R0, with 40 um channels between them and 20 um between the row and the north,
west and east edges. The top's logic fills a band along the south edge under
the slices.

The trim-fuse keep-out is 350 x 350 um at the southeast corner. It holds no
cells and no routing on any layer below TopMetal2, and it never lies under a
slice. The die height is the larger of the width divided by 1.3 and the slice
height plus 350 um for the keep-out, a result corridor of at least 100 um and
the north margin. Where the second term is larger, the die is widened to keep
1.3:1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (estimate)
     - Derivation
   * - Die width
     - 4,380 um
     - 4 x 1,055 + 3 x 40 + 2 x 20
   * - Height from the aspect ratio
     - 3,369 um
     - 4,380 / 1.3
   * - Height from the keep-out rule
     - 3,025 um
     - 2,555 + 350 + 100 + 20
   * - Die height
     - 3,369 um
     - the larger
   * - Band height
     - 794 um
     - 3,369 - 2,555 - 20
   * - Result corridor
     - 444 um
     - 794 - 350

The result bus has 131 wires, which take about 28 um on Metal3 and Metal5
(0.42 um pitch), so the 100 um minimum leaves room for the merge's output
registers, buffers and grid.

Data flows west to east along the band. The input distribution sits at the west
end beside the spectra pins, the register block and power controller in the
middle, and the result merge at the east end, west of the keep-out. The clamps
and input holds sit in the band under each slice's pin field. The channels
contain rows and the ``VDD`` grid for repeaters, but no registers. The channel
between slices 1 and 2 carries the 91 AHB-Lite, gate and ``pwr_good`` wires
from the north edge to the band, which use 55% of its Metal2 and Metal4 tracks.

Measured outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen once both levels had been routed and signed off, at the
synthesis counts of 6,423 cells a slice and 13,864 at the top, far below
the planned 16,000 and 14,000. The floorplan scripts derive every size from
the synthesized netlist, so the outline below replaces the estimates above.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

The bank buses are 156 wires each, fewer than planned, because the BIST
generator and comparator sit at each bank. The side margins are sized for the
wires that actually pass each section at 35% of its Metal2 and Metal4 tracks,
which gives 81.6 um. The busiest section, beside the lower inner bank, then
uses 35% of its vertical tracks.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Slice core width
     - 947.52 um
     - 784.48 + 2 x 81.6, on the site grid
   * - Slice utilization
     - 53.7%
     - (1.056 mm2 of macros + 0.186 mm2 of placed cells) / 2.314 mm2 of core
   * - Slice outline
     - 957.28 x 2,455.26 um
     - core and its margin
   * - Width by the row of slices
     - 3,988.64 um
     - 4 x 957.28 + 3 x 39.84 + 2 x 20.64
   * - Height from the aspect ratio
     - 3,068.18 um
     - width / 1.3
   * - Height from the keep-out rule
     - 2,929.04 um
     - 2,455.26 + 350 + 100 + margins
   * - Die
     - 3,990.24 x 3,069.36 um
     - the larger height, on the row grid, aspect 1.3000
   * - Band
     - 573.46 um
     - slice row at y = 593.46 um
   * - Result corridor
     - 243.46 um
     - band above the keep-out

The aspect ratio sets the height, so the die is not widened. The channels are
39.84 um, the largest multiple of the site width under 40 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - Spectra (``s_axis_*``), in the band.
   * - East
     - Results (``m_axis_*``), between the keep-out and slice 3.
   * - North
     - AHB-Lite (``hclk``, ``hresetn``, ``ahb_*``), ``gate_strobe``, ``gate_pulse`` and ``pwr_good``, at the channel between slices 1 and 2.
   * - South
     - ``clk`` at the middle, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.

Every signal pin of ``hdm_slice`` is on its south edge, under its side margins.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``hdm_slice``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 and TopMetal1 straps
   * - ``hdm_top``
     - Metal1 to TopMetal1
     - Metal1 to TopMetal1 in the band and channels, TopMetal2 for ``VDD``, ``VDD_SW`` and ``VSS``

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/hdm_model.py``) comes before the RTL. It builds each
spectrum from the real gate history, including the priming period, and inverts
the frame directly with the S-matrix. It also computes the block's own path
(storage at ``hin``, fast Hadamard transform, reading at ``hout``), and checks
that the two agree and equal ``-64 * M`` times the drift spectrum. It also
models saturation, the alignment rules and the abort beat. The bench's
scoreboard follows the model and computes results by the direct inverse, so a
fault in the Hadamard path cannot hide behind a model that shares it.

Bench
~~~~~

The top-level testbench (``tb/hdm_tb.sv``) is written from the interface
document and this one, and checks against its own scoreboard. The slices are tested where they stand. Each run
below is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it shows
   * - ``workload``
     - Sustained dense random frames with spectra at full rate. Results match the model. It prints ``FIGURE spectrum_cycles``, ``frame_cycles``, ``gate_latency_cycles`` and ``butterfly_lanes`` (read from ``CAPABILITY``), and its transform window gives the activity for power.
   * - ``peaks``
     - Sparse drift spectra built from the gate history, M = 1 and M = 3. Every result equals ``-64 * M * x`` exactly.
   * - ``backpressure``
     - Random ``m_axis_tready`` and a stall of a whole frame. Beats are held while not accepted, and the credits keep the slices in step.
   * - ``malformed``
     - Short and long spectra and a missing ``s_axis_tlast`` in mid-frame. ``ERROR.FRAMING`` is set, no packet is sent, alignment returns after a strobe pause, and the next frame is exact.
   * - ``saturation``
     - Full-scale bins over more than 256 kept periods. ``ERROR.SATURATED`` is set and each result matches the model's saturated frame.
   * - ``resets``
     - ``rst_n`` and ``hresetn`` at their minimum length, alone and together, from a random state, in mid-traffic and in every cycle of a handshake. No register changes unless the interface document says it does, and an access in the first cycle after each reset ends has the stated outcome.
   * - ``power``
     - Power-down and power-up through the commands, refusals while not ready, and unrequested falls of ``pwr_good`` in each phase and as short pulses. No output is unknown, the abort beat closes an open packet, ``ERROR.POWER_FAIL`` is set and the next frame is exact.
   * - ``bist``
     - ``BIST`` when ready and refused in each other phase, ``BIST_RESULT``, and an exact frame after BIST.
   * - ``sync``
     - Strobes and spectra running before ``START``, strobe-to-spectrum latencies over the whole stated range, alignment after reset, and ``ERROR.SYNC_LOST`` on an empty or full FIFO. Every drift row lands where it belongs.
   * - ``commands``
     - Every row of the interface document's table of commands that meet, and the register access rules (unmapped, unaligned and sub-word accesses, read-only and write-one-to-clear fields).
   * - ``test_mode``
     - With ``test_mode`` high the synchronized ``rst_n`` releases earlier and after a fixed number of edges, and the host port and registers work as in functional operation.
   * - ``reset_values``
     - From an all-ones register state, every register reads its reset value after ``rst_n`` and ``hresetn``, again after a reset with the slices on, and the power-up after each works.

Every run also reads every register against its reset value from its own
random start, and fails on a gap in a result packet whose ``m_axis_tready``
has been high since its first beat.

A separate fault bench (``tb/hdm_bist_fault_tb.sv``, ``make -f tb/bench.mk
bist-fault``) writes stuck-at and coupling faults into the storage of single
SRAM models between clock edges and expects ``BIST_RESULT`` to name exactly the
faulty macro, with ``PASS`` clear, and a clean BIST afterwards. The main bench
cannot do this, since it must not reach inside the design. The slice's
sign-off plants a comparator that never checks a read and requires the fault
bench to fail on it.

The exhaustive address run drives the slice's address generation alone over
accumulate (spectrum periods 64 to 71, with an idle cycle inserted at every
position), all seven passes, and readout with a
random credit return. It counts 32 words per bank in every column, checks that
butterfly partners never share a bank and that each word is read and written
exactly once per pass, and fails on two accesses to one bank in one cycle.

Sign-off
~~~~~~~~

The sign-off command runs at each level, ``hdm_slice`` first and then
``hdm_top``, in each mode and at the slow, typical and fast corners. It covers
the bench on RTL and netlists, coverage, mutants, equivalence, clock-domain
crossings, setup and hold with extracted parasitics and 5% OCV, port budgets,
clock skew at port registers, slew, capacitance and fanout, placement, routing,
antennas, the grid and static IR drop, and DRC and LVS. The bench figures are
held to the goals in the sign-off limits (spectrum period, lanes, frame bound
and gate latency).

The project's own scripts cover what the command does not judge.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - What it shows
   * - Scan shift simulation
     - A random pattern shifts through each of the 21 chains on the final netlist, with random data in the top chains and ``pwr_good`` low.
   * - Four-state reset run
     - A short simulation in four-state logic in which no control output is unknown once both resets have acted.
   * - Flat timing
     - Static timing of the top netlist with each slice's final netlist and parasitics linked in, in each mode and corner, including the paths inside the slices that the slice's Liberty hides.
   * - Clamp and UPF check
     - On the final netlist, every slice-to-top net passes a clamp whose other input is the clamp enable, every slice input is held, and the UPF's domains, supplies and isolation rules match the netlist's instances.
   * - Power-cycle run
     - An Icarus Verilog run of the final netlist that powers the slices down, forces their outputs unknown, and powers them up again. No top output is unknown and the next frame matches the model.
   * - Final-netlist BIST run
     - Memory BIST passes on all 16 macros in the final netlist.
   * - Floorplan and layout check
     - Utilization, channel widths, aspect ratio, the keep-out and the result corridor, pin edges, macro orientation, chain count, routing layers, TopMetal2 taps and the TM2.bR spacing, on the placed and on the routed design.
