Interface
=========

The block is ``hdm_top``. It gates ions into a drift tube with a 127-chip
maximal-length sequence, accumulates one time-of-flight spectrum per extraction
into a frame of 127 drift rows by 256 flight-time bins, and streams out the
Hadamard inverse of that frame along drift time. Everything that can be seen at
the ports and registers is specified here. Internal structure is in the
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 104 MHz (9.615 ns). Every port except the AHB-Lite port and ``pwr_good`` is synchronous to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released inside through a two-stage synchronizer.
   * - ``hclk``
     - in
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - AHB-Lite reset, active low. Asserted asynchronously. Its release must be synchronous to ``hclk``, as the AMBA specification requires.

The minimum length of ``rst_n`` and of ``hresetn`` is 40 ns, which is two
``hclk`` periods and four ``clk`` periods. Both act asynchronously, so every
register that a reset clears is cleared within that time. The far half of each
crossing clears its own state at an edge of its own clock once it has seen the
reset through a synchronizer.

What each reset does alone:

* ``rst_n`` clears the whole ``clk`` domain. An acquisition or a result packet in
  progress is lost, ``m_axis_tvalid`` falls, the power controller returns to the
  off state (clamps raised, slice clocks stopped, slice resets asserted), the
  strobe record FIFO is emptied and the input loses alignment (``SYNC`` = 0). The
  registers ``PERIODS`` and ``GATE_WIDTH`` return to their reset values. The
  AHB-Lite port keeps working: an access whose address phase falls while the
  ``clk`` domain is in reset gets an ERROR response and has no effect. For an
  access that starts in the first eight ``hclk`` cycles after ``rst_n`` rises,
  the order is free: it either gets ERROR and has no effect, or completes with
  OKAY and takes effect. Later accesses complete normally.
* ``hresetn`` clears the AHB-Lite interface and the ``hclk`` half of each
  crossing, and the ``clk`` half of each crossing clears its own state once the
  reset has passed its synchronizer. An access in progress is abandoned. A
  command whose request had not yet reached the ``clk`` domain is lost, and one
  that had reached it has taken effect. No
  command is repeated or invented. Every ``clk``-domain register, the
  acquisition, the result stream and the power state are unaffected. An access
  whose address phase is in the first cycle after ``hresetn`` rises completes
  normally, with wait states until the crossing has left reset.

While ``rst_n`` is low, ``s_axis_tready`` is low and ``m_axis_tvalid`` is low.
While ``hresetn`` is low, ``ahb_readyout`` is high and ``ahb_resp`` is OKAY.

Ports
-----

Spectra (west edge, AXI4-Stream slave, ``clk``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``s_axis_tdata[63:0]``
     - in
     - Four 16-bit unsigned bins a beat. Bits ``16i+15:16i`` of beat ``j`` hold bin ``4j+i``.
   * - ``s_axis_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_tlast``
     - in
     - Last beat of a spectrum (beat 63).
   * - ``s_axis_tready``
     - out
     - High whenever ``rst_n`` is released. The block never stalls the stream.

Results (east edge, AXI4-Stream master, ``clk``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``m_axis_tdata[127:0]``
     - out
     - Four signed 32-bit results a beat. Bits ``32i+31:32i`` of beat ``j`` of row ``d`` hold the result of bin ``4j+i``.
   * - ``m_axis_tvalid``
     - out
     - Beat valid. Once high it stays high, with data and ``m_axis_tlast`` unchanged, until the beat is accepted.
   * - ``m_axis_tlast``
     - out
     - Last beat of a frame, or the abort beat.
   * - ``m_axis_tready``
     - in
     - Backpressure. Any pattern is allowed, including a stall of a whole frame.

AHB-Lite (north edge, ``hclk``, 32-bit slave in a 4 KiB window):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ahb_sel``
     - in
     - HSEL.
   * - ``ahb_addr[11:0]``
     - in
     - HADDR, byte address within the window.
   * - ``ahb_trans[1:0]``
     - in
     - HTRANS. NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_write``
     - in
     - HWRITE.
   * - ``ahb_size[2:0]``
     - in
     - HSIZE. Only word transfers (``3'b010``) are supported.
   * - ``ahb_wdata[31:0]``
     - in
     - HWDATA.
   * - ``ahb_ready``
     - in
     - HREADY from the interconnect.
   * - ``ahb_rdata[31:0]``
     - out
     - HRDATA, valid in the last cycle of a read's data phase with an OKAY response, otherwise zero.
   * - ``ahb_readyout``
     - out
     - HREADYOUT.
   * - ``ahb_resp``
     - out
     - HRESP, 0 for OKAY, 1 for ERROR. ERROR takes the usual two cycles.

Gate and power (north edge):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``gate_strobe``
     - in
     - Extraction strobe from the time-of-flight pulser, ``clk``. A strobe is a rising edge, sampled on ``clk``. Strobes are at least 64 cycles apart.
   * - ``gate_pulse``
     - out
     - Ion gate drive, ``clk``, high while the gate is open.
   * - ``pwr_good``
     - in
     - Power good of the switched slice rail, asynchronous.

Test (south edge):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``test_mode``
     - in
     - Held low in functional operation. High in scan test: the tester controls every asynchronous reset, slice resets included, and every isolation clamp is released. Scan leaves every register in any state, and only the resets restore them, so functional operation after scan test starts with ``scan_en`` and then ``test_mode`` falling while ``rst_n`` and ``hresetn`` are asserted.
   * - ``scan_en``
     - in
     - Scan shift enable, held low in functional operation.
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - Scan chains. Chain ``4s+c`` (0 to 15) is chain ``c`` of slice ``s``. Chains 16 to 19 hold the top's ``clk`` registers and chain 20 its ``hclk`` registers.

Every input, clocks included, is specified for a drive of ``sg13g2_buf_4`` and
every output for a load of 10 fF. Input and output budgets are 3.8 ns outside
the block for the spectra and ``gate_strobe``, 4.3 ns for the results, 3.4 ns for
``gate_pulse`` (the gate driver is adjacent), and 10 ns for AHB-Lite, counted
from the mean clock arrival at the registers.

Operation
---------

Power
~~~~~

After ``rst_n`` the slices are off: their outputs are clamped to zero, every
slice input is held low, their clocks are stopped and their resets asserted.
``STATUS.OFF_SAFE`` is then 1, and the board may switch the slice rail
(``VDD_SW``) off or on. After a ``POWER_UP`` command, ``OFF_SAFE`` stays 1 until
``pwr_good`` has been seen high, so the board may raise the rail after the
command. The board must not switch the rail while ``OFF_SAFE`` is 0. A ``POWER_UP`` command waits for ``pwr_good`` (through a
two-stage synchronizer), starts the slice clocks, holds the slice resets for 16
cycles, releases them and then releases the clamps and input holds.
``STATUS.SLICES_ON`` is then 1. Each slice clears its frame memory (1,024
cycles), after which ``STATUS.READY`` is 1.

A ``POWER_DOWN`` command is accepted only when ``STATUS.READY`` is 1, which
includes an empty result FIFO with every credit returned. It raises the clamps,
holds the slice inputs low, stops the slice clocks and asserts the slice resets,
in that order, and then sets ``STATUS.OFF_SAFE``. Otherwise it is refused.

A fall of ``pwr_good`` while the slices are on, or after ``pwr_good`` has been
seen during a power-up, is a power failure. It raises the clamps at once,
without waiting for a clock edge, even for a pulse shorter than a clock period.
The acquisition in progress is aborted, the gate stops, with ``gate_pulse`` low
from the fourth ``clk`` edge after the fall at the latest, an open result packet
is closed as described under Results, the slices are stopped and reset, and the
power state becomes off. ``ERROR.POWER_FAIL`` is set and the off state is held
until the next ``POWER_UP`` command.

Input alignment
~~~~~~~~~~~~~~~

The stream carries no tag, so each spectrum is matched to its strobe by order. A
strobe record FIFO of 8 entries holds one record for every strobe whose spectrum
has not yet started. Every strobe pushes a record while the input is aligned
(``STATUS.SYNC`` = 1), and the first beat of every spectrum pops one. The
latency from a strobe (the cycle in which ``gate_strobe`` is first high) to the
first accepted beat of its spectrum may be 0 to 448 cycles, and spectra follow
the order of their strobes.

After ``rst_n`` the input is not aligned. It becomes aligned at the first
``clk`` edge that comes at least 513 edges after the edge that first sampled the
last strobe high and whose previous edge had no spectrum in progress. A spectrum
is in progress at an edge if its first beat was accepted at an earlier edge and
the next ``s_axis_tlast`` is accepted at that edge or later, so the discarded
beats that follow a long spectrum's 64th beat count as in progress. Beats accepted
from that edge on, and strobes first sampled after it, are aligned: with no
spectrum in progress, a first beat accepted 513 edges after the last strobe's
sampling edge is aligned, and one accepted 512 edges after it is discarded. The
FIFO is then empty. While the input is not aligned, records are not pushed and
spectra are accepted and discarded, and a spectrum that ends short or long
sets no ``ERROR.FRAMING``.

A spectrum is 64 beats with ``s_axis_tlast`` on the last. A spectrum ends at
``s_axis_tlast`` or after its 64th beat, whichever comes first; if the 64th beat
lacks ``s_axis_tlast``, the beats that follow are discarded up to and including
the next ``s_axis_tlast``. Alignment is lost, ``SYNC`` falls and the acquisition
in progress is aborted, when any of these occurs:

* a spectrum is short or long (``ERROR.FRAMING``);
* a spectrum starts while the FIFO is empty, or a strobe arrives while it is full
  (``ERROR.SYNC_LOST``).

A malformed spectrum's beats up to the point where the error is seen have
reached the slices. Its frame is discarded and cleared, and no result packet is
sent for it. Alignment is regained by the same rule; where a beat loses
alignment, the edge after the one that accepted it counts as the sampling edge
of the last strobe.

Acquisition
~~~~~~~~~~~

A ``START`` command is accepted when ``STATUS.READY`` and ``STATUS.SYNC`` are 1
and ``PERIODS`` is not zero, else refused. It copies ``PERIODS`` (M) and
``GATE_WIDTH`` into working registers; later writes to either take effect at the
next ``START``.

The strobes that follow are numbered n = 0, 1, 2 and so on. Strobe n carries
chip ``a(n)`` of the gate sequence, drift row ``n mod 127`` and a keep flag. The
first 127 strobes (one period) only prime the drift tube; their spectra are
discarded. Strobes 127 to ``127(M+1) - 1`` are kept, and their spectra are
accumulated into the frame. Strobes after that push records that are discarded.

The gate sequence comes from a 7-bit Fibonacci register with
``s(0) = 7'b1111111`` and ``s(n+1) = {s(n)[5:0], s(n)[6] ^ s(n)[5]}``; the chip
is ``a(n) = s(n)[6]``. For a strobe with ``a(n) = 1`` of strobes 0 to
``127(M+1) - 1``, ``gate_pulse`` rises exactly 2 cycles after the clock edge that
first samples ``gate_strobe`` high, and stays high for ``GATE_WIDTH`` cycles
(none if ``GATE_WIDTH`` is 0). A strobe that arrives while a pulse is still high
ends that pulse at the point where its own pulse would start; the pulse of the
new strobe, if its chip is 1, follows without a gap. Outside acquisitions
``gate_pulse`` is low.

Each kept spectrum adds its bins into row ``d`` of the frame:
``F[d][k] = min(F[d][k] + bin_k, 2**24)``, unsigned, so an accumulator never
exceeds 2**24. A sum above 2**24 is a saturation and sets ``ERROR.SATURATED``;
a sum of exactly 2**24 is not.

Once the last beat of the last kept spectrum has been accepted, the frame is
transformed and streamed out. ``STATUS.TRANSFORM`` is then high until the last
result beat has been accepted, ``FRAMES`` counts up, and ``STATUS.READY``
returns.

An ``ABORT`` command during priming or accumulation stops the gate at once,
ending a pulse in progress, discards and clears the frame and returns to ready;
it is refused at other times. An error abort (Input alignment) stops the gate in
the same way.

Results
~~~~~~~

With ``G[w]`` the frame stored at Hadamard index ``w`` (row ``d`` at
``w = s(d)``, and ``G[0] = 0``), the result of row ``d`` and bin ``k`` is the
signed 32-bit value

``R[d][k] = sum over w of (-1)**popcount(hout(d) & w) * G[w][k]``

where ``hout(d)`` is the unique nonzero 7-bit value with
``popcount(hout(d) & s(e)) mod 2 = a((e - d) mod 127)`` for every e.
For a steady drift spectrum ``x[t][k]`` (ions of drift time t strobe periods) and
M kept periods without saturation, the spectrum of strobe n is
``sum over t of a((n - t) mod 127) * x[t][k]``, and ``R[d][k] = -64 * M * x[d][k]``
exactly. The host divides by ``-64 * M``.

A frame is one packet of 127 x 64 = 8,128 beats: rows d = 0 to 126 in order,
beats j = 0 to 63 in each row, ``m_axis_tlast`` on beat 8,127.

In a power failure, beats may still be offered and accepted as usual at the
first three ``clk`` edges after the fall of ``pwr_good``. The beat on offer after
the third edge, if any, stays valid and unchanged until accepted, and no data
beat follows it. If a packet is then open (its first beat offered and its last
beat not accepted), one abort beat follows, with every data bit 1 and
``m_axis_tlast`` high, unless the beat on offer carries ``m_axis_tlast``. A
complete frame is always 8,128 beats, so a shorter packet is an aborted one. The
result path is then empty.

From the last accepted input beat of a frame to its last result beat, with
``m_axis_tready`` held high, takes at most 25,000 cycles with two butterfly lanes
and at most 39,336 with one (``CAPABILITY.LANES``). The block has two lanes, and
a dense frame takes 22,576 cycles.

Memory BIST
~~~~~~~~~~~

A ``BIST`` command is accepted only when ``STATUS.READY`` is 1 and no
acquisition is running, else refused. It runs a March test on all 16 SRAMs
(four per slice), then clears the frame memory. ``STATUS.BIST`` is high
meanwhile. ``BIST_RESULT`` then holds one fail bit per SRAM, ``DONE`` and
``PASS`` until the next ``BIST`` command is accepted. It reads 0 after ``rst_n``
and once the slices go off (``POWER_DOWN`` or a power failure).

Commands that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - ``COMMAND`` written with more than one of bits [4:0] set
     - Refused as a whole, ``ERROR.REFUSED`` set.
   * - ``START``, ``BIST`` or ``POWER_DOWN`` while not ready (slices off, clearing, acquiring, transforming, reading out, running BIST, results or credits outstanding)
     - Refused, ``ERROR.REFUSED`` set, nothing changes.
   * - ``START`` while ``SYNC`` is 0 or ``PERIODS`` is 0
     - Refused, ``ERROR.REFUSED`` set.
   * - ``POWER_UP`` while the slices are on, powering up or powering down
     - Refused, ``ERROR.REFUSED`` set.
   * - ``ABORT`` outside priming and accumulation
     - Refused, ``ERROR.REFUSED`` set.
   * - Write to ``PERIODS`` or ``GATE_WIDTH`` during an acquisition
     - Accepted; used from the next ``START``.
   * - Strobe during a gate pulse
     - See Acquisition.
   * - Power failure during a transform or readout
     - Frame lost, packet closed as under Results, ``ERROR.POWER_FAIL``.
   * - Fall of ``pwr_good`` after ``POWER_DOWN`` has been accepted
     - No power failure; the power-down completes.
   * - Any access while the ``clk`` domain is in reset
     - ERROR response, no effect.

Registers
---------

Word registers at byte offsets in the 4 KiB window. An access to an unmapped
offset, an unaligned address or a size other than a word gets an ERROR response
and has no effect. Writes to read-only registers are ignored with OKAY.
Reserved bits read 0. Every register is in the ``clk`` domain: ``rst_n`` resets
them all and ``hresetn`` alone resets none, ``ERROR``, ``PERIODS`` and
``GATE_WIDTH`` included. A read returns the whole register as it was in one
``clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48444D01
     - Block identifier.
   * - 0x004
     - ``CAPABILITY``
     - RO
     - see fields
     - [1:0] ``LANES`` (butterfly lanes per slice, 1 or 2) = 2, [7:4] ``SLICES`` = 4, [15:8] ``RECORDS`` = 8 (strobe record FIFO depth). The register reads 0x00000842.
   * - 0x008
     - ``COMMAND``
     - WO, reads 0
     - 0
     - [0] ``START``, [1] ``ABORT``, [2] ``BIST``, [3] ``POWER_UP``, [4] ``POWER_DOWN``. Writing 1 to a bit sends its command. Bits [31:5] are ignored, so a write with none of bits [4:0] set does nothing.
   * - 0x00C
     - ``PERIODS``
     - RW
     - 1
     - [15:0] kept periods M.
   * - 0x010
     - ``GATE_WIDTH``
     - RW
     - 8
     - [5:0] gate pulse width in cycles.
   * - 0x014
     - ``STATUS``
     - RO
     - 0x2
     - [0] ``SLICES_ON``, [1] ``OFF_SAFE``, [2] ``SYNC``, [3] ``PRIMING`` (from ``START`` until strobe 126 has been sampled), [4] ``ACQUIRING`` (from then until ``TRANSFORM`` rises), [5] ``TRANSFORM`` (transform and readout), [6] ``BIST``, [7] ``READY``.
   * - 0x018
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``FRAMING``, [1] ``SYNC_LOST``, [2] ``REFUSED``, [3] ``POWER_FAIL``, [4] ``SATURATED``. An event that meets a write of 1 to its bit leaves the bit set.
   * - 0x01C
     - ``BIST_RESULT``
     - RO
     - 0
     - [15:0] ``FAIL`` (bit ``4s+b`` for bank b of slice s), [16] ``DONE``, [17] ``PASS``.
   * - 0x020
     - ``FRAMES``
     - RO
     - 0
     - [15:0] frames completed since ``rst_n``. A frame whose last beat is accepted after the fall of ``pwr_good`` in a power failure may or may not be counted.

``READY`` is ``SLICES_ON`` with every slice cleared and idle, no acquisition,
transform, readout or BIST running, the result FIFO empty and every credit
returned.
