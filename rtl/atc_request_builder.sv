// Translation Request and Invalidate Completion beats onto the transmit stream.
// Beats are formatted on entry into a two-entry output queue whose head drives
// the stream, so tlp_tx_valid and the data come straight from flops. A
// Translation Request is taken from the core only with a non-posted credit in
// hand, and an Invalidate Completion is always taken first.
module atc_request_builder
  import atc_pkg::*;
(
  input  logic                clk_core,
  input  logic                core_rst,

  // Translation Requests from the core
  input  logic                tr_valid,
  output logic                tr_ready,
  input  logic [TAG_W-1:0]    tr_tag,
  input  logic [PASID_W-1:0]  tr_pasid,
  input  logic [FUNC_W-1:0]   tr_func,
  input  logic [VPAGE_W-1:0]  tr_page,
  input  logic [STREAM_W-1:0] tr_stream,
  output logic                tx_request_valid,
  output logic [OST_INDEX_W-1:0] tx_request_index,

  // Invalidate Completions from the core
  input  logic                ic_valid,
  output logic                ic_ready,
  input  logic [ITAG_W-1:0]   ic_itag,
  input  logic [FUNC_W-1:0]   ic_func,
  input  logic [STREAM_W-1:0] ic_stream,

  // TLP transmit stream
  output logic                tlp_tx_valid,
  input  logic                tlp_tx_ready,
  output logic [255:0]        tlp_tx_data,
  output logic [STREAM_W-1:0] tlp_tx_ide_stream,
  output logic [2:0]          tlp_tx_substream,
  output logic                tlp_tx_t,
  input  logic                tlp_tx_np_credit
);

  logic                   np_credit;
  logic [7:0]             credit_count;
  logic                   credit_take;
  logic                   push;
  logic                   pop;
  logic [255:0]           new_data;
  logic [STREAM_W-1:0]    new_stream;
  logic [2:0]             new_substream;
  logic                   tail_valid;
  logic [255:0]           tail_data;
  logic [STREAM_W-1:0]    tail_stream;
  logic [2:0]             tail_substream;

  assign tlp_tx_t = 1'b1;

  // Non-posted credits
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      np_credit <= 1'b0;
    end else begin
      np_credit <= tlp_tx_np_credit;
    end
  end

  assign credit_take = tr_valid & tr_ready;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      credit_count <= 8'd0;
    end else if (np_credit && !credit_take && credit_count != 8'hff) begin
      credit_count <= credit_count + 8'd1;
    end else if (!np_credit && credit_take) begin
      credit_count <= credit_count - 8'd1;
    end
  end

  // Intake
  assign ic_ready = ~tail_valid;
  assign tr_ready = ~tail_valid & ~ic_valid & (credit_count != 8'd0);
  assign push = (ic_valid & ic_ready) | credit_take;

  // Beat formatting
  always_comb begin
    new_data = '0;
    if (ic_valid) begin
      new_data[7:0] = KIND_INVALIDATE_COMPLETION;
      new_data[12:8] = ic_itag;
      new_data[20:13] = ic_func;
      new_data[52:21] = 32'd1 << ic_itag;
      new_data[55:53] = 3'd1;
      new_stream = ic_stream;
      new_substream = SUBSTREAM_POSTED;
    end else begin
      new_data[7:0] = KIND_TRANSLATION_REQUEST;
      new_data[21:8] = tr_tag;
      new_data[41:22] = tr_pasid;
      new_data[49:42] = tr_func;
      new_data[50] = 1'b1;
      new_data[51] = 1'b1;
      new_data[120:76] = tr_page;
      new_stream = tr_stream;
      new_substream = SUBSTREAM_NON_POSTED;
    end
  end

  // Output queue
  assign pop = tlp_tx_valid & tlp_tx_ready;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      tlp_tx_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop || !tlp_tx_valid) begin
      tlp_tx_valid <= tail_valid | push;
      tail_valid <= tail_valid & push;
    end else if (push) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop || !tlp_tx_valid) begin
      if (tail_valid) begin
        tlp_tx_data <= tail_data;
        tlp_tx_ide_stream <= tail_stream;
        tlp_tx_substream <= tail_substream;
      end else begin
        tlp_tx_data <= new_data;
        tlp_tx_ide_stream <= new_stream;
        tlp_tx_substream <= new_substream;
      end
    end
    if (push) begin
      tail_data <= new_data;
      tail_stream <= new_stream;
      tail_substream <= new_substream;
    end
  end

  // Translation Requests that left on the stream, for the completion timer
  // and the OST's reset decision. A request that leaves on the edge that
  // takes a core reset is still noted, so this register has no reset.
  always_ff @(posedge clk_core) begin
    tx_request_valid <= pop & (tlp_tx_data[7:0] == KIND_TRANSLATION_REQUEST);
    if (pop) begin
      tx_request_index <= tlp_tx_data[8 +: OST_INDEX_W];
    end
  end

  // Credit and queue checks
  always_ff @(posedge clk_core) begin
    if (!core_rst) begin
      assert (!(credit_take && credit_count == 8'd0));
      assert (!(push && tail_valid));
    end
  end

endmodule
