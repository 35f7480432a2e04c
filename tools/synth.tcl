# ============================================================================
# synth.tcl : gatesyn synthesis of the lane for ASAP7
# ============================================================================

# Arguments from tools.mk
lassign $argv netlist stages lib_dir sdc
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set report [file rootname $netlist]

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, RVT first so that it sets the units, macros last
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# The platform's own bars, then every flop without a scan twin (the Q-output
# flops and the set/reset flop) and the latches. Scan flops and the lockup
# latches come in after the floorplan.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top lfnst_lane $rtl_files
set_reset_inputs {rst_core_n hresetn trst_n}

# Registers keep their names and polarity so that the scan swap, signoff's
# register match and the equivalence check all pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design lfnst_lane
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A speed grade may ask for more effort (SYNTH_EFFORT), which also builds at
# the default and keeps the better
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  synthesize -stages $stages -effort $::env(SYNTH_EFFORT)
} else {
  synthesize -stages $stages
}

write_netlist $netlist

report_results                > $report.results.txt
report_checks -path_count 20  > $report.paths.txt
report_estimate -path_count 4 > $report.estimate.txt
report_cell_usage             > $report.cells.txt
report_check_types            > $report.design_rules.txt
