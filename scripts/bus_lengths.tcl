# ============================================================================
# bus_lengths.tcl : half-perimeter length of the kernel read bus and of the
#                   coefficient fan-out in a layout
# ============================================================================
# openroad -exit scripts/bus_lengths.tcl, with LAYOUT_DEF naming the DEF
#
# Kernel read: every net from a data output of the four kernel macros through
# logic to the first registers (the pair select, the weights' recoding and
# the MAC columns' product registers). Coefficient fan-out: every net from a
# data output of the two coefficient buffers to the MAC groups' coefficient
# registers, and from those registers to the product registers of their four
# columns. Each net counts the half perimeter of its pins' box, so placed and
# routed layouts compare alike. A set that finds no net fails.

source flow/settings.tcl

if {![info exists ::env(LAYOUT_DEF)]} { error "LAYOUT_DEF names no DEF" }
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Half perimeter of a net's pins, in um
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}
}

# Nets driven by an output of the macros of a master
proc macro_output_nets {master_name} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $nets
}

# Nets driven by the output of registers whose name matches a pattern
proc register_output_nets {pattern} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $nets
}

# Every net from the start nets through logic cells to the first registers,
# macros or ports
proc cone {nets} {
  set seen {}
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$net getSigType] ne "SIGNAL"} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

proc report_set {label start} {
  if {[llength $start] == 0} { error "$label: no net found" }
  set nets [cone $start]
  set total 0.0
  set longest 0.0
  foreach net $nets {
    set length [half_perimeter $net]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
  }
  puts [format "Bus: %-18s %4d nets, total %9.1f um, mean %6.1f um, longest %6.1f um" \
    $label [llength $nets] $total [expr {$total / [llength $nets]}] $longest]
}

report_set kernel_read [macro_output_nets fakeram_256x64]
report_set coefficient [concat [macro_output_nets fakeregfile_128x64] \
  [register_output_nets {u_mac_array.gen_group*coefficient_group_q*}]]
