// ----------------------------------------------------------------------------
// aaf_kernel_tap.sv  Kernel memory and interpolated tap coefficient
// ----------------------------------------------------------------------------

module aaf_kernel_tap #(
  parameter int OFFSET = 1
) (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        advance,
  input  logic        valid_t1,
  input  logic        valid_t2,

  input  logic [11:0] factor,
  input  logic        pass_through,

  input  logic        kern_we,
  input  logic [5:0]  kern_addr,
  input  logic [27:0] kern_wdata,

  output logic [13:0] coef
);

  // ---------------------------------------------------------------------------
  // Argument
  // ---------------------------------------------------------------------------

  logic [13:0] argument;

  assign argument = 14'(OFFSET) * {2'b00, factor};

  logic [5:0] t1_segment;
  logic [5:0] t1_fraction;
  logic       t1_zero;
  logic       t2_zero;
  logic       t3_zero;
  logic       t4_zero;

  always_ff @(posedge pipe_clk) begin
    t1_segment  <= argument[11:6];
    t1_fraction <= argument[5:0];
  end

  // Offset one never reaches the end of the kernel, and a flag that is
  // always low would be a constant register.
  if (OFFSET > 1) begin : g_range
    always_ff @(posedge pipe_clk) begin
      t1_zero <= (argument >= 14'd4096);
      t2_zero <= t1_zero;
      t3_zero <= t2_zero;
      t4_zero <= t3_zero;
    end
  end else begin : g_in_range
    assign t1_zero = 1'b0;
    assign t2_zero = 1'b0;
    assign t3_zero = 1'b0;
    assign t4_zero = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Segment read
  // ---------------------------------------------------------------------------

  logic [5:0] t2_segment;
  logic [5:0] t2_fraction;

  always_ff @(posedge pipe_clk) begin
    t2_segment  <= t1_segment;
    t2_fraction <= t1_fraction;
  end

  // The word of the item in T2 must be on the memory output in every clock
  // in which T2 can move on. While the pipeline is held, the memory therefore
  // reads the T2 segment again instead of the T1 segment.
  logic        mem_ce;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [27:0] mem_rdata;

  always_comb begin
    mem_we = kern_we;
    if (kern_we) begin
      mem_ce   = 1'b1;
      mem_addr = kern_addr;
    end else if (advance) begin
      mem_ce   = valid_t1 && !t1_zero && !pass_through;
      mem_addr = t1_segment;
    end else begin
      mem_ce   = valid_t2 && !t2_zero && !pass_through;
      mem_addr = t2_segment;
    end
  end

  aaf_sram_64x28 u_kernel_mem (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (kern_wdata),
    .rdata (mem_rdata)
  );

  logic [27:0] t3_word;
  logic [5:0]  t3_fraction;

  always_ff @(posedge pipe_clk) begin
    t3_word     <= mem_rdata;
    t3_fraction <= t2_fraction;
  end

  // ---------------------------------------------------------------------------
  // Linear interpolation within the segment
  // ---------------------------------------------------------------------------

  logic signed [13:0] t3_low;
  logic signed [13:0] t3_high;
  logic signed [20:0] t3_diff;
  logic signed [20:0] t3_fraction_wide;
  logic signed [20:0] t3_product;

  assign t3_low           = t3_word[13:0];
  assign t3_high          = t3_word[27:14];
  assign t3_diff          = 21'(t3_high) - 21'(t3_low);
  assign t3_fraction_wide = $signed({15'd0, t3_fraction});
  assign t3_product       = t3_diff * t3_fraction_wide;

  logic signed [13:0] t4_low;
  logic signed [14:0] t4_step;

  always_ff @(posedge pipe_clk) begin
    t4_low  <= t3_low;
    t4_step <= t3_product[20:6];
  end

  logic signed [13:0] t4_coef;

  assign t4_coef = 14'(15'(t4_low) + t4_step);

  always_ff @(posedge pipe_clk) begin
    coef <= (t4_zero || pass_through) ? 14'd0 : t4_coef;
  end

endmodule
