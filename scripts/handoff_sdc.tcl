# ============================================================================
# handoff_sdc.tcl : one mode's hand-off constraints on sign-off's parasitics
# ============================================================================

source flow/settings.tcl

set mode       $::env(VIEW_MODE)
set layout_def $::env(HANDOFF_DEF)
set spef       $::env(HANDOFF_SPEF)
set sdc_dir    $::env(HANDOFF_SDC_DIR)

foreach file [list $layout_def $spef] {
  if {![file isfile $file]} { error "handoff_sdc: no file $file" }
}

# ----------------------------------------------------------------------------
# Layout, slow corner and sign-off's parasitics
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_def

suppress_message STA 1212
source scripts/slow_liberty.tcl
read_slow_liberty $sdc_dir/lib
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each port budget counts from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Read after the parasitics, as
# sign-off reads them, they pick the register that sign-off picks.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file
write_sdc $sdc_dir/${design}_$mode.sdc
