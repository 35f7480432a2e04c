# ============================================================================
# clock_report.tcl : insertion delay and skew of each clock
# ============================================================================

# A pin's insertion delay is the middle of its early and late arrival of the
# clock's rising edge, which is how sign-off places the mean of a tree. The
# timer's own skew report counts one level of registers only, so this one
# lists every register and macro clock pin of each clock.

proc clock_pin_insertion {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0} { return {} }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

proc is_macro {inst} {
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  expr {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]}
}

proc clock_statistics {values} {
  set count [llength $values]
  if {$count == 0} { return [list 0 0.0 0.0 0.0] }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  list $count [lindex $sorted 0] [lindex $sorted end] $mean
}

# One line for the registers and one for the macros of each clock and scene
proc report_clock_insertion {file scenes} {
  set stream [open $file w]
  puts $stream [format "%-9s %-11s %-10s %6s %8s %8s %8s %8s" \
    clock scene sinks count min max mean skew]
  foreach clock [all_clocks] {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![is_macro [$pin instance]]} { lappend registers $pin }
    }
    set macros {}
    foreach db_inst [[ord::get_db_block] getInsts] {
      if {![[$db_inst getMaster] isBlock]} continue
      set name [string map {[ \[ ] \]} [$db_inst getName]]
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin is_clock] && [get_name $clock] in [lmap item [get_property $pin clocks] { get_name $item }]} {
          lappend macros $pin
        }
      }
    }
    foreach scene $scenes {
      foreach kind {registers macros} {
        set values {}
        foreach pin [set $kind] {
          set insertion [clock_pin_insertion $pin $clock $scene]
          if {$insertion ne ""} { lappend values $insertion }
        }
        if {![llength $values]} continue
        lassign [clock_statistics $values] count low high mean
        set skew [expr {$high - $low}]
        puts $stream [format "%-9s %-11s %-10s %6d %8.1f %8.1f %8.1f %8.1f" \
          [get_name $clock] $scene $kind $count $low $high $mean $skew]
      }
    }
  }
  close $stream
}
