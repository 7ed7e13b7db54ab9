// ----------------------------------------------------------------------------
// aaf_map_store.sv  Map row loader, pairing and row reads
// ----------------------------------------------------------------------------

module aaf_map_store (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        mapc_port_rst,
  input  logic        mapc_rst,
  input  logic        scan_en,

  input  logic        point_valid,
  input  logic [28:0] point_word,
  output logic        point_pop,

  input  logic        frame_start,
  input  logic [2:0]  frame_number,
  input  logic [11:0] frame_width,
  input  logic [11:0] frame_height,
  input  logic        frame_done,
  output logic        frame_mapped,
  output logic        frame_const,

  input  logic        fetch_room,
  output logic        fetch_issue,
  output logic        fetch_flush,
  output logic        pair_valid,
  output logic [23:0] pair_top,
  output logic [23:0] pair_bottom,
  output logic [3:0]  pair_fy
);

  typedef enum logic [1:0] {
    UseIdle,
    UseWait,
    UseMapped,
    UseConst
  } use_state_t;

  function automatic logic [1:0] next_mem(input logic [1:0] mem);
    return (mem == 2'd2) ? 2'd0 : mem + 2'd1;
  endfunction

  function automatic logic [1:0] prev_mem(input logic [1:0] mem);
    return (mem == 2'd0) ? 2'd2 : mem - 2'd1;
  endfunction

  logic [2:0]  entry_number;
  logic        entry_first;
  logic        entry_row_end;
  logic [23:0] entry_point;

  assign {entry_number, entry_first, entry_row_end, entry_point} = point_word;

  // ---------------------------------------------------------------------------
  // Load state (map reset)
  // ---------------------------------------------------------------------------

  logic       head_active;
  logic [2:0] head_number;
  logic       head_closed;
  logic       head_paired;
  logic [7:0] row_limit;
  logic [7:0] rows_loaded;
  logic [8:0] load_point;
  logic [1:0] load_mem;
  logic [7:0] last_point [3];

  use_state_t use_state;
  logic [7:0] fetch_band;

  logic head_ended;
  logic head_release;
  logic pair_now;
  logic discard_now;
  logic row_free;

  assign head_ended = head_closed || (head_paired && rows_loaded >= row_limit);
  assign row_free   = ({1'b0, rows_loaded} < {1'b0, head_paired ? fetch_band : 8'd0} + 9'd3);

  // A paired map is used up by its frame, and a stale one is skipped
  assign head_release = discard_now
                     || (head_paired && (core_rst || frame_done || frame_start));

  // Loader decision
  logic       load_write;
  logic [1:0] write_mem;
  logic [7:0] write_addr;
  logic       start_map;

  always_comb begin
    point_pop  = 1'b0;
    load_write = 1'b0;
    start_map  = 1'b0;
    write_mem  = load_mem;
    write_addr = load_point[7:0];
    if (!mapc_port_rst && !mapc_rst && !head_release && point_valid) begin
      if (!head_active) begin
        point_pop = 1'b1;
        if (entry_first) begin
          start_map  = 1'b1;
          load_write = 1'b1;
          write_mem  = 2'd0;
          write_addr = 8'd0;
        end
      end else if (entry_first) begin
        // The next map waits at the FIFO head until this one is released
      end else if (head_ended) begin
        point_pop = 1'b1;
      end else if (row_free) begin
        point_pop  = 1'b1;
        load_write = !load_point[8];
      end
    end
  end

  logic [7:0] limit_for_frame;

  assign limit_for_frame = 8'((frame_height + 12'd15) >> 4) + 8'd1;

  always_ff @(posedge clk) begin
    if (mapc_rst || head_release) begin
      head_active <= 1'b0;
      head_closed <= 1'b0;
      head_paired <= 1'b0;
      rows_loaded <= '0;
      load_point  <= '0;
      load_mem    <= '0;
    end else begin
      if (pair_now) begin
        head_paired <= 1'b1;
        row_limit   <= limit_for_frame;
      end

      if (start_map) begin
        head_active <= 1'b1;
        head_number <= entry_number;
        if (entry_row_end) begin
          rows_loaded <= 8'd1;
          load_point  <= '0;
          load_mem    <= 2'd1;
        end else begin
          rows_loaded <= '0;
          load_point  <= 9'd1;
          load_mem    <= 2'd0;
        end
      end else if (head_active && point_valid && entry_first && !head_closed) begin
        // A partly received row of a short map still counts as a row
        head_closed <= 1'b1;
        if (load_point != 9'd0) begin
          rows_loaded <= rows_loaded + 8'd1;
          load_point  <= '0;
          load_mem    <= next_mem(load_mem);
        end
      end else if (point_pop && head_active && !head_ended) begin
        if (entry_row_end) begin
          rows_loaded <= rows_loaded + 8'd1;
          load_point  <= '0;
          load_mem    <= next_mem(load_mem);
        end else if (!load_point[8]) begin
          load_point  <= load_point + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      last_point[write_mem] <= write_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Pairing (core reset)
  // ---------------------------------------------------------------------------

  logic [2:0] use_number;
  logic [2:0] distance;

  assign distance    = use_number - head_number;
  assign pair_now    = (use_state == UseWait) && !mapc_rst && head_active && !head_paired
                    && (distance == 3'd0);
  assign discard_now = (use_state == UseWait) && !mapc_rst && head_active && !head_paired
                    && (distance != 3'd0) && (distance <= 3'd4);

  always_ff @(posedge clk) begin
    if (core_rst || frame_done) begin
      use_state <= UseIdle;
    end else if (frame_start) begin
      use_state  <= UseWait;
      use_number <= frame_number;
    end else begin
      case (use_state)
        UseWait: begin
          if (mapc_rst) begin
            use_state <= UseConst;
          end else if (pair_now) begin
            use_state <= UseMapped;
          end else if (head_active && !head_paired && distance > 3'd4) begin
            use_state <= UseConst;
          end
        end
        UseMapped: begin
          if (mapc_rst) begin
            use_state <= UseConst;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign frame_mapped = (use_state == UseMapped);
  assign frame_const  = (use_state == UseConst);

  // ---------------------------------------------------------------------------
  // Row reads
  // ---------------------------------------------------------------------------

  logic [11:0] fetch_y;
  logic [7:0]  fetch_point;
  logic [7:0]  fetch_point_last;
  logic [1:0]  fetch_band_mem;

  logic        rows_ready;
  logic        clamp_top;
  logic        clamp_bottom;
  logic [1:0]  mem_top;
  logic [1:0]  mem_bottom;
  logic [7:0]  addr_top;
  logic [7:0]  addr_bottom;

  assign fetch_flush = core_rst || frame_done || frame_start || (mapc_rst && use_state != UseIdle);

  assign rows_ready   = head_ended || ({1'b0, rows_loaded} > {1'b0, fetch_band} + 9'd1);
  assign clamp_top    = head_ended && (fetch_band >= rows_loaded);
  assign clamp_bottom = head_ended && ({1'b0, fetch_band} + 9'd1 >= {1'b0, rows_loaded});
  assign mem_top      = clamp_top    ? prev_mem(load_mem) : fetch_band_mem;
  assign mem_bottom   = clamp_bottom ? prev_mem(load_mem) : next_mem(fetch_band_mem);
  assign addr_top     = (fetch_point > last_point[mem_top])    ? last_point[mem_top]    : fetch_point;
  assign addr_bottom  = (fetch_point > last_point[mem_bottom]) ? last_point[mem_bottom] : fetch_point;

  assign fetch_issue = (use_state == UseMapped) && !mapc_rst && !fetch_flush && head_paired
                    && (fetch_y < frame_height) && rows_ready && fetch_room;

  always_ff @(posedge clk) begin
    if (use_state == UseWait) begin
      fetch_point_last <= 8'((frame_width + 12'd15) >> 4);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || frame_start) begin
      fetch_y        <= '0;
      fetch_point    <= '0;
      fetch_band     <= '0;
      fetch_band_mem <= '0;
    end else if (fetch_issue) begin
      if (fetch_point == fetch_point_last) begin
        fetch_point <= '0;
        fetch_y     <= fetch_y + 12'd1;
        if (fetch_y[3:0] == 4'd15) begin
          fetch_band     <= fetch_band + 8'd1;
          fetch_band_mem <= next_mem(fetch_band_mem);
        end
      end else begin
        fetch_point <= fetch_point + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row memories
  // ---------------------------------------------------------------------------

  logic [31:0] mem_rdata [3];
  logic [2:0]  row_read;
  logic [2:0]  row_write;

  // Clock enables from registers alone. The chip enable meets the frame
  // controls and the FIFO late in the clock, too late for a gate, so each
  // enable leaves out the terms that only ever turn an access off.
  logic       load_open;
  logic       read_open;
  logic [1:0] load_target;

  assign load_open   = point_valid && (!head_active || row_free);
  assign load_target = head_active ? load_mem : 2'd0;
  assign read_open   = frame_mapped && head_paired && !mapc_rst && rows_ready && fetch_room
                    && (fetch_y < frame_height);

  for (genvar mem = 0; mem < 3; mem++) begin : g_row_mem
    logic       clock_en;
    logic [7:0] addr;

    assign row_write[mem] = load_write && (write_mem == 2'(mem));
    assign row_read[mem]  = fetch_issue && (mem_top == 2'(mem) || mem_bottom == 2'(mem));
    assign addr           = row_write[mem] ? write_addr :
                            ((mem_top == 2'(mem)) ? addr_top : addr_bottom);
    assign clock_en       = (load_open && load_target == 2'(mem))
                         || (read_open && (mem_top == 2'(mem) || mem_bottom == 2'(mem)));

    aaf_sram_256x32 u_row_mem (
      .clk      (clk),
      .scan_en  (scan_en),
      .clock_en (clock_en),
      .ce       (row_write[mem] || row_read[mem]),
      .we       (row_write[mem]),
      .addr     (addr),
      .wdata    ({8'd0, entry_point}),
      .rdata    (mem_rdata[mem])
    );
  end

  // Read data capture
  logic       read_valid;
  logic [1:0] read_mem_top;
  logic [1:0] read_mem_bottom;
  logic [3:0] read_fy;

  always_ff @(posedge clk) begin
    if (fetch_flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      read_mem_top    <= mem_top;
      read_mem_bottom <= mem_bottom;
      read_fy         <= fetch_y[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_flush) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= read_valid;
    end
  end

  logic capture_clk;

  aaf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pair_top    <= mem_rdata[read_mem_top][23:0];
    pair_bottom <= mem_rdata[read_mem_bottom][23:0];
    pair_fy     <= read_fy;
  end

  // A gated memory holds its output through idle clocks, so this check
  // stands in for the model's unknown data: a pair is taken only in the
  // clock after both of its rows were read.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      assert ($past(row_read) == ((3'd1 << read_mem_top) | (3'd1 << read_mem_bottom)));
    end
  end

endmodule
