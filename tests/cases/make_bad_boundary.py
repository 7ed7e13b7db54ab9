#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_bad_boundary.py  Writes a placed excerpt with a broken port boundary
# ------------------------------------------------------------------------------

import sys

# ==============================================================================
# Excerpt of the notched placed layout
# ==============================================================================
# Taken from 7_place.def of the notched block: every memory with one via of
# each rail onto its own grid, the port buffers and port registers of a few
# ports with the logic between them, and the ends of the eight scan chains.
# The chains are cut to their head and tail, and their ends are clocked
# straight from clk.
DIE = [(0, 0), (0, 235440), (244080, 235440), (244080, 142560), (375840, 142560), (375840, 0)]
ROW = "ROW ROW_327_1 asap7sc7p5t 1080 89370 FS DO 6629 BY 1 STEP 54 0 ;"
TRACKS = ["TRACKS X 45 DO 10439 STEP 36 LAYER M4 ;", "TRACKS Y 12 DO 4905 STEP 48 LAYER M4 ;"]
VIAS = {
    "via7_8_120_1600_8_1_78_78": "+ VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 46 46 "
                                 "+ ENCLOSURE 0 0 11 511 + ROWCOL 8 1",
    "via8_9_1600_1200_10_14_114_114": "+ VIARULE M9_M8 + CUTSIZE 40 40 + LAYERS M8 V8 M9 + CUTSPACING 74 74 "
                                      "+ ENCLOSURE 0 67 39 20 + ROWCOL 10 14",
}

MEMORIES = [
    ("u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro", "fakeram7_64x28", 360126, 92784, "N"),
    ("u_coef_gen.g_tap_h[2].u_tap.u_kernel_mem.u_macro", "fakeram7_64x28", 360126, 104976, "N"),
    ("u_coef_gen.g_tap_h[3].u_tap.u_kernel_mem.u_macro", "fakeram7_64x28", 360126, 117168, "N"),
    ("u_coef_gen.g_tap_h[4].u_tap.u_kernel_mem.u_macro", "fakeram7_64x28", 360126, 129360, "N"),
    ("u_coef_gen.g_tap_v[1].u_tap.u_kernel_mem.u_macro", "fakeram7_64x28", 360126, 98880, "N"),
    ("u_coef_gen.g_tap_v[2].u_tap.u_kernel_mem.u_macro", "fakeram7_64x28", 360126, 111072, "N"),
    ("u_coef_gen.g_tap_v[3].u_tap.u_kernel_mem.u_macro", "fakeram7_64x28", 360126, 123264, "N"),
    ("u_coef_gen.g_tap_v[4].u_tap.u_kernel_mem.u_macro", "fakeram7_64x28", 360126, 135456, "N"),
    ("u_coef_gen.u_map_store.g_row_mem[0].u_row_mem.u_macro", "fakeram7_256x32", 261036, 99456, "N"),
    ("u_coef_gen.u_map_store.g_row_mem[1].u_row_mem.u_macro", "fakeram7_256x32", 287442, 99456, "N"),
    ("u_coef_gen.u_map_store.g_row_mem[2].u_row_mem.u_macro", "fakeram7_256x32", 313848, 99456, "N"),
    ("u_line_store.g_mem[0].u_sram.u_macro", "fakeram7_256x256", 1080, 150360, "S"),
    ("u_line_store.g_mem[1].u_sram.u_macro", "fakeram7_256x256", 57348, 150360, "FS"),
    ("u_line_store.g_mem[2].u_sram.u_macro", "fakeram7_256x256", 90720, 150360, "S"),
    ("u_line_store.g_mem[3].u_sram.u_macro", "fakeram7_256x256", 146988, 150360, "FS"),
    ("u_line_store.g_mem[4].u_sram.u_macro", "fakeram7_256x256", 180360, 150360, "S"),
    ("u_line_store.g_mem[5].u_sram.u_macro", "fakeram7_256x256", 1080, 1104, "FN"),
    ("u_line_store.g_mem[6].u_sram.u_macro", "fakeram7_256x256", 57348, 1104, "N"),
    ("u_line_store.g_mem[7].u_sram.u_macro", "fakeram7_256x256", 90720, 1104, "FN"),
    ("u_line_store.g_mem[8].u_sram.u_macro", "fakeram7_256x256", 146988, 1104, "N"),
    ("u_line_store.g_mem[9].u_sram.u_macro", "fakeram7_256x256", 180360, 1104, "FN"),
]

CELLS = [
    ("_062320_", "AO32x1_ASAP7_75t_R", "PLACED", 271566, 136620, "N"),
    ("_073325_", "INVx2_ASAP7_75t_R", "PLACED", 369522, 13770, "S"),
    ("_083533_", "AO32x1_ASAP7_75t_R", "PLACED", 6048, 100980, "N"),
    ("_099251_", "AO32x1_ASAP7_75t_L", "PLACED", 5832, 100710, "FS"),
    ("_099260_", "AO32x1_ASAP7_75t_L", "PLACED", 5670, 100440, "N"),
    ("_100579_", "AO33x2_ASAP7_75t_L", "PLACED", 5670, 101790, "FS"),
    ("_100584_", "AO21x1_ASAP7_75t_SL", "PLACED", 5508, 100710, "S"),
    ("_100600_", "AO32x1_ASAP7_75t_R", "PLACED", 5832, 100170, "FS"),
    ("_102331_", "BUFx2_ASAP7_75t_L", "PLACED", 373950, 65070, "FS"),
    ("_102331__48399", "TIELOx1_ASAP7_75t_L", "PLACED", 371898, 65070, "FS"),
    ("boundary_m_axis_tdata_0", "BUFx4_ASAP7_75t_L", "FIXED", 374274, 10260, "N"),
    ("boundary_m_axis_tdata_20", "BUFx4_ASAP7_75t_L", "FIXED", 374274, 64260, "N"),
    ("boundary_map_tdata_7", "BUFx4_ASAP7_75t_L", "FIXED", 271188, 141210, "FS"),
    ("boundary_rst_n", "BUFx4_ASAP7_75t_L", "FIXED", 273510, 1080, "N"),
    ("boundary_s_axis_tdata_0", "BUFx4_ASAP7_75t_L", "FIXED", 1188, 96660, "N"),
    ("boundary_s_axis_tdata_2", "BUFx4_ASAP7_75t_L", "FIXED", 1188, 99630, "FS"),
    ("boundary_scan_in_0", "BUFx4_ASAP7_75t_L", "FIXED", 265626, 1080, "N"),
    ("boundary_scan_in_1", "BUFx4_ASAP7_75t_L", "FIXED", 263034, 1080, "N"),
    ("boundary_scan_in_2", "BUFx4_ASAP7_75t_L", "FIXED", 260388, 1080, "N"),
    ("boundary_scan_in_3", "BUFx4_ASAP7_75t_L", "FIXED", 257742, 1080, "N"),
    ("boundary_scan_in_4", "BUFx4_ASAP7_75t_L", "FIXED", 255096, 1080, "N"),
    ("boundary_scan_in_5", "BUFx4_ASAP7_75t_L", "FIXED", 252450, 1080, "N"),
    ("boundary_scan_in_6", "BUFx4_ASAP7_75t_L", "FIXED", 249858, 1080, "N"),
    ("boundary_scan_in_7", "BUFx4_ASAP7_75t_L", "FIXED", 247212, 1080, "N"),
    ("scan_lockup_0", "DLLx1_ASAP7_75t_L", "PLACED", 310716, 135810, "S"),
    ("scan_out_buffer_0", "BUFx4_ASAP7_75t_L", "FIXED", 276156, 1080, "N"),
    ("scan_out_buffer_1", "BUFx4_ASAP7_75t_L", "FIXED", 278802, 1080, "N"),
    ("scan_out_buffer_2", "BUFx4_ASAP7_75t_L", "FIXED", 281448, 1080, "N"),
    ("scan_out_buffer_3", "BUFx4_ASAP7_75t_L", "FIXED", 284040, 1080, "N"),
    ("scan_out_buffer_4", "BUFx4_ASAP7_75t_L", "FIXED", 286686, 1080, "N"),
    ("scan_out_buffer_5", "BUFx4_ASAP7_75t_L", "FIXED", 289332, 1080, "N"),
    ("scan_out_buffer_6", "BUFx4_ASAP7_75t_L", "FIXED", 291924, 1080, "N"),
    ("scan_out_buffer_7", "BUFx4_ASAP7_75t_L", "FIXED", 294570, 1080, "N"),
    ("u_core_reset.sync_q[0]$_DFF_PN0_", "DFFASRHQNx1_ASAP7_75t_L", "FIXED", 273024, 5940, "N"),
    ("u_core_reset.sync_q[1]$_DFF_PN0_", "DFFASRHQNx1_ASAP7_75t_L", "FIXED", 273024, 5670, "FS"),
    ("u_core_reset.sync_q[2]$_DFF_PN0_", "DFFASRHQNx1_ASAP7_75t_L", "FIXED", 273024, 6210, "FS"),
    ("u_line_store.g_slot[6].shifter[40]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 254610, 5940, "N"),
    ("u_line_store.g_slot[7].shifter[20]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 249372, 5940, "N"),
    ("u_line_store.g_slot[7].shifter[42]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 257256, 5940, "N"),
    ("u_line_store.g_slot[7].shifter[44]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 246726, 5940, "N"),
    ("u_line_store.g_slot[7].shifter[57]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 251964, 5940, "N"),
    ("u_map_in.fifo_wdata[7]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", "FIXED", 270702, 136350, "FS"),
    ("u_normalize.high_c_14[18]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 262548, 5940, "N"),
    ("u_normalize.high_c_14[19]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 265140, 5940, "N"),
    ("u_normalize.high_y_14[10]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 286200, 5940, "N"),
    ("u_normalize.high_y_14[12]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 288846, 5940, "N"),
    ("u_normalize.high_y_14[14]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 291438, 5940, "N"),
    ("u_normalize.low_c_14[24]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 259902, 5940, "N"),
    ("u_normalize.low_y_14[25]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 294084, 5940, "N"),
    ("u_normalize.norm_c[3]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 283554, 5940, "N"),
    ("u_normalize.shift_c_15[0]$_DFF_P_", "SDFHx2_ASAP7_75t_L", "FIXED", 280908, 5940, "N"),
    ("u_normalize.total_c_15[31]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 275670, 5940, "N"),
    ("u_normalize.total_c_15[33]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "FIXED", 278316, 5940, "N"),
    ("u_pixel_in.head[0]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", "FIXED", 5346, 96660, "N"),
    ("u_pixel_in.head[2]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", "FIXED", 5346, 99630, "FS"),
    ("u_pixel_in.skid[0]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", "FIXED", 5346, 96390, "FS"),
    ("u_pixel_in.skid[2]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", "FIXED", 5346, 99900, "N"),
    ("u_pixel_out.m_axis_tdata[0]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", "FIXED", 369144, 10260, "N"),
    ("_102332__48400", "TIELOx1_ASAP7_75t_L", "PLACED", 371898, 66960, "N"),
]

PINS = [
    ("s_axis_tdata[0]", "INPUT", "M4", 42, 96780),
    ("s_axis_tdata[2]", "INPUT", "M4", 42, 99852),
    ("m_axis_tdata[0]", "OUTPUT", "M4", 375798, 10428),
    ("m_axis_tdata[20]", "OUTPUT", "M4", 375798, 64524),
    ("m_axis_tdata[21]", "OUTPUT", "M4", 375798, 67212),
    ("map_tdata[7]", "INPUT", "M5", 271404, 142422),
    ("rst_n", "INPUT", "M5", 273708, 42),
    ("clk", "INPUT", "M5", 271068, 42),
    ("scan_in[0]", "INPUT", "M5", 265836, 42),
    ("scan_in[1]", "INPUT", "M5", 263196, 42),
    ("scan_in[2]", "INPUT", "M5", 260556, 42),
    ("scan_in[3]", "INPUT", "M5", 257916, 42),
    ("scan_in[4]", "INPUT", "M5", 255276, 42),
    ("scan_in[5]", "INPUT", "M5", 252636, 42),
    ("scan_in[6]", "INPUT", "M5", 250044, 42),
    ("scan_in[7]", "INPUT", "M5", 247404, 42),
    ("scan_out[0]", "OUTPUT", "M5", 276348, 42),
    ("scan_out[1]", "OUTPUT", "M5", 278988, 42),
    ("scan_out[2]", "OUTPUT", "M5", 281628, 42),
    ("scan_out[3]", "OUTPUT", "M5", 284220, 42),
    ("scan_out[4]", "OUTPUT", "M5", 286860, 42),
    ("scan_out[5]", "OUTPUT", "M5", 289500, 42),
    ("scan_out[6]", "OUTPUT", "M5", 292140, 42),
    ("scan_out[7]", "OUTPUT", "M5", 294780, 42),
]

NETS = [
    ("_000001_", [("u_pixel_out.m_axis_tdata[0]$_DFFE_PP_", "QN"), ("_073325_", "A")]),
    ("_017375_", [("_062320_", "Y"), ("u_map_in.fifo_wdata[7]$_DFFE_PP_", "D")]),
    ("_039991_", [("_099251_", "A3"), ("_099251_", "A2"), ("_083533_", "Y")]),
    ("_057675_", [("_099251_", "Y"), ("u_pixel_in.head[2]$_DFFE_PP_", "D")]),
    ("_057684_", [("_099260_", "Y"), ("u_pixel_in.skid[2]$_DFFE_PP_", "D")]),
    ("_059125_", [("_100584_", "B"), ("_100579_", "Y")]),
    ("_059130_", [("_100584_", "Y"), ("u_pixel_in.head[0]$_DFFE_PP_", "D")]),
    ("_059146_", [("_100600_", "Y"), ("u_pixel_in.skid[0]$_DFFE_PP_", "D")]),
    ("boundary_m_axis_tdata_0", [("_073325_", "Y"), ("boundary_m_axis_tdata_0", "A")]),
    ("boundary_m_axis_tdata_20", [("_102331_", "Y"), ("boundary_m_axis_tdata_20", "A")]),
    ("boundary_map_tdata_7", [("_062320_", "A3"), ("boundary_map_tdata_7", "Y")]),
    ("boundary_rst_n", [("u_core_reset.sync_q[2]$_DFF_PN0_", "RESETN"), ("u_core_reset.sync_q[1]$_DFF_PN0_", "RESETN"),
                        ("u_core_reset.sync_q[0]$_DFF_PN0_", "RESETN"), ("boundary_rst_n", "Y")]),
    ("boundary_s_axis_tdata_0", [("_100600_", "B1"), ("_100579_", "A3"), ("boundary_s_axis_tdata_0", "Y")]),
    ("boundary_s_axis_tdata_2", [("_099260_", "B1"), ("_083533_", "B2"), ("boundary_s_axis_tdata_2", "Y")]),
    ("m_axis_tdata[0]", [("PIN", "m_axis_tdata[0]"), ("boundary_m_axis_tdata_0", "Y")]),
    ("m_axis_tdata[20]", [("PIN", "m_axis_tdata[20]"), ("boundary_m_axis_tdata_20", "Y")]),
    ("map_tdata[7]", [("PIN", "map_tdata[7]"), ("boundary_map_tdata_7", "A")]),
    ("net48400", [("_102331__48399", "L"), ("_102331_", "A")]),
    ("rst_n", [("PIN", "rst_n"), ("boundary_rst_n", "A")]),
    ("s_axis_tdata[0]", [("PIN", "s_axis_tdata[0]"), ("boundary_s_axis_tdata_0", "A")]),
    ("s_axis_tdata[2]", [("PIN", "s_axis_tdata[2]"), ("boundary_s_axis_tdata_2", "A")]),
    ("m_axis_tdata[21]", [("_102332__48400", "L"), ("PIN", "m_axis_tdata[21]")]),
]

# scan_in buffer, head, tail and scan_out buffer of each chain
CHAINS = [
    ("boundary_scan_in_0", "u_normalize.high_c_14[19]$_DFF_P_",
     "u_normalize.total_c_15[31]$_DFF_P_", "scan_out_buffer_0"),
    ("boundary_scan_in_1", "u_normalize.high_c_14[18]$_DFF_P_",
     "u_normalize.total_c_15[33]$_DFF_P_", "scan_out_buffer_1"),
    ("boundary_scan_in_2", "u_normalize.low_c_14[24]$_DFF_P_",
     "u_normalize.shift_c_15[0]$_DFF_P_", "scan_out_buffer_2"),
    ("boundary_scan_in_3", "u_line_store.g_slot[7].shifter[42]$_DFF_P_",
     "u_normalize.norm_c[3]$_DFF_P_", "scan_out_buffer_3"),
    ("boundary_scan_in_4", "u_line_store.g_slot[6].shifter[40]$_DFF_P_",
     "u_normalize.high_y_14[10]$_DFF_P_", "scan_out_buffer_4"),
    ("boundary_scan_in_5", "u_line_store.g_slot[7].shifter[57]$_DFF_P_",
     "u_normalize.high_y_14[12]$_DFF_P_", "scan_out_buffer_5"),
    ("boundary_scan_in_6", "u_line_store.g_slot[7].shifter[20]$_DFF_P_",
     "u_normalize.high_y_14[14]$_DFF_P_", "scan_out_buffer_6"),
    ("boundary_scan_in_7", "u_line_store.g_slot[7].shifter[44]$_DFF_P_",
     "u_normalize.low_y_14[25]$_DFF_P_", "scan_out_buffer_7"),
]

SUPPLY = [
    ("VDD", "via8_9_1600_1200_10_14_114_114", "M8", 373480, 96984),
    ("VDD", "via8_9_1600_1200_10_14_114_114", "M8", 373480, 109176),
    ("VDD", "via8_9_1600_1200_10_14_114_114", "M8", 373480, 121368),
    ("VDD", "via8_9_1600_1200_10_14_114_114", "M8", 373480, 133560),
    ("VDD", "via8_9_1600_1200_10_14_114_114", "M8", 373480, 103080),
    ("VDD", "via8_9_1600_1200_10_14_114_114", "M8", 373480, 115272),
    ("VDD", "via8_9_1600_1200_10_14_114_114", "M8", 373480, 127464),
    ("VDD", "via8_9_1600_1200_10_14_114_114", "M8", 373480, 139656),
    ("VDD", "via7_8_120_1600_8_1_78_78", "M7", 269388, 135880),
    ("VDD", "via7_8_120_1600_8_1_78_78", "M7", 295794, 135880),
    ("VDD", "via7_8_120_1600_8_1_78_78", "M7", 322200, 135880),
    ("VSS", "via8_9_1600_1200_10_14_114_114", "M8", 370280, 94784),
    ("VSS", "via8_9_1600_1200_10_14_114_114", "M8", 370280, 106976),
    ("VSS", "via8_9_1600_1200_10_14_114_114", "M8", 370280, 119168),
    ("VSS", "via8_9_1600_1200_10_14_114_114", "M8", 370280, 131360),
    ("VSS", "via8_9_1600_1200_10_14_114_114", "M8", 370280, 100880),
    ("VSS", "via8_9_1600_1200_10_14_114_114", "M8", 370280, 113072),
    ("VSS", "via8_9_1600_1200_10_14_114_114", "M8", 370280, 125264),
    ("VSS", "via8_9_1600_1200_10_14_114_114", "M8", 370280, 137456),
    ("VSS", "via7_8_120_1600_8_1_78_78", "M7", 269196, 132680),
    ("VSS", "via7_8_120_1600_8_1_78_78", "M7", 295602, 132680),
    ("VSS", "via7_8_120_1600_8_1_78_78", "M7", 322008, 132680),
]

# ==============================================================================
# Faults
# ==============================================================================
# One buffer 10 um and one register 40 um further into the core, and one
# buffer left free to move. The tie cell of m_axis_tdata[21] drives its pin
# without the two buffers that synthesis and the layout put between them, as
# a tie output that the check must accept.
MOVES = {
    "boundary_s_axis_tdata_2": (10000, 0),
    "u_pixel_in.head[0]$_DFFE_PP_": (40000, 0),
}
UNFIXED = {"boundary_m_axis_tdata_0"}


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin(inst, term):
    return f"( PIN {term} )" if inst == "PIN" else f"( {escaped(inst)} {term} )"


def chain_nets():
    clock = [("PIN", "clk")]
    for index, (scan_in, head, tail, scan_out) in enumerate(CHAINS):
        yield f"scan_in[{index}]", [("PIN", f"scan_in[{index}]"), (scan_in, "A")]
        yield f"scan_head_{index}", [(scan_in, "Y"), (head, "SI")]
        if index == 0:
            yield "scan_lockup_0_d", [(head, "QN"), ("scan_lockup_0", "D")]
            yield "scan_lockup_0_q", [("scan_lockup_0", "Q"), (tail, "SI")]
        else:
            yield f"scan_link_{index}", [(head, "QN"), (tail, "SI")]
        yield f"scan_tail_{index}", [(tail, "QN"), (scan_out, "A")]
        yield f"scan_out[{index}]", [(scan_out, "Y"), ("PIN", f"scan_out[{index}]")]
        clock += [(head, "CLK"), (tail, "CLK")]
    yield "clk", clock


def write(out):
    out.write("# " + "-" * 78 + "\n")
    out.write("# bad_boundary.def  Generated by make_bad_boundary.py, fails the port boundary\n")
    out.write("# " + "-" * 78 + "\n")
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
    out.write("DESIGN aaf ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    out.write("DIEAREA " + " ".join(f"( {x} {y} )" for x, y in DIE) + " ;\n")
    out.write(ROW + "\n")
    for line in TRACKS:
        out.write(line + "\n")
    out.write(f"VIAS {len(VIAS)} ;\n")
    for name, rule in VIAS.items():
        out.write(f"    - {name} {rule} ;\n")
    out.write("END VIAS\n")

    out.write(f"COMPONENTS {len(MEMORIES) + len(CELLS)} ;\n")
    for name, master, x, y, orient in MEMORIES:
        out.write(f"    - {escaped(name)} {master} + FIXED ( {x} {y} ) {orient} ;\n")
    for name, master, status, x, y, orient in CELLS:
        dx, dy = MOVES.get(name, (0, 0))
        status = "PLACED" if name in UNFIXED else status
        out.write(f"    - {escaped(name)} {master} + {status} ( {x + dx} {y + dy} ) {orient} ;\n")
    out.write("END COMPONENTS\n")

    out.write(f"PINS {len(PINS)} ;\n")
    for name, direction, layer, x, y in PINS:
        shape = "( -42 -12 ) ( 42 12 )" if layer == "M4" else "( -12 -42 ) ( 12 42 )"
        out.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                  f"      + LAYER {layer} {shape} + FIXED ( {x} {y} ) N ;\n")
    out.write("END PINS\n")

    out.write("SPECIALNETS 2 ;\n")
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        vias = [f"{layer} 0 ( {x} {y} ) {via}" for net, via, layer, x, y in SUPPLY if net == rail]
        out.write(f"    - {rail} + ROUTED " + "\n      NEW ".join(vias) + f" + USE {use} ;\n")
    out.write("END SPECIALNETS\n")

    nets = NETS + list(chain_nets())
    out.write(f"NETS {len(nets)} ;\n")
    for name, terms in nets:
        out.write(f"    - {name} " + " ".join(pin(inst, term) for inst, term in terms) + " ;\n")
    out.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    with open(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/bad_boundary.def", "w") as out:
        write(out)
