// Glitch-free mux between clk400 and clk200 for the replay clock.
// The rate request is synchronized into each source domain, and a side raises its enable
// only once it sees the other side's enable low. Each source passes a clock gate cell,
// whose latch lets the enable change only while that clock is low, so a source stops
// after a full pulse and starts with a full pulse, and the OR of the two never holds a
// runt. rst_n clears both enables at once and sets neither.
module rate_mux (
  input  logic clk400,
  input  logic clk200,
  input  logic rst_n,
  input  logic rate_200g,
  output logic clk_out
);

  logic [1:0] release400;
  logic [1:0] release200;
  logic       reset400_n;
  logic       reset200_n;
  logic       rate_at400;
  logic       rate_at200;
  logic       enable400;
  logic       enable200;
  logic       enable200_at400;
  logic       enable400_at200;
  logic       gated400;
  logic       gated200;

  // reset release per source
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

  assign reset400_n = release400[1];
  assign reset200_n = release200[1];

  // clk400 side
  sync_cell u_sync_rate400 (
    .clk (clk400),
    .d   (rate_200g),
    .q   (rate_at400)
  );

  sync_cell u_sync_enable200 (
    .clk (clk400),
    .d   (enable200),
    .q   (enable200_at400)
  );

  always_ff @(posedge clk400 or negedge reset400_n) begin
    if (!reset400_n) begin
      enable400 <= 1'b0;
    end else begin
      enable400 <= !rate_at400 && !enable200_at400;
    end
  end

  // clk200 side
  sync_cell u_sync_rate200 (
    .clk (clk200),
    .d   (rate_200g),
    .q   (rate_at200)
  );

  sync_cell u_sync_enable400 (
    .clk (clk200),
    .d   (enable400),
    .q   (enable400_at200)
  );

  always_ff @(posedge clk200 or negedge reset200_n) begin
    if (!reset200_n) begin
      enable200 <= 1'b0;
    end else begin
      enable200 <= rate_at200 && !enable400_at200;
    end
  end

  // Gates and OR. The test enables are tied low because the mux output is not used in
  // shift, where the test mux selects scan_clk.
  clock_gate u_gate400 (
    .clk         (clk400),
    .enable      (enable400),
    .test_enable (1'b0),
    .gated_clk   (gated400)
  );

  clock_gate u_gate200 (
    .clk         (clk200),
    .enable      (enable200),
    .test_enable (1'b0),
    .gated_clk   (gated200)
  );

  clock_or u_or (
    .clk_a   (gated400),
    .clk_b   (gated200),
    .clk_out (clk_out)
  );

endmodule
