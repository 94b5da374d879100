// Simulation model of fakeregfile_128x64 with the pins of its LEF and Liberty views
//
// The Liberty view gives rdata_out 218 ps after the rising edge of rclk, with
// raddr_in and ren_in set up to that edge, so a read returns its word one
// cycle after the address. A read of the address written at the same edge
// returns the old word. With ren_in low the output goes unknown, as the kit's
// memory models do, so that a design that relies on held read data fails in
// four-state simulation. A write takes the bits whose wmask_in bit is 1.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
