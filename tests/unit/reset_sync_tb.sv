// ----------------------------------------------------------------------------
// reset_sync_tb.sv  Unit bench for the staged reset synchronizer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic d = 1'b1;
  logic port_rst;
  logic rst;
  int   errors = 0;

  always #5 clk = ~clk;

  aaf_reset_sync u_dut (.*);

  task automatic expect_state(input logic want_port, input logic want_rst, input string label);
    if (port_rst !== want_port || rst !== want_rst) begin
      $display("MISMATCH %s: port_rst %b rst %b, want %b %b", label, port_rst, rst, want_port, want_rst);
      errors++;
    end
  endtask

  // Count the edges from release to each stage falling
  task automatic check_release(input int port_edges);
    for (int edge_count = 1; edge_count <= port_edges + 1; edge_count++) begin
      @(posedge clk);
      #1;
      expect_state(edge_count < port_edges, edge_count < port_edges + 1, $sformatf("release edge %0d", edge_count));
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    expect_state(1'b1, 1'b1, "power-up reset");

    // Plain release: port stage after three edges, logic one edge later
    rst_n_in = 1'b1;
    check_release(3);

    // Assertion between edges: port stage at once, logic at the next edge
    #2;
    rst_n_in = 1'b0;
    #0.1;
    expect_state(1'b1, 1'b0, "asynchronous assertion");
    @(posedge clk);
    #1;
    expect_state(1'b1, 1'b1, "logic stage one edge later");
    rst_n_in = 1'b1;
    check_release(3);

    // Release held back by the data input
    rst_n_in = 1'b0;
    d = 1'b0;
    #20;
    rst_n_in = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    expect_state(1'b1, 1'b1, "held by d");
    d = 1'b1;
    check_release(3);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
