    // Replay control around the end of a replay, and the status snapshot across ahb_hreset_n

    // Bus steps
    // Each step drives one address phase, an idle cycle or a reset cycle at the falling edge
    // of hclk, so a sequence is timed to the cycle. The read data that a step returns belongs
    // to the step before it.
    typedef enum int {STEP_IDLE, STEP_READ, STEP_WRITE, STEP_RESET} step_e;
    step_e last_step = STEP_IDLE;
    logic [31:0] last_step_value = '0;

    task next_cycle(output logic [31:0] data);
      @(negedge host.hclk);
      data = bus_hrdata;
    endtask

    function void drive_step(step_e kind, logic [11:0] address = '0, logic [31:0] value = '0);
      bit transfer;
      transfer = kind == STEP_READ || kind == STEP_WRITE;
      bus_hreset_n = kind != STEP_RESET;
      bus_hsel = transfer;
      bus_haddr = transfer ? address : '0;
      bus_htrans = transfer ? 2'b10 : 2'b00;
      bus_hwrite = kind == STEP_WRITE;
      bus_hsize = 3'd2;
      bus_hwdata = last_step == STEP_WRITE ? last_step_value : 32'h0;
      ->bus_update;
      last_step = kind;
      last_step_value = value;
      if (kind == STEP_RESET)
        irq_enable = 0;
    endfunction

    task bus_step(input step_e kind, input logic [11:0] address, input logic [31:0] value,
                  output logic [31:0] data);
      next_cycle(data);
      drive_step(kind, address, value);
    endtask

    task idle_steps(input int count);
      logic [31:0] data;
      for (int i = 0; i < count; i++)
        bus_step(STEP_IDLE, '0, '0, data);
    endtask

    // Stretch one low phase of hclk, which moves every later hclk edge against the replay
    // clock. The knob is set and restored in mid-phase so the clock generator never races it.
    task stretch_hclk(input real extra_ns);
      @(posedge host.hclk);
      #1.0;
      hclk_half_ns = 2.5 + extra_ns;
      @(negedge host.hclk);
      #1.0;
      hclk_half_ns = 2.5;
    endtask

    // Push at the end of a replay
    // Two one-block extents start the replay, and block 1 is held back in the staging
    // memory. Block 0 ends with the end of a record, so no packet waits on block 1. In the
    // error case block 1 starts with a header whose CAPLEN (100) is above its WIRELEN (50),
    // and the third extent, with EOS, is pushed at the end. In the done case the stream
    // ends in block 1 and the push goes in behind the EOS extent. In the abort case the
    // replay is aborted first and stays in stopping until block 1 has returned.
    localparam int STOP_ERROR = 0;
    localparam int STOP_DONE = 1;
    localparam int STOP_ABORT = 2;

    function string stop_name(int kind);
      case (kind)
        STOP_ERROR: return "error";
        STOP_DONE: return "done";
        default: return "abort";
      endcase
    endfunction

    function stream_c stop_stream(int kind);
      stream_c stream;
      int unsigned first;
      stream = new(rng, 64'(rng.next() >> 24));
      first = rng.range(40, 300);
      stream.add_record(first, 1);
      stream.add_record(BLOCK_BYTES - 2 * HEADER_BYTES - first, 1);
      if (kind == STOP_ERROR)
        stream.add_record_at(stream.timestamp + 1, 100, 50);
      if (kind == STOP_DONE) begin
        stream.add_record(rng.range(1, 120), 1);
        stream.add_record(rng.range(1, 120), 1);
      end else begin
        while (stream.bytes.size() < 2 * BLOCK_BYTES + 100)
          stream.add_record(rng.range(40, 200), 1);
      end
      stream.close();
      stream.lay_out(1);
      return stream;
    endfunction

    // Sweep of the push: offsets in half hclk cycles and phases in whole ones
    localparam int STOP_FIRST = -36;
    localparam int STOP_LAST = 12;
    localparam int STOP_PHASES = 8;

    int unsigned stop_pushed [3];
    int unsigned stop_lost [3];
    int unsigned stop_read [3];
    int unsigned stop_stale [3];
    int unsigned stop_skipped [3];
    int unsigned stop_unconfirmed [3];
    string stop_outcomes;

    // Replay reset to empty the extent queue after a trial that left an entry in it
    task empty_queue();
      clock_stop_allowed = 1;
      disarm();
      bus_rst_n = 0;
      ->bus_update;
      #40.0;
      bus_rst_n = 1;
      ->bus_update;
      wait_replay_out_of_reset();
      write(REG_IRQ_STATUS, 32'h7);
      irq_allowed = 0;
      check(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS after the replay reset");
      check(REG_EXT_FREE, 256, 32'hFFFF_FFFF, "EXT_FREE after the replay reset");
    endtask

    // half_cycles gives the release of block 1 in half hclk cycles after the rising edge
    // that takes the write to EXT_HI, and phase moves the whole sequence by whole hclk
    // cycles against the status snapshot, so that the copy turns idle between the read and
    // the write at some offsets. A push written after STATUS read running or stopping
    // belongs to the replay that ends, whatever the copy shows by the write. STATUS is read
    // once more after the push to count those offsets.
    task push_at_stop(input int kind, input int half_cycles, input int phase);
      stream_c stream;
      stream_c next;
      logic [63:0] extent;
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] status_after;
      logic [31:0] value;
      string where;
      bit pushed;
      bit confirmed;
      bit lost;
      bit stale;
      int unsigned early;
      realtime release_delay;

      stream = stop_stream(kind);
      prepare(stream);
      if (kind == STOP_DONE)
        extent = extent_word(rng.next() & 64'h7FFF_FFFF, 1, rng.below(512), 1);
      else
        extent = stream.extents[2];
      early = 0;
      foreach (expected.packets[p])
        if (expected.packets[p].last_block == 0)
          early++;
      where = $sformatf("%s stop, phase %0d, block 1 released %0.1f hclk cycles after the write to EXT_HI",
                        stop_name(kind), phase, real'(half_cycles) / 2.0);

      // Start with two extents and block 1 held back
      hold_block = 1;
      push(stream.extents[0]);
      push(stream.extents[1]);
      pace_scale = 0;
      pace_slack = 256;
      expect_refused = 0;
      run_rate = 0;
      apply(1, 0);
      wait (eop_count >= early);
      hclk_cycles(10);
      irq_allowed |= IRQ_PUSH_LOST;
      if (kind == STOP_ABORT) begin
        abort_open = 1;
        write(REG_CTRL, CTRL_APPLY);
        abort_closed_cycle = cycle + 100;
        abort_closed = 1;
        hclk_cycles(10);
      end

      // STATUS, EXT_LO, EXT_HI and STATUS back to back, no push if STATE read idle. EXT_HI's
      // address phase is taken 97.5 ns after the first falling edge, plus the phase.
      release_delay = 97.5 + 5.0 * real'(phase) + 2.5 * real'(half_cycles);
      pushed = 0;
      status_after = '0;
      next_cycle(data);
      drive_step(STEP_IDLE);
      fork
        begin
          #(release_delay);
          hold_block = -1;
        end
        begin
          idle_steps(16 + phase);
          bus_step(STEP_READ, REG_STATUS, '0, data);
          next_cycle(status);
          pushed = status[1:0] == 1 || status[1:0] == 2;
          if (pushed) begin
            drive_step(STEP_WRITE, REG_EXT_LO, extent[31:0]);
            bus_step(STEP_WRITE, REG_EXT_HI, extent[63:32], data);
            bus_step(STEP_READ, REG_STATUS, '0, data);
            next_cycle(status_after);
            drive_step(STEP_IDLE);
          end else
            idle_steps(3);
        end
      join
      confirmed = status_after[1:0] == 1 || status_after[1:0] == 2;
      if (pushed)
        wait_not_busy(STATUS_PUSH_BUSY, "PUSH_BUSY");
      else
        stop_skipped[kind]++;

      finish(50, kind == STOP_ABORT);

      // Where the push went
      read(REG_IRQ_STATUS, value);
      lost = value[2];
      if (lost && !pushed)
        fail($sformatf("%s: PUSH_LOST set with no push", where));
      if (lost) begin
        write(REG_IRQ_STATUS, IRQ_PUSH_LOST);
        stop_lost[kind]++;
      end
      if (pushed)
        stop_pushed[kind]++;
      if (pushed && !confirmed)
        stop_unconfirmed[kind]++;
      if (kind != STOP_DONE && block_issue_cycle.exists(2)) begin
        stop_read[kind]++;
        if (lost)
          fail($sformatf("%s: PUSH_LOST set, but the replay read the pushed extent's block", where));
      end
      read(REG_EXT_FREE, value);
      stale = value != 256;
      if (stale) begin
        string state_read;
        string state_after;
        state_read = "stopping";
        if (status[1:0] == 1)
          state_read = "running";
        state_after = "idle";
        if (confirmed)
          state_after = "running or stopping";
        stop_stale[kind]++;
        fail($sformatf("%s: push written after STATUS read %s was kept for the next replay (EXT_FREE %0d once idle, PUSH_LOST %0d, STATE %s in the read after the push)",
                       where, state_read, value, lost, state_after));
      end
      if (stale && lost)
        fail($sformatf("%s: PUSH_LOST set, but the push is still in the queue", where));
      if (!stale)
        check_stopped(kind == STOP_ABORT);
      hold_block = -1;
      if (!pushed)
        stop_outcomes = {stop_outcomes, "-"};
      else if (stale)
        stop_outcomes = {stop_outcomes, confirmed ? "N" : "A"};
      else if (lost)
        stop_outcomes = {stop_outcomes, "L"};
      else if (kind != STOP_DONE && block_issue_cycle.exists(2))
        stop_outcomes = {stop_outcomes, "R"};
      else
        stop_outcomes = {stop_outcomes, "T"};

      // The next replay, started as the integration notes say, must read only its own blocks.
      // With an extent left over it reads that one first, which the AXI check reports.
      if (!stale) begin
        replay(small_stream(3));
        return;
      end
      next = small_stream(3);
      prepare(next);
      irq_allowed = IRQ_DONE | IRQ_ERROR | IRQ_PUSH_LOST;
      start(next, 0);
      for (int i = 0; i < 400 && ar_count == 0; i++)
        #5;
      #500;
      empty_queue();
    endtask

    task test_push_at_stop();
      staging_defaults();
      latency_min_ns = 30;
      latency_max_ns = 60;
      for (int kind = 0; kind < 3; kind++) begin
        stop_pushed[kind] = 0;
        stop_lost[kind] = 0;
        stop_read[kind] = 0;
        stop_stale[kind] = 0;
        stop_skipped[kind] = 0;
        stop_unconfirmed[kind] = 0;

        // One line of letters per phase, one letter per offset from -18 to 6 hclk cycles: L
        // lost, R read by the replay, T taken and discarded, N left for the next replay, A
        // left for the next replay with STATE idle in the read after the push, - not written
        for (int phase = 0; phase < STOP_PHASES; phase++) begin
          stop_outcomes = "";
          for (int half_cycles = STOP_FIRST; half_cycles <= STOP_LAST; half_cycles++)
            push_at_stop(kind, half_cycles, phase);
          $display("bench: push at the %s stop, phase %0d, outcome by offset: %s", stop_name(kind),
                   phase, stop_outcomes);
        end
        $display("bench: push at the %s stop, %0d offsets: %0d pushed (%0d with STATE idle in the read after), %0d skipped with STATE idle, %0d PUSH_LOST, %0d read by the replay, %0d left for the next replay",
                 stop_name(kind), (STOP_LAST - STOP_FIRST + 1) * STOP_PHASES, stop_pushed[kind],
                 stop_unconfirmed[kind], stop_skipped[kind], stop_lost[kind], stop_read[kind],
                 stop_stale[kind]);
        if (stop_pushed[kind] < 20 * STOP_PHASES || stop_skipped[kind] == 0)
          fail($sformatf("push at the %s stop: %0d pushed and %0d skipped of %0d offsets",
                         stop_name(kind), stop_pushed[kind], stop_skipped[kind],
                         (STOP_LAST - STOP_FIRST + 1) * STOP_PHASES));
        if (stop_unconfirmed[kind] == 0)
          fail($sformatf("push at the %s stop: the status copy never turned idle between the read and the read after the push",
                         stop_name(kind)));
        // Every push after the abort meets stopping or idle, so only the other two stops
        // have pushes that their replay takes
        if (stop_lost[kind] == 0 || kind != STOP_ABORT && stop_lost[kind] == stop_pushed[kind])
          fail($sformatf("push at the %s stop: the sweep did not span the stop (%0d of %0d pushes lost)",
                         stop_name(kind), stop_lost[kind], stop_pushed[kind]));
      end
    endtask

    // APPLY at the end of a replay
    // The stream is a little over one block, and its last block is held back. Software
    // reads STATUS and, if the replay is running or stopping, writes AXI_ATTR and then CTRL
    // with ENABLE, the same rate and APPLY, and reads STATUS again. The last block is
    // released so that the last word falls from eight hclk cycles before the write to CTRL
    // to eight after it, and the phase moves the sequence against the status snapshot as
    // for the push. An APPLY written after STATUS read running or stopping belongs to the
    // replay that ends and must never start another.
    function stream_c apply_stream();
      stream_c stream;
      stream = new(rng, 64'(rng.next() >> 24));
      stream.add_record(200, 1);
      stream.add_record(BLOCK_BYTES - 2 * HEADER_BYTES - 200, 1);
      stream.add_record(60, 1);
      stream.close();
      stream.lay_out(2);
      return stream;
    endfunction

    int unsigned apply_written;
    int unsigned apply_stopping_reads;
    int unsigned apply_skipped;
    int unsigned apply_started;
    int unsigned apply_unconfirmed;
    int unsigned apply_unconfirmed_started;
    real apply_earliest;
    real apply_latest;

    // Time from the release of the last block to the last word
    task apply_calibrate(output real lead_ns);
      stream_c stream;
      realtime released;
      stream = apply_stream();
      prepare(stream);
      hold_block = 1;
      start(stream, 0);
      wait (eop_count >= 2);
      hclk_cycles(10);
      released = $realtime;
      hold_block = -1;
      wait (finished);
      lead_ns = $realtime - released;
      finish(20);
      check_stopped();
    endtask

    task apply_at_stop(input int half_cycles, input int phase, input real lead_ns);
      stream_c stream;
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] status_after;
      logic [31:0] value;
      logic [6:0] new_attr;
      realtime ctrl_edge;
      realtime last_word;
      realtime release_delay;
      real last_offset;
      int unsigned lead_cycles;
      int unsigned state_after;
      bit written;
      bit confirmed;
      bit idle_seen;
      bit stayed;
      string state_read;
      string read_after;
      string where;

      stream = apply_stream();
      prepare(stream);
      hold_block = 1;
      start(stream, 0);
      wait (eop_count >= 2);
      hclk_cycles(10);
      new_attr = 7'(rng.next());
      attr_allowed.push_back(new_attr);

      // STATUS read after lead_cycles idle cycles, then AXI_ATTR and CTRL back to back. The
      // write to CTRL is taken at the rising edge 2.5 ns after the falling edge that drives it.
      lead_cycles = int'(lead_ns / 5.0) + 10 + phase;
      written = 0;
      status_after = '0;
      next_cycle(data);
      drive_step(STEP_IDLE);
      ctrl_edge = $realtime + 5.0 * real'(lead_cycles + 3) + 2.5;
      release_delay = ctrl_edge - $realtime + 2.5 * real'(half_cycles) - lead_ns;
      fork
        begin
          #(release_delay);
          hold_block = -1;
        end
        begin
          wait (finished);
          last_word = $realtime;
        end
        begin
          idle_steps(lead_cycles);
          bus_step(STEP_READ, REG_STATUS, '0, data);
          next_cycle(status);
          written = status[1:0] == 1 || status[1:0] == 2;
          if (written) begin
            drive_step(STEP_WRITE, REG_AXI_ATTR, {25'd0, new_attr});
            bus_step(STEP_WRITE, REG_CTRL, CTRL_APPLY | CTRL_ENABLE, data);
            bus_step(STEP_READ, REG_STATUS, '0, data);
            next_cycle(status_after);
            drive_step(STEP_IDLE);
          end else
            idle_steps(3);
        end
      join
      confirmed = status_after[1:0] == 1 || status_after[1:0] == 2;
      last_offset = (last_word - ctrl_edge) / 5.0;
      state_read = "stopping";
      if (status[1:0] == 1)
        state_read = "running";
      where = $sformatf("APPLY after STATUS read %s, phase %0d, last word %0.1f hclk cycles after the write to CTRL",
                        state_read, phase, last_offset);

      if (!written) begin
        apply_skipped++;
        finish(20);
        check_stopped();
        return;
      end
      apply_written++;
      if (status[1:0] == 2)
        apply_stopping_reads++;
      if (!confirmed)
        apply_unconfirmed++;
      if (confirmed && last_offset < apply_earliest)
        apply_earliest = last_offset;
      if (confirmed && last_offset > apply_latest)
        apply_latest = last_offset;
      wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");

      // Idle once the stream has ended, and idle from then on
      idle_seen = 0;
      for (int i = 0; i < 40 && !idle_seen; i++) begin
        read(REG_STATUS, value);
        idle_seen = value[1:0] == 0;
      end
      stayed = idle_seen;
      state_after = value[1:0];
      for (int i = 0; i < 20 && stayed; i++) begin
        hclk_cycles(4);
        read(REG_STATUS, value);
        stayed = value[1:0] == 0;
        state_after = value[1:0];
      end
      ar_open = 0;
      clock_stop_allowed = 0;

      if (stayed) begin
        check_stopped();
        hclk_cycles(60);
        check(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS 60 hclk cycles after DONE was cleared");
        check(REG_STATUS, 0, STATUS_STATE, "STATE 60 hclk cycles after DONE was cleared");
        return;
      end

      // A new replay with an empty queue never ends, so it is aborted to go on
      apply_started++;
      read_after = "running or stopping";
      if (!confirmed) begin
        apply_unconfirmed_started++;
        read_after = "idle";
      end
      fail($sformatf("%s: STATE %0d after the stream ended, so the APPLY started a new replay (STATE %s in the read after the write)",
                     where, state_after, read_after));
      write(REG_CTRL, CTRL_APPLY);
      wait_not_busy(STATUS_APPLY_BUSY, "APPLY_BUSY");
      wait_state(0, "STATE after aborting the replay that the APPLY started");
      check(REG_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after the replay and the abort");
      write(REG_IRQ_STATUS, 32'h7);
      irq_allowed = 0;
      hclk_cycles(20);
    endtask

    task test_apply_at_stop();
      real lead_ns;
      staging_defaults();
      latency_min_ns = 30;
      latency_max_ns = 60;
      apply_calibrate(lead_ns);
      $display("bench: last word %0.2f ns after the release of the last block", lead_ns);
      apply_written = 0;
      apply_stopping_reads = 0;
      apply_skipped = 0;
      apply_started = 0;
      apply_unconfirmed = 0;
      apply_unconfirmed_started = 0;
      apply_earliest = 1000.0;
      apply_latest = -1000.0;
      for (int phase = 0; phase < STOP_PHASES; phase++)
        for (int half_cycles = -16; half_cycles <= 16; half_cycles++)
          apply_at_stop(half_cycles, phase, lead_ns);
      $display("bench: APPLY at the stop, %0d offsets: %0d written (%0d after STATUS read stopping, %0d with STATE idle in the read after), %0d skipped with STATE idle, %0d started a replay (%0d with STATE idle in the read after)",
               33 * STOP_PHASES, apply_written, apply_stopping_reads, apply_unconfirmed,
               apply_skipped, apply_started, apply_unconfirmed_started);
      $display("bench: last words from %0.1f to %0.1f hclk cycles after the write, with STATE running or stopping in both reads",
               apply_earliest, apply_latest);
      if (apply_written - apply_unconfirmed < 10 * STOP_PHASES || apply_earliest > -2.0 || apply_latest < 2.0)
        fail($sformatf("APPLY sweep did not span the last word (%0d written, %0d with STATE idle after, %0.1f to %0.1f hclk cycles)",
                       apply_written, apply_unconfirmed, apply_earliest, apply_latest));
      if (apply_unconfirmed == 0)
        fail("APPLY sweep: the status copy never turned idle between the read and the read after the write");

      // An ordinary replay afterwards
      replay(small_stream());
    endtask

    // Snapshot across a one-cycle ahb_hreset_n
    // At 200G PKT_COUNT rises every few replay cycles, so every renewal of the hclk copy
    // changes it. The copy is read back to back, one read a cycle, and ahb_hreset_n falls for
    // one cycle at offsets of 0 to 15 cycles after a change. Two changes closer than four
    // hclk cycles mean a load that cannot have waited for the handshake's round trip.
    localparam int SNAP_MIN_GAP = 4;
    localparam int SNAP_AFTER = 60;
    localparam int SNAP_REFILL = 40;

    int unsigned snap_trials;
    int unsigned snap_bad_trials;
    int snap_closest;

    task snapshot_trial(input int round, input int offset);
      logic [31:0] data;
      logic [31:0] samples [$];
      bit valid [$];
      int previous_change;
      int reset_step;
      int known;
      int closest;
      int refill;
      string where;

      // Read until the copy changes, then offset more reads, the reset cycle and the reads
      // after it. samples[i] holds the data of the i-th transfer.
      samples = {};
      valid = {};
      known = -1;
      bus_step(STEP_READ, REG_PKT_COUNT, '0, data);
      for (int i = 0; known < 0 && i < SNAP_REFILL; i++) begin
        bus_step(STEP_READ, REG_PKT_COUNT, '0, data);
        samples.push_back(data);
        valid.push_back(1);
        if (i > 0 && samples[i] != samples[i - 1])
          known = i;
      end
      where = $sformatf("ahb_hreset_n %0d hclk cycles after a snapshot load (round %0d)", offset, round);
      if (known < 0) begin
        fail($sformatf("no change of the PKT_COUNT copy in %0d hclk cycles at 200G", SNAP_REFILL));
        idle_steps(1);
        return;
      end
      for (int i = 0; i < offset; i++) begin
        bus_step(STEP_READ, REG_PKT_COUNT, '0, data);
        samples.push_back(data);
        valid.push_back(1);
      end
      reset_step = samples.size();
      bus_step(STEP_RESET, '0, '0, data);
      samples.push_back(data);
      valid.push_back(1);
      bus_step(STEP_READ, REG_PKT_COUNT, '0, data);
      samples.push_back(data);
      valid.push_back(0);
      for (int i = 0; i < SNAP_AFTER; i++) begin
        bus_step(STEP_READ, REG_PKT_COUNT, '0, data);
        samples.push_back(data);
        valid.push_back(1);
      end
      bus_step(STEP_IDLE, '0, '0, data);
      samples.push_back(data);
      valid.push_back(1);

      // Changes between valid neighbours. The sample of the reset cycle breaks the chain,
      // so no gap is measured across the reset.
      closest = 1000;
      previous_change = -1;
      for (int i = 1; i < samples.size(); i++) begin
        if (!valid[i] || !valid[i - 1]) begin
          previous_change = -1;
          continue;
        end
        if (samples[i] != samples[i - 1]) begin
          if (previous_change >= 0 && i - previous_change < closest)
            closest = i - previous_change;
          previous_change = i;
        end
      end
      refill = -1;
      for (int i = reset_step + 2; i < samples.size() && refill < 0; i++)
        if (samples[i] != 0)
          refill = i - reset_step;

      snap_trials++;
      if (closest < snap_closest)
        snap_closest = closest;
      if (closest < SNAP_MIN_GAP) begin
        snap_bad_trials++;
        fail($sformatf("%s: the PKT_COUNT copy changed twice within %0d hclk cycles", where, closest));
      end
      if (refill < 0 || refill > SNAP_REFILL)
        fail($sformatf("%s: the PKT_COUNT copy was not refilled within %0d hclk cycles", where,
                       SNAP_REFILL));
    endtask

    task test_snapshot_reset();
      stream_c stream;
      staging_defaults();
      latency_min_ns = 100;
      latency_max_ns = 300;
      stream = new(rng, 64'(rng.next() >> 24));
      for (int r = 0; r < 7000; r++)
        stream.add_record(rng.range(60, 140), 1);
      stream.close();
      stream.lay_out(300);
      prepare(stream);
      start(stream, 1);
      wait (sop_count >= 50);

      // Each round moves hclk by 50 ps against the replay clock
      snap_trials = 0;
      snap_bad_trials = 0;
      snap_closest = 1000;
      for (int round = 0; round < 4; round++) begin
        if (round > 0)
          stretch_hclk(0.05);
        for (int offset = 0; offset < 16; offset++) begin
          if (finished) begin
            fail("the stream ended before the snapshot sweep did");
            break;
          end
          snapshot_trial(round, offset);
        end
      end
      $display("bench: %0d one-cycle ahb_hreset_n at 200G, %0d with copy changes closer than %0d hclk cycles, closest %0d",
               snap_trials, snap_bad_trials, SNAP_MIN_GAP, snap_closest);
      if (snap_trials < 64)
        fail($sformatf("snapshot sweep ran %0d of 64 resets", snap_trials));

      write(REG_IRQ_ENABLE, 32'h7);
      finish(200);
      check_stopped();
      change_rate(0);
    endtask
