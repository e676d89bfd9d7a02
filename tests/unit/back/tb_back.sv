// Unit testbench for the walker, pacer and MAC output stage.
// A stream of capture records is laid into a ring model and released block by block.
// Every packet seen at the MAC port is checked against the list built with the stream.

module tb_back;

  // Test selection
  string  test_name;
  int     seed;
  int     fail_count;
  bit     aborting;
  longint rel_cycle;
  int     window_words;
  longint window_start;
  longint window_cycles;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  longint cycle;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Control and settings
  logic         test_enable = 1'b0;
  logic         run;
  logic         stopping;
  logic         abort;
  logic         clear;
  logic [13:0]  max_caplen;
  logic [15:0]  pace_scale;
  logic [15:0]  pace_slack;

  // Release and ring
  logic         rel_valid;
  logic         rel_bad;
  logic         rel_last;
  logic [8:0]   eos_last_m1;
  logic         blk_read;
  logic         rd_valid;
  logic [8:0]   rd_beat;
  logic [511:0] rd_data;
  logic         rd_data_valid;

  // Walker to pacer
  logic         walk_error;
  logic [2:0]   err_cause;
  logic         zero_skip;
  logic         word_valid;
  logic [319:0] word_data;
  logic [1:0]   word_seg_valid;
  logic [1:0]   word_sop;
  logic [1:0]   word_eop;
  logic [9:0]   word_empty;
  logic [1:0]   word_error;
  logic         word_taken;
  logic         ts_push;
  logic [63:0]  ts_value;
  logic         walk_done;
  logic         walk_busy;

  // Pacer to MAC stage
  logic         out_ready;
  logic         sop_sent;
  logic         pace_valid;
  logic [319:0] pace_data;
  logic [1:0]   pace_seg_valid;
  logic [1:0]   pace_sop;
  logic [1:0]   pace_eop;
  logic [9:0]   pace_empty;
  logic [1:0]   pace_error;
  logic         pace_done;
  logic         pace_busy;
  logic         late_pkt;

  // MAC port
  logic         mac_tx_valid;
  logic         mac_tx_ready;
  logic [319:0] mac_tx_data;
  logic [1:0]   mac_tx_seg_valid;
  logic [1:0]   mac_tx_sop;
  logic [1:0]   mac_tx_eop;
  logic [9:0]   mac_tx_empty;
  logic [1:0]   mac_tx_error;
  logic         pkt_sent;
  logic         stream_done;
  logic         packet_open;

  walker u_walker (.*);
  pacer  u_pacer  (.*);
  mac_out u_mac   (.*);

  // Stream under test
  byte unsigned stream [$];
  int           rec_start [$];
  int           rec_len   [$];
  longint       rec_ts    [$];
  int           rec_cut   [$];
  int           zero_records;
  int           expect_cause;
  int           bad_block;

  task automatic put_le(longint value, int bytes);
    for (int i = 0; i < bytes; i++) begin
      stream.push_back(byte'((value >> (8 * i)) & 8'hff));
    end
  endtask

  task automatic add_record(longint ts, int caplen, int wirelen);
    put_le(ts, 8);
    put_le(longint'(caplen), 4);
    put_le(longint'(wirelen), 4);
    if (caplen == 0) begin
      zero_records++;
    end else begin
      rec_start.push_back(stream.size());
      rec_len.push_back(caplen);
      rec_ts.push_back(ts);
      rec_cut.push_back(-1);
    end
    for (int i = 0; i < caplen; i++) begin
      stream.push_back(byte'($urandom));
    end
  endtask

  function automatic int pick_len(string mix);
    int r;
    r = $urandom_range(99);
    case (mix)
      "fixed64": return 64;
      "small":   return $urandom_range(1, 80);
      "large":   return $urandom_range(1000, 9600);
      default: begin
        if (r < 40) return $urandom_range(60, 130);
        if (r < 70) return $urandom_range(1, 60);
        if (r < 95) return $urandom_range(130, 1600);
        return $urandom_range(1600, 9600);
      end
    endcase
  endfunction

  task automatic build_stream(string mix, int records, int zero_pct, int max_delta);
    longint ts;
    ts = longint'($urandom);
    for (int n = 0; n < records; n++) begin
      int len;
      len = pick_len(mix);
      if ($urandom_range(99) < zero_pct) begin
        add_record(ts, 0, $urandom_range(0, 1500));
      end
      add_record(ts, len, len + $urandom_range(0, 3));
      ts = ts + longint'($urandom_range(0, max_delta));
    end
  endtask

  // Release model
  int  rel_pct;
  int  rel_next;
  int  blocks_read;
  int  total_blocks;
  bit  releasing;
  int  corrupt_block;
  byte unsigned ring [32768];

  always @(posedge clk) begin
    if (rst) begin
      rel_valid   <= 1'b0;
      rel_bad     <= 1'b0;
      rel_last    <= 1'b0;
    end else begin
      rel_valid <= 1'b0;
      rel_bad   <= 1'b0;
      rel_last  <= 1'b0;
      if (releasing && (rel_next < total_blocks) && (rel_next < blocks_read + 64)
          && ($urandom_range(99) < rel_pct)) begin
        for (int i = 0; i < 512; i++) begin
          int at;
          at = rel_next * 512 + i;
          ring[(rel_next % 64) * 512 + i] = (at < stream.size()) ? stream[at] : 8'hee;
        end
        if (corrupt_block == rel_next) begin
          ring[(rel_next % 64) * 512 + 300] ^= 8'h01;
        end
        rel_valid <= 1'b1;
        rel_bad   <= (rel_next == bad_block);
        rel_last  <= (rel_next == total_blocks - 1);
        rel_next  <= rel_next + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      blocks_read <= 0;
    end else if (blk_read) begin
      blocks_read <= blocks_read + 1;
    end
  end

  // Ring read model: data three cycles after the request
  logic       rd_pipe_valid [2];
  logic [8:0] rd_pipe_beat  [2];

  always @(posedge clk) begin
    if (rst) begin
      rd_pipe_valid[0] <= 1'b0;
      rd_pipe_valid[1] <= 1'b0;
      rd_data_valid    <= 1'b0;
    end else begin
      rd_pipe_valid[0] <= rd_valid;
      rd_pipe_beat[0]  <= rd_beat;
      rd_pipe_valid[1] <= rd_pipe_valid[0];
      rd_pipe_beat[1]  <= rd_pipe_beat[0];
      rd_data_valid    <= rd_pipe_valid[1];
      if (rd_pipe_valid[1]) begin
        for (int i = 0; i < 64; i++) begin
          rd_data[i * 8 +: 8] <= ring[rd_pipe_beat[1] * 64 + i];
        end
      end else begin
        rd_data <= {16{32'hdead_beef}};
      end
    end
  end

  // Deadline copied at a handover
  // A zero-delta packet gated in the cycle that reports the departure of the only packet
  // ahead copies that packet's deadline when it is neither self-based nor late.
  logic copy_now;
  assign copy_now = u_pacer.gate_fire && u_pacer.handover && !u_pacer.self_base && !u_pacer.step;

  // MAC ready model
  // The pacecopy test holds mac_tx_ready low for longer than PACE_SLACK once the first
  // packet of a group has passed the gate, so that it leaves late and the second one's
  // base moves. It holds it low again after each copy, every other time for longer than
  // PACE_SLACK, so that the copied deadline decides whether the packet counts as late.
  int ready_pct;
  int stall_left;
  int copy_seen;
  int gates_seen;
  bit group_start;

  always @(posedge clk) begin
    if (rst) begin
      gates_seen <= 0;
    end else if (u_pacer.gate_fire) begin
      gates_seen <= gates_seen + 1;
    end
  end

  assign group_start = u_pacer.gate_fire && (gates_seen % 3 == 0) && (gates_seen > 0);

  always @(posedge clk) begin
    if (rst) begin
      mac_tx_ready <= 1'b0;
      stall_left   <= 0;
    end else if (stall_left > 0) begin
      mac_tx_ready <= 1'b0;
      stall_left   <= stall_left - 1;
    end else if (group_start && (test_name == "pacecopy")) begin
      mac_tx_ready <= 1'b0;
      stall_left   <= int'(pace_slack) + $urandom_range(4, 20);
    end else if (copy_now && (test_name == "pacecopy")) begin
      mac_tx_ready <= 1'b0;
      if (copy_seen % 2 == 0) begin
        stall_left <= int'(pace_slack) + $urandom_range(8, 40);
      end else begin
        stall_left <= $urandom_range(0, 3);
      end
    end else begin
      mac_tx_ready <= ($urandom_range(99) < ready_pct);
    end
  end

  // Copied packets and how they left
  int copy_late;
  int copy_on_time;
  bit copy_waiting;
  bit copy_leaving;

  always @(posedge clk) begin
    if (rst) begin
      copy_seen    <= 0;
      copy_waiting <= 1'b0;
      copy_leaving <= 1'b0;
    end else begin
      copy_leaving <= copy_waiting && pkt_sent;
      if (copy_waiting && pkt_sent) begin
        copy_waiting <= 1'b0;
      end
      if (copy_now) begin
        copy_seen    <= copy_seen + 1;
        copy_waiting <= 1'b1;
      end
      if (copy_leaving) begin
        if (late_pkt) begin
          copy_late++;
        end else begin
          copy_on_time++;
        end
      end
    end
  end

  // Pacing paths seen by the pacetight and pacestarve tests. A fresh head is a delta that
  // reached the head in the cycle before a late departure with nothing else waiting. A
  // fresh deadline is that of a parked packet passed in the cycle before, which could
  // leave late in this cycle.
  int early_seen;
  int settle_on_time;
  int settle_late;
  int after_step_seen;
  int fresh_head_seen;
  int parked_seen;
  int fresh_late_seen;

  always @(posedge clk) begin
    if (rst) begin
      early_seen      <= 0;
      settle_on_time  <= 0;
      settle_late     <= 0;
      after_step_seen <= 0;
      fresh_head_seen <= 0;
      parked_seen     <= 0;
      fresh_late_seen <= 0;
    end else begin
      if (u_pacer.early_fire) early_seen <= early_seen + 1;
      if (u_pacer.settle && !u_pacer.step) settle_on_time <= settle_on_time + 1;
      if (u_pacer.settle && u_pacer.step) settle_late <= settle_late + 1;
      if (u_pacer.gate_fire && u_pacer.after_step && !u_pacer.self_base) after_step_seen <= after_step_seen + 1;
      if (u_pacer.sop_sent && u_pacer.step && (u_pacer.pend_count == 3'd1) && !u_pacer.gate_fire
          && u_pacer.ds_head_valid && !u_pacer.late_ready) fresh_head_seen <= fresh_head_seen + 1;
      if (u_pacer.gate_fire && u_pacer.parked) parked_seen <= parked_seen + 1;
      if (u_pacer.fired_parked && (u_pacer.settle || (u_pacer.pend_count == 3'd1))
          && !(u_pacer.step && (u_pacer.resolve || u_pacer.settle)) && u_pacer.passed_fresh) begin
        fresh_late_seen <= fresh_late_seen + 1;
      end
    end
  end

  // Slack in force when each packet passed the gate
  // The paceslack test switches PACE_SLACK between 0 and 4 at random, and a packet is
  // judged with the value it met at the gate.
  longint gate_slack [$];
  int     slack_settles;
  logic [15:0] early_slack;

  always @(posedge clk) begin
    if (rst) begin
      slack_settles <= 0;
    end else begin
      if (u_pacer.gate_fire) begin
        gate_slack.push_back(longint'(pace_slack));
      end
      if (u_pacer.early_fire) begin
        early_slack <= pace_slack;
      end
      if (u_pacer.settle && u_pacer.step && (pace_slack != early_slack)) begin
        slack_settles <= slack_settles + 1;
      end
      if ((test_name == "paceslack") && ($urandom_range(99) < 4)) begin
        pace_slack <= (pace_slack == 16'd0) ? 16'd4 : 16'd0;
      end
    end
  end

  // Port checks and packet rebuild
  byte unsigned pkt_bytes [$];
  bit           pkt_open_seen;
  int           pkt_index;
  int           words_taken;
  longint       first_sop_cycle;
  longint       sop_cycles [$];
  longint       eop_cycles [$];
  int           error_packets;
  logic [338:0] last_port;
  logic         last_stall;

  function automatic logic [338:0] port_word();
    return {mac_tx_valid, mac_tx_error, mac_tx_empty, mac_tx_eop, mac_tx_sop, mac_tx_seg_valid, mac_tx_data};
  endfunction

  task automatic fail(string what);
    fail_count++;
    if (fail_count <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic finish_packet(bit with_error);
    int n;
    if (pkt_index >= rec_len.size()) begin
      fail($sformatf("packet %0d is beyond the expected list", pkt_index));
      return;
    end
    n = rec_len[pkt_index];
    if (with_error) begin
      error_packets++;
      if (rec_cut[pkt_index] >= 0) begin
        n = 20 * (rec_cut[pkt_index] / 20);
        if (pkt_bytes.size() != n) begin
          fail($sformatf("packet %0d ended with its error segment after %0d bytes, expected %0d", pkt_index, pkt_bytes.size(), n));
        end
      end else if (!aborting) begin
        fail($sformatf("packet %0d ended with an error", pkt_index));
      end
      if (pkt_bytes.size() > n) begin
        fail($sformatf("aborted packet %0d carried %0d bytes, more than %0d", pkt_index, pkt_bytes.size(), n));
      end
    end else begin
      if (rec_cut[pkt_index] >= 0) begin
        fail($sformatf("packet %0d should have ended with an error", pkt_index));
      end
      if (pkt_bytes.size() != n) begin
        fail($sformatf("packet %0d has %0d bytes, expected %0d", pkt_index, pkt_bytes.size(), n));
      end
    end
    for (int i = 0; i < pkt_bytes.size() && i < n; i++) begin
      if (pkt_bytes[i] != stream[rec_start[pkt_index] + i]) begin
        fail($sformatf("packet %0d byte %0d is %02x, expected %02x", pkt_index, i, pkt_bytes[i], stream[rec_start[pkt_index] + i]));
        break;
      end
    end
    pkt_index++;
    pkt_bytes.delete();
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      logic [338:0] now_word;
      now_word = port_word();

      if (!mac_tx_valid && (now_word[337:0] != '0)) begin
        fail("outputs not zero while mac_tx_valid is low");
      end
      if (last_stall && (now_word != last_port)) begin
        fail("outputs changed while mac_tx_valid was high and mac_tx_ready low");
      end
      if (pkt_open_seen && mac_tx_ready && !mac_tx_valid) begin
        fail("gap inside a packet");
      end

      if (mac_tx_valid && mac_tx_ready && (window_cycles > 0)
          && (cycle >= window_start) && (cycle < window_start + window_cycles)) begin
        window_words++;
      end
      if (mac_tx_valid && mac_tx_ready) begin
        words_taken++;
        if (!mac_tx_seg_valid[0]) begin
          fail("valid word with segment 0 idle");
        end
        for (int s = 0; s < 2; s++) begin
          logic [159:0] seg;
          int keep;
          seg = mac_tx_data[s * 160 +: 160];
          if (!mac_tx_seg_valid[s]) begin
            if (seg != '0 || mac_tx_sop[s] || mac_tx_eop[s] || mac_tx_error[s] || mac_tx_empty[s * 5 +: 5] != 0) begin
              fail("idle segment not zero");
            end
            if (s == 1 && pkt_open_seen) begin
              fail("idle segment inside a packet");
            end
            continue;
          end
          if (mac_tx_sop[s]) begin
            if (pkt_open_seen) begin
              fail("sop inside an open packet");
            end
            pkt_open_seen = 1'b1;
            sop_cycles.push_back(cycle);
            if (first_sop_cycle < 0) begin
              first_sop_cycle = cycle;
            end
          end else if (!pkt_open_seen) begin
            fail("segment outside a packet");
            continue;
          end
          keep = mac_tx_eop[s] ? 20 - int'(mac_tx_empty[s * 5 +: 5]) : 20;
          if (!mac_tx_eop[s] && mac_tx_empty[s * 5 +: 5] != 0) begin
            fail("empty set without eop");
          end
          if (mac_tx_error[s] && !mac_tx_eop[s]) begin
            fail("error without eop");
          end
          if (!mac_tx_error[s]) begin
            for (int j = keep; j < 20; j++) begin
              if (seg[j * 8 +: 8] != 0) begin
                fail("byte after eop not zero");
                break;
              end
            end
            for (int j = 0; j < keep; j++) begin
              pkt_bytes.push_back(seg[j * 8 +: 8]);
            end
          end
          if (mac_tx_eop[s]) begin
            eop_cycles.push_back(cycle);
            finish_packet(mac_tx_error[s]);
            pkt_open_seen = 1'b0;
          end
        end
      end

      last_port  <= now_word;
      last_stall <= mac_tx_valid && !mac_tx_ready;
    end
  end

  // Counters
  int zero_seen;
  int pkt_sent_seen;
  int late_seen;
  int errors_seen;
  int done_seen;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_pacer.ds_push && u_pacer.ds_count == 4'(u_pacer.DELTA_DEPTH)) fail("delta queue overflow");
      if (word_valid && !u_pacer.consume && u_pacer.queue_count == u_pacer.QUEUE_DEPTH) fail("word queue overflow");
      if (zero_skip) zero_seen++;
      if (pkt_sent) pkt_sent_seen++;
      if (late_pkt) late_seen++;
      if (stream_done) done_seen++;
      if (walk_error) begin
        errors_seen++;
        if (int'(err_cause) != expect_cause) begin
          fail($sformatf("error cause %b, expected %b", err_cause, 3'(expect_cause)));
        end
      end
    end
  end

  // Replay control model
  bit run_req;
  bit abort_req;

  always @(posedge clk) begin
    if (rst) begin
      run      <= 1'b0;
      stopping <= 1'b0;
      abort    <= 1'b0;
    end else begin
      if (walk_error || abort_req) begin
        run      <= 1'b0;
        stopping <= 1'b1;
        abort    <= 1'b1;
      end else if (stream_done) begin
        run      <= 1'b0;
        stopping <= 1'b1;
      end else if (run_req && !stopping) begin
        run      <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rel_valid) begin
      rel_cycle <= cycle;
    end
  end

  // Pacing reference, worked out from the departures seen at the port
  function automatic longint scaled(longint ts_now, longint ts_prev);
    longint delta;
    longint limit;
    limit = 64'h0000_0000_ffff_ffff;
    if (ts_now < ts_prev) begin
      delta = 0;
    end else if (ts_now - ts_prev > limit) begin
      delta = limit;
    end else begin
      delta = ts_now - ts_prev;
    end
    return delta * longint'(pace_scale);
  endfunction

  function automatic longint judged_slack(int n);
    if (test_name == "paceslack") begin
      return gate_slack[n];
    end
    return longint'(pace_slack);
  endfunction

  task automatic check_pacing(output int late_model, output int exact_misses);
    longint release_fx;
    late_model   = 0;
    exact_misses = 0;
    for (int n = 0; n < sop_cycles.size(); n++) begin
      longint t_now;
      t_now = sop_cycles[n];
      if (n == 0) begin
        release_fx = t_now <<< 14;
      end else begin
        longint t_prev;
        longint ds;
        t_prev = sop_cycles[n - 1];
        ds = scaled(rec_ts[n], rec_ts[n - 1]);
        if (t_prev > (release_fx >>> 14) + judged_slack(n - 1)) begin
          late_model++;
          release_fx = (t_prev <<< 14) + ds;
        end else begin
          release_fx = release_fx + ds;
        end
        if (t_now < (release_fx >>> 14)) begin
          fail($sformatf("packet %0d left at %0d, before its release time %0d", n, t_now, release_fx >>> 14));
        end else if ((t_now != (release_fx >>> 14))
                     && ((release_fx >>> 14) > t_prev + longint'((rec_len[n - 1] + 19) / 40) + 4)) begin
          exact_misses++;
          if (exact_misses <= 5) begin
            $display("NOTE packet %0d left at %0d, release time %0d", n, t_now, release_fx >>> 14);
          end
        end
      end
    end
    if (sop_cycles.size() > 1 && sop_cycles[sop_cycles.size() - 1] > (release_fx >>> 14) + judged_slack(sop_cycles.size() - 1)) begin
      late_model++;
    end
  endtask

  // Departure rule of the interface's Pacing section, for streams whose bytes wait and
  // with mac_tx_ready high throughout. A packet leaves at its release cycle, or up to two
  // cycles later when the packet before it left fewer than three cycles before that.
  // With port_busy_rule set, a packet that misses this is excused only where the port
  // would be busy at its release cycle even if every packet left at its release cycle or
  // right behind the one before. It must then leave within three cycles after the last
  // word of the packet before.
  int     rule_misses;
  int     rule_group_misses;
  int     rule_group_size;
  bit     port_busy_rule;
  int     rule_block_size;
  int     rule_block_misses [$];

  task automatic check_rule();
    longint release_fx;
    longint earliest;
    int     group_bad;
    int     groups;
    rule_misses       = 0;
    rule_group_misses = 0;
    group_bad         = 0;
    groups            = 0;
    rule_block_misses.delete();
    for (int n = 0; n < sop_cycles.size(); n++) begin
      longint t_now;
      t_now = sop_cycles[n];
      if (n == 0) begin
        release_fx = t_now <<< 14;
        earliest   = t_now;
      end else begin
        longint t_prev;
        longint due;
        bit     miss;
        t_prev = sop_cycles[n - 1];
        if (t_prev > (release_fx >>> 14) + longint'(pace_slack)) begin
          release_fx = (t_prev <<< 14) + scaled(rec_ts[n], rec_ts[n - 1]);
        end else begin
          release_fx = release_fx + scaled(rec_ts[n], rec_ts[n - 1]);
        end
        due  = release_fx >>> 14;
        miss = (t_now < due) || (t_prev <= due - 3 && t_now != due) || (t_now > due + 2);
        if (port_busy_rule) begin
          longint earliest_prev;
          longint words_prev;
          bit     busy;
          earliest_prev = earliest;
          words_prev    = longint'(((rec_len[n - 1] + 19) / 20 + 1) / 2);
          earliest      = (earliest_prev + words_prev > due) ? earliest_prev + words_prev : due;
          busy          = (earliest_prev <= due - 3 && earliest != due) || (earliest > due + 2);
          if (miss && busy && t_now >= due && t_now <= eop_cycles[n - 1] + 3) begin
            miss = 0;
          end
        end
        if (miss) begin
          rule_misses++;
          group_bad = 1;
          if (rule_misses <= 8) begin
            $display("RULE packet %0d left at %0d, release cycle %0d, packet before at %0d", n, t_now, due, t_prev);
          end
        end
      end
      if (rule_group_size > 0 && (n % rule_group_size == 0 || n == sop_cycles.size() - 1)) begin
        rule_group_misses += group_bad;
        if (rule_block_size > 0 && n > 0) begin
          if (groups % rule_block_size == 0) begin
            rule_block_misses.push_back(0);
          end
          rule_block_misses[rule_block_misses.size() - 1] += group_bad;
          groups++;
        end
        group_bad = 0;
      end
    end
  endtask

  initial begin
    int records;
    int limit_cycles;
    string mix;
    int zero_pct;
    int max_delta;
    int late_model;
    int exact_misses;
    bit timed_out;
    int spaced_two;

    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    fail_count      = 0;
    run_req         = 1'b0;
    abort_req       = 1'b0;
    clear           = 1'b0;
    max_caplen      = 14'd9600;
    pace_scale      = 16'd0;
    pace_slack      = 16'd256;
    rel_pct         = 100;
    ready_pct       = 100;
    bad_block       = -1;
    corrupt_block   = -1;
    expect_cause    = 0;
    first_sop_cycle = -1;
    cycle           = 0;
    releasing       = 1'b0;
    rel_next        = 0;
    aborting        = 1'b0;
    records         = 300;
    mix             = "mixed";
    zero_pct        = 5;
    max_delta       = 2000;
    limit_cycles    = 400000;
    window_words    = 0;
    window_cycles   = 0;
    window_start    = 0;
    rule_group_size = 0;
    rule_block_size = 0;
    port_busy_rule  = 1'b0;

    case (test_name)
      "tput": begin
        mix = "fixed64";
        records = 8000;
        zero_pct = 0;
      end
      "latency": begin
        mix = "small";
      end
      "small": begin
        mix = "small";
        rel_pct = 60;
        ready_pct = 70;
      end
      "large": begin
        mix = "large";
        records = 40;
        rel_pct = 50;
        ready_pct = 80;
      end
      "pace": begin
        pace_scale = 16'(($urandom_range(1, 8)) << 12);
        pace_slack = 16'($urandom_range(0, 64));
        ready_pct = 90;
        max_delta = 400;
        records = 200;
      end
      "paceexact": begin
        pace_scale = 16'($urandom_range(4096, 65535));
        pace_slack = 16'd256;
        max_delta = 400;
        records = 200;
      end
      "pacezero": begin
        pace_scale = 16'($urandom_range(4096, 65535));
        pace_slack = 16'($urandom_range(0, 8));
        max_delta = 1;
        records = 200;
      end
      "pacecopy": begin
        pace_scale = 16'($urandom_range(8192, 32768));
        pace_slack = 16'($urandom_range(8, 64));
        records = 40;
      end
      "pacetight": begin
        mix = "small";
        pace_scale = 16'h4000;
        pace_slack = 16'($urandom_range(0, 2));
        ready_pct = 80;
        max_delta = 8;
        records = 400;
      end
      "pacefine": begin
        mix = "small";
        pace_scale = 16'($urandom_range(16'h4001, 16'h7fff));
        pace_slack = 16'($urandom_range(0, 2));
        ready_pct = 80;
        max_delta = 6;
        records = 400;
      end
      "paceslack": begin
        pace_scale = 16'h4000;
        pace_slack = 16'd0;
        ready_pct = 75;
        zero_pct = 0;
      end
      "pacestarve": begin
        mix = "mixed";
        pace_scale = 16'h4000;
        pace_slack = 16'($urandom_range(0, 2));
        ready_pct = 90;
        rel_pct = 10;
        max_delta = 4;
        records = 2000;
      end
      "paceslow": begin
        pace_scale = 16'd16384;
        pace_slack = 16'd256;
        ready_pct = 30;
        max_delta = 60;
        records = 200;
      end
      "paceline", "paceline5": begin
        pace_scale = (test_name == "paceline") ? 16'h4000 : 16'h5000;
        pace_slack = 16'd64;
        zero_pct = 0;
      end
      "pacequads": begin
        pace_scale = 16'h4000;
        pace_slack = 16'd1000;
        zero_pct = 0;
        rule_group_size = 4;
        rule_block_size = 64;
        port_busy_rule = 1'b1;
      end
      "pacepairs": begin
        pace_scale = 16'h4000;
        pace_slack = 16'd1000;
        zero_pct = 0;
        rule_group_size = 3;
      end
      "corrupt": begin
        corrupt_block = 5;
        zero_pct = 0;
      end
      "err_bad": begin
        zero_pct = 0;
        rel_pct = $urandom_range(20, 100);
        ready_pct = $urandom_range(30, 100);
      end
      default: begin
        rel_pct = $urandom_range(20, 100);
        ready_pct = $urandom_range(30, 100);
      end
    endcase

    if (test_name == "latency") begin
      // One record per block, each starting at byte 0 of its block and ending inside it.
      longint ts;
      ts = 1000;
      for (int b = 0; b < 6; b++) begin
        int len;
        len = $urandom_range(40, 400);
        add_record(ts, len, len);
        while (stream.size() % 512 != 0) begin
          if (512 - (stream.size() % 512) >= 16) begin
            int fill;
            fill = 512 - (stream.size() % 512) - 16;
            add_record(ts, fill, fill);
          end
        end
        ts += 10;
      end
    end else if (test_name == "paceline") begin
      // One 64-byte packet, a second one 2000 ns later while the ring fills, then 300 more
      // 2 ns apart.
      longint ts;
      ts = 1000;
      add_record(ts, 64, 64);
      ts += 2000;
      add_record(ts, 64, 64);
      for (int n = 0; n < 300; n++) begin
        ts += 2;
        add_record(ts, 64, 64);
      end
    end else if (test_name == "paceslack") begin
      // 64-byte packets 2 ns apart, so that most pass the gate behind the one before
      longint ts;
      ts = 1000;
      for (int n = 0; n < 1500; n++) begin
        add_record(ts, 64, 64);
        ts += 2;
      end
    end else if (test_name == "paceline5") begin
      // As paceline at 1.25 cycles per ns, with 400 packets after the first one, 1.68 ns
      // apart on average (the 400GbE line rate of 64-byte packets).
      longint ts;
      ts = 1000;
      add_record(ts, 64, 64);
      ts += 2000;
      for (int n = 0; n < 400; n++) begin
        add_record(ts + longint'(n * 168 / 100), 64, 64);
      end
    end else if (test_name == "pacequads") begin
      // For 3, 14 and 40-byte packets (one word) and 64-byte packets (two words), and for
      // every d1, d2 and d3 from 0 to 3 ns, a group of four: a after a rest of 60 ns, then
      // b, c and d each that far behind the one before.
      int     sizes [4] = '{3, 14, 40, 64};
      longint ts;
      ts = 1000;
      add_record(ts, 3, 3);
      foreach (sizes[k]) begin
        for (int group = 0; group < 64; group++) begin
          ts += 60;
          add_record(ts, sizes[k], sizes[k]);
          ts += group / 16;
          add_record(ts, sizes[k], sizes[k]);
          ts += (group / 4) % 4;
          add_record(ts, sizes[k], sizes[k]);
          ts += group % 4;
          add_record(ts, sizes[k], sizes[k]);
        end
      end
    end else if (test_name == "pacepairs") begin
      // A lead packet, then for every d1 and d2 from 0 to 6 ns a group of three 3-byte
      // packets: a after a rest of 60 ns, b d1 after a and c d2 after b.
      longint ts;
      ts = 1000;
      add_record(ts, 3, 3);
      for (int d1 = 0; d1 <= 6; d1++) begin
        for (int d2 = 0; d2 <= 6; d2++) begin
          ts += 60;
          add_record(ts, 3, 3);
          ts += d1;
          add_record(ts, 3, 3);
          ts += d2;
          add_record(ts, 3, 3);
        end
      end
    end else if (test_name == "pacecopy") begin
      // Groups of three: a one-word packet after a gap, a three-word packet and a one-word
      // packet, both with a zero delta. The third reaches the gate as the second one's
      // departure is reported.
      longint ts;
      ts = longint'($urandom);
      for (int g = 0; g < records; g++) begin
        ts += longint'($urandom_range(150, 400));
        add_record(ts, 40, 40);
        add_record(ts, 120, 120);
        add_record(ts, 40, 40);
      end
    end else begin
      build_stream(mix, records, zero_pct, max_delta);
    end

    // Error cases
    if (test_name == "err_length") begin
      int m;
      int at;
      m = rec_start.size() / 2;
      at = rec_start[m] - 16;
      for (int i = 12; i < 16; i++) begin
        stream[at + i] = 8'h00;
      end
      expect_cause = 1;
      while (rec_len.size() > m) void'(rec_len.pop_back());
    end else if (test_name == "err_max") begin
      int m;
      max_caplen = 14'd100;
      m = 0;
      while (rec_len[m] <= 100) m++;
      expect_cause = 1;
      while (rec_len.size() > m) void'(rec_len.pop_back());
    end else if (test_name == "err_trunc") begin
      void'(stream.pop_back());
      expect_cause = 4;
      void'(rec_len.pop_back());
    end else if (test_name == "err_trunc_hdr") begin
      for (int i = 0; i < 1 + $urandom_range(0, 14); i++) begin
        stream.push_back(8'h00);
      end
      expect_cause = 4;
    end else if (test_name == "err_bad") begin
      int n;
      int b;
      n = rec_start.size() / 2;
      bad_block = (rec_start[n] + rec_len[n] / 2) / 512;
      b = bad_block * 512;
      expect_cause = 2;
      for (int k = 0; k < rec_start.size(); k++) begin
        if (rec_start[k] + rec_len[k] > b) begin
          if (rec_start[k] > b || rec_start[k] == b) begin
            while (rec_len.size() > k) void'(rec_len.pop_back());
          end else begin
            rec_cut[k] = b - rec_start[k];
            while (rec_len.size() > k + 1) void'(rec_len.pop_back());
          end
          break;
        end
      end
    end

    total_blocks = (stream.size() + 511) / 512;
    eos_last_m1  = 9'((stream.size() - 1) % 512);

    $display("test %s seed %0d: %0d records, %0d packets, %0d zero, %0d bytes, %0d blocks",
             test_name, seed, rec_start.size() + zero_records, rec_len.size(), zero_records,
             stream.size(), total_blocks);

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    run_req = 1'b1;

    if (test_name == "latency") begin
      // Release one block at a time, each after the walker has gone idle.
      for (int b = 0; b < total_blocks; b++) begin
        int sop_count;
        repeat (40) @(posedge clk);
        sop_count = sop_cycles.size();
        rel_pct = 100;
        @(negedge clk);
        releasing = 1'b1;
        @(negedge clk);
        releasing = 1'b0;
        wait (sop_cycles.size() > sop_count);
        $display("FIGURE latency_cycles %0d (block %0d, rel_valid to first byte at the port)", sop_cycles[sop_count] - rel_cycle, b);
        if (sop_cycles[sop_count] - rel_cycle != 9) begin
          fail($sformatf("latency %0d cycles, planned 9", sop_cycles[sop_count] - rel_cycle));
        end
      end
    end else begin
      releasing = 1'b1;
    end

    if (test_name == "abort") begin
      repeat ($urandom_range(200, 3000)) @(posedge clk);
      abort_req = 1'b1;
      aborting  = 1'b1;
    end

    if (test_name == "tput") begin
      wait (words_taken >= 2000);
      window_start = cycle + 4;
      window_cycles = 10000;
      wait (cycle > window_start + window_cycles);
      $display("FIGURE words_per_kcycle %0d (%0d words in %0d cycles)", window_words * 1000 / window_cycles, window_words, window_cycles);
      if (window_words * 1000 / window_cycles < 1000) begin
        fail("throughput below one word per cycle");
      end
    end

    timed_out = 1'b0;
    fork
      begin
        wait (stopping && !packet_open);
      end
      begin
        repeat (limit_cycles) @(posedge clk);
        timed_out = 1'b1;
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);

    if (timed_out) begin
      $display("state: pend %0d ds %0d owed %0d ts %0d ready %0d/%0d first %0d queue %0d phase %0d held_sop %0d in_valid %0d gate_due %0d walk_busy %0d",
               u_pacer.pend_count, u_pacer.ds_count, u_pacer.ds_owed, u_pacer.ts_count, u_pacer.release_ready,
               u_pacer.late_ready, u_pacer.first, u_pacer.queue_count, u_pacer.phase, u_pacer.held_sop,
               u_pacer.in_valid, u_pacer.gate_due, walk_busy);
      fail($sformatf("no end after %0d cycles: %0d of %0d packets out", limit_cycles, pkt_index, rec_len.size()));
    end
    if (!aborting) begin
      if (pkt_index != rec_len.size()) begin
        fail($sformatf("%0d packets out, expected %0d", pkt_index, rec_len.size()));
      end
      if (expect_cause == 0) begin
        if (done_seen != 1) fail($sformatf("stream_done seen %0d times", done_seen));
        if (zero_seen != zero_records) fail($sformatf("zero_skip %0d, expected %0d", zero_seen, zero_records));
        if (errors_seen != 0) fail("unexpected walk_error");
      end else begin
        if (errors_seen != 1) fail($sformatf("walk_error seen %0d times", errors_seen));
        if (done_seen != 0) fail("stream_done after an error");
      end
    end
    if (pkt_sent_seen != pkt_index + (pkt_open_seen ? 1 : 0)) begin
      fail($sformatf("pkt_sent %0d, packets seen %0d", pkt_sent_seen, pkt_index));
    end
    if (test_name == "pacecopy") begin
      $display("handover copies: %0d, %0d of them late, %0d on time", copy_seen, copy_late, copy_on_time);
      if (copy_seen == 0) begin
        fail("no zero-delta packet copied its deadline at a handover");
      end
      if (copy_late == 0) begin
        fail("no packet with a copied deadline left late");
      end
    end
    if (test_name == "pacestarve") begin
      $display("late departures just after a fresh head %0d, fresh deadlines already passed %0d",
               fresh_head_seen, fresh_late_seen);
      if (fresh_head_seen == 0) begin
        fail("no late departure came just after a fresh head");
      end
      if (fresh_late_seen == 0) begin
        fail("no parked packet met its deadline in the cycle after its gate");
      end
    end
    if (test_name == "paceslack") begin
      $display("late departures ahead of an early packet whose slack has since changed: %0d", slack_settles);
      if (slack_settles == 0) begin
        fail("no early packet met a late departure after a slack change");
      end
    end
    if (test_name == "pacetight" || test_name == "pacestarve") begin
      $display("early passes %0d, settled in time %0d, settled after a late departure %0d, passes after a late departure %0d, parked passes %0d",
               early_seen, settle_on_time, settle_late, after_step_seen, parked_seen);
      if (early_seen == 0 || settle_on_time == 0 || settle_late == 0 || after_step_seen == 0 || parked_seen == 0) begin
        fail("a pacing path was not reached");
      end
    end
    if (pace_scale != 0) begin
      check_pacing(late_model, exact_misses);
      $display("pacing: %0d late by the reference, %0d late_pkt pulses, %0d packets off their release time",
               late_model, late_seen, exact_misses);
      if (late_model != late_seen) begin
        fail("late_pkt count differs from the reference");
      end
      if ((test_name == "paceexact" || test_name == "pacezero") && exact_misses != 0) begin
        fail("packets whose data waited left after their release time");
      end
    end

    if (test_name == "paceline" || test_name == "paceline5" || test_name == "pacepairs" || test_name == "pacequads") begin
      check_rule();
      $display("FIGURE rule_misses %0d (%s, packets off the departure rule)", rule_misses, test_name);
      if (rule_misses != 0) begin
        fail($sformatf("%0d packets broke the departure rule", rule_misses));
      end
      if (late_seen != 0) begin
        fail($sformatf("%0d packets counted late", late_seen));
      end
    end
    if (test_name == "paceline" || test_name == "paceline5") begin
      $display("FIGURE paced_cycles_per_packet %0.3f (%s, from the second packet to the last)", real'(sop_cycles[sop_cycles.size() - 1] - sop_cycles[1]) / real'(sop_cycles.size() - 2), test_name);
    end
    if (test_name == "pacepairs") begin
      $display("FIGURE rule_pairs %0d (groups of the 49 with a packet off the rule)", rule_group_misses);
    end
    if (test_name == "pacequads") begin
      if (rule_block_misses.size() != 4) begin
        fail($sformatf("%0d blocks of groups judged, expected 4", rule_block_misses.size()));
      end else begin
        $display("FIGURE rule_quads %0d %0d %0d %0d (groups of 64 off the rule, 3, 14, 40 and 64 bytes)",
                 rule_block_misses[0], rule_block_misses[1], rule_block_misses[2], rule_block_misses[3]);
      end
    end
    if (test_name == "paceline") begin
      // From the second packet on, one packet every two cycles
      spaced_two = 0;
      for (int n = 2; n < sop_cycles.size(); n++) begin
        if (sop_cycles[n] - sop_cycles[n - 1] == 2) begin
          spaced_two++;
        end
      end
      $display("FIGURE paced_spacing %0d of %0d packets two cycles after the one before", spaced_two, sop_cycles.size() - 2);
      if (spaced_two != sop_cycles.size() - 2) begin
        fail("paced packets at line rate are not one word a cycle");
      end
    end

    // The corrupt test flips one ring byte and passes only if the checks catch it.
    if (test_name == "corrupt") begin
      if (fail_count == 0) begin
        fail_count = 1;
        $display("FAIL: a flipped ring byte went unnoticed");
      end else begin
        $display("the flipped ring byte was caught by %0d checks", fail_count);
        fail_count = 0;
      end
    end

    $display("%s: %0d packets, %0d words, %0d cycles, %0d failures", test_name, pkt_index, words_taken, cycle, fail_count);
    if (fail_count == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
