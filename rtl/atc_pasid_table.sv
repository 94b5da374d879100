// PASID binding table and the pool of 128 handles
//
// Each binding maps (PASID, function) to a handle and a TDI, and S2 searches
// all of them at once, the lowest matching index winning. A binding write
// takes a fresh handle from the pool and retires the one the entry held. A
// retired handle waits until no request and no lookup in S2 to S4 holds it,
// then for one whole sweep pass to clear its cache entries, and only then
// goes back to the pool. One read port serves binding reads, the
// invalidation engine and the Translation Request builder.
module atc_pasid_table
  import atc_pkg::*;
#(
  parameter int PASID_ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // S2 search
  input  logic [PASID_W-1:0]   search_pasid,
  input  logic [FUNC_W-1:0]    search_func,
  output logic                 search_found,
  output logic [HANDLE_W-1:0]  search_handle,
  output logic [TDI_W-1:0]     search_tdi,

  // Read port
  input  logic                 cfg_read_valid,
  input  logic [6:0]           cfg_read_index,
  input  logic                 inv_read_valid,
  input  logic [6:0]           inv_read_index,
  output logic                 inv_read_grant,
  input  logic                 tr_read_valid,
  input  logic [HANDLE_W-1:0]  tr_read_handle,
  output logic                 tr_read_grant,
  output logic                 read_valid,
  output logic [PASID_W-1:0]   read_pasid,
  output logic [FUNC_W-1:0]    read_func,
  output logic [TDI_W-1:0]     read_tdi,
  output logic [HANDLE_W-1:0]  read_handle,

  // Binding write, with the same index on the cfg read port
  input  logic                 write_valid,
  input  logic [6:0]           write_index,
  input  logic [PASID_W-1:0]   write_pasid,
  input  logic [FUNC_W-1:0]    write_func,
  input  logic [TDI_W-1:0]     write_tdi,
  input  logic                 write_bound,
  output logic                 retire_valid,
  output logic [HANDLE_W-1:0]  retire_handle,

  // Handles
  output logic [HANDLES-1:0]   handle_bound,
  output logic                 pool_empty,
  output logic [HANDLE_W-1:0]  pool_handle,
  output logic [HANDLE_W-1:0]  query_handle,
  input  logic                 query_busy,
  input  logic [2:0]           stage_valid,
  input  logic [HANDLE_W-1:0]  stage_handle [3],
  input  logic                 pass_start,
  input  logic                 pass_end,
  output logic                 sweep_work,
  output logic                 sweep_waiting
);

  // Handle states
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] BOUND = 3'd1;
  localparam logic [2:0] RETIRING = 3'd2;
  localparam logic [2:0] SWEEP_WAIT = 3'd3;
  localparam logic [2:0] SWEEPING = 3'd4;

  logic [PASID_ENTRIES-1:0] valid_q;
  logic [PASID_W-1:0]       pasid_q [PASID_ENTRIES];
  logic [FUNC_W-1:0]        func_q [PASID_ENTRIES];
  logic [TDI_W-1:0]         tdi_q [PASID_ENTRIES];
  logic [HANDLE_W-1:0]      handle_q [PASID_ENTRIES];
  logic [2:0]               state_q [HANDLES];

  // Entries, each behind its own clock gate
  for (genvar entry = 0; entry < PASID_ENTRIES; entry++) begin : g_entry
    logic                write_here;
    logic                entry_clk;
    logic                valid_r;
    logic [PASID_W-1:0]  pasid_r;
    logic [FUNC_W-1:0]   func_r;
    logic [TDI_W-1:0]    tdi_r;
    logic [HANDLE_W-1:0] handle_r;

    assign write_here = write_valid & (write_index == 7'(entry));

    atc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_here | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        valid_r <= 1'b0;
      end else begin
        valid_r <= write_bound;
        pasid_r <= write_pasid;
        func_r <= write_func;
        tdi_r <= write_tdi;
        handle_r <= pool_handle;
      end
    end

    assign valid_q[entry] = valid_r;
    assign pasid_q[entry] = pasid_r;
    assign func_q[entry] = func_r;
    assign tdi_q[entry] = tdi_r;
    assign handle_q[entry] = handle_r;
  end

  // Search: lowest matching index
  logic [PASID_ENTRIES-1:0] match;
  logic [PASID_ENTRIES-1:0] lowest;

  always_comb begin
    for (int entry = 0; entry < PASID_ENTRIES; entry++) begin
      match[entry] = valid_q[entry] & (pasid_q[entry] == search_pasid) & (func_q[entry] == search_func);
    end
  end

  assign lowest = match & (~match + 1'b1);

  always_comb begin
    search_found = |match;
    search_handle = '0;
    search_tdi = '0;
    for (int entry = 0; entry < PASID_ENTRIES; entry++) begin
      if (lowest[entry]) begin
        search_handle = search_handle | handle_q[entry];
        search_tdi = search_tdi | tdi_q[entry];
      end
    end
  end

  // Read port, binding reads first. An invalid entry reads as zero.
  logic [PASID_ENTRIES-1:0] select;

  assign inv_read_grant = inv_read_valid & !cfg_read_valid;
  assign tr_read_grant = tr_read_valid & !cfg_read_valid & !inv_read_valid;

  always_comb begin
    for (int entry = 0; entry < PASID_ENTRIES; entry++) begin
      if (cfg_read_valid) begin
        select[entry] = cfg_read_index == 7'(entry);
      end else if (inv_read_valid) begin
        select[entry] = inv_read_index == 7'(entry);
      end else begin
        select[entry] = handle_q[entry] == tr_read_handle;
      end
      select[entry] = select[entry] & valid_q[entry];
    end
  end

  always_comb begin
    read_valid = |select;
    read_pasid = '0;
    read_func = '0;
    read_tdi = '0;
    read_handle = '0;
    for (int entry = 0; entry < PASID_ENTRIES; entry++) begin
      if (select[entry]) begin
        read_pasid = read_pasid | pasid_q[entry];
        read_func = read_func | func_q[entry];
        read_tdi = read_tdi | tdi_q[entry];
        read_handle = read_handle | handle_q[entry];
      end
    end
  end

  // The retired handle comes from a select of its own, so that the discard
  // bus does not wait on the shared read port.
  logic [PASID_ENTRIES-1:0] write_select;

  always_comb begin
    retire_handle = '0;
    for (int entry = 0; entry < PASID_ENTRIES; entry++) begin
      write_select[entry] = valid_q[entry] & (write_index == 7'(entry));
      if (write_select[entry]) begin
        retire_handle = retire_handle | handle_q[entry];
      end
    end
  end

  assign retire_valid = write_valid & (|write_select);

  // Handle states
  logic [HANDLES-1:0] free_vector;
  logic [HANDLES-1:0] free_candidates;
  logic [HANDLES-1:0] waiting_vector;
  logic [HANDLES-1:0] sweeping_vector;
  logic [HANDLE_W-1:0] scan_q;
  logic [HANDLE_W-1:0] checked_q;
  logic               stage_holds;
  logic               retiring_seen_q;
  logic               busy_seen_q;
  logic               drained;

  always_comb begin
    for (int handle = 0; handle < HANDLES; handle++) begin
      free_vector[handle] = state_q[handle] == FREE;
      handle_bound[handle] = state_q[handle] == BOUND;
      waiting_vector[handle] = state_q[handle] == SWEEP_WAIT;
      sweeping_vector[handle] = (state_q[handle] == SWEEP_WAIT) | (state_q[handle] == SWEEPING);
    end
  end

  always_comb begin
    free_candidates = free_vector;
    if (write_valid & write_bound) begin
      free_candidates[pool_handle] = 1'b0;
    end
  end

  assign sweep_work = |waiting_vector;
  assign sweep_waiting = |sweeping_vector;

  // Retired handles are checked one a cycle, round the pool.
  assign query_handle = scan_q;
  assign stage_holds = (stage_valid[0] & (stage_handle[0] == scan_q))
                     | (stage_valid[1] & (stage_handle[1] == scan_q))
                     | (stage_valid[2] & (stage_handle[2] == scan_q));
  // The query over the request table is registered before it is used. A
  // handle counts as drained only if it was already retiring when it was
  // queried, because no request or lookup can take a retiring handle, so
  // nothing can join it in the cycle between query and use.
  always_ff @(posedge clk) begin
    if (rst) begin
      checked_q <= '0;
      retiring_seen_q <= 1'b0;
      busy_seen_q <= 1'b1;
    end else begin
      checked_q <= scan_q;
      retiring_seen_q <= state_q[scan_q] == RETIRING;
      busy_seen_q <= query_busy | stage_holds;
    end
  end

  assign drained = retiring_seen_q & (state_q[checked_q] == RETIRING) & !busy_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int handle = 0; handle < HANDLES; handle++) begin
        state_q[handle] <= FREE;
      end
      scan_q <= '0;
      pool_handle <= '0;
      pool_empty <= 1'b0;
    end else begin
      scan_q <= scan_q + 1'b1;
      for (int handle = 0; handle < HANDLES; handle++) begin
        if (pass_start & (state_q[handle] == SWEEP_WAIT)) begin
          state_q[handle] <= SWEEPING;
        end
        if (pass_end & (state_q[handle] == SWEEPING)) begin
          state_q[handle] <= FREE;
        end
      end
      if (drained) begin
        state_q[checked_q] <= SWEEP_WAIT;
      end
      if (retire_valid) begin
        state_q[retire_handle] <= RETIRING;
      end
      if (write_valid & write_bound) begin
        state_q[pool_handle] <= BOUND;
      end
      pool_empty <= !(|free_candidates);
      pool_handle <= '0;
      for (int handle = HANDLES - 1; handle >= 0; handle--) begin
        if (free_candidates[handle]) begin
          pool_handle <= HANDLE_W'(handle);
        end
      end
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst) (write_valid & write_bound) |-> (!pool_empty & free_vector[pool_handle]));
  assert property (@(posedge clk) disable iff (rst) write_valid |-> (cfg_read_valid & (cfg_read_index == write_index)));
  assert property (@(posedge clk) disable iff (rst) retire_valid |-> (state_q[retire_handle] == BOUND));
  assert property (@(posedge clk) disable iff (rst) !(pass_start & pass_end));

endmodule
