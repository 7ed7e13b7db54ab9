// ----------------------------------------------------------------------------
// aaf_reciprocal.sv  Pipelined reciprocal of a coefficient sum
// ----------------------------------------------------------------------------

module aaf_reciprocal #(
  parameter int SUM_WIDTH = 18
) (
  input  logic                 clk,
  input  logic [SUM_WIDTH-1:0] sum,
  output logic [16:0]          recip,
  output logic [2:0]           shift
);

  localparam int Steps   = 8;
  localparam int Width   = SUM_WIDTH - 1;
  localparam int TopCode = Width - 11;

  // ---------------------------------------------------------------------------
  // Floor and normalize
  // ---------------------------------------------------------------------------

  // The divisor is the sum shifted up to Width bits. Its MSB is always one
  // and is not carried.
  logic [Width-1:0] limited;
  logic [2:0]       power_code;
  logic [Width-2:0] divisor;

  always_comb begin
    if (sum[SUM_WIDTH-1] || sum[Width-1:10] == '0) begin
      limited = Width'(1024);
    end else begin
      limited = sum[Width-1:0];
    end

    power_code = 3'd0;
    for (int bit_index = 11; bit_index < Width; bit_index++) begin
      if (limited[bit_index]) begin
        power_code = 3'(bit_index - 10);
      end
    end

    divisor = (Width-1)'(limited << (3'(TopCode) - power_code));
  end

  logic [Width-2:0] norm_divisor_q;
  logic [2:0]       norm_shift_q;
  logic             norm_exact_q;

  always_ff @(posedge clk) begin
    norm_divisor_q <= divisor;
    norm_shift_q   <= power_code;
    norm_exact_q   <= (divisor == '0);
  end

  // ---------------------------------------------------------------------------
  // Restoring division
  // ---------------------------------------------------------------------------

  // R = 2^(Width+15) / divisor. Its bit 15 is always one, so the first step
  // subtracts unconditionally and finds bit 14, and the seven steps after it
  // find two bits each. A power-of-two divisor gives 2^16, which is flagged
  // and patched at the output.

  // Each step's registers live in its own scope, so that no register array
  // has a wire as its first element and every flop keeps its RTL name.
  for (genvar step = 0; step < Steps; step++) begin : g_step
    localparam int Bits = 2 * step + 1;

    logic [Width-1:0] stage_remainder;
    logic [Width-2:0] stage_divisor;
    logic [2:0]       stage_shift;
    logic             stage_exact;

    if (step == 0) begin : g_head
      assign stage_remainder = '0;
      assign stage_divisor   = norm_divisor_q;
      assign stage_shift     = norm_shift_q;
      assign stage_exact     = norm_exact_q;
    end else begin : g_body
      assign stage_remainder = g_step[step-1].g_reg.remainder_q;
      assign stage_divisor   = g_step[step-1].g_reg.divisor_q;
      assign stage_shift     = g_step[step-1].g_reg.shift_q;
      assign stage_exact     = g_step[step-1].g_reg.exact_q;
    end

    logic [Width:0]   full_divisor;
    logic [Width:0]   remainder_a;
    logic [Width:0]   remainder_b;
    logic [Width+1:0] difference_a;
    logic [Width+1:0] difference_b;
    logic             bit_a;
    logic             bit_b;
    logic [Bits-1:0]  quotient;

    assign full_divisor = {2'b01, stage_divisor};

    always_comb begin
      if (step == 0) begin
        difference_a = '0;
        bit_a  = 1'b1;
        remainder_a = {1'b1, {Width{1'b0}}} - full_divisor;
      end else begin
        remainder_a  = {stage_remainder, 1'b0};
        difference_a = {1'b0, remainder_a} - {1'b0, full_divisor};
        bit_a  = !difference_a[Width+1];
        if (bit_a) begin
          remainder_a = difference_a[Width:0];
        end
      end

      remainder_b  = {remainder_a[Width-1:0], 1'b0};
      difference_b = {1'b0, remainder_b} - {1'b0, full_divisor};
      bit_b  = !difference_b[Width+1];
      if (bit_b) begin
        remainder_b = difference_b[Width:0];
      end
    end

    // Quotient bits so far, held at their own width per stage
    if (step == 0) begin : g_first
      assign quotient = bit_b;
    end else begin : g_next
      logic [Bits-3:0] quotient_q;

      always_ff @(posedge clk) begin
        quotient_q <= g_step[step-1].quotient;
      end

      assign quotient = {quotient_q, bit_a, bit_b};
    end

    // The last step feeds the output directly
    if (step < Steps - 1) begin : g_reg
      logic [Width-1:0] remainder_q;
      logic [Width-2:0] divisor_q;
      logic [2:0]       shift_q;
      logic             exact_q;

      always_ff @(posedge clk) begin
        remainder_q <= remainder_b[Width-1:0];
        divisor_q   <= stage_divisor;
        shift_q     <= stage_shift;
        exact_q     <= stage_exact;
      end
    end
  end

  assign recip = g_step[Steps-1].stage_exact ? 17'h10000 : {2'b01, g_step[Steps-1].quotient};
  assign shift = g_step[Steps-1].stage_shift;

endmodule
