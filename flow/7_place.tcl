# ============================================================================
# 7_place.tcl : repair, detailed placement and placed timing
# ============================================================================

source flow/settings.tcl

read_libraries
read_db $flow_dir/6_scan_stitch.odb
read_constraints

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells added by stitching are placed again only when there are enough of them to matter.
set added 0
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { incr added }
}
if {$added > $incremental_cells} {
  global_placement -incremental -timing_driven -routability_driven -density $place_density
}

estimate_parasitics -placement
with_test_nets_free { repair_design }
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $flow_dir/7_place

# Utilization counts cells, taps and macros over the core.
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set utilization [expr {100.0 * $used / $core_area}]
set slvt_share [expr {double($slvt) / $cells}]

# The scan enable must leave the port through a buffer tree.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set scan_enable_loads [llength [$scan_enable getITerms]]

set slow_setup [sta::worst_slack -max -corner slow]
set slow_tns [sta::total_negative_slack -max -corner slow]
set fast_hold [sta::worst_slack -min -corner fast]

# The router writes the congestion report only when some edge is congested.
file delete -force $report.congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report.congestion.rpt
set overflow 0
if {[file exists $report.congestion.rpt]} {
  set stream [open $report.congestion.rpt]
  set overflow [llength [lsearch -all [split [read $stream] \n] "*violation type*"]]
  close $stream
}

set summary [open $report.summary.txt w]
foreach {label value} [list \
  "cells placed"              $cells \
  "utilization %"             [format %.1f $utilization] \
  "SLVT share %"              [format %.1f [expr {100 * $slvt_share}]] \
  "scan enable port loads"    $scan_enable_loads \
  "setup WNS slow, ps"        [format %.1f $slow_setup] \
  "setup TNS slow, ps"        [format %.1f $slow_tns] \
  "hold WNS fast, ps"         [format %.1f $fast_hold] \
  "congested gcell edges"     $overflow] {
  puts $summary [format "%-26s %s" $label $value]
}

# Worst endpoints by unit, from the top-level instance that holds each end
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./]+)\.} $name -> unit]} { return $unit }
  return "top"
}
puts $summary "\nWorst setup paths at the slow corner, slack in ps:"
set worst {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $report_paths -sort_by_slack] {
  lappend worst [list [expr {[$path slack] * 1e12}] [unit_of [$path startpoint]] [unit_of [$path endpoint]] \
    [get_full_name [$path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $worst] 0 $report_paths-1] {
  puts $summary [format "%8.1f  %-18s -> %-18s %s" {*}$path]
}
close $summary
puts [exec cat $report.summary.txt]

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $report.hold.rpt
with_test_nets_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt }
check_setup -verbose > $report.check_setup.rpt
set stream [open $report.check_setup.rpt]
set open_ends [llength [lsearch -all [split [read $stream] \n] "  *"]]
close $stream
if {$open_ends > 0} { error "$open_ends unconstrained ends after stitching, see $report.check_setup.rpt" }

if {$slvt_share > $slvt_share_limit} { error "SLVT share [format %.3f $slvt_share] over $slvt_share_limit" }
if {$scan_enable_loads > $scan_enable_fanout} { error "$scan_enable_port drives $scan_enable_loads pins without a tree" }

write_db $flow_dir/7_place.odb
write_def $flow_dir/7_place.def
write_verilog $flow_dir/7_place.v
