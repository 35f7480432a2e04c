# ============================================================================
# eco_common.tcl : settings and helpers of the ECO 1 stages
# ============================================================================

set eco_flow_dir        build/eco/flow

# Spare groups on a square grid over the core, each a few small gates with
# their inputs tied low and outputs open, every second group one larger gate
# as well; every chain takes two spare flops
set spare_pitch         20.0
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_gates         {nand2 NAND2xp5_ASAP7_75t_R nor2 NOR2xp33_ASAP7_75t_R inv INVx1_ASAP7_75t_R}
set spare_rotation      {aoi22 AOI22xp5_ASAP7_75t_R oai22 OAI22xp5_ASAP7_75t_R buf BUFx2_ASAP7_75t_R}
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_flops_a_chain 2
set spare_clock         clk_core

# Hold repair of the ECO stops below the release's own worst hold at the fast
# corner (13 ps by the layout tool's extraction), so that only paths that the
# ECO made are repaired and the release's paths keep their cells
set eco_hold_margin     10

# A net whose pins change loses its wires before the incremental route
proc touch {net} {
  if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

# A cell with outputs, none of which drives a pin or a port
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} { return 0 }
    }
  }
  expr {$outputs > 0}
}

# Clock port of a register's clock net through buffers and inverters, or an
# empty string behind a clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return "" }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
  return ""
}

# Scan flops of one ungated clock, by name
proc domain_flops {clock} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[odb::dbStringProperty_find $inst scan_clock] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    if {![info exists ::root_of([$clock_net getName])]} {
      set ::root_of([$clock_net getName]) [clock_root $clock_net]
    }
    if {$::root_of([$clock_net getName]) eq $clock} { lappend found $inst }
  }
  return $found
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest scan flop of an ungated clock to a cell or a point
proc nearest_register {target clock} {
  if {[llength $target] == 2} { lassign $target x y } else { lassign [centre_of $target] x y }
  if {![info exists ::domain($clock)]} { set ::domain($clock) [domain_flops $clock] }
  set best ""
  set best_distance {}
  foreach inst $::domain($clock) {
    if {$inst eq $target} continue
    lassign [centre_of $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no scan flop on $clock" }
  return $best
}

# Clock port of a clock net through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach iterm [$driver getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name in {A CLK}} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
  return ""
}

proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_lockup {inst} { string match scan_lockup_* [$inst getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# Scan inputs reached from a net through buffers and inverters
proc next_scan {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([is_scan_flop $inst] && $pin eq "SI") || ([is_lockup $inst] && $pin eq "D")} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# Every chain from its scan input, as its scan flops and lockup latches in order
proc trace_chains {} {
  set chains {}
  for {set index 0} {$index < $::scan_chains} {incr index} {
    set bterm [$::block findBTerm "$::scan_in_port\[$index\]"]
    if {$bterm eq "NULL"} { error "no port $::scan_in_port\[$index\]" }
    set net [$bterm getNet]
    set chain {}
    while {1} {
      set targets [next_scan $net]
      if {[llength $targets] == 0} break
      if {[llength $targets] > 1} { error "chain $index branches at [$net getName]" }
      set inst [[lindex $targets 0] getInst]
      lappend chain $inst
      set net [[$inst findITerm [expr {[is_lockup $inst] ? "Q" : "QN"}]] getNet]
      if {[llength $chain] > 5000} { error "chain $index does not end" }
    }
    lappend chains $chain
  }
  return $chains
}

# Consecutive scan flops of a chain on the spare clock, as a flat list
proc core_links {chain} {
  set links {}
  set previous ""
  foreach inst $chain {
    if {[is_lockup $inst]} { set previous ""; continue }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $port eq $::spare_clock && $previous_port eq $port} {
      lappend links $previous $inst
    }
    set previous $inst
    set previous_port $port
  }
  return $links
}

# Added length of a flop at a point between two chain neighbours, or an empty
# string where either hop would pass the limit
proc link_cost {from to point} {
  lassign $point x y
  lassign [centre_of $from] fx fy
  lassign [centre_of $to] tx ty
  set limit [expr {($::scan_max_hop - $::scan_hop_margin) * $::dbu}]
  set first [expr {abs($fx - $x) + abs($fy - $y)}]
  set second [expr {abs($tx - $x) + abs($ty - $y)}]
  if {$first > $limit || $second > $limit} { return "" }
  expr {$first + $second - abs($fx - $tx) - abs($fy - $ty)}
}
