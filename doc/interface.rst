Sharpening stage interface
==========================

The block takes luma on an AXI4-Stream input and returns the sharpened luma on an AXI4-Stream
output, both in core_clk. You program it over AXI4-Lite in axi_clk, which is core_clk divided by
two with rising edges aligned. The settings you write are staged and reach the pixel path only at a
start of frame.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 14 42

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - core_clk
     - in
     - 1
     -
     - Pixel clock, 120 MHz
   * - axi_clk
     - in
     - 1
     -
     - core_clk divided by two, rising edges aligned, same source
   * - core_rst_n
     - in
     - 1
     - async
     - Active low, asserted asynchronously, released through a synchroniser in core_clk
   * - axi_rst_n
     - in
     - 1
     - async
     - Active low, asserted asynchronously, released through a synchroniser in axi_clk
   * - s_axis_luma_tdata
     - in
     - 16
     - core_clk
     - Pixel in bits 11:0, bits 15:12 ignored
   * - s_axis_luma_tvalid
     - in
     - 1
     - core_clk
     -
   * - s_axis_luma_tuser
     - in
     - 1
     - core_clk
     - Start of frame, on the first pixel of row 0
   * - s_axis_luma_tlast
     - in
     - 1
     - core_clk
     - End of line, on pixel W-1
   * - s_axis_luma_tready
     - out
     - 1
     - core_clk
     - High whenever the core domain is out of reset
   * - m_axis_luma_tdata
     - out
     - 16
     - core_clk
     - Pixel in bits 11:0, bits 15:12 low
   * - m_axis_luma_tvalid
     - out
     - 1
     - core_clk
     -
   * - m_axis_luma_tuser
     - out
     - 1
     - core_clk
     - On output pixel (0, 0)
   * - m_axis_luma_tlast
     - out
     - 1
     - core_clk
     - On the last pixel of each line, and on a closing beat
   * - s_axil_awaddr
     - in
     - 12
     - axi_clk
     - Byte address
   * - s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid, s_axil_rready
     - in
     - 1
     - axi_clk
     -
   * - s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid
     - out
     - 1
     - axi_clk
     - Low while the axi_clk domain is in reset
   * - s_axil_wdata
     - in
     - 32
     - axi_clk
     -
   * - s_axil_wstrb
     - in
     - 4
     - axi_clk
     - One bit per byte of wdata
   * - s_axil_bresp, s_axil_rresp
     - out
     - 2
     - axi_clk
     - OKAY (0) or SLVERR (2)
   * - s_axil_araddr
     - in
     - 12
     - axi_clk
     - Byte address
   * - s_axil_rdata
     - out
     - 32
     - axi_clk
     - 0 with SLVERR
   * - test_mode
     - in
     - 1
     - static
     - Low in functional mode. High in test, which bypasses the reset synchronisers
   * - scan_en
     - in
     - 1
     - core_clk
     - Scan shift. Also opens every clock gate
   * - scan_in
     - in
     - 8
     - core_clk
     - One bit per chain
   * - scan_out
     - out
     - 8
     - core_clk
     - One bit per chain, driven once the chains are stitched

The AXI4-Lite port has no PROT signals, and the luma output has no TREADY.

Luma input
----------

A beat is transferred when TVALID and TREADY are both high. TREADY is high whenever the core domain
is out of reset, so the block never applies back-pressure in operation. It is low while core_rst_n
is asserted and until the core synchroniser has released.

A frame is H lines of W pixels, where W is FRAME_SIZE.line_length and H is FRAME_SIZE.frame_height
as copied at the start of that frame. TUSER marks the first pixel of row 0 and TLAST the last pixel
of every line. TVALID may fall inside a line, and such gaps only delay the output. The source must
keep the blanking below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - line_length (W)
     - A multiple of 4 from 16 to 1,920
   * - frame_height (H)
     - 8 to 2,047
   * - Horizontal blanking
     - The first pixel of the next line arrives at least 17 cycles after the previous TLAST, so
       that there are at least 16 idle cycles between them
   * - Vertical blanking
     - The next start of frame arrives at least 2P + 64 cycles after the TLAST of the last line,
       where P is the spacing of the first pixels of the last two lines (the specification,
       section Flush lines)

Note that the block generates two flush lines after the last line of a frame, and a beat that
arrives before they end is dropped. With the vertical blanking above, the flush lines and the
pipeline have finished before the next frame starts, so a copy of new settings cannot reach a
beat of the previous frame. A start of frame that arrives after the flush lines but inside this
margin is accepted, but the last beats of the previous frame may then leave with the new settings.

A beat that breaks the framing is dropped and sets a STATUS error bit. The specification, section
Framing states and errors, gives the full list. In short:

- a line whose TLAST comes early or is missing sets line_error and abandons the frame,
- a line that starts inside the horizontal blanking sets line_error and abandons the frame,
- a start of frame before H lines are complete sets frame_error, abandons the frame and starts the
  next one,
- a beat during the flush lines, or an extra line after them, sets frame_error,
- beats before the first start of frame after a core reset or an abandon are dropped silently.

Luma output
-----------

The output carries output pixel (r, c) for r from 0 to H-1 and c from 0 to W-1, in raster order.
TUSER is set on (0, 0) and TLAST on c = W-1. TDATA bits 15 to 12 are low. There is no TREADY, so
the downstream must take every beat.

With pixels on consecutive cycles and a constant line period P, the output stream is the input
stream delayed by two line periods plus the fixed latency K of the specification, section Latency.
Each output line is then W beats on consecutive cycles, TVALID falls in the cycle after the TLAST
beat, and it stays low until the first beat of the next line. A gap in the input delays the output
pixels that depend on it by the same number of cycles. Throughput is one pixel per cycle, measured
as ``floor(1000 * beats / cycles)`` over each output line from its first beat to its last.

In bypass, or where coherence is below the threshold, the output pixel equals the input pixel, with
the same latency and framing.

When a frame is abandoned, the output pixels whose windows were complete still leave. If an output
line is then open, one closing beat follows the last of them, with TDATA 0, TLAST 1 and TUSER 0.
It leaves K - 2 cycles after the beat that abandons the frame, and so before any beat of the next
frame. The closing beat is not a pixel, so the downstream must not count that line as complete.

AXI4-Lite
---------

The control port is an AXI4-Lite slave with a 12-bit byte address and 32-bit data.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Transfer
     - Protocol as built
   * - Write
     - Accepted when AWVALID and WVALID are both high. AWREADY and WREADY are then high together
       for one cycle. BVALID follows and stays high until BREADY. A master that raises only one of
       AWVALID and WVALID waits until it raises the other
   * - Read
     - ARREADY is high for one cycle when ARVALID is high. RVALID follows and stays high until
       RREADY
   * - Outstanding
     - One write and one read at a time. A new write is not accepted until the previous BVALID has
       been taken, and a new read not until the previous RVALID has been taken. Reads and writes
       are independent and can complete in the same cycle
   * - Response
     - OKAY or SLVERR. The cycle count from request to response is not fixed, so follow the
       handshakes
   * - WSTRB
     - Honoured per byte. A byte whose strobe is low keeps its value
   * - Address
     - Bits 1 and 0 are ignored. An address outside the map answers SLVERR, and a read of it
       returns 0
   * - Stability
     - The block samples AWADDR, WDATA, WSTRB and ARADDR in the cycle before its READY, so
       they must stay stable while VALID waits, as the protocol requires

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 19 17 8 9 12 23

   * - Offset
     - Register
     - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CONTROL
     - bypass
     - 0
     - RW
     - 1
     - Output equals input
   * -
     -
     - update
     - 1
     - RW
     - 0
     - Copy request, cleared at the copy
   * - 0x004
     - FRAME_SIZE
     - line_length
     - 10:0
     - RW
     - 1920
     - W in pixels
   * -
     -
     - frame_height
     - 26:16
     - RW
     - 1080
     - H in lines
   * - 0x008
     - COHERENCE_THRESHOLD
     - threshold
     - 11:0
     - RW
     - 0x080
     - 12-bit fraction of 1.0
   * - 0x00C
     - NOISE_FLOOR
     - noise_floor
     - 15:0
     - RW
     - 16
     - Added to a + c
   * - 0x010
     - TRACE_SCALE
     - trace_scale
     - 4:0
     - RW
     - 12
     - Trace bin shift
   * - 0x014
     - STATUS
     - line_error
     - 0
     - W1C
     - 0
     - A line broke the framing
   * -
     -
     - frame_error
     - 1
     - W1C
     - 0
     - A frame broke the framing
   * -
     -
     - busy
     - 8
     - RO
     - 0
     - A frame, flush or output line is in flight
   * -
     -
     - active_bypass
     - 9
     - RO
     - 1
     - bypass of the shadows
   * -
     -
     - frame_count
     - 31:16
     - RO
     - 0
     - Frames started since core reset, modulo 65536
   * - 0x100 + 4k
     - GAIN0 to GAIN15
     - entry 4k+i
     - 8i+7:8i
     - RW
     - 0
     - Gain, 64 means 1.0

Every bit not listed reads 0 and ignores writes, and so do the RO fields. Writing 1 to a W1C bit
clears it, and writing 0 leaves it. GAIN entry n is used for coherence_bin n / 8 and trace_bin
n mod 8 (see the specification, section Steering, blend, gain and output). The reset values of the
RO fields are those after a core reset, and the others those after an axi reset.

STATUS shows a core event in every read accepted at least the number of core_clk cycles below
after the edge that marks the event. A read accepted earlier can still show the value before it,
depending on the phase of axi_clk.

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - Field and event
     - Counted from the core_clk edge that takes
     - Cycles
   * - line_error or frame_error is set
     - The beat that breaks the framing
     - 4
   * - busy rises, active_bypass and frame_count change
     - The start-of-frame beat
     - 2
   * - busy falls, when no other frame is in flight
     - The last output beat of the frame, or in a frame abandoned in row 2 or later the edge
       K - 2 cycles after the beat that abandons it, whichever is later. A frame abandoned in row 0
       or 1 has no output line, and busy can fall from the abandoning beat on, at the latest at
       that edge
     - 2

Settings and the copy
~~~~~~~~~~~~~~~~~~~~~

CONTROL, FRAME_SIZE, COHERENCE_THRESHOLD, NOISE_FLOOR, TRACE_SCALE and the GAIN table are staging
registers. A value you write there changes nothing in the pixel path until it is copied. To apply
a set:

1. wait until CONTROL.update reads 0,
2. write the settings you want to change,
3. write CONTROL with update set (bypass in the same write),
4. poll CONTROL.update until it reads 0 again, which happens at the next start of frame.

The copy takes place at a start of frame that is accepted (not one that is dropped during the
flush lines). It copies all staging registers, the gain table included, so that frame uses the set
you wrote. The first start of frame after a core reset copies even if update is 0. STATUS
.active_bypass shows the bypass that the pixel path is using, and frame_count shows that a frame
has started.

Refused writes
~~~~~~~~~~~~~~

A refused write answers SLVERR and changes no bit of any register.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Write
     - Condition
   * - Any address outside the map
     - Always
   * - CONTROL, FRAME_SIZE, COHERENCE_THRESHOLD, NOISE_FLOOR, TRACE_SCALE or GAIN
     - update is 1 in the cycle the write is accepted
   * - FRAME_SIZE
     - After the byte merge, line_length is not a multiple of 4 or outside 16 to 1,920, or
       frame_height is below 8

Writes to STATUS are accepted while update is 1. Note that update cannot be withdrawn once set.
Only the copy or an axi reset clears it.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Situation
     - Outcome
   * - A read and a write of one register in the same cycle
     - The read returns the value before the write. A read accepted in a later cycle returns the
       value after the write
   * - A write of 1 to a STATUS error bit near the beat that sets the bit
     - A write accepted up to 3 core_clk cycles after the edge that takes the beat leaves the bit
       set. One accepted 4 or more cycles after that edge clears it
   * - A write to a setting in the cycle in which the copy clears update
     - SLVERR, because update is still 1 in that cycle. Retry after update reads 0
   * - A write (CONTROL included) and an accepted start of frame
     - A write whose handshake is at or before the core_clk edge that takes the start-of-frame beat
       is in that frame's copy. A later write is not, and an update that it sets is copied at the
       next start of frame
   * - A GAIN or other settings write during a frame
     - Changes the staging register only. It applies at the first start of frame after update is
       set
   * - An early start of frame while update is 1
     - The early start of frame takes the copy. Beats of the abandoned frame still in the pipeline
       may be computed with the new settings
   * - An axi reset in the same cycle as a copy
     - The settings of the next frame are undefined. Program the set again and set update
   * - An error event while axi_rst_n is asserted
     - Held in the core until the axi side is out of reset, then shown in STATUS

Resets
------

Each reset is asserted asynchronously and released after two edges of its own clock. A reset of
one domain alone leaves the other domain running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What you see
   * - core_rst_n alone
     - s_axis_luma_tready and m_axis_luma_tvalid are low during the reset and until the core
       synchroniser releases. An output line that is open is cut without TLAST and without a
       closing beat. After the release, beats are dropped silently until a start of frame, which
       copies the staging registers as if update were set. STATUS reads busy 0, active_bypass 1 and
       frame_count 0 until then. The error bits, the staging registers and the AXI4-Lite port are
       not affected, and accesses during the core reset complete normally
   * - axi_rst_n alone
     - Every AXI4-Lite ready and valid output is low during the reset and until the axi
       synchroniser releases, and a transaction in progress is lost. The staging registers return
       to their reset values, update becomes 0, and the STATUS error bits clear. The core keeps its
       shadows, so the frame in progress and later frames are unchanged until you set update again.
       An access presented in the first cycle after the reset ends waits for its ready and then
       completes normally
