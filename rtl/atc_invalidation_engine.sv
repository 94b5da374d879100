// Invalidation engine: ATS Invalidate Requests by range, one at a time
//
// A request is checked against the TDI streams, then every binding it names
// is visited in turn: its handle joins the set that the walk clears, and its
// requests in flight, with an accepted fill that overlaps the range, are
// discarded so that their waiters replay. Once the fill that was being
// checked or written when marking ended is done, the walk reads each set that
// the range covers, or all 256 once a large page has been filled, and the
// pipeline writes back the ways that match. The drain handshake with both
// lookup ports follows, and then the Invalidate Completion.
module atc_invalidation_engine
  import atc_pkg::*;
#(
  parameter int PASID_ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 dev_rst,
  input  logic                 dev_edge,
  input  logic                 core_ready,

  // Invalidate Requests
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
  input  logic                 ir_integrity_ok,

  input  logic [STREAM_W-1:0]  tdi_stream [TDIS],

  // Binding reads
  output logic                 read_valid,
  output logic [6:0]           read_index,
  input  logic                 read_grant,
  input  logic                 entry_valid,
  input  logic [PASID_W-1:0]   entry_pasid,
  input  logic [FUNC_W-1:0]    entry_func,
  input  logic [TDI_W-1:0]     entry_tdi,
  input  logic [HANDLE_W-1:0]  entry_handle,

  // Discard of a handle's requests
  output logic                 kill_request,
  output logic [HANDLE_W-1:0]  kill_handle,
  input  logic                 kill_grant,

  // Fills
  input  logic                 fill_owed,
  input  logic                 large_fill,

  // Walk
  output logic                 inv_valid,
  output logic [SET_W-1:0]     inv_set,
  input  logic                 grant_inv,
  output logic                 inv_marking,
  output logic [VPAGE_W-1:0]   inv_page,
  output logic [VPAGE_W-1:0]   inv_mask,
  output logic                 inv_high_ok,
  output logic [HANDLES-1:0]   inv_handles,

  // Drain handshake with the lookup ports
  output logic                 inv_request,
  input  logic [1:0]           done_seen,

  // Invalidate Completion
  output logic                 ic_valid,
  input  logic                 ic_ready,
  output logic [ITAG_W-1:0]    ic_itag,
  output logic [FUNC_W-1:0]    ic_func,
  output logic [STREAM_W-1:0]  ic_stream,

  output logic                 drop_event,
  output logic                 complete_event
);

  // Cycles after the walk's last slot before the drain request: its
  // write-back, S2 to S4 of every lookup that entered before, and one core
  // cycle so that their responses reach the pins before the request does.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    MARK_READ,
    MARK_MATCH,
    MARK_KILL,
    FILL_WAIT,
    WALK,
    DRAIN,
    REQUEST,
    RELEASE,
    SEND
  } state_t;

  state_t              state_q;
  logic [PASID_W-1:0]  pasid_q;
  logic                pasid_valid_q;
  logic                size_bit_q;
  logic [PPAGE_W-1:0]  addr_q;
  logic [2:0]          substream_q;
  logic                t_q;
  logic                integrity_q;
  logic [6:0]          entry_q;
  logic                found_q;
  logic [PASID_W-1:0]  found_pasid_q;
  logic [FUNC_W-1:0]   found_func_q;
  logic [TDI_W-1:0]    found_tdi_q;
  logic [HANDLE_W-1:0] found_handle_q;
  logic [SET_W-1:0]    last_set_q;
  logic [3:0]          drain_q;
  logic [1:0]          port_done_q;
  logic                large_seen_q;

  logic                on_stream;
  logic                executable;
  logic [PPAGE_W-1:0]  range_mask;
  logic                binding_matches;
  logic                last_entry;

  // Checks
  always_comb begin
    on_stream = 1'b0;
    for (int tdi = 0; tdi < TDIS; tdi++) begin
      if (tdi_stream[tdi] == ic_stream) begin
        on_stream = 1'b1;
      end
    end
  end

  assign executable = on_stream & (substream_q == SUBSTREAM_POSTED) & t_q & integrity_q;
  assign range_mask = size_bit_q ? (addr_q ^ (addr_q + 1'b1)) : '0;
  assign binding_matches = found_q & (found_func_q == ic_func) & (!pasid_valid_q | (found_pasid_q == pasid_q))
                 & (tdi_stream[found_tdi_q] == ic_stream);
  assign last_entry = entry_q == 7'(PASID_ENTRIES - 1);

  assign ir_ready = (state_q == IDLE) & core_ready;
  assign read_valid = state_q == MARK_READ;
  assign read_index = entry_q;
  assign kill_request = state_q == MARK_KILL;
  assign kill_handle = found_handle_q;
  assign inv_marking = (state_q == MARK_READ) | (state_q == MARK_MATCH) | (state_q == MARK_KILL);
  assign inv_valid = state_q == WALK;
  assign ic_valid = state_q == SEND;
  assign drop_event = (state_q == CHECK) & !executable;
  assign complete_event = ic_valid & ic_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      inv_request <= 1'b0;
      port_done_q <= '0;
      large_seen_q <= 1'b0;
    end else begin
      if (large_fill) begin
        large_seen_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (ir_valid & ir_ready) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          state_q <= executable ? MARK_READ : IDLE;
        end
        MARK_READ: begin
          if (read_grant) begin
            state_q <= MARK_MATCH;
          end
        end
        MARK_MATCH: begin
          if (binding_matches) begin
            state_q <= MARK_KILL;
          end else if (last_entry) begin
            state_q <= FILL_WAIT;
          end else begin
            state_q <= MARK_READ;
          end
        end
        MARK_KILL: begin
          if (kill_grant) begin
            state_q <= last_entry ? FILL_WAIT : MARK_READ;
          end
        end
        FILL_WAIT: begin
          if (!fill_owed) begin
            state_q <= WALK;
          end
        end
        WALK: begin
          if (grant_inv & (inv_set == last_set_q)) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if ((drain_q == 4'd0) & !dev_edge) begin
            state_q <= REQUEST;
            inv_request <= 1'b1;
            port_done_q <= '0;
          end
        end
        REQUEST: begin
          port_done_q <= port_done_q | done_seen | {2{dev_rst}};
          if ((&(port_done_q | done_seen) | dev_rst) & !dev_edge) begin
            state_q <= RELEASE;
            inv_request <= 1'b0;
          end
        end
        RELEASE: begin
          if (done_seen == 2'b00) begin
            state_q <= SEND;
          end
        end
        default: begin
          if (ic_ready) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= '0;
      entry_q <= '0;
    end else begin
      if (state_q == WALK) begin
        drain_q <= DRAIN_CYCLES;
      end else if (drain_q != 4'd0) begin
        drain_q <= drain_q - 4'd1;
      end
      if (state_q == CHECK) begin
        entry_q <= '0;
      end else if (((state_q == MARK_MATCH) & !binding_matches) | ((state_q == MARK_KILL) & kill_grant)) begin
        entry_q <= entry_q + 7'd1;
      end
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (ir_valid & ir_ready) begin
      ic_itag <= ir_itag;
      pasid_q <= ir_pasid;
      pasid_valid_q <= ir_pasid_valid;
      ic_func <= ir_func;
      size_bit_q <= ir_size_bit;
      addr_q <= ir_addr;
      ic_stream <= ir_stream;
      substream_q <= ir_substream;
      t_q <= ir_t;
      integrity_q <= ir_integrity_ok;
    end
  end

  // Range, handle set and walk bounds. Without a large entry in the cache a
  // range under 1 MiB can only match in the sets that its pages fall in.
  always_ff @(posedge clk) begin
    if (state_q == CHECK) begin
      inv_page <= addr_q[VPAGE_W-1:0];
      inv_mask <= range_mask[VPAGE_W-1:0];
      inv_high_ok <= (addr_q[PPAGE_W-1:VPAGE_W] & ~range_mask[PPAGE_W-1:VPAGE_W]) == '0;
      inv_handles <= '0;
      if (!large_seen_q & !range_mask[SET_W-1]) begin
        inv_set <= addr_q[SET_W-1:0] & ~range_mask[SET_W-1:0];
        last_set_q <= addr_q[SET_W-1:0] | range_mask[SET_W-1:0];
      end else begin
        inv_set <= '0;
        last_set_q <= '1;
      end
    end else begin
      if ((state_q == MARK_MATCH) & binding_matches) begin
        inv_handles[found_handle_q] <= 1'b1;
      end
      if (grant_inv) begin
        inv_set <= inv_set + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == MARK_READ) & read_grant) begin
      found_q <= entry_valid;
      found_pasid_q <= entry_pasid;
      found_func_q <= entry_func;
      found_tdi_q <= entry_tdi;
      found_handle_q <= entry_handle;
    end
  end

  assert property (@(posedge clk) disable iff (rst) grant_inv |-> inv_valid);
  assert property (@(posedge clk) disable iff (rst) (inv_request & !dev_rst) |-> (state_q == REQUEST));

endmodule
