// ----------------------------------------------------------------------------
// aaf_async_fifo.sv  Eight-entry Gray pointer FIFO from map_clk to clk
// ----------------------------------------------------------------------------

module aaf_async_fifo #(
  parameter int WIDTH = 29
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read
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

  // The pointer MSB is the Gray MSB, so only the low bits are held in binary
  logic [2:0]       write_low;
  logic [3:0]       write_gray;
  logic [3:0]       write_ptr;
  logic [3:0]       read_gray_at_write;
  logic [WIDTH-1:0] storage [8];

  assign write_ptr = {write_gray[3], write_low};

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_low  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_low  <= write_low + 3'd1;
      write_gray <= to_gray(write_ptr + 4'd1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      storage[write_ptr[2:0]] <= write_data;
    end
  end

  logic [3:0] read_gray;

  aaf_sync #(.STAGES(2), .WIDTH(4)) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_at_write)
  );

  // Full leaves room for the two beats that the map port can have in flight
  // when it sees this flag.
  logic [3:0] write_level;

  assign write_level = write_ptr - from_gray(read_gray_at_write);
  assign full        = (write_level >= 4'd6);

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [2:0] read_low;
  logic [3:0] read_ptr;
  logic [3:0] write_gray_at_read;
  logic [3:0] write_ptr_at_read;

  aaf_sync #(.STAGES(3), .WIDTH(4)) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_at_read)
  );

  assign write_ptr_at_read = from_gray(write_gray_at_read);

  // Storage is read straight from the write-side flops. An entry is selected
  // only after its pointer update has passed the three read-side flops, so it
  // has been stable for at least two read clocks.
  assign read_valid = !read_rst && (read_ptr != write_ptr_at_read);
  assign read_data  = storage[read_ptr[2:0]];

  assign read_ptr = {read_gray[3], read_low};

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_low  <= '0;
      read_gray <= '0;
    end else if (read_valid && read) begin
      read_low  <= read_low + 3'd1;
      read_gray <= to_gray(read_ptr + 4'd1);
    end
  end

endmodule
