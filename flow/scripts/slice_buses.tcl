# one group a bus, so that the control and data fields of a link get budgets of their own
set slice_buses {
  in req_valid req_valid in req_op req_op in req_addr req_addr* in req_wdata req_wdata* in req_mask req_mask*
  in req_port req_port* in req_tag req_tag* in rsp_credit rsp_credit in mreq_credit mreq_credit
  in fill_valid fill_valid in fill_id fill_id* in fill_data fill_data* in epoch_current epoch_current*
  in sweep_start sweep_start in sweep_half sweep_half in cfg_enable cfg_enable in rst_n rst_n
  out req_credit req_credit out rsp_valid rsp_valid out rsp_port rsp_port* out rsp_tag rsp_tag*
  out rsp_data rsp_data* out mreq_valid mreq_valid out mreq_write mreq_write out mreq_addr mreq_addr*
  out mreq_wdata mreq_wdata* out mreq_mask mreq_mask* out mreq_id mreq_id* out fill_credit fill_credit
  out sweep_done sweep_done out evt_hit evt_hit out evt_miss evt_miss
}
