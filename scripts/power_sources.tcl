# ============================================================================
# power_sources.tcl : bump feed points for the drop analysis
# ============================================================================
# openroad -exit scripts/power_sources.tcl, with LAYOUT_DEF naming another DEF;
# the lines go to build/flow/power_sources.toml

source flow/settings.tcl

set layout_def $flow_dir/3_pdn.def
set sources_file $flow_dir/power_sources.toml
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
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Each rail has a bump every pitch in both directions; ground sits half a pitch off power.
# The pattern is centred on the die, and only pads that lie wholly on it are kept.
set half_pad [expr {$bump_pad / 2.0}]
proc bump_sites {offset} {
  global bump_pitch half_pad die_width die_height
  set sites {}
  set columns [expr {int(floor($die_width / $bump_pitch)) + 2}]
  set rows [expr {int(floor($die_height / $bump_pitch)) + 2}]
  set x0 [expr {$die_width / 2.0 - $bump_pitch * ($columns / 2) + $offset}]
  set y0 [expr {$die_height / 2.0 - $bump_pitch * ($rows / 2) + $offset}]
  for {set i 0} {$i <= $columns} {incr i} {
    for {set j 0} {$j <= $rows} {incr j} {
      set x [expr {$x0 + $i * $bump_pitch}]
      set y [expr {$y0 + $j * $bump_pitch}]
      if {$x - $half_pad < 0 || $x + $half_pad > $die_width} continue
      if {$y - $half_pad < 0 || $y + $half_pad > $die_height} continue
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# ----------------------------------------------------------------------------
# Feed points on the straps under each pad
# ----------------------------------------------------------------------------

proc straps {net_name layer_name} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $::dbu}
      }]
    }
  }
  return $found
}

set output [open $sources_file w]
set offsets [list $power_net 0.0 $ground_net [expr {$bump_pitch / 2.0}]]
dict for {net offset} $offsets {
  set points {}
  set bumps 0
  foreach site [bump_sites $offset] {
    lassign $site x y
    set before [llength $points]
    foreach box [straps $net M9] {
      lassign $box left bottom right top
      set middle [expr {($left + $right) / 2.0}]
      if {$middle < $x - $half_pad || $middle > $x + $half_pad || $y < $bottom || $y > $top} continue
      lappend points [format {["M9", %.3f, %.3f]} $middle $y]
    }
    foreach box [straps $net M8] {
      lassign $box left bottom right top
      set middle [expr {($bottom + $top) / 2.0}]
      if {$middle < $y - $half_pad || $middle > $y + $half_pad || $x < $left || $x > $right} continue
      lappend points [format {["M8", %.3f, %.3f]} $x $middle]
    }
    if {[llength $points] == $before} { error "bump of $net at $x, $y has no strap under its pad" }
    incr bumps
  }
  puts "$net: $bumps bumps, [llength $points] feed points"
  puts $output "sources.$net = \[[join $points {, }]\]"
}
close $output
