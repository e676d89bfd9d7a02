// Runs of short packets behind zero-length records

    localparam int unsigned ZERO_RECORD_CASES = 455;

    int unsigned zero_cases;
    int unsigned zero_failed;
    int unsigned zero_gapped;
    int unsigned zero_judged;

    // Stream from a list of CAPLENs, a zero for each zero-length record
    function stream_c listed_stream(int unsigned caplens [$]);
      stream_c stream;
      stream = new(rng, 100);
      foreach (caplens[r])
        stream.add_record(caplens[r], 1);
      stream.close();
      stream.lay_out(4);
      return stream;
    endfunction

    // Packets that took more words than their segments need, with mac_tx_ready high from
    // before the first word. A packet starts in segment 1 when the one before ends in the
    // same word.
    function void judge_spans(string what);
      for (int n = 0; n < departure_cycle.size() && n < expected.packets.size(); n++)
        if (packet_end_cycle[n] != 0 && ready_low_cycle < departure_cycle[n]) begin
          longint unsigned span;
          int unsigned first_segment;
          int unsigned words_needed;
          first_segment = n > 0 && packet_end_cycle[n - 1] == departure_cycle[n];
          span = packet_end_cycle[n] - departure_cycle[n] + 1;
          words_needed = (first_segment + expected.packets[n].segments() - 1) / 2 + 1;
          zero_judged++;
          if (span > words_needed) begin
            zero_gapped++;
            fail($sformatf("%s: gap inside packet %0d (%0d bytes at stream byte %0d, %0d zero-length records before it), %0d cycles for %0d segments with mac_tx_ready high",
                           what, n, expected.packets[n].caplen, expected.packets[n].data_offset,
                           expected.zero_before[n] - (n > 0 ? expected.zero_before[n - 1] : 0),
                           span, expected.packets[n].segments()));
          end
        end
    endfunction

    // One replay with pacing off and reads back within 30 cycles. mac_tx_ready is held low
    // for 1000 cycles from the APPLY, so the ring is full and every block is in before the
    // first word leaves.
    task zero_replay(stream_c stream, input bit rate, input string what,
                     input int unsigned scale = 0, input bit stall = 1);
      int errors_before;
      int unsigned gapped;
      longint unsigned applied;
      errors_before = errors;
      staging_defaults();
      latency_min_ns = 8;
      latency_max_ns = 24;
      interleave_pct = 0;
      prepare(stream);
      ready_held_low = stall;
      start(stream, rate, scale);
      applied = cycle;
      wait (cycle >= applied + 1000);
      ready_held_low = 0;
      finish(100);
      check_stopped();

      zero_cases++;
      gapped = zero_gapped;
      zero_judged = 0;
      judge_spans(what);
      gapped = zero_gapped - gapped;
      if (zero_judged != expected.packets.size())
        fail($sformatf("%s: %0d of %0d packets judged for gaps", what, zero_judged,
                       expected.packets.size()));
      if (gapped == 0 && errors != errors_before)
        fail($sformatf("%s: bytes at the port differ from the stream (failed checks %0d)", what,
                       errors - errors_before));
      if (errors != errors_before) begin
        zero_failed++;
        $display("bench: zero records case failed: %s (failed checks %0d, packets with a gap %0d)",
                 what, errors - errors_before, gapped);
      end
    endtask

    // Header and first byte of packet n where the layout puts them
    function void check_layout(int unsigned n, longint unsigned header, string what);
      if (expected.packets.size() <= n || expected.packets[n].header_offset != header
          || expected.packets[n].data_offset != header + HEADER_BYTES)
        fail($sformatf("%s: packet %0d not at stream byte %0d", what, n, header));
    endfunction

    // Packets of 121 + position and 138 bytes, zeros zero-length records and a short packet
    task window_case(input int unsigned position, input int unsigned zeros,
                     input int unsigned size, input bit rate);
      int unsigned caplens [$];
      caplens = '{121 + position, 138};
      for (int z = 0; z < zeros; z++)
        caplens.push_back(0);
      caplens.push_back(size);
      for (int r = 0; r < 6; r++)
        caplens.push_back(100);
      zero_replay(listed_stream(caplens), rate,
                  $sformatf("%0d-byte packet behind %0d zero-length records, second packet from stream byte %0d, %0s",
                            size, zeros, 153 + position, rate ? "200G" : "400G"));
    endtask

    // Packets of first and second bytes, zeros zero-length records, a packet of size bytes
    // and six of next_size
    task gap_case(input int unsigned first, input int unsigned second, input int unsigned zeros,
                  input int unsigned size, input int unsigned next_size, input bit rate);
      int unsigned caplens [$];
      caplens = '{first, second};
      for (int z = 0; z < zeros; z++)
        caplens.push_back(0);
      caplens.push_back(size);
      for (int r = 0; r < 6; r++)
        caplens.push_back(next_size);
      zero_replay(listed_stream(caplens), rate,
                  $sformatf("%0d-byte packet behind %0d zero-length records after packets of %0d and %0d bytes, then %0d-byte ones, %0s",
                            size, zeros, first, second, next_size, rate ? "200G" : "400G"));
    endtask

    task test_zero_records();
      stream_c stream;
      int unsigned caplens [$];
      int unsigned sweep_cases;
      int unsigned sweep_failed;
      int unsigned planned;
      string what;
      zero_cases = 0;
      zero_failed = 0;
      zero_gapped = 0;
      planned = 0;

      // Fixed layouts at both rates
      for (int rate = 0; rate < 2; rate++) begin
        string rate_name;
        rate_name = rate ? "200G" : "400G";

        // Ten bytes at stream byte 435
        caplens = '{121, 138, 0, 0, 0, 0, 0, 0, 0, 0, 10, 100, 100, 100, 100, 100, 100};
        what = {"10-byte packet behind 8 zero-length records at ", rate_name};
        stream = listed_stream(caplens);
        prepare(stream);
        check_layout(2, 419, what);
        zero_replay(stream, rate, what);

        // Gap after the first word of a 62-byte packet
        caplens = '{147, 218, 0, 0, 0, 62, 100, 100, 100, 100, 100, 100};
        what = {"62-byte packet behind 3 zero-length records at ", rate_name};
        stream = listed_stream(caplens);
        prepare(stream);
        check_layout(2, 445, what);
        zero_replay(stream, rate, what);

        // Gap after the first word of the packet that follows a 79-byte one
        caplens = '{256, 100, 0, 0, 0, 0, 79, 187, 187, 187, 187, 187, 187};
        what = {"187-byte packet after a 79-byte one behind 4 zero-length records at ", rate_name};
        stream = listed_stream(caplens);
        prepare(stream);
        check_layout(3, 547, what);
        zero_replay(stream, rate, what);
        planned += 3;
      end

      // Short paced packets behind 8 zero-length records, each due 20 to 60 cycles after the
      // packet before
      stream = new(rng, 1000);
      stream.add_record(rng.range(100, 200), 1);
      for (int group = 0; group < 48; group++) begin
        stream.add_record(rng.range(100, 200), rng.range(20, 60));
        for (int z = 0; z < 8; z++)
          stream.add_record(0, 0);
        stream.add_record(rng.range(1, 16), rng.range(20, 60));
      end
      stream.close();
      stream.lay_out(4);
      zero_replay(stream, 0, "paced packets of 1 to 16 bytes behind 8 zero-length records",
                  32'h4000, 0);
      planned++;

      // Window sweep: the second packet's first byte over the 64 positions of a ring beat,
      // 6 to 9 zero-length records and then a packet of 1 to 16 bytes
      for (int rate = 0; rate < 2; rate++) begin
        sweep_cases = zero_cases;
        sweep_failed = zero_failed;
        for (int position = 0; position < 64; position++)
          for (int zeros = 6; zeros <= 9; zeros++)
            if (rate == 0 || (position + zeros) % 8 == 0) begin
              int unsigned size;
              size = rng.range(1, 16);
              window_case(position, zeros, size, rate);
              planned++;
            end
        $display("bench: zero records, window sweep at %0s: %0d cases, %0d failed",
                 rate ? "200G" : "400G", zero_cases - sweep_cases, zero_failed - sweep_failed);
      end

      // Gap sweep: the second packet's last byte over the 64 positions of a ring beat, 3 or
      // 4 zero-length records and then a packet of 1 to 200 bytes
      for (int rate = 0; rate < 2; rate++) begin
        sweep_cases = zero_cases;
        sweep_failed = zero_failed;
        for (int position = 0; position < 64; position++)
          for (int zeros = 3; zeros <= 4; zeros++)
            if (rate == 0 || (position + zeros) % 4 == 0) begin
              int unsigned first;
              int unsigned second;
              int unsigned size;
              int unsigned next_size;
              first = rng.range(100, 300);
              second = 200 + (position + 64 * 8 - (2 * HEADER_BYTES + first + 199) % 64) % 64;
              size = rng.range(1, 200);
              next_size = rng.range(60, 200);
              gap_case(first, second, zeros, size, next_size, rate);
              planned++;
            end
        $display("bench: zero records, gap sweep at %0s: %0d cases, %0d failed",
                 rate ? "200G" : "400G", zero_cases - sweep_cases, zero_failed - sweep_failed);
      end

      $display("bench: zero records: %0d cases, %0d failed", zero_cases, zero_failed);
      if (zero_cases != planned || planned != ZERO_RECORD_CASES)
        fail($sformatf("zero records: %0d cases run, %0d planned, %0d expected", zero_cases,
                       planned, ZERO_RECORD_CASES));
    endtask
