// ----------------------------------------------------------------------------
// reset_x_tb.sv  Control outputs and memory clocks known after reset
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
  // Memory clock gates
  // ----------------------------------------------------------------------------

  // The gated clock is sampled while clk is high, because a gate's output is
  // low through the low phase whatever its enable holds.
  localparam int LINE_MEMORIES = 10;
  localparam int ROW_MEMORIES  = 3;
  localparam int TAP_PAIRS     = 4;
  localparam int GATES         = LINE_MEMORIES + ROW_MEMORIES + 2 * TAP_PAIRS;

  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] gate_clock;
  string gate_names [GATES];
  int    enable_unknown [GATES];
  int    clock_unknown [GATES];
  real   gate_first [GATES];
  int    gate_samples = 0;

  for (genvar j = 0; j < LINE_MEMORIES; j++) begin : g_line_gate
    assign gate_enable[j] = dut.u_line_store.g_mem[j].u_sram.u_clock_gate.enable;
    assign gate_clock[j]  = dut.u_line_store.g_mem[j].u_sram.u_clock_gate.gated_clk;
    initial gate_names[j] = $sformatf("u_line_store.g_mem[%0d].u_sram", j);
  end

  for (genvar j = 0; j < ROW_MEMORIES; j++) begin : g_row_gate
    localparam int INDEX = LINE_MEMORIES + j;
    assign gate_enable[INDEX] = dut.u_coef_gen.u_map_store.g_row_mem[j].u_row_mem.u_clock_gate.enable;
    assign gate_clock[INDEX]  = dut.u_coef_gen.u_map_store.g_row_mem[j].u_row_mem.u_clock_gate.gated_clk;
    initial gate_names[INDEX] = $sformatf("u_coef_gen.u_map_store.g_row_mem[%0d].u_row_mem", j);
  end

  for (genvar k = 1; k <= TAP_PAIRS; k++) begin : g_tap_gate
    localparam int VERTICAL   = LINE_MEMORIES + ROW_MEMORIES + k - 1;
    localparam int HORIZONTAL = VERTICAL + TAP_PAIRS;
    assign gate_enable[VERTICAL]   = dut.u_coef_gen.g_tap_v[k].u_tap.u_kernel_mem.u_clock_gate.enable;
    assign gate_clock[VERTICAL]    = dut.u_coef_gen.g_tap_v[k].u_tap.u_kernel_mem.u_clock_gate.gated_clk;
    assign gate_enable[HORIZONTAL] = dut.u_coef_gen.g_tap_h[k].u_tap.u_kernel_mem.u_clock_gate.enable;
    assign gate_clock[HORIZONTAL]  = dut.u_coef_gen.g_tap_h[k].u_tap.u_kernel_mem.u_clock_gate.gated_clk;
    initial begin
      gate_names[VERTICAL]   = $sformatf("u_coef_gen.g_tap_v[%0d].u_tap.u_kernel_mem", k);
      gate_names[HORIZONTAL] = $sformatf("u_coef_gen.g_tap_h[%0d].u_tap.u_kernel_mem", k);
    end
  end

  task automatic sample_gates();
    if (checking) begin
      gate_samples++;
      for (int index = 0; index < GATES; index++) begin
        if ($isunknown(gate_enable[index]) || $isunknown(gate_clock[index])) begin
          if (enable_unknown[index] + clock_unknown[index] == 0) gate_first[index] = $realtime;
          if ($isunknown(gate_enable[index])) enable_unknown[index]++;
          if ($isunknown(gate_clock[index])) clock_unknown[index]++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    #(CLK_NS / 4);
    sample_gates();
  end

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
    for (int index = 0; index < GATES; index++) begin
      enable_unknown[index] = 0;
      clock_unknown[index] = 0;
      gate_first[index] = -1.0;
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
    for (int index = 0; index < GATES; index++) begin
      $display("gate %s enable unknown %0d clock unknown %0d first %0.3f", gate_names[index],
               enable_unknown[index], clock_unknown[index], gate_first[index]);
    end
    $display("sampled %0d edges", samples);
    $display("sampled %0d gate edges", gate_samples);
    $finish;
  end

endmodule
