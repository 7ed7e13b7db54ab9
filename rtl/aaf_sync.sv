// ----------------------------------------------------------------------------
// aaf_sync.sv  Flop chain synchronizer for bits and Gray pointers
// ----------------------------------------------------------------------------

module aaf_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] chain_q [STAGES];

  always_ff @(posedge clk) begin
    chain_q[0] <= d;
    for (int stage = 1; stage < STAGES; stage++) begin
      chain_q[stage] <= chain_q[stage-1];
    end
  end

  assign q = chain_q[STAGES-1];

endmodule
