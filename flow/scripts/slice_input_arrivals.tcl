# the earliest arrival of each slice input across the routed top, against the mean early clock arrival
# at that slice's registers, in one mode and corner a session. the slice's minimum input delays are
# derived from these figures (constraints/l1d_slice_budgets.rst).
set corner $::env(ARRIVAL_CORNER)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [lsort [glob $libraries/asap7sc7p5t_*_\[LR\]VT_${corner}_nldm_2*.lib*]] {
  read_liberty $library
}
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram_32x46.lib
read_verilog $::env(ARRIVAL_SLICE_NETLIST)
read_verilog $::env(ARRIVAL_TOP_NETLIST)
link_design l1d

set slices [lmap instance [get_cells -filter "ref_name == l1d_slice" *] { get_full_name $instance }]
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}
read_spef $::env(ARRIVAL_TOP_SPEF)
foreach instance $slices {
  read_spef -path $instance $::env(ARRIVAL_SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)

# port groups of the slice, as its constraints give them
set groups {
  request  {req_valid req_op req_addr* req_wdata* req_mask* req_port* req_tag*}
  rsp_credit  {rsp_credit}
  mreq_credit {mreq_credit}
  fill     {fill_valid fill_id* fill_data*}
  epoch    {epoch_current* sweep_start sweep_half}
  config   {cfg_enable rst_n}
  scan     {scan_in* scan_en}
}

proc earliest {pins} {
  set times {}
  foreach pin $pins {
    foreach property {arrival_min_rise arrival_min_fall} {
      set time [get_property $pin $property]
      if {[string is double -strict $time] && abs($time) < 1e30} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}

set report [open $::env(ARRIVAL_REPORT) w]
foreach instance $slices {
  # mean early clock arrival at the slice's registers, clock gates and macros aside
  set clocks {}
  foreach pin [get_pins $instance/*/CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match SDFH* $master] && ![string match DFF* $master]} continue
    set time [get_property $pin arrival_min_rise]
    if {[string is double -strict $time] && abs($time) < 1e30} {
      lappend clocks $time
    }
  }
  if {![llength $clocks]} {
    error "no clock arrivals at the registers of $instance"
  }
  set mean [expr {[tcl::mathop::+ {*}$clocks] / double([llength $clocks])}]

  # the leaf pins inside the slice that each input net reaches
  foreach {group patterns} $groups {
    set worst ""
    foreach pattern $patterns {
      foreach port [get_pins $instance/$pattern -filter "direction == input"] {
        set net [get_nets -quiet $instance/[get_property $port lib_pin_name]]
        if {![llength $net]} {
          set net [get_nets -quiet $instance/[lindex [split [get_full_name $port] /] end]]
        }
        if {![llength $net]} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set loads [lsearch -all -inline -not -exact [lmap pin $loads { get_full_name $pin }] [get_full_name $port]]
        if {![llength $loads]} continue
        set time [earliest [get_pins $loads]]
        if {$time eq ""} continue
        set offset [expr {$time - $mean}]
        if {$worst eq "" || $offset < [lindex $worst 0]} {
          set worst [list $offset [get_full_name $port]]
        }
      }
    }
    if {$worst eq ""} {
      puts $report [format "%s %s %s %s none" $::env(ARRIVAL_MODE) $corner $instance $group]
    } else {
      puts $report [format "%s %s %s %s %.1f %s mean_clock %.1f" $::env(ARRIVAL_MODE) $corner $instance $group {*}$worst $mean]
    }
  }
}
close $report
