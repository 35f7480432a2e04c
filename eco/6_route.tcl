# ============================================================================
# 6_route.tcl : repair, incremental route and fill of the ECO layout
# ============================================================================

source flow/settings.tcl
source eco/eco_common.tcl

read_libraries
read_db $eco_flow_dir/5_stitch.odb
set ::clock_tree_built 1
read_modes $repair_modes
set_thread_count $route_threads

set block [ord::get_db_block]
set report $eco_flow_dir/6_route
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Spares stay as they are placed and tied
set_dont_touch [get_cells spare_*]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each cell's master and place and each net's pins before the repair, so that
# the nets whose wires no longer fit can be found afterwards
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

lassign [layout_snapshot] cells_before nets_before
global_route -start_incremental
estimate_parasitics -placement
timing_line "placed"
# Electrical repair waits for the extracted wires of the repair stage: on the
# placement's estimates it buffers long nets of the release that met their
# limits once routed. Each timing repair runs only where it has something to
# mend, because a run that changes nothing still takes the wires off the nets
# that it tried.
set setup_worst [tcl::mathfunc::min {*}[lmap scene [get_scenes] { sta::worst_slack -max -scene [get_name $scene] }]]
if {$setup_worst < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
set hold_worst [tcl::mathfunc::min {*}[lmap scene [get_scenes] { sta::worst_slack -min -scene [get_name $scene] }]]
if {$hold_worst < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin }

# Only the repair's new and resized cells move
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
timing_line "repaired"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Wires of the nets that the ECO or the repair changed are routed anew
lassign [layout_snapshot] cells_after nets_after
set moved {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} { dict set moved $name 1 }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"}]
  if {!$changed} {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  }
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
puts "ECO: [dict size $moved] cells new or moved by the repair, $touched nets to route again"
global_route -end_incremental -congestion_report_file $report.congestion.rpt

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

set antennas [check_antennas -report_file $report.antenna.rpt]
if {$antennas > 0} { error "$antennas antenna violations after routing, see $report.antenna.rpt" }

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $report.drc_filled.rpt
set markers [llength [lsearch -all [split [exec cat $report.drc_filled.rpt] \n] "violation type:*"]]
if {$markers > 0} { error "$markers DRC markers after the ECO route, see $report.drc_filled.rpt" }

write_db $eco_flow_dir/6_route.odb
