module clock_mux (
  input  clk_func,
  input  clk_test,
  input  test_mode,
  output clk_out
);

  wire func_select;

  INVx2_ASAP7_75t_L test_invert (.A(test_mode), .Y(func_select));
  AO22x2_ASAP7_75t_L select (.A1(clk_func), .A2(func_select), .B1(clk_test), .B2(test_mode), .Y(clk_out));

endmodule

module clock_forward (
  input  clk_in,
  output clk_out
);

  INVx3_ASAP7_75t_L invert (.A(clk_in), .Y(clk_out));

endmodule
