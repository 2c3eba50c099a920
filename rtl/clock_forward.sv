// Forwarded transmit clock, the inverse of the launch clock.
module clock_forward (
  input  logic clk_in,
  output logic clk_out
);

  assign clk_out = ~clk_in;

endmodule
