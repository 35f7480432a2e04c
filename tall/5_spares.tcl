# ============================================================================
# 5_spares.tcl : the derivative's spare groups and flops before stitching
# ============================================================================

# The places of release 1.1's rule (a 20 um grid off the macros, and a group
# at the farthest register while any is more than a pitch from every group)
# give the tall core 49 groups, where release 1.1 carries 44. The groups that
# the coverage can spare are then taken out one at a time, each time the one
# whose loss leaves the farthest register nearest its group, until the
# provision's count is left; every register stays within a pitch of a group.

source grade/spare_places.tcl

# Nearest and second-nearest group of every register, in dbu
proc nearest_two {} {
  set result {}
  foreach point $::registers {
    lassign $point x y
    set first {}
    set second {}
    foreach group $::groups {
      lassign $group name gx gy
      set distance [expr {hypot($gx - $x, $gy - $y)}]
      if {$first eq "" || $distance < [lindex $first 1]} {
        set second $first
        set first [list $name $distance]
      } elseif {$second eq "" || $distance < [lindex $second 1]} {
        set second [list $name $distance]
      }
    }
    lappend result [list {*}$first [lindex $second 1]]
  }
  return $result
}

set removed {}
while {[llength $groups] > $spare_group_count} {
  # Farthest register from its group if each group in turn were taken out
  set worst_without {}
  foreach entry [nearest_two] {
    lassign $entry name first second
    if {$second ne "" && (![dict exists $worst_without $name] || $second > [dict get $worst_without $name])} {
      dict set worst_without $name $second
    }
  }
  set best {}
  foreach group $groups {
    set name [lindex $group 0]
    # The registers of other groups keep their distance, so the loss of a
    # group is judged by its own registers' second choice against the rest
    set own [expr {[dict exists $worst_without $name] ? [dict get $worst_without $name] : 0.0}]
    if {$best eq "" || $own < [lindex $best 1]} { set best [list $name $own] }
  }
  lassign $best name distance
  if {$distance > $pitch} {
    error [format "spares: %d groups left, and taking out any leaves a register %.1f um from its group" \
      [llength $groups] [expr {$distance / $dbu}]]
  }
  set groups [lsearch -all -inline -not -index 0 $groups $name]
  lappend removed $name
}
puts "Spares: [llength $groups] groups left, taken out [join $removed { }]"
lassign [farthest_register] distance x y
puts [format "Spares: farthest register %.1f um from its group, limit %.1f um" \
  [expr {$distance / $dbu}] [expr {double($pitch) / $dbu}]]

source grade/spare_cells.tcl
