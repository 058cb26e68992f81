# ECO on the routed top, ahead of the fillers
# the flow repairs slew and hold on estimated wires, and sign-off's extraction read a few nets slower:
# weak gates on crowded spine nets over the 0.32 ns slew limit, and a scan path under its hold margin.
# this stage extracts the routed wires, upsizes the driver of each pin whose slew at the slow corner
# is over ECO_SLEW_PS, sizes the cells of paths whose setup slack is under ECO_SETUP_PS, puts a buffer
# ahead of each endpoint whose hold slack at either corner is under ECO_HOLD_PS, and routes the
# touched nets again. times are in the libraries' unit, the picosecond.
set eco_slew $::env(ECO_SLEW_PS)
set eco_hold $::env(ECO_HOLD_PS)
set block [ord::get_db_block]
set ::dont_use_patterns $::env(DONT_USE_CELLS)
set_dont_use $::dont_use_patterns

proc eco_parasitics {} {
  # a configuration's ROUTED_PARASITICS_TCL extracts the wires as sign-off does (routed_parasitics.tcl)
  if {[info exists ::env(ROUTED_PARASITICS_TCL)] && $::env(ROUTED_PARASITICS_TCL) ne ""} {
    source $::env(ROUTED_PARASITICS_TCL)
    routed_parasitics $::env(RESULTS_DIR)/5_3_eco.spef
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_3_eco.spef
  read_spef $::env(RESULTS_DIR)/5_3_eco.spef
}

proc eco_usable {name} {
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# the next larger usable cell of the same function and flavor, with the same pins
proc eco_larger {master} {
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> function drive flavor]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${function}x\[0-9p\]+f?${flavor}\$" $name] || ![eco_usable $name]} continue
      if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
      set area [expr {[$other getWidth] * [$other getHeight]}]
      if {$area <= [$master getWidth] * [$master getHeight]} continue
      if {$best eq "" || $area < [lindex $best 0]} {
        set best [list $area $other]
      }
    }
  }
  return [lindex $best 1]
}

set_propagated_clock [all_clocks]
eco_parasitics

# the stage's constraints hold the port references that the tree stage chose. sign-off takes them
# again from the mean clock arrival of the routed wires, where the l2_req_ready setup paths read 12 ps
# less, so the constraints are read once more here.
set ::clock_tree_built 1
read_sdc $::env(L1D_FUNC_SDC)
set_propagated_clock [all_clocks]

# the shift mode at both corners too, for hold. timed in the functional mode alone, the scan and reset
# ports of one layout came out of this stage 15 ps under their hold at sign-off's shift mode (rst_core_n
# at the reset synchronizers, scan_in at the first scan flops).
source [file join [file dirname [info script]] top_shift_mode.tcl]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
foreach scene {shift_fast shift_slow} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_3_eco.spef
}

global_route -start_incremental
set touched {}

# slew: every pin over the ECO limit at the slow corner, by its net's driver
proc eco_slew_pins {limit} {
  set_max_transition $limit [current_design]
  set report $::env(REPORTS_DIR)/5_3_eco_slew.rpt
  report_check_types -max_slew -violators -scenes slow -no_line_splits > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $file
  return [lsort -unique $pins]
}
set resized 0
set drivers [dict create]
foreach name [eco_slew_pins $eco_slew] {
  # an output port over the limit is mended at the driver of its net
  set iterm [$block findITerm $name]
  set bterm [$block findBTerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } elseif {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    error "eco: no pin $name in the database"
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      dict set drivers [[$driver getInst] getName] [$net getName]
    }
  }
}
dict for {name net} $drivers {
  set inst [$block findInst $name]
  set larger [eco_larger [$inst getMaster]]
  if {$larger eq ""} {
    puts "eco: no larger cell for $name ([[$inst getMaster] getName]) on $net"
    continue
  }
  puts "eco: $name [[$inst getMaster] getName] to [$larger getName], for the slew on $net"
  $inst swapMaster $larger
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
  }
  incr resized
}

# setup: the cells of paths under ECO_SETUP_PS at the slow corner are sized, with no new buffers, since
# a few paths through weak gates of the lsu ports came out a little late on some runs
set eco_setup $::env(ECO_SETUP_PS)
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $eco_setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
set sized 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  } elseif {[dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    continue
  } else {
    incr sized
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
}
# the router's repair mends the hold of the paths that it slows, with buffers of its own
puts "eco: $sized cells sized for setup, $added hold buffers added with them"

# hold: a buffer ahead of each endpoint under the ECO margin at either corner, in either mode
set buffered 0
foreach corner {slow fast shift_slow shift_fast} {
  foreach path [find_timing_paths -path_delay min -scenes [list $corner] -group_path_count 100 -slack_max $eco_hold] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $drivers buffered_$endpoint]} continue
    set slack [get_property $path slack]
    set iterm [$block findITerm $endpoint]
    if {$iterm eq "NULL"} {
      puts "eco: hold at $endpoint, [format %.1f $slack] ps at $corner, is at a port and is left"
      continue
    }
    dict set drivers buffered_$endpoint 1
    set net [$iterm getNet]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list [get_pins $endpoint]] \
      -buffer_name eco_hold_$buffered -net_name eco_hold_net_$buffered
    puts "eco: $::env(ECO_HOLD_CELL) ahead of $endpoint, hold slack [format %.1f $slack] ps at $corner"
    lappend touched $net [$iterm getNet]
    incr buffered
  }
}

if {$resized || $sized || $added || $buffered} {
  # legalize with the padding that every placement of this flow keeps, and route again the nets of
  # every cell that moved
  source [file join [file dirname [info script]] cell_padding.tcl]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  check_placement
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
  puts "eco: $moved cells placed or moved by legalization"
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  global_connect
  if {![design_is_routed]} {
    error "the ECO left nets unrouted"
  }
  eco_parasitics
} else {
  global_route -end_incremental
}

# what is left
set left [llength [eco_slew_pins $eco_slew]]
puts "eco: $resized drivers upsized for slew, $sized cells sized for setup, [expr {$added + $buffered}] hold buffers; $left pins still over $eco_slew ps at the slow corner"
report_worst_slack -max
report_worst_slack -min
