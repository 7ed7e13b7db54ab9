// ----------------------------------------------------------------------------
// aaf_reciprocal.sv  Pipelined reciprocal of a coefficient sum
// ----------------------------------------------------------------------------

module aaf_reciprocal (
  input  logic        clk,
  input  logic [17:0] sum,
  output logic [16:0] recip,
  output logic [2:0]  shift
);

  localparam int Steps = 8;

  // ---------------------------------------------------------------------------
  // Floor and normalize
  // ---------------------------------------------------------------------------

  logic [16:0] limited;
  logic [2:0]  power_code;
  logic [15:0] divisor;

  always_comb begin
    if (sum[17] || sum[16:10] == 7'd0) begin
      limited = 17'd1024;
    end else begin
      limited = sum[16:0];
    end

    power_code = 3'd0;
    for (int bit_index = 11; bit_index <= 16; bit_index++) begin
      if (limited[bit_index]) begin
        power_code = 3'(bit_index - 10);
      end
    end

    divisor = 16'(limited << (3'd6 - power_code));
  end

  // Divisor MSB is always one, so only the low 16 bits are carried
  logic [15:0] norm_divisor_q;
  logic [2:0]  norm_shift_q;
  logic        norm_exact_q;

  always_ff @(posedge clk) begin
    norm_divisor_q <= divisor;
    norm_shift_q   <= power_code;
    norm_exact_q   <= (divisor == 16'd0);
  end

  // ---------------------------------------------------------------------------
  // Restoring division of 2^32, two quotient bits a stage
  // ---------------------------------------------------------------------------

  // A power-of-two divisor gives 2^16, one bit wider than the 16 quotient
  // bits the stages produce, so it is flagged and patched at the output.
  logic [16:0] stage_rem     [Steps];
  logic [15:0] stage_divisor [Steps];
  logic [2:0]  stage_shift   [Steps];
  logic        stage_exact   [Steps];

  assign stage_rem[0]     = 17'h10000;
  assign stage_divisor[0] = norm_divisor_q;
  assign stage_shift[0]   = norm_shift_q;
  assign stage_exact[0]   = norm_exact_q;

  for (genvar step = 0; step < Steps; step++) begin : g_step
    localparam int Bits = 2 * step;

    logic [17:0]     full_divisor;
    logic [17:0]     rem_a;
    logic [17:0]     rem_b;
    logic [18:0]     diff_a;
    logic [18:0]     diff_b;
    logic            bit_a;
    logic            bit_b;
    logic [Bits+1:0] quot;

    assign full_divisor = {2'b01, stage_divisor[step]};

    always_comb begin
      rem_a  = {stage_rem[step], 1'b0};
      diff_a = {1'b0, rem_a} - {1'b0, full_divisor};
      bit_a  = !diff_a[18];
      if (bit_a) begin
        rem_a = diff_a[17:0];
      end

      rem_b  = {rem_a[16:0], 1'b0};
      diff_b = {1'b0, rem_b} - {1'b0, full_divisor};
      bit_b  = !diff_b[18];
      if (bit_b) begin
        rem_b = diff_b[17:0];
      end
    end

    // Quotient bits so far, held at their own width per stage
    if (step == 0) begin : g_first
      assign quot = {bit_a, bit_b};
    end else begin : g_next
      logic [Bits-1:0] quot_q;

      always_ff @(posedge clk) begin
        quot_q <= g_step[step-1].quot;
      end

      assign quot = {quot_q, bit_a, bit_b};
    end

    // The last step feeds the output directly
    if (step < Steps - 1) begin : g_reg
      always_ff @(posedge clk) begin
        stage_rem[step+1]     <= rem_b[16:0];
        stage_divisor[step+1] <= stage_divisor[step];
        stage_shift[step+1]   <= stage_shift[step];
        stage_exact[step+1]   <= stage_exact[step];
      end
    end
  end

  assign recip = stage_exact[Steps-1] ? 17'h10000 : {1'b0, g_step[Steps-1].quot};
  assign shift = stage_shift[Steps-1];

endmodule
