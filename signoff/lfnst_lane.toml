# ============================================================================
# lfnst_lane.toml : sign-off configuration of the lane
# ============================================================================

include = "signoff/lfnst_lane.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/lfnst_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/lfnst_lane.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/lfnst_lane.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/lfnst_lane.sdc"]

[[mode]]
name = "tap"
sdc  = ["sdc/lfnst_lane.sdc"]

# ----------------------------------------------------------------------------
# Macros: the project's own simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells, chains and lockup latches are inserted after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
