// Reset synchronizer: asserts and releases on the second clock edge
module atc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst
);

  logic first_reset;
  logic second_released;

  // Both stages take the raw input through D, with their own set and reset
  // pins tied off, so that the domain's reset changes only at clock edges and
  // every register of the domain takes it at the same edge. The set/reset
  // flop has no scan twin, which keeps both stages off the scan chains.
  DFFASRHQNx1_ASAP7_75t_L u_first_reg (
    .CLK   (clk),
    .D     (async_rst_n),
    .RESETN(1'b1),
    .SETN  (1'b1),
    .QN    (first_reset)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_reg (
    .CLK   (clk),
    .D     (first_reset),
    .RESETN(1'b1),
    .SETN  (1'b1),
    .QN    (second_released)
  );

  assign sync_rst = ~second_released;

endmodule
