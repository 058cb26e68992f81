source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb 2_floorplan.sdc

estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} >> $report
# paths into the macros, the compare that drives the data macros' enables among them
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
report_checks -corner slow -path_delay max -to $macro_inputs -group_path_count 8 -endpoint_path_count 1 >> $report

report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 >> $report
report_design_area >> $report
