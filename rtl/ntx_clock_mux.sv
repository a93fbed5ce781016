// Clock select

module ntx_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select_test,
  output logic clock
);

  assign clock = select_test ? test_clock : functional_clock;

endmodule
