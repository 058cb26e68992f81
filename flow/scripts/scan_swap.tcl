set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# every flop is replaced by its scan twin under the same name. the database swaps masters only between
# cells with the same pins, so the new flop is created and its D, CLK and QN nets are moved over.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# every register of the slice must be a scan flop now
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan flops: $swapped"
