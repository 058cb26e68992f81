set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
foreach lib [glob $platform/lib/NLDM/*_SS_*.lib* $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_32x46.lib] {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)

# every endpoint constrained and clocked
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts "FAIL constrained: [lindex [split $report \n] 0]"
  incr failures
} else {
  puts "PASS constrained: check_setup is clean"
}

# macros and cells placed legally
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
} else {
  puts "PASS placement: legal"
}

# supplies reach every instance
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL grid $net: $message"
    incr failures
  } else {
    puts "PASS grid $net: connected"
  }
}

puts [expr {$failures ? "PLACED CHECK FAIL $failures" : "PLACED CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
