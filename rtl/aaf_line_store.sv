// ----------------------------------------------------------------------------
// aaf_line_store.sv  Eight-line store, read staging and vertical clamp
// ----------------------------------------------------------------------------

module aaf_line_store (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        step,
  input  logic        pad,
  input  logic        drain,
  input  logic [19:0] beat_pixel,
  input  logic [2:0]  row_slot,
  input  logic        row_early,
  input  logic [2:0]  row_beyond,
  input  logic [2:0]  last_slot,
  input  logic        line_end,
  input  logic        line_end1,
  input  logic        line_end2,
  output logic        store_ready,

  output logic [89:0] col_y,
  output logic [89:0] col_c
);

  localparam int SLOTS      = 8;
  localparam int MEMORIES   = 10;
  localparam int PIXELS     = 12;
  localparam int WORD_BITS  = PIXELS * 20;
  localparam int SLOT_WORDS = 320;

  // --------------------------------------------------------------------------
  // Word position
  // --------------------------------------------------------------------------

  logic [3:0] pos;
  logic [8:0] word;
  logic       at_last;
  logic       read_done;

  assign at_last     = (pos == 4'd11) | line_end;
  assign store_ready = ~at_last | read_done;

  logic       crossing;
  logic [3:0] pos_next;
  logic [8:0] word_next;
  logic [8:0] word_after;
  logic       end_next;
  logic       end1_next;
  logic       last_next;
  logic       last1_next;
  logic       line_word_next;
  logic [8:0] read_word;

  // The word after the next position is formed from increments of the
  // registered word, to keep the adders off the issue path.
  logic [8:0] word_plus1;
  logic [8:0] word_plus2;

  assign word_plus1 = word + 9'd1;
  assign word_plus2 = word + 9'd2;

  assign crossing = step & at_last;

  always_comb begin
    if (crossing) begin
      pos_next   = 4'd0;
      word_next  = line_end ? 9'd0 : word_plus1;
      word_after = line_end ? 9'd1 : word_plus2;
    end else begin
      pos_next   = step ? pos + 4'd1 : pos;
      word_next  = word;
      word_after = word_plus1;
    end
  end

  assign end_next       = step ? (~line_end & line_end1) : line_end;
  assign end1_next      = step ? (~line_end & line_end2) : line_end1;
  assign last_next      = (pos_next == 4'd11) | end_next;
  assign last1_next     = ~last_next & ((pos_next == 4'd10) | end1_next);
  assign line_word_next = (last_next & end_next) | (last1_next & end1_next);
  assign read_word      = line_word_next ? 9'd0 : word_after;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pos  <= '0;
      word <= '0;
    end else begin
      pos  <= pos_next;
      word <= word_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read and write schedule
  // --------------------------------------------------------------------------

  // Reads run at the last two positions of a word, and repeat while the
  // stream is stalled there, because the memory output is valid for one clock
  // only. A completed word is written at the next clock unless that clock
  // must read, which only happens ahead of a two-pixel word at a line end.
  logic       storing;
  logic       complete;
  logic       write_wanted;
  logic       pending;
  logic       mem_read;
  logic       mem_write;
  logic       read_next;
  logic       write_next;
  logic [2:0] write_slot;
  logic [8:0] write_word;
  logic [2:0] write_slot_next;
  logic [8:0] write_word_next;

  assign storing      = step & ~drain;
  assign complete     = storing & at_last;
  assign write_wanted = complete | pending;
  assign write_next   = write_wanted & ~last1_next;
  assign read_next    = last1_next | (last_next & ~write_wanted);

  assign write_slot_next = complete ? row_slot : write_slot;
  assign write_word_next = complete ? word : write_word;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending   <= 1'b0;
      mem_read  <= 1'b0;
      mem_write <= 1'b0;
      read_done <= 1'b0;
    end else begin
      pending   <= write_wanted & ~write_next;
      mem_read  <= read_next;
      mem_write <= write_next;
      read_done <= mem_read;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      write_slot <= row_slot;
      write_word <= word;
    end
  end

  // --------------------------------------------------------------------------
  // Memory control
  // --------------------------------------------------------------------------

  logic [MEMORIES-1:0] mem_ce;
  logic [7:0]          mem_addr [MEMORIES];
  logic [255:0]        mem_rdata [MEMORIES];
  logic [3:0]          read_upper;

  logic [MEMORIES-1:0] ce_next;
  logic [7:0]          addr_next [MEMORIES];
  logic [3:0]          upper_next;
  logic [11:0]         write_global;
  logic [11:0]         read_global [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : g_read_global
    assign read_global[k] = 12'(SLOT_WORDS * k) + {3'd0, read_word};
  end

  // Slot k, word i is global word 320k + i
  assign write_global = {1'b0, write_slot_next, 8'd0} + {3'd0, write_slot_next, 6'd0} +
                        {3'd0, write_word_next};

  always_comb begin
    for (int j = 0; j < MEMORIES; j++) begin
      ce_next[j]   = 1'b0;
      addr_next[j] = write_global[7:0];
      if (write_next & (write_global[11:8] == 4'(j))) begin
        ce_next[j] = 1'b1;
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (read_next & (read_global[k][11:8] == 4'(j))) begin
          ce_next[j]   = 1'b1;
          addr_next[j] = read_global[k][7:0];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      upper_next[k] = read_global[k][11:8] != 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mem_ce <= '0;
    end else begin
      mem_ce <= ce_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < MEMORIES; j++) begin
      mem_addr[j] <= addr_next[j];
    end
    if (read_next) begin
      read_upper <= upper_next;
    end
  end

  // --------------------------------------------------------------------------
  // Line packing
  // --------------------------------------------------------------------------

  logic [19:0] pixel;
  logic [19:0] held;
  logic        held_valid;
  logic        divert;
  logic        release_held;
  logic [WORD_BITS-1:0] pack;

  assign pixel        = pad ? {col_c[89:80], col_y[89:80]} : beat_pixel;
  assign divert       = storing & pending;
  assign release_held = mem_write & held_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      held_valid <= 1'b0;
    end else if (divert) begin
      held_valid <= 1'b1;
    end else if (release_held) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (divert) begin
      held <= pixel;
    end
  end

  for (genvar n = 0; n < PIXELS; n++) begin : g_pack
    logic        load;
    logic [19:0] value;
    logic        pack_clk;

    if (n == 0) begin : g_first
      assign load  = (storing & ~divert & (pos == 4'd0)) | release_held;
      assign value = release_held ? held : pixel;
    end else begin : g_rest
      assign load  = storing & ~divert & (pos == 4'(n));
      assign value = pixel;
    end

    aaf_clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (pack_clk)
    );

    logic [19:0] packed_pixel;

    always_ff @(posedge pack_clk) begin
      packed_pixel <= value;
    end

    assign pack[20*n +: 20] = packed_pixel;
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < MEMORIES; j++) begin : g_mem
    aaf_sram_256x256 u_sram (
      .clk      (clk),
      .scan_en  (scan_en),
      .clock_en (mem_ce[j]),
      .ce_in    (mem_ce[j]),
      .we_in    (mem_write),
      .addr_in  (mem_addr[j]),
      .wd_in    ({16'd0, pack}),
      .rd_out   (mem_rdata[j])
    );
  end

  // --------------------------------------------------------------------------
  // Read staging
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] staging [SLOTS];

  // Slots 0 to 3 lie in memories 0 to 4 and slots 4 to 7 in memories 5 to 9;
  // a word of slot k is in memory k + k/4 or the one after it.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    localparam int BASE = k + k / 4;

    logic                 slot_clk;
    logic [WORD_BITS-1:0] fetched;

    assign fetched = read_upper[k % 4] ? mem_rdata[BASE + 1][WORD_BITS-1:0] :
                                         mem_rdata[BASE][WORD_BITS-1:0];

    aaf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (step),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [WORD_BITS-1:0] shifter;

    always_ff @(posedge slot_clk) begin
      if (at_last) begin
        shifter <= fetched;
      end else begin
        shifter <= {shifter[WORD_BITS-1 -: 20], shifter[WORD_BITS-1:20]};
      end
    end

    assign staging[k] = shifter;

    // A gated memory holds its output through idle clocks, so this check
    // stands in for the model's unknown data: a word is loaded only in the
    // clock after its memory was read.
    always_ff @(posedge clk) begin
      if (step & at_last) begin
        assert (($past(mem_ce) & (MEMORIES'(1) << (read_upper[k % 4] ? BASE + 1 : BASE))) != '0
                && !$past(mem_write));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column assembly and vertical clamp
  // --------------------------------------------------------------------------

  logic [2:0] row_select [9];
  logic [2:0] current_select [9];
  logic [2:0] following_select [9];
  logic [2:0] following_q [9];
  logic [2:0] next_slot;
  logic       next_early;
  logic [2:0] next_beyond;

  // Rows above the frame read row 0 (slot 0); rows below it read the last row
  // of the frame, which only happens during the drain.
  function automatic logic [2:0] clamp_slot(input logic [3:0] m, input logic [2:0] slot,
                                            input logic early, input logic [2:0] beyond,
                                            input logic [2:0] last);
    if (early & (({1'b0, slot} + m) < 4'd8)) begin
      return 3'd0;
    end else if (({1'b0, beyond} + m) > 4'd8) begin
      return last;
    end else begin
      return slot + m[2:0];
    end
  endfunction

  assign next_slot   = row_slot + 3'd1;
  assign next_early  = row_early & (row_slot != 3'd7);
  assign next_beyond = row_beyond + {2'd0, drain};

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      current_select[m]   = clamp_slot(4'(m), row_slot, row_early, row_beyond, last_slot);
      following_select[m] = clamp_slot(4'(m), next_slot, next_early, next_beyond, last_slot);
    end
  end

  // The select is registered. At a line end it takes the following row's
  // select, worked out one clock ahead; otherwise it follows the row state
  // one clock behind, which the sequencer allows for at the frame end.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 9; m++) begin
      following_q[m] <= following_select[m];
      row_select[m]  <= (step & line_end) ? following_q[m] : current_select[m];
    end
  end

  logic col_clk;

  aaf_clock_gate u_col_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (col_clk)
  );

  always_ff @(posedge col_clk) begin
    for (int m = 0; m < 8; m++) begin
      col_y[10*m +: 10] <= staging[row_select[m]][9:0];
      col_c[10*m +: 10] <= staging[row_select[m]][19:10];
    end
    if (drain) begin
      col_y[89:80] <= staging[row_select[8]][9:0];
      col_c[89:80] <= staging[row_select[8]][19:10];
    end else begin
      col_y[89:80] <= pixel[9:0];
      col_c[89:80] <= pixel[19:10];
    end
  end

endmodule
