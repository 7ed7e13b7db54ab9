// ----------------------------------------------------------------------------
// aaf.sv  Antialiasing prefilter top level
// ----------------------------------------------------------------------------

module aaf #(
  parameter int LUMA_TAPS = 9
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        map_clk,
  input  logic        map_rst_n,
  input  logic [23:0] map_tdata,
  input  logic [2:0]  map_tid,
  input  logic        map_tuser,
  input  logic        map_tlast,
  input  logic        map_tvalid,
  output logic        map_tready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NH         = (LUMA_TAPS - 1) / 2;
  localparam int HSET_COEF  = (NH + 1) * 14;
  localparam int FIFO_DEPTH = NH + 19;

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_port_rst;
  logic core_rst;
  logic map_port_rst;
  logic map_rst;
  logic mapc_port_rst;
  logic mapc_rst;

  aaf_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .d        (1'b1),
    .port_rst (core_port_rst),
    .rst      (core_rst)
  );

  aaf_reset_sync u_map_reset (
    .clk      (map_clk),
    .rst_n_in (map_rst_n),
    .d        (1'b1),
    .port_rst (map_port_rst),
    .rst      (map_rst)
  );

  // The clk-side map reset waits for the map domain's own release, so the
  // FIFO read side never leaves reset ahead of the write pointer. The port
  // stage is included because it asserts at once, while map_rst waits for a
  // map_clk edge that a short pulse may not contain.
  aaf_reset_sync u_mapc_reset (
    .clk      (clk),
    .rst_n_in (map_rst_n),
    .d        (~(map_port_rst | map_rst)),
    .port_rst (mapc_port_rst),
    .rst      (mapc_rst)
  );

  // --------------------------------------------------------------------------
  // Internal interfaces
  // --------------------------------------------------------------------------

  // Vertical and horizontal coefficient sets
  logic                 vset_valid;
  logic                 vset_pop;
  logic [69:0]          vset_coef;
  logic [16:0]          vset_recip;
  logic [2:0]           vset_shift;

  logic                 hset_valid;
  logic                 hset_pop;
  logic [HSET_COEF-1:0] hset_coef;
  logic [16:0]          hset_recip_y;
  logic [2:0]           hset_shift_y;
  logic [16:0]          hset_recip_c;
  logic [2:0]           hset_shift_c;

  // Generator control
  logic                 frame_start;
  logic [2:0]           frame_number;
  logic [11:0]          frame_width;
  logic [11:0]          frame_height;
  logic                 frame_rows_valid;
  logic [11:0]          frame_rows;
  logic                 frame_done;
  logic                 kern_we;
  logic [5:0]           kern_addr;
  logic [27:0]          kern_wdata;
  logic [13:0]          kern_k0;
  logic                 kern_enable;
  logic                 gen_busy;

  // Column stream
  logic                 col_valid;
  logic [89:0]          col_y;
  logic [89:0]          col_c;
  logic                 col_first;
  logic                 col_last;
  logic                 col_frame_first;
  logic                 col_frame_last;
  logic [69:0]          col_vset_coef;
  logic [16:0]          col_vset_recip;
  logic [2:0]           col_vset_shift;

  // Output status
  logic                 out_room;
  logic                 out_empty;

  // --------------------------------------------------------------------------
  // Video input
  // --------------------------------------------------------------------------

  logic        beat_video;
  logic        beat_config;
  logic [23:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic        video_take;
  logic        config_take;
  logic        input_hold;
  logic        seq_idle;
  logic [11:0] config_width;
  logic [11:0] config_height;

  aaf_pixel_in u_pixel_in (
    .clk           (clk),
    .core_port_rst (core_port_rst),
    .core_rst      (core_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_video    (beat_video),
    .beat_config   (beat_config),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .video_take    (video_take),
    .config_take   (config_take),
    .input_hold    (input_hold)
  );

  aaf_config u_config (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .beat_config   (beat_config),
    .beat_data     (beat_data[22:0]),
    .config_take   (config_take),
    .seq_idle      (seq_idle),
    .out_empty     (out_empty),
    .gen_busy      (gen_busy),
    .config_width  (config_width),
    .config_height (config_height),
    .kern_we       (kern_we),
    .kern_addr     (kern_addr),
    .kern_wdata    (kern_wdata),
    .kern_k0       (kern_k0),
    .kern_enable   (kern_enable)
  );

  logic        store_ready;
  logic        store_step;
  logic        store_pad;
  logic        store_drain;
  logic [2:0]  row_slot;
  logic        row_early;
  logic [2:0]  row_beyond;
  logic [2:0]  last_slot;
  logic        line_end;
  logic        line_end1;
  logic        line_end2;

  aaf_sequencer u_sequencer (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .beat_video       (beat_video),
    .beat_config      (beat_config),
    .beat_user        (beat_user),
    .beat_last        (beat_last),
    .beat_number      (beat_data[22:20]),
    .video_take       (video_take),
    .input_hold       (input_hold),
    .config_width     (config_width),
    .config_height    (config_height),
    .seq_idle         (seq_idle),
    .frame_start      (frame_start),
    .frame_number     (frame_number),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_rows_valid (frame_rows_valid),
    .frame_rows       (frame_rows),
    .frame_done       (frame_done),
    .gen_busy         (gen_busy),
    .out_room         (out_room),
    .vset_valid       (vset_valid),
    .vset_coef        (vset_coef),
    .vset_recip       (vset_recip),
    .vset_shift       (vset_shift),
    .vset_pop         (vset_pop),
    .store_ready      (store_ready),
    .step             (store_step),
    .pad              (store_pad),
    .drain            (store_drain),
    .row_slot         (row_slot),
    .row_early        (row_early),
    .row_beyond       (row_beyond),
    .last_slot        (last_slot),
    .line_end         (line_end),
    .line_end1        (line_end1),
    .line_end2        (line_end2),
    .col_valid        (col_valid),
    .col_first        (col_first),
    .col_last         (col_last),
    .col_frame_first  (col_frame_first),
    .col_frame_last   (col_frame_last),
    .col_vset_coef    (col_vset_coef),
    .col_vset_recip   (col_vset_recip),
    .col_vset_shift   (col_vset_shift)
  );

  aaf_line_store u_line_store (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .step        (store_step),
    .pad         (store_pad),
    .drain       (store_drain),
    .beat_pixel  (beat_data[19:0]),
    .row_slot    (row_slot),
    .row_early   (row_early),
    .row_beyond  (row_beyond),
    .last_slot   (last_slot),
    .line_end    (line_end),
    .line_end1   (line_end1),
    .line_end2   (line_end2),
    .store_ready (store_ready),
    .col_y       (col_y),
    .col_c       (col_c)
  );

  // --------------------------------------------------------------------------
  // Maps and coefficients
  // --------------------------------------------------------------------------

  logic        map_write;
  logic [28:0] map_word;
  logic        map_full;

  aaf_map_in u_map_in (
    .map_clk      (map_clk),
    .port_rst     (map_port_rst),
    .rst          (map_rst),
    .map_tdata    (map_tdata),
    .map_tid      (map_tid),
    .map_tuser    (map_tuser),
    .map_tlast    (map_tlast),
    .map_tvalid   (map_tvalid),
    .map_tready   (map_tready),
    .fifo_write   (map_write),
    .fifo_wdata   (map_word),
    .fifo_full    (map_full)
  );

  logic        point_valid;
  logic [28:0] point_word;
  logic        point_pop;

  aaf_async_fifo u_map_fifo (
    .write_clk  (map_clk),
    .write_rst  (map_rst),
    .write      (map_write),
    .write_data (map_word),
    .full       (map_full),
    .read_clk   (clk),
    .read_rst   (mapc_rst),
    .read_valid (point_valid),
    .read_data  (point_word),
    .read       (point_pop)
  );

  aaf_coef_gen #(
    .LUMA_TAPS (LUMA_TAPS)
  ) u_coef_gen (
    .clk              (clk),
    .rst              (core_rst),
    .map_port_rst     (mapc_port_rst),
    .map_rst          (mapc_rst),
    .scan_en          (scan_en),
    .point_valid      (point_valid),
    .point_word       (point_word),
    .point_pop        (point_pop),
    .frame_start      (frame_start),
    .frame_number     (frame_number),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_rows_valid (frame_rows_valid),
    .frame_rows       (frame_rows),
    .frame_done       (frame_done),
    .kern_we          (kern_we),
    .kern_addr        (kern_addr),
    .kern_wdata       (kern_wdata),
    .kern_k0          (kern_k0),
    .kern_enable      (kern_enable),
    .gen_busy         (gen_busy),
    .vset_valid       (vset_valid),
    .vset_pop         (vset_pop),
    .vset_coef        (vset_coef),
    .vset_recip       (vset_recip),
    .vset_shift       (vset_shift),
    .hset_valid       (hset_valid),
    .hset_pop         (hset_pop),
    .hset_coef        (hset_coef),
    .hset_recip_y     (hset_recip_y),
    .hset_shift_y     (hset_shift_y),
    .hset_recip_c     (hset_recip_c),
    .hset_shift_c     (hset_shift_c)
  );

  // --------------------------------------------------------------------------
  // Filter passes
  // --------------------------------------------------------------------------

  logic        vert_valid;
  logic [15:0] vert_y;
  logic [15:0] vert_c;
  logic        vert_first;
  logic        vert_last;
  logic        vert_frame_first;

  aaf_vertical u_vertical (
    .clk              (clk),
    .rst              (core_rst),
    .col_valid        (col_valid),
    .col_y            (col_y),
    .col_c            (col_c),
    .col_first        (col_first),
    .col_last         (col_last),
    .col_frame_first  (col_frame_first),
    .col_vset_coef    (col_vset_coef),
    .col_vset_recip   (col_vset_recip),
    .col_vset_shift   (col_vset_shift),
    .vert_valid       (vert_valid),
    .vert_y           (vert_y),
    .vert_c           (vert_c),
    .vert_first       (vert_first),
    .vert_last        (vert_last),
    .vert_frame_first (vert_frame_first)
  );

  logic        horz_valid;
  logic [32:0] horz_acc_y;
  logic [32:0] horz_acc_c;
  logic [16:0] horz_recip_y;
  logic [2:0]  horz_shift_y;
  logic [16:0] horz_recip_c;
  logic [2:0]  horz_shift_c;
  logic        horz_frame_first;
  logic        horz_last;

  aaf_horizontal #(
    .LUMA_TAPS (LUMA_TAPS)
  ) u_horizontal (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .vert_valid       (vert_valid),
    .vert_y           (vert_y),
    .vert_c           (vert_c),
    .vert_first       (vert_first),
    .vert_last        (vert_last),
    .vert_frame_first (vert_frame_first),
    .hset_valid       (hset_valid),
    .hset_pop         (hset_pop),
    .hset_coef        (hset_coef),
    .hset_recip_y     (hset_recip_y),
    .hset_shift_y     (hset_shift_y),
    .hset_recip_c     (hset_recip_c),
    .hset_shift_c     (hset_shift_c),
    .horz_valid       (horz_valid),
    .horz_acc_y       (horz_acc_y),
    .horz_acc_c       (horz_acc_c),
    .horz_recip_y     (horz_recip_y),
    .horz_shift_y     (horz_shift_y),
    .horz_recip_c     (horz_recip_c),
    .horz_shift_c     (horz_shift_c),
    .horz_frame_first (horz_frame_first),
    .horz_last        (horz_last)
  );

  logic        norm_valid;
  logic [9:0]  norm_y;
  logic [9:0]  norm_c;
  logic        norm_frame_first;
  logic        norm_last;

  aaf_normalize u_normalize (
    .clk              (clk),
    .rst              (core_rst),
    .horz_valid       (horz_valid),
    .horz_acc_y       (horz_acc_y),
    .horz_acc_c       (horz_acc_c),
    .horz_recip_y     (horz_recip_y),
    .horz_shift_y     (horz_shift_y),
    .horz_recip_c     (horz_recip_c),
    .horz_shift_c     (horz_shift_c),
    .horz_frame_first (horz_frame_first),
    .horz_last        (horz_last),
    .norm_valid       (norm_valid),
    .norm_y           (norm_y),
    .norm_c           (norm_c),
    .norm_frame_first (norm_frame_first),
    .norm_last        (norm_last)
  );

  aaf_pixel_out #(
    .DEPTH (FIFO_DEPTH)
  ) u_pixel_out (
    .clk              (clk),
    .port_rst         (core_port_rst),
    .rst              (core_rst),
    .col_valid        (col_valid),
    .norm_valid       (norm_valid),
    .norm_y           (norm_y),
    .norm_c           (norm_c),
    .norm_frame_first (norm_frame_first),
    .norm_last        (norm_last),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .out_room         (out_room),
    .out_empty        (out_empty)
  );

endmodule
