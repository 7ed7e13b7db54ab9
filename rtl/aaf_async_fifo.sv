// ----------------------------------------------------------------------------
// aaf_async_fifo.sv  Eight-entry Gray pointer FIFO from map_clk to clk
// ----------------------------------------------------------------------------

module aaf_async_fifo #(
  parameter int WIDTH = 29
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index+1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [3:0]       wr_ptr;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_gray_at_wr;
  logic [WIDTH-1:0] storage [8];

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_ptr  <= wr_ptr + 4'd1;
      wr_gray <= to_gray(wr_ptr + 4'd1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_ptr[2:0]] <= wr_data;
    end
  end

  logic [3:0] rd_gray;

  aaf_sync #(.STAGES(2), .WIDTH(4)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  assign wr_level = wr_ptr - from_gray(rd_gray_at_wr);

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [3:0] rd_ptr;
  logic [3:0] wr_gray_at_rd;
  logic [3:0] wr_ptr_at_rd;

  aaf_sync #(.STAGES(3), .WIDTH(4)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  assign wr_ptr_at_rd = from_gray(wr_gray_at_rd);

  // Storage is read straight from the write-side flops. An entry is selected
  // only after its pointer update has passed the three read-side flops, so it
  // has been stable for at least two read clocks.
  assign rd_valid = !rd_rst && (rd_ptr != wr_ptr_at_rd);
  assign rd_data  = storage[rd_ptr[2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_pop) begin
      rd_ptr  <= rd_ptr + 4'd1;
      rd_gray <= to_gray(rd_ptr + 4'd1);
    end
  end

endmodule
