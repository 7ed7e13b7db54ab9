// ----------------------------------------------------------------------------
// aaf_clock_gate.sv  Integrated clock gate for shared-enable banks
// ----------------------------------------------------------------------------

module aaf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Kit cell instantiated directly so that synthesis keeps it and the
  // simulator sees the latch of the real cell.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
