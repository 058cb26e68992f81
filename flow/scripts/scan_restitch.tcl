# Once the tree is built, each chain is stitched again in the order of its clock groups: the flops of one
# leaf net follow each other from the latest clock arrival to the earliest, and the next group is the
# nearest one, counting a later arrival at its first flop as distance. A link then stays inside one leaf
# net wherever it can, and runs from a later to an earlier or equal arrival, so that shift-mode hold
# needs no buffer there. Every chain keeps its flops, its first and its last flop.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 4}]
set skew_weight [expr {[info exists ::env(SCAN_SKEW_WEIGHT)] ? $::env(SCAN_SKEW_WEIGHT) : 1.0}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# the scan inputs that a net reaches, directly or through buffers and inverters, and those on the way
proc scan_loads {net} {
  set inputs {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[scan_is_buffer $inst]} {
        lappend buffers $inst
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  list $inputs $buffers
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# clock arrival of a flop at the fast corner, early, where shift-mode hold binds
proc scan_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set time [get_property $pin arrival_min_rise]
  if {$time eq "" || ![string is double $time]} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  return $time
}

set unused_buffers {}
set moved 0
for {set position 0} {$position < $chains} {incr position} {
  set chain [expr {$first_chain + $position}]

  # the chain as it stands, from scan_in to scan_out
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while 1 {
    lassign [scan_loads $net] inputs buffers
    if {[llength $inputs] > 1} {
      error "scan chain $chain branches after [llength $order] flops"
    }
    if {![llength $inputs]} break
    set inst [[lindex $inputs 0] getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > 100000} {
      error "scan chain $chain does not end"
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set reached [list $net]
  lassign [scan_loads $net] inputs buffers
  foreach buffer $buffers {
    lappend reached [[$buffer findITerm Y] getNet]
  }
  if {![llength $order] || [lsearch -exact $reached [$scan_out getNet]] < 0} {
    error "scan chain $chain does not reach scan_out\[$chain\] after [llength $order] flops, at [$net getName]"
  }
  if {[llength $order] < 4} continue
  set head [lindex $order 0]
  set tail [lindex $order end]

  # flops between the fixed ends, grouped by the clock net at their clock pin
  set groups [dict create]
  set arrival [dict create]
  set tail_net [[[$tail findITerm CLK] getNet] getName]
  foreach inst [lrange $order 1 end-1] {
    dict set arrival $inst [scan_arrival $inst]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  dict for {name members} $groups {
    dict set groups $name [lsort -command [list apply {{arrival a b} {
      expr {[dict get $arrival $a] < [dict get $arrival $b] ? 1 : ([dict get $arrival $a] > [dict get $arrival $b] ? -1 : 0)}
    }} $arrival] $members]
  }

  # groups in turn from the head, the tail's own group last
  set new_order [list $head]
  set current $head
  set current_arrival [scan_arrival $head]
  while {[dict size $groups]} {
    set best ""
    set best_cost 0
    dict for {name members} $groups {
      if {$name eq $tail_net && [dict size $groups] > 1} continue
      set entry [lindex $members 0]
      lassign [scan_center $current] x0 y0
      lassign [scan_center $entry] x1 y1
      set cost [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $unit + \
        $skew_weight * max(0.0, [dict get $arrival $entry] - $current_arrival)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $name
        set best_cost $cost
      }
    }
    set members [dict get $groups $best]
    lappend new_order {*}$members
    set current [lindex $members end]
    set current_arrival [dict get $arrival $current]
    dict unset groups $best
  }
  lappend new_order $tail

  # each scan input to the output of the flop before it in the new order
  for {set index 1} {$index < [llength $new_order]} {incr index} {
    set previous [lindex $new_order [expr {$index - 1}]]
    set inst [lindex $new_order $index]
    set scan_input [$inst findITerm SI]
    set source [[$previous findITerm QN] getNet]
    set old [$scan_input getNet]
    if {$old eq $source} continue
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [scan_is_buffer [$iterm getInst]]} {
          lappend unused_buffers [$iterm getInst]
        }
      }
    }
    $scan_input disconnect
    $scan_input connect $source
    incr moved
  }
  set links 0
  set inside 0
  for {set index 1} {$index < [llength $new_order] - 1} {incr index} {
    incr links
    if {[[[[lindex $new_order $index] findITerm CLK] getNet] getName] eq \
        [[[[lindex $new_order [expr {$index - 1}]] findITerm CLK] getNet] getName]} {
      incr inside
    }
  }
  puts "scan chain $chain: [llength $new_order] flops, $inside of $links links inside one clock net"
}

# buffers left without a load by the new links go, with their nets
set removed 0
while {[llength $unused_buffers]} {
  set inst [lindex $unused_buffers 0]
  set unused_buffers [lrange $unused_buffers 1 end]
  if {[catch {$inst getName}]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed
  if {$input ne "NULL"} {
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [scan_is_buffer [$iterm getInst]]} {
        lappend unused_buffers [$iterm getInst]
      }
    }
  }
}
puts "scan chains stitched again by clock group: $moved scan inputs moved, $removed buffers removed"
