# ============================================================================
# 8_cts.tcl : clock trees, timing repair and legal placement
# ============================================================================

source flow/settings.tcl
source flow/stage_common.tcl
source scripts/clock_report.tcl

read_libraries
read_db $flow_dir/7_place.odb
read_modes $repair_modes

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set cells_placed [dict get [design_figures] cells]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer before any logic.
buffer_ports
set port_buffers [expr {[dict get [design_figures] cells] - $cells_placed}]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, where M5 has 19. Each macro clock
# pin loads as much as twenty flops (25 fF), so the macros stay sinks of the core
# tree on leaves of their own, rather than joining the register leaves beside them.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis
report_cts -out_file $flow_dir/8_cts.tree.rpt
set clock_buffers [expr {[dict get [design_figures] cells] - $cells_placed - $port_buffers}]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_modes $repair_modes
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

timing_line "tree built"

repair_timing -setup -setup_margin $setup_margin
timing_line "setup repaired"
repair_timing -hold -hold_margin $hold_margin
timing_line "hold repaired"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
timing_line "legalized"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $flow_dir/8_cts
set figures [design_figures]
set cells [dict get $figures cells]

report_clock_insertion $report.clocks.rpt [lmap scene [get_scenes] { get_name $scene }]
puts [exec cat $report.clocks.rpt]

stage_summary $report [list \
  "cells placed"              $cells \
  "port buffers"              $port_buffers \
  "clock buffers"             $clock_buffers \
  "repair cells"              [expr {$cells - $cells_placed - $port_buffers - $clock_buffers}] \
  "utilization %"             [format %.1f [dict get $figures utilization]] \
  "SLVT share %"              [format %.1f [dict get $figures slvt_share]]]

write_db $flow_dir/8_cts.odb
write_def $flow_dir/8_cts.def
write_verilog $flow_dir/8_cts.v
