.. ----------------------------------------------------------------------------
.. interface.rst  Ports, formats and registers of the aaf block
.. ----------------------------------------------------------------------------

##############################################################################
AAF prefilter interface
##############################################################################

==============================================================================
1  Ports
==============================================================================

The block ``aaf`` has two streaming inputs and one streaming output on
``clk`` and a map input on ``map_clk``. Every stream follows the AXI4-Stream
handshake, so a beat is transferred on a rising edge at which both valid and
ready are high, and a source holds its beat stable while valid is high and
ready is low. Every output is driven by a register, and no path runs from an
input to an output without one. The ports are listed in the following table.

===============  ===  =====  =======  ====================================================
Port             Dir  Width  Clock    Function
===============  ===  =====  =======  ====================================================
clk              in   1               core clock
rst_n            in   1               core reset, low active, asserted asynchronously,
                                      released through a synchronizer
s_axis_tdata     in   24     clk      video or configuration beat
s_axis_tuser     in   1      clk      start of frame
s_axis_tlast     in   1      clk      end of line
s_axis_tvalid    in   1      clk
s_axis_tready    out  1      clk      registered
m_axis_tdata     out  24     clk      filtered pixel
m_axis_tuser     out  1      clk      start of frame
m_axis_tlast     out  1      clk      end of line
m_axis_tvalid    out  1      clk      registered
m_axis_tready    in   1      clk
map_clk          in   1               map clock, asynchronous to clk
map_rst_n        in   1               map reset, low active, asserted asynchronously,
                                      released through a synchronizer
map_tdata        in   24     map_clk  grid point
map_tid          in   3      map_clk  map number, sampled on the beat with map_tuser
map_tuser        in   1      map_clk  first point of a map
map_tlast        in   1      map_clk  last point of a grid row
map_tvalid       in   1      map_clk
map_tready       out  1      map_clk  registered
scan_en          in   1               scan shift enable and clock-gate test enable
scan_in          in   8      clk      scan chain inputs
scan_out         out  8      clk      scan chain outputs, 0 until the chains are stitched
===============  ===  =====  =======  ====================================================

The parameter ``LUMA_TAPS`` (9, 11 or 13, default 9) sets the horizontal
luma taps. NH = (LUMA_TAPS - 1) / 2 is the number of horizontal tap pairs.
Clock periods and port delays are given in ``doc/spec.rst``, sections 8
and 11.

==============================================================================
2  Stream formats
==============================================================================

2.1  Video beat
---------------

A beat on ``s_axis`` with bit 23 clear is a video beat, with the fields of
the following table. Chroma is Cb at even x and Cr at odd x.

=======  =====================================================================
Bits     Field
=======  =====================================================================
9:0      luma Y, unsigned
19:10    chroma C, unsigned
22:20    frame number f on the beat with ``tuser``, ignored on other beats
23       0
=======  =====================================================================

``s_axis_tuser`` marks pixel (0, 0) of a frame and ``s_axis_tlast`` the last
pixel of a line.

2.2  Configuration beat
-----------------------

A beat on ``s_axis`` with bit 23 set is a configuration write, whatever its
``tuser`` and ``tlast`` say. Its fields are given in the following table.

=======  =====================================================================
Bits     Field
=======  =====================================================================
15:0     data
22:16    register address
23       1
=======  =====================================================================

2.3  Output beat
----------------

An output beat carries Y in bits 9:0 and C in bits 19:10, and bits 23:20 are
zero. ``m_axis_tuser`` marks output pixel (0, 0) of a frame and
``m_axis_tlast`` the pixel at x = W-1 of every line.

2.4  Map point
--------------

A map beat carries the two factors of one grid point in the fields of the
following table. Both are unsigned Q1.11, where 0x800 is full bandwidth
(1:1) and 0x333 is 2.5:1. A factor above 0x800 is taken as 0x800 when the
point is accepted.

=======  =====================================================================
Bits     Field
=======  =====================================================================
11:0     horizontal factor bh
23:12    vertical factor bv
=======  =====================================================================

Point (i, j) lies at pixel (16i, 16j). ``map_tuser`` marks point (0, 0) of a
map, and ``map_tid`` on that beat is the map's number. ``map_tlast`` marks
the last point of a grid row.

==============================================================================
3  Configuration registers
==============================================================================

The registers are written by configuration beats and cannot be read. They
are given in the following table. A beat to any other address is taken and
ignored.

=======  ================  ======  ============================================================
Addr     Name              Reset   Write effect
=======  ================  ======  ============================================================
0x00     WIDTH             3840    W = data clamped to 16 to 3840, with bit 0 cleared
0x01     HEIGHT            2160    H = data clamped to 16 to 2160
0x02     KERNEL_CONTROL    0       bit 0 set uses the loaded kernel, clear passes video through
0x03     KERNEL_INDEX      0       index = data[5:0]
0x04     KERNEL_DATA               writes sample s = data[13:0] at the current index, see below
=======  ================  ======  ============================================================

Kernel samples are signed Q1.12 (4096 is 1.0). A ``KERNEL_DATA`` write of
sample s at index i does the following, where prev is the sample of the
previous ``KERNEL_DATA`` write:

* i = 0: the K0 register (the centre coefficient) takes s.
* i >= 1: kernel word i-1 takes {s, prev} (bits 27:14 s, bits 13:0 prev) in
  every kernel memory.
* i = 63: kernel word 63 also takes {0, s}.
* prev takes s, and the index becomes (i + 1) mod 64.

Written in order from index 0 to 63, sample n being K(n/32), word j holds
{K((j+1)/32), K(j/32)} with K(2.0) = 0. A core reset clears K0, prev and the
index to 0, but the kernel memories are not reset.

==============================================================================
4  Handshake at the ports
==============================================================================

``s_axis_tready`` is low on the clocks of the following cases, and no beat
is lost in any of them:

* while a short line is completed,
* while the last lines of a frame are drained,
* from the clock after a configuration beat is accepted until it has been
  written, so that each configuration beat takes at least two clocks,
* while a start of frame waits for the coefficient generator to be cleared
  of the previous frame,
* while a column waits for its coefficient set or for a map row,
* while the output FIFO has no room for a further column,
* from the first edge of a core reset until the logic behind the port has
  left reset.

Because ready is a register, the port holds an input register and a
one-beat skid buffer, and up to two accepted beats can wait there while
ready is low. The start-of-frame beat of the next frame can therefore be
accepted before the drain of the previous frame and wait in the port.

``map_tready`` is low while the map FIFO, as seen from ``map_clk``, has
fewer than three of its eight entries free, which leaves room for the beats
that arrive before the registered ready falls. It is also low from the
first edge of a map reset until the ``map_clk`` side of the map logic has
left reset. ``m_axis_tvalid`` is high only with a pixel of a frame, and the
output of a frame has exactly Hf lines of W pixels, where Hf is given in
``doc/spec.rst``, section 2.2.

==============================================================================
5  Requests that meet
==============================================================================

The following table gives the outcome of every case in which two requests
meet on one resource or address, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Line-store read and write on one memory
     - Never in the same clock. Each memory sees at most one read and one
       write per 12-clock word period, and the input line is packed into a
       slot only after that slot's word has been read. Nothing is seen at
       the ports.
   * - Configuration beat and a frame in progress
     - The beat ends the frame as an early start of frame does, with the
       partial line completed and Hf the lines received. The frame's last
       lines are drained, and the write takes place once every output pixel
       has left ``m_axis``. No beat after it is accepted before the write.
   * - Configuration beat and outputs of earlier frames
     - The write waits until every output pixel of earlier frames has left
       ``m_axis``, however long the sink holds ``m_axis_tready`` low.
   * - Two configuration beats
     - Written in arrival order. ``KERNEL_DATA`` uses the index that earlier
       writes left.
   * - Kernel write and coefficient generation
     - Cannot meet. A kernel write is held until the generator is idle and
       the pipeline is empty, so every frame uses the kernel, K0 and
       ``KERNEL_CONTROL`` as they were at its start.
   * - ``WIDTH`` or ``HEIGHT`` write and a frame
     - Takes effect from the next frame, because the beat ends any frame in
       progress first.
   * - ``tuser`` beat and a frame in progress
     - An early start of frame, also inside a long line's dropped stretch.
       The beat starts the next frame and is not lost.
   * - Configuration beat with ``tuser`` or ``tlast`` set
     - Bit 23 decides. The beat is a configuration write, and ``tuser`` and
       ``tlast`` are ignored.
   * - Map rows and video rows
     - A map row that is not loaded when the generator needs it stalls the
       input at a line start until it is loaded. Output values do not depend
       on the stall.
   * - A map and its frame
     - The arrival order is free. A map may arrive before, during or after
       its frame's start, and pairing is by number alone
       (``doc/spec.rst``, section 2.4). A frame that finds no map started
       waits, and a configuration beat behind it waits too.
   * - Two maps with the same number in a row
     - The first pairs with its frame. The second is examined as the head
       map like any other (specification, section 2.4).
   * - Output back-pressure and input
     - The input stalls while the output FIFO lacks room. No beat is lost
       and the order is kept.
   * - ``s_axis`` transfer and a core reset
     - A beat that completes on the first edge at which the synchronized
       reset is seen is taken and discarded. ``s_axis_tready`` stays low until
       the logic has left reset, and a beat offered in the first clock after
       the release is accepted once ready rises. A video beat without
       ``tuser`` is then dropped as outside a frame.
   * - ``m_axis`` transfer and a core reset
     - ``m_axis_tvalid`` clears on the first edge of the reset. A beat that
       completes on that edge is a pixel of the dropped frame, and no later
       pixel of that frame follows.
   * - Configuration write and a core reset
     - The registers hold their reset values afterwards. A
       ``KERNEL_DATA`` write that was still held is lost, and one that had
       taken place stays in the kernel memories.
   * - Map transfer and a map reset
     - A beat that completes on the first edge at which the synchronized
       reset is seen is taken and discarded. ``map_tready`` stays low until
       the ``map_clk`` side has left reset, and points taken before the clk
       side follows wait in the map FIFO. After the release, points before
       the first ``map_tuser`` are dropped.
   * - Map reset and a frame in progress
     - The frame keeps its size and continues with the factors last
       interpolated before the reset. Its map and every map not yet paired
       are dropped, and maps sent after the reset pair with later frames.
   * - Map reset release and a start of frame
     - A frame whose start-of-frame beat is accepted before the clk-side map
       logic has left reset has no map or pairs as usual, so only its size
       is defined (specification, section 4.3).
   * - Core reset and a map in progress
     - The map port is not affected. The dropped frame's map counts as used
       and its remaining points are dropped up to the next ``map_tuser``.
       Maps for later frames are kept, and pairing discards any that have
       become stale.
   * - Core reset and map reset together
     - Each domain follows its own rule, in any order of assertion and
       release. No frame or map is kept, and the registers hold their reset
       values. The clk-side map logic leaves reset only after the map
       domain has, so the map FIFO never pops a stale entry.
