// Outstanding-request table, in-flight page table, requests and completions
//
// Each of the 128 entries keeps its status in flops (state, outcome, 7-bit
// generation, the queue position of its last waiter, handle, TDI, owner and
// timer), and its page, IDE stream and owner's ID and access in the register
// file. An entry is in flight from allocation until it resolves, and stays
// resolved until its last waiter leaves the replay queue; once its request
// has gone to the transmit queue it is then held until a completion with its
// tag has been checked, so that a late completion never passes the tag check
// of another request. A core reset keeps every entry held whose request left
// on the stream and whose completion has not been taken in. Completions are
// checked one at a time and handed to two
// fill contexts, each of which takes a read slot and a write slot, and the
// write slot answers the lookup that allocated the entry.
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

  // In-flight page table: page from S2, handle from S3
  input  logic [HANDLE_W-1:0]  cam_key_handle,
  input  logic [VPAGE_W-1:0]   cam_key_page,
  output logic                 cam_hit,
  output logic [OST_INDEX_W-1:0] cam_index,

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

  // Transfers on the TLP streams, one cycle late
  input  logic                 tx_request_valid,
  input  logic [OST_INDEX_W-1:0] tx_request_index,
  input  logic                 rx_completion_valid,
  input  logic [TAG_W-1:0]     rx_completion_tag,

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

  // Fill read slot: set in S1, reference in S3, decision in S4
  output logic                 fill_read_valid,
  input  logic                 grant_fill_read,
  output logic [SET_W-1:0]     fill_read_set,
  output logic [HANDLE_W-1:0]  fill_read_handle,
  output logic [VPAGE_W-1:0]   fill_page,
  output logic [VPAGE_W-1:0]   fill_mask,
  input  logic                 fill_decision_valid,
  input  logic [WAYS-1:0]      fill_decision_way,
  input  logic [WAYS-1:0]      fill_decision_clear,

  // Fill write slot: tag in S1, translation in S2, answer in S4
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
  output logic [WAYS-1:0]      fill_data_way,
  output logic [PPAGE_W-1:0]   fill_translation,
  output logic [LKP_ID_W-1:0]  fill_rsp_id,
  output logic [PPAGE_W-1:0]   fill_rsp_page,
  output logic [2:0]           fill_rsp_status,
  input  logic                 fill_set_busy,

  // Invalidation
  input  logic                 inv_marking,
  input  logic [VPAGE_W-1:0]   inv_page,
  input  logic [VPAGE_W-1:0]   inv_mask,
  input  logic                 inv_high_ok,
  output logic                 fill_owed,
  output logic                 large_fill,

  output logic [OST_INDEX_W:0] held_count,
  output logic                 drop_event
);

  // Entry states
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] UNSENT = 3'd1;
  localparam logic [2:0] SENT = 3'd2;
  localparam logic [2:0] ACCEPTED = 3'd3;
  localparam logic [2:0] RESOLVED = 3'd4;
  localparam logic [2:0] LAGGING = 3'd5;
  localparam logic [2:0] HELD = 3'd6;

  // A resolved entry's outcome is the status its waiters are answered with,
  // and STATUS_OK means that they replay through the pipeline instead.
  localparam logic [2:0] REPLAY = STATUS_OK;

  // Register file word
  localparam int WORD_PAGE = 0;
  localparam int WORD_STREAM = 45;
  localparam int WORD_ID = 53;
  localparam int WORD_ACCESS = 61;

  // Entry i and entry i + 64 share place i of the in-flight page table.
  localparam int PLACES = OST_ENTRIES / 2;
  localparam int PLACE_W = OST_INDEX_W - 1;

  // Resolutions in one cycle: the completion check and the two fill contexts
  localparam int RESOLVERS = 3;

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
  logic [OST_ENTRIES-1:0] transmitted_q;
  logic [OST_ENTRIES-1:0] received_q;
  logic [OST_ENTRIES-1:0] owed_q;

  logic [OST_ENTRIES-1:0] free_vector;
  logic [OST_ENTRIES-1:0] unsent_vector;
  logic [OST_ENTRIES-1:0] in_flight;
  logic [OST_ENTRIES-1:0] sent_vector;
  logic [OST_ENTRIES-1:0] resolved_vector;
  logic [OST_ENTRIES-1:0] lagging_vector;
  logic [OST_ENTRIES-1:0] held_vector;
  logic [OST_ENTRIES-1:0] timing_vector;
  logic [OST_ENTRIES-1:0] busy_vector;

  always_comb begin
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      free_vector[entry] = (state_q[entry] == FREE) | (state_q[entry] == LAGGING);
      unsent_vector[entry] = state_q[entry] == UNSENT;
      sent_vector[entry] = state_q[entry] == SENT;
      resolved_vector[entry] = state_q[entry] == RESOLVED;
      lagging_vector[entry] = state_q[entry] == LAGGING;
      held_vector[entry] = state_q[entry] == HELD;
      in_flight[entry] = (state_q[entry] == UNSENT) | (state_q[entry] == SENT) | (state_q[entry] == ACCEPTED);
      timing_vector[entry] = sent_vector[entry] & transmitted_q[entry] & !received_q[entry];
      busy_vector[entry] = !free_vector[entry] & !held_vector[entry] & (handle_q[entry] == query_handle);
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

  // Lowest set bit at or above the start, else the lowest overall, as one
  // search over the vector twice.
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

  // Single-entry events
  logic                   resolve_valid [RESOLVERS];
  logic [OST_INDEX_W-1:0] resolve_index [RESOLVERS];
  logic [2:0]             resolve_outcome [RESOLVERS];
  logic                   resolve_answered [RESOLVERS];
  logic                   accept_valid;
  logic                   release_valid;
  logic                   tr_sent;
  logic [OST_INDEX_W-1:0] tr_index_q;
  logic [OST_INDEX_W-1:0] c_index_q;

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

  // Core reset
  // A request that leaves on the edge that takes the reset is noted one
  // cycle later, and a completion taken on that edge two cycles later, so an
  // entry that owes a completion keeps owing it for the first two cycles of
  // the reset. From the third cycle on only an entry whose request left and
  // whose completion was not taken in still owes one, and it is held.
  logic                   reset_seen_q;
  logic                   reset_settled_q;
  logic                   pop_last;

  always_ff @(posedge clk) begin
    reset_seen_q <= rst;
    reset_settled_q <= rst & reset_seen_q;
  end

  // Completions seen on the receive stream stop their entry's timer and mark
  // the entry as received. A completion whose tag is not current for an entry
  // that owes one is left to the check, which drops it.
  // The match is registered before it reaches the entries, and is kept
  // through a core reset for the entries' reset decision.
  logic [OST_INDEX_W-1:0] rx_index_q;
  logic                   rx_current_q;
  logic                   rx_current;

  always_ff @(posedge clk) begin
    rx_current_q <= rx_completion_valid & owed_q[rx_completion_tag[OST_INDEX_W-1:0]]
                  & (gen_q[rx_completion_tag[OST_INDEX_W-1:0]] == rx_completion_tag[TAG_W-1:OST_INDEX_W]);
    rx_index_q <= rx_completion_tag[OST_INDEX_W-1:0];
  end

  assign rx_current = rx_current_q;

  // Waiters leave in queue order, so the entry is left without waiters when
  // the queue position of its last joined waiter pops.
  assign pop_last = pop_valid & (last_q[pop_index] == pop_position);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      logic       flight;
      logic       kill_by_tdi;
      logic       kill_by_handle;
      logic       single;
      logic [2:0] single_outcome;
      logic       single_answered;
      logic       released;
      logic       received_now;
      logic       transmitted_now;
      logic       still_owed;
      flight = in_flight[entry];
      kill_by_tdi = kill_tdi_valid & (tdi_q[entry] == kill_tdi) & flight;
      kill_by_handle = kill_handle_valid & (handle_q[entry] == kill_handle)
                     & (kill_handle_retire ? flight : ((state_q[entry] == UNSENT) | (state_q[entry] == SENT)));
      single = 1'b0;
      single_outcome = REPLAY;
      single_answered = 1'b0;
      for (int resolver = 0; resolver < RESOLVERS; resolver++) begin
        if (resolve_valid[resolver] & (resolve_index[resolver] == OST_INDEX_W'(entry))) begin
          single = flight;
          single_outcome = resolve_outcome[resolver];
          single_answered = resolve_answered[resolver];
        end
      end
      released = release_valid & (c_index_q == OST_INDEX_W'(entry));
      received_now = rx_current & (rx_index_q == OST_INDEX_W'(entry));
      transmitted_now = tx_request_valid & (tx_request_index == OST_INDEX_W'(entry));
      still_owed = owed_q[entry] & transmitted_q[entry] & !received_q[entry];
      if (rst) begin
        if (power_on_rst) begin
          state_q[entry] <= FREE;
          gen_q[entry] <= '0;
          owed_q[entry] <= 1'b0;
        end else begin
          state_q[entry] <= still_owed ? HELD : LAGGING;
          if (reset_settled_q & !still_owed) begin
            owed_q[entry] <= 1'b0;
          end
        end
        if (transmitted_now) begin
          transmitted_q[entry] <= 1'b1;
        end
        if (received_now) begin
          received_q[entry] <= 1'b1;
        end
        waiting_q[entry] <= 1'b0;
        owner_answered_q[entry] <= 1'b0;
        owner_live_q[entry] <= 1'b0;
      end else if (alloc_valid & (alloc_index == OST_INDEX_W'(entry))) begin
        state_q[entry] <= UNSENT;
        outcome_q[entry] <= REPLAY;
        if (lagging_vector[entry]) begin
          gen_q[entry] <= gen_q[entry] + 1'b1;
        end
        waiting_q[entry] <= 1'b1;
        last_q[entry] <= enqueue_position;
        handle_q[entry] <= alloc_handle;
        tdi_q[entry] <= alloc_tdi;
        owner_port_q[entry] <= alloc_port;
        owner_live_q[entry] <= alloc_live;
        owner_answered_q[entry] <= 1'b0;
        transmitted_q[entry] <= 1'b0;
        received_q[entry] <= 1'b0;
        owed_q[entry] <= 1'b0;
      end else begin
        if (kill_by_tdi | kill_by_handle | single) begin
          state_q[entry] <= RESOLVED;
          if (kill_by_tdi) begin
            outcome_q[entry] <= STATUS_NOT_RUN;
          end else if (kill_by_handle) begin
            outcome_q[entry] <= kill_handle_retire ? STATUS_REBOUND : REPLAY;
          end else begin
            outcome_q[entry] <= single_outcome;
          end
          if (single & !kill_by_tdi & !kill_by_handle & single_answered) begin
            owner_answered_q[entry] <= 1'b1;
          end
        end else if (accept_valid & (c_index_q == OST_INDEX_W'(entry)) & (state_q[entry] == SENT)) begin
          state_q[entry] <= ACCEPTED;
        end else if (tick & (age_q[entry] == 2'd1) & timing_vector[entry] & !received_now) begin
          state_q[entry] <= RESOLVED;
          outcome_q[entry] <= STATUS_TIMEOUT;
        end else if (tr_sent & (tr_index_q == OST_INDEX_W'(entry)) & (state_q[entry] == UNSENT)) begin
          state_q[entry] <= SENT;
        end else if ((state_q[entry] == RESOLVED) & !waiting_q[entry]) begin
          state_q[entry] <= (owed_q[entry] & !released) ? HELD : LAGGING;
        end else if ((state_q[entry] == HELD) & released) begin
          state_q[entry] <= LAGGING;
        end

        // Request and completion transfers
        if (tr_sent & (tr_index_q == OST_INDEX_W'(entry))) begin
          owed_q[entry] <= 1'b1;
        end else if (released) begin
          owed_q[entry] <= 1'b0;
        end
        if (transmitted_now) begin
          transmitted_q[entry] <= 1'b1;
          age_q[entry] <= 2'd0;
        end else if (tick & timing_vector[entry] & !received_now & (age_q[entry] != 2'd2)) begin
          age_q[entry] <= age_q[entry] + 2'd1;
        end
        if (received_now) begin
          received_q[entry] <= 1'b1;
        end

        // Waiters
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

  // Entries leave RESOLVED at most one a cycle, because a resolved entry
  // holds at least its owner as a waiter and waiters leave one at a time.
  // The held entries are counted for the replay queue's room: every entry in
  // flight or resolved has a waiter in the queue, so while the queue's words
  // and the held entries stay under 64, some place always has a free entry
  // and no entry of it in flight, and a miss, replays included, always finds
  // an entry.
  // The entries that a core reset leaves held are counted by a scan of one
  // entry a cycle after the release. Nothing is allocated before the scan
  // ends, because the lookup ports stay not ready for the 256 cycles of the
  // clearing walk, and a release during the scan is taken off the count only
  // for an entry already scanned.
  logic [OST_ENTRIES-1:0] leaving;
  logic                   held_enter;
  logic                   held_exit;
  logic [OST_INDEX_W:0]   scan_q;
  logic                   scan_active;
  logic [OST_INDEX_W-1:0] scan_index;
  logic                   scan_held;
  logic                   exit_counted;

  always_comb begin
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      leaving[entry] = resolved_vector[entry] & !waiting_q[entry];
    end
  end

  assign held_enter = (|(leaving & owed_q)) & !(release_valid & leaving[c_index_q]);
  assign held_exit = release_valid & held_vector[c_index_q];

  assign scan_active = !scan_q[OST_INDEX_W];
  assign scan_index = scan_q[OST_INDEX_W-1:0];
  assign scan_held = scan_active & held_vector[scan_index] & !(held_exit & (c_index_q == scan_index));
  assign exit_counted = held_exit & (!scan_active | (c_index_q < scan_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_q <= '0;
      held_count <= '0;
    end else begin
      if (scan_active) begin
        scan_q <= scan_q + 1'b1;
      end
      held_count <= held_count + {{OST_INDEX_W{1'b0}}, held_enter} + {{OST_INDEX_W{1'b0}}, scan_held}
                  - {{OST_INDEX_W{1'b0}}, exit_counted};
    end
  end

  // Allocation
  // An entry is usable while it is free and its partner, which shares its
  // place in the in-flight page table, is not in flight. Entries are taken
  // round-robin, the next usable one after the last allocated. The next
  // usable entry is found for both outcomes of this cycle's S4, so that the
  // late allocate decision only picks between two registers' inputs, and
  // both starting points come straight from registers.
  logic [OST_ENTRIES-1:0] usable;
  logic [OST_ENTRIES-1:0] usable_others;
  logic [OST_ENTRIES-1:0] partner_flight;
  logic [OST_INDEX_W-1:0] free_index_q;
  logic                   free_any_q;
  logic [OST_INDEX_W-1:0] last_alloc_q;
  logic [OST_ENTRIES-1:0] above_next;
  logic [OST_ENTRIES-1:0] above_last;

  assign partner_flight = {in_flight[PLACES-1:0], in_flight[OST_ENTRIES-1:PLACES]};

  // The usable vector is registered, which keeps the state decode out of the
  // search. Its only change that could make an entry usable in error is the
  // last cycle's allocation, which is taken out again here; entries freed in
  // the last cycle become usable a cycle late.
  logic [OST_ENTRIES-1:0] usable_q;
  logic                   alloc_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      usable_q <= '0;
      alloc_last_q <= 1'b0;
    end else begin
      usable_q <= free_vector & ~partner_flight;
      alloc_last_q <= alloc_valid;
    end
  end

  always_comb begin
    usable = usable_q;
    if (alloc_last_q) begin
      usable[last_alloc_q] = 1'b0;
      usable[last_alloc_q ^ OST_INDEX_W'(PLACES)] = 1'b0;
    end
    usable_others = usable;
    usable_others[free_index_q] = 1'b0;
    usable_others[free_index_q ^ OST_INDEX_W'(PLACES)] = 1'b0;
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      above_next[entry] = OST_INDEX_W'(entry) > free_index_q;
      above_last[entry] = OST_INDEX_W'(entry) > last_alloc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_index_q <= '0;
      free_any_q <= 1'b1;
      last_alloc_q <= '1;
    end else begin
      free_index_q <= alloc_valid ? first_after(usable_others, above_next) : first_after(usable, above_last);
      free_any_q <= alloc_valid ? (|usable_others) : (|usable);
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

  // In-flight page table
  // A place holds the handle and page of whichever of its two entries is in
  // flight. The lookups in flight bound the requests in flight, and the
  // replay queue holds 64, so every request has its place and a miss never
  // finds its page in flight without finding it here.
  // The pages are compared in S2 and the result registered, and S3 compares
  // the handles and takes the places whose entry is in flight. A place
  // written at the end of S2 is left out, since its registered match is of
  // its old page: the miss that wrote it is two ahead of the lookup, and S4
  // joins that one through the pipeline's own recent-miss compare.
  logic [HANDLE_W-1:0]    cam_handle_q [PLACES];
  logic [VPAGE_W-1:0]     cam_page_q [PLACES];
  logic [PLACES-1:0]      cam_page_match_q;
  logic [PLACES-1:0]      cam_match;
  logic [PLACES-1:0]      cam_upper;

  always_ff @(posedge clk) begin
    for (int place = 0; place < PLACES; place++) begin
      cam_page_match_q[place] <= cam_page_q[place] == cam_key_page;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      cam_handle_q[alloc_index[PLACE_W-1:0]] <= alloc_handle;
      cam_page_q[alloc_index[PLACE_W-1:0]] <= alloc_page;
    end
  end

  always_comb begin
    cam_hit = 1'b0;
    cam_index = '0;
    for (int place = 0; place < PLACES; place++) begin
      cam_upper[place] = in_flight[place + PLACES];
      cam_match[place] = (in_flight[place] | in_flight[place + PLACES]) & cam_page_match_q[place]
                       & (cam_handle_q[place] == cam_key_handle)
                       & !(alloc_last_q & (last_alloc_q[PLACE_W-1:0] == PLACE_W'(place)));
      if (cam_match[place]) begin
        cam_hit = 1'b1;
        cam_index = cam_index | {cam_upper[place], PLACE_W'(place)};
      end
    end
  end

  // Translation Requests
  // The next request is picked round-robin from the last one offered. Its
  // register file word is read while the previous request is still offered
  // and kept only if that offer ends in the same cycle, so a request can be
  // offered every three cycles.
  typedef enum logic [1:0] {
    TR_IDLE,
    TR_READ,
    TR_BIND,
    TR_OFFER
  } tr_state_t;

  tr_state_t              tr_state_q;
  logic [OST_INDEX_W-1:0] tr_last_q;
  logic                   tr_offering;
  logic                   tr_busy;
  logic [OST_ENTRIES-1:0] tr_candidates;
  logic [OST_ENTRIES-1:0] tr_after;
  logic [OST_INDEX_W-1:0] tr_search;
  logic [OST_INDEX_W-1:0] tr_next_q;
  logic                   tr_any;
  logic                   tr_next_any_q;
  logic                   tr_pick;
  logic                   tr_live;
  logic                   tr_offer_done;
  logic                   completion_reads;

  assign tr_offering = tr_state_q == TR_OFFER;
  assign tr_busy = tr_state_q != TR_IDLE;

  // The search runs a cycle ahead into registers, so that the register file
  // address comes from flops. A candidate that has left UNSENT meanwhile is
  // dropped in TR_READ.
  always_comb begin
    tr_candidates = unsent_vector;
    if (tr_busy) begin
      tr_candidates[tr_index_q] = 1'b0;
    end
    for (int entry = 0; entry < OST_ENTRIES; entry++) begin
      tr_after[entry] = OST_INDEX_W'(entry) > (tr_busy ? tr_index_q : tr_last_q);
    end
  end

  assign tr_search = first_after(tr_candidates, tr_after);
  assign tr_any = |tr_candidates;

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_next_any_q <= 1'b0;
    end else begin
      tr_next_any_q <= tr_any;
    end
    tr_next_q <= tr_search;
  end
  assign tr_live = unsent_vector[tr_index_q];
  assign tr_valid = tr_offering & tr_live;
  assign tr_sent = tr_valid & tr_ready;
  assign tr_offer_done = tr_offering & (!tr_live | tr_ready);
  assign tr_pick = tr_next_any_q & !completion_reads & ((tr_state_q == TR_IDLE) | tr_offering);
  assign binding_read_valid = (tr_state_q == TR_BIND) & tr_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_state_q <= TR_IDLE;
      tr_last_q <= '0;
      tr_index_q <= '0;
    end else begin
      case (tr_state_q)
        TR_IDLE: begin
          if (tr_pick) begin
            tr_index_q <= tr_next_q;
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
          if (tr_offer_done) begin
            tr_last_q <= tr_index_q;
            if (tr_pick) begin
              tr_index_q <= tr_next_q;
              tr_state_q <= TR_READ;
            end else begin
              tr_state_q <= TR_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tr_state_q == TR_READ) begin
      binding_read_handle <= handle_q[tr_index_q];
      tr_page <= ost_read_data[WORD_PAGE +: VPAGE_W];
      tr_stream <= ost_read_data[WORD_STREAM +: STREAM_W];
      tr_tag <= {gen_q[tr_index_q], tr_index_q};
    end
    if (binding_read_valid & binding_read_grant) begin
      tr_pasid <= binding_read_pasid;
      tr_func <= binding_read_func;
    end
  end

  // Completion check
  // A completion takes three cycles: the tag check and the register file
  // read, the stream and status checks, and the translation. An accepted
  // completion then waits for a free fill context.
  typedef enum logic [1:0] {
    C_IDLE,
    C_CHECK,
    C_READ,
    C_PREPARE
  } c_state_t;

  c_state_t               c_state_q;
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
  logic                   c_owed_q;

  logic                   c_current;
  logic                   entry_matches;
  logic                   c_kill_now;
  logic                   c_inv_drop_now;
  logic                   stream_ok;
  logic                   run_ok;
  logic [PPAGE_W-1:0]     page_mask;
  logic [PPAGE_W-1:0]     held_mask;
  logic [PPAGE_W-1:0]     requested;
  logic [PPAGE_W-1:0]     answer_page;
  logic [1:0]             held_size;
  logic                   owner_permitted;
  logic                   handoff;
  logic                   handoff_slot;
  logic                   tc_take;

  // Fill contexts
  typedef enum logic [1:0] {
    F_EMPTY,
    F_READ,
    F_WAIT,
    F_WRITE
  } f_state_t;

  f_state_t               f_state_q [2];
  logic [OST_INDEX_W-1:0] f_index_q [2];
  logic [HANDLE_W-1:0]    f_handle_q [2];
  logic [TDI_W-1:0]       f_tdi_q [2];
  logic [VPAGE_W-1:0]     f_page_q [2];
  logic [VPAGE_W-1:0]     f_mask_q [2];
  logic [1:0]             f_size_q [2];
  logic [3:0]             f_perms_q [2];
  logic [PPAGE_W-1:0]     f_translation_q [2];
  logic [PPAGE_W-1:0]     f_rsp_page_q [2];
  logic [2:0]             f_rsp_status_q [2];
  logic [LKP_ID_W-1:0]    f_rsp_id_q [2];
  logic                   f_port_q [2];
  logic [WAYS-1:0]        f_way_q [2];
  logic [WAYS-1:0]        f_clear_q [2];
  logic [1:0]             f_dead_q;
  logic [1:0]             f_owed_q;
  logic [1:0]             f_live_q;
  logic                   f_oldest_q;
  logic [1:0]             f_busy;
  logic [1:0]             f_kill_now;
  logic [1:0]             f_inv_drop_now;
  logic [1:0]             f_run_ok;
  logic [1:0]             f_blocked;
  logic [1:0]             f_read_here;
  logic [1:0]             f_write_here;
  logic                   read_pick;
  logic                   write_pick;
  logic                   read_s2_q;
  logic                   read_s3_q;
  logic                   read_s4_q;
  logic                   read_context_s2_q;
  logic                   read_context_s3_q;
  logic                   read_context_s4_q;

  assign c_current = gen_q[c_index_q] == c_gen_q;
  assign entry_matches = sent_vector[c_index_q] & c_current;
  assign completion_reads = c_state_q == C_CHECK;

  assign ost_read_enable = completion_reads | tr_pick;
  assign ost_read_address = completion_reads ? c_index_q : tr_next_q;

  // A completion releases the entry's tag when it is current, whether the
  // entry is still waiting for it or has been resolved or held meanwhile.
  assign release_valid = (c_state_q == C_CHECK) & c_current & owed_q[c_index_q];

  // Discards that reach the completion in this cycle. The handle and TDI
  // are loaded at the end of C_CHECK, so these hold from C_READ on. An
  // invalidation discards only requests still in flight; an accepted fill is
  // dropped when its range covers the page.
  assign c_kill_now = (kill_tdi_valid & (kill_tdi == c_tdi_q))
                    | (kill_handle_valid & (kill_handle == c_handle_q) & (kill_handle_retire | (c_state_q == C_READ)));
  assign c_inv_drop_now = (c_state_q == C_PREPARE) & kill_handle_valid & !kill_handle_retire & (kill_handle == c_handle_q)
                        & inv_high_ok & (((c_page_q ^ inv_page) & ~(held_mask[VPAGE_W-1:0] | inv_mask)) == '0);
  assign stream_ok = (ost_read_data[WORD_STREAM +: STREAM_W] == c_stream_q) & (c_substream_q == SUBSTREAM_COMPLETION)
                   & c_t_q & c_integrity_q;
  assign run_ok = tdi_run[c_tdi_q] & !(kill_tdi_valid & (kill_tdi == c_tdi_q));

  // ATS page size: with S set, the ones from bit 12 up and the zero above them
  // are the offset within the page.
  assign page_mask = c_size_bit_q ? (c_addr_q ^ (c_addr_q + 1'b1)) : '0;
  assign requested = {{(PPAGE_W - VPAGE_W){1'b0}}, c_page_q};
  assign answer_page = (c_addr_q & ~page_mask) | (requested & page_mask);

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

  // An accepted completion goes to an empty context, the first one if both
  // are empty.
  assign handoff_slot = f_busy[0];
  assign handoff = (c_state_q == C_PREPARE) & !c_dead_q & !c_kill_now & !c_inv_drop_now & !(&f_busy);
  assign tc_ready = (c_state_q == C_IDLE) | handoff | ((c_state_q == C_PREPARE) & c_dead_q);
  assign tc_take = tc_valid & tc_ready;

  always_comb begin
    resolve_valid[0] = 1'b0;
    resolve_index[0] = c_index_q;
    resolve_outcome[0] = REPLAY;
    resolve_answered[0] = 1'b0;
    accept_valid = 1'b0;
    drop_event = 1'b0;
    case (c_state_q)
      C_CHECK: begin
        drop_event = !entry_matches;
      end
      C_READ: begin
        if (!entry_matches | c_kill_now) begin
          drop_event = 1'b1;
        end else if (!stream_ok | (c_status_q != CPL_SUCCESS)) begin
          resolve_valid[0] = 1'b1;
          resolve_outcome[0] = STATUS_COMPLETION_ERROR;
        end else if (!run_ok) begin
          resolve_valid[0] = 1'b1;
          resolve_outcome[0] = STATUS_NOT_RUN;
        end else if (!c_perms_q[PERM_READ] & !c_perms_q[PERM_WRITE]) begin
          resolve_valid[0] = 1'b1;
          resolve_outcome[0] = STATUS_NO_PERMISSION;
        end else begin
          accept_valid = 1'b1;
        end
      end
      C_PREPARE: begin
        if (!c_dead_q & c_inv_drop_now) begin
          resolve_valid[0] = 1'b1;
          resolve_outcome[0] = REPLAY;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_state_q <= C_IDLE;
      c_dead_q <= 1'b0;
      c_owed_q <= 1'b0;
    end else begin
      if (c_state_q != C_PREPARE) begin
        c_dead_q <= 1'b0;
      end else if (c_kill_now | c_inv_drop_now) begin
        c_dead_q <= 1'b1;
      end
      case (c_state_q)
        C_IDLE: begin
          if (tc_take) begin
            c_state_q <= C_CHECK;
          end
        end
        C_CHECK: begin
          c_state_q <= entry_matches ? C_READ : C_IDLE;
        end
        C_READ: begin
          c_state_q <= accept_valid ? C_PREPARE : C_IDLE;
        end
        default: begin
          if (tc_take) begin
            c_state_q <= C_CHECK;
          end else if (handoff | c_dead_q | c_kill_now | c_inv_drop_now) begin
            c_state_q <= C_IDLE;
          end
        end
      endcase
      if (tc_take | (c_state_q == C_IDLE)) begin
        c_owed_q <= 1'b0;
      end else if (inv_marking) begin
        c_owed_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tc_take) begin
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
    end
    if (c_state_q == C_CHECK) begin
      c_handle_q <= handle_q[c_index_q];
      c_tdi_q <= tdi_q[c_index_q];
      c_owner_port_q <= owner_port_q[c_index_q];
    end
    if (c_state_q == C_READ) begin
      c_page_q <= ost_read_data[WORD_PAGE +: VPAGE_W];
      c_owner_id_q <= ost_read_data[WORD_ID +: LKP_ID_W];
      c_owner_access_q <= ost_read_data[WORD_ACCESS +: 3];
    end
  end

  // Fill contexts
  // Each context reads its set, then writes it. Two fills of one set go in
  // order: the younger reads only after the older has written, so that its
  // way choice sees the older's entry.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      f_busy[slot] = f_state_q[slot] != F_EMPTY;
      f_kill_now[slot] = (kill_tdi_valid & (kill_tdi == f_tdi_q[slot]))
                       | (kill_handle_valid & kill_handle_retire & (kill_handle == f_handle_q[slot]));
      f_inv_drop_now[slot] = f_busy[slot] & kill_handle_valid & !kill_handle_retire & (kill_handle == f_handle_q[slot])
                           & inv_high_ok & (((f_page_q[slot] ^ inv_page) & ~(f_mask_q[slot] | inv_mask)) == '0);
      f_run_ok[slot] = tdi_run[f_tdi_q[slot]] & !(kill_tdi_valid & (kill_tdi == f_tdi_q[slot]));
    end
    f_blocked[0] = f_busy[1] & f_oldest_q & (f_page_q[1][SET_W-1:0] == f_page_q[0][SET_W-1:0]);
    f_blocked[1] = f_busy[0] & !f_oldest_q & (f_page_q[0][SET_W-1:0] == f_page_q[1][SET_W-1:0]);
  end

  // The first context goes first to each slot, so that the choice rests on
  // a few register bits ahead of the slot arbiter. Reads of one set keep
  // their order through the block, and writes in one cycle are always of two
  // sets, whose order does not matter.
  assign read_pick = !((f_state_q[0] == F_READ) & !f_blocked[0]);
  assign write_pick = f_state_q[0] != F_WRITE;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      f_read_here[slot] = grant_fill_read & (read_pick == slot[0]);
      f_write_here[slot] = grant_fill_write & (write_pick == slot[0]);
    end
  end

  assign fill_read_valid = (f_state_q[read_pick] == F_READ) & !f_dead_q[read_pick] & !f_blocked[read_pick];
  assign fill_read_set = f_page_q[read_pick][SET_W-1:0];

  assign fill_write_valid = (f_state_q[write_pick] == F_WRITE) & !f_dead_q[write_pick] & !f_kill_now[write_pick]
                          & !f_inv_drop_now[write_pick] & f_run_ok[write_pick] & !inv_marking & !fill_set_busy;
  assign fill_write_answer = f_live_q[write_pick];
  assign fill_write_port = f_port_q[write_pick];
  assign fill_set = f_page_q[write_pick][SET_W-1:0];
  assign fill_write_way = f_way_q[write_pick];
  assign fill_clear_ways = f_clear_q[write_pick];
  assign fill_tag = {5'd0, f_perms_q[write_pick], f_size_q[write_pick], tdi_epoch[f_tdi_q[write_pick]], f_tdi_q[write_pick],
                     f_handle_q[write_pick], f_page_q[write_pick][VPAGE_W-1:SET_W], 1'b1};
  assign fill_handle = f_handle_q[write_pick];
  assign fill_tdi = f_tdi_q[write_pick];
  assign large_fill = grant_fill_write & (f_size_q[write_pick] != SIZE_4K);
  assign fill_owed = c_owed_q | (|f_owed_q);

  // The read slot's reference in S3, from the context that took it
  assign fill_read_handle = f_handle_q[read_context_s3_q];
  assign fill_page = f_page_q[read_context_s3_q];
  assign fill_mask = f_mask_q[read_context_s3_q];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      resolve_valid[slot + 1] = 1'b0;
      resolve_index[slot + 1] = f_index_q[slot];
      resolve_outcome[slot + 1] = REPLAY;
      resolve_answered[slot + 1] = 1'b0;
      if (!f_dead_q[slot] & f_inv_drop_now[slot]) begin
        resolve_valid[slot + 1] = 1'b1;
      end else if (f_write_here[slot]) begin
        resolve_valid[slot + 1] = 1'b1;
        resolve_answered[slot + 1] = fill_write_answer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_s2_q <= 1'b0;
      read_s3_q <= 1'b0;
      read_s4_q <= 1'b0;
      f_oldest_q <= 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        f_state_q[slot] <= F_EMPTY;
        f_dead_q[slot] <= 1'b0;
        f_owed_q[slot] <= 1'b0;
        f_live_q[slot] <= 1'b0;
      end
    end else begin
      read_s2_q <= grant_fill_read;
      read_s3_q <= read_s2_q;
      read_s4_q <= read_s3_q;
      if (handoff) begin
        f_oldest_q <= f_busy[!handoff_slot] ? !handoff_slot : handoff_slot;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (handoff & (handoff_slot == slot[0])) begin
          f_state_q[slot] <= F_READ;
          f_dead_q[slot] <= 1'b0;
          f_owed_q[slot] <= c_owed_q | inv_marking;
          f_live_q[slot] <= owner_live_q[c_index_q] & !dev_rst;
        end else begin
          if (dev_rst) begin
            f_live_q[slot] <= 1'b0;
          end
          if (f_kill_now[slot] | f_inv_drop_now[slot]) begin
            f_dead_q[slot] <= 1'b1;
          end
          case (f_state_q[slot])
            F_READ: begin
              if (f_dead_q[slot]) begin
                f_state_q[slot] <= F_EMPTY;
              end else if (f_read_here[slot]) begin
                f_state_q[slot] <= F_WAIT;
              end
            end
            F_WAIT: begin
              if (fill_decision_valid & (read_context_s4_q == slot[0])) begin
                f_state_q[slot] <= f_dead_q[slot] ? F_EMPTY : F_WRITE;
              end
            end
            F_WRITE: begin
              if (f_dead_q[slot] | f_inv_drop_now[slot] | f_write_here[slot]) begin
                f_state_q[slot] <= F_EMPTY;
              end
            end
            default: begin
            end
          endcase
          if (!f_busy[slot]) begin
            f_owed_q[slot] <= 1'b0;
          end else if (inv_marking) begin
            f_owed_q[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fill_read) begin
      read_context_s2_q <= read_pick;
    end
    read_context_s3_q <= read_context_s2_q;
    read_context_s4_q <= read_context_s3_q;
    for (int slot = 0; slot < 2; slot++) begin
      if (handoff & (handoff_slot == slot[0])) begin
        f_index_q[slot] <= c_index_q;
        f_handle_q[slot] <= c_handle_q;
        f_tdi_q[slot] <= c_tdi_q;
        f_page_q[slot] <= c_page_q;
        f_mask_q[slot] <= held_mask[VPAGE_W-1:0];
        f_size_q[slot] <= held_size;
        f_perms_q[slot] <= c_perms_q;
        f_translation_q[slot] <= answer_page & ~held_mask;
        f_rsp_page_q[slot] <= owner_permitted ? answer_page : '0;
        f_rsp_status_q[slot] <= owner_permitted ? STATUS_OK : STATUS_NO_PERMISSION;
        f_rsp_id_q[slot] <= c_owner_id_q;
        f_port_q[slot] <= c_owner_port_q;
      end
      if (fill_decision_valid & (read_context_s4_q == slot[0])) begin
        f_way_q[slot] <= fill_decision_way;
        f_clear_q[slot] <= fill_decision_clear;
      end
    end
  end

  // The write slot's translation for S2 and answer for S4
  logic [LKP_ID_W-1:0]    answer_id_q [3];
  logic [PPAGE_W-1:0]     answer_page_q [3];
  logic [2:0]             answer_status_q [3];

  always_ff @(posedge clk) begin
    if (grant_fill_write) begin
      fill_data_way <= f_way_q[write_pick];
      fill_translation <= f_translation_q[write_pick];
      answer_id_q[0] <= f_rsp_id_q[write_pick];
      answer_page_q[0] <= f_rsp_page_q[write_pick];
      answer_status_q[0] <= f_rsp_status_q[write_pick];
    end
    for (int stage = 1; stage < 3; stage++) begin
      answer_id_q[stage] <= answer_id_q[stage - 1];
      answer_page_q[stage] <= answer_page_q[stage - 1];
      answer_status_q[stage] <= answer_status_q[stage - 1];
    end
  end

  assign fill_rsp_id = answer_id_q[2];
  assign fill_rsp_page = answer_page_q[2];
  assign fill_rsp_status = answer_status_q[2];

  // Invariants
  assert property (@(posedge clk) disable iff (rst) alloc_valid |-> usable[alloc_index]);
  assert property (@(posedge clk) disable iff (rst) !scan_active |-> (held_count == (OST_INDEX_W + 1)'($countones(held_vector))));
  assert property (@(posedge clk) disable iff (rst) scan_active |-> !alloc_valid & !held_enter);
  assert property (@(posedge clk) disable iff (rst) $onehot0(leaving));
  assert property (@(posedge clk) disable iff (rst) $onehot0(cam_match));
  assert property (@(posedge clk) disable iff (rst) join_valid |-> !free_vector[join_index]);
  assert property (@(posedge clk) disable iff (rst) pop_valid |-> waiting_q[pop_index]);
  assert property (@(posedge clk) disable iff (rst) (alloc_valid & !lagging_vector[alloc_index]) |-> (state_q[alloc_index] == FREE));
  assert property (@(posedge clk) disable iff (rst) (in_flight & partner_flight) == '0);
  assert property (@(posedge clk) disable iff (rst) fill_decision_valid == read_s4_q);
  assert property (@(posedge clk) disable iff (rst) grant_fill_read |-> fill_read_valid);
  assert property (@(posedge clk) disable iff (rst) grant_fill_write |-> fill_write_valid);
  assert property (@(posedge clk) disable iff (rst) !(f_busy[0] & f_busy[1] & (f_index_q[0] == f_index_q[1])));
  assert property (@(posedge clk) disable iff (rst) (alloc_valid & usable[OST_INDEX_W'(alloc_index + 1'b1)]) |=> (alloc_index == $past(alloc_index) + 1'b1));

endmodule
