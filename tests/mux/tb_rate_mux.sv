// Rate mux testbench: rate switches and resets at random phases, every pulse measured
`timescale 1ps/1fs

module tb_rate_mux;

  localparam realtime HALF400 = 400;
  localparam realtime HALF200 = 800;
  localparam realtime MIN_PULSE = 400;
  localparam realtime RESET_LENGTH = 40000;
  localparam int SWITCHES = 20;

  // With gate delays the test mux's delay depends a little on scan_clk at its other
  // input, so a single period can differ from the source's by a fraction of a picosecond.
  localparam realtime TOLERANCE = 1;

  logic clk400 = 1'b0;
  logic clk200 = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic mux_out;
  logic replay_clk;
  logic replay_domain_clk;
  logic rst;
  logic rate_200g;
  logic rate_load = 1'b0;
  logic rate_next = 1'b0;

  int unsigned seed;
  realtime phase400;
  realtime phase200;
  realtime drift200;

  // design under test, as the top level connects it
`ifdef MUX_NETLIST
  // The clock path of the routed netlist. The rate request flop is not part of it, so
  // its inverted output is driven from the flop below.
  replay_clock_path u_path (
    .clk400       (clk400),
    .clk200       (clk200),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .rate_200g_qn (!rate_200g),
    .replay_clk   (replay_clk),
    .mux_out      (mux_out)
  );

  assign replay_domain_clk = replay_clk;
`else
  logic test_out;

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

  assign replay_domain_clk = test_out;
`endif

  reset_sync u_reset_sync (
    .clk      (replay_domain_clk),
    .rst_n    (rst_n),
    .rst      (rst),
    .rst_port ()
  );

  // rate request, as the replay domain keeps it
  always_ff @(posedge replay_domain_clk or posedge rst) begin
    if (rst) begin
      rate_200g <= 1'b0;
    end else if (rate_load) begin
      rate_200g <= rate_next;
    end
  end

  // Pass rule and reset window. With gate delays a pulse already in flight when rst_n
  // falls still reaches replay_clk, so reset_stop_ps gives the time after the fall of
  // rst_n within which one such pulse may start. pulse_rule=steady judges each node
  // against its own steady 400G widths, for a path whose rise and fall delays differ.
  realtime reset_stop;
  bit      steady_rule;
  string   rule_name;

  // Source clocks. clk200 runs slightly slow by a random few picoseconds, so the phase
  // between the sources sweeps through every value in the course of the run.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-12, 1, " ps", 0);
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

  // what the stimulus is doing, for the report of the shortest pulses
  string activity = "power-up reset";

  function automatic bit steady_now();
    return activity == "steady 400G" || activity == "steady 200G";
  endfunction

  // pulse measurement
  typedef struct {
    realtime last_edge;
    realtime window_high;
    realtime window_low;
    realtime min_high;
    realtime min_low;
    realtime min_high_at;
    realtime min_low_at;
    string   min_high_during;
    string   min_low_during;
    realtime event_high;
    realtime event_low;
    realtime max_low;
    realtime limit_high;
    realtime limit_low;
    realtime steady_high[2];
    realtime steady_low[2];
    bit      judged;
    int      edges;
    int      failures;
  } pulse_stats_t;

  pulse_stats_t mux_stats;
  pulse_stats_t out_stats;
  realtime last_rise;
  realtime last_period;
  realtime reset_fall;
  realtime latest_rise_in_reset;
  int      rises_in_reset;
  int      rises_in_flight;

  function automatic void stats_init(ref pulse_stats_t stats);
    stats.last_edge   = 0;
    stats.window_high = 1.0e12;
    stats.window_low  = 1.0e12;
    stats.min_high    = 1.0e12;
    stats.min_low     = 1.0e12;
    stats.event_high  = 1.0e12;
    stats.event_low   = 1.0e12;
    stats.max_low     = 0;
    stats.limit_high  = MIN_PULSE;
    stats.limit_low   = MIN_PULSE;
    stats.judged      = !steady_rule;
    stats.edges       = 0;
    stats.failures    = 0;
  endfunction

  // Times are kept in whole femtoseconds, the simulation's precision, so that widths and
  // periods compare exactly.
  function automatic realtime exact(input realtime value);
    return $rtoi(value * 1000.0 + (value < 0 ? -0.5 : 0.5)) / 1000.0;
  endfunction

  function automatic void judge(ref pulse_stats_t stats, input string name, input bit high, input realtime width, input realtime at);
    realtime limit;
    limit = high ? stats.limit_high : stats.limit_low;
    if (width < limit) begin
      stats.failures++;
      $display("%0t: %s %s pulse of %0t (limit %0t)", at, name, high ? "high" : "low", width, limit);
    end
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
    width = exact($realtime - stats.last_edge);
    if (stats.edges > 0) begin
      if (level) begin
        if (width < stats.window_low) begin
          stats.window_low = width;
        end
        if (!steady_now() && width < stats.event_low) begin
          stats.event_low = width;
        end
        if (width < stats.min_low) begin
          stats.min_low = width;
          stats.min_low_at = $realtime;
          stats.min_low_during = activity;
        end
        if (judge_gap && width > stats.max_low) begin
          stats.max_low = width;
        end
      end else begin
        if (width < stats.window_high) begin
          stats.window_high = width;
        end
        if (!steady_now() && width < stats.event_high) begin
          stats.event_high = width;
        end
        if (width < stats.min_high) begin
          stats.min_high = width;
          stats.min_high_at = $realtime;
          stats.min_high_during = activity;
        end
      end
      if (stats.judged) begin
        judge(stats, name, !level, width, $realtime);
      end
    end
    stats.last_edge = $realtime;
    stats.edges++;
  endfunction

  // Steady widths of a node at one rate. Under the steady rule the 400G widths set the
  // node's limits, and the shortest pulses seen before then are judged against them.
  function automatic void take_steady(ref pulse_stats_t stats, input string name, input bit at200);
    stats.steady_high[at200] = stats.window_high;
    stats.steady_low[at200] = stats.window_low;
    if (!steady_rule || at200 || stats.judged) begin
      return;
    end
    stats.limit_high = stats.window_high < MIN_PULSE ? stats.window_high - 1 : MIN_PULSE;
    stats.limit_low = stats.window_low < MIN_PULSE ? stats.window_low - 1 : MIN_PULSE;
    stats.judged = 1'b1;
    judge(stats, name, 1'b1, stats.min_high, stats.min_high_at);
    judge(stats, name, 1'b0, stats.min_low, stats.min_low_at);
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

  // delay from the selected source's rising edge, at the last rising edge of each node
  realtime source_rise[2];
  realtime mux_delay;
  realtime out_delay;
  realtime steady_mux_delay[2];
  realtime steady_out_delay[2];

  always @(posedge clk400) source_rise[0] = $realtime;
  always @(posedge clk200) source_rise[1] = $realtime;
  always @(posedge mux_out) mux_delay = exact($realtime - source_rise[rate_200g]);

  always @(posedge replay_clk) begin
    out_delay = exact($realtime - source_rise[rate_200g]);
    last_period = exact($realtime - last_rise);
    last_rise = $realtime;
    if (!rst_n) begin
      if (reset_stop > 0 && $realtime - reset_fall <= reset_stop) begin
        rises_in_flight++;
        if ($realtime - reset_fall > latest_rise_in_reset) begin
          latest_rise_in_reset = exact($realtime - reset_fall);
        end
      end else begin
        rises_in_reset++;
      end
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
  bit steady_seen[2];

  task automatic wait_replay_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge replay_clk);
    end
  endtask

  task automatic check_rate(input bit at200, input string what);
    realtime expected;
    expected = at200 ? 2 * HALF200 + drift200 : 2 * HALF400;
    wait_replay_cycles(4);
    if (last_period > expected + TOLERANCE || last_period < expected - TOLERANCE || rate_200g != at200) begin
      errors++;
      $display("%0t: after %s the replay clock period is %0t, expected %0t", $realtime, what, last_period, expected);
    end
  endtask

  // The shortest widths of the first steady stretch at each rate, over two windows of
  // sixteen cycles that must agree. A window spans a whole scan_clk period, since scan_clk
  // moves the test mux's delay.
  function automatic bit near(input realtime a, input realtime b);
    return a <= b + TOLERANCE && b <= a + TOLERANCE;
  endfunction

  task automatic open_window;
    mux_stats.window_high = 1.0e12;
    mux_stats.window_low = 1.0e12;
    out_stats.window_high = 1.0e12;
    out_stats.window_low = 1.0e12;
  endtask

  task automatic measure_steady(input bit at200);
    realtime mux_high;
    realtime mux_low;
    realtime out_high;
    realtime out_low;
    if (steady_seen[at200]) begin
      return;
    end
    activity = at200 ? "steady 200G" : "steady 400G";
    open_window();
    wait_replay_cycles(16);
    mux_high = mux_stats.window_high;
    mux_low = mux_stats.window_low;
    out_high = out_stats.window_high;
    out_low = out_stats.window_low;
    open_window();
    wait_replay_cycles(16);
    if (!near(mux_high, mux_stats.window_high) || !near(mux_low, mux_stats.window_low) ||
        !near(out_high, out_stats.window_high) || !near(out_low, out_stats.window_low)) begin
      errors++;
      $display("%0t: the widths at %s do not settle", $realtime, at200 ? "200G" : "400G");
    end
    mux_stats.window_high = mux_high < mux_stats.window_high ? mux_high : mux_stats.window_high;
    mux_stats.window_low = mux_low < mux_stats.window_low ? mux_low : mux_stats.window_low;
    out_stats.window_high = out_high < out_stats.window_high ? out_high : out_stats.window_high;
    out_stats.window_low = out_low < out_stats.window_low ? out_low : out_stats.window_low;
    take_steady(mux_stats, "mux output", at200);
    take_steady(out_stats, "replay_clk", at200);
    steady_mux_delay[at200] = mux_delay;
    steady_out_delay[at200] = out_delay;
    steady_seen[at200] = 1'b1;
  endtask

  task automatic switch_rate(input bit to200);
    @(negedge replay_clk);
    activity = to200 ? "switch to 200G" : "switch to 400G";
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
    measure_steady(to200);
  endtask

  task automatic pulse_reset(input realtime delay, input realtime length);
    #(delay);
    gap_counts = 1'b0;
    rst_n = 1'b0;
    reset_fall = $realtime;
    $display("%0t: rst_n falls (%s)", $realtime, activity);
    rises_in_reset = 0;
    rises_in_flight = 0;
    #(length);
    if (rises_in_reset != 0) begin
      errors++;
      $display("%0t: %0d replay clock pulses started during rst_n", $realtime, rises_in_reset);
    end
    if (rises_in_flight > 1) begin
      errors++;
      $display("%0t: %0d replay clock pulses started just after rst_n fell", $realtime, rises_in_flight);
    end
    rst_n = 1'b1;
    $display("%0t: rst_n rises", $realtime);
    wait (!rst);
    gap_counts = 1'b1;
    check_rate(1'b0, "a reset");
  endtask

  initial begin
    if (!$value$plusargs("reset_stop_ps=%f", reset_stop)) begin
      reset_stop = 0;
    end
    if (!$value$plusargs("pulse_rule=%s", rule_name)) begin
      rule_name = "strict";
    end
    steady_rule = rule_name == "steady";
    if (!steady_rule && rule_name != "strict") begin
      $fatal(1, "MUX FAIL: unknown pulse_rule %s", rule_name);
    end
    stats_init(mux_stats);
    stats_init(out_stats);
    longest_gap = 0;
    latest_rise_in_reset = 0;
    errors = 0;
    switches_to200 = 0;
    switches_to400 = 0;
    resets400 = 0;
    resets200 = 0;
    resets_mid_switch = 0;

    // power-up reset
    rst_n = 1'b0;
    $display("%0t: rst_n falls (%s)", $realtime, activity);
    gap_counts = 1'b0;
    #(RESET_LENGTH + $urandom_range(0, 3199));
    rst_n = 1'b1;
    $display("%0t: rst_n rises", $realtime);
    activity = "start after power-up";
    powered_up = 1'b1;
    wait (!rst);
    gap_counts = 1'b1;
    check_rate(1'b0, "the first reset");
    measure_steady(1'b0);

    while (switches_to200 < SWITCHES || switches_to400 < SWITCHES) begin
      activity = rate_200g ? "steady 200G" : "steady 400G";
      wait_replay_cycles($urandom_range(5, 40));
      #($urandom_range(0, 1600));
      case ($urandom_range(0, 7))
        0: begin
          // reset in the current rate, at the minimum length or a little more
          if (rate_200g) begin
            activity = "reset in 200G";
            resets200++;
          end else begin
            activity = "reset in 400G";
            resets400++;
          end
          pulse_reset($urandom_range(0, 1600), $urandom_range(0, 1) ? RESET_LENGTH : RESET_LENGTH + $urandom_range(0, 20000));
        end
        1: begin
          // reset in the middle of a switch
          @(negedge replay_clk);
          activity = "reset during a switch";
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
    activity = "reset in 200G";
    resets200++;
    pulse_reset($urandom_range(0, 1600), RESET_LENGTH);
    activity = "reset in 400G";
    resets400++;
    pulse_reset($urandom_range(0, 1600), RESET_LENGTH);

    $display("switches to 200G %0d, to 400G %0d, resets in 400G %0d, in 200G %0d, during a switch %0d",
             switches_to200, switches_to400, resets400, resets200, resets_mid_switch);
    $display("pulse rule %s: mux output limits high %0t, low %0t, replay_clk limits high %0t, low %0t",
             rule_name, mux_stats.limit_high, mux_stats.limit_low, out_stats.limit_high, out_stats.limit_low);
    $display("mux output: steady high/low %0t/%0t at 400G, %0t/%0t at 200G, rising edge %0t/%0t after the source",
             mux_stats.steady_high[0], mux_stats.steady_low[0], mux_stats.steady_high[1], mux_stats.steady_low[1],
             steady_mux_delay[0], steady_mux_delay[1]);
    $display("replay_clk: steady high/low %0t/%0t at 400G, %0t/%0t at 200G, rising edge %0t/%0t after the source",
             out_stats.steady_high[0], out_stats.steady_low[0], out_stats.steady_high[1], out_stats.steady_low[1],
             steady_out_delay[0], steady_out_delay[1]);
    $display("mux output: shortest high %0t at %0t (%s), shortest low %0t at %0t (%s)",
             mux_stats.min_high, mux_stats.min_high_at, mux_stats.min_high_during,
             mux_stats.min_low, mux_stats.min_low_at, mux_stats.min_low_during);
    $display("replay_clk: shortest high %0t at %0t (%s), shortest low %0t at %0t (%s)",
             out_stats.min_high, out_stats.min_high_at, out_stats.min_high_during,
             out_stats.min_low, out_stats.min_low_at, out_stats.min_low_during);
    $display("mux output: shortest high %0t, low %0t in switches and resets",
             mux_stats.event_high, mux_stats.event_low);
    $display("replay_clk: shortest high %0t, low %0t in switches and resets",
             out_stats.event_high, out_stats.event_low);
    $display("replay_clk: longest stop in a switch %0t, latest rise after rst_n fell %0t (allowed %0t)",
             longest_gap, latest_rise_in_reset, reset_stop);
    if (!mux_stats.judged || !out_stats.judged) begin
      errors++;
      $display("no steady 400G widths were taken, so the pulses were not judged");
    end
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
