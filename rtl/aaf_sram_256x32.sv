// ----------------------------------------------------------------------------
// aaf_sram_256x32.sv  Map row memory wrapper (256 words of 32 bits)
// ----------------------------------------------------------------------------

module aaf_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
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
    if (ce) begin
      assert (clock_en || scan_en);
    end
  end

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
