# ============================================================================
# check_spares.tcl : spare cell groups of the ECO layout
# ============================================================================
# openroad -exit scripts/check_spares.tcl, with SPARE_DEF naming the DEF and
# SPARE_USED, where a later ECO wired spares in, the file that lists them

source flow/settings.tcl
source eco/eco_common.tcl

set layout_def $::env(SPARE_DEF)
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

set used {}
if {[info exists ::env(SPARE_USED)]} {
  foreach line [split [exec cat $::env(SPARE_USED)] \n] {
    if {[string trim $line] ne ""} { dict set used [string trim $line] 1 }
  }
  if {![dict size $used]} { error "$::env(SPARE_USED) lists no spare" }
}

proc result {name ok detail} {
  puts [format "%-26s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# ----------------------------------------------------------------------------
# Groups and their cells
# ----------------------------------------------------------------------------

# Every group holds a tie cell and the fixed gates, and every kind of the
# rotation stands in some group. Every gate input is on the group's tie net and
# every gate output is open.
set kinds {}
foreach {kind master} [concat $spare_gates $spare_rotation] {
  dict set kinds $kind $master
}
set groups {}
set flops 0
set wrong {}
set tally {}
set found_used {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+_\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} continue
  regsub {^flop\d+$} $kind flop kind
  set master [[$inst getMaster] getName]
  lassign [centre_of $inst] x y
  dict lappend groups $group [list $kind $x $y]
  set tie_net [$block findNet spare_${group}_low]
  if {$kind eq "tie"} {
    if {$master ne $spare_tie} { lappend wrong "[$inst getName] is $master" }
    continue
  }
  if {$kind eq "flop"} {
    incr flops
    if {$master ne $spare_flop} { lappend wrong "[$inst getName] is $master" }
    if {[[$inst findITerm D] getNet] ne $tie_net} { lappend wrong "[$inst getName] D is not tied" }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne $spare_clock} { lappend wrong "[$inst getName] has no $spare_clock leaf" }
    foreach pin {SI SE QN} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend wrong "[$inst getName] $pin is open" }
    }
    continue
  }
  if {![dict exists $kinds $kind] || [dict get $kinds $kind] ne $master} { lappend wrong "[$inst getName] is $master"; continue }
  # A used spare has every input off the tie net and drives a load; every
  # other one stays tied with its output open
  set is_used [dict exists $used [$inst getName]]
  dict incr tally "$group [expr {$is_used ? {used} : {left}}]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$is_used} {
      if {[$iterm isInputSignal] && ($net eq "NULL" || $net eq $tie_net)} { lappend wrong "[$inst getName] [[$iterm getMTerm] getName] is not wired" }
      if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
        lappend wrong "[$inst getName] drives nothing"
      }
      continue
    }
    if {[$iterm isInputSignal] && $net ne $tie_net} { lappend wrong "[$inst getName] [[$iterm getMTerm] getName] is not tied" }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { lappend wrong "[$inst getName] drives a net" }
  }
  if {$is_used} { dict set found_used [$inst getName] 1 }
}
set missing_used {}
foreach name [dict keys $used] {
  if {![dict exists $found_used $name]} { lappend missing_used $name }
}
if {[llength $missing_used]} { lappend wrong "listed spares not found: [join $missing_used { }]" }
set incomplete 0
set all_kinds [lsort -unique [lmap cell [concat {*}[dict values $groups]] { lindex $cell 0 }]]
foreach {kind master} $spare_rotation {
  if {$kind ni $all_kinds} { incr incomplete }
}
dict for {group cells} $groups {
  set present [lsort -unique [lmap cell $cells { lindex $cell 0 }]]
  foreach {kind master} $spare_gates {
    if {$kind ni $present} { incr incomplete }
  }
  if {"tie" ni $present} { incr incomplete }
}
result "spare cells" [expr {[dict size $groups] > 0 && ![llength $wrong] && !$incomplete}] \
  "[dict size $groups] groups, $flops flops, [llength $wrong] wrong cells, $incomplete missing kinds [lrange $wrong 0 2]"
# Gates used and left, by group, where any is used
if {[dict size $used]} {
  set used_total 0
  set left_total 0
  foreach group [lsort [dict keys $groups]] {
    set count_used [expr {[dict exists $tally "$group used"] ? [dict get $tally "$group used"] : 0}]
    set count_left [expr {[dict exists $tally "$group left"] ? [dict get $tally "$group left"] : 0}]
    incr used_total $count_used
    incr left_total $count_left
    if {$count_used} { puts [format "spare group %-12s used %d  left %d" $group $count_used $count_left] }
  }
  puts "spare gates: $used_total used, $left_total left, flops aside"
}
result "spare flops" [expr {$flops == $spare_flops_a_chain * $scan_chains}] \
  "$flops, [expr {$spare_flops_a_chain * $scan_chains}] planned"

# A layout whose settings fix the number of groups (spare_group_count) has
# exactly that many
if {[info exists spare_group_count]} {
  result "spare groups" [expr {[dict size $groups] == $spare_group_count}] \
    "[dict size $groups], $spare_group_count planned"
}

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------

# A group's place is the centre of its cells. Every register of every unit has
# a group within the pitch, with 10% for legalization. No group stands farther
# from its nearest neighbour than the diagonal of the grid, with the same
# allowance, which the groups added beside the macros need.
set limit [expr {1.1 * $spare_pitch * $dbu}]
set gap_limit [expr {1.1 * sqrt(2.0) * $spare_pitch * $dbu}]
set centres {}
dict for {group cells} $groups {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set x [expr {$x + [lindex $cell 1]}]
    set y [expr {$y + [lindex $cell 2]}]
  }
  lappend centres [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc nearest {x y {skip -1}} {
  set best {}
  set index 0
  foreach centre $::centres {
    if {$index != $skip} {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    incr index
  }
  return $best
}

set widest 0.0
set index 0
foreach centre $centres {
  set widest [expr {max($widest, [nearest {*}$centre $index])}]
  incr index
}
result "group spacing" [expr {$widest <= $gap_limit}] [format "widest gap to a neighbour %.1f um, limit %.1f um" \
  [expr {$widest / $dbu}] [expr {$gap_limit / $dbu}]]

set farthest {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z_]+?)\d*\.} [$inst getName] -> unit]} continue
  if {![[$inst getMaster] isSequential]} continue
  lassign [centre_of $inst] x y
  set distance [nearest $x $y]
  if {![dict exists $farthest $unit] || $distance > [dict get $farthest $unit]} { dict set farthest $unit $distance }
}
set over [dict filter $farthest script {unit distance} { expr {$distance > $limit} }]
set worst 0.0
dict for {unit distance} $farthest { set worst [expr {max($worst, $distance)}] }
result "unit coverage" [expr {[dict size $farthest] > 0 && ![dict size $over]}] \
  [format "%d units, farthest register %.1f um from a group, limit %.1f um%s" [dict size $farthest] \
    [expr {$worst / $dbu}] [expr {$limit / $dbu}] \
    [expr {[dict size $over] ? " in [join [dict keys $over] {, }]" : ""}]]

if {$failures} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: all passed"
