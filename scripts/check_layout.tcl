# ============================================================================
# check_layout.tcl : floorplan, scan and layer rules of the layout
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

# Fill and decap cells do not count
set utilization [dict get [design_figures] utilization]
result utilization [expr {abs($utilization - 100 * $core_utilization) <= 100 * $utilization_window}] \
  [format "%.1f %% of the core, planned %.0f %% +-%.0f" $utilization [expr {100 * $core_utilization}] [expr {100 * $utilization_window}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die and core are the fixed outline of the settings, and the die is 3:2 to within
# one site in width and one row in height.
proc box_text {box} {
  format "%s x %s um at (%s, %s)" [microns [$box dx]] [microns [$box dy]] [microns [$box xMin]] [microns [$box yMin]]
}
proc dbu {microns} { expr {round($microns * $::dbu)} }
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set outline_faults {}
foreach {label box x0 y0 x1 y1} [list \
    die $die_box 0 0 $die_width $die_height \
    core $core_box $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] {
  if {[$box xMin] != [dbu $x0] || [$box yMin] != [dbu $y0] || [$box xMax] != [dbu $x1] || [$box yMax] != [dbu $y1]} {
    lappend outline_faults "$label [box_text $box], fixed [format %.3f [expr {$x1 - $x0}]] x [format %.3f [expr {$y1 - $y0}]] um"
  }
}
set die_dx [expr {double([$die_box dx]) / $dbu}]
set die_dy [expr {double([$die_box dy]) / $dbu}]
if {abs($die_dx - $die_aspect * $die_dy) > $site_width + 1e-6 && abs($die_dy - $die_dx / $die_aspect) > $row_height + 1e-6} {
  lappend outline_faults [format "die ratio %.4f, not %.4f" [expr {$die_dx / $die_dy}] $die_aspect]
}
result outline [expr {[llength $outline_faults] == 0}] \
  [format "die %.3f x %.3f um (%.1f um2, ratio %.4f), %d faults %s" $die_dx $die_dy [expr {$die_dx * $die_dy}] \
    [expr {$die_dx / $die_dy}] [llength $outline_faults] [lrange $outline_faults 0 1]]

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

# A layout whose settings give macro_columns (the tall outline derivative) is
# checked against them; the release layouts against their bands.
if {[info exists macro_columns]} {
  # Each column: its macros by role and index in name order, north to south,
  # their pin edge aligned within a site; columns west to east, each clear of the one before
  # it, and the first two back to back
  set order_faults {}
  set previous_east -1
  set previous_label {}
  set boxes {}
  foreach {label spec} $macro_columns {
    set edge [dict get $spec edge]
    set edges {}
    set last_y {}
    set west {}
    set east {}
    foreach {role index} [dict get $spec members] {
      set box [lindex [dict get $columns $role] $index 3]
      lappend edges [expr {$edge eq "west" ? [$box xMin] : [$box xMax]}]
      if {$last_y ne "" && [$box yMax] > $last_y} { lappend order_faults "$label: $role $index out of order" }
      set last_y [$box yMin]
      set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
      set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
    }
    set edges [lsort -integer $edges]
    if {[lindex $edges end] - [lindex $edges 0] >= round($site_width * $dbu)} {
      lappend order_faults "$label: $edge edges not aligned within a site"
    }
    if {$west <= $previous_east} { lappend order_faults "$label overlaps or lies west of $previous_label" }
    dict set boxes $label [list $west $east]
    set previous_east $east
    set previous_label $label
  }
  lassign [dict keys $boxes] first second
  if {[lindex [dict get $boxes $second] 0] - [lindex [dict get $boxes $first] 1] > $halo} {
    lappend order_faults "$first and $second not back to back"
  }
  result column-order [expr {[llength $order_faults] == 0}] \
    "[llength $order_faults] faults [lrange $order_faults 0 2]"
} else {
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
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_lockup {inst} {
  expr {[[$inst getMaster] getName] eq $::lockup_master}
}
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUFx* $name] || [string match {HB[0-9]x*} $name]}
}
proc is_inverter {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match INVx* $name] || [string match CKINVDC* $name]}
}

# Clock port and inversion of every register, through buffers, inverters and clock gates
set clock_of {}
foreach port $scan_clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set nets [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { dict set clock_of [$inst getName] [list $port $inverted] }
        continue
      }
      set next [expr {$inverted ^ [is_inverter $inst]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $next] }
      }
    }
  }
}
proc clock_of {inst} {
  if {[dict exists $::clock_of [$inst getName]]} { return [dict get $::clock_of [$inst getName]] }
  return {none 0}
}

# Net after a buffer or inverter, with the inverters counted
proc through {inst inverters} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
  list [list [$output getNet] [expr {$inverters + [is_inverter $inst]}]]
}

# Next scan cells from a net, through buffers and inverters: each a scan input or a
# lockup latch's data pin, with the inverters on the way
proc next_scan {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverters
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [is_lockup $inst])} {
        lappend found [list $inst $inverters]
      } elseif {[is_buffer $inst] || [is_inverter $inst]} {
        lappend nets {*}[through $inst $inverters]
      }
    }
  }
  return $found
}

# Inverters from a net to a port, or -1 when the port is not reached
proc port_inverters {net port} {
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverters
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return $inverters }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
        lappend nets {*}[through $inst $inverters]
      }
    }
  }
  return -1
}

set lengths {}
set chain_faults {}
set hop_faults {}
set lockup_faults {}
set worst_hop 0.0
set lockups 0
set inverters 0
set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "${scan_in_port}\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan input"
    continue
  }
  # The stitch joins cells directly, so every hop must keep its polarity. An inverter
  # that timing repair adds on a scan path comes with a second one.
  set net [$bterm getNet]
  set elements {}
  set odd_hops 0
  while {1} {
    set next [next_scan $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks after [llength $elements] cells"
      break
    }
    lassign [lindex $next 0] inst hop_inverters
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] twice"
      break
    }
    incr inverters $hop_inverters
    if {$hop_inverters % 2} { incr odd_hops }
    dict set on_chain [$inst getName] $chain
    lappend elements $inst
    set output [expr {[is_lockup $inst] ? "Q" : "QN"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} break
  }
  set hop_inverters [expr {$net eq "NULL" ? -1 : [port_inverters $net "${scan_out_port}\[$chain\]"]}]
  if {$hop_inverters < 0} {
    lappend chain_faults "chain $chain does not reach its scan output"
  } else {
    incr inverters $hop_inverters
    if {$hop_inverters % 2} { incr odd_hops }
  }
  if {$odd_hops} { lappend chain_faults "chain $chain has $odd_hops hops through an odd number of inverters" }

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

  # Each change of clock between flops has a lockup latch on the launching flop's clock
  # and edge. The clock tree splits the nets, so the clock is compared at its port.
  set previous {}
  set latch {}
  foreach inst $elements {
    if {[is_lockup $inst]} {
      set latch $inst
      incr lockups
      continue
    }
    set clock [lindex [clock_of $inst] 0]
    if {$clock in $scan_free_clocks || $clock eq "none"} {
      lappend chain_faults "[$inst getName] on $clock is on chain $chain"
    }
    if {[llength $previous]} {
      lassign $previous previous_inst previous_clock
      if {$clock ne $previous_clock && $latch eq ""} {
        lappend lockup_faults "no latch from [$previous_inst getName] to [$inst getName]"
      }
      if {$latch ne "" && [clock_of $latch] ne [clock_of $previous_inst]} {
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
  if {[lindex $clock 0] in $scan_free_clocks} continue
  set inst [$block findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![dict exists $on_chain $name]} { lappend missing $name }
}
set unswapped {}
dict for {name clock} $clock_of {
  if {[lindex $clock 0] in $scan_free_clocks} continue
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { lappend unswapped $name }
}

set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result chains [expr {[llength $lengths] == $scan_chains && [llength $chain_faults] == 0 && [llength $missing] == 0 && [llength $unswapped] == 0}] \
  "[llength $lengths] chains, $inverters inverters on the scan paths, [llength $chain_faults] faults [lrange $chain_faults 0 1], [llength $missing] scan flops off the chains, [llength $unswapped] plain flops on core or fabric clocks"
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

proc via_top {via} { layer_number [[$via getTopLayer] getName] }

# Every step of a routed wire, patches included, with a via counted at its top layer
set signal_top 0
set routed 0
set patches_m7 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set number [via_top $via]
      } else {
        set number [layer_number [[$box getTechLayer] getName]]
      }
      if {!$supply && $number > 7} { lappend layer_faults "[$net getName] has a special wire on M$number" }
    }
  }
  if {$supply} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    set net_top 0
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step == $odb::dbWireDecoder_TECH_VIA} {
        set number [via_top [$decoder getTechVia]]
      } elseif {$step == $odb::dbWireDecoder_VIA} {
        set number [via_top [$decoder getVia]]
      } else {
        set number [layer_number [[$decoder getLayer] getName]]
        if {$step == $odb::dbWireDecoder_RECT && "M$number" eq $reserved_layer} { incr patches_m7 }
      }
      set net_top [expr {max($net_top, $number)}]
    }
    if {$net_top > 7} { lappend layer_faults "[$net getName] is routed up to M$net_top" }
    set signal_top [expr {max($signal_top, $net_top)}]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set number [layer_number [[$box getTechLayer] getName]]
        if {$number > 7} { lappend layer_faults "pin [$bterm getName] on M$number" }
        set signal_top [expr {max($signal_top, $number)}]
      }
    }
  }
}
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
  "$routed routed nets, signals up to M$signal_top, [llength $layer_faults] faults [lrange $layer_faults 0 2]"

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

# First reserved track whose band ends right of x_low; a shape that only touches a band passes
proc on_reserved {x_low x_high} {
  global reserved_origin step half
  set k [expr {int(floor(double($x_low - $half - $reserved_origin) / $step)) + 1}]
  expr {$reserved_origin + $k * $step - $half < $x_high}
}

proc check_box {x_low x_high where} {
  if {[on_reserved $x_low $x_high]} {
    lappend ::track_faults "$where at x [microns $x_low]-[microns $x_high]"
  }
}

# Patches of routed wires cannot be read here and are left to the check of the GDS.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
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
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] ne $layer} continue
        incr shapes
        check_box [$shape xMin] [$shape xMax] "wire of [$net getName]"
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set vx [[$path_shape cget -point] getX]
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] ne $layer} continue
        incr shapes
        check_box [expr {$vx + [$part xMin]}] [expr {$vx + [$part xMax]}] "via of [$net getName]"
      }
    }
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
  "$shapes shapes on $reserved_layer, [llength $track_faults] on reserved tracks, $patches_m7 patches left to the GDS [lrange $track_faults 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_layout: $failures checks failed on $layout_def"
  exit 1
}
puts "check_layout: all checks passed on $layout_def"
exit 0
