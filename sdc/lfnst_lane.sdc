# ============================================================================
# lfnst_lane.sdc : timing constraints of the lane, all modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture mbist tap}} {
  error "lfnst_lane.sdc: unknown mode '$mode'"
}

# ----------------------------------------------------------------------------
# Clocks (ps)
# ----------------------------------------------------------------------------

# A speed grade gives its own core period (CORE_PERIOD_PS)
if {[info exists ::CORE_PERIOD_PS]} {
  set core_target $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_target $::env(CORE_PERIOD_PS)
} else {
  set core_target 909
}

# The tester drives clk_core and hclk as one shift clock, so in shift mode
# both have the same waveform and every path between them is timed
if {$mode eq "shift"} {
  set core_period   10000
  set fabric_period 10000
} else {
  set core_period   $core_target
  set fabric_period 2500
}
set test_period 20000

create_clock -name clk_core -period $core_period   [get_ports clk_core]
create_clock -name hclk     -period $fabric_period [get_ports hclk]
create_clock -name tck      -period $test_period   [get_ports tck]

set_clock_uncertainty -setup 27  [get_clocks clk_core]
set_clock_uncertainty -setup 75  [get_clocks hclk]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold  8   [get_clocks {clk_core hclk tck}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

switch $mode {
  func -
  tap {
    # Mission mode and TAP access keep the scan and BIST muxes on the
    # functional path
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift holds scan enable high so that every scan flop loads its scan input
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture -
  mbist {
    # Capture and memory BIST run the functional paths in test mode. The BIST
    # select is a register of the BIST controller, not a port, so it is left
    # free here.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------------
# Boundary (fF)
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival hclk]
set test_clock   [at_mean_arrival tck]

set stream_inputs  [get_ports {coef_valid coef_data* lmap_valid lmap_data*}]
set stream_outputs [get_ports {coef_ready lmap_ready}]
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data*}]
set ahb_inputs     [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs    [get_ports {hreadyout hresp hrdata*}]
set tap_inputs     [get_ports {tms tdi trst_n}]
set tap_outputs    [get_ports {tdo tdo_en}]
set scan_inputs    [get_ports scan_in*]
set scan_outputs   [get_ports scan_out*]

# In shift mode the tester samples every port but the TAP's at 4 ns
if {$mode eq "shift"} {
  set stream_budget 4000
  set result_budget 4000
  set ahb_budget    4000
  set scan_budget   4000
} else {
  set stream_budget 365
  set result_budget 455
  set ahb_budget    1250
  set scan_budget   365
}

# ----------------------------------------------------------------------------
# Coefficient and luma map streams
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max $stream_budget $stream_inputs
set_input_delay  {*}$core_clock -min 0              $stream_inputs
set_output_delay {*}$core_clock -max $stream_budget $stream_outputs
set_output_delay {*}$core_clock -min 0              $stream_outputs

# ----------------------------------------------------------------------------
# Result stream
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max $result_budget $result_inputs
set_input_delay  {*}$core_clock -min 0              $result_inputs
set_output_delay {*}$core_clock -max $result_budget $result_outputs
set_output_delay {*}$core_clock -min 0              $result_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave
# ----------------------------------------------------------------------------

set_input_delay  {*}$fabric_clock -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0           $ahb_inputs
set_output_delay {*}$fabric_clock -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_clock -min 0           $ahb_outputs

# ----------------------------------------------------------------------------
# Test access port
# ----------------------------------------------------------------------------

# tdo and tdo_en leave on the falling edge and are sampled on the next rise
set_input_delay  {*}$test_clock -max 8000 $tap_inputs
set_input_delay  {*}$test_clock -min 0    $tap_inputs
set_output_delay {*}$test_clock -max 7000 $tap_outputs
set_output_delay {*}$test_clock -min 0    $tap_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Outside shift mode the chain ports are idle and get the stream budget
set_input_delay  {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay  {*}$core_clock -min 0            $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0            $scan_outputs

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_core_n is asynchronous and enters a two-stage synchronizer, so its wire
# is bounded to one core period and has no hold check
set_max_delay $core_target -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# A zero input delay gives the port a reference clock, so that the checks of
# unconstrained ends see it; the bound above still decides its path
set_input_delay 0 -clock clk_core [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

set crossing_bound $core_target

# Core and fabric meet only at synchronizers and at words held under the
# bridge handshake, so each direction is bounded to one core period in place
# of a timed check. In shift mode the two are timed as one clock.
if {$mode ne "shift"} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
}

# The BIST request, running and done bits pass synchronizers between the TAP
# and the core, and the pass bits settle before done is set, so both
# directions are bounded to one core period in every mode
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
