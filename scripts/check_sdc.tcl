# ============================================================================
# check_sdc.tcl : one mode's written constraints timed alone
# ============================================================================

source flow/settings.tcl

set mode        $::env(CHECK_MODE)
set mode_sdc    $::env(CHECK_SDC)
set layout_def  $::env(CHECK_DEF)
set spef        $::env(CHECK_SPEF)
set check_dir   $::env(CHECK_DIR)

foreach file [list $mode_sdc $layout_def $spef] {
  if {![file isfile $file]} { error "check_sdc: no file $file" }
}

# ----------------------------------------------------------------------------
# Layout and slow corner
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_def

# Some of the kit's cells give timing groups on output pins, which the reader
# warns of once each and ignores.
suppress_message STA 1212

source scripts/slow_liberty.tcl
read_slow_liberty $check_dir/lib

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

read_sdc $mode_sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Unconstrained ends
# ----------------------------------------------------------------------------

with_output_to_variable setup_text { check_setup -verbose }
set setup_text [string trim $setup_text]
if {$setup_text ne ""} {
  puts $setup_text
  error "check_sdc: $mode: check_setup is not clean"
}

# ----------------------------------------------------------------------------
# Worst and total slack (ps)
# ----------------------------------------------------------------------------

set figures [dict create \
  setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
  hold_wns  [sta::worst_slack -min] hold_tns  [sta::total_negative_slack -min]]
set line [format "%-8s %10.2f %10.2f %10.2f %10.2f" $mode \
  [dict get $figures setup_wns] [dict get $figures setup_tns] \
  [dict get $figures hold_wns] [dict get $figures hold_tns]]
puts "Check: $line"
set stream [open $check_dir/$mode.txt w]
puts $stream $line
close $stream

report_checks -path_delay max -group_path_count 3 -digits 3 > $check_dir/$mode.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $check_dir/$mode.hold.rpt

# ----------------------------------------------------------------------------
# Comparison with reference figures
# ----------------------------------------------------------------------------

# Reference figures are in ns, keyed as sign-off's report names them
# (setup_slack_func_SS_ns), in its report.json or in a CSV of figure and value.
if {![info exists ::env(CHECK_REFERENCE)] || $::env(CHECK_REFERENCE) eq ""} { exit 0 }
set reference_corner SS
set tolerance 1.0
set reference_file $::env(CHECK_REFERENCE)
set stream [open $reference_file]
set text [read $stream]
close $stream
if {[file extension $reference_file] eq ".json"} {
  package require json
  set reference [json::json2dict $text]
  if {[dict exists $reference figures]} { set reference [dict get $reference figures] }
} else {
  set reference {}
  foreach row [split $text \n] {
    set fields [split [string trim $row] ,]
    if {[llength $fields] >= 2} { dict set reference [lindex $fields end-1] [lindex $fields end] }
  }
}

set faults {}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${reference_corner}_ns
  if {![dict exists $reference $key] || ![string is double -strict [dict get $reference $key]]} {
    lappend faults "$reference_file has no figure $key"
    continue
  }
  set expected [expr {1000.0 * [dict get $reference $key]}]
  set measured [dict get $figures ${side}_wns]
  set verdict [expr {abs($measured - $expected) <= $tolerance ? "agrees" : "differs"}]
  puts [format "Check: %-8s %-5s WNS %9.2f ps, reference %9.2f ps, %s" $mode $side $measured $expected $verdict]
  if {$verdict eq "differs"} {
    lappend faults [format "%s WNS %.2f ps differs from %s by more than %.1f ps" $side $measured $key $tolerance]
  }
}
if {[llength $faults]} { error "check_sdc: $mode: [join $faults {, }]" }
