.. ----------------------------------------------------------------------------
.. spec.rst  Specification of the aaf antialiasing prefilter
.. ----------------------------------------------------------------------------

##############################################################################
AAF space-variant antialiasing prefilter
##############################################################################

==============================================================================
1  Design
==============================================================================

The ``aaf`` block filters one DVE channel's 4:2:2 10-bit YCbCr raster in
place, ahead of the channel's resampler. Each output pixel is a separable
two-dimensional lowpass of the input. Its horizontal and vertical bandwidth
follow the warp's local compression, given as two factors per point of a map
on a 16 by 16 pixel source grid and interpolated bilinearly for every pixel.
Every pixel gets its own coefficients, looked up from a loaded kernel at the
tap positions that the factor scales, and each pass divides by the sum of
its own coefficients, so the gain stays at one whatever the factor.

The vertical pass has 9 taps. The horizontal pass has ``LUMA_TAPS`` luma taps
(odd, 9 to 13, default 9), and chroma reuses the kernel at the even offsets
of the same window. Within a frame the block accepts one pixel per clock and
emits at the same rate, at any ``clk`` up to 1.2 GHz (section 2.5). It is
implemented flat on ASAP7, with SRAM macros for the line store, the kernel
and the map rows. The ports, stream formats and registers are given in
``doc/interface.rst``.

The block is made of the units in the following table. The cell estimates
were made before synthesis at 11 luma taps. The macros and registers are
those of the synthesized netlist at 9 taps.

=========================================  ==========================================  =======================  ========  =========
Unit                                       Modules                                     Macros                   Estimate  Registers
=========================================  ==========================================  =======================  ========  =========
Pixel input, configuration, sequencing     aaf_pixel_in, aaf_config, aaf_sequencer                              4,000     343
Line store and read staging                aaf_line_store, aaf_sram_256x256            10 x fakeram7_256x256    9,000     2,538
Map port and FIFO                          aaf_map_in, aaf_async_fifo                                           700       297
Map store and interpolation                aaf_map_store, aaf_map_interp               3 x fakeram7_256x32      2,500     581
Coefficient generator                      aaf_coef_gen, aaf_kernel_tap,               8 x fakeram7_64x28       12,000    5,790
                                           aaf_reciprocal
Vertical pass                              aaf_vertical                                                         9,000     1,137
Horizontal pass                            aaf_horizontal                                                       8,000     1,551
Normalization and output                   aaf_normalize, aaf_pixel_out                                         4,500     782
Wrappers                                   aaf_sync, aaf_reset_sync, aaf_clock_gate                             300       12
Hold repair at memory inputs                                                                                    2,500
=========================================  ==========================================  =======================  ========  =========

The coefficient generator departs furthest from the estimate. On its own at
11 taps, with the map store and interpolation, it synthesized to about
20,600 cells against 14,500 estimated. Its horizontal set FIFO alone holds
28 entries of 14 NH + 39 bits, which is 2,660 registers at 9 taps.

Synthesis of the whole block at each tap count gave the sizes of the
following table. ``LUMA_TAPS`` is set to 9, the count nearest the planned
50,000 cells.

====  ==============  =========  ===============  ======  ====================
Taps  Standard cells  Registers  Kernel memories  Macros  Horizontal coverage
====  ==============  =========  ===============  ======  ====================
9     53,220          13,031     8                21      2:1
11    55,611          13,834     9                22      2.5:1
13    58,746          14,794     10               23      3:1
====  ==============  =========  ===============  ======  ====================

The vertical pass covers 2:1 at full width at every tap count, so at 9 taps
both passes cover 2:1. Deeper compression arrives pre-decimated.

1.1  RTL freeze
---------------

The RTL was frozen at commit 9296c0f, with ``LUMA_TAPS`` at 9. The outline
fixed with it is given in the following table, as the floorplan of that RTL
builds it (core-relative notch corner). A later change to the RTL needs a
reason from a report, a review or a failing test, named in its commit. One
has been made since: commit 5de60d9 gives each reciprocal step its own
register scope, because the sign-off's register match numbered the stage
flops differently from synthesis (run 16). It changes no function and no
outline.

==========================================  ==================================
Item                                        Value
==========================================  ==================================
Die                                         375.84 x 235.44 um, six vertices
Core                                        373.68 x 233.28 um
Notch (north-east corner of the core)       131.76 x 92.88 um, from (241.92, 140.40) um
Notch share, by the floorplan check          35.1% of the width, 39.4% of the height
Notched core area                           74,934 um2
Utilization at the floorplan                51.9%
==========================================  ==================================

Release 2.1 adds a clock gate to every memory wrapper, because the power
profile of release 2.0 (run 69, memory clock pins 67.8 mW at full rate
against chip-enable duties of 3.8% to 99%) called for it. That change, with
the gates' enables and the readers' assertions, is described in sections
6.1 and 8.4, and changes no function, port, latency or outline.

Release 3.0 adds the compact derivative of section 13, laid out from the
same netlist in a plain rectangle. No report of the derivative called for
an RTL change, and none was made.

Release 3.2 takes a configuration write only while the sequencer is idle
in the same clock, because a beat in the clock after a lone start of frame
was written inside that frame (three failing testbench cases, commit
06bc256). It changes no port, latency or outline, and every revision was
laid out again from the new netlist.

==============================================================================
2  Function
==============================================================================

2.1  Normal operation
---------------------

A frame arrives on ``s_axis`` as video beats in raster order, with
``s_axis_tuser`` on pixel (0, 0) and ``s_axis_tlast`` on the last pixel of
each line. Configuration beats arrive in the same stream between frames. The
frame's map arrives on the map port as grid points in raster order, before
or during the frame. The block pairs the map with the frame by number, and
the frame leaves on ``m_axis`` with the same width and number of lines.

Output row y uses input rows y-4 to y+4. The block therefore keeps eight
lines in its line store, and the ninth row of each column is the input pixel
itself. Output line y starts once input line y+4 is arriving, and the last
four output lines of a frame are drained from the line store after its input
has ended.

2.2  Frames and lines
---------------------

Outside a frame, a video beat without ``tuser`` is taken and dropped. A
video beat with ``tuser`` starts a frame with the current width W, height H
and kernel, and with the frame number f in its bits 22:20.

Each input line is completed to exactly W pixels:

* A short line (``tlast`` before W pixels) is completed by repeating its last
  pixel, with ``s_axis_tready`` low meanwhile.
* In a long line (W pixels without ``tlast``) every beat after the W-th is
  dropped, up to and including the beat with ``tlast``.
* A line with ``tlast`` on its W-th pixel is normal.

The frame ends normally after H complete lines. A video beat with ``tuser``
inside a frame, a long line's dropped stretch included, is an early start of
frame. It ends the current frame, a partly received line is completed as a
short line, and the frame has Hf lines, the number received including the
completed one. The beat with ``tuser`` then starts the next frame and is not
lost. At a normal end Hf = H.

Every frame produces exactly Hf output lines of W pixels, and the last
min(4, Hf) output lines are drained with ``s_axis_tready`` low.

2.3  Configuration
------------------

A beat with bit 23 set is a configuration write in any state, whatever its
``tuser`` and ``tlast`` say. It is held at the port until every output pixel
of earlier frames has left ``m_axis`` and the coefficient generator is idle,
and it is then written. A configuration beat inside a frame first ends that
frame exactly as an early start of frame does. Writes therefore take effect
from the next frame, and the kernel, ``KERNEL_CONTROL`` and K0 never change
within a frame. While ``KERNEL_CONTROL`` bit 0 is clear the block passes
video through unchanged.

The write waits until the sequencer is idle, the output is empty and the
generator is idle, all three for four clocks in a row, because the output's
empty flag can trail a column issued just before the sequencer went idle.
The condition then stands until the next frame starts, so the later beats
of a packet are written without a new wait, one beat every two clocks. The
sequencer must also be idle in the clock of the write itself, because a
frame can open on the edge that brings a configuration beat to the head of
the port, and that beat then ends the frame first. A
``KERNEL_DATA`` write at index 63 takes three clocks, because it writes two
kernel words.

2.4  Maps and pairing
---------------------

Every map point with ``map_tuser`` starts a new map whose number m is
``map_tid`` on that beat, and every grid row ends at ``map_tlast``. A map
for a frame of W by H pixels has ceil(W/16)+1 points per row and
ceil(H/16)+1 rows. The map rules are:

* A short row (``map_tlast`` early) repeats its last point (section 3.1).
* Points past the 256th of a row are dropped until ``map_tlast``.
* Rows past ceil(H/16)+1, counted for the frame that the map pairs with, are
  dropped until the next ``map_tuser``.
* A new ``map_tuser`` before the map is complete ends that map early. A row
  that was still arriving counts as received, and the rest of the frame uses
  the last row received (section 3.1).

When frame f starts, the oldest map not yet used (the head map, which may
still be arriving) is examined:

=========================  ==================================================
(f - m) mod 8              Outcome
=========================  ==================================================
0                          The frame uses the head map.
1 to 4                     The head map is stale. It is discarded, with its
                           remaining points up to the next ``map_tuser``,
                           and the next map is examined.
5 to 7                     The head map belongs to a later frame and stays.
                           Frame f has no map and uses constant factors.
no map started             The frame waits until a ``map_tuser`` arrives and
                           then decides as above.
=========================  ==================================================

A frame with no map uses the factors last interpolated before it. These are
the factors of the last position (W-1, Hf-1) of the latest earlier frame
that had a map or, where a map reset has come in mid-frame since, those last
interpolated before that reset (section 3.1). After a core reset they are
0x800 for both.

A map row is loaded when its ``map_tlast`` has been taken, when its map has
ended early, or when the row limit has been reached. A row that is not
loaded when the coefficient generator needs it stalls the input at a line
start. Stalls change the timing only, never the output values.

2.5  Throughput and flow control
--------------------------------

Within a frame the block accepts one beat per clock while the sink is ready,
with no bubble at line ends or between lines. It emits one pixel per clock,
apart from two idle clocks where the drain of the last four lines begins
(section 5.2). A frame that follows idle time or a configuration packet is
taken at one beat per clock from its first beat to its last. Between frames
the start of frame waits until the coefficient generator has been cleared of
the previous frame (section 5.1).

There is no global stall. A column enters the vertical pass only when the
output FIFO has room for every pixel in flight plus this one (section 5.4),
and when its vertical coefficient set is available. Otherwise the input
stalls. Both ``s_axis_tready`` and ``m_axis_tvalid`` are registers.

The block is closed at ``clk`` = 833 ps (1.2 GHz) and serves any ``clk`` up
to 1.2 GHz, a rate of up to 1.2 Gpixel/s. Release 1.3 was closed at 909 ps
and served 1.1 GHz. The speed grade is set by 2160p at 120 Hz with standard
blanking, which takes 4,400 by 2,250 clocks a frame, or 1,188 Mpixel/s, more
than one pixel per clock carries at 1.1 GHz.

==============================================================================
3  Arithmetic
==============================================================================

The model (``model/aaf_model.py``), the testbench and the RTL agree on every
bit of the following. ``>>>`` is an arithmetic shift (floor) and ``>>`` a
logical shift of a non-negative value.

3.1  Factor interpolation
-------------------------

For pixel (x, y) and for each factor (bh and bv separately), P(i, j) is the
stored point i of grid row j, already limited to 0x800 when it was taken.
A row index beyond the last row received for the map is replaced by the last
row received, and a point index beyond a row's last point received by that
row's last point.

::

   i = x >> 4        fx = x & 15
   j = y >> 4        fy = y & 15

   a = P(i, j)   * (16 - fy) + P(i, j+1)   * fy
   c = P(i+1, j) * (16 - fy) + P(i+1, j+1) * fy
   b = (a * (16 - fx) + c * fx + 128) >> 8

The result never exceeds 0x800. After a map reset in mid-frame the rest of
that frame uses the factors last interpolated before the reset.

3.2  Coefficients
-----------------

The centre coefficient c0 is the K0 register. A tap at offset k >= 1 with
factor b reads the kernel word of its segment and interpolates linearly
between the word's two samples (``signed()`` takes 14 bits as two's
complement):

::

   arg = k * b
   if arg >= 4096:  c_k = 0
   else:            seg  = arg >> 6
                    f    = arg & 63
                    lo   = signed(word[seg][13:0])
                    hi   = signed(word[seg][27:14])
                    c_k  = lo + (((hi - lo) * f) >>> 6)

The vertical set uses k = 1 to 4 with bv, and the horizontal set k = 1 to NH
with bh, where NH = (LUMA_TAPS - 1) / 2. In pass-through c0 = 4096 and every
other c_k = 0, and the kernel memories are not read. Factors below the
full-width coverage are not clamped, so the kernel is cut at the outermost
tap and still normalized.

3.3  Sums and reciprocals
-------------------------

Each pass divides by the sum of its own coefficients:

::

   sumV  = c0 + 2 * (c1 + c2 + c3 + c4)                  vertical, luma and chroma
   sumHY = c0 + 2 * (c1 + ... + cNH)                      horizontal luma
   sumHC = c0 + 2 * (c2 + c4 [+ c6 when NH >= 6])         horizontal chroma

   S = max(sum, 1024)
   p = floor(log2(S))                                     10 <= p <= 17
   R = floor(2^(p+16) / S)                                2^15 <= R <= 2^16
   e = p - 10

R is carried in 17 bits and the shift code e in 3 bits. R reaches 2^15
exactly for S = 2^(p+1) - 1 when p >= 15.

3.4  Vertical pass
------------------

For column x and output row y, Y_m is the sample of row y+m (m = -4 to 4) at
column x, with the row clamped to 0 to Hf-1. Chroma is filtered in the same
way on the C sample of each column.

::

   accV = c0 * Y_0 + sum(k = 1..4) c_k * (Y_-k + Y_k)           28 bits, signed
   v    = sat16((accV * R_V) >>> (p_V + 12))                    signed Q12.4

``sat16`` saturates to -32768 to 32767. The coefficients are those of the
vertical set of (x, y), so every column is normalized by its own sumV before
it enters the horizontal window.

3.5  Horizontal pass
--------------------

Output pixel (x, y) uses the vertical results v (luma) and w (chroma) at
columns x+m. The column clamps keep chroma on its own component:

* Luma: a column below 0 is replaced by 0, and above W-1 by W-1.
* Chroma (m even only): a column below 0 is replaced by (x & 1), and above
  W-1 by W-2 + (x & 1).

::

   accHY = c0 * v_0 + sum(k = 1..NH) c_k * (v_-k + v_k)
   accHC = c0 * w_0 + sum(k even, 2..NH) c_k * (w_-k + w_k)
   Y     = clip((accHY * R_HY + 2^(p_HY+19)) >>> (p_HY + 20), 0, 1023)
   C     = clip((accHC * R_HC + 2^(p_HC+19)) >>> (p_HC + 20), 0, 1023)

The coefficients are those of the horizontal set of (x, y). In pass-through
the output equals the input exactly.

==============================================================================
4  Resets
==============================================================================

4.1  Staged reset
-----------------

Each clock domain has its own reset synchronizer (``aaf_reset_sync``), which
asserts asynchronously and releases synchronously through three flops. Its
output is staged. The port registers (ready and valid) clear on the first
clock edge at which the synchronized reset is seen, and all logic behind
them clears one edge later. A beat that completes on that first edge is
taken and discarded. No port accepts a transfer while the logic behind it is
in reset, because ready stays low until that logic has left reset.

``s_axis_tready`` is high from the fifth ``clk`` edge after ``rst_n`` rises,
and ``map_tready`` from the fifth ``map_clk`` edge after ``map_rst_n``
rises, in each case one edge later where the first synchronizer flop
resolves late. The ``map_tready`` figure holds for a map reset of at least
two ``clk`` periods. After a shorter one, with the ``clk`` period longer than
the ``map_clk`` period, the map FIFO can still look full to ``map_clk`` at
that edge, because its read pointer is cleared on ``clk``.

ASAP7 has no scan flop with an asynchronous reset. Only the reset
synchronizers use one, and every other register uses the synchronized reset
synchronously, or no reset (datapath).

4.2  Core reset alone
---------------------

``rst_n`` clears the video pipeline, the output FIFO and the configuration
(reset values in ``doc/interface.rst``), drops the frame in progress and any
outputs of it still in the block, and resets the held factors to 0x800. The
map that the dropped frame used counts as used, its rows are released, and
its remaining points are dropped up to the next ``map_tuser``. The map port,
the map FIFO and the loader are not reset, so maps for later frames are
kept, and pairing by number discards any map that has become stale.

4.3  Map reset alone
--------------------

``map_rst_n`` resets the map port, both sides of the map FIFO, the loader
and the load state of the three row memories. Every map that has not been
paired with a frame, and the map still arriving, is dropped. A frame in
progress continues with constant factors (section 3.1) and keeps its size.
Video, configuration and the kernel are not affected.

The clk-side map logic is reset asynchronously by ``map_rst_n`` and released
only after the map domain's own staged release has been seen in clk through
a three-flop synchronizer. The release data is taken from both map-domain
reset stages, because the port stage asserts at once while the logic stage
waits for a ``map_clk`` edge. The FIFO's read side therefore cannot leave
reset before the write pointer has cleared, even for a ``map_rst_n`` pulse
that contains no ``map_clk`` edge.

The ``map_clk`` side leaves reset first, so ``map_tready`` can rise and
points can be taken while the clk side is still in reset. These points wait
in the map FIFO. A frame whose start of frame is taken before the clk-side
map logic has left reset either has no map or pairs as usual, depending on
the synchronizer delays, so only its size is defined. A frame whose
start-of-frame beat is accepted 40 ``clk`` periods or more after
``map_rst_n`` rises pairs normally.

==============================================================================
5  Pipeline and latency
==============================================================================

5.1  Stages
-----------

The following table gives the clock of each stage, counted from the edge
that accepts input pixel (x+NH, y+4), for output pixel (x, y).

=======  ==================================================  ============
Clock    Stage                                               Unit
=======  ==================================================  ============
1        input register                                      video input
2        column assembly, slot rotation, vertical clamp      video input
3        vertical pre-add                                    filter
4-5      vertical multiply                                   filter
6        vertical sum                                        filter
7-8      vertical normalize                                  filter
9        horizontal window, horizontal clamp                 filter
10       horizontal pre-add                                  filter
11-12    horizontal multiply                                 filter
13       horizontal sum                                      filter
14-15    normalize by 1/sumH                                 filter
16       round and clip                                      filter
17       output register                                     filter
=======  ==================================================  ============

Each stage holds at most one 14 by 17 bit partial-product reduction or one
20-bit carry-propagate add, which fits the budget of section 8.5 with the
grade applied. The coefficient generator runs ahead of the data on position
alone and fills two set FIFOs. Its latency plus the vertical FIFO depth must
stay under 64 clocks, which is four lines of the smallest frame and the
time before the first set is needed. The generator has 16 stages and the
vertical set FIFO 4 entries, 20 clocks in all. The horizontal set FIFO has
28 entries, 24 more than the vertical one, so a horizontal set is always
present when the horizontal pass needs it.

Input rows 0 to 3 of a frame are stored without entering the vertical pass.
Only a column that carries an output takes a vertical set, so the frame's
first set, for (0, 0), goes with the first column of input row 4, and from
then on one set a clock is needed at full rate. When the last column of a
frame has been issued, the generator and the vertical set FIFO are cleared
and the frame's map rows are released. The horizontal sets of the columns
still in the pipeline stay in their FIFO, so the horizontal pass finishes
the frame while the next one starts. A start of frame waits until this
clearing is done.

5.2  Latency
------------

The block must meet two latency bounds with the sink always ready:

* At full rate, output pixel (x, y) leaves at most four lines plus 27 clocks
  after input (x, y) is accepted. This is the latency target of section 11.
* With any gaps in the source, output pixel (x, y) with y+4 < Hf leaves at
  most 27 clocks after its reference input (min(x + max(5, NH), W-1), y+4)
  is accepted.

Output pixel (x, y) depends on input pixels up to (x+NH, y+4), so the
reference input is the last input that the output needs or a later one. The
last four output lines have no reference input, because they are drained
from the line store after the frame's input has ended.

As built, output (x, y) leaves 17 clocks after input (x+NH, y+4) is
accepted (section 5.1). The last NH outputs of a line leave on the shifts
that follow the edge column (section 5.3), so an output leaves at most
NH + 17 clocks after its reference input, 21 to 23 clocks. At full rate
the latency is four lines plus NH + 17 clocks. The last four lines of a
frame leave two clocks later, four lines plus NH + 19 clocks, because the
sequencer spends two clocks on the frame end before the first drained
column.

The testbench's workload run, a full-rate 3840-wide frame followed by one
with line blanking and source gaps, measures the figures of the following
table.

=====================================  =======  =======  =======
Figure                                 9 taps   11 taps  13 taps
=====================================  =======  =======  =======
Latency beyond four lines (clocks)     21       22       23
Pixels per clock                       1.0      1.0      1.0
=====================================  =======  =======  =======

5.3  Line ends
--------------

The last NH outputs of a line need no input beyond the line, because their
right-hand columns repeat the edge. On clocks with no input after a line's
last beat, the horizontal pass therefore shifts the clamped edge column in
by itself, up to NH times, and emits those outputs. If the next line's
first columns are already in the window when such an idle clock comes, they
keep their places and the blank opens below them, so the previous line's
tail still leaves. In back-to-back traffic the next line's first columns
enter as usual and the clamp multiplexers give the previous line's tail.
The latency bound for gaps (section 5.2) therefore holds with any horizontal
blanking.

5.4  Output FIFO and room
-------------------------

The output FIFO holds NH + 19 pixels (23 at 9 taps) ahead of the
``m_axis`` register, a capacity of NH + 20 with that register. Every column
that enters the vertical pass leaves as exactly one pixel, so a count runs
from a column's entry into the vertical pass to the completed ``m_axis``
beat of its pixel. The two flags of the following table are registers
computed from the count after the clock's entries and exits.

==============  ==========================================================
Flag            Set when
==============  ==========================================================
room            the count is at most NH + 18, two below the capacity
empty           the count is zero, so ``m_axis_tvalid`` is low as well
==============  ==========================================================

The sequencer issues a column only while room is set. The two places of
margin cover the column issued while the flag is on its way back, so the
FIFO never overflows, and the input runs at one beat per clock while the
sink is ready. The empty flag gates configuration writes (section 2.3).

==============================================================================
6  Memories
==============================================================================

6.1  Organisation
-----------------

The block holds 21 macros at 9 luma taps, as the following table shows.

===============  ==================  =====  ================  =======================================
Use              Macro               Count  Words x bits      Contents
===============  ==================  =====  ================  =======================================
Line store       fakeram7_256x256    10     256 x 256         eight line slots, 12 pixels a word
Kernel           fakeram7_64x28      8      64 x 28           one tap pair each, 64 kernel segments
Map rows         fakeram7_256x32     3      256 x 32          one grid row each, point i at address i
===============  ==================  =====  ================  =======================================

Each macro has the pins ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``
and ``rd_out`` and sits behind an ``aaf_sram_*`` wrapper that instantiates it
with a clock gate of its own (section 8.4). Every macro clock comes from
``clk`` through that gate. Read data is used only in the clock after the
read, when it is captured, and is never taken from a memory output that is
assumed to hold. The project's own simulation model of each macro
(``models/``) overwrites the word on a write and drives ``rd_out`` to X
after a write or after a clock edge with ``ce_in`` low. The models are not
part of the synthesis file list.

A gated macro sees no edge while its gate is closed, so its output holds
where the model would have given X. The rule is therefore kept by
assertions in the readers, which the simulations run: the line store's
staging load, the map store's pair capture and the kernel tap's segment
capture each check that the memory they take data from was read at the
clock edge before. Each wrapper also checks that every access finds its
gate open (or ``scan_en`` high). The late-capture check (``make
check-late-capture``) takes the data a clock late in each of the three
readers in turn and expects the reader's assertion to fail.

6.2  Line store
---------------

A line of 3,840 pixels of 20 bits fills 320 words of twelve pixels (240
bits used of 256), pixel n of a word in bits 20n+19 to 20n with luma in the
low 10 bits. Eight slots of 320 words make 2,560 words, which fill the ten
256-word memories exactly. Slot k (0 to 7), word i (0 to 319) lies at global
word 320k+i, in memory (320k+i)/256 at address (320k+i) mod 256. Because
the slots are 320 words apart, the eight words of one column group always
lie in eight different memories, and slots 0 to 3 use memories 0 to 4 while
slots 4 to 7 use memories 5 to 9.

In each 12-clock word period every memory sees at most one word read and
one write, and never both in the same clock. Each slot's word is read at
positions 10 and 11 of the word, and again on every clock that the stream
stalls there, because the read data is valid for one clock only. A memory's
chip enable is therefore high on about 14% of clocks at full rate (13.8%
of the workload in run 69), not the 7.5% of one read and one write a word
period. The input line is packed into the
oldest slot after that slot's word has been read. Each slot's word is loaded
into a 240-bit shift register that moves one pixel a clock, so the read
staging is 8 x 240 = 1,920 bits and needs no 12:1 select. The slots rotate
by line as the shift-register rows of the FPGA 2D convolution in
*Reconfigurable Systems for Video Processing*, section 4.2.4, do.

6.3  Kernel memories
--------------------

Each of the 4 + NH kernel memories (8 at 9 taps) serves one symmetric tap
pair (four vertical, NH horizontal) and holds the whole kernel as 64
segments over the argument range 0 to 2. Word j holds the samples at j/32
and (j+1)/32 in its low and high 14 bits, so one read per clock gives both
ends of a segment.
Every memory is written alike, and the memories are not reset.

6.4  Map row memories
---------------------

A grid row has at most 241 points at W = 3,840, within the 256 words of a
row memory. Two memories hold rows j and j+1 in use while the third loads
the next row, and each is read about once per 16 positions.

==============================================================================
7  Floorplan
==============================================================================

7.1  Outline and size
---------------------

The outline is a rectangle of aspect 1.6:1 with its north-east corner
notched by 35% of the width and 40% of the height, which leaves 86% of the
rectangle. The notch is kept free for the channel's warp address engine,
and no rows, cells, wires or straps lie in it. Utilization is counted as
standard cells, taps and macros over the notched core area.

The core was sized at RTL freeze from the synthesized netlist, and the
floorplan script has since taken the core and notch corner from the table
of section 1.1, so that a netlist mapped for another clock keeps the die,
the macros and the pins. It reports the starting utilization of the netlist
it reads, which the floorplan check holds within one point of 52%. Flops are
counted at the area of their scan twins, which replace them before
placement, and taps as one tap width (0.108 um) per 25 um of row, which is
0.43% of the core. The areas of the 9-tap netlist at freeze are given in the
following table.

============================================  ==============
Item                                          Area (um2)
============================================  ==============
53,220 standard cells, flops as scan twins    9,066
10 x fakeram7_256x256 (33.25 x 84)            27,930
8 x fakeram7_64x28 (14.63 x 6)                702
3 x fakeram7_256x32 (8.36 x 42)               1,053
Total                                         38,752
============================================  ==============

At the starting utilization of 52%, less the tap share, the notched core is
38,752 / (0.52 - 0.0043) = 75,150 um2 and the rectangle 75,150 / 0.86 =
87,380 um2. With the width 1.6 times the height, the rectangle is 373.9 by
233.7 um. The sides and the notch corner are rounded to multiples of
2.16 um, a common multiple of the row height (0.27 um) and the M4 pitch
(0.048 um), so that pins and mirrored memories stay on their tracks. The die
adds a margin of 1.08 um to every side of the core, the notch included, so
that rails on the core edge and on the notch floor stay inside the die. The
following table gives the floorplan of the placement run on the 9-tap
netlist.

=========================================  ==============================
Item                                       Value
=========================================  ==============================
Core                                       373.68 x 233.28 um
Notch                                      131.76 x 92.88 um
Notched core area                          74,934 um2
Die                                        375.84 x 235.44 um
Utilization at the floorplan               51.9%
=========================================  ==============================

The coordinates in the rest of this section are die coordinates in um. The
core starts at (1.08, 1.08), and its notch corner lies at (243.00, 141.48).
The notch floor therefore lies at y = 141.48 and its west wall at x = 243.00.

7.2  Macro placement
--------------------

The macros follow the data flow. The line store splits into two rows of
five, north and south, each serving four slots on its own. From the west,
each row holds two facing pairs, each across its own channel, and a fifth
memory that faces the east channel. The second memory stands back to back
with the third, and the fourth with the fifth. Five memories and three channels take 5 x 33.25 + 3 x 23 = 235 um.
A memory keeps its pin edge toward a channel (R0 faces west, MY east). The
north row is also flipped top to bottom (MX, or R180 for the east-facing
ones), which brings its clock pins next to the middle band. Every macro is
placed on the site grid in x, moved in y onto the M4 tracks of its pins,
and fixed before placement. The regions are given in the following table.

===============================================  ==========================================================
Region                                           Contents
===============================================  ==========================================================
West edge, middle band                           pixel input pins, input stage, line packing
North row, y 150.4 to 234.4, x 1.1 to 213.4      line-store memories 0 to 4 (slots 0 to 3)
Middle band, y 85.1 to 150.4                     read staging at the channel mouths, column assembly,
                                                 vertical pass
South row, y 1.1 to 85.1, x 1.1 to 213.4         line-store memories 5 to 9 (slots 4 to 7)
Notch floor, y 99.5 to 141.5, x 261.0 to 322.2   map row memories, hanging from the floor, each with an
                                                 18 um gap to its west
East edge, y 93.5 to 141.5, x 360.1 to 374.8     kernel memories in one column, pins to the west
East, below the notch floor                      coefficient generator, horizontal pass, normalization,
                                                 output pins
===============================================  ==========================================================

7.3  Line-store channels
------------------------

Facing memories share each write-data net by one straight M4 wire across
their channel. A pair channel therefore carries 2 x 240 read nets, 240
write nets and 20 address and control nets, 740 in all. A channel is 23 um
wide and holds no straps. Its vertical tracks are derived in the following
table.

=====  ==========  ======
Layer  Pitch (um)  Tracks
=====  ==========  ======
M3     0.036       638
M5     0.048       479
M7     0.064       359
All                1,476
=====  ==========  ======

After the router's 25% reduction 1,107 tracks remain, and the 740 nets use
67% of them. Nets escape over the memory bodies on M6 and M7 where tracks
are left beside the clock trunk.

Each row has three channels, the two pair channels (x 34.3 to 57.3 and
123.9 to 146.9) and the east channel. The east channel is 23 um wide in the
south row and runs on to the notch wall in the north row, where it is
29.6 um wide. Every channel is a placement blockage that reaches out to the
memories' row halo of 3.24 um, and its rows are removed. No cells, taps,
rails or straps therefore lie in a channel, while the M8 and M9 mesh passes
over it. Row pieces shorter than 14 um are dropped, because no tap is
placed in them.

The wires of a pair channel fan out into the middle band at its mouth. A
soft blockage 10 um deep and 6 um wider than the channel on each side keeps
the global placer out of each mouth, so that cell pins do not take those
tracks. The legalizer and the repair steps may still place cells there.

7.4  Pins
---------

Signals are routed on M2 to M7, with M1 used for pin access only, and clock
nets on M4 to M7. M8 and M9 carry only the supply mesh. The router reduces
the capacity of M2 to M7 by 25%. Every pin lies on the edge given in the
following table, spread evenly over its stretch on the layer's tracks.

==========================================  =====  ============================================  =====
Pins                                        Count  Edge and stretch                              Layer
==========================================  =====  ============================================  =====
s_axis_*                                    28     west, y 96.8 to 138.7, the inner two          M4
                                                   thirds of the middle band
m_axis_*                                    28     east, y 10.4 to 84.1, below the kernel        M4
                                                   memories
map_*, map_clk, map_rst_n                   33     notch floor, facing north, x 248.7 to         M5
                                                   311.7, in the west 60% of the floor,
                                                   clear of the map memories
clk, rst_n, scan_en, scan_in, scan_out      19     south, x 247.4 to 294.8, clk at 271.1         M5
VDD, VSS                                    2      over the core                                 M9
==========================================  =====  ============================================  =====

The map pins stand over the stretches of the notch floor west of and
between the three map memories, at least 1.5 um clear of each memory's
sides, so that every pin's port buffer (section 14) finds a row within
5 um. Up to release 3.0 they were spread over the whole stretch, and 11 of
them stood over memory bodies. North and south pins also stay off the
placement blockages of the channels.

7.5  Power grid
---------------

The grid is made of the layers in the following table. M6 and M7 carry no
straps, only via stacks, to keep them for the clock trunk and the channel
escapes. The core M5 straps also meet the line-store memories' M4 supply
stripes and are kept out of the line-store channels. The kernel and map
memories have grids of their own, which the core grid's M5 and M8 straps
leave.

======  ===========================================  ==========  ==========
Layer   Use                                          Width (um)  Pitch (um)
======  ===========================================  ==========  ==========
M1, M2  rails along the rows                         0.018       0.27
M5      core straps                                  0.12        5.4
M5      straps over kernel and map memories          0.12        1.08
M8      core mesh                                    1.6         21.6
M8      one pair over each kernel memory             1.2         6.096
M9      mesh and supply pins                         1.6         21.6
======  ===========================================  ==========  ==========

The sign-off analysis feeds each rail at 0.70 V from the M9 straps and judges
3% of it, 21 mV a rail. On the workload it takes 196 mW from the block, 280
mA a rail. Its power analysis gives the split in the following table, with
the current density that each part puts on the grid (run 18).

==================  =====  ============  ============  ===============
Part                Count  Power (mW)    Current (mA)  Density (uA/um2)
==================  =====  ============  ============  ===============
standard cells             34.8          50            1.1
fakeram7_256x256    10     11.2 each     16.0 each     5.7
fakeram7_256x32     3      4.1 each      5.8 each      17
fakeram7_64x28      8      4.6 each      6.6 each      74
==================  =====  ============  ============  ===============

The core grid is sized for the logic and the line store. An M5 strap has
3.9 ohm/um (0.463 ohm a square at 0.12 um). Each strap of a rail collects a
5.4 um column between the M8 straps of its rail, 21.6 um apart. Over the line
store, the densest part that the core grid carries, that is 0.67 mA, which
drops I R / 8 = 7 mV in the middle of the strap. A via stack from M5 to M8
has eight cuts a level (V5 11.8 ohm, V6 and V7 8.2 ohm a cut, 3.5 ohm for the
stack) and adds about 1 mV, and the M8 strap (0.25 ohm/um) about 1 mV on its
way of at most 10.8 um to an M9 strap of its rail. The line store therefore
drops about 9 mV (1.3%) and the logic far less.

A kernel memory draws 13 times the line store's density, and the eight of
them stand in one column at the east edge. Fed by the core grid alone, three
straps a rail carried up to three memories over 10 um to the M8 straps, and
the column dropped 73 mV (run 16). Each kernel memory therefore has its own
M8 pair, 1.2 um wide and 1.0 um apart (the least M8 spacing beside a long
edge), which crosses the M9 straps of both rails above the column, and M5
straps at 1.08 um a rail that join its eight M4 stripes a rail to it. Its
6.6 mA then meets about 4 ohm on the way of up to 12 um along M8 to the M9
strap, 13 mV at the far end, and about 1 ohm in the straps and stacks. The
M8 pair is as wide as the memory's 6 um height allows with the spacing
to its neighbours, so the kernel column stays the worst point of the block,
at about 2.5%. A map memory is only 8.36 um wide, so the core straps cross it
once or twice a rail. It gets the same 1.08 um M5 straps, joined to the core
grid's M8 straps above it.

A via stack from M5 to M8 holds eight rows of cuts at 78 nm. Its M6 piece
then spans 578 nm across the direction of M6, inside the layer's 640 nm
limit, and the V6 and V7 arrays have the same count and line up, so that the
M7 piece, which encloses the V6 cuts by 11 nm at each end, encloses the V7
cuts as well. With the full 1.6 um of the M8 strap in cuts, the M6 piece was
1.5 um tall and the end cuts of V7 met the edge of M7 (run 16).

7.6  Placement results
----------------------

The block has been placed and globally routed on this floorplan twice, once
from the 11-tap netlist and once from the 9-tap netlist. Both runs used
ideal clocks and seed 1, with setup timed at SS and hold at FF. Their
results are given in the following table.

==========================================  ===============  ===============
Item                                        11 taps          9 taps
==========================================  ===============  ===============
Core (um)                                   375.84 x 235.44  373.68 x 233.28
Standard cells after placement              85,555           81,874
Taps and end caps                           4,181            4,142
Utilization at the floorplan                51.9%            51.9%
Utilization after placement                 55.2%            55.0%
SLVT share after placement                  12.5%            10.7%
Flops per scan chain                        1,728 to 1,729   1,627 to 1,628
Setup WNS at SS after global route (ps)     +40.6            +36.5
Hold WNS at FF, before hold repair (ps)     -13.0            -17.6
Overflowing gcell edges                     16               8
Overflow in the line-store channels         0                1
Wire length after global route (um)         1,220,378        1,171,847
==========================================  ===============  ===============

Every overflow is one track on one gcell edge. In the 9-tap run one of them
lies in the south part of the middle pair channel. No clock tree had been
built and hold had not been repaired in either run, and the static IR drop
has not been analysed.

7.7  Buffering of wide nets
---------------------------

Two nets of the block reach far more pins, over a larger area, than repair
buffers well on its own. Each is given a tree once the cells have their
final places, and repair then buffers only what that tree leaves.

Each of the 240 bits of the line-store write word goes to the same pin of
all ten line-store memories. The pins face the channels, so a bit reaches
three channels in each row, two memories to a channel side and the east
memory alone. Placement estimates lead a wire from the band to such a pin
round the memory rows, and repair on that estimate put about 30 repeaters
on each bit. The planned tree has a buffer at each channel mouth for the
pins of that channel side, a branch buffer between the two mouths of each
channel column and a trunk buffer amid the branches. Where placement had
moved the inversion of the packing register's output into its repeaters,
the branch is an inverter. The trees take 2,739 cells and repair adds about
4,000 more on the write data and address nets (run 33).

``scan_en`` reaches 13,086 pins, the scan enables of every flop and the test
enables of the clock gates. Its tree splits the pins in halves across the
longer side of their box until each part holds at most 40 pins, with a
BUFx6f at the centre of each part, and splits those buffers the same way
into groups of ten for two more levels, of BUFx8 and BUFx12f. The tree takes
584 cells, against about 1,590 repeaters that repair had put there. Its
slew stays under 90 ps at SS, where repair had placed eight loads a
repeater.

7.8  Spare cells
----------------

Clusters of spare cells are placed in the base layers, so that a functional
change after tape-out can be made in the metal layers alone. A cluster is
one row of cells with every input on one tie cell and every output open.
The mix follows what such changes are built of: decodes and compares
(NAND2 and NOR2), polarity (INV), multiplexers and and-or terms (AOI21,
OAI21), parity and counts (XOR2), a new register (SDFH) and buffers that
carry a signal across clusters. The gates are of double drive, because a
gate of the smallest drive reaches the 100 ps data slew limit at SS after
about 30 um of wire, less than the distance between two clusters. A
standard cluster holds the cells in the following table.

==================  =====  ======================================================
Cell                Count  Use
==================  =====  ======================================================
INVx3               1      inversion, or a repeater pair with a tied NAND2/NOR2
BUFx12f             1      repeater, about 60 um of wire at SS
BUFx4               1      repeater beside a flop or gate of drive 1
NAND2x2             2      decodes, and an inverter with both inputs joined
NOR2x2              2      decodes, and an inverter with both inputs joined
AOI21x1             1      multiplexers and and-or terms
OAI21x1             1      multiplexers and or-and terms
XOR2x2              1      compares, parity and counters
SDFHx1              1      a new register, clocked and in a scan chain
TIELOx1             1      holds every input of the cluster low
==================  =====  ======================================================

The standard clusters are spread from the data flow. A first placement
gives the places of the logic and the pins those of the port buffers. Every
20 um square that holds some of them gets a cluster on their centroid,
unless another stands within 10 um, and clusters are then added on the
point furthest from any until each lies within 13 um of one. The final
placement and its repair buffers move some cells by up to 7 um against the
first, so every placed cell then lies within 20 um of a cluster centre,
measured centre to centre in a straight line. Release 2.1 took the cover
from 14 um to 13 um, because repair buffers of the west write trees landed
21.1 um from a cluster on its first layout (run 70). The memories, the channels and the notch get no
cluster.

Changes of the output format and of the configuration bits land where the
output codes, the output FIFO and the configuration bank lie (the
registers of ``u_normalize.norm_*``, ``u_pixel_out`` and ``u_config``).
There, every 10 um square that holds such registers gets a dense cluster on
their centroid, unless another cluster stands within 5 um. A dense cluster
is combinational and holds the cells of the following table. No cluster
centre stands within 5 um of another, so that two clusters never compete
for the same wires and a change can reach both.

==================  =====  ======================================================
Cell                Count  Use
==================  =====  ======================================================
INVx3               2      inversion and repeater pairs
BUFx12f             1      repeater across clusters
BUFx4               2      repeaters beside the registers of drive 1
NAND2x2             2      decodes and inverters
NOR2x2              2      decodes and inverters
AOI21x1             1      multiplexers and and-or terms
OAI21x1             1      multiplexers and or-and terms
XOR2x2              1      compares
TIELOx1             1      holds every input of the cluster low
==================  =====  ======================================================

The dense clusters and BUFx4 come from the first change made on the
spares, the legal-range clip of ``KERNEL_CONTROL`` bit 1 (release 1.3).
The clip reads the twenty output code registers, which are SDFHx1 of drive
1 packed into 50 by 7 um, where the plan of release 1.2 had five clusters
within 30 um. Its 59 gates therefore spread to clusters 40 to 100 um away,
and no free buffer was left within reach of the registers that feed it.
On that plan the change kept 11 pins over the slew limit, all on registers
of drive 1 and on one long gate output (run 59). BUFx12f loads such a
register with 2.3 fF of input capacitance, and BUFx4 with 0.53 fF. The
dense clusters add no spare flop, because every added sink would move a
clock tree whose latest pin stands close to the insertion limit.

The clusters are placed before the final global placement and fixed, so
the placer plans round them. Repair never sizes or removes a spare, and
the combinational spares and their tie nets are dont_touch. Since the
clusters follow the placement, the count differs between layouts of the
same rules: release 1.3 placed 163 clusters (17 dense, 146 spare flops),
release 2.0, laid out for 833 ps, 162 (22 dense, 140 spare flops), and
release 2.1, with the 13 um cover, 181 (18 dense, 163 spare flops).

Each spare flop is a sink of the clock tree on an ungated leaf, of
``map_clk`` where the nearest flop of the first placement is a map flop.
Its D pin is on the tie net and its SE pin on ``scan_en``, and it is
stitched into the scan chains like every other flop, so a new register
built from it is scanned without any change to the chains. The spares are
listed by name, function, place and clock in the spare map among the
views, and the ECO guide (``doc/eco_guide.rst``) gives the steps of a change.

==============================================================================
8  Clocking
==============================================================================

8.1  Clocks and modes
---------------------

The block has two clocks and two modes, as the following table shows.

=====  ==========  ==========================  ============================
Mode   clk         map_clk                     Use
=====  ==========  ==========================  ============================
func   833 ps      1364 ps, asynchronous       operation
shift  10 ns       10 ns, same waveform        scan shift from the tester
=====  ==========  ==========================  ============================

The map domain holds only the map port, its reset synchronizer and the write
side of the map FIFO (Gray pointers, 8 entries). Everything else runs on
``clk``, all 21 memories included.

8.2  Crossings
--------------

Every crossing goes through ``aaf_sync``, two flops on ``map_clk`` and three
on ``clk``. Each is bounded by a maximum delay of one ``clk`` period, 833 ps,
with the clock latency ignored, and hold is not checked on it. Clock groups
are not used, because they would leave these paths unbounded. The reset
ports ``rst_n`` and ``map_rst_n`` are released through their synchronizers,
so only their spread across the die is bounded, to the same 833 ps in both
modes.

The map FIFO's write pointer reaches ``clk`` through three flops and its read
pointer reaches ``map_clk`` through two. A map point written into the FIFO at
a ``map_clk`` edge is therefore seen on the read side after the third ``clk``
edge that follows the write, and an entry read on ``clk`` is counted free
after the second ``map_clk`` edge that follows the read.

8.3  Clock tree
---------------

The ``clk`` trunk runs from the south pin on M6 and M7 to tap points over the
line-store band and the east logic, and the tree builder drives the leaves.
Since release 3.1 the trunk's root buffer stands 40 um above the pin, on the
row of the east taps, and drives the trunk's first branches itself. At the
pin, the tree builder put a buffer of its own between the root and those
branches, and the latest clock pin came 363.5 ps after the port at SS.
Memory clock pins join the register tree through their gates. Before the
tree is built each memory gate's clock pin is taken off the clock, and
afterwards it is hung on the input net of the nearest ungated leaf buffer,
one level above the registers around the memory, which makes up for the
gate's own delay. The gate (ICGx8DC, the kit's strongest) stands beside the
memory's clock pin, outside the macro edge, and drives its 25 fF within the
60 ps clock slew limit. A memory later than the latest leaf by more than
half the delay of the buffer above its net moves one level up, at most
twice, and a span longer than 50 um gets a repeater halfway. Each net
takes one memory. Where the nearest free net lies beyond that span but a
taken one lies within it, as for kernel memories that stand together, the
gate hangs on a copy of the taken net's driver, fed from the same parent
net, so it keeps the level without a repeater's delay. A net whose
estimated slew the gate and its wire take over 55 ps gets the next larger
driver of the tree's buffers. A memory may
be clocked early within the skew limit, which saves hold buffers at its
inputs (about 55 ps of hold against 36 ps of flop clock-to-output at the
fast corner) but costs the setup of the paths into it.

8.4  Clock gating
-----------------

Register banks that share an enable (line packing, staging loads, window
loads, configuration, map store) are clocked through ``aaf_clock_gate``, an
LVT integrated clock gate with its test enable on ``scan_en``. Every memory
is clocked through a gate of its own inside its wrapper. A memory gate's
enable (``clock_en``) is a superset of the macro's chip enable, built from
registers, while the exact chip enable stays on ``ce_in``. The enables are
given in the following table.

==========  ========================================================  =============
Memories    Gate enable                                               Chip enable
==========  ========================================================  =============
Line store  ``mem_ce`` (a register)                                   the same
Map rows    FIFO point present and (loader idle, or a row free), on   ``write ||
            the loading row; or frame mapped, paired, rows ready,     read``
            room for a pair and rows left, on the two rows read
Kernel      kernel write, or the T1 or T2 item valid and inside the   ``advance``
            kernel, unless the frame passes through                   selects T1 or
                                                                      T2
==========  ========================================================  =============

The enables leave out the frame controls, the FIFO pop and ``advance``,
which arrive late in the clock. A gate's clock arrives one tree level
before the macro pin and its enable needs about 54 ps of setup at SS, so
those terms would not time. In shift mode ``scan_en`` opens every memory
gate, and the shift mode times the memory inputs as for any register. For
that the shift constraints hold the scan flops' SE pins at 1 and leave
``scan_en`` itself free, because the timer passes no clock edge through a
gate whose test enable is held constant.

8.5  Timing budgets at 833 ps
-----------------------------

The following table derives, in ps, the budgets that the constraints and
the grade leave at the slow corner, with T the ``clk`` period of 833 ps
beside the 909 ps of release 1.3.

============================================  ========================  ======  ======
Budget                                        Derivation                909 ps  833 ps
============================================  ========================  ======  ======
Crossings, either direction                   T, clock latency ignored  909.0   833.0
rst_n and map_rst_n spread, both modes        T, clock latency ignored  909.0   833.0
Inside, s_axis inputs and m_axis_tready       T - 410 - 27              472.0   396.0
Inside, m_axis outputs and s_axis_tready      T - 360 - 27              522.0   446.0
Inside, map inputs on map_clk                 1364 - 680 - 40           644.0   644.0
Inside, map_tready on map_clk                 1364 - 610 - 40           714.0   714.0
Flop clock-to-QN at SS, derated               77.5 x 1.1025             85.5    85.5
Flop setup at SS                              25.0, not derated         25.0    25.0
Memory clock-to-output, derated               218 x 1.155               251.8   251.8
Memory input setup                            50, not derated           50.0    50.0
Register to register, logic after derate      T - 27 - 85.5 - 25.0      771.5   695.5
Register to register, raw gate delay          logic / 1.1025            699.8   630.8
Memory read to register, logic after derate   T - 27 - 251.8 - 25.0     605.2   529.2
Memory read to register, raw gate delay       logic / 1.1025            548.9   480.0
Register to memory input, logic after derate  T - 27 - 50 - 85.5        746.5   670.5
Register to memory input, raw gate delay      logic / 1.1025            677.1   608.2
============================================  ========================  ======  ======

The figures are derived, not measured, with ideal clocks. The setup
uncertainty is 27 ps on ``clk`` and 40 ps on ``map_clk`` (1,364 ps), port
delays count from the mean clock arrival, and a port budget includes the
setup or clock-to-output of the port register. The flop figures are those
of SDFHx1_ASAP7_75t_L in the slow-corner LVT view, the worse of rise and
fall at 40 ps of clock and data slew and 2.88 fF of load. The three fakeram7
views give 218 ps from clock to output and 50 ps of setup on every input,
at any slew and load. Memory clock pins clocked early (section 8.3) move up
to 30 ps from the paths into a memory to its reads.

==============================================================================
9  Scan
==============================================================================

All flops are on full-scan chains, stitched by location in a serpentine
through 10 um stripes after a first placement, stitched again the same way
on the final placement, and grouped by clock leaf behind the clock tree,
with the groups and their flops taken nearest first. ``scan_en`` selects shift and is also the clock gates' test
enable, the memory gates' included, so every gated register and every
memory is clocked in shift. The shift constraints therefore hold the value
on the scan flops' SE pins, not on the port, and time ``scan_en`` to the
gates' test enables as a tester input, so that every scan link is timed
for setup and hold at SS and FF, the gated ones and the steps into and out
of the ``map_clk`` segment included.
Each chain starts and ends on a ``clk`` flop held by its scan pins
(section 14.4). In chain 0 the ``map_clk`` flops follow the head, then a
lockup latch, and no chain ends on the first stage of a synchronizer. In
the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0, and the last
flop of each chain drives the port buffer of ``scan_out`` after stitching.

The nine flops of the three reset synchronizers have an asynchronous clear,
for which the library has no scan twin, so they stay off the chains. The
spare flops (section 7.8) are on the chains like every other flop. The
chains of the notched block of release 3.2 are given in the following
table.

==========================================  ======================================
Item                                        Value
==========================================  ======================================
Scan flops                                  13,186 (12,903 on clk, 283 on map_clk),
                                            164 of them spares
Chains                                      8, of 1,648 or 1,649 flops
Chain 0                                     a clk head, 283 map_clk flops, a DLLx1
                                            lockup latch on map_clk, then clk flops
Chain ends                                  clk flops held 6.0 to 6.1 um from
                                            their scan pins
Synchronizer first stages kept off ends     8
==========================================  ======================================

The shift mode's hold checks on the same block are given in the following
table, at FF with the sign-off's parasitics (run 106).

==========================================  ======================================
Item                                        Hold at FF
==========================================  ======================================
SI pins of the 8,709 flops behind the 85    every one timed, worst +8.7 ps
clock gates
Memory input pins, 2,890 not on tie cells   every one timed, worst +3.8 ps
Chain 0 head into the map segment           +150.9 ps
Last map flop into the lockup latch         +37.2 ps
==========================================  ======================================

==============================================================================
10  Grade
==============================================================================

The block is graded for more than ten years of continuous operation. The
grade is applied by one constraints file that every mode and the flow
source, keyed on the corner role, and it only tightens the kit. Its derates
are given in the following table.

===================================  =============  =======  =======
Object                               Corner         Early    Late
===================================  =============  =======  =======
Cells                                slow           0.95     1.1025
Clock-path cells                     fast           0.9215   1.05
Data-path cells                      fast           0.95     1.05
Nets                                 all            0.95     1.05
Memories                             fast           0.90     1.10
Memories                             slow           0.90     1.155
===================================  =============  =======  =======

The slow late cell derate is 1.05 for OCV times 1.05 for aging, and the
fast early clock-cell derate 0.95 times 0.97. The memories have typical
views only, so they take 10% early and late, times the aging factor late at
the slow corner. Maximum transition is 100 ps on data nets and 60 ps on
clock nets at every corner.

A layout session that loads both corners leaves the role unset. The grade
then applies the slow and the fast derates together, which is pessimistic
at both corners and never optimistic.

==============================================================================
11  Targets
==============================================================================

The block must meet the targets of the following table at the slow corner
(SS, 0.63 V, 100 C) with OCV and the grade, and hold also at the fast
corner. Port delays count from the mean clock arrival.

=========================================  ==========================================
Target                                     Value
=========================================  ==========================================
Clock periods                              clk 833 ps (1.2 GHz), map_clk 1,364 ps
Throughput                                 1 pixel per clock within a frame
Latency                                    at most 4 lines + 27 clocks
Setup uncertainty, clk                     27 ps
Setup uncertainty, map_clk                 40 ps
Hold uncertainty                           8 ps
Input delay, s_axis and m_axis_tready      410 ps
Output delay, m_axis and s_axis_tready     360 ps
Input delay, map port                      680 ps
Output delay, map_tready                   610 ps
SLVT share                                 at most 25% of cells (LVT base, RVT allowed)
Clock skew                                 at most 80 ps, memory clock pins included
Clock insertion delay                      at most 350 ps, memory clock pins included
Starting utilization                       52%
Static IR drop                             at most 3% per rail
Clock nets above the leaf level            at least 90% of routed length on M6 and M7
Scan chains                                8, within 10% of each other in length
Power on the workload at 1.2 GHz           at most 170 mW (release 2.1)
=========================================  ==========================================

The compact derivative takes a starting utilization of 62% and a die of
at most 65,000 um2 in place of the notched outline (section 13).

==============================================================================
12  Power
==============================================================================

Power is read by the sign-off on the bench's workload (a full-rate frame
and a frame with line blanking and random gaps, both 3,840 wide) at TT with
``clk`` at 833 ps. Each memory adds the specification's fixed figure (8 mW
a 256x256, 1.5 mW a 64x28, 1 mW a 256x32, 95 mW in all) to the power of its
Liberty view, which charges 1.345 pJ on every clock edge at the macro pin
whatever ``ce_in`` holds. Release 2.0 clocked every macro on every edge,
and its memory clock pins took 67.8 mW. Release 2.1 gates each memory
clock (section 8.4), so a macro is clocked only where its gate enable is
high. The duties on the workload are given in the following table, from
the profile of the sign-off's power (``make power-profile``).

==========  ======  ==============  ===========  =================
Memories    Macros  Chip enable     Gate enable  Clock pins, 2.0
==========  ======  ==============  ===========  =================
Line store  10      13.8%           13.8%        32.3 mW
Kernel      8       34.1% to 99.0%  75.9% mean   25.8 mW
Map rows    3       3.8% to 3.9%    8.7% mean    9.7 mW
==========  ======  ==============  ===========  =================

The kernel memories are enabled while their tap's argument lies inside the
kernel, so the outer taps are idle most often. The map rows' gate enable
is wider than their chip enable, because it opens on every clock that a
pair could be fetched and on every clock that the loader holds a point for
a free row. The memories' views are typical only and give the same clock
energy with ``ce_in`` low or high, so the saving is an estimate, and a
compiled memory that gates its own idle clocks would save less.

Pipeline banks are not gated on their stages' valid. The workload idles
about 8.5% of its clocks (``s_axis_tvalid`` high 91.5%), and the ungated
registers' clock pins take about 6 mW in all (run 69), so no bank would
save the 1 mW that a gate of its own is worth.


==============================================================================
13  Compact derivative
==============================================================================

13.1  Outline and size
----------------------

A second floorplan of the channel sets the warp address engine beside the
block, so release 3.0 adds the level ``aaf_compact``: the netlist of the
notched block laid out in a plain rectangle, as small as closes at the
grade and at ``clk`` = 833 ps. It has the same RTL, constraints, ports,
latency and modes, and its own sign-off configuration, whose locked limits
are the notched block's with a ceiling of 65,000 um2 on the die in place of
the notched outline. ``make OUTLINE=compact`` builds it into
``build/compact`` with the settings of ``flow/outline_compact.mk``, and
the notched block keeps its own settings and folder.

The outline is sized for a starting utilization of 62%, counted as in
section 7.1. The 2.1 netlist holds 9,193 um2 of cells (flops as scan twins)
and 29,686 um2 of macros, so the core needs 38,879 / (0.62 - 0.0043) =
63,150 um2. The line store keeps its two rows of five upright memories,
because their pins are on M4 at the side, so the height is the two rows
(168 um) plus the band between them. Width and height are multiples of
2.16 um and the die adds a margin of 1.08 um on every side, as in 7.1.

The band carries the nets that cross between the first pair channels, about
880 (the write word, two slots' read data and the staging outputs). Its
horizontal tracks are M4 at 0.048 um and M6 at 0.064 um, 36.5 tracks a um,
or 27.3 after the router's 25% reduction. In the notched block's 65.3 um
band these nets took 49% of them. A band of 56.6 um gives 1,546 tracks, of
which the crossing nets take 57%, close to the 67% that the pair channels
carry without cells (section 7.3), and leaves the east strip beside the
rows wide enough for the kernel column and the map row. The outline is
given in the following table.

==========================================  ==================================
Item                                        Value
==========================================  ==================================
Core                                        280.80 x 224.64 um (aspect 1.25)
Die                                         282.96 x 226.80 um, 64,175 um2
Band between the line-store rows            56.6 um
East strip beside the rows                  45.25 um
Core area                                   63,079 um2
Utilization at the floorplan                62.1% by the floorplan script,
                                            61.7% by the floorplan check
==========================================  ==================================

The die is 27.5% below the bounding box of the notched block (88,488 um2)
and 15.8% below the 76,250 um2 that the notched block owns.

13.2  Choice of outline
-----------------------

Three outlines at the same utilization were placed and globally routed with
``clk`` at 833 ps, scan flops, clock gates, OCV and uncertainty in, before
one was chosen (runs 77 to 79, ``runs/r30_compact.rst``). Their results are
given in the following table.

=======================================  ================  ================  ================
Item                                     A                 B                 C (chosen)
=======================================  ================  ================  ================
Core (um)                                274.32 x 231.12   287.28 x 218.16   280.80 x 224.64
Band, east strip (um)                    63.1, 38.8        50.2, 51.8        56.6, 45.3
Setup WNS at SS, placed (ps)             +17.9             +38.6             +35.6
Setup WNS at SS, global route (ps)       +15.2             +28.9             +34.9
Overflowing gcell edges                  6                 29                14
Wire length after global route (um)      1,006,823         1,019,185         1,018,608
=======================================  ================  ================  ================

Outline A keeps the notched block's band, and the horizontal pass's
multiplier stages in its narrow east strip were its closest paths. Outline B leaves the east logic
room, but its band overflowed at the mouths of the pair channels and in the
middle of the band. Outline C has the best timing and half of B's overflow.
Its width is a whole number of mesh pitches, which needs the mesh offset of
section 13.5.

13.3  Macro placement
---------------------

The line store is placed as in section 7.2, each row flush with its core
edge, with three channels of 23 um in each row. Both east channels have the
planned width, and the east strip beyond them holds the map row and the
kernel column. The regions are given in the following table (die
coordinates in um).

===============================================  ==========================================================
Region                                           Contents
===============================================  ==========================================================
West edge, middle band                           pixel input pins, input stage, line packing
North row, y 141.7 to 225.7, x 1.1 to 213.6      line-store memories 0 to 4 (slots 0 to 3)
Middle band, y 85.1 to 141.7                     read staging, column assembly, vertical pass, and at its
                                                 east end the coefficient generator
South row, y 1.1 to 85.1, x 1.1 to 213.6         line-store memories 5 to 9 (slots 4 to 7)
East strip, north, y 183.7 to 225.7              map port, map FIFO and map store logic, under the map pins
East strip, y 141.7 to 183.7, x 243.3 to 281.8   map row memories, level with the north row, each with a
                                                 6.7 um channel to its west
East edge, y 89.0 to 137.7, x 267.2 to 281.9     kernel memories in one column, pins to the west, centred
                                                 on the band
East strip, south                                horizontal pass, normalization, output pins
===============================================  ==========================================================

The floorplan check holds every macro of either outline to the core, to
the rows' site grid and, for each signal pin, to an M4 track. The map row
follows the data flow from the map port above it to the coefficient
generator below it. Hung from the top edge instead, as the
notched block hangs it from the notch floor, its memories had no logic
above them, and their clock gates found the nearest free leaf of the
ungated tree 130 to 170 um away (run 80).

13.4  Pins
----------

The pins lie on the edges of the following table, spread evenly over their
stretch on the layer's tracks, as in section 7.4.

==========================================  =====  ============================================  =====
Pins                                        Count  Edge and stretch                              Layer
==========================================  =====  ============================================  =====
s_axis_*                                    28     west, y 95.2 to 131.6, the inner two          M4
                                                   thirds of the middle band
m_axis_*                                    28     east, y 10.4 to 79.7, below the kernel        M4
                                                   memories
map_*, map_clk, map_rst_n                   33     north, x 239.2 to 280.3, over the east strip  M5
clk, rst_n, scan_en, scan_in, scan_out      19     south, x 237.6 to 271.6, clk at 254.6,        M5
                                                   east of the channel blockage
VDD, VSS                                    2      over the core                                 M9
==========================================  =====  ============================================  =====

13.5  Power grid
----------------

The grid is that of section 7.5, with the M8 and M9 mesh shifted. A kernel
memory's own M8 pair reaches the supply only through the M9 straps that
cross it. The mesh repeats every 21.6 um, and the core is 13 pitches wide,
so with the notched block's offset of 2.0 um the last pair ends 15 um short
of the east edge and the kernel column there is crossed by neither rail.
The compact derivative sets the offset to 10.8 um, which puts the VDD and
VSS straps of one pair over the column, from 3.0 um inside its west edge to
7.8 um (die x 270.3 to 275.1). The floorplan check holds every memory with its own grid
to vias of both rails onto the layer that its grid joins (M9 for the kernel
memories, M8 for the map row).

13.6  Clock tree
----------------

The trunk runs from the south pin on M6 and M7 to the six taps of the
following table, and the tree builder drives the leaves, as in section 8.3.
Since release 3.1 the root buffer stands 60 um above the pin, between the
south-east tap and the band of taps, and drives the trunk's branches
itself. At the pin, the tree builder put a buffer of its own 54 um up, and
the latest clock pin came 356.7 ps after the port at SS.

============  =========  =========================================
Tap           x, y (um)  Region
============  =========  =========================================
band_west     40, 113    west third of the band
band_middle   110, 113   middle of the band
band_east     185, 113   east third of the band
east_south    255, 35    south of the east strip
east_middle   240, 105   east end of the band, beside the kernel
                         column
east_north    255, 205   map logic, north of the map row
============  =========  =========================================

Four settings of the tree differ from the notched block's, as given in
the following table. The logic around the kernel column and the map row
runs behind the coefficient generator's slot gates or on ``map_clk``, so
few ungated leaves stand near those memories. Up to release 3.0 the
derivative also let two memory gates share a leaf net. With the root
moved, two gates on one net 32 um either side of its BUFx6f gave 76.8 ps
at their clock pins (run 101), so each net takes one again. The map row's
second and third memories find no free net within 35 um, and hang on
copies of the driver of the first one's net, 9.7 and 17.6 um away (section
8.3). Through two repeaters over 93.6 and 120.6 um they came 6.3 ps over
the insertion limit (run 105).

=========================  =======  ========  =============================================
Setting                    Notched  Compact   Reason in the derivative
=========================  =======  ========  =============================================
Root above the clk pin     40 um    60 um     the root at the pin gave 363.5 and 356.7 ps of
                                              insertion (run 100), 341.3 and 325.0 ps where
                                              the trunk branches (run 101)
Memory repeat span         50 um    35 um     spans of 43 and 45 um gave 65.7 ps at the
                                              gates' clock pins (run 87)
Repeaters on one span      1        2         a 123 um span left 65.8 ps at its repeater
                                              (run 84)
Bank gate buffer move      all the  half the  the whole way left 29 um between an ICGx5
                           way      way       and its buffer, 61 to 63 ps (runs 81, 83)
=========================  =======  ========  =============================================

The sweep that keeps tree cells apart across nets above the leaves also
moves the gates of a driver that has already moved three times, sending a
gate whose driver stands at the centre of its bank halfway to the bank's
farthest register. Two such nets of under 2 um were otherwise left off M6
and M7 (run 88). The notched block's tree has no such net and is
unchanged.

The window for early memory clocks (15 ps before the median leaf) and the
hold margins stay the notched block's. On placement wires the memories
arrive at 305 to 354 ps at SS, inside the spread of 305 to 357 ps of all
clock pins, and the routed layout holds 1,572 hold cells against the
notched block's 1,666 (run 107). The repair after routing keeps a setup
margin of 15 ps here against the notched block's 5 ps, because the
router's timer reads the input paths from ``s_axis_tvalid`` and
``map_tvalid`` 9.3 ps better than the sign-off (run 106).

13.7  Spare cells
-----------------

The spare clusters follow the rules of section 7.8 on the derivative's own
first placement: standard clusters within 13 um of every placed cell,
dense clusters on the output codes, output FIFO and configuration bank,
and a spare flop in each standard cluster. Their places and clocks are
listed in ``views/compact/aaf_spares.txt``. The metal-only ECO of the
notched block is built on the notched block only; a change on the
derivative would need its own ECO script and sign-off configuration.

13.8  Results
-------------

The derivative is held to every target of section 11, with the starting
utilization of 62% and the die ceiling of 65,000 um2 in place of the
notched outline. The sign-off of release 3.2 (run 108) and the project's
clock tree check give the figures of the following table, beside the
notched block's from the same run.

=============================================  ===============  ===============  ===============
Figure                                         Limit            Compact          Notched
=============================================  ===============  ===============  ===============
Die                                            <= 65,000 um2    64,175 um2       88,488 um2 box
Starting utilization                           62% +- 1         61.8%            52.0%
Setup, hold slack, all modes and corners       >= 0             +1.2, +7.8 ps    +19.1, +3.8 ps
Cells, routed, besides the spares              <= 76,500        74,621           75,506
Clock skew, insertion at SS                    80, 350 ps       54.1, 346.8 ps   38.9, 320.5 ps
Clock-network transition at SS                 <= 60 ps         55.7 ps          56.1 ps
Clock nets above the leaf, 90% on M6-M7        every net        211 of 211       255 of 255
Static IR drop VDD, VSS                        <= 3%            2.03, 2.52%      2.09, 1.47%
SLVT share                                     <= 25%           12.0%            14.8%
Scan chains                                    8, within 10%    8 x 1,649-1,650  8 x 1,648-1,649
Power on the workload                          <= 170 mW        160.3 mW         160.4 mW
=============================================  ===============  ===============  ===============

The power and drop figures rest on the memories' typical-only views and are
estimates.

==============================================================================
14  Port boundary
==============================================================================

Eight instances of the block are timed at the processor's top on its
views, so from release 3.1 both builds present one fixed boundary: each
port has a buffer of one stated cell at its pin, the registers behind the
ports stand near their pins, and the scan chains start and end by the scan
pins. The RTL and the synthesized netlist are those of release 3.0.

14.1  Port environment
----------------------

Across the channel's floorplan each data port faces a port cell of the
neighbouring block: the source ahead of the block on the west, the
resampler on the east, the warp address engine at the map port and the
test controller at the scan ports. The channel keeps each of those cells
within 100 um of its pin. 100 um of M4 is 18.9 fF and 2.03 kOhm by the
platform's layer RC (0.189 fF and 20.3 ohm an um), and the neighbour's
port cell is taken as a BUFx4, the sign-off's driver. The environment of
every data port, in both modes, is therefore the following.

===============================  ==========================================
Item                             Value
===============================  ==========================================
Input driver                     BUFx4_ASAP7_75t_L
Input load at the pin            18.9 fF (the wire)
Output load at the pin           19.5 fF (the wire and a BUFx4 input)
Clock pins                       BUFx4_ASAP7_75t_L, 5 fF, from the top's tree
Port budgets                     counted at the pin, as in section 8.5
===============================  ==========================================

The constraints load the wire's capacitance at the pin. Its resistance
lies between the pin and the neighbour, and its delay falls in the
neighbour's share of the port budget, which counts at the pin. Against the
distributed wire the lumped model differs as the following table gives,
from OpenSTA on a 50-segment line at each corner without derates, with the
neighbour's input at 50 ps.

==========================================  =============  =============  =============
Figure (rise / fall, ps)                    SS             TT             FF
==========================================  =============  =============  =============
Real wire: transition at the block's pin    95.1 / 84.4    76.2 / 72.3    67.6 / 66.1
Model: transition at the block's pin        63.8 / 49.6    42.0 / 34.9    30.7 / 26.8
Real wire: delay of the block's BUFx4       43.5 / 48.9    31.5 / 35.9    23.9 / 27.7
Model: delay of the block's BUFx4           38.3 / 40.4    26.5 / 27.8    19.4 / 20.3
Output: transition at the pin, far end      85.9, 98.9     60.7, 77.9     46.2, 67.6
Output: model's transition at the pin       64.6           42.9           31.7
==========================================  =============  =============  =============

The model's faster edge at an input makes the block's buffer up to 8.5 ps
faster than in the channel. The sign-off, however, adds the driving cell's
delay, 25.8 ps falling and 29.7 ps rising at SS with the grade, after the
input delay, while the budget counts at the pin. That delay more than
covers what the wire's slower edge costs inside the block, so with the
data at the pin at its budget every input of each revision gains at least
15.7 ps of setup at SS with the wire's edge, and 12.3 ps with the grade's
100 ps. At hold the same delay works the other way. The inputs then lose
up to 21.5 ps at SS and 8.3 ps at FF, and every input keeps at least
16.3 ps at its pin (section 14.7). No lumped driver gives the wire's transition
at every corner within the grade's 100 ps: a BUFx2 into 28 fF matches it
at FF and gives 170 ps at SS. The real wire itself reaches 95 ps at an
input and 99 ps at the far end of an output at SS, so 100 um is the
longest wire that the channel may leave at a port.

Synthesis keeps the bare BUFx4 and 5 fF of release 3.0, since it builds
the logic behind the port buffers, which layout adds. The netlist is
therefore unchanged.

14.2  Port buffers
------------------

Every port but ``clk`` and ``map_clk`` drives, or is driven by, exactly
one buffer, as the following table gives. The buffers are placed on the
free row site nearest their pin before the first placement, fixed there,
and kept from repair, so that no stage sizes, moves or bypasses them. Hold
at a port is repaired between the buffer and its register.

===========================================  =====  ==================  ====================
Ports                                        Count  Cell                Place
===========================================  =====  ==================  ====================
Inputs but the clocks                        69     BUFx4_ASAP7_75t_L   within 5 um, fixed
Outputs but the constant ones                33     BUFx4_ASAP7_75t_L   within 5 um, fixed
``m_axis_tdata[23:20]``                      4      tie cell            on the tie's net
===========================================  =====  ==================  ====================

A BUFx4 input with its stub presents about 1.5 fF at a pin, within the
limit of 1.5 fF, where no "f" buffer does (BUFx4f, 1.93 fF). Into the
19.5 fF of the environment it gives 64.6 ps at SS (section 14.1). The
constant outputs hang on their tie cells alone: synthesis had put a BUFx2
between each tie and its pin, which gave 123 ps into 19.5 fF, and layout
takes it out. The floorplan check holds each buffer's cell, fixed status
and distance, centre to pin, along x and y.

14.3  Port registers
--------------------

A port's registers are those whose data input it reaches through at most
two logic cells, buffers and inverters not counted, and for an output the
registers that drive it through as many. A reset port's registers are
those that it reaches through buffers alone, the first stages of its
synchronizers. The rule takes the stream ports' input, skid and output
registers, the map FIFO's write side, the ready registers and the reset
synchronizers' first stages, and leaves the output FIFO behind
``m_axis_tready``, 545 registers three or more cells deep, to the
placement. Before the final placement a script finds the registers by
query from the ports, puts each on a free site 6 um into the core from the
nearest pin that reaches it, and holds it there. Repair can merge the cells
in front of a register and so make it a port register, so the query is
repeated after each repair. The registers of the routed blocks are given in
the following table, with their largest distance from their nearest pin.

=====================================  ================  ================
Port group                             Notched           Compact
=====================================  ================  ================
Pixel input and ``s_axis_tready``      53, 12.0 um       54, 6.3 um
Pixel output and ``m_axis_tready``     29, 6.9 um        28, 6.7 um
Map port                               37, 6.8 um        37, 7.1 um
Resets                                 3, 6.1 um         3, 6.1 um
=====================================  ================  ================

The limit is 30 um from the pin group, which the floorplan check holds on
the placed block.

14.4  Scan chain ends
---------------------

Before stitching the scan ports are unloaded and tied, so no query from
them finds a chain end. After the first placement the stitcher therefore
takes, chain by chain, the ``clk`` flop nearest each ``scan_in`` pin as
the head and then the one nearest each ``scan_out`` pin as the tail,
leaving out synchronizer first stages, port registers and spare flops. It
puts each on a free site 6 um from its pin, holds it there, and keeps the
ends as a property of the block, so that the stitch of the final
placement and the reordering behind the tree keep them. The rest of each
chain follows as in section 9.

Chain 0 starts on its ``clk`` head, runs through the ``map_clk`` flops,
then the lockup latch, then ``clk`` flops. In shift the tester drives both
clocks from one source, and ``map_clk`` reaches its flops about 180 ps
before ``clk`` reaches its own at SS (120 ps against 299 ps of insertion),
so the step from the head into the map segment is launched late and
captured early and needs no latch. The sign-off's shift-mode hold check
times it with the rest.

14.5  Notched map pins
----------------------

Up to release 3.0 the 33 map pins on the notch floor were spread from
x = 247.0 to 322.7 um, over the three map memories that hang from the
floor, and about 11 stood over memory bodies, where the nearest row site
lies 5.5 um from a memory's middle. The pins are now spread over the
stretches of the floor west of and between the memories, at least 1.5 um
clear of each memory's sides (section 7.4), which moves them in the LEF.
North and south pins also stay off the channels' placement blockages,
which moves the compact block's south pins east of its east channel
(section 13.4).

14.6  Models
------------

The hand-off models must not be optimistic against the sign-off in any
arc, and may be pessimistic by at most 10 ps, at SS, TT and FF in every
revision. They are built from the routed layout alone, before any sign-off
run, so that a clean checkout rebuilds them exactly. The router's model
session writes each table. The ports are then timed once more as the
sign-off times them, on an extraction of the routed DEF with the
platform's RC rules and via resistances, and each setup, hold and
clock-to-output table is moved onto that figure at the port's own point,
the sign-off driver's slew at an input or 19.5 fF at an output. Values are
rounded to 0.01 ps away from the optimistic side. ``make liberty-gap``
compares every arc with the sign-off's own timing of the layout and fails
on either bound.

14.7  Results
-------------

The boundary of the three revisions of release 3.2 is measured as the
following table gives (run 108, with the project's boundary and view
checks of the same builds, and run 111 for the inputs at the pin).

=============================================  ==============  ===============  ===============  ===============
Figure                                         Limit           Notched          ECO              Compact
=============================================  ==============  ===============  ===============  ===============
Port buffers, fixed, largest distance to pin   5 um            102, 1.46 um     102, 1.46 um     102, 1.45 um
Data pin capacitance, SS to FF                 1.5 fF          0.62-0.73 fF     0.62-0.73 fF     0.62-0.73 fF
Output transition into 19.5 fF, SS             100 ps          67.5 ps          67.5 ps          67.5 ps
Port registers, largest distance to the pin    30 um           120, 7.30 um     as notched       120, 7.40 um
Scan chain ends, largest distance              30 um           6.06 um          as notched       6.20 um
Model pessimism against the sign-off           0 to 10 ps      0.000-0.011 ps   0.001-0.011 ps   0.000-0.011 ps
Setup, hold slack, all modes and corners       >= 0            +19.1, +3.8 ps   +18.3, +3.8 ps   +1.2, +7.8 ps
Input setup at the pin, SS, wire and 100 ps    >= 0            +40.3, +37.2 ps  +39.5, +36.4 ps  +17.4, +14.2 ps
Input hold at the pin, FF, wire and 100 ps     >= 0            +16.3, +21.0 ps  +16.3, +21.0 ps  +17.6, +22.2 ps
Port skew at SS (sign-off)                     41.7 ps         14.0 ps          14.0 ps          16.1 ps
=============================================  ==============  ===============  ===============  ===============

The two rows at the pin time every data input of the routed block with the
data at its pin at the input delay, where the budget counts, once with the
wire's transition of section 14.1 and once with 100 ps, in place of the
driving cell (``make input-wire``, run 111). Each gives the worst input.
Setup at TT and FF and hold at SS and TT keep more, the least being 27.5 ps
of hold at TT. The compact block's ``m_axis_tready``, +1.2 ps in the
sign-off, is that worst input at SS.
