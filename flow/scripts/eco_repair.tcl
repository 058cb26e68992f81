# functional ECO, third stage, one round: the misses that the timing sessions listed are repaired and
# routed again. slew and setup repair may size or buffer only the new cells and their nets, and run only
# where a new cell's pin is over ECO_SLEW_PS or a path through a new cell is under the target; hold repair puts buffers ahead of each endpoint under zero at either
# corner in either mode, one for each ECO_HOLD_STEP_PS of its miss. times are in the libraries' unit,
# the picosecond.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF)
source $::env(FLOW_TIMING_TCL)
set ::clock_tree_built 1
read_sdc $::env(L1D_FUNC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]

proc eco_log {text} {
  puts $text
  puts $::report $text
}

set hold_ends [dict create]
set setup_ends 0
set slew_pins 0
foreach file $::env(ECO_TIMING) {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "hold" && ![dict exists $hold_ends [lindex $line 2]]} {
      dict set hold_ends [lindex $line 2] "[lindex $line 1] ps in [file rootname [file tail $file]]"
    } elseif {[lindex $line 0] eq "setup"} {
      incr setup_ends
    } elseif {[lindex $line 0] eq "slew"} {
      incr slew_pins
    }
  }
  close $stream
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
source $::env(CLOCK_TRUNK_TCL)
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
proc is_new {name} {
  return [expr {[string match eco_* $name] || [string match {u_perf_counters.*wrap_stall*} $name]}]
}

# slew and setup: the start cells, and the nets that no new cell touches, are held, so that the
# repairs size and buffer the new logic alone
proc hold_start {value} {
  foreach inst [$::block getInsts] {
    if {![is_new [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set new 0
    foreach iterm [$net getITerms] {
      if {[is_new [[$iterm getInst] getName]]} {
        set new 1
        break
      }
    }
    if {!$new} {
      $net setDoNotTouch $value
    }
  }
}
if {$slew_pins || $setup_ends} {
  hold_start 1
  if {$slew_pins} {
    eco_log "eco repair: $slew_pins pins of new cells over $::env(ECO_SLEW_PS) ps of slew; the new cells alone are repaired"
    set_max_transition $::env(ECO_SLEW_PS) [current_design]
    repair_design
  }
  if {$setup_ends} {
    eco_log "eco repair: $setup_ends touched setup endpoints under $::env(ECO_SETUP_PS) ps; the new cells alone are repaired"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_PS) -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  }
  hold_start 0
}

# hold
set buffered [llength [lsearch -all -glob [dict keys $before] eco_hold_*]]
dict for {endpoint miss} $hold_ends {
  set iterm [$block findITerm $endpoint]
  if {$iterm eq "NULL"} {
    eco_log "eco repair: hold at the port $endpoint, $miss, is left"
    continue
  }
  # one buffer for each ECO_HOLD_STEP_PS of the miss, in a chain ahead of the pin
  set count [expr {max(1, int(ceil(-[lindex $miss 0] / double($::env(ECO_HOLD_STEP_PS)))))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list [get_pins $endpoint]] \
      -buffer_name eco_hold_$buffered -net_name eco_hold_net_$buffered
    incr buffered
  }
  eco_log "eco repair: $count $::env(ECO_HOLD_CELL) ahead of $endpoint, hold $miss"
}

# the new and resized cells are legalized with every other cell locked, and their nets routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
eco_log "eco repair: [llength $changed] cells added or sized"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join [file dirname [info script]] cell_padding.tcl]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $supply $type]} {
      $iterm connect [dict get $supply $type]
    } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
global_route -end_incremental
source [file join [file dirname [info script]] eco_detailed_route.tcl]
close $report
write_db $::env(ECO_OUTPUT)
