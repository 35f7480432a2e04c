# ============================================================================
# 2_floorplan.tcl : the tall outline derivative's die, macro columns and pins
# ============================================================================

# The release floorplan's setup and finish are shared; only the placement of
# the macros is the derivative's own (specification, section 10.2). In the
# rows of the kernel stacks the data flow runs west to east: ingress, luma
# map, the west macro column, the east macro column, then evaluation and
# egress. The west column holds kernels 0 and 2 with a coefficient buffer
# above and below them, all with their pins to the east; the east column
# holds kernels 1 and 3 with a level macro above and below, all with their
# pins to the west. The columns' pin edges face each other across the space
# between them. The placer puts the MAC array south of the stacks, below that
# space, where the 128-bit kernel read and the coefficient fan-out are
# shortest; no region holds it there.

source flow/settings.tcl
source flow/floorplan_setup.tcl

# ----------------------------------------------------------------------------
# Column widths
# ----------------------------------------------------------------------------

# The west column faces the MAC array with the wider of its two channels
set west_channel [expr {max($coef_channel, $kernel_channel)}]
set fixed_width [expr {$lmap_channel + $lmap_width + $macro_pair_gap + $kernel_width + $west_channel \
  + $kernel_channel + $kernel_width}]
set logic_width [expr {$core_width - $fixed_width}]
if {$logic_width <= 0} { error "macro columns ($fixed_width um) do not fit the core ($core_width um)" }

# The logic between the columns' macros shares the rest by the settings'
# fractions: ingress west of the luma map, the MAC array between the columns,
# evaluation and egress east of the east column.
set shares_total 0.0
dict for {band share} $tall_logic_shares { set shares_total [expr {$shares_total + $share}] }
set band_widths {}
dict for {band share} $tall_logic_shares {
  dict set band_widths $band [expr {$logic_width * $share / $shares_total}]
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Height of a macro in whole 2.16 um steps
proc snapped_height {role} {
  expr {ceil([dict get $::roles $role height] / $::snap_y) * $::snap_y}
}

# The x of a column whose macros of every role named keep an M3 track across
# their pins, stepping east from x by sites. Macros that share a pin edge are
# aligned on it to the nearest site; offsets gives each role's x from the
# column's. Every macro stands on the site grid.
#
# A regfile's pins lie 24 nm from its edge, between the ends of its M4 supply
# stripes, and the M3 and M5 tracks repeat together every 144 nm. The release
# floorplan's regfiles route clean with their pin edge at 134 nm in that
# period (MY) and at 36 nm (R0); the coefficient buffers of the derivative's
# first two trials, at 52 and 62 nm, left 25 and 628 routing faults there.
# A regfile's pin edge takes the release phase of its orientation.
proc pin_phase_ok {role edge orientation} {
  global regfile_pin_phase dbu
  if {![string match fakeregfile* [lindex [dict get $::macro_roles $role] 0]]} { return 1 }
  expr {round($edge * $dbu) % 144 == [dict get $regfile_pin_phase $orientation]}
}

proc column_x {x orientation offsets} {
  global site_width column_steps roles
  set x [snap_x $x]
  for {set step 0} {$step <= $column_steps} {incr step} {
    set ok 1
    dict for {role offset} $offsets {
      set member_x [snap_x [expr {$x + $offset}]]
      set edge [expr {$orientation eq "MY" ? $member_x + [dict get $roles $role width] : $member_x}]
      if {![pin_on_track $role $member_x $orientation] || ![pin_phase_ok $role $edge $orientation]} { set ok 0 }
    }
    if {$ok} { return $x }
    set x [expr {$x + $site_width}]
  }
  error "no place for the pins of [dict keys $offsets] within $column_steps sites"
}

# Luma map: a stack about the core's middle, pins west to the ingress
set x [expr {$core_margin + [dict get $band_widths ingress] + $lmap_channel}]
set lmap_x [place_stack lmap $x [dict get $roles lmap names] [dict get $roles lmap orientations]]

# West column, back to back with the luma map: kernels 0 and 2 about the
# middle, coefficient buffer 0 above and 1 below, pin edges aligned to the east
lassign [dict get $roles kernel names] kernel0 kernel1 kernel2 kernel3
lassign [dict get $roles kernel orientations] west_orient east_orient
set coef_orient [dict get $roles coef orientations]
set x [expr {$lmap_x + $lmap_width + $macro_pair_gap}]
set coef_offset [expr {$kernel_width - $coef_width}]
set west_x [column_x $x $west_orient [dict create kernel 0.0 coef $coef_offset]]
place_stack kernel $west_x [list $kernel0 $kernel2] $west_orient
set middle [snap_y [expr {$core_margin + $core_height / 2.0}]]
set kernel_south [expr {$middle - [snapped_height kernel]}]
lassign [dict get $roles coef names] coef0 coef1
set coef_x [snap_x [expr {$west_x + $coef_offset}]]
place_macro -macro_name $coef0 -location [list $coef_x [expr {$middle + [snapped_height kernel]}]] \
  -orientation $coef_orient -exact
place_macro -macro_name $coef1 -location [list $coef_x [expr {$kernel_south - [snapped_height coef]}]] \
  -orientation $coef_orient -exact

# East column, facing the west one across the MAC array: kernels 1 and 3
# about the middle, level macro 1 above and 2 below, pin edges aligned to the
# west
set x [expr {$west_x + $kernel_width + $west_channel + [dict get $band_widths mac] + $kernel_channel}]
set east_x [column_x $x $east_orient [dict create kernel 0.0 level 0.0]]
place_stack kernel $east_x [list $kernel1 $kernel3] $east_orient
lassign [dict get $roles level names] level_north level_south
set level_orient [dict get $roles level orientations]
place_macro -macro_name $level_north -location [list $east_x [expr {$middle + [snapped_height kernel]}]] \
  -orientation $level_orient -exact
place_macro -macro_name $level_south -location [list $east_x [expr {$kernel_south - [snapped_height level]}]] \
  -orientation $level_orient -exact

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A unit may be held to the space between the columns' pin edges in the rows
# of the kernel stacks (tall_between_columns: instance name prefixes), so that
# it lies against the kernel macros' pins
if {[llength $tall_between_columns]} {
  set halo_dbu [expr {round($macro_halo * $dbu)}]
  set region [odb::dbRegion_create $block between_columns]
  set x0 [expr {round(($west_x + $kernel_width) * $dbu) + $halo_dbu}]
  set x1 [expr {round($east_x * $dbu) - $halo_dbu}]
  set y0 [expr {round($kernel_south * $dbu)}]
  set y1 [expr {round(($middle + [dict get $roles kernel height]) * $dbu)}]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType $tall_region_type
  set group [odb::dbGroup_create $region between_columns]
  set members 0
  foreach inst [$block getInsts] {
    foreach prefix $tall_between_columns {
      if {[string match "${prefix}*" [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} { error "no instance matches $tall_between_columns" }
  puts [format "Region: %d instances between the columns, %.2f x %.2f um" $members \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}

dict for {band width} $band_widths {
  puts [format "Band: %-8s %6.2f um" $band $width]
}
puts [format "Columns: luma map x %.3f, west x %.3f, east x %.3f um; channels %.2f west, %.2f east" \
  $lmap_x $west_x $east_x $west_channel $kernel_channel]

source flow/floorplan_finish.tcl
