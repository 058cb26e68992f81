# every signal pin of the top as release 1.2 placed it, box for box, so that the grade drops into the
# same floorplan. the pins are fixed, so the pin placer that follows has none left to place.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $::env(TOP_PIN_TABLE)]
set placed 0
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line name layer_name x_low y_low x_high y_high
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "release pins: no port $name or layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
  $bpin setPlacementStatus FIRM
  incr placed
}
close $handle

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "release pins: $placed pins in $::env(TOP_PIN_TABLE), the top has $signals"
}
puts "release pins: $placed pins as release 1.2 placed them"
