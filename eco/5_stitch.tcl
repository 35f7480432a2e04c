# ============================================================================
# 5_stitch.tcl : new registers and spare flops joined to the chains
# ============================================================================

source flow/settings.tcl
source eco/eco_common.tcl

read_libraries
read_db $eco_flow_dir/4_place.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains [trace_chains]

proc flop_count {chain} {
  set count 0
  foreach inst $chain {
    if {![is_lockup $inst]} { incr count }
  }
  return $count
}

# Cheapest link of one chain between two flops of a clock, as cost, from, to
proc best_link {chain clock point} {
  set best {}
  set previous ""
  foreach inst $chain {
    if {[is_lockup $inst]} { set previous ""; continue }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $port eq $clock && $previous_port eq $clock} {
      set cost [link_cost $previous $inst $point]
      if {$cost ne "" && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $previous $inst] }
    }
    set previous $inst
    set previous_port $port
  }
  return $best
}

# The new flop takes the scan input net of the later neighbour, which it then drives
set scan_nets 0
proc insert {flop from to} {
  set later [$to findITerm SI]
  set net [$later getNet]
  touch $net
  [$flop findITerm SI] connect $net
  $later disconnect
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $::block "eco_scan_[incr ::scan_nets]"]
    [$flop findITerm QN] connect $output
  }
  touch $output
  $later connect $output
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Spare flops first, on the chains chosen for them; then the new registers,
# each on the shortest chain that carries its clock within reach.
set spares {}
set registers {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco_new] eq "NULL"} continue
  if {[odb::dbStringProperty_find $inst scan_clock] eq "NULL"} continue
  if {[odb::dbIntProperty_find $inst scan_chain] ne "NULL"} { lappend spares $inst } else { lappend registers $inst }
}

set worst 0
foreach flop [concat $spares $registers] {
  set clock [[odb::dbStringProperty_find $flop scan_clock] getValue]
  set point [centre_of $flop]
  set property [odb::dbIntProperty_find $flop scan_chain]
  set candidates {}
  if {$property ne "NULL"} {
    set candidates [list [$property getValue]]
  } else {
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      lappend candidates [list [flop_count [lindex $chains $chain]] $chain]
    }
    set candidates [lmap entry [lsort -integer -index 0 $candidates] { lindex $entry 1 }]
  }
  set placed 0
  foreach chain $candidates {
    set link [best_link [lindex $chains $chain] $clock $point]
    if {$link eq ""} continue
    if {$property eq "NULL" && [flop_count [lindex $chains $chain]] > [flop_count [lindex $chains [lindex $candidates 0]]]} continue
    lassign $link cost from to
    insert $flop $from $to
    set members [lindex $chains $chain]
    set position [lsearch -exact $members $from]
    lset chains $chain [linsert $members [expr {$position + 1}] $flop]
    foreach {a b} [list $from $flop $flop $to] {
      lassign [centre_of $a] ax ay
      lassign [centre_of $b] bx by
      set worst [expr {max($worst, abs($ax - $bx) + abs($ay - $by))}]
    }
    puts "Scan: [$flop getName] on chain $chain after [$from getName]"
    set placed 1
    break
  }
  if {!$placed} { error "no chain takes [$flop getName] on $clock within reach" }
}

set lengths [lmap chain $chains { flop_count $chain }]
puts [format "Scan: chains of %d to %d flops, longest new hop %.1f um" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {double($worst) / $dbu}]]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { error "chains differ by more than one flop" }

global_connect
write_db $eco_flow_dir/5_stitch.odb
write_def $eco_flow_dir/5_stitch.def
