// ----------------------------------------------------------------------------
// aaf_map_in.sv  Map stream port on map_clk
// ----------------------------------------------------------------------------

module aaf_map_in (
  input  logic        map_clk,
  input  logic        port_rst,
  input  logic        rst,

  input  logic [23:0] map_tdata,
  input  logic [2:0]  map_tid,
  input  logic        map_tuser,
  input  logic        map_tlast,
  input  logic        map_tvalid,
  output logic        map_tready,

  output logic        fifo_write,
  output logic [28:0] fifo_wdata,
  input  logic        fifo_full
);

  localparam logic [11:0] FactorMax = 12'h800;

  function automatic logic [11:0] clamp_factor(input logic [11:0] factor);
    return (factor > FactorMax) ? FactorMax : factor;
  endfunction

  logic accept;
  logic port_valid;

  assign accept = map_tvalid && map_tready;

  // Ready is registered. A beat taken on the next edge is pushed one edge
  // later behind at most two beats in flight, which the FIFO's full flag
  // (fewer than three entries free) allows for.
  always_ff @(posedge map_clk) begin
    if (port_rst) begin
      map_tready <= 1'b0;
    end else begin
      map_tready <= !rst && !fifo_full;
    end
  end

  // Port register
  always_ff @(posedge map_clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge map_clk) begin
    if (accept) begin
      fifo_wdata <= {map_tid, map_tuser, map_tlast,
                    clamp_factor(map_tdata[23:12]), clamp_factor(map_tdata[11:0])};
    end
  end

  assign fifo_write = port_valid && !rst;

endmodule
