// Faulty clock gate for the testbench's negative run: the enable reaches the AND gate
// without the latch, so it can cut or add a pulse while the clock is high.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk & (enable | test_enable);

endmodule
