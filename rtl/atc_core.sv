// Lookup ports, pipeline, miss handling and the cache memories
module atc_core
  import atc_pkg::*;
#(
  parameter int PASID_ENTRIES = 32
) (
  // Clocks and resets
  input  logic                 clk_core,
  input  logic                 clk_dev,
  input  logic                 core_rst,
  input  logic                 dev_rst,
  input  logic                 sec_rst,
  input  logic                 power_on_rst,
  input  logic                 dev_edge,
  input  logic                 sec_edge,
  input  logic                 scan_en,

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

  // Register commands from the AXI4-Lite slave (dev domain, four-phase)
  input  logic                 cfg_req_valid,
  input  logic [1:0]           cfg_req_op,
  input  logic [11:0]          cfg_req_addr,
  input  logic [31:0]          cfg_req_wdata,
  input  logic [6:0]           cfg_req_index,
  input  logic [PASID_W-1:0]   cfg_req_pasid,
  input  logic [31:0]          cfg_req_ctrl,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rsp_rdata,
  output logic [PASID_W-1:0]   cfg_rsp_pasid,
  output logic [31:0]          cfg_rsp_ctrl,
  output logic [HANDLE_W-1:0]  cfg_rsp_handle,
  output logic                 core_ready,
  output logic                 pool_empty,

  // Security operations (sec domain, four-phase)
  input  logic                 secq_valid,
  input  logic [1:0]           secq_op,
  input  logic [TDI_W-1:0]     secq_tdi,
  output logic                 secq_ack,
  output logic [EPOCH_W-1:0]   secq_epoch,

  // Translation Requests to the request builder
  output logic                 tr_valid,
  input  logic                 tr_ready,
  output logic [TAG_W-1:0]     tr_tag,
  output logic [PASID_W-1:0]   tr_pasid,
  output logic [FUNC_W-1:0]    tr_func,
  output logic [VPAGE_W-1:0]   tr_page,
  output logic [STREAM_W-1:0]  tr_stream,
  input  logic                 tx_request_valid,
  input  logic [OST_INDEX_W-1:0] tx_request_index,

  // Invalidate Completions to the request builder
  output logic                 ic_valid,
  input  logic                 ic_ready,
  output logic [ITAG_W-1:0]    ic_itag,
  output logic [FUNC_W-1:0]    ic_func,
  output logic [STREAM_W-1:0]  ic_stream,

  // Translation Completions from the completion parser
  input  logic                 tc_valid,
  output logic                 tc_ready,
  input  logic                 rx_completion_valid,
  input  logic [TAG_W-1:0]     rx_completion_tag,
  input  logic [TAG_W-1:0]     tc_tag,
  input  logic [2:0]           tc_status,
  input  logic [3:0]           tc_perms,
  input  logic                 tc_size_bit,
  input  logic [PPAGE_W-1:0]   tc_addr,
  input  logic [STREAM_W-1:0]  tc_stream,
  input  logic [2:0]           tc_substream,
  input  logic                 tc_t,
  input  logic                 tc_integrity_ok,

  // Invalidate Requests from the completion parser's queue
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
  input  logic                 ir_integrity_ok
);

  // Registered register command
  logic        cmd_withdrawn_q;
  logic [1:0]  cmd_op_q;
  logic [11:0] cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic [6:0]  cmd_index_q;
  logic [PASID_W-1:0] cmd_pasid_q;
  logic [31:0] cmd_ctrl_q;

  // Shared signals
  logic                  pass_start;
  logic                  pass_end;
  logic                  take0;
  logic                  take1;
  logic                  accept_enable;
  logic                  core_ready_q;
  logic                  pool_empty_core;
  logic [1:0]            done_seen;
  logic                  inv_request;

  logic                  port0_valid;
  logic [LKP_ID_W-1:0]   port0_id;
  logic [PASID_W-1:0]    port0_pasid;
  logic [FUNC_W-1:0]     port0_func;
  logic [VPAGE_W-1:0]    port0_page;
  logic [2:0]            port0_access;
  logic                  port1_valid;
  logic [LKP_ID_W-1:0]   port1_id;
  logic [PASID_W-1:0]    port1_pasid;
  logic [FUNC_W-1:0]     port1_func;
  logic [VPAGE_W-1:0]    port1_page;
  logic [2:0]            port1_access;

  logic                  rsp0_valid;
  logic [LKP_ID_W-1:0]   rsp0_id;
  logic [PPAGE_W-1:0]    rsp0_page;
  logic [2:0]            rsp0_status;
  logic                  rsp1_valid;
  logic [LKP_ID_W-1:0]   rsp1_id;
  logic [PPAGE_W-1:0]    rsp1_page;
  logic [2:0]            rsp1_status;

  logic                  clear_valid;
  logic [SET_W-1:0]      clear_set;
  logic                  writeback_valid;
  logic                  writeback_next;
  logic [SET_W-1:0]      writeback_set;
  logic [WAYS-1:0]       writeback_ways;
  logic                  fill_read_valid;
  logic                  fill_write_valid;
  logic                  fill_write_answer;
  logic                  fill_write_port;
  logic [SET_W-1:0]      fill_set;
  logic [SET_W-1:0]      fill_read_set;
  logic [WAYS-1:0]       fill_write_way;
  logic [WAYS-1:0]       fill_clear_ways;
  logic [63:0]           fill_tag;
  logic                  grant_fill_read;
  logic                  grant_fill_write;
  logic                  sweep_valid;
  logic                  sweep_forced;
  logic [SET_W-1:0]      sweep_set;
  logic                  grant_sweep;
  logic                  inv_valid;
  logic [SET_W-1:0]      inv_set;
  logic                  grant_inv;

  logic                  replay_valid;
  logic                  replay_port;
  logic                  replay_respond;
  logic [2:0]            replay_status;
  logic [VPAGE_W-1:0]    replay_page;
  logic [LKP_ID_W-1:0]   replay_id;
  logic [2:0]            replay_access;
  logic [HANDLE_W-1:0]   replay_handle;
  logic [TDI_W-1:0]      replay_tdi;
  logic                  grant_replay;

  logic                  tag_enable;
  logic [SET_W-1:0]      tag_address;
  logic [WAYS-1:0]       tag_write;
  logic [63:0]           tag_write_data [WAYS];
  logic [63:0]           tag_read_data [WAYS];
  logic                  data_enable;
  logic [WAYS-1:0]       data_write;
  logic [SET_W-1:0]      data_address;
  logic [63:0]           data_write_data;
  logic [63:0]           data_read_data [WAYS];

  logic                  s1_lookup;
  logic                  s1_replay;
  logic                  s1_respond;
  logic                  s1_fill_read;
  logic                  s1_fill_write;
  logic                  s1_inv_read;
  logic                  s1_sweep_read;
  logic                  s1_port;
  logic [SET_W-1:0]      s1_set;
  logic [VPAGE_W-1:0]    s1_page;
  logic [LKP_ID_W-1:0]   s1_id;
  logic [PASID_W-1:0]    s1_pasid;
  logic [FUNC_W-1:0]     s1_func;
  logic [2:0]            s1_access;
  logic [HANDLE_W-1:0]   s1_handle;
  logic [TDI_W-1:0]      s1_tdi;
  logic [2:0]            s1_status;
  logic                  s1_answer;

  logic [PASID_W-1:0]    search_pasid;
  logic [FUNC_W-1:0]     search_func;
  logic                  search_found;
  logic [HANDLE_W-1:0]   search_handle;
  logic [TDI_W-1:0]      search_tdi;

  logic                  cfg_read_valid;
  logic [6:0]            cfg_read_index;
  logic                  inv_read_valid;
  logic [6:0]            inv_read_index;
  logic                  inv_read_grant;
  logic                  tr_read_valid;
  logic [HANDLE_W-1:0]   tr_read_handle;
  logic                  tr_read_grant;
  logic                  read_valid;
  logic [PASID_W-1:0]    read_pasid;
  logic [FUNC_W-1:0]     read_func;
  logic [TDI_W-1:0]      read_tdi;
  logic [HANDLE_W-1:0]   read_handle;
  logic                  bind_write;
  logic                  retire_valid;
  logic [HANDLE_W-1:0]   retire_handle;
  logic [HANDLES-1:0]    handle_bound;
  logic [HANDLE_W-1:0]   pool_handle;
  logic [HANDLE_W-1:0]   query_handle;
  logic                  query_busy;
  logic                  handle_sweep_work;
  logic                  handle_sweep_waiting;

  logic [TDIS-1:0]       tdi_run;
  logic [EPOCH_W-1:0]    tdi_epoch [TDIS];
  logic [STREAM_W-1:0]   tdi_stream [TDIS];
  logic                  kill_tdi_valid;
  logic [TDI_W-1:0]      kill_tdi;
  logic                  epoch_sweep_work;
  logic                  advance_blocked;
  logic                  stream_write;

  logic                  kill_handle_valid;
  logic                  kill_handle_retire;
  logic [HANDLE_W-1:0]   kill_handle;
  logic                  inv_kill_request;
  logic [HANDLE_W-1:0]   inv_kill_handle;

  logic [HANDLE_W-1:0]   fill_handle;
  logic [HANDLE_W-1:0]   fill_read_handle;
  logic [WAYS-1:0]       fill_data_way;
  logic [TDI_W-1:0]      fill_tdi;
  logic [VPAGE_W-1:0]    fill_page;
  logic [VPAGE_W-1:0]    fill_mask;
  logic [PPAGE_W-1:0]    fill_translation;
  logic [LKP_ID_W-1:0]   fill_rsp_id;
  logic [PPAGE_W-1:0]    fill_rsp_page;
  logic [2:0]            fill_rsp_status;
  logic                  fill_decision_valid;
  logic [WAYS-1:0]       fill_decision_way;
  logic [WAYS-1:0]       fill_decision_clear;
  logic                  fill_set_busy;
  logic                  fill_owed;
  logic                  large_fill;

  logic                  inv_marking;
  logic [VPAGE_W-1:0]    inv_page;
  logic [VPAGE_W-1:0]    inv_mask;
  logic                  inv_high_ok;
  logic [HANDLES-1:0]    inv_handles;

  logic [HANDLE_W-1:0]   cam_key_handle;
  logic [VPAGE_W-1:0]    cam_key_page;
  logic                  cam_hit;
  logic [OST_INDEX_W-1:0] cam_index;
  logic                  alloc_ready;
  logic [OST_INDEX_W-1:0] alloc_index;
  logic                  alloc_valid;
  logic [HANDLE_W-1:0]   alloc_handle;
  logic [TDI_W-1:0]      alloc_tdi;
  logic                  alloc_port;
  logic                  alloc_live;
  logic [VPAGE_W-1:0]    alloc_page;
  logic [STREAM_W-1:0]   alloc_stream;
  logic [LKP_ID_W-1:0]   alloc_id;
  logic [2:0]            alloc_access;
  logic                  join_valid;
  logic [OST_INDEX_W-1:0] join_index;
  logic                  enqueue_valid;
  logic [63:0]           enqueue_data;
  logic                  enqueue_live;
  logic [5:0]            enqueue_position;

  logic [OST_INDEX_W-1:0] head_index;
  logic                  head_resolved;
  logic                  head_replay;
  logic [2:0]            head_status;
  logic                  head_answered;
  logic [HANDLE_W-1:0]   head_handle;
  logic [TDI_W-1:0]      head_tdi;
  logic                  pop_valid;
  logic [OST_INDEX_W-1:0] pop_index;
  logic                  pop_answered;
  logic [5:0]            pop_position;

  logic [2:0]            stage_valid;
  logic [HANDLE_W-1:0]   stage_handle [3];

  logic                  ost_read_enable;
  logic [OST_INDEX_W-1:0] ost_read_address;
  logic [63:0]           ost_read_data;
  logic                  ost_write_enable;
  logic [OST_INDEX_W-1:0] ost_write_address;
  logic [63:0]           ost_write_data;
  logic                  replay_read_enable;
  logic [5:0]            replay_read_address;
  logic [63:0]           replay_read_data;
  logic                  replay_write_enable;
  logic [5:0]            replay_write_address;
  logic [63:0]           replay_write_data;

  logic [OST_INDEX_W:0]  held_count;
  logic [6:0]            replay_words;
  logic [1:0]            port0_buffered;
  logic [1:0]            port1_buffered;
  logic [2:0]            stage_lookups;
  logic [3:0]            pending_lookups;
  logic [7:0]            replay_demand;
  logic                  timeout_write;
  logic [15:0]           timeout_value;
  logic                  hit_event;
  logic                  miss_event;
  logic                  completion_drop;
  logic                  request_drop;
  logic                  complete_event;

  // Lookup ports take requests only while every lookup they might still
  // hold can miss without finding the replay queue or the table full.
  // Every core register that dev flops read changes only at the core edge
  // between two dev edges. In simulation clk_dev rises a delta after the core
  // flops update, so a change on a shared edge would be seen a dev cycle
  // earlier than in the netlist.
  logic accept_q;
  logic status_ready_q;
  logic status_pool_empty_q;

  // Words that the replay queue may have to take: its own, the held OST
  // entries (see atc_miss_table), every lookup in the ports and in S1 to S4,
  // and the four that the ports can still take before a closed decision
  // reaches their ready: one dev edge already let through by the previous
  // decision and one more while this one travels. Within 63, a miss always
  // finds a word and an entry.
  assign pending_lookups = 4'(port0_valid) + 4'(port0_buffered) + 4'(port1_valid) + 4'(port1_buffered)
                         + 4'(s1_lookup | s1_replay) + 4'(stage_lookups[0]) + 4'(stage_lookups[1]) + 4'(stage_lookups[2]);
  assign replay_demand = 8'(replay_words) + held_count + 8'(pending_lookups) + 8'd4;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      accept_q <= 1'b0;
      status_ready_q <= 1'b0;
      status_pool_empty_q <= 1'b0;
    end else if (!dev_edge) begin
      accept_q <= core_ready_q & (replay_demand <= 8'(REPLAY_DEPTH - 1));
      status_ready_q <= core_ready_q;
      status_pool_empty_q <= pool_empty_core;
    end
  end

  assign accept_enable = accept_q;
  assign core_ready = status_ready_q;
  assign pool_empty = status_pool_empty_q;

  atc_lookup_port u_lookup_port0 (
    .clk_dev         (clk_dev),
    .dev_rst         (dev_rst),
    .req_valid       (lkp0_req_valid),
    .req_ready       (lkp0_req_ready),
    .req_id          (lkp0_req_id),
    .req_pasid       (lkp0_req_pasid),
    .req_func        (lkp0_req_func),
    .req_page        (lkp0_req_page),
    .req_access      (lkp0_req_access),
    .rsp_valid       (lkp0_rsp_valid),
    .rsp_id          (lkp0_rsp_id),
    .rsp_page        (lkp0_rsp_page),
    .rsp_status      (lkp0_rsp_status),
    .inv_req         (lkp0_inv_req),
    .inv_done        (lkp0_inv_done),
    .accept_enable   (accept_enable),
    .take            (take0),
    .port_valid      (port0_valid),
    .port_buffered   (port0_buffered),
    .port_id         (port0_id),
    .port_pasid      (port0_pasid),
    .port_func       (port0_func),
    .port_page       (port0_page),
    .port_access     (port0_access),
    .core_rsp_valid  (rsp0_valid),
    .core_rsp_id     (rsp0_id),
    .core_rsp_page   (rsp0_page),
    .core_rsp_status (rsp0_status),
    .inv_request     (inv_request),
    .inv_done_seen   (done_seen[0])
  );

  atc_lookup_port u_lookup_port1 (
    .clk_dev         (clk_dev),
    .dev_rst         (dev_rst),
    .req_valid       (lkp1_req_valid),
    .req_ready       (lkp1_req_ready),
    .req_id          (lkp1_req_id),
    .req_pasid       (lkp1_req_pasid),
    .req_func        (lkp1_req_func),
    .req_page        (lkp1_req_page),
    .req_access      (lkp1_req_access),
    .rsp_valid       (lkp1_rsp_valid),
    .rsp_id          (lkp1_rsp_id),
    .rsp_page        (lkp1_rsp_page),
    .rsp_status      (lkp1_rsp_status),
    .inv_req         (lkp1_inv_req),
    .inv_done        (lkp1_inv_done),
    .accept_enable   (accept_enable),
    .take            (take1),
    .port_valid      (port1_valid),
    .port_buffered   (port1_buffered),
    .port_id         (port1_id),
    .port_pasid      (port1_pasid),
    .port_func       (port1_func),
    .port_page       (port1_page),
    .port_access     (port1_access),
    .core_rsp_valid  (rsp1_valid),
    .core_rsp_id     (rsp1_id),
    .core_rsp_page   (rsp1_page),
    .core_rsp_status (rsp1_status),
    .inv_request     (inv_request),
    .inv_done_seen   (done_seen[1])
  );

  // Stage S1
  atc_slot_arbiter u_slot_arbiter (
    .clk               (clk_core),
    .rst               (core_rst),
    .dev_edge          (dev_edge),
    .clear_valid       (clear_valid),
    .clear_set         (clear_set),
    .writeback_valid   (writeback_valid),
    .writeback_next    (writeback_next),
    .writeback_set     (writeback_set),
    .writeback_ways    (writeback_ways),
    .fill_write_valid  (fill_write_valid),
    .fill_write_answer (fill_write_answer),
    .fill_write_port   (fill_write_port),
    .fill_set          (fill_set),
    .fill_write_way    (fill_write_way),
    .fill_clear_ways   (fill_clear_ways),
    .fill_tag          (fill_tag),
    .fill_read_valid   (fill_read_valid),
    .fill_read_set     (fill_read_set),
    .sweep_forced      (sweep_forced),
    .sweep_valid       (sweep_valid),
    .sweep_set         (sweep_set),
    .inv_valid         (inv_valid),
    .inv_set           (inv_set),
    .grant_fill_write  (grant_fill_write),
    .grant_fill_read   (grant_fill_read),
    .grant_sweep       (grant_sweep),
    .grant_inv         (grant_inv),
    .replay_valid      (replay_valid),
    .replay_port       (replay_port),
    .replay_respond    (replay_respond),
    .replay_status     (replay_status),
    .replay_page       (replay_page),
    .replay_id         (replay_id),
    .replay_access     (replay_access),
    .replay_handle     (replay_handle),
    .replay_tdi        (replay_tdi),
    .grant_replay      (grant_replay),
    .port0_valid       (port0_valid),
    .port0_id          (port0_id),
    .port0_pasid       (port0_pasid),
    .port0_func        (port0_func),
    .port0_page        (port0_page),
    .port0_access      (port0_access),
    .port1_valid       (port1_valid),
    .port1_id          (port1_id),
    .port1_pasid       (port1_pasid),
    .port1_func        (port1_func),
    .port1_page        (port1_page),
    .port1_access      (port1_access),
    .take0             (take0),
    .take1             (take1),
    .tag_enable        (tag_enable),
    .tag_address       (tag_address),
    .tag_write         (tag_write),
    .tag_write_data    (tag_write_data),
    .s1_lookup         (s1_lookup),
    .s1_replay         (s1_replay),
    .s1_respond        (s1_respond),
    .s1_fill_read      (s1_fill_read),
    .s1_fill_write     (s1_fill_write),
    .s1_inv_read       (s1_inv_read),
    .s1_sweep_read     (s1_sweep_read),
    .s1_port           (s1_port),
    .s1_set            (s1_set),
    .s1_page           (s1_page),
    .s1_id             (s1_id),
    .s1_pasid          (s1_pasid),
    .s1_func           (s1_func),
    .s1_access         (s1_access),
    .s1_handle         (s1_handle),
    .s1_tdi            (s1_tdi),
    .s1_status         (s1_status),
    .s1_answer         (s1_answer)
  );

  // Cache arrays
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    atc_sram_256x64 u_tag_ram (
      .clk        (clk_core),
      .enable     (tag_enable),
      .write      (tag_write[way]),
      .address    (tag_address),
      .write_data (tag_write_data[way]),
      .read_data  (tag_read_data[way])
    );

    atc_sram_256x64 u_data_ram (
      .clk        (clk_core),
      .enable     (data_enable | data_write[way]),
      .write      (data_write[way]),
      .address    (data_address),
      .write_data (data_write_data),
      .read_data  (data_read_data[way])
    );
  end

  // Stages S2 to S4
  atc_lookup_pipe u_lookup_pipe (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .dev_rst             (dev_rst),
    .dev_edge            (dev_edge),
    .s1_lookup           (s1_lookup),
    .s1_replay           (s1_replay),
    .s1_respond          (s1_respond),
    .s1_fill_read        (s1_fill_read),
    .s1_fill_write       (s1_fill_write),
    .s1_inv_read         (s1_inv_read),
    .s1_sweep_read       (s1_sweep_read),
    .s1_port             (s1_port),
    .s1_set              (s1_set),
    .s1_page             (s1_page),
    .s1_id               (s1_id),
    .s1_pasid            (s1_pasid),
    .s1_func             (s1_func),
    .s1_access           (s1_access),
    .s1_handle           (s1_handle),
    .s1_tdi              (s1_tdi),
    .s1_status           (s1_status),
    .s1_answer           (s1_answer),
    .tag_read_data       (tag_read_data),
    .data_enable         (data_enable),
    .data_write          (data_write),
    .data_address        (data_address),
    .data_write_data     (data_write_data),
    .data_read_data      (data_read_data),
    .search_pasid        (search_pasid),
    .search_func         (search_func),
    .search_found        (search_found),
    .search_handle       (search_handle),
    .search_tdi          (search_tdi),
    .tdi_run             (tdi_run),
    .tdi_epoch           (tdi_epoch),
    .tdi_stream          (tdi_stream),
    .kill_tdi_valid      (kill_tdi_valid),
    .kill_tdi            (kill_tdi),
    .handle_bound        (handle_bound),
    .kill_handle_valid   (kill_handle_valid),
    .kill_handle_retire  (kill_handle_retire),
    .kill_handle         (kill_handle),
    .fill_handle         (fill_handle),
    .fill_read_handle    (fill_read_handle),
    .fill_tdi            (fill_tdi),
    .fill_page           (fill_page),
    .fill_mask           (fill_mask),
    .fill_set            (fill_set),
    .fill_way            (fill_data_way),
    .fill_translation    (fill_translation),
    .fill_rsp_id         (fill_rsp_id),
    .fill_rsp_page       (fill_rsp_page),
    .fill_rsp_status     (fill_rsp_status),
    .fill_decision_valid (fill_decision_valid),
    .fill_decision_way   (fill_decision_way),
    .fill_decision_clear (fill_decision_clear),
    .fill_set_busy       (fill_set_busy),
    .inv_page            (inv_page),
    .inv_mask            (inv_mask),
    .inv_high_ok         (inv_high_ok),
    .inv_handles         (inv_handles),
    .cam_key_handle      (cam_key_handle),
    .cam_key_page        (cam_key_page),
    .cam_hit             (cam_hit),
    .cam_index           (cam_index),
    .alloc_ready         (alloc_ready),
    .alloc_index         (alloc_index),
    .alloc_valid         (alloc_valid),
    .alloc_handle        (alloc_handle),
    .alloc_tdi           (alloc_tdi),
    .alloc_port          (alloc_port),
    .alloc_live          (alloc_live),
    .alloc_page          (alloc_page),
    .alloc_stream        (alloc_stream),
    .alloc_id            (alloc_id),
    .alloc_access        (alloc_access),
    .join_valid          (join_valid),
    .join_index          (join_index),
    .enqueue_valid       (enqueue_valid),
    .enqueue_data        (enqueue_data),
    .enqueue_live        (enqueue_live),
    .writeback_valid     (writeback_valid),
    .writeback_next      (writeback_next),
    .writeback_set       (writeback_set),
    .writeback_ways      (writeback_ways),
    .rsp0_valid          (rsp0_valid),
    .rsp0_id             (rsp0_id),
    .rsp0_page           (rsp0_page),
    .rsp0_status         (rsp0_status),
    .rsp1_valid          (rsp1_valid),
    .rsp1_id             (rsp1_id),
    .rsp1_page           (rsp1_page),
    .rsp1_status         (rsp1_status),
    .stage_valid         (stage_valid),
    .stage_lookups       (stage_lookups),
    .stage_handle        (stage_handle),
    .hit_event           (hit_event),
    .miss_event          (miss_event)
  );

  // Bindings and handles
  atc_pasid_table #(
    .PASID_ENTRIES (PASID_ENTRIES)
  ) u_pasid_table (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .search_pasid   (search_pasid),
    .search_func    (search_func),
    .search_found   (search_found),
    .search_handle  (search_handle),
    .search_tdi     (search_tdi),
    .cfg_read_valid (cfg_read_valid),
    .cfg_read_index (cfg_read_index),
    .inv_read_valid (inv_read_valid),
    .inv_read_index (inv_read_index),
    .inv_read_grant (inv_read_grant),
    .tr_read_valid  (tr_read_valid),
    .tr_read_handle (tr_read_handle),
    .tr_read_grant  (tr_read_grant),
    .read_valid     (read_valid),
    .read_pasid     (read_pasid),
    .read_func      (read_func),
    .read_tdi       (read_tdi),
    .read_handle    (read_handle),
    .write_valid    (bind_write),
    .write_index    (cmd_index_q),
    .write_pasid    (cmd_pasid_q),
    .write_func     (cmd_ctrl_q[7:0]),
    .write_tdi      (cmd_ctrl_q[11:8]),
    .write_bound    (cmd_ctrl_q[31]),
    .retire_valid   (retire_valid),
    .retire_handle  (retire_handle),
    .handle_bound   (handle_bound),
    .pool_empty     (pool_empty_core),
    .pool_handle    (pool_handle),
    .query_handle   (query_handle),
    .query_busy     (query_busy),
    .stage_valid    (stage_valid),
    .stage_handle   (stage_handle),
    .pass_start     (pass_start),
    .pass_end       (pass_end),
    .sweep_work     (handle_sweep_work),
    .sweep_waiting  (handle_sweep_waiting)
  );

  // A rebinding's retirement takes the discard bus ahead of the
  // invalidation engine, which waits a cycle.
  assign kill_handle_valid = retire_valid | inv_kill_request;
  assign kill_handle_retire = retire_valid;
  assign kill_handle = retire_valid ? retire_handle : inv_kill_handle;

  // TDI state and the security port
  atc_tdi_state u_tdi_state (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .sec_edge        (sec_edge),
    .secq_valid      (secq_valid),
    .secq_op         (secq_op),
    .secq_tdi        (secq_tdi),
    .secq_ack        (secq_ack),
    .secq_epoch      (secq_epoch),
    .stream_write    (stream_write),
    .stream_index    (cmd_addr_q[5:2]),
    .stream_value    (cmd_wdata_q[7:0]),
    .tdi_run         (tdi_run),
    .tdi_epoch       (tdi_epoch),
    .tdi_stream      (tdi_stream),
    .kill_valid      (kill_tdi_valid),
    .kill_tdi        (kill_tdi),
    .pass_start      (pass_start),
    .pass_end        (pass_end),
    .sweep_work      (epoch_sweep_work),
    .advance_blocked (advance_blocked)
  );

  // Requests, completions and fills
  atc_miss_table u_miss_table (
    .clk                  (clk_core),
    .rst                  (core_rst),
    .power_on_rst         (power_on_rst),
    .dev_rst              (dev_rst),
    .alloc_ready          (alloc_ready),
    .alloc_index          (alloc_index),
    .alloc_valid          (alloc_valid),
    .alloc_handle         (alloc_handle),
    .alloc_tdi            (alloc_tdi),
    .alloc_port           (alloc_port),
    .alloc_live           (alloc_live),
    .alloc_page           (alloc_page),
    .alloc_stream         (alloc_stream),
    .alloc_id             (alloc_id),
    .alloc_access         (alloc_access),
    .join_valid           (join_valid),
    .join_index           (join_index),
    .enqueue_position     (enqueue_position),
    .cam_key_handle       (cam_key_handle),
    .cam_key_page         (cam_key_page),
    .cam_hit              (cam_hit),
    .cam_index            (cam_index),
    .head_index           (head_index),
    .head_resolved        (head_resolved),
    .head_replay          (head_replay),
    .head_status          (head_status),
    .head_answered        (head_answered),
    .head_handle          (head_handle),
    .head_tdi             (head_tdi),
    .pop_valid            (pop_valid),
    .pop_index            (pop_index),
    .pop_answered         (pop_answered),
    .pop_position         (pop_position),
    .kill_tdi_valid       (kill_tdi_valid),
    .kill_tdi             (kill_tdi),
    .kill_handle_valid    (kill_handle_valid),
    .kill_handle_retire   (kill_handle_retire),
    .kill_handle          (kill_handle),
    .query_handle         (query_handle),
    .query_busy           (query_busy),
    .tdi_run              (tdi_run),
    .tdi_epoch            (tdi_epoch),
    .timeout_write        (timeout_write),
    .timeout_write_value  (cmd_wdata_q[15:0]),
    .timeout_value        (timeout_value),
    .tr_valid             (tr_valid),
    .tr_ready             (tr_ready),
    .tr_tag               (tr_tag),
    .tr_pasid             (tr_pasid),
    .tr_func              (tr_func),
    .tr_page              (tr_page),
    .tr_stream            (tr_stream),
    .binding_read_valid   (tr_read_valid),
    .binding_read_handle  (tr_read_handle),
    .binding_read_grant   (tr_read_grant),
    .binding_read_pasid   (read_pasid),
    .binding_read_func    (read_func),
    .tx_request_valid     (tx_request_valid),
    .tx_request_index     (tx_request_index),
    .rx_completion_valid  (rx_completion_valid),
    .rx_completion_tag    (rx_completion_tag),
    .tc_valid             (tc_valid),
    .tc_ready             (tc_ready),
    .tc_tag               (tc_tag),
    .tc_status            (tc_status),
    .tc_perms             (tc_perms),
    .tc_size_bit          (tc_size_bit),
    .tc_addr              (tc_addr),
    .tc_stream            (tc_stream),
    .tc_substream         (tc_substream),
    .tc_t                 (tc_t),
    .tc_integrity_ok      (tc_integrity_ok),
    .ost_read_enable      (ost_read_enable),
    .ost_read_address     (ost_read_address),
    .ost_read_data        (ost_read_data),
    .ost_write_enable     (ost_write_enable),
    .ost_write_address    (ost_write_address),
    .ost_write_data       (ost_write_data),
    .fill_read_valid      (fill_read_valid),
    .grant_fill_read      (grant_fill_read),
    .fill_read_set        (fill_read_set),
    .fill_read_handle     (fill_read_handle),
    .fill_write_valid     (fill_write_valid),
    .fill_write_answer    (fill_write_answer),
    .fill_write_port      (fill_write_port),
    .grant_fill_write     (grant_fill_write),
    .fill_set             (fill_set),
    .fill_write_way       (fill_write_way),
    .fill_clear_ways      (fill_clear_ways),
    .fill_tag             (fill_tag),
    .fill_handle          (fill_handle),
    .fill_tdi             (fill_tdi),
    .fill_data_way        (fill_data_way),
    .fill_page            (fill_page),
    .fill_mask            (fill_mask),
    .fill_translation     (fill_translation),
    .fill_rsp_id          (fill_rsp_id),
    .fill_rsp_page        (fill_rsp_page),
    .fill_rsp_status      (fill_rsp_status),
    .fill_decision_valid  (fill_decision_valid),
    .fill_decision_way    (fill_decision_way),
    .fill_decision_clear  (fill_decision_clear),
    .fill_set_busy        (fill_set_busy),
    .inv_marking          (inv_marking),
    .inv_page             (inv_page),
    .inv_mask             (inv_mask),
    .inv_high_ok          (inv_high_ok),
    .fill_owed            (fill_owed),
    .large_fill           (large_fill),
    .held_count           (held_count),
    .drop_event           (completion_drop)
  );

  atc_regfile_128x64 u_ost_ram (
    .clk           (clk_core),
    .read_enable   (ost_read_enable),
    .read_address  (ost_read_address),
    .read_data     (ost_read_data),
    .write_enable  (ost_write_enable),
    .write_address (ost_write_address),
    .write_data    (ost_write_data)
  );

  // Replay queue
  atc_replay_queue u_replay_queue (
    .clk            (clk_core),
    .rst            (core_rst),
    .dev_rst        (dev_rst),
    .enqueue_valid  (enqueue_valid),
    .enqueue_data   (enqueue_data),
    .enqueue_live   (enqueue_live),
    .enqueue_position (enqueue_position),
    .read_enable    (replay_read_enable),
    .read_address   (replay_read_address),
    .read_data      (replay_read_data),
    .write_enable   (replay_write_enable),
    .write_address  (replay_write_address),
    .write_data     (replay_write_data),
    .head_index     (head_index),
    .head_resolved  (head_resolved),
    .head_replay    (head_replay),
    .head_status    (head_status),
    .head_answered  (head_answered),
    .head_handle    (head_handle),
    .head_tdi       (head_tdi),
    .pop_valid      (pop_valid),
    .pop_index      (pop_index),
    .pop_answered   (pop_answered),
    .pop_position   (pop_position),
    .replay_valid   (replay_valid),
    .replay_port    (replay_port),
    .replay_respond (replay_respond),
    .replay_status  (replay_status),
    .replay_page    (replay_page),
    .replay_id      (replay_id),
    .replay_access  (replay_access),
    .replay_handle  (replay_handle),
    .replay_tdi     (replay_tdi),
    .grant_replay   (grant_replay),
    .words          (replay_words)
  );

  atc_regfile_64x64 u_replay_ram (
    .clk           (clk_core),
    .read_enable   (replay_read_enable),
    .read_address  (replay_read_address),
    .read_data     (replay_read_data),
    .write_enable  (replay_write_enable),
    .write_address (replay_write_address),
    .write_data    (replay_write_data)
  );

  // Invalidations
  atc_invalidation_engine #(
    .PASID_ENTRIES (PASID_ENTRIES)
  ) u_invalidation_engine (
    .clk             (clk_core),
    .rst             (core_rst),
    .dev_rst         (dev_rst),
    .dev_edge        (dev_edge),
    .core_ready      (core_ready_q),
    .ir_valid        (ir_valid),
    .ir_ready        (ir_ready),
    .ir_itag         (ir_itag),
    .ir_pasid        (ir_pasid),
    .ir_pasid_valid  (ir_pasid_valid),
    .ir_func         (ir_func),
    .ir_size_bit     (ir_size_bit),
    .ir_addr         (ir_addr),
    .ir_stream       (ir_stream),
    .ir_substream    (ir_substream),
    .ir_t            (ir_t),
    .ir_integrity_ok (ir_integrity_ok),
    .tdi_stream      (tdi_stream),
    .read_valid      (inv_read_valid),
    .read_index      (inv_read_index),
    .read_grant      (inv_read_grant),
    .entry_valid     (read_valid),
    .entry_pasid     (read_pasid),
    .entry_func      (read_func),
    .entry_tdi       (read_tdi),
    .entry_handle    (read_handle),
    .kill_request    (inv_kill_request),
    .kill_handle     (inv_kill_handle),
    .kill_grant      (!retire_valid),
    .fill_owed       (fill_owed),
    .large_fill      (large_fill),
    .inv_valid       (inv_valid),
    .inv_set         (inv_set),
    .grant_inv       (grant_inv),
    .inv_marking     (inv_marking),
    .inv_page        (inv_page),
    .inv_mask        (inv_mask),
    .inv_high_ok     (inv_high_ok),
    .inv_handles     (inv_handles),
    .inv_request     (inv_request),
    .done_seen       (done_seen),
    .ic_valid        (ic_valid),
    .ic_ready        (ic_ready),
    .ic_itag         (ic_itag),
    .ic_func         (ic_func),
    .ic_stream       (ic_stream),
    .drop_event      (request_drop),
    .complete_event  (complete_event)
  );

  // Sweep and clearing walk
  atc_sweep_engine u_sweep_engine (
    .clk           (clk_core),
    .rst           (core_rst),
    .clear_valid   (clear_valid),
    .clear_set     (clear_set),
    .core_ready    (core_ready_q),
    .sweep_needed  (epoch_sweep_work | handle_sweep_work),
    .forced_needed (advance_blocked | (pool_empty_core & handle_sweep_waiting)),
    .sweep_valid   (sweep_valid),
    .sweep_forced  (sweep_forced),
    .sweep_set     (sweep_set),
    .grant_sweep   (grant_sweep),
    .pass_start    (pass_start),
    .pass_end      (pass_end)
  );

  // Register commands
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_BIND_WRITE = 2'd2;
  localparam logic [1:0] OP_BIND_READ = 2'd3;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_RUN,
    CFG_BIND,
    CFG_ACK
  } cfg_state_t;

  cfg_state_t  cfg_state_q;
  logic        cfg_start;
  logic        cfg_capture;
  logic        bind_ready;
  logic        index_in_table;
  logic [31:0] register_value;
  logic [31:0] hit_count_q;
  logic [31:0] miss_count_q;
  logic [31:0] drop_count_q;
  logic [31:0] invalidate_count_q;

  // Command capture
  // A command from the dev domain is registered before any core logic uses
  // it, so that the crossing is one register-to-register core period.
  assign cfg_capture = (cfg_state_q == CFG_IDLE) & cfg_req_valid & !cfg_ack;
  assign cfg_start = cfg_state_q == CFG_RUN;

  always_ff @(posedge clk_core) begin
    if (cfg_capture) begin
      cmd_op_q <= cfg_req_op;
      cmd_addr_q <= cfg_req_addr;
      cmd_wdata_q <= cfg_req_wdata;
      cmd_index_q <= cfg_req_index;
      cmd_pasid_q <= cfg_req_pasid;
      cmd_ctrl_q <= cfg_req_ctrl;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst | cfg_capture) begin
      cmd_withdrawn_q <= 1'b0;
    end else if (!cfg_req_valid) begin
      cmd_withdrawn_q <= 1'b1;
    end
  end
  assign index_in_table = cmd_index_q < 7'(PASID_ENTRIES);
  assign bind_ready = !cmd_ctrl_q[31] | !pool_empty_core;
  assign bind_write = (cfg_state_q == CFG_BIND) & index_in_table & bind_ready;
  assign cfg_read_valid = bind_write | (cfg_start & (cmd_op_q == OP_BIND_READ) & index_in_table);
  assign cfg_read_index = cmd_index_q;
  assign timeout_write = cfg_start & (cmd_op_q == OP_WRITE) & (cmd_addr_q == 12'h008);
  assign stream_write = cfg_start & (cmd_op_q == OP_WRITE) & (cmd_addr_q[11:6] == 6'h01);

  always_comb begin
    register_value = '0;
    if (cmd_addr_q == 12'h008) begin
      register_value = {16'd0, timeout_value};
    end else if (cmd_addr_q[11:6] == 6'h01) begin
      register_value = {24'd0, tdi_stream[cmd_addr_q[5:2]]};
    end else if (cmd_addr_q == 12'h080) begin
      register_value = {16'd0, tdi_run};
    end else if (cmd_addr_q == 12'h100) begin
      register_value = hit_count_q;
    end else if (cmd_addr_q == 12'h104) begin
      register_value = miss_count_q;
    end else if (cmd_addr_q == 12'h108) begin
      register_value = drop_count_q;
    end else if (cmd_addr_q == 12'h10C) begin
      register_value = invalidate_count_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      cfg_state_q <= CFG_IDLE;
      cfg_ack <= 1'b0;
      cfg_rsp_rdata <= '0;
      cfg_rsp_pasid <= '0;
      cfg_rsp_ctrl <= '0;
      cfg_rsp_handle <= '0;
    end else begin
      case (cfg_state_q)
        CFG_IDLE: begin
          if (cfg_capture) begin
            cfg_state_q <= CFG_RUN;
          end else if (!cfg_req_valid & !dev_edge) begin
            cfg_ack <= 1'b0;
          end
        end
        CFG_RUN: begin
          if (cfg_start) begin
            if (cmd_op_q == OP_BIND_WRITE) begin
              cfg_state_q <= CFG_BIND;
            end else begin
              cfg_state_q <= CFG_ACK;
            end
            if (cmd_op_q == OP_READ) begin
              cfg_rsp_rdata <= register_value;
            end
            if (cmd_op_q == OP_BIND_READ) begin
              cfg_rsp_pasid <= index_in_table ? read_pasid : '0;
              cfg_rsp_ctrl <= index_in_table ? {read_valid, 19'd0, read_tdi, read_func} : '0;
              cfg_rsp_handle <= index_in_table ? read_handle : '0;
            end
          end
        end
        CFG_BIND: begin
          if (!index_in_table) begin
            cfg_state_q <= CFG_ACK;
            cfg_rsp_pasid <= '0;
            cfg_rsp_ctrl <= '0;
            cfg_rsp_handle <= '0;
          end else if (bind_ready) begin
            cfg_state_q <= CFG_ACK;
            cfg_rsp_pasid <= cmd_ctrl_q[31] ? cmd_pasid_q : '0;
            cfg_rsp_ctrl <= cmd_ctrl_q[31] ? {1'b1, 19'd0, cmd_ctrl_q[11:0]} : '0;
            cfg_rsp_handle <= cmd_ctrl_q[31] ? pool_handle : '0;
          end
        end
        default: begin
          // A command that a dev reset withdrew is finished without an
          // acknowledge, so that a later command never takes its response.
          // The acknowledge, like every level the dev domain reads, changes
          // only between dev edges.
          if (!dev_edge) begin
            cfg_ack <= !cmd_withdrawn_q & cfg_req_valid;
            cfg_state_q <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // Counters
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      hit_count_q <= '0;
      miss_count_q <= '0;
      drop_count_q <= '0;
      invalidate_count_q <= '0;
    end else begin
      hit_count_q <= hit_count_q + {31'd0, hit_event};
      miss_count_q <= miss_count_q + {31'd0, miss_event};
      drop_count_q <= drop_count_q + {31'd0, completion_drop} + {31'd0, request_drop};
      invalidate_count_q <= invalidate_count_q + {31'd0, complete_event};
    end
  end

  // The four-phase command channel takes each command once.
  assert property (@(posedge clk_core) disable iff (core_rst) cfg_ack |-> (cfg_state_q == CFG_IDLE));

endmodule
