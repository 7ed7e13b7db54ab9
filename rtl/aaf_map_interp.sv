// ----------------------------------------------------------------------------
// aaf_map_interp.sv  Bilinear factor interpolation per position
// ----------------------------------------------------------------------------

module aaf_map_interp (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic        flush,

  input  logic        pair_valid,
  input  logic [23:0] pair_top,
  input  logic [23:0] pair_bottom,
  input  logic [3:0]  pair_fy,
  input  logic        fetch_issue,
  output logic        fetch_room,

  output logic        pairs_ready,
  input  logic        advance,
  input  logic        position_take,
  input  logic        position_const,
  input  logic [3:0]  position_fx,
  input  logic [1:0]  position_pop,
  input  logic        position_row_end,
  input  logic [1:0]  position_row,
  input  logic        position_valid,

  input  logic        restore,
  input  logic [1:0]  restore_index,

  output logic [11:0] factor_h,
  output logic [11:0] factor_v
);

  localparam int          Depth = 6;
  localparam logic [11:0] Unity = 12'h800;

  // ---------------------------------------------------------------------------
  // Vertical blend of a point pair
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] blend_rows(input logic [11:0] top,
                                             input logic [11:0] bottom,
                                             input logic [3:0]  fy);
    logic signed [16:0] step;
    step = (17'(bottom) - 17'(top)) * $signed({13'd0, fy});
    return 16'({top, 4'd0} + step);
  endfunction

  logic [31:0] blended;

  assign blended = {blend_rows(pair_top[23:12], pair_bottom[23:12], pair_fy),
                    blend_rows(pair_top[11:0],  pair_bottom[11:0],  pair_fy)};

  // ---------------------------------------------------------------------------
  // Pair queue
  // ---------------------------------------------------------------------------

  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  count;
  logic [1:0]  in_flight;
  logic [1:0]  pop_count;
  logic [31:0] entry [Depth];

  function automatic logic [2:0] wrap(input logic [2:0] ptr, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, ptr} + {2'b00, step};
    return (sum >= 4'(Depth)) ? 3'(sum - 4'(Depth)) : sum[2:0];
  endfunction

  assign pop_count   = position_take ? position_pop : 2'd0;
  assign pairs_ready = (count >= 3'd2);
  assign fetch_room  = ({1'b0, count} + {2'b00, in_flight} < 4'(Depth));

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      in_flight <= '0;
    end else begin
      write_ptr <= wrap(write_ptr, {1'b0, pair_valid});
      read_ptr  <= wrap(read_ptr, pop_count);
      count     <= count + {2'b00, pair_valid} - {1'b0, pop_count};
      in_flight <= in_flight + {1'b0, fetch_issue} - {1'b0, pair_valid};
    end
  end

  for (genvar slot = 0; slot < Depth; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_data;

    aaf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (pair_valid && write_ptr == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= blended;
    end

    assign entry[slot] = slot_data;
  end

  // ---------------------------------------------------------------------------
  // Position stage
  // ---------------------------------------------------------------------------

  logic [31:0] left_q;
  logic [31:0] right_q;
  logic [3:0]  fx_q;
  logic        const_q;
  logic        row_end_q;
  logic [1:0]  row_q;

  always_ff @(posedge pipe_clk) begin
    left_q      <= entry[read_ptr];
    right_q     <= entry[wrap(read_ptr, 2'd1)];
    fx_q        <= position_fx;
    const_q     <= position_const;
    row_end_q   <= position_row_end;
    row_q       <= position_row;
  end

  // ---------------------------------------------------------------------------
  // Horizontal blend and constant factors
  // ---------------------------------------------------------------------------

  function automatic logic [11:0] blend_columns(input logic [15:0] left,
                                                input logic [15:0] right,
                                                input logic [3:0]  fx);
    logic signed [21:0] step;
    logic        [21:0] total;
    step  = (22'(right) - 22'(left)) * $signed({18'd0, fx});
    total = {2'b00, left, 4'd0} + step + 22'd128;
    return total[19:8];
  endfunction

  logic [11:0] last_h;
  logic [11:0] last_v;
  logic [23:0] history [4];
  logic [11:0] interp_h;
  logic [11:0] interp_v;
  logic [11:0] next_h;
  logic [11:0] next_v;

  assign interp_h = blend_columns(left_q[15:0],  right_q[15:0],  fx_q);
  assign interp_v = blend_columns(left_q[31:16], right_q[31:16], fx_q);
  assign next_h   = const_q ? last_h : interp_h;
  assign next_v   = const_q ? last_v : interp_v;

  // Factors of the last row end are kept for the last four rows, because the
  // generator may already have run past the frame's last row when the frame
  // ends, and a frame without a map continues from its last row's end.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      last_h <= Unity;
      last_v <= Unity;
    end else if (restore) begin
      last_h <= history[restore_index][11:0];
      last_v <= history[restore_index][23:12];
    end else if (advance && position_valid && !const_q) begin
      last_h <= interp_h;
      last_v <= interp_v;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && position_valid && row_end_q) begin
      history[row_q] <= {next_v, next_h};
    end
  end

  always_ff @(posedge pipe_clk) begin
    factor_h <= next_h;
    factor_v <= next_v;
  end

endmodule
