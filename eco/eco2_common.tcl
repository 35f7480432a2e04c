# ============================================================================
# eco2_common.tcl : settings and helpers of the ECO 2 stages
# ============================================================================

# ECO 2 starts from the final layout of release 1.1. The metal ECO of a part
# laid out again gives its own folders (ECO_START_DIR, ECO_FLOW_DIR).
set eco2_start_dir  build/eco/flow
set eco2_flow_dir   build/eco2/flow
if {[info exists ::env(ECO_START_DIR)]} { set eco2_start_dir $::env(ECO_START_DIR) }
if {[info exists ::env(ECO_FLOW_DIR)]}  { set eco2_flow_dir $::env(ECO_FLOW_DIR) }

# Changed endpoints whose slack the stages report
proc endpoint_pins {} {
  set pins {}
  foreach line [split [exec cat $::eco2_flow_dir/2_map.report.txt] \n] {
    if {[regexp {^changed\s+(\S+)/(\S+)$} $line -> register pin]} {
      set found [get_pins -quiet "[string map {[ \\[ ] \\]} $register]*/$pin"]
      if {[llength $found] != 1} { error "endpoint $register/$pin matches [llength $found] pins" }
      lappend pins $found
    }
  }
  if {![llength $pins]} { error "no changed endpoint in $::eco2_flow_dir/2_map.report.txt" }
  return $pins
}

proc endpoint_slacks {label} {
  foreach pin [endpoint_pins] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "ECO 2 %-10s %-46s setup %8.1f ps  hold %8.1f ps" $label [get_full_name $pin] $setup $hold]
  }
}
