`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  l1d dut (
    .clk_core(clock),
    .clk_fabric(clock),
    .rst_core_n(1'b0),
    .rst_fabric_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  l1d_slice dut (
    .clk_core(clock),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int longest;
  int cycles;
  bit stream [CHAINS][$];
  int first_bit [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  bit [31:0] state [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      first_bit[chain] = -1;
      mismatches[chain] = 0;
      checked[chain] = 0;
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h85ebca6b + 1);
    end

    // each chain takes twice its length in pattern bits, and every bit is seen leaving it
    cycles = 3 * longest + 4;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        int index;
        observed = scan_out[chain];
        if (first_bit[chain] < 0 && !$isunknown(observed))
          first_bit[chain] = cycle;
        index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index < 2 * CHAIN_LENGTH[chain]) begin
          checked[chain]++;
          if (observed !== (stream[chain][index] ^ CHAIN_INVERT[chain]))
            mismatches[chain]++;
        end

        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        stream[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end

      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d first_bit %0d checked %0d mismatches %0d",
               chain, CHAIN_LENGTH[chain], first_bit[chain], checked[chain], mismatches[chain]);
    $display("SCAN DONE chains %0d cycles %0d", CHAINS, cycles);
    $finish;
  end

endmodule
