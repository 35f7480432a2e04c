# ============================================================================
# floorplan_finish.tcl : macros fixed, pins, taps and the checkpoint
# ============================================================================

# Sourced by a floorplan stage once its macros are placed

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro: %-40s %-20s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Pins by side
# ----------------------------------------------------------------------------

# A layout may fix some pins first (pin_locations: port, layer and the
# centre of the pin on the die's edge in um, with fixed_pin_size giving each
# layer's pin width and depth); place_pins leaves them there.
set fixed_pins {}
if {[info exists pin_locations]} {
  foreach {port layer x y} $pin_locations {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [dict get $fixed_pin_size $layer] \
      -force_to_die_boundary
    lappend fixed_pins $port
  }
}

dict for {side patterns} $pin_sides {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_full_name $port] ni $fixed_pins} { lappend ports [get_full_name $port] }
    }
  }
  if {[llength $ports] == 0} continue
  set_io_pin_constraint -pin_names $ports -region $side:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
