# detailed routing of the nets left open, each call of the router going on from the wires of the one
# before, up to four calls while the count of violations falls
set counts {}
for {set call 1} {$call <= 4} {incr call} {
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
  set violations 0
  set file [open $::env(ECO_DRC)]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
  lappend counts $violations
  if {$violations == 0 || ($call > 1 && $violations >= [lindex $counts end-1])} break
}
puts "eco route: violations after each call of the router: [join $counts {, }]"
if {[lindex $counts end]} {
  error "eco: [lindex $counts end] routing violations are left"
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
