// Test clock mux with a static select
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  // The kit has no mux cell, so an AO22 does the selection and an inverter decodes the
  // select. This is glitch-free only because test_mode never changes while either clock
  // is in use.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_mode),
    .Y  (clk_out)
  );

endmodule
