// ----------------------------------------------------------------------------
// aaf_config.sv  Configuration registers and kernel write sequence
// ----------------------------------------------------------------------------

module aaf_config (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        beat_config,
  input  logic [22:0] beat_data,
  output logic        config_take,

  input  logic        seq_idle,
  input  logic        out_empty,
  input  logic        gen_busy,

  output logic [11:0] config_width,
  output logic [11:0] config_height,

  output logic        kern_we,
  output logic [5:0]  kern_addr,
  output logic [27:0] kern_wdata,
  output logic [13:0] kern_k0,
  output logic        kern_enable
);

  localparam logic [6:0] ADDR_WIDTH   = 7'h00;
  localparam logic [6:0] ADDR_HEIGHT  = 7'h01;
  localparam logic [6:0] ADDR_CONTROL = 7'h02;
  localparam logic [6:0] ADDR_INDEX   = 7'h03;
  localparam logic [6:0] ADDR_DATA    = 7'h04;

  localparam int SETTLE_CLOCKS = 4;

  logic [6:0]  address;
  logic [15:0] data;
  logic [13:0] sample;

  assign address = beat_data[22:16];
  assign data    = beat_data[15:0];
  assign sample  = data[13:0];

  // --------------------------------------------------------------------------
  // Pipeline quiet
  // --------------------------------------------------------------------------

  // The filter's empty flag trails a column issued just before the sequencer
  // went idle, so the condition must hold for a few clocks in a row. Once met
  // it stays until the next frame starts, letting a packet stream at full rate.
  logic [2:0] settle_count;
  logic       quiet;
  logic       calm;

  assign calm = seq_idle & out_empty & ~gen_busy;

  always_ff @(posedge clk) begin
    if (core_rst | ~seq_idle) begin
      settle_count <= '0;
      quiet        <= 1'b0;
    end else if (~quiet) begin
      if (~calm) begin
        settle_count <= '0;
      end else if (settle_count == 3'(SETTLE_CLOCKS - 1)) begin
        quiet <= 1'b1;
      end else begin
        settle_count <= settle_count + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic [5:0]  kernel_index;
  logic [13:0] prev_sample;
  logic        tail_pending;
  logic        write_ready;
  logic        data_write;
  logic        first_sample;
  logic        last_sample;
  logic        tail_write;

  // quiet is cleared only on the edge after the sequencer leaves idle, so
  // seq_idle itself blocks a write in the clock in which a frame opens.
  assign write_ready  = beat_config & quiet & seq_idle;
  assign data_write   = write_ready & (address == ADDR_DATA);
  assign first_sample = kernel_index == 6'd0;
  assign last_sample  = kernel_index == 6'd63;

  // Index 63 writes two kernel words, so the beat is held for a second clock.
  assign tail_write  = data_write & last_sample & tail_pending;
  assign config_take = write_ready & ~(data_write & last_sample & ~tail_pending);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tail_pending <= 1'b0;
    end else begin
      tail_pending <= data_write & last_sample & ~tail_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Register bank
  // --------------------------------------------------------------------------

  logic bank_enable;
  logic bank_clk;

  assign bank_enable = config_take | core_rst;

  aaf_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  logic [10:0] width_clamped;
  logic [11:0] height_clamped;

  always_comb begin
    if (data < 16'd16) begin
      width_clamped = 11'd8;
    end else if (data > 16'd3840) begin
      width_clamped = 11'd1920;
    end else begin
      width_clamped = data[11:1];
    end

    if (data < 16'd16) begin
      height_clamped = 12'd16;
    end else if (data > 16'd2160) begin
      height_clamped = 12'd2160;
    end else begin
      height_clamped = data[11:0];
    end
  end

  // The width is even, so only its upper bits are held
  logic [10:0] width_pairs;

  assign config_width = {width_pairs, 1'b0};

  always_ff @(posedge bank_clk) begin
    if (core_rst) begin
      width_pairs   <= 11'd1920;
      config_height <= 12'd2160;
      kern_enable   <= 1'b0;
      kernel_index  <= 6'd0;
      prev_sample   <= 14'd0;
      kern_k0       <= 14'd0;
    end else begin
      case (address)
        ADDR_WIDTH:   width_pairs   <= width_clamped;
        ADDR_HEIGHT:  config_height <= height_clamped;
        ADDR_CONTROL: kern_enable   <= data[0];
        ADDR_INDEX:   kernel_index  <= data[5:0];
        ADDR_DATA: begin
          kernel_index <= kernel_index + 6'd1;
          prev_sample  <= sample;
          if (first_sample) begin
            kern_k0 <= sample;
          end
        end
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Kernel memory write
  // --------------------------------------------------------------------------

  logic kernel_write;

  assign kernel_write = data_write & ~first_sample & ~tail_write;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      kern_we <= 1'b0;
    end else begin
      kern_we <= kernel_write | tail_write;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_write) begin
      kern_addr  <= 6'd63;
      kern_wdata <= {14'd0, sample};
    end else if (kernel_write) begin
      kern_addr  <= kernel_index - 6'd1;
      kern_wdata <= {sample, prev_sample};
    end
  end

endmodule
