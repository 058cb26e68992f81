module l1d_slice
  import l1d_pkg::*;
(
  input logic clk_core,
  input logic rst_n,
  input logic scan_en,
  input logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input logic req_valid,
  input logic req_op,
  input logic [SLICE_ADDR_W-1:0] req_addr,
  input logic [DATA_W-1:0] req_wdata,
  input logic [MASK_W-1:0] req_mask,
  input logic [PORT_W-1:0] req_port,
  input logic [LSU_TAG_W-1:0] req_tag,
  output logic req_credit,

  output logic rsp_valid,
  output logic [PORT_W-1:0] rsp_port,
  output logic [LSU_TAG_W-1:0] rsp_tag,
  output logic [DATA_W-1:0] rsp_data,
  input logic rsp_credit,

  output logic mreq_valid,
  output logic mreq_write,
  output logic [SLICE_ADDR_W-1:0] mreq_addr,
  output logic [DATA_W-1:0] mreq_wdata,
  output logic [MASK_W-1:0] mreq_mask,
  output logic [MISS_ID_W-1:0] mreq_id,
  input logic mreq_credit,

  input logic fill_valid,
  input logic [MISS_ID_W-1:0] fill_id,
  input logic [FILL_W-1:0] fill_data,
  output logic fill_credit,

  input logic [EPOCH_W-1:0] epoch_current,
  input logic sweep_start,
  input logic sweep_half,
  output logic sweep_done,

  output logic evt_hit,
  output logic evt_miss,

  input logic cfg_enable
);

  // the chains take the lengths and output polarity that the runner traced in the slice's own netlist
  `include "slice_chains.svh"

  for (genvar chain = 0; chain < SLICE_CHAINS; chain++) begin : scan_chain
    logic [CHAIN_LENGTH[chain]-1:0] stage;

    always_ff @(posedge clk_core)
      if (scan_en)
        stage <= {stage[CHAIN_LENGTH[chain]-2:0], scan_in[chain]};

    assign scan_out[chain] = stage[CHAIN_LENGTH[chain]-1] ^ CHAIN_INVERT[chain];
  end

  // an idle slice with no credits to give
  assign req_credit = 1'b0;
  assign rsp_valid = 1'b0;
  assign rsp_port = '0;
  assign rsp_tag = '0;
  assign rsp_data = '0;
  assign mreq_valid = 1'b0;
  assign mreq_write = 1'b0;
  assign mreq_addr = '0;
  assign mreq_wdata = '0;
  assign mreq_mask = '0;
  assign mreq_id = '0;
  assign fill_credit = 1'b0;
  assign sweep_done = 1'b1;
  assign evt_hit = 1'b0;
  assign evt_miss = 1'b0;

endmodule
