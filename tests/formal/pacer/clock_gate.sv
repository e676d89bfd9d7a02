// Latch and AND model of the clock gate, in place of the kit's cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end

  // Bitwise operators, because the clock gate search in the proof's script looks for an
  // AND of the clock with a latch.
  assign gated_clk = clk & enable_latch;

endmodule
