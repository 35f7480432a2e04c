# ============================================================================
# 6_scan_stitch.tcl : scan chains stitched by position
# ============================================================================

source flow/settings.tcl

read_libraries
read_db $flow_dir/$scan_stitch_start.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set limit [expr {round(($scan_max_hop - $scan_hop_margin) * $dbu)}]
set step [expr {round($scan_bucket * $dbu)}]
set penalty [expr {round($scan_clock_penalty * $dbu)}]
set die [$block getDieArea]
set rings [expr {max([$die dx], [$die dy]) / $step + 1}]
set reach [expr {$limit / $step + 1}]

set total 0
foreach inst [$block getInsts] {
  set clock [odb::dbStringProperty_find $inst scan_clock]
  if {$clock eq "NULL"} continue
  set box [$inst getBBox]
  set flop_inst($total) $inst
  set flop_x($total) [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop_y($total) [expr {([$box yMin] + [$box yMax]) / 2}]
  set flop_clock($total) [$clock getValue]
  lappend grid([expr {$flop_x($total) / $step}],[expr {$flop_y($total) / $step}]) $total
  incr total
}
if {$total < $scan_chains} { error "only $total scan flops for $scan_chains chains" }

proc distance {a b} {
  global flop_x flop_y
  expr {abs($flop_x($a) - $flop_x($b)) + abs($flop_y($a) - $flop_y($b))}
}

# A change of clock costs a lockup latch, so a flop of the same clock is preferred.
proc cost {a b} {
  global flop_clock penalty
  if {$a < 0 || $b < 0} { return 0 }
  expr {[distance $a $b] + ($flop_clock($a) eq $flop_clock($b) ? 0 : $penalty)}
}

# Grid buckets at one Chebyshev radius around a flop's bucket
proc ring {id radius} {
  global flop_x flop_y step
  set column [expr {$flop_x($id) / $step}]
  set row [expr {$flop_y($id) / $step}]
  if {$radius == 0} { return [list $column,$row] }
  set keys {}
  for {set i -$radius} {$i <= $radius} {incr i} {
    lappend keys [expr {$column + $i}],[expr {$row - $radius}] [expr {$column + $i}],[expr {$row + $radius}]
  }
  for {set j [expr {1 - $radius}]} {$j < $radius} {incr j} {
    lappend keys [expr {$column - $radius}],[expr {$row + $j}] [expr {$column + $radius}],[expr {$row + $j}]
  }
  return $keys
}

# Flops within one hop of a flop, nearest first
proc neighbours {id} {
  global grid reach limit near
  if {[info exists near($id)]} { return $near($id) }
  set found {}
  for {set radius 0} {$radius <= $reach} {incr radius} {
    foreach key [ring $id $radius] {
      if {![info exists grid($key)]} continue
      foreach other $grid($key) {
        set gap [distance $id $other]
        if {$other != $id && $gap <= $limit} { lappend found [list $gap $other] }
      }
    }
  }
  set near($id) [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# ----------------------------------------------------------------------------
# Spanning tree
# ----------------------------------------------------------------------------

# Kruskal over each flop's nearest neighbours, then the cheapest link out of every
# group but the largest until one tree remains.
set edges {}
for {set id 0} {$id < $total} {incr id} {
  set found {}
  for {set radius 0} {$radius <= $rings} {incr radius} {
    if {[llength $found] >= $scan_tree_degree
        && ($radius - 1) * $step > [lindex $found [expr {$scan_tree_degree - 1}] 0]} break
    foreach key [ring $id $radius] {
      if {![info exists grid($key)]} continue
      foreach other $grid($key) {
        if {$other != $id} { lappend found [list [cost $id $other] $other] }
      }
    }
    set found [lsort -integer -index 0 $found]
  }
  foreach pair [lrange $found 0 [expr {$scan_tree_degree - 1}]] {
    lappend edges [list [lindex $pair 0] $id [lindex $pair 1]]
  }
}

for {set id 0} {$id < $total} {incr id} {
  set parent($id) $id
  set tree($id) {}
}
proc root {id} {
  global parent
  while {$parent($id) != $id} {
    set parent($id) $parent($parent($id))
    set id $parent($id)
  }
  return $id
}
proc link {a b} {
  global parent tree
  set parent([root $a]) [root $b]
  lappend tree($a) $b
  lappend tree($b) $a
}

set longest_edge 0
foreach edge [lsort -integer -index 0 $edges] {
  lassign $edge value a b
  if {[root $a] == [root $b]} continue
  link $a $b
  set longest_edge [expr {max($longest_edge, [distance $a $b])}]
}

while 1 {
  set groups {}
  for {set id 0} {$id < $total} {incr id} { dict lappend groups [root $id] $id }
  if {[dict size $groups] == 1} break
  set largest [lindex [lsort -integer -decreasing -index 1 [lmap {group ids} $groups { list $group [llength $ids] }]] 0 0]
  set links {}
  dict for {group ids} $groups {
    if {$group == $largest} continue
    set best {}
    foreach id $ids {
      for {set radius 0} {$radius <= $rings} {incr radius} {
        if {[llength $best] && ($radius - 1) * $step > [lindex $best 0]} break
        foreach key [ring $id $radius] {
          if {![info exists grid($key)]} continue
          foreach other $grid($key) {
            if {[root $other] == $group} continue
            set value [cost $id $other]
            if {![llength $best] || $value < [lindex $best 0]} { set best [list $value $id $other] }
          }
        }
      }
    }
    lappend links $best
  }
  foreach best [lsort -integer -index 0 $links] {
    lassign $best value a b
    if {[root $a] == [root $b]} continue
    link $a $b
    set longest_edge [expr {max($longest_edge, [distance $a $b])}]
  }
}
puts [format "Scan: spanning tree of %d flops, longest edge %.1f um" $total [expr {$longest_edge / double($dbu)}]]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# A depth-first walk from the flop nearest the south-west corner takes flops at even
# depth on the way down and flops at odd depth on the way back. Consecutive flops are
# then at most three tree edges apart, and every subtree is one run of the order.
set start 0
for {set id 1} {$id < $total} {incr id} {
  if {$flop_x($id) + $flop_y($id) < $flop_x($start) + $flop_y($start)} { set start $id }
}
set order {}
set top 0
set stack(0) [list $start -1 0 down]
while {$top >= 0} {
  lassign $stack($top) id from depth direction
  incr top -1
  if {$direction eq "up"} {
    if {$depth % 2} { lappend order $id }
    continue
  }
  if {$depth % 2 == 0} { lappend order $id }
  set stack([incr top]) [list $id $from $depth up]
  foreach child [lreverse $tree($id)] {
    if {$child != $from} { set stack([incr top]) [list $child $id [expr {$depth + 1}] down] }
  }
}

proc long_hops {} {
  global order limit
  set hops {}
  for {set i 0} {$i < [llength $order] - 1} {incr i} {
    if {[distance [lindex $order $i] [lindex $order $i+1]] > $limit} { lappend hops $i }
  }
  return $hops
}
puts "Scan: [llength [long_hops]] hops over [expr {$limit / double($dbu)}] um after the walk"

# ----------------------------------------------------------------------------
# Repair of long hops
# ----------------------------------------------------------------------------

# A tree edge across an empty region can leave hops over the limit. Each move below
# replaces a long hop by short ones and never lengthens another hop past the limit.
for {set i 0} {$i < $total} {incr i} { set position([lindex $order $i]) $i }

proc at {i} {
  global order
  if {$i < 0 || $i >= [llength $order]} { return -1 }
  lindex $order $i
}

proc reverse {first last} {
  global order position
  set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
  for {set i $first} {$i <= $last} {incr i} { set position([lindex $order $i]) $i }
}

# Two-opt: the long hop after position i and one other hop become two short ones, and
# the flops between them run backwards. An open end of the order serves as a hop too.
proc two_opt {i} {
  global order position limit
  set a [at $i]
  set b [at [expr {$i + 1}]]
  set moves [list [list [expr {$i + 1}] [expr {[llength $order] - 1}]] [list 0 $i]]
  foreach c [neighbours $a] {
    set p $position($c)
    if {$p > $i + 1} { lappend moves [list [expr {$i + 1}] $p] }
    if {$p < $i} { lappend moves [list [expr {$p + 1}] $i] }
  }
  foreach c [neighbours $b] {
    set p $position($c)
    if {$p > $i + 1} { lappend moves [list [expr {$i + 1}] [expr {$p - 1}]] }
    if {$p < $i} { lappend moves [list $p $i] }
  }
  set best {}
  foreach move $moves {
    lassign $move first last
    if {$first >= $last} continue
    set before [at [expr {$first - 1}]]
    set after [at [expr {$last + 1}]]
    set head [at $first]
    set tail [at $last]
    if {$before >= 0 && [distance $before $tail] > $limit} continue
    if {$after >= 0 && [distance $head $after] > $limit} continue
    set gain [expr {[cost $before $head] + [cost $tail $after] - [cost $before $tail] - [cost $head $after]}]
    if {![llength $best] || $gain > [lindex $best 0]} { set best [list $gain $first $last] }
  }
  if {![llength $best]} { return 0 }
  reverse {*}[lrange $best 1 2]
  return 1
}

# Or-opt: a run that starts or ends at the long hop leaves its place, whose two sides
# must then be one hop apart, and goes either way round between two neighbours that
# lie within one hop of its ends.
proc move_run {i} {
  global order position limit scan_candidates
  set last [expr {[llength $order] - 1}]
  set runs [list [list [expr {$i + 1}] $last] [list 0 $i]]
  foreach c [neighbours [at $i]] {
    set p $position($c)
    if {$p > $i + 1} { lappend runs [list [expr {$i + 1}] [expr {$p - 1}]] }
  }
  foreach c [neighbours [at [expr {$i + 1}]]] {
    set p $position($c)
    if {$p < $i} { lappend runs [list [expr {$p + 1}] $i] }
  }
  set best {}
  foreach run [lsort -unique $runs] {
    lassign $run first final
    if {$first > $final} continue
    set before [at [expr {$first - 1}]]
    set after [at [expr {$final + 1}]]
    if {$before >= 0 && $after >= 0 && [distance $before $after] > $limit} continue
    set head [at $first]
    set tail [at $final]
    set closed [expr {[cost $before $after] - [cost $before $head] - [cost $tail $after]}]
    foreach end [list $head $tail] {
      foreach c [lrange [neighbours $end] 0 [expr {$scan_candidates - 1}]] {
        set q $position($c)
        if {$q >= $first && $q <= $final} continue
        foreach gap [list [expr {$q - 1}] $q] {
          if {$gap >= $first - 1 && $gap <= $final} continue
          set left [at $gap]
          set right [at [expr {$gap + 1}]]
          foreach {enter leave} [list $head $tail $tail $head] {
            if {$left >= 0 && [distance $left $enter] > $limit} continue
            if {$right >= 0 && [distance $leave $right] > $limit} continue
            set value [expr {[cost $left $enter] + [cost $leave $right] - [cost $left $right] + $closed}]
            if {![llength $best] || $value < [lindex $best 0]} {
              set best [list $value $first $final $gap [expr {$enter != $head}]]
            }
          }
        }
      }
    }
  }
  if {![llength $best]} { return 0 }
  lassign $best value first final gap backwards
  set members [lrange $order $first $final]
  if {$backwards} { set members [lreverse $members] }
  set rest [lreplace $order $first $final]
  if {$gap > $final} { incr gap [expr {$first - $final - 1}] }
  set order [linsert $rest [expr {$gap + 1}] {*}$members]
  for {set k 0} {$k < [llength $order]} {incr k} { set position([lindex $order $k]) $k }
  return 1
}

# Rotation: either end of the long hop moves, by one two-opt step at a time, to the
# neighbour that brings the two ends closest, until they are one hop apart.
proc rotate {i} {
  global order position limit scan_rotations
  for {set turn 0} {$turn < $scan_rotations} {incr turn} {
    set a [at $i]
    set b [at [expr {$i + 1}]]
    set best {}
    set best_gap [distance $a $b]
    if {$best_gap <= $limit} { return 1 }
    foreach c [neighbours $a] {
      set p $position($c)
      if {$p < $i && [distance [at [expr {$p + 1}]] $b] < $best_gap} {
        set best [list [expr {$p + 1}] $i]
        set best_gap [distance [at [expr {$p + 1}]] $b]
      }
    }
    foreach c [neighbours $b] {
      set p $position($c)
      if {$p > $i + 1 && [distance $a [at [expr {$p - 1}]]] < $best_gap} {
        set best [list [expr {$i + 1}] [expr {$p - 1}]]
        set best_gap [distance $a [at [expr {$p - 1}]]]
      }
    }
    if {![llength $best]} { return 0 }
    reverse {*}$best
  }
  expr {[distance [at $i] [at [expr {$i + 1}]]] <= $limit}
}

set repairs 0
while {[llength [set hops [long_hops]]] && $repairs < $scan_repair_rounds} {
  set mended 0
  foreach i $hops {
    if {[two_opt $i] || [move_run $i] || [rotate $i]} {
      set mended 1
      break
    }
  }
  if {!$mended} break
  incr repairs
}
puts "Scan: $repairs repairs, [llength [long_hops]] hops left over [expr {$limit / double($dbu)}] um"
foreach i [long_hops] {
  set a [lindex $order $i]
  set b [lindex $order $i+1]
  puts [format "Scan: hop of %.1f um from (%.1f, %.1f) to (%.1f, %.1f)" [expr {[distance $a $b] / double($dbu)}] \
    [expr {$flop_x($a) / double($dbu)}] [expr {$flop_y($a) / double($dbu)}] \
    [expr {$flop_x($b) / double($dbu)}] [expr {$flop_y($b) / double($dbu)}]]
}

set changes 0
set wire 0
for {set i 1} {$i < $total} {incr i} {
  if {$flop_clock([lindex $order $i]) ne $flop_clock([lindex $order $i-1])} { incr changes }
  incr wire [distance [lindex $order $i] [lindex $order $i-1]]
}
puts [format "Scan: %d changes of clock, %.0f um from flop to flop" $changes [expr {$wire / double($dbu)}]]
set order [lmap id $order { list $flop_inst($id) $flop_x($id) $flop_y($id) $flop_clock($id) }]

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

  # Where the settings name scan_end_clock, a chain ends on a flop of that
  # clock: outside shift mode scan_out is timed against it, so a flop of
  # another clock there would cross into the port. The chain is turned round
  # when its first flop qualifies.
  if {[info exists scan_end_clock] && [lindex $members end 3] ne $scan_end_clock} {
    set head [lindex $members 0]
    if {[lindex $head 3] ne $scan_end_clock || [string match $sync_first_stage [[lindex $head 0] getName]]} {
      error "chain $chain has no $scan_end_clock flop at either end"
    }
    set members [lreverse $members]
    puts "Scan: chain $chain turned round to end on a $scan_end_clock flop"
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
