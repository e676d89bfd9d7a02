// Runs at line rate: close pacing, throughput over packet sizes, a packet across a late block

    // Departures of packets first to last against the pacing rule. None may leave before its
    // release cycle, nor after it, except up to two cycles after it when the packet before
    // left fewer than three cycles before the release cycle.
    function void judge_departures(int unsigned first, int unsigned last, string what);
      int unsigned outside;
      int unsigned judged;
      int unsigned widened;
      longint unsigned worst;
      outside = 0;
      judged = 0;
      widened = 0;
      worst = 0;
      if (departure_cycle.size() <= last) begin
        fail($sformatf("%s: %0d packets left, %0d expected", what, departure_cycle.size(), last + 1));
        return;
      end

      for (int unsigned n = first; n <= last; n++) begin
        longint unsigned due;
        longint unsigned allowed;
        due = departure_release[n];
        allowed = departure_cycle[n - 1] + 3 > due ? 2 : 0;
        if (allowed != 0)
          widened++;
        if (departure_judged[n])
          judged++;
        if (departure_cycle[n] >= due && departure_cycle[n] - due > worst)
          worst = departure_cycle[n] - due;
        if (departure_cycle[n] < due || departure_cycle[n] > due + allowed) begin
          outside++;
          if (outside <= 3)
            fail($sformatf("%s: packet %0d left in cycle %0d, release cycle %0d, at most %0d later (packet %0d left in cycle %0d)",
                           what, n, departure_cycle[n], due, allowed, n - 1, departure_cycle[n - 1]));
        end
      end
      if (outside > 3)
        fail($sformatf("%s: %0d of %0d packets left outside their window", what, outside,
                       last - first + 1));
      $display("bench: %s: packets %0d to %0d left up to %0d cycles after their release cycles, %0d outside the rule, %0d of them with two cycles allowed, %0d held to the rule by the sink, %0.2f cycles apart",
               what, first, last, worst, outside, widened, judged,
               real'(departure_cycle[last] - departure_cycle[first]) / real'(last - first));
    endfunction

    // Close paced packets behind a hold. The ring fills while the second packet waits, so
    // from then on every packet waits at the pacing gate.
    task test_close_pacing();
      stream_c stream;

      // 300 packets of 64 bytes 2 ns apart at one cycle per ns
      staging_defaults();
      latency_min_ns = 8;
      latency_max_ns = 24;
      stream = new(rng, 1000);
      stream.add_record(64, 0);
      stream.add_record(64, 2000);
      for (int r = 0; r < 300; r++)
        stream.add_record(64, 2);
      stream.close();
      stream.lay_out(16);
      replay(stream, 0, 32'h4000, 64, 100);
      judge_departures(1, 301, "64-byte packets 2 ns apart at PACE_SCALE 0x4000");
      check(REG_LATE_COUNT, 0, 32'hFFFF_FFFF, "LATE_COUNT of packets 2 ns apart");

      // 400 packets 1.68 ns apart on average, 400GbE line rate at PACE_SCALE 0x5000. The deltas
      // of 1 and 2 ns are spread evenly, so no run of them is closer than the port allows.
      stream = new(rng, 1000);
      stream.add_record(64, 0);
      stream.add_record(64, 2000);
      for (int r = 0; r < 400; r++)
        stream.add_record(64, (r + 1) * 168 / 100 - r * 168 / 100);
      stream.close();
      stream.lay_out(16);
      replay(stream, 0, 32'h5000, 64, 100);
      judge_departures(1, 401, "64-byte packets 1.68 ns apart at PACE_SCALE 0x5000");
      check(REG_LATE_COUNT, 0, 32'hFFFF_FFFF, "LATE_COUNT of packets at line rate");

      // One-segment packets a, b and c after a rest of 60 ns, b d1 ns after a and c d2 ns
      // after b, for every d1 and d2 from 0 to 6
      stream = new(rng, 1000);
      stream.add_record(3, 0);
      for (int d1 = 0; d1 <= 6; d1++)
        for (int d2 = 0; d2 <= 6; d2++) begin
          stream.add_record(3, d1 == 0 && d2 == 0 ? 2000 : 60);
          stream.add_record(3, d1);
          stream.add_record(3, d2);
        end
      stream.close();
      stream.lay_out(4);
      replay(stream, 0, 32'h4000, 1000, 100);
      judge_departures(1, 147, "3-byte packets 0 to 6 ns apart after a rest");
      check(REG_LATE_COUNT, 0, 32'hFFFF_FFFF, "LATE_COUNT of 3-byte packets");
    endtask

    // Groups of four one-word packets a, b, c and d after a rest of 60 ns at one cycle per
    // ns, b, c and d coming d1, d2 and d3 ns after the packet before, each from 0 to 3.
    // Release cycles are worked out here from the timestamps and must match the model's.
    // Besides the window of the pacing rule, a packet whose release cycle finds the port busy
    // with the packets before it may leave up to three cycles after the last word of the
    // packet before, because four packets due in one cycle cannot all leave within two.
    task test_pacing_groups();
      int unsigned sizes [3];
      int unsigned groups;
      int unsigned checked;
      int unsigned bad_total;
      sizes = '{14, 3, 40};
      staging_defaults();
      latency_min_ns = 8;
      latency_max_ns = 24;
      groups = 0;
      checked = 0;
      bad_total = 0;

      foreach (sizes[i]) begin
        stream_c stream;
        string what;
        string bad_groups;
        int unsigned bad_count;
        int unsigned first_rule_count;
        int unsigned reported;
        longint unsigned release_fixed;
        what = $sformatf("%0d-byte packet groups", sizes[i]);
        stream = new(rng, 1000);
        stream.add_record(sizes[i], 0);
        for (int d1 = 0; d1 <= 3; d1++)
          for (int d2 = 0; d2 <= 3; d2++)
            for (int d3 = 0; d3 <= 3; d3++) begin
              stream.add_record(sizes[i], d1 == 0 && d2 == 0 && d3 == 0 ? 2000 : 60);
              stream.add_record(sizes[i], d1);
              stream.add_record(sizes[i], d2);
              stream.add_record(sizes[i], d3);
            end
        stream.close();
        stream.lay_out(4);
        replay(stream, 0, 32'h4000, 1000, 100);
        if (departure_cycle.size() != 257) begin
          fail($sformatf("%s: %0d of 257 packets left", what, departure_cycle.size()));
          continue;
        end

        // Release times with 14 fraction bits, rebased on a late departure
        bad_groups = "";
        bad_count = 0;
        first_rule_count = 0;
        reported = 0;
        release_fixed = longint'(departure_cycle[0]) << 14;
        for (int g = 0; g < 64; g++) begin
          bit group_bad;
          bit first_rule_bad;
          group_bad = 0;
          first_rule_bad = 0;
          for (int k = 0; k < 4; k++) begin
            int n;
            int m;
            longint unsigned delta;
            longint unsigned due;
            longint unsigned latest;
            bit busy;
            string note;
            n = 1 + 4 * g + k;
            delta = expected.packets[n].timestamp > expected.packets[n - 1].timestamp
                    ? expected.packets[n].timestamp - expected.packets[n - 1].timestamp : 0;
            if (delta > 64'hFFFF_FFFF)
              delta = 64'hFFFF_FFFF;
            if (departure_cycle[n - 1] > (release_fixed >> 14) + 1000)
              release_fixed = longint'(departure_cycle[n - 1]) << 14;
            release_fixed += delta * 32'h4000;
            due = release_fixed >> 14;
            if (due != departure_release[n])
              fail($sformatf("%s: release cycle of packet %0d is %0d from the timestamps, %0d in the model",
                             what, n, due, departure_release[n]));

            // Allowance from the packets before. The port is busy in the release cycle when the
            // packet before started earlier and has not ended, or an older packet is sent then.
            latest = departure_cycle[n - 1] + 3 > due ? due + 2 : due;
            busy = departure_cycle[n - 1] < due && packet_end_cycle[n - 1] >= due;
            m = n - 2;
            while (m >= 0 && departure_cycle[m] > due)
              m--;
            if (m >= 0 && packet_end_cycle[m] >= due)
              busy = 1;
            if (departure_cycle[n] < due || departure_cycle[n] > latest)
              first_rule_bad = 1;
            if (busy && packet_end_cycle[n - 1] + 3 > latest)
              latest = packet_end_cycle[n - 1] + 3;
            checked++;
            if (departure_cycle[n] < due || departure_cycle[n] > latest) begin
              group_bad = 1;
              reported++;
              note = busy ? ", port busy in the release cycle" : ", port free in the release cycle";
              if (reported <= 3)
                fail($sformatf("%s: packet %0d (%s of group %0d %0d %0d) left in cycle %0d, release cycle %0d, at most %0d later (packet %0d left in cycle %0d and ended in cycle %0d%s)",
                               what, n, k == 0 ? "a" : k == 1 ? "b" : k == 2 ? "c" : "d",
                               g / 16, g / 4 % 4, g % 4, departure_cycle[n], due,
                               latest - due, n - 1, departure_cycle[n - 1],
                               packet_end_cycle[n - 1], note));
            end
          end
          if (first_rule_bad)
            first_rule_count++;
          if (group_bad) begin
            bad_count++;
            bad_groups = {bad_groups, $sformatf(" %0d%0d%0d", g / 16, g / 4 % 4, g % 4)};
          end
        end
        groups += 64;
        bad_total += bad_count;
        if (bad_count != 0)
          fail($sformatf("%s: %0d of 64 groups left outside the pacing rule (%0d departures), groups d1 d2 d3:%s",
                         what, bad_count, reported, bad_groups));
        $display("bench: %s: 64 groups, 256 departures checked, %0d groups outside the pacing rule, %0d outside it without the busy port allowance",
                 what, bad_count, first_rule_count);
      end
      $display("bench: pacing groups: %0d groups, %0d departures checked, %0d groups outside the pacing rule",
               groups, checked, bad_total);
    endtask

    // Equal packets three rings long for each size, pacing off, and every read answered
    // 320 ns after its address as a whole burst. Over the second half of each stream the
    // packets must leave at 400GbE line rate, (size + 20) / 40 cycles a packet, or faster.
    // +sizes=FIRST-LAST gives a range of sizes, +sizes=large a few large ones.
    task test_line_rate();
      string range;
      int unsigned sizes [$];
      int unsigned first;
      int unsigned last;
      int unsigned below;
      real lowest;
      int unsigned lowest_size;
      if (!$value$plusargs("sizes=%s", range))
        range = "64-320";
      first = 0;
      last = 0;
      for (int i = 1; i + 1 < range.len(); i++)
        if (range[i] == "-") begin
          first = range.substr(0, i - 1).atoi();
          last = range.substr(i + 1, range.len() - 1).atoi();
        end
      if (range == "large")
        sizes = '{481, 512, 1000, 1481, 1500, 4000, 9000};
      else if (first >= 64 && first <= last && last <= max_caplen)
        for (int unsigned size = first; size <= last; size++)
          sizes.push_back(size);
      else begin
        fail($sformatf("line rate: sizes %0s not understood", range));
        return;
      end

      staging_defaults();
      latency_min_ns = 320;
      latency_max_ns = 320;
      interleave_pct = 0;
      below = 0;
      lowest = 1000.0;
      lowest_size = 0;
      foreach (sizes[i]) begin
        stream_c stream;
        int unsigned count;
        int unsigned half;
        longint unsigned cycles;
        longint unsigned packets;
        real percent;
        count = (3 * 32768 + sizes[i] + 15) / (sizes[i] + 16);
        stream = new(rng, 100);
        for (int unsigned r = 0; r < count; r++)
          stream.add_record(sizes[i], 1);
        stream.close();
        stream.lay_out(64);
        replay(stream, 0, 0, 256, 100);
        if (departure_cycle.size() != count) begin
          fail($sformatf("line rate: %0d of %0d packets of %0d bytes recorded", departure_cycle.size(),
                         count, sizes[i]));
          continue;
        end

        // Second half
        half = count / 2;
        packets = count - 1 - half;
        cycles = departure_cycle[count - 1] - departure_cycle[half];
        percent = 100.0 * real'(packets * (sizes[i] + 20)) / (40.0 * real'(cycles));
        if (percent < lowest) begin
          lowest = percent;
          lowest_size = sizes[i];
        end
        if (40 * cycles > packets * (sizes[i] + 20)) begin
          below++;
          fail($sformatf("line rate: %0d-byte packets, %0d in %0d cycles over the second half, %0.2f%% of 400GbE line rate",
                         sizes[i], packets, cycles, percent));
        end
      end
      $display("bench: line rate for %0s bytes: %0d sizes, %0d below 400GbE line rate, lowest %0.2f%% of it at %0d bytes",
               range, sizes.size(), below, lowest, lowest_size);
    endtask

    // A packet whose last bytes lie in a block released just before it could start. Its
    // header is at stream byte 2460 in block 4 and its bytes run into block 5. Blocks 0 to 3
    // come within 30 cycles, block 4 300 cycles after block 3's last beat, and block 5's
    // beats at the cycles below after block 4's first beat, first as given and then shifted.
    // mac_tx_ready stays high, so the sink judges every cycle of the packet for a gap.
    task test_late_block();
      int unsigned caplens [$];
      int unsigned block5_beats [$];
      int shifts [$];
      caplens = '{25, 167, 167, 5, 167, 167, 167, 15, 167, 167, 20, 0, 2, 167, 5, 0, 65, 167,
                  26, 0, 8, 32, 167, 154, 0, 1, 0, 167, 65};
      block5_beats = '{10, 12, 13, 15, 18, 21, 22, 24};
      shifts = '{0, -2, -1, 1, 2, 3, 4};

      foreach (shifts[s]) begin
        stream_c stream;
        int unsigned late_packet;
        longint unsigned block5_last;
        late_packet = 0;
        stream = new(rng, 100);
        foreach (caplens[r]) begin
          if (r == 27 && stream.bytes.size() != 2460)
            fail($sformatf("late block: record 28 starts at byte %0d", stream.bytes.size()));
          if (r < 27 && caplens[r] != 0)
            late_packet++;
          stream.add_record(caplens[r], 1);
        end
        while (stream.bytes.size() <= 6000)
          stream.add_record(167, 1);
        stream.close();
        stream.lay_out(4);

        staging_defaults();
        latency_min_ns = 8;
        latency_max_ns = 24;
        interleave_pct = 0;
        prepare(stream);
        clear_beat_timing();
        beat_anchor[4] = 8 * 3 + 7;
        beat_anchor[5] = 8 * 4;
        for (int k = 0; k < 8; k++) begin
          beat_delay[8 * 4 + k] = 300;
          beat_delay[8 * 5 + k] = block5_beats[k] + shifts[s];
        end
        start(stream, 0);
        finish(100);
        check_stopped();
        clear_beat_timing();

        // The beats came as planned
        if (beat_taken_cycle[8 * 4] != beat_taken_cycle[8 * 3 + 7] + 300)
          fail($sformatf("late block: block 4 came %0d cycles after block 3's last beat, not 300",
                         beat_taken_cycle[8 * 4] - beat_taken_cycle[8 * 3 + 7]));
        for (int k = 0; k < 8; k++) begin
          int unsigned planned;
          planned = block5_beats[k] + shifts[s];
          if (beat_taken_cycle[8 * 5 + k] != beat_taken_cycle[8 * 4] + planned)
            fail($sformatf("late block: block 5 beat %0d came %0d cycles after block 4's first beat, not %0d",
                           k, beat_taken_cycle[8 * 5 + k] - beat_taken_cycle[8 * 4], planned));
        end

        // The packet was sent with mac_tx_ready high throughout
        block5_last = beat_taken_cycle[8 * 5 + 7];
        if (departure_cycle.size() <= late_packet || packet_end_cycle[late_packet] == 0)
          fail($sformatf("late block: packet %0d was not sent", late_packet));
        else begin
          if (ready_low_cycle >= departure_cycle[late_packet])
            fail("late block: mac_tx_ready low while the packet was sent");
          $display("bench: late block, block 5 moved by %0d cycles: packet %0d sent from cycle %0d to %0d after block 5's last beat",
                   shifts[s], late_packet, longint'(departure_cycle[late_packet]) - longint'(block5_last),
                   longint'(packet_end_cycle[late_packet]) - longint'(block5_last));
        end
      end
    endtask
