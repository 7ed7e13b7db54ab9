// ----------------------------------------------------------------------------
// aaf_vertical.sv  Vertical 9-tap pass for luma and chroma
// ----------------------------------------------------------------------------

module aaf_vertical (
  input  logic        clk,
  input  logic        rst,

  input  logic        col_valid,
  input  logic [89:0] col_y,
  input  logic [89:0] col_c,
  input  logic        col_first,
  input  logic        col_last,
  input  logic        col_frame_first,
  input  logic [69:0] col_vset_coef,
  input  logic [16:0] col_vset_recip,
  input  logic [2:0]  col_vset_shift,

  output logic        vert_valid,
  output logic [15:0] vert_y,
  output logic [15:0] vert_c,
  output logic        vert_first,
  output logic        vert_last,
  output logic        vert_frame_first
);

  // --------------------------------------------------------------------------
  // Control pipeline, clocks 3 to 8
  // --------------------------------------------------------------------------

  logic [5:0] valid_q;
  logic [5:0] first_q;
  logic [5:0] last_q;
  logic [5:0] frame_first_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:0], col_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_q       <= {first_q[4:0], col_first};
    last_q        <= {last_q[4:0], col_last};
    frame_first_q <= {frame_first_q[4:0], col_frame_first};
  end

  assign vert_valid       = valid_q[5];
  assign vert_first       = first_q[5];
  assign vert_last        = last_q[5];
  assign vert_frame_first = frame_first_q[5];

  // --------------------------------------------------------------------------
  // Clock 3: pre-add
  // --------------------------------------------------------------------------

  logic [9:0]  centre_y_3;
  logic [9:0]  centre_c_3;
  logic [10:0] pair_y_3 [1:4];
  logic [10:0] pair_c_3 [1:4];
  logic [69:0] coef_3;
  logic [16:0] recip_3;
  logic [2:0]  shift_3;

  always_ff @(posedge clk) begin
    centre_y_3 <= col_y[40 +: 10];
    centre_c_3 <= col_c[40 +: 10];
    for (int k = 1; k <= 4; k++) begin
      pair_y_3[k] <= {1'b0, col_y[10*(4-k) +: 10]} + {1'b0, col_y[10*(4+k) +: 10]};
      pair_c_3[k] <= {1'b0, col_c[10*(4-k) +: 10]} + {1'b0, col_c[10*(4+k) +: 10]};
    end
    coef_3  <= col_vset_coef;
    recip_3 <= col_vset_recip;
    shift_3 <= col_vset_shift;
  end

  // --------------------------------------------------------------------------
  // Clocks 4 and 5: multiply
  // --------------------------------------------------------------------------

  // Each product is split at the sample's bit 6, partial products in clock 4
  // and their add in clock 5. Widths are exact, so that no register bit is a
  // copy of its neighbour.
  logic signed [19:0] centre_low_y_4;
  logic signed [17:0] centre_high_y_4;
  logic signed [19:0] centre_low_c_4;
  logic signed [17:0] centre_high_c_4;
  logic signed [19:0] low_y_4  [1:4];
  logic signed [18:0] high_y_4 [1:4];
  logic signed [19:0] low_c_4  [1:4];
  logic signed [18:0] high_c_4 [1:4];
  logic [16:0]        recip_4;
  logic [2:0]         shift_4;

  always_ff @(posedge clk) begin
    centre_low_y_4  <= $signed(coef_3[13:0]) * $signed({1'b0, centre_y_3[5:0]});
    centre_high_y_4 <= $signed(coef_3[13:0]) * $signed({1'b0, centre_y_3[9:6]});
    centre_low_c_4  <= $signed(coef_3[13:0]) * $signed({1'b0, centre_c_3[5:0]});
    centre_high_c_4 <= $signed(coef_3[13:0]) * $signed({1'b0, centre_c_3[9:6]});
    for (int k = 1; k <= 4; k++) begin
      low_y_4[k]  <= $signed(coef_3[14*k +: 14]) * $signed({1'b0, pair_y_3[k][5:0]});
      high_y_4[k] <= $signed(coef_3[14*k +: 14]) * $signed({1'b0, pair_y_3[k][10:6]});
      low_c_4[k]  <= $signed(coef_3[14*k +: 14]) * $signed({1'b0, pair_c_3[k][5:0]});
      high_c_4[k] <= $signed(coef_3[14*k +: 14]) * $signed({1'b0, pair_c_3[k][10:6]});
    end
    recip_4 <= recip_3;
    shift_4 <= shift_3;
  end

  logic signed [23:0] centre_product_y_5;
  logic signed [23:0] centre_product_c_5;
  logic signed [24:0] product_y_5 [1:4];
  logic signed [24:0] product_c_5 [1:4];
  logic [16:0]        recip_5;
  logic [2:0]         shift_5;

  always_ff @(posedge clk) begin
    centre_product_y_5 <= 24'(centre_low_y_4) + (24'(centre_high_y_4) <<< 6);
    centre_product_c_5 <= 24'(centre_low_c_4) + (24'(centre_high_c_4) <<< 6);
    for (int k = 1; k <= 4; k++) begin
      product_y_5[k] <= 25'(low_y_4[k]) + (25'(high_y_4[k]) <<< 6);
      product_c_5[k] <= 25'(low_c_4[k]) + (25'(high_c_4[k]) <<< 6);
    end
    recip_5 <= recip_4;
    shift_5 <= shift_4;
  end

  // --------------------------------------------------------------------------
  // Clock 6: sum
  // --------------------------------------------------------------------------

  logic signed [27:0] acc_y_6;
  logic signed [27:0] acc_c_6;
  logic [16:0]        recip_6;
  logic [2:0]         shift_6;

  logic signed [27:0] acc_y_next;
  logic signed [27:0] acc_c_next;

  always_comb begin
    acc_y_next = 28'(centre_product_y_5);
    acc_c_next = 28'(centre_product_c_5);
    for (int k = 1; k <= 4; k++) begin
      acc_y_next = acc_y_next + 28'(product_y_5[k]);
      acc_c_next = acc_c_next + 28'(product_c_5[k]);
    end
  end

  always_ff @(posedge clk) begin
    acc_y_6 <= acc_y_next;
    acc_c_6 <= acc_c_next;
    recip_6 <= recip_5;
    shift_6 <= shift_5;
  end

  // --------------------------------------------------------------------------
  // Clocks 7 and 8: normalize by 1/sumV
  // --------------------------------------------------------------------------

  logic signed [36:0] low_y_7;
  logic signed [35:0] high_y_7;
  logic signed [36:0] low_c_7;
  logic signed [35:0] high_c_7;
  logic [2:0]         shift_7;

  always_ff @(posedge clk) begin
    low_y_7  <= acc_y_6 * $signed({1'b0, recip_6[8:0]});
    high_y_7 <= acc_y_6 * $signed({1'b0, recip_6[16:9]});
    low_c_7  <= acc_c_6 * $signed({1'b0, recip_6[8:0]});
    high_c_7 <= acc_c_6 * $signed({1'b0, recip_6[16:9]});
    shift_7  <= shift_6;
  end

  always_ff @(posedge clk) begin
    vert_y <= scale(low_y_7, high_y_7, shift_7);
    vert_c <= scale(low_c_7, high_c_7, shift_7);
  end

  // Floor shift by p + 12 (at least 22), then saturate to signed 16 bits
  function automatic logic [15:0] scale(
    input logic signed [36:0] low,
    input logic signed [35:0] high,
    input logic [2:0]         shift
  );
    logic signed [44:0] product;
    logic signed [22:0] coarse;
    logic signed [22:0] fine;
    product = 45'(low) + (45'(high) <<< 9);
    coarse  = product[44:22];
    fine    = coarse >>> shift;
    if (fine > 23'sd32767) begin
      return 16'h7fff;
    end else if (fine < -23'sd32768) begin
      return 16'h8000;
    end else begin
      return fine[15:0];
    end
  endfunction

endmodule
