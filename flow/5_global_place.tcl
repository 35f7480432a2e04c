# ============================================================================
# 5_global_place.tcl : first global placement, before stitching
# ============================================================================

source flow/settings.tcl

read_libraries
read_db $flow_dir/4_scan_swap.odb
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend faults "[$inst getName] unplaced" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] without supply"
    }
  }
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $faults]} { error "[llength $faults] placement faults: [lrange $faults 0 4]" }

# Scan inputs have no driver until the chains are stitched; any other open end is reported.
set report $flow_dir/5_global_place.check_setup.rpt
check_setup -verbose > $report
set open_ends 0
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {[string match "  *" $line] && ![string match */SI $line]} { incr open_ends }
}
close $stream
puts "Check: [llength $macros] macros placed legally, every supply pin connected, $open_ends unconstrained ends besides scan inputs"
if {$open_ends > 0} { error "$open_ends unconstrained ends or inputs without a delay, see $report" }

write_db $flow_dir/5_global_place.odb
write_def $flow_dir/5_global_place.def
