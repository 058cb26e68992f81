# l2 payload branch a little later than the tree's mean
# the l2 output registers behind the payload gate capture l2_req_ready, whose budget counts from the
# register nearest the mean clock arrival. the timer removes no common path between that register and
# the capturing one, so the derate of both whole clock paths comes off the budget, and the tree, which
# balances the branch to the others, leaves these paths the top's worst. one buffer between the gate
# and its branch delays the branch, and the registers' own output paths give up as much of their slack.
set block [ord::get_db_block]
set gate [$block findInst u_l2_arb.u_payload_gate.u_icg]
if {$gate eq "NULL"} {
  error "no payload gate u_l2_arb.u_payload_gate.u_icg"
}
set dbu [$block getDbUnitsPerMicron]
lassign [$gate getLocation] x y
set gated_net [[$gate findITerm GCLK] getNet]
set delay_buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(L2_PAYLOAD_CLOCK_DELAY)] 0] \
  -net [get_nets [$gated_net getName]] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name payload_clock_delay -net_name payload_clock_net]
set_dont_touch $delay_buffer
puts "l1d: [get_full_name $delay_buffer] ($::env(L2_PAYLOAD_CLOCK_DELAY)) between the payload gate and its branch"
