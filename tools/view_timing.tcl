# the timing views are timed by the library tables alone, as sign-off and the chip's timer read the
# netlist. laypnr otherwise counts the inputs of a gate that are tied to one net as switching together
# and shortens that gate's delay, which put the top's l2_req_ready hold arc 5.2 ps above the routed
# netlist at SS.
set_joint_inputs 0
