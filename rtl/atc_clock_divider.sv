// Divide-by-two stage from kit flops, stepped by advance, with its phase register
module atc_clock_divider (
  input  logic clk,
  input  logic divider_clk,
  input  logic rst,
  input  logic advance,
  input  logic advance_next,
  output logic clk_out,
  output logic rising,
  output logic rising_next,
  output logic phase
);

  logic next_level;
  logic divider_d;
  logic phase_d;

  // Next level, held high through the reset pulse
  assign next_level = rst | (clk_out ^ advance);

  // Cycle ends on a rising edge of clk_out
  assign rising = advance & ~clk_out;
  assign rising_next = advance_next & ~next_level;

  // The kit flops store the complement of D, so their QN pins give the true
  // levels. The phase register is a kit cell too, because synthesis would
  // otherwise fold it into an inverter on the divided clock.
  assign divider_d = ~next_level;
  assign phase_d = ~rising_next;

  DFFHQNx1_ASAP7_75t_L u_divider_reg (
    .CLK(divider_clk),
    .D  (divider_d),
    .QN (clk_out)
  );

  DFFHQNx1_ASAP7_75t_L u_phase_reg (
    .CLK(clk),
    .D  (phase_d),
    .QN (phase)
  );

endmodule
