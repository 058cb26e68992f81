proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cells: $name is not set"
  }
  return $::env($name)
}

# names that the flow gives the cells it adds; everything else came from synthesis
set added_pattern {^(input|output|port_buffer|rebuffer|split|load_slew|max_length|wire|remap|clone|gate_clone|clkbuf|clkload|payload_clock_delay|hold|eco_hold_|l1d_)[0-9_]}

proc anchor {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    return "macro:[string map {\\ {}} [$inst getName]]"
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

# the nearest ports, macro pins or named registers, forward from the nets that a cell drives and, where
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

  # the ports' budgets count from a reference register that at_mean_arrival picks, and the timer keeps
  # no handle on it, so it is taken from the variables that the constraints leave
  set references [dict create]
  foreach name [info globals] {
    if {[array exists ::$name] || [catch {llength [set ::$name]} count] || $count != 4} continue
    lassign [set ::$name] clock_key clock pin_key pin
    if {$clock_key eq "-clock" && $pin_key eq "-reference_pin"} {
      dict set references [get_name [lindex [get_clocks $clock] 0]] $pin
    }
  }

  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 4 \
    -unique_paths_to_endpoint -slack_max 2000]
  if {![llength $paths]} {
    error "cells: no hold path at $corner in $mode"
  }
  puts "cells: $corner $mode [llength $paths] hold paths under 2 ns"
  set rows {}
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set launch_name [expr {$launch eq "" ? "-" : [get_name $launch]}]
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

    # clock paths, listed from the clock pin back to the source; a register or macro start has its
    # launch clock behind the start pin
    set data_pins [[$path path] pins]
    set start [get_full_name [get_property $path startpoint]]
    set at [lsearch -exact [lmap pin $data_pins {get_full_name $pin}] $start]
    if {$at < 0} {
      error "cells: start $start is not on its own path"
    }
    set launch_pins [lrange $data_pins [expr {$at + 1}] end]
    set capture_path [$path target_clk_path]
    set capture_pins {}
    set capture_ps "-"
    if {$capture_path ne "NULL"} {
      set capture_pins [$capture_path pins]
      set capture_ps [format %.3f [expr {[$capture_path arrival] * 1e12}]]
    }
    set launch_pin ""
    if {[llength $launch_pins]} {
      set launch_pin [lindex $launch_pins 0]
    } elseif {[dict exists $references $launch_name]} {
      set launch_pin [dict get $references $launch_name]
    }

    # the timer removes the pessimism up to the last pin that both clock paths share, and only on
    # register checks. a port's reference register and an output get none.
    set role [$path check_role]
    set common ""
    if {$role eq "hold" && [llength $launch_pins] && [llength $capture_pins]} {
      foreach launch_common [lreverse $launch_pins] capture_common [lreverse $capture_pins] {
        if {$launch_common eq "" || $capture_common eq "" ||
            [get_full_name $launch_common] ne [get_full_name $capture_common]} break
        set common $launch_common
      }
    }

    lappend rows [list $corner $mode [get_full_name [get_property $path endpoint]] $start \
      $launch_name [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [format %.2f [get_property $path slack]] [format %.2f $delay] [join $held " "] [string map {" " _} $role] \
      [format %.3f [expr {[$path margin] * 1e12}]] [format %.3f [expr {[$path data_required_time] * 1e12}]] \
      [format %.3f [expr {[$path data_arrival_time] * 1e12}]] $capture_ps] \
      $launch_pin [lindex $capture_pins 0] $common $role
  }

  # a pin's arrival sets the search going again, which frees the path ends, so the clock pins are
  # read only once every path has been taken down. they are read twice, with the derates and without
  # them, to part the derate from the skew. an output's check captures on the early arrival of its
  # reference register.
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      unset_timing_derate
    }
    set arrivals [dict create]
    foreach {row launch_pin capture_pin common role} $rows {
      foreach pin [list $launch_pin $capture_pin $common] {
        if {$pin eq "" || [dict exists $arrivals $pin]} continue
        dict set arrivals $pin [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      }
    }
    set pin_arrivals($pass) $arrivals
  }

  set out [open [need_env CELLS_HOLD_TSV] w]
  puts $out [join {corner mode endpoint startpoint launch capture slack_ps hold_delay_ps hold_cells check \
    hold_time_ps required_ps arrival_ps capture_ps capture_pin_ps launch_ps early_common_ps late_common_ps \
    nominal_capture_ps nominal_launch_ps nominal_early_common_ps nominal_late_common_ps} \t]
  foreach {row launch_pin capture_pin common role} $rows {
    set figures {}
    foreach pass {derated nominal} {
      set arrivals $pin_arrivals($pass)
      lappend figures [expr {$capture_pin eq "" ? "-" :
        [lindex [dict get $arrivals $capture_pin] [expr {$role eq "output hold" ? 0 : 1}]]}]
      lappend figures [expr {$launch_pin eq "" ? "-" : [lindex [dict get $arrivals $launch_pin] 0]}]
      if {$common eq ""} {
        lappend figures 0.0 0.0
      } else {
        lappend figures {*}[dict get $arrivals $common]
      }
    }
    puts $out [join [concat $row $figures] \t]
  }
  close $out
}

switch [need_env CELLS_STEP] {
  stage { stage_cells }
  hold { hold_paths }
  default { error "cells: CELLS_STEP must be stage or hold" }
}
