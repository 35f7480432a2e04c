# ============================================================================
# floorplan_setup.tcl : netlist, measured area, die, tracks and macro roles
# ============================================================================

# Sourced by a floorplan stage after the settings: it reads the netlist,
# checks that it fills the fixed core, makes the die and the tracks, finds the
# macros of each role, and gives the procedures that place them.

read_libraries
read_verilog $synth_netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} { expr {double($value) / $::dbu} }
proc master_area {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

# Flops are counted at the size of the scan cells they become.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $name -> base vt
  if {[dict exists $scan_map $base]} {
    set area [master_area [dict get $scan_map $base]_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# The outline is fixed; its rows and sites must be the kit's.
set site [[$db findMaster $tap_master] getSite]
foreach {name value kit} [list row_height $row_height [microns [$site getHeight]] \
                               site_width $site_width [microns [$site getWidth]]] {
  if {abs($value - $kit) > 1e-6} { error "settings give $name $value um, the kit's site has $kit um" }
}

# Taps come one per tap distance in every row, and two at the row ends.
set taps_per_row [expr {ceil($core_width / $tap_distance) + 2}]
set tap_area [expr {$core_rows * $taps_per_row * [master_area $tap_master]}]
set grown_area [expr {$cell_area * (1.0 + $placement_growth) + $macro_area + $tap_area}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {$grown_area / $core_area}]

puts [format "Floorplan: cells %.1f um2 (%d flops at scan size), macros %.1f um2, taps %.1f um2" \
  $cell_area $flops $macro_area $tap_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] [expr {100 * $utilization}]]

if {abs($utilization - $core_utilization) > $utilization_window} {
  error [format "the netlist fills %.1f%% of the fixed core, outside %.0f%% +-%.0f: the outline must be derived again" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_window}]]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

source $platform_dir/openRoad/make_tracks.tcl

# Rebuild M7 as two interleaved patterns at three pitches, leaving every third track out.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count pitch
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
set die_box [$block getDieArea]
set span [$die_box xMax]
for {set phase 0} {$phase < $reserved_every} {incr phase} {
  if {$phase == $reserved_phase} continue
  set first [expr {$origin + $phase * $pitch}]
  set count [expr {($span - $first) / ($reserved_every * $pitch) + 1}]
  $grid addGridPatternX $first $count [expr {$reserved_every * $pitch}]
}
set span [$die_box yMax]
$grid addGridPatternY $origin [expr {($span - $origin) / $pitch + 1}] $pitch
set reserved_origin [expr {$origin + $reserved_phase * $pitch}]
puts [format "Tracks: %s keeps %d of every %d, reserved from x = %.3f um every %.3f um" \
  $reserved_layer [expr {$reserved_every - 1}] $reserved_every \
  [microns $reserved_origin] [microns [expr {$reserved_every * $pitch}]]]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

set roles {}
dict for {role spec} $macro_roles {
  lassign $spec master orientations
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != 2 && $role ne "kernel"} { error "expected two $master, found [llength $names]" }
  if {[llength $names] != 4 && $role eq "kernel"} { error "expected four $master, found [llength $names]" }
  dict set roles $role names $names
  dict set roles $role width [microns [[$db findMaster $master] getWidth]]
  dict set roles $role height [microns [[$db findMaster $master] getHeight]]
  dict set roles $role orientations $orientations
}

# Channel beside a macro edge, from the area of the registers and hold buffers at its pins
proc channel_width {role} {
  global block roles hold_buffers hold_buffer_master channel_register channel_density macro_halo
  set inst [$block findInst [lindex [dict get $roles $role names] 0]]
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
  }
  set per_input [expr {$hold_buffers * [master_area $hold_buffer_master] + [master_area $channel_register]}]
  set area [expr {$inputs * $per_input + $outputs * [master_area $channel_register]}]
  set width [expr {$area / ([dict get $roles $role height] * $channel_density) + $macro_halo}]
  puts [format "Channel: %-6s %3d inputs, %3d outputs, %.2f um" $role $inputs $outputs $width]
  return $width
}

# Width and pin channel of each role's macros, as ROLE_width and ROLE_channel
foreach role [dict keys $macro_roles] {
  set ${role}_width [dict get $roles $role width]
  set ${role}_channel [channel_width $role]
}

# Origins snap to sites in x and to 2.16 um in y, a whole number of rows that also keeps
# the macros' M4 pins on M4 tracks.
set snap_y [expr {8 * $row_height}]
proc snap_x {x} { expr {$::core_margin + round(($x - $::core_margin) / $::site_width) * $::site_width} }
proc snap_y {y} { expr {$::core_margin + round(($y - $::core_margin) / $::snap_y) * $::snap_y} }

# Edge pins are 24 nm squares off the track grid. The router reaches one through a
# regfile's open M4 strip only with an M3 track inside it, else its patches meet the
# ends of the macro's M4 supply stripes, so a column steps east by up to three sites
# until a track crosses its pins.
set pin_track_grid [$block findTrackGrid [$tech findLayer $pin_track_layer]]
lassign [$pin_track_grid getGridPatternX 0] track_origin track_count track_pitch
proc pin_on_track {role x orientation} {
  global db macro_roles track_origin track_pitch dbu
  set master [$db findMaster [lindex [dict get $macro_roles $role] 0]]
  set width [$master getWidth]
  set origin [expr {round($x * $dbu)}]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {$orientation eq "MY"} {
      set low [expr {$origin + $width - [$box xMax]}]
      set high [expr {$origin + $width - [$box xMin]}]
    } else {
      set low [expr {$origin + [$box xMin]}]
      set high [expr {$origin + [$box xMax]}]
    }
    set track [expr {$track_origin + int(ceil(double($low - $track_origin) / $track_pitch)) * $track_pitch}]
    if {$track > $high} { return 0 }
    incr pins
  }
  if {$pins == 0} { error "$role has no signal pin" }
  return 1
}

# Two macros of a role stacked about the core's middle, first name to the north; the
# column's x is returned
proc place_stack {role x names orientation} {
  global core_margin core_height roles site_width pin_track_steps
  set height [dict get $roles $role height]
  set middle [snap_y [expr {$core_margin + $core_height / 2.0}]]
  set south_y [expr {$middle - ceil($height / $::snap_y) * $::snap_y}]
  set x [snap_x $x]
  for {set step 0} {![pin_on_track $role $x $orientation]} {incr step} {
    if {$step == $pin_track_steps} { error "no M3 track crosses the pins of $role within $step sites" }
    set x [expr {$x + $site_width}]
  }
  lassign $names north south
  place_macro -macro_name $north -location [list $x $middle] -orientation $orientation -exact
  place_macro -macro_name $south -location [list $x $south_y] -orientation $orientation -exact
  return $x
}

