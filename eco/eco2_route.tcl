# ============================================================================
# eco2_route.tcl : route of the ECO 2 nets alone, in a scratch session
# ============================================================================

source flow/settings.tcl

foreach variable {ROUTE_DEF ROUTE_NETS ROUTE_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "ECO route: $variable is not set"
  }
}
set route_out $::env(ROUTE_OUT)
set report    [file rootname $route_out]

# A failed run must leave no output that a later splice could take up.
file delete -force $route_out

# The session starts from the DEF, because reading the layout's .odb crashes.
read_libraries
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

# Routing takes four threads, the cores that an ECO run is given, whatever
# the command line or route_threads ask.
set_thread_count 4

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set changed {}
set stream [open $::env(ROUTE_NETS)]
set lines [split [read $stream] \n]
close $stream
foreach line $lines {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[dict exists $changed $name]} { error "ECO route: $name is listed twice" }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO route: no net $name in $::env(ROUTE_DEF)" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "ECO route: $name is a special or supply net"
  }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    error "ECO route: $name still has wires in $::env(ROUTE_DEF)"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "ECO route: $name has fewer than two pins"
  }
  dict set changed $name $net
}
if {[dict size $changed] == 0} { error "ECO route: $::env(ROUTE_NETS) lists no net" }

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Every other wired net becomes special, with its segments, patches and vias
# as special wires. The routers leave special nets alone and see their shapes
# as obstructions. Incremental routing would move neighbours and clock
# trunks, and neither wire type FIXED nor dont_touch stops it. Nets of one pin
# carry no wire (unused adder outputs and input ports in the release).
# A special net loses its non-default rule, so the wider spacing that the
# clock roots take is kept by an obstruction around each of their segments,
# grown by the rule's spacing beyond the layer's own. The obstructions stay in
# this session; only the changed nets' wiring leaves it.
set ndr_boxes {}
set obstructions {}
proc keep_out {rule shape} {
  set layer [$shape getTechLayer]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} return
  set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  if {$margin <= 0} return
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  lappend ::obstructions [odb::dbObstruction_create $::block $layer [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
    [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
  lappend ::ndr_boxes [list $layer [$layer_rule getSpacing] {*}$box]
}

set shapes  [odb::new_dbWireShapeItr]
set shape   [odb::new_dbShape]
set held    0
set boxes   0
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend unwired [$net getName] }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set rule [$net getNonDefaultRule]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && $rule ne "NULL"} { keep_out $rule $shape }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if {[llength $unwired]} {
  error "ECO route: [llength $unwired] unlisted nets without wires, first [lrange $unwired 0 4]"
}
puts "ECO route: [dict size $changed] nets to route, $held nets held with $boxes special shapes"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

proc track_grids {block} {
  lmap grid [$block getTrackGrids] {
    list [[$grid getTechLayer] getName] [$grid getGridX] [$grid getGridY]
  }
}

set cells_before  [llength [$block getInsts]]
set nets_before   [llength [$block getNets]]
set tracks_before [track_grids $block]
set start [clock milliseconds]

set_routing_layers -signal $routing_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report.congestion.rpt -verbose

# Antennas are cured by metal bridges alone, because a metal-only ECO can
# take no diode or repeater. The session reads no constraints, so the route
# is made without timing.
detailed_route -output_drc $report.drc.rpt -bridge_antennas -no_timing \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

puts [format "ECO route: routed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# The keep-outs overlap the held wires beside the clock roots, so the route's
# own report counts those places; they go before the checks, which then see
# the layout as it will be written.
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set faults {}

if {[llength [$block getInsts]] != $cells_before || [llength [$block getNets]] != $nets_before} {
  lappend faults "the route added cells or nets"
}
if {[track_grids $block] ne $tracks_before} {
  lappend faults "the route moved the track grid"
}

set unrouted [lmap name [dict keys $changed] {
  if {[[dict get $changed $name] getWire] ne "NULL"} continue
  set name
}]
if {[llength $unrouted]} { lappend faults "unrouted nets: $unrouted" }

# Held nets are special, so the wiring check sees the changed nets alone.
set wiring_faults [check_wiring -verbose]
if {$wiring_faults > 0} { lappend faults "$wiring_faults wiring faults (opens, dead ends or rings)" }

set antennas 0
set antenna_report [open $report.antenna.rpt w]
dict for {name net} $changed {
  set count [check_antennas -net $name -report_file $report.antenna_net.rpt]
  incr antennas $count
  set stream [open $report.antenna_net.rpt]
  puts -nonewline $antenna_report [read $stream]
  close $stream
}
close $antenna_report
file delete $report.antenna_net.rpt
if {$antennas > 0} { lappend faults "$antennas antenna violations, see $report.antenna.rpt" }

proc markers {file} {
  set stream [open $file]
  set count [llength [lsearch -all [split [read $stream] \n] "violation type:*"]]
  close $stream
  return $count
}
drt::check_drc -output_file $report.drc_check.rpt
set check_markers [markers $report.drc_check.rpt]
if {$check_markers > 0} {
  lappend faults "$check_markers DRC markers in the check"
}

# A reserved track is a place on the layer's pitch that its vertical track
# patterns leave out. No shape of a changed net may cover one.
set reserved_metal [[ord::get_db_tech] findLayer $reserved_layer]
set kept {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $reserved_metal} { set kept [$grid getGridX] }
}
if {[llength $kept] == 0} { error "ECO route: $reserved_layer has no vertical tracks" }
set pitch [$reserved_metal getPitchX]
set half  [expr {[$reserved_metal getWidth] / 2}]
set kept  [lsort -integer $kept]
set reserved {}
for {set x [lindex $kept 0]} {$x <= [lindex $kept end]} {incr x $pitch} {
  if {[lsearch -sorted -integer $kept $x] < 0} { lappend reserved $x }
}
if {[llength $reserved] == 0} { error "ECO route: $reserved_layer keeps every track" }

proc layer_boxes {net layer} {
  set found {}
  set shapes [odb::new_dbWireShapeItr]
  set shape  [odb::new_dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      if {[$shape getTechLayer] eq $layer} {
        lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $found
}

set on_reserved {}
set reserved_shapes 0
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} continue
  foreach box [layer_boxes $net $reserved_metal] {
    incr reserved_shapes
    lassign $box x_low y_low x_high y_high
    foreach x $reserved {
      if {$x_low < $x + $half && $x_high > $x - $half} {
        lappend on_reserved "$name at x $x"
        break
      }
    }
  }
}
puts "ECO route: $reserved_shapes $reserved_layer shapes of the changed nets, [llength $on_reserved] on reserved tracks"
if {[llength $on_reserved]} { lappend faults "$reserved_layer reserved tracks taken: [lrange $on_reserved 0 4]" }

# No shape of a changed net comes within a held net's non-default spacing
set too_close {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} continue
  foreach entry $ndr_boxes {
    lassign $entry layer spacing x_low y_low x_high y_high
    foreach box [layer_boxes $net $layer] {
      lassign $box bx_low by_low bx_high by_high
      set dx [expr {max(0, max($x_low - $bx_high, $bx_low - $x_high))}]
      set dy [expr {max(0, max($y_low - $by_high, $by_low - $y_high))}]
      if {hypot($dx, $dy) < $spacing} { lappend too_close "$name on [$layer getName]" }
    }
  }
}
puts "ECO route: [llength $ndr_boxes] segments of non-default rule nets kept clear, [llength $too_close] shapes too close"
if {[llength $too_close]} { lappend faults "changed nets inside a non-default spacing: [lrange [lsort -unique $too_close] 0 4]" }

if {[llength $faults]} { error "ECO route: [join $faults {; }]" }

write_def $route_out
