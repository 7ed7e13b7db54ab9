// ----------------------------------------------------------------------------
// aaf_coef_gen.sv  Per-pixel coefficient sets from map and kernel
// ----------------------------------------------------------------------------

module aaf_coef_gen #(
  parameter  int LUMA_TAPS = 11,
  localparam int NH        = (LUMA_TAPS - 1) / 2
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 mapc_rst,
  input  logic                 scan_en,

  input  logic                 map_valid,
  input  logic [28:0]          map_data,
  output logic                 map_pop,

  input  logic                 frame_start,
  input  logic [2:0]           frame_number,
  input  logic [11:0]          frame_width,
  input  logic [11:0]          frame_height,
  input  logic                 frame_rows_valid,
  input  logic [11:0]          frame_rows,
  input  logic                 frame_done,
  input  logic                 kern_we,
  input  logic [5:0]           kern_addr,
  input  logic [27:0]          kern_wdata,
  input  logic [13:0]          kern_k0,
  input  logic                 kern_enable,
  output logic                 gen_busy,

  output logic                 vset_valid,
  input  logic                 vset_pop,
  output logic [5*14-1:0]      vset_coef,
  output logic [16:0]          vset_recip,
  output logic [2:0]           vset_shift,

  output logic                 hset_valid,
  input  logic                 hset_pop,
  output logic [(NH+1)*14-1:0] hset_coef,
  output logic [16:0]          hset_recip_y,
  output logic [2:0]           hset_shift_y,
  output logic [16:0]          hset_recip_c,
  output logic [2:0]           hset_shift_c
);

  assign map_pop      = 1'b0;
  assign gen_busy     = 1'b0;
  assign vset_valid   = 1'b0;
  assign vset_coef    = '0;
  assign vset_recip   = '0;
  assign vset_shift   = '0;
  assign hset_valid   = 1'b0;
  assign hset_coef    = '0;
  assign hset_recip_y = '0;
  assign hset_shift_y = '0;
  assign hset_recip_c = '0;
  assign hset_shift_c = '0;

endmodule
