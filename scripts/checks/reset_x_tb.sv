// ----------------------------------------------------------------------------
// reset_x_tb.sv  Control outputs known after reset, four states
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS     = 0.833;
  localparam real MAP_CLK_NS = 1.364;
  localparam int  OUTPUTS    = 5;

  // ----------------------------------------------------------------------------
  // Clocks and stimulus
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic map_clk = 1'b0;
  logic rst_n = 1'b0;
  logic map_rst_n = 1'b0;
  logic checking = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;
  always #(MAP_CLK_NS / 2) map_clk = ~map_clk;

  wire        s_axis_tready;
  wire [23:0] m_axis_tdata;
  wire        m_axis_tuser;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  wire        map_tready;
  wire [7:0]  scan_out;

  aaf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (24'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .map_clk       (map_clk),
    .map_rst_n     (map_rst_n),
    .map_tdata     (24'd0),
    .map_tid       (3'd0),
    .map_tuser     (1'b0),
    .map_tlast     (1'b0),
    .map_tvalid    (1'b0),
    .map_tready    (map_tready),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Unknown values on the control outputs
  // ----------------------------------------------------------------------------

  wire [OUTPUTS-1:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, map_tready};
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "map_tready"};
  int    unknown [OUTPUTS];
  real   first [OUTPUTS];
  int    samples = 0;

  task automatic sample();
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[OUTPUTS-1-index])) begin
          if (unknown[index] == 0) first[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge map_clk) sample();

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // Checking starts once the asserted reset has had eight clk edges to
  // reach the port registers through the synchronizers, and goes on through
  // the release and the idle time after it.
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first[index] = -1.0;
    end
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (24) @(posedge clk);
    rst_n = 1'b1;
    map_rst_n = 1'b1;
    repeat (300) @(posedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %s unknown %0d first %0.3f", names[index], unknown[index], first[index]);
    end
    $display("sampled %0d edges", samples);
    $finish;
  end

endmodule
