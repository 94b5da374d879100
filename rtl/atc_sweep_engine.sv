// Background sweep and the clearing walk after a core reset
//
// After a core reset the walk writes all four tag words of every set to
// zero, one set a cycle, and the lookup ports stay not ready until it ends.
// A sweep pass reads every set once, in slots that nothing else wants, and
// the lookup pipeline clears the ways whose epoch is stale or whose handle is
// retired. A pass is started only when there is such work. When an epoch
// advance or the handle pool waits for a pass, the pass also takes one slot
// in 16 ahead of the lookups.
module atc_sweep_engine
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Clearing walk
  output logic                 clear_valid,
  output logic [SET_W-1:0]     clear_set,
  output logic                 core_ready,

  // Sweep
  input  logic                 sweep_needed,
  input  logic                 forced_needed,
  output logic                 sweep_valid,
  output logic                 sweep_forced,
  output logic [SET_W-1:0]     sweep_set,
  input  logic                 grant_sweep,
  output logic                 pass_start,
  output logic                 pass_end
);

  // Cycles from the last read of a pass to its write-back slot
  localparam logic [2:0] TAIL = 3'd4;

  logic [SET_W-1:0] clear_q;
  logic             active_q;
  logic             issued_q;
  logic [SET_W-1:0] set_q;
  logic [2:0]       tail_q;
  logic [3:0]       period_q;
  logic             forced_q;

  // Clearing walk
  assign clear_valid = !core_ready & !rst;
  assign clear_set = clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_q <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      clear_q <= clear_q + 1'b1;
      if (clear_q == SET_W'(SETS - 1)) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Passes
  assign pass_start = core_ready & !active_q & (sweep_needed | forced_needed);
  assign pass_end = active_q & issued_q & (tail_q == 3'd0);
  assign sweep_valid = active_q & !issued_q;
  assign sweep_forced = forced_q;
  assign sweep_set = set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      issued_q <= 1'b0;
      set_q <= '0;
      tail_q <= '0;
    end else if (pass_start) begin
      active_q <= 1'b1;
      issued_q <= 1'b0;
      set_q <= '0;
    end else if (active_q) begin
      if (grant_sweep) begin
        set_q <= set_q + 1'b1;
        if (set_q == SET_W'(SETS - 1)) begin
          issued_q <= 1'b1;
          tail_q <= TAIL;
        end
      end
      if (issued_q) begin
        tail_q <= tail_q - 3'd1;
        if (tail_q == 3'd0) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  // One slot in 16 while a pass is owed
  always_ff @(posedge clk) begin
    if (rst) begin
      period_q <= '0;
      forced_q <= 1'b0;
    end else begin
      period_q <= period_q + 4'd1;
      if (grant_sweep | !forced_needed) begin
        forced_q <= 1'b0;
      end else if (period_q == 4'd15) begin
        forced_q <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) grant_sweep |-> sweep_valid);

endmodule
