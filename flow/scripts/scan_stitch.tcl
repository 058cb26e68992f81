set block [ord::get_db_block]

# the slice's four chains by default; the top numbers its own from 32 and gives the flops of a second
# clock a chain of their own, so that no chain changes clock
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 4}]
set own_clock [expr {[info exists ::env(SCAN_OWN_CHAIN_CLOCK)] ? $::env(SCAN_OWN_CHAIN_CLOCK) : ""}]

# nets of the separate clock, through buffers and clock gates
set own_nets {}
if {$own_clock ne ""} {
  set pending [list [[$block findBTerm $own_clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $own_nets [$net getName]]} continue
    dict set own_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && $pin eq "A"} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}

# scan flops by place, those of the separate clock apart
set flops {}
set own_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [dict exists $own_nets [$clock_net getName]]} {
      lappend own_flops [list $x $y $inst]
    } else {
      lappend flops [list $x $y $inst]
    }
  }
}
if {![llength $flops]} {
  error "no scan flops to stitch"
}
set flops [lsort -integer -index 0 $flops]
set shared_chains [expr {$own_clock ne "" ? $chains - 1 : $chains}]
set per_chain [expr {int(ceil([llength $flops] / double($shared_chains)))}]

# each chain takes one strip, west to east; the flops of the separate clock form the last one
set strips {}
for {set position 0} {$position < $chains} {incr position} {
  if {$position < $shared_chains} {
    lappend strips [lrange $flops [expr {$position * $per_chain}] [expr {($position + 1) * $per_chain - 1}]]
  } else {
    lappend strips [lsort -integer -index 0 $own_flops]
  }
}

# a chain ends on a register that reset sets (SCAN_CHAIN_ENDS: patterns of such register names, as the
# RTL resets them), so that scan_out is known after reset in functional mode. a strip without one takes
# the nearest from a strip that has more than one; the separate clock's strip takes none from the others.
set end_patterns [expr {[info exists ::env(SCAN_CHAIN_ENDS)] ? $::env(SCAN_CHAIN_ENDS) : {}}]
proc scan_reset_register {entry patterns} {
  set name [[lindex $entry 2] getName]
  if {[string match *stage1* $name]} {
    return 0
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc scan_reset_count {strip patterns} {
  set count 0
  foreach entry $strip {
    incr count [scan_reset_register $entry $patterns]
  }
  return $count
}
if {[llength $end_patterns]} {
  for {set position 0} {$position < $chains} {incr position} {
    set strip [lindex $strips $position]
    if {[scan_reset_count $strip $end_patterns] > 0} continue
    if {$position >= $shared_chains} {
      error "scan chain [expr {$first_chain + $position}] of the separate clock holds no register that reset sets"
    }
    # the strip's south-east corner, where its chain ends
    set end_x [tcl::mathfunc::max {*}[lmap entry $strip { lindex $entry 0 }]]
    set end_y [tcl::mathfunc::min {*}[lmap entry $strip { lindex $entry 1 }]]
    set best {}
    for {set other 0} {$other < $shared_chains} {incr other} {
      set other_strip [lindex $strips $other]
      if {[scan_reset_count $other_strip $end_patterns] < 2} continue
      set index 0
      foreach entry $other_strip {
        if {[scan_reset_register $entry $end_patterns]} {
          set distance [expr {abs([lindex $entry 0] - $end_x) + abs([lindex $entry 1] - $end_y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $other $index]
          }
        }
        incr index
      }
    }
    if {![llength $best]} {
      error "scan chain [expr {$first_chain + $position}] holds no register that reset sets, and no other strip can give one"
    }
    lassign $best distance other index
    set other_strip [lindex $strips $other]
    set entry [lindex $other_strip $index]
    lset strips $other [lreplace $other_strip $index $index]
    lset strips $position [concat $strip [list $entry]]
    puts "scan chain [expr {$first_chain + $position}] takes [[lindex $entry 2] getName] from chain [expr {$first_chain + $other}], [expr {$distance / 1000.0}] um from its end"
  }
}

for {set position 0} {$position < $chains} {incr position} {
  set chain [expr {$first_chain + $position}]

  # the chain runs north through the strip's west half and back south through its east half, so that
  # both ends lie near the south edge.
  set strip [lindex $strips $position]
  if {![llength $strip]} {
    error "scan chain $chain has no flops"
  }
  set half [expr {[llength $strip] / 2}]
  set entries [concat \
    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

  if {[llength $end_patterns]} {
    # the register that reset sets nearest to the chain's end moves to the end
    lassign [lindex $entries end] last_x last_y
    set best {}
    set index 0
    foreach entry $entries {
      if {[scan_reset_register $entry $end_patterns]} {
        set distance [expr {abs([lindex $entry 0] - $last_x) + abs([lindex $entry 1] - $last_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $index]
        }
      }
      incr index
    }
    set index [lindex $best 1]
    set end [lindex $entries $index]
    set entries [lreplace $entries $index $index]
    lappend entries $end
  }
  set order [lmap entry $entries { lindex $entry 2 }]

  # a chain must not end on the first stage of a synchronizer, which the crossing checks refuse.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set end [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $end
  }

  # scan_in[c] to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }

  # each flop to the next
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }

  # the last flop to scan_out[c], in place of the tie cell that held the port low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
