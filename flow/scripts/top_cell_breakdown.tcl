proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cells: $name is not set"
  }
  return $::env($name)
}

# names that the flow gives the cells it adds; everything else came from synthesis
set added_pattern {^(input|output|port_buffer|rebuffer|split|load_slew|max_length|wire|remap|clone|gate_clone|clkbuf|clkload|hold|eco_hold_|l1d_)[0-9_]}

proc anchor {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    return "slice:[$inst getName]"
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $::added_pattern $name] || [regexp {^_[0-9]+_$} $name]} {
    if {[$master isSequential]} {
      return "module:spine"
    }
    return ""
  }
  return "module:[lindex [split $name .] 0]"
}

# the nearest ports, slice pins or named registers, forward from the nets that a cell drives and, where
# nothing is found there, backward from the nets that drive it
proc trace_cell {inst} {
  foreach direction {forward backward} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {($direction eq "forward") == [$iterm isOutputSignal]} {
        lappend nets $net
      }
    }
    set seen [dict create]
    for {set level 0} {$level < 8 && [llength $nets] && [dict size $seen] < 400} {incr level} {
      set found {}
      set next {}
      foreach net $nets {
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
          lappend found "port:[$bterm getName]"
        }
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} continue
          set is_driver [$iterm isOutputSignal]
          if {($direction eq "forward" && $is_driver) || ($direction eq "backward" && !$is_driver)} continue
          set where [anchor $iterm]
          if {$where ne ""} {
            lappend found $where
            continue
          }
          foreach other [[$iterm getInst] getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ni {SIGNAL CLOCK}} continue
            if {($direction eq "forward") == [$other isOutputSignal]} {
              lappend next $other_net
            }
          }
        }
      }
      if {[llength $found]} {
        return [list $direction [lsort -unique $found]]
      }
      set nets $next
    }
  }
  return {none {}}
}

# loads of a cell through the chain of added buffers behind it
proc chain_loads {inst} {
  set loads {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend loads [$bterm getName]
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set name [string map {\\ {}} [[$load getInst] getName]]
        if {[regexp {^(hold|eco_hold_)[0-9]} $name]} {
          lappend queue [$load getInst]
        } else {
          lappend loads $name/[[$load getMTerm] getName]
        }
      }
    }
  }
  return $loads
}

proc stage_cells {} {
  read_db [need_env CELLS_DB]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open [need_env CELLS_TSV] w]
  puts $out "instance\tmaster\ttype\tarea_um2\tsequential\tdirection\tanchors\tchain_loads"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [string map {\\ {}} [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set direction none
    set anchors {}
    set loads {}
    if {$type eq "CORE"} {
      lassign [trace_cell $inst] direction anchors
      if {[regexp {^(hold|eco_hold_)[0-9]} $name]} {
        set loads [chain_loads $inst]
      }
    }
    puts $out [join [list $name [$master getName] $type [format %.6f $area] [$master isSequential] \
      $direction [join $anchors " "] [join $loads " "]] \t]
  }
  close $out
}

# hold paths of one mode at one corner, each in a session of its own, since the port budgets of each
# mode are taken from the clock arrival of its own corner when the constraints are read.
# the four worst hold paths of every endpoint are kept, with the hold buffers on each and their share of
# its delay, so that a buffer on a path that is not the endpoint's worst is still seen.
# the routed DEF is read rather than the netlist, because the stand-alone timer does not carry the
# clocks through the clock gates once scan_en is held at 1, and the shift mode would then lose most
# of its endpoints.
proc hold_paths {} {
  set corner [need_env CELLS_CORNER]
  set mode [need_env CELLS_MODE]
  foreach lef [need_env CELLS_LEFS] {
    read_lef $lef
  }
  read_def [need_env CELLS_DEF]
  foreach library [need_env CELLS_LIBS] {
    read_liberty $library
  }
  read_spef [need_env CELLS_SPEF]

  set ::clock_tree_built 1
  read_sdc [need_env CELLS_SDC]
  set_propagated_clock [all_clocks]

  set out [open [need_env CELLS_HOLD_TSV] w]
  puts $out "corner\tmode\tendpoint\tstartpoint\tlaunch\tcapture\tslack_ps\thold_delay_ps\thold_cells"
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 4 \
    -unique_paths_to_endpoint -slack_max 2000]
  if {![llength $paths]} {
    error "cells: no hold path at $corner in $mode"
  }
  puts "cells: $corner $mode [llength $paths] hold paths under 2 ns"
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set held {}
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[regexp {^((hold|eco_hold_)[0-9]+)/Y$} [get_full_name $pin] -> cell] && $previous ne ""} {
        lappend held $cell
        set delay [expr {$delay + $arrival - $previous}]
      }
      set previous $arrival
    }
    puts $out [join [list $corner $mode [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [format %.2f [get_property $path slack]] [format %.2f $delay] [join $held " "]] \t]
  }
  close $out
}

switch [need_env CELLS_STEP] {
  stage { stage_cells }
  hold { hold_paths }
  default { error "cells: CELLS_STEP must be stage or hold" }
}
