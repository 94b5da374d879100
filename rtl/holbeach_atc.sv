// Holbeach-ATC top level
module holbeach_atc
  import atc_pkg::*;
#(
  parameter int PASID_ENTRIES = 64
) (
  // Clocks and resets
  input  logic                 clk_core,
  input  logic                 scan_clk,
  input  logic                 rst_core_n,
  input  logic                 rst_dev_n,
  input  logic                 rst_sec_n,
  output logic                 dev_phase,
  output logic                 sec_phase,

  // Scan
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  // TLP transmit stream
  output logic                 tlp_tx_valid,
  input  logic                 tlp_tx_ready,
  output logic [255:0]         tlp_tx_data,
  output logic [STREAM_W-1:0]  tlp_tx_ide_stream,
  output logic [2:0]           tlp_tx_substream,
  output logic                 tlp_tx_t,
  input  logic                 tlp_tx_np_credit,

  // TLP receive stream
  input  logic                 tlp_rx_valid,
  output logic                 tlp_rx_ready,
  input  logic [255:0]         tlp_rx_data,
  input  logic [STREAM_W-1:0]  tlp_rx_ide_stream,
  input  logic [2:0]           tlp_rx_substream,
  input  logic                 tlp_rx_t,
  input  logic                 tlp_rx_integrity_ok,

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

  // AXI4-Lite slave
  input  logic                 axil_awvalid,
  output logic                 axil_awready,
  input  logic [11:0]          axil_awaddr,
  input  logic                 axil_wvalid,
  output logic                 axil_wready,
  input  logic [31:0]          axil_wdata,
  input  logic [3:0]           axil_wstrb,
  output logic                 axil_bvalid,
  input  logic                 axil_bready,
  output logic [1:0]           axil_bresp,
  input  logic                 axil_arvalid,
  output logic                 axil_arready,
  input  logic [11:0]          axil_araddr,
  output logic                 axil_rvalid,
  input  logic                 axil_rready,
  output logic [31:0]          axil_rdata,
  output logic [1:0]           axil_rresp,

  // Security manager port
  input  logic                 sec_req_valid,
  input  logic [1:0]           sec_req_op,
  input  logic [TDI_W-1:0]     sec_req_tdi,
  output logic                 sec_ack,
  output logic [EPOCH_W-1:0]   sec_ack_epoch
);

endmodule
