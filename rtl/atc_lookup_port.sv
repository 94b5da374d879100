// Lookup port: request skid buffer, port register and response register
//
// Runs on clk_dev. A request taken at the pins goes straight into the port
// register when that is free, otherwise into a two-entry skid buffer. The core
// reads the port register in the port's slot and says with take whether it
// used it; ready is registered, so the buffer absorbs the request that may
// arrive in the cycle after ready falls. Responses come from the core's
// response register, which holds each response for exactly one clk_dev cycle.
module atc_lookup_port
  import atc_pkg::*;
(
  input  logic                 clk_dev,
  input  logic                 dev_rst,

  // Pins
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [LKP_ID_W-1:0]  req_id,
  input  logic [PASID_W-1:0]   req_pasid,
  input  logic [FUNC_W-1:0]    req_func,
  input  logic [VPAGE_W-1:0]   req_page,
  input  logic [2:0]           req_access,
  output logic                 rsp_valid,
  output logic [LKP_ID_W-1:0]  rsp_id,
  output logic [PPAGE_W-1:0]   rsp_page,
  output logic [2:0]           rsp_status,
  output logic                 inv_req,
  input  logic                 inv_done,

  // Core side
  input  logic                 accept_enable,
  input  logic                 take,
  output logic                 port_valid,
  output logic [1:0]           port_buffered,
  output logic [LKP_ID_W-1:0]  port_id,
  output logic [PASID_W-1:0]   port_pasid,
  output logic [FUNC_W-1:0]    port_func,
  output logic [VPAGE_W-1:0]   port_page,
  output logic [2:0]           port_access,
  input  logic                 core_rsp_valid,
  input  logic [LKP_ID_W-1:0]  core_rsp_id,
  input  logic [PPAGE_W-1:0]   core_rsp_page,
  input  logic [2:0]           core_rsp_status,
  input  logic                 inv_request,
  output logic                 inv_done_seen
);

  localparam int REQ_W = LKP_ID_W + PASID_W + FUNC_W + VPAGE_W + 3;

  logic [REQ_W-1:0] incoming;
  logic [REQ_W-1:0] port_q;
  logic             port_valid_q;
  logic [REQ_W-1:0] buffer_q [2];
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             ready_q;
  logic             push;
  logic             consume;
  logic             port_free;
  logic             from_buffer;
  logic             to_buffer;
  logic             inv_req_q;
  logic             done_seen_q;
  logic             done_seen_next;

  assign incoming = {req_id, req_pasid, req_func, req_page, req_access};

  // Port register and skid buffer
  assign push = req_valid & ready_q;
  assign consume = port_valid_q & take;
  assign port_free = !port_valid_q | consume;
  assign from_buffer = port_free & (count_q != 2'd0);
  assign to_buffer = push & !(port_free & (count_q == 2'd0));

  always_comb begin
    count_next = count_q;
    if (from_buffer & !to_buffer) begin
      count_next = count_q - 2'd1;
    end else if (to_buffer & !from_buffer) begin
      count_next = count_q + 2'd1;
    end
  end

  always_ff @(posedge clk_dev) begin
    if (dev_rst) begin
      port_valid_q <= 1'b0;
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (from_buffer) begin
        port_valid_q <= 1'b1;
      end else if (port_free) begin
        port_valid_q <= push;
      end
      count_q <= count_next;
      ready_q <= accept_enable & (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk_dev) begin
    if (from_buffer) begin
      port_q <= buffer_q[0];
    end else if (port_free & push) begin
      port_q <= incoming;
    end
  end

  // The buffer shifts towards entry 0, so entry 0 is always the oldest.
  always_ff @(posedge clk_dev) begin
    if (from_buffer) begin
      buffer_q[0] <= buffer_q[1];
    end
    if (to_buffer) begin
      if (count_q == 2'd0 || (count_q == 2'd1 && from_buffer)) begin
        buffer_q[0] <= incoming;
      end else begin
        buffer_q[1] <= incoming;
      end
    end
  end

  assign req_ready = ready_q;
  assign port_valid = port_valid_q;
  assign port_buffered = count_q;
  assign {port_id, port_pasid, port_func, port_page, port_access} = port_q;

  // Response register
  always_ff @(posedge clk_dev) begin
    if (dev_rst) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_page <= '0;
      rsp_status <= 3'd0;
    end else begin
      rsp_valid <= core_rsp_valid;
      rsp_id <= core_rsp_id;
      rsp_page <= core_rsp_page;
      rsp_status <= core_rsp_status;
    end
  end

  // Invalidation drain handshake
  assign done_seen_next = (done_seen_q | (inv_req_q & inv_done)) & inv_request;

  always_ff @(posedge clk_dev) begin
    if (dev_rst) begin
      inv_req_q <= 1'b0;
      done_seen_q <= 1'b0;
    end else begin
      inv_req_q <= inv_request & !done_seen_next;
      done_seen_q <= done_seen_next;
    end
  end

  assign inv_req = inv_req_q;
  assign inv_done_seen = done_seen_q;

  // The core takes the port register only when it holds a request.
  assert property (@(posedge clk_dev) disable iff (dev_rst) take |-> port_valid_q);
  assert property (@(posedge clk_dev) disable iff (dev_rst) push |-> (count_q != 2'd2));

endmodule
