# lfnst_lane_lp: limits of the low-power part (chroma LFNST decision lane, ASAP7)
# The limits of release 1.0 at 1,100 MHz in release 1.0's die, with a goal on
# the workload power.

kind = "block"
kit = "asap7"

# About 50,000 placed cells are planned; the ceiling is twice that.
cells = 100000

[limits]
# 3% per rail at 1.25 times the sustained workload's power. Static drop is
# linear in the currents, so this is 2.4% at the workload's own power.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Assumed macro power at full rate, added to each instance.
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0, fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0 }

# ---------------------------------------------------------------------------
# Clocks: periods by mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture", "mbist", "tap"]
period_ns = 0.909

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture", "mbist", "tap"]
period_ns = 2.5

# The TAP is outside the scan chains, so tck keeps 50 MHz in shift mode too.
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 20.0

# Scan shift at 100 MHz on the core and fabric clock ports.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# ---------------------------------------------------------------------------
# Clocks: uncertainty [hold, setup], every mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name = ["clk_core"]
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["tck"]
uncertainty_ns = [0.008, 0.6]

# ---------------------------------------------------------------------------
# Ports: budgets by interface and mode
# ---------------------------------------------------------------------------

# Coefficient and luma mode map streams, west edge
[[timing.port]]
name = ["coef_*", "lmap_*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# Result stream, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# AHB-Lite slave on the fabric clock, south edge
[[timing.port]]
name = ["h*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Test access port, south edge, in every mode
[[timing.port]]
name = ["tms", "tdi", "trst_n"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["tdo*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
output_ns = [0.0, 7.0]

# Scan shift: the tester times every other port at 4 ns.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Boundary drive and load, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Steady-state interval between accepted pairs, from the workload run
[[goal]]
figure = "bench_pair_interval_cycles"
max = 200

# First beat to decision on an idle lane, from the workload run
[[goal]]
figure = "bench_pair_latency_cycles"
max = 232

# Outline fixed at RTL freeze: a 3:2 die at 52% utilization, about 26,350 um2,
# with room for snapping the die to the rows and sites
[[goal]]
figure = "die_area_um2"
min = 26100
max = 26500

# Workload power of the final netlist with the assumed macro power, 1.4 mW
# under release 1.2's 43.4 mW
[[goal]]
figure = "power_mw"
max = 42.0
