# finding L4: the worst hold and setup paths of flat timing across the hierarchy, with the inputs of the
# project's flat timing check (the same FLAT_* settings as checks/flat_timing.sh gives it), which is
# sourced first and prints its own summary lines.
source [file join [file dirname [info script]] ../../checks/flat_timing.tcl]
foreach side {min max} {
  puts "FLAT PATH $side"
  report_checks -path_delay $side -format full_clock -digits 1
}
