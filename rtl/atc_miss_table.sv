// Outstanding-request table, in-flight page CAM, requests and completions
//
// Each of the 128 entries keeps its status in flops (state, outcome, 7-bit
// generation, the queue position of its last waiter, handle, TDI, owner and
// age), and its page, IDE stream and owner's ID and access in the register
// file. An entry is in flight from allocation until it resolves, and stays
// resolved until its last waiter leaves the replay queue. Every resolution
// advances the generation, so a completion for a discarded, timed-out or
// reused entry fails the tag check.
// Purges, rebindings and invalidations discard the matching entries in one
// cycle. One completion at a time is checked and, when accepted, filled
// through a read slot and a write slot, and the write slot answers the lookup
// that allocated the entry.
module atc_miss_table
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 power_on_rst,
  input  logic                 dev_rst,

  // Misses from S4
  output logic                 alloc_ready,
  output logic [OST_INDEX_W-1:0] alloc_index,
  input  logic                 alloc_valid,
  input  logic                 alloc_deferred,
  input  logic [HANDLE_W-1:0]  alloc_handle,
  input  logic [TDI_W-1:0]     alloc_tdi,
  input  logic                 alloc_port,
  input  logic                 alloc_live,
  input  logic [VPAGE_W-1:0]   alloc_page,
  input  logic [STREAM_W-1:0]  alloc_stream,
  input  logic [LKP_ID_W-1:0]  alloc_id,
  input  logic [2:0]           alloc_access,
  input  logic                 join_valid,
  input  logic [OST_INDEX_W-1:0] join_index,
  input  logic [5:0]           enqueue_position,

  // In-flight page CAM, searched in S3
  input  logic [HANDLE_W-1:0]  cam_key_handle,
  input  logic [VPAGE_W-1:0]   cam_key_page,
  output logic                 cam_hit,
  output logic [OST_INDEX_W-1:0] cam_index,
  output logic                 untracked_hit,

  // Replay queue head
  input  logic [OST_INDEX_W-1:0] head_index,
  output logic                 head_resolved,
  output logic                 head_replay,
  output logic [2:0]           head_status,
  output logic                 head_answered,
  output logic [HANDLE_W-1:0]  head_handle,
  output logic [TDI_W-1:0]     head_tdi,
  input  logic                 pop_valid,
  input  logic [OST_INDEX_W-1:0] pop_index,
  input  logic                 pop_answered,
  input  logic [5:0]           pop_position,

  // Discards
  input  logic                 kill_tdi_valid,
  input  logic [TDI_W-1:0]     kill_tdi,
  input  logic                 kill_handle_valid,
  input  logic                 kill_handle_retire,
  input  logic [HANDLE_W-1:0]  kill_handle,

  // Handle retirement waits until no entry holds the handle
  input  logic [HANDLE_W-1:0]  query_handle,
  output logic                 query_busy,

  // TDI state
  input  logic [TDIS-1:0]      tdi_run,
  input  logic [EPOCH_W-1:0]   tdi_epoch [TDIS],

  // Completion timeout register
  input  logic                 timeout_write,
  input  logic [15:0]          timeout_write_value,
  output logic [15:0]          timeout_value,

  // Translation Requests
  output logic                 tr_valid,
  input  logic                 tr_ready,
  output logic [TAG_W-1:0]     tr_tag,
  output logic [PASID_W-1:0]   tr_pasid,
  output logic [FUNC_W-1:0]    tr_func,
  output logic [VPAGE_W-1:0]   tr_page,
  output logic [STREAM_W-1:0]  tr_stream,
  output logic                 binding_read_valid,
  output logic [HANDLE_W-1:0]  binding_read_handle,
  input  logic                 binding_read_grant,
  input  logic [PASID_W-1:0]   binding_read_pasid,
  input  logic [FUNC_W-1:0]    binding_read_func,

  // Translation Completions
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

  // Register file
  output logic                 ost_read_enable,
  output logic [OST_INDEX_W-1:0] ost_read_address,
  input  logic [63:0]          ost_read_data,
  output logic                 ost_write_enable,
  output logic [OST_INDEX_W-1:0] ost_write_address,
  output logic [63:0]          ost_write_data,

  // Fill slots
  output logic                 fill_read_valid,
  input  logic                 grant_fill_read,
  output logic                 fill_write_valid,
  output logic                 fill_write_answer,
  output logic                 fill_write_port,
  input  logic                 grant_fill_write,
  output logic [SET_W-1:0]     fill_set,
  output logic [WAYS-1:0]      fill_write_way,
  output logic [WAYS-1:0]      fill_clear_ways,
  output logic [63:0]          fill_tag,
  output logic [HANDLE_W-1:0]  fill_handle,
  output logic [TDI_W-1:0]     fill_tdi,
  output logic [VPAGE_W-1:0]   fill_page,
  output logic [VPAGE_W-1:0]   fill_mask,
  output logic [PPAGE_W-1:0]   fill_translation,
  output logic [LKP_ID_W-1:0]  fill_rsp_id,
  output logic [PPAGE_W-1:0]   fill_rsp_page,
  output logic [2:0]           fill_rsp_status,
  input  logic                 fill_decision_valid,
  input  logic [WAYS-1:0]      fill_decision_way,
  input  logic [WAYS-1:0]      fill_decision_clear,
  input  logic                 fill_set_busy,

  // Invalidation
  input  logic                 inv_marking,
  input  logic [VPAGE_W-1:0]   inv_page,
  input  logic [VPAGE_W-1:0]   inv_mask,
  input  logic                 inv_high_ok,
  output logic                 fill_busy,
  output logic                 fill_finish,
  output logic                 large_fill,

  output logic                 room,
  output logic                 drop_event
);

  // Entry states
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] UNSENT = 3'd1;
  localparam logic [2:0] SENT = 3'd2;
  localparam logic [2:0] ACCEPTED = 3'd3;
  localparam logic [2:0] RESOLVED = 3'd4;
  localparam logic [2:0] LAGGING = 3'd5;

  // A resolved entry's outcome is the status its waiters are answered with,
  // and STATUS_OK means that they replay through the pipeline instead.
  localparam logic [2:0] REPLAY = STATUS_OK;

  // Register file word
  localparam int WORD_PAGE = 0;
  localparam int WORD_STREAM = 45;
  localparam int WORD_ID = 53;
  localparam int WORD_ACCESS = 61;

  // Lookups that may still miss once a port stops accepting: two ports of
  // port register and skid buffer, S2 to S4, and the port ready delay.
  localparam int RESERVE = 16;

  logic [2:0]             state_q [OST_ENTRIES];
  logic [2:0]             outcome_q [OST_ENTRIES];
  logic [GEN_W-1:0]       gen_q [OST_ENTRIES];
  logic [OST_ENTRIES-1:0] waiting_q;
  logic [5:0]             last_q [OST_ENTRIES];
  logic [HANDLE_W-1:0]    handle_q [OST_ENTRIES];
  logic [TDI_W-1:0]       tdi_q [OST_ENTRIES];
  logic                   owner_port_q [OST_ENTRIES];
  logic                   owner_live_q [OST_ENTRIES];
  logic                   owner_answered_q [OST_ENTRIES];
  logic [1:0]             age_q [OST_ENTRIES];

  logic [OST_ENTRIES-1:0] free_vector;
  logic [OST_ENTRIES-1:0] unsent_vector;
  logic [OST_ENTRIES-1:0] in_flight;
  logic [OST_ENTRIES-1:0] sent_vector;
  logic [OST_ENTRIES-1:0] resolved_vector;
  logic [OST_ENTRIES-1:0] lagging_vector;
  logic [OST_ENTRIES-1:0] busy_vector;

  always_comb begin
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      free_vector[entry] = (state_q[entry] == FREE) | (state_q[entry] == LAGGING);
      unsent_vector[entry] = state_q[entry] == UNSENT;
      sent_vector[entry] = state_q[entry] == SENT;
      resolved_vector[entry] = state_q[entry] == RESOLVED;
      lagging_vector[entry] = state_q[entry] == LAGGING;
      in_flight[entry] = (state_q[entry] == UNSENT) | (state_q[entry] == SENT) | (state_q[entry] == ACCEPTED);
      busy_vector[entry] = !free_vector[entry] & (handle_q[entry] == query_handle);
    end
  end

  assign query_busy = |busy_vector;

  // Lowest set bit, isolated with a carry and then encoded, which keeps the
  // depth logarithmic.
  function automatic logic [OST_INDEX_W-1:0] first_one (input logic [OST_ENTRIES-1:0] vector);
    logic [OST_ENTRIES-1:0] lowest;
    lowest = vector & (~vector + 1'b1);
    first_one = '0;
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      if (lowest[entry]) begin
        first_one = first_one | OST_INDEX_W'(entry);
      end
    end
  endfunction

  // Single-entry events of the completion path
  logic                   resolve_valid;
  logic [OST_INDEX_W-1:0] resolve_index;
  logic [2:0]             resolve_outcome;
  logic                   resolve_answered;
  logic                   accept_valid;
  logic                   tr_sent;
  logic [OST_INDEX_W-1:0] tr_index_q;

  // Completion timeout
  logic [15:0]            timeout_q;
  logic [5:0]             prescale_q;
  logic [15:0]            units_q;
  logic [15:0]            limit;
  logic                   tick;

  assign limit = (timeout_q == 16'd0) ? 16'd1 : timeout_q;
  assign tick = (prescale_q == 6'd63) & (units_q + 16'd1 >= limit);
  assign timeout_value = timeout_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_q <= 16'h1000;
      prescale_q <= '0;
      units_q <= '0;
    end else begin
      if (timeout_write) begin
        timeout_q <= timeout_write_value;
      end
      prescale_q <= prescale_q + 6'd1;
      if (prescale_q == 6'd63) begin
        units_q <= tick ? 16'd0 : units_q + 16'd1;
      end
    end
  end

  // Entry status
  logic [OST_INDEX_W-1:0] free_index_q;
  logic                   free_any_q;
  logic [7:0]             free_count_q;
  logic                   freed;

  // Generations
  // The tag carries an entry's count plus a base that a core reset advances,
  // so that a completion of a request sent before the reset fails the tag
  // check. A retirement leaves the entry LAGGING, and its count catches up
  // by one when the entry is next allocated, so one shared incrementer serves
  // all 128 entries. A core reset keeps the lag.
  logic                   reset_seen_q;
  logic [GEN_W-1:0]       gen_base_q;
  logic [GEN_W-1:0]       alloc_gen;
  logic                   alloc_lagging;
  logic                   pop_last;

  always_ff @(posedge clk) begin
    reset_seen_q <= rst;
    if (rst & power_on_rst) begin
      gen_base_q <= '0;
    end else if (rst & !reset_seen_q) begin
      gen_base_q <= gen_base_q + 1'b1;
    end
  end

  assign alloc_gen = gen_q[alloc_index] + 1'b1;
  assign alloc_lagging = lagging_vector[alloc_index];

  // Waiters leave in queue order, so the entry is left without waiters when
  // the queue position of its last joined waiter pops.
  assign pop_last = pop_valid & (last_q[pop_index] == pop_position);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      logic flight;
      logic kill_by_tdi;
      logic kill_by_handle;
      logic single;
      flight = in_flight[entry];
      kill_by_tdi = kill_tdi_valid & (tdi_q[entry] == kill_tdi) & flight;
      kill_by_handle = kill_handle_valid & (handle_q[entry] == kill_handle)
                     & (kill_handle_retire ? flight : ((state_q[entry] == UNSENT) | (state_q[entry] == SENT)));
      single = resolve_valid & (resolve_index == OST_INDEX_W'(entry)) & flight;
      if (rst) begin
        if (power_on_rst) begin
          state_q[entry] <= FREE;
          gen_q[entry] <= '0;
        end else if ((state_q[entry] != RESOLVED) & (state_q[entry] != LAGGING)) begin
          state_q[entry] <= FREE;
        end else begin
          state_q[entry] <= LAGGING;
        end
        waiting_q[entry] <= 1'b0;
        owner_answered_q[entry] <= 1'b0;
        owner_live_q[entry] <= 1'b0;
      end else if (alloc_valid & (alloc_index == OST_INDEX_W'(entry))) begin
        state_q[entry] <= alloc_deferred ? RESOLVED : UNSENT;
        outcome_q[entry] <= REPLAY;
        if (alloc_lagging) begin
          gen_q[entry] <= alloc_gen;
        end
        waiting_q[entry] <= 1'b1;
        last_q[entry] <= enqueue_position;
        handle_q[entry] <= alloc_handle;
        tdi_q[entry] <= alloc_tdi;
        owner_port_q[entry] <= alloc_port;
        owner_live_q[entry] <= alloc_live;
        owner_answered_q[entry] <= 1'b0;
        age_q[entry] <= 2'd0;
      end else begin
        if (kill_by_tdi | kill_by_handle | single) begin
          state_q[entry] <= RESOLVED;
          if (kill_by_tdi) begin
            outcome_q[entry] <= STATUS_NOT_RUN;
          end else if (kill_by_handle) begin
            outcome_q[entry] <= kill_handle_retire ? STATUS_REBOUND : REPLAY;
          end else begin
            outcome_q[entry] <= resolve_outcome;
          end
          if (single & !kill_by_tdi & !kill_by_handle & resolve_answered) begin
            owner_answered_q[entry] <= 1'b1;
          end
        end else if (accept_valid & (resolve_index == OST_INDEX_W'(entry)) & (state_q[entry] == SENT)) begin
          state_q[entry] <= ACCEPTED;
        end else if (tick & (age_q[entry] == 2'd1) & ((state_q[entry] == UNSENT) | (state_q[entry] == SENT))) begin
          state_q[entry] <= RESOLVED;
          outcome_q[entry] <= STATUS_TIMEOUT;
        end else if (tr_sent & (tr_index_q == OST_INDEX_W'(entry)) & (state_q[entry] == UNSENT)) begin
          state_q[entry] <= SENT;
        end else if ((state_q[entry] == RESOLVED) & !waiting_q[entry]) begin
          state_q[entry] <= LAGGING;
        end
        if (tick & ((state_q[entry] == UNSENT) | (state_q[entry] == SENT)) & (age_q[entry] != 2'd2)) begin
          age_q[entry] <= age_q[entry] + 2'd1;
        end
        if (join_valid & (join_index == OST_INDEX_W'(entry))) begin
          waiting_q[entry] <= 1'b1;
          last_q[entry] <= enqueue_position;
        end else if (pop_last & (pop_index == OST_INDEX_W'(entry))) begin
          waiting_q[entry] <= 1'b0;
        end
        if (pop_valid & pop_answered & (pop_index == OST_INDEX_W'(entry))) begin
          owner_answered_q[entry] <= 1'b0;
        end
        if (dev_rst) begin
          owner_live_q[entry] <= 1'b0;
        end
      end
    end
  end

  // Entries free up at most one a cycle, because a resolved entry holds at
  // least its owner as a waiter and waiters leave one at a time.
  logic [OST_ENTRIES-1:0] freeing;

  always_comb begin
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      freeing[entry] = (state_q[entry] == RESOLVED) & !waiting_q[entry];
    end
  end

  assign freed = |freeing;

  // Entries are allocated round-robin, the next free one after the last
  // allocated, so that an index comes round only after 128 allocations and a
  // tag only after 16,384. The next free entry is found for both outcomes of
  // this cycle's S4, so that the late allocate decision only picks between
  // two registers' inputs. Each search runs over the entries above the
  // starting point and then over all of them, as one 256-bit lowest-one
  // search, and both starting points come straight from registers.
  logic [OST_ENTRIES-1:0] free_others;
  logic [OST_INDEX_W-1:0] last_alloc_q;
  logic [OST_ENTRIES-1:0] above_next;
  logic [OST_ENTRIES-1:0] above_last;

  function automatic logic [OST_INDEX_W-1:0] first_after (input logic [OST_ENTRIES-1:0] vector,
                                                          input logic [OST_ENTRIES-1:0] above);
    logic [2*OST_ENTRIES-1:0] both;
    logic [2*OST_ENTRIES-1:0] lowest;
    both = {vector, vector & above};
    lowest = both & (~both + 1'b1);
    first_after = '0;
    for (int entry = 0; entry < 2 * OST_ENTRIES; entry++) begin
      if (lowest[entry]) begin
        first_after = first_after | OST_INDEX_W'(entry);
      end
    end
  endfunction

  always_comb begin
    free_others = free_vector;
    free_others[free_index_q] = 1'b0;
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      above_next[entry] = OST_INDEX_W'(entry) > free_index_q;
      above_last[entry] = OST_INDEX_W'(entry) > last_alloc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_index_q <= '0;
      free_any_q <= 1'b1;
      free_count_q <= 8'd128;
      room <= 1'b0;
      last_alloc_q <= '1;
    end else begin
      free_index_q <= alloc_valid ? first_after(free_others, above_next) : first_after(free_vector, above_last);
      free_any_q <= alloc_valid ? (|free_others) : (|free_vector);
      free_count_q <= free_count_q + {7'd0, freed} - {7'd0, alloc_valid};
      room <= free_count_q >= 8'(RESERVE + 1);
      if (alloc_valid) begin
        last_alloc_q <= alloc_index;
      end
    end
  end

  assign alloc_ready = free_any_q;
  assign alloc_index = free_index_q;

  // Register file writes at allocation
  assign ost_write_enable = alloc_valid;
  assign ost_write_address = alloc_index;
  assign ost_write_data = {alloc_access, alloc_id, alloc_stream, alloc_page};

  // Replay queue head
  assign head_resolved = resolved_vector[head_index];
  assign head_status = outcome_q[head_index];
  assign head_replay = head_status == REPLAY;
  assign head_answered = owner_answered_q[head_index];
  assign head_handle = handle_q[head_index];
  assign head_tdi = tdi_q[head_index];

  // In-flight page CAM. An entry drops out in the cycle after its request
  // leaves flight; a lookup that joins in that cycle finds the request
  // resolved and follows its outcome.
  logic [CAM_ENTRIES-1:0] cam_valid_q;
  logic [HANDLE_W-1:0]    cam_handle_q [CAM_ENTRIES];
  logic [VPAGE_W-1:0]     cam_page_q [CAM_ENTRIES];
  logic [OST_INDEX_W-1:0] cam_entry_q [CAM_ENTRIES];
  logic [CAM_ENTRIES-1:0] cam_live;
  logic [CAM_ENTRIES-1:0] cam_match;
  logic [CAM_ENTRIES-1:0] cam_free;
  logic [3:0]             cam_slot_q;
  logic                   cam_slot_any_q;

  // Requests allocated while every place of the table was taken are marked
  // untracked, with four bits of their page. A miss whose handle and page bits
  // match an untracked request in flight may be a second miss on its page, so
  // S4 defers it: its entry resolves at once without a request, and the
  // lookup replays from the queue as a fresh miss.
  logic [OST_ENTRIES-1:0] untracked_q;
  logic [3:0]             hint_q [OST_ENTRIES];
  logic [OST_ENTRIES-1:0] untracked_match;

  always_comb begin
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      untracked_match[entry] = in_flight[entry] & untracked_q[entry] & (handle_q[entry] == cam_key_handle)
                             & (hint_q[entry] == cam_key_page[3:0]);
    end
  end

  assign untracked_hit = |untracked_match;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      untracked_q[alloc_index] <= !cam_slot_any_q;
      hint_q[alloc_index] <= alloc_page[3:0];
    end
  end

  always_comb begin
    cam_hit = 1'b0;
    cam_index = '0;
    for (int slot = 0; slot < CAM_ENTRIES; slot++) begin
      cam_live[slot] = cam_valid_q[slot] & in_flight[cam_entry_q[slot]];
      cam_match[slot] = cam_valid_q[slot] & (cam_handle_q[slot] == cam_key_handle) & (cam_page_q[slot] == cam_key_page);
      if (cam_match[slot]) begin
        cam_hit = 1'b1;
        cam_index = cam_index | cam_entry_q[slot];
      end
    end
  end

  logic [CAM_ENTRIES-1:0] cam_free_others;
  logic [3:0]             cam_first;
  logic [3:0]             cam_first_other;

  always_comb begin
    cam_free = ~cam_live;
    cam_free_others = cam_free;
    cam_free_others[cam_slot_q] = 1'b0;
    cam_first = '0;
    cam_first_other = '0;
    for (int slot = CAM_ENTRIES - 1; slot >= 0; slot--) begin
      if (cam_free[slot]) begin
        cam_first = 4'(slot);
      end
      if (cam_free_others[slot]) begin
        cam_first_other = 4'(slot);
      end
    end
  end

  // Deferred misses send no request and take no place.
  logic cam_insert;

  assign cam_insert = alloc_valid & !alloc_deferred & cam_slot_any_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cam_valid_q <= '0;
      cam_slot_q <= '0;
      cam_slot_any_q <= 1'b1;
    end else begin
      cam_valid_q <= cam_live;
      if (cam_insert) begin
        cam_valid_q[cam_slot_q] <= 1'b1;
      end
      if (cam_insert) begin
        cam_slot_any_q <= |cam_free_others;
        cam_slot_q <= cam_first_other;
      end else begin
        cam_slot_any_q <= |cam_free;
        cam_slot_q <= cam_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cam_insert) begin
      cam_handle_q[cam_slot_q] <= alloc_handle;
      cam_page_q[cam_slot_q] <= alloc_page;
      cam_entry_q[cam_slot_q] <= alloc_index;
    end
  end

  // Translation Requests, searched round-robin from the last one sent
  typedef enum logic [1:0] {
    TR_IDLE,
    TR_READ,
    TR_BIND,
    TR_OFFER
  } tr_state_t;

  tr_state_t              tr_state_q;
  logic [OST_INDEX_W-1:0] tr_last_q;
  logic [OST_ENTRIES-1:0] tr_after_last;
  logic [OST_INDEX_W-1:0] tr_pick;
  logic                   tr_live;
  logic                   completion_reads;

  always_comb begin
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      tr_after_last[entry] = unsent_vector[entry] & (OST_INDEX_W'(entry) > tr_last_q);
    end
  end

  assign tr_pick = (|tr_after_last) ? first_one(tr_after_last) : first_one(unsent_vector);
  assign tr_live = unsent_vector[tr_index_q];
  assign tr_valid = (tr_state_q == TR_OFFER) & tr_live;
  assign tr_sent = tr_valid & tr_ready;
  assign binding_read_valid = (tr_state_q == TR_BIND) & tr_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_state_q <= TR_IDLE;
      tr_last_q <= '0;
      tr_index_q <= '0;
    end else begin
      case (tr_state_q)
        TR_IDLE: begin
          if ((|unsent_vector) & !completion_reads) begin
            tr_index_q <= tr_pick;
            tr_state_q <= TR_READ;
          end
        end
        TR_READ: begin
          tr_state_q <= tr_live ? TR_BIND : TR_IDLE;
        end
        TR_BIND: begin
          if (!tr_live) begin
            tr_state_q <= TR_IDLE;
          end else if (binding_read_grant) begin
            tr_state_q <= TR_OFFER;
          end
        end
        default: begin
          if (!tr_live | tr_ready) begin
            tr_state_q <= TR_IDLE;
            tr_last_q <= tr_index_q;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tr_state_q == TR_READ) begin
      tr_page <= ost_read_data[WORD_PAGE +: VPAGE_W];
      tr_stream <= ost_read_data[WORD_STREAM +: STREAM_W];
      tr_tag <= {gen_q[tr_index_q] + gen_base_q, tr_index_q};
      binding_read_handle <= handle_q[tr_index_q];
    end
    if ((tr_state_q == TR_BIND) & binding_read_grant) begin
      tr_pasid <= binding_read_pasid;
      tr_func <= binding_read_func;
    end
  end

  // Completions and fills
  typedef enum logic [2:0] {
    C_IDLE,
    C_CHECK,
    C_READ,
    C_PREPARE,
    C_FILL_READ,
    C_FILL_WAIT,
    C_FILL_WRITE,
    C_ANSWER
  } c_state_t;

  c_state_t               c_state_q;
  logic [OST_INDEX_W-1:0] c_index_q;
  logic [GEN_W-1:0]       c_gen_q;
  logic [2:0]             c_status_q;
  logic [3:0]             c_perms_q;
  logic                   c_size_bit_q;
  logic [PPAGE_W-1:0]     c_addr_q;
  logic [STREAM_W-1:0]    c_stream_q;
  logic [2:0]             c_substream_q;
  logic                   c_t_q;
  logic                   c_integrity_q;
  logic [HANDLE_W-1:0]    c_handle_q;
  logic [TDI_W-1:0]       c_tdi_q;
  logic                   c_owner_port_q;
  logic [VPAGE_W-1:0]     c_page_q;
  logic [LKP_ID_W-1:0]    c_owner_id_q;
  logic [2:0]             c_owner_access_q;
  logic                   c_dead_q;
  logic [1:0]             c_size_q;
  logic [1:0]             c_count_q;
  logic [WAYS-1:0]        c_way_q;
  logic [WAYS-1:0]        c_clear_q;
  logic [VPAGE_W-1:0]     c_mask_q;
  logic [PPAGE_W-1:0]     c_translation_q;
  logic [PPAGE_W-1:0]     c_rsp_page_q;
  logic [2:0]             c_rsp_status_q;

  logic                   entry_matches;
  logic                   accepted;
  logic [VPAGE_W-1:0]     current_mask;
  logic                   kill_now;
  logic                   inv_drop_now;
  logic                   stream_ok;
  logic                   run_ok;
  logic [PPAGE_W-1:0]     page_mask;
  logic [PPAGE_W-1:0]     held_mask;
  logic [PPAGE_W-1:0]     requested;
  logic [1:0]             held_size;
  logic                   owner_permitted;

  assign tc_ready = c_state_q == C_IDLE;
  assign entry_matches = sent_vector[c_index_q] & (gen_q[c_index_q] + gen_base_q == c_gen_q);
  assign accepted = (c_state_q == C_PREPARE) | (c_state_q == C_FILL_READ) | (c_state_q == C_FILL_WAIT) | (c_state_q == C_FILL_WRITE);
  assign current_mask = (c_state_q == C_PREPARE) ? held_mask[VPAGE_W-1:0] : c_mask_q;

  // Discards that reach the entry in this cycle. The handle and TDI are
  // loaded at the end of C_CHECK, so these hold from C_READ on.
  assign kill_now = (kill_tdi_valid & (kill_tdi == c_tdi_q))
                  | (kill_handle_valid & (kill_handle == c_handle_q) & (kill_handle_retire | (c_state_q == C_READ)));
  assign inv_drop_now = accepted & kill_handle_valid & !kill_handle_retire & (kill_handle == c_handle_q)
                      & inv_high_ok & (((c_page_q ^ inv_page) & ~(current_mask | inv_mask)) == '0);
  assign stream_ok = (ost_read_data[WORD_STREAM +: STREAM_W] == c_stream_q) & (c_substream_q == SUBSTREAM_COMPLETION)
                   & c_t_q & c_integrity_q;
  assign run_ok = tdi_run[c_tdi_q] & !(kill_tdi_valid & (kill_tdi == c_tdi_q));
  assign completion_reads = c_state_q == C_CHECK;

  assign ost_read_enable = completion_reads | ((tr_state_q == TR_IDLE) & (|unsent_vector));
  assign ost_read_address = completion_reads ? c_index_q : tr_pick;

  // ATS page size: with S set, the ones from bit 12 up and the zero above them
  // are the offset within the page.
  assign page_mask = c_size_bit_q ? (c_addr_q ^ (c_addr_q + 1'b1)) : '0;
  assign requested = {{(PPAGE_W - VPAGE_W){1'b0}}, c_page_q};

  always_comb begin
    held_size = SIZE_4K;
    held_mask = '0;
    if (page_mask[17]) begin
      held_size = SIZE_1G;
      held_mask[17:0] = '1;
    end else if (page_mask[8]) begin
      held_size = SIZE_2M;
      held_mask[8:0] = '1;
    end
  end

  assign owner_permitted = (c_owner_access_q[ACCESS_WRITE] ? c_perms_q[PERM_WRITE] : c_perms_q[PERM_READ])
                         & (!c_owner_access_q[ACCESS_EXEC] | c_perms_q[PERM_EXEC])
                         & (!c_owner_access_q[ACCESS_PRIV] | c_perms_q[PERM_PRIV]);

  always_comb begin
    resolve_valid = 1'b0;
    resolve_outcome = REPLAY;
    resolve_answered = 1'b0;
    accept_valid = 1'b0;
    drop_event = 1'b0;
    case (c_state_q)
      C_CHECK: begin
        drop_event = !entry_matches;
      end
      C_READ: begin
        if (!entry_matches | kill_now) begin
          drop_event = 1'b1;
        end else if (!stream_ok | (c_status_q != CPL_SUCCESS)) begin
          resolve_valid = 1'b1;
          resolve_outcome = STATUS_COMPLETION_ERROR;
        end else if (!run_ok) begin
          resolve_valid = 1'b1;
          resolve_outcome = STATUS_NOT_RUN;
        end else if (!c_perms_q[PERM_READ] & !c_perms_q[PERM_WRITE]) begin
          resolve_valid = 1'b1;
          resolve_outcome = STATUS_NO_PERMISSION;
        end else begin
          accept_valid = 1'b1;
        end
      end
      C_PREPARE, C_FILL_READ, C_FILL_WAIT, C_FILL_WRITE: begin
        if (!c_dead_q & inv_drop_now) begin
          resolve_valid = 1'b1;
          resolve_outcome = REPLAY;
        end else if ((c_state_q == C_FILL_WRITE) & grant_fill_write) begin
          resolve_valid = 1'b1;
          resolve_outcome = REPLAY;
          resolve_answered = fill_write_answer;
        end
      end
      default: begin
      end
    endcase
  end

  assign resolve_index = c_index_q;

  // The write slot goes ahead only while the entry is still accepted, its
  // TDI in RUN and its handle bound, none of which may change in this cycle.
  assign fill_read_valid = (c_state_q == C_FILL_READ) & !c_dead_q;
  assign fill_write_valid = (c_state_q == C_FILL_WRITE) & !c_dead_q & !kill_now & run_ok & !inv_marking & !fill_set_busy;
  assign fill_write_answer = owner_live_q[c_index_q];
  assign fill_write_port = c_owner_port_q;
  assign fill_set = c_page_q[SET_W-1:0];
  assign fill_write_way = c_way_q;
  assign fill_clear_ways = c_clear_q;
  assign fill_tag = {5'd0, c_perms_q, c_size_q, tdi_epoch[c_tdi_q], c_tdi_q, c_handle_q, c_page_q[VPAGE_W-1:SET_W], 1'b1};
  assign fill_handle = c_handle_q;
  assign fill_tdi = c_tdi_q;
  assign fill_page = c_page_q;
  assign fill_mask = c_mask_q;
  assign fill_translation = c_translation_q;
  assign fill_rsp_id = c_owner_id_q;
  assign fill_rsp_page = c_rsp_page_q;
  assign fill_rsp_status = c_rsp_status_q;
  assign fill_busy = c_state_q != C_IDLE;
  assign large_fill = grant_fill_write & (c_size_q != SIZE_4K);

  always_ff @(posedge clk) begin
    if (rst) begin
      c_state_q <= C_IDLE;
      c_dead_q <= 1'b0;
      c_count_q <= '0;
      fill_finish <= 1'b0;
    end else begin
      fill_finish <= 1'b0;
      if (!accepted) begin
        c_dead_q <= 1'b0;
      end else if (kill_now | inv_drop_now) begin
        c_dead_q <= 1'b1;
      end
      case (c_state_q)
        C_IDLE: begin
          if (tc_valid) begin
            c_state_q <= C_CHECK;
          end
        end
        C_CHECK: begin
          if (!entry_matches) begin
            c_state_q <= C_IDLE;
            fill_finish <= 1'b1;
          end else begin
            c_state_q <= C_READ;
          end
        end
        C_READ: begin
          if (accept_valid) begin
            c_state_q <= C_PREPARE;
          end else begin
            c_state_q <= C_IDLE;
            fill_finish <= 1'b1;
          end
        end
        C_PREPARE: begin
          c_state_q <= C_FILL_READ;
        end
        C_FILL_READ: begin
          if (c_dead_q) begin
            c_state_q <= C_IDLE;
            fill_finish <= 1'b1;
          end else if (grant_fill_read) begin
            c_state_q <= C_FILL_WAIT;
          end
        end
        C_FILL_WAIT: begin
          if (fill_decision_valid) begin
            c_state_q <= C_FILL_WRITE;
          end
        end
        C_FILL_WRITE: begin
          if (c_dead_q | inv_drop_now) begin
            c_state_q <= C_IDLE;
            fill_finish <= 1'b1;
          end else if (grant_fill_write) begin
            c_state_q <= C_ANSWER;
            c_count_q <= 2'd2;
          end
        end
        default: begin
          c_count_q <= c_count_q - 2'd1;
          if (c_count_q == 2'd0) begin
            c_state_q <= C_IDLE;
            fill_finish <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (c_state_q)
      C_IDLE: begin
        c_index_q <= tc_tag[OST_INDEX_W-1:0];
        c_gen_q <= tc_tag[TAG_W-1:OST_INDEX_W];
        c_status_q <= tc_status;
        c_perms_q <= tc_perms;
        c_size_bit_q <= tc_size_bit;
        c_addr_q <= tc_addr;
        c_stream_q <= tc_stream;
        c_substream_q <= tc_substream;
        c_t_q <= tc_t;
        c_integrity_q <= tc_integrity_ok;
        c_mask_q <= '0;
      end
      C_CHECK: begin
        c_handle_q <= handle_q[c_index_q];
        c_tdi_q <= tdi_q[c_index_q];
        c_owner_port_q <= owner_port_q[c_index_q];
      end
      C_READ: begin
        c_page_q <= ost_read_data[WORD_PAGE +: VPAGE_W];
        c_owner_id_q <= ost_read_data[WORD_ID +: LKP_ID_W];
        c_owner_access_q <= ost_read_data[WORD_ACCESS +: 3];
      end
      C_PREPARE: begin
        c_size_q <= held_size;
        c_mask_q <= held_mask[VPAGE_W-1:0];
        c_translation_q <= ((c_addr_q & ~page_mask) | (requested & page_mask)) & ~held_mask;
        c_rsp_page_q <= owner_permitted ? ((c_addr_q & ~page_mask) | (requested & page_mask)) : '0;
        c_rsp_status_q <= owner_permitted ? STATUS_OK : STATUS_NO_PERMISSION;
      end
      C_FILL_WAIT: begin
        c_way_q <= fill_decision_way;
        c_clear_q <= fill_decision_clear;
      end
      default: begin
      end
    endcase
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst) alloc_valid |-> free_vector[alloc_index]);
  assert property (@(posedge clk) disable iff (rst) $onehot0(freeing));
  assert property (@(posedge clk) disable iff (rst) $onehot0(cam_match));
  assert property (@(posedge clk) disable iff (rst) (alloc_valid & !alloc_deferred & cam_slot_any_q) |=> cam_valid_q[$past(cam_slot_q)]);
  assert property (@(posedge clk) disable iff (rst) join_valid |-> !free_vector[join_index]);
  assert property (@(posedge clk) disable iff (rst) pop_valid |-> waiting_q[pop_index]);
  assert property (@(posedge clk) disable iff (rst) (alloc_valid & !alloc_lagging) |-> (state_q[alloc_index] == FREE));
  assert property (@(posedge clk) disable iff (rst) (c_state_q == C_ANSWER) |-> (state_q[c_index_q] != ACCEPTED));
  assert property (@(posedge clk) disable iff (rst) (alloc_valid & free_vector[OST_INDEX_W'(alloc_index + 1'b1)]) |=> (alloc_index == $past(alloc_index) + 1'b1));

endmodule
