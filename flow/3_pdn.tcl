# ============================================================================
# 3_pdn.tcl : power grid from the rails to the M8/M9 mesh
# ============================================================================

source flow/settings.tcl

read_libraries
read_db $flow_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

dict with strap_m5 {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with strap_m6 {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M8 lies over M6 of its own net at a whole number of M6 pitches, so every M6-M8 stack
# stands on two straps and needs no M7 wiring.
set m6_width [dict get $strap_m6 width]
set m6_pitch [dict get $strap_m6 pitch]
set m6_offset [dict get $strap_m6 offset]
set m8_width [dict get $strap_m8 width]
set m8_pitch [dict get $strap_m8 pitch]
set m6_per_m8 [expr {round($m8_pitch / $m6_pitch)}]
if {abs($m6_width + [dict get $strap_m6 spacing] - $m6_pitch / 2.0) > 1e-6 || $m6_per_m8 < 1
    || abs($m8_pitch - $m6_per_m8 * $m6_pitch) > 1e-6} {
  error "M8 straps would miss the M6 straps of their net"
}
set power_middle [expr {$m6_offset + $m6_pitch + $m6_width / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -offset [expr {$power_middle - $m8_width / 2.0}] -spacing [expr {$m8_pitch / 2.0 - $m8_width}]

dict with strap_m9 {
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The core's M5 straps pass an SRAM only twice, which left 40 mV across its M5 at the
# full clock power, so each SRAM gets M5 straps of its own at a finer pitch.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_grid_halo]
dict with strap_m5_macro {
  add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# M6-M8 stacks on kept M7 tracks
# ----------------------------------------------------------------------------

# pdngen draws these stacks as one long M7 bar over every track, reserved ones too.
# They are replaced by single-cut stacks on kept tracks, each pair with a short M7 pad
# of wire width. The cuts stand 0.16 um apart along a strap and 0.088 um across it, over
# the 0.045 um that the rule deck asks between V6 cuts.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set kept_tracks [[$block findTrackGrid $m7] getGridX]
set stack_step [expr {round($stack_pitch * $dbu)}]
set pad_half_width [expr {[$m7 getWidth] / 2}]
set row_offset [expr {round($stack_row_offset * $dbu)}]
set pad_half_height [expr {$row_offset + round($stack_pad_extension * $dbu)}]

set stacks 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set straps {M6 {} M8 {}}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getTechVia] ne "NULL"} continue
        set via [$box getBlockVia]
        if {[[$via getTopLayer] getName] in {M7 M8} && [[$via getBottomLayer] getName] in {M6 M7}} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7"} {
        odb::dbSBox_destroy $box
      } elseif {$layer in {M6 M8} && [$box getWireShapeType] eq "STRIPE"} {
        dict lappend straps $layer $box
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper [dict get $straps M8] {
    foreach lower [dict get $straps M6] {
      if {[$lower yMin] < [$upper yMin] || [$lower yMax] > [$upper yMax]} continue
      set left [expr {max([$lower xMin], [$upper xMin]) + $stack_step}]
      set right [expr {min([$lower xMax], [$upper xMax]) - $stack_step}]
      set middle [expr {([$lower yMin] + [$lower yMax]) / 2}]
      set last -1000000000
      foreach x $kept_tracks {
        if {$x < $left || $x > $right || $x - $last < $stack_step} continue
        set last $x
        foreach y [list [expr {$middle - $row_offset}] [expr {$middle + $row_offset}]] {
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
        }
        odb::dbSBox_create $swire $m7 [expr {$x - $pad_half_width}] [expr {$middle - $pad_half_height}] \
          [expr {$x + $pad_half_width}] [expr {$middle + $pad_half_height}] STRIPE
        incr stacks
      }
    }
  }
}
puts "Stacks: $stacks M6-M8 stacks on kept $reserved_layer tracks"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

write_db $flow_dir/3_pdn.odb
write_def $flow_dir/3_pdn.def
