# ============================================================================
# 11_views.tcl : hand-off views of the block at one corner
# ============================================================================

source flow/settings.tcl

# With several corners loaded, a model takes the slow corner's clock-to-output,
# which hides hold at the top, so each corner has a session of its own.
set corner $::env(VIEW_CORNER)
set mode $view_mode
if {[info exists ::env(VIEW_MODE)]} { set mode $::env(VIEW_MODE) }
set corner_process [list $corner [dict get $view_corners $corner]]
set view_dir $flow_dir/views
file mkdir $view_dir

read_libraries
read_db $flow_dir/final.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A mode other than the main one reads the corner's parasitics as its main
# session wrote them.
set spef $view_dir/${design}_$corner.spef
if {$mode eq $view_mode} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints without the input driver
# ----------------------------------------------------------------------------

# A timing model counts the ports' driving cell into every arc, so the model is
# written from a copy of the constraints without set_driving_cell.
set stream [open $sdc_file]
set lines [split [read $stream] \n]
close $stream
set model_sdc $view_dir/$design.$mode.model.sdc
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $stream

# The budgets count from the registers' mean arrival on extracted wires, so the
# constraints follow the parasitics. Arrivals asked for while they are read fix
# each net's reduced load, so the parasitics are read once more after them.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $model_sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The library's comment names the mode and corner that the model stands for.
if {$mode eq $view_mode} {
  set model_name ${design}_$corner
} else {
  set model_name ${design}_${mode}_$corner
}
set model_file $view_dir/$model_name.lib
write_timing_model -corner $corner -library_name $model_name $model_file

set stream [open $model_file]
set text [read $stream]
close $stream
set note [format {comment : "%s in %s mode at the %s corner (%s), on extracted parasitics, without an input driver";} \
  $design $mode $corner [dict get $corner_process $corner]]
if {![regsub {comment\s*:\s*"[^"]*"\s*;} $text $note text]} {
  if {![regsub {(\n\s*library\s*\([^\n]*\n)} $text "\\1  $note\n" text]} { error "$model_file has no library group" }
}
set stream [open $model_file w]
puts -nonewline $stream $text
close $stream

if {$mode ne $view_mode} { exit 0 }

# ----------------------------------------------------------------------------
# Delays for simulation
# ----------------------------------------------------------------------------

# Arcs that case analysis leaves unused, such as the scan paths in functional
# mode, get delays too, so that one file serves every test of the netlist.
write_sdf -corner $corner -compute_unused_arcs $view_dir/${design}_$corner.sdf

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner ne $view_common_corner} { exit 0 }

write_verilog $view_dir/$design.v

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set lef_file $view_dir/$design.lef
set bloated_file $view_dir/$design.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated_file

proc microns {value} { format %.4f [expr {double($value) / $::dbu}] }

# Supply straps on M8, which the abstract leaves out of the supply pins, are
# added to them, so that the chip can connect on either mesh layer.
set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set rects {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend rects [format "        RECT  %s %s %s %s ;" \
        [microns [expr {[$box xMin] - [$die xMin]}]] [microns [expr {[$box yMin] - [$die yMin]}]] \
        [microns [expr {[$box xMax] - [$die xMin]}]] [microns [expr {[$box yMax] - [$die yMin]}]]]
    }
  }
  dict set supply_shapes [$net getName] $rects
}

# The reserved M7 tracks lie where the track grid leaves a place of its group
# empty. The obstruction covers only the kept tracks between them and leaves
# each reserved track open for its width and the layer's spacing on both sides.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set pitch [$layer getPitch]
set kept {}
set steps {}
for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
  set pattern [$grid getGridPatternX $index]
  lappend kept [lindex $pattern 0]
  lappend steps [lindex $pattern 2]
}
set step [lindex $steps 0]
if {[llength [lsort -unique $steps]] != 1 || $step % $pitch} {
  error "$reserved_layer track patterns step by $steps, not by one multiple of the pitch $pitch"
}
set first [tcl::mathfunc::min {*}$kept]
set reserved {}
for {set position $first} {$position < $first + $step} {incr position $pitch} {
  if {[lsearch -exact $kept $position] < 0} { lappend reserved $position }
}
if {![llength $reserved]} { error "$reserved_layer keeps every track" }

set centres {}
foreach origin $reserved {
  set x [expr {$origin - (($origin - [$die xMin]) / $step + 1) * $step}]
  for {} {$x < [$die xMax] + $step} {incr x $step} { lappend centres $x }
}
set centres [lsort -integer $centres]
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set strips {}
foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
  set low [expr {max($left + $clearance, [$die xMin])}]
  set high [expr {min($right - $clearance, [$die xMax])}]
  if {$high > $low} { lappend strips [list [expr {$low - [$die xMin]}] [expr {$high - [$die xMin]}]] }
}

# Every obstruction on the reserved layer is cut to the strips, and each supply
# pin takes its M8 shapes. A strip stands for wires of the layer's least width
# and says so, because the router would otherwise hold a wire on a reserved
# track to the spacing of a wide shape.
set stream [open $bloated_file]
set lines [split [read $stream] \n]
close $stream
set output {}
set section ""
set pin ""
set layer_name ""
set obstructions 0
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    PIN  { set section pin; set pin [lindex $words 1] }
    PORT { set section port }
    OBS  { set section obstruction }
    LAYER {
      set layer_name [lindex $words 1]
      if {$section eq "obstruction" && $layer_name eq $reserved_layer} {
        lappend output "    LAYER $reserved_layer DESIGNRULEWIDTH [microns [$layer getWidth]] ;"
        continue
      }
    }
    END {
      if {$section eq "port" && [dict exists $supply_shapes $pin] && [llength [dict get $supply_shapes $pin]]} {
        lappend output "      LAYER M8 ;" {*}[dict get $supply_shapes $pin]
        dict set supply_shapes $pin {}
      }
      set section [expr {$section eq "port" ? "pin" : ""}]
    }
    RECT {
      if {$section eq "obstruction" && $layer_name eq $reserved_layer} {
        lassign [lrange $words end-3 end] x_low y_low x_high y_high
        foreach strip $strips {
          set low [expr {max([lindex $strip 0] / double($dbu), $x_low)}]
          set high [expr {min([lindex $strip 1] / double($dbu), $x_high)}]
          if {$high <= $low} continue
          lappend output [format "     RECT  %.4f %s %.4f %s ;" $low $y_low $high $y_high]
          incr obstructions
        }
        continue
      }
    }
  }
  lappend output $line
}
if {$obstructions == 0} { error "$bloated_file has no $reserved_layer obstruction to cut" }
dict for {net rects} $supply_shapes {
  if {[llength $rects]} { error "$bloated_file has no pin $net for its M8 straps" }
}
set stream [open $lef_file w]
puts -nonewline $stream [join $output \n]
close $stream
puts [format "Abstract: %d %s obstructions, %s um open at each reserved track of %d every %s um" \
  $obstructions $reserved_layer [microns [expr {2 * $clearance}]] [llength $reserved] [microns $step]]
