# ============================================================================
# 3_spares.tcl : spare cell groups over the logic area
# ============================================================================

source flow/settings.tcl
source eco/eco_common.tcl

read_libraries
read_db $eco_flow_dir/2_patch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# A square grid over the core at the spare pitch, less the points on a macro
# or its halo and those too near the core's edge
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
puts "Spares: [llength $groups] groups on a $columns x $rows grid of $spare_pitch um"

# Registers that the grid leaves more than a pitch from a group, beside the
# macros, get a group of their own at the farthest of them, until none is left.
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
puts "Spares: $extra groups added beside the macros"

# ----------------------------------------------------------------------------
# Chains and their spare flops
# ----------------------------------------------------------------------------

# Each chain takes its spare flops from the groups nearest to a link between
# two of its core flops, so that no clock changes along the chain.
set chains [trace_chains]
set choices {}
set chain_index 0
foreach chain $chains {
  foreach group $groups {
    lassign $group name x y
    set best {}
    foreach {from to} [core_links $chain] {
      set cost [link_cost $from $to [list $x $y]]
      if {$best eq "" || $cost < $best} { set best $cost }
    }
    if {$best ne ""} { lappend choices [list $best $chain_index $name] }
  }
  incr chain_index
}
# Spare flops a chain: two, less what the chain needs for the new registers
# that only it can take (a clock that no other chain carries), so that every
# chain ends within one flop of the others; a flop taken off one chain goes to
# the shortest.
set lengths {}
set other_clocks {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops 0
  foreach inst [lindex $chains $chain] {
    if {![is_lockup $inst]} { incr flops }
  }
  lappend lengths $flops
}
set core_registers 0
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco_new] eq "NULL"} continue
  set clock [odb::dbStringProperty_find $inst scan_clock]
  if {$clock eq "NULL"} continue
  if {[$clock getValue] eq $spare_clock} { incr core_registers; continue }
  set carriers {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach member [lindex $chains $chain] {
      if {![is_lockup $member] && [clock_port [[$member findITerm CLK] getNet]] eq [$clock getValue]} {
        lappend carriers $chain
        break
      }
    }
  }
  if {![llength $carriers]} { error "no chain carries [$clock getValue]" }
  set shortest [lindex $carriers 0]
  foreach chain $carriers {
    if {[lindex $lengths $chain] < [lindex $lengths $shortest]} { set shortest $chain }
  }
  lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
}
set total [expr {[tcl::mathop::+ {*}$lengths] + $spare_flops_a_chain * [llength $chains] + $core_registers}]
set longest [expr {($total + [llength $chains] - 1) / [llength $chains]}]
set quota {}
set spare_total [expr {$spare_flops_a_chain * [llength $chains]}]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set room [expr {$longest - [lindex $lengths $chain]}]
  lappend quota [expr {min($spare_flops_a_chain, $room)}]
}
while {[tcl::mathop::+ {*}$quota] < $spare_total} {
  set best -1
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set after [expr {[lindex $lengths $chain] + [lindex $quota $chain]}]
    if {$after >= $longest} continue
    if {$best < 0 || $after < [lindex $lengths $best] + [lindex $quota $best]} { set best $chain }
  }
  if {$best < 0} { error "no chain has room for a spare flop" }
  lset quota $best [expr {[lindex $quota $best] + 1}]
}
puts "Spares: flops a chain $quota"

# Chains with the fewest groups in reach choose first, each its cheapest
# groups, and a group takes a second flop only where a chain has no other
# group with room
set flops_in_group {}
set order {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set own [lsort -integer -index 0 [lsearch -all -inline -index 1 $choices $chain]]
  lappend order [list [llength $own] $chain $own]
}
foreach entry [lsort -integer -index 0 $order] {
  lassign $entry reach chain own
  set picked {}
  foreach limit {1 2} {
    foreach choice $own {
      set name [lindex $choice 2]
      if {[llength $picked] == [lindex $quota $chain]} break
      if {[dict exists $flops_in_group $name] && [llength [dict get $flops_in_group $name]] >= $limit} continue
      dict lappend flops_in_group $name $chain
      lappend picked $name
    }
  }
  if {[llength $picked] < [lindex $quota $chain]} {
    error "chain $chain has [llength $picked] groups with room in reach of $reach"
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc spare_cell {name master x y} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $::block $cell_master $name]
  odb::dbBoolProperty_create $inst eco_new 1
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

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

  set flop_index 0
  foreach chain [expr {[dict exists $flops_in_group $name] ? [dict get $flops_in_group $name] : {}}] {
    set flop [spare_cell spare_${name}_flop[incr flop_index] $spare_flop $x $y]
    set neighbour [nearest_register [list $x $y] $spare_clock]
    foreach {pin net} [list D $low CLK [[$neighbour findITerm CLK] getNet] SE [[$neighbour findITerm SE] getNet]] {
      [$flop findITerm $pin] connect $net
    }
    touch [[$neighbour findITerm CLK] getNet]
    touch [[$neighbour findITerm SE] getNet]
    odb::dbStringProperty_create $flop scan_clock $spare_clock
    odb::dbIntProperty_create $flop scan_chain $chain
    lappend cells $flop
  }

  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  incr index
}
set flops [llength [concat {*}[dict values $flops_in_group]]]
puts [format "Spares: %d cells, %.2f um2, %d flops on %d chains" $count $area $flops [llength $chains]]

global_connect
write_db $eco_flow_dir/3_spares.odb
