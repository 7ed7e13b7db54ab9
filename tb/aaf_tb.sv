// ----------------------------------------------------------------------------
// aaf_tb.sv  Self-checking top-level testbench of the prefilter
// ----------------------------------------------------------------------------
module aaf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import aaf_ref_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Resets fall at time 0 from a known high so that every asynchronous
  // clear fires, whatever state the design starts in
  logic        clk = 0;
  logic        rst_n = 1;
  logic [23:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [23:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        map_clk = 0;
  logic        map_rst_n = 1;
  logic [23:0] map_tdata;
  logic [2:0]  map_tid;
  logic        map_tuser;
  logic        map_tlast;
  logic        map_tvalid;
  logic        map_tready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  aaf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .map_clk       (map_clk),
    .map_rst_n     (map_rst_n),
    .map_tdata     (map_tdata),
    .map_tid       (map_tid),
    .map_tuser     (map_tuser),
    .map_tlast     (map_tlast),
    .map_tvalid    (map_tvalid),
    .map_tready    (map_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int PIPELINE_LIMIT = 27;
  localparam int STALL_LIMIT    = 40000;
  localparam real MAP_PERIOD_NS = 1.364;
  localparam real MAP_PHASE_NS  = 0.311;

  // Clocks after map_rst_n rises until the clk-side map logic has surely
  // left reset: map-domain release and staging, then three flops on clk
  localparam int MAP_RELEASE_CLOCKS = 40;

  localparam int KERNEL_LANCZOS  = 0;
  localparam int KERNEL_GAUSSIAN = 1;
  localparam int KERNEL_RANDOM   = 2;
  localparam int KERNEL_OUTER    = 3;
  localparam int KERNEL_SHARP    = 4;

  localparam int PATTERN_RANDOM  = 0;
  localparam int PATTERN_ZONE    = 1;
  localparam int PATTERN_RAMP    = 2;
  localparam int PATTERN_EXTREME = 3;

  localparam int FIELD_CONSTANT  = 0;
  localparam int FIELD_WARP      = 1;
  localparam int FIELD_RADIAL    = 2;
  localparam int FIELD_RANDOM    = 3;

  string test_name;
  int    seed;
  bit    dump_enable;
  real   period_ns;
  longint max_cycles;

  aaf_ref ref_model;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    int period_ps;
    int high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1;
      #(real'(high_ps) / 1000.0) clk = 0;
    end
  end

  initial begin
    #(MAP_PHASE_NS);
    forever begin
      #(MAP_PERIOD_NS / 2.0) map_clk = 1;
      #(MAP_PERIOD_NS / 2.0) map_clk = 0;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generators keep every run repeatable across simulators
  int unsigned stimulus_state;
  int unsigned sink_state;
  int unsigned map_gap_state;

  function automatic int unsigned step_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    stimulus_state = step_random(stimulus_state);
    return low + int'(stimulus_state % (high - low + 1));
  endfunction

  // Stimulus functions keep calls and ?: clamps out of larger expressions.
  // With line coverage, Verilator wraps each of them in a lambda at every call
  // site, and the run's single process then passes the C++ compiler's limit
  // of 32768 lambdas in one function.
  function automatic bit random_percent(int percent);
    int value;

    value = random_range(0, 99);
    return value < percent;
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int error_count;
  int note_count;

  // Errors are printed and counted, and the run ends with BENCH FAIL. Verilator
  // stops at the first $error, which would cut the run before its verdict.
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0t: %s", $realtime, message);
    else if (error_count == 41)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string message);
    note_count++;
    if (note_count <= 20)
      $display("NOTE %s", message);
  endfunction

  // ==========================================================================
  // Video source
  // ==========================================================================

  typedef struct packed {
    bit          idle;
    logic [31:0] count;
    logic [23:0] data;
    logic        user;
    logic        last;
    logic [2:0]  tid;
  } item_t;

  item_t video_queue[$];
  int unsigned idle_state;
  bit    video_flush;
  bit    video_hold;
  int    video_idle_left;

  always @(posedge clk) begin
    item_t item;

    if (video_flush) begin
      video_queue.delete();
      video_idle_left = 0;
      s_axis_tvalid <= 0;
      video_flush = 0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      s_axis_tvalid <= 0;
      idle_state = step_random(idle_state);
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= 26'(idle_state);
      if (video_idle_left > 0) begin
        video_idle_left--;
      end else if (!video_hold && video_queue.size() > 0) begin
        item = video_queue.pop_front();
        if (item.idle) begin
          video_idle_left = int'(item.count) - 1;
        end else begin
          s_axis_tvalid <= 1;
          s_axis_tdata <= item.data;
          s_axis_tuser <= item.user;
          s_axis_tlast <= item.last;
        end
      end
    end
  end

  function automatic bit video_busy();
    return video_queue.size() > 0 || video_idle_left > 0 || s_axis_tvalid;
  endfunction

  function automatic void push_beat(int data, bit user, bit last);
    item_t item;

    item = '0;
    item.data = 24'(data);
    item.user = user;
    item.last = last;
    video_queue.push_back(item);
  endfunction

  function automatic void push_idle(int count);
    item_t item;

    if (count <= 0)
      return;
    item = '0;
    item.idle = 1;
    item.count = 32'(count);
    video_queue.push_back(item);
  endfunction

  // ==========================================================================
  // Map source
  // ==========================================================================

  item_t map_queue[$];
  bit    map_flush;
  bit    map_hold;
  int    map_idle_left;
  int    map_gap_percent;

  always @(posedge map_clk) begin
    item_t item;

    if (map_flush) begin
      map_queue.delete();
      map_idle_left = 0;
      map_tvalid <= 0;
      map_flush = 0;
    end else if (!map_tvalid || map_tready) begin
      map_tvalid <= 0;
      map_gap_state = step_random(map_gap_state);
      if (map_idle_left > 0) begin
        map_idle_left--;
      end else if (!map_hold && map_queue.size() > 0 && (map_gap_state % 100) >= map_gap_percent) begin
        item = map_queue.pop_front();
        if (item.idle) begin
          map_idle_left = int'(item.count) - 1;
        end else begin
          map_tvalid <= 1;
          map_tdata <= item.data;
          map_tuser <= item.user;
          map_tlast <= item.last;
          map_tid <= item.user ? item.tid : 3'(map_gap_state >> 8);
        end
      end
    end
  end

  function automatic bit map_busy();
    return map_queue.size() > 0 || map_idle_left > 0 || map_tvalid;
  endfunction

  function automatic void push_map(int data, int tid, bit user, bit last);
    item_t item;

    item = '0;
    item.data = 24'(data);
    item.tid = 3'(tid);
    item.user = user;
    item.last = last;
    map_queue.push_back(item);
  endfunction

  // ==========================================================================
  // Output sink
  // ==========================================================================

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;

  int sink_mode;
  int sink_percent;
  int sink_run_left;
  bit sink_run_ready;

  always @(posedge clk) begin
    sink_state = step_random(sink_state);
    case (sink_mode)
      SINK_RANDOM: m_axis_tready <= (sink_state % 100) < sink_percent;
      SINK_BURSTS: begin
        if (sink_run_left == 0) begin
          sink_run_ready = (sink_state % 100) < sink_percent;
          sink_run_left = 1 + int'((sink_state >> 8) % 40);
        end
        sink_run_left--;
        m_axis_tready <= sink_run_ready;
      end
      default: m_axis_tready <= 1;
    endcase
  end

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  longint cycle;
  longint last_activity;
  int     core_reset_edges;
  bit     core_reset_done;
  int     out_index;
  bit     latency_check;
  int     worst_latency;
  bit     previous_stalled;
  logic [25:0] previous_beat;

  always @(posedge clk) begin
    int frame_count;

    cycle <= cycle + 1;

    // Reset tracking
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        if (dump_enable)
          $display("DUMP RESET core");
        ref_model.core_reset();
      end
    end else begin
      if (core_reset_edges > 0)
        close_frames_after_reset();
      core_reset_edges = 0;
      core_reset_done = 1;
    end

    // Control outputs known after reset
    if (core_reset_done || core_reset_edges >= 2) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
      else if (m_axis_tvalid && $isunknown({m_axis_tuser, m_axis_tlast}))
        fail("m_axis_tuser or m_axis_tlast is unknown while valid");
    end

    // Input beats
    // Nothing is judged before the first reset has acted
    if (s_axis_tvalid && s_axis_tready) begin
      last_activity = cycle;
      if (core_reset_edges >= 2 && core_reset_done)
        fail("s_axis beat accepted while the core is in reset");
      else if (core_reset_edges == 0) begin
        if (dump_enable)
          $display("DUMP IN %06h %0d %0d", s_axis_tdata, s_axis_tuser, s_axis_tlast);
        frame_count = ref_model.frames.size();
        ref_model.video_beat(int'(s_axis_tdata), s_axis_tuser, s_axis_tlast, cycle);

        // A frame that starts before the clk-side map logic has left reset
        // pairs by timing inside the block, so only its shape is checked
        if (ref_model.frames.size() > frame_count && (map_reset_edges > 0 || cycle < map_shadow_end)) begin
          ref_model.frames[frame_count].map_hit = 1;
          ref_model.frames[frame_count].map_hit_cycle = 0;
        end
      end
    end

    // Output beats, held stable while not ready
    if (previous_stalled && core_reset_edges == 0) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before the beat was taken");
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== previous_beat)
        fail($sformatf("m_axis beat changed while not ready: %07h then %07h",
                       previous_beat, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
    end
    previous_stalled = m_axis_tvalid && !m_axis_tready && core_reset_edges == 0;
    previous_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (m_axis_tvalid && m_axis_tready) begin
      last_activity = cycle;
      if (dump_enable)
        $display("DUMP OUT %06h %0d %0d", m_axis_tdata, m_axis_tuser, m_axis_tlast);
      if (core_reset_done && core_reset_edges >= 2)
        fail("m_axis beat sent while the core is in reset");
      else if (core_reset_done)
        collect_output({m_axis_tlast, m_axis_tuser, m_axis_tdata}, cycle);
    end

    complete_frames();

    // Watchdogs
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d clocks", max_cycles));
      report_state();
      end_run();
    end
    if (cycle - last_activity > longint'(STALL_LIMIT) && (video_busy() || map_busy() || frames_open())) begin
      fail($sformatf("watchdog: no transfer on any port for %0d clocks", STALL_LIMIT));
      report_state();
      end_run();
    end
  end

  // ==========================================================================
  // Configuration turnaround
  // ==========================================================================

  // A packet waiting behind a frame is written a few clocks after the last
  // output of the frame leaves, and the beat queued after it is then taken.
  // The limit is the turnaround as built, so that a slower settle of the
  // pipeline-empty condition fails.
  localparam int TURNAROUND_LIMIT = 6;

  // A beat held behind a draining frame waits for four calm clocks in a row
  // after the last output beat leaves. The bound is that wait as built, so
  // that a shorter settle count fails.
  localparam int SETTLE_MINIMUM = 6;

  bit     turnaround_check;
  bit     config_pending;
  longint config_cycle;
  longint output_cycle;
  int     worst_turnaround;
  int     least_settle;

  always @(posedge clk) begin
    longint since;

    if (m_axis_tvalid && m_axis_tready)
      output_cycle = cycle;
    if (!rst_n)
      config_pending = 0;
    else if (s_axis_tvalid && s_axis_tready) begin
      if (config_pending && turnaround_check) begin
        since = (config_cycle > output_cycle) ? config_cycle : output_cycle;
        if (cycle - since > worst_turnaround)
          worst_turnaround = int'(cycle - since);
        if (cycle - since > longint'(TURNAROUND_LIMIT))
          fail($sformatf("beat after a configuration beat taken %0d clocks after the pipeline emptied, limit %0d",
                         cycle - since, TURNAROUND_LIMIT));
        if (output_cycle > config_cycle) begin
          if (cycle - output_cycle < least_settle)
            least_settle = int'(cycle - output_cycle);
          if (cycle - output_cycle < longint'(SETTLE_MINIMUM))
            fail($sformatf("beat after a configuration beat taken %0d clocks after the last output beat, at least %0d",
                           cycle - output_cycle, SETTLE_MINIMUM));
        end
      end
      config_pending = s_axis_tdata[23];
      config_cycle = cycle;
    end
  end

  // ==========================================================================
  // Configuration beat behind a lone start of frame
  // ==========================================================================

  // The sequencer opens the frame on the edge that moves the configuration
  // beat into the port's head register. The beat must still wait for the
  // frame's last output pixel, with s_axis_tready low from the clock after
  // it is taken until the write.
  localparam int ADJACENT_OFF    = 0;
  localparam int ADJACENT_START  = 1;
  localparam int ADJACENT_CONFIG = 2;
  localparam int ADJACENT_HELD   = 3;

  int     adjacent_state;
  int     adjacent_pixels;
  int     adjacent_out;
  longint adjacent_start_cycle;
  longint adjacent_last_out;

  always @(posedge clk) begin
    case (adjacent_state)
      ADJACENT_START: begin
        if (s_axis_tvalid) begin
          if (!s_axis_tuser || s_axis_tdata[23])
            fail("adjacent case: the first beat offered is not a start of frame");
          else if (!s_axis_tready)
            fail("adjacent case: start of frame offered with s_axis_tready low");
          adjacent_start_cycle = cycle;
          adjacent_out = 0;
          adjacent_state = ADJACENT_CONFIG;
        end
      end
      ADJACENT_CONFIG: begin
        if (!s_axis_tvalid || !s_axis_tready || !s_axis_tdata[23])
          fail($sformatf("adjacent case: configuration beat not taken in the clock after the start of frame (valid %0d ready %0d data %06h)",
                         s_axis_tvalid, s_axis_tready, s_axis_tdata));
        adjacent_state = ADJACENT_HELD;
      end
      ADJACENT_HELD: begin
        // Ready rises in the clock after the write
        if (s_axis_tready) begin
          if (adjacent_out < adjacent_pixels)
            fail($sformatf("adjacent case: s_axis_tready rose %0d clocks after the start of frame, with %0d of %0d output pixels of the frame sent",
                           cycle - adjacent_start_cycle, adjacent_out, adjacent_pixels));
          else if (cycle - adjacent_last_out < longint'(SETTLE_MINIMUM))
            fail($sformatf("adjacent case: s_axis_tready rose %0d clocks after the frame's last output pixel, at least %0d",
                           cycle - adjacent_last_out, SETTLE_MINIMUM));
          else
            note($sformatf("adjacent case: s_axis_tready low for %0d clocks, rose %0d clocks after the frame's last output pixel",
                           cycle - adjacent_start_cycle - 2, cycle - adjacent_last_out));
          adjacent_state = ADJACENT_OFF;
        end
        if (m_axis_tvalid && m_axis_tready) begin
          adjacent_out++;
          adjacent_last_out = cycle;
        end
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Map clock monitor
  // ==========================================================================

  int     map_reset_edges;
  bit     map_reset_done;
  bit     map_reset_pulsed;
  longint map_reset_cycle;
  longint map_shadow_end;

  // A pulse that holds no map_clk edge still clears the map path, so the
  // first edge after it counts as the first reset edge
  always @(negedge map_rst_n) begin
    map_reset_pulsed = 1;
    map_shadow_end = cycle + MAP_RELEASE_CLOCKS;
  end

  always @(posedge map_clk) begin
    if (!map_rst_n || map_reset_pulsed) begin
      map_reset_pulsed = 0;
      map_reset_edges++;
      if (map_reset_edges == 1) begin
        if (dump_enable)
          $display("DUMP RESET map");
        ref_model.map_reset();
        for (int n = out_index; n < ref_model.frames.size(); n++) begin
          if (!ref_model.frames[n].map_hit) begin
            ref_model.frames[n].map_hit = 1;
            ref_model.frames[n].map_hit_cycle = map_reset_cycle;
          end
        end
      end
    end else begin
      if (map_reset_edges > 0)
        map_shadow_end = cycle + MAP_RELEASE_CLOCKS;
      map_reset_edges = 0;
      map_reset_done = 1;
    end

    if ((map_reset_done || map_reset_edges >= 2) && $isunknown(map_tready))
      fail("map_tready is unknown");

    if (map_tvalid && map_tready) begin
      last_activity = cycle;
      if (map_reset_edges >= 2 && map_reset_done)
        fail("map beat accepted while the map port is in reset");
      else if (map_reset_edges == 0) begin
        if (dump_enable)
          $display("DUMP MAP %0d %06h %0d %0d", map_tid, map_tdata, map_tuser, map_tlast);
        ref_model.map_beat(int'(map_tdata), int'(map_tid), map_tuser, map_tlast);
      end
    end
  end

  // ==========================================================================
  // Map FIFO write crossing
  // ==========================================================================

  // A map beat is written into the FIFO on the map_clk edge after the port
  // takes it, and is seen on clk after the third clk edge that follows the
  // write. While a frame waits at a line start for its first two map rows,
  // the input resumes a fixed number of clocks after the end of row 1 is seen.
  // A write within 5 ps of a clk edge is not judged, because the order of the
  // two edges is then the simulator's choice.
  localparam int  MAP_RESUME_CLOCKS = 24;
  localparam real EDGE_MARGIN_NS    = 0.005;

  bit      resume_check;
  int      resume_rows;
  int      resume_count;
  bit      row_end_taken;
  bit      row_end_written;
  bit      row_end_seen;
  bit      row_end_clear;
  realtime row_end_write_time;
  realtime clk_edge_time;
  int      row_end_edges;
  longint  row_end_cycle;
  bit      previous_ready;

  always @(posedge map_clk) begin
    if (row_end_taken) begin
      row_end_taken = 0;
      row_end_written = 1;
      row_end_write_time = $realtime;
      row_end_clear = ($realtime - clk_edge_time) >= EDGE_MARGIN_NS;
      row_end_edges = 0;
    end

    if (resume_check && map_rst_n && map_tvalid && map_tready) begin
      if (map_tuser)
        resume_rows = 0;
      if (map_tlast) begin
        resume_rows++;
        row_end_taken = (resume_rows == 2);
      end
    end
  end

  always @(posedge clk) begin
    longint delay;

    if (row_end_written) begin
      if ($realtime - row_end_write_time < EDGE_MARGIN_NS)
        row_end_clear = 0;
      row_end_edges++;
      if (row_end_edges == 3) begin
        row_end_written = 0;
        row_end_seen = 1;
        row_end_cycle = cycle;
      end
    end
    clk_edge_time = $realtime;

    // First rise of the input's ready after the row end is seen
    if (resume_check && row_end_seen && s_axis_tready && !previous_ready) begin
      row_end_seen = 0;
      delay = cycle - row_end_cycle;
      if (row_end_clear) begin
        resume_count++;
        note($sformatf("input resumed %0d clocks after the map row end was seen", delay));
        if (delay != longint'(MAP_RESUME_CLOCKS))
          fail($sformatf("input resumed %0d clocks after the third clk edge behind the map row end's write, expected %0d",
                         delay, MAP_RESUME_CLOCKS));
      end
    end
    previous_ready = s_axis_tready;
  end

  // ==========================================================================
  // Frame checking
  // ==========================================================================

  function automatic bit frames_open();
    return ref_model.current != null || out_index < ref_model.frames.size();
  endfunction

  function automatic void collect_output(logic [25:0] beat, longint when);
    aaf_frame frame;

    if (out_index >= ref_model.frames.size()) begin
      fail($sformatf("output beat %06h with no frame in progress", beat[23:0]));
      return;
    end
    frame = ref_model.frames[out_index];
    frame.out_beats.push_back(int'(beat));
    frame.out_cycle.push_back(when);
    if (frame.ended && frame.out_beats.size() == frame.expected_beats()) begin
      check_frame(frame);
      out_index++;
    end
  endfunction

  // A frame can end on the same edge as its last output
  function automatic void complete_frames();
    aaf_frame frame;

    while (out_index < ref_model.frames.size()) begin
      frame = ref_model.frames[out_index];
      if (!frame.ended || frame.out_beats.size() != frame.expected_beats())
        break;
      check_frame(frame);
      out_index++;
    end
  endfunction

  // A core reset drops every frame still in flight
  function automatic void close_frames_after_reset();
    aaf_frame frame;

    while (out_index < ref_model.frames.size()) begin
      frame = ref_model.frames[out_index];
      frame.truncated = 1;
      check_frame(frame);
      out_index++;
    end
  endfunction

  function automatic string frame_label(aaf_frame frame);
    return $sformatf("frame %0d (number %0d, %0dx%0d)", frame.index, frame.number, frame.width,
                     frame.expected_lines());
  endfunction

  function automatic void check_frame(aaf_frame frame);
    int w;
    int total;
    int got;
    int beat;
    int x;
    int y;
    int want;
    int mismatches;
    int known;
    bit exact;
    bit shape_only_note;

    ref_model.compute(frame);
    w = frame.width;
    total = w * frame.expected_lines();
    got = frame.out_beats.size();
    known = ref_model.received(frame);
    mismatches = 0;

    // Frames whose factors depend on reset timing are checked for shape
    exact = !(frame.no_map && !frame.factors_known && frame.kernel.enable);
    if (!exact)
      note($sformatf("%s has no map and uncertain factors: shape checked only", frame_label(frame)));
    if (frame.map_missing && got > 0)
      fail($sformatf("%s: output without any map to pair with", frame_label(frame)));

    for (int n = 0; n < got && n < total; n++) begin
      beat = frame.out_beats[n];
      x = n % w;
      y = n / w;
      want = frame.expected[n] | (int'(n == 0) << 24) | (int'(x == w - 1) << 25);

      // Shape: start of frame, end of line, unused bits
      if (((beat >> 24) & 3) != ((want >> 24) & 3) || (beat & 'hf00000) != 0) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("%s pixel x=%0d y=%0d: expected tuser %0d tlast %0d, got tuser %0d tlast %0d data %06h",
                         frame_label(frame), x, y, (want >> 24) & 1, (want >> 25) & 1,
                         (beat >> 24) & 1, (beat >> 25) & 1, beat & 'hffffff));
        continue;
      end

      // Outputs that need input or map rows not yet taken
      if (frame.truncated && ref_model.needed_input(frame, x, y) >= known) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("%s pixel x=%0d y=%0d: sent before its input arrived",
                         frame_label(frame), x, y));
        continue;
      end
      if (frame.map_hit && frame.out_cycle[n] >= frame.map_hit_cycle)
        continue;
      if (!frame.factor_row_known[y]) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("%s pixel x=%0d y=%0d: sent before its map row arrived",
                         frame_label(frame), x, y));
        continue;
      end
      if (!exact)
        continue;

      if ((beat & 'hffffff) != frame.expected[n]) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("%s pixel x=%0d y=%0d: expected %06h, got %06h (bh %03h bv %03h)",
                         frame_label(frame), x, y, frame.expected[n], beat & 'hffffff,
                         factor_h_at(frame, x, y), factor_v_at(frame, x, y)));
      end
    end

    if (got > total)
      fail($sformatf("%s: %0d output beats, expected %0d", frame_label(frame), got, total));
    if (mismatches > 1)
      fail($sformatf("%s: %0d of %0d output pixels wrong", frame_label(frame), mismatches, got));
    if (latency_check && !frame.truncated)
      check_latency(frame);
  endfunction

  function automatic int factor_h_at(aaf_frame frame, int x, int y);
    return frame.no_map ? frame.constant_h : factor_at(frame, x, y) & 'hfff;
  endfunction

  function automatic int factor_v_at(aaf_frame frame, int x, int y);
    return frame.no_map ? frame.constant_v : factor_at(frame, x, y) >> 12;
  endfunction

  function automatic int factor_at(aaf_frame frame, int x, int y);
    int p00 = frame.map.point(x >> 4, y >> 4);
    int p10 = frame.map.point((x >> 4) + 1, y >> 4);
    int p01 = frame.map.point(x >> 4, (y >> 4) + 1);
    int p11 = frame.map.point((x >> 4) + 1, (y >> 4) + 1);

    if (p00 < 0 || p10 < 0 || p01 < 0 || p11 < 0)
      return -1;
    return (interpolate(p00 >> 12, p10 >> 12, p01 >> 12, p11 >> 12, x & 15, y & 15) << 12) |
           interpolate(p00 & 'hfff, p10 & 'hfff, p01 & 'hfff, p11 & 'hfff, x & 15, y & 15);
  endfunction

  // Clocks from input (min(x+5, W-1), y+4) to output (x, y), with the sink always ready
  function automatic void check_latency(aaf_frame frame);
    int w = frame.width;
    int h = frame.lines;
    int source;
    longint taken;
    longint delay;
    int figure;
    int reported;

    reported = 0;
    for (int y = 0; y + 4 < h; y++) begin
      for (int x = 0; x < w; x++) begin
        source = (x + 5 > w - 1) ? w - 1 : x + 5;
        taken = frame.accept_cycle[(y + 4) * w + source];
        if (taken < 0 || y * w + x >= frame.out_cycle.size())
          continue;
        delay = frame.out_cycle[y * w + x] - taken;
        figure = int'(delay) + (source - x);
        if (figure > worst_latency)
          worst_latency = figure;
        if (delay > longint'(PIPELINE_LIMIT) && reported == 0) begin
          reported = 1;
          fail($sformatf("%s pixel x=%0d y=%0d: left %0d clocks after input (%0d,%0d), limit %0d",
                         frame_label(frame), x, y, delay, source, y + 4, PIPELINE_LIMIT));
        end
      end
    end
  endfunction

  function automatic void report_state();
    $display("STATE cycle %0d: video queue %0d, map queue %0d, frames %0d, outputs complete for %0d",
             cycle, video_queue.size(), map_queue.size(), ref_model.frames.size(), out_index);
    if (out_index < ref_model.frames.size())
      $display("STATE %s: %0d pixels in, %0d out, ended %0d",
               frame_label(ref_model.frames[out_index]), ref_model.received(ref_model.frames[out_index]),
               ref_model.frames[out_index].out_beats.size(), ref_model.frames[out_index].ended);
    $display("STATE ports: s_axis_tready %0d, m_axis_tvalid %0d, map_tready %0d, map_tvalid %0d",
             s_axis_tready, m_axis_tvalid, map_tready, map_tvalid);
  endfunction

  // Every expected pixel must have arrived
  function automatic void final_checks();
    aaf_frame frame;
    int total;

    for (int n = out_index; n < ref_model.frames.size(); n++) begin
      frame = ref_model.frames[n];
      if (!frame.ended) begin
        fail($sformatf("%s never ended at the input", frame_label(frame)));
        continue;
      end
      total = frame.expected_beats();
      fail($sformatf("%s: %0d of %0d output pixels arrived, first missing x=%0d y=%0d",
                     frame_label(frame), frame.out_beats.size(), total,
                     frame.out_beats.size() % frame.width, frame.out_beats.size() / frame.width));
    end
    if (video_busy())
      fail($sformatf("%0d video beats never taken", video_queue.size() + s_axis_tvalid));
    if (map_busy())
      fail($sformatf("%0d map beats never taken", map_queue.size() + map_tvalid));
  endfunction

  task automatic end_run();
    final_checks();
    $display("RESULT test=%s frames=%0d errors=%0d clocks=%0d", test_name, ref_model.frames.size(),
             error_count, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Stimulus: pixels, kernels and maps
  // ==========================================================================

  int gap_percent;
  int gap_max;
  int line_idle;
  int word_gap;

  function automatic int pixel_value(int pattern, int x, int y, int w, int h);
    real phase;
    int noise;
    int luma;
    int chroma;

    case (pattern)
      PATTERN_ZONE: begin
        phase = 3.14159265 * (real'(x * x) / (2.0 * w) + real'(y * y) / (2.0 * h));
        noise = random_range(-6, 6);
        luma = 512 + int'(380.0 * $cos(phase)) + noise;
        chroma = 512 + int'(((x % 2 == 1) ? 150.0 : -120.0) * $cos(6.2831853 * real'(x + 3 * y) / 97.0));
      end
      PATTERN_RAMP: begin
        luma = (x * 1023) / (w > 1 ? w - 1 : 1);
        chroma = (y * 1023) / (h > 1 ? h - 1 : 1);
      end
      PATTERN_EXTREME: begin
        luma = (((x >> 1) ^ y) % 2 == 1) ? 1023 : 0;
        chroma = ((x ^ (y >> 1)) % 2 == 1) ? 0 : 1023;
      end
      default: begin
        luma = random_range(0, 1023);
        chroma = random_range(0, 1023);
      end
    endcase
    if (luma < 0)
      luma = 0;
    if (luma > 1023)
      luma = 1023;
    if (chroma < 0)
      chroma = 0;
    if (chroma > 1023)
      chroma = 1023;
    return (chroma << 10) | luma;
  endfunction

  // One input line of a given length; bits 22:20 carry noise except on the start of frame
  function automatic void send_line(int number, int y, int length, int w, int h, int pattern,
                                    bit start, bit tlast);
    int data;
    int idle;
    int noise;
    bit gap;

    for (int x = 0; x < length; x++) begin
      if (gap_percent > 0) begin
        gap = random_percent(gap_percent);
        if (gap) begin
          idle = random_range(1, gap_max);
          push_idle(idle);
        end
      end
      data = pixel_value(pattern, x, y, w, h);
      if (start && x == 0) begin
        data |= (number & 7) << 20;
      end else begin
        noise = random_range(0, 7);
        data |= noise << 20;
      end
      push_beat(data, start && x == 0, tlast && x == length - 1);
      if (word_gap > 0 && x % 12 == 11)
        push_idle(word_gap);
    end
    push_idle(line_idle);
  endfunction

  function automatic void send_frame(int number, int w, int h, int pattern);
    for (int y = 0; y < h; y++)
      send_line(number, y, w, w, h, pattern, y == 0, 1);
  endfunction

  // Video beats outside any frame: no start of frame, random end of line
  function automatic void send_junk(int count);
    int data;
    bit last;

    for (int n = 0; n < count; n++) begin
      last = random_percent(20);
      data = random_range(0, 'h7fffff);
      push_beat(data, 0, last);
    end
  endfunction

  function automatic void cfg(int address, int data);
    bit user;
    bit last;

    last = random_percent(30);
    user = random_percent(30);
    push_beat('h800000 | ((address & 'h7f) << 16) | (data & 'hffff), user, last);
  endfunction

  function automatic void set_geometry(int w, int h);
    cfg('h00, w);
    cfg('h01, h);
  endfunction

  // Kernel samples in Q1.12 over t = n/32, 0 <= t < 2
  int kernel_samples[64];

  function automatic real sinc(real t);
    if (t == 0.0)
      return 1.0;
    return $sin(3.14159265 * t) / (3.14159265 * t);
  endfunction

  function automatic void make_kernel(int kind);
    real t;
    real value;
    int sample;

    for (int n = 0; n < 64; n++) begin
      t = n / 32.0;
      case (kind)
        KERNEL_GAUSSIAN: value = $exp(-1.4 * t * t);
        KERNEL_OUTER:    value = (n == 0) ? 0.5 : (t < 1.0) ? 0.05 * t : 0.9 * $sin(3.14159265 * (t - 1.0));
        KERNEL_SHARP:    value = 1.6 * sinc(1.5 * t) * sinc(t / 2.0);
        KERNEL_RANDOM: begin
          sample = random_range(-8192, 8191);
          value = real'(sample) / 4096.0;
        end
        default:         value = sinc(t) * sinc(t / 2.0);
      endcase
      kernel_samples[n] = int'(value * 4096.0);
      if (kernel_samples[n] > 8191)
        kernel_samples[n] = 8191;
      if (kernel_samples[n] < -8192)
        kernel_samples[n] = -8192;
    end
  endfunction

  function automatic void load_kernel(int kind);
    make_kernel(kind);
    cfg('h03, 0);
    for (int n = 0; n < 64; n++)
      cfg('h04, kernel_samples[n]);
  endfunction

  // Map points: bits 11:0 horizontal factor, 23:12 vertical factor
  int field_h;
  int field_v;
  int field_low;
  int field_high;

  function automatic int map_point(int field, int i, int j, int columns, int rows);
    real u;
    real v;
    int bh;
    int bv;

    u = real'(i) / real'(columns > 1 ? columns - 1 : 1);
    v = real'(j) / real'(rows > 1 ? rows - 1 : 1);
    case (field)
      FIELD_WARP: begin
        bh = int'(2200.0 - 1800.0 * u + 120.0 * $sin(9.0 * v + 4.0 * u));
        bv = int'(500.0 + 1500.0 * v * (0.6 + 0.4 * $cos(5.0 * u)));
      end
      FIELD_RADIAL: begin
        bh = int'(320.0 + 1900.0 * $sqrt((u - 0.4) * (u - 0.4) + (v - 0.6) * (v - 0.6)));
        bv = int'(2100.0 - 1700.0 * $sqrt((u - 0.7) * (u - 0.7) + (v - 0.3) * (v - 0.3)));
      end
      FIELD_RANDOM: begin
        bh = random_range(field_low, field_high);
        bv = random_range(field_low, field_high);
      end
      default: begin
        bh = field_h;
        bv = field_v;
      end
    endcase
    if (bh < 0)
      bh = 0;
    if (bh > 'hfff)
      bh = 'hfff;
    if (bv < 0)
      bv = 0;
    if (bv > 'hfff)
      bv = 'hfff;
    return (bv << 12) | bh;
  endfunction

  // Rows of given lengths; a negative length is a row cut off without tlast
  function automatic void send_map_rows(int number, int lengths[$], int columns, int field);
    int length;
    int point;

    foreach (lengths[j]) begin
      length = lengths[j];
      if (length < 0)
        length = -length;
      for (int i = 0; i < length; i++) begin
        point = map_point(field, i, j, columns, lengths.size());
        push_map(point, number, i == 0 && j == 0, lengths[j] > 0 && i == length - 1);
      end
    end
  endfunction

  function automatic int map_columns(int w);
    return (w + 15) / 16 + 1;
  endfunction

  function automatic int map_rows(int h);
    return (h + 15) / 16 + 1;
  endfunction

  function automatic void send_map(int number, int w, int h, int field);
    int lengths[$];
    int columns;
    int rows;

    columns = map_columns(w);
    rows = map_rows(h);
    for (int j = 0; j < rows; j++)
      lengths.push_back(columns);
    send_map_rows(number, lengths, columns, field);
  endfunction

  // Row j (j >= 2) is first needed for output row 16(j-1), which issues
  // while input row 16(j-1)+4 arrives. Each row is pushed a given number of
  // pixels ahead of that point.
  task automatic send_map_paced(int number, int w, int h, int field);
    int leads[8] = '{48, 40, 32, 28, 24, 20, 12, 0};
    int columns = map_columns(w);
    int rows = map_rows(h);
    int target;
    int point;

    for (int j = 0; j < rows; j++) begin
      if (j >= 2) begin
        target = (16 * (j - 1) + 4) * w - leads[(j - 2) % 8];
        while (ref_model.current == null || ref_model.current.number != number ||
               ref_model.received(ref_model.current) < target)
          @(posedge clk);
      end
      for (int i = 0; i < columns; i++) begin
        point = map_point(field, i, j, columns, rows);
        push_map(point, number, i == 0 && j == 0, i == columns - 1);
      end
    end
  endtask

  function automatic void send_constant_map(int number, int w, int h, int bh, int bv);
    field_h = bh;
    field_v = bv;
    send_map(number, w, h, FIELD_CONSTANT);
  endfunction

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_video_idle();
    while (video_busy())
      @(posedge clk);
  endtask

  task automatic wait_map_idle();
    while (map_busy())
      @(posedge clk);
  endtask

  // Until every frame has ended and all its pixels have left
  task automatic wait_frames_done();
    while (video_busy() || frames_open())
      @(posedge clk);
  endtask

  // Until the map port has been held off for a few map clocks in a row
  task automatic wait_map_backed_up();
    int low_clocks = 0;

    for (int n = 0; n < 4000 && low_clocks < 6; n++) begin
      @(posedge map_clk);
      low_clocks = (map_tvalid && !map_tready) ? low_clocks + 1 : 0;
    end
    if (low_clocks < 6)
      note("map FIFO never backed up before a map reset");
  endtask

  // Until frames pair by number again after a map reset
  task automatic wait_map_release();
    do
      @(posedge clk);
    while (map_reset_edges > 0 || cycle <= map_shadow_end);
  endtask

  // Until the map in progress has taken a number of points
  task automatic wait_map_points(int number, int count);
    forever begin
      @(posedge clk);
      if (ref_model.current_map != null && ref_model.current_map.number == number &&
          ref_model.current_map.points.size() >= count)
        break;
    end
  endtask

  // Until the frame in progress has taken a number of pixels
  task automatic wait_pixels(int count);
    forever begin
      @(posedge clk);
      if (ref_model.current != null && ref_model.received(ref_model.current) >= count)
        break;
    end
  endtask

  // A lone start of frame offered to the idle block, and a configuration
  // beat in the next clock. The caller queues what follows at once, so that
  // it is offered back to back from the clock after.
  task automatic send_adjacent(int start, bit last, int address, int data, int pixels, output int index);
    wait_frames_done();
    while (!s_axis_tready)
      @(posedge clk);
    wait_clocks(8);
    index = ref_model.frames.size();
    adjacent_pixels = pixels;
    adjacent_state = ADJACENT_START;
    push_beat(start, 1, last);
    push_beat('h800000 | ((address & 'h7f) << 16) | (data & 'hffff), 0, 0);
  endtask

  // The frame of such a case, one line of its first pixel repeated
  function automatic void check_adjacent(int index, int pixel);
    aaf_frame frame;
    int wrong;

    if (adjacent_state != ADJACENT_OFF)
      fail("adjacent case: s_axis_tready never rose after the configuration beat");
    if (index >= ref_model.frames.size()) begin
      fail("adjacent case: the start of frame opened no frame");
      return;
    end
    frame = ref_model.frames[index];
    if (frame.lines != 1)
      fail($sformatf("%s: ended with %0d lines, expected 1", frame_label(frame), frame.lines));
    if (frame.out_beats.size() != frame.width)
      fail($sformatf("%s: %0d output pixels, expected %0d", frame_label(frame), frame.out_beats.size(),
                     frame.width));
    wrong = 0;
    foreach (frame.out_beats[n])
      if ((frame.out_beats[n] & 'hfffff) != pixel)
        wrong++;
    if (wrong > 0)
      fail($sformatf("%s: %0d output pixels differ from Y %0d C %0d, the first is Y %0d C %0d",
                     frame_label(frame), wrong, pixel & 'h3ff, pixel >> 10,
                     frame.out_beats[0] & 'h3ff, (frame.out_beats[0] >> 10) & 'h3ff));
  endfunction

  // Reset asserted between edges with traffic in flight; stimulus queued
  // between assert and release is offered in the first clock after release
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.33);
    rst_n = 0;
    video_hold = 1;
    video_flush = 1;
    wait (video_flush == 0);
  endtask

  task automatic core_reset_release(int hold);
    repeat (hold) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    video_hold = 0;
  endtask

  task automatic map_reset_assert();
    @(posedge map_clk);
    #(MAP_PERIOD_NS * 0.3);
    map_reset_cycle = cycle;
    map_rst_n = 0;
    map_hold = 1;
    map_flush = 1;
    wait (map_flush == 0);
  endtask

  // Release one map clock period after the assertion
  task automatic map_reset_release_short();
    #(MAP_PERIOD_NS * 0.3);
    map_rst_n = 1;
    map_hold = 0;
  endtask

  // Pulse placed and sized in map clock periods, ending before the next edge
  task automatic map_reset_pulse(real offset, real fraction);
    @(posedge map_clk);
    #(MAP_PERIOD_NS * offset);
    map_reset_cycle = cycle;
    map_hold = 1;
    map_flush = 1;
    map_rst_n = 0;
    #(MAP_PERIOD_NS * fraction);
    map_rst_n = 1;
    wait (map_flush == 0);
    map_hold = 0;
  endtask

  task automatic map_reset_release(int hold);
    repeat (hold) @(posedge map_clk);
    @(negedge map_clk);
    map_rst_n = 1;
    map_hold = 0;
  endtask

  task automatic start_up();
    rst_n = 0;
    map_rst_n = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    map_tvalid = 0;
    map_tdata = '0;
    map_tid = '0;
    map_tuser = 0;
    map_tlast = 0;
    m_axis_tready = 1;
    scan_en = 0;
    scan_in = '0;
    repeat (6) @(posedge clk);
    @(negedge map_clk);
    map_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (MAP_RELEASE_CLOCKS) @(posedge clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained 3840-wide traffic: one full-rate frame, one with blanking and gaps
  task automatic test_workload();
    aaf_frame frame;
    longint first;
    longint last;

    max_cycles = 700000;
    latency_check = 1;
    set_geometry(3840, 48);
    load_kernel(KERNEL_LANCZOS);
    cfg('h02, 1);
    send_map(0, 3840, 48, FIELD_WARP);
    send_map(1, 3840, 48, FIELD_RADIAL);
    wait_video_idle();

    // Map rows ahead of the full-rate frame
    wait_clocks(3000);
    send_frame(0, 3840, 48, PATTERN_ZONE);
    line_idle = 80;
    gap_percent = 2;
    gap_max = 6;
    send_frame(1, 3840, 48, PATTERN_ZONE);
    wait_frames_done();

    frame = ref_model.frames[0];
    first = frame.accept_cycle[0];
    last = frame.accept_cycle[frame.accept_cycle.size() - 1];
    $display("FIGURE pixels_per_clock %0.4f", real'(frame.accept_cycle.size()) / real'(last - first + 1));
    $display("FIGURE latency_beyond_four_lines %0d", worst_latency);
  endtask

  // Random back-pressure and source gaps on small and medium frames
  task automatic test_stalls();
    int sizes[5][2] = '{'{16, 16}, '{16, 16}, '{48, 24}, '{256, 40}, '{30, 18}};

    max_cycles = 200000;
    load_kernel(KERNEL_LANCZOS);
    cfg('h02, 1);
    gap_percent = 20;
    gap_max = 4;
    map_gap_percent = 30;
    field_low = 'h100;
    field_high = 'h900;
    fork
      forever begin
        wait_clocks(1500);
        sink_mode = (sink_mode == SINK_BURSTS) ? SINK_RANDOM : SINK_BURSTS;
        sink_percent = random_range(25, 90);
      end
    join_none
    sink_mode = SINK_BURSTS;
    sink_percent = 60;
    for (int n = 0; n < 5; n++) begin
      if (n == 2)
        load_kernel(KERNEL_SHARP);
      set_geometry(sizes[n][0], sizes[n][1]);
      send_map(n, sizes[n][0], sizes[n][1], (n % 2 == 1) ? FIELD_RANDOM : FIELD_WARP);
      send_frame(n, sizes[n][0], sizes[n][1], (n == 4) ? PATTERN_EXTREME : PATTERN_RANDOM);
    end
    wait_frames_done();
  endtask

  // Short, long and cut lines, early start of frame, beats outside a frame
  task automatic test_lines();
    int w = 32;
    int h = 20;

    max_cycles = 100000;
    load_kernel(KERNEL_LANCZOS);
    cfg('h02, 1);
    set_geometry(w, h);
    for (int n = 0; n < 7; n++)
      send_map(n, w, (n == 4 || n == 5 || n == 6) ? 18 : h, (n % 2 == 1) ? FIELD_WARP : FIELD_RADIAL);
    send_junk(12);

    // Frame 0: short, long and exact lines
    for (int y = 0; y < h; y++) begin
      case (y % 5)
        1: send_line(0, y, random_range(1, w - 1), w, h, PATTERN_RANDOM, y == 0, 1);
        2: send_line(0, y, w + random_range(1, 9), w, h, PATTERN_RANDOM, y == 0, 1);
        3: send_line(0, y, 1, w, h, PATTERN_RANDOM, y == 0, 1);
        default: send_line(0, y, w, w, h, PATTERN_RANDOM, y == 0, 1);
      endcase
    end
    send_junk(20);

    // Frame 1: ends inside a line at the next start of frame
    for (int y = 0; y < 7; y++)
      send_line(1, y, w, w, h, PATTERN_RAMP, y == 0, 1);
    send_line(1, 7, 10, w, h, PATTERN_RAMP, 0, 0);

    // Frame 2: ends inside a long line's dropped tail
    for (int y = 0; y < 5; y++)
      send_line(2, y, w, w, h, PATTERN_RANDOM, y == 0, 1);
    send_line(2, 5, w + 6, w, h, PATTERN_RANDOM, 0, 0);

    // Frame 3: a configuration beat ends it inside a line
    for (int y = 0; y < 9; y++)
      send_line(3, y, w, w, h, PATTERN_RANDOM, y == 0, 1);
    send_line(3, 9, 13, w, h, PATTERN_RANDOM, 0, 0);
    cfg('h01, 18);

    // Frame 4: one-pixel first line carrying both start of frame and end of line
    send_line(4, 0, 1, w, 18, PATTERN_RANDOM, 1, 1);
    for (int y = 1; y < 18; y++)
      send_line(4, y, w, w, 18, PATTERN_RANDOM, 0, 1);
    send_junk(5);

    // Frame 5: ends at a line boundary by the next start of frame
    for (int y = 0; y < 12; y++)
      send_line(5, y, w, w, 18, PATTERN_EXTREME, y == 0, 1);
    send_frame(6, w, 18, PATTERN_RANDOM);
    send_junk(8);
    wait_frames_done();
  endtask

  // Small frames, early ends, width and kernel changes between frames
  task automatic test_geometry();
    int number = 0;
    int width;

    max_cycles = 200000;
    field_low = 'h180;
    field_high = 'h800;
    load_kernel(KERNEL_LANCZOS);
    cfg('h02, 1);
    set_geometry(16, 16);
    for (int n = 0; n < 2; n++) begin
      send_map(number, 16, 16, FIELD_RANDOM);
      send_frame(number++, 16, 16, PATTERN_RANDOM);
    end

    // One line, then an early start of frame
    send_map(number, 16, 16, FIELD_RANDOM);
    send_line(number++, 0, 16, 16, 16, PATTERN_RANDOM, 1, 1);
    for (int lines = 2; lines <= 5; lines++) begin
      send_map(number, 16, 16, FIELD_RANDOM);
      for (int y = 0; y < lines; y++)
        send_line(number, y, 16, 16, 16, PATTERN_RANDOM, y == 0, 1);
      number++;
    end
    send_map(number, 16, 16, FIELD_WARP);
    send_frame(number++, 16, 16, PATTERN_EXTREME);

    // One-line frames, each cut by the next start of frame after a pause in
    // which the generator runs into the second row. The sets beyond each
    // frame are dropped at its end, and the one 18-wide frame shifts the
    // horizontal set pointer so that the drop meets the pointer's wrap.
    for (int n = 0; n < 15; n++) begin
      width = (n == 7) ? 18 : 16;
      cfg('h00, width);
      send_map(number, width, 16, FIELD_RANDOM);
      send_line(number++, 0, width, width, 16, PATTERN_RANDOM, 1, 1);
      push_idle(100);
    end
    cfg('h00, 16);
    send_map(number, 16, 16, FIELD_RANDOM);
    send_frame(number++, 16, 16, PATTERN_RANDOM);

    // Width and kernel change between frames
    load_kernel(KERNEL_RANDOM);
    cfg('h00, 64);
    send_map(number, 64, 16, FIELD_RANDOM);
    send_frame(number++, 64, 16, PATTERN_RANDOM);
    cfg('h00, 41);
    cfg('h01, 24);
    send_map(number, 40, 24, FIELD_WARP);
    send_frame(number++, 40, 24, PATTERN_RANDOM);

    // A 16x16 frame right after a kernel load
    cfg('h00, 7);
    cfg('h01, 5);
    load_kernel(KERNEL_GAUSSIAN);
    send_map(number, 16, 16, FIELD_RANDOM);
    send_frame(number++, 16, 16, PATTERN_RANDOM);

    // Centre tap and first kernel word rewritten just ahead of a start of
    // frame; factors this low read word 0 for the first tap
    cfg('h03, 0);
    cfg('h04, 2900);
    cfg('h04, 1700);
    send_constant_map(number, 16, 16, 'h030, 'h03c);
    send_frame(number++, 16, 16, PATTERN_RANDOM);

    // Tallest frame, narrow, through every row counter bit
    cfg('h01, 2160);
    send_map(number, 16, 2160, FIELD_RADIAL);
    send_frame(number++, 16, 2160, PATTERN_RANDOM);
    cfg('h01, 16);

    // Widest line, cut after one line by a configuration beat
    cfg('h00, 4000);
    send_map(number, 3840, 16, FIELD_RADIAL);
    send_line(number++, 0, 3840, 3840, 16, PATTERN_ZONE, 1, 1);
    cfg('h00, 16);
    load_kernel(KERNEL_LANCZOS);
    send_map(number, 16, 16, FIELD_RANDOM);
    send_frame(number++, 16, 16, PATTERN_RANDOM);
    wait_frames_done();
  endtask

  // Factors from 1:1 down past 4:1, outermost taps in use
  task automatic test_factors();
    int w = 64;
    int h = 32;
    int constants[10] = '{'h800, 'h600, 'h400, 'h333, 'h2ab, 'h200, 'h1c0, 'h100, 'h040, 'hfff};
    int number = 0;

    max_cycles = 300000;
    set_geometry(w, h);
    load_kernel(KERNEL_LANCZOS);
    cfg('h02, 1);
    foreach (constants[n]) begin
      send_constant_map(number & 7, w, h, constants[n], constants[9 - n]);
      send_frame(number & 7, w, h, PATTERN_RANDOM);
      number++;
    end
    field_low = 'h040;
    field_high = 'hc00;
    for (int kind = KERNEL_LANCZOS; kind <= KERNEL_SHARP; kind++) begin
      if (kind != KERNEL_LANCZOS)
        load_kernel(kind);
      send_map(number & 7, w, h, FIELD_RANDOM);
      send_frame(number & 7, w, h, (kind == KERNEL_OUTER) ? PATTERN_EXTREME : PATTERN_RANDOM);
      number++;
    end
    wait_frames_done();
  endtask

  // Short, long and late maps, rows of wrong length, pairing by number
  task automatic test_maps();
    int w = 48;
    int h = 40;
    int columns = map_columns(w);
    int lengths[$];

    max_cycles = 200000;
    field_low = 'h100;
    field_high = 'h800;
    set_geometry(w, h);
    load_kernel(KERNEL_LANCZOS);
    cfg('h02, 1);

    // Short map, one row missing
    lengths = '{columns, columns, columns};
    send_map_rows(0, lengths, columns, FIELD_RANDOM);
    send_map(1, w, h, FIELD_WARP);
    send_frame(0, w, h, PATTERN_RANDOM);
    send_frame(1, w, h, PATTERN_RANDOM);

    // Long map, two rows too many
    lengths = '{columns, columns, columns, columns, columns, columns};
    send_map_rows(2, lengths, columns, FIELD_RANDOM);
    send_map(3, w, h, FIELD_RADIAL);
    send_frame(2, w, h, PATTERN_RANDOM);
    send_frame(3, w, h, PATTERN_RANDOM);

    // Short row, then a long row past the row memory
    lengths = '{columns, 2, columns, columns};
    send_map_rows(4, lengths, columns, FIELD_RANDOM);
    lengths = '{columns, columns, 300, columns};
    send_map_rows(5, lengths, columns, FIELD_RANDOM);
    send_map(6, w, h, FIELD_WARP);
    send_frame(4, w, h, PATTERN_RANDOM);
    send_frame(5, w, h, PATTERN_RANDOM);
    send_frame(6, w, h, PATTERN_RANDOM);

    // Map cut inside a row by the next map
    lengths = '{columns, columns, -2};
    send_map_rows(7, lengths, columns, FIELD_RANDOM);
    send_map(0, w, h, FIELD_RADIAL);
    send_frame(7, w, h, PATTERN_RANDOM);
    send_frame(0, w, h, PATTERN_RANDOM);
    wait_frames_done();

    // Late map: the frame waits at a line start
    send_frame(1, w, h, PATTERN_RANDOM);
    wait_clocks(3000);
    send_map(1, w, h, FIELD_RANDOM);
    wait_frames_done();

    // Stale map discarded, then a map ahead of its frame kept
    send_map(1, w, h, FIELD_RANDOM);
    send_map(2, w, h, FIELD_WARP);
    send_frame(2, w, h, PATTERN_RANDOM);
    wait_frames_done();
    send_map(4, w, h, FIELD_RADIAL);
    send_frame(3, w, h, PATTERN_RANDOM);
    send_frame(4, w, h, PATTERN_RANDOM);
    wait_frames_done();

    // Stale map discarded while it is still arriving
    map_gap_percent = 80;
    send_map(4, w, h, FIELD_RANDOM);
    send_map(5, w, h, FIELD_WARP);
    send_frame(5, w, h, PATTERN_RANDOM);
    wait_map_idle();
    map_gap_percent = 0;
    wait_frames_done();

    // First row of a single point, carrying both map_tuser and map_tlast
    lengths = '{1, columns, columns, columns};
    send_map_rows(6, lengths, columns, FIELD_RANDOM);
    send_frame(6, w, h, PATTERN_RANDOM);
    wait_frames_done();

    // Rows offered one at a time near the line that first needs them, so
    // that some finish loading just before that line starts and the rest
    // stall the input briefly
    set_geometry(32, 144);
    fork
      send_map_paced(7, 32, 144, FIELD_WARP);
    join_none
    send_frame(7, 32, 144, PATTERN_RANDOM);
    wait_frames_done();

    // Frames that wait at their fifth line for a late map, each with the map
    // clock at another phase to clk
    set_geometry(16, 16);
    for (int n = 0; n < 8; n++) begin
      send_frame(n, 16, 16, PATTERN_RANDOM);
      wait_clocks(200 + 3 * n);
      resume_check = 1;
      send_map(n, 16, 16, FIELD_RANDOM);
      wait_frames_done();
      resume_check = 0;
    end
    if (resume_count < 4)
      fail($sformatf("input resumed after a late map row in only %0d frames", resume_count));
  endtask

  // Restores geometry and kernel after a core reset; the kernel memories keep their words
  function automatic void restore_config(int w, int h);
    set_geometry(w, h);
    cfg('h03, 0);
    cfg('h04, kernel_samples[0]);
    cfg('h02, 1);
  endfunction

  task automatic test_core_reset();
    int w = 48;
    int h = 32;
    int number;

    max_cycles = 400000;
    field_low = 'h100;
    field_high = 'h800;
    set_geometry(w, h);
    load_kernel(KERNEL_LANCZOS);
    cfg('h02, 1);

    // In mid-traffic, with the next map still arriving
    send_map(0, w, h, FIELD_RANDOM);
    wait_clocks(300);
    map_gap_percent = 60;
    send_map(1, w, h, FIELD_WARP);
    send_frame(0, w, h, PATTERN_RANDOM);
    wait_pixels(12 * w + 20);
    core_reset_assert();
    restore_config(w, h);
    send_frame(1, w, h, PATTERN_RANDOM);
    core_reset_release(5);
    map_gap_percent = 0;
    send_map(2, w, h, FIELD_RADIAL);
    send_frame(2, w, h, PATTERN_RANDOM);
    wait_frames_done();

    // In blanking, with beats outside a frame and a map in flight
    map_gap_percent = 60;
    send_map(3, w, h, FIELD_RANDOM);
    send_junk(200);
    wait_clocks(40);
    core_reset_assert();
    restore_config(w, h);
    send_frame(3, w, h, PATTERN_RANDOM);
    core_reset_release(7);
    map_gap_percent = 0;
    wait_frames_done();

    // Between a configuration packet and its frame: the frame runs at the
    // reset geometry until the next packet ends it
    set_geometry(32, 16);
    send_map(4, 32, 16, FIELD_RANDOM);
    send_map(5, 32, 16, FIELD_WARP);
    wait_video_idle();
    wait_clocks(50);
    core_reset_assert();
    core_reset_release(4);
    send_frame(4, 32, 16, PATTERN_RANDOM);
    restore_config(32, 16);
    send_frame(5, 32, 16, PATTERN_RANDOM);
    wait_frames_done();

    // In the last grid row, with the next map begun
    set_geometry(w, 48);
    send_map(6, w, 48, FIELD_RANDOM);
    send_map(7, w, 48, FIELD_WARP);
    send_frame(6, w, 48, PATTERN_RANDOM);
    wait_pixels(41 * w + 7);
    core_reset_assert();
    restore_config(w, 48);
    send_frame(7, w, 48, PATTERN_RANDOM);
    core_reset_release(5);
    send_map(0, w, 48, FIELD_RADIAL);
    send_frame(0, w, 48, PATTERN_RANDOM);
    wait_frames_done();

    // In mid-frame while the frame's own map is still arriving; the rest of
    // that map is dropped up to the next map's first point
    map_gap_percent = 85;
    send_map(1, w, 48, FIELD_RANDOM);
    send_frame(1, w, 48, PATTERN_RANDOM);
    wait_pixels(6 * w + 30);
    core_reset_assert();
    restore_config(w, 48);
    core_reset_release(3);
    send_map(2, w, 48, FIELD_WARP);
    send_frame(2, w, 48, PATTERN_RANDOM);
    wait_map_idle();
    map_gap_percent = 0;
    wait_frames_done();

    // Just after an accepted start of frame, with the frame's map loaded or
    // still arriving. A delay of -1 puts the start of frame on the first
    // reset edge, where it is taken and discarded. The next frame must
    // still pair with its own map.
    restore_config(32, 16);
    turnaround_check = 1;
    for (int delay = -1; delay <= 6; delay++) begin
      number = (2 * delay + 5) & 7;
      wait_video_idle();
      map_gap_percent = (delay % 2 == 0) ? 60 : 0;
      send_map(number, 32, 16, FIELD_RANDOM);
      send_map((number + 1) & 7, 32, 16, FIELD_WARP);
      if (delay % 2 != 0)
        wait_map_idle();
      video_hold = 1;
      send_frame(number, 32, 16, PATTERN_RANDOM);
      @(posedge clk);
      #(period_ns * 0.1);
      video_hold = 0;
      repeat (delay + 1) @(posedge clk);
      core_reset_assert();
      restore_config(32, 16);
      send_frame((number + 1) & 7, 32, 16, PATTERN_RANDOM);
      core_reset_release(3);
      wait_frames_done();
    end
    map_gap_percent = 0;
    turnaround_check = 0;
    note($sformatf("configuration turnaround at most %0d clocks, settle after the last output at least %0d",
                   worst_turnaround, least_settle));
  endtask

  task automatic test_map_reset();
    int w = 48;
    int h = 32;

    max_cycles = 300000;
    field_low = 'h100;
    field_high = 'h800;
    set_geometry(w, h);
    load_kernel(KERNEL_LANCZOS);
    cfg('h02, 1);

    // In mid-traffic, while the frame's own map is still arriving
    map_gap_percent = 85;
    send_map(0, w, h, FIELD_RANDOM);
    send_frame(0, w, h, PATTERN_RANDOM);
    wait_pixels(10 * w + 5);
    map_reset_assert();
    send_map(1, w, h, FIELD_WARP);
    map_gap_percent = 0;
    map_reset_release(3);
    send_map(2, w, h, FIELD_RADIAL);
    send_frame(1, w, h, PATTERN_RANDOM);
    send_frame(2, w, h, PATTERN_RANDOM);
    wait_frames_done();

    // In blanking, with a map in flight
    map_gap_percent = 70;
    send_map(3, w, h, FIELD_RANDOM);
    wait_clocks(20);
    map_reset_assert();
    send_map(3, w, h, FIELD_WARP);
    map_gap_percent = 0;
    map_reset_release(4);
    wait_map_release();
    send_frame(3, w, h, PATTERN_RANDOM);
    wait_frames_done();

    // One map clock long while the map FIFO is backed up
    set_geometry(160, 64);
    wait_video_idle();
    send_map(4, 160, 64, FIELD_RANDOM);
    wait_map_backed_up();
    map_reset_assert();
    send_map(4, 160, 64, FIELD_RADIAL);
    map_reset_release_short();
    wait_map_release();
    send_frame(4, 160, 64, PATTERN_RANDOM);
    wait_frames_done();

    // With the next map begun, then frames paired by number
    set_geometry(w, h);
    send_map(5, w, h, FIELD_RANDOM);
    wait_clocks(300);
    map_gap_percent = 80;
    send_map(6, w, h, FIELD_WARP);
    send_frame(5, w, h, PATTERN_RANDOM);
    wait_pixels(20 * w + 11);
    map_reset_assert();
    send_map(6, w, h, FIELD_RADIAL);
    map_gap_percent = 0;
    map_reset_release(2);
    send_map(7, w, h, FIELD_RANDOM);
    send_frame(6, w, h, PATTERN_RANDOM);
    send_frame(7, w, h, PATTERN_RANDOM);
    wait_frames_done();

    // Shorter than a map clock, with no edge inside, at several phases to
    // the core clock, while the map FIFO is backed up with a map of the
    // next frame's number. The frame must take the map sent after the pulse.
    set_geometry(16, 16);
    for (int n = 0; n < 12; n++) begin
      wait_video_idle();
      send_map(n & 7, 160, 64, FIELD_RANDOM);
      wait_map_backed_up();
      map_reset_pulse(0.05 + 0.04 * n, (n % 2 == 1) ? 0.45 : 0.1);
      send_map(n & 7, 16, 16, FIELD_WARP);
      wait_map_release();
      send_frame(n & 7, 16, 16, PATTERN_RANDOM);
      wait_frames_done();
    end

    // With the next map partly in the row memories, then three frames that
    // must each pair with their own map
    set_geometry(w, 64);
    send_map(2, w, 64, FIELD_RANDOM);
    send_frame(2, w, 64, PATTERN_RANDOM);
    wait_frames_done();
    map_gap_percent = 80;
    send_map(3, w, 64, FIELD_WARP);
    wait_map_points(3, 9);
    map_reset_assert();
    map_gap_percent = 0;
    map_reset_release(2);
    for (int number = 3; number <= 5; number++)
      send_map(number, w, 64, FIELD_RANDOM);
    wait_map_release();
    for (int number = 3; number <= 5; number++)
      send_frame(number, w, 64, PATTERN_RANDOM);
    wait_frames_done();

    // While a frame waits for a map that has not begun to arrive; the frame
    // goes on with constant factors and the next map keeps its own frame
    set_geometry(w, h);
    send_frame(6, w, h, PATTERN_RANDOM);
    wait_clocks(200);
    map_reset_assert();
    map_reset_release(2);
    send_map(7, w, h, FIELD_RADIAL);
    send_frame(7, w, h, PATTERN_RANDOM);
    wait_frames_done();
  endtask

  // Gaps at line-store word boundaries, long idle periods, line-end blanking
  task automatic test_gaps();
    int w = 96;
    int h = 24;

    max_cycles = 300000;
    latency_check = 1;
    field_low = 'h100;
    field_high = 'h800;
    set_geometry(w, h);
    load_kernel(KERNEL_LANCZOS);
    cfg('h02, 1);
    for (int n = 0; n < 5; n++)
      send_map(n, (n == 4) ? 40 : w, h, FIELD_RANDOM);
    wait_clocks(600);

    word_gap = 17;
    for (int y = 0; y < h; y++) begin
      send_line(0, y, w, w, h, PATTERN_RANDOM, y == 0, 1);
      if (y == 7)
        push_idle(1500);
    end
    word_gap = 0;

    line_idle = 80;
    send_frame(1, w, h, PATTERN_RANDOM);
    line_idle = 0;

    for (int y = 0; y < h; y++) begin
      send_line(2, y, (y == 11) ? 50 : w, w, h, PATTERN_ZONE, y == 0, y != 11);
      if (y == 11) begin
        push_idle(2500);
        send_line(2, y, w - 50, w, h, PATTERN_ZONE, 0, 1);
      end
    end
    push_idle(2000);

    gap_percent = 10;
    gap_max = 30;
    line_idle = 80;
    send_frame(3, w, h, PATTERN_RANDOM);
    cfg('h00, 40);
    send_frame(4, 40, h, PATTERN_RANDOM);
    wait_frames_done();
  endtask

  // Register rules: clamps, kernel index and data order, ignored addresses
  task automatic test_config();
    int number = 0;
    int index;
    int pixel;

    max_cycles = 200000;
    field_low = 'h100;
    field_high = 'h800;

    // Kernel written out of order, then K0 rewritten through the index wrap
    make_kernel(KERNEL_SHARP);
    cfg('h03, 40);
    for (int n = 40; n < 64; n++)
      cfg('h04, kernel_samples[n]);
    for (int n = 0; n < 40; n++)
      cfg('h04, kernel_samples[n]);
    cfg('h03, 17);
    cfg('h04, 1234);
    cfg('h04, -2000);
    cfg('h03, 63);
    cfg('h04, -777);
    cfg('h04, 3900);
    cfg('h02, 'hfff1);
    cfg('h05, 'h0000);
    cfg('h7f, 'hffff);
    cfg('h40, 'h1234);
    cfg('h00, 17);
    cfg('h01, 0);
    send_map(number, 16, 16, FIELD_RANDOM);
    send_frame(number++, 16, 16, PATTERN_RANDOM);

    // Control bit 0 alone enables the kernel
    cfg('h02, 'hfffe);
    cfg('h00, 0);
    cfg('h01, 15);
    send_map(number, 16, 16, FIELD_RANDOM);
    send_frame(number++, 16, 16, PATTERN_RANDOM);

    // Configuration queued behind a frame still draining
    cfg('h02, 1);
    cfg('h00, 33);
    cfg('h01, 21);
    send_map(number, 32, 21, FIELD_WARP);
    send_frame(number++, 32, 21, PATTERN_RANDOM);
    cfg('h03, 'hffc1);
    cfg('h04, -8192);
    cfg('h04, 8191);
    send_map(number, 32, 21, FIELD_RANDOM);
    send_frame(number++, 32, 21, PATTERN_EXTREME);

    // Widest and tallest clamps, cut short by the next start of frame
    cfg('h00, 'hffff);
    cfg('h01, 'hffff);
    send_map(number, 3840, 32, FIELD_RADIAL);
    send_line(number++, 0, 3840, 3840, 32, PATTERN_RANDOM, 1, 1);
    send_line(number - 1, 1, 100, 3840, 32, PATTERN_RANDOM, 0, 1);
    send_map(number, 3840, 32, FIELD_WARP);
    send_line(number++, 0, 20, 3840, 32, PATTERN_RANDOM, 1, 1);
    cfg('h00, 16);
    cfg('h01, 16);
    send_map(number, 16, 16, FIELD_RANDOM);
    send_frame(number++, 16, 16, PATTERN_RANDOM);
    wait_frames_done();

    // Packets right behind frames, after a normal end and inside a line,
    // with no source gaps and the sink always ready
    turnaround_check = 1;
    for (int n = 0; n < 4; n++) begin
      send_map(number, 16, 16, FIELD_RANDOM);
      if (n % 2 == 0) begin
        send_frame(number++, 16, 16, PATTERN_RANDOM);
      end else begin
        for (int y = 0; y < 9; y++)
          send_line(number, y, 16, 16, 16, PATTERN_RANDOM, y == 0, 1);
        send_line(number++, 9, 7, 16, 16, PATTERN_RANDOM, 0, 0);
      end
      cfg('h02, 1);
      cfg('h00, 16);
    end
    send_map(number, 16, 16, FIELD_RANDOM);
    send_frame(number++, 16, 16, PATTERN_RANDOM);
    wait_frames_done();
    turnaround_check = 0;
    note($sformatf("configuration turnaround at most %0d clocks, settle after the last output at least %0d",
                   worst_turnaround, least_settle));

    // Configuration beat in the clock after a lone start of frame with
    // tlast, whose line is then complete. The beat must still end the frame
    // after that line, and the two lines without tuser behind it are dropped.
    load_kernel(KERNEL_LANCZOS);
    cfg('h02, 1);
    set_geometry(32, 20);
    pixel = pixel_value(PATTERN_RANDOM, 0, 0, 32, 20);
    send_constant_map(number, 32, 20, 'h800, 'h800);
    send_constant_map(number + 1, 32, 20, 'h800, 'h800);
    send_adjacent(((number & 7) << 20) | pixel, 1, 'h01, 20, 32, index);
    for (int y = 1; y < 3; y++)
      send_line(number, y, 32, 32, 20, PATTERN_RANDOM, 0, 1);
    number++;
    send_frame(number++, 32, 20, PATTERN_RANDOM);
    wait_frames_done();
    check_adjacent(index, pixel);

    // As above without tlast, so that the beat ends the frame inside its
    // first line. The beat rewrites word 32, the word that tap 1 reads at
    // factor 0x800, and the frame must keep the old word.
    cfg('h03, 32);
    cfg('h04, -4000);
    pixel = (653 << 10) | 738;
    send_constant_map(number, 32, 20, 'h800, 'h800);
    send_constant_map(number + 1, 32, 20, 'h800, 'h800);
    send_adjacent(((number & 7) << 20) | pixel, 0, 'h04, -4000, 32, index);
    number++;
    send_frame(number++, 32, 20, PATTERN_RANDOM);
    wait_frames_done();
    check_adjacent(index, pixel);
  endtask

  // Random mix of geometry, kernels, line faults, gaps and back-pressure
  task automatic test_random();
    int w;
    int h;
    int lines;
    int length;
    int number;

    max_cycles = 400000;
    number = random_range(0, 7);
    for (int n = 0; n < 12; n++) begin
      w = random_range(8, 70) * 2;
      h = random_range(16, 36);
      if (random_percent(40))
        load_kernel(random_range(KERNEL_LANCZOS, KERNEL_SHARP));
      cfg('h02, int'(random_percent(85)));
      set_geometry(w, h);
      field_low = random_range('h040, 'h600);
      field_high = random_range(field_low, 'hc00);
      send_map(number, w, h, random_range(FIELD_WARP, FIELD_RANDOM));
      gap_percent = random_range(0, 25);
      gap_max = random_range(1, 12);
      line_idle = random_percent(30) ? random_range(1, 90) : 0;
      sink_mode = random_range(SINK_READY, SINK_BURSTS);
      sink_percent = random_range(30, 95);
      lines = random_percent(25) ? random_range(1, h) : h;
      for (int y = 0; y < lines; y++) begin
        length = w;
        if (random_percent(8))
          length = random_range(1, w - 1);
        else if (random_percent(8))
          length = w + random_range(1, 12);
        send_line(number, y, length, w, h, random_range(PATTERN_RANDOM, PATTERN_EXTREME), y == 0, 1);
      end
      if (lines < h && random_percent(50))
        cfg('h7f, 0);
      else if (random_percent(30))
        send_junk(random_range(1, 10));
      number = (number + 1) & 7;
    end
    cfg('h7f, 0);
    wait_frames_done();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    dump_enable = $test$plusargs("dump");
    stimulus_state = 32'h1234_5677 ^ (32'(seed) * 32'h9e37_79b9);
    sink_state = 32'h0bad_cafe ^ 32'(seed);
    idle_state = 32'h5a5a_0f0f ^ 32'(seed);
    map_gap_state = 32'h7531_2468 ^ 32'(seed);
    ref_model = new();
    cycle = 0;
    last_activity = 0;
    error_count = 0;
    note_count = 0;
    out_index = 0;
    worst_latency = 0;
    latency_check = 0;
    max_cycles = 500000;
    core_reset_edges = 0;
    core_reset_done = 0;
    map_reset_edges = 0;
    map_reset_done = 0;
    map_reset_pulsed = 0;
    map_shadow_end = 0;
    turnaround_check = 0;
    adjacent_state = ADJACENT_OFF;
    config_pending = 0;
    config_cycle = 0;
    output_cycle = 0;
    worst_turnaround = 0;
    least_settle = 1000;
    resume_check = 0;
    resume_rows = 0;
    resume_count = 0;
    row_end_taken = 0;
    row_end_written = 0;
    row_end_seen = 0;
    row_end_clear = 0;
    clk_edge_time = 0;
    previous_ready = 0;
    previous_stalled = 0;
    video_flush = 0;
    video_hold = 0;
    video_idle_left = 0;
    map_flush = 0;
    map_hold = 0;
    map_idle_left = 0;
    map_gap_percent = 0;
    sink_mode = SINK_READY;
    sink_percent = 100;
    sink_run_left = 0;
    gap_percent = 0;
    gap_max = 1;
    line_idle = 0;
    word_gap = 0;
    field_h = 'h800;
    field_v = 'h800;
    field_low = 'h200;
    field_high = 'h800;

    start_up();
    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "lines":      test_lines();
      "geometry":   test_geometry();
      "factors":    test_factors();
      "maps":       test_maps();
      "core_reset": test_core_reset();
      "map_reset":  test_map_reset();
      "gaps":       test_gaps();
      "config":     test_config();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clocks(50);
    end_run();
  end

endmodule
