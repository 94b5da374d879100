// Reset synchronizer: asserts at once, releases on the second clock edge
module atc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst
);

  logic first_released;

  // The first stage is set and the second reset, so that QN of each stage
  // already has the polarity that the next one needs and no gate sits
  // between them.
  DFFASRHQNx1_ASAP7_75t_L u_first_reg (
    .CLK   (clk),
    .D     (1'b0),
    .RESETN(1'b1),
    .SETN  (async_rst_n),
    .QN    (first_released)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_reg (
    .CLK   (clk),
    .D     (first_released),
    .RESETN(async_rst_n),
    .SETN  (1'b1),
    .QN    (sync_rst)
  );

endmodule
