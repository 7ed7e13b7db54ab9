// ----------------------------------------------------------------------------
// aaf_normalize.sv  Horizontal normalization, rounding and clipping
// ----------------------------------------------------------------------------

module aaf_normalize (
  input  logic        clk,
  input  logic        rst,

  input  logic        horz_valid,
  input  logic [32:0] horz_acc_y,
  input  logic [32:0] horz_acc_c,
  input  logic [16:0] horz_recip_y,
  input  logic [2:0]  horz_shift_y,
  input  logic [16:0] horz_recip_c,
  input  logic [2:0]  horz_shift_c,
  input  logic        horz_frame_first,
  input  logic        horz_last,

  output logic        norm_valid,
  output logic [9:0]  norm_y,
  output logic [9:0]  norm_c,
  output logic        norm_frame_first,
  output logic        norm_last
);

  // --------------------------------------------------------------------------
  // Control pipeline, clocks 14 to 16
  // --------------------------------------------------------------------------

  logic [2:0] valid_q;
  logic [2:0] frame_first_q;
  logic [2:0] last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], horz_valid};
    end
  end

  always_ff @(posedge clk) begin
    frame_first_q <= {frame_first_q[1:0], horz_frame_first};
    last_q        <= {last_q[1:0], horz_last};
  end

  assign norm_valid       = valid_q[2];
  assign norm_frame_first = frame_first_q[2];
  assign norm_last        = last_q[2];

  // --------------------------------------------------------------------------
  // Clocks 14 and 15: multiply by 1/sumH and add the rounding half
  // --------------------------------------------------------------------------

  logic signed [41:0] low_y_14;
  logic signed [40:0] high_y_14;
  logic signed [41:0] low_c_14;
  logic signed [40:0] high_c_14;
  logic [2:0]         shift_y_14;
  logic [2:0]         shift_c_14;

  always_ff @(posedge clk) begin
    low_y_14   <= $signed(horz_acc_y) * $signed({1'b0, horz_recip_y[8:0]});
    high_y_14  <= $signed(horz_acc_y) * $signed({1'b0, horz_recip_y[16:9]});
    low_c_14   <= $signed(horz_acc_c) * $signed({1'b0, horz_recip_c[8:0]});
    high_c_14  <= $signed(horz_acc_c) * $signed({1'b0, horz_recip_c[16:9]});
    shift_y_14 <= horz_shift_y;
    shift_c_14 <= horz_shift_c;
  end

  logic signed [50:0] total_y_15;
  logic signed [50:0] total_c_15;
  logic [2:0]         shift_y_15;
  logic [2:0]         shift_c_15;

  always_ff @(posedge clk) begin
    total_y_15 <= 51'(low_y_14) + (51'(high_y_14) <<< 9) + half(shift_y_14);
    total_c_15 <= 51'(low_c_14) + (51'(high_c_14) <<< 9) + half(shift_c_14);
    shift_y_15 <= shift_y_14;
    shift_c_15 <= shift_c_14;
  end

  // 2^(p+19) with p = shift + 10
  function automatic logic signed [50:0] half(input logic [2:0] shift);
    return 51'sd1 <<< (29 + int'(shift));
  endfunction

  // --------------------------------------------------------------------------
  // Clock 16: shift and clip
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    norm_y <= clip(total_y_15, shift_y_15);
    norm_c <= clip(total_c_15, shift_c_15);
  end

  function automatic logic [9:0] clip(
    input logic signed [50:0] total,
    input logic [2:0]         shift
  );
    logic signed [20:0] coarse;
    logic signed [20:0] fine;
    coarse = total[50:30];
    fine   = coarse >>> shift;
    if (fine < 0) begin
      return 10'd0;
    end else if (fine > 21'sd1023) begin
      return 10'd1023;
    end else begin
      return fine[9:0];
    end
  endfunction

endmodule
