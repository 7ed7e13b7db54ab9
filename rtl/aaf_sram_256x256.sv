// ----------------------------------------------------------------------------
// aaf_sram_256x256.sv  Line store memory macro wrapper
// ----------------------------------------------------------------------------

module aaf_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clock_en,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic macro_clk;

  // The macro is clocked only when the enable, a superset of its chip
  // enable, is high. The chip enable itself still goes to the macro.
  aaf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_en),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge clk) begin
    if (ce_in) begin
      assert (clock_en || scan_en);
    end
  end

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
