// Replay domain reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [3:0] hold;

  // Asserted at once with rst_n and released on the fourth clock edge after it rises.
  // rst_n also stops the replay clock, so the release edges are the first ones of the
  // restarted clock and every replay flop sees its synchronous reset on them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 4'b1111;
    end else begin
      hold <= {hold[2:0], 1'b0};
    end
  end

  assign rst = hold[3];

endmodule
