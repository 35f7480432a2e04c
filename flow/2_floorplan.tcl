# ============================================================================
# 2_floorplan.tcl : die, macro bands, pins, taps and tracks
# ============================================================================

source flow/settings.tcl
source flow/floorplan_setup.tcl

# ----------------------------------------------------------------------------
# Bands west to east
# ----------------------------------------------------------------------------

set fixed_width [expr {$lmap_channel + $lmap_width + $macro_pair_gap + $coef_width + $coef_channel \
  + 2 * ($kernel_width + $kernel_channel) + $level_channel + $level_width}]
set logic_width [expr {$core_width - $fixed_width}]
if {$logic_width <= 0} { error "macro bands ($fixed_width um) do not fit the core ($core_width um)" }

# Logic bands share the rest by the area of their units. Cells without a unit's name
# belong to the unit of the nearest named cell that they drive.
set unit_of {}
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  dict for {band spec} $logic_bands {
    foreach unit [lindex $spec 0] {
      if {[string match "*${unit}*" $name]} {
        dict set unit_of $name $band
        lappend queue $inst
        break
      }
    }
    if {[dict exists $unit_of $name]} break
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set band [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $unit_of [$source getName]] || [[$source getMaster] isBlock]} continue
        dict set unit_of [$source getName] $band
        lappend next $source
      }
    }
  }
  set queue $next
}
set band_area {}
set matched 0.0
dict for {name band} $unit_of {
  set master [[$block findInst $name] getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![dict exists $band_area $band]} { dict set band_area $band 0.0 }
  dict set band_area $band [expr {[dict get $band_area $band] + $area}]
  set matched [expr {$matched + $area}]
}
set band_widths {}
dict for {band spec} $logic_bands {
  if {$matched > 0} {
    set share [expr {[dict exists $band_area $band] ? [dict get $band_area $band] / $matched : 0.0}]
  } else {
    set share [lindex $spec 1]
  }
  dict set band_widths $band [expr {$logic_width * $share}]
}

# A part may fix a column's west edge instead (macro_column_edges, by column)
proc column_x {column x} {
  if {[info exists ::macro_column_edges] && [dict exists $::macro_column_edges $column]} {
    return [dict get $::macro_column_edges $column]
  }
  return $x
}

set x [expr {$core_margin + [dict get $band_widths ingress] + $lmap_channel}]
set x [place_stack lmap [column_x lmap $x] [dict get $roles lmap names] [dict get $roles lmap orientations]]
set x [expr {$x + $lmap_width + $macro_pair_gap}]
set x [place_stack coef [column_x coef $x] [dict get $roles coef names] [dict get $roles coef orientations]]
set x [expr {$x + $coef_width + $coef_channel}]

lassign [dict get $roles kernel names] kernel0 kernel1 kernel2 kernel3
lassign [dict get $roles kernel orientations] orient0 orient1
set x [place_stack kernel [column_x kernel_west $x] [list $kernel0 $kernel2] $orient0]
set x [expr {$x + $kernel_width + $kernel_channel + [dict get $band_widths mac] + $kernel_channel}]
set x [place_stack kernel [column_x kernel_east $x] [list $kernel1 $kernel3] $orient1]
set x [expr {$x + $kernel_width + [dict get $band_widths eval] + $level_channel}]
place_stack level [column_x level $x] [dict get $roles level names] [dict get $roles level orientations]

dict for {band width} $band_widths {
  puts [format "Band: %-8s %7.1f um2 %6.2f um" $band [dict get $band_area $band] $width]
}

source flow/floorplan_finish.tcl
