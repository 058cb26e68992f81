# timing by the library tables alone, as sign-off and the chip's timer read the netlist. laypnr
# otherwise counts the inputs of a gate that are tied to one net as switching together and shortens
# that gate's delay: the top's l2_req_ready hold arc came out 5.2 ps above the routed netlist at SS in
# the timing model, and the flow read the l2_req_ready setup paths 17 ps better than sign-off did.
# the flow's stages source this through the parasitics settings of each level, and the timing views
# through their own scripts.
set_joint_inputs 0
