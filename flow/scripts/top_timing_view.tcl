# one corner a session, since a second loaded corner leaks its clock-to-output times into this one
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(VIEW_TIMING_TCL)

# the hand-off parasitics of this corner. the port references need the tree's arrivals on extracted
# wires, so the constraints come after.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name l1d_$corner -cell_name l1d $::env(VIEW_LIB)

# clock figures of this corner
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set figures [open $::env(VIEW_FIGURES) w]
puts $figures "corner $corner"

proc rise_arrivals {clock pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return [list $early $late]
}

# entry points
foreach clock {clk_core clk_fabric} {
  set bterm [$block findBTerm $clock]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $figures [format "entry %s %s %.3f %.3f %.3f %.3f" $clock [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
    }
  }
}

# latency to the top's registers and the slice clock pins, clock gates aside
proc spread {clock pins} {
  set early {}
  set late {}
  foreach pin $pins {
    set times [rise_arrivals $clock $pin]
    if {[llength $times] == 2} {
      lappend early [lindex $times 0]
      lappend late [lindex $times 1]
    }
  }
  if {![llength $late]} {
    return {}
  }
  list [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]
}
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && $master ne "l1d_slice"} {
      lappend pins $pin
    }
  }
  return $pins
}
foreach clock {clk_core clk_fabric} {
  set figure [spread $clock [register_pins $clock]]
  if {![llength $figure]} {
    error "no $clock register arrivals at $corner"
  }
  puts $figures [format "latency %s registers %d early %.1f to %.1f late %.1f to %.1f" $clock {*}$figure]
}
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == l1d_slice" *] -filter "name == clk_core"]
set figure [spread clk_core $slice_pins]
if {[llength $slice_pins] != 8 || ![llength $figure]} {
  error "expected 8 slice clock pins with arrivals, found [llength $slice_pins]"
}
puts $figures [format "latency clk_core slice_pins %d early %.1f to %.1f late %.1f to %.1f" {*}$figure]

# skew at the registers on port paths, late arrivals against their mean
foreach {clock group inputs outputs} {
  clk_core lsu {lsu_req_valid* lsu_req_op* lsu_req_addr* lsu_req_wdata* lsu_req_mask* lsu_req_tag*} {lsu_req_ready*}
  clk_core writeback {} {wb_valid* wb_tag* wb_data*}
  clk_core l2 {l2_req_ready l2_fill_valid l2_fill_id* l2_fill_data*} {l2_req_valid l2_req_write l2_req_addr* l2_req_wdata* l2_req_mask* l2_req_id* l2_fill_ready}
  clk_fabric ahb {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready} {ahb_hreadyout ahb_hrdata* ahb_hresp}
} {
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat]
  }
  lappend cells {*}[get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]
  set registers [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$name ne "" && ![string match ICG* $master] && $master ne "l1d_slice"} {
      dict set registers $name 1
    }
  }
  set late {}
  foreach name [dict keys $registers] {
    if {[catch {get_pins $name/CLK} pin] || ![llength $pin]} continue
    set times [rise_arrivals $clock $pin]
    if {[llength $times] == 2} {
      lappend late [lindex $times 1]
    }
  }
  if {![llength $late]} {
    error "no $clock arrivals at the registers of the $group ports"
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  puts $figures [format "port_registers %s %s %d late %.1f to %.1f mean %.1f skew %.1f off_mean %.1f" $group $clock \
    [llength $late] $low $high $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}
close $figures
