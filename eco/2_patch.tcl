# ============================================================================
# 2_patch.tcl : patched cones copied into the release layout
# ============================================================================

source flow/settings.tcl
source eco/eco_common.tcl

read_libraries
read_db $flow_dir/final.odb

set db [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells that drive nothing in the release
# ----------------------------------------------------------------------------

# Only cells that the patch leaves without loads are swept, never one that was
# already unloaded in the release.
set unloaded_before {}
foreach inst [$block getInsts] {
  if {[unloaded $inst]} { dict set unloaded_before [$inst getName] 1 }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} { error "no net $name in the layout" }
    set net [odb::dbNet_create $::block $name]
  }
  touch $net
  return $net
}

proc create_cell {name master} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} { error "no master $master" }
  if {[$::block findInst $name] ne "NULL"} { error "cell $name exists already" }
  set inst [odb::dbInst_create $::block $cell_master $name]
  odb::dbBoolProperty_create $inst eco_new 1
  lappend ::added $inst
  return $inst
}

proc connect_pins {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $iterm connect [net_named $net]
  }
}

set added {}
set registers {}

proc eco_cell {name master inputs outputs} {
  set inst [create_cell $name $master]
  connect_pins $inst $outputs
  connect_pins $inst $inputs
}

proc eco_register {name master clock inputs outputs} {
  set inst [create_cell $name $master]
  connect_pins $inst $outputs
  connect_pins $inst $inputs
  odb::dbStringProperty_create $inst scan_clock $clock
  lappend ::registers $inst
}

proc eco_reconnect {name pin index net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm "$pin\[$index\]"] }
  if {$iterm eq "NULL"} { error "$name has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
  $iterm disconnect
  $iterm connect [net_named $net]
}

source $eco_flow_dir/2_patch.edits.tcl
puts "ECO: [llength $added] cells added, [llength $registers] of them registers"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

set swept {}
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unloaded_before $name] || ![unloaded $inst]} continue
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
    }
    lappend swept "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    set again 1
  }
}
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "ECO: [llength $swept] dead cells swept, $emptied empty nets removed"
set report [open $eco_flow_dir/2_patch.swept.txt w]
puts $report [join $swept \n]
close $report

# ----------------------------------------------------------------------------
# Start places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells that it connects to;
# the placement stage legalizes it.
foreach pass {1 2} {
  foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
        lappend points [$neighbour getLocation]
      }
    }
    if {![llength $points]} {
      if {$pass == 2} { error "new cell [$inst getName] connects to no placed cell" }
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Clock and scan enable of the new registers
# ----------------------------------------------------------------------------

foreach inst $registers {
  set clock [[odb::dbStringProperty_find $inst scan_clock] getValue]
  set neighbour [nearest_register $inst $clock]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch [[$neighbour findITerm CLK] getNet]
  touch [[$neighbour findITerm SE] getNet]
  puts "ECO: [$inst getName] clocked from [[[$neighbour findITerm CLK] getNet] getName]"
}

global_connect
write_db $eco_flow_dir/2_patch.odb
