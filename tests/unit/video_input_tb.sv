// ----------------------------------------------------------------------------
// video_input_tb.sv  Unit bench for the video input units
// ----------------------------------------------------------------------------

module video_input_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  string stim_file;
  string dump_file;
  int    room_percent;
  int    vset_percent;
  int    reset_cycle;
  int    max_cycles;

  initial begin
    if (!$value$plusargs("stim=%s", stim_file)) stim_file = "stim.txt";
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "dump.txt";
    if (!$value$plusargs("room=%d", room_percent)) room_percent = 100;
    if (!$value$plusargs("vset=%d", vset_percent)) vset_percent = 100;
    if (!$value$plusargs("reset_at=%d", reset_cycle)) reset_cycle = -1;
    if (!$value$plusargs("cycles=%d", max_cycles)) max_cycles = 2000000;
  end

  // --------------------------------------------------------------------------
  // Clock and staged reset
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic core_port_rst = 1'b1;
  logic core_rst = 1'b1;
  int   cycle = 0;

  always #1 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4 || cycle == reset_cycle + 4) begin
      core_port_rst <= 1'b0;
    end else if (cycle == reset_cycle) begin
      core_port_rst <= 1'b1;
    end
    core_rst <= core_port_rst;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        scan_en = 1'b0;
  logic [23:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;

  logic        beat_video;
  logic        beat_config;
  logic [23:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic        video_take;
  logic        config_take;
  logic        input_hold;

  logic        seq_idle;
  logic        out_empty;
  logic        out_room;
  logic        gen_busy;
  logic [11:0] config_width;
  logic [11:0] config_height;
  logic        kern_we;
  logic [5:0]  kern_addr;
  logic [27:0] kern_wdata;
  logic [13:0] kern_k0;
  logic        kern_enable;

  logic        frame_start;
  logic [2:0]  frame_number;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic        frame_rows_valid;
  logic [11:0] frame_rows;
  logic        frame_done;

  logic        vset_valid;
  logic [69:0] vset_coef;
  logic [16:0] vset_recip;
  logic [2:0]  vset_shift;
  logic        vset_pop;

  logic        store_ready;
  logic        step;
  logic        pad;
  logic        drain;
  logic [2:0]  row_slot;
  logic        row_early;
  logic [2:0]  row_beyond;
  logic [2:0]  last_slot;
  logic        line_end;
  logic        line_end1;
  logic        line_end2;

  logic        col_valid;
  logic        col_first;
  logic        col_last;
  logic        col_frame_first;
  logic        col_frame_last;
  logic [69:0] col_vset_coef;
  logic [16:0] col_vset_recip;
  logic [2:0]  col_vset_shift;
  logic [89:0] col_y;
  logic [89:0] col_c;

  aaf_pixel_in u_pixel_in (.*);

  aaf_config u_config (
    .beat_data (beat_data[22:0]),
    .*
  );

  aaf_sequencer u_sequencer (
    .beat_number (beat_data[22:20]),
    .*
  );

  aaf_line_store u_line_store (
    .beat_pixel (beat_data[19:0]),
    .*
  );

  // --------------------------------------------------------------------------
  // Beat source
  // --------------------------------------------------------------------------

  localparam int MAX_BEATS = 400000;

  logic [23:0] beat_word [MAX_BEATS];
  logic        beat_sof  [MAX_BEATS];
  logic        beat_eol  [MAX_BEATS];
  int          beat_gap  [MAX_BEATS];
  int          beat_count;

  initial begin
    int fd;
    int gap;
    int word;
    int sof;
    int eol;
    beat_count = 0;
    fd = $fopen(stim_file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", stim_file);
    end
    while ($fscanf(fd, "%d %h %d %d", gap, word, sof, eol) == 4) begin
      beat_gap[beat_count]  = gap;
      beat_word[beat_count] = word[23:0];
      beat_sof[beat_count]  = sof[0];
      beat_eol[beat_count]  = eol[0];
      beat_count++;
    end
    $fclose(fd);
  end

  int index = 0;
  int wait_count = 0;

  assign s_axis_tvalid = ~core_rst & (index < beat_count) & (wait_count >= beat_gap[index]);
  assign s_axis_tdata  = beat_word[index];
  assign s_axis_tuser  = beat_sof[index];
  assign s_axis_tlast  = beat_eol[index];

  always_ff @(posedge clk) begin
    if (s_axis_tvalid & s_axis_tready) begin
      index      <= index + 1;
      wait_count <= 0;
    end else if (~core_rst) begin
      wait_count <= wait_count + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Filter and generator stand-ins
  // --------------------------------------------------------------------------

  logic [31:0] set_count = 0;
  logic [19:0] in_flight = 0;
  int          busy_count = 0;
  logic        room_bit = 1'b1;
  logic        vset_bit = 1'b1;

  assign vset_valid = vset_bit;
  assign vset_coef  = 70'(set_count);
  assign vset_recip = set_count[16:0];
  assign vset_shift = set_count[2:0];
  assign out_room   = room_bit;
  assign out_empty  = in_flight == '0;
  assign gen_busy   = busy_count != 0;

  always_ff @(posedge clk) begin
    room_bit  <= ($urandom % 100) < room_percent;
    vset_bit  <= ($urandom % 100) < vset_percent;
    in_flight <= {in_flight[18:0], col_valid};
    if (core_rst) begin
      set_count <= 0;
    end else if (vset_pop) begin
      set_count <= set_count + 1;
    end
    if (core_rst) begin
      busy_count <= 0;
    end else if (frame_start) begin
      busy_count <= 1 << 30;
    end else if (frame_done) begin
      busy_count <= 3;
    end else if (kern_we) begin
      busy_count <= (busy_count > 2) ? busy_count : 2;
    end else if (busy_count != 0 && busy_count < (1 << 30)) begin
      busy_count <= busy_count - 1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks on the store schedule
  // --------------------------------------------------------------------------

  int errors = 0;

  logic       reset_seen;
  logic [9:0] last_read;
  logic [7:0] last_addr [10];

  always_ff @(posedge clk) begin
    reset_seen <= core_port_rst | core_rst;
    for (int j = 0; j < 10; j++) begin
      last_read[j] <= u_line_store.mem_ce[j] & ~u_line_store.mem_write;
      last_addr[j] <= u_line_store.mem_addr[j];
    end
  end

  always_ff @(posedge clk) begin
    if (~core_rst) begin
      // Reads and writes never share a clock, and a write enables one memory
      if (u_line_store.mem_read & u_line_store.mem_write) begin
        $error("read and write scheduled in one clock at cycle %0d", cycle);
        errors++;
      end
      if (u_line_store.mem_write & ($countones(u_line_store.mem_ce) != 1)) begin
        $error("write enables %b at cycle %0d", u_line_store.mem_ce, cycle);
        errors++;
      end

      // A captured word comes from a read in the previous clock
      if (step & u_line_store.at_last) begin
        for (int k = 0; k < 8; k++) begin
          automatic int target = line_end ? 0 : u_line_store.word + 1;
          automatic int global_word = 320 * k + target;
          if (!last_read[global_word / 256] || last_addr[global_word / 256] != 8'(global_word % 256)) begin
            $error("slot %0d word %0d captured without its read at cycle %0d", k, target, cycle);
            errors++;
          end
        end
      end

      // Nothing is accepted until the logic has left reset
      if (s_axis_tready & (core_rst | reset_seen)) begin
        $error("ready high in reset at cycle %0d", cycle);
        errors++;
      end

      // The packing register is never overwritten before its word is written
      if (u_line_store.storing & u_line_store.pending & (u_line_store.pos != 0)) begin
        $error("packing overrun at cycle %0d", cycle);
        errors++;
      end
      if (u_line_store.divert & u_line_store.held_valid) begin
        $error("held pixel overrun at cycle %0d", cycle);
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coverage
  // --------------------------------------------------------------------------

  int pad_steps = 0;
  int diverts = 0;
  int deferred = 0;
  int capture_waits = 0;
  int early_ends = 0;

  always_ff @(posedge clk) begin
    if (~core_rst) begin
      pad_steps     <= pad_steps + int'(step & pad);
      diverts       <= diverts + int'(u_line_store.divert);
      deferred      <= deferred + int'(u_line_store.pending);
      capture_waits <= capture_waits + int'(u_line_store.at_last & ~u_line_store.read_done &
                                            u_sequencer.source);
      early_ends    <= early_ends + int'(frame_rows_valid & (frame_rows != frame_height));
    end
  end

  // --------------------------------------------------------------------------
  // Dump
  // --------------------------------------------------------------------------

  int dump;
  int idle_clocks = 0;

  initial begin
    dump = $fopen(dump_file, "w");
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid & s_axis_tready) begin
      $fwrite(dump, "A %0d %06h %0d %0d\n", cycle, s_axis_tdata, s_axis_tuser, s_axis_tlast);
    end
    if (col_valid & ~core_rst) begin
      $fwrite(dump, "C %0d %023h %023h %0d %0d %0d %0d %0d\n", cycle, col_y, col_c,
              col_first, col_last, col_frame_first, col_frame_last, col_vset_coef[31:0]);
    end
    if (kern_we & ~core_rst) begin
      $fwrite(dump, "K %0d %0d %07h\n", cycle, kern_addr, kern_wdata);
    end
    if (frame_start & ~core_rst) begin
      $fwrite(dump, "S %0d %0d %0d %0d %0d %0d\n", cycle, frame_number, frame_width,
              frame_height, kern_enable, $signed(kern_k0));
    end
    if (frame_rows_valid & ~core_rst) begin
      $fwrite(dump, "R %0d %0d\n", cycle, frame_rows);
    end
    if (frame_done & ~core_rst) begin
      $fwrite(dump, "D %0d\n", cycle);
    end
    if (core_port_rst & ~core_rst & (cycle > 4)) begin
      $fwrite(dump, "X %0d\n", cycle);
    end

    idle_clocks <= (index >= beat_count && seq_idle && !s_axis_tvalid) ? idle_clocks + 1 : 0;
    if (idle_clocks > 100 || cycle > max_cycles) begin
      $fwrite(dump, "E %0d %0d %0d\n", cycle, index, errors);
      $fclose(dump);
      if (cycle > max_cycles) begin
        $display("video_input_tb: timeout with %0d of %0d beats taken", index, beat_count);
      end
      $display("video_input_tb: %0d cycles, %0d beats, %0d errors", cycle, index, errors);
      $display("video_input_tb: %0d pad steps, %0d early ends, %0d held pixels, %0d deferred writes, %0d capture waits",
               pad_steps, early_ends, diverts, deferred, capture_waits);
      $finish;
    end
  end

endmodule
