// ----------------------------------------------------------------------------
// aaf_kernel_tap.sv  Kernel memory and interpolated tap coefficient
// ----------------------------------------------------------------------------

module aaf_kernel_tap #(
  parameter int OFFSET = 1
) (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        valid_t1,
  input  logic        valid_t2,

  input  logic [11:0] factor_t1,
  input  logic [11:0] factor_t2,
  input  logic [11:0] factor_t3,
  input  logic        pass_through,

  input  logic        kern_we,
  input  logic [5:0]  kern_addr,
  input  logic [27:0] kern_wdata,

  output logic [13:0] coef
);

  function automatic logic [13:0] scaled(input logic [11:0] factor);
    return 14'(OFFSET) * {2'b00, factor};
  endfunction

  // ---------------------------------------------------------------------------
  // Segment read
  // ---------------------------------------------------------------------------

  logic [13:0] argument_t1;
  logic [13:0] argument_t2;
  logic        mem_ce;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [27:0] mem_rdata;

  assign argument_t1 = scaled(factor_t1);
  assign argument_t2 = scaled(factor_t2);

  // The word of the item in T2 must be on the memory output in every clock
  // in which T2 can move on. While the pipeline is held, the memory therefore
  // reads the T2 segment again instead of the T1 segment.
  always_comb begin
    mem_we = kern_we;
    if (kern_we) begin
      mem_ce   = 1'b1;
      mem_addr = kern_addr;
    end else if (advance) begin
      mem_ce   = valid_t1 && !pass_through && (argument_t1 < 14'd4096);
      mem_addr = argument_t1[11:6];
    end else begin
      mem_ce   = valid_t2 && !pass_through && (argument_t2 < 14'd4096);
      mem_addr = argument_t2[11:6];
    end
  end

  // The clock enable covers both items, since advance is known too late
  // in the clock for a gate
  logic clock_en;

  assign clock_en = kern_we || (!pass_through && ((valid_t1 && (argument_t1 < 14'd4096)) ||
                                                 (valid_t2 && (argument_t2 < 14'd4096))));

  aaf_sram_64x28 u_kernel_mem (
    .clk      (clk),
    .scan_en  (scan_en),
    .clock_en (clock_en),
    .ce       (mem_ce),
    .we       (mem_we),
    .addr     (mem_addr),
    .wdata    (kern_wdata),
    .rdata    (mem_rdata)
  );

  logic [27:0] t3_word;

  always_ff @(posedge pipe_clk) begin
    t3_word <= mem_rdata;
  end

  // A gated memory holds its output through idle clocks, so this check
  // stands in for the model's unknown data: the word of an item in T2 is
  // taken only in the clock after it was read.
  always_ff @(posedge clk) begin
    if (advance && valid_t2 && !pass_through && (argument_t2 < 14'd4096)) begin
      assert ($past(mem_ce && !mem_we) && ($past(mem_addr) == argument_t2[11:6]));
    end
  end

  // ---------------------------------------------------------------------------
  // Linear interpolation within the segment
  // ---------------------------------------------------------------------------

  logic [13:0]        argument_t3;
  logic signed [13:0] t3_low;
  logic signed [13:0] t3_high;
  logic signed [20:0] t3_diff;
  logic signed [20:0] t3_fraction;
  logic signed [20:0] t3_product;

  assign argument_t3 = scaled(factor_t3);
  assign t3_low      = t3_word[13:0];
  assign t3_high     = t3_word[27:14];
  assign t3_diff     = 21'(t3_high) - 21'(t3_low);
  assign t3_fraction = $signed({15'd0, argument_t3[5:0]});
  assign t3_product  = t3_diff * t3_fraction;

  logic signed [13:0] t4_low;
  logic signed [13:0] t4_step;
  logic               t4_zero;

  always_ff @(posedge pipe_clk) begin
    t4_low  <= t3_low;
    t4_step <= t3_product[19:6];
  end

  // Offset one never reaches the end of the kernel, and a flag that is
  // always low would be a constant register.
  if (OFFSET > 1) begin : g_range
    always_ff @(posedge pipe_clk) begin
      t4_zero <= (argument_t3 >= 14'd4096);
    end
  end else begin : g_in_range
    assign t4_zero = 1'b0;
  end

  always_ff @(posedge pipe_clk) begin
    coef <= (t4_zero || pass_through) ? 14'd0 : t4_low + t4_step;
  end

endmodule
