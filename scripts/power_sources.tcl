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

# One array on bump_pitch in both directions from bump_origin, with the rails
# of bump_rails taking turns from site to site in a checkerboard; only pads that
# lie wholly on the die are kept.
set half_pad [expr {$bump_pad / 2.0}]
proc bump_sites {net} {
  global bump_pitch bump_origin bump_rails half_pad die_width die_height
  lassign $bump_origin x0 y0
  set rails [llength $bump_rails]
  set sites {}
  for {set column 0} {$x0 + $column * $bump_pitch + $half_pad <= $die_width} {incr column} {
    set x [expr {$x0 + $column * $bump_pitch}]
    for {set row 0} {$y0 + $row * $bump_pitch + $half_pad <= $die_height} {incr row} {
      set y [expr {$y0 + $row * $bump_pitch}]
      if {$x - $half_pad < 0 || $y - $half_pad < 0} continue
      if {[lindex $bump_rails [expr {($column + $row) % $rails}]] ne $net} continue
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# ----------------------------------------------------------------------------
# Feed points under each pad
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

# The pad lands on the M9 straps beneath it, so each of them gets a point every
# bump_point_step along the pad, and each M8 strap one at every crossing with them.
set output [open $sources_file w]
foreach net $bump_rails {
  set points {}
  set bumps 0
  set m9 [straps $net M9]
  set m8 [straps $net M8]
  foreach site [bump_sites $net] {
    lassign $site x y
    set columns {}
    foreach box $m9 {
      lassign $box left bottom right top
      set middle [expr {($left + $right) / 2.0}]
      if {$middle < $x - $half_pad || $middle > $x + $half_pad} continue
      lappend columns $middle
      for {set along [expr {$y - $half_pad + $bump_point_step / 2.0}]} {$along < $y + $half_pad} {set along [expr {$along + $bump_point_step}]} {
        if {$along < $bottom || $along > $top} continue
        lappend points [format {["M9", %.3f, %.3f]} $middle $along]
      }
    }
    if {![llength $columns]} { error "bump of $net at $x, $y has no M9 strap under its pad" }
    foreach box $m8 {
      lassign $box left bottom right top
      set middle [expr {($bottom + $top) / 2.0}]
      if {$middle < $y - $half_pad || $middle > $y + $half_pad} continue
      foreach column $columns {
        if {$column < $left || $column > $right} continue
        lappend points [format {["M8", %.3f, %.3f]} $column $middle]
      }
    }
    incr bumps
  }
  puts "$net: $bumps bumps, [llength $points] feed points"
  puts $output "sources.$net = \[[join $points {, }]\]"
}
close $output
