# ============================================================================
# 11_mode_sdc.tcl : stand-alone constraints of one mode
# ============================================================================

source flow/settings.tcl

# Each budget counts from the register nearest the mean clock arrival, picked
# here at the slow corner on its extracted parasitics. The file holds one such
# pin for each clock, where sign-off picks one at each corner.
set mode $::env(VIEW_MODE)
set corner slow
set corner_process [list $corner [dict get $view_corners $corner]]
set view_dir $flow_dir/views
set spef $view_dir/${design}_$corner.spef

read_libraries
read_db $flow_dir/final.odb
read_spef $spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file

# The writer keeps the reference pins, the case values on ports, the derates
# of the macros' library cells and -ignore_clock_latency of the bounds, so
# its file is handed off as written.
write_sdc $view_dir/${design}_$mode.sdc
