# ============================================================================
# 6_scan_stitch.tcl : scan chains stitched by position
# ============================================================================

source flow/settings.tcl

read_libraries
read_db $flow_dir/5_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops in serpentine order
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set strip [expr {round($scan_strip * $dbu)}]
set limit [expr {round(($scan_max_hop - $scan_hop_margin) * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  set clock [odb::dbStringProperty_find $inst scan_clock]
  if {$clock eq "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops [$clock getValue] [list $inst $x $y [$clock getValue]]
}

proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc widest_gap {members} {
  set gap 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    set gap [expr {max($gap, [lindex $members $i 1] - [lindex $members $i-1 1])}]
  }
  return $gap
}

# Macro columns too wide for one hop cut the core into bands at their middles, so that
# no strip crosses them; one band runs north and the next south, and they meet above or
# below the macros.
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
}
set halo [expr {round($macro_halo * $dbu)}]
set columns {}
foreach span [lsort -integer -index 0 $spans] {
  if {[llength $columns] && [lindex $span 0] <= [lindex $columns end 1] + 2 * $halo} {
    lset columns end 1 [expr {max([lindex $columns end 1], [lindex $span 1])}]
  } else {
    lappend columns $span
  }
}
set cuts {}
foreach column $columns {
  lassign $column left right
  if {$right - $left > $limit / 2} { lappend cuts [expr {($left + $right) / 2}] }
}

# Strips of one band; a strip with a gap too wide for one hop joins its neighbour,
# where that closes the gap.
proc band_strips {cells} {
  global core strip limit
  set by_strip {}
  foreach cell $cells {
    dict lappend by_strip [expr {([lindex $cell 2] - [$core yMin]) / $strip}] $cell
  }
  set strips {}
  foreach row [lsort -integer [dict keys $by_strip]] {
    lappend strips [lsort -integer -index 1 [dict get $by_strip $row]]
  }
  set i 0
  while {$i < [llength $strips]} {
    set members [lindex $strips $i]
    if {[widest_gap $members] <= $limit} { incr i; continue }
    set best {}
    set best_gap [expr {$limit - 2 * $strip}]
    foreach neighbour [list [expr {$i - 1}] [expr {$i + 1}]] {
      if {$neighbour < 0 || $neighbour >= [llength $strips]} continue
      set merged [lsort -integer -index 1 [concat $members [lindex $strips $neighbour]]]
      set gap [widest_gap $merged]
      if {$gap <= $best_gap} {
        set best_gap $gap
        set best [list $neighbour $merged]
      }
    }
    if {![llength $best]} { incr i; continue }
    lassign $best neighbour merged
    set first [expr {min($i, $neighbour)}]
    set strips [lreplace $strips $first [expr {$first + 1}] $merged]
    set i $first
  }
  return $strips
}

# Every band starts at its west end and, with an odd number of strips, ends at its east
# end, next to the following band.
proc serpentine {cells} {
  global cuts
  set by_band {}
  foreach cell $cells {
    set band 0
    foreach cut $cuts {
      if {[lindex $cell 1] >= $cut} { incr band }
    }
    dict lappend by_band $band $cell
  }
  set order {}
  set north 1
  for {set band 0} {$band <= [llength $cuts]} {incr band} {
    if {![dict exists $by_band $band]} continue
    set strips [band_strips [dict get $by_band $band]]
    if {!$north} { set strips [lreverse $strips] }
    set north [expr {!$north}]
    if {[llength $strips] % 2 == 0} {
      set strips [lreplace $strips 0 1 [lsort -integer -index 1 [concat {*}[lrange $strips 0 1]]]]
    }
    set east 1
    foreach members $strips {
      if {!$east} { set members [lreverse $members] }
      set east [expr {!$east}]
      lappend order {*}$members
    }
  }
  return $order
}

proc long_hops {order} {
  set hops {}
  for {set i 0} {$i < [llength $order] - 1} {incr i} {
    if {[distance [lindex $order $i] [lindex $order $i+1]] > $::limit} { lappend hops $i }
  }
  return $hops
}

# Best place for a run of flops: the pair of neighbours whose longer hop to it is least
proc insert_run {order run} {
  set best {}
  set best_cost 1e18
  for {set i -1} {$i < [llength $order]} {incr i} {
    foreach candidate [list $run [lreverse $run]] {
      set cost 0
      if {$i >= 0} { set cost [distance [lindex $order $i] [lindex $candidate 0]] }
      if {$i + 1 < [llength $order]} {
        set cost [expr {max($cost, [distance [lindex $candidate end] [lindex $order $i+1]])}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $i $candidate]
      }
    }
  }
  lassign $best i candidate
  return [list [linsert $order [expr {$i + 1}] {*}$candidate] $best_cost]
}

# A run that fits nowhere whole is halved until its parts fit.
proc place_run {order run} {
  lassign [insert_run $order $run] result cost
  if {$cost <= $::limit || [llength $run] == 1} { return $result }
  set middle [expr {[llength $run] / 2}]
  set order [place_run $order [lrange $run 0 $middle-1]]
  place_run $order [lrange $run $middle end]
}

# Runs between long hops, where a strip crosses an empty region, move to where they fit,
# if closing the gap that they leave is itself short enough.
proc repair {order} {
  global scan_repair_rounds scan_chains limit
  set moves 0
  for {set round 0} {$round < $scan_repair_rounds} {incr round} {
    set last [expr {[llength $order] - 1}]
    set hops [long_hops $order]
    set bounds [list -1 {*}$hops $last]
    set moved 0
    foreach start [lrange $bounds 0 end-1] {
      foreach stop [lrange $bounds [expr {[lsearch $bounds $start] + 1}] end] {
        if {$stop - $start > [llength $order] / $scan_chains} break
        if {$start >= 0 && $stop < $last
            && [distance [lindex $order $start] [lindex $order $stop+1]] > $limit} continue
        set run [lrange $order [expr {$start + 1}] $stop]
        lassign [insert_run [lreplace $order [expr {$start + 1}] $stop] $run] result cost
        if {$cost <= $limit} {
          set order $result
          set moved 1
          incr moves
          break
        }
      }
      if {$moved} break
    }
    if {!$moved} break
  }
  puts "Scan: $moves runs moved, [llength [long_hops $order]] hops left over [expr {$limit / double($::dbu)}] um"
  return $order
}

# The clock with most flops sets the order. The others join it as runs, each between
# two lockup latches, at the places where they fit best.
set clocks [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops $b]] - [llength [dict get $::flops $a]]}
}}} [dict keys $flops]]
set order [repair [serpentine [dict get $flops [lindex $clocks 0]]]]
foreach clock [lrange $clocks 1 end] {
  set runs {}
  set run {}
  foreach cell [serpentine [dict get $flops $clock]] {
    if {[llength $run] && [distance [lindex $run end] $cell] > $limit} {
      lappend runs $run
      set run {}
    }
    lappend run $cell
  }
  lappend runs $run
  foreach run $runs {
    set order [place_run $order $run]
  }
  puts "Scan: [llength [dict get $flops $clock]] flops on $clock join in [llength $runs] runs"
}
set total [llength $order]
if {$total < $scan_chains} { error "only $total scan flops for $scan_chains chains" }

# ----------------------------------------------------------------------------
# Chains of equal length
# ----------------------------------------------------------------------------

set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set members [lrange $order $first [expr {$first + $length - 1}]]
  incr first $length

  # A chain must not end on the first stage of a synchronizer.
  if {[string match $sync_first_stage [[lindex $members end 0] getName]]} {
    set members [lreverse $members]
  }
  if {[string match $sync_first_stage [[lindex $members end 0] getName]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match $sync_first_stage [[lindex $members $index 0] getName]]} break
    }
    if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
    set moved [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $moved]
  }
  lappend chains $members
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set lockup [$db findMaster $lockup_master]
set buffer_master [$db findMaster $scan_out_buffer]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  return $net
}

set lockups 0
set worst_hop 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous {}
  set net [port_net "${scan_in_port}\[$chain\]"]
  foreach member $members {
    lassign $member inst x y clock
    if {[llength $previous]} {
      lassign $previous previous_inst px py previous_clock
      set hop [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      set worst_hop [expr {max($worst_hop, $hop)}]

      # A change of clock gets a lockup latch, open while the launching clock is low.
      if {$clock ne $previous_clock} {
        incr lockups
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$lockups"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        $latch setLocation [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]
        $latch setPlacementStatus PLACED
      }
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    set previous $member
  }

  # The scan output leaves its tie cell for a buffer beside the chain's last flop,
  # which keeps the port's load and wire off that flop's functional net.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set bterm [$block findBTerm "${scan_out_port}\[$chain\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
  }
  puts [format "Scan: chain %2d, %4d flops, from %s to %s" $chain [llength $members] \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
puts [format "Scan: %d lockup latches, longest hop %.1f um" $lockups $worst_hop]
if {$worst_hop > $scan_max_hop} { error "a scan hop of $worst_hop um exceeds $scan_max_hop um" }
global_connect

write_db $flow_dir/6_scan_stitch.odb
write_def $flow_dir/6_scan_stitch.def
