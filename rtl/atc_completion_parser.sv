// Receive stream intake and decode.
// Beats enter a two-entry input register straight from the port, which lets
// tlp_rx_ready come from a flop without halving the rate. The head beat is
// offered to the core as a Translation Completion, moved into the 8-entry
// Invalidate Request queue, or discarded if it is of another kind. Stream,
// sub-stream, T and integrity pass through unchecked.
module atc_completion_parser
  import atc_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_rst,

  // TLP receive stream
  input  logic                   tlp_rx_valid,
  output logic                   tlp_rx_ready,
  input  logic [255:0]           tlp_rx_data,
  input  logic [STREAM_W-1:0]    tlp_rx_ide_stream,
  input  logic [SUBSTREAM_W-1:0] tlp_rx_substream,
  input  logic                   tlp_rx_t,
  input  logic                   tlp_rx_integrity_ok,

  // Translation Completions to the core
  output logic                   tc_valid,
  input  logic                   tc_ready,
  output logic                   rx_completion_valid,
  output logic [TAG_W-1:0]       rx_completion_tag,
  output logic [TAG_W-1:0]       tc_tag,
  output logic [2:0]             tc_status,
  output logic [3:0]             tc_perms,
  output logic                   tc_size_bit,
  output logic [PPAGE_W-1:0]     tc_addr,
  output logic [STREAM_W-1:0]    tc_stream,
  output logic [2:0]             tc_substream,
  output logic                   tc_t,
  output logic                   tc_integrity_ok,

  // Invalidate Requests to the core
  output logic                   ir_valid,
  input  logic                   ir_ready,
  output logic [ITAG_W-1:0]      ir_itag,
  output logic [PASID_W-1:0]     ir_pasid,
  output logic                   ir_pasid_valid,
  output logic [FUNC_W-1:0]      ir_func,
  output logic                   ir_size_bit,
  output logic [PPAGE_W-1:0]     ir_addr,
  output logic [STREAM_W-1:0]    ir_stream,
  output logic [2:0]             ir_substream,
  output logic                   ir_t,
  output logic                   ir_integrity_ok
);

  // Fields kept from a received beat
  typedef struct packed {
    logic [7:0]             kind;
    logic [33:0]            header;    // data[41:8]
    logic [3:0]             perms;     // data[68], [67], [65], [64]
    logic                   size_bit;  // data[75]
    logic [PPAGE_W-1:0]     addr;      // data[127:76]
    logic [STREAM_W-1:0]    stream;
    logic [SUBSTREAM_W-1:0] substream;
    logic                   t;
    logic                   integrity_ok;
  } beat_t;

  // Invalidate Request queue entry
  typedef struct packed {
    logic [ITAG_W-1:0]      itag;
    logic [PASID_W-1:0]     pasid;
    logic                   pasid_valid;
    logic [FUNC_W-1:0]      func;
    logic                   size_bit;
    logic [PPAGE_W-1:0]     addr;
    logic [STREAM_W-1:0]    stream;
    logic [SUBSTREAM_W-1:0] substream;
    logic                   t;
    logic                   integrity_ok;
  } invalidate_t;

  beat_t       input_slot [2];
  beat_t       incoming;
  beat_t       head;
  logic        input_write;
  logic        input_read;
  logic [1:0]  input_count;
  logic [1:0]  input_count_next;
  logic        rx_take;
  logic        head_valid;
  logic        head_is_completion;
  logic        head_is_invalidate;
  logic        head_done;

  invalidate_t queue_slot [INVQ_DEPTH];
  invalidate_t queue_entry;
  invalidate_t queue_head;
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_full;
  logic        queue_push;
  logic        queue_pop;

  // Intake
  assign incoming.kind = tlp_rx_data[7:0];
  assign incoming.header = tlp_rx_data[41:8];
  assign incoming.perms = {tlp_rx_data[68], tlp_rx_data[67], tlp_rx_data[65], tlp_rx_data[64]};
  assign incoming.size_bit = tlp_rx_data[75];
  assign incoming.addr = tlp_rx_data[127:76];
  assign incoming.stream = tlp_rx_ide_stream;
  assign incoming.substream = tlp_rx_substream;
  assign incoming.t = tlp_rx_t;
  assign incoming.integrity_ok = tlp_rx_integrity_ok;

  assign rx_take = tlp_rx_valid & tlp_rx_ready;

  always_ff @(posedge clk_core) begin
    if (rx_take) begin
      input_slot[input_write] <= incoming;
    end
  end

  // Completions taken from the stream, for the completion timer and the
  // OST's reset decision. A completion taken on the edge that takes a core
  // reset is still noted, so this register has no reset.
  always_ff @(posedge clk_core) begin
    rx_completion_valid <= rx_take & (incoming.kind == KIND_TRANSLATION_COMPLETION);
    if (rx_take) begin
      rx_completion_tag <= incoming.header[13:0];
    end
  end

  // Head decode
  assign head = input_slot[input_read];
  assign head_valid = (input_count != 2'd0);
  assign head_is_completion = (head.kind == KIND_TRANSLATION_COMPLETION);
  assign head_is_invalidate = (head.kind == KIND_INVALIDATE_REQUEST);

  assign tc_valid = head_valid & head_is_completion;
  assign queue_push = head_valid & head_is_invalidate & ~queue_full;
  assign head_done = (tc_valid & tc_ready) | queue_push | (head_valid & ~head_is_completion & ~head_is_invalidate);

  // Ready is registered, so it is raised only while a free slot is certain
  // for the next beat.
  assign input_count_next = input_count + {1'b0, rx_take} - {1'b0, head_done};

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      input_count <= 2'd0;
      input_write <= 1'b0;
      input_read <= 1'b0;
      tlp_rx_ready <= 1'b0;
    end else begin
      input_count <= input_count_next;
      input_write <= input_write ^ rx_take;
      input_read <= input_read ^ head_done;
      tlp_rx_ready <= (input_count_next != 2'd2);
    end
  end

  // Translation Completion
  assign tc_tag = head.header[13:0];
  assign tc_status = head.header[16:14];
  assign tc_perms = head.perms;
  assign tc_size_bit = head.size_bit;
  assign tc_addr = head.addr;
  assign tc_stream = head.stream;
  assign tc_substream = head.substream;
  assign tc_t = head.t;
  assign tc_integrity_ok = head.integrity_ok;

  // Invalidate Request queue
  assign queue_entry.itag = head.header[4:0];
  assign queue_entry.pasid = head.header[24:5];
  assign queue_entry.pasid_valid = head.header[25];
  assign queue_entry.func = head.header[33:26];
  assign queue_entry.size_bit = head.size_bit;
  assign queue_entry.addr = head.addr;
  assign queue_entry.stream = head.stream;
  assign queue_entry.substream = head.substream;
  assign queue_entry.t = head.t;
  assign queue_entry.integrity_ok = head.integrity_ok;

  assign queue_full = (queue_count == 4'(INVQ_DEPTH));
  assign queue_pop = ir_valid & ir_ready;

  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue_slot[queue_write] <= queue_entry;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      queue_count <= 4'd0;
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  assign queue_head = queue_slot[queue_read];
  assign ir_valid = (queue_count != 4'd0);
  assign ir_itag = queue_head.itag;
  assign ir_pasid = queue_head.pasid;
  assign ir_pasid_valid = queue_head.pasid_valid;
  assign ir_func = queue_head.func;
  assign ir_size_bit = queue_head.size_bit;
  assign ir_addr = queue_head.addr;
  assign ir_stream = queue_head.stream;
  assign ir_substream = queue_head.substream;
  assign ir_t = queue_head.t;
  assign ir_integrity_ok = queue_head.integrity_ok;

  // Occupancy checks
  always_ff @(posedge clk_core) begin
    if (!core_rst) begin
      assert (!(rx_take && input_count == 2'd2));
      assert (queue_count <= 4'(INVQ_DEPTH));
    end
  end

endmodule
