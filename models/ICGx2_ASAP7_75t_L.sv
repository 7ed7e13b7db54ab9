// ----------------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.sv  Simulation model of the LVT clock gate
// ----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latch;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
