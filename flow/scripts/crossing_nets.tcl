# nets between an edge row and the spine that cross a slice row, with their port, driver, loads and the
# worst slew at their loads, on the parasitics named by CROSSING_SPEF (the sign-off's slow extraction)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CROSSING_STAGE).odb $::env(CROSSING_STAGE).sdc
read_spef $::env(CROSSING_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice rows
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(CLOCK_TRUNK_BLOCKS)} {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
}
set rows [lsort -integer -index 0 -unique $rows]
if {[llength $rows] != 2} {
  error "expected two slice rows, found [llength $rows]"
}
lassign [lindex $rows 0] south_low south_high
lassign [lindex $rows 1] north_low north_high

# the port behind a chain of buffers and inverters
proc port_of {net depth} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  if {$depth > 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getSigType] ne "SIGNAL"} continue
      set next [$other getNet]
      if {$next eq "NULL" || [info exists ::visited([$next getName])]} continue
      set ::visited([$next getName]) 1
      set port [port_of $next [expr {$depth + 1}]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

set out [open $::env(CROSSING_REPORT) w]
puts $out "net\tport\trow\tdriver\tdriver_cell\tdriver_x\tdriver_y\tloads\tworst_slew_ps\tworst_pin"
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set ys {}
  foreach iterm [$net getITerms] {
    lappend ys [lindex [[$iterm getInst] getLocation] 1]
  }
  foreach bterm [$net getBTerms] {
    lappend ys [[$bterm getBBox] yMin]
  }
  if {[llength $ys] < 2} continue
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  if {$low < $north_low && $high >= $north_high} {
    set row north
  } elseif {$high > $south_high && $low < $south_low} {
    set row south
  } else {
    continue
  }
  incr crossing

  set driver ""
  set driver_cell ""
  set driver_x 0
  set driver_y 0
  set loads 0
  set worst 0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set driver_cell [[$inst getMaster] getName]
      lassign [$inst getLocation] driver_x driver_y
      continue
    }
    incr loads
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set driver_cell port
    } else {
      incr loads
    }
  }
  array unset ::visited
  set ::visited([$net getName]) 1
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d\t%.1f\t%s" [$net getName] [port_of $net 0] $row \
    $driver $driver_cell [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] $loads $worst $worst_pin]
}
close $out
if {!$crossing} {
  error "no net crosses a slice row"
}
puts "l1d: $crossing nets cross a slice row"
