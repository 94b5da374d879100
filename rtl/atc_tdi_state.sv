// TDI state: RUN, epoch and IDE stream of the 16 TDIs, and the security port
//
// Enter RUN sets RUN. Leave RUN clears RUN and advances the epoch in one
// cycle, discards the TDI's requests in flight and is acknowledged once no
// lookup that could still see the old epoch is left in S2 to S4. For each
// TDI we keep the oldest epoch that cached entries may still hold; a sweep
// pass that starts after an epoch went stale clears it, and an advance that
// would reuse that oldest value waits for such a pass.
module atc_tdi_state
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 sec_edge,

  // Security operations, four-phase
  input  logic                 secq_valid,
  input  logic [1:0]           secq_op,
  input  logic [TDI_W-1:0]     secq_tdi,
  output logic                 secq_ack,
  output logic [EPOCH_W-1:0]   secq_epoch,

  // Stream registers
  input  logic                 stream_write,
  input  logic [TDI_W-1:0]     stream_index,
  input  logic [STREAM_W-1:0]  stream_value,

  // State
  output logic [TDIS-1:0]      tdi_run,
  output logic [EPOCH_W-1:0]   tdi_epoch [TDIS],
  output logic [STREAM_W-1:0]  tdi_stream [TDIS],
  output logic                 kill_valid,
  output logic [TDI_W-1:0]     kill_tdi,

  // Sweep
  input  logic                 pass_start,
  input  logic                 pass_end,
  output logic                 sweep_work,
  output logic                 advance_blocked
);

  typedef enum logic [1:0] {
    IDLE,
    ADVANCE,
    DRAIN,
    ACK
  } state_t;

  state_t               state_q;
  logic                 withdrawn_q;
  logic [TDI_W-1:0]     tdi_q;
  logic [1:0]           drain_q;
  logic [EPOCH_W-1:0]   oldest_q [TDIS];
  logic [EPOCH_W-1:0]   snapshot_q [TDIS];
  logic [EPOCH_W-1:0]   next_epoch;
  logic                 advance;
  logic                 enter;
  logic                 bank_enable;
  logic                 bank_clk;

  assign next_epoch = tdi_epoch[tdi_q] + 1'b1;
  assign advance = (state_q == ADVANCE) & (next_epoch != oldest_q[tdi_q]);
  assign enter = (state_q == IDLE) & secq_valid & !secq_ack & (secq_op == SEC_ENTER_RUN);
  assign kill_valid = advance;
  assign kill_tdi = tdi_q;
  assign advance_blocked = (state_q == ADVANCE) & !advance;

  // Operation sequence. Leave RUN waits in ADVANCE while the epoch would wrap
  // onto a value that cached entries may still hold. After the advance, three
  // cycles let every lookup then in S2 to S4 leave S4, where it sees RUN clear.
  // A request withdrawn by a sec reset is carried out but not acknowledged,
  // so that a new request raised meanwhile is not taken as done. The
  // acknowledge changes only at a core edge that is not a sec edge, because
  // the sec domain reads it.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      withdrawn_q <= 1'b0;
      tdi_q <= '0;
      drain_q <= '0;
      secq_ack <= 1'b0;
      secq_epoch <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          withdrawn_q <= 1'b0;
          if (secq_valid & !secq_ack) begin
            tdi_q <= secq_tdi;
            if (secq_op == SEC_LEAVE_RUN) begin
              state_q <= ADVANCE;
            end else begin
              state_q <= ACK;
            end
          end else if (!secq_valid & !sec_edge) begin
            secq_ack <= 1'b0;
          end
        end
        ADVANCE: begin
          if (!secq_valid) begin
            withdrawn_q <= 1'b1;
          end
          if (advance) begin
            state_q <= DRAIN;
            drain_q <= 2'd2;
          end
        end
        DRAIN: begin
          if (!secq_valid) begin
            withdrawn_q <= 1'b1;
          end
          drain_q <= drain_q - 2'd1;
          if (drain_q == 2'd0) begin
            state_q <= ACK;
          end
        end
        default: begin
          if (!sec_edge) begin
            secq_ack <= secq_valid & !withdrawn_q;
            secq_epoch <= tdi_epoch[tdi_q];
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // TDI bank, behind one clock gate
  assign bank_enable = rst | enter | advance | stream_write | pass_start | pass_end;

  atc_clock_gate u_gate (
    .clk       (clk),
    .enable    (bank_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      tdi_run <= '0;
      for (int tdi = 0; tdi < TDIS; tdi++) begin
        tdi_epoch[tdi] <= '0;
        tdi_stream[tdi] <= '0;
        oldest_q[tdi] <= '0;
        snapshot_q[tdi] <= '0;
      end
    end else begin
      if (enter) begin
        tdi_run[secq_tdi] <= 1'b1;
      end
      if (advance) begin
        tdi_run[tdi_q] <= 1'b0;
        tdi_epoch[tdi_q] <= next_epoch;
      end
      if (stream_write) begin
        tdi_stream[stream_index] <= stream_value;
      end
      for (int tdi = 0; tdi < TDIS; tdi++) begin
        if (pass_start) begin
          snapshot_q[tdi] <= tdi_epoch[tdi];
        end
        if (pass_end) begin
          oldest_q[tdi] <= snapshot_q[tdi];
        end
      end
    end
  end

  always_comb begin
    sweep_work = 1'b0;
    for (int tdi = 0; tdi < TDIS; tdi++) begin
      if (oldest_q[tdi] != tdi_epoch[tdi]) begin
        sweep_work = 1'b1;
      end
    end
  end

  // The acknowledge rises only for a request still held.
  assert property (@(posedge clk) disable iff (rst) $rose(secq_ack) |-> secq_valid);
  assert property (@(posedge clk) disable iff (rst) !(pass_start & pass_end));

endmodule
