// Unit testbench of the front half: issuer, extent queue, ingest, ring and slot tracker
module tb_front;

  parameter int RING_SLOTS = 64;
  localparam int ID_WIDTH = $clog2(RING_SLOTS);
  localparam int BLOCKS_PER_SLOT = 64 / RING_SLOTS;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  // Replay control side
  logic        clear = 1'b0;
  logic        run = 1'b0;
  logic        stopping = 1'b0;
  logic        push_valid = 1'b0;
  logic [63:0] push_data = '0;
  logic        push_result_valid;
  logic        push_result_ok;
  logic [8:0]  ext_free;
  logic        reads_idle;
  logic [8:0]  eos_last_m1;

  // AXI
  logic                axi_arvalid;
  logic                axi_arready = 1'b0;
  logic [39:0]         axi_araddr;
  logic [ID_WIDTH-1:0] axi_arid;
  logic [7:0]          axi_arlen;
  logic [3:0]          axi_arcache;
  logic [2:0]          axi_arprot;
  logic                axi_rvalid = 1'b0;
  logic                axi_rready;
  logic [511:0]        axi_rdata = '0;
  logic [ID_WIDTH-1:0] axi_rid = '0;
  logic [1:0]          axi_rresp = '0;

  // Between the units
  logic                issue_valid;
  logic [5:0]          issue_block;
  logic                issue_last;
  logic                wr_valid;
  logic [8:0]          wr_beat;
  logic                wr_bad;
  logic [511:0]        wr_data;
  logic                wr_ready;
  logic [1:0]          close_valid;
  logic [1:0][5:0]     close_block;
  logic [1:0]          close_bad;
  logic [1:0]          complete_valid;
  logic [1:0][5:0]     complete_block;
  logic                complete_bad;
  logic                rel_valid;
  logic                rel_bad;
  logic                rel_last;
  logic                blk_read;
  logic                credit_return;
  logic                rd_valid;
  logic [8:0]          rd_beat;
  logic [511:0]        rd_data;
  logic                rd_data_valid;

  issuer #(
    .RING_SLOTS (RING_SLOTS)
  ) u_issuer (
    .clk               (clk),
    .rst               (rst),
    .clear             (clear),
    .run               (run),
    .stopping          (stopping),
    .arcache           (4'h3),
    .arprot            (3'h2),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .push_result_valid (push_result_valid),
    .push_result_ok    (push_result_ok),
    .ext_free          (ext_free),
    .credit_return     (credit_return),
    .complete_valid    (complete_valid),
    .reads_idle        (reads_idle),
    .issue_valid       (issue_valid),
    .issue_block       (issue_block),
    .issue_last        (issue_last),
    .eos_last_m1       (eos_last_m1),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot)
  );

  ingest #(
    .RING_SLOTS (RING_SLOTS)
  ) u_ingest (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .issue_valid    (issue_valid),
    .issue_block    (issue_block),
    .wr_valid       (wr_valid),
    .wr_beat        (wr_beat),
    .wr_bad         (wr_bad),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .close_valid    (close_valid),
    .close_block    (close_block),
    .close_bad      (close_bad),
    .complete_valid (complete_valid),
    .complete_block (complete_block),
    .complete_bad   (complete_bad)
  );

  ring u_ring (
    .clk           (clk),
    .test_enable   (1'b0),
    .rst           (rst),
    .clear         (clear),
    .wr_valid      (wr_valid),
    .wr_beat       (wr_beat),
    .wr_bad        (wr_bad),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .close_valid   (close_valid),
    .close_block   (close_block),
    .close_bad     (close_bad),
    .rd_valid      (rd_valid),
    .rd_beat       (rd_beat),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid)
  );

  slot_tracker #(
    .RING_SLOTS (RING_SLOTS)
  ) u_slot_tracker (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .issue_valid    (issue_valid),
    .issue_block    (issue_block),
    .issue_last     (issue_last),
    .complete_valid (complete_valid),
    .complete_block (complete_block),
    .complete_bad   (complete_bad),
    .rel_valid      (rel_valid),
    .rel_bad        (rel_bad),
    .rel_last       (rel_last),
    .blk_read       (blk_read),
    .credit_return  (credit_return)
  );

  // Macro pins, watched through the hierarchy
  logic [1:0]   mon_ce;
  logic [1:0]   mon_we;
  logic [7:0]   mon_addr [2];
  logic [511:0] mon_wdata [2];
  logic [3:0]   lane_ce [2];
  logic [3:0]   lane_we [2];
  logic [7:0]   lane_addr [2][4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_mon
    assign lane_ce[0][lane] = u_ring.g_lane[lane].u_lane.u_ram_bank0.ce;
    assign lane_we[0][lane] = u_ring.g_lane[lane].u_lane.u_ram_bank0.we;
    assign lane_addr[0][lane] = u_ring.g_lane[lane].u_lane.u_ram_bank0.addr;
    assign mon_wdata[0][128*lane +: 128] = u_ring.g_lane[lane].u_lane.u_ram_bank0.wdata;
    assign lane_ce[1][lane] = u_ring.g_lane[lane].u_lane.u_ram_bank1.ce;
    assign lane_we[1][lane] = u_ring.g_lane[lane].u_lane.u_ram_bank1.we;
    assign lane_addr[1][lane] = u_ring.g_lane[lane].u_lane.u_ram_bank1.addr;
    assign mon_wdata[1][128*lane +: 128] = u_ring.g_lane[lane].u_lane.u_ram_bank1.wdata;
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      mon_ce[bank] = lane_ce[bank][0];
      mon_we[bank] = lane_we[bank][0];
      mon_addr[bank] = lane_addr[bank][0];
    end
  end

  // Random numbers
  longint unsigned rng_state = 64'h1234_5678_9ABC_DEF1;

  function automatic longint unsigned rand64();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return rng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned urand(int unsigned limit);
    return int'(rand64() % longint'(limit));
  endfunction

  function automatic bit chance(int unsigned percent);
    return urand(100) < percent;
  endfunction

  // Beat data: a hash of the beat's byte address
  function automatic logic [511:0] beat_pattern(logic [39:0] addr, int beat);
    logic [511:0] data;
    longint unsigned h;
    h = {24'd0, addr} + longint'(beat) * 64 + 64'h5DEE_CE66_D1CE_4E5B;
    for (int word = 0; word < 8; word++) begin
      h = h ^ (h >> 31);
      h = h * 64'h7FB5_D329_728E_A185;
      h = h ^ (h >> 27);
      h = h * 64'h81DA_DEF4_BC2D_D44D;
      h = h ^ (h >> 33);
      data[64*word +: 64] = h;
    end
    return data;
  endfunction

  // Test knobs, set per run
  int unsigned p_arready = 100;
  int unsigned p_rbeat = 100;
  int unsigned p_read = 100;
  int unsigned p_error = 0;
  int unsigned latency_min = 2;
  int unsigned latency_max = 10;
  bit          in_order = 1'b0;
  bit          read_late = 1'b0;
  bit          walker_on = 1'b1;
  int unsigned p_reread = 0;
  int unsigned p_stray = 0;
  bit          hold_second = 1'b0;
  bit          stray_any = 1'b0;
  int          pause_at = -1;

  // Stream of the current run
  logic [39:0] stream_addr [$];
  bit          stream_bad [$];
  int          stream_blocks;

  // Counters and figures
  int unsigned errors = 0;
  longint unsigned cycle = 0;
  int unsigned ar_count;
  int unsigned rel_count;
  int unsigned complete_count;
  int unsigned credit_count;
  int unsigned blocks_read;
  int unsigned credits_expected;
  int unsigned rready_high;
  int unsigned rready_busy;
  int unsigned complete_lat [int];
  int unsigned push_oks;
  int unsigned cover_push_meets_read;
  int unsigned cover_read_beats_write;
  int unsigned cover_half_first [2];
  int unsigned cover_both_halves;
  int unsigned cover_rready_low;
  int unsigned cover_queue_full;
  int unsigned release_lat [int];

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // AXI read slave: reads wait in per-ID queues, and beats of different IDs return in
  // any order and interleave
  typedef struct {
    logic [39:0] addr;
    int          stream_index;
    int          beats_left;
    longint      ready_at;
    int          bad_beat;
  } read_t;

  read_t  pending_reads [RING_SLOTS][$];
  longint last_beat_at [int];
  int     reads_open;
  int     delivered_open;
  bit     stray_on_bus;
  int unsigned strays_sent;
  int unsigned strays_dropped;

  // Walker model state
  int unsigned walk_block;
  int unsigned walk_beat;
  int unsigned released;
  bit          walk_want = 1'b0;
  bit          walk_reread = 1'b0;
  logic [2:0]  walk_rd_beat;
  int unsigned blk_read_owed;
  bit          blk_read_late = 1'b0;
  bit          credit_due;
  int          rd_expect_block [$];
  int          rd_expect_beat [$];
  longint      rd_expect_at [$];

  // Ring occupancy model: writes queued per bank, and blocks in use until read
  int          queued_row [2][$];
  logic [511:0] queued_data [2][$];
  int          lap_writes [2][64];
  bit          half_done [2][64];
  int          safety_bank [$];
  bit          block_held [64];
  bit          block_done [64];
  int          safety_block [$];
  longint      safety_at [$];

  // Walker reads the oldest released block beat by beat, alternating banks
  always_comb begin
    rd_valid = walker_on && walk_want && walk_block < stream_blocks
               && (walk_block < released || (walk_block == released && rel_valid));
    walk_rd_beat = walk_reread ? {walk_beat[2:1], 1'b0} : 3'(walk_beat);
    rd_beat = {6'(walk_block % 64), walk_rd_beat};
    blk_read = read_late ? blk_read_late : rd_valid && walk_beat == 7 && !walk_reread;
  end

  task automatic reset_models();
    for (int id = 0; id < RING_SLOTS; id++) begin
      pending_reads[id].delete();
    end
    last_beat_at.delete();
    reads_open = 0;
    delivered_open = 0;
    walk_block = 0;
    walk_beat = 0;
    released = 0;
    blk_read_owed = 0;
    credit_due = 1'b0;
    rd_expect_block.delete();
    rd_expect_beat.delete();
    rd_expect_at.delete();
    for (int bank = 0; bank < 2; bank++) begin
      queued_row[bank].delete();
      queued_data[bank].delete();
    end
    for (int block = 0; block < 64; block++) begin
      lap_writes[0][block] = 0;
      lap_writes[1][block] = 0;
      half_done[0][block] = 1'b0;
      half_done[1][block] = 1'b0;
      block_held[block] = 1'b0;
      block_done[block] = 1'b0;
    end
    safety_block.delete();
    safety_bank.delete();
    safety_at.delete();
    ar_count = 0;
    strays_sent = 0;
    strays_dropped = 0;
    rel_count = 0;
    complete_count = 0;
    credit_count = 0;
    blocks_read = 0;
    credits_expected = 0;
  endtask

  // Everything is sampled at the clock edge, and inputs of the design change with
  // nonblocking assignments only.
  logic        ar_stall;
  logic [39:0] ar_stall_addr;
  logic [7:0]  ar_stall_id;

  always @(posedge clk) begin
    int id;
    int candidates [$];
    int pick;
    int stray;
    read_t read;
    int bank;
    int row;
    int block;
    cycle++;

    if (rst) begin
      ar_stall = 1'b0;
      stray_on_bus = 1'b0;
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin

      // AR channel rules
      if (ar_stall && !(axi_arvalid && axi_araddr == ar_stall_addr && 8'(axi_arid) == ar_stall_id)) begin
        fail("AR changed or dropped before ARREADY");
      end
      if (!axi_arvalid && (axi_araddr != '0 || axi_arid != '0 || axi_arlen != '0)) begin
        fail("AR fields not zero while ARVALID is low");
      end
      if (axi_arvalid && (axi_arlen != 8'd7 || axi_araddr[8:0] != '0)) begin
        fail("ARLEN not 7 or address not block aligned");
      end
      ar_stall = axi_arvalid && !axi_arready;
      ar_stall_addr = axi_araddr;
      ar_stall_id = 8'(axi_arid);

      // AR accepted
      if (axi_arvalid && axi_arready) begin
        if (ar_count >= stream_blocks) begin
          fail($sformatf("read %0d beyond the stream of %0d blocks", ar_count, stream_blocks));
        end else begin
          if (axi_araddr !== stream_addr[ar_count]) begin
            fail($sformatf("read %0d address %h, expected %h", ar_count, axi_araddr,
                           stream_addr[ar_count]));
          end
          if (int'(axi_arid) != (ar_count / BLOCKS_PER_SLOT) % RING_SLOTS) begin
            fail($sformatf("read %0d ARID %0d out of order", ar_count, axi_arid));
          end
          if (axi_arcache !== 4'h3 || axi_arprot !== 3'h2) begin
            fail("ARCACHE or ARPROT differ from the settings");
          end
          if (ar_count % BLOCKS_PER_SLOT == 0) begin
            if (credits_expected == 0) begin
              fail("slot issued without a credit");
            end else begin
              credits_expected--;
            end
          end
          read.addr = axi_araddr;
          read.stream_index = int'(ar_count);
          read.beats_left = 8;
          read.ready_at = longint'(cycle + latency_min + urand(latency_max - latency_min + 1));
          if (hold_second && ar_count % 2 == 1) begin
            read.ready_at += 150;
          end
          read.bad_beat = chance(p_error) ? int'(urand(8)) : -1;
          stream_bad[ar_count] = read.bad_beat >= 0;
          pending_reads[axi_arid].push_back(read);
          reads_open++;
        end
        ar_count++;
      end
      axi_arready <= chance(p_arready);

      // R beat accepted. A stray beat, on an ID with no read outstanding, is a fault of
      // the slave that ingest must drop.
      if (axi_rvalid && axi_rready && stray_on_bus) begin
        strays_sent++;
        if (pending_reads[axi_rid].size() != 0) begin
          fail("stray beat sent on an ID with a read outstanding");
        end
      end else if (axi_rvalid && axi_rready) begin
        id = int'(axi_rid);
        read = pending_reads[id][0];
        read.beats_left--;
        if (read.beats_left == 0) begin
          last_beat_at[read.stream_index % 64] = longint'(cycle);
          void'(pending_reads[id].pop_front());
          reads_open--;
          delivered_open++;
        end else begin
          pending_reads[id][0] = read;
        end
      end
      if (axi_rvalid) begin
        rready_busy++;
        if (axi_rready) begin
          rready_high++;
        end
      end

      if (u_ingest.beat_valid && !u_ingest.beat_taken) begin
        strays_dropped++;
      end

      // Next R beat. A beat on the bus stays until it is taken, but a stray beat is shown
      // for one cycle only, on a slot that the walker holds, so that its ID cannot be
      // issued again before the beat reaches ingest.
      if (!axi_rvalid || axi_rready || stray_on_bus) begin
        stray_on_bus = 1'b0;
        candidates.delete();
        for (int slot = 0; slot < RING_SLOTS; slot++) begin
          if (pending_reads[slot].size() > 0 && pending_reads[slot][0].ready_at <= longint'(cycle)) begin
            candidates.push_back(slot);
          end
        end
        if (in_order && candidates.size() > 0) begin
          pick = -1;
          for (int slot = 0; slot < RING_SLOTS; slot++) begin
            if (pending_reads[slot].size() > 0 && (pick < 0
                || pending_reads[slot][0].stream_index < pending_reads[pick][0].stream_index)) begin
              pick = slot;
            end
          end
          if (pending_reads[pick][0].ready_at > longint'(cycle)) begin
            pick = -1;
          end
        end else if (candidates.size() > 0) begin
          pick = candidates[urand(candidates.size())];
        end else begin
          pick = -1;
        end
        stray = -1;
        if ((walker_on && chance(p_stray)) || stray_any) begin
          for (int slot = 0; slot < RING_SLOTS; slot++) begin
            if (pending_reads[slot].size() == 0 && (stray_any || (block_held[slot * BLOCKS_PER_SLOT]
                && block_held[slot * BLOCKS_PER_SLOT + BLOCKS_PER_SLOT - 1]))) begin
              stray = slot;
            end
          end
        end
        if (stray >= 0) begin
          stray_on_bus = 1'b1;
          axi_rvalid <= 1'b1;
          axi_rid <= ID_WIDTH'(stray);
          axi_rdata <= {8{rand64()}};
          axi_rresp <= 2'(urand(4));
        end else if (pick >= 0 && chance(p_rbeat)) begin
          read = pending_reads[pick][0];
          axi_rvalid <= 1'b1;
          axi_rid <= ID_WIDTH'(pick);
          axi_rdata <= beat_pattern(read.addr, 8 - read.beats_left);
          axi_rresp <= (8 - read.beats_left == read.bad_beat) ? (chance(50) ? 2'b10 : 2'b11)
                       : (chance(20) ? 2'b01 : 2'b00);
        end else begin
          axi_rvalid <= 1'b0;
          axi_rdata <= 'x;
        end
      end

      // Ingest to ring: every push must find room and joins its bank's queue
      if (wr_valid) begin
        bank = int'(wr_beat[0]);
        queued_row[bank].push_back(int'(wr_beat[8:1]));
        queued_data[bank].push_back(wr_data);
        if (block_held[wr_beat[8:3]]) begin
          fail($sformatf("write to block %0d, which the walker has not read yet", wr_beat[8:3]));
        end
      end

      // Macro accesses
      for (bank = 0; bank < 2; bank++) begin
        for (int lane = 1; lane < 4; lane++) begin
          if (lane_ce[bank][lane] != mon_ce[bank] || lane_we[bank][lane] != mon_we[bank]
              || (mon_ce[bank] && lane_addr[bank][lane] != mon_addr[bank])) begin
            fail("lanes disagree on a macro access");
          end
        end
        if (mon_ce[bank] && mon_we[bank]) begin
          row = int'(mon_addr[bank]);
          if (queued_row[bank].size() == 0 || queued_row[bank][0] != row) begin
            fail($sformatf("bank %0d wrote row %0d out of queue order", bank, row));
          end else begin
            if (queued_data[bank][0] !== mon_wdata[bank]) begin
              fail($sformatf("bank %0d row %0d written with wrong data", bank, row));
            end
            void'(queued_row[bank].pop_front());
            void'(queued_data[bank].pop_front());
          end
          lap_writes[bank][row / 4]++;
        end
        if (mon_ce[bank] && !mon_we[bank]) begin
          row = int'(mon_addr[bank]);
          foreach (queued_row[bank][entry]) begin
            if (queued_row[bank][entry] == row) begin
              fail($sformatf("bank %0d read row %0d while a write to it is pending", bank, row));
            end
          end
        end
      end
      if (mon_ce[0] && !mon_we[0] && mon_ce[1] && !mon_we[1]) begin
        fail("both banks read in one cycle");
      end

      // Completion safety. The walker may read beat 0 of a block two cycles after the
      // completion of its later half, so by then every beat of the half must have
      // reached the macros. The design is stricter and writes them by the completion.
      while (safety_at.size() > 0 && safety_at[0] <= longint'(cycle)) begin
        block = safety_block.pop_front();
        bank = safety_bank.pop_front();
        void'(safety_at.pop_front());
        foreach (queued_row[bank][entry]) begin
          if (queued_row[bank][entry] / 4 == block) begin
            fail($sformatf("block %0d half %0d reported complete with row %0d unwritten",
                           block, bank, queued_row[bank][entry]));
          end
        end
      end
      for (bank = 0; bank < 2; bank++) begin
        if (complete_valid[bank]) begin
          block = int'(complete_block[bank]);
          if (lap_writes[bank][block] != 4) begin
            fail($sformatf("block %0d half %0d complete after %0d writes", block, bank,
                           lap_writes[bank][block]));
          end
          lap_writes[bank][block] = 0;
          if (half_done[bank][block] || block_done[block]) begin
            fail($sformatf("block %0d half %0d completed twice", block, bank));
          end
          half_done[bank][block] = 1'b1;
          safety_block.push_back(block);
          safety_bank.push_back(bank);
          safety_at.push_back(longint'(cycle + 2));
          if (!complete_valid[1 - bank] && !half_done[1 - bank][block]) begin
            cover_half_first[bank]++;
          end
        end
      end
      if (&complete_valid) begin
        cover_both_halves++;
      end
      for (bank = 0; bank < 2; bank++) begin
        if (complete_valid[bank]) begin
          block = int'(complete_block[bank]);
          if (half_done[0][block] && half_done[1][block] && !block_done[block]) begin
            complete_count++;
            block_done[block] = 1'b1;
            half_done[0][block] = 1'b0;
            half_done[1][block] = 1'b0;
            delivered_open--;
            if (last_beat_at.exists(block)) begin
              complete_lat[int'(longint'(cycle) - last_beat_at[block])]++;
            end
          end
        end
      end

      // Issue report
      if (issue_valid) begin
        if (block_held[issue_block] || block_done[issue_block]) begin
          fail($sformatf("block %0d issued while still in use", issue_block));
        end
      end

      // Release order
      if (rel_valid) begin
        block = int'(rel_count % 64);
        if (rel_count >= stream_blocks) begin
          fail("release beyond the end of the stream");
        end else begin
          if (!block_done[block]) begin
            fail($sformatf("block %0d released before completion", block));
          end
          if (rel_bad !== stream_bad[rel_count]) begin
            fail($sformatf("stream block %0d released with bad %0d", rel_count, rel_bad));
          end
          if (rel_last !== (rel_count == stream_blocks - 1)) begin
            fail($sformatf("stream block %0d released with last %0d", rel_count, rel_last));
          end
          if (last_beat_at.exists(block)) begin
            release_lat[int'(longint'(cycle) - last_beat_at[block])]++;
          end
        end
        block_done[block] = 1'b0;
        block_held[block] = 1'b1;
        rel_count++;
        released <= released + 1;
      end

      // Walker reads and data
      if (rd_valid) begin
        rd_expect_block.push_back(int'(walk_block));
        rd_expect_beat.push_back(int'(walk_rd_beat));
        rd_expect_at.push_back(longint'(cycle + 3));
        if (!walk_reread && walk_beat == 7) begin
          walk_beat <= 0;
          walk_block <= walk_block + 1;
          if (read_late) begin
            blk_read_owed++;
          end
        end else if (!walk_reread) begin
          walk_beat <= walk_beat + 1;
        end
      end
      if (!rd_data_valid && rd_data !== '0) begin
        fail("lane read register not zero without a read");
      end
      if (rd_data_valid) begin
        if (rd_expect_at.size() == 0 || rd_expect_at[0] != longint'(cycle)) begin
          fail("read data at the wrong time");
        end else begin
          if (rd_data !== beat_pattern(stream_addr[rd_expect_block[0]], rd_expect_beat[0])) begin
            fail($sformatf("stream block %0d beat %0d read back wrong", rd_expect_block[0],
                           rd_expect_beat[0]));
          end
          void'(rd_expect_block.pop_front());
          void'(rd_expect_beat.pop_front());
          void'(rd_expect_at.pop_front());
        end
      end else if (rd_expect_at.size() > 0 && rd_expect_at[0] <= longint'(cycle)) begin
        fail("read data missing");
        void'(rd_expect_block.pop_front());
        void'(rd_expect_beat.pop_front());
        void'(rd_expect_at.pop_front());
      end
      walk_want <= chance(p_read);
      walk_reread <= chance(p_reread);

      // Block read and credit return. The walker reports a block either in the cycle of
      // its last read or some cycles later, and the credit follows one cycle after the
      // block read that ends a slot.
      if (credit_return !== credit_due) begin
        fail($sformatf("credit_return %0d, expected %0d", credit_return, credit_due));
      end
      credit_due = 1'b0;
      if (blk_read) begin
        block = int'(blocks_read % 64);
        if (blocks_read >= rel_count) begin
          fail("block read before its release");
        end
        block_held[block] = 1'b0;
        if ((blocks_read % BLOCKS_PER_SLOT == BLOCKS_PER_SLOT - 1)
            || blocks_read == stream_blocks - 1) begin
          credits_expected++;
          credit_due = 1'b1;
        end
        blocks_read++;
      end
      if (credit_return) begin
        credit_count++;
      end
      if (blk_read_late) begin
        blk_read_owed--;
      end
      blk_read_late <= read_late && blk_read_owed > 0 && chance(40);

      // Coverage of the rare paths
      if (push_result_valid && push_result_ok) begin
        push_oks++;
      end
      if (u_issuer.u_extent_queue.accept && u_issuer.fetch) begin
        cover_push_meets_read++;
      end
      for (bank = 0; bank < 2; bank++) begin
        if (u_ring.read[bank] && u_ring.next_valid[bank]) begin
          cover_read_beats_write++;
        end
        if (u_ring.held[bank] && u_ring.queue_count[bank] != 0) begin
          cover_queue_full++;
        end
      end
      if (!axi_rready) begin
        cover_rready_low++;
      end

      // reads_idle against the slave
      if (reads_idle && (axi_arvalid || reads_open > 0 || delivered_open > 0)) begin
        fail($sformatf("reads_idle with reads open (%0d open, %0d delivered, arvalid %0d)",
                       reads_open, delivered_open, axi_arvalid));
      end
    end
  end

  // Stimulus helpers
  // A second extent queue on its own, read as fast as it allows while pushes arrive at
  // random, against a reference FIFO
  logic        alone_push_valid = 1'b0;
  logic [63:0] alone_push_data = '0;
  logic        alone_result_valid;
  logic        alone_result_ok;
  logic [8:0]  alone_free;
  logic        alone_rd_ready;
  logic        alone_rd_request;
  logic        alone_rd_valid;
  logic [63:0] alone_rd_data;
  logic        alone_want = 1'b0;
  logic        alone_stopping = 1'b0;
  logic [63:0] alone_fifo [$];
  logic [63:0] alone_expect [$];
  longint      alone_expect_at [$];
  bit          alone_expect_ok [$];
  int unsigned alone_reads;

  extent_queue u_queue_alone (
    .clk               (clk),
    .rst               (rst),
    .clear             (clear),
    .stopping          (alone_stopping),
    .push_valid        (alone_push_valid),
    .push_data         (alone_push_data),
    .push_result_valid (alone_result_valid),
    .push_result_ok    (alone_result_ok),
    .ext_free          (alone_free),
    .rd_ready          (alone_rd_ready),
    .rd_request        (alone_rd_request),
    .rd_valid          (alone_rd_valid),
    .rd_data           (alone_rd_data)
  );

  assign alone_rd_request = alone_want && alone_rd_ready;

  always @(posedge clk) begin
    if (rst) begin
      alone_fifo.delete();
      alone_expect.delete();
      alone_expect_at.delete();
      alone_expect_ok.delete();
    end else if (clear) begin
      if (alone_result_valid) begin
        void'(alone_expect_ok.pop_front());
      end
      if (alone_push_valid) begin
        alone_expect_ok.push_back(1'b0);
      end
      alone_fifo.delete();
      alone_expect.delete();
      alone_expect_at.delete();
    end else begin
      if (alone_free != 9'(256 - alone_fifo.size())) begin
        fail("lone extent queue: EXT_FREE differs from the reference");
      end
      if (alone_result_valid) begin
        if (alone_expect_ok.size() == 0 || alone_result_ok != alone_expect_ok[0]) begin
          fail("lone extent queue: wrong push result");
        end else begin
          void'(alone_expect_ok.pop_front());
        end
      end
      if (alone_push_valid) begin
        alone_expect_ok.push_back(!alone_stopping && alone_fifo.size() < 256);
        if (!alone_stopping && alone_fifo.size() < 256) begin
          alone_fifo.push_back(alone_push_data);
        end
      end
      if (alone_rd_request) begin
        if (alone_fifo.size() == 0) begin
          fail("lone extent queue: read of an empty queue");
        end else begin
          alone_expect.push_back(alone_fifo.pop_front());
          alone_expect_at.push_back(longint'(cycle + 2));
          alone_reads++;
        end
      end
      if (alone_rd_valid) begin
        if (alone_expect_at.size() == 0 || alone_expect_at[0] != longint'(cycle)) begin
          fail("lone extent queue: read data at the wrong time");
        end else begin
          if (alone_rd_data !== alone_expect[0]) begin
            fail($sformatf("lone extent queue: read %h, expected %h", alone_rd_data, alone_expect[0]));
          end
          void'(alone_expect.pop_front());
          void'(alone_expect_at.pop_front());
        end
      end
      alone_want <= chance(alone_fifo.size() > 200 ? 90 : 30);
      alone_push_valid <= chance(60);
      alone_push_data <= rand64();
      alone_stopping <= chance(3);
    end
  end

  // Stimulus changes at the falling edge, away from the design's sampling edge
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_extent(logic [63:0] word, bit expect_ok);
    push_valid = 1'b1;
    push_data = word;
    step();
    push_valid = 1'b0;
    if (!push_result_valid || push_result_ok != expect_ok) begin
      fail($sformatf("push result %0d/%0d, expected ok %0d", push_result_valid,
                     push_result_ok, expect_ok));
    end
    step();
  endtask

  function automatic logic [63:0] extent_word(logic [30:0] block, int count, int last_m1, bit eos);
    logic [63:0] word;
    word = '0;
    word[30:0] = block;
    word[47:32] = 16'(count - 1);
    word[56:48] = 9'(last_m1);
    word[63] = eos;
    return word;
  endfunction

  task automatic do_clear();
    run = 1'b0;
    stopping = 1'b0;
    clear = 1'b1;
    step();
    clear = 1'b0;
    reset_models();
    step();

    // Stray beats in idle find no block issued
    stray_any = 1'b1;
    step(6);
    stray_any = 1'b0;
    step(4);
    if (strays_sent == 0 || strays_sent != strays_dropped) begin
      fail($sformatf("%0d stray beats in idle, %0d dropped", strays_sent, strays_dropped));
    end
    strays_sent = 0;
    strays_dropped = 0;
    if (ext_free != 9'd256) begin
      fail($sformatf("EXT_FREE %0d after clear", ext_free));
    end
    if (u_issuer.credits != (ID_WIDTH + 1)'(RING_SLOTS)) begin
      fail("credits not whole after clear");
    end
    credits_expected = RING_SLOTS;
  endtask

  // Build a random stream, push part of it, and return the rest for pushing while running
  logic [63:0] extents_to_push [$];
  int          stream_last_m1;

  task automatic make_stream(int blocks, int max_extent);
    int left;
    int count;
    int last_m1;
    logic [30:0] base;
    stream_addr.delete();
    stream_bad.delete();
    extents_to_push.delete();
    left = blocks;
    while (left > 0) begin
      count = 1 + int'(urand(max_extent));
      if (count > left) begin
        count = left;
      end
      base = chance(10) ? 31'h7FFF_FFFE : 31'(rand64());
      last_m1 = int'(urand(512));
      extents_to_push.push_back(extent_word(base, count, last_m1, count == left));
      stream_last_m1 = last_m1;
      for (int block = 0; block < count; block++) begin
        stream_addr.push_back({base + 31'(block), 9'd0});
        stream_bad.push_back(1'b0);
      end
      left -= count;
    end
    extents_to_push.push_back(extent_word(31'h1234, 4, 0, 1'b0));
    stream_blocks = blocks;
  endtask

  // The walker stops while every slot completes and is released. No read may be issued
  // until the walker reads a slot again.
  task automatic walker_pause();
    int issued;
    walker_on = 1'b0;
    step(2000);
    issued = ar_count;
    step(1000);
    if (ar_count != issued || blocks_read + RING_SLOTS * BLOCKS_PER_SLOT < ar_count) begin
      fail($sformatf("reads issued while the walker held every slot (%0d, %0d, %0d read)",
                     issued, ar_count, blocks_read));
    end
    $display("walker pause: %0d reads issued, %0d blocks read, %0d released", ar_count,
             blocks_read, rel_count);
    walker_on = 1'b1;
  endtask

  // One replay. With abort_after > 0 the replay stops after that many reads.
  task automatic replay(string name, int blocks, int max_extent, int abort_after);
    int timeout;
    int pushed;
    make_stream(blocks, max_extent);
    pushed = 0;
    while (extents_to_push.size() > 0 && pushed < 6) begin
      push_extent(extents_to_push.pop_front(), 1'b1);
      pushed++;
    end
    run = 1'b1;
    timeout = 0;
    while (timeout < 400000) begin
      if (extents_to_push.size() > 0 && chance(30)) begin
        push_extent(extents_to_push.pop_front(), 1'b1);
      end else begin
        step();
      end
      timeout++;
      if (pause_at >= 0 && rel_count >= pause_at) begin
        walker_pause();
        pause_at = -1;
      end
      if (abort_after > 0 && ar_count >= abort_after) begin
        break;
      end
      if (abort_after == 0 && blocks_read == stream_blocks && reads_idle) begin
        break;
      end
    end
    if (abort_after == 0) begin
      if (blocks_read != stream_blocks || rel_count != stream_blocks) begin
        fail($sformatf("%s: %0d of %0d blocks read, %0d released", name, blocks_read,
                       stream_blocks, rel_count));
      end
      if (eos_last_m1 !== 9'(stream_last_m1)) begin
        fail($sformatf("%s: eos_last_m1 %0d, expected %0d", name, eos_last_m1, stream_last_m1));
      end
    end
    run = 1'b0;
    stopping = 1'b1;
    walker_on = 1'b0;
    if (abort_after > 0) begin
      push_extent(extent_word(31'h55, 1, 0, 1'b0), 1'b0);
    end
    timeout = 0;
    while (!reads_idle && timeout < 20000) begin
      step();
      timeout++;
    end
    if (!reads_idle) begin
      fail($sformatf("%s: reads_idle never rose after the stop", name));
    end
    step(4);
    if (axi_arvalid || reads_open != 0) begin
      fail($sformatf("%s: reads remain after reads_idle", name));
    end
    if (abort_after == 0 && u_issuer.credits != (ID_WIDTH + 1)'(RING_SLOTS)) begin
      fail($sformatf("%s: %0d credits at the end of the stream", name, u_issuer.credits));
    end
    if (strays_sent != strays_dropped) begin
      fail($sformatf("%s: %0d stray beats sent, %0d dropped", name, strays_sent, strays_dropped));
    end
    $display("%s: %0d stray beats dropped", name, strays_dropped);
    $display("%s: %0d blocks, %0d reads issued, %0d released, %0d read, %0d completions, %0d credits returned, errors so far %0d",
             name, stream_blocks, ar_count, rel_count, blocks_read, complete_count,
             credit_count, errors);
    do_clear();
    walker_on = 1'b1;
  endtask

  // Reset in the middle of a replay. The AXI slave shares the reset, so its reads are
  // lost with it, and the units must come out of reset as after a clear.
  task automatic reset_in_traffic(int blocks);
    int timeout;
    make_stream(blocks, 4);
    while (extents_to_push.size() > 0) begin
      push_extent(extents_to_push.pop_front(), 1'b1);
    end
    run = 1'b1;
    timeout = 0;
    while (rel_count < 20 && timeout < 20000) begin
      step();
      timeout++;
    end
    if (rel_count < 20) begin
      fail("reset in traffic: the replay did not start");
    end
    step(int'(urand(8)));
    rst = 1'b1;
    run = 1'b0;
    step();
    if (axi_arvalid || axi_rready) begin
      fail("ARVALID or RREADY high in reset");
    end
    step(2);
    rst = 1'b0;
    reset_models();
    step();
    if (ext_free != 9'd256 || u_issuer.credits != (ID_WIDTH + 1)'(RING_SLOTS) || !reads_idle) begin
      fail("units not clear after reset");
    end
    credits_expected = RING_SLOTS;
    $display("reset in traffic: done, errors so far %0d", errors);
  endtask

  initial begin
    longint unsigned seed;
    int blocks;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 600;
    end
    rng_state = rng_state ^ (seed * 64'h9E37_79B9_7F4A_7C15);
    $display("tb_front: RING_SLOTS %0d seed %0d", RING_SLOTS, seed);
    reset_models();
    stream_blocks = 0;
    step(5);
    rst = 1'b0;
    step(2);
    do_clear();

    // Extent queue: 256 pushes fit, the next one is dropped, clear empties it
    push_oks = 0;
    for (int entry = 0; entry < 256; entry++) begin
      push_valid = 1'b1;
      push_data = 64'(entry);
      step();
      push_valid = 1'b0;
      step(int'(urand(2)));
    end
    step(2);
    if (push_oks != 256) begin
      fail($sformatf("%0d of 256 pushes taken", push_oks));
    end
    if (ext_free != 9'd0) begin
      fail($sformatf("EXT_FREE %0d with 256 entries", ext_free));
    end
    push_extent(64'hFFFF, 1'b0);
    do_clear();

    // Replays
    p_error = 5;
    p_stray = 3;
    replay("reorder", blocks, 6, 0);

    p_arready = 60;
    p_rbeat = 70;
    p_read = 40;
    read_late = 1'b1;
    latency_max = 200;
    pause_at = blocks / 6;
    replay("slow walker", blocks / 2, 3, 0);

    p_arready = 100;
    p_rbeat = 100;
    p_read = 100;
    read_late = 1'b0;
    latency_max = 30;
    rready_high = 0;
    rready_busy = 0;
    replay("full rate", blocks, 12, 0);
    $display("full rate: axi_rready high in %0d of %0d busy cycles", rready_high, rready_busy);

    // Extra reads of bank 0 rows put reads to one bank in consecutive cycles, which the
    // walker's own order never does
    p_reread = 50;
    rready_high = 0;
    rready_busy = 0;
    replay("bank 0 rereads", blocks / 2, 12, 0);
    $display("bank 0 rereads: axi_rready high in %0d of %0d busy cycles", rready_high, rready_busy);
    p_reread = 0;

    replay("abort", blocks, 4, blocks / 3);
    replay("after abort", blocks / 4 + 1, 5, 0);

    // Second read of each slot late, and beats right behind their AR
    hold_second = 1'b1;
    latency_min = 0;
    p_read = 70;
    replay("second read late", blocks / 2 + 1, 3, 0);
    hold_second = 1'b0;
    latency_min = 2;
    p_read = 100;

    reset_in_traffic(blocks / 4);
    replay("after reset", blocks / 4, 5, 0);

    // In order, one block at a time, walker waiting: the latency table's case
    in_order = 1'b1;
    p_error = 0;
    p_stray = 0;
    latency_min = 30;
    latency_max = 30;
    complete_lat.delete();
    release_lat.delete();
    replay("in order", 64, 64, 0);
    foreach (complete_lat[lat]) begin
      $display("in order: last beat to complete_valid %0d cycles, %0d blocks", lat, complete_lat[lat]);
    end
    foreach (release_lat[lat]) begin
      $display("in order: last beat to rel_valid %0d cycles, %0d blocks", lat, release_lat[lat]);
    end
    if (!release_lat.exists(4)) begin
      fail("no block released 4 cycles after its last beat");
    end
    foreach (release_lat[lat]) begin
      if (lat < 4) begin
        fail($sformatf("block released %0d cycles after its last beat", lat));
      end
    end

    $display("lone extent queue: %0d reads checked", alone_reads);
    $display("cover: push meets read %0d, read beats write %0d, first half bank 0/1 %0d/%0d, both halves at once %0d, queue beyond write register %0d, rready low %0d",
             cover_push_meets_read, cover_read_beats_write,
             cover_half_first[0], cover_half_first[1], cover_both_halves, cover_queue_full,
             cover_rready_low);
    if (errors == 0) begin
      $display("PASS tb_front RING_SLOTS %0d seed %0d", RING_SLOTS, seed);
    end else begin
      $display("FAIL tb_front RING_SLOTS %0d seed %0d: %0d errors", RING_SLOTS, seed, errors);
    end
    $finish;
  end

endmodule
