// ----------------------------------------------------------------------------
// coef_gen_tb.sv  Unit bench for the map path and coefficient generator
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module coef_gen_tb;

  parameter int LUMA_TAPS = 11;
  localparam int NH = (LUMA_TAPS - 1) / 2;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic map_clk = 1'b0;

  always #455 clk = ~clk;
  always #682 map_clk = ~map_clk;

  logic rst_n     = 1'b0;
  logic map_rst_n = 1'b0;
  logic core_port_rst;
  logic core_rst;
  logic map_port_rst;
  logic map_rst;
  logic mapc_port_rst;
  logic mapc_rst;

  aaf_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .d        (1'b1),
    .port_rst (core_port_rst),
    .rst      (core_rst)
  );

  aaf_reset_sync u_map_reset (
    .clk      (map_clk),
    .rst_n_in (map_rst_n),
    .d        (1'b1),
    .port_rst (map_port_rst),
    .rst      (map_rst)
  );

  aaf_reset_sync u_mapc_reset (
    .clk      (clk),
    .rst_n_in (map_rst_n),
    .d        (~(map_port_rst | map_rst)),
    .port_rst (mapc_port_rst),
    .rst      (mapc_rst)
  );

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic [23:0] map_tdata  = '0;
  logic [2:0]  map_tid    = '0;
  logic        map_tuser  = 1'b0;
  logic        map_tlast  = 1'b0;
  logic        map_tvalid = 1'b0;
  logic        map_tready;
  logic        fifo_write;
  logic [28:0] fifo_wdata;
  logic        fifo_full;
  logic        point_valid;
  logic        point_pop;
  logic [28:0] point_word;

  aaf_map_in u_map_in (
    .map_clk    (map_clk),
    .port_rst   (map_port_rst),
    .rst        (map_rst),
    .map_tdata  (map_tdata),
    .map_tid    (map_tid),
    .map_tuser  (map_tuser),
    .map_tlast  (map_tlast),
    .map_tvalid (map_tvalid),
    .map_tready (map_tready),
    .fifo_write (fifo_write),
    .fifo_wdata (fifo_wdata),
    .fifo_full  (fifo_full)
  );

  aaf_async_fifo u_map_fifo (
    .write_clk   (map_clk),
    .write_rst   (map_rst),
    .write       (fifo_write),
    .write_data  (fifo_wdata),
    .full        (fifo_full),
    .read_clk    (clk),
    .read_rst    (mapc_rst),
    .read_valid  (point_valid),
    .read_data   (point_word),
    .read        (point_pop)
  );

  logic                 frame_start      = 1'b0;
  logic [2:0]           frame_number     = '0;
  logic [11:0]          frame_width      = '0;
  logic [11:0]          frame_height     = '0;
  logic                 frame_rows_valid = 1'b0;
  logic [11:0]          frame_rows       = '0;
  logic                 frame_done       = 1'b0;
  logic                 kern_we          = 1'b0;
  logic [5:0]           kern_addr        = '0;
  logic [27:0]          kern_wdata       = '0;
  logic [13:0]          kern_k0          = '0;
  logic                 kern_enable      = 1'b0;
  logic                 gen_busy;
  logic                 vset_valid;
  logic                 vset_pop         = 1'b0;
  logic [69:0]          vset_coef;
  logic [16:0]          vset_recip;
  logic [2:0]           vset_shift;
  logic                 hset_valid;
  logic                 hset_pop         = 1'b0;
  logic [(NH+1)*14-1:0] hset_coef;
  logic [16:0]          hset_recip_y;
  logic [2:0]           hset_shift_y;
  logic [16:0]          hset_recip_c;
  logic [2:0]           hset_shift_c;

  aaf_coef_gen #(
    .LUMA_TAPS (LUMA_TAPS)
  ) dut (
    .clk              (clk),
    .rst              (core_rst),
    .map_port_rst     (mapc_port_rst),
    .map_rst          (mapc_rst),
    .scan_en          (1'b0),
    .point_valid      (point_valid),
    .point_word       (point_word),
    .point_pop        (point_pop),
    .frame_start      (frame_start),
    .frame_number     (frame_number),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_rows_valid (frame_rows_valid),
    .frame_rows       (frame_rows),
    .frame_done       (frame_done),
    .kern_we          (kern_we),
    .kern_addr        (kern_addr),
    .kern_wdata       (kern_wdata),
    .kern_k0          (kern_k0),
    .kern_enable      (kern_enable),
    .gen_busy         (gen_busy),
    .vset_valid       (vset_valid),
    .vset_pop         (vset_pop),
    .vset_coef        (vset_coef),
    .vset_recip       (vset_recip),
    .vset_shift       (vset_shift),
    .hset_valid       (hset_valid),
    .hset_pop         (hset_pop),
    .hset_coef        (hset_coef),
    .hset_recip_y     (hset_recip_y),
    .hset_shift_y     (hset_shift_y),
    .hset_recip_c     (hset_recip_c),
    .hset_shift_c     (hset_shift_c)
  );

  string dump_file;
  int    dump;
  int    errors      = 0;
  int    frame_index = 0;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "coef_gen.dump";
  end

  // --------------------------------------------------------------------------
  // Map source
  // --------------------------------------------------------------------------

  // Every accepted beat is written to the dump in order of acceptance
  logic [28:0] map_queue [$];
  bit          map_hold = 1'b0;

  always @(posedge map_clk) begin
    if (map_tvalid && map_tready) begin
      $fdisplay(dump, "M %0d %0d %0d %0d", map_tid, map_tuser, map_tlast, map_tdata);
    end
    if (!map_tvalid || map_tready) begin
      if (map_queue.size() > 0 && !map_hold && $urandom_range(99) >= 30) begin
        {map_tid, map_tuser, map_tlast, map_tdata} <= map_queue.pop_front();
        map_tvalid <= 1'b1;
      end else begin
        map_tvalid <= 1'b0;
      end
    end
  end

  // Mostly in range, some at unity and some above it
  function automatic logic [11:0] random_factor();
    int pick = $urandom_range(99);
    if (pick < 10) return 12'($urandom_range(4095));
    if (pick < 20) return 12'h800;
    return 12'($urandom_range(2048, 256));
  endfunction

  // One row may be short and one may be long (300 points)
  task automatic send_map(int number, int rows, int points, int short_row = -1, int long_row = -1);
    for (int row = 0; row < rows; row++) begin
      int count = points;
      if (row == short_row) count = 1 + $urandom_range(points > 2 ? points - 2 : 0);
      if (row == long_row) count = 300;
      for (int point = 0; point < count; point++) begin
        map_queue.push_back({3'(number), (row == 0 && point == 0) ? 1'b1 : 1'b0,
                             (point == count - 1) ? 1'b1 : 1'b0,
                             random_factor(), random_factor()});
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Kernel
  // --------------------------------------------------------------------------

  // Shape 0 is a tapered sinc, shape 1 random samples over the full range
  task automatic load_kernel(int shape);
    int sample [65];
    for (int index = 0; index < 64; index++) begin
      real t = index / 32.0;
      real value;
      if (shape == 0) begin
        value = (index == 0) ? 1.0 : $sin(3.14159265 * t) / (3.14159265 * t) * (1.0 - t / 2.0);
      end else begin
        value = ($urandom_range(2000) - 1000.0) / 1000.0 * 1.9;
      end
      sample[index] = int'(value * 4096.0);
      if (sample[index] > 8191) sample[index] = 8191;
      if (sample[index] < -8192) sample[index] = -8192;
    end
    sample[64] = 0;
    kern_k0 <= 14'(sample[0]);
    $fdisplay(dump, "C %0d", sample[0]);
    for (int word = 0; word < 64; word++) begin
      @(negedge clk);
      kern_we    <= 1'b1;
      kern_addr  <= 6'(word);
      kern_wdata <= {14'(sample[word + 1]), 14'(sample[word])};
      $fdisplay(dump, "K %0d %0d", word, {14'(sample[word + 1]), 14'(sample[word])});
    end
    @(negedge clk);
    kern_we <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Horizontal set consumer
  // --------------------------------------------------------------------------

  // Horizontal sets are taken a few positions behind the vertical ones, and
  // across frame ends, as the horizontal pass does.
  longint vset_total = 0;
  longint hset_total = 0;
  longint frame_first [$];
  int     hset_lag   = 10;
  bit     vset_busy  = 1'b0;
  bit     hset_check = 1'b1;

  function automatic int frame_of(longint position, output longint offset);
    for (int index = frame_first.size() - 1; index >= 0; index--) begin
      if (position >= frame_first[index]) begin
        offset = position - frame_first[index];
        return index;
      end
    end
    offset = position;
    return 0;
  endfunction

  always @(negedge clk) begin
    longint offset;
    int     index;
    if (hset_check && hset_total < vset_total && !hset_valid) begin
      $display("ERROR horizontal set %0d missing after vertical set %0d", hset_total, vset_total);
      errors++;
    end
    hset_pop <= 1'b0;
    if (hset_valid && hset_total < vset_total
        && ((vset_total - hset_total) > hset_lag || !vset_busy || $urandom_range(99) < 10)) begin
      index = frame_of(hset_total, offset);
      $fdisplay(dump, "H %0d %0d %0d %0d %0d %0d %0d", index, offset, hset_coef, hset_recip_y,
                hset_shift_y, hset_recip_c, hset_shift_c);
      hset_pop <= 1'b1;
      hset_total++;
    end
  end

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  // Every control input changes on the falling edge. The vertical sets are
  // taken at full rate (mode 0) or with random gaps, and the frame may be
  // cut by a core reset or lose its map to a map reset.
  task automatic run_frame(int number, int width, int height, int rows, bit enable, int mode,
                           bit back_to_back = 0, bit core_cut = 0, bit map_cut = 0);
    int total     = width * rows;
    int taken     = 0;
    int cycles    = 0;
    int first_pop = -1;
    int last_pop  = 0;
    int cut_at    = core_cut ? $urandom_range(total - 1) : -1;
    int lost_at   = map_cut ? $urandom_range(total - 1) : -1;
    bit take;
    bit rows_sent = 1'b0;

    hset_lag = $urandom_range(20, 3);
    $fdisplay(dump, "F %0d %0d %0d %0d %0d %0d", frame_index, number, width, height, rows, enable);
    frame_first.push_back(vset_total);

    @(negedge clk);
    frame_start  <= 1'b1;
    frame_number <= 3'(number);
    frame_width  <= 12'(width);
    frame_height <= 12'(height);
    kern_enable  <= enable;
    @(negedge clk);
    frame_start <= 1'b0;
    vset_busy = 1'b1;

    while (taken < total) begin
      cycles++;
      if (cycles > 200000 + 4 * total) begin
        $display("ERROR frame %0d stopped after %0d vertical sets", frame_index, taken);
        errors++;
        break;
      end

      // Input end, four lines before the last column issue
      frame_rows_valid <= 1'b0;
      if (!rows_sent && taken >= (total > 4 * width ? total - 4 * width : 0)) begin
        frame_rows_valid <= 1'b1;
        frame_rows       <= 12'(rows);
        rows_sent = 1'b1;
      end

      take = vset_valid && (mode == 0 || $urandom_range(99) < 70);
      vset_pop <= take;
      if (take) begin
        $fdisplay(dump, "V %0d %0d %0d %0d %0d", frame_index, taken, vset_coef, vset_recip, vset_shift);
        if (first_pop < 0) first_pop = cycles;
        last_pop = cycles;
        taken++;
        vset_total++;
      end
      @(negedge clk);
      vset_pop <= 1'b0;

      if (taken == cut_at) begin
        $fdisplay(dump, "X %0d", frame_index);
        hset_check = 1'b0;
        rst_n <= 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        repeat (8) @(negedge clk);
        hset_total = vset_total;
        hset_check = 1'b1;
        break;
      end

      if (taken == lost_at) begin
        $fdisplay(dump, "Z %0d", frame_index);
        lost_at  = -1;
        map_hold = 1'b1;
        @(posedge map_clk);
        map_queue.delete();
        @(negedge map_clk);
        map_rst_n <= 1'b0;
        @(negedge map_clk);
        map_rst_n <= 1'b1;
        map_hold = 1'b0;
        @(negedge clk);
      end
    end

    vset_busy = 1'b0;
    frame_rows_valid <= 1'b0;
    if (!core_cut) begin
      frame_done <= 1'b1;
      @(negedge clk);
      frame_done <= 1'b0;
      if (mode == 0) begin
        $display("frame %0d (%0dx%0d of %0d): %0d clocks without a vertical set at full rate",
                 frame_index, width, rows, height, (last_pop - first_pop + 1) - total);
      end
    end
    frame_index++;

    if (!back_to_back) begin
      while (hset_total < vset_total) @(negedge clk);
      repeat ($urandom_range(5)) @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    dump = $fopen(dump_file, "w");
    repeat (5) @(negedge clk);
    rst_n     <= 1'b1;
    map_rst_n <= 1'b1;
    repeat (10) @(negedge clk);
    load_kernel(0);

    // Exact maps, then an input that ends early
    send_map(0, 4, 4);
    run_frame(0, 40, 36, 36, 1, 1);
    send_map(1, 4, 4);
    run_frame(1, 40, 36, 20, 1, 0);

    // Short and long rows, short map, long map
    send_map(2, 4, 4, 1, 2);
    send_map(3, 2, 4);
    run_frame(2, 40, 50, 50, 1, 1);
    send_map(4, 9, 5);
    run_frame(3, 40, 40, 40, 1, 0);
    run_frame(4, 64, 40, 40, 1, 1, 1);

    // A stale map is skipped, an early one waits for its frame
    send_map(3, 4, 5);
    send_map(5, 5, 5);
    run_frame(5, 64, 64, 64, 1, 0, 1);
    send_map(0, 3, 3);
    run_frame(6, 32, 32, 32, 1, 0);
    run_frame(7, 32, 32, 30, 1, 1);
    run_frame(0, 32, 32, 32, 0, 0);

    // Smallest frames back to back, and a short last segment
    send_map(1, 2, 2);
    run_frame(1, 16, 16, 16, 1, 0, 1);
    send_map(2, 2, 2);
    run_frame(2, 16, 16, 3, 1, 0, 1);
    send_map(3, 2, 3);
    run_frame(3, 18, 16, 16, 1, 0, 1);

    // Random kernel, full width
    load_kernel(1);
    send_map(4, 4, 3);
    run_frame(4, 18, 40, 40, 1, 0);
    send_map(5, 4, 241);
    run_frame(5, 3840, 48, 48, 1, 0);

    // Core reset in mid-frame, then frames without a map at unity
    send_map(6, 3, 3);
    run_frame(6, 34, 32, 32, 1, 1, 0, 1);
    send_map(2, 3, 3);
    run_frame(7, 34, 32, 32, 1, 0);
    run_frame(0, 34, 32, 32, 1, 0, 1);
    run_frame(1, 34, 32, 32, 1, 0);
    run_frame(2, 34, 32, 32, 1, 0);

    // Map reset in mid-frame, then a clean frame
    send_map(3, 4, 5);
    run_frame(3, 64, 48, 48, 1, 1, 0, 0, 1);
    send_map(4, 4, 5);
    run_frame(4, 64, 48, 48, 1, 0);

    while (hset_total < vset_total) @(negedge clk);
    repeat (10) @(negedge clk);
    if (vset_valid || hset_valid) begin
      $display("ERROR sets left after the last frame");
      errors++;
    end
    $display("bench errors %0d", errors);
    $fclose(dump);
    $finish;
  end

endmodule
