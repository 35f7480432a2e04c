# ============================================================================
# 13_figures.tcl : clock and placement figures of the final layout
# ============================================================================

source flow/settings.tcl
source scripts/clock_report.tcl

read_libraries
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_modes $report_modes
read_spef $flow_dir/final.spef

set report $flow_dir/13_figures

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

report_clock_insertion $report.clocks.rpt [lmap scene [get_scenes] { get_name $scene }]
puts [exec cat $report.clocks.rpt]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set figures [design_figures]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stream [open $report.summary.txt w]
foreach {label value} [list \
  "die (um)"       [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  "cells placed"   [dict get $figures cells] \
  "utilization %"  [format %.1f [dict get $figures utilization]] \
  "SLVT share %"   [format %.1f [dict get $figures slvt_share]]] {
  puts $stream [format "%-16s %s" $label $value]
}
close $stream
puts [exec cat $report.summary.txt]
