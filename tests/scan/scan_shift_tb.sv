// Shift test of the stitched netlist: every chain's length and polarity
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Cycles shifted past the longest chain, and the fewest compared bits
  // that count as a match
  localparam int MARGIN = 256;
  localparam int MIN_WINDOW = 64;
  localparam real SCAN_PERIOD = 5.0;

  localparam int LONGEST = max_length();
  localparam int CYCLES = LONGEST + MARGIN;

  function automatic int max_length();
    int longest = 0;
    foreach (EXPECTED_LENGTH[chain]) begin
      if (EXPECTED_LENGTH[chain] > longest) begin
        longest = EXPECTED_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  bit   shifted [CHAIN_COUNT][CYCLES];
  logic seen [CHAIN_COUNT][CYCLES];

  holbeach_atc dut (
    .clk_core           (1'b0),
    .scan_clk           (scan_clk),
    .rst_core_n         (1'b1),
    .rst_dev_n          (1'b1),
    .rst_sec_n          (1'b1),
    .dev_phase          (),
    .sec_phase          (),
    .scan_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .tlp_tx_valid       (),
    .tlp_tx_ready       (1'b0),
    .tlp_tx_data        (),
    .tlp_tx_ide_stream  (),
    .tlp_tx_substream   (),
    .tlp_tx_t           (),
    .tlp_tx_np_credit   (1'b0),
    .tlp_rx_valid       (1'b0),
    .tlp_rx_ready       (),
    .tlp_rx_data        (256'd0),
    .tlp_rx_ide_stream  (8'd0),
    .tlp_rx_substream   (3'd0),
    .tlp_rx_t           (1'b0),
    .tlp_rx_integrity_ok(1'b0),
    .lkp0_req_valid     (1'b0),
    .lkp0_req_ready     (),
    .lkp0_req_id        (8'd0),
    .lkp0_req_pasid     (20'd0),
    .lkp0_req_func      (8'd0),
    .lkp0_req_page      (45'd0),
    .lkp0_req_access    (3'd0),
    .lkp0_rsp_valid     (),
    .lkp0_rsp_id        (),
    .lkp0_rsp_page      (),
    .lkp0_rsp_status    (),
    .lkp0_inv_req       (),
    .lkp0_inv_done      (1'b0),
    .lkp1_req_valid     (1'b0),
    .lkp1_req_ready     (),
    .lkp1_req_id        (8'd0),
    .lkp1_req_pasid     (20'd0),
    .lkp1_req_func      (8'd0),
    .lkp1_req_page      (45'd0),
    .lkp1_req_access    (3'd0),
    .lkp1_rsp_valid     (),
    .lkp1_rsp_id        (),
    .lkp1_rsp_page      (),
    .lkp1_rsp_status    (),
    .lkp1_inv_req       (),
    .lkp1_inv_done      (1'b0),
    .axil_awvalid       (1'b0),
    .axil_awready       (),
    .axil_awaddr        (12'd0),
    .axil_wvalid        (1'b0),
    .axil_wready        (),
    .axil_wdata         (32'd0),
    .axil_wstrb         (4'd0),
    .axil_bvalid        (),
    .axil_bready        (1'b0),
    .axil_bresp         (),
    .axil_arvalid       (1'b0),
    .axil_arready       (),
    .axil_araddr        (12'd0),
    .axil_rvalid        (),
    .axil_rready        (1'b0),
    .axil_rdata         (),
    .axil_rresp         (),
    .sec_req_valid      (1'b0),
    .sec_req_op         (2'd0),
    .sec_req_tdi        (4'd0),
    .sec_ack            (),
    .sec_ack_epoch      ()
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Delay and polarity at which a chain's output repeats its input
  function automatic bit find_delay(int chain, output int delay, output bit inverted);
    for (delay = 1; delay <= CYCLES - MIN_WINDOW; delay++) begin
      bit matched = 1'b1;
      if ($isunknown(seen[chain][delay])) begin
        continue;
      end
      inverted = seen[chain][delay] ^ shifted[chain][0];
      for (int cycle = delay; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (shifted[chain][cycle - delay] ^ inverted)) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Shift
  // scan_out is read and scan_in driven at each falling edge, so the value
  // driven before rising edge t comes out before rising edge t + length.
  initial begin
    int failures;
    int seed;

    failures = 0;
    seed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan shift: %0d chains, %0d cycles of %0.1f ns", CHAIN_COUNT, CYCLES, SCAN_PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        shifted[chain][cycle] = $urandom_range(1);
        scan_in[chain] = shifted[chain][cycle];
      end
    end

    // Judge each chain
    $display("chain  length  netlist  polarity  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int delay;
      bit inverted;
      string result;

      result = "PASS";

      if (!find_delay(chain, delay, inverted)) begin
        result = "FAIL broken";
        $display("%5d  %6s  %7d  %8s  %s", chain, "-", EXPECTED_LENGTH[chain], "-", result);
      end else begin
        if (delay != EXPECTED_LENGTH[chain]) begin
          result = "FAIL length";
        end else if (inverted != EXPECTED_INVERTED[chain]) begin
          result = "FAIL polarity";
        end
        $display("%5d  %6d  %7d  %8s  %s", chain, delay, EXPECTED_LENGTH[chain],
                 inverted ? "inverted" : "true", result);
      end
      if (result != "PASS") begin
        failures++;
      end
    end

    if (failures != 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAIN_COUNT);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
