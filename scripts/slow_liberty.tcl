# ============================================================================
# slow_liberty.tcl : slow corner's Liberty as sign-off reads it
# ============================================================================

# The kit's clock gate gives its falling arc the condition "ENA or SE", which
# the timer applies to the rising edge too, so a gate held open by scan_en
# passes no clock and its registers go untimed in shift mode. Those files are
# read from copies without that condition, as sign-off reads them.
proc read_slow_liberty {copy_dir} {
  file mkdir $copy_dir
  foreach file [liberty_files SS] {
    if {[file extension $file] eq ".lib"} {
      set stream [open $file]
      set text [read $stream]
      close $stream
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count > 0} {
        set file $copy_dir/[file tail $file]
        set stream [open $file w]
        puts -nonewline $stream $text
        close $stream
      }
    }
    read_liberty $file
  }
}
