# ============================================================================
# stage_common.tcl : procedures that several layout stages share
# ============================================================================

# Sourced by a stage after the settings.

# The database of a routing stage, with the repair modes, threads, cells and
# layers that its routing and repair use
proc open_for_routing {database} {
  global flow_dir repair_modes route_threads dont_use_cells routing_layers clock_layers layer_adjustments
  read_libraries
  read_db $flow_dir/$database
  set ::clock_tree_built 1
  read_modes $repair_modes
  set_thread_count $route_threads
  set_dont_use $dont_use_cells
  set_routing_layers -signal $routing_layers -clock $clock_layers
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# A stage's summary: its rows of label and value and every scene's slack, in
# REPORT.summary.txt and the log, then the worst paths and the electrical
# violators beside it
proc stage_summary {report rows} {
  set summary [open $report.summary.txt w]
  foreach {label value} $rows {
    puts $summary [format "%-26s %s" $label $value]
  }
  puts $summary ""
  timing_table $summary
  close $summary
  puts [exec cat $report.summary.txt]

  report_checks -path_delay max -scene slow -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $report.setup.rpt
  report_checks -path_delay min -scene fast -group_path_count 5 -digits 3 > $report.hold.rpt
  report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 3 >> $report.hold.rpt
  with_test_nets_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt }
}

# The final database, DEF and netlist, then the parasitics extracted from it
# and read back
proc write_final {} {
  global flow_dir platform_dir
  write_db $flow_dir/final.odb
  write_def $flow_dir/final.def
  write_verilog $flow_dir/final.v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/final.spef
  read_spef $flow_dir/final.spef
}
