// ----------------------------------------------------------------------------
// aaf_pixel_out.sv  Output FIFO, m_axis register and room count
// ----------------------------------------------------------------------------

module aaf_pixel_out #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        rst,

  input  logic        col_valid,

  input  logic        norm_valid,
  input  logic [9:0]  norm_y,
  input  logic [9:0]  norm_c,
  input  logic        norm_frame_first,
  input  logic        norm_last,

  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        out_room,
  output logic        out_empty
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ROOM    = DEPTH + 1;
  localparam int ROOM_W  = $clog2(ROOM + 1);

  // --------------------------------------------------------------------------
  // FIFO storage
  // --------------------------------------------------------------------------

  logic [21:0]        entry   [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;

  logic               beat_done;
  logic               take;
  logic               stored;
  logic               load;
  logic               bypass;
  logic               push;
  logic               pop;
  logic [21:0]        incoming;

  // m_axis_tready arrives late in the clock, so every update below is worked
  // out for both values of take and only selected by it at the end.
  assign incoming  = {norm_frame_first, norm_last, norm_c, norm_y};
  assign stored    = (count != '0);
  assign take      = ~rst & (~m_axis_tvalid | m_axis_tready);
  assign beat_done = m_axis_tvalid & m_axis_tready;
  assign load      = take & (stored | norm_valid);
  assign bypass    = take & ~stored;
  assign pop       = take & stored;
  assign push      = norm_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= incoming;
    end
  end

  logic [PTR_W-1:0]   write_next;
  logic [PTR_W-1:0]   read_next;
  logic [COUNT_W-1:0] count_taken;
  logic [COUNT_W-1:0] count_held;

  assign write_next  = (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  assign read_next   = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
  assign count_taken = stored ? count - 1'b1 + COUNT_W'(norm_valid) : count;
  assign count_held  = count + COUNT_W'(norm_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_next;
      end
      if (pop) begin
        read_ptr <= read_next;
      end
      count <= take ? count_taken : count_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && push) begin
      assert (count != COUNT_W'(DEPTH) || pop);
    end
  end

  // --------------------------------------------------------------------------
  // m_axis register
  // --------------------------------------------------------------------------

  logic [21:0] beat;

  assign beat = stored ? entry[read_ptr] : incoming;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tuser  <= beat[21];
      m_axis_tlast  <= beat[20];
    end else if (beat_done) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata[19:0] <= beat[19:0];
    end
  end

  assign m_axis_tdata[23:20] = 4'd0;

  // --------------------------------------------------------------------------
  // Room and empty status
  // --------------------------------------------------------------------------

  // Every column that enters the vertical pass leaves as exactly one pixel,
  // so the count runs from column issue to the completed output beat.
  logic [ROOM_W-1:0] pending;
  logic [ROOM_W-1:0] pending_kept;
  logic [ROOM_W-1:0] pending_sent;

  assign pending_kept = pending + ROOM_W'(col_valid);
  assign pending_sent = pending_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending   <= '0;
      out_room  <= 1'b0;
      out_empty <= 1'b1;
    end else if (beat_done) begin
      pending   <= pending_sent;
      out_room  <= pending_sent <= ROOM_W'(ROOM - 2);
      out_empty <= pending_sent == '0;
    end else begin
      pending   <= pending_kept;
      out_room  <= pending_kept <= ROOM_W'(ROOM - 2);
      out_empty <= pending_kept == '0;
    end
  end

endmodule
