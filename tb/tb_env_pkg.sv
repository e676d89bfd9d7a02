// State shared by the bench's models, checkers and sequences
`timescale 1ns / 1ps

package tb_env_pkg;
  import replay_model_pkg::*;

  // Failures
  int errors = 0;
  int notes = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0t ps: %s", $time, message);
  endfunction

  function automatic void note(string message);
    notes++;
    $display("note at %0t ps: %s", $time, message);
  endfunction

  // Host signals: the classes drive and read these, tb_top connects them to the engine
  logic bus_rst_n = 1;
  logic bus_hreset_n = 0;
  logic bus_hsel = 0;
  logic [11:0] bus_haddr = '0;
  logic [1:0] bus_htrans = '0;
  logic bus_hwrite = 0;
  logic [2:0] bus_hsize = 3'd2;
  logic [31:0] bus_hwdata = '0;
  logic bus_hready = 1;
  logic [31:0] bus_hrdata;
  logic bus_irq;
  event bus_update;

  // The AXI and MAC fields other than the valids and rready are unspecified until the replay
  // domain leaves reset, which is within 40 ns of rst_n rising
  realtime rst_rise_time = 0;
  realtime rst_fall_time = 0;
  bit reset_seen = 0;
  bit power_up_reset = 1;

  function automatic bit replay_settled();
    return bus_rst_n === 1'b1 && $realtime - rst_rise_time >= 40.0;
  endfunction

  // hclk half period. A test may stretch one phase of hclk to move it against the replay
  // clock, which is legal for asynchronous clocks as long as no phase gets shorter.
  real hclk_half_ns = 2.5;

  // Replay clock cycles, counted at each rising edge of replay_clk
  longint unsigned cycle = 0;

  random_c rng;
  staging_c staging;
  int ring_slots = 64;
  int blocks_per_slot = 1;

  // Current stream
  prediction_c expected;
  bit armed = 0;
  bit ar_open = 0;
  logic [6:0] attr_allowed [$];

  // Staging reads
  int latency_min_ns = 540;
  int latency_max_ns = 600;
  int interleave_pct = 30;
  int exokay_pct = 0;
  int rvalid_gap_pct = 0;
  int unsigned r_pause_period = 0;
  int unsigned r_pause_cycles = 0;
  int arready_pct = 100;
  bit serial_return = 0;
  int serial_gap_cycles = 40;
  int block_extra_ns [int];
  int hold_block = -1;
  bit lowest_beat_first = 0;
  int stray_after_last_pct = 0;
  int unsigned stray_requests = 0;
  int unsigned stray_taken = 0;
  int unsigned ar_count = 0;
  int unsigned reads_in_flight = 0;
  int unsigned rready_low_cycles = 0;
  int unsigned blocks_returned = 0;
  longint unsigned block_taken_cycle [int];
  longint unsigned block_issue_cycle [int];

  // MAC side
  int ready_pct = 100;
  bit ready_held_low = 0;
  longint unsigned last_valid_cycle = 0;
  longint unsigned ready_low_cycle = 0;

  // Scoreboard
  int unsigned packet_index = 0;
  int unsigned segment_index = 0;
  int unsigned sop_count = 0;
  int unsigned eop_count = 0;
  int unsigned aborted_count = 0;
  bit in_packet = 0;
  bit finished = 0;
  bit ended_by_abort = 0;
  longint unsigned finish_cycle = 0;
  longint unsigned last_eop_cycle = 0;
  longint unsigned words = 0;
  longint unsigned first_word_cycle = 0;
  bit have_first_word = 0;
  longint unsigned window_cycles = 0;
  longint unsigned window_words = 0;
  bit window_open = 0;
  longint unsigned window_start_cycle = 0;
  longint unsigned startup_words = 0;

  // Software abort: no packet may start after abort_closed
  bit abort_open = 0;
  bit abort_closed = 0;
  longint unsigned abort_closed_cycle = 0;

  // Pacing
  pacing_c pacing;
  int unsigned pace_scale = 0;
  int unsigned pace_slack = 256;
  longint unsigned next_release = 0;
  bit next_late = 0;
  bit next_ready = 0;
  int unsigned exact_checks = 0;

  // Late departures as the bench sees them, with no 16-bit limit
  int unsigned late_departures = 0;

  // Latency
  bit latency_mode = 0;
  int latency_worst = -1;
  int latency_blocks = 0;

  // Replay clock: the rate in use, and whether a stop is allowed now
  bit rate_200 = 0;
  bit clock_stop_allowed = 1;
  longint unsigned clock_stops = 0;

  // Interrupt events that may be raised now, and the enables as written
  int unsigned irq_allowed = 0;
  logic [2:0] irq_enable = '0;
  int irq_grace = 0;

  function automatic void arm(prediction_c prediction);
    expected = prediction;
    armed = 1;
    ar_open = 1;
    ar_count = 0;
    blocks_returned = 0;
    block_taken_cycle.delete();
    block_issue_cycle.delete();
    block_extra_ns.delete();
    packet_index = 0;
    segment_index = 0;
    sop_count = 0;
    eop_count = 0;
    aborted_count = 0;
    finished = 0;
    ended_by_abort = 0;
    abort_open = 0;
    abort_closed = 0;
    next_ready = 0;
    have_first_word = 0;
    window_open = 0;
    window_words = 0;
    startup_words = 0;
    words = 0;
    late_departures = 0;
    pacing.start();
  endfunction

  // Stream abandoned by a replay reset
  function automatic void disarm();
    armed = 0;
    ar_open = 0;
    abort_open = 0;
  endfunction

  function automatic void finish_stream(bit by_abort);
    finished = 1;
    ended_by_abort = by_abort;
    finish_cycle = cycle;
    if (expected.done && !by_abort)
      irq_allowed |= IRQ_DONE;
  endfunction
endpackage
