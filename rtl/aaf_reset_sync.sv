// ----------------------------------------------------------------------------
// aaf_reset_sync.sv  Reset synchronizer with staged release
// ----------------------------------------------------------------------------

module aaf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic d,
  output logic port_rst,
  output logic rst
);

  logic [2:0] sync_q;
  logic       logic_rst_q;

  // Release chain
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q <= 3'b000;
    end else begin
      sync_q <= {sync_q[1:0], d};
    end
  end

  assign port_rst = ~sync_q[2];

  // The logic stage has no asynchronous clear on purpose: it follows the port
  // stage by exactly one edge on both assertion and release.
  always_ff @(posedge clk) begin
    logic_rst_q <= port_rst;
  end

  assign rst = logic_rst_q;

endmodule
