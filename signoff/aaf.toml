# ----------------------------------------------------------------------------
# aaf.toml  Sign-off configuration of the aaf block
# ----------------------------------------------------------------------------
include = "signoff/aaf.limits.toml"
design  = "design.json"

# The layout folder can be pointed at a snapshot: -D layout=build/snapshot
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/aaf.v"
def   = "$layout/final.def"
gds   = "$layout/aaf.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/aaf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aaf_shift.sdc"]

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
