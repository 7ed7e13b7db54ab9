// ----------------------------------------------------------------------------
// aaf_horizontal.sv  Horizontal pass with edge clamp and line tail
// ----------------------------------------------------------------------------

module aaf_horizontal #(
  parameter int LUMA_TAPS = 11
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               vert_valid,
  input  logic [15:0]                        vert_y,
  input  logic [15:0]                        vert_c,
  input  logic                               vert_first,
  input  logic                               vert_last,
  input  logic                               vert_frame_first,

  input  logic                               hset_valid,
  output logic                               hset_pop,
  input  logic [((LUMA_TAPS-1)/2+1)*14-1:0]  hset_coef,
  input  logic [16:0]                        hset_recip_y,
  input  logic [2:0]                         hset_shift_y,
  input  logic [16:0]                        hset_recip_c,
  input  logic [2:0]                         hset_shift_c,

  output logic                               horz_valid,
  output logic [32:0]                        horz_acc_y,
  output logic [32:0]                        horz_acc_c,
  output logic [16:0]                        horz_recip_y,
  output logic [2:0]                         horz_shift_y,
  output logic [16:0]                        horz_recip_c,
  output logic [2:0]                         horz_shift_c,
  output logic                               horz_frame_first,
  output logic                               horz_last
);

  localparam int NH     = (LUMA_TAPS - 1) / 2;
  localparam int NC     = NH / 2;
  localparam int HELD   = LUMA_TAPS - 1;
  localparam int TAIL_W = $clog2(NH + 1);

  // --------------------------------------------------------------------------
  // Window of vertical results
  // --------------------------------------------------------------------------

  // Slot LUMA_TAPS-1 is the vertical output register itself, slot NH the
  // centre. A step moves every column one slot towards slot 0.
  logic [15:0] view_y           [LUMA_TAPS];
  logic [15:0] view_c           [LUMA_TAPS];
  logic        view_valid       [LUMA_TAPS];
  logic        view_first       [LUMA_TAPS];
  logic        view_last        [LUMA_TAPS];
  logic        view_frame_first [LUMA_TAPS];

  logic [15:0] held_y           [HELD];
  logic [15:0] held_c           [HELD];
  logic        held_valid       [HELD];
  logic        held_first       [HELD];
  logic        held_last        [HELD];
  logic        held_frame_first [HELD];

  logic [TAIL_W-1:0] tail_q;
  logic              step;

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      view_y[i]           = held_y[i];
      view_c[i]           = held_c[i];
      view_valid[i]       = held_valid[i];
      view_first[i]       = held_first[i];
      view_last[i]        = held_last[i];
      view_frame_first[i] = held_frame_first[i];
    end
    view_y[HELD]           = vert_y;
    view_c[HELD]           = vert_c;
    view_valid[HELD]       = vert_valid;
    view_first[HELD]       = vert_valid & vert_first;
    view_last[HELD]        = vert_valid & vert_last;
    view_frame_first[HELD] = vert_valid & vert_frame_first;
  end

  // After a line's last column the window keeps stepping on idle clocks, so
  // the line's last NH pixels leave without waiting for the next line.
  assign step = vert_valid | (tail_q != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= '0;
    end else if (step) begin
      if (view_last[HELD]) begin
        tail_q <= TAIL_W'(NH);
      end else if (tail_q != '0) begin
        tail_q <= tail_q - 1'b1;
      end
    end
  end

  // On an idle step any columns of the next line already in the window hold
  // their slots, and a blank slot opens just below them, so that line stays
  // contiguous while the previous line drains.
  logic idle_step;
  logic hold [HELD+1];

  assign idle_step = ~vert_valid & (tail_q != '0);

  always_comb begin
    for (int i = 0; i <= HELD; i++) begin
      hold[i] = 1'b0;
    end
    for (int i = NH + 1; i < HELD; i++) begin
      hold[i] = idle_step & (hold[i-1] | (held_valid[i] & held_first[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < HELD; i++) begin
        held_valid[i]       <= 1'b0;
        held_first[i]       <= 1'b0;
        held_last[i]        <= 1'b0;
        held_frame_first[i] <= 1'b0;
      end
    end else if (step) begin
      for (int i = 0; i < HELD; i++) begin
        if (hold[i]) begin
          held_valid[i]       <= held_valid[i];
          held_first[i]       <= held_first[i];
          held_last[i]        <= held_last[i];
          held_frame_first[i] <= held_frame_first[i];
        end else if (hold[i+1]) begin
          held_valid[i]       <= 1'b0;
          held_first[i]       <= 1'b0;
          held_last[i]        <= 1'b0;
          held_frame_first[i] <= 1'b0;
        end else begin
          held_valid[i]       <= view_valid[i+1];
          held_first[i]       <= view_first[i+1];
          held_last[i]        <= view_last[i+1];
          held_frame_first[i] <= view_frame_first[i+1];
        end
      end
    end
  end

  logic window_clk;

  aaf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < HELD; i++) begin
      if (!hold[i]) begin
        held_y[i] <= view_y[i+1];
        held_c[i] <= view_c[i+1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock 9: horizontal clamp
  // --------------------------------------------------------------------------

  // Past a line end every offset repeats the last column (luma) or the last
  // column of the same parity (chroma), and before a line start the first.
  logic        beyond_right [NH+1];
  logic        beyond_left  [NH+1];
  logic [15:0] right_y      [NH+1];
  logic [15:0] left_y       [NH+1];
  logic [15:0] right_c      [NH+1];
  logic [15:0] left_c       [NH+1];

  always_comb begin
    beyond_right[0] = 1'b0;
    beyond_left[0]  = 1'b0;
    right_y[0]      = view_y[NH];
    left_y[0]       = view_y[NH];
    right_c[0]      = view_c[NH];
    left_c[0]       = view_c[NH];
    for (int m = 1; m <= NH; m++) begin
      beyond_right[m] = beyond_right[m-1] | view_last[NH+m-1];
      beyond_left[m]  = beyond_left[m-1] | view_first[NH-m+1];
      right_y[m]      = beyond_right[m] ? right_y[m-1] : view_y[NH+m];
      left_y[m]       = beyond_left[m] ? left_y[m-1] : view_y[NH-m];
      if (m == 1) begin
        right_c[m] = view_c[NH+m];
        left_c[m]  = view_c[NH-m];
      end else begin
        right_c[m] = beyond_right[m] ? right_c[m-2] : view_c[NH+m];
        left_c[m]  = beyond_left[m] ? left_c[m-2] : view_c[NH-m];
      end
    end
  end

  logic [15:0] centre_y_9;
  logic [15:0] centre_c_9;
  logic [15:0] right_y_9 [1:NH];
  logic [15:0] left_y_9  [1:NH];
  logic [15:0] right_c_9 [1:NC];
  logic [15:0] left_c_9  [1:NC];

  always_ff @(posedge clk) begin
    centre_y_9 <= view_y[NH];
    centre_c_9 <= view_c[NH];
    for (int m = 1; m <= NH; m++) begin
      right_y_9[m] <= right_y[m];
      left_y_9[m]  <= left_y[m];
    end
    for (int j = 1; j <= NC; j++) begin
      right_c_9[j] <= right_c[2*j];
      left_c_9[j]  <= left_c[2*j];
    end
  end

  // --------------------------------------------------------------------------
  // Control pipeline, clocks 9 to 13
  // --------------------------------------------------------------------------

  logic [4:0] valid_q;
  logic [4:0] frame_first_q;
  logic [4:0] last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[3:0], step & view_valid[NH]};
    end
  end

  always_ff @(posedge clk) begin
    frame_first_q <= {frame_first_q[3:0], view_frame_first[NH]};
    last_q        <= {last_q[3:0], view_last[NH]};
  end

  assign horz_valid       = valid_q[4];
  assign horz_frame_first = frame_first_q[4];
  assign horz_last        = last_q[4];

  // The set of pixel x is taken from the head of the set FIFO in clock 10
  assign hset_pop = valid_q[0];

  always_ff @(posedge clk) begin
    if (!rst && hset_pop) begin
      assert (hset_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Clock 10: pre-add
  // --------------------------------------------------------------------------

  logic [15:0]          centre_y_10;
  logic [15:0]          centre_c_10;
  logic [16:0]          pair_y_10 [1:NH];
  logic [16:0]          pair_c_10 [1:NC];
  logic [(NH+1)*14-1:0] coef_10;
  logic [16:0]          recip_y_10;
  logic [2:0]           shift_y_10;
  logic [16:0]          recip_c_10;
  logic [2:0]           shift_c_10;

  always_ff @(posedge clk) begin
    centre_y_10 <= centre_y_9;
    centre_c_10 <= centre_c_9;
    for (int k = 1; k <= NH; k++) begin
      pair_y_10[k] <= {left_y_9[k][15], left_y_9[k]} + {right_y_9[k][15], right_y_9[k]};
    end
    for (int j = 1; j <= NC; j++) begin
      pair_c_10[j] <= {left_c_9[j][15], left_c_9[j]} + {right_c_9[j][15], right_c_9[j]};
    end
    coef_10    <= hset_coef;
    recip_y_10 <= hset_recip_y;
    shift_y_10 <= hset_shift_y;
    recip_c_10 <= hset_recip_c;
    shift_c_10 <= hset_shift_c;
  end

  // --------------------------------------------------------------------------
  // Clocks 11 and 12: multiply
  // --------------------------------------------------------------------------

  // Split at the sample's bit 9, partial products in clock 11 and their add
  // in clock 12, with exact widths as in the vertical pass
  logic signed [22:0] centre_low_y_11;
  logic signed [20:0] centre_high_y_11;
  logic signed [22:0] centre_low_c_11;
  logic signed [20:0] centre_high_c_11;
  logic signed [22:0] low_y_11  [1:NH];
  logic signed [21:0] high_y_11 [1:NH];
  logic signed [22:0] low_c_11  [1:NC];
  logic signed [21:0] high_c_11 [1:NC];
  logic [39:0]        norm_set_11;

  always_ff @(posedge clk) begin
    centre_low_y_11  <= $signed(coef_10[13:0]) * $signed({1'b0, centre_y_10[8:0]});
    centre_high_y_11 <= $signed(coef_10[13:0]) * $signed(centre_y_10[15:9]);
    centre_low_c_11  <= $signed(coef_10[13:0]) * $signed({1'b0, centre_c_10[8:0]});
    centre_high_c_11 <= $signed(coef_10[13:0]) * $signed(centre_c_10[15:9]);
    for (int k = 1; k <= NH; k++) begin
      low_y_11[k]  <= $signed(coef_10[14*k +: 14]) * $signed({1'b0, pair_y_10[k][8:0]});
      high_y_11[k] <= $signed(coef_10[14*k +: 14]) * $signed(pair_y_10[k][16:9]);
    end
    for (int j = 1; j <= NC; j++) begin
      low_c_11[j]  <= $signed(coef_10[28*j +: 14]) * $signed({1'b0, pair_c_10[j][8:0]});
      high_c_11[j] <= $signed(coef_10[28*j +: 14]) * $signed(pair_c_10[j][16:9]);
    end
    norm_set_11 <= {recip_y_10, shift_y_10, recip_c_10, shift_c_10};
  end

  logic signed [29:0] centre_product_y_12;
  logic signed [29:0] centre_product_c_12;
  logic signed [30:0] product_y_12 [1:NH];
  logic signed [30:0] product_c_12 [1:NC];
  logic [39:0]        norm_set_12;

  always_ff @(posedge clk) begin
    centre_product_y_12 <= 30'(centre_low_y_11) + (30'(centre_high_y_11) <<< 9);
    centre_product_c_12 <= 30'(centre_low_c_11) + (30'(centre_high_c_11) <<< 9);
    for (int k = 1; k <= NH; k++) begin
      product_y_12[k] <= 31'(low_y_11[k]) + (31'(high_y_11[k]) <<< 9);
    end
    for (int j = 1; j <= NC; j++) begin
      product_c_12[j] <= 31'(low_c_11[j]) + (31'(high_c_11[j]) <<< 9);
    end
    norm_set_12 <= norm_set_11;
  end

  // --------------------------------------------------------------------------
  // Clock 13: sum
  // --------------------------------------------------------------------------

  logic signed [32:0] acc_y_next;
  logic signed [32:0] acc_c_next;

  always_comb begin
    acc_y_next = 33'(centre_product_y_12);
    acc_c_next = 33'(centre_product_c_12);
    for (int k = 1; k <= NH; k++) begin
      acc_y_next = acc_y_next + 33'(product_y_12[k]);
    end
    for (int j = 1; j <= NC; j++) begin
      acc_c_next = acc_c_next + 33'(product_c_12[j]);
    end
  end

  always_ff @(posedge clk) begin
    horz_acc_y <= acc_y_next;
    horz_acc_c <= acc_c_next;
    {horz_recip_y, horz_shift_y, horz_recip_c, horz_shift_c} <= norm_set_12;
  end

endmodule
