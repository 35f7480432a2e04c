# ============================================================================
# check_layout.tcl : floorplan, scan and layer rules of the placed lane
# ============================================================================
# openroad -exit scripts/check_layout.tcl, with LAYOUT_DEF naming another DEF

source flow/settings.tcl

set layout_def $flow_dir/7_place.def
if {[info exists ::env(LAYOUT_DEF)]} { set layout_def $::env(LAYOUT_DEF) }

read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - 100 * $core_utilization) <= 2.0}] \
  [format "%.1f %% of the core, planned %.0f %% +-2" $utilization [expr {100 * $core_utilization}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected {}
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$expected ne ""} break
  }
  set box [$bterm getBBox]
  set actual {}
  if {[$box xMin] <= [$die xMin]} { set actual left }
  if {[$box xMax] >= [$die xMax]} { set actual right }
  if {[$box yMin] <= [$die yMin]} { set actual bottom }
  if {[$box yMax] >= [$die yMax]} { set actual top }
  incr counted
  if {$expected eq "" || $actual ne $expected} { lappend misplaced "$name on '$actual', wanted '$expected'" }
}
result pin-sides [expr {$counted > 0 && [llength $misplaced] == 0}] \
  "$counted pins, [llength $misplaced] off their side [lrange $misplaced 0 2]"

# ----------------------------------------------------------------------------
# Macros: orientation and band order
# ----------------------------------------------------------------------------

set wrong {}
set columns {}
dict for {role spec} $macro_roles {
  lassign $spec master orientations
  set names {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $master} { lappend names [$macro getName] }
  }
  set names [lsort -dictionary $names]
  set index 0
  foreach name $names {
    set macro [$block findInst $name]
    set orient [$macro getOrient]
    set wanted [lindex $orientations [expr {min($index, [llength $orientations] - 1)}]]
    if {$orient ni {R0 MY} || $orient ne $wanted} { lappend wrong "$name $orient, wanted $wanted" }
    dict lappend columns $role [list $name {*}[centre $macro] [$macro getBBox]]
    incr index
  }
}
result macro-orientation [expr {[llength $macros] == 10 && [llength $wrong] == 0}] \
  "[llength $macros] macros, [llength $wrong] turned wrong [lrange $wrong 0 2]"

# West to east: luma map, coefficient buffer back to back with it, kernels 0 and 2,
# kernels 1 and 3, levels; stacked pairs share a column, first name to the north.
set order_faults {}
proc column_x {role {pick {}}} {
  set entries [dict get $::columns $role]
  if {[llength $pick]} { set entries [lmap i $pick { lindex $entries $i }] }
  lsort -unique [lmap entry $entries { lindex $entry 1 }]
}
set previous -1
foreach {label role pick} {lmap lmap {} coef coef {} kernel_west kernel {0 2} kernel_east kernel {1 3} level level {}} {
  set xs [column_x $role $pick]
  if {[llength $xs] != 1} { lappend order_faults "$label not in one column" ; continue }
  if {$xs <= $previous} { lappend order_faults "$label out of order" }
  set previous $xs
  set entries [dict get $columns $role]
  if {[llength $pick]} { set entries [lmap i $pick { lindex $entries $i }] }
  if {[lindex $entries 0 2] <= [lindex $entries 1 2]} { lappend order_faults "$label stacked upside down" }
}
set lmap_box [lindex [dict get $columns lmap] 0 3]
set coef_box [lindex [dict get $columns coef] 0 3]
if {[$coef_box xMin] - [$lmap_box xMax] > $halo} { lappend order_faults "luma map and coefficient buffer not back to back" }
result band-order [expr {[llength $order_faults] == 0}] \
  "[llength $order_faults] faults [lrange $order_faults 0 2]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock of every register, through buffers, inverters and clock gates
set clock_of {}
foreach port $scan_clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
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
        if {[[$iterm getMTerm] getName] eq "CLK"} { dict set clock_of [$inst getName] $port }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}

proc is_lockup {inst} {
  expr {[[$inst getMaster] getName] eq $::lockup_master}
}
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Next scan cell from a net, through buffers: a scan input or a lockup latch's data pin
proc next_scan {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [is_lockup $inst])} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return 0
}

set lengths {}
set chain_faults {}
set hop_faults {}
set lockup_faults {}
set worst_hop 0.0
set lockups 0
set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "${scan_in_port}\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan input"
    continue
  }
  set net [$bterm getNet]
  set elements {}
  while {1} {
    set next [next_scan $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks after [llength $elements] cells"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] twice"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend elements $inst
    set output [expr {[is_lockup $inst] ? "Q" : "QN"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} break
  }
  if {$net eq "NULL" || ![reaches_port $net "${scan_out_port}\[$chain\]"]} {
    lappend chain_faults "chain $chain does not reach its scan output"
  }

  set flops {}
  foreach inst $elements {
    if {![is_lockup $inst]} { lappend flops $inst }
  }
  lappend lengths [llength $flops]
  if {[llength $flops] && [string match $sync_first_stage [[lindex $flops end] getName]]} {
    lappend chain_faults "chain $chain ends on [[lindex $flops end] getName]"
  }

  for {set i 1} {$i < [llength $elements]} {incr i} {
    lassign [centre [lindex $elements $i-1]] x0 y0
    lassign [centre [lindex $elements $i]] x1 y1
    set hop [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set worst_hop [expr {max($worst_hop, $hop)}]
    if {$hop > $scan_max_hop} { lappend hop_faults "[format %.1f $hop] um before [[lindex $elements $i] getName]" }
  }

  # Each change of clock between flops has a lockup latch clocked like the launching flop.
  set previous {}
  set latch {}
  foreach inst $elements {
    if {[is_lockup $inst]} {
      set latch $inst
      incr lockups
      continue
    }
    set clock [expr {[dict exists $clock_of [$inst getName]] ? [dict get $clock_of [$inst getName]] : "none"}]
    if {$clock in $scan_free_clocks || $clock eq "none"} {
      lappend chain_faults "[$inst getName] on $clock is on chain $chain"
    }
    if {[llength $previous]} {
      lassign $previous previous_inst previous_clock
      if {$clock ne $previous_clock && $latch eq ""} {
        lappend lockup_faults "no latch from [$previous_inst getName] to [$inst getName]"
      }
      if {$latch ne "" && [[$latch findITerm CLK] getNet] ne [[$previous_inst findITerm CLK] getNet]} {
        lappend lockup_faults "[$latch getName] not clocked like [$previous_inst getName]"
      }
    }
    set previous [list $inst $clock]
    set latch {}
  }
}

# Every core and fabric register is on a chain, the test clock's none.
set missing {}
dict for {name clock} $clock_of {
  if {$clock in $scan_free_clocks} continue
  set inst [$block findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![dict exists $on_chain $name]} { lappend missing $name }
}
set unswapped {}
dict for {name clock} $clock_of {
  if {$clock in $scan_free_clocks} continue
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { lappend unswapped $name }
}

set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result chains [expr {[llength $lengths] == $scan_chains && [llength $chain_faults] == 0 && [llength $missing] == 0 && [llength $unswapped] == 0}] \
  "[llength $lengths] chains, [llength $chain_faults] faults [lrange $chain_faults 0 1], [llength $missing] scan flops off the chains, [llength $unswapped] plain flops on core or fabric clocks"
result chain-balance [expr {$spread >= 0 && $spread <= 1}] \
  "lengths [lsort -integer -unique $lengths]"
result scan-hops [expr {[llength $lengths] && [llength $hop_faults] == 0}] \
  [format "longest %.1f um, %d over %.0f um %s" $worst_hop [llength $hop_faults] $scan_max_hop [lrange $hop_faults 0 1]]
result lockup-latches [expr {[llength $lengths] && [llength $lockup_faults] == 0}] \
  "$lockups latches, [llength $lockup_faults] faults [lrange $lockup_faults 0 1]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc layer_number {name} { string range $name 1 end }
set layer_faults {}
foreach range [list $routing_layers $clock_layers] {
  lassign [split $range -] low high
  if {[layer_number $high] > 7} { lappend layer_faults "flow routes up to $high" }
}

set signal_top 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set number [layer_number [[$box getTechLayer] getName]]
      if {!$supply && $number > 7} { lappend layer_faults "[$net getName] has a special wire on M$number" }
    }
  }
  if {$supply} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set signal_top [expr {max($signal_top, [layer_number [$layer getName]])}]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set signal_top [expr {max($signal_top, [layer_number [[$box getTechLayer] getName]])}]
      }
    }
  }
}
if {$signal_top > 7} { lappend layer_faults "signal wires or pins up to M$signal_top" }
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} { lappend layer_faults "$name has no mesh on $layer" }
  }
}
result routing-layers [expr {[llength $layer_faults] == 0}] \
  "signals up to M$signal_top, [llength $layer_faults] faults [lrange $layer_faults 0 2]"

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

# The kept tracks form two patterns three pitches apart; the reserved track is the third.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set patterns {}
for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
  lappend patterns [$grid getGridPatternX $i]
}
set pitch [$layer getPitchX]
set step [expr {$reserved_every * $pitch}]
set origins [lsort -integer [lmap pattern $patterns { lindex $pattern 0 }]]
set track_faults {}
if {[llength $patterns] != $reserved_every - 1} { lappend track_faults "[llength $patterns] track patterns" }
foreach pattern $patterns {
  if {[lindex $pattern 2] != $step} { lappend track_faults "a pattern steps [microns [lindex $pattern 2]] um" }
}
set first [lindex $origins 0]
set reserved_origin [expr {$first + $reserved_phase * $pitch}]
foreach origin $origins {
  if {($origin - $reserved_origin) % $step == 0} { lappend track_faults "a kept pattern lies on a reserved track" }
}
set half [expr {[$layer getWidth] / 2}]

proc on_reserved {x_low x_high} {
  global reserved_origin step half
  set k [expr {int(ceil(double($x_low - $half - $reserved_origin) / $step))}]
  expr {$reserved_origin + $k * $step - $half < $x_high}
}

proc check_box {x_low x_high where} {
  if {[on_reserved $x_low $x_high]} {
    lappend ::track_faults "$where at x [microns $x_low]-[microns $x_high]"
  }
}

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] vx vy
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] ne $layer} continue
          incr shapes
          check_box [expr {$vx + [$part xMin]}] [expr {$vx + [$part xMax]}] "via of [$net getName]"
        }
      } elseif {[$box getTechLayer] eq $layer} {
        incr shapes
        check_box [$box xMin] [$box xMax] "wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape getTechLayer] ne $layer} continue
    incr shapes
    check_box [$shape xMin] [$shape xMax] "wire of [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      incr shapes
      check_box [$box xMin] [$box xMax] "pin [$bterm getName]"
    }
  }
}
result reserved-tracks [expr {[llength $track_faults] == 0}] \
  "$shapes shapes on $reserved_layer, [llength $track_faults] on reserved tracks [lrange $track_faults 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_layout: $failures checks failed on $layout_def"
  exit 1
}
puts "check_layout: all checks passed on $layout_def"
exit 0
