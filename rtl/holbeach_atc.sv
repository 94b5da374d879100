// Holbeach-ATC top level
module holbeach_atc
  import atc_pkg::*;
#(
  parameter int PASID_ENTRIES = 32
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

  // Clocks and resets
  logic core_clk;
  logic dev_clk;
  logic sec_clk;
  logic core_rst;
  logic dev_rst;
  logic sec_rst;
  logic power_on_rst;
  logic dev_edge;
  logic sec_edge;

  // Register command channel
  logic                cfg_req_valid;
  logic [1:0]          cfg_req_op;
  logic [11:0]         cfg_req_addr;
  logic [31:0]         cfg_req_wdata;
  logic [6:0]          cfg_req_index;
  logic [PASID_W-1:0]  cfg_req_pasid;
  logic [31:0]         cfg_req_ctrl;
  logic                cfg_ack;
  logic [31:0]         cfg_rsp_rdata;
  logic [PASID_W-1:0]  cfg_rsp_pasid;
  logic [31:0]         cfg_rsp_ctrl;
  logic [HANDLE_W-1:0] cfg_rsp_handle;
  logic                core_ready;
  logic                pool_empty;

  // Security channel
  logic               secq_valid;
  logic [1:0]         secq_op;
  logic [TDI_W-1:0]   secq_tdi;
  logic               secq_ack;
  logic [EPOCH_W-1:0] secq_epoch;

  // Translation Requests and Invalidate Completions
  logic                tr_valid;
  logic                tr_ready;
  logic [TAG_W-1:0]    tr_tag;
  logic [PASID_W-1:0]  tr_pasid;
  logic [FUNC_W-1:0]   tr_func;
  logic [VPAGE_W-1:0]  tr_page;
  logic [STREAM_W-1:0] tr_stream;
  logic                tx_request_valid;
  logic [OST_INDEX_W-1:0] tx_request_index;
  logic                ic_valid;
  logic                ic_ready;
  logic [ITAG_W-1:0]   ic_itag;
  logic [FUNC_W-1:0]   ic_func;
  logic [STREAM_W-1:0] ic_stream;

  // Translation Completions and Invalidate Requests
  logic                tc_valid;
  logic                tc_ready;
  logic                rx_completion_valid;
  logic [TAG_W-1:0]    rx_completion_tag;
  logic [TAG_W-1:0]    tc_tag;
  logic [2:0]          tc_status;
  logic [3:0]          tc_perms;
  logic                tc_size_bit;
  logic [PPAGE_W-1:0]  tc_addr;
  logic [STREAM_W-1:0] tc_stream;
  logic [2:0]          tc_substream;
  logic                tc_t;
  logic                tc_integrity_ok;
  logic                ir_valid;
  logic                ir_ready;
  logic [ITAG_W-1:0]   ir_itag;
  logic [PASID_W-1:0]  ir_pasid;
  logic                ir_pasid_valid;
  logic [FUNC_W-1:0]   ir_func;
  logic                ir_size_bit;
  logic [PPAGE_W-1:0]  ir_addr;
  logic [STREAM_W-1:0] ir_stream;
  logic [2:0]          ir_substream;
  logic                ir_t;
  logic                ir_integrity_ok;

  // The chains are stitched in the layout.
  assign scan_out = 16'd0;

  atc_clock_reset u_clock_reset (
    .clk_core    (clk_core),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .rst_core_n  (rst_core_n),
    .rst_dev_n   (rst_dev_n),
    .rst_sec_n   (rst_sec_n),
    .clk_root    (core_clk),
    .clk_dev     (dev_clk),
    .clk_sec     (sec_clk),
    .core_rst    (core_rst),
    .dev_rst     (dev_rst),
    .sec_rst     (sec_rst),
    .power_on_rst(power_on_rst),
    .dev_edge    (dev_edge),
    .sec_edge    (sec_edge),
    .dev_phase   (dev_phase),
    .sec_phase   (sec_phase)
  );

  atc_csr u_csr (
    .clk_dev       (dev_clk),
    .dev_rst       (dev_rst),
    .scan_en       (scan_en),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_op    (cfg_req_op),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_req_index (cfg_req_index),
    .cfg_req_pasid (cfg_req_pasid),
    .cfg_req_ctrl  (cfg_req_ctrl),
    .cfg_ack       (cfg_ack),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_rsp_pasid (cfg_rsp_pasid),
    .cfg_rsp_ctrl  (cfg_rsp_ctrl),
    .cfg_rsp_handle(cfg_rsp_handle),
    .core_ready    (core_ready),
    .pool_empty    (pool_empty)
  );

  atc_security_port u_security_port (
    .clk_sec      (sec_clk),
    .sec_rst      (sec_rst),
    .sec_req_valid(sec_req_valid),
    .sec_req_op   (sec_req_op),
    .sec_req_tdi  (sec_req_tdi),
    .sec_ack      (sec_ack),
    .sec_ack_epoch(sec_ack_epoch),
    .secq_valid   (secq_valid),
    .secq_op      (secq_op),
    .secq_tdi     (secq_tdi),
    .secq_ack     (secq_ack),
    .secq_epoch   (secq_epoch)
  );

  atc_request_builder u_request_builder (
    .clk_core         (core_clk),
    .core_rst         (core_rst),
    .tr_valid         (tr_valid),
    .tr_ready         (tr_ready),
    .tr_tag           (tr_tag),
    .tr_pasid         (tr_pasid),
    .tr_func          (tr_func),
    .tr_page          (tr_page),
    .tr_stream        (tr_stream),
    .tx_request_valid (tx_request_valid),
    .tx_request_index (tx_request_index),
    .ic_valid         (ic_valid),
    .ic_ready         (ic_ready),
    .ic_itag          (ic_itag),
    .ic_func          (ic_func),
    .ic_stream        (ic_stream),
    .tlp_tx_valid     (tlp_tx_valid),
    .tlp_tx_ready     (tlp_tx_ready),
    .tlp_tx_data      (tlp_tx_data),
    .tlp_tx_ide_stream(tlp_tx_ide_stream),
    .tlp_tx_substream (tlp_tx_substream),
    .tlp_tx_t         (tlp_tx_t),
    .tlp_tx_np_credit (tlp_tx_np_credit)
  );

  atc_completion_parser u_completion_parser (
    .clk_core           (core_clk),
    .core_rst           (core_rst),
    .tlp_rx_valid       (tlp_rx_valid),
    .tlp_rx_ready       (tlp_rx_ready),
    .tlp_rx_data        (tlp_rx_data),
    .tlp_rx_ide_stream  (tlp_rx_ide_stream),
    .tlp_rx_substream   (tlp_rx_substream),
    .tlp_rx_t           (tlp_rx_t),
    .tlp_rx_integrity_ok(tlp_rx_integrity_ok),
    .tc_valid           (tc_valid),
    .tc_ready           (tc_ready),
    .rx_completion_valid(rx_completion_valid),
    .rx_completion_tag  (rx_completion_tag),
    .tc_tag             (tc_tag),
    .tc_status          (tc_status),
    .tc_perms           (tc_perms),
    .tc_size_bit        (tc_size_bit),
    .tc_addr            (tc_addr),
    .tc_stream          (tc_stream),
    .tc_substream       (tc_substream),
    .tc_t               (tc_t),
    .tc_integrity_ok    (tc_integrity_ok),
    .ir_valid           (ir_valid),
    .ir_ready           (ir_ready),
    .ir_itag            (ir_itag),
    .ir_pasid           (ir_pasid),
    .ir_pasid_valid     (ir_pasid_valid),
    .ir_func            (ir_func),
    .ir_size_bit        (ir_size_bit),
    .ir_addr            (ir_addr),
    .ir_stream          (ir_stream),
    .ir_substream       (ir_substream),
    .ir_t               (ir_t),
    .ir_integrity_ok    (ir_integrity_ok)
  );

  atc_core #(
    .PASID_ENTRIES(PASID_ENTRIES)
  ) u_core (
    .clk_core       (core_clk),
    .clk_dev        (dev_clk),
    .core_rst       (core_rst),
    .dev_rst        (dev_rst),
    .sec_rst        (sec_rst),
    .power_on_rst   (power_on_rst),
    .dev_edge       (dev_edge),
    .sec_edge       (sec_edge),
    .scan_en        (scan_en),
    .lkp0_req_valid (lkp0_req_valid),
    .lkp0_req_ready (lkp0_req_ready),
    .lkp0_req_id    (lkp0_req_id),
    .lkp0_req_pasid (lkp0_req_pasid),
    .lkp0_req_func  (lkp0_req_func),
    .lkp0_req_page  (lkp0_req_page),
    .lkp0_req_access(lkp0_req_access),
    .lkp0_rsp_valid (lkp0_rsp_valid),
    .lkp0_rsp_id    (lkp0_rsp_id),
    .lkp0_rsp_page  (lkp0_rsp_page),
    .lkp0_rsp_status(lkp0_rsp_status),
    .lkp0_inv_req   (lkp0_inv_req),
    .lkp0_inv_done  (lkp0_inv_done),
    .lkp1_req_valid (lkp1_req_valid),
    .lkp1_req_ready (lkp1_req_ready),
    .lkp1_req_id    (lkp1_req_id),
    .lkp1_req_pasid (lkp1_req_pasid),
    .lkp1_req_func  (lkp1_req_func),
    .lkp1_req_page  (lkp1_req_page),
    .lkp1_req_access(lkp1_req_access),
    .lkp1_rsp_valid (lkp1_rsp_valid),
    .lkp1_rsp_id    (lkp1_rsp_id),
    .lkp1_rsp_page  (lkp1_rsp_page),
    .lkp1_rsp_status(lkp1_rsp_status),
    .lkp1_inv_req   (lkp1_inv_req),
    .lkp1_inv_done  (lkp1_inv_done),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_op     (cfg_req_op),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_req_index  (cfg_req_index),
    .cfg_req_pasid  (cfg_req_pasid),
    .cfg_req_ctrl   (cfg_req_ctrl),
    .cfg_ack        (cfg_ack),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .cfg_rsp_pasid  (cfg_rsp_pasid),
    .cfg_rsp_ctrl   (cfg_rsp_ctrl),
    .cfg_rsp_handle (cfg_rsp_handle),
    .core_ready     (core_ready),
    .pool_empty     (pool_empty),
    .secq_valid     (secq_valid),
    .secq_op        (secq_op),
    .secq_tdi       (secq_tdi),
    .secq_ack       (secq_ack),
    .secq_epoch     (secq_epoch),
    .tr_valid       (tr_valid),
    .tr_ready       (tr_ready),
    .tr_tag         (tr_tag),
    .tr_pasid       (tr_pasid),
    .tr_func        (tr_func),
    .tr_page        (tr_page),
    .tr_stream      (tr_stream),
    .tx_request_valid (tx_request_valid),
    .tx_request_index (tx_request_index),
    .ic_valid       (ic_valid),
    .ic_ready       (ic_ready),
    .ic_itag        (ic_itag),
    .ic_func        (ic_func),
    .ic_stream      (ic_stream),
    .tc_valid       (tc_valid),
    .tc_ready       (tc_ready),
    .rx_completion_valid (rx_completion_valid),
    .rx_completion_tag (rx_completion_tag),
    .tc_tag         (tc_tag),
    .tc_status      (tc_status),
    .tc_perms       (tc_perms),
    .tc_size_bit    (tc_size_bit),
    .tc_addr        (tc_addr),
    .tc_stream      (tc_stream),
    .tc_substream   (tc_substream),
    .tc_t           (tc_t),
    .tc_integrity_ok(tc_integrity_ok),
    .ir_valid       (ir_valid),
    .ir_ready       (ir_ready),
    .ir_itag        (ir_itag),
    .ir_pasid       (ir_pasid),
    .ir_pasid_valid (ir_pasid_valid),
    .ir_func        (ir_func),
    .ir_size_bit    (ir_size_bit),
    .ir_addr        (ir_addr),
    .ir_stream      (ir_stream),
    .ir_substream   (ir_substream),
    .ir_t           (ir_t),
    .ir_integrity_ok(ir_integrity_ok)
  );

endmodule
