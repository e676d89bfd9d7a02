// Faulty rate muxes, to show that the testbench catches them.
// FAULT 1: the enables are not interlocked, so both gates can run at once in a switch.
// FAULT 2: rst_n sets the clk400 enable at once, as the mux did before the fix of the
// design review's finding R4.
module rate_mux_faulty #(
  parameter int FAULT = 1
) (
  input  logic clk400,
  input  logic clk200,
  input  logic rst_n,
  input  logic rate_200g,
  output logic clk_out
);

  logic [1:0] release400;
  logic [1:0] release200;
  logic       rate_at400;
  logic       rate_at200;
  logic       enable400;
  logic       enable200;
  logic       enable200_at400;
  logic       enable400_at200;
  logic       next400;
  logic       next200;
  logic       gated400;
  logic       gated200;

  always_ff @(posedge clk400 or negedge rst_n) begin
    if (!rst_n) begin
      release400 <= 2'b00;
    end else begin
      release400 <= {release400[0], 1'b1};
    end
  end

  always_ff @(posedge clk200 or negedge rst_n) begin
    if (!rst_n) begin
      release200 <= 2'b00;
    end else begin
      release200 <= {release200[0], 1'b1};
    end
  end

  sync_cell u_sync_rate400 (.clk(clk400), .d(rate_200g), .q(rate_at400));
  sync_cell u_sync_enable200 (.clk(clk400), .d(enable200), .q(enable200_at400));
  sync_cell u_sync_rate200 (.clk(clk200), .d(rate_200g), .q(rate_at200));
  sync_cell u_sync_enable400 (.clk(clk200), .d(enable400), .q(enable400_at200));

  if (FAULT == 1) begin : g_no_interlock
    assign next400 = !rate_at400;
    assign next200 = rate_at200;
  end else begin : g_interlock
    assign next400 = !rate_at400 && !enable200_at400;
    assign next200 = rate_at200 && !enable400_at200;
  end

  if (FAULT == 2) begin : g_reset_sets_400
    always_ff @(posedge clk400 or negedge rst_n) begin
      if (!rst_n) begin
        enable400 <= 1'b1;
      end else begin
        enable400 <= next400;
      end
    end
    always_ff @(posedge clk200 or negedge rst_n) begin
      if (!rst_n) begin
        enable200 <= 1'b0;
      end else begin
        enable200 <= next200;
      end
    end
  end else begin : g_reset_clears_both
    always_ff @(posedge clk400 or negedge release400[1]) begin
      if (!release400[1]) begin
        enable400 <= 1'b0;
      end else begin
        enable400 <= next400;
      end
    end
    always_ff @(posedge clk200 or negedge release200[1]) begin
      if (!release200[1]) begin
        enable200 <= 1'b0;
      end else begin
        enable200 <= next200;
      end
    end
  end

  clock_gate u_gate400 (.clk(clk400), .enable(enable400), .test_enable(1'b0), .gated_clk(gated400));
  clock_gate u_gate200 (.clk(clk200), .enable(enable200), .test_enable(1'b0), .gated_clk(gated200));
  clock_or u_or (.clk_a(gated400), .clk_b(gated200), .clk_out(clk_out));

endmodule
