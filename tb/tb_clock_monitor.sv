// Pulse widths and periods of the forwarded replay clock
`timescale 1ns / 1ps

module tb_clock_monitor (
  input logic replay_clk,
  input logic rst_n
);
  import tb_env_pkg::*;

  realtime last_rise = 0;
  realtime last_fall = 0;
  bit seen_rise = 0;
  bit seen_fall = 0;
  realtime period;
  realtime stop_limit;
  bit reset_stop = 0;
  bit fall_taken = 0;
  realtime fall_time = 0;
  int rises_in_reset = 0;
  bit released = 0;

  // No edge while rst_n is low, but for the pulse in flight: both enables are cleared and
  // the gates stop low
  always @(posedge replay_clk) begin
    if (!reset_seen)
      seen_fall = 0;
    // A source edge in the same time step as the fall of rst_n has closed its gate latch with
    // the enable still high, so that one full pulse is allowed. Without cell delays the order
    // of the two events in that step is the simulator's choice, and the fall may not have
    // been taken here yet. rst_n that has not risen since time zero has no pulse in flight.
    // From a random start a mux enable whose reset flop already reads low sees no reset edge
    // and is cleared only by its first clock edge, so the power-up reset may pass one pulse
    // of each source
    if (rst_n === 1'b0 && !(power_up_reset && $realtime - rst_fall_time < 4.0)) begin
      rises_in_reset++;
      if (rises_in_reset > 1 || (fall_taken ? $realtime != fall_time : !released))
        fail("replay_clk rose while rst_n was low");
    end
    if (seen_fall && $realtime - last_fall < 0.399)
      fail($sformatf("replay_clk low pulse of %0.3f ns", $realtime - last_fall));
    if (seen_rise && rst_n === 1'b1) begin
      period = $realtime - last_rise;
      if (period > (rate_200 ? 1.601 : 0.801) || period < (rate_200 ? 1.599 : 0.799)) begin
        stop_limit = 4.0 * 0.8 + 4.0 * 1.6;
        if (!clock_stop_allowed)
          fail($sformatf("replay_clk period %0.3f ns at %0s", period, rate_200 ? "200G" : "400G"));
        else if ($realtime - last_fall > stop_limit && !reset_stop)
          fail($sformatf("replay_clk stopped low for %0.3f ns in a rate change", $realtime - last_fall));
        else
          clock_stops++;
      end
    end
    if (rst_n === 1'b1)
      reset_stop = 0;
    last_rise = $realtime;
    seen_rise = 1;
  end

  always @(negedge replay_clk) begin
    if (!reset_seen)
      seen_rise = 0;
    if (seen_rise && $realtime - last_rise < 0.399)
      fail($sformatf("replay_clk high pulse of %0.3f ns", $realtime - last_rise));
    last_fall = $realtime;
    seen_fall = 1;
  end

  always @(negedge rst_n) begin
    reset_stop = 1;
    fall_time = $realtime;
    fall_taken = 1;
  end

  always @(posedge rst_n) begin
    released = 1;
    fall_taken = 0;
    rises_in_reset = 0;
  end
endmodule
