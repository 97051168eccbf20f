Sharpening stage specification
==============================

The sharpening stage sits in the luma path of the camera ISP. It estimates the local orientation
and coherence of the image from a smoothed gradient tensor, steers a second-derivative detail term
along that orientation, blends it with an isotropic difference of Gaussians by coherence, and adds
the result back to each pixel with a gain taken from a register table. It handles one pixel per
cycle at 120 MHz (120 Mpx/s) on lines of up to 1,920 pixels.

The block ``sharpen`` is one flat level on IHP SG13G2 with six RM_IHPSG13_1P_512x64_c2_bm_bist
macros and about 32,000 standard cells. Chroma does not pass through the block. The neighbouring
color pipe delays it by the block's latency, which is fixed for that reason (see Latency).

The Python model in ``model/`` is the reference for all widths, coefficients and rounding points,
and the RTL is bit-exact to it.

Interfaces
----------

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 40

   * - Interface
     - Ports
     - Clock
     - Use
   * - Luma input
     - ``s_axis_luma_*``
     - core_clk
     - AXI4-Stream, 12-bit pixels in 16-bit TDATA, TUSER start of frame, TLAST end of line
   * - Luma output
     - ``m_axis_luma_*``
     - core_clk
     - The same format, with no TREADY
   * - Control
     - ``s_axil_*``
     - axi_clk
     - AXI4-Lite, 12-bit address, 32-bit data
   * - Clocks and resets
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``
     -
     - Resets are asserted asynchronously, active low
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - core_clk
     - Scan shift and the reset bypass

The interface specification gives the ports, the stream and bus protocols, and the register map in
full.

The parameter ``EIGEN_BITS`` (E below) sets the precision of the eigen unit. The block is built at
12, the width that comes nearest the planned cell count, and 8 to 12 are legal. It moves the size of the block more than any other choice, and it changes
neither the latency nor any port.

Data flow
---------

Pixels arrive one per cycle within a line. For the incoming column x of row y, the block forms a
column of five vertically adjacent pixels from the incoming pixel and the four luma line-store
macros (rows y-1 to y-4). All filters are separable and work on this column first, so the block
keeps a few five-deep horizontal shift registers of column results instead of a 5x5 window
register array with its wide fan-out.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - Top
     - ``sharpen``
     - Instantiates the units, the two reset synchronisers and the activity clock gate
   * - Control
     - ``control_regs``
     - AXI4-Lite slave, staging registers, copy handshake, STATUS, and the core shadows of the
       settings
   * - Stream input
     - ``stream_in``
     - Port register, pixel and line counters, framing checks, state machine, flush timing,
       abandon and window flags
   * - Luma line store
     - ``line_store``
     - The L0 to L3 cascade with row clamping
   * - Pixel datapath
     - ``pixel_path``
     - Contains the six units below
   * - Column filters
     - ``column_filter``
     - Vertical passes on the five-pixel column
   * - Gradient and tensor
     - ``gradient_tensor``
     - Sobel gradients, rounding, products and 3x3 smoothing, with the gradient store
       ``gradient_store`` (G0, G1)
   * - Filter bank
     - ``filter_bank``
     - Horizontal passes, DoG and basis, and the matched delay that waits for the eigen result
   * - Eigen unit
     - ``eigen``
     - Double-angle cosine and sine, coherence and trace
   * - Steering and blend
     - ``steer_blend``
     - Steering, blend, threshold compare and operand isolation
   * - Gain and output
     - ``gain_output``
     - Gain lookup, rounding, clamp, output register, framing flags, closing beat and ``busy``
   * - Wrappers
     - ``sram_512x64``, ``clock_gate``, ``reset_sync``
     - Memory macro, clock-gate cell and reset synchroniser

The luma store is a cascade. Within each four-pixel word slot, macro Lk is read (row y-1-k) and
then written with the word that Lk-1 held (row y-k), and L0 is written with the gathered input
word. Each macro therefore takes one read and one write every four pixels, and the row order at
the window stays fixed. The word of the next line's column 0 is read during the horizontal
blanking. The gradient store works the same way with two macros. ``gradient_tensor`` writes
gradient row y-1 at column x-1 and reads rows y-2 and y-3 at the same column.

The filter bank and the gradient path run side by side on the same columns. The filter bank
results wait in the matched delay until the eigen unit has turned the tensor of the same pixel into
orientation and coherence. Steering, blend and gain then follow in one pipeline to the output
register.

Window interface
~~~~~~~~~~~~~~~~

``stream_in`` and ``line_store`` present one column per cycle to ``pixel_path``. All signals are
valid in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``win_shift``
     - Column x (0 to W+1) of row y is presented, as a pixel or as a flush cycle
   * - ``win_col[59:0]``
     - ``[12k +: 12]`` holds p(y-4+k, x), k = 0 at the top, rows clamped to the frame. Don't care
       at flush columns
   * - ``win_first``
     - x = 0
   * - ``win_flush``
     - x >= W. The datapath replicates the last real column
   * - ``win_flush2``
     - x = W+1
   * - ``win_grad_top``
     - Gradient row y-3 is above the frame
   * - ``win_grad_bottom``
     - Gradient row y-1 is below the frame
   * - ``win_out_valid``
     - Output pixel (y-2, x-2) exists
   * - ``win_out_sof``, ``win_out_eol``
     - That pixel is (0, 0), or the last of its line
   * - ``win_abandon``
     - One-cycle marker behind the last column of an abandoned frame, never with ``win_shift``

Arithmetic
----------

Notation
~~~~~~~~

sN and uN are signed and unsigned N-bit values. The frame is W by H (W = line_length,
H = frame_height), and p(y, x) is the input pixel in row y (0 at the top) and column x.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Function
     - Definition
   * - ``rnd(x, s)``
     - ``floor((x + 2^(s-1)) / 2^s)`` for s > 0, and x for s = 0. Halves round up, toward plus
       infinity, for negative x too
   * - ``sat(x, lo, hi)``
     - x clamped to [lo, hi]. ``sat(x, s16)`` clamps to [-32768, 32767]
   * - ``rdiv(n, m)``
     - ``floor((2n + m) / (2m))`` for n >= 0 and m > 0, division rounded half up
   * - ``isqrt_r(q)``
     - ``r + (1 if q - r*r > r else 0)`` with ``r = floor(sqrt(q))``, square root rounded half up

Coordinates outside the frame clamp to the nearest edge, p(y, x) = p(clamp(y, 0, H-1),
clamp(x, 0, W-1)). The gradient field clamps the same way. Every narrowing rounds half up and then
saturates, and nothing wraps.

Column filters
~~~~~~~~~~~~~~

For column x around centre row r, v_k = p(r-2+k, x) for k = 0 (top) to 4 (bottom).

.. list-table::
   :header-rows: 1
   :widths: 20 40 20

   * - Result
     - Taps on v0 to v4
     - Format
   * - Wc (wide Gaussian)
     - 1 4 6 4 1
     - u16
   * - Nc (narrow Gaussian)
     - 0 1 2 1 0
     - u14
   * - D1c (first derivative)
     - -1 -2 0 2 1
     - s16
   * - D2c (second derivative)
     - 1 0 -2 0 1
     - s15

Filter bank
~~~~~~~~~~~

At pixel (r, c) the horizontal passes run over the column results of columns c-2 to c+2.

.. list-table::
   :header-rows: 1
   :widths: 20 25 30

   * - Sum
     - Column input
     - Taps over c-2 to c+2
   * - Wsum
     - Wc
     - 1 4 6 4 1
   * - Nsum
     - Nc
     - 0 1 2 1 0
   * - Gxx
     - Wc
     - 1 0 -2 0 1
   * - Gyy
     - D2c
     - 1 4 6 4 1
   * - Gxy
     - D1c
     - -1 -2 0 2 1

.. list-table::
   :header-rows: 1
   :widths: 20 50 15

   * - Output
     - Value
     - Format
   * - DoG
     - ``sat(rnd(16 Nsum - Wsum, 6), s16)``
     - s16
   * - B0
     - ``sat(rnd(-(Gxx + Gyy), 7), s16)``
     - s16
   * - B1
     - ``sat(rnd(-(Gxx - Gyy), 7), s16)``
     - s16
   * - B2
     - ``sat(rnd(-Gxy, 6), s16)``
     - s16
   * - centre
     - p(r, c)
     - u12

The four outputs are in units of a quarter luma step, and no other scale factor appears later. The
signs make a bright line give a positive detail. The shifts of the basis are chosen so that on a
straight vertical or horizontal edge at coherence 1 the steered term equals the DoG (a step of 64
gives DoG -16 and B0 + B1 = -16), so the blend only changes the direction of the detail, not its
scale.

Gradient and tensor
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Value
     - Definition
     - Range
   * - Sv(x)
     - ``p(r-1, x) + 2 p(r, x) + p(r+1, x)``
     -
   * - Dv(x)
     - ``p(r+1, x) - p(r-1, x)``
     -
   * - Ix
     - ``Sv(c+1) - Sv(c-1)``
     - [-16380, 16380]
   * - Iy
     - ``Dv(c-1) + 2 Dv(c) + Dv(c+1)``
     - [-16380, 16380]
   * - gx, gy
     - ``sat(rnd(Ix, 7), -128, 127)``, and the same for Iy
     - s8
   * - a
     - ``sum w gx^2``
     - u19
   * - b
     - ``sum w gx gy``
     - s20
   * - c
     - ``sum w gy^2``
     - u19

The tensor sums run over the gradients of rows r-1 to r+1 and columns c-1 to c+1, with w the outer
product of [1 2 1] and [1 2 1].

Eigen unit
~~~~~~~~~~

The unit takes the tensor of one pixel per cycle and returns its results exactly 22 cycles later
for every E from 8 to 12. It contains two squarers (dn^2, en^2), one square root, two reciprocals
(inv_r, inv_t) and three multipliers (dn inv_r, en inv_r, rn inv_t).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Rule
   * - Inputs
     - d = a - c (s20), e = 2b (s21), t = a + c + NOISE_FLOOR (u21), trace = a + c (u20)
   * - Zero tensor
     - m = max(\|d\|, \|e\|). If m = 0, cos = sin = coh = 0 and the steps below are skipped
   * - Normalise
     - L is the bit length of m and sh = L - E, which may be negative. For sh > 0,
       dn = rnd(d, sh) and en = rnd(e, sh). Otherwise d and e are shifted left by -sh.
       \|dn\| and \|en\| are at most 2^E
   * - Radius
     - q = dn^2 + en^2 and rn = isqrt_r(q), which lies between 2^(E-1) and about 1.42 * 2^E
   * - Direction
     - inv_r = rdiv(2^(2E+1), rn). cos = sat(rnd(dn * inv_r, E+2), -(2^(E-1) - 1), 2^(E-1) - 1),
       and sin in the same way from en
   * - Total
     - If t = 0, coh = 0. Otherwise Lt is the bit length of t and st = Lt - E. tn = rnd(t, st) for
       st > 0, and t shifted left by -st otherwise. inv_t = rdiv(2^(2E+1), tn)
   * - Coherence
     - coh = sat(rnd(rn * inv_t, E + 1 + st - sh), 0, 2^E - 1)

cos and sin are signed fractions with E-1 fraction bits, and coh is an unsigned fraction with E
fraction bits. The coherence shift is at least 1 because the radius never exceeds t. A shift wider
than the product gives 0, as the rounding rule implies. The saturations matter because cos or sin
reaches 1.0 on any straight vertical or diagonal edge, and coherence rounds to 1.0 on the
strongest edges.

Steering, blend, gain and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Value
     - Rule
     - Format
   * - steered
     - ``sat(B0 + rnd(cos * B1, E-1) + rnd(sin * B2, E-1), s16)``
     - s16
   * - diff
     - ``steered - DoG``
     - s17
   * - detail
     - ``sat(DoG + rnd(coh * diff, E), s16)``
     - s16
   * - coh12
     - coh shifted left by 12 - E
     - u12
   * - sharpen
     - bypass = 0 and coh12 >= COHERENCE_THRESHOLD
     - 1 bit
   * - coherence_bin
     - coh shifted right by E - 3
     - 0 to 7
   * - trace_bin
     - ``min(7, trace >> TRACE_SCALE)``
     - 0 to 7
   * - gain
     - GAIN entry coherence_bin * 8 + trace_bin, where 64 means a gain of 1.0
     - u8
   * - out
     - ``clamp(centre + rnd(gain * detail, 8), 0, 4095)`` if sharpen, otherwise centre
     - u12

The threshold is a 12-bit fraction whatever E is, so a programmed value means the same coherence at
every E.

Stream timing
-------------

Window and output
~~~~~~~~~~~~~~~~~

A beat with TUSER starts a frame at row 0, and each following beat is pixel x of row y. Right after
the TLAST of each line, the block generates two column flush cycles (x = W and x = W+1) on
consecutive cycles. They complete the windows of the last two columns.

Output pixel (r, c) exists for r from 0 to H-1 and c from 0 to W-1. It is computed when column c+2
of row r+2 is presented, as a pixel or as the flush cycle that stands for it. TUSER is set on
pixel (0, 0) and TLAST on c = W-1.

Flush lines
~~~~~~~~~~~

The last two output rows need input rows H and H+1, which do not exist. After the TLAST of row H-1
the block generates two flush lines itself, each of W+2 consecutive cycles. S(y) is the cycle of
the first pixel of row y, T(y) the cycle of its TLAST, and P = S(H-1) - S(H-2) the measured line
period.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Flush line
     - First cycle
   * - 1 (row H)
     - ``max(S(H-1) + P, T(H-1) + 17)``
   * - 2 (row H+1)
     - First cycle of flush line 1, plus P

The second term of the maximum keeps flush line 1 at least 16 idle cycles after the last TLAST when
gaps have stretched the last line, so that the line store has its blanking for the read-ahead.
The period counter saturates at 65,535 cycles, so P must not exceed that (a 1080p30 line is about
3,700 cycles at 120 MHz). A longer period gives flush lines at 65,535-cycle spacing.

Latency
~~~~~~~

Output pixel (r, c) leaves K - 2 cycles after input pixel (r+2, c+2) arrives at the port, or after
the flush cycle that stands for it. With pixels on consecutive cycles and a constant line period P,
which is how the camera sends them, the output stream is the input stream delayed by 2P + K. K is
at most 48 cycles, the same in all frames, and independent of E and of the settings.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Cycles, planned
     - Cycles, built
   * - Input register, line-store look-ahead and the wait for column c+2
     - 3
     - 6
   * - Window register, column filters, Sobel column sums
     - 2
     - 2
   * - Horizontal sums, gradient rounding, gradient store rows
     - 3
     - 2
   * - Products and tensor smoothing
     - 3
     - 3
   * - Eigen unit
     - 16
     - 22
   * - Threshold compare and steering
     - 5
     - 5
   * - Blend, detail and gain lookup
     - (above)
     - 4
   * - Gain product and output register
     - 4
     - 3
   * - K
     - 36
     - 47

The filter bank runs beside the gradient path and is not in the sum. The built K of 47 cycles is
the figure that the workload run of the testbench prints and checks on every beat. The eigen unit,
the blend and the gain product are six, two and one cycles deeper than planned, because routed
layouts missed the period in their reciprocal steps, squarers, orientation products and
multipliers. That leaves one cycle of the 48-cycle limit.

Gaps
~~~~

TVALID may fall inside a line. A gap delays the output of the affected pixels by the same number of
cycles and changes no value. Registers that hold state across a gap (horizontal shift registers,
line counters and accumulators) load only on a valid column, so a gap cannot shift or add a
column twice.

Framing states and errors
~~~~~~~~~~~~~~~~~~~~~~~~~

The input side has four states.

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 32

   * - State
     - Entered
     - Beat with TUSER
     - Other beats
   * - WAIT_SOF
     - After a core reset or an abandon
     - Starts a frame
     - Dropped silently
   * - FRAME
     - At a start of frame
     - Early start of frame (see below)
     - Pixel x of row y, checked
   * - FLUSH
     - At the TLAST of row H-1
     - Dropped, frame_error
     - Dropped, frame_error
   * - DONE
     - After the last cycle of flush line 2
     - Starts a frame
     - Dropped, frame_error (extra line)

Cycles are counted at the input port. A beat that arrives in the last cycle of flush line 2 is
still in FLUSH. The flush lines always complete, whatever arrives during them, and so do the two
column flush cycles after an accepted TLAST, even when the next beat abandons the frame.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Condition in FRAME
     - Action
     - STATUS bit
   * - TLAST before pixel W-1, or no TLAST on pixel W-1
     - Beat dropped, frame abandoned
     - line_error
   * - First pixel of a line other than row 0 at or before T + 16, where T is the previous TLAST
     - Beat dropped, frame abandoned
     - line_error
   * - TUSER before H lines are complete, whatever its blanking
     - Frame abandoned, and the beat starts the next frame as row 0
     - frame_error

A beat that starts a frame is then checked as pixel 0 of row 0. If it carries TLAST, it is dropped,
line_error is set and the new frame is abandoned, after its copy of the settings and its count in
frame_count. A source that stops in the middle of a line is not timed out, and the frame waits
until the next beat.

When a frame is abandoned, line-store writes stop, the pipeline drains, and the input side drops
all beats until the next start of frame. Output rows whose input row r+2 completed, with its column
flush cycles, leave whole. If the abandoned input row y (y >= 2) had n >= 3 pixels accepted, output
row y-2 has its first n-2 beats and then one closing beat with TDATA 0, TLAST 1 and TUSER 0.
The closing beat leaves as if the beat that abandons the frame were pixel n of row y, K - 2 cycles
after it. Otherwise there is no closing beat. A downstream with no back-pressure therefore never
merges two lines. The closing beat is needed because the source can stop in the middle of a line,
long before the event that abandons the frame.

Control and settings
--------------------

The AXI4-Lite registers are staging registers in the axi_clk domain. The core works only from
core_clk shadow copies of the settings, the gain table included. At each start of frame that is
accepted (not one dropped during the flush lines), the core copies all staging registers into the
shadows if CONTROL.update is set, or if it is the first start of frame after a core reset. The copy
clears update, so a frame does not use a mix of old and new settings, and you can program a whole
set at leisure. The exception is the first frame after a core reset, which takes whatever is
staged, a half-written set included. Set update once the set is complete, and it applies whole at
the next start of frame. While update is set, the settings cannot be written.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Offset
     - Register
     - Use
   * - 0x000
     - CONTROL
     - bypass and the copy request
   * - 0x004
     - FRAME_SIZE
     - line_length and frame_height
   * - 0x008
     - COHERENCE_THRESHOLD
     - Lowest coh12 that is sharpened
   * - 0x00C
     - NOISE_FLOOR
     - Added to the coherence denominator
   * - 0x010
     - TRACE_SCALE
     - Shift of the trace bin
   * - 0x014
     - STATUS
     - Error bits, busy, active bypass and frame count
   * - 0x100 to 0x13C
     - GAIN0 to GAIN15
     - The 64-entry gain table

The interface specification, section Registers, gives each field, its reset value and access type,
and the outcome wherever two requests meet.

The copy request crosses to the core as a level through a handshake. The core sets a sticky
``copied`` flop at the copy, the axi side clears update when it sees ``copied``, and the core clears
``copied`` when it sees update low. Core events that the axi side must see (the error bits) are held
in sticky core flops until the axi side has taken them. Both clocks come from one source, so these
paths are timed as synchronous and need no synchronisers.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchroniser (``reset_sync``)
in its own domain. With test_mode high, the synchroniser is bypassed and the port drives the reset
directly, so that scan capture controls it. Data registers with no functional need for a reset have
none.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Reset
     - Clears
     - Keeps
   * - core_rst_n
     - Input state (WAIT_SOF), the valid flags of the pipeline (beats in flight are lost), the
       shadows, ``copied``, frame_count, error events not yet taken by the axi side
     - Staging registers, STATUS error bits. Line-store contents are lost and don't matter, because
       the next frame starts at row 0
   * - axi_rst_n
     - Staging registers (update included), STATUS error bits, AXI channel state
     - Shadows, the whole core, frames in progress

Neither reset changes the state of the other domain. The interface specification, section Resets,
says what you see at the ports.

Clocks, clock gating and operand isolation
------------------------------------------

core_clk runs at 120 MHz. axi_clk is core_clk divided by two outside the block, from the same source
with rising edges aligned. Paths between them are timed as synchronous paths.

Both clocks are distributed by one designed tree for each clock, described in section Clock tree.
axi_clk reaches its registers through the same stages as core_clk, so the two insertion delays
match without delay cells. Each SRAM clock pin shares a leaf buffer with landing registers of its
macro.

Clock gating
~~~~~~~~~~~~

Clock gates are explicit in the RTL, behind the ``clock_gate`` wrapper around sg13g2_slgcp_1 with
SCE on scan_en.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Gate
     - Enable
   * - Activity gate (``unit_clk``)
     - Cuts ``pixel_path``, both line stores and most of ``stream_in`` whenever no line is in
       flight, in horizontal blanking as well as between frames. The enable is registered beside
       the gate and rises on any valid beat at the input pins, so the gate is open at the edge that
       processes the beat that the port register has taken. It falls only after the last beat of
       a line has left the output register and every stage valid, line-store access and
       gradient-store read-ahead of the line is done. Within a line, and through the two flush
       lines, it stays open. The input port register, the blanking counter and the line timer
       of ``stream_in`` run on the free clock, because they must count through blanking
   * - Pipeline stage
     - The stage's incoming valid. The register loads on that valid
   * - State held across gaps
     - The incoming valid column only. This covers horizontal shift registers, line counters and
       accumulators
   * - SRAM wrapper
     - Access in this cycle, or a read in the previous cycle. The macro clock and its 64-bit landing
       register share the gate, and the landing register has no load-enable mux
   * - Staging registers
     - The register's own write enable (axi_clk)
   * - Shadow registers
     - The copy

The valid, TUSER, TLAST and abandon flags of each stage run on the free clock with a reset, so no
stage can freeze with its valid set. At least 90% of the flops must sit behind a gate.

The gating is checked on the RTL from the ports and the gated clocks, in the idle, partial and
gaps runs. An output beat belongs to the rising edge that launched it, and an input beat to the
edge that takes it.

- The activity gate passes no edge from the release of core_rst_n until the edge that takes the
  first input beat.
- After every output beat with TLAST, the activity gate passes no edge from the 16th edge after
  that beat through the edge that takes the next input beat. This holds when the input was
  between lines as the TLAST beat left and no output beat leaves before the next input beat,
  which leaves out the two flush lines. The RTL closes the gate from the third edge after the
  TLAST beat, so the bound leaves 13 edges of margin.
- An SRAM wrapper gate passes an edge exactly when A_MEN is high at that edge, or when A_MEN and
  A_REN were both high at the previous edge.

Operand isolation
~~~~~~~~~~~~~~~~~

The input registers of the two steering multipliers, the blend multiplier and the gain multiplier
load only when the pixel is valid and sharpen is true. The threshold compare is registered one stage
before those registers so that the enable arrives early at their gates. On a noisy flat frame below
the threshold, the toggle rate at these inputs must be at most 10% of that on the textured workload.

Clock tree
----------

The clock tree is built by the clock-tree stage of the flow from the placed design. It replaces
the tree builder of the flow, which on this strip gave 3.8 ns of insertion delay at the slow corner
and 3,928 cells (run 019), mostly sg13g2_buf_16 wire buffers every 100 um. This section is the plan
that the runs are read against. Trial figures are from run 020, which built the tree on run 019's
placed design and judged it at the clock-tree stage with placement estimates.

Sinks
~~~~~

The core is divided into eight columns of 455.8 um along the strip, one for each tap of the trunk.
Every axi_clk register lies in the two west columns. The table counts the sinks of the placed
design (run 019).

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Column
     - x in the core (um)
     - core_clk registers
     - axi_clk registers
     - core_clk gates
     - SRAM clock pins
   * - 0
     - 0 to 456
     - 539
     - 639
     - 0
     - 0
   * - 1
     - 456 to 912
     - 931
     - 31
     - 16
     - 0
   * - 2
     - 912 to 1,367
     - 1,199
     - 0
     - 4
     - 2
   * - 3
     - 1,367 to 1,823
     - 1,090
     - 0
     - 6
     - 2
   * - 4
     - 1,823 to 2,279
     - 1,735
     - 0
     - 36
     - 0
   * - 5
     - 2,279 to 2,735
     - 1,609
     - 0
     - 37
     - 2
   * - 6
     - 2,735 to 3,190
     - 1,110
     - 0
     - 13
     - 0
   * - 7
     - 3,190 to 3,646
     - 84
     - 0
     - 0
     - 0

core_clk has three unit gates, which take the clock straight from the port: the activity gate,
the shadow-register gate and the status-counter gate. The 109 leaf gates of core_clk and the 72
gates of axi_clk drive registers only. A leaf gate has 1 to 234 registers, and many spread far
along the strip (an eigen gate of 213 registers spans 1.6 mm). 276 core_clk registers and 12
axi_clk registers run on the free clock.

Rules
~~~~~

- Every clock net drives at most eight pins, which is the fanout limit of the cell library and
  holds on clock nets too.
- The slew at a register clock pin must not exceed 150 ps at the typical corner. The flow aims at
  135 ps.
- At every corner the registers on port paths must lie within 500 ps of the mean arrival of their
  clock, so the luma input registers in column 0 and the luma output registers in column 7 must
  arrive together.
- Each SRAM clock pin and landing registers of its macro share one leaf buffer, because the read
  path has only about 0.5 ns of margin after clock effects (section Landing margin).
- In shift mode the same two trees carry the test clock from both ports. The lockup latch of chain
  7 allows 23 ns of skew between them, so shift adds no rule for the tree, and its hold paths are
  repaired like functional ones.

Cells and wire
~~~~~~~~~~~~~~

The table below gives one segment of a repeated chain at the slow corner, for each candidate cell
on Metal4 and Metal5. The extraction of the flow gives every width the resistance of the minimum
width, so the wide rows credit a non-default rule with resistance that sign-off will not see.

.. include:: clock_buffers.rst

A chain of sg13g2_inv_16 with one cell every 460 um needs 240 ps for 920 um, against 287 ps for one
sg13g2_buf_16 segment of 920 um and 364 ps for two sg13g2_buf_16 segments of 460 um, and its slew
stays near 110 ps. The trunk therefore uses sg13g2_inv_16 at most 500 um apart. The trunk is not
given a non-default rule, because extraction would not credit the width. The router takes its
layers, and its segments are long enough that Metal4 and Metal5 carry most of them.

Structure
~~~~~~~~~

Every register sits behind the same sequence of cells.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Stage
     - Cell
     - Placement and load
   * - Root
     - sg13g2_buf_16
     - At the clock port, one for each clock
   * - Pre-trunk
     - 4 x sg13g2_inv_16
     - From the west edge to the middle of the strip along the middle of the channel (y = 459 um)
   * - Trunk
     - 4 x sg13g2_inv_16
     - A balanced binary tree from the middle to the eight column centres, at most 500 um a
       segment, so every tap lies behind the same cells and wire
   * - Unit gate
     - sg13g2_slgcp_1, or sg13g2_buf_1 as a stand-in
     - A copy of each unit gate in each column that has its loads, at the centroid of those
       loads. The free registers of a column hang on a stand-in buffer
   * - First fan-out
     - sg13g2_buf_16
     - One behind each unit gate or stand-in, at most eight loads
   * - Second fan-out
     - sg13g2_buf_8
     - At most eight leaf gates or stand-ins each
   * - Leaf gate
     - sg13g2_slgcp_1, or sg13g2_buf_1 as a stand-in
     - A copy of the gate for every group of at most 64 nearby registers in one column.
       Registers straight behind a unit gate get a stand-in for each such group
   * - Group buffer
     - sg13g2_buf_8
     - At most eight leaf buffers. A group of eight registers or fewer has none
   * - Leaf buffer
     - sg13g2_buf_4
     - At most eight nearby registers, or one SRAM clock pin and its seven nearest landing
       registers

The trunk toggles in every cycle, blanking included, and the activity gate sits below it in every
column. The trunk holds 30 cells and about 7.4 mm of wire, about 3 pF in all, which costs about
0.6 mW at full clock rate. Gating the trunk as well would save about half of that at partial load,
under 0.5% of full-load power, but each leaf gate would then need its own buffered wire along the
strip. The copies of the activity gate share its one enable register, and that enable changes only
between lines, so the copies open and close together.

axi_clk follows the core_clk path from the port to the west tap with the same cells and route, 10
um south of it, and a stand-in buffer takes the place of a unit gate. Its insertion delay then
tracks that of core_clk at every corner without delay cells. In run 020 the two means were 0.040 ns
apart at the slow corner and 0.020 ns at the fast corner.

The rib-to-rib skew comes only from cell placement and the load below each tap, because the taps
lie behind equal segments. The budget is 0.25 ns at the slow corner between the mean arrivals of
any two columns. In run 020 the column means were 2.09 to 2.31 ns at the slow corner and 1.00 to
1.07 ns at the fast corner, so the port registers of both ends stay well inside the 500 ps window
and the tree adds no skew along the west-to-east data flow.

Repair
~~~~~~

The clock-tree stage repairs setup and hold with the built tree. The paths between the two clocks
(the shadow and status registers, about 600 endpoints) are then repaired again with a hold
uncertainty of 0.40 ns between the clocks, so that the chip may bring the two clock ports 0.30 ns
apart either way. The 0.40 ns holds the 0.30 ns, the 0.05 ns of the constraints and 0.05 ns for
the change of routes in the ECO stage. Their cells are named crossing_hold_cts and
crossing_hold_eco, and are counted apart from the other hold cells. The sign-off constraints do not
change.

The ECO stage repeats both hold repairs on the extracted routes. It no longer resizes clock
buffers. It splits a leaf only when a clock pin reaches 135 ps at the typical corner, which the
leaf buffers of eight registers do not reach (120 ps at most in run 020). So the trunk and the
fan-out levels stay as built, and their insertion delay is read again on the final database.

Expected figures
~~~~~~~~~~~~~~~~

``make clock-tree`` measures the tree on the clock-tree and final databases, and the power figures
come from ``make power``. The last column is run 020's tree at the clock-tree stage with placement
estimates, and its power is an estimate from the SRAM Liberty's typical view for the macros.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Run 019
     - Target
     - Run 020
   * - core_clk mean insertion delay, slow corner
     - 3.775 ns
     - 2.5 ns at most
     - 2.257 ns
   * - Tree cells added after placement
     - 3,928
     - 1,964 at most
     - 1,803
   * - Tree cell area added after placement
     - 149,632 um2
     - 74,816 um2 at most
     - 32,385 um2
   * - Hold cells at the clock-tree stage
     - 2,060
     - 1,030 at most
     - 735
   * - Crossing hold cells at the clock-tree stage
     - none
     - counted apart
     - 817
   * - Clock group of full-load standard-cell power, typical corner
     - 62.9 mW
     - 44.0 mW at most
     - 17.5 mW
   * - Idle and partial load, shares of full-load standard-cell power
     - 4.3%, 63.1%
     - 15%, 65% at most
     - 4.7%, 63.4%

Most hold cells at the clock-tree stage (587 in run 020) feed SRAM inputs, which get 0.10 ns of
extra margin there. The ECO stage adds hold cells on the extracted routes, and the total after it
must stay within 2,238.

The routed tree of run 023 (commit 1d2ab33) kept the clock-tree stage's 1,803 cells and
32,385 um2. On its final database the mean insertion delay of core_clk is 2.112 ns at the slow
corner (latest sink 2.384 ns) and 0.970 ns at the fast corner, and that of axi_clk 2.090 ns and
0.954 ns. The ECO brought the hold cells to 1,634, with 821 crossing cells apart. The clock group
is 17.3 mW of 67.6 mW full-load standard-cell power on the routed netlist, idle 4.7% and partial
load 63.4%. The block tolerates 0.397 ns of port skew with axi_clk later and 0.350 ns with
core_clk later. The column means of core_clk at the slow corner span 0.271 ns after routing, with
the easternmost column of 84 registers earliest at 1.892 ns, 0.021 ns outside the budget of
0.25 ns between columns, against 0.214 ns at the clock-tree stage.

Scan
----

Every flop, the axi_clk flops included, is on one of eight chains from ``scan_in[i]`` to
``scan_out[i]``. The RTL ties ``scan_out`` low, and the flow stitches the chains by location after
global placement, balanced in length. scan_en is also the test enable of the clock gates, so that
shift reaches gated flops.

In shift mode the test clock (20 MHz) drives both clock ports, and the shift constraints define it
as one clock named core_clk on both. Because the two ports and trees can still differ in arrival,
the chains keep the domains apart:

- chains 0 to 6 hold core_clk flops only,
- chain 7 holds the axi_clk flops and then core_clk flops, with one lockup latch (sg13g2_dllrq_1,
  RESET_B tied high, GATE_N on axi_clk) at the change.

No chain ends on the first stage of a synchroniser. The port skew that shift tolerates is derived in
the integration notes, section Scan.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Macros
     - Instances
     - Hold
     - Word
   * - L0 to L3
     - ``u_line_store/u_l0/u_macro`` to ``u_l3``
     - Luma rows y-1 to y-4
     - Four 12-bit pixels, pixel k in bits 16k+11 to 16k
   * - G0, G1
     - ``u_pixel_path/u_gradient_tensor/u_gradient_store/u_g0/u_macro`` and ``u_g1``
     - Gradient rows y-2 and y-3
     - Four (gx, gy) pairs of 16 bits

Word a of a line holds columns 4a to 4a+3, so a 1,920-pixel line uses 480 of the 512 words. The
``sram_512x64`` wrapper ties A_BM high, A_DLY high, A_BIST_CLK and the other BIST inputs low
(A_BIST_BM too). A_MEN is driven only on the macro's access cycles.

Landing margin
~~~~~~~~~~~~~~

Read data is captured in a landing register at the macro's pin edge. The margin on that path at the
slow corner is an estimate because it rests on the macro's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - core_clk period
     - 8.333
   * - Setup uncertainty
     - -0.25
   * - Access time with its load (6.55 ns), with the 5% derate
     - -6.88
   * - Setup of the landing scan flop
     - -0.33
   * - Margin before clock effects
     - 0.87
   * - Margin after clock derate and tree mismatch, macro and register on one leaf
     - about 0.5

On a separate macro clock tree the same effects would leave only 0.25 to 0.43 ns, and a load-enable
mux in front of the flop would remove the rest. The landing register is therefore a gated scan flop
with no mux, placed within 150 um of its pin and clocked from the macro's leaf buffer. If that is
not enough, the SRAM clock is advanced by useful skew. A two-cycle path is the last resort. A_DOUT
holds between reads, which allows it, but it needs an assertion. Address and write data have about
5 ns to spare.

Floorplan
---------

The block is a 4:1 strip between the statistics engine (north) and the frame-buffer controller
(south). Neither long edge has pins. Luma input, AXI4-Lite, clocks, resets and test ports are on
the west edge, and luma output is on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - One macro
     - 784.48 by 191.34 um, 0.150 mm2
   * - Six macros
     - 0.90 mm2
   * - Placed standard cells, about 32,000 (estimate)
     - 0.7 to 0.8 mm2
   * - Core area at 53% utilization with 0.72 mm2 of cells, (0.90 + 0.72) / 0.53
     - about 3.06 mm2
   * - Core of a 4:1 strip, height sqrt(3.06 / 4) mm (first estimate)
     - about 3,500 by 875 um
   * - Central channel, 875 - 2 * 191.34
     - about 490 um
   * - Three macro columns, 3 * 784.48
     - 2,353 um of the 3,500 um length

Utilization counts cells and macros over the core. The outline was fixed at RTL freeze from the
placed area of the frozen netlist (EIGEN_BITS 12), as below. The die adds the inset of the power
ring around the core (16.8 um at the sides, 18.9 um at the top and bottom).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item at RTL freeze
     - Size
   * - Placed standard cells, 35,521 cells after placement repair
     - 805,081 um2
   * - Six macros
     - 900,614 um2
   * - Core area at 53%, (805,081 + 900,614) / 0.53
     - 3,218,292 um2
   * - Die of a 4:1 strip with that core, (4 H - 33.6) (H - 37.8) = 3,218,292 um2
     - 3,680 by 920 um
   * - Core
     - 3,646.4 by 882.2 um
   * - Central channel, 882.2 - 2 * 191.34
     - about 500 um

Utilization is judged on the placed design, after placement repair and before the clock tree,
because that is the figure that set the outline. It must lie within 2 points of 53%. Two points are
64,000 um2, 8% of the placed cell area at the freeze, which leaves room for the RTL changes since
the freeze that have a reason (the two eigen stages alone added 549 flops of 63.5 um2, about one
point) and for placement repair. The CI floorplan check holds the globally placed design to the same
figure and tolerance. Clock-tree, hold and antenna cells come on top of the placed area, so the
routed utilization is several points higher. The utilization check prints it beside the placed
figure, with the area that each kind of cell adds after placement, and does not judge it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the version that first met the latency and timing plan: EIGEN_BITS 12, K of
45 cycles, 31,746 synthesised standard cells (30,930 without buffers and ties) with 8,362 flops
and 178 clock gates. From here on an RTL change needs a reason from a timing or power report, a
review finding or a failing test. The changes since the freeze are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - The AXI4-Lite write request and read address are captured in registers in the cycle
       before the handshake, and the decode and read multiplexer work from them. Port timing
       and the cycle count of a transfer are unchanged
     - Sign-off timing of routed run 006 missed setup at the slow corner by 0.330 ns from
       ``s_axil_araddr`` to the read data register, and by up to 0.035 ns from the write decode
       to three gain-byte clock-gate enables, after the 9.2 ns input budget
   * - The eigen unit takes 22 cycles in place of 20, so K is 47 in place of 45. The squarer's
       cross products are registered before their sum (stage 4), and each orientation
       product registers the multiple of dn that its digit selects one stage before the sum
     - Sign-off timing of routed run 012 missed setup at the slow corner by 0.100 ns from
       ``s2_scaled_d`` to ``s3_cross`` (7.52 ns of logic and wire in the stage). The 20 worst
       endpoints of that run also held 7.61 ns in the orientation product stages (slack
       +0.050 ns), above the 7.3 ns that a stage can hold after the clock tree and extraction.
       The gain product (7.35 ns, slack +0.215 ns) was left as it is, so that one cycle of the
       latency limit stays free
   * - The activity gate also closes in horizontal blanking. It wakes on any valid beat at the
       pins, and ``stream_in`` keeps it open only while a line is in flight at its input, the
       flush lines run or its queue and window stages hold a column. The blanking counter and
       the line timer move to the free clock. Output, status and cycle counts are unchanged
     - Partial-load power of routed run 012 was 64.8% of full load against the limit of 65%.
       The gate stayed open through every horizontal blanking (1,783 of 3,703 cycles of a
       1080p30 line), so the trunk below it toggled at full rate. In the partial run of the
       testbench the gate is now open in 23,118 of 41,409 cycles, against 35,195 before

::

    north +------+------------------+------------------+------------------+--------+
          |      |   L0 (R0)        |   L2 (R0)        |   G0 (R0)        |        |
   west   | ctrl |   pins down      |   pins down      |   pins down      | gain,  |  east
   luma,  | AXI, |   landing regs   |   window, column |   Sobel, tensor, | steer, |  luma
   AXI,   | input|   filters, store |   filters        |   eigen, delay   | output |  out
   clocks |      |   landing regs   |   landing regs   |   landing regs   |        |
          |      |   L1 (MX)        |   L3 (MX)        |   G1 (MX)        |        |
    south +------+------------------+------------------+------------------+--------+

The macros line the north and south edges flush with the core, with their pins facing the central
channel. The luma macros take the two western columns, so their read buses meet at the column
filters at the junction between them. The gradient macros take the third column, beside the tensor
and eigen units. The filter bank results travel east through the matched delay to the steering,
gain table and output stage at the east edge. The gaps between macros in a row carry a hard
placement blockage.

Signals route on Metal1 to Metal5. The power grid uses Metal1 followpins, Metal5 and TopMetal1, with
Metal5 straps across the Metal4 supply pins of the macros. The block supply pins are on TopMetal1,
and TopMetal2 is left to the chip. Static IR drop must stay within 3% on each rail.

Verification
------------

The model generates the expected output of the bench cases. The self-checking testbench
``sharpen_tb`` is written from this specification and the interface specification, not from the
RTL. It reads its cases from ``tests/cases/RUN/`` with ``$readmemh``, compares the
output beats (TDATA, TUSER, TLAST) in order, and checks the STATUS error bits at the end of each
run. On all runs it also checks that TDATA bits 15 to 12 are low, that TVALID falls after each
TLAST beat and stays low through the blanking, and that no port accepts a transfer in reset.

Bench runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Drives and checks
   * - workload
     - Textured frames of about 128 by 32 with edges at several orientations, gratings, corners and
       noise, at the minimum blanking. Prints ``FIGURE px_per_kcycle`` and
       ``FIGURE fixed_latency_cycles``, and fails unless K is the same for every beat. Gives the
       activity for full-load power
   * - partial
     - 1080p30 line timing (W = 1920, line period 3692 cycles, valid on 52% of cycles). Gives the
       partial-load activity
   * - idle
     - Registers programmed, then 5,000 cycles with no beats. Gives the idle activity
   * - flat_noise
     - The workload's size, timing and settings on a flat grey frame with small noise, below the
       threshold. Gives the isolation toggle rates
   * - bypass
     - Textured frames in bypass. The output equals the input
   * - extremes
     - Full-scale steps of both polarities at 0, 45, 90 and 135 degrees, bright squares, bright and
       dark one-pixel lines at several orientations and contrasts, a checkerboard, NOISE_FLOOR up to
       65535, every TRACE_SCALE, thresholds across the 12-bit range, frames from 16 by 8 up, and
       every border, with a full set of settings before each frame
   * - registers
     - A full set of settings written mid-frame with update, applied at the next frame. Reset
       values, read-back, SLVERR cases, WSTRB, a read and a write of one register in one cycle,
       STATUS clear, update, active_bypass and frame_count
   * - core_reset
     - A core reset in mid-traffic, then complete frames, and a pixel in the first cycle after the
       reset ends
   * - axi_reset
     - An axi reset in mid-frame. The frame in progress and the next one are unchanged, and an
       access in the first cycle after the reset ends completes
   * - errors
     - Each error kind in turn with good frames between: a start of frame inside the flush, an
       extra line, short horizontal blanking, an early start of frame, an early TLAST, a missing
       TLAST, a TLAST on the third pixel, a start of frame that carries TLAST, the source stopping
       mid-line with a start of frame 1,000 cycles later, and 40 gap cycles inside the last line.
       STATUS is read and cleared after each kind
   * - gaps
     - Random gaps of 1 to 5 cycles inside lines of textured frames
   * - rounding
     - A frame tiled with 5 by 5 blocks whose centre pixels sit near the rounding ties of the
       eigen unit's square root and root reciprocal, with gains of 0xFF and threshold 0, so that a
       change of one LSB in cos, sin or coherence moves the output

All runs together take at most about 300,000 core cycles of stimulus and finish within 40 seconds
on Verilator. The eigen unit also has its own bench in ``tests/eigen/``, built for E = 8, 10 and 12,
which checks 4,000 model vectors per E with random gaps in the valid.

Case files
~~~~~~~~~~

All files are read with ``$readmemh``, and the first line of each is a comment naming the generator.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Word and fields
   * - stim.hex
     - One 5-digit word per core cycle from the first cycle after reset release and a settle time:
       [15:0] TDATA, [16] TVALID, [17] TUSER, [18] TLAST, [19] end marker. Nothing is driven
       after the end marker. Idle words and TDATA bits 15 to 12 may carry random values, which the
       design must ignore
   * - expect.hex
     - One 5-digit word per output beat, in order: [15:0] TDATA, [16] TUSER, [17] TLAST, [19] end
       marker
   * - regs.hex
     - One 20-digit word per register write: [75:48] core cycle index into stim.hex at which the
       write may start (0 before the stimulus), [77:76] expected BRESP, [43:32] address, [31:0]
       data, [79] end marker
   * - status.hex
     - One digit, the expected STATUS error bits after the run: [0] line_error, [1] frame_error
   * - events.hex
     - Runs with resets, one 20-digit word per event: [75:48] core cycle index, [3:0] event
       (1 core reset, 2 axi reset, each for 8 core cycles), [79] end marker
   * - expect_pre.hex
     - Runs with a core reset: the beats the stream would give without the reset. What leaves
       before the reset must be a prefix of it, and expect.hex then holds the beats after it

The generator keeps each start of frame at least 64 core cycles away from any register write, so
the frame that takes a copy is never in doubt.

Sign-off and project scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``signoff`` command runs the bench on the RTL and on the netlists, coverage and mutants,
equivalence, crossings, timing in both modes at the slow and fast corners, the layout checks, IR
drop, DRC and LVS. The project's own scripts cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Script
     - Target
   * - Idle and partial power
     - Standard-cell power at most 15% (idle) and 65% (partial) of full load, from each run's own
       activity on the final netlist
   * - Gated flops
     - At least 90% of flops behind a clock gate
   * - Isolation
     - Toggle rate at the four isolated multipliers' inputs on flat_noise at most 10% of workload
   * - Scan shift
     - A pattern shifted through every chain of the final netlist arrives intact
   * - Four-state check
     - A short Icarus simulation in which no control output is unknown after reset
   * - Gate activity
     - The activity gate and the six SRAM wrapper gates follow the rules under Clock gating on the
       idle, partial and gaps runs of the RTL, and the check rejects both gate mutants below
   * - Lane proof
     - The gradient store and its surviving lane-compare mutant give equal outputs, by
       k-induction (section Mutants that survive)
   * - Utilization
     - The placed design within 2 points of 53%, with the routed figure shown beside it
   * - Floorplan and scan (CI)
     - Utilization within 2 points of 53%, keep-outs, pin sides, macro orientation and edge, eight balanced
       chains with chain 7 and its latch in order, routing layers

The measured figures are recorded in ``runs/`` for each run, and the README compares them with
the targets.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The mutation check passes, but up to four mutants of the drawn set survive the bench. None of
them changes an output beat. The command counts only its own bench, so they stay survivors in its
report even where a check of the project rejects them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Finding
   * - gradient_store, the lane compare ``lane == 2'd1`` of the read inverted in bit 0
     - The read of the next word moves from lane 1 to lane 0. ``make prove-lane`` proves by
       k-induction, with every flop, latch and both memories of each version free and bound only
       by a stated invariant, that out_middle and out_top of the store and of the mutant are equal
       in every cycle while each line starts after the second flush column of the previous line.
       It assumes scan_en low and W from 16 to 1,920 in steps of 4. A line that starts without
       flush columns, as after an abandoned frame, a core reset or power-up, can make the two
       differ in columns 0 to 3 of that line and of the next one, and the proof shows the stores
       in step again from the third line. Those are rows 0 and 1 of a frame, which give no output
       beat, so no port can see the mutant and the bench cannot kill it. That last step rests on
       reading ``stream_in``, not on the proof
   * - sram_512x64, the clock-gate enable ``enable | read_done`` stuck at 1
     - The gate stays open, which costs power only. The macro enable still qualifies every
       access, so no port shows it, and the bench of the sign-off command may not look inside the
       design. The gate activity check (``make gate-activity-mutants``) runs the bench in its own
       top and rejects this mutant in the partial and gaps runs, where the gate passes edges with
       the macro idle
   * - sharpen, the activity wake ``s_axis_luma_tvalid | stream_active`` stuck at 1
     - The activity gate stays open, which costs power only, and no port shows it. The gate
       activity check rejects this mutant in the idle, partial and gaps runs
   * - gradient_tensor, the saturation value ``8'sh80`` below -128 changed
     - Equivalent. The rounded Sobel sum is at least -16,320, so after the shift by 7 it never
       falls below -128 and that arm is never taken. A Yosys SAT proof with every flop as a free
       input shows the compare constant 0. The command's own equivalence proof of this mutant
       needs about 24 s of CPU, just over its limit, so some draws count it as a survivor
