// ----------------------------------------------------------------------------
// filter_chain_tb.sv  Unit bench for the filter passes and output port
// ----------------------------------------------------------------------------

module filter_chain_tb;

  parameter int LUMA_TAPS = 11;

  localparam int NH    = (LUMA_TAPS - 1) / 2;
  localparam int NC    = NH / 2;
  localparam int DEPTH = NH + 19;

  // --------------------------------------------------------------------------
  // Clock, reset and DUT
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_rst = 1'b1;

  always #1 clk = ~clk;

  logic                 col_valid;
  logic [89:0]          col_y;
  logic [89:0]          col_c;
  logic                 col_first;
  logic                 col_last;
  logic                 col_frame_first;
  logic [69:0]          col_vset_coef;
  logic [16:0]          col_vset_recip;
  logic [2:0]           col_vset_shift;

  logic                 vert_valid;
  logic [15:0]          vert_y;
  logic [15:0]          vert_c;
  logic                 vert_first;
  logic                 vert_last;
  logic                 vert_frame_first;

  logic                 hset_valid;
  logic                 hset_pop;
  logic [(NH+1)*14-1:0] hset_coef;
  logic [16:0]          hset_recip_y;
  logic [2:0]           hset_shift_y;
  logic [16:0]          hset_recip_c;
  logic [2:0]           hset_shift_c;

  logic                 horz_valid;
  logic [32:0]          horz_acc_y;
  logic [32:0]          horz_acc_c;
  logic [16:0]          horz_recip_y;
  logic [2:0]           horz_shift_y;
  logic [16:0]          horz_recip_c;
  logic [2:0]           horz_shift_c;
  logic                 horz_frame_first;
  logic                 horz_last;

  logic                 norm_valid;
  logic [9:0]           norm_y;
  logic [9:0]           norm_c;
  logic                 norm_frame_first;
  logic                 norm_last;

  logic [23:0]          m_axis_tdata;
  logic                 m_axis_tuser;
  logic                 m_axis_tlast;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready;
  logic                 out_room;
  logic                 out_empty;

  aaf_vertical u_vertical (.*);
  aaf_horizontal #(.LUMA_TAPS(LUMA_TAPS)) u_horizontal (.scan_en(1'b0), .*);
  aaf_normalize u_normalize (.*);
  aaf_pixel_out #(.DEPTH(DEPTH)) u_pixel_out (.*);

  // --------------------------------------------------------------------------
  // Reference arithmetic
  // --------------------------------------------------------------------------

  function automatic void reciprocal(input int total, output int recip, output int shift);
    int limited;
    int power;
    limited = (total < 1024) ? 1024 : total;
    power = 10;
    while ((1 << (power + 1)) <= limited) begin
      power++;
    end
    recip = int'((longint'(1) << (power + 16)) / longint'(limited));
    shift = power - 10;
  endfunction

  function automatic int vertical_ref(int samples[9], int coef[5], int recip, int shift);
    longint acc;
    longint value;
    acc = longint'(coef[0]) * samples[4];
    for (int k = 1; k <= 4; k++) begin
      acc += longint'(coef[k]) * (samples[4-k] + samples[4+k]);
    end
    value = (acc * recip) >>> (shift + 22);
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return int'(value);
  endfunction

  function automatic int horizontal_ref(longint acc, int recip, int shift);
    longint value;
    value = (acc * recip + (longint'(1) << (shift + 29))) >>> (shift + 30);
    if (value < 0) value = 0;
    if (value > 1023) value = 1023;
    return int'(value);
  endfunction

  function automatic int signed14(int value);
    return ((value & 16'h3fff) ^ 16'h2000) - 16'h2000;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and expected results
  // --------------------------------------------------------------------------

  typedef struct {
    int  luma   [9];
    int  chroma [9];
    int  coef   [5];
    int  recip;
    int  shift;
    bit  first;
    bit  last;
    bit  frame_first;
    int  gap_after;
  } column_t;

  typedef struct {
    int  coef [NH+1];
    int  recip_y;
    int  shift_y;
    int  recip_c;
    int  shift_c;
  } hset_t;

  typedef struct {
    int  luma;
    int  chroma;
    bit  user;
    bit  last;
    int  issue_index;
    int  tail_extra;
  } pixel_t;

  column_t columns[$];
  int      vertical_luma[$];
  int      vertical_chroma[$];
  hset_t   hsets[$];
  pixel_t  expected[$];

  string   test_name;
  int      seed;
  int      idle_percent;
  int      ready_percent;
  int      line_gap;
  bit      pass_through;

  function automatic int random_coef(int index, int mode);
    if (pass_through) begin
      return (index == 0) ? 4096 : 0;
    end
    if (mode == 0) begin
      return signed14($urandom());
    end
    if (index == 0) begin
      return 1024 + int'($urandom_range(3072));
    end
    return int'($urandom_range(2400)) - 400;
  endfunction

  task automatic make_frame(int width, int lines, bit first_frame);
    for (int y = 0; y < lines; y++) begin
      int mode;
      int luma_v   [];
      int chroma_v [];
      int first_index;
      luma_v   = new[width];
      chroma_v = new[width];
      mode     = int'($urandom_range(1));
      first_index = columns.size();
      for (int x = 0; x < width; x++) begin
        column_t column;
        hset_t   set;
        int      sum;
        for (int r = 0; r < 9; r++) begin
          column.luma[r]   = int'($urandom_range(1023));
          column.chroma[r] = int'($urandom_range(1023));
        end
        if (($urandom_range(9)) == 0) begin
          for (int r = 0; r < 9; r++) begin
            column.luma[r]   = ($urandom_range(1)) ? 1023 : 0;
            column.chroma[r] = ($urandom_range(1)) ? 1023 : 0;
          end
        end
        sum = 0;
        for (int k = 0; k < 5; k++) begin
          column.coef[k] = random_coef(k, mode);
          sum += (k == 0) ? column.coef[k] : 2 * column.coef[k];
        end
        reciprocal(sum, column.recip, column.shift);
        column.first       = (x == 0);
        column.last        = (x == width - 1);
        column.frame_first = (x == 0) && (y == 0) && first_frame;
        column.gap_after   = 0;
        if (x == width - 1) begin
          column.gap_after = (line_gap < 0) ? int'($urandom_range(8)) : line_gap;
        end else if (int'($urandom_range(99)) < idle_percent) begin
          column.gap_after = int'($urandom_range(3)) + 1;
        end
        luma_v[x]   = vertical_ref(column.luma, column.coef, column.recip, column.shift);
        chroma_v[x] = vertical_ref(column.chroma, column.coef, column.recip, column.shift);
        columns.push_back(column);
        vertical_luma.push_back(luma_v[x]);
        vertical_chroma.push_back(chroma_v[x]);

        sum = 0;
        for (int k = 0; k <= NH; k++) begin
          set.coef[k] = random_coef(k, mode);
          sum += (k == 0) ? set.coef[k] : 2 * set.coef[k];
        end
        reciprocal(sum, set.recip_y, set.shift_y);
        sum = set.coef[0];
        for (int k = 2; k <= NH; k += 2) begin
          sum += 2 * set.coef[k];
        end
        reciprocal(sum, set.recip_c, set.shift_c);
        hsets.push_back(set);
      end

      for (int x = 0; x < width; x++) begin
        hset_t   set;
        pixel_t  pixel;
        longint  acc_y;
        longint  acc_c;
        set = hsets[first_index + x];
        acc_y = longint'(set.coef[0]) * luma_v[x];
        for (int k = 1; k <= NH; k++) begin
          int left;
          int right;
          left  = (x - k < 0) ? 0 : x - k;
          right = (x + k > width - 1) ? width - 1 : x + k;
          acc_y += longint'(set.coef[k]) * (luma_v[left] + luma_v[right]);
        end
        acc_c = longint'(set.coef[0]) * chroma_v[x];
        for (int k = 2; k <= NH; k += 2) begin
          int left;
          int right;
          left  = (x - k < 0) ? (x & 1) : x - k;
          right = (x + k > width - 1) ? width - 2 + (x & 1) : x + k;
          acc_c += longint'(set.coef[k]) * (chroma_v[left] + chroma_v[right]);
        end
        pixel.luma        = horizontal_ref(acc_y, set.recip_y, set.shift_y);
        pixel.chroma      = horizontal_ref(acc_c, set.recip_c, set.shift_c);
        pixel.user        = columns[first_index + x].frame_first;
        pixel.last        = (x == width - 1);
        pixel.issue_index = first_index + ((x + NH > width - 1) ? width - 1 : x + NH);
        pixel.tail_extra  = (x + NH > width - 1) ? x + NH - (width - 1) : 0;
        if (pass_through) begin
          pixel.luma   = columns[first_index + x].luma[4];
          pixel.chroma = columns[first_index + x].chroma[4];
        end
        expected.push_back(pixel);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Column issue and set FIFO
  // --------------------------------------------------------------------------

  // Issue follows the interface: out_room is read in the clock in which the
  // column register is loaded.
  int     next_column;
  int     gap_left;
  longint cycle = 0;
  longint issue_cycle[$];
  bit     drive;
  int     hset_head;
  int     hset_tail_index;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid   <= 1'b0;
      next_column <= 0;
      gap_left    <= 0;
    end else begin
      col_valid <= 1'b0;
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (drive && out_room && next_column < columns.size()) begin
        column_t column;
        column = columns[next_column];
        for (int r = 0; r < 9; r++) begin
          col_y[10*r +: 10] <= 10'(column.luma[r]);
          col_c[10*r +: 10] <= 10'(column.chroma[r]);
        end
        for (int k = 0; k < 5; k++) begin
          col_vset_coef[14*k +: 14] <= 14'(column.coef[k]);
        end
        col_vset_recip  <= 17'(column.recip);
        col_vset_shift  <= 3'(column.shift);
        col_first       <= column.first;
        col_last        <= column.last;
        col_frame_first <= column.frame_first;
        col_valid       <= 1'b1;
        issue_cycle.push_back(cycle + 1);
        next_column <= next_column + 1;
        gap_left    <= column.gap_after;
      end
    end
  end

  // Sets are pushed as their column issues, well ahead of their use
  always_comb begin
    hset_t set;
    hset_valid = (hset_head < hset_tail_index);
    set = hsets[(hset_head < hsets.size()) ? hset_head : 0];
    for (int k = 0; k <= NH; k++) begin
      hset_coef[14*k +: 14] = 14'(set.coef[k]);
    end
    hset_recip_y = 17'(set.recip_y);
    hset_shift_y = 3'(set.shift_y);
    hset_recip_c = 17'(set.recip_c);
    hset_shift_c = 3'(set.shift_c);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hset_head       <= 0;
      hset_tail_index <= 0;
    end else begin
      if (hset_pop) begin
        hset_head <= hset_head + 1;
      end
      if (col_valid) begin
        hset_tail_index <= hset_tail_index + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sink and checker
  // --------------------------------------------------------------------------

  int     received = 0;
  int     errors = 0;
  int     worst_latency = 0;
  int     room_low_seen = 0;

  always_ff @(posedge clk) begin
    m_axis_tready <= (int'($urandom_range(99)) < ready_percent);
  end

  int     vertical_seen = 0;
  int     vertical_errors = 0;
  int     saturated = 0;

  always_ff @(posedge clk) begin
    if (!rst && vert_valid) begin
      if ($signed(vert_y) != vertical_luma[vertical_seen] ||
          $signed(vert_c) != vertical_chroma[vertical_seen]) begin
        if (vertical_errors < 10) begin
          $display("MISMATCH column %0d: vertical Y %0d C %0d, want %0d %0d", vertical_seen,
                   $signed(vert_y), $signed(vert_c), vertical_luma[vertical_seen],
                   vertical_chroma[vertical_seen]);
        end
        vertical_errors <= vertical_errors + 1;
      end
      if (vert_y == 16'h7fff || vert_y == 16'h8000 || vert_c == 16'h7fff || vert_c == 16'h8000) begin
        saturated <= saturated + 1;
      end
      vertical_seen <= vertical_seen + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !out_room) begin
      room_low_seen <= room_low_seen + 1;
    end
    if (!rst && m_axis_tvalid && m_axis_tready) begin
      pixel_t want;
      int     latency;
      want = expected[received];
      latency = int'(cycle - issue_cycle[want.issue_index]) - want.tail_extra;
      if (latency > worst_latency) begin
        worst_latency <= latency;
      end
      if (m_axis_tdata !== {4'd0, 10'(want.chroma), 10'(want.luma)} ||
          m_axis_tuser !== want.user || m_axis_tlast !== want.last) begin
        if (errors < 10) begin
          $display("MISMATCH pixel %0d: got Y %0d C %0d user %b last %b, want Y %0d C %0d user %b last %b",
                   received, m_axis_tdata[9:0], m_axis_tdata[19:10], m_axis_tuser, m_axis_tlast,
                   want.luma, want.chroma, want.user, want.last);
        end
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  initial begin
    int limit;
    int plan[$][3];
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    idle_percent  = 0;
    ready_percent = 100;
    line_gap      = 0;
    pass_through  = 0;
    drive         = 1'b0;

    // Frame list per test: width, lines, gap after each line (-1 random)
    case (test_name)
      "pass": begin
        pass_through = 1;
        idle_percent = 10;
        plan = '{'{16, 3, 0}, '{40, 3, 0}};
      end
      "tail": begin
        plan = '{'{16, 3, 12}, '{22, 3, 3}, '{18, 3, 0}};
      end
      "gaps": begin
        idle_percent = 30;
        plan = '{'{16, 6, -1}, '{26, 4, -1}};
      end
      "stall": begin
        ready_percent = 15;
        idle_percent  = 5;
        plan = '{'{64, 4, 0}};
      end
      default: begin
        ready_percent = 70;
        idle_percent  = 20;
        plan = '{'{16 + 2 * int'($urandom_range(20)), 3, 0},
                 '{16 + 2 * int'($urandom_range(20)), 3, 7},
                 '{16 + 2 * int'($urandom_range(20)), 3, -1}};
      end
    endcase

    foreach (plan[f]) begin
      line_gap = plan[f][2];
      make_frame(plan[f][0], plan[f][1], 1);
    end

    repeat (4) @(posedge clk);
    port_rst <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    drive <= 1'b1;

    limit = 200 + 40 * columns.size();
    while (received < expected.size() && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (30) @(posedge clk);

    $display("FIGURE worst_latency %0d", worst_latency);
    $display("pixels %0d of %0d, errors %0d, vertical errors %0d, out_room low %0d clocks, saturated columns %0d",
             received, expected.size(), errors, vertical_errors, room_low_seen, saturated);
    if (received != expected.size()) begin
      $error("only %0d of %0d pixels left the port", received, expected.size());
    end
    if (!out_empty) begin
      $error("out_empty not set after the last pixel");
    end
    if (ready_percent == 100 && worst_latency > 15) begin
      $error("latency %0d above 15 clocks from column issue", worst_latency);
    end
    if (test_name == "stall" && room_low_seen == 0) begin
      $error("out_room never fell under a stalled sink");
    end
    if (errors == 0 && vertical_errors == 0 && received == expected.size()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
