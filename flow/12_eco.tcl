# ============================================================================
# 12_eco.tcl : repair of the last violations on the routed layout
# ============================================================================

source flow/settings.tcl
source flow/stage_common.tcl

open_for_routing final.odb
set block [ord::get_db_block]
set report $flow_dir/12_eco

# ----------------------------------------------------------------------------
# Violations on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report.spef
read_spef $report.spef
timing_line "routed"

proc violations {} {
  set found {}
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    if {[sta::worst_slack -max -scene $scene] < 0} { lappend found "setup $scene" }
    if {[sta::worst_slack -min -scene $scene] < 0} { lappend found "hold $scene" }
  }
  set counts [with_test_nets_free {
    list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
      fanout [sta::max_fanout_violation_count]
  }]
  foreach {kind count} $counts {
    if {$count > 0} { lappend found "$count $kind" }
  }
  return $found
}

set found [violations]
if {![llength $found] && ![llength $eco_buffers]} {
  puts "ECO: nothing to repair, the final layout stands"
  exit 0
}
puts "ECO: repairing [join [concat $found [lmap pin $eco_buffers { list buffer $pin }]] {, }]"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Each net's pins and each cell's master and place before the edits, so that
# the nets whose wires no longer fit can be found afterwards.
proc layout_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$::block getNets] {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}

remove_fillers
lassign [layout_snapshot] cells_before nets_before

global_route -start_incremental
set count 0
foreach pin $eco_buffers {
  incr count
  insert_buffer -buffer_cell $eco_buffer_master -load_pins [get_pins $pin] \
    -buffer_name eco_buffer_$count -net_name eco_net_$count
}
with_test_nets_free { repair_design }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of nets whose pins changed or moved are routed anew.
lassign [layout_snapshot] cells_after nets_after
set moved {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} { dict set moved $name 1 }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO: [dict size $moved] cells new or moved, $touched nets to route again"
global_route -end_incremental -congestion_report_file $report.congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A pin without an access point (DRT-1231) can stop the route on a net that was
# not touched; the route is then made again from every guide, without wires.
if {[catch {detailed_route -output_drc $report.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  puts "ECO: $message; routing every net again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $report.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $report.drc_filled.rpt
set markers [llength [lsearch -all [split [exec cat $report.drc_filled.rpt] \n] "violation type:*"]]
if {$markers > 0} { error "$markers DRC markers after the ECO, see $report.drc_filled.rpt" }

write_final
timing_line "repaired"
set left [violations]
if {[llength $left]} { puts "ECO: still [join $left {, }]" }
