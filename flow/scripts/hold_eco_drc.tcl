# rule check of a routed DEF around the nets that a metal-only change touched. violations between
# other nets in the same boxes are counted apart, since the base can hold some that the checker reads
# more strictly than the router did.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [concat [lsort [glob $platform/asap7sc7p5t_28_*_1x_*.lef]] $::env(HOLD_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]

# one box a net: its wire and pins, and a margin for the neighbours' rules. HOLD_DRC_BOXES takes the
# boxes of an earlier run instead, so that the base's DEF can be checked in the same places.
file mkdir $::env(HOLD_DRC_DIR)
array set boxes {}
if {[info exists ::env(HOLD_DRC_BOXES)]} {
  set file [open $::env(HOLD_DRC_BOXES)]
  foreach line [split [string trim [read $file]] "\n"] {
    set boxes([lindex $line 0]) [lrange $line 1 4]
  }
  close $file
} else {
  set file [open $::env(HOLD_DRC_NETS)]
  set names [lsort -unique [lmap line [split [read $file] "\n"] { string trim $line }]]
  close $file
  foreach name $names {
    if {$name eq "" || [string match "#*" $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "hold drc: no net $name in $::env(HOLD_DEF)"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          lappend xs [$shape xMin] [$shape xMax]
          lappend ys [$shape yMin] [$shape yMax]
        }
      }
    }
    if {![llength $xs]} continue
    set boxes($name) [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
  set file [open $::env(HOLD_DRC_DIR)/boxes.txt w]
  foreach name [lsort [array names boxes]] {
    puts $file [list $name {*}$boxes($name)]
  }
  close $file
}
set names [lsort [array names boxes]]

set total 0
set total_own 0
set checked 0
foreach name $names {
  set report $::env(HOLD_DRC_DIR)/[regsub -all {[^A-Za-z0-9_.]} $name _].rpt
  drt::check_drc -output_file $report -box $boxes($name)
  if {![file exists $report]} {
    error "hold drc: the check around $name wrote no report"
  }
  set count 0
  set own 0
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string range $source 4 end] in $names} {
          incr own
          break
        }
      }
    }
  }
  close $stream
  puts "hold drc: $name $count in the box, $own on the changed nets"
  incr total $count
  incr total_own $own
  incr checked
}
if {!$checked} {
  error "hold drc: no net to check"
}
puts "hold drc: $total violations around $checked nets, $total_own of them on a changed net"
