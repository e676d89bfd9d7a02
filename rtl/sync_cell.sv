// Two-flop synchronizer of kit flops, kept by name through synthesis
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_n;

  // Both flops have an inverting output, so the two inversions cancel
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (q)
  );

endmodule
