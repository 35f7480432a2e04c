# ============================================================================
# 4_scan_swap.tcl : core and fabric flops become scan flops
# ============================================================================

source flow/settings.tcl

read_libraries
read_db $flow_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of every register
# ----------------------------------------------------------------------------

# Walk each clock port through buffers, inverters and clock gates to the registers.
set domain {}
foreach port $scan_clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no clock port $port" }
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { dict set domain [$inst getName] $port }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master_name -> base vt]} continue
  if {![dict exists $scan_map $base]} continue
  set name [$inst getName]
  if {![dict exists $domain $name]} { error "register $name has no clock from [join $scan_clock_ports {, }]" }
  set clock [dict get $domain $name]
  if {$clock in $scan_free_clocks} {
    dict incr kept $clock
    continue
  }

  set scan_master [$db findMaster [dict get $scan_map $base]_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan cell for $master_name" }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "Q"} { set pin QN }
    dict set pins $pin $net
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  odb::dbStringProperty_create $inst scan_clock $clock
  dict incr swapped $clock
}

dict for {clock count} $swapped { puts "Scan: $count flops on $clock swapped" }
dict for {clock count} $kept { puts "Scan: $count flops on $clock kept off the chains" }
global_connect

write_db $flow_dir/4_scan_swap.odb
write_def $flow_dir/4_scan_swap.def
