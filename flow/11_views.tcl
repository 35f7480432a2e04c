# ============================================================================
# 11_views.tcl : hand-off views of the block at one corner
# ============================================================================

source flow/settings.tcl

# With several corners loaded, a model takes the slow corner's clock-to-output,
# which hides hold at the top, so each corner has a session of its own.
set corner $::env(VIEW_CORNER)
set corner_process [list $corner [dict get $view_corners $corner]]
set view_dir $flow_dir/views
file mkdir $view_dir

read_libraries
read_db $flow_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints without the input driver
# ----------------------------------------------------------------------------

# A timing model counts the ports' driving cell into every arc, so the model is
# written from a copy of the constraints without set_driving_cell.
set stream [open $sdc_file]
set lines [split [read $stream] \n]
close $stream
set model_sdc $view_dir/$design.model.sdc
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $stream

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $view_mode
read_sdc $model_sdc
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

if {$corner eq $view_common_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  file copy -force $sdc_file $view_dir/$design.sdc
}
