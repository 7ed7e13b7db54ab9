// ----------------------------------------------------------------------------
// map_fifo_tb.sv  Map port and FIFO across clocks and map resets
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module map_fifo_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int clk_half;
  int map_half;
  int pulse;
  bit plain_release;

  initial begin
    if (!$value$plusargs("clk_half=%d", clk_half)) clk_half = 455;
    if (!$value$plusargs("map_half=%d", map_half)) map_half = 682;
    if (!$value$plusargs("pulse=%d", pulse)) pulse = 2 * map_half;
    plain_release = $test$plusargs("plain_release");
  end

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic map_clk = 1'b0;

  initial begin
    #1;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #1;
    forever #(map_half) map_clk = ~map_clk;
  end

  logic map_rst_n = 1'b0;
  logic map_port_rst;
  logic map_rst;
  logic mapc_port_rst;
  logic mapc_rst;

  aaf_reset_sync u_map_reset (
    .clk      (map_clk),
    .rst_n_in (map_rst_n),
    .d        (1'b1),
    .port_rst (map_port_rst),
    .rst      (map_rst)
  );

  // +plain_release releases the clk side on the map logic reset alone
  aaf_reset_sync u_mapc_reset (
    .clk      (clk),
    .rst_n_in (map_rst_n),
    .d        (plain_release ? ~map_rst : ~(map_port_rst | map_rst)),
    .port_rst (mapc_port_rst),
    .rst      (mapc_rst)
  );

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic [23:0] map_tdata  = '0;
  logic [2:0]  map_tid    = '0;
  logic        map_tvalid = 1'b0;
  logic        map_tready;
  logic        fifo_write;
  logic [28:0] fifo_wdata;
  logic        fifo_full;
  logic        read_valid;
  logic        read_pop   = 1'b0;
  logic [28:0] read_data;

  aaf_map_in u_map_in (
    .map_clk    (map_clk),
    .port_rst   (map_port_rst),
    .rst        (map_rst),
    .map_tdata  (map_tdata),
    .map_tid    (map_tid),
    .map_tuser  (1'b0),
    .map_tlast  (1'b0),
    .map_tvalid (map_tvalid),
    .map_tready (map_tready),
    .fifo_write (fifo_write),
    .fifo_wdata (fifo_wdata),
    .fifo_full  (fifo_full)
  );

  aaf_async_fifo u_map_fifo (
    .write_clk   (map_clk),
    .write_rst   (map_rst),
    .write       (fifo_write),
    .write_data  (fifo_wdata),
    .full        (fifo_full),
    .read_clk    (clk),
    .read_rst    (mapc_rst),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read        (read_pop)
  );

  // --------------------------------------------------------------------------
  // Source and sink
  // --------------------------------------------------------------------------

  // Beats carry a sequence number (11 bits in each factor) and the reset
  // epoch in map_tid.
  int errors      = 0;
  int sent        = 0;
  int received    = 0;
  int expected    = 0;
  int epoch       = 0;
  int gap_percent = 20;
  int read_percent = 80;
  bit sending     = 1'b0;
  bit reading     = 1'b1;

  always @(posedge map_clk) begin
    if (map_tvalid && map_tready) begin
      map_tvalid <= 1'b0;
    end
    if ((!map_tvalid || map_tready) && sending && $urandom_range(99) >= gap_percent) begin
      map_tvalid <= 1'b1;
      map_tid    <= 3'(epoch);
      map_tdata  <= {1'b0, 11'(sent >> 11), 1'b0, 11'(sent)};
      sent++;
    end
  end

  // Like the map store, the sink takes nothing while the clk side port
  // stage is in reset, which is at once after map_rst_n falls.
  always @(negedge clk) begin
    int sequence_number;
    read_pop <= 1'b0;
    if (read_valid && reading && !mapc_port_rst && $urandom_range(99) < read_percent) begin
      sequence_number = {read_data[22:12], read_data[10:0]};
      if (read_data[28:26] != 3'(epoch)) begin
        $display("ERROR entry %0d from before a map reset read after it", sequence_number);
        errors++;
      end else if (sequence_number != expected) begin
        $display("ERROR entry %0d read, %0d expected", sequence_number, expected);
        errors++;
      end
      expected = sequence_number + 1;
      received++;
      read_pop <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Map reset with entries waiting
  // --------------------------------------------------------------------------

  // The read side stops so that the write pointer is ahead, then map_rst_n
  // is low for the pulse length at a random phase of map_clk.
  task automatic map_reset_pulse();
    reading = 1'b0;
    repeat ($urandom_range(30, 10)) @(posedge map_clk);
    sending = 1'b0;
    @(posedge map_clk);
    map_tvalid <= 1'b0;
    repeat (3) @(posedge map_clk);
    #($urandom_range(2 * map_half - 1));
    map_rst_n = 1'b0;
    epoch     = (epoch + 1) % 8;
    #(pulse);
    map_rst_n = 1'b1;
    sent      = 0;
    expected  = 0;
    @(posedge map_clk);
    sending = 1'b1;
    reading = 1'b1;
    repeat ($urandom_range(400, 100)) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int start;
    repeat (3) @(posedge map_clk);
    map_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    sending = 1'b1;

    // Full rate
    gap_percent  = 0;
    read_percent = 100;
    repeat (200) @(posedge map_clk);
    start = sent;
    repeat (4000) @(posedge map_clk);
    $display("full rate: %0d beats in 4000 map clocks", sent - start);

    // Random gaps on both sides
    for (int phase = 0; phase < 40; phase++) begin
      gap_percent  = $urandom_range(60);
      read_percent = $urandom_range(100, 10);
      repeat (500) @(posedge map_clk);
    end
    $display("streaming: %0d beats received", received);

    for (int trial = 0; trial < 200; trial++) begin
      map_reset_pulse();
    end
    $display("map resets: 200 pulses of %0d ps", pulse);
    $display("bench errors %0d", errors);
    $finish;
  end

endmodule
