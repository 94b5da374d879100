// Replay queue of missed lookups
//
// Every lookup that misses is written to the 64x64 register file in S4 with
// its page, ID, access, port and request index. The head entry is read ahead
// into a register and waits there until its request resolves. It then goes
// back through the pipeline in its own port's slot, either as a lookup again
// or to be answered with the request's error status. The owner of a request
// that the fill already answered, and lookups cut off by a dev reset, leave
// without a slot.
module atc_replay_queue
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 dev_rst,

  // Misses from S4
  input  logic                 enqueue_valid,
  input  logic [63:0]          enqueue_data,
  input  logic                 enqueue_live,
  output logic [5:0]           enqueue_position,

  // Register file
  output logic                 read_enable,
  output logic [5:0]           read_address,
  input  logic [63:0]          read_data,
  output logic                 write_enable,
  output logic [5:0]           write_address,
  output logic [63:0]          write_data,

  // Request status of the head
  output logic [OST_INDEX_W-1:0] head_index,
  input  logic                 head_resolved,
  input  logic                 head_replay,
  input  logic [2:0]           head_status,
  input  logic                 head_answered,
  input  logic [HANDLE_W-1:0]  head_handle,
  input  logic [TDI_W-1:0]     head_tdi,
  output logic                 pop_valid,
  output logic [OST_INDEX_W-1:0] pop_index,
  output logic                 pop_answered,
  output logic [5:0]           pop_position,

  // Replay slot
  output logic                 replay_valid,
  output logic                 replay_port,
  output logic                 replay_respond,
  output logic [2:0]           replay_status,
  output logic [VPAGE_W-1:0]   replay_page,
  output logic [LKP_ID_W-1:0]  replay_id,
  output logic [2:0]           replay_access,
  output logic [HANDLE_W-1:0]  replay_handle,
  output logic [TDI_W-1:0]     replay_tdi,
  input  logic                 grant_replay,

  output logic [6:0]           words
);

  logic [5:0]           write_pointer_q;
  logic [5:0]           read_pointer_q;
  logic [6:0]           count_q;
  logic [6:0]           stored_q;
  logic [REPLAY_DEPTH-1:0] live_q;
  logic                 reading_q;
  logic [5:0]           reading_address_q;
  logic                 head_valid_q;
  logic [63:0]          head_q;
  logic                 head_live_q;
  logic                 status_valid_q;
  logic                 resolved_q;
  logic                 replay_q;
  logic [2:0]           status_q;
  logic                 answered_q;
  logic [HANDLE_W-1:0]  handle_q;
  logic [TDI_W-1:0]     tdi_q;
  logic                 ready;
  logic                 silent;
  logic                 pop;
  logic                 issue_read;

  // Head register
  assign head_index = head_q[7:1];
  assign ready = head_valid_q & status_valid_q & resolved_q;
  assign silent = answered_q | !head_live_q;
  assign pop = ready & (silent | grant_replay);
  assign pop_valid = pop;
  assign pop_index = head_index;
  assign pop_answered = answered_q;
  assign pop_position = reading_address_q;

  assign replay_valid = ready & !silent;
  assign replay_port = head_q[0];
  assign replay_respond = !replay_q;
  assign replay_status = status_q;
  assign replay_page = head_q[63:19];
  assign replay_id = head_q[18:11];
  assign replay_access = head_q[10:8];
  assign replay_handle = handle_q;
  assign replay_tdi = tdi_q;

  // Read ahead
  assign issue_read = (!head_valid_q | pop) & !reading_q & (stored_q != 7'd0);
  assign read_enable = issue_read;
  assign read_address = read_pointer_q;

  assign enqueue_position = write_pointer_q;
  assign words = count_q;
  assign write_enable = enqueue_valid;
  assign write_address = write_pointer_q;
  assign write_data = enqueue_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      stored_q <= '0;
      reading_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_live_q <= 1'b0;
      status_valid_q <= 1'b0;
      live_q <= '0;
    end else begin
      if (enqueue_valid) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (issue_read) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      count_q <= count_q + {6'd0, enqueue_valid} - {6'd0, pop};
      stored_q <= stored_q + {6'd0, enqueue_valid} - {6'd0, issue_read};
      reading_q <= issue_read;
      if (reading_q) begin
        head_valid_q <= 1'b1;
        head_live_q <= live_q[reading_address_q] & !dev_rst;
        status_valid_q <= 1'b0;
      end else begin
        if (pop) begin
          head_valid_q <= 1'b0;
        end
        if (dev_rst) begin
          head_live_q <= 1'b0;
        end
        status_valid_q <= head_valid_q & !pop;
      end
      if (dev_rst) begin
        live_q <= '0;
      end else if (enqueue_valid) begin
        live_q[write_pointer_q] <= enqueue_live;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      reading_address_q <= read_pointer_q;
    end
    if (reading_q) begin
      head_q <= read_data;
    end
    resolved_q <= head_resolved;
    replay_q <= head_replay;
    status_q <= head_status;
    answered_q <= head_answered;
    handle_q <= head_handle;
    tdi_q <= head_tdi;
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst) enqueue_valid |-> (count_q != 7'(REPLAY_DEPTH)));
  assert property (@(posedge clk) disable iff (rst) reading_q |-> !head_valid_q);

endmodule
