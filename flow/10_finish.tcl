# ============================================================================
# 10_finish.tcl : final checks, timing of every mode, final files
# ============================================================================

source flow/settings.tcl
source flow/stage_common.tcl
source scripts/clock_report.tcl

read_libraries
read_db $flow_dir/9_route.odb
set ::clock_tree_built 1
read_modes $report_modes

set report $flow_dir/10_finish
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
  if {[$net getWire] eq "NULL"} { incr open_nets }
}
if {$open_nets > 0} { lappend faults "$open_nets nets without wires" }

# ----------------------------------------------------------------------------
# Final files and timing on extracted wires
# ----------------------------------------------------------------------------

write_final
timing_line "final"

set figures [design_figures]
report_clock_insertion $report.clocks.rpt {slow fast}
puts [exec cat $report.clocks.rpt]

stage_summary $report [list \
  "cells placed"              [dict get $figures cells] \
  "utilization %"             [format %.1f [dict get $figures utilization]] \
  "SLVT share %"              [format %.1f [dict get $figures slvt_share]] \
  "DRC markers"               $markers \
  "antenna violations"        $antennas \
  "nets without wires"        $open_nets]

if {[llength $faults]} { error "final checks: [join $faults {, }]" }
