# ============================================================================
# eco2_finish.tcl : checks, timing and final files of the ECO 2 layout
# ============================================================================

source flow/settings.tcl
source scripts/clock_report.tcl
source eco/eco2_common.tcl

read_libraries
read_def $eco2_flow_dir/4_route.def
set ::clock_tree_built 1
read_modes $report_modes

set report $eco2_flow_dir/5_finish
set faults {}

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

check_placement -verbose
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

set antennas [check_antennas -report_file $report.antenna.rpt]
if {$antennas > 0} { lappend faults "$antennas antenna violations" }

drt::check_drc -output_file $report.drc.rpt
set markers [llength [lsearch -all [split [exec cat $report.drc.rpt] \n] "violation type:*"]]
if {$markers > 0} { lappend faults "$markers DRC markers" }

set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" && ![$net isSpecial]} { incr open_nets }
}
if {$open_nets > 0} { lappend faults "$open_nets nets without wires" }

write_db $eco2_flow_dir/final.odb
write_def $eco2_flow_dir/final.def
write_verilog $eco2_flow_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Nothing may be repaired in metal alone, so a miss here stops the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco2_flow_dir/final.spef
read_spef $eco2_flow_dir/final.spef
timing_line "final"
endpoint_slacks "final"

foreach scene [lmap scene [get_scenes] { get_name $scene }] {
  if {[sta::worst_slack -max -scene $scene] < 0} { lappend faults "setup missed in $scene" }
  if {[sta::worst_slack -min -scene $scene] < 0} { lappend faults "hold missed in $scene" }
}

set figures [design_figures]
report_clock_insertion $report.clocks.rpt {slow fast}
puts [exec cat $report.clocks.rpt]

set summary [open $report.summary.txt w]
foreach {label value} [list \
  "cells placed"              [dict get $figures cells] \
  "utilization %"             [format %.1f [dict get $figures utilization]] \
  "SLVT share %"              [format %.1f [dict get $figures slvt_share]] \
  "DRC markers"               $markers \
  "antenna violations"        $antennas \
  "nets without wires"        $open_nets] {
  puts $summary [format "%-26s %s" $label $value]
}
puts $summary ""
timing_table $summary
close $summary
puts [exec cat $report.summary.txt]

report_checks -path_delay max -scene slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $report.setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 3 > $report.hold.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 3 >> $report.hold.rpt
report_checks -path_delay max -scene slow -to [endpoint_pins] -fields {slew cap fanout} -digits 3 \
  > $report.endpoints.rpt
with_test_nets_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}
if {$electrical > 0} { lappend faults "$electrical slew, capacitance or fanout violations" }

if {[llength $faults]} { error "final checks: [join $faults {, }]" }
