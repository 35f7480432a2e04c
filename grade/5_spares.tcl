# ============================================================================
# 5_spares.tcl : spare groups and flops before stitching
# ============================================================================

source flow/settings.tcl
source eco/eco_common.tcl

read_libraries
read_db $flow_dir/5_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# The grid of release 1.1: the spare pitch over the core, less the points on
# a macro, its halo or the core's edge
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set clearance [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}

proc on_macro {x y} {
  foreach box $::macros {
    if {$x > [$box xMin] - $::clearance && $x < [$box xMax] + $::clearance &&
        $y > [$box yMin] - $::clearance && $y < [$box yMax] + $::clearance} { return 1 }
  }
  return 0
}

set columns [expr {[$core dx] / $pitch}]
set rows [expr {[$core dy] / $pitch}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set groups {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $row * $pitch}]
    if {[on_macro $x $y]} continue
    lappend groups [list [format "%02d_%02d" $column $row] $x $y]
  }
}
set grid_groups [llength $groups]

# Registers more than a pitch from every group get one at the farthest of them
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_* [$inst getName]] && [[$inst getMaster] isSequential]} { lappend registers [centre_of $inst] }
}
proc farthest_register {} {
  set worst {}
  foreach point $::registers {
    lassign $point x y
    set best {}
    foreach group $::groups {
      set distance [expr {hypot([lindex $group 1] - $x, [lindex $group 2] - $y)}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$worst eq "" || $best > [lindex $worst 0]} { set worst [list $best $x $y] }
  }
  return $worst
}
set extra 0
while {1} {
  lassign [farthest_register] distance x y
  if {$distance <= $pitch} break
  lappend groups [list [format "%02d_%02d" [expr {$columns + $extra / $rows}] [expr {$extra % $rows}]] $x $y]
  incr extra
}
puts "Spares: [llength $groups] groups, $grid_groups on a $columns x $rows grid of $spare_pitch um, $extra beside the macros"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The flops go to groups spread evenly over the list; stitching then puts
# them on the chains by place, with the core flops.
set flop_total [expr {$spare_flops_a_chain * $scan_chains}]
set flop_groups {}
for {set flop 0} {$flop < $flop_total} {incr flop} {
  dict incr flop_groups [lindex $groups [expr {$flop * [llength $groups] / $flop_total}] 0]
}

proc spare_cell {name master x y} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $::block $cell_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set index 0
set count 0
set area 0.0
foreach group $groups {
  lassign $group name x y
  set tie [spare_cell spare_${name}_tie $spare_tie $x $y]
  set low [odb::dbNet_create $block spare_${name}_low]
  [$tie findITerm L] connect $low
  set cells $tie

  # Every second group also takes one of the larger kinds, in turn
  set kinds $spare_gates
  if {$index % 2 == 0} {
    set turn [expr {($index / 2) % ([llength $spare_rotation] / 2)}]
    lappend kinds {*}[lrange $spare_rotation [expr {2 * $turn}] [expr {2 * $turn + 1}]]
  }
  foreach {kind master} $kinds {
    set inst [spare_cell spare_${name}_$kind $master $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend cells $inst
  }

  set flops [expr {[dict exists $flop_groups $name] ? [dict get $flop_groups $name] : 0}]
  for {set flop 1} {$flop <= $flops} {incr flop} {
    set inst [spare_cell spare_${name}_flop$flop $spare_flop $x $y]
    set neighbour [nearest_register [list $x $y] $spare_clock]
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect $scan_enable
    odb::dbStringProperty_create $inst scan_clock $spare_clock
    lappend cells $inst
  }

  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  incr index
}
puts [format "Spares: %d cells, %.2f um2, %d flops" $count $area $flop_total]

# Repair must neither size nor remove the gates; the flops stay free for the
# clock tree.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

global_connect
write_db $flow_dir/5_spares.odb
write_def $flow_dir/5_spares.def
