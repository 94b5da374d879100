// Lookup ports, pipeline, miss handling and the cache memories
module atc_core
  import atc_pkg::*;
#(
  parameter int PASID_ENTRIES = 64
) (
  // Clocks and resets
  input  logic                 clk_core,
  input  logic                 clk_dev,
  input  logic                 core_rst,
  input  logic                 dev_rst,
  input  logic                 sec_rst,
  input  logic                 power_on_rst,
  input  logic                 dev_edge,
  input  logic                 sec_edge,
  input  logic                 scan_en,

  // Lookup port 0
  input  logic                 lkp0_req_valid,
  output logic                 lkp0_req_ready,
  input  logic [LKP_ID_W-1:0]  lkp0_req_id,
  input  logic [PASID_W-1:0]   lkp0_req_pasid,
  input  logic [FUNC_W-1:0]    lkp0_req_func,
  input  logic [VPAGE_W-1:0]   lkp0_req_page,
  input  logic [2:0]           lkp0_req_access,
  output logic                 lkp0_rsp_valid,
  output logic [LKP_ID_W-1:0]  lkp0_rsp_id,
  output logic [PPAGE_W-1:0]   lkp0_rsp_page,
  output logic [2:0]           lkp0_rsp_status,
  output logic                 lkp0_inv_req,
  input  logic                 lkp0_inv_done,

  // Lookup port 1
  input  logic                 lkp1_req_valid,
  output logic                 lkp1_req_ready,
  input  logic [LKP_ID_W-1:0]  lkp1_req_id,
  input  logic [PASID_W-1:0]   lkp1_req_pasid,
  input  logic [FUNC_W-1:0]    lkp1_req_func,
  input  logic [VPAGE_W-1:0]   lkp1_req_page,
  input  logic [2:0]           lkp1_req_access,
  output logic                 lkp1_rsp_valid,
  output logic [LKP_ID_W-1:0]  lkp1_rsp_id,
  output logic [PPAGE_W-1:0]   lkp1_rsp_page,
  output logic [2:0]           lkp1_rsp_status,
  output logic                 lkp1_inv_req,
  input  logic                 lkp1_inv_done,

  // Register commands from the AXI4-Lite slave (dev domain, four-phase)
  input  logic                 cfg_req_valid,
  input  logic [1:0]           cfg_req_op,
  input  logic [11:0]          cfg_req_addr,
  input  logic [31:0]          cfg_req_wdata,
  input  logic [6:0]           cfg_req_index,
  input  logic [PASID_W-1:0]   cfg_req_pasid,
  input  logic [31:0]          cfg_req_ctrl,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rsp_rdata,
  output logic [PASID_W-1:0]   cfg_rsp_pasid,
  output logic [31:0]          cfg_rsp_ctrl,
  output logic [HANDLE_W-1:0]  cfg_rsp_handle,
  output logic                 core_ready,
  output logic                 pool_empty,

  // Security operations (sec domain, four-phase)
  input  logic                 secq_valid,
  input  logic [1:0]           secq_op,
  input  logic [TDI_W-1:0]     secq_tdi,
  output logic                 secq_ack,
  output logic [EPOCH_W-1:0]   secq_epoch,

  // Translation Requests to the request builder
  output logic                 tr_valid,
  input  logic                 tr_ready,
  output logic [TAG_W-1:0]     tr_tag,
  output logic [PASID_W-1:0]   tr_pasid,
  output logic [FUNC_W-1:0]    tr_func,
  output logic [VPAGE_W-1:0]   tr_page,
  output logic [STREAM_W-1:0]  tr_stream,

  // Invalidate Completions to the request builder
  output logic                 ic_valid,
  input  logic                 ic_ready,
  output logic [ITAG_W-1:0]    ic_itag,
  output logic [FUNC_W-1:0]    ic_func,
  output logic [STREAM_W-1:0]  ic_stream,

  // Translation Completions from the completion parser
  input  logic                 tc_valid,
  output logic                 tc_ready,
  input  logic [TAG_W-1:0]     tc_tag,
  input  logic [2:0]           tc_status,
  input  logic [3:0]           tc_perms,
  input  logic                 tc_size_bit,
  input  logic [PPAGE_W-1:0]   tc_addr,
  input  logic [STREAM_W-1:0]  tc_stream,
  input  logic [2:0]           tc_substream,
  input  logic                 tc_t,
  input  logic                 tc_integrity_ok,

  // Invalidate Requests from the completion parser's queue
  input  logic                 ir_valid,
  output logic                 ir_ready,
  input  logic [ITAG_W-1:0]    ir_itag,
  input  logic [PASID_W-1:0]   ir_pasid,
  input  logic                 ir_pasid_valid,
  input  logic [FUNC_W-1:0]    ir_func,
  input  logic                 ir_size_bit,
  input  logic [PPAGE_W-1:0]   ir_addr,
  input  logic [STREAM_W-1:0]  ir_stream,
  input  logic [2:0]           ir_substream,
  input  logic                 ir_t,
  input  logic                 ir_integrity_ok
);

endmodule
