# ============================================================================
# lfnst_lane_lp.toml : sign-off configuration of the low-power part
# ============================================================================

include = "signoff/lfnst_lane_lp.limits.toml"
design  = "lp/design.json"

# The RTL of release 2.0 with the part's identifiers and power changes,
# synthesized and laid out again at 1,100 MHz in release 1.0's die
[files]
synth = "build/lp/flow/1_synth.v"
def   = "build/lp/flow/final.def"
gds   = "build/lp/flow/final.gds"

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
model = ["build/lp/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/lp/src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/lp/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/lp/src/tb/macros/fakeregfile_64x64.sv"]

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
files    = ["build/lp/src/tb/lfnst_tb_ahb.sv", "build/lp/src/tb/lfnst_tb_tap.sv", "build/lp/src/tb/lfnst_lane_tb.sv"]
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
# Generated by scripts/power_sources.tcl (make power-sources) from the grid:
# each bump on a 50 um pitch per rail, as points on the M8 and M9 straps
# under its 16 um pad
sources.VDD = [["M9", 18.160, 10.000], ["M9", 18.160, 14.000], ["M9", 18.160, 18.000], ["M9", 18.160, 22.000], ["M9", 12.160, 10.000], ["M9", 12.160, 14.000], ["M9", 12.160, 18.000], ["M9", 12.160, 22.000], ["M9", 6.160, 10.000], ["M9", 6.160, 14.000], ["M9", 6.160, 18.000], ["M9", 6.160, 22.000], ["M8", 18.160, 20.917], ["M8", 12.160, 20.917], ["M8", 6.160, 20.917], ["M8", 18.160, 15.517], ["M8", 12.160, 15.517], ["M8", 6.160, 15.517], ["M8", 18.160, 10.117], ["M8", 12.160, 10.117], ["M8", 6.160, 10.117], ["M9", 18.160, 60.000], ["M9", 18.160, 64.000], ["M9", 18.160, 68.000], ["M9", 18.160, 72.000], ["M9", 12.160, 60.000], ["M9", 12.160, 64.000], ["M9", 12.160, 68.000], ["M9", 12.160, 72.000], ["M9", 6.160, 60.000], ["M9", 6.160, 64.000], ["M9", 6.160, 68.000], ["M9", 6.160, 72.000], ["M8", 18.160, 69.517], ["M8", 12.160, 69.517], ["M8", 6.160, 69.517], ["M8", 18.160, 64.117], ["M8", 12.160, 64.117], ["M8", 6.160, 64.117], ["M8", 18.160, 58.717], ["M8", 12.160, 58.717], ["M8", 6.160, 58.717], ["M9", 18.160, 110.000], ["M9", 18.160, 114.000], ["M9", 18.160, 118.000], ["M9", 18.160, 122.000], ["M9", 12.160, 110.000], ["M9", 12.160, 114.000], ["M9", 12.160, 118.000], ["M9", 12.160, 122.000], ["M9", 6.160, 110.000], ["M9", 6.160, 114.000], ["M9", 6.160, 118.000], ["M9", 6.160, 122.000], ["M8", 18.160, 123.517], ["M8", 12.160, 123.517], ["M8", 6.160, 123.517], ["M8", 18.160, 118.117], ["M8", 12.160, 118.117], ["M8", 6.160, 118.117], ["M8", 18.160, 112.717], ["M8", 12.160, 112.717], ["M8", 6.160, 112.717], ["M9", 66.160, 10.000], ["M9", 66.160, 14.000], ["M9", 66.160, 18.000], ["M9", 66.160, 22.000], ["M9", 60.160, 10.000], ["M9", 60.160, 14.000], ["M9", 60.160, 18.000], ["M9", 60.160, 22.000], ["M9", 54.160, 10.000], ["M9", 54.160, 14.000], ["M9", 54.160, 18.000], ["M9", 54.160, 22.000], ["M8", 66.160, 20.917], ["M8", 60.160, 20.917], ["M8", 54.160, 20.917], ["M8", 66.160, 15.517], ["M8", 60.160, 15.517], ["M8", 54.160, 15.517], ["M8", 66.160, 10.117], ["M8", 60.160, 10.117], ["M8", 54.160, 10.117], ["M9", 66.160, 60.000], ["M9", 66.160, 64.000], ["M9", 66.160, 68.000], ["M9", 66.160, 72.000], ["M9", 60.160, 60.000], ["M9", 60.160, 64.000], ["M9", 60.160, 68.000], ["M9", 60.160, 72.000], ["M9", 54.160, 60.000], ["M9", 54.160, 64.000], ["M9", 54.160, 68.000], ["M9", 54.160, 72.000], ["M8", 66.160, 69.517], ["M8", 60.160, 69.517], ["M8", 54.160, 69.517], ["M8", 66.160, 64.117], ["M8", 60.160, 64.117], ["M8", 54.160, 64.117], ["M8", 66.160, 58.717], ["M8", 60.160, 58.717], ["M8", 54.160, 58.717], ["M9", 66.160, 110.000], ["M9", 66.160, 114.000], ["M9", 66.160, 118.000], ["M9", 66.160, 122.000], ["M9", 60.160, 110.000], ["M9", 60.160, 114.000], ["M9", 60.160, 118.000], ["M9", 60.160, 122.000], ["M9", 54.160, 110.000], ["M9", 54.160, 114.000], ["M9", 54.160, 118.000], ["M9", 54.160, 122.000], ["M8", 66.160, 123.517], ["M8", 60.160, 123.517], ["M8", 54.160, 123.517], ["M8", 66.160, 118.117], ["M8", 60.160, 118.117], ["M8", 54.160, 118.117], ["M8", 66.160, 112.717], ["M8", 60.160, 112.717], ["M8", 54.160, 112.717], ["M9", 114.160, 10.000], ["M9", 114.160, 14.000], ["M9", 114.160, 18.000], ["M9", 114.160, 22.000], ["M9", 108.160, 10.000], ["M9", 108.160, 14.000], ["M9", 108.160, 18.000], ["M9", 108.160, 22.000], ["M8", 114.160, 20.917], ["M8", 108.160, 20.917], ["M8", 114.160, 15.517], ["M8", 108.160, 15.517], ["M8", 114.160, 10.117], ["M8", 108.160, 10.117], ["M9", 114.160, 60.000], ["M9", 114.160, 64.000], ["M9", 114.160, 68.000], ["M9", 114.160, 72.000], ["M9", 108.160, 60.000], ["M9", 108.160, 64.000], ["M9", 108.160, 68.000], ["M9", 108.160, 72.000], ["M8", 114.160, 69.517], ["M8", 108.160, 69.517], ["M8", 114.160, 64.117], ["M8", 108.160, 64.117], ["M8", 114.160, 58.717], ["M8", 108.160, 58.717], ["M9", 114.160, 110.000], ["M9", 114.160, 114.000], ["M9", 114.160, 118.000], ["M9", 114.160, 122.000], ["M9", 108.160, 110.000], ["M9", 108.160, 114.000], ["M9", 108.160, 118.000], ["M9", 108.160, 122.000], ["M8", 114.160, 123.517], ["M8", 108.160, 123.517], ["M8", 114.160, 118.117], ["M8", 108.160, 118.117], ["M8", 114.160, 112.717], ["M8", 108.160, 112.717], ["M9", 168.160, 10.000], ["M9", 168.160, 14.000], ["M9", 168.160, 18.000], ["M9", 168.160, 22.000], ["M9", 162.160, 10.000], ["M9", 162.160, 14.000], ["M9", 162.160, 18.000], ["M9", 162.160, 22.000], ["M9", 156.160, 10.000], ["M9", 156.160, 14.000], ["M9", 156.160, 18.000], ["M9", 156.160, 22.000], ["M8", 168.160, 20.917], ["M8", 162.160, 20.917], ["M8", 156.160, 20.917], ["M8", 168.160, 15.517], ["M8", 162.160, 15.517], ["M8", 156.160, 15.517], ["M8", 168.160, 10.117], ["M8", 162.160, 10.117], ["M8", 156.160, 10.117], ["M9", 168.160, 60.000], ["M9", 168.160, 64.000], ["M9", 168.160, 68.000], ["M9", 168.160, 72.000], ["M9", 162.160, 60.000], ["M9", 162.160, 64.000], ["M9", 162.160, 68.000], ["M9", 162.160, 72.000], ["M9", 156.160, 60.000], ["M9", 156.160, 64.000], ["M9", 156.160, 68.000], ["M9", 156.160, 72.000], ["M8", 168.160, 69.517], ["M8", 162.160, 69.517], ["M8", 156.160, 69.517], ["M8", 168.160, 64.117], ["M8", 162.160, 64.117], ["M8", 156.160, 64.117], ["M8", 168.160, 58.717], ["M8", 162.160, 58.717], ["M8", 156.160, 58.717], ["M9", 168.160, 110.000], ["M9", 168.160, 114.000], ["M9", 168.160, 118.000], ["M9", 168.160, 122.000], ["M9", 162.160, 110.000], ["M9", 162.160, 114.000], ["M9", 162.160, 118.000], ["M9", 162.160, 122.000], ["M9", 156.160, 110.000], ["M9", 156.160, 114.000], ["M9", 156.160, 118.000], ["M9", 156.160, 122.000], ["M8", 168.160, 123.517], ["M8", 162.160, 123.517], ["M8", 156.160, 123.517], ["M8", 168.160, 118.117], ["M8", 162.160, 118.117], ["M8", 156.160, 118.117], ["M8", 168.160, 112.717], ["M8", 162.160, 112.717], ["M8", 156.160, 112.717]]
sources.VSS = [["M9", 39.160, 35.000], ["M9", 39.160, 39.000], ["M9", 39.160, 43.000], ["M9", 39.160, 47.000], ["M9", 33.160, 35.000], ["M9", 33.160, 39.000], ["M9", 33.160, 43.000], ["M9", 33.160, 47.000], ["M8", 39.160, 45.217], ["M8", 33.160, 45.217], ["M8", 39.160, 39.817], ["M8", 33.160, 39.817], ["M8", 39.160, 34.417], ["M8", 33.160, 34.417], ["M9", 39.160, 85.000], ["M9", 39.160, 89.000], ["M9", 39.160, 93.000], ["M9", 39.160, 97.000], ["M9", 33.160, 85.000], ["M9", 33.160, 89.000], ["M9", 33.160, 93.000], ["M9", 33.160, 97.000], ["M8", 39.160, 93.817], ["M8", 33.160, 93.817], ["M8", 39.160, 88.417], ["M8", 33.160, 88.417], ["M8", 39.160, 83.017], ["M8", 33.160, 83.017], ["M9", 93.160, 35.000], ["M9", 93.160, 39.000], ["M9", 93.160, 43.000], ["M9", 93.160, 47.000], ["M9", 87.160, 35.000], ["M9", 87.160, 39.000], ["M9", 87.160, 43.000], ["M9", 87.160, 47.000], ["M9", 81.160, 35.000], ["M9", 81.160, 39.000], ["M9", 81.160, 43.000], ["M9", 81.160, 47.000], ["M8", 93.160, 45.217], ["M8", 87.160, 45.217], ["M8", 81.160, 45.217], ["M8", 93.160, 39.817], ["M8", 87.160, 39.817], ["M8", 81.160, 39.817], ["M8", 93.160, 34.417], ["M8", 87.160, 34.417], ["M8", 81.160, 34.417], ["M9", 93.160, 85.000], ["M9", 93.160, 89.000], ["M9", 93.160, 93.000], ["M9", 93.160, 97.000], ["M9", 87.160, 85.000], ["M9", 87.160, 89.000], ["M9", 87.160, 93.000], ["M9", 87.160, 97.000], ["M9", 81.160, 85.000], ["M9", 81.160, 89.000], ["M9", 81.160, 93.000], ["M9", 81.160, 97.000], ["M8", 93.160, 93.817], ["M8", 87.160, 93.817], ["M8", 81.160, 93.817], ["M8", 93.160, 88.417], ["M8", 87.160, 88.417], ["M8", 81.160, 88.417], ["M8", 93.160, 83.017], ["M8", 87.160, 83.017], ["M8", 81.160, 83.017], ["M9", 141.160, 35.000], ["M9", 141.160, 39.000], ["M9", 141.160, 43.000], ["M9", 141.160, 47.000], ["M9", 135.160, 35.000], ["M9", 135.160, 39.000], ["M9", 135.160, 43.000], ["M9", 135.160, 47.000], ["M9", 129.160, 35.000], ["M9", 129.160, 39.000], ["M9", 129.160, 43.000], ["M9", 129.160, 47.000], ["M8", 141.160, 45.217], ["M8", 135.160, 45.217], ["M8", 129.160, 45.217], ["M8", 141.160, 39.817], ["M8", 135.160, 39.817], ["M8", 129.160, 39.817], ["M8", 141.160, 34.417], ["M8", 135.160, 34.417], ["M8", 129.160, 34.417], ["M9", 141.160, 85.000], ["M9", 141.160, 89.000], ["M9", 141.160, 93.000], ["M9", 141.160, 97.000], ["M9", 135.160, 85.000], ["M9", 135.160, 89.000], ["M9", 135.160, 93.000], ["M9", 135.160, 97.000], ["M9", 129.160, 85.000], ["M9", 129.160, 89.000], ["M9", 129.160, 93.000], ["M9", 129.160, 97.000], ["M8", 141.160, 93.817], ["M8", 135.160, 93.817], ["M8", 129.160, 93.817], ["M8", 141.160, 88.417], ["M8", 135.160, 88.417], ["M8", 129.160, 88.417], ["M8", 141.160, 83.017], ["M8", 135.160, 83.017], ["M8", 129.160, 83.017], ["M9", 189.160, 35.000], ["M9", 189.160, 39.000], ["M9", 189.160, 43.000], ["M9", 189.160, 47.000], ["M9", 183.160, 35.000], ["M9", 183.160, 39.000], ["M9", 183.160, 43.000], ["M9", 183.160, 47.000], ["M8", 189.160, 45.217], ["M8", 183.160, 45.217], ["M8", 189.160, 39.817], ["M8", 183.160, 39.817], ["M8", 189.160, 34.417], ["M8", 183.160, 34.417], ["M9", 189.160, 85.000], ["M9", 189.160, 89.000], ["M9", 189.160, 93.000], ["M9", 189.160, 97.000], ["M9", 183.160, 85.000], ["M9", 183.160, 89.000], ["M9", 183.160, 93.000], ["M9", 183.160, 97.000], ["M8", 189.160, 93.817], ["M8", 183.160, 93.817], ["M8", 189.160, 88.417], ["M8", 183.160, 88.417], ["M8", 189.160, 83.017], ["M8", 183.160, 83.017]]
