// ----------------------------------------------------------------------------
// fakeram7_256x32.sv  Simulation model of the 256 x 32 memory macro
// ----------------------------------------------------------------------------

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

  // Read data is valid only in the clock after a read, and unknown after a
  // write or an idle clock, so that no user can rely on it holding.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 'x;
    end else if (ce_in) begin
      rd_out       <= mem[addr_in];
    end else begin
      rd_out       <= 'x;
    end
  end

endmodule
