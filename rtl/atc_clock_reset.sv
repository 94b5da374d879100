// Clock muxes, dividers, phase outputs and reset synchronizers.
// clk_dev toggles on every root edge and clk_sec on every clk_dev rising edge,
// so a clk_sec edge is always a clk_dev edge, whatever state the dividers
// start in. A power-on reset (all three inputs asserted) holds both dividers
// high for four root edges and then lets them run while the resets stay
// asserted, so that the dev and sec synchronizers see clock edges.
module atc_clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_dev_n,
  input  logic rst_sec_n,

  output logic clk_root,
  output logic clk_dev,
  output logic clk_sec,
  output logic core_rst,
  output logic dev_rst,
  output logic sec_rst,
  output logic power_on_rst,
  output logic dev_edge,
  output logic sec_edge,
  output logic dev_phase,
  output logic sec_phase
);

  logic       all_reset_n;
  logic       power_on_active;
  logic [2:0] pulse_count;
  logic       pulse_done;
  logic       divider_rst;
  logic       power_on_seen;
  logic       dev_edge_next;
  logic       dev_divided;
  logic       sec_divided;
  logic       dev_rst_n;
  logic       sec_rst_n;
  logic       dev_sync_rst;
  logic       sec_sync_rst;
  logic       phase_check_armed;

  // Root clock
  atc_clock_mux u_root_mux (
    .clk0   (clk_core),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(clk_root)
  );

  // Power-on condition
  assign all_reset_n = rst_core_n | rst_dev_n | rst_sec_n;

  atc_reset_sync u_power_on_sync (
    .clk        (clk_root),
    .async_rst_n(all_reset_n),
    .sync_rst   (power_on_active)
  );

  // Divider reset pulse
  // The count stops at 4 rather than at all ones, so that a count that
  // powers up as all ones still gives a pulse before it stops.
  assign pulse_done = (pulse_count == 3'd4);

  always_ff @(posedge clk_root) begin
    if (!power_on_active) begin
      pulse_count <= 3'd0;
    end else if (!pulse_done) begin
      pulse_count <= pulse_count + 3'd1;
    end
  end

  assign divider_rst = power_on_active & ~pulse_done;

  // Dividers
  // The divider registers take clk_core ahead of the root mux, so that the
  // divided clocks start about as early as the core tree's root and their
  // own trees can land with it. In shift mode they are bypassed, so their
  // clock does not matter there.
  atc_clock_divider u_dev_divider (
    .clk         (clk_root),
    .divider_clk (clk_core),
    .rst         (divider_rst),
    .advance     (1'b1),
    .advance_next(1'b1),
    .clk_out     (dev_divided),
    .rising      (dev_edge),
    .rising_next (dev_edge_next),
    .phase       (dev_phase)
  );

  atc_clock_divider u_sec_divider (
    .clk         (clk_root),
    .divider_clk (clk_core),
    .rst         (divider_rst),
    .advance     (dev_edge),
    .advance_next(dev_edge_next),
    .clk_out     (sec_divided),
    .rising      (sec_edge),
    .rising_next (),
    .phase       (sec_phase)
  );

  // Bypass muxes
  atc_clock_mux u_dev_mux (
    .clk0   (dev_divided),
    .clk1   (clk_root),
    .select (scan_mode),
    .clk_out(clk_dev)
  );

  atc_clock_mux u_sec_mux (
    .clk0   (sec_divided),
    .clk1   (clk_root),
    .select (scan_mode),
    .clk_out(clk_sec)
  );

  // Domain resets
  assign dev_rst_n = rst_dev_n & rst_core_n;
  assign sec_rst_n = rst_sec_n & rst_core_n;

  atc_reset_sync u_core_sync (
    .clk        (clk_root),
    .async_rst_n(rst_core_n),
    .sync_rst   (core_rst)
  );

  atc_reset_sync u_dev_sync (
    .clk        (clk_dev),
    .async_rst_n(dev_rst_n),
    .sync_rst   (dev_sync_rst)
  );

  atc_reset_sync u_sec_sync (
    .clk        (clk_sec),
    .async_rst_n(sec_rst_n),
    .sync_rst   (sec_sync_rst)
  );

  // A core reset reaches the dev and sec domains from the core synchronizer,
  // at their first edge after the core domain takes it, so that no port runs
  // for long on a core in reset. Their own synchronizers still hold the
  // release until their second edge after the core reset input rises.
  assign dev_rst = dev_sync_rst | core_rst;
  assign sec_rst = sec_sync_rst | core_rst;

  // Power-on level for the core, kept until the core reset releases
  assign power_on_rst = core_rst & (power_on_active | power_on_seen);

  always_ff @(posedge clk_root) begin
    power_on_seen <= power_on_rst;
  end

  // Phase checks, armed by a power-on reset and judged only once it has been
  // released. The raw reset inputs gate the check as well, so that a random
  // start state is never judged at the first edges, before any reset has
  // reached the dividers.
  always_ff @(posedge clk_root) begin
    phase_check_armed <= phase_check_armed | !all_reset_n;
  end

  always_ff @(posedge clk_root) begin
    if (phase_check_armed && all_reset_n && !power_on_active && !scan_mode) begin
      assert (dev_phase == dev_edge);
      assert (sec_phase == sec_edge);
      assert (!sec_edge || dev_edge);
    end
  end

endmodule
