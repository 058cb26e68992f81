// simulation model: the kit's ports and read timing, with a write that replaces the word
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  reg [127:0] array [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= array[addr_in];
      if (we_in)
        array[addr_in] <= wd_in;
    end
    else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
