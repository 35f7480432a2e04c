# ============================================================================
# lfnst_lane_tall.toml : sign-off configuration of the tall outline derivative
# ============================================================================

include = "signoff/lfnst_lane_tall.limits.toml"
design  = "tall/design.json"

# The RTL of release 2.0 with the derivative's identifiers, laid out again at
# 1,100 MHz in the 1:2 die, and the mend of the fabric's synchronizers made
# on that layout in metal alone; the synthesized netlist is the mended RTL's
[files]
synth = "build/tall/metal/flow/1_synth.v"
def   = "build/tall/metal/flow/final.def"
gds   = "build/tall/metal/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints take release 1.0's core period; shift mode keeps its own clocks

[[mode]]
name = "func"
sdc  = ["sdc/lfnst_lane.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["sdc/lfnst_lane.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "capture"
sdc  = ["sdc/lfnst_lane.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "mbist"
sdc  = ["sdc/lfnst_lane.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "tap"
sdc  = ["sdc/lfnst_lane.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# ----------------------------------------------------------------------------
# Macros: the project's own simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["build/tall/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/tall/src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/tall/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/tall/src/tb/macros/fakeregfile_64x64.sv"]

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
files    = ["build/tall/src/tb/lfnst_tb_ahb.sv", "build/tall/src/tb/lfnst_tb_tap.sv", "build/tall/src/tb/lfnst_lane_tb.sv"]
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
# Metal ECO on the released layout
# ----------------------------------------------------------------------------

# The start is the part's layout as released, made from its RTL without the
# mend of the fabric's synchronizers. The mend is made in metal alone: every
# cell keeps its master and place, fill included, and the wires of every
# signal metal and via layer stay as they are but for the nets whose pins the
# ECO moves. The list is written by make tall-metal-except from the
# reconnect stage.
[frozen]
start  = "build/tall/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["_007905_", "_010458_", "_010459_", "_010460_", "_010461_", "_019680_", "_022248_", "_023466_", 
"_041339_", "_041340_", "_041341_", "_041343_", "net710", "net932"]
reason = "the nets whose pins the ECO moves: the nets that gain or lose a pin of the synchronizers' changed cones and the synchronizers' former inputs, which the ECO leaves with their driver alone and removes"

# The ECO takes out the synchronizers' reset terms by moving pins, so no cell
# is added, removed, moved or resized; the rerouted nets are recorded.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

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
# one bump array on a 50 um pitch shared by VDD and VSS in a checkerboard (two columns on the 115 um die),
# as points on the M8 and M9 straps under each 16 um pad
sources.VDD = [["M9", 24.160, 10.000], ["M9", 24.160, 14.000], ["M9", 24.160, 18.000], ["M9", 24.160, 22.000], ["M9", 18.160, 10.000], ["M9", 18.160, 14.000], ["M9", 18.160, 18.000], ["M9", 18.160, 22.000], ["M8", 24.160, 20.917], ["M8", 18.160, 20.917], ["M8", 24.160, 15.517], ["M8", 18.160, 15.517], ["M8", 24.160, 10.117], ["M8", 18.160, 10.117], ["M9", 24.160, 110.000], ["M9", 24.160, 114.000], ["M9", 24.160, 118.000], ["M9", 24.160, 122.000], ["M9", 18.160, 110.000], ["M9", 18.160, 114.000], ["M9", 18.160, 118.000], ["M9", 18.160, 122.000], ["M8", 24.160, 123.517], ["M8", 18.160, 123.517], ["M8", 24.160, 118.117], ["M8", 18.160, 118.117], ["M8", 24.160, 112.717], ["M8", 18.160, 112.717], ["M9", 24.160, 210.000], ["M9", 24.160, 214.000], ["M9", 24.160, 218.000], ["M9", 24.160, 222.000], ["M9", 18.160, 210.000], ["M9", 18.160, 214.000], ["M9", 18.160, 218.000], ["M9", 18.160, 222.000], ["M8", 24.160, 220.717], ["M8", 18.160, 220.717], ["M8", 24.160, 215.317], ["M8", 18.160, 215.317], ["M8", 24.160, 209.917], ["M8", 18.160, 209.917], ["M9", 78.160, 60.000], ["M9", 78.160, 64.000], ["M9", 78.160, 68.000], ["M9", 78.160, 72.000], ["M9", 72.160, 60.000], ["M9", 72.160, 64.000], ["M9", 72.160, 68.000], ["M9", 72.160, 72.000], ["M9", 66.160, 60.000], ["M9", 66.160, 64.000], ["M9", 66.160, 68.000], ["M9", 66.160, 72.000], ["M8", 78.160, 69.517], ["M8", 72.160, 69.517], ["M8", 66.160, 69.517], ["M8", 78.160, 64.117], ["M8", 72.160, 64.117], ["M8", 66.160, 64.117], ["M8", 78.160, 58.717], ["M8", 72.160, 58.717], ["M8", 66.160, 58.717], ["M9", 78.160, 160.000], ["M9", 78.160, 164.000], ["M9", 78.160, 168.000], ["M9", 78.160, 172.000], ["M9", 72.160, 160.000], ["M9", 72.160, 164.000], ["M9", 72.160, 168.000], ["M9", 72.160, 172.000], ["M9", 66.160, 160.000], ["M9", 66.160, 164.000], ["M9", 66.160, 168.000], ["M9", 66.160, 172.000], ["M8", 78.160, 172.117], ["M8", 72.160, 172.117], ["M8", 66.160, 172.117], ["M8", 78.160, 166.717], ["M8", 72.160, 166.717], ["M8", 66.160, 166.717], ["M8", 78.160, 161.317], ["M8", 72.160, 161.317], ["M8", 66.160, 161.317]]
sources.VSS = [["M9", 27.160, 60.000], ["M9", 27.160, 64.000], ["M9", 27.160, 68.000], ["M9", 27.160, 72.000], ["M9", 21.160, 60.000], ["M9", 21.160, 64.000], ["M9", 21.160, 68.000], ["M9", 21.160, 72.000], ["M9", 15.160, 60.000], ["M9", 15.160, 64.000], ["M9", 15.160, 68.000], ["M9", 15.160, 72.000], ["M8", 27.160, 72.217], ["M8", 21.160, 72.217], ["M8", 15.160, 72.217], ["M8", 27.160, 66.817], ["M8", 21.160, 66.817], ["M8", 15.160, 66.817], ["M8", 27.160, 61.417], ["M8", 21.160, 61.417], ["M8", 15.160, 61.417], ["M9", 27.160, 160.000], ["M9", 27.160, 164.000], ["M9", 27.160, 168.000], ["M9", 27.160, 172.000], ["M9", 21.160, 160.000], ["M9", 21.160, 164.000], ["M9", 21.160, 168.000], ["M9", 21.160, 172.000], ["M9", 15.160, 160.000], ["M9", 15.160, 164.000], ["M9", 15.160, 168.000], ["M9", 15.160, 172.000], ["M8", 27.160, 169.417], ["M8", 21.160, 169.417], ["M8", 15.160, 169.417], ["M8", 27.160, 164.017], ["M8", 21.160, 164.017], ["M8", 15.160, 164.017], ["M8", 27.160, 158.617], ["M8", 21.160, 158.617], ["M8", 15.160, 158.617], ["M9", 75.160, 10.000], ["M9", 75.160, 14.000], ["M9", 75.160, 18.000], ["M9", 75.160, 22.000], ["M9", 69.160, 10.000], ["M9", 69.160, 14.000], ["M9", 69.160, 18.000], ["M9", 69.160, 22.000], ["M9", 63.160, 10.000], ["M9", 63.160, 14.000], ["M9", 63.160, 18.000], ["M9", 63.160, 22.000], ["M8", 75.160, 23.617], ["M8", 69.160, 23.617], ["M8", 63.160, 23.617], ["M8", 75.160, 18.217], ["M8", 69.160, 18.217], ["M8", 63.160, 18.217], ["M8", 75.160, 12.817], ["M8", 69.160, 12.817], ["M8", 63.160, 12.817], ["M9", 75.160, 110.000], ["M9", 75.160, 114.000], ["M9", 75.160, 118.000], ["M9", 75.160, 122.000], ["M9", 69.160, 110.000], ["M9", 69.160, 114.000], ["M9", 69.160, 118.000], ["M9", 69.160, 122.000], ["M9", 63.160, 110.000], ["M9", 63.160, 114.000], ["M9", 63.160, 118.000], ["M9", 63.160, 122.000], ["M8", 75.160, 120.817], ["M8", 69.160, 120.817], ["M8", 63.160, 120.817], ["M8", 75.160, 115.417], ["M8", 69.160, 115.417], ["M8", 63.160, 115.417], ["M8", 75.160, 110.017], ["M8", 69.160, 110.017], ["M8", 63.160, 110.017], ["M9", 75.160, 210.000], ["M9", 75.160, 214.000], ["M9", 75.160, 218.000], ["M9", 75.160, 222.000], ["M9", 69.160, 210.000], ["M9", 69.160, 214.000], ["M9", 69.160, 218.000], ["M9", 69.160, 222.000], ["M9", 63.160, 210.000], ["M9", 63.160, 214.000], ["M9", 63.160, 218.000], ["M9", 63.160, 222.000], ["M8", 75.160, 223.417], ["M8", 69.160, 223.417], ["M8", 63.160, 223.417], ["M8", 75.160, 218.017], ["M8", 69.160, 218.017], ["M8", 63.160, 218.017], ["M8", 75.160, 212.617], ["M8", 69.160, 212.617], ["M8", 63.160, 212.617]]
