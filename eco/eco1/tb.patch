diff --git a/design.json b/design.json
index 6d470ba..d029288 100644
--- a/design.json
+++ b/design.json
@@ -94,7 +94,7 @@
       "+test=rates +seed=5",
       "+test=resets +seed=6",
       "+test=random_start +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
-      "+test=registers +seed=8",
+      "+test=registers +seed=8 +saturation",
       "+test=slots +seed=9",
       "+test=slack +seed=11"
     ]
diff --git a/tb/README.rst b/tb/README.rst
index 7c38825..847dd8c 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -98,7 +98,13 @@ transferred in it. The switch point then counts from the first packet after it.
 Every register read is compared with its expected value, and after each replay the bench
 waits for idle and checks STATUS, EXT_FREE, PKT_COUNT, ZERO_COUNT, LATE_COUNT, ERR_CAUSE,
 IRQ_STATUS and irq, then clears IRQ_STATUS. LATE_COUNT must equal the model's count, the
-replay's last packet included.
+replay's last packet included. The model keeps the last packet apart from its count of the
+earlier ones, so the bench holds the sum at 0xFFFF. Without that the model, which stops its
+own count at 0xFFFF, would expect 65,536 after a replay whose last packet is late.
+
+This bench is the one for the ECO 1 layout (Replay engine interface, Layout revisions).
+Every run reads INFO after the power-up reset and expects version 2, so every run fails on
+the base layout, whose INFO reads version 1.
 
 Runs
 ----
@@ -167,9 +173,19 @@ Runs
    * - +test=pacing_long
      - A delta above 2^32 - 1 ns at PACE_SCALE 1 with a 33-bit timestamp step (not in the
        sign-off list, which has the 2^40 case in the pacing run).
+   * - +saturation, or +test=saturation +seed=N
+     - Counter saturation, after the selected run or alone. INFO is read first. Then one
+       replay of 65,600 packets of 1 to 20 bytes with equal timestamps, at PACE_SCALE
+       16384 and a PACE_SLACK of 0, so every packet after the first leaves late. Zero to
+       two zero-length records precede each packet, about 65,600 in all. ZERO_COUNT and
+       LATE_COUNT are polled every 100 hclk cycles while it runs and must never fall. Once
+       idle, both must read 0xFFFF, again 1,000 hclk cycles later, and PKT_COUNT the
+       packet count. The next replay holds every staging read back until all three
+       counters have read zero after its start, and is then checked as usual.
 
 The sign-off list is the "bench" entry of design.json, twelve runs, the most that the
-sign-off command takes. ``make sim`` runs it in
+sign-off command takes. The counter saturation therefore follows the registers run
+(+saturation) instead of taking a run of its own. ``make sim`` runs it in
 Verilator at the default RING_SLOTS of 32, and ``make sim64`` repeats workload, latency,
 reorder and slots at 64. The same list and the four-state bench also run in the team's
 four-state simulator, from targets in tools/.
@@ -274,6 +290,18 @@ was made on that earlier bench as well.
      - switch point 0 kept where the APPLY arrives before packet 6 passes the gate, 1 to 3
        where it arrives after
 
+The saturation was added for ECO 1 and was run on the patched copy that ``make eco-src``
+builds, with ``make sim DESIGN_JSON=build/eco/src/design.json SIM_DIR=build/eco/sim``. All
+twelve runs passed. The registers run with +saturation took 18.9 s (406 us simulated) of
+the 30.2 s of the twelve runs, four at a time. The replay saw 65,594 zero-length records
+and 65,599 late packets. Alone, +test=saturation +seed=12 took 11.7 s. Most of that is the
+MAC sink's check that every block up to the packet's last has returned, which starts from
+block 0 for each packet. A copy of the bench that starts it at the packet's first block ran
+the same replay in 3.1 s, and was not kept. The sign-off command's bench check on that copy
+(``signoff run signoff/replay_engine_eco1.toml --only design,bench``) passed with 25.6 s of
+simulation. ``make sim64`` on the copy passed, and so did +test=saturation +seed=12 at
+64 slots.
+
 Coverage of the design review
 -----------------------------
 
@@ -521,6 +549,41 @@ copies is kept.
      - pacer: slack_1 and slack_2 loaded only until the replay's first packet passes the gate
      - slack 11
      - packet 10 left in cycle 13383, before its release cycle 13681
+   * - INFO version
+     - the base layout's RTL and model
+     - every run
+     - read of 0x000 INFO gave 0x00000120, expected 0x00000220
+   * - Counters never fall while running
+     - the base layout's RTL and model, whose counters wrap
+     - registers 8 with +saturation
+     - ZERO_COUNT 0x00000013 after 0x0000ff68 while running
+   * - Counters at 0xFFFF after the replay
+     - the base layout's RTL and model
+     - registers 8 with +saturation
+     - read of 0x044 ZERO_COUNT after 65594 zero-length records gave 0x0000003a, expected
+       0x0000ffff
+   * - Saturation value
+     - replay_ctrl: ZERO_COUNT stops at 0xFFFE
+     - saturation 12
+     - read of 0x044 ZERO_COUNT after 65599 zero-length records gave 0x0000fffe, expected
+       0x0000ffff
+   * - Clear at the next start
+     - replay_ctrl: a start clears LATE_COUNT only below 0xFFFF
+     - saturation 12
+     - read of 0x048 LATE_COUNT after the next start gave 0x0000ffff, expected 0x00000000
+   * - PKT_COUNT past 0xFFFF
+     - replay_ctrl: PKT_COUNT stops at 0xFFFF
+     - saturation 12
+     - read of 0x040 PKT_COUNT gave 0x0000ffff, expected 0x00010040
+   * - Enough events to saturate, and counting after the clear
+     - bench: 60,000 packets, and no zero-length record in the replay after the clear
+     - saturation 12
+     - 59994 zero-length records and 59999 late packets, 65537 of each needed, then
+       nothing counted after the clear
+   * - Reads held back over the clear
+     - bench: the replay after the clear started without holding its staging reads
+     - saturation 12
+     - a block returned before the counters were read after the start
 
 A pacer that moves the deadline of every waiting packet to the new slack at once was also
 built on a copy, and it passes the slack run, as it must, because that is switch point 0.
@@ -634,3 +697,10 @@ Not covered
 * A DONE raised by the replay domain after ahb_hreset_n has fallen and taken into a
   snapshot in the first replay cycles of the reset. The sweep reaches it only by chance.
 * Test mode and scan shift (covered by the scan simulation, not by this bench).
+* PKT_COUNT wrapping at 2^32. The saturation replay only takes it past 0xFFFF.
+* The exact value of ZERO_COUNT and LATE_COUNT while they rise towards 0xFFFF. The polls
+  hold them only to a rise, so a counter that jumped to 0xFFFF early would pass. The
+  model comparison checks their exact end values in the other runs, all far below 0xFFFF.
+* The cycle in which a start clears a full counter. The bench sees only that the first
+  snapshot after the start reads zero.
+* Saturation at 200G, during an abort, or in the same cycle as a start.
diff --git a/tb/tb_env_pkg.sv b/tb/tb_env_pkg.sv
index 2469bfc..6174de4 100644
--- a/tb/tb_env_pkg.sv
+++ b/tb/tb_env_pkg.sv
@@ -122,6 +122,9 @@ package tb_env_pkg;
   bit next_ready = 0;
   int unsigned exact_checks = 0;
 
+  // Late departures as the bench sees them, with no 16-bit limit
+  int unsigned late_departures = 0;
+
   // Latency
   bit latency_mode = 0;
   int latency_worst = -1;
@@ -161,6 +164,7 @@ package tb_env_pkg;
     window_words = 0;
     startup_words = 0;
     words = 0;
+    late_departures = 0;
     pacing.start();
   endfunction
 
diff --git a/tb/tb_mac_sink.sv b/tb/tb_mac_sink.sv
index 0fc2b97..e597b3c 100644
--- a/tb/tb_mac_sink.sv
+++ b/tb/tb_mac_sink.sv
@@ -103,6 +103,8 @@ module tb_mac_sink (
                          packet.index, cycle, cycle - free_from, due));
       end
     end
+    if (next_late)
+      late_departures++;
     pacing.departed(cycle, next_release, packet.timestamp, next_late, pace_slack);
     next_ready = 0;
     next_late = 0;
diff --git a/tb/tb_tests_pkg.sv b/tb/tb_tests_pkg.sv
index af75101..db5434b 100644
--- a/tb/tb_tests_pkg.sv
+++ b/tb/tb_tests_pkg.sv
@@ -7,6 +7,12 @@ package tb_tests_pkg;
   import tb_stream_pkg::*;
   import tb_ahb_pkg::*;
 
+  // INFO version of the ECO 1 layout
+  localparam logic [7:0] INFO_VERSION = 8'd2;
+
+  // Events that take a 16-bit counter past 0xFFFF
+  localparam int unsigned COUNTER_PAST_FULL = 65_537;
+
   class tests_c;
     virtual tb_host_if host;
     ahb_master_c ahb;
@@ -204,8 +210,8 @@ package tb_tests_pkg;
         if (value != 0)
           fail($sformatf("LATE_COUNT %0d with pacing off", value));
       end else begin
-        if (value != pacing.late_count + pacing.last_late)
-          fail($sformatf("LATE_COUNT %0d, expected %0d", value, pacing.late_count + pacing.last_late));
+        if (value != late_count_expected())
+          fail($sformatf("LATE_COUNT %0d, expected %0d", value, late_count_expected()));
       end
       check(REG_IRQ_STATUS, events, 32'hFFFF_FFFF, "IRQ_STATUS");
       if (bus_irq !== ((events & irq_enable) != 0))
@@ -218,6 +224,14 @@ package tb_tests_pkg;
       irq_allowed = 0;
     endtask
 
+    // LATE_COUNT stops at 0xFFFF. The model counts the last packet apart from the others,
+    // so the sum is held here.
+    function int unsigned late_count_expected();
+      longint unsigned total;
+      total = longint'(pacing.late_count) + longint'(pacing.last_late);
+      return total > 64'hFFFF ? 32'hFFFF : int'(total);
+    endfunction
+
     task replay(stream_c stream, input bit rate = 0, input int unsigned scale = 0,
                 input int unsigned slack = 256, input int timeout_us = 200,
                 input int early_pushes = -1);
@@ -288,7 +302,7 @@ package tb_tests_pkg;
     endtask
 
     task check_reset_values();
-      check(REG_INFO, {16'd0, 8'd1, 8'(slots)}, 32'hFFFF_FFFF, "INFO");
+      check(REG_INFO, {16'd0, INFO_VERSION, 8'(slots)}, 32'hFFFF_FFFF, "INFO");
       check(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL reset");
       check(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS out of reset");
       check(REG_PACE_SCALE, 0, 32'hFFFF_FFFF, "PACE_SCALE reset");
@@ -1392,7 +1406,7 @@ package tb_tests_pkg;
       write(REG_ZERO_COUNT, 32'hFFFF_FFFF);
       write(REG_LATE_COUNT, 32'hFFFF_FFFF);
       hclk_cycles(20);
-      check(REG_INFO, {16'd0, 8'd1, 8'(slots)}, 32'hFFFF_FFFF, "INFO after a write");
+      check(REG_INFO, {16'd0, INFO_VERSION, 8'(slots)}, 32'hFFFF_FFFF, "INFO after a write");
       check(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS after a write");
       check(REG_EXT_FREE, 256, 32'hFFFF_FFFF, "EXT_FREE after a write");
       check(REG_ERR_CAUSE, 0);
@@ -1597,6 +1611,108 @@ package tb_tests_pkg;
       test_events();
     endtask
 
+    // ZERO_COUNT and LATE_COUNT past 0xFFFF in one replay, then the next start. Packets
+    // carry the timestamp of the packet before and the slack is 0, so every packet after the
+    // first leaves late. Zero, one or two zero-length records precede each packet, never
+    // more, because a longer run would hold the next packet past the sink's pacing margin.
+    task test_saturation();
+      stream_c stream;
+      int unsigned zeros;
+      int unsigned packets;
+      int unsigned late_total;
+      logic [31:0] zero_value;
+      logic [31:0] late_value;
+      logic [31:0] zero_last;
+      logic [31:0] late_last;
+      int unsigned polls;
+      staging_defaults();
+      latency_min_ns = 100;
+      latency_max_ns = 300;
+
+      // Layout version and size
+      check(REG_INFO, {16'd0, INFO_VERSION, 8'(slots)}, 32'hFFFF_FFFF, "INFO version and RING_SLOTS");
+
+      // Stream
+      stream = new(rng, 64'(rng.next() >> 24));
+      zeros = 0;
+      packets = COUNTER_PAST_FULL + 63;
+      for (int unsigned p = 0; p < packets; p++) begin
+        int unsigned run;
+        run = rng.range(0, 2);
+        if (zeros + run > p + 8)
+          run = 0;
+        else if (zeros + 8 < p)
+          run = 2;
+        for (int unsigned z = 0; z < run; z++)
+          stream.add_record_at(stream.timestamp + rng.below(100_000), 0, rng.below(9600));
+        zeros += run;
+        stream.add_record(rng.range(1, SEGMENT_BYTES), 0);
+      end
+      stream.close();
+      stream.lay_out(300);
+      prepare(stream);
+      start(stream, 0, 16384, 0);
+
+      // While running the counters may only rise, so a wrap shows as a fall
+      zero_last = 0;
+      late_last = 0;
+      polls = 0;
+      while (!finished) begin
+        hclk_cycles(100);
+        read(REG_ZERO_COUNT, zero_value);
+        read(REG_LATE_COUNT, late_value);
+        polls++;
+        if (zero_value < zero_last || zero_value > 32'hFFFF)
+          fail($sformatf("ZERO_COUNT 0x%08h after 0x%08h while running", zero_value, zero_last));
+        if (late_value < late_last || late_value > 32'hFFFF)
+          fail($sformatf("LATE_COUNT 0x%08h after 0x%08h while running", late_value, late_last));
+        zero_last = zero_value;
+        late_last = late_value;
+      end
+      finish(100);
+      check_stopped();
+
+      // Both counters held at 0xFFFF, PKT_COUNT past it
+      late_total = late_departures + pacing.last_late;
+      $display("bench: %0d zero-length records, %0d packets, %0d late, counters polled %0d times",
+               zeros, expected.packets.size(), late_total, polls);
+      if (zeros < COUNTER_PAST_FULL || late_total < COUNTER_PAST_FULL)
+        fail($sformatf("%0d zero-length records and %0d late packets, %0d of each needed",
+                       zeros, late_total, COUNTER_PAST_FULL));
+      check(REG_ZERO_COUNT, 32'hFFFF, 32'hFFFF_FFFF, $sformatf("ZERO_COUNT after %0d zero-length records", zeros));
+      check(REG_LATE_COUNT, 32'hFFFF, 32'hFFFF_FFFF, $sformatf("LATE_COUNT after %0d late packets", late_total));
+      check(REG_PKT_COUNT, packets, 32'hFFFF_FFFF, "PKT_COUNT past 0xFFFF");
+      hclk_cycles(1000);
+      check(REG_ZERO_COUNT, 32'hFFFF, 32'hFFFF_FFFF, "ZERO_COUNT held in idle");
+      check(REG_LATE_COUNT, 32'hFFFF, 32'hFFFF_FFFF, "LATE_COUNT held in idle");
+
+      // The next start clears both counters. Every read is held back in the staging memory
+      // until they have been read, so that nothing can be counted before.
+      stream = new(rng, 64'(rng.next() >> 24));
+      stream.add_record_at(stream.timestamp, 0, 64);
+      for (int r = 0; r < 12; r++) begin
+        stream.add_record(rng.range(1, 2 * SEGMENT_BYTES), 0);
+        if (r % 3 == 0)
+          stream.add_record_at(stream.timestamp + 5000, 0, rng.below(9600));
+      end
+      stream.close();
+      stream.lay_out(2);
+      prepare(stream);
+      hold_block = 0;
+      start(stream, 0, 16384, 0);
+      hclk_cycles(40);
+      check(REG_ZERO_COUNT, 0, 32'hFFFF_FFFF, "ZERO_COUNT after the next start");
+      check(REG_LATE_COUNT, 0, 32'hFFFF_FFFF, "LATE_COUNT after the next start");
+      check(REG_PKT_COUNT, 0, 32'hFFFF_FFFF, "PKT_COUNT after the next start");
+      if (sop_count != 0 || blocks_returned != 0)
+        fail("a block returned before the counters were read after the start");
+      hold_block = -1;
+      finish(100);
+      check_stopped();
+      if (expected.zero_count == 0 || late_departures + pacing.last_late == 0)
+        fail("nothing counted after the clear");
+    endtask
+
     // Slot protocol cases found by the Murphi models
     task test_slots();
       stream_c stream;
@@ -1968,8 +2084,14 @@ package tb_tests_pkg;
         "registers": test_registers();
         "slots": test_slots();
         "slack": test_slack();
+        "saturation": test_saturation();
         default: fail($sformatf("unknown test %0s", test));
       endcase
+
+      // The sign-off list takes twelve runs at most, so the counter saturation can follow
+      // another run
+      if ($test$plusargs("saturation"))
+        test_saturation();
     endtask
   endclass
 endpackage
