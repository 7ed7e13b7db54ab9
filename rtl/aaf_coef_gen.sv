// ----------------------------------------------------------------------------
// aaf_coef_gen.sv  Per-pixel coefficient sets from map and kernel
// ----------------------------------------------------------------------------

module aaf_coef_gen #(
  parameter  int LUMA_TAPS = 11,
  localparam int NH        = (LUMA_TAPS - 1) / 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 map_port_rst,
  input  logic                 map_rst,
  input  logic                 scan_en,

  input  logic                 point_valid,
  input  logic [28:0]          point_word,
  output logic                 point_pop,

  input  logic                 frame_start,
  input  logic [2:0]           frame_number,
  input  logic [11:0]          frame_width,
  input  logic [11:0]          frame_height,
  input  logic                 frame_rows_valid,
  input  logic [11:0]          frame_rows,
  input  logic                 frame_done,
  input  logic                 kern_we,
  input  logic [5:0]           kern_addr,
  input  logic [27:0]          kern_wdata,
  input  logic [13:0]          kern_k0,
  input  logic                 kern_enable,
  output logic                 gen_busy,

  output logic                 vset_valid,
  input  logic                 vset_pop,
  output logic [5*14-1:0]      vset_coef,
  output logic [16:0]          vset_recip,
  output logic [2:0]           vset_shift,

  output logic                 hset_valid,
  input  logic                 hset_pop,
  output logic [(NH+1)*14-1:0] hset_coef,
  output logic [16:0]          hset_recip_y,
  output logic [2:0]           hset_shift_y,
  output logic [16:0]          hset_recip_c,
  output logic [2:0]           hset_shift_c
);

  localparam int VsetDepth = 4;
  localparam int HsetDepth = VsetDepth + 24;
  localparam int Stages    = 16;
  localparam int Delay     = 9;
  localparam int VsetBits  = 4 * 14 + 19;
  localparam int HsetBits  = NH * 14 + 39;

  // ---------------------------------------------------------------------------
  // Kernel write
  // ---------------------------------------------------------------------------

  logic        kern_we_q;
  logic [5:0]  kern_addr_q;
  logic [27:0] kern_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      kern_we_q <= 1'b0;
    end else begin
      kern_we_q <= kern_we;
    end
  end

  always_ff @(posedge clk) begin
    if (kern_we) begin
      kern_addr_q  <= kern_addr;
      kern_wdata_q <= kern_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and position
  // ---------------------------------------------------------------------------

  logic        gen_active;
  logic [11:0] width_q;
  logic [11:0] height_q;
  logic [11:0] rows_q;
  logic [11:0] x_q;
  logic [11:0] y_q;
  logic        parity_q;
  logic        pass_q;
  logic [13:0] centre_q;
  logic [13:0] centre_prev_q;

  logic        frame_mapped;
  logic        frame_const;
  logic        pairs_ready;
  logic        advance;
  logic        emit_ok;
  logic        emit;
  logic        row_end;
  logic [Stages-1:0] valid;

  assign row_end = (x_q == width_q - 12'd1);
  assign emit_ok = gen_active && !frame_start && !frame_done
                && (frame_const || (frame_mapped && pairs_ready))
                && (y_q < rows_q);
  assign emit    = advance && emit_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_active <= 1'b0;
      parity_q   <= 1'b0;
    end else if (frame_start) begin
      gen_active <= 1'b1;
      parity_q   <= !parity_q;
    end else if (frame_done) begin
      gen_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      width_q       <= frame_width;
      height_q      <= frame_height;
      rows_q        <= frame_height;
      x_q           <= '0;
      y_q           <= '0;
      pass_q        <= !kern_enable;
      centre_q      <= kern_enable ? kern_k0 : 14'd4096;
      centre_prev_q <= centre_q;
    end else begin
      if (frame_rows_valid) begin
        rows_q <= frame_rows;
      end
      if (emit) begin
        if (row_end) begin
          x_q <= '0;
          y_q <= y_q + 12'd1;
        end else begin
          x_q <= x_q + 12'd1;
        end
      end
    end
  end

  assign gen_busy = gen_active || kern_we_q;

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  logic vset_room;
  logic hset_room;
  logic push;
  logic gen_clk;

  assign advance = !valid[Stages-1] || (vset_room && hset_room);
  assign push    = advance && valid[Stages-1] && !frame_done;

  always_ff @(posedge clk) begin
    if (rst || frame_done) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[Stages-2:0], emit};
    end
  end

  // Datapath stages have no reset and load only when the pipeline moves
  aaf_clock_gate u_gen_gate (
    .clk         (clk),
    .enable      (advance && (emit || valid != '0)),
    .test_enable (scan_en),
    .gated_clk   (gen_clk)
  );

  // ---------------------------------------------------------------------------
  // Map store and factors
  // ---------------------------------------------------------------------------

  logic        fetch_room;
  logic        fetch_issue;
  logic        fetch_flush;
  logic        pair_valid;
  logic [23:0] pair_top;
  logic [23:0] pair_bottom;
  logic [3:0]  pair_fy;
  logic [11:0] factor_h;
  logic [11:0] factor_v;
  logic [11:0] rows_final;

  aaf_map_store u_map_store (
    .clk           (clk),
    .core_rst      (rst),
    .mapc_port_rst (map_port_rst),
    .mapc_rst      (map_rst),
    .scan_en       (scan_en),
    .point_valid   (point_valid),
    .point_word    (point_word),
    .point_pop     (point_pop),
    .frame_start   (frame_start),
    .frame_number  (frame_number),
    .frame_width   (width_q),
    .frame_height  (height_q),
    .frame_done    (frame_done),
    .frame_mapped  (frame_mapped),
    .frame_const   (frame_const),
    .fetch_room    (fetch_room),
    .fetch_issue   (fetch_issue),
    .fetch_flush   (fetch_flush),
    .pair_valid    (pair_valid),
    .pair_top      (pair_top),
    .pair_bottom   (pair_bottom),
    .pair_fy       (pair_fy)
  );

  assign rows_final = (frame_rows_valid ? frame_rows : rows_q) - 12'd1;

  aaf_map_interp u_map_interp (
    .clk              (clk),
    .pipe_clk         (gen_clk),
    .scan_en          (scan_en),
    .core_rst         (rst),
    .flush            (fetch_flush),
    .pair_valid       (pair_valid),
    .pair_top         (pair_top),
    .pair_bottom      (pair_bottom),
    .pair_fy          (pair_fy),
    .fetch_issue      (fetch_issue),
    .fetch_room       (fetch_room),
    .pairs_ready      (pairs_ready),
    .advance          (advance),
    .position_take    (emit),
    .position_const   (frame_const),
    .position_fx      (x_q[3:0]),
    .position_pop     (frame_const ? 2'd0 : row_end ? 2'd2 : (x_q[3:0] == 4'd15) ? 2'd1 : 2'd0),
    .position_row_end (row_end),
    .position_row     (y_q[1:0]),
    .position_valid   (valid[0]),
    .restore          (frame_done),
    .restore_index    (rows_final[1:0]),
    .factor_h         (factor_h),
    .factor_v         (factor_v)
  );

  // ---------------------------------------------------------------------------
  // Kernel taps
  // ---------------------------------------------------------------------------

  logic [13:0] coef_v [1:4];
  logic [13:0] coef_h [1:NH];

  // Factors move on beside the taps, shared by every tap of a set
  logic [11:0] factor_v_t1;
  logic [11:0] factor_v_t2;
  logic [11:0] factor_v_t3;
  logic [11:0] factor_h_t1;
  logic [11:0] factor_h_t2;
  logic [11:0] factor_h_t3;

  always_ff @(posedge gen_clk) begin
    factor_v_t1 <= factor_v;
    factor_v_t2 <= factor_v_t1;
    factor_v_t3 <= factor_v_t2;
    factor_h_t1 <= factor_h;
    factor_h_t2 <= factor_h_t1;
    factor_h_t3 <= factor_h_t2;
  end

  for (genvar k = 1; k <= 4; k++) begin : g_tap_v
    aaf_kernel_tap #(.OFFSET(k)) u_tap (
      .clk          (clk),
      .pipe_clk     (gen_clk),
      .scan_en      (scan_en),
      .advance      (advance),
      .valid_t1     (valid[2]),
      .valid_t2     (valid[3]),
      .factor_t1    (factor_v_t1),
      .factor_t2    (factor_v_t2),
      .factor_t3    (factor_v_t3),
      .pass_through (pass_q),
      .kern_we      (kern_we_q),
      .kern_addr    (kern_addr_q),
      .kern_wdata   (kern_wdata_q),
      .coef         (coef_v[k])
    );
  end

  for (genvar k = 1; k <= NH; k++) begin : g_tap_h
    aaf_kernel_tap #(.OFFSET(k)) u_tap (
      .clk          (clk),
      .pipe_clk     (gen_clk),
      .scan_en      (scan_en),
      .advance      (advance),
      .valid_t1     (valid[2]),
      .valid_t2     (valid[3]),
      .factor_t1    (factor_h_t1),
      .factor_t2    (factor_h_t2),
      .factor_t3    (factor_h_t3),
      .pass_through (pass_q),
      .kern_we      (kern_we_q),
      .kern_addr    (kern_addr_q),
      .kern_wdata   (kern_wdata_q),
      .coef         (coef_h[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Sums and reciprocals
  // ---------------------------------------------------------------------------

  // A sum has the parity of the centre tap, so only half of each sum is
  // registered and bit 0 is taken from the frame's centre register.
  logic signed [16:0] half_v;
  logic signed [16:0] half_hy;
  logic signed [15:0] half_hc;
  logic signed [16:0] half_v_q;
  logic signed [16:0] half_hy_q;
  logic signed [15:0] half_hc_q;

  always_comb begin
    half_v  = 17'($signed(centre_q[13:1]));
    half_hy = 17'($signed(centre_q[13:1]));
    half_hc = 16'($signed(centre_q[13:1]));
    for (int k = 1; k <= 4; k++) begin
      half_v = half_v + 17'($signed(coef_v[k]));
    end
    for (int k = 1; k <= NH; k++) begin
      half_hy = half_hy + 17'($signed(coef_h[k]));
      if (k % 2 == 0) begin
        half_hc = half_hc + 16'($signed(coef_h[k]));
      end
    end
  end

  always_ff @(posedge gen_clk) begin
    half_v_q  <= half_v;
    half_hy_q <= half_hy;
    half_hc_q <= half_hc;
  end

  logic [16:0] recip_v;
  logic [2:0]  shift_v;
  logic [16:0] recip_hy;
  logic [2:0]  shift_hy;
  logic [16:0] recip_hc;
  logic [2:0]  shift_hc;

  aaf_reciprocal #(.SUM_WIDTH(18)) u_recip_v (
    .clk   (gen_clk),
    .sum   ({half_v_q, centre_q[0]}),
    .recip (recip_v),
    .shift (shift_v)
  );

  aaf_reciprocal #(.SUM_WIDTH(18)) u_recip_hy (
    .clk   (gen_clk),
    .sum   ({half_hy_q, centre_q[0]}),
    .recip (recip_hy),
    .shift (shift_hy)
  );

  // The chroma sum has at most three tap pairs and stays below 2^16
  aaf_reciprocal #(.SUM_WIDTH(17)) u_recip_hc (
    .clk   (gen_clk),
    .sum   ({half_hc_q, centre_q[0]}),
    .recip (recip_hc),
    .shift (shift_hc)
  );

  // Coefficients wait for their reciprocals
  logic [4*14-1:0]  delay_v [Delay];
  logic [NH*14-1:0] delay_h [Delay];

  always_ff @(posedge gen_clk) begin
    for (int k = 1; k <= 4; k++) begin
      delay_v[0][(k-1)*14 +: 14] <= coef_v[k];
    end
    for (int k = 1; k <= NH; k++) begin
      delay_h[0][(k-1)*14 +: 14] <= coef_h[k];
    end
    for (int stage = 1; stage < Delay; stage++) begin
      delay_v[stage] <= delay_v[stage-1];
      delay_h[stage] <= delay_h[stage-1];
    end
  end

  logic [VsetBits-1:0] vset_in;
  logic [HsetBits-1:0] hset_in;

  // Reciprocals lie in (2^15, 2^16], so bit 16 is the inverse of bit 15 and
  // is not stored.
  assign vset_in = {shift_v, recip_v[15:0], delay_v[Delay-1]};
  assign hset_in = {parity_q, shift_hc, recip_hc[15:0], shift_hy, recip_hy[15:0], delay_h[Delay-1]};

  // ---------------------------------------------------------------------------
  // Vertical set FIFO
  // ---------------------------------------------------------------------------

  logic [1:0]          vset_wptr;
  logic [1:0]          vset_rptr;
  logic [2:0]          vset_count;
  logic                vset_take;
  logic [VsetBits-1:0] vset_entry [VsetDepth];
  logic [VsetBits-1:0] vset_head;

  assign vset_take  = vset_pop && vset_valid;
  assign vset_valid = (vset_count != 3'd0);
  assign vset_room  = (vset_count < 3'(VsetDepth));

  always_ff @(posedge clk) begin
    if (rst || frame_done) begin
      vset_wptr  <= '0;
      vset_rptr  <= '0;
      vset_count <= '0;
    end else begin
      vset_wptr  <= vset_wptr + {1'b0, push};
      vset_rptr  <= vset_rptr + {1'b0, vset_take};
      vset_count <= vset_count + {2'b00, push} - {2'b00, vset_take};
    end
  end

  for (genvar slot = 0; slot < VsetDepth; slot++) begin : g_vset
    logic                slot_clk;
    logic [VsetBits-1:0] slot_data;

    aaf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && vset_wptr == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= vset_in;
    end

    assign vset_entry[slot] = slot_data;
  end

  assign vset_head  = vset_entry[vset_rptr];
  assign vset_coef  = {vset_head[4*14-1:0], centre_q};
  assign vset_recip = {!vset_head[4*14+15], vset_head[4*14 +: 16]};
  assign vset_shift = vset_head[4*14+16 +: 3];

  // ---------------------------------------------------------------------------
  // Horizontal set FIFO
  // ---------------------------------------------------------------------------

  logic [4:0]          hset_wptr;
  logic [4:0]          hset_rptr;
  logic [5:0]          hset_count;
  logic                hset_take;
  logic [2:0]          vset_left;
  logic [HsetBits-1:0] hset_entry [HsetDepth];
  logic [HsetBits-1:0] hset_head;

  function automatic logic [4:0] hset_next(input logic [4:0] ptr);
    return (ptr == 5'(HsetDepth - 1)) ? 5'd0 : ptr + 5'd1;
  endfunction

  assign hset_take  = hset_pop && hset_valid;
  assign hset_valid = (hset_count != 6'd0);
  assign hset_room  = (hset_count < 6'(HsetDepth));
  assign vset_left  = vset_count - {2'b00, vset_take};

  // At the frame's end the vertical FIFO holds only sets beyond the frame's
  // last row. Their horizontal twins are the newest entries here, so the
  // write pointer steps back over them and the older sets stay for the
  // horizontal pass.
  always_ff @(posedge clk) begin
    if (rst) begin
      hset_wptr  <= '0;
      hset_rptr  <= '0;
      hset_count <= '0;
    end else begin
      if (frame_done) begin
        hset_wptr <= (hset_wptr >= 5'(vset_left)) ? hset_wptr - 5'(vset_left)
                                                  : hset_wptr + 5'(HsetDepth) - 5'(vset_left);
      end else if (push) begin
        hset_wptr <= hset_next(hset_wptr);
      end
      if (hset_take) begin
        hset_rptr <= hset_next(hset_rptr);
      end
      hset_count <= hset_count + {5'd0, push} - {5'd0, hset_take}
                  - (frame_done ? 6'(vset_left) : 6'd0);
    end
  end

  for (genvar slot = 0; slot < HsetDepth; slot++) begin : g_hset
    logic                slot_clk;
    logic [HsetBits-1:0] slot_data;

    aaf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && hset_wptr == 5'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= hset_in;
    end

    assign hset_entry[slot] = slot_data;
  end

  assign hset_head    = hset_entry[hset_rptr];
  assign hset_coef    = {hset_head[NH*14-1:0],
                         (hset_head[HsetBits-1] == parity_q) ? centre_q : centre_prev_q};
  assign hset_recip_y = {!hset_head[NH*14+15], hset_head[NH*14 +: 16]};
  assign hset_shift_y = hset_head[NH*14+16 +: 3];
  assign hset_recip_c = {!hset_head[NH*14+34], hset_head[NH*14+19 +: 16]};
  assign hset_shift_c = hset_head[NH*14+35 +: 3];

endmodule
