# ============================================================================
# spare_cells.tcl : the spare groups' cells at their places, and the checkpoint
# ============================================================================

# Sourced by a spare stage once it has the list groups of {name x y}, in dbu
# on the core; the cells of release 1.1's provision go to each place.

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
