// Test sequences, one task per bench run
`timescale 1ns / 1ps

package tb_tests_pkg;
  import replay_model_pkg::*;
  import tb_env_pkg::*;
  import tb_stream_pkg::*;
  import tb_ahb_pkg::*;

  // INFO version of release 1.9's behaviour
  localparam logic [7:0] INFO_VERSION = 8'd4;

  // Events that take a 16-bit counter past 0xFFFF
  localparam int unsigned COUNTER_PAST_FULL = 65_537;

  class tests_c;
    virtual tb_host_if host;
    ahb_master_c ahb;

    function new(virtual tb_host_if bus);
      host = bus;
      ahb = new(bus);
    endfunction

    // Settings as software sees them
    int unsigned slots;
    int run_rate = 0;
    bit expect_refused = 0;
    int unsigned done_judged;
    int unsigned done_edges;
    int unsigned done_pending_resets;
    logic [6:0] attr = 7'h03;
    int unsigned max_caplen = 9600;
    string test = "workload";
    int seed = 1;

    // Register access
    task write(input logic [11:0] address, input logic [31:0] value);
      ahb.write(address, value);
      if (address == REG_IRQ_ENABLE) begin
        irq_enable = value[2:0];
        irq_grace = 3;
      end
      if (address == REG_IRQ_STATUS)
        irq_grace = 3;
    endtask

    task check(input logic [11:0] address, input logic [31:0] value,
     input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
      ahb.read_check(address, value, mask, what);
    endtask

    task read(input logic [11:0] address, output logic [31:0] value);
      ahb.read(address, value);
    endtask

    task hclk_cycles(input int count);
      ahb.idle(count);
    endtask

    // STATUS bits that the hclk side owns must clear within 10 hclk cycles
    task wait_not_busy(input logic [31:0] bit_mask, input string what);
      logic [31:0] status;
      for (int i = 0; i < 8; i++) begin
        read(REG_STATUS, status);
        if ((status & bit_mask) == 0)
          return;
      end
      fail($sformatf("%s still busy 16 hclk cycles after the write", what));
    endtask

    // The snapshot can be about 12 hclk cycles old, so poll for a state change
    task wait_state(input int unsigned state, input string what);
      logic [31:0] status;
      for (int i = 0; i < 16; i++) begin
        read(REG_STATUS, status);
        if (status[1:0] == state)
          return;
      end
      fail($sformatf("%s: STATE %0d, expected %0d within 32 hclk cycles", what, status[1:0], state));
    endtask

    task push(input logic [63:0] extent);
      write(REG_EXT_LO, extent[31:0]);
      write(REG_EXT_HI, extent[63:32]);
      wait_not_busy(STATUS_PUSH_BUSY, "PUSH_BUSY");
    endtask

    task apply(input bit enable, input bit rate, input int unsigned scale = 0,
               input int unsigned slack = 256);
      write(REG_PACE_SCALE, scale);
      write(REG_PACE_SLACK, slack);
      write(REG_MAX_CAPLEN, max_caplen);
      write(REG_AXI_ATTR, {25'd0, attr});
      write(REG_CTRL, CTRL_APPLY | (rate ? CTRL_RATE : 0) | (enable ? CTRL_ENABLE : 0));
      wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
    endtask

    // Load a stream into the staging memory and the scoreboard
    task prepare(stream_c stream);
      staging.clear();
      stream.load(staging);
      arm(predict(stream.extents, staging, max_caplen));
      irq_allowed = 0;
      attr_allowed = {attr};
    endtask

    // Start an armed stream: pushes, settings, APPLY
    task start(stream_c stream, input bit rate, input int unsigned scale = 0,
               input int unsigned slack = 256, input int early_pushes = -1,
               input int first_push = 0);
      int pushed;
      pushed = early_pushes < 0 ? stream.extents.size() : early_pushes;
      if (pushed < first_push)
        pushed = first_push;
      for (int e = first_push; e < pushed; e++)
        push(stream.extents[e]);
      pace_scale = scale;
      pace_slack = slack;
      expect_refused = 0;
      if (rate != rate_200) begin
        clock_stop_allowed = 1;
        rate_200 = rate;
      end
      apply(1, rate, scale, slack);
      run_rate = rate;
      // Extents behind the EOS extent go in only before the start, so none can arrive in idle
      for (int e = pushed; e < int'(expected.extents_used); e++) begin
        hclk_cycles(rng.range(1, 200));
        push(stream.extents[e]);
      end
    endtask

    // Watch a replay until it is idle again, checking the status snapshot on the way
    task finish(input int timeout_us, input bit aborted = 0);
      logic [31:0] status;
      logic [31:0] value;
      int unsigned eops_before;
      int unsigned stale_eops;
      realtime started;
      bit complete;
      started = $realtime;
      stale_eops = 0;
      eops_before = eop_count;
      forever begin
        hclk_cycles(30);
        read(REG_STATUS, status);
        complete = finished || (expected.packets.size() == 0 && !aborted
                                && (irq_allowed & expected.irq_bits()) != 0)
                   || aborted && abort_closed && !in_packet;
        if (status[6])
          fail("REPLAY_RESET set in a running replay");
        if (status[2] != run_rate)
          fail($sformatf("ACTIVE_RATE %0d while running at rate %0d", status[2], run_rate));
        if (status[5] != expect_refused)
          fail($sformatf("RATE_REFUSED %0d, expected %0d", status[5], expect_refused));
        if (!complete && status[1:0] == 0 && !aborted)
          fail("STATE idle before the stream ended");
        if (status[1:0] == 3)
          fail("STATE 3");
        if (complete && status[1:0] == 0)
          break;
        read(REG_PKT_COUNT, value);
        if (value < stale_eops || value > sop_count + 16)
          fail($sformatf("PKT_COUNT %0d outside %0d to %0d while running", value, stale_eops,
                         sop_count + 16));
        stale_eops = eops_before;
        eops_before = eop_count;
        read(REG_ERR_CAUSE, value);
        if (value != 0 && value != expected.err_cause)
          fail($sformatf("ERR_CAUSE %0h while running, stream stops with %0h", value, expected.err_cause));
        if ($realtime - started > timeout_us * 1000.0) begin
          fail($sformatf("watchdog: replay not idle after %0d us (packet %0d of %0d, blocks in %0d of %0d)",
                         timeout_us, packet_index, expected.packets.size(), blocks_returned,
                         expected.blocks()));
          $display("BENCH FAIL");
          $finish;
        end
      end
      ar_open = 0;
      clock_stop_allowed = 0;
      hclk_cycles(40);
    endtask

    // Registers after a replay has stopped
    task check_stopped(input bit aborted = 0, input bit events_cleared = 0);
      logic [31:0] value;
      int unsigned events;
      check(REG_STATUS, (run_rate ? STATUS_ACTIVE_RATE : 0) | (expect_refused ? STATUS_RATE_REFUSED : 0),
            32'hFFFF_FFFF, "STATUS in idle");
      check(REG_EXT_FREE, 256, 32'hFFFF_FFFF, "EXT_FREE in idle");
      if (aborted) begin
        check(REG_PKT_COUNT, sop_count, 32'hFFFF_FFFF, "PKT_COUNT after abort");
        check(REG_ERR_CAUSE, 0, 32'hFFFF_FFFF, "ERR_CAUSE after abort");
        read(REG_ZERO_COUNT, value);
        if (value > expected.zero_count
            || sop_count > 0 && value < expected.zero_before[sop_count - 1])
          fail($sformatf("ZERO_COUNT %0d after abort", value));
        events = 0;
      end else begin
        check(REG_PKT_COUNT, expected.packets.size(), 32'hFFFF_FFFF, "PKT_COUNT");
        check(REG_ZERO_COUNT, expected.zero_count, 32'hFFFF_FFFF, "ZERO_COUNT");
        check(REG_ERR_CAUSE, expected.err_cause, 32'hFFFF_FFFF, "ERR_CAUSE");
        if (packet_index != expected.packets.size())
          fail($sformatf("%0d of %0d packets sent", packet_index, expected.packets.size()));
        events = events_cleared ? 0 : expected.irq_bits();
      end
      read(REG_LATE_COUNT, value);
      if (pace_scale == 0) begin
        if (value != 0)
          fail($sformatf("LATE_COUNT %0d with pacing off", value));
      end else begin
        if (value != late_count_expected())
          fail($sformatf("LATE_COUNT %0d, expected %0d", value, late_count_expected()));
      end
      check(REG_IRQ_STATUS, events, 32'hFFFF_FFFF, "IRQ_STATUS");
      if (bus_irq !== ((events & irq_enable) != 0))
        fail($sformatf("irq %0b with IRQ_STATUS %03b and IRQ_ENABLE %03b", bus_irq, events, irq_enable));
      write(REG_IRQ_STATUS, 32'h7);
      hclk_cycles(3);
      if (bus_irq !== 1'b0)
        fail("irq still high after IRQ_STATUS was cleared");
      check(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after clear");
      irq_allowed = 0;
    endtask

    // LATE_COUNT stops at 0xFFFF. The model counts the last packet apart from the others,
    // so the sum is held here.
    function int unsigned late_count_expected();
      longint unsigned total;
      total = longint'(pacing.late_count) + longint'(pacing.last_late);
      return total > 64'hFFFF ? 32'hFFFF : int'(total);
    endfunction

    task replay(stream_c stream, input bit rate = 0, input int unsigned scale = 0,
                input int unsigned slack = 256, input int timeout_us = 200,
                input int early_pushes = -1);
      prepare(stream);
      start(stream, rate, scale, slack, early_pushes);
      finish(timeout_us);
      check_stopped();
    endtask

    // Stream helpers
    function stream_c mixed_stream(int records, int unsigned largest, int unsigned max_blocks,
                                             bit wrap = 0, bit reserved = 0);
      stream_c stream;
      stream = new(rng, 64'(rng.next() >> 20));
      for (int r = 0; r < records; r++) begin
        int unsigned kind;
        int unsigned caplen;
        kind = rng.below(10);
        case (kind)
          0: caplen = rng.range(1, 3);
          1: caplen = 19 + rng.below(3);
          2: caplen = 39 + rng.below(3);
          3: caplen = rng.range(1000, largest);
          4: caplen = stream.caplen_to(BLOCK_BYTES - rng.range(1, 15));
          default: caplen = rng.range(40, 300);
        endcase
        if (caplen > largest)
          caplen = largest;
        stream.add_record(caplen, rng.range(0, 100), rng.below(2) * rng.below(1000));
      end
      stream.close();
      stream.lay_out(max_blocks, wrap, reserved, 2);
      return stream;
    endfunction


    // Power-up and reset values
    task power_up();
      clock_stop_allowed = 1;
      rate_200 = 0;

      // Start high and fall before the first clock edge, or the engine's asynchronous resets
      // see no edge in a two-state simulator
      #0.1;
      bus_rst_n = 0;
      ->bus_update;
      #(real'($urandom_range(40, 90)));
      ahb.reset_pulse(2);
      #(real'($urandom_range(0, 20)));
      bus_rst_n = 1;
      ->bus_update;
      wait_replay_out_of_reset();
      check_reset_values();
    endtask

    task wait_replay_out_of_reset(input bit settle = 1);
      logic [31:0] status;
      for (int i = 0; i < 40; i++) begin
        read(REG_STATUS, status);
        if (!status[6])
          break;
        if (i == 39)
          fail("REPLAY_RESET still set 80 hclk cycles after rst_n rose");
      end
      hclk_cycles(40);
      if (settle)
        clock_stop_allowed = 0;
    endtask

    task check_reset_values();
      check(REG_INFO, {16'd0, INFO_VERSION, 8'(slots)}, 32'hFFFF_FFFF, "INFO");
      check(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL reset");
      check(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS out of reset");
      check(REG_PACE_SCALE, 0, 32'hFFFF_FFFF, "PACE_SCALE reset");
      check(REG_PACE_SLACK, RESET_PACE_SLACK, 32'hFFFF_FFFF, "PACE_SLACK reset");
      check(REG_MAX_CAPLEN, RESET_MAX_CAPLEN, 32'hFFFF_FFFF, "MAX_CAPLEN reset");
      check(REG_AXI_ATTR, RESET_AXI_ATTR, 32'hFFFF_FFFF, "AXI_ATTR reset");
      check(REG_EXT_LO, 0, 32'hFFFF_FFFF, "EXT_LO reset");
      check(REG_EXT_HI, 0, 32'hFFFF_FFFF, "EXT_HI reset");
      check(REG_EXT_FREE, 256, 32'hFFFF_FFFF, "EXT_FREE reset");
      check(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS reset");
      check(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE reset");
      check(REG_ERR_CAUSE, 0, 32'hFFFF_FFFF, "ERR_CAUSE reset");
      check(REG_PKT_COUNT, 0, 32'hFFFF_FFFF, "PKT_COUNT reset");
      check(REG_ZERO_COUNT, 0, 32'hFFFF_FFFF, "ZERO_COUNT reset");
      check(REG_LATE_COUNT, 0, 32'hFFFF_FFFF, "LATE_COUNT reset");
      irq_enable = 0;
      attr = 7'h03;
      max_caplen = 9600;
      write(REG_IRQ_ENABLE, 32'h7);
    endtask

    task staging_defaults();
      latency_min_ns = 540;
      latency_max_ns = 600;
      interleave_pct = 30;
      exokay_pct = 0;
      rvalid_gap_pct = 0;
      arready_pct = 100;
      serial_return = 0;
      ready_pct = 100;
      ready_held_low = 0;
      latency_mode = 0;
      lowest_beat_first = 0;
      stray_after_last_pct = 0;
      hold_block = -1;
      r_pause_period = 0;
      r_pause_cycles = 0;
    endtask

    task staging_random();
      latency_min_ns = 20;
      latency_max_ns = 900;
      interleave_pct = 50;
      exokay_pct = 20;
      rvalid_gap_pct = 10;
      arready_pct = 70;
      ready_pct = 70;
    endtask

    function stream_c small_stream(int records = 6);
      stream_c stream;
      stream = new(rng, 64'(rng.next() >> 24));
      for (int r = 0; r < records; r++)
        stream.add_record(rng.range(1, 200), rng.range(1, 50));
      stream.close();
      stream.lay_out(2);
      return stream;
    endfunction

    // Sustained 64-byte packets at 400G: throughput and activity for power
    task test_workload();
      stream_c stream;
      staging_defaults();
      latency_min_ns = 590;
      latency_max_ns = 600;
      stream = new(rng, 5000);
      for (int r = 0; r < 7500; r++)
        stream.add_record(64, 1);
      stream.close();
      stream.lay_out(300);
      window_cycles = 12000;
      replay(stream, 0, 0, 256, 100);
      if (!window_open || last_eop_cycle < window_start_cycle + window_cycles)
        fail("workload stream ended inside the measuring window");
      $display("bench: %0d words in the %0d cycles from the first word to the window", startup_words,
               window_start_cycle - first_word_cycle);
      $display("FIGURE words_per_kcycle %0.1f", real'(window_words) * 1000.0 / real'(window_cycles));
    endtask

    // Blocks returned one at a time, each starting with a record that ends inside it
    task test_latency();
      stream_c stream;
      staging_defaults();
      latency_min_ns = 60;
      latency_max_ns = 60;
      serial_return = 1;
      latency_mode = 1;
      latency_worst = -1;
      latency_blocks = 0;
      stream = new(rng, 100);
      for (int b = 0; b < 150; b++) begin
        int unsigned records;
        int unsigned left;
        records = rng.range(1, 3);
        left = BLOCK_BYTES;
        for (int r = 0; r < records; r++) begin
          int unsigned caplen;
          if (r == records - 1)
            caplen = left - HEADER_BYTES;
          else
            caplen = rng.range(1, left - HEADER_BYTES * (records - r) - 1);
          stream.add_record(caplen, 1);
          left -= HEADER_BYTES + caplen;
        end
      end
      stream.close();
      stream.lay_out(40);
      replay(stream, 0, 0, 256, 200);
      if (latency_blocks < 100)
        fail($sformatf("latency measured on %0d blocks only", latency_blocks));
      $display("bench: latency measured over %0d blocks", latency_blocks);
      $display("FIGURE latency_cycles %0d", latency_worst);
      serial_return = 0;
      latency_mode = 0;
    endtask

    // Reads back out of order and interleaved, mixed sizes, random ready
    task test_reorder();
      stream_c stream;

      // Mixed sizes up to MAX_CAPLEN, scattered extents pushed while running, one across 2^40
      staging_defaults();
      staging_random();
      stream = mixed_stream(300, 9600, 24, 1, 1);
      replay(stream, 0, 0, 256, 300, 2);

      // A packet is sent whole when its later blocks return late but within 600 ns
      staging_defaults();
      latency_min_ns = 560;
      latency_max_ns = 600;
      stream = new(rng, 10);
      stream.add_record(9000, 1);
      for (int r = 0; r < 40; r++)
        stream.add_record(rng.range(60, 1500), 1);
      stream.close();
      stream.lay_out(8);
      prepare(stream);
      block_extra_ns[0] = -500;
      block_extra_ns[1] = -300;
      start(stream, 0);
      finish(100);
      check_stopped();

      // Headers across every offset of a block and slot boundary, short packets
      staging_defaults();
      latency_min_ns = 20;
      latency_max_ns = 400;
      interleave_pct = 70;
      ready_pct = 50;
      stream = new(rng, 77);
      for (int j = 1; j < HEADER_BYTES; j++) begin
        stream.add_record(stream.caplen_to(BLOCK_BYTES - j), rng.range(0, 3));
        for (int r = 0; r < 3; r++)
          stream.add_record(rng.range(1, 41), 0);
      end
      stream.close();
      stream.lay_out(3);
      replay(stream, 0, 0, 256, 200);

      // Staging reads far later than 600 ns: packets wait, whole
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 700;
      ready_pct = 90;
      stream = mixed_stream(80, 3000, 6);
      prepare(stream);
      for (int b = 0; b < stream.blocks(); b++)
        if (rng.chance(8))
          block_extra_ns[b] = rng.range(1500, 3000);
      start(stream, 0);
      finish(200);
      check_stopped();
    endtask

    // Pacing
    task test_pacing();
      stream_c stream;
      int unsigned scale;
      int unsigned hold_packet;
      int unsigned exact_before;
      int unsigned slack;

      // Small and large deltas, decreasing and equal timestamps, a zero-length record
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 500;
      stream = new(rng, 64'h1_0000_0000);
      for (int r = 0; r < 50; r++) begin
        int unsigned kind;
        kind = rng.below(10);
        if (kind < 4)
          stream.add_record(rng.range(1, 300), rng.range(0, 40));
        else if (kind < 6)
          stream.add_record(rng.range(1, 300), rng.range(200, 2000));
        else if (kind < 8) begin
          stream.timestamp -= rng.range(1, 5000);
          stream.add_record(rng.range(1, 300), 0);
        end else if (kind == 8)
          stream.add_record(rng.range(1, 300), 0);
        else begin
          stream.add_record_at(stream.timestamp + 3000, 0, 60);
          stream.add_record(rng.range(1, 300), 700);
        end
      end
      stream.close();
      stream.lay_out(4);
      replay(stream, 0, 20480, 256, 200);

      // Long MAC back-pressure, then the departure becomes the base
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 300;
      stream = new(rng, 20);
      for (int r = 0; r < 30; r++)
        stream.add_record(rng.range(60, 200), 1000);
      stream.close();
      stream.lay_out(4);
      prepare(stream);
      start(stream, 0, 20480, 256);
      wait (sop_count >= 5);
      ready_held_low = 1;
      #10_000;
      ready_held_low = 0;
      wait (sop_count >= 12);
      ready_held_low = 1;
      #5_000;
      ready_held_low = 0;
      finish(200);
      if (pacing.late_count + pacing.last_late < 2)
        fail($sformatf("two stalls left %0d packets late", pacing.late_count + pacing.last_late));
      check_stopped();

      // Scale and slack change while running, while the next header is held back
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 300;
      stream = new(rng, 500);
      for (int r = 0; r < 30; r++)
        stream.add_record(r == 11 ? stream.caplen_to(0) : rng.range(500, 600), 2000);
      stream.close();
      stream.lay_out(4);
      prepare(stream);
      hold_packet = 12;
      if (expected.packets[hold_packet - 1].last_block >= expected.packets[hold_packet].first_block)
        fail("pacing stream: held packet shares a block with the one before");
      hold_block = expected.packets[hold_packet].first_block;
      start(stream, 0, 12000, 300);
      wait (eop_count >= hold_packet);
      #200;
      scale = 30000;
      write(REG_PACE_SCALE, scale);
      write(REG_PACE_SLACK, 40);
      write(REG_CTRL, CTRL_APPLY | CTRL_ENABLE);
      wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
      pace_scale = scale;
      pace_slack = 40;
      next_release = pacing.next_release(expected.packets[hold_packet].timestamp, pace_scale,
                                         pace_slack, next_late);
      hold_block = -1;
      finish(200);
      check_stopped();

      // mac_tx_ready held low at each release time, so that packets leave just under, at
      // and just over PACE_SLACK late, or far later
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 300;
      slack = rng.range(20, 200);
      stream = new(rng, 50);
      for (int r = 0; r < 40; r++)
        stream.add_record(rng.range(40, 120), 1000);
      stream.close();
      stream.lay_out(4);
      prepare(stream);
      start(stream, 0, 20480, slack);
      for (int n = 1; n < 40; n++) begin
        longint unsigned due;
        int unsigned stall;
        wait (sop_count >= n && next_ready);
        due = next_release >> 14;
        stall = rng.chance(60) ? slack + rng.range(0, 8) - 4 : rng.range(0, 700);
        wait (cycle + 3 >= due);
        ready_held_low = 1;
        wait (cycle + 3 >= due + stall);
        ready_held_low = 0;
      end
      finish(200);
      check_stopped();

      // Short packets close together with random ready and a small slack, so that several
      // packets wait between the pacing gate and the port, some of them late
      staging_defaults();
      latency_min_ns = 50;
      latency_max_ns = 200;
      ready_pct = 60;
      stream = new(rng, 70);
      for (int r = 0; r < 400; r++)
        stream.add_record(rng.chance(80) ? rng.range(1, 20) : rng.range(21, 60),
                          rng.chance(60) ? 0 : rng.range(1, 4));
      stream.close();
      stream.lay_out(4);
      replay(stream, 0, 20480, rng.range(0, 3), 200);

      // Abort while packet 8 is held for 20 ms: whatever the walker has completed goes out
      // whole and unpaced, so the engine is idle long before the release time
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 300;
      stream = new(rng, 100);
      for (int r = 0; r < 40; r++)
        stream.add_record(rng.range(40, 60), r == 8 ? 64'd20_000_000 : 500);
      stream.close();
      stream.lay_out(4);
      prepare(stream);
      start(stream, 0, 20480, 256);
      wait (eop_count >= 8);
      #300;
      if (sop_count != 8)
        fail($sformatf("abort in a hold: %0d packets started, packet 8 should be held", sop_count));
      abort_open = 1;
      write(REG_CTRL, CTRL_APPLY);
      wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
      abort_closed_cycle = cycle + 200;
      abort_closed = 1;
      finish(20, 1);
      check_stopped(1);

      // A delta of 2^40 ns counts as 2^32 - 1, which is 262,144 cycles at PACE_SCALE 1
      staging_defaults();
      stream = new(rng, 20);
      stream.add_record(100, 1);
      stream.add_record(100, 64'h100_0000_0000);
      stream.add_record(100, 3);
      stream.close();
      stream.lay_out(1);
      exact_before = exact_checks;
      replay(stream, 0, 1, 256, 400);
      if (exact_checks == exact_before)
        fail("clamped delta: departures not checked to the cycle");

      // Short packet far into the window behind zero-length records
      // A held packet of 4 to 7 words uses up the walker's credits with packet a at the
      // queue head, so the window stops with a's start in its first beat. Zero-length
      // records put packet b's start at window byte 168 to 175. Once the credits return, a
      // leaves as a start word and b follows in the next cycle, when the window shifts, so
      // b's first segment is cut at bytes 104 to 111 of the shifted window.
      staging_defaults();
      latency_min_ns = 50;
      latency_max_ns = 200;
      stream = new(rng, 70);
      for (int r = 0; r < 48; r++) begin
        int unsigned start_a;
        int unsigned start_b;
        int unsigned zeros;
        stream.add_record(rng.range(160, 300), rng.range(100, 200));
        start_a = (stream.bytes.size() + HEADER_BYTES) % BEAT_BYTES;
        start_b = 168 + rng.below(8);
        zeros = 4;
        while (start_b - start_a - HEADER_BYTES * (zeros + 1) > 2 * SEGMENT_BYTES)
          zeros++;
        stream.add_record(start_b - start_a - HEADER_BYTES * (zeros + 1), 0);
        for (int z = 0; z < zeros; z++)
          stream.add_record(0, 0);
        stream.add_record(rng.range(1, 192 - start_b), rng.range(60, 100));
      end
      stream.close();
      stream.lay_out(4);
      replay(stream, 0, 20480, 256, 400);
    endtask

    // Pacing model across a PACE_SLACK change
    // Up to three packets can be past the pacing gate when the APPLY arrives, and they keep
    // the old slack. We keep one copy of the pacing model for each switch point k of 0 to 3,
    // in which the first k packets transferred after the APPLY are judged with the old
    // slack, and the sink follows the copy with the earliest release time. A copy is dropped
    // once the packet is overdue for it, or when the packet leaves at another copy's release
    // time. A departure that two copies could explain fails as undecided.
    pacing_c switch_model [4];
    longint unsigned switch_release [4];
    bit switch_late [4];
    bit switch_alive [4];
    bit switch_watch = 0;

    function void copy_pacing(pacing_c target, pacing_c source);
      target.sent = source.sent;
      target.release_time = source.release_time;
      target.last_departure = source.last_departure;
      target.last_timestamp = source.last_timestamp;
      target.late_count = source.late_count;
      target.last_late = source.last_late;
    endfunction

    function int switch_leader();
      int leader;
      leader = -1;
      for (int k = 0; k < 4; k++)
        if (switch_alive[k] && (leader < 0 || switch_release[k] >> 14 < switch_release[leader] >> 14))
          leader = k;
      return leader;
    endfunction

    function void follow_switch(int k);
      copy_pacing(pacing, switch_model[k]);
      next_release = switch_release[k];
      next_late = switch_late[k];
    endfunction

    function string switch_points();
      string points;
      points = "";
      for (int k = 0; k < 4; k++)
        if (switch_alive[k])
          points = {points, $sformatf(" %0d", k)};
      return points;
    endfunction

    // First cycle from which packet n may leave at the sink's margin, or 0 while its
    // predecessor or its blocks are still on the way
    function longint unsigned free_cycle(int unsigned n, longint unsigned due);
      longint unsigned free_from;
      free_from = due;
      if (eop_count < n)
        return 0;
      if (last_eop_cycle + 1 > free_from)
        free_from = last_eop_cycle + 1;
      for (int b = 0; b <= expected.packets[n].last_block; b++) begin
        if (!block_taken_cycle.exists(b))
          return 0;
        if (block_taken_cycle[b] + 40 > free_from)
          free_from = block_taken_cycle[b] + 40;
      end
      return free_from;
    endfunction

    // Wait until packet n leaves, or until it is overdue for the release cycle due. Every
    // cycle of mac_tx_ready low from the release cycle on adds one, as in the sink.
    task wait_departure(input int unsigned n, input longint unsigned due, output bit overdue);
      longint unsigned seen;
      longint unsigned free_from;
      int unsigned lows;
      lows = 0;
      overdue = 0;
      forever begin
        seen = cycle;
        wait (sop_count > n || !switch_watch || cycle != seen);
        if (sop_count > n || !switch_watch)
          return;
        if (ready_low_cycle == seen && seen >= due)
          lows++;
        free_from = free_cycle(n, due);
        if (free_from != 0 && cycle > free_from + lows + 16) begin
          overdue = 1;
          return;
        end
      end
    endtask

    task watch_slack(input int unsigned first, input int unsigned old_slack,
                     input int unsigned new_slack);
      for (int k = 0; k < 4; k++) begin
        if (switch_model[k] == null)
          switch_model[k] = new();
        copy_pacing(switch_model[k], pacing);
        switch_release[k] = next_release;
        switch_late[k] = next_late;
        switch_alive[k] = 1;
      end

      for (int unsigned n = first; n < expected.packets.size(); n++) begin
        int leader;
        longint unsigned due;
        longint unsigned departure;
        bit later;
        bit overdue;

        // Earliest release time first, the next one once the packet is overdue for it
        forever begin
          leader = switch_leader();
          follow_switch(leader);
          due = switch_release[leader] >> 14;
          later = 0;
          for (int k = 0; k < 4; k++)
            if (switch_alive[k] && switch_release[k] >> 14 > due)
              later = 1;
          if (!later) begin
            wait (sop_count > n || !switch_watch);
            break;
          end
          wait_departure(n, due, overdue);
          if (!overdue)
            break;
          for (int k = 0; k < 4; k++)
            if (switch_alive[k] && switch_release[k] >> 14 == due)
              switch_alive[k] = 0;
        end
        if (!switch_watch)
          return;

        // The sink has judged the departure against the leader's release time
        departure = pacing.last_departure;
        for (int k = 0; k < 4; k++) begin
          if (switch_alive[k] && switch_release[k] >> 14 != due) begin
            if (switch_release[k] >> 14 <= departure)
              fail($sformatf("slack change: packet %0d left in cycle %0d, after the release cycles %0d and %0d of two switch points",
                             n, departure, due, switch_release[k] >> 14));
            switch_alive[k] = 0;
          end
        end

        // Each copy judges packet n with its own slack
        for (int k = 0; k < 4; k++) begin
          int unsigned slack;
          if (!switch_alive[k])
            continue;
          slack = n - first < k ? old_slack : new_slack;
          switch_model[k].departed(departure, switch_release[k], expected.packets[n].timestamp,
                                   switch_late[k], slack);
          if (n + 1 < expected.packets.size())
            switch_release[k] = switch_model[k].next_release(expected.packets[n + 1].timestamp,
                                                             pace_scale, slack, switch_late[k]);
        end
      end
      follow_switch(switch_leader());
    endtask

    // PACE_SLACK changed from 600 to 40 and from 40 to 600 while packet 6 waits for the MAC,
    // which takes it 300 cycles late. mac_tx_ready stays low from before the write to CTRL
    // until APPLY_BUSY reads clear, so no packet is transferred while the APPLY is on its way
    // and the switch point counts from packet 6. In the first two replays the APPLY arrives
    // before packet 6 passes the pacing gate, in the last two after it. The fourth packet
    // after the APPLY is also taken 300 cycles late, and every switch point must judge it
    // with the new slack.
    task test_slack();
      for (int variant = 0; variant < 4; variant++) begin
        stream_c stream;
        longint unsigned due;
        longint unsigned late_by;
        int unsigned old_slack;
        int unsigned new_slack;
        int unsigned first;
        staging_defaults();
        latency_min_ns = 100;
        latency_max_ns = 300;
        old_slack = variant % 2 ? 40 : 600;
        new_slack = variant % 2 ? 600 : 40;
        stream = new(rng, 60);
        for (int r = 0; r < 12; r++)
          stream.add_record(rng.range(40, 120), 1000);
        stream.close();
        stream.lay_out(4);
        prepare(stream);
        start(stream, 0, 20480, old_slack);
        wait (sop_count >= 6 && next_ready);
        due = next_release >> 14;
        wait (cycle + (variant < 2 ? 200 : 3) >= due);
        ready_held_low = 1;
        write(REG_PACE_SLACK, new_slack);
        first = sop_count;
        write(REG_CTRL, CTRL_APPLY | CTRL_ENABLE);
        wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
        if (sop_count != first)
          fail("slack change: a packet was transferred while the APPLY was on its way");
        pace_slack = new_slack;
        if (cycle + 3 >= due + 300)
          fail($sformatf("slack change: APPLY ended %0d cycles after the release cycle", cycle - due));

        switch_watch = 1;
        fork
          watch_slack(first, old_slack, new_slack);
          begin
            wait (cycle + 3 >= due + 300);
            ready_held_low = 0;

            // Fourth packet after the APPLY, late by more than the lower slack and no more
            // than the higher one
            wait (sop_count >= first + 3 && next_ready);
            wait (cycle > pacing.last_departure);
            due = next_release >> 14;
            wait (cycle + 3 >= due);
            ready_held_low = 1;
            wait (cycle + 3 >= due + 300);
            ready_held_low = 0;
            wait (sop_count > first + 3);
            late_by = pacing.last_departure - due;
            if (late_by <= (old_slack < new_slack ? old_slack : new_slack)
                || late_by > (old_slack > new_slack ? old_slack : new_slack))
              fail($sformatf("slack change: packet %0d left %0d cycles late, not between the two slacks",
                             first + 3, late_by));

            finish(200);
            switch_watch = 0;
          end
        join

        // Copies that are left must agree on LATE_COUNT
        for (int k = 0; k < 4; k++)
          if (switch_alive[k]
              && switch_model[k].late_count + switch_model[k].last_late != pacing.late_count + pacing.last_late)
            fail($sformatf("slack change: switch points%s kept with different LATE_COUNT", switch_points()));
        $display("bench: slack %0d to %0d, switch points kept:%s", old_slack, new_slack, switch_points());
        check_stopped();
      end
    endtask

    // Deltas above 2^32 - 1 ns are taken as 2^32 - 1, here at the smallest scale
    task test_pacing_long();
      stream_c stream;
      staging_defaults();
      stream = new(rng, 20);
      stream.add_record(100, 1);
      stream.add_record(100, 64'h1_0000_0000 + 5);
      stream.add_record(100, 3);
      stream.close();
      stream.lay_out(1);
      replay(stream, 0, 1, 256, 400);
    endtask

    // Error stops, each followed by a stream that must replay whole
    task test_errors();
      stream_c stream;
      int block;
      int unsigned header_at;

      staging_defaults();
      latency_min_ns = 50;
      latency_max_ns = 400;
      ready_pct = 80;

      // Bad block under a header
      stream = new(rng, 10);
      for (int b = 0; b < 6; b++) begin
        stream.add_record(200, 1);
        stream.add_record(BLOCK_BYTES - 2 * HEADER_BYTES - 200, 1);
      end
      stream.add_record(100, 1);
      stream.close();
      stream.lay_out(3);
      stream.mark_bad(3, rng.below(8));
      replay(stream);
      replay(small_stream());

      // Bad block inside a packet
      stream = new(rng, 10);
      stream.add_record(300, 1);
      stream.add_record(1500, 1);
      stream.add_record(100, 1);
      stream.close();
      stream.lay_out(2);
      stream.mark_bad(2, rng.below(8));
      replay(stream);

      // Zero captured lengths: first, repeated, last, with pacing on
      stream = new(rng, 1000);
      stream.add_record(0, 5);
      for (int r = 0; r < 12; r++) begin
        stream.add_record(rng.range(20, 200), 300);
        if (rng.chance(50)) begin
          stream.add_record_at(stream.timestamp + 100000, 0, 64);
          stream.add_record_at(stream.timestamp - 100000, 0, 0);
        end
      end
      stream.add_record(0, 1);
      stream.close();
      stream.lay_out(2);
      replay(stream, 0, 20480);

      // Only zero-length records
      stream = new(rng, 10);
      for (int r = 0; r < 40; r++)
        stream.add_record(0, 1);
      stream.close();
      stream.lay_out(1);
      replay(stream);

      // CAPLEN above WIRELEN, first and later in the stream
      stream = new(rng, 10);
      stream.add_record_at(100, 64, 63);
      stream.add_record(100, 1);
      stream.close();
      stream.lay_out(1);
      replay(stream);
      stream = new(rng, 10);
      for (int r = 0; r < 8; r++)
        stream.add_record(rng.range(1, 300), 1);
      stream.add_record_at(stream.timestamp, 200, 199);
      stream.add_record(30, 1);
      stream.close();
      stream.lay_out(2);
      replay(stream);

      // CAPLEN above MAX_CAPLEN; MAX_CAPLEN itself is accepted
      max_caplen = 1500;
      stream = new(rng, 10);
      stream.add_record(1500, 1);
      stream.add_record(1, 1);
      stream.add_record(1501, 1);
      stream.add_record(30, 1);
      stream.close();
      stream.lay_out(2);
      replay(stream);
      max_caplen = 9600;
      replay(small_stream());

      // Truncated header, then truncated packet
      stream = new(rng, 10);
      for (int r = 0; r < 5; r++)
        stream.add_record(rng.range(1, 300), 1);
      stream.add_header(stream.timestamp + 1, 50, 50);
      repeat (6) void'(stream.bytes.pop_back());
      stream.close();
      stream.lay_out(2);
      replay(stream);
      stream = new(rng, 10);
      for (int r = 0; r < 5; r++)
        stream.add_record(rng.range(1, 300), 1);
      stream.add_record(300, 1);
      repeat (200) void'(stream.bytes.pop_back());
      stream.close();
      stream.lay_out(2);
      replay(stream);

      // Header checks in their order: a truncated header in a bad block is TRUNCATED
      stream = new(rng, 10);
      stream.add_record(stream.caplen_to(0), 1);
      stream.add_header(stream.timestamp + 1, 50, 50);
      repeat (6) void'(stream.bytes.pop_back());
      stream.close();
      stream.lay_out(2);
      stream.mark_bad(stream.blocks() - 1, rng.below(8));
      replay(stream);

      // A header that reaches into a bad block is a response error, zero CAPLEN or not
      stream = new(rng, 10);
      stream.add_record(100, 1);
      stream.add_record(stream.caplen_to(BLOCK_BYTES - 8), 1);
      header_at = stream.bytes.size();
      stream.add_record(0, 1);
      stream.add_record(50, 1);
      stream.close();
      stream.lay_out(2);
      stream.mark_bad((header_at + HEADER_BYTES - 1) / BLOCK_BYTES, rng.below(8));
      replay(stream);

      // CAPLEN above WIRELEN in a packet that also runs past the end is LENGTH
      stream = new(rng, 10);
      stream.add_record(200, 1);
      stream.add_record_at(stream.timestamp + 1, 400, 300);
      repeat (300) void'(stream.bytes.pop_back());
      stream.close();
      stream.lay_out(2);
      replay(stream);

      // A packet that runs past the end and into a bad block is TRUNCATED
      stream = new(rng, 10);
      stream.add_record(100, 1);
      stream.add_record(900, 1);
      repeat (300) void'(stream.bytes.pop_back());
      stream.close();
      stream.lay_out(2);
      stream.mark_bad(1, rng.below(8));
      replay(stream);

      // A packet whose first byte is in a bad block is not sent at all
      stream = new(rng, 10);
      stream.add_record(100, 1);
      stream.add_record(stream.caplen_to(BLOCK_BYTES - HEADER_BYTES), 1);
      header_at = stream.bytes.size();
      stream.add_record(300, 1);
      stream.add_record(40, 1);
      stream.close();
      stream.lay_out(2);
      stream.mark_bad((header_at + HEADER_BYTES) / BLOCK_BYTES, rng.below(8));
      replay(stream);
      replay(small_stream());

      // Software abort in the middle of a long packet
      ready_pct = 40;
      stream = new(rng, 10);
      for (int r = 0; r < 12; r++)
        stream.add_record(9600, 1);
      stream.close();
      stream.lay_out(8);
      prepare(stream);
      start(stream, 0);
      wait (sop_count >= 3 && in_packet && segment_index > 20);
      abort_open = 1;
      write(REG_CTRL, CTRL_APPLY);
      wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
      abort_closed_cycle = cycle + 64;
      abort_closed = 1;
      finish(200, 1);
      if (aborted_count != 1)
        fail("the packet open at the abort was not ended with error");
      check_stopped(1);

      // A stream ending mid-block after all of that
      ready_pct = 80;
      replay(mixed_stream(60, 2000, 4));
    endtask

    // Rates: change in idle, refusal while running, traffic and hclk reset at 200G
    task change_rate(input bit rate);
      clock_stop_allowed = 1;
      rate_200 = rate;
      expect_refused = 0;
      apply(0, rate);
      run_rate = rate;
      #200;
      check(REG_STATUS, rate ? STATUS_ACTIVE_RATE : 0, 32'hFFFF_FFFF, "STATUS after a rate change");
      clock_stop_allowed = 0;
      #50;
    endtask

    task hclk_reset_in_traffic(input int offset);
      logic [6:0] new_attr;
      new_attr = 7'(rng.next());
      write(REG_PACE_SCALE, pace_scale);
      write(REG_PACE_SLACK, pace_slack);
      write(REG_MAX_CAPLEN, max_caplen);
      write(REG_AXI_ATTR, {25'd0, new_attr});
      attr_allowed.push_back(new_attr);
      write(REG_CTRL, CTRL_APPLY | CTRL_ENABLE | (run_rate ? CTRL_RATE : 0));
      hclk_cycles(offset);
      ahb.reset_then_write(1, REG_PACE_SLACK, 32'h0000_1234, 32'h0000_FFFF);
      irq_enable = 0;
      check(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after ahb_hreset_n");
      check(REG_PACE_SCALE, 0, 32'hFFFF_FFFF, "PACE_SCALE after ahb_hreset_n");
      check(REG_AXI_ATTR, RESET_AXI_ATTR, 32'hFFFF_FFFF, "AXI_ATTR after ahb_hreset_n");
      check(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after ahb_hreset_n");
      hclk_cycles(40);
      check(REG_STATUS, 32'h1 | (run_rate ? STATUS_ACTIVE_RATE : 0), 32'hFFFF_FFFF,
            "STATUS of a running replay after ahb_hreset_n");
      write(REG_IRQ_ENABLE, 32'h7);
    endtask

    task test_rates();
      stream_c stream;
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 600;

      // Into 200G in idle, traffic with random ready
      change_rate(1);
      ready_pct = 60;
      replay(mixed_stream(60, 3000, 4), 1);

      // hclk reset at 200G in mid-traffic, across an APPLY, with an access in the first cycle after
      ready_pct = 100;
      stream = new(rng, 10);
      for (int r = 0; r < 90; r++)
        stream.add_record(rng.range(40, 400), 150);
      stream.close();
      stream.lay_out(4);
      prepare(stream);
      start(stream, 1, 8000, 256);
      for (int k = 0; k < 8; k++) begin
        wait (sop_count >= 8 * k + 4);
        hclk_reset_in_traffic(k);
      end
      finish(300);
      check_stopped();

      // A rate change refused while running
      stream = mixed_stream(40, 3000, 4);
      prepare(stream);
      start(stream, 1);
      wait (sop_count >= 4);
      expect_refused = 1;
      write(REG_CTRL, CTRL_APPLY | CTRL_ENABLE);
      wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
      finish(200);
      check_stopped();

      // Back to 400G in idle, then straight into 200G with the APPLY that starts the replay
      change_rate(0);
      replay(mixed_stream(30, 2000, 4), 0);
      replay(mixed_stream(30, 2000, 4), 1);
      change_rate(0);
    endtask

    // Replay reset at its minimum length, optionally with an hclk reset inside it
    task replay_reset(input real length_ns, input bit with_hclk_reset = 0,
                      input bit expect_idle = 1);
      logic [31:0] status;
      clock_stop_allowed = 1;
      disarm();
      bus_rst_n = 0;
      ->bus_update;
      fork
        begin
          #(length_ns);
          bus_rst_n = 1;
          ->bus_update;
        end
        begin
          hclk_cycles(4);
          read(REG_STATUS, status);
          if (!status[6])
            fail("REPLAY_RESET not set while rst_n is low");
          if (with_hclk_reset) begin
            ahb.reset_then_write(1, REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF);
            irq_enable = 3'h7;
          end
        end
      join
      rate_200 = 0;
      run_rate = 0;
      expect_refused = 0;
      write(REG_PACE_SLACK, 32'h777);
      check(REG_PACE_SLACK, 32'h777, 32'hFFFF_FFFF, "PACE_SLACK written in the first cycle after rst_n");
      write(REG_PACE_SLACK, 256);
      wait_replay_out_of_reset(expect_idle);
      if (expect_idle) begin
        check(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS after rst_n");
        check(REG_EXT_FREE, 256, 32'hFFFF_FFFF, "EXT_FREE after rst_n");
      end
      check(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after rst_n");
      check(REG_PKT_COUNT, 0, 32'hFFFF_FFFF, "PKT_COUNT after rst_n");
    endtask

    // rst_n released at offset_ns after a falling edge of hclk. Software then polls STATUS
    // until REPLAY_RESET reads 0 and at once pushes and APPLYs, so the first request carries
    // the epoch of the read that first showed the reset over. A replay reset clears the
    // epochs on both sides, so that request is for the next replay and must be taken.
    // apply_first writes the APPLY before the pushes.
    task reset_then_start(input real offset_ns, input bit apply_first);
      stream_c stream;
      logic [31:0] status;
      clock_stop_allowed = 1;
      disarm();
      hclk_cycles(1);
      bus_rst_n = 0;
      ->bus_update;
      #(40.0 + offset_ns);
      bus_rst_n = 1;
      ->bus_update;
      rate_200 = 0;
      run_rate = 0;
      expect_refused = 0;
      for (int i = 0; i < 40; i++) begin
        read(REG_STATUS, status);
        if (!status[6])
          break;
        if (i == 39)
          fail("REPLAY_RESET still set 80 hclk cycles after rst_n rose");
      end
      stream = small_stream(3);
      prepare(stream);
      start(stream, 0, 0, 256, apply_first ? 0 : -1);
      finish(50);
      check_stopped();
    endtask

    task test_resets();
      stream_c stream;
      logic [31:0] value;
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 600;
      ready_pct = 80;

      // rst_n alone at 400G and at 200G in mid-traffic
      for (int rate = 0; rate < 2; rate++) begin
        if (rate)
          change_rate(1);
        stream = mixed_stream(200, 3000, 4);
        prepare(stream);
        start(stream, rate);
        wait (sop_count >= 10);
        #(real'(rng.range(0, 1000)) / 100.0);
        replay_reset(40.0);
        replay(small_stream());
      end

      // rst_n after one to three replays since the last reset, which leave the replay epoch
      // at one to three, released at 32 points across two hclk periods; a push or APPLY
      // written right after the first read of STATUS that shows the reset over is taken.
      // The replay above and the one in each trial count as the first.
      for (int step = 0; step < 32; step++) begin
        for (int r = 0; r < step % 3; r++)
          replay(small_stream(3), step[0]);
        reset_then_start(real'(step % 16) * 0.625, step[4]);
      end

      // ahb_hreset_n alone at 400G in mid-traffic
      stream = mixed_stream(100, 3000, 4);
      prepare(stream);
      start(stream, 0);
      wait (sop_count >= 10);
      hclk_reset_in_traffic(3);
      finish(200);
      check_stopped();

      // Both together, each at its minimum length
      stream = mixed_stream(100, 3000, 4);
      prepare(stream);
      start(stream, 0);
      wait (sop_count >= 10);
      replay_reset(40.0, 1);
      replay(small_stream());

      // rst_n across an APPLY that starts a replay, one position per replay clock cycle
      latency_min_ns = 30;
      latency_max_ns = 60;
      for (int step = 0; step < 60; step++) begin
        logic [31:0] status;
        stream = small_stream(3);
        attr = 7'(rng.next());
        write(REG_AXI_ATTR, {25'd0, attr});
        write(REG_CTRL, CTRL_APPLY | CTRL_ENABLE);
        #(real'(step) * 0.8 + real'(rng.below(800)) / 1000.0);
        replay_reset(40.0, 0, 0);
        hclk_cycles(20);
        read(REG_STATUS, status);
        prepare(stream);
        ar_open = 1;
        if (status[1:0] == 1) begin
          foreach (stream.extents[e])
            push(stream.extents[e]);
          run_rate = 0;
          finish(50);
        end else begin
          attr = 7'h03;
          prepare(stream);
          start(stream, 0);
          finish(50);
        end
        check_stopped();
      end

      // rst_n across an extent push
      for (int step = 0; step < 40; step++) begin
        stream = small_stream(3);
        attr = 7'h03;
        write(REG_AXI_ATTR, {25'd0, attr});
        write(REG_EXT_LO, stream.extents[0][31:0]);
        write(REG_EXT_HI, stream.extents[0][63:32]);
        #(real'(step) * 1.3 + real'(rng.below(800)) / 1000.0);
        replay_reset(40.0, 0, 0);
        hclk_cycles(20);
        read(REG_EXT_FREE, value);
        if (value != 255 && value != 256)
          fail($sformatf("EXT_FREE %0d after a push cut by rst_n", value));
        prepare(stream);
        start(stream, 0, 0, 256, -1, value == 255 ? 1 : 0);
        finish(50);
        check_stopped();
      end

      // ahb_hreset_n across an extent push: the push is taken or not, never twice
      stream = mixed_stream(30, 1500, 1);
      prepare(stream);
      for (int e = 0; e < stream.extents.size(); e++) begin
        int unsigned free_before;
        read(REG_EXT_FREE, value);
        free_before = value;
        write(REG_EXT_LO, stream.extents[e][31:0]);
        write(REG_EXT_HI, stream.extents[e][63:32]);
        hclk_cycles(e % 12);
        ahb.reset_pulse(1);
        irq_enable = 0;
        write(REG_IRQ_ENABLE, 32'h7);
        hclk_cycles(40);
        read(REG_EXT_FREE, value);
        if (value == free_before)
          push(stream.extents[e]);
        else if (value != free_before - 1)
          fail($sformatf("EXT_FREE went from %0d to %0d over one push", free_before, value));
        hclk_cycles(40);
      end
      start(stream, 0, 0, 256, -1, stream.extents.size());
      finish(100);
      check_stopped();

      // ahb_hreset_n across an APPLY that starts a replay
      for (int step = 0; step < 12; step++) begin
        logic [31:0] status;
        stream = small_stream(3);
        prepare(stream);
        foreach (stream.extents[e])
          push(stream.extents[e]);
        attr = 7'(rng.next());
        attr_allowed = {attr};
        write(REG_AXI_ATTR, {25'd0, attr});
        write(REG_CTRL, CTRL_APPLY | CTRL_ENABLE);
        hclk_cycles(step);
        ahb.reset_pulse(1);
        irq_enable = 0;
        write(REG_IRQ_ENABLE, 32'h7);
        hclk_cycles(60);
        read(REG_STATUS, status);
        if (status[1:0] == 0 && sop_count == 0) begin
          write(REG_AXI_ATTR, {25'd0, attr});
          write(REG_CTRL, CTRL_APPLY | CTRL_ENABLE);
          wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
        end
        finish(50);
        check_stopped();
      end
      attr = 7'h03;

      // rst_n in the middle of a rate change; an APPLY still in flight is taken afterwards
      for (int step = 0; step < 8; step++) begin
        logic [31:0] status;
        clock_stop_allowed = 1;
        write(REG_CTRL, CTRL_APPLY | CTRL_RATE);
        #(real'(step) * 1.7 + 2.0);
        replay_reset(40.0, 0, 0);
        clock_stop_allowed = 1;
        hclk_cycles(20);
        read(REG_STATUS, status);
        if (status != 0 && status != STATUS_ACTIVE_RATE)
          fail($sformatf("STATUS 0x%08h after rst_n in a rate change", status));
        rate_200 = status[2];
        run_rate = status[2];
        hclk_cycles(20);
        clock_stop_allowed = 0;
        replay(small_stream(), status[2]);
        if (status[2])
          change_rate(0);
      end
    endtask

    // From a random start state, both resets, then traffic
    task test_random_start();
      staging_defaults();
      staging_random();
      replay(mixed_stream(40, 2000, 4));
      replay_reset(40.0, 1);
      replay(mixed_stream(40, 2000, 4));
    endtask

    // Register map, transfers that must not be taken, interrupts and the extent queue
    task test_registers();
      stream_c stream;
      int unsigned kept;
      int unsigned cleared;
      logic [31:0] value;
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      staging_defaults();
      latency_min_ns = 30;
      latency_max_ns = 200;

      // Read and write masks
      write(REG_PACE_SCALE, 32'hFFFF_FFFF);
      check(REG_PACE_SCALE, 32'h0000_FFFF);
      write(REG_PACE_SLACK, 32'hFFFF_FFFF);
      check(REG_PACE_SLACK, 32'h0000_FFFF);
      write(REG_MAX_CAPLEN, 32'hFFFF_FFFF);
      check(REG_MAX_CAPLEN, 32'h0000_3FFF);
      write(REG_AXI_ATTR, 32'hFFFF_FFFF);
      check(REG_AXI_ATTR, 32'h0000_007F);
      write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
      irq_enable = 0;
      check(REG_IRQ_ENABLE, 32'h0);
      write(REG_CTRL, 32'h7FFF_FFFF);
      check(REG_CTRL, 32'h3);
      write(REG_CTRL, 32'h0);
      write(REG_EXT_LO, 32'hA5A5_5A5A);
      check(REG_EXT_LO, 32'hA5A5_5A5A);
      write(REG_PACE_SCALE, 32'h1357_2468);
      check(REG_PACE_SCALE, 32'h2468);
      write(REG_PACE_SLACK, 32'h0);
      check(REG_PACE_SLACK, 32'h0);

      // Read-only registers ignore writes
      write(REG_INFO, 32'hFFFF_FFFF);
      write(REG_STATUS, 32'hFFFF_FFFF);
      write(REG_EXT_FREE, 32'h0);
      write(REG_ERR_CAUSE, 32'hFFFF_FFFF);
      write(REG_PKT_COUNT, 32'hFFFF_FFFF);
      write(REG_ZERO_COUNT, 32'hFFFF_FFFF);
      write(REG_LATE_COUNT, 32'hFFFF_FFFF);
      hclk_cycles(20);
      check(REG_INFO, {16'd0, INFO_VERSION, 8'(slots)}, 32'hFFFF_FFFF, "INFO after a write");
      check(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS after a write");
      check(REG_EXT_FREE, 256, 32'hFFFF_FFFF, "EXT_FREE after a write");
      check(REG_ERR_CAUSE, 0);
      check(REG_PKT_COUNT, 0);
      check(REG_ZERO_COUNT, 0);
      check(REG_LATE_COUNT, 0);

      // Unmapped addresses
      addresses = {12'h01C, 12'h02C, 12'h03C, 12'h04C, 12'h050, 12'h100, 12'h804, 12'hFFC};
      foreach (addresses[i]) begin
        write(addresses[i], 32'hFFFF_FFFF);
        check(addresses[i], 0, 32'hFFFF_FFFF, "unmapped");
      end
      check(REG_PACE_SCALE, 32'h2468, 32'hFFFF_FFFF, "after writes to unmapped addresses");

      // Transfers that are not taken: IDLE, BUSY, not selected, hready low
      for (int kind = 0; kind < 4; kind++) begin
        ahb.write_not_taken(REG_PACE_SCALE, 32'h0000_0BAD, kind);
        check(REG_PACE_SCALE, 32'h2468, 32'hFFFF_FFFF, $sformatf("after transfer kind %0d", kind));
      end

      // Byte and halfword transfers act as word transfers
      ahb.write(REG_PACE_SCALE, 32'h0000_4321, 3'd0);
      check(REG_PACE_SCALE, 32'h4321, 32'hFFFF_FFFF, "after a byte write");
      ahb.write(REG_PACE_SLACK, 32'h0000_8765, 3'd1);
      check(REG_PACE_SLACK, 32'h8765, 32'hFFFF_FFFF, "after a halfword write");
      write(REG_PACE_SCALE, 0);
      write(REG_PACE_SLACK, 256);
      write(REG_MAX_CAPLEN, 9600);
      write(REG_AXI_ATTR, 3);

      // Extent queue count, and a push dropped while PUSH_BUSY
      stream = small_stream(5);
      prepare(stream);
      irq_allowed = IRQ_PUSH_LOST;
      write(REG_IRQ_ENABLE, 32'h4);
      addresses = {REG_EXT_LO, REG_EXT_HI, REG_EXT_HI};
      values = {stream.extents[0][31:0], stream.extents[0][63:32], stream.extents[0][63:32]};
      ahb.write_burst(addresses, values);
      hclk_cycles(40);
      check(REG_EXT_FREE, 255, 32'hFFFF_FFFF, "EXT_FREE after one push and one while busy");
      check(REG_IRQ_STATUS, IRQ_PUSH_LOST, 32'hFFFF_FFFF, "IRQ_STATUS after a push while busy");
      if (bus_irq !== 1'b1)
        fail("irq low with PUSH_LOST enabled");
      write(REG_IRQ_ENABLE, 32'h3);
      hclk_cycles(2);
      if (bus_irq !== 1'b0)
        fail("irq high two cycles after its enable was cleared");
      write(REG_IRQ_ENABLE, 32'h4);
      hclk_cycles(2);
      if (bus_irq !== 1'b1)
        fail("irq low two cycles after its enable was set");
      write(REG_IRQ_STATUS, 32'h3);
      hclk_cycles(2);
      check(REG_IRQ_STATUS, IRQ_PUSH_LOST, 32'hFFFF_FFFF, "IRQ_STATUS after clearing other bits");
      write(REG_IRQ_STATUS, 32'h4);
      hclk_cycles(2);
      if (bus_irq !== 1'b0)
        fail("irq high two cycles after IRQ_STATUS was cleared");
      irq_allowed = 0;
      write(REG_IRQ_ENABLE, 32'h7);
      for (int e = 1; e < stream.extents.size(); e++)
        push(stream.extents[e]);
      hclk_cycles(40);
      check(REG_EXT_FREE, 256 - stream.extents.size(), 32'hFFFF_FFFF, "EXT_FREE after pushes");

      // An APPLY while APPLY_BUSY is ignored
      attr = 7'h2A;
      attr_allowed = {attr};
      addresses = {REG_AXI_ATTR, REG_CTRL, REG_AXI_ATTR, REG_CTRL};
      values = {32'h2A, CTRL_APPLY | CTRL_ENABLE, 32'h55, CTRL_APPLY | CTRL_ENABLE};
      ahb.write_burst(addresses, values);
      check(REG_STATUS, STATUS_APPLY_BUSY, STATUS_APPLY_BUSY, "APPLY_BUSY just after an APPLY");
      run_rate = 0;
      expect_refused = 0;
      finish(50);
      check_stopped();
      attr = 7'h03;

      // APPLY takes the settings held in the cycle of the CTRL write, not one written after
      stream = small_stream(4);
      prepare(stream);
      foreach (stream.extents[e])
        push(stream.extents[e]);
      attr = 7'h35;
      attr_allowed = {attr};
      addresses = {REG_AXI_ATTR, REG_CTRL, REG_AXI_ATTR};
      values = {32'h35, CTRL_APPLY | CTRL_ENABLE, 32'h4A};
      ahb.write_burst(addresses, values);
      wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
      finish(50);
      check_stopped();
      attr = 7'h03;
      write(REG_AXI_ATTR, 32'h3);

      // An APPLY that meets ahb_hreset_n in its address or its data phase is lost
      for (int phase = 0; phase < 2; phase++) begin
        stream = small_stream(3);
        prepare(stream);
        ar_open = 0;
        foreach (stream.extents[e])
          push(stream.extents[e]);
        ahb.write_into_reset(REG_CTRL, CTRL_APPLY | CTRL_ENABLE, phase);
        irq_enable = 0;
        hclk_cycles(40);
        check(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS after an APPLY lost to ahb_hreset_n");
        check(REG_EXT_FREE, 256 - stream.extents.size(), 32'hFFFF_FFFF, "EXT_FREE after an APPLY lost to ahb_hreset_n");
        write(REG_IRQ_ENABLE, 32'h7);
        ar_open = 1;
        start(stream, 0, 0, 256, -1, stream.extents.size());
        finish(50);
        check_stopped();
      end

      // A full queue: 256 one-block extents, the 257th lost
      stream = new(rng, 10);
      for (int r = 0; r < 256; r++)
        stream.add_record(BLOCK_BYTES - HEADER_BYTES, 1);
      stream.close();
      stream.lay_out(1);
      prepare(stream);
      foreach (stream.extents[e])
        push(stream.extents[e]);
      hclk_cycles(40);
      check(REG_EXT_FREE, 0, 32'hFFFF_FFFF, "EXT_FREE with a full queue");
      irq_allowed = IRQ_PUSH_LOST;
      push(extent_word(64'h1234, 1, 0, 1));
      hclk_cycles(40);
      check(REG_IRQ_STATUS, IRQ_PUSH_LOST, 32'hFFFF_FFFF, "IRQ_STATUS after a push to a full queue");
      check(REG_EXT_FREE, 0, 32'hFFFF_FFFF, "EXT_FREE after a push to a full queue");
      write(REG_IRQ_STATUS, IRQ_PUSH_LOST);

      // A write to IRQ_STATUS in the cycle of a new event leaves its bit set, so irq rises in
      // every trial. The clearing write is swept from before to after the lost push's event.
      write(REG_IRQ_ENABLE, IRQ_PUSH_LOST);
      kept = 0;
      cleared = 0;
      for (int gap = 0; gap < 16; gap++) begin
        bit seen;
        addresses = {REG_EXT_LO, REG_EXT_HI, REG_IRQ_STATUS};
        values = {32'h0, 32'h8000_0000, IRQ_PUSH_LOST};
        seen = 0;
        irq_grace = gap + 30;
        fork
          ahb.write_burst(addresses, values, '{0, 0, gap});
          for (int c = 0; c < gap + 24; c++) begin
            @(negedge host.hclk);
            if (bus_irq === 1'b1)
              seen = 1;
          end
        join
        read(REG_IRQ_STATUS, value);
        if (!seen)
          fail($sformatf("PUSH_LOST cleared in the cycle of its event (clearing write %0d cycles after the push)", gap));
        if (value[2] !== bus_irq)
          fail($sformatf("irq %0b with IRQ_STATUS 0x%0h", bus_irq, value));
        if (value[2])
          kept++;
        else
          cleared++;
        write(REG_IRQ_STATUS, IRQ_PUSH_LOST);
        hclk_cycles(4);
      end
      if (kept == 0 || cleared == 0)
        fail($sformatf("IRQ_STATUS sweep did not span the event (%0d kept, %0d cleared)", kept, cleared));
      write(REG_IRQ_ENABLE, 32'h7);
      irq_allowed = 0;
      start(stream, 0, 0, 256, -1, stream.extents.size());
      finish(100);
      check_stopped();

      // A push while stopping is lost
      stream = new(rng, 10);
      for (int r = 0; r < 6; r++)
        stream.add_record(9600, 1);
      stream.close();
      stream.lay_out(20);
      ready_pct = 20;
      prepare(stream);
      start(stream, 0);
      wait (sop_count >= 1 && segment_index > 10);
      ready_held_low = 1;
      abort_open = 1;
      write(REG_CTRL, CTRL_APPLY);
      wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
      abort_closed_cycle = cycle + 64;
      abort_closed = 1;
      wait_state(2, "STATE while stopping");
      irq_allowed = IRQ_PUSH_LOST;
      write(REG_EXT_LO, 32'h0);
      write(REG_EXT_HI, 32'h8000_0000);
      hclk_cycles(20);
      check(REG_IRQ_STATUS, IRQ_PUSH_LOST, IRQ_PUSH_LOST, "PUSH_LOST after a push while stopping");
      write(REG_IRQ_STATUS, IRQ_PUSH_LOST);
      irq_allowed = 0;
      ready_held_low = 0;
      finish(200, 1);
      check_stopped(1);
      ready_pct = 100;

      // End of a replay as the registers show it
      test_events();
    endtask

    // ZERO_COUNT and LATE_COUNT past 0xFFFF in one replay, then the next start. Packets
    // carry the timestamp of the packet before and the slack is 0, so every packet after the
    // first leaves late. Zero, one or two zero-length records precede each packet, never
    // more, because a longer run would hold the next packet past the sink's pacing margin.
    task test_saturation();
      stream_c stream;
      int unsigned zeros;
      int unsigned packets;
      int unsigned late_total;
      logic [31:0] zero_value;
      logic [31:0] late_value;
      logic [31:0] zero_last;
      logic [31:0] late_last;
      int unsigned polls;
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 300;

      // Layout version and size
      check(REG_INFO, {16'd0, INFO_VERSION, 8'(slots)}, 32'hFFFF_FFFF, "INFO version and RING_SLOTS");

      // Stream
      stream = new(rng, 64'(rng.next() >> 24));
      zeros = 0;
      packets = COUNTER_PAST_FULL + 63;
      for (int unsigned p = 0; p < packets; p++) begin
        int unsigned run;
        run = rng.range(0, 2);
        if (zeros + run > p + 8)
          run = 0;
        else if (zeros + 8 < p)
          run = 2;
        for (int unsigned z = 0; z < run; z++)
          stream.add_record_at(stream.timestamp + rng.below(100_000), 0, rng.below(9600));
        zeros += run;
        stream.add_record(rng.range(1, SEGMENT_BYTES), 0);
      end
      stream.close();
      stream.lay_out(300);
      prepare(stream);
      start(stream, 0, 16384, 0);

      // While running the counters may only rise, so a wrap shows as a fall
      zero_last = 0;
      late_last = 0;
      polls = 0;
      while (!finished) begin
        hclk_cycles(100);
        read(REG_ZERO_COUNT, zero_value);
        read(REG_LATE_COUNT, late_value);
        polls++;
        if (zero_value < zero_last || zero_value > 32'hFFFF)
          fail($sformatf("ZERO_COUNT 0x%08h after 0x%08h while running", zero_value, zero_last));
        if (late_value < late_last || late_value > 32'hFFFF)
          fail($sformatf("LATE_COUNT 0x%08h after 0x%08h while running", late_value, late_last));
        zero_last = zero_value;
        late_last = late_value;
      end
      finish(100);
      check_stopped();

      // Both counters held at 0xFFFF, PKT_COUNT past it
      late_total = late_departures + pacing.last_late;
      $display("bench: %0d zero-length records, %0d packets, %0d late, counters polled %0d times",
               zeros, expected.packets.size(), late_total, polls);
      if (zeros < COUNTER_PAST_FULL || late_total < COUNTER_PAST_FULL)
        fail($sformatf("%0d zero-length records and %0d late packets, %0d of each needed",
                       zeros, late_total, COUNTER_PAST_FULL));
      check(REG_ZERO_COUNT, 32'hFFFF, 32'hFFFF_FFFF, $sformatf("ZERO_COUNT after %0d zero-length records", zeros));
      check(REG_LATE_COUNT, 32'hFFFF, 32'hFFFF_FFFF, $sformatf("LATE_COUNT after %0d late packets", late_total));
      check(REG_PKT_COUNT, packets, 32'hFFFF_FFFF, "PKT_COUNT past 0xFFFF");
      hclk_cycles(1000);
      check(REG_ZERO_COUNT, 32'hFFFF, 32'hFFFF_FFFF, "ZERO_COUNT held in idle");
      check(REG_LATE_COUNT, 32'hFFFF, 32'hFFFF_FFFF, "LATE_COUNT held in idle");

      // The next start clears both counters. Every read is held back in the staging memory
      // until they have been read, so that nothing can be counted before.
      stream = new(rng, 64'(rng.next() >> 24));
      stream.add_record_at(stream.timestamp, 0, 64);
      for (int r = 0; r < 12; r++) begin
        stream.add_record(rng.range(1, 2 * SEGMENT_BYTES), 0);
        if (r % 3 == 0)
          stream.add_record_at(stream.timestamp + 5000, 0, rng.below(9600));
      end
      stream.close();
      stream.lay_out(2);
      prepare(stream);
      hold_block = 0;
      start(stream, 0, 16384, 0);
      hclk_cycles(40);
      check(REG_ZERO_COUNT, 0, 32'hFFFF_FFFF, "ZERO_COUNT after the next start");
      check(REG_LATE_COUNT, 0, 32'hFFFF_FFFF, "LATE_COUNT after the next start");
      check(REG_PKT_COUNT, 0, 32'hFFFF_FFFF, "PKT_COUNT after the next start");
      if (sop_count != 0 || blocks_returned != 0)
        fail("a block returned before the counters were read after the start");
      hold_block = -1;
      finish(100);
      check_stopped();
      if (expected.zero_count == 0 || late_departures + pacing.last_late == 0)
        fail("nothing counted after the clear");
    endtask

    // Slot protocol cases found by the Murphi models
    task test_slots();
      stream_c stream;
      int unsigned issued;
      int unsigned strays;
      int unsigned throttled;

      // MAC stalled until the ring is full: from then on no read may be issued
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 300;
      stream = new(rng, 10);
      for (int r = 0; r < 1500; r++)
        stream.add_record(rng.range(60, 200), 1);
      stream.close();
      stream.lay_out(40);
      prepare(stream);
      start(stream, 0);
      wait (sop_count >= 20);
      ready_held_low = 1;
      #2000;
      issued = ar_count;
      #3000;
      if (ar_count != issued)
        fail($sformatf("%0d reads issued while the MAC was stalled and the ring full", ar_count - issued));
      ready_held_low = 0;
      finish(200);
      check_stopped();

      // Block 1 held back while the next slot returns (slot 0's second read at 32 slots)
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 150;
      stream = new(rng, 10);
      for (int r = 0; r < 60; r++)
        stream.add_record(rng.range(40, 400), 1);
      stream.close();
      stream.lay_out(8);
      prepare(stream);
      block_extra_ns[1] = 600;
      start(stream, 0);
      finish(100);
      check_stopped();

      // Every beat from another ID than the one before, with the walker at full rate
      staging_defaults();
      latency_min_ns = 590;
      latency_max_ns = 600;
      interleave_pct = 100;
      stream = new(rng, 10);
      for (int r = 0; r < 1500; r++)
        stream.add_record(64, 1);
      stream.close();
      stream.lay_out(50);
      replay(stream, 0, 0, 256, 100);

      // Lowest beat first, so that long runs of beats land in one bank while the walker reads
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 600;
      interleave_pct = 100;
      lowest_beat_first = 1;
      r_pause_period = 300;
      r_pause_cycles = 120;
      stream = new(rng, 10);
      for (int r = 0; r < 1500; r++)
        stream.add_record(64, 1);
      stream.close();
      stream.lay_out(50);
      throttled = rready_low_cycles;
      replay(stream, 0, 0, 256, 100);
      $display("bench: axi_rready low in %0d cycles with the lowest beat first", rready_low_cycles - throttled);
      if (rready_low_cycles == throttled)
        fail("lowest beat first never filled a bank's write queue");

      // Abort with reads outstanding on several IDs, then a replay that must carry its own data
      staging_defaults();
      latency_min_ns = 300;
      latency_max_ns = 900;
      interleave_pct = 60;
      stream = mixed_stream(200, 1500, 8);
      prepare(stream);
      start(stream, 0);
      wait (sop_count >= 1);
      if (reads_in_flight < 8)
        fail($sformatf("abort with reads outstanding: only %0d in flight", reads_in_flight));
      abort_open = 1;
      write(REG_CTRL, CTRL_APPLY);
      wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
      abort_closed_cycle = cycle + 64;
      abort_closed = 1;
      finish(100, 1);
      check_stopped(1);
      replay(mixed_stream(100, 1500, 8));

      // A stream that ends in the first block of a slot, a stray beat on every ID in idle,
      // and a replay from slot 0 that must carry its own data
      staging_defaults();
      stream = new(rng, 10);
      for (int r = 0; r < 5; r++)
        stream.add_record(200, 1);
      stream.close();
      stream.lay_out(1);
      replay(stream);
      strays = stray_taken;
      stray_requests = ring_slots;
      hclk_cycles(60);
      if (stray_taken != strays + ring_slots)
        fail($sformatf("%0d of %0d stray beats taken in idle", stray_taken - strays, ring_slots));
      stray_requests = 0;
      replay(mixed_stream(60, 1500, 4));

      // Stray beats after the last beat of a slot while running
      latency_min_ns = 100;
      latency_max_ns = 600;
      stray_after_last_pct = 30;
      strays = stray_taken;
      replay(mixed_stream(100, 1500, 4));
      stray_after_last_pct = 0;
      if (stray_taken == strays)
        fail("no stray beat was sent during the replay");

      // The last record alone in the last block, which returns after all else has gone out
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 200;
      stream = new(rng, 10);
      for (int r = 0; r < 12; r++)
        stream.add_record(rng.range(40, 300), 1);
      stream.add_record(stream.caplen_to(0), 1);
      stream.add_record(rng.range(1, 30), 1);
      stream.close();
      stream.lay_out(2);
      prepare(stream);
      block_extra_ns[stream.blocks() - 1] = 2000;
      start(stream, 0);
      finish(100);
      check_stopped();
    endtask

    // A stream of short packets with zero deltas at a slack of 0, so that every packet
    // after the first leaves late and the last one is alone in the last word. PKT_COUNT then
    // takes its final value in the second cycle after that word's transfer, and LATE_COUNT
    // and DONE theirs in the third. Every snapshot polled is held to that, and the MAC's
    // random ready moves the end across the snapshot's period from trial to trial.
    task done_cycle(input int trials);
      stream_c stream;
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      logic [31:0] samples [$];
      int unsigned late_final;
      int unsigned packets;
      done_edges = 0;
      done_judged = 0;
      addresses = {REG_PKT_COUNT, REG_LATE_COUNT, REG_IRQ_STATUS, REG_LATE_COUNT};
      for (int trial = 0; trial < trials; trial++) begin
        stream = new(rng, 100);
        for (int r = 0; r < 2 + trial % 3; r++)
          stream.add_record(rng.range(1, SEGMENT_BYTES), 0);
        stream.close();
        stream.lay_out(1);
        ready_pct = rng.range(40, 100);
        prepare(stream);
        start(stream, 1, 16384, 0);
        samples = {};
        for (int poll = 0; poll < 100; poll++) begin
          ahb.read_burst(addresses, values);
          samples = {samples, values};
          if (values[2][0])
            break;
        end
        finish(20);
        late_final = pacing.late_count + pacing.last_late;
        packets = expected.packets.size();
        if (pacing.last_late && packets == packet_index) begin
          bit fresh;
          done_judged = done_judged + 1;
          fresh = 0;

          // Snapshots left over from the trial before are skipped, up to the first one that
          // shows another LATE_COUNT than this trial's final one
          for (int i = 0; i + 3 < samples.size(); i += 4) begin
            if (samples[i + 1] != late_final)
              fresh = 1;
            if (fresh && samples[i + 1] == late_final && !samples[i + 2][0])
              fail($sformatf("trial %0d: snapshot with the last packet in LATE_COUNT (%0d) and no DONE",
                             trial, late_final));
            if (samples[i + 2][0] && samples[i + 3] != late_final)
              fail($sformatf("trial %0d: DONE in a snapshot with LATE_COUNT %0d, last packet makes it %0d",
                             trial, samples[i + 3], late_final));
            if (samples[i] == packets && samples[i + 1] == late_final - 1 && !samples[i + 2][0])
              done_edges = done_edges + 1;
          end
        end
        check_stopped();
      end
      report_done_cycle(trials);
    endtask

    // Kept apart from the task above, which read its counters as zero here in Verilator
    function void report_done_cycle(input int trials);
      $display("bench: DONE cycle judged in %0d of %0d trials, %0d snapshots taken in the cycle before DONE",
               done_judged, trials, done_edges);
      if (done_judged < trials / 2 || done_edges == 0)
        fail($sformatf("DONE cycle: %0d trials judged, %0d snapshots in the cycle before DONE",
                       done_judged, done_edges));
    endfunction

    // Twelve packets and a last block that is held back, so that the stream ends, with DONE
    // or with a LENGTH error, only once the caller lets that block return
    function stream_c ending_stream(input bit error_end);
      stream_c stream;
      stream = new(rng, 100);
      for (int r = 0; r < 11; r++)
        stream.add_record(rng.range(40, 300), 1);
      stream.add_record(stream.caplen_to(0), 1);
      if (error_end)
        stream.add_record_at(stream.timestamp + 1, 200, 100);
      else
        stream.add_record(rng.range(1, 200), 1);
      stream.close();
      stream.lay_out(2);
      return stream;
    endfunction

    // An event that is not yet in IRQ_STATUS when ahb_hreset_n falls is set by the first
    // snapshot after the reset, the one that refills PKT_COUNT. With a negative offset the
    // reset falls in mid-traffic and the stream ends while it is low. Otherwise it falls that
    // many hclk cycles after the last word, right after a read of IRQ_STATUS, and the event
    // may already be set (then the reset clears it) or still be on its way.
    task end_in_hclk_reset(input bit error_end, input int offset);
      stream_c stream;
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      logic [31:0] prior_status;
      int unsigned expect_bits;
      bit loaded;
      stream = offset < 0 ? ending_stream(error_end) : small_stream(4);
      prepare(stream);
      if (offset < 0)
        hold_block = stream.blocks() - 1;
      start(stream, 0);
      if (offset < 0) begin
        wait (sop_count >= 4);
        ahb.reset_assert();
        hold_block = -1;
        wait (error_end ? (irq_allowed & IRQ_ERROR) != 0 : finished);
        prior_status = 0;
      end else begin
        wait (finished);
        hclk_cycles(offset);
        ahb.read_then_reset(REG_IRQ_STATUS, prior_status);
      end
      #300;
      irq_enable = 0;
      ahb.reset_release();
      expect_bits = prior_status != 0 ? 0 : expected.irq_bits();
      addresses = {REG_PKT_COUNT, REG_IRQ_STATUS};
      loaded = 0;
      for (int poll = 0; poll < 20 && !loaded; poll++) begin
        ahb.read_burst(addresses, values);
        if (values[0] != 0) begin
          loaded = 1;
          if (values[1] != expect_bits)
            fail($sformatf("IRQ_STATUS 0x%0h in the first snapshot after ahb_hreset_n, expected 0x%0h (0x%0h read just before the reset)",
                           values[1], expect_bits, prior_status));
        end
      end
      if (!loaded)
        fail("no status snapshot within 60 hclk cycles after ahb_hreset_n");
      if (prior_status == 0)
        done_pending_resets++;
      write(REG_IRQ_ENABLE, 32'h7);
      finish(50);
      check_stopped(0, prior_status != 0);
    endtask

    function void report_pending_resets();
      $display("bench: DONE still on its way at %0d of 64 hclk resets after the last word",
               done_pending_resets);
      if (done_pending_resets == 0 || done_pending_resets == 64)
        fail("hclk reset sweep did not span the DONE event");
    endfunction

    // A write to IRQ_STATUS in every hclk cycle across a DONE or ERROR event. The event's
    // bit must still be set in its own cycle, so irq pulses once, and a later write clears it.
    task clear_across_event(input bit error_end);
      stream_c stream;
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      logic [31:0] status;
      int unsigned bit_mask;
      int unsigned pulses;
      string event_name;
      event_name = error_end ? "ERROR" : "DONE";
      stream = ending_stream(error_end);
      prepare(stream);
      bit_mask = expected.irq_bits();
      hold_block = stream.blocks() - 1;
      start(stream, 0);
      write(REG_IRQ_ENABLE, bit_mask);
      wait (sop_count >= 11);
      addresses = {};
      values = {};
      for (int c = 0; c < 120; c++) begin
        addresses.push_back(REG_IRQ_STATUS);
        values.push_back(bit_mask);
      end
      pulses = 0;
      fork
        ahb.write_burst(addresses, values);
        begin
          hclk_cycles(4);
          hold_block = -1;
        end
        for (int c = 0; c < 124; c++) begin
          @(negedge host.hclk);
          if (bus_irq === 1'b1)
            pulses++;
        end
      join
      read(REG_STATUS, status);
      if (status[1:0] == 1)
        fail("clearing writes ended before the replay did");
      if (pulses == 0)
        fail($sformatf("%s cleared by a write to IRQ_STATUS in the cycle of its event", event_name));
      else if (pulses > 1)
        fail($sformatf("irq high in %0d cycles while every cycle cleared IRQ_STATUS", pulses));
      check(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after the clearing writes");
      write(REG_IRQ_ENABLE, 32'h7);
      finish(50);
      check_stopped(0, 1);
    endtask

    // DONE cycle, events around ahb_hreset_n and clearing writes at events
    task test_events();
      staging_defaults();
      latency_min_ns = 30;
      latency_max_ns = 80;
      change_rate(1);
      done_cycle(120);
      change_rate(0);
      ready_pct = 100;
      for (int error_end = 0; error_end < 2; error_end++) begin
        end_in_hclk_reset(error_end, -1);
        clear_across_event(error_end);
      end

      // ahb_hreset_n swept across the end of a replay, mostly in the first hclk cycles
      // after the last word, where the snapshot that carries DONE can be on its way
      done_pending_resets = 0;
      for (int trial = 0; trial < 64; trial++)
        end_in_hclk_reset(0, trial < 48 ? trial % 4 : trial - 48);
      report_pending_resets();
    endtask

    `include "tb_tests_line.svh"
    `include "tb_tests_ctrl.svh"
    `include "tb_tests_zero.svh"

    task run_test();
      power_up();
      case (test)
        "workload": test_workload();
        "latency": test_latency();
        "reorder": test_reorder();
        "pacing": test_pacing();
        "pacing_long": test_pacing_long();
        "errors": test_errors();
        "rates": test_rates();
        "resets": test_resets();
        "random_start": test_random_start();
        "registers": test_registers();
        "slots": test_slots();
        "slack": test_slack();
        "saturation": test_saturation();
        "push_at_stop": test_push_at_stop();
        "apply_at_stop": test_apply_at_stop();
        "snapshot_reset": test_snapshot_reset();
        "close_pacing": test_close_pacing();
        "pacing_groups": test_pacing_groups();
        "line_rate": test_line_rate();
        "late_block": test_late_block();
        "zero_records": test_zero_records();
        default: fail($sformatf("unknown test %0s", test));
      endcase

      // The sign-off list takes twelve runs at most, so the counter saturation can follow
      // another run
      if ($test$plusargs("saturation"))
        test_saturation();
    endtask
  endclass
endpackage
