// ----------------------------------------------------------------------------
// aaf_pixel_in.sv  Pixel stream port with input register and skid
// ----------------------------------------------------------------------------

module aaf_pixel_in (
  input  logic        clk,
  input  logic        core_port_rst,
  input  logic        core_rst,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        beat_video,
  output logic        beat_config,
  output logic [23:0] beat_data,
  output logic        beat_user,
  output logic        beat_last,
  input  logic        video_take,
  input  logic        config_take,
  input  logic        input_hold
);

  // --------------------------------------------------------------------------
  // Input register and skid entry
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [25:0] head;
  logic        skid_valid;
  logic [25:0] skid;

  logic        accept;
  logic        take;
  logic        head_free;
  logic [25:0] incoming;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        config_next;

  assign incoming  = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  assign accept    = s_axis_tvalid & s_axis_tready;
  assign take      = video_take | config_take;
  assign head_free = ~head_valid | take;

  always_comb begin
    if (head_free) begin
      head_valid_next = skid_valid | accept;
      skid_valid_next = skid_valid & accept;
      config_next     = skid_valid ? skid[23] : incoming[23];
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid | accept;
      config_next     = head[23];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head <= skid;
      end else if (accept) begin
        head <= incoming;
      end
    end
    if (accept & (head_free ? skid_valid : 1'b1)) begin
      skid <= incoming;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is held low through both reset stages, so that nothing is accepted
  // before the logic behind the port has left reset. Nothing is accepted
  // behind a configuration beat either, so that a frame following a packet
  // is taken at full rate from its first beat.
  logic full_next;
  logic config_waiting;

  assign full_next      = head_valid_next & skid_valid_next;
  assign config_waiting = head_valid_next & config_next;

  always_ff @(posedge clk) begin
    if (core_port_rst | core_rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~full_next & ~config_waiting & ~input_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Head beat
  // --------------------------------------------------------------------------

  assign beat_data   = head[23:0];
  assign beat_user   = head[24];
  assign beat_last   = head[25];
  assign beat_video  = head_valid & ~head[23];
  assign beat_config = head_valid & head[23];

endmodule
