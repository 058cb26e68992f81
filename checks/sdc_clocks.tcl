# clock periods and bounds between clocks of a constraints file, {periods {clock ps} bounds {{from to} ps}}.
# the file runs in an interpreter of its own where every other command does nothing, so that a period
# written as a variable or an expression comes out as the timer reads it, with no design loaded
proc sdc_clocks {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set reader [interp create]
  $reader eval {
    set periods {}
    set bounds {}
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc get_clocks {args} { lindex $args end }
    proc option {words name} {
      set at [lsearch -exact $words $name]
      expr {$at < 0 ? "" : [lindex $words [expr {$at + 1}]]}
    }
    proc create_clock {args} {
      global periods
      dict set periods [option $args -name] [option $args -period]
    }
    proc set_max_delay {args} {
      global bounds periods
      set from [option $args -from]
      set to [option $args -to]
      if {[dict exists $periods $from] && [dict exists $periods $to]} {
        dict set bounds [list $from $to] [lindex $args 0]
      }
    }
  }
  try {
    $reader eval $text
    set clocks [list periods [$reader eval {set periods}] bounds [$reader eval {set bounds}]]
  } finally {
    interp delete $reader
  }
  return $clocks
}
