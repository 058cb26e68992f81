.PHONY: scan-shift-l1d_slice scan-shift-l1d reset-x-l1d_slice reset-x-l1d flat-timing scan-faults

scan-shift-l1d_slice:
	checks/scan_shift.sh l1d_slice

# the slice's own netlist sits under every slice instance, and SLICE_MODEL=stub puts a shift register in its place
scan-shift-l1d:
	checks/scan_shift.sh l1d

reset-x-l1d_slice:
	checks/reset_x.sh l1d_slice

reset-x-l1d:
	checks/reset_x.sh l1d

flat-timing:
	checks/flat_timing.sh

scan-faults:
	checks/scan_shift_fault.sh
	checks/reset_x_fault.sh
	checks/flat_timing_fault.sh
