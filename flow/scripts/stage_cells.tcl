# cells, SLVT share and hold buffers of a saved stage, fillers, decaps and taps aside, as one line of
# CELLS_REPORT
set database $::env(CELLS_RESULTS)/$::env(CELLS_STAGE).odb
if {![file exists $database]} {
  error "stage cells: no database $database"
}
read_db $database
set cells 0
set slvt 0
set hold 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match *TAPCELL* $name] || [string match *FILLER* $name] || [string match *DECAP* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(eco_)?hold_?[0-9]} [$inst getName]]} {
    incr hold
  }
}
set report [open $::env(CELLS_REPORT) a]
puts $report [format "%-14s %8d %8d %7.2f%% %8d" $::env(CELLS_STAGE) $cells $slvt [expr {100.0 * $slvt / $cells}] $hold]
close $report
