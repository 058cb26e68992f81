// simulation model: the kit's ports and read timing, with a write that replaces the word
module fakeram_32x46 (
  output reg [45:0] rd_out,
  input [4:0] addr_in,
  input we_in,
  input [45:0] wd_in,
  input clk,
  input ce_in
);

  reg [45:0] array [0:31];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= array[addr_in];
      if (we_in) begin
        if (l1d_sim_pkg::tag_fault_armed && ((wd_in & l1d_sim_pkg::tag_fault_care) == (l1d_sim_pkg::tag_fault_match & l1d_sim_pkg::tag_fault_care))) begin
          array[addr_in] <= wd_in ^ l1d_sim_pkg::tag_fault_flip;
          l1d_sim_pkg::tag_fault_armed = 1'b0;
          l1d_sim_pkg::tag_fault_taken = l1d_sim_pkg::tag_fault_taken + 1;
        end
        else begin
          array[addr_in] <= wd_in;
        end
      end
    end
    else begin
      rd_out <= {46{1'bx}};
    end
  end

endmodule
