# ============================================================================
# lfnst_lane_eco1.toml : sign-off configuration of release 1.1 (ECO 1)
# ============================================================================

include = "signoff/lfnst_lane_eco1.limits.toml"
design  = "eco/design.json"

# The synthesized netlist is that of the patched RTL; the layout is the
# release 1.0 layout after the ECO stage.
[files]
synth = "build/eco/flow/1_synth.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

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
model = ["build/eco/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco/src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/src/tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells, chains and lockup latches are inserted after the floorplan and stitched after global placement"

# The wrappers' scan_en gating is visible only in the RTL, which has no
# chains: on a stitched netlist scan_en shifts every register
[[extra_bench]]
top      = "lfnst_lane_tb"
files    = ["build/eco/src/tb/lfnst_tb_ahb.sv", "build/eco/src/tb/lfnst_tb_tap.sv", "build/eco/src/tb/lfnst_lane_tb.sv"]
plusargs = ["+test=scan_hold"]

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core and fabric clocks"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every transfer is a word, so the byte address is ignored, and NONSEQ and SEQ are served alike"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.ctrl_load_q", "u_ahb_regs.ctrl_mbist_q", "u_core_control.grant_q", "u_core_control.kernel_valid_q", "u_kernel_bridge.acknowledge_line_q", "u_kernel_bridge.request_line_q", "u_kernel_bridge.u_sync_grant.stage2_q", "u_mbist_ctrl.done_q", "u_mbist_ctrl.running_q", "u_tap_ctrl.bist_request_q"]
reason = "single-bit levels between the core, fabric and test clocks: load state, grant and its echo, the bridge handshake, the STATUS flags and the TAP's and fabric's BIST requests"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync.stage1_q"]
reason = "the asynchronous core reset enters the two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_kernel_bridge.hold_write_q", "u_kernel_bridge.hold_command_q", "u_kernel_bridge.hold_macro_q", "u_kernel_bridge.hold_address_q", "u_kernel_bridge.hold_write_data_q"]
reason = "bridge request fields, held by the fabric from the request until the acknowledge and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_kernel_bridge.c_read_data_q"]
to     = ["u_kernel_bridge.fabric_read_data_q"]
reason = "kernel read data, held by the core from the acknowledge until the next request and taken by the fabric on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.pass_q"]
to     = ["u_tap_ctrl.dr_shift_q", "u_ahb_regs.hrdata_q"]
reason = "BIST pass bits, changed only when a March ends while done is 0 in every domain, and read by the TAP and the fabric only behind their own synchronized done"

# ----------------------------------------------------------------------------
# Timing beyond the limits
# ----------------------------------------------------------------------------

# The chains are idle outside shift mode; their ports are timed like the
# coefficient stream beside them so that none is left open
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture", "mbist", "tap"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
# Sustained evaluation alone: from the first pair accepted (cycle 28,653, 26,045.6 ns)
# to the first beat of the last result (cycle 40,966, 37,238.1 ns), which
# leaves out the kernel load of boot; make check-power-window checks them
from_ns = 26050
to_ns = 37230
# Generated by scripts/power_sources.tcl (make power-sources) from the grid:
# one bump array on a 50 um pitch shared by VDD and VSS in a checkerboard,
# as points on the M8 and M9 straps under each 16 um pad
sources.VDD = [["M9", 18.160, 10.000], ["M9", 18.160, 14.000], ["M9", 18.160, 18.000], ["M9", 18.160, 22.000], ["M9", 12.160, 10.000], ["M9", 12.160, 14.000], ["M9", 12.160, 18.000], ["M9", 12.160, 22.000], ["M9", 6.160, 10.000], ["M9", 6.160, 14.000], ["M9", 6.160, 18.000], ["M9", 6.160, 22.000], ["M8", 18.160, 20.917], ["M8", 12.160, 20.917], ["M8", 6.160, 20.917], ["M8", 18.160, 15.517], ["M8", 12.160, 15.517], ["M8", 6.160, 15.517], ["M8", 18.160, 10.117], ["M8", 12.160, 10.117], ["M8", 6.160, 10.117], ["M9", 18.160, 110.000], ["M9", 18.160, 114.000], ["M9", 18.160, 118.000], ["M9", 18.160, 122.000], ["M9", 12.160, 110.000], ["M9", 12.160, 114.000], ["M9", 12.160, 118.000], ["M9", 12.160, 122.000], ["M9", 6.160, 110.000], ["M9", 6.160, 114.000], ["M9", 6.160, 118.000], ["M9", 6.160, 122.000], ["M8", 18.160, 123.517], ["M8", 12.160, 123.517], ["M8", 6.160, 123.517], ["M8", 18.160, 118.117], ["M8", 12.160, 118.117], ["M8", 6.160, 118.117], ["M8", 18.160, 112.717], ["M8", 12.160, 112.717], ["M8", 6.160, 112.717], ["M9", 66.160, 60.000], ["M9", 66.160, 64.000], ["M9", 66.160, 68.000], ["M9", 66.160, 72.000], ["M9", 60.160, 60.000], ["M9", 60.160, 64.000], ["M9", 60.160, 68.000], ["M9", 60.160, 72.000], ["M9", 54.160, 60.000], ["M9", 54.160, 64.000], ["M9", 54.160, 68.000], ["M9", 54.160, 72.000], ["M8", 66.160, 69.517], ["M8", 60.160, 69.517], ["M8", 54.160, 69.517], ["M8", 66.160, 64.117], ["M8", 60.160, 64.117], ["M8", 54.160, 64.117], ["M8", 66.160, 58.717], ["M8", 60.160, 58.717], ["M8", 54.160, 58.717], ["M9", 114.160, 10.000], ["M9", 114.160, 14.000], ["M9", 114.160, 18.000], ["M9", 114.160, 22.000], ["M9", 108.160, 10.000], ["M9", 108.160, 14.000], ["M9", 108.160, 18.000], ["M9", 108.160, 22.000], ["M8", 114.160, 20.917], ["M8", 108.160, 20.917], ["M8", 114.160, 15.517], ["M8", 108.160, 15.517], ["M8", 114.160, 10.117], ["M8", 108.160, 10.117], ["M9", 114.160, 110.000], ["M9", 114.160, 114.000], ["M9", 114.160, 118.000], ["M9", 114.160, 122.000], ["M9", 108.160, 110.000], ["M9", 108.160, 114.000], ["M9", 108.160, 118.000], ["M9", 108.160, 122.000], ["M8", 114.160, 123.517], ["M8", 108.160, 123.517], ["M8", 114.160, 118.117], ["M8", 108.160, 118.117], ["M8", 114.160, 112.717], ["M8", 108.160, 112.717], ["M9", 168.160, 60.000], ["M9", 168.160, 64.000], ["M9", 168.160, 68.000], ["M9", 168.160, 72.000], ["M9", 162.160, 60.000], ["M9", 162.160, 64.000], ["M9", 162.160, 68.000], ["M9", 162.160, 72.000], ["M9", 156.160, 60.000], ["M9", 156.160, 64.000], ["M9", 156.160, 68.000], ["M9", 156.160, 72.000], ["M8", 168.160, 69.517], ["M8", 162.160, 69.517], ["M8", 156.160, 69.517], ["M8", 168.160, 64.117], ["M8", 162.160, 64.117], ["M8", 156.160, 64.117], ["M8", 168.160, 58.717], ["M8", 162.160, 58.717], ["M8", 156.160, 58.717]]
sources.VSS = [["M9", 15.160, 60.000], ["M9", 15.160, 64.000], ["M9", 15.160, 68.000], ["M9", 15.160, 72.000], ["M9", 9.160, 60.000], ["M9", 9.160, 64.000], ["M9", 9.160, 68.000], ["M9", 9.160, 72.000], ["M9", 3.160, 60.000], ["M9", 3.160, 64.000], ["M9", 3.160, 68.000], ["M9", 3.160, 72.000], ["M8", 15.160, 72.217], ["M8", 9.160, 72.217], ["M8", 3.160, 72.217], ["M8", 15.160, 66.817], ["M8", 9.160, 66.817], ["M8", 3.160, 66.817], ["M8", 15.160, 61.417], ["M8", 9.160, 61.417], ["M8", 3.160, 61.417], ["M9", 63.160, 10.000], ["M9", 63.160, 14.000], ["M9", 63.160, 18.000], ["M9", 63.160, 22.000], ["M9", 57.160, 10.000], ["M9", 57.160, 14.000], ["M9", 57.160, 18.000], ["M9", 57.160, 22.000], ["M8", 63.160, 23.617], ["M8", 57.160, 23.617], ["M8", 63.160, 18.217], ["M8", 57.160, 18.217], ["M8", 63.160, 12.817], ["M8", 57.160, 12.817], ["M9", 63.160, 110.000], ["M9", 63.160, 114.000], ["M9", 63.160, 118.000], ["M9", 63.160, 122.000], ["M9", 57.160, 110.000], ["M9", 57.160, 114.000], ["M9", 57.160, 118.000], ["M9", 57.160, 122.000], ["M8", 63.160, 120.817], ["M8", 57.160, 120.817], ["M8", 63.160, 115.417], ["M8", 57.160, 115.417], ["M8", 63.160, 110.017], ["M8", 57.160, 110.017], ["M9", 117.160, 60.000], ["M9", 117.160, 64.000], ["M9", 117.160, 68.000], ["M9", 117.160, 72.000], ["M9", 111.160, 60.000], ["M9", 111.160, 64.000], ["M9", 111.160, 68.000], ["M9", 111.160, 72.000], ["M9", 105.160, 60.000], ["M9", 105.160, 64.000], ["M9", 105.160, 68.000], ["M9", 105.160, 72.000], ["M8", 117.160, 72.217], ["M8", 111.160, 72.217], ["M8", 105.160, 72.217], ["M8", 117.160, 66.817], ["M8", 111.160, 66.817], ["M8", 105.160, 66.817], ["M8", 117.160, 61.417], ["M8", 111.160, 61.417], ["M8", 105.160, 61.417], ["M9", 165.160, 10.000], ["M9", 165.160, 14.000], ["M9", 165.160, 18.000], ["M9", 165.160, 22.000], ["M9", 159.160, 10.000], ["M9", 159.160, 14.000], ["M9", 159.160, 18.000], ["M9", 159.160, 22.000], ["M9", 153.160, 10.000], ["M9", 153.160, 14.000], ["M9", 153.160, 18.000], ["M9", 153.160, 22.000], ["M8", 165.160, 23.617], ["M8", 159.160, 23.617], ["M8", 153.160, 23.617], ["M8", 165.160, 18.217], ["M8", 159.160, 18.217], ["M8", 153.160, 18.217], ["M8", 165.160, 12.817], ["M8", 159.160, 12.817], ["M8", 153.160, 12.817], ["M9", 165.160, 110.000], ["M9", 165.160, 114.000], ["M9", 165.160, 118.000], ["M9", 165.160, 122.000], ["M9", 159.160, 110.000], ["M9", 159.160, 114.000], ["M9", 159.160, 118.000], ["M9", 159.160, 122.000], ["M9", 153.160, 110.000], ["M9", 153.160, 114.000], ["M9", 153.160, 118.000], ["M9", 153.160, 122.000], ["M8", 165.160, 120.817], ["M8", 159.160, 120.817], ["M8", 153.160, 120.817], ["M8", 165.160, 115.417], ["M8", 159.160, 115.417], ["M8", 153.160, 115.417], ["M8", 165.160, 110.017], ["M8", 159.160, 110.017], ["M8", 153.160, 110.017]]

# ----------------------------------------------------------------------------
# ECO 1 on the release 1.0 layout
# ----------------------------------------------------------------------------

# The start is the routed layout of release 1.0. Placement keeps every start
# cell in its place; the clock tree keeps its cells and sinks but for the
# spare flops and the five new registers, which are added sinks. The dead
# cells of the replaced cones are removed. The list is written by make
# eco-except from the ECO stage's reports.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*", "u_ahb_regs.result_wait_q$_SDFFE_PP0P_", "u_ahb_regs.ctrl_mbist_q$_SDFFE_PP0P_", 
"u_core_control.fabric_request_copy_q$_SDFF_PP0_", "u_fabric_request_sync.stage2_q$_SDFF_PP0_", 
"u_fabric_request_sync.stage1_q$_SDFF_PP0_", "_077567_", "_077963_", "_077964_", "_078106_", "_078107_", 
"_078108_", "_078109_", "_078110_", "_078111_", "_078112_", "_078113_", "_078114_", "_078115_", "_088012_", 
"_088014_", "_088016_", "_088020_", "_092606_", "_093090_", "_078104_", "_087869_", "_088005_", "_088011_", 
"_088013_", "_088015_", "_088019_", "_093089_", "_065498_", "_078312_", "_065499_", "_065502_", "rebuffer641"]
reason = "the spare flops (spare_*) and the new registers are clock sinks that ECO 1 adds; the other names are the dead cells of the replaced cones, which the ECO removes"

# ECO targets, from the change plan's area budget of about 30 um2 (section 6
# of the plan, derived in the specification, section 7.4): no start cell
# moves; at most 32 spare flops (11.7 um2) and 18.3 um2 of cells of at least
# 0.044 um2 (inverter and tie, the smallest that the ECO places) are added;
# the removed cells are the old cones of the patched logic, a few dozen gates,
# at most 100. Rerouted nets and resized cells are recorded.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 448

[[goal]]
figure = "cells_removed"
max    = 100

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "cells_resized"
