# ============================================================================
# 9_route.tcl : global and detailed routing, fill
# ============================================================================

source flow/settings.tcl
source flow/stage_common.tcl

open_for_routing 8_cts.odb
set block [ord::get_db_block]
set report $flow_dir/9_route

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage here.
global_route -congestion_report_file $report.congestion.rpt -verbose
estimate_parasitics -global_routing
timing_line "global route"

global_route -start_incremental
with_test_nets_free { repair_design }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion.rpt
estimate_parasitics -global_routing
timing_line "repaired"

repair_antennas -jumper_only

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report.drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

set antennas [check_antennas -report_file $report.antenna.rpt]
if {$antennas > 0} { error "$antennas antenna violations after routing, see $report.antenna.rpt" }

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $report.drc_filled.rpt

write_db $flow_dir/9_route.odb
write_def $flow_dir/9_route.def
write_verilog $flow_dir/9_route.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the writes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report.spef
read_spef $report.spef
timing_line "extracted"
