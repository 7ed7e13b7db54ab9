# ----------------------------------------------------------------------------
# aaf_compact.toml  Sign-off configuration of the compact derivative
# ----------------------------------------------------------------------------
include = "signoff/aaf_compact.limits.toml"
design  = "$design"

# The same netlist as the notched block's, laid out in a plain rectangle by
# make OUTLINE=compact. The layout folder can be pointed at a snapshot, and
# the design file and constraints folder at copies with clk at another
# period, as make OUTLINE=compact power-1100 does.
[vars]
layout      = "build/compact/pnr"
design      = "design.json"
constraints = "constraints"

[files]
synth = "build/synth/aaf.v"
def   = "$layout/final.def"
gds   = "$layout/aaf.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$constraints/aaf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$constraints/aaf_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch between the map_clk head and the clk tail of scan chain 0"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[20]", "m_axis_tdata[21]", "m_axis_tdata[22]", "m_axis_tdata[23]"]
reason = "bits 23:20 of an output beat are zero by the interface; only 20 of the 24 bits carry a pixel"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.sync_q"]
modes  = ["func"]
reason = "core reset pin; asserts asynchronously and is released through three flops on clk"

[[crossing]]
scheme = "reset"
from   = ["map_rst_n"]
to     = ["u_map_reset.sync_q", "u_mapc_reset.sync_q"]
modes  = ["func"]
reason = "map reset pin; released through three flops on map_clk, and on clk for the read side of the map FIFO"

[[crossing]]
scheme = "reset"
from   = ["u_map_reset.logic_rst_q", "u_map_reset.sync_q[2]"]
modes  = ["func"]
reason = "the map domain's own release enters the clk-side map reset synchronizer, so the FIFO read side leaves reset only after the write pointer has cleared"

[[crossing]]
scheme = "synchroniser"
from   = ["u_map_fifo.read_gray", "u_map_fifo.write_gray"]
reason = "Gray-coded pointers of the map FIFO, two flops on map_clk and three on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_map_fifo.storage"]
reason = "map FIFO words, written on map_clk and read on clk only behind the synchronized write pointer"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make views writes them from the routed database; the committed copies go
# to the channel's integration and must equal the ones just built.
[[rebuilt]]
committed = "views/compact/aaf.lef"
built     = "build/compact/views/aaf.lef"

[[rebuilt]]
committed = "views/compact/aaf_*.lib"
built     = "build/compact/views/aaf_*.lib"

[[rebuilt]]
committed = "views/compact/aaf_spares.txt"
built     = "build/compact/views/aaf_spares.txt"

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The derivative is closed at clk = 833 ps (1.2 GHz), as the notched block.
# The locked periods are longest values, so the grade's own bar stands here:
# the clock's period and the longest set_max_delay, which bounds the
# crossings and the resets.
[timing]
max_delay_ns = 0.833

[[goal]]
figure = "period_ns"
max = 0.833

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The notched block's bar on the workload's power at 1.2 GHz
[[goal]]
figure = "power_mw"
max = 170
