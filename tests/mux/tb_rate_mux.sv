// Rate mux testbench: rate switches and resets at random phases, every pulse measured
`timescale 1ps/1ps

module tb_rate_mux;

  // Times are in whole picoseconds, so that pulse widths compare exactly.
  localparam realtime HALF400 = 400;
  localparam realtime HALF200 = 800;
  localparam realtime MIN_PULSE = 400;
  localparam realtime RESET_LENGTH = 40000;
  localparam int SWITCHES = 20;

  logic clk400 = 1'b0;
  logic clk200 = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic mux_out;
  logic test_out;
  logic replay_clk;
  logic rst;
  logic rate_200g;
  logic rate_load = 1'b0;
  logic rate_next = 1'b0;

  int unsigned seed;
  realtime phase400;
  realtime phase200;
  realtime drift200;

  // design under test, as the top level connects it
`ifdef MUX_FAULT
  rate_mux_faulty #(.FAULT(`MUX_FAULT)) u_mux (
`else
  rate_mux u_mux (
`endif
    .clk400    (clk400),
    .clk200    (clk200),
    .rst_n     (rst_n),
    .rate_200g (rate_200g),
    .clk_out   (mux_out)
  );

  clock_mux u_test_mux (
    .clk_func  (mux_out),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (test_out)
  );

  clock_buf u_replay_clk_buf (
    .clk_in  (test_out),
    .clk_out (replay_clk)
  );

  reset_sync u_reset_sync (
    .clk   (test_out),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // rate request, as the replay domain keeps it
  always_ff @(posedge test_out or posedge rst) begin
    if (rst) begin
      rate_200g <= 1'b0;
    end else if (rate_load) begin
      rate_200g <= rate_next;
    end
  end

  // Source clocks. clk200 runs slightly slow by a random few picoseconds, so the phase
  // between the sources sweeps through every value in the course of the run.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-12, 0, " ps", 0);
    phase400 = $urandom_range(0, 799);
    phase200 = $urandom_range(0, 1599);
    drift200 = $urandom_range(1, 7);
    $display("seed %0d: clk400 phase %0t, clk200 phase %0t, clk200 period %0t", seed, phase400, phase200, 2 * HALF200 + drift200);
  end

  initial begin
    #1;
    #(phase400);
    forever begin
      clk400 = 1'b1;
      #(HALF400);
      clk400 = 1'b0;
      #(HALF400);
    end
  end

  initial begin
    #1;
    #(phase200);
    forever begin
      clk200 = 1'b1;
      #(HALF200);
      clk200 = 1'b0;
      #(HALF200 + drift200);
    end
  end

  always #5000 scan_clk = !scan_clk;

  // pulse measurement
  typedef struct {
    realtime last_edge;
    realtime min_high;
    realtime min_low;
    realtime max_low;
    int      edges;
    int      failures;
  } pulse_stats_t;

  pulse_stats_t mux_stats;
  pulse_stats_t out_stats;
  realtime last_rise;
  realtime last_period;
  int      rises_in_reset;

  function automatic void stats_init(ref pulse_stats_t stats);
    stats.last_edge = 0;
    stats.min_high  = 1.0e12;
    stats.min_low   = 1.0e12;
    stats.max_low   = 0;
    stats.edges     = 0;
    stats.failures  = 0;
  endfunction

  // A four-state simulator starts the gates at X. That is not judged until the power-up
  // reset has ended, and is a failure after it.
  bit powered_up = 1'b0;

  function automatic void stats_edge(ref pulse_stats_t stats, input logic level, input string name, input bit judge_gap);
    realtime width;
    if ($isunknown(level)) begin
      if (powered_up) begin
        stats.failures++;
        $display("%0t: %s is unknown", $realtime, name);
      end
      return;
    end
    width = $realtime - stats.last_edge;
    if (stats.edges > 0) begin
      if (level) begin
        if (width < stats.min_low) begin
          stats.min_low = width;
        end
        if (judge_gap && width > stats.max_low) begin
          stats.max_low = width;
        end
      end else if (width < stats.min_high) begin
        stats.min_high = width;
      end
      if (width < MIN_PULSE && level) begin
        stats.failures++;
        $display("%0t: %s low pulse of %0t", $realtime, name, width);
      end else if (width < MIN_PULSE) begin
        stats.failures++;
        $display("%0t: %s high pulse of %0t", $realtime, name, width);
      end
    end
    stats.last_edge = $realtime;
    stats.edges++;
  endfunction

  // The low time of a switch is judged by the switch itself, and a reset may stop the
  // clock for as long as it lasts.
  bit gap_counts = 1'b1;

  always @(mux_out) begin
    stats_edge(mux_stats, mux_out, "mux output", gap_counts);
  end

  always @(replay_clk) begin
    stats_edge(out_stats, replay_clk, "replay_clk", gap_counts);
  end

  always @(posedge replay_clk) begin
    last_period = $realtime - last_rise;
    last_rise = $realtime;
    if (!rst_n) begin
      rises_in_reset++;
    end
  end

  // stimulus
  int switches_to200;
  int switches_to400;
  int resets400;
  int resets200;
  int resets_mid_switch;
  int errors;
  realtime longest_gap;

  task automatic wait_replay_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge replay_clk);
    end
  endtask

  task automatic check_rate(input bit at200, input string what);
    realtime expected;
    expected = at200 ? 2 * HALF200 + drift200 : 2 * HALF400;
    wait_replay_cycles(4);
    if (last_period != expected || rate_200g != at200) begin
      errors++;
      $display("%0t: after %s the replay clock period is %0t, expected %0t", $realtime, what, last_period, expected);
    end
  endtask

  task automatic switch_rate(input bit to200);
    realtime low_before;
    @(negedge replay_clk);
    rate_next = to200;
    rate_load = 1'b1;
    @(negedge replay_clk);
    rate_load = 1'b0;
    out_stats.max_low = 0;
    #(40000);
    // The clock may stop for up to four cycles of each clock.
    if (out_stats.max_low > 4 * (2 * HALF400) + 4 * (2 * HALF200 + drift200)) begin
      errors++;
      $display("%0t: replay clock stopped for %0t", $realtime, out_stats.max_low);
    end
    if (out_stats.max_low > longest_gap) begin
      longest_gap = out_stats.max_low;
    end
    check_rate(to200, "a rate switch");
  endtask

  task automatic pulse_reset(input realtime delay, input realtime length);
    #(delay);
    gap_counts = 1'b0;
    rst_n = 1'b0;
    rises_in_reset = 0;
    #(length);
    if (rises_in_reset != 0) begin
      errors++;
      $display("%0t: %0d replay clock pulses started during rst_n", $realtime, rises_in_reset);
    end
    rst_n = 1'b1;
    wait (!rst);
    gap_counts = 1'b1;
    check_rate(1'b0, "a reset");
  endtask

  initial begin
    stats_init(mux_stats);
    stats_init(out_stats);
    longest_gap = 0;
    errors = 0;
    switches_to200 = 0;
    switches_to400 = 0;
    resets400 = 0;
    resets200 = 0;
    resets_mid_switch = 0;

    // power-up reset
    rst_n = 1'b0;
    gap_counts = 1'b0;
    #(RESET_LENGTH + $urandom_range(0, 3199));
    rst_n = 1'b1;
    powered_up = 1'b1;
    wait (!rst);
    gap_counts = 1'b1;
    check_rate(1'b0, "the first reset");

    while (switches_to200 < SWITCHES || switches_to400 < SWITCHES) begin
      wait_replay_cycles($urandom_range(5, 40));
      #($urandom_range(0, 1600));
      case ($urandom_range(0, 7))
        0: begin
          // reset in the current rate, at the minimum length or a little more
          if (rate_200g) begin
            resets200++;
          end else begin
            resets400++;
          end
          pulse_reset($urandom_range(0, 1600), $urandom_range(0, 1) ? RESET_LENGTH : RESET_LENGTH + $urandom_range(0, 20000));
        end
        1: begin
          // reset in the middle of a switch
          @(negedge replay_clk);
          rate_next = !rate_200g;
          rate_load = 1'b1;
          @(negedge replay_clk);
          rate_load = 1'b0;
          resets_mid_switch++;
          pulse_reset($urandom_range(0, 12000), RESET_LENGTH);
        end
        default: begin
          if (rate_200g) begin
            switch_rate(1'b0);
            switches_to400++;
          end else begin
            switch_rate(1'b1);
            switches_to200++;
          end
        end
      endcase
    end

    // each rate gets at least one reset
    if (!rate_200g) begin
      switch_rate(1'b1);
      switches_to200++;
    end
    resets200++;
    pulse_reset($urandom_range(0, 1600), RESET_LENGTH);
    resets400++;
    pulse_reset($urandom_range(0, 1600), RESET_LENGTH);

    $display("switches to 200G %0d, to 400G %0d, resets in 400G %0d, in 200G %0d, during a switch %0d",
             switches_to200, switches_to400, resets400, resets200, resets_mid_switch);
    $display("mux output: shortest high %0t, shortest low %0t", mux_stats.min_high, mux_stats.min_low);
    $display("replay_clk: shortest high %0t, shortest low %0t, longest stop in a switch %0t",
             out_stats.min_high, out_stats.min_low, longest_gap);
    if (mux_stats.failures + out_stats.failures + errors != 0) begin
      $display("MUX FAIL: %0d short pulses at the mux output, %0d at replay_clk, %0d other errors",
               mux_stats.failures, out_stats.failures, errors);
      $fatal(1, "rate mux check failed");
    end
    $display("MUX PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(200000000);
    $fatal(1, "MUX FAIL: watchdog");
  end

endmodule
