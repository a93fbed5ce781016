// Clock select

module ntx_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select_test,
  output logic clock
);

  logic select_functional;

  // Build the select from kit cells. A behavioural mux synthesizes with a consensus term,
  // which keeps the deselected clock's arc live under case analysis. The select must change
  // only while both clocks are stopped, because this AND-OR can glitch.
  INVx2_ASAP7_75t_R select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R select_gate (
    .A1 (functional_clock),
    .A2 (select_functional),
    .B1 (test_clock),
    .B2 (select_test),
    .Y  (clock)
  );

endmodule
