`timescale 1ns/1ps
module reset_x_tb;

  import l1d_pkg::*;

  localparam real RESET_NS = 20.0;
  localparam int CYCLES = 200;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #2.0 clk_fabric = ~clk_fabric;

  int checked [string];
  int unknown [string];
  int high [string];
  real first_unknown [string];
  string kind [string];

  // data is looked at only while its valid is not 0
  task automatic watch(input string name, input logic [1023:0] value, input bit data = 1'b0, input bit valid = 1'b1);
    if (!checked.exists(name)) begin
      kind[name] = data ? "data" : "control";
      checked[name] = 0;
      unknown[name] = 0;
      high[name] = 0;
      first_unknown[name] = -1.0;
    end
    if (valid) begin
      checked[name]++;
      if ($isunknown(value)) begin
        if (unknown[name] == 0)
          first_unknown[name] = $realtime - RESET_NS;
        unknown[name]++;
      end
      else if (value != '0)
        high[name]++;
    end
  endtask

`ifdef RESET_TOP
  wire [TOP_CHAINS-1:0] scan_out;
  wire [PORTS-1:0] lsu_req_ready;
  wire [PORTS-1:0] wb_valid;
  wire [PORTS*LSU_TAG_W-1:0] wb_tag;
  wire [PORTS*DATA_W-1:0] wb_data;
  wire l2_req_valid;
  wire l2_req_write;
  wire [ADDR_W-1:0] l2_req_addr;
  wire [DATA_W-1:0] l2_req_wdata;
  wire [MASK_W-1:0] l2_req_mask;
  wire [L2_ID_W-1:0] l2_req_id;
  wire l2_fill_ready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // idle neighbours: no requests, no fills, no bus transfers
  l1d dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(reset_n),
    .rst_fabric_n(reset_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .lsu_req_valid('0),
    .lsu_req_op('0),
    .lsu_req_addr('0),
    .lsu_req_wdata('0),
    .lsu_req_mask('0),
    .lsu_req_tag('0),
    .lsu_req_ready(lsu_req_ready),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_data(wb_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_wdata(l2_req_wdata),
    .l2_req_mask(l2_req_mask),
    .l2_req_id(l2_req_id),
    .l2_req_ready(1'b1),
    .l2_fill_valid(1'b0),
    .l2_fill_id('0),
    .l2_fill_data('0),
    .l2_fill_ready(l2_fill_ready),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  task automatic sample();
    watch("lsu_req_ready", lsu_req_ready);
    watch("wb_valid", wb_valid);
    watch("l2_req_valid", l2_req_valid);
    watch("l2_fill_ready", l2_fill_ready);
    watch("ahb_hreadyout", ahb_hreadyout);
    watch("ahb_hresp", ahb_hresp);
    for (int chain = 0; chain < TOP_CHAINS; chain++)
      watch($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    for (int port = 0; port < PORTS; port++) begin
      watch($sformatf("wb_tag[%0d]", port), wb_tag[port*LSU_TAG_W +: LSU_TAG_W], 1'b1, wb_valid[port] !== 1'b0);
      watch($sformatf("wb_data[%0d]", port), wb_data[port*DATA_W +: DATA_W], 1'b1, wb_valid[port] !== 1'b0);
    end
    watch("l2_req", {l2_req_write, l2_req_addr, l2_req_wdata, l2_req_mask, l2_req_id}, 1'b1, l2_req_valid !== 1'b0);
  endtask
`else
  wire [SLICE_CHAINS-1:0] scan_out;
  wire req_credit;
  wire rsp_valid;
  wire [PORT_W-1:0] rsp_port;
  wire [LSU_TAG_W-1:0] rsp_tag;
  wire [DATA_W-1:0] rsp_data;
  wire mreq_valid;
  wire mreq_write;
  wire [SLICE_ADDR_W-1:0] mreq_addr;
  wire [DATA_W-1:0] mreq_wdata;
  wire [MASK_W-1:0] mreq_mask;
  wire [MISS_ID_W-1:0] mreq_id;
  wire fill_credit;
  wire sweep_done;
  wire evt_hit;
  wire evt_miss;

  // idle links, epoch 0, cache enabled
  l1d_slice dut (
    .clk_core(clk_core),
    .rst_n(reset_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_op(1'b0),
    .req_addr('0),
    .req_wdata('0),
    .req_mask('0),
    .req_port('0),
    .req_tag('0),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_port(rsp_port),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .rsp_credit(1'b0),
    .mreq_valid(mreq_valid),
    .mreq_write(mreq_write),
    .mreq_addr(mreq_addr),
    .mreq_wdata(mreq_wdata),
    .mreq_mask(mreq_mask),
    .mreq_id(mreq_id),
    .mreq_credit(1'b0),
    .fill_valid(1'b0),
    .fill_id('0),
    .fill_data('0),
    .fill_credit(fill_credit),
    .epoch_current('0),
    .sweep_start(1'b0),
    .sweep_half(1'b0),
    .sweep_done(sweep_done),
    .evt_hit(evt_hit),
    .evt_miss(evt_miss),
    .cfg_enable(1'b1)
  );

  task automatic sample();
    watch("req_credit", req_credit);
    watch("rsp_valid", rsp_valid);
    watch("mreq_valid", mreq_valid);
    watch("fill_credit", fill_credit);
    watch("sweep_done", sweep_done);
    watch("evt_hit", evt_hit);
    watch("evt_miss", evt_miss);
    for (int chain = 0; chain < SLICE_CHAINS; chain++)
      watch($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    watch("rsp", {rsp_port, rsp_tag, rsp_data}, 1'b1, rsp_valid !== 1'b0);
    watch("mreq", {mreq_write, mreq_addr, mreq_wdata, mreq_mask, mreq_id}, 1'b1, mreq_valid !== 1'b0);
  endtask
`endif

  // release both resets at their minimum length, then look at the outputs just after every clk_core edge
  initial begin
    #(RESET_NS) reset_n = 1'b1;
    repeat (2 * CYCLES) begin
      @(clk_core);
      #0.05 sample();
    end
    foreach (checked[name])
      $display("RESET %s %s checked %0d unknown %0d first_unknown_ns %0.2f nonzero %0d",
               kind[name], name, checked[name], unknown[name], first_unknown[name], high[name]);
    $display("RESET DONE cycles %0d", CYCLES);
    $finish;
  end

endmodule
