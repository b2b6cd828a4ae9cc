module sbs_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static for a whole test, so the select never switches a running clock
  assign clk_out = test_mode ? clk_test : clk_functional;

endmodule
