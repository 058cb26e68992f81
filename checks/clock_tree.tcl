set level $::env(LEVEL)
set corner $::env(CORNER)
set figures_folder $::env(FIGURES)
set pending_file $::env(PENDING)
set platform $::env(FLOW_HOME)/platforms/asap7
set skew_limit 100.0
set insertion_limit 600.0
set slice_budget 300.0
set failures 0
set pending {}

proc verdict {item ok detail {miss ""}} {
  global failures pending
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
    lappend pending [format "%-32s %s" clocktree_$item [expr {$miss eq "" ? $detail : $miss}]]
  }
}

proc finish {} {
  global failures pending pending_file level corner
  set prefix [expr {$level eq "l1d_slice" ? "l1d_slice" : "hierarchy"}]
  set kept {}
  if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach row [split [read -nonewline $handle] \n] {
      if {![regexp "^clocktree_${prefix}_\\S*${corner}\\s" $row]} {
        lappend kept $row
      }
    }
    close $handle
  }
  file mkdir [file dirname $pending_file]
  set handle [open $pending_file w]
  foreach row [concat $kept $pending] {
    puts $handle $row
  }
  close $handle
  puts [expr {$failures ? "CLOCK TREE $level $corner FAIL $failures" : "CLOCK TREE $level $corner PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# inputs of the level, and no figures of an earlier slice left for the top to read
if {$level eq "l1d_slice"} {
  file delete -force $figures_folder/clock_l1d_slice_$corner.txt
  set inputs [list $::env(DEF) $::env(SPEF) $::env(SDC)]
} else {
  set slice_figures $figures_folder/clock_l1d_slice_$corner.txt
  set inputs [list $::env(DEF) $::env(SPEF) $::env(SDC) $::env(SLICE_LEF) $::env(SLICE_LIB) $slice_figures]
}
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  set item [expr {$level eq "l1d_slice" ? "l1d_slice_insertion_$corner" : "hierarchy_$corner"}]
  verdict $item 0 "missing [join $missing {, }]" "no clock figures at $corner, missing [join $missing {, }]"
  finish
}

# views at the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
foreach lib [glob $platform/lib/NLDM/*_${corner}_*.lib* $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_32x46.lib] {
  read_liberty $lib
}
if {$level eq "l1d"} {
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics of another layout leave drivers partly annotated
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  set item [expr {$level eq "l1d_slice" ? "l1d_slice_insertion_$corner" : "hierarchy_$corner"}]
  verdict $item 0 "parasitics do not fit the database: [string map {\n { }} [string trim $annotation]]"
  finish
}

# late and early arrival of the rising clk_core edge at each register and macro clock pin, clock gates aside
proc arrivals {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master eq "l1d_slice"} continue
    lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
  }
  list [lsort -real -index 0 $late] [lsort -real -index 0 $early]
}

set sinks [all_registers -clock_pins -rise_clock clk_core]
lassign [arrivals $sinks] late early
if {![llength $late]} {
  set item [expr {$level eq "l1d_slice" ? "l1d_slice_insertion_$corner" : "hierarchy_$corner"}]
  verdict $item 0 "no clk_core register pins found"
  finish
}

# the clock gates: clk_core at each CLK pin, and every sink behind its GCLK, through buffers, inverters
# and further gates, among the sinks timed above. the arrivals leave the gates' own pins out, and a
# branch whose gate has lost its clock would drop out of them without a word.
proc gated_branch {driver} {
  set pins [list $driver]
  set ends {}
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return [list $pins $ends]
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend pins $load
    set cell [get_cells -of_objects $load]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      lassign [gated_branch [get_pins -of_objects $cell -filter "direction == output"]] more_pins more_ends
      lappend pins {*}$more_pins
      lappend ends {*}$more_ends
    } else {
      lappend ends $load
    }
  }
  list $pins $ends
}

set timed [dict create]
foreach pin $sinks {
  dict set timed [get_full_name $pin] 1
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set unclocked {}
set other_clock 0
set gate_arrivals {}
set sink_arrivals {}
set gated_sinks 0
set untimed {}
set worst_slew {0.0 none}
set gated_pins 0
foreach gate $gates {
  set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $clocks] && "clk_core" ni $clocks} {
    incr other_clock
    continue
  }
  lassign [gated_branch [get_pins -of_objects $gate -filter "name == GCLK"]] pins ends
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $gate]
  } else {
    lappend gate_arrivals [get_property $clock_pin arrival_max_rise]
    foreach pin [linsert $pins 0 $clock_pin] {
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew [get_full_name $pin]]
      }
      incr gated_pins
    }
  }
  foreach end $ends {
    incr gated_sinks
    if {[dict exists $timed [get_full_name $end]]} {
      lappend sink_arrivals [get_property $end arrival_max_rise]
    } else {
      lappend untimed [get_full_name $end]
    }
  }
}
set item [expr {$level eq "l1d_slice" ? "l1d_slice_gates_$corner" : "hierarchy_gates_$corner"}]
set count [expr {[llength $gates] - $other_clock}]
if {[llength $unclocked] || [llength $untimed]} {
  verdict $item 0 [format "%d of %d clock gates without clk_core at CLK (%s), %d of %d sinks behind the gates without a clk_core arrival (%s)" \
    [llength $unclocked] $count [join [lrange $unclocked 0 2] {, }] [llength $untimed] $gated_sinks [join [lrange $untimed 0 2] {, }]]
} elseif {!$count} {
  verdict $item 1 "no clock gates on clk_core"
} else {
  set gate_arrivals [lsort -real $gate_arrivals]
  set sink_arrivals [lsort -real $sink_arrivals]
  verdict $item 1 [format "%d clock gates on clk_core with CLK arrivals %.1f to %.1f ps, all %d sinks behind them timed at %.1f to %.1f ps, worst slew %.1f ps at %s over %d pins of the gated branches%s" \
    $count [lindex $gate_arrivals 0] [lindex $gate_arrivals end] $gated_sinks [lindex $sink_arrivals 0] [lindex $sink_arrivals end] \
    {*}$worst_slew $gated_pins [expr {$other_clock ? ", $other_clock gates on other clocks" : ""}]]
}

if {$level eq "l1d_slice"} {
  set latest [lindex $late end]
  set soonest [lindex $late 0]

  # the driver that the constraints put on clk_core stands in for the top's last buffer, so the
  # hierarchy sum counts the slice from the input of its first buffer to avoid counting it twice
  set root {}
  foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
    lappend root [get_property $pin arrival_max_rise]
  }
  set root [expr {[llength $root] ? min([join $root ,]) : 0.0}]
  set figures [open $figures_folder/clock_l1d_slice_$corner.txt w]
  puts $figures "root $root"
  puts $figures "late_max [lindex $latest 0]"
  puts $figures "late_min [lindex $soonest 0]"
  puts $figures "early_min [lindex $early 0 0]"
  puts $figures "sinks [llength $late]"
  close $figures

  # the slice from its clock pin, against its share of the insertion
  verdict l1d_slice_insertion_$corner [expr {[lindex $latest 0] <= $slice_budget}] \
    [format "%.1f ps at %s (%.1f ps from the first buffer), the slice's share %.0f ps, %d sinks" \
      [lindex $latest 0] [lindex $latest 1] [expr {[lindex $latest 0] - $root}] $slice_budget [llength $late]]
  verdict l1d_slice_skew_$corner [expr {[lindex $latest 0] - [lindex $soonest 0] <= $skew_limit}] \
    [format "%.1f ps between late arrivals %.1f and %.1f ps (early arrivals from %.1f ps)" \
      [expr {[lindex $latest 0] - [lindex $soonest 0]}] [lindex $soonest 0] [lindex $latest 0] [lindex $early 0 0]]
  finish
}

# the top: its own registers, and each slice clock pin plus the slice's own spread
set handle [open $slice_figures]
array set slice [concat {*}[split [string trim [read $handle]] \n]]
close $handle
set top_late_min [lindex $late 0 0]
set top_late_max [lindex $late end 0]
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == l1d_slice" *] -filter "name == clk_core"]
set pin_arrivals {}
foreach pin $slice_pins {
  lappend pin_arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set pin_arrivals [lsort -real -index 0 $pin_arrivals]
if {[llength $pin_arrivals] != 8} {
  verdict hierarchy_$corner 0 "[llength $pin_arrivals] slice clock pins found, 8 expected"
  finish
}
set first_pin [lindex $pin_arrivals 0]
set last_pin [lindex $pin_arrivals end]
set slice_max [expr {$slice(late_max) - $slice(root)}]
set slice_min [expr {$slice(late_min) - $slice(root)}]
set latest [expr {max($top_late_max, [lindex $last_pin 0] + $slice_max)}]
set soonest [expr {min($top_late_min, [lindex $first_pin 0] + $slice_min)}]
verdict hierarchy_insertion_$corner [expr {$latest <= $insertion_limit}] \
  [format "%.1f ps (top registers %.1f to %.1f ps, slice pins %.1f to %.1f ps, slice own %.1f to %.1f ps), at most %.0f" \
    $latest $top_late_min $top_late_max [lindex $first_pin 0] [lindex $last_pin 0] $slice_min $slice_max $insertion_limit]
verdict hierarchy_skew_$corner [expr {$latest - $soonest <= $skew_limit}] \
  [format "%.1f ps between late arrivals %.1f and %.1f ps over %d top and %d slice sinks, at most %.0f" \
    [expr {$latest - $soonest}] $soonest $latest [llength $late] [expr {8 * $slice(sinks)}] $skew_limit]
finish
