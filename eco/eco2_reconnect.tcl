# ============================================================================
# eco2_reconnect.tcl : spare gates wired into the release 1.1 layout
# ============================================================================

source flow/settings.tcl
source eco/eco2_common.tcl

read_libraries
read_db $eco2_start_dir/final.odb
set ::clock_tree_built 1
read_modes $report_modes

set block [ord::get_db_block]
set report $eco2_flow_dir/3_reconnect

estimate_parasitics -placement
endpoint_slacks "before"

# ----------------------------------------------------------------------------
# Edits of the mapping
# ----------------------------------------------------------------------------

set changed {}

proc eco2_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  odb::dbNet_create $::block $name
  lappend ::changed $name
}

# A pin moves to a net; both its old net and its new one get new wires
proc eco2_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set old [$iterm getNet]
  if {$old eq $net} { error "$inst_name/$pin is on $net_name already" }
  # The spares are kept from the repairs of the release as dont_touch, which
  # also refuses a new connection
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::changed [$old getName]
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $keep
  lappend ::changed $net_name
}

source $eco2_flow_dir/2_map.edits.tcl
set changed [lsort -unique $changed]

# A net that the patch leaves with its driver alone is taken off the driver,
# whose output stays open, and removed: a gate that the patch takes out of a
# path stays in place with its inputs on their nets
set opened {}
set open_file [open $report.open w]
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} continue
  if {[llength [$net getBTerms]] > 0} { error "the patch leaves port net $name with no load" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $keep
  }
  odb::dbNet_destroy $net
  lappend opened $name
  puts $open_file $name
}
close $open_file
set kept {}
foreach name $changed {
  if {$name ni $opened} { lappend kept $name }
}
set changed $kept
if {[llength $opened]} { puts "ECO 2: [llength $opened] nets left with their driver alone are removed: [join $opened { }]" }

# The changed nets lose their wires; every other net keeps its own
set nets_file [open $report.nets w]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND CLOCK}} { error "the patch changes the supply or clock net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $nets_file $name
}
close $nets_file
puts "ECO 2: [llength $changed] nets change: [join $changed { }]"

estimate_parasitics -placement
endpoint_slacks "after"

write_db $eco2_flow_dir/3_reconnect.odb
write_def $eco2_flow_dir/3_reconnect.def
write_verilog $eco2_flow_dir/3_reconnect.v
