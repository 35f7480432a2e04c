# ============================================================================
# spare_places.tcl : places of the spare groups, as release 1.1 sets them
# ============================================================================

# Sourced by a spare stage: reads the globally placed database and leaves the
# list groups of {name x y} in dbu.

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

