# functional ECO, first stage: the cones of the new netlist into the routed database, placed beside them
# and routed globally
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# the layers of the flow's global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set cones [lindex [read [open $::env(ECO_CONES)]] 0]
set report [open $::env(ECO_REPORT) w]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_log {text} {
  puts $text
  puts $::report $text
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# leaves: registers and macros by name, inputs behind their port buffers, and one tie cell a value
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port in the database"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

set ties [dict create]
proc tie_net {value} {
  if {[dict exists $::ties $value]} {
    return [dict get $::ties $value]
  }
  set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set inst [odb::dbInst_create $::block $master eco_tie_$value]
  set net [odb::dbNet_create $::block eco_tie_${value}_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  dict set ::ties $value $net
  lappend ::new_cells $inst
  return $net
}

# added registers become scan flops of the same drive and flavor, as the layout's scan swap makes them
proc added_master {master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return $master
}

set new_cells {}
set new_nets [dict create]
set added [dict create]
foreach cell [dict get $cones added] {
  set name [dict get $cell name]
  set master [$db findMaster [added_master [dict get $cell master]]]
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "eco: the added register $name is in the start database"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict set added $name $inst
  lappend new_cells $inst
}
foreach cell [dict get $cones gates] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] eco_[string trim [dict get $cell name] _]]
  dict set added [dict get $cell name] $inst
  lappend new_cells $inst
}

# the clock branch of the counters: the leaf net that clocks the most of their registers
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match u_perf_counters.* [$inst getName]] || [dict exists $added [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    dict incr leaves [[$clock getNet] getName]
  }
}
set counter_leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]

# the gates take the net ahead of that leaf's buffer, since on the leaf itself the gate and the clock
# buffer behind it left the new flops 54 ps after the latest of the other registers, and the skew
# across the hierarchy came to 102.6 ps at SS against 100
set leaf_buffer ""
foreach iterm [[$block findNet $counter_leaf] getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_buffer [$iterm getInst]
  }
}
if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
  error "eco: the counters' leaf $counter_leaf has no clock buffer as driver"
}
set counter_clock [[[$leaf_buffer findITerm A] getNet] getName]
eco_log "eco: counter clock branch $counter_clock, ahead of [$leaf_buffer getName] and its leaf $counter_leaf ([dict get $leaves $counter_leaf] registers)"

proc cone_net {bit} {
  if {[dict exists $::new_nets $bit]} {
    return [dict get $::new_nets $bit]
  }
  set leaf [dict get $::cones nets $bit]
  if {[dict exists $leaf gate] || ([dict exists $leaf inst] && [dict exists $::added [dict get $leaf inst]])} {
    set net [odb::dbNet_create $::block eco_net_[dict size $::new_nets]]
  } elseif {[dict exists $leaf const]} {
    set net [tie_net [dict get $leaf const]]
  } elseif {[dict exists $leaf port] && [dict get $leaf port] eq "clk_core"} {
    set net [$::block findNet $::counter_clock]
  } elseif {[dict exists $leaf port]} {
    set net [port_net [dict get $leaf port]]
  } else {
    set inst [$::block findInst [db_name [dict get $leaf inst]]]
    if {$inst eq "NULL"} {
      error "eco: the register [dict get $leaf inst] of a cone is not in the start database"
    }
    set iterm [$inst findITerm [dict get $leaf pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block eco_net_[dict size $::new_nets]]
      $iterm connect $net
    }
  }
  dict set ::new_nets $bit $net
  return $net
}

# wiring of the new cells
foreach kind {added gates} {
  foreach cell [dict get $cones $kind] {
    set inst [dict get $added [dict get $cell name]]
    dict for {pin bit} [dict get $cell pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
      }
      $iterm connect [cone_net $bit]
    }
  }
}

# changed registers take their new cones, and the old cones' gates left without a load go
set orphans {}
foreach change [dict get $cones changed] {
  set inst [$block findInst [db_name [dict get $change inst]]]
  if {$inst eq "NULL"} {
    error "eco: the changed register [dict get $change inst] is not in the start database"
  }
  set iterm [$inst findITerm [dict get $change pin]]
  lappend orphans [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [cone_net [dict get $change net]]
}
set removed {}
set touched {}
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads} continue
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
        lappend orphans [[$iterm getNet] getName]
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
eco_log "eco: [llength $removed] cells of the old cones removed"
foreach line $removed {
  puts $report "removed $line"
}

# scan: the added flops join the clk_core chain whose last flop lies nearest to the counters, at its end
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach cell [dict get $cones added] {
  if {[string match SDFH* [[[dict get $added [dict get $cell name]] getMaster] getName]]} {
    lappend flops [dict get $cell name]
  }
}
set flops [lsort -dictionary $flops]
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match u_perf_counters.* [$inst getName]] && ![dict exists $added [$inst getName]] && [$inst findITerm SE] ne "NULL"} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq ""} {
  error "eco: no scan flop of the counters gives the scan enable net"
}

# placement targets: each new cell at the mean of the cells it connects to, the new ones found by
# repeated averaging from the mean of the whole change
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
set position [dict create]
set neighbours [dict create]
foreach inst $new_cells {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] eq $counter_clock || $net eq $scan_enable} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] $list
  foreach other $list {
    if {[lsearch -exact $new_cells $other] < 0} {
      lassign [centre $other] x y
      set fixed_x [expr {$fixed_x + $x}]
      set fixed_y [expr {$fixed_y + $y}]
      incr fixed_count
    }
  }
}
set mean [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
foreach inst $new_cells {
  dict set position [$inst getName] $mean
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      if {[dict exists $position [$other getName]]} {
        lassign [dict get $position [$other getName]] x y
      } else {
        lassign [centre $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# the top's logic lies in the spine between the slice rows. a target over a slice row or in a channel,
# between the spine and the ports on the die's edge, moves into the spine, 10 um clear of the slices'
# pin edges. the channels hold no room beside their repeaters, and with 3 um the router could not close
# the wires of the AHB cones at the pins of the south-west slice, where the channel's nets come up.
set clearance 10000
set slice_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_rows [list [$box yMin] [$box yMax]]
  }
}
set slice_rows [lsort -integer -index 0 -unique $slice_rows]
set spine_low [expr {[lindex $slice_rows 0 1] + $clearance}]
set spine_high [expr {[lindex $slice_rows end 0] - $clearance}]
dict for {name place} $position {
  lassign $place x y
  dict set position $name [list $x [expr {min(max($y, $spine_low), $spine_high)}]]
}

# a leaf that the start's repair buffered is taken from the branch of its buffer tree nearest to each
# new load, since the tree's root lies far from most of them: on the root, the reset register's net
# and the scan enable's ran hundreds of microns to the new cells, and the counter missed setup by 278 ps.
proc branches {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set buffer [$iterm getInst]
      if {![string match BUF* [[$buffer getMaster] getName]] || [lsearch -exact $::new_cells $buffer] >= 0} continue
      set output [$buffer findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return ""
}
set rehomed 0
set leaf_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match eco_* [$net getName]] || [$net getName] eq $counter_clock} continue
    if {![dict exists $leaf_nets [$net getName]]} {
      dict set leaf_nets [$net getName] [branches $net]
    }
    set candidates [dict get $leaf_nets [$net getName]]
    if {[llength $candidates] < 2} continue
    lassign [dict get $position [$inst getName]] x y
    set best ""
    foreach candidate $candidates {
      set place [driver_place $candidate]
      if {$place eq ""} continue
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate]
      }
    }
    if {$best ne "" && [lindex $best 1] ne $net} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      incr rehomed
    }
  }
}
eco_log "eco: $rehomed new loads moved from a buffered leaf's root to its nearest branch"

# each clock gate drives its 16 flops through a clock buffer, as the tree builder buffered every
# gated branch of the start: driven by the gate alone, the flops' clock pins saw 81 ps of slew at the
# typical corner, where 60 ps is the limit
foreach name [dict keys $added] {
  set gate [dict get $added $name]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] eco_[string map {. _} [lindex [split $name .] 1]]_clock]
  set branch [odb::dbNet_create $block [$buffer getName]_net]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    $iterm disconnect
    $iterm connect $branch
    lassign [dict get $position [[$iterm getInst] getName]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $branch
  $gated setSigType CLOCK
  $branch setSigType CLOCK
  lappend new_cells $buffer
  dict set position [$buffer getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  eco_log "eco: [$buffer getName] drives the $count flops behind $name"
}

# the chain, now that the flops have places
set best ""
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  # back through the buffers that serve the port alone, to the net of the chain's last flop
  set input ""
  set driver [driver_of [$bterm getNet]]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set driver [driver_of [$input getNet]]
    if {[llength [[$input getNet] getITerms]] > 2} break
  }
  if {$input eq ""} continue
  set last [driver_of [$input getNet]]
  while {$last ne "NULL" && [string match BUF* [[[$last getInst] getMaster] getName]]} {
    set last [driver_of [[[$last getInst] findITerm A] getNet]]
  }
  if {$last eq "NULL" || ![string match SDFH* [[[$last getInst] getMaster] getName]]} continue
  if {[clock_root [$last getInst]] ne "clk_core"} continue
  lassign [centre [$last getInst]] x y
  lassign [dict get $position [db_name [lindex $flops 0]]] fx fy
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $bterm $input]
  }
}
if {$best eq ""} {
  error "eco: no clk_core scan chain found"
}
lassign $best distance chain_out buffer_input
set previous [$buffer_input getNet]
eco_log "eco: the [llength $flops] added flops end the chain of [$chain_out getName], whose last flop lies [format %.1f [expr {$distance / 1000.0}]] um from the first"
foreach name $flops {
  set flop [dict get $added $name]
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
$buffer_input disconnect
$buffer_input connect $previous

# the new flops and clock gates take the scan enable through a buffer of their own: on the counters'
# branch of the scan enable tree, their 34 pins gave it a slew of 0.45 ns at the slow corner
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] eco_scan_enable_buffer]
set enable_net [odb::dbNet_create $block eco_scan_enable]
[$enable_buffer findITerm A] connect $scan_enable
[$enable_buffer findITerm Y] connect $enable_net
set sum_x 0.0
set sum_y 0.0
set enable_pins 0
dict for {name inst} $added {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || ![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
  $pin disconnect
  $pin connect $enable_net
  lassign [dict get $position [$inst getName]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr enable_pins
}
lappend new_cells $enable_buffer
dict set position [$enable_buffer getName] [list [expr {$sum_x / $enable_pins}] [expr {$sum_y / $enable_pins}]]
eco_log "eco: $enable_pins scan enable pins of the new flops and clock gates behind [$enable_buffer getName]"

# fill around each target comes out, and the new cells are legalized with every start cell locked
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_removed 0
set windows {}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
  lappend windows [list [expr {$x - 6000}] [expr {$y - 4 * $row_height}] [expr {$x + 6000}] [expr {$y + 4 * $row_height}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
eco_log "eco: $fill_removed fill cells taken out around [llength $new_cells] new cells"

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] barred_cells.tcl]
source [file join [file dirname [info script]] cell_padding.tcl]
detailed_placement
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] location status
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  $inst setPlacementStatus $status
}
if {$moved} {
  error "eco: legalization moved $moved start cells"
}
set distance 0.0
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  lassign [centre $inst] px py
  set distance [expr {max($distance, abs($px - $x) + abs($py - $y))}]
}
eco_log "eco: [llength $new_cells] cells added ([llength [dict get $cones gates]] gates of the cones, [llength [dict get $cones added]] registers and gates added, [dict size $ties] tie cells), none of the start cells moved, the farthest new cell [format %.1f [expr {$distance / 1000.0}]] um from its target"
# supply pins, as the flow's global connection gives them
set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $supply $type]} {
      $iterm connect [dict get $supply $type]
    }
  }
}

# gated clocks are clock nets, and every net of a new or removed cell is routed again
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      $net setSigType CLOCK
    }
    lappend touched [$net getName]
  }
}
lappend touched [[$buffer_input getNet] getName]

# the clock trunks, the gates' own branches among them, keep to the trunk layers as in the flow's
# routing: without that the router left 27 lengths of the counters' branch below M6
source $::env(CLOCK_TRUNK_TCL)
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
eco_log "eco: $rerouted nets routed again"
close $report
write_db $::env(ECO_OUTPUT)
