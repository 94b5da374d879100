// Stage S1: slot select and arbitration
//
// Each clk_core cycle is one pipeline slot with one access to the tag arrays.
// The slot belongs to lookup port 0 when dev_edge is low and to port 1 when it
// is high. Background work takes slots in a fixed order ahead of the ports:
// the clearing walk, the write-back of an invalidation or sweep read, the fill
// write and fill read, a forced sweep read and the invalidation walk. A replay
// of the slot's port goes ahead of its new lookup, and sweep reads fill the
// idle slots. The chosen set goes straight to the tag array address pins.
//
// Port 1's slot ends on a dev edge, and the take that the port reads there
// must come from a register that does not change on that edge. So port 1's
// slot is reserved one cycle ahead, in port 0's slot, when nothing else waits
// for it and S3 holds no invalidation or sweep read that will ask for its
// write-back in that slot.
module atc_slot_arbiter
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 dev_edge,

  // Background requests
  input  logic                 clear_valid,
  input  logic [SET_W-1:0]     clear_set,
  input  logic                 writeback_valid,
  input  logic                 writeback_next,
  input  logic [SET_W-1:0]     writeback_set,
  input  logic [WAYS-1:0]      writeback_ways,
  input  logic                 fill_write_valid,
  input  logic                 fill_write_answer,
  input  logic                 fill_write_port,
  input  logic [SET_W-1:0]     fill_set,
  input  logic [WAYS-1:0]      fill_write_way,
  input  logic [WAYS-1:0]      fill_clear_ways,
  input  logic [63:0]          fill_tag,
  input  logic                 fill_read_valid,
  input  logic [SET_W-1:0]     fill_read_set,
  input  logic                 sweep_forced,
  input  logic                 sweep_valid,
  input  logic [SET_W-1:0]     sweep_set,
  input  logic                 inv_valid,
  input  logic [SET_W-1:0]     inv_set,
  output logic                 grant_fill_write,
  output logic                 grant_fill_read,
  output logic                 grant_sweep,
  output logic                 grant_inv,

  // Replay queue head
  input  logic                 replay_valid,
  input  logic                 replay_port,
  input  logic                 replay_respond,
  input  logic [2:0]           replay_status,
  input  logic [VPAGE_W-1:0]   replay_page,
  input  logic [LKP_ID_W-1:0]  replay_id,
  input  logic [2:0]           replay_access,
  input  logic [HANDLE_W-1:0]  replay_handle,
  input  logic [TDI_W-1:0]     replay_tdi,
  output logic                 grant_replay,

  // Port registers
  input  logic                 port0_valid,
  input  logic [LKP_ID_W-1:0]  port0_id,
  input  logic [PASID_W-1:0]   port0_pasid,
  input  logic [FUNC_W-1:0]    port0_func,
  input  logic [VPAGE_W-1:0]   port0_page,
  input  logic [2:0]           port0_access,
  input  logic                 port1_valid,
  input  logic [LKP_ID_W-1:0]  port1_id,
  input  logic [PASID_W-1:0]   port1_pasid,
  input  logic [FUNC_W-1:0]    port1_func,
  input  logic [VPAGE_W-1:0]   port1_page,
  input  logic [2:0]           port1_access,
  output logic                 take0,
  output logic                 take1,

  // Tag arrays
  output logic                 tag_enable,
  output logic [SET_W-1:0]     tag_address,
  output logic [WAYS-1:0]      tag_write,
  output logic [63:0]          tag_write_data [WAYS],

  // Slot into S2
  output logic                 s1_lookup,
  output logic                 s1_replay,
  output logic                 s1_respond,
  output logic                 s1_fill_read,
  output logic                 s1_fill_write,
  output logic                 s1_inv_read,
  output logic                 s1_sweep_read,
  output logic                 s1_port,
  output logic [SET_W-1:0]     s1_set,
  output logic [VPAGE_W-1:0]   s1_page,
  output logic [LKP_ID_W-1:0]  s1_id,
  output logic [PASID_W-1:0]   s1_pasid,
  output logic [FUNC_W-1:0]    s1_func,
  output logic [2:0]           s1_access,
  output logic [HANDLE_W-1:0]  s1_handle,
  output logic [TDI_W-1:0]     s1_tdi,
  output logic [2:0]           s1_status,
  output logic                 s1_answer
);

  logic slot_port;
  logic fill_write_here;
  logic replay_here;
  logic reserved;
  logic port1_wanted;
  logic reserve;
  logic busy_clear;
  logic busy_writeback;
  logic busy_fill_write;
  logic busy_fill_read;
  logic busy_forced;
  logic busy_inv;
  logic busy_replay;
  logic use_clear;
  logic use_writeback;
  logic use_port;
  logic use_idle_sweep;
  logic take0_q;
  logic take1_q;

  assign slot_port = dev_edge;
  assign reserved = slot_port & take1_q;
  assign fill_write_here = fill_write_valid & (!fill_write_answer | (fill_write_port == slot_port));
  assign replay_here = replay_valid & (replay_port == slot_port);

  // Fixed priority
  assign use_clear = clear_valid;
  assign busy_clear = clear_valid;
  assign use_writeback = writeback_valid & !busy_clear;
  assign busy_writeback = busy_clear | writeback_valid | reserved;
  assign grant_fill_write = fill_write_here & !busy_writeback;
  assign busy_fill_write = busy_writeback | fill_write_here;
  assign grant_fill_read = fill_read_valid & !busy_fill_write;
  assign busy_fill_read = busy_fill_write | fill_read_valid;
  assign busy_forced = busy_fill_read | (sweep_valid & sweep_forced);
  assign grant_inv = inv_valid & !busy_forced;
  assign busy_inv = busy_forced | inv_valid;
  assign grant_replay = replay_here & !busy_inv;
  assign busy_replay = busy_inv | replay_here;
  assign use_port = slot_port ? reserved : (port0_valid & !busy_replay);
  assign use_idle_sweep = sweep_valid & !busy_replay & !(slot_port ? port1_valid : port0_valid);
  assign grant_sweep = (sweep_valid & sweep_forced & !busy_fill_read) | use_idle_sweep;

  // Port 1 reservation
  // Work that is still waiting after port 0's slot keeps port 1's slot, so
  // fills, replays and walks are never starved by a busy port 1. Work that
  // appears in the reserved slot waits for the next one.
  assign port1_wanted = (fill_write_valid & !grant_fill_write & (!fill_write_answer | fill_write_port))
                      | (fill_read_valid & !grant_fill_read)
                      | (sweep_valid & sweep_forced & !grant_sweep)
                      | (inv_valid & !grant_inv)
                      | (replay_valid & replay_port);
  assign reserve = port1_valid & !clear_valid & !writeback_next & !port1_wanted;

  // Both takes change only at the core edge between two dev edges and hold
  // across the next dev edge, where the port reads them.
  always_ff @(posedge clk) begin
    if (rst) begin
      take0_q <= 1'b0;
      take1_q <= 1'b0;
    end else if (!dev_edge) begin
      take0_q <= use_port;
      take1_q <= reserve;
    end
  end

  assign take0 = take0_q;
  assign take1 = take1_q;

  // Tag array access
  always_comb begin
    tag_enable = 1'b0;
    tag_address = '0;
    tag_write = '0;
    for (int way = 0; way < WAYS; way++) begin
      tag_write_data[way] = '0;
    end
    if (use_clear) begin
      tag_enable = 1'b1;
      tag_address = clear_set;
      tag_write = '1;
    end else if (use_writeback) begin
      tag_enable = 1'b1;
      tag_address = writeback_set;
      tag_write = writeback_ways;
    end else if (grant_fill_write) begin
      tag_enable = 1'b1;
      tag_address = fill_set;
      tag_write = fill_write_way | fill_clear_ways;
      for (int way = 0; way < WAYS; way++) begin
        if (fill_write_way[way]) begin
          tag_write_data[way] = fill_tag;
        end
      end
    end else if (grant_fill_read) begin
      tag_enable = 1'b1;
      tag_address = fill_read_set;
    end else if (grant_sweep) begin
      tag_enable = 1'b1;
      tag_address = sweep_set;
    end else if (grant_inv) begin
      tag_enable = 1'b1;
      tag_address = inv_set;
    end else if (grant_replay) begin
      tag_enable = !replay_respond;
      tag_address = replay_page[SET_W-1:0];
    end else if (use_port) begin
      tag_enable = 1'b1;
      tag_address = slot_port ? port1_page[SET_W-1:0] : port0_page[SET_W-1:0];
    end
  end

  // Slot payload
  assign s1_lookup = use_port;
  assign s1_replay = grant_replay & !replay_respond;
  assign s1_respond = grant_replay & replay_respond;
  assign s1_fill_read = grant_fill_read;
  assign s1_fill_write = grant_fill_write;
  assign s1_inv_read = grant_inv;
  assign s1_sweep_read = grant_sweep;
  assign s1_port = slot_port;
  assign s1_set = tag_address;
  assign s1_answer = fill_write_answer;

  always_comb begin
    s1_page = replay_page;
    s1_id = replay_id;
    s1_access = replay_access;
    s1_pasid = '0;
    s1_func = '0;
    if (use_port) begin
      s1_page = slot_port ? port1_page : port0_page;
      s1_id = slot_port ? port1_id : port0_id;
      s1_access = slot_port ? port1_access : port0_access;
      s1_pasid = slot_port ? port1_pasid : port0_pasid;
      s1_func = slot_port ? port1_func : port0_func;
    end
  end

  assign s1_handle = replay_handle;
  assign s1_tdi = replay_tdi;
  assign s1_status = replay_status;

  // One slot, one user
  assert property (@(posedge clk) disable iff (rst)
    $onehot0({use_clear, use_writeback, grant_fill_write, grant_fill_read, grant_sweep, grant_inv, grant_replay, use_port}));

  // A reserved slot meets neither the clearing walk nor a write-back, and
  // holds a port 1 request.
  assert property (@(posedge clk) disable iff (rst) reserved |-> (!clear_valid & !writeback_valid & port1_valid));
  assert property (@(posedge clk) disable iff (rst) !dev_edge |=> (writeback_valid == $past(writeback_next)));

endmodule
