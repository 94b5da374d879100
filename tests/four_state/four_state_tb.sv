// Four-state reset test of the RTL: no control output unknown after power-on
`timescale 1ns/100fs

module four_state_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real SCAN_PERIOD = 5.0;
  localparam real SAMPLE_BEFORE = 0.010;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dev_n = 1'b1;
  logic rst_sec_n = 1'b1;
  logic judging = 1'b0;

  wire        dev_phase;
  wire        sec_phase;
  wire        tlp_tx_valid;
  wire        tlp_rx_ready;
  wire        lkp0_req_ready;
  wire        lkp0_rsp_valid;
  wire [2:0]  lkp0_rsp_status;
  wire        lkp0_inv_req;
  wire        lkp1_req_ready;
  wire        lkp1_rsp_valid;
  wire [2:0]  lkp1_rsp_status;
  wire        lkp1_inv_req;
  wire        axil_awready;
  wire        axil_wready;
  wire        axil_bvalid;
  wire [1:0]  axil_bresp;
  wire        axil_arready;
  wire        axil_rvalid;
  wire [1:0]  axil_rresp;
  wire        sec_ack;

  holbeach_atc dut (
    .clk_core           (clk_core),
    .scan_clk           (scan_clk),
    .rst_core_n         (rst_core_n),
    .rst_dev_n          (rst_dev_n),
    .rst_sec_n          (rst_sec_n),
    .dev_phase          (dev_phase),
    .sec_phase          (sec_phase),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (),
    .tlp_tx_valid       (tlp_tx_valid),
    .tlp_tx_ready       (1'b1),
    .tlp_tx_data        (),
    .tlp_tx_ide_stream  (),
    .tlp_tx_substream   (),
    .tlp_tx_t           (),
    .tlp_tx_np_credit   (1'b0),
    .tlp_rx_valid       (1'b0),
    .tlp_rx_ready       (tlp_rx_ready),
    .tlp_rx_data        (256'd0),
    .tlp_rx_ide_stream  (8'd0),
    .tlp_rx_substream   (3'd0),
    .tlp_rx_t           (1'b0),
    .tlp_rx_integrity_ok(1'b0),
    .lkp0_req_valid     (1'b0),
    .lkp0_req_ready     (lkp0_req_ready),
    .lkp0_req_id        (8'd0),
    .lkp0_req_pasid     (20'd0),
    .lkp0_req_func      (8'd0),
    .lkp0_req_page      (45'd0),
    .lkp0_req_access    (3'd0),
    .lkp0_rsp_valid     (lkp0_rsp_valid),
    .lkp0_rsp_id        (),
    .lkp0_rsp_page      (),
    .lkp0_rsp_status    (lkp0_rsp_status),
    .lkp0_inv_req       (lkp0_inv_req),
    .lkp0_inv_done      (1'b0),
    .lkp1_req_valid     (1'b0),
    .lkp1_req_ready     (lkp1_req_ready),
    .lkp1_req_id        (8'd0),
    .lkp1_req_pasid     (20'd0),
    .lkp1_req_func      (8'd0),
    .lkp1_req_page      (45'd0),
    .lkp1_req_access    (3'd0),
    .lkp1_rsp_valid     (lkp1_rsp_valid),
    .lkp1_rsp_id        (),
    .lkp1_rsp_page      (),
    .lkp1_rsp_status    (lkp1_rsp_status),
    .lkp1_inv_req       (lkp1_inv_req),
    .lkp1_inv_done      (1'b0),
    .axil_awvalid       (1'b0),
    .axil_awready       (axil_awready),
    .axil_awaddr        (12'd0),
    .axil_wvalid        (1'b0),
    .axil_wready        (axil_wready),
    .axil_wdata         (32'd0),
    .axil_wstrb         (4'd0),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (1'b1),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (1'b0),
    .axil_arready       (axil_arready),
    .axil_araddr        (12'd0),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (1'b1),
    .axil_rdata         (),
    .axil_rresp         (axil_rresp),
    .sec_req_valid      (1'b0),
    .sec_req_op         (2'd0),
    .sec_req_tdi        (4'd0),
    .sec_ack            (sec_ack),
    .sec_ack_epoch      ()
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Control outputs
  localparam int CONTROL_COUNT = 24;
  localparam string CONTROL_NAMES [CONTROL_COUNT] = '{
    "dev_phase", "sec_phase", "tlp_tx_valid", "tlp_rx_ready",
    "lkp0_req_ready", "lkp0_rsp_valid", "lkp0_rsp_status[0]", "lkp0_rsp_status[1]",
    "lkp0_rsp_status[2]", "lkp0_inv_req",
    "lkp1_req_ready", "lkp1_rsp_valid", "lkp1_rsp_status[0]", "lkp1_rsp_status[1]",
    "lkp1_rsp_status[2]", "lkp1_inv_req",
    "axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid",
    "axil_bresp[1:0]", "axil_rresp[1:0]", "sec_ack"};

  wire [CONTROL_COUNT-1:0] controls = {
    sec_ack, ^axil_rresp, ^axil_bresp,
    axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready,
    lkp1_inv_req, lkp1_rsp_status[2], lkp1_rsp_status[1], lkp1_rsp_status[0],
    lkp1_rsp_valid, lkp1_req_ready,
    lkp0_inv_req, lkp0_rsp_status[2], lkp0_rsp_status[1], lkp0_rsp_status[0],
    lkp0_rsp_valid, lkp0_req_ready,
    tlp_rx_ready, tlp_tx_valid, sec_phase, dev_phase};

  int judged_edges = 0;
  int unknown_edges [CONTROL_COUNT];
  realtime first_unknown [CONTROL_COUNT];

  // Judge every output just before each clk_core edge
  task automatic judge();
    judged_edges++;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_edges[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_edges[index]++;
      end
    end
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) begin
      #(CORE_PERIOD / 2 - SAMPLE_BEFORE);
      if (judging) judge();
      #(SAMPLE_BEFORE);
      clk_core = 1'b1;
      #(CORE_PERIOD / 2 - SAMPLE_BEFORE);
      if (judging) judge();
      #(SAMPLE_BEFORE);
      clk_core = 1'b0;
    end
  endtask

  // Reset sequence
  // Each line of the sequence file gives the three reset inputs, a number of
  // clk_core cycles and whether the outputs are judged during them.
  initial begin
    string sequence_file;
    string line;
    int file;
    int failures;
    int steps;

    sequence_file = "power_on.seq";
    failures = 0;
    steps = 0;

    void'($value$plusargs("sequence=%s", sequence_file));
    file = $fopen(sequence_file, "r");
    if (file == 0) begin
      $fatal(1, "four-state: cannot read %s", sequence_file);
    end

    while ($fgets(line, file)) begin
      int core_n, dev_n, sec_n, cycles, judged;
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d %d", core_n, dev_n, sec_n, cycles, judged) != 5) begin
        $fatal(1, "four-state: unreadable line in %s: %s", sequence_file, line);
      end
      rst_core_n = core_n[0];
      rst_dev_n = dev_n[0];
      rst_sec_n = sec_n[0];
      judging = judged[0];
      $display("%9.3f ns  resets core %0d dev %0d sec %0d for %0d cycles%s", $realtime,
               core_n, dev_n, sec_n, cycles, judged ? ", judged" : "");
      run_cycles(cycles);
      steps++;
    end
    $fclose(file);

    if (steps == 0 || judged_edges == 0) begin
      $fatal(1, "four-state: %s judged no edge", sequence_file);
    end

    // Report
    $display("four-state: %0d clk_core edges judged, %0d control outputs", judged_edges, CONTROL_COUNT);
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (unknown_edges[index] != 0) begin
        $display("unknown %s at %0d edges, first at %0.3f ns", CONTROL_NAMES[index],
                 unknown_edges[index], first_unknown[index]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("four-state: FAIL, %0d control outputs unknown", failures);
    end else begin
      $display("four-state: PASS");
    end
    $finish;
  end

endmodule
