package l1d_sim_pkg;

  // tag fault injection, armed by the bench and taken by the first matching tag write
  bit tag_fault_armed = 1'b0;
  bit [45:0] tag_fault_match = '0;
  bit [45:0] tag_fault_care = '0;
  bit [45:0] tag_fault_flip = '0;
  int tag_fault_taken = 0;

endpackage
