// Security manager port on clk_sec.
// A request is registered at the port and handed to the core over a
// four-phase channel. When the core acknowledges, the port drops its valid
// and gives sec_ack for one clk_sec cycle. The manager still holds the old
// request during that cycle, so the sample taken then is discarded, and the
// next request starts from the sample after it.
module atc_security_port
  import atc_pkg::*;
(
  input  logic               clk_sec,
  input  logic               sec_rst,

  // Security manager
  input  logic               sec_req_valid,
  input  logic [1:0]         sec_req_op,
  input  logic [TDI_W-1:0]   sec_req_tdi,
  output logic               sec_ack,
  output logic [EPOCH_W-1:0] sec_ack_epoch,

  // Channel to the core
  output logic               secq_valid,
  output logic [1:0]         secq_op,
  output logic [TDI_W-1:0]   secq_tdi,
  input  logic               secq_ack,
  input  logic [EPOCH_W-1:0] secq_epoch
);

  logic             request_valid;
  logic [1:0]       request_op;
  logic [TDI_W-1:0] request_tdi;
  logic             issue;
  logic             done;

  // Input registers
  always_ff @(posedge clk_sec) begin
    if (sec_rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= sec_req_valid & ~sec_ack;
    end
  end

  always_ff @(posedge clk_sec) begin
    request_op <= sec_req_op;
    request_tdi <= sec_req_tdi;
  end

  // Channel
  // A new request also waits for the core's acknowledge to fall, which covers
  // an operation that the core finishes after a sec reset.
  assign issue = request_valid & ~secq_valid & ~secq_ack & ~sec_ack;
  assign done = secq_valid & secq_ack;

  always_ff @(posedge clk_sec) begin
    if (sec_rst) begin
      secq_valid <= 1'b0;
      sec_ack <= 1'b0;
      sec_ack_epoch <= '0;
    end else begin
      sec_ack <= done;
      if (done) begin
        secq_valid <= 1'b0;
        sec_ack_epoch <= secq_epoch;
      end else if (issue) begin
        secq_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_sec) begin
    if (issue) begin
      secq_op <= request_op;
      secq_tdi <= request_tdi;
    end
  end

  // The manager holds a request and its fields until it is acknowledged
  always_ff @(posedge clk_sec) begin
    if (!sec_rst && secq_valid && request_valid) begin
      assert (request_op == secq_op);
      assert (request_tdi == secq_tdi);
    end
  end

endmodule
