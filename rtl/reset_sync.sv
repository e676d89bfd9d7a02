// Replay domain reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_port
);

  logic [3:0] hold;
  logic [3:0] port_hold;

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

  // A second chain, equal to the first, drives only the gates at the AXI and MAC ports,
  // so that those output paths start at a flop of their own and not at the end of the
  // reset tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_hold <= 4'b1111;
    end else begin
      port_hold <= {port_hold[2:0], 1'b0};
    end
  end

  assign rst = hold[3];
  assign rst_port = port_hold[3];

  a_equal_chains: assert property (@(posedge clk) rst_port == rst);

endmodule
