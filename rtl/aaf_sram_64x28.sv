// ----------------------------------------------------------------------------
// aaf_sram_64x28.sv  Kernel memory wrapper (64 words of 28 bits)
// ----------------------------------------------------------------------------

module aaf_sram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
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

  fakeram7_64x28 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
