// Stages S2 to S4 of the lookup pipeline
//
// S2 registers the four tag words as the tag arrays return them, with the
// handle and TDI found by the PASID search, and reads the translation arrays.
// S3 compares the four ways against the slot's reference: the lookup's handle,
// TDI, live epoch and page, or the fill's page under the larger size, or the
// invalidation range, or the sweep's stale test. S4 selects the way, checks
// permissions, checks RUN and the binding once more, answers the port or
// turns the lookup into a miss that joins or allocates a request, and asks
// for the write-back slot of an invalidation or sweep read.
module atc_lookup_pipe
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 dev_rst,
  input  logic                 dev_edge,

  // Slot from S1
  input  logic                 s1_lookup,
  input  logic                 s1_replay,
  input  logic                 s1_respond,
  input  logic                 s1_fill_read,
  input  logic                 s1_fill_write,
  input  logic                 s1_inv_read,
  input  logic                 s1_sweep_read,
  input  logic                 s1_port,
  input  logic [SET_W-1:0]     s1_set,
  input  logic [VPAGE_W-1:0]   s1_page,
  input  logic [LKP_ID_W-1:0]  s1_id,
  input  logic [PASID_W-1:0]   s1_pasid,
  input  logic [FUNC_W-1:0]    s1_func,
  input  logic [2:0]           s1_access,
  input  logic [HANDLE_W-1:0]  s1_handle,
  input  logic [TDI_W-1:0]     s1_tdi,
  input  logic [2:0]           s1_status,
  input  logic                 s1_answer,

  // Cache arrays
  input  logic [63:0]          tag_read_data [WAYS],
  output logic                 data_enable,
  output logic [WAYS-1:0]      data_write,
  output logic [SET_W-1:0]     data_address,
  output logic [63:0]          data_write_data,
  input  logic [63:0]          data_read_data [WAYS],

  // PASID search
  output logic [PASID_W-1:0]   search_pasid,
  output logic [FUNC_W-1:0]    search_func,
  input  logic                 search_found,
  input  logic [HANDLE_W-1:0]  search_handle,
  input  logic [TDI_W-1:0]     search_tdi,

  // TDI and handle state
  input  logic [TDIS-1:0]      tdi_run,
  input  logic [EPOCH_W-1:0]   tdi_epoch [TDIS],
  input  logic [STREAM_W-1:0]  tdi_stream [TDIS],
  input  logic                 kill_tdi_valid,
  input  logic [TDI_W-1:0]     kill_tdi,
  input  logic [HANDLES-1:0]   handle_bound,
  input  logic                 kill_handle_valid,
  input  logic                 kill_handle_retire,
  input  logic [HANDLE_W-1:0]  kill_handle,

  // Fill in progress
  input  logic [HANDLE_W-1:0]  fill_handle,
  input  logic [HANDLE_W-1:0]  fill_read_handle,
  input  logic [TDI_W-1:0]     fill_tdi,
  input  logic [VPAGE_W-1:0]   fill_page,
  input  logic [VPAGE_W-1:0]   fill_mask,
  input  logic [SET_W-1:0]     fill_set,
  input  logic [WAYS-1:0]      fill_way,
  input  logic [PPAGE_W-1:0]   fill_translation,
  input  logic [LKP_ID_W-1:0]  fill_rsp_id,
  input  logic [PPAGE_W-1:0]   fill_rsp_page,
  input  logic [2:0]           fill_rsp_status,
  output logic                 fill_decision_valid,
  output logic [WAYS-1:0]      fill_decision_way,
  output logic [WAYS-1:0]      fill_decision_clear,
  output logic                 fill_set_busy,

  // Invalidation range
  input  logic [VPAGE_W-1:0]   inv_page,
  input  logic [VPAGE_W-1:0]   inv_mask,
  input  logic                 inv_high_ok,
  input  logic [HANDLES-1:0]   inv_handles,

  // In-flight page CAM, searched in S3
  output logic [HANDLE_W-1:0]  cam_key_handle,
  output logic [VPAGE_W-1:0]   cam_key_page,
  input  logic                 cam_hit,
  input  logic [OST_INDEX_W-1:0] cam_index,

  // Misses
  input  logic                 alloc_ready,
  input  logic [OST_INDEX_W-1:0] alloc_index,
  output logic                 alloc_valid,
  output logic [HANDLE_W-1:0]  alloc_handle,
  output logic [TDI_W-1:0]     alloc_tdi,
  output logic                 alloc_port,
  output logic                 alloc_live,
  output logic [VPAGE_W-1:0]   alloc_page,
  output logic [STREAM_W-1:0]  alloc_stream,
  output logic [LKP_ID_W-1:0]  alloc_id,
  output logic [2:0]           alloc_access,
  output logic                 join_valid,
  output logic [OST_INDEX_W-1:0] join_index,
  output logic                 enqueue_valid,
  output logic [63:0]          enqueue_data,
  output logic                 enqueue_live,

  // Write-back of an invalidation or sweep read
  output logic                 writeback_valid,
  output logic                 writeback_next,
  output logic [SET_W-1:0]     writeback_set,
  output logic [WAYS-1:0]      writeback_ways,

  // Core response registers
  output logic                 rsp0_valid,
  output logic [LKP_ID_W-1:0]  rsp0_id,
  output logic [PPAGE_W-1:0]   rsp0_page,
  output logic [2:0]           rsp0_status,
  output logic                 rsp1_valid,
  output logic [LKP_ID_W-1:0]  rsp1_id,
  output logic [PPAGE_W-1:0]   rsp1_page,
  output logic [2:0]           rsp1_status,

  // Lookups in S2 to S4, for handle retirement
  output logic [2:0]           stage_valid,
  output logic [2:0]           stage_lookups,
  output logic [HANDLE_W-1:0]  stage_handle [3],

  output logic                 hit_event,
  output logic                 miss_event
);

  // Tag word fields
  localparam int TAG_VALID = 0;
  localparam int TAG_PAGE = 1;
  localparam int TAG_HANDLE = 38;
  localparam int TAG_TDI = 45;
  localparam int TAG_EPOCH = 49;
  localparam int TAG_SIZE = 53;
  localparam int TAG_PERMS = 55;
  localparam int PAGE_HIGH_W = VPAGE_W - SET_W;

  // S2 registers
  logic                  s2_lookup;
  logic                  s2_replay;
  logic                  s2_respond;
  logic                  s2_fill_read;
  logic                  s2_fill_write;
  logic                  s2_inv_read;
  logic                  s2_sweep_read;
  logic                  s2_port;
  logic                  s2_mute;
  logic [SET_W-1:0]      s2_set;
  logic [VPAGE_W-1:0]    s2_page;
  logic [LKP_ID_W-1:0]   s2_id;
  logic [PASID_W-1:0]    s2_pasid;
  logic [FUNC_W-1:0]     s2_func;
  logic [2:0]            s2_access;
  logic [HANDLE_W-1:0]   s2_handle;
  logic [TDI_W-1:0]      s2_tdi;
  logic [EPOCH_W-1:0]    s2_epoch;
  logic [2:0]            s2_status;
  logic                  s2_answer;

  // S3 registers
  logic                  s3_lookup;
  logic                  s3_replay;
  logic                  s3_respond;
  logic                  s3_fill_read;
  logic                  s3_fill_write;
  logic                  s3_inv_read;
  logic                  s3_sweep_read;
  logic                  s3_port;
  logic                  s3_mute;
  logic [SET_W-1:0]      s3_set;
  logic [VPAGE_W-1:0]    s3_page;
  logic [LKP_ID_W-1:0]   s3_id;
  logic [2:0]            s3_access;
  logic [HANDLE_W-1:0]   s3_handle;
  logic [TDI_W-1:0]      s3_tdi;
  logic [EPOCH_W-1:0]    s3_epoch;
  logic                  s3_bound;
  logic [2:0]            s3_status;
  logic                  s3_answer;
  logic [63:0]           s3_tag [WAYS];

  // S4 registers
  logic                  s4_lookup;
  logic                  s4_replay;
  logic                  s4_respond;
  logic                  s4_fill_read;
  logic                  s4_fill_write;
  logic                  s4_inv_read;
  logic                  s4_sweep_read;
  logic                  s4_port;
  logic                  s4_mute;
  logic [SET_W-1:0]      s4_set;
  logic [VPAGE_W-1:0]    s4_page;
  logic [LKP_ID_W-1:0]   s4_id;
  logic [2:0]            s4_access;
  logic [HANDLE_W-1:0]   s4_handle;
  logic [TDI_W-1:0]      s4_tdi;
  logic [EPOCH_W-1:0]    s4_epoch;
  logic                  s4_bound;
  logic [2:0]            s4_status;
  logic                  s4_answer;
  logic [WAYS-1:0]       s4_match;
  logic [WAYS-1:0]       s4_present;
  logic [3:0]            s4_perms [WAYS];
  logic [1:0]            s4_size [WAYS];
  logic [PPAGE_W-1:0]    s4_word [WAYS];
  logic                  s4_cam_hit;
  logic [OST_INDEX_W-1:0] s4_cam_index;
  logic                  s4_same_as_previous;
  logic                  s4_same_as_second;
  logic                  s4_same_as_third;
  logic [1:0]            s4_victim;

  // The last three S4 misses, for lookups of the same page up to three
  // slots behind, which reach S3 before the in-flight page table shows the
  // request, or find the table full. Entry 0 is the most recent.
  logic                  recent_miss_q [3];
  logic [HANDLE_W-1:0]   recent_handle_q [2];
  logic [VPAGE_W-1:0]    recent_page_q [2];
  logic [OST_INDEX_W-1:0] recent_index_q [3];

  // Round-robin victim of each set
  logic [1:0]            victim_q [SETS];

  // S2: tag words arrive, PASID search
  logic                  s2_is_lookup;
  logic                  s2_found;
  logic [HANDLE_W-1:0]   s2_handle_found;
  logic [TDI_W-1:0]      s2_tdi_found;

  assign search_pasid = s2_pasid;
  assign search_func = s2_func;
  assign s2_is_lookup = s2_lookup | s2_replay;
  assign s2_found = s2_replay | search_found;
  assign s2_handle_found = s2_lookup ? search_handle : s2_handle;
  assign s2_tdi_found = s2_lookup ? search_tdi : s2_tdi;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_lookup <= 1'b0;
      s2_replay <= 1'b0;
      s2_respond <= 1'b0;
      s2_fill_read <= 1'b0;
      s2_fill_write <= 1'b0;
      s2_inv_read <= 1'b0;
      s2_sweep_read <= 1'b0;
      s2_mute <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup;
      s2_replay <= s1_replay;
      s2_respond <= s1_respond;
      s2_fill_read <= s1_fill_read;
      s2_fill_write <= s1_fill_write;
      s2_inv_read <= s1_inv_read;
      s2_sweep_read <= s1_sweep_read;
      s2_mute <= dev_rst;
    end
  end

  always_ff @(posedge clk) begin
    s2_port <= s1_port;
    s2_set <= s1_set;
    s2_page <= s1_page;
    s2_id <= s1_id;
    s2_pasid <= s1_pasid;
    s2_func <= s1_func;
    s2_access <= s1_access;
    s2_handle <= s1_fill_write ? fill_handle : s1_handle;
    s2_tdi <= s1_fill_write ? fill_tdi : s1_tdi;
    s2_epoch <= tdi_epoch[fill_tdi];
    s2_status <= s1_status;
    s2_answer <= s1_answer;
  end

  // Translation arrays are read and written one cycle after the tag arrays,
  // so that their words arrive in S3. A lookup reads all four ways and a
  // fill writes only its own.
  assign data_enable = s2_is_lookup;
  assign data_write = s2_fill_write ? fill_way : '0;
  assign data_address = s2_set;
  assign data_write_data = {{(64 - PPAGE_W){1'b0}}, fill_translation};

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_lookup <= 1'b0;
      s3_replay <= 1'b0;
      s3_respond <= 1'b0;
      s3_fill_read <= 1'b0;
      s3_fill_write <= 1'b0;
      s3_inv_read <= 1'b0;
      s3_sweep_read <= 1'b0;
      s3_mute <= 1'b0;
    end else begin
      s3_lookup <= s2_lookup;
      s3_replay <= s2_replay;
      s3_respond <= s2_respond;
      s3_fill_read <= s2_fill_read;
      s3_fill_write <= s2_fill_write;
      s3_inv_read <= s2_inv_read;
      s3_sweep_read <= s2_sweep_read;
      s3_mute <= s2_mute | dev_rst;
    end
  end

  always_ff @(posedge clk) begin
    s3_port <= s2_port;
    s3_set <= s2_set;
    s3_page <= s2_page;
    s3_id <= s2_id;
    s3_access <= s2_access;
    s3_handle <= s2_handle_found;
    s3_tdi <= s2_tdi_found;
    s3_bound <= s2_found;
    s3_epoch <= s2_epoch;
    s3_status <= s2_status;
    s3_answer <= s2_answer;
  end

  always_ff @(posedge clk) begin
    if (s2_is_lookup | s2_fill_read | s2_inv_read | s2_sweep_read) begin
      for (int way = 0; way < WAYS; way++) begin
        s3_tag[way] <= tag_read_data[way];
      end
    end
  end

  // S3: compare four ways
  logic [EPOCH_W-1:0]    live_epoch;
  logic [VPAGE_W-1:0]    reference_page;
  logic [VPAGE_W-1:0]    reference_mask;
  logic [WAYS-1:0]       way_match;
  logic [WAYS-1:0]       way_present;
  logic                  s3_is_lookup;
  logic                  s3_same_key;
  logic                  s3_same_second;
  logic                  s3_same_third;
  logic                  s4_is_lookup;

  assign live_epoch = tdi_epoch[s3_tdi];
  assign s3_is_lookup = s3_lookup | s3_replay;

  always_comb begin
    reference_page = s3_page;
    reference_mask = '0;
    if (s3_fill_read) begin
      reference_page = fill_page;
      reference_mask = fill_mask;
    end else if (s3_inv_read) begin
      reference_page = inv_page;
      reference_mask = inv_mask;
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic                 valid;
      logic [VPAGE_W-1:0]   page;
      logic [HANDLE_W-1:0]  handle;
      logic [TDI_W-1:0]     tdi;
      logic [EPOCH_W-1:0]   epoch;
      logic [1:0]           size;
      logic [VPAGE_W-1:0]   entry_mask;
      logic                 page_equal;
      valid = s3_tag[way][TAG_VALID];
      page = {s3_tag[way][TAG_PAGE +: PAGE_HIGH_W], s3_set};
      handle = s3_tag[way][TAG_HANDLE +: HANDLE_W];
      tdi = s3_tag[way][TAG_TDI +: TDI_W];
      epoch = s3_tag[way][TAG_EPOCH +: EPOCH_W];
      size = s3_tag[way][TAG_SIZE +: 2];
      entry_mask = '0;
      if (size == SIZE_2M) begin
        entry_mask[8:0] = '1;
      end else if (size == SIZE_1G) begin
        entry_mask[17:0] = '1;
      end
      page_equal = ((page ^ reference_page) & ~(entry_mask | reference_mask)) == '0;
      way_present[way] = valid;
      if (s3_fill_read) begin
        way_match[way] = valid & (handle == fill_read_handle) & page_equal;
      end else if (s3_inv_read) begin
        way_match[way] = valid & inv_handles[handle] & inv_high_ok & page_equal;
      end else if (s3_sweep_read) begin
        way_match[way] = valid & ((epoch != tdi_epoch[tdi]) | !handle_bound[handle]);
      end else begin
        way_match[way] = valid & (handle == s3_handle) & (tdi == s3_tdi) & (epoch == live_epoch) & page_equal;
      end
    end
  end

  assign cam_key_handle = s3_handle;
  assign cam_key_page = s2_page;
  assign s3_same_key = s4_is_lookup & s3_is_lookup & (s3_handle == s4_handle) & (s3_page == s4_page);
  assign s3_same_second = recent_miss_q[0] & s3_is_lookup & (s3_handle == recent_handle_q[0]) & (s3_page == recent_page_q[0]);
  assign s3_same_third = recent_miss_q[1] & s3_is_lookup & (s3_handle == recent_handle_q[1]) & (s3_page == recent_page_q[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_lookup <= 1'b0;
      s4_replay <= 1'b0;
      s4_respond <= 1'b0;
      s4_fill_read <= 1'b0;
      s4_fill_write <= 1'b0;
      s4_inv_read <= 1'b0;
      s4_sweep_read <= 1'b0;
      s4_mute <= 1'b0;
    end else begin
      s4_lookup <= s3_lookup;
      s4_replay <= s3_replay;
      s4_respond <= s3_respond;
      s4_fill_read <= s3_fill_read;
      s4_fill_write <= s3_fill_write;
      s4_inv_read <= s3_inv_read;
      s4_sweep_read <= s3_sweep_read;
      s4_mute <= s3_mute | dev_rst;
    end
  end

  always_ff @(posedge clk) begin
    s4_port <= s3_port;
    s4_set <= s3_set;
    s4_page <= s3_page;
    s4_id <= s3_id;
    s4_access <= s3_access;
    s4_handle <= s3_handle;
    s4_tdi <= s3_tdi;
    s4_bound <= s3_bound;
    s4_epoch <= s3_is_lookup ? live_epoch : s3_epoch;
    s4_status <= s3_status;
    s4_answer <= s3_answer;
    s4_match <= way_match;
    s4_present <= way_present;
    s4_cam_hit <= cam_hit & s3_is_lookup;
    s4_cam_index <= cam_index;
    s4_same_as_previous <= s3_same_key;
    s4_same_as_second <= s3_same_second;
    s4_same_as_third <= s3_same_third;
    s4_victim <= victim_q[s3_set];
    for (int way = 0; way < WAYS; way++) begin
      s4_perms[way] <= s3_tag[way][TAG_PERMS +: 4];
      s4_size[way] <= s3_tag[way][TAG_SIZE +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (s3_is_lookup) begin
      for (int way = 0; way < WAYS; way++) begin
        s4_word[way] <= data_read_data[way][PPAGE_W-1:0];
      end
    end
  end

  // S4: way select and permission check
  logic                  hit;
  logic [3:0]            perms;
  logic [1:0]            size;
  logic [PPAGE_W-1:0]    word;
  logic [PPAGE_W-1:0]    hit_page;
  logic                  permitted;
  logic                  run_live;
  logic                  bound_live;
  logic                  answered;
  logic [2:0]            lookup_status;
  logic                  miss;
  logic                  join_previous;
  logic                  join_recent;
  logic [OST_INDEX_W-1:0] recent_index;
  logic                  join_cam;

  assign s4_is_lookup = s4_lookup | s4_replay;
  assign hit = |s4_match;

  always_comb begin
    perms = '0;
    size = '0;
    word = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (s4_match[way]) begin
        perms = perms | s4_perms[way];
        size = size | s4_size[way];
        word = word | s4_word[way];
      end
    end
  end

  // Bits below a large page come from the lookup's own page.
  always_comb begin
    hit_page = word;
    if (size == SIZE_2M) begin
      hit_page[8:0] = s4_page[8:0];
    end else if (size == SIZE_1G) begin
      hit_page[17:0] = s4_page[17:0];
    end
  end

  assign permitted = (s4_access[ACCESS_WRITE] ? perms[PERM_WRITE] : perms[PERM_READ])
                   & (!s4_access[ACCESS_EXEC] | perms[PERM_EXEC])
                   & (!s4_access[ACCESS_PRIV] | perms[PERM_PRIV]);

  // RUN, the epoch and the binding are checked again here, for lookups and
  // fill answers alike, so that a purge or a rebinding after S3, or after a
  // fill's write slot, can neither be hit through, answer OK nor allocate a
  // request. A lookup compares the epoch that S3 used, a fill answer the one
  // that its write slot put in the tag.
  assign run_live = tdi_run[s4_tdi] & !(kill_tdi_valid & (kill_tdi == s4_tdi)) & (tdi_epoch[s4_tdi] == s4_epoch);
  assign bound_live = handle_bound[s4_handle] & !(kill_handle_valid & kill_handle_retire & (kill_handle == s4_handle));

  always_comb begin
    answered = 1'b1;
    lookup_status = STATUS_OK;
    if (!s4_bound) begin
      lookup_status = STATUS_NO_BINDING;
    end else if (!run_live) begin
      lookup_status = STATUS_NOT_RUN;
    end else if (!bound_live) begin
      lookup_status = STATUS_REBOUND;
    end else if (hit) begin
      lookup_status = permitted ? STATUS_OK : STATUS_NO_PERMISSION;
    end else begin
      answered = 1'b0;
    end
  end

  assign miss = s4_is_lookup & !answered;
  // A miss joins the nearest earlier miss on its page, else the in-flight
  // page table's entry. The owner of a request stays in the replay queue for
  // at least four cycles, so a request joined this way still has a waiter.
  assign join_previous = (s4_same_as_previous & recent_miss_q[0]) | s4_same_as_second | s4_same_as_third;
  assign join_cam = s4_cam_hit;

  always_comb begin
    recent_index = recent_index_q[2];
    if (s4_same_as_previous) begin
      recent_index = recent_index_q[0];
    end else if (s4_same_as_second) begin
      recent_index = recent_index_q[1];
    end
  end

  assign join_valid = miss & (join_previous | join_cam);
  assign join_index = join_previous ? recent_index : s4_cam_index;
  assign alloc_valid = miss & !join_previous & !join_cam;
  assign alloc_handle = s4_handle;
  assign alloc_tdi = s4_tdi;
  assign alloc_port = s4_port;
  assign alloc_live = !(s4_mute | dev_rst);
  assign alloc_page = s4_page;
  assign alloc_stream = tdi_stream[s4_tdi];
  assign alloc_id = s4_id;
  assign alloc_access = s4_access;

  assign enqueue_valid = miss;
  assign enqueue_data = {s4_page, s4_id, s4_access, (alloc_valid ? alloc_index : join_index), s4_port};
  assign enqueue_live = alloc_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int depth = 0; depth < 3; depth++) begin
        recent_miss_q[depth] <= 1'b0;
      end
    end else begin
      recent_miss_q[0] <= miss;
      recent_miss_q[1] <= recent_miss_q[0];
      recent_miss_q[2] <= recent_miss_q[1];
    end
  end

  always_ff @(posedge clk) begin
    recent_handle_q[0] <= s4_handle;
    recent_handle_q[1] <= recent_handle_q[0];
    recent_page_q[0] <= s4_page;
    recent_page_q[1] <= recent_page_q[0];
    recent_index_q[0] <= alloc_valid ? alloc_index : join_index;
    recent_index_q[1] <= recent_index_q[0];
    recent_index_q[2] <= recent_index_q[1];
  end

  assign hit_event = s4_is_lookup & answered & hit & (lookup_status == STATUS_OK) & !(s4_mute | dev_rst);
  assign miss_event = miss;

  // Fill read: update in place, else a free way, else the round-robin victim
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] lowest_match;
  logic [WAYS-1:0] lowest_free;
  logic            use_victim;

  assign free_ways = ~s4_present;
  assign lowest_match = s4_match & ~(s4_match - 1'b1);
  assign lowest_free = free_ways & ~(free_ways - 1'b1);
  assign use_victim = (s4_match == '0) & (free_ways == '0);

  assign fill_decision_valid = s4_fill_read;
  assign fill_decision_way = (s4_match != '0) ? lowest_match : ((free_ways != '0) ? lowest_free : (WAYS'(1) << s4_victim));
  assign fill_decision_clear = s4_match & ~lowest_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < SETS; set++) begin
        victim_q[set] <= 2'd0;
      end
    end else if (s4_fill_read & use_victim) begin
      victim_q[s4_set] <= s4_victim + 2'd1;
    end
  end

  // A fill write must not land between the read and the write-back of an
  // invalidation or sweep read of the same set, whose write-back would clear it.
  assign fill_set_busy = ((s2_inv_read | s2_sweep_read) & (s2_set == fill_set))
                       | ((s3_inv_read | s3_sweep_read) & (s3_set == fill_set))
                       | ((s4_inv_read | s4_sweep_read) & (s4_set == fill_set));

  // Write-back
  assign writeback_valid = (s4_inv_read | s4_sweep_read) & (s4_match != '0);
  assign writeback_next = (s3_inv_read | s3_sweep_read) & (way_match != '0);
  assign writeback_set = s4_set;
  assign writeback_ways = s4_match;

  // Response. S4 of a slot of port 0 ends on a dev edge, so the port whose
  // response register this cycle loads is the opposite of dev_edge.
  logic                  response_valid;
  logic [LKP_ID_W-1:0]   response_id;
  logic [PPAGE_W-1:0]    response_page;
  logic [2:0]            response_status;
  logic                  response_port;

  always_comb begin
    response_valid = 1'b0;
    response_id = s4_id;
    response_page = '0;
    response_status = STATUS_OK;
    if (s4_is_lookup & answered) begin
      response_valid = 1'b1;
      response_status = lookup_status;
      if (lookup_status == STATUS_OK) begin
        response_page = hit_page;
      end
    end else if (s4_respond) begin
      response_valid = 1'b1;
      response_status = s4_status;
    end else if (s4_fill_write & s4_answer) begin
      response_valid = 1'b1;
      response_id = fill_rsp_id;
      response_status = fill_rsp_status;
      response_page = fill_rsp_page;
      if (fill_rsp_status == STATUS_OK) begin
        if (!run_live) begin
          response_status = STATUS_NOT_RUN;
          response_page = '0;
        end else if (!bound_live) begin
          response_status = STATUS_REBOUND;
          response_page = '0;
        end
      end
    end
    if (s4_mute | dev_rst) begin
      response_valid = 1'b0;
    end
  end

  assign response_port = !dev_edge;

  // The response registers are read on dev edges, so they change only at the
  // core edge between two dev edges. Port 1's S4 ends there. Port 0's S4 ends
  // on a dev edge, so its response waits one core cycle in a holding register,
  // which the port would only have sampled at the following dev edge anyway.
  logic                  held_valid;
  logic [LKP_ID_W-1:0]   held_id;
  logic [PPAGE_W-1:0]    held_page;
  logic [2:0]            held_status;

  always_ff @(posedge clk) begin
    if (rst | dev_rst) begin
      held_valid <= 1'b0;
      held_id <= '0;
      held_page <= '0;
      held_status <= 3'd0;
    end else if (!response_port) begin
      held_valid <= response_valid;
      held_id <= response_valid ? response_id : '0;
      held_page <= response_valid ? response_page : '0;
      held_status <= response_valid ? response_status : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | dev_rst) begin
      rsp0_valid <= 1'b0;
      rsp0_id <= '0;
      rsp0_page <= '0;
      rsp0_status <= 3'd0;
      rsp1_valid <= 1'b0;
      rsp1_id <= '0;
      rsp1_page <= '0;
      rsp1_status <= 3'd0;
    end else if (response_port) begin
      rsp0_valid <= held_valid;
      rsp0_id <= held_id;
      rsp0_page <= held_page;
      rsp0_status <= held_status;
      rsp1_valid <= response_valid;
      rsp1_id <= response_valid ? response_id : '0;
      rsp1_page <= response_valid ? response_page : '0;
      rsp1_status <= response_valid ? response_status : 3'd0;
    end
  end

  // Lookups in flight
  assign stage_valid = {s4_is_lookup, s3_is_lookup, s2_replay};
  assign stage_lookups = {s4_is_lookup, s3_is_lookup, s2_is_lookup};
  assign stage_handle[0] = s2_handle;
  assign stage_handle[1] = s3_handle;
  assign stage_handle[2] = s4_handle;

  // Invariants
  assert property (@(posedge clk) disable iff (rst) (s4_is_lookup | s4_respond | (s4_fill_write & s4_answer)) |-> (s4_port == response_port));
  assert property (@(posedge clk) disable iff (rst) s4_is_lookup |-> $onehot0(s4_match));
  assert property (@(posedge clk) disable iff (rst) alloc_valid |-> alloc_ready);

  // No OK response leaves S4 for a TDI out of RUN or under an old epoch
  assert property (@(posedge clk) disable iff (rst)
    (response_valid & (response_status == STATUS_OK)) |-> (tdi_run[s4_tdi] & (tdi_epoch[s4_tdi] == s4_epoch)));

endmodule
