// ----------------------------------------------------------------------------
// fakeram7_256x256.sv  Simulation model of the 256x256 memory macro
// ----------------------------------------------------------------------------

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [256];

  // Read data is driven unknown after every clock that is not a read, so that
  // a design relying on the output holding fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in & we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
