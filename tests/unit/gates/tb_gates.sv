// Clock gate testbench for the ring, the walker's beat queue and the pacer's queues
`timescale 1ns/10ps

module tb_gates;

  localparam int LANES        = 4;
  localparam int WAIT_ENTRIES = 3;
  localparam int BEAT_QUEUE   = 6;
  localparam int WORD_QUEUE   = 5;
  localparam int BODY_DEPTH   = 8;
  localparam int DELTA_DEPTH  = BODY_DEPTH + 2;
  localparam int SEG          = 169;

  // Gate numbering, one kind after another
  localparam int RING_WORD    = 0;
  localparam int RING_ENTRY   = RING_WORD + LANES * 2;
  localparam int WALKER_ENTRY = RING_ENTRY + LANES * 2 * WAIT_ENTRIES;
  localparam int PACER_WORD   = WALKER_ENTRY + BEAT_QUEUE;
  localparam int PACER_BODY   = PACER_WORD + WORD_QUEUE;
  localparam int GATES        = PACER_BODY + BODY_DEPTH;
  localparam int KINDS        = 5;

  // Settings
  int     seed;
  int     cycles;
  bit     scan;
  int     fail_count;
  longint cycle;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_enable;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ring
  logic            wr_valid;
  logic [8:0]      wr_beat;
  logic            wr_bad;
  logic [511:0]    wr_data;
  logic            wr_ready;
  logic [1:0]      close_valid;
  logic [1:0][5:0] close_block;
  logic            close_bad;
  logic            ring_rd_valid;
  logic [8:0]      ring_rd_beat;
  logic [511:0]    ring_rd_data;
  logic            ring_rd_data_valid;

  ring u_ring (
    .clk           (clk),
    .test_enable   (test_enable),
    .rst           (rst),
    .clear         (1'b0),
    .wr_valid      (wr_valid),
    .wr_beat       (wr_beat),
    .wr_bad        (wr_bad),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .close_valid   (close_valid),
    .close_block   (close_block),
    .close_bad     (close_bad),
    .rd_valid      (ring_rd_valid),
    .rd_beat       (ring_rd_beat),
    .rd_data       (ring_rd_data),
    .rd_data_valid (ring_rd_data_valid)
  );

  // Walker read side
  logic         rel_valid;
  logic         walk_rd_valid;
  logic [8:0]   walk_rd_beat;
  logic [511:0] walk_rd_data;
  logic         walk_rd_data_valid;
  logic         blk_read;
  logic         win_shift;
  logic [511:0] win0;
  logic [511:0] win1;
  logic [511:0] win2;
  logic [2:0]   win_count;
  logic         beat_arriving;
  logic [16:0]  rel_end;
  logic         eos_known;
  logic [16:0]  eos_end;
  logic         bad_known;
  logic [16:0]  bad_pos;

  walker_read u_read (
    .clk           (clk),
    .test_enable   (test_enable),
    .rst           (rst),
    .clear         (1'b0),
    .run           (1'b1),
    .rel_valid     (rel_valid),
    .rel_bad       (1'b0),
    .rel_last      (1'b0),
    .eos_last_m1   (9'd0),
    .rd_valid      (walk_rd_valid),
    .rd_beat       (walk_rd_beat),
    .rd_data       (walk_rd_data),
    .rd_data_valid (walk_rd_data_valid),
    .blk_read      (blk_read),
    .win_shift     (win_shift),
    .win0          (win0),
    .win1          (win1),
    .win2          (win2),
    .win_count     (win_count),
    .beat_arriving (beat_arriving),
    .rel_end       (rel_end),
    .eos_known     (eos_known),
    .eos_end       (eos_end),
    .bad_known     (bad_known),
    .bad_pos       (bad_pos)
  );

  // Pacer and MAC stage
  logic [15:0]  pace_scale;
  logic [15:0]  pace_slack;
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
  logic         pacer_test_enable;

`ifdef GATES_FAULT_PACER_OPEN
  assign pacer_test_enable = 1'b1;
`else
  assign pacer_test_enable = test_enable;
`endif

  pacer u_pacer (
    .clk            (clk),
    .test_enable    (pacer_test_enable),
    .rst            (rst),
    .clear          (1'b0),
    .stopping       (1'b0),
    .abort          (1'b0),
    .pace_scale     (pace_scale),
    .pace_slack     (pace_slack),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_seg_valid (word_seg_valid),
    .word_sop       (word_sop),
    .word_eop       (word_eop),
    .word_empty     (word_empty),
    .word_error     (word_error),
    .word_taken     (word_taken),
    .ts_push        (ts_push),
    .ts_value       (ts_value),
    .walk_done      (1'b0),
    .walk_busy      (1'b1),
    .out_ready      (out_ready),
    .sop_sent       (sop_sent),
    .pace_valid     (pace_valid),
    .pace_data      (pace_data),
    .pace_seg_valid (pace_seg_valid),
    .pace_sop       (pace_sop),
    .pace_eop       (pace_eop),
    .pace_empty     (pace_empty),
    .pace_error     (pace_error),
    .pace_done      (pace_done),
    .pace_busy      (pace_busy),
    .late_pkt       (late_pkt)
  );

  mac_out u_mac (
    .clk              (clk),
    .rst              (rst),
    .clear            (1'b0),
    .pace_valid       (pace_valid),
    .pace_data        (pace_data),
    .pace_seg_valid   (pace_seg_valid),
    .pace_sop         (pace_sop),
    .pace_eop         (pace_eop),
    .pace_empty       (pace_empty),
    .pace_error       (pace_error),
    .pace_done        (pace_done),
    .pace_busy        (pace_busy),
    .out_ready        (out_ready),
    .sop_sent         (sop_sent),
    .mac_tx_valid     (mac_tx_valid),
    .mac_tx_ready     (mac_tx_ready),
    .mac_tx_data      (mac_tx_data),
    .mac_tx_seg_valid (mac_tx_seg_valid),
    .mac_tx_sop       (mac_tx_sop),
    .mac_tx_eop       (mac_tx_eop),
    .mac_tx_empty     (mac_tx_empty),
    .mac_tx_error     (mac_tx_error),
    .pkt_sent         (pkt_sent),
    .stream_done      (stream_done),
    .packet_open      (packet_open)
  );

  // Observed gated clocks and registers, read only
  logic [GATES-1:0]  gated;
  logic [127:0]      ring_word_q [LANES][2];
  logic [127:0]      ring_entry_q [LANES][2][WAIT_ENTRIES];
  logic [511:0]      walker_entry_q [BEAT_QUEUE];
  logic [2*SEG-1:0]  pacer_word_q [WORD_QUEUE];
  logic [47:0]       pacer_body_q [BODY_DEPTH];
  logic [47:0]       pacer_head_q;
  logic [47:0]       pacer_second_q;
  logic              pacer_parked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ring_lane
    for (genvar bank = 0; bank < 2; bank++) begin : g_ring_bank
      assign gated[RING_WORD + lane * 2 + bank] = u_ring.g_lane[lane].u_lane.g_bank[bank].u_word_gate.gated_clk;
      assign ring_word_q[lane][bank] = u_ring.g_lane[lane].u_lane.wr_word[bank];

      for (genvar entry = 0; entry < WAIT_ENTRIES; entry++) begin : g_ring_entry
        assign gated[RING_ENTRY + (lane * 2 + bank) * WAIT_ENTRIES + entry] =
          u_ring.g_lane[lane].u_lane.g_bank[bank].g_entry[entry].u_entry_gate.gated_clk;
        assign ring_entry_q[lane][bank][entry] = u_ring.g_lane[lane].u_lane.queue_word[bank][entry];
      end
    end
  end

  for (genvar entry = 0; entry < BEAT_QUEUE; entry++) begin : g_walker_entry
    assign gated[WALKER_ENTRY + entry] = u_read.g_queue[entry].u_entry_gate.gated_clk;
    assign walker_entry_q[entry] = u_read.queue[entry];
  end

  for (genvar entry = 0; entry < WORD_QUEUE; entry++) begin : g_pacer_word
    assign gated[PACER_WORD + entry] = u_pacer.g_queue[entry].u_entry_gate.gated_clk;
    assign pacer_word_q[entry] = u_pacer.queue[entry];
  end

  for (genvar entry = 0; entry < BODY_DEPTH; entry++) begin : g_pacer_body
    assign gated[PACER_BODY + entry] = u_pacer.g_body[entry].u_entry_gate.gated_clk;
    assign pacer_body_q[entry] = u_pacer.ds_body[entry];
  end

  assign pacer_head_q   = u_pacer.ds_head;
  assign pacer_second_q = u_pacer.ds_second;
  assign pacer_parked   = u_pacer.parked;

  // Rising edges of each gated clock since the last falling edge of clk
  int rises [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_rise
    always @(posedge gated[gate]) begin
      rises[gate] = rises[gate] + 1;
    end
  end

  function automatic int kind_of(int gate);
    if (gate < RING_ENTRY) return 0;
    if (gate < WALKER_ENTRY) return 1;
    if (gate < PACER_WORD) return 2;
    if (gate < PACER_BODY) return 3;
    return 4;
  endfunction

  string kind_name [KINDS] = '{"ring write register", "ring waiting entry", "walker beat queue entry",
                               "pacer word queue entry", "pacer delta body entry"};

  // The run ends at the twentieth failure, so that a broken design reaches the verdict
  // before a unit's own assertion stops the simulation.
  task automatic fail(string what);
    fail_count++;
    $display("GATES FAIL: cycle %0d: %s", cycle, what);
    if (fail_count == 20) begin
      report();
      $finish;
    end
  endtask

  // Random stimulus
  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  // Ring traffic
  // A short idle spell, then writes with no reads so that no write waits, then reads that
  // take one bank at a time so that its writes wait.
  localparam int RING_ROWS  = 12;
  localparam longint IDLE_END     = 40;
  localparam longint STRAIGHT_END = 400;

  bit     written [2][256];
  int     hot_bank;

  always @(posedge clk) begin
    if (rst) begin
      wr_valid      <= 1'b0;
      ring_rd_valid <= 1'b0;
      hot_bank      <= 0;
    end else begin
      int bank;
      int row;
      bit reading;

      if (cycle % 40 == 0) begin
        hot_bank <= $urandom_range(1);
      end

      // Reads only to rows already written, never in the straight spell
      reading = 1'b0;
      if (cycle >= STRAIGHT_END && chance(70)) begin
        bank = chance(80) ? hot_bank : 1 - hot_bank;
        row = $urandom_range(RING_ROWS - 1);
        if (written[bank][row]) begin
          reading = 1'b1;
          ring_rd_beat <= {8'(row), 1'(bank)};
        end
      end
      ring_rd_valid <= reading;

      if (cycle >= IDLE_END && wr_ready && chance(cycle < STRAIGHT_END ? 50 : 85)) begin
        wr_valid <= 1'b1;
        wr_beat  <= {8'($urandom_range(RING_ROWS - 1)), 1'($urandom_range(1))};
        wr_bad   <= chance(5);
        wr_data  <= random_beat();
      end else begin
        wr_valid <= 1'b0;
        wr_beat  <= 9'($urandom);
        wr_data  <= random_beat();
      end
    end
  end

  // Walker traffic
  // Blocks are released a few at a time, every read is answered three cycles later, and
  // the window moves on whenever it holds a beat and the dice say so.
  localparam longint WALKER_START = 60;

  int   walker_released;
  int   walker_reads;
  int   walker_occupancy;
  logic walker_pipe [2];
  logic [511:0] walker_data_pipe [2];

  always @(posedge clk) begin
    if (rst) begin
      rel_valid          <= 1'b0;
      win_shift          <= 1'b0;
      walk_rd_data_valid <= 1'b0;
      walker_pipe[0]     <= 1'b0;
      walker_pipe[1]     <= 1'b0;
      walker_released    <= 0;
      walker_reads       <= 0;
      walker_occupancy   <= 0;
    end else begin
      int occupancy;
      logic [511:0] data;

      data = random_beat();
      walker_pipe[0]      <= walk_rd_valid;
      walker_data_pipe[0] <= data;
      walker_pipe[1]      <= walker_pipe[0];
      walker_data_pipe[1] <= walker_data_pipe[0];
      walk_rd_data_valid  <= walker_pipe[1];
      walk_rd_data        <= walker_pipe[1] ? walker_data_pipe[1] : random_beat();
      if (walk_rd_valid) begin
        walker_reads <= walker_reads + 1;
      end

      if (cycle >= WALKER_START && !rel_valid && walker_released * 8 < walker_reads + 32 && chance(20)) begin
        rel_valid       <= 1'b1;
        walker_released <= walker_released + 1;
      end else begin
        rel_valid <= 1'b0;
      end

      occupancy = walker_occupancy + int'(walk_rd_data_valid) - int'(win_shift);
      walker_occupancy <= occupancy;
      win_shift <= (occupancy > 0) && chance(cycle % 200 < 100 ? 35 : 80);
    end
  end

  // Pacer traffic
  // Packets of two to six segments are packed into words, a timestamp is pushed for each
  // packet no more than six packets ahead of the gate, and the MAC is not always ready.
  localparam longint PACER_START = 80;

  typedef struct packed {
    logic [159:0] data;
    logic         valid;
    logic         sop;
    logic         eop;
    logic [4:0]   empty;
    logic         error;
  } segment_t;

  segment_t pacer_segments [$];
  segment_t pacer_expected [$];
  int       pacer_credits;
  int       pacer_fired;
  longint   ts_next;
  int       ts_pushes;

  function automatic segment_t make_segment(bit sop, bit eop);
    segment_t value;
    value.data  = {$urandom, $urandom, $urandom, $urandom, $urandom};
    value.valid = 1'b1;
    value.sop   = sop;
    value.eop   = eop;
    value.empty = eop ? 5'($urandom_range(19)) : 5'd0;
    value.error = eop && chance(5);
    return value;
  endfunction

  task automatic add_packet();
    int length;
    length = $urandom_range(6, 2);
    for (int k = 0; k < length; k++) begin
      segment_t value;
      value = make_segment(k == 0, k == length - 1);
      pacer_segments.push_back(value);
      pacer_expected.push_back(value);
    end
    if (chance(20)) begin
      pacer_segments.push_back('0);
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      word_valid    <= 1'b0;
      ts_push       <= 1'b0;
      mac_tx_ready  <= 1'b0;
      pacer_credits <= WORD_QUEUE;
      pacer_fired   <= 0;
    end else begin
      int credits;

      credits = pacer_credits + int'(word_taken);
      if (out_ready && pace_valid && |(pace_sop & pace_seg_valid)) begin
        pacer_fired <= pacer_fired + 1;
      end

      if (cycle >= PACER_START && credits > 0 && chance(80)) begin
        segment_t seg [2];
        while (pacer_segments.size() < 2) begin
          add_packet();
        end
        seg[0] = pacer_segments.pop_front();
        seg[1] = pacer_segments.pop_front();
        word_valid     <= 1'b1;
        word_data      <= {seg[1].data, seg[0].data};
        word_seg_valid <= {seg[1].valid, seg[0].valid};
        word_sop       <= {seg[1].sop, seg[0].sop};
        word_eop       <= {seg[1].eop, seg[0].eop};
        word_empty     <= {seg[1].empty, seg[0].empty};
        word_error     <= {seg[1].error, seg[0].error};
        credits--;
      end else begin
        word_valid <= 1'b0;
        word_data  <= {10{$urandom}};
      end
      pacer_credits <= credits;

      if (cycle >= PACER_START && ts_pushes < pacer_fired + 6 && chance(50)) begin
        ts_push  <= 1'b1;
        ts_value <= chance(10) ? ts_next - longint'($urandom_range(30)) : ts_next;
        ts_next  <= ts_next + longint'($urandom_range(12));
      end else begin
        ts_push <= 1'b0;
      end

      mac_tx_ready <= chance(85);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ts_pushes <= 0;
    end else if (ts_push) begin
      ts_pushes <= ts_pushes + 1;
    end
  end

  // Segments at the MAC port, in order
  // With test_enable high the word queue entries reload every cycle and no longer hold
  // the words given, so in the scan run the port is checked against the segments that the
  // reference model sees the pacer read back.
  int       mac_segments;
  segment_t read_expected [$];

  always @(posedge clk) begin
    if (!rst && mac_tx_valid && mac_tx_ready) begin
      for (int k = 0; k < 2; k++) begin
        if (mac_tx_seg_valid[k]) begin
          segment_t seen;
          segment_t want;
          seen.data  = mac_tx_data[160*k +: 160];
          seen.valid = 1'b1;
          seen.sop   = mac_tx_sop[k];
          seen.eop   = mac_tx_eop[k];
          seen.empty = mac_tx_empty[5*k +: 5];
          seen.error = mac_tx_error[k];
          if ((scan ? read_expected.size() : pacer_expected.size()) == 0) begin
            fail("segment at the MAC port with none expected");
          end else begin
            want = scan ? read_expected.pop_front() : pacer_expected.pop_front();
            if (seen !== want) begin
              fail($sformatf("MAC segment %0d differs from the one sent", mac_segments));
            end
          end
          mac_segments++;
        end
      end
    end
  end

  // Reference model
  // It runs at the falling edge of clk on the port values of the cycle before, by which
  // time the gated edges and register loads of that cycle's enables have happened. The
  // pacer's word queue also needs the consume of the cycle before, which word_taken shows
  // a cycle late.

  typedef struct {
    logic [8:0]   beat;
    logic [511:0] data;
  } ring_write_t;

  // Ring, per bank
  bit           ring_full [2];
  ring_write_t  ring_register [2];
  ring_write_t  ring_waiting [2][$];
  int           ring_tail [2];
  logic [511:0] ring_memory [2][256];
  logic [511:0] ring_read_expected [$];
  logic [127:0] ring_word_ref [LANES][2];
  bit           ring_word_known [2];
  logic [127:0] ring_entry_ref [LANES][2][WAIT_ENTRIES];
  bit           ring_entry_known [2][WAIT_ENTRIES];
  int           ring_reads_checked;
  int           ring_waits;

  // Walker beat queue
  logic [511:0] walker_fifo [$];
  logic [511:0] walker_ref [BEAT_QUEUE];
  bit           walker_known [BEAT_QUEUE];
  int           walker_shifts;

  // Pacer word and delta queues
  longint           pacer_arrived;
  longint           pacer_consumed;
  int               pacer_wr;
  logic [2*SEG-1:0] pacer_word_ref [WORD_QUEUE];
  bit               pacer_word_known [WORD_QUEUE];
  int               delta_count;
  int               delta_owed;
  logic [47:0]      head_ref;
  logic [47:0]      second_ref;
  int               body_rd;
  int               body_wr;
  int               second_pushes;
  int               body_pushes;
  logic [47:0]      body_ref [BODY_DEPTH];
  bit               body_known [BODY_DEPTH];
  bit               parked_pass;
  int               parked_passes;
  bit               delta_pipe [3];
  logic [47:0]      scaled_pipe [3];
  logic [63:0]      ts_last;

  // Port values of the cycle before
  bit               p_rst = 1'b1;
  logic             p_wr_valid;
  logic [8:0]       p_wr_beat;
  logic [511:0]     p_wr_data;
  logic             p_ring_rd_valid;
  logic [8:0]       p_ring_rd_beat;
  logic             p_push;
  logic [511:0]     p_walk_data;
  logic             p_shift;
  logic [511:0]     p_win [3];
  logic             p_word_valid;
  logic [2*SEG-1:0] p_arriving;
  logic [2*SEG-1:0] pp_arriving;
  logic             p_out_ready;

  // Edge counts
  longint seen_edges [KINDS];
  longint want_edges [KINDS];
  longint gate_edges [GATES];
  longint edge_mismatches;
  longint quiet_edges;
  longint straight_entry_edges;
  longint straight_word_edges;
  int     settle;

  function automatic logic [SEG-1:0] pack_segment(logic [159:0] data, logic valid, logic sop,
                                                  logic eop, logic [4:0] empty, logic error);
    return {error, empty, eop, sop, valid, data};
  endfunction

  function automatic segment_t unpack_segment(logic [SEG-1:0] bits);
    segment_t value;
    value.data  = bits[159:0];
    value.valid = bits[160];
    value.sop   = bits[161];
    value.eop   = bits[162];
    value.empty = bits[167:163];
    value.error = bits[168];
    return value;
  endfunction

  // Saturated timestamp delta times the scale
  function automatic logic [47:0] scale_delta(logic [63:0] value, logic [63:0] last, logic [15:0] scale);
    logic [31:0] delta;
    if (value < last) begin
      delta = 32'd0;
    end else if (value - last > 64'h0000_0000_ffff_ffff) begin
      delta = 32'hffff_ffff;
    end else begin
      delta = 32'(value - last);
    end
    return 48'(delta) * 48'(scale);
  endfunction

  always @(negedge clk) begin
    bit enable [GATES];

    foreach (enable[gate]) begin
      enable[gate] = 1'b0;
    end

    if (rst) begin
      settle = 0;
    end else if (settle < 3) begin
      settle++;
    end

    if (!p_rst) begin
      // Ring banks
      for (int bank = 0; bank < 2; bank++) begin
        bit push;
        bit read;
        bit waiting;
        bit pending;
        bit issue;
        ring_write_t next;
        ring_write_t incoming;

        push = p_wr_valid && p_wr_beat[0] == 1'(bank);
        read = p_ring_rd_valid && p_ring_rd_beat[0] == 1'(bank);
        waiting = ring_waiting[bank].size() != 0;
        incoming.beat = p_wr_beat;
        incoming.data = p_wr_data;
        pending = ring_full[bank] || waiting || push;
        issue = pending && !read;
        next = ring_full[bank] ? ring_register[bank] : waiting ? ring_waiting[bank][0] : incoming;

        if (read) begin
          ring_read_expected.push_back(ring_memory[bank][p_ring_rd_beat[8:1]]);
        end
        if (issue) begin
          ring_memory[bank][next.beat[8:1]] = next.data;
          written[bank][next.beat[8:1]] = 1'b1;
        end

        // The write register takes the bank's next write when none is held
        if (!ring_full[bank] && (waiting || push)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            enable[RING_WORD + lane * 2 + bank] = 1'b1;
            ring_word_ref[lane][bank] = next.data[128*lane +: 128];
          end
          ring_word_known[bank] = 1'b1;
          ring_register[bank] = next;
          if (waiting) begin
            void'(ring_waiting[bank].pop_front());
          end
        end

        // A beat that finds a write held or waiting joins the waiting entries
        if (push && (ring_full[bank] || waiting)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            enable[RING_ENTRY + (lane * 2 + bank) * WAIT_ENTRIES + ring_tail[bank]] = 1'b1;
            ring_entry_ref[lane][bank][ring_tail[bank]] = incoming.data[128*lane +: 128];
          end
          ring_entry_known[bank][ring_tail[bank]] = 1'b1;
          ring_waiting[bank].push_back(incoming);
          ring_tail[bank] = (ring_tail[bank] + 1) % WAIT_ENTRIES;
          ring_waits++;
          if (ring_waiting[bank].size() > WAIT_ENTRIES) begin
            fail($sformatf("bank %0d has more than %0d waiting writes", bank, WAIT_ENTRIES));
          end
        end

        ring_full[bank] = pending && !issue;
      end

      // Walker beat queue
      begin
        int count;
        int landing;
        logic [511:0] old_ref [BEAT_QUEUE];
        bit known_before [BEAT_QUEUE];

        count = walker_fifo.size();
        if (!scan) begin
          for (int k = 0; k < 3; k++) begin
            if (k < count && p_win[k] !== walker_fifo[k]) begin
              fail($sformatf("walker window %0d holds the wrong beat", k));
            end
          end
        end
        if (p_shift) begin
          void'(walker_fifo.pop_front());
          walker_shifts++;
        end
        if (p_push) begin
          walker_fifo.push_back(p_walk_data);
        end

        old_ref = walker_ref;
        known_before = walker_known;
        landing = count - int'(p_shift);
        for (int entry = 0; entry < BEAT_QUEUE; entry++) begin
          bit moves;
          bit lands;
          moves = p_shift && entry < BEAT_QUEUE - 1;
          lands = p_push && entry == landing;
          enable[WALKER_ENTRY + entry] = moves || lands;
          if (lands) begin
            walker_ref[entry] = p_walk_data;
            walker_known[entry] = 1'b1;
          end else if (moves) begin
            walker_ref[entry] = old_ref[entry + 1];
            walker_known[entry] = known_before[entry + 1];
          end
        end
      end

      // Pacer word queue
      begin
        bit consume;
        bit empty;
        consume = word_taken;
        empty = pacer_arrived == pacer_consumed;

        // With every gate open each entry reloads every cycle, so a word that has waited is
        // read back as the one the walker port showed in the cycle before.
        if (scan && consume) begin
          logic [2*SEG-1:0] read_word;
          read_word = empty ? p_arriving : pp_arriving;
          for (int k = 0; k < 2; k++) begin
            if (read_word[SEG*k + 160]) begin
              read_expected.push_back(unpack_segment(read_word[SEG*k +: SEG]));
            end
          end
        end

        if (p_word_valid) begin
          enable[PACER_WORD + pacer_wr] = 1'b1;
          pacer_word_ref[pacer_wr] = p_arriving;
          pacer_word_known[pacer_wr] = 1'b1;
          if (!(consume && empty)) begin
            pacer_wr = (pacer_wr + 1) % WORD_QUEUE;
          end
        end
        pacer_arrived += longint'(p_word_valid);
        pacer_consumed += longint'(consume);
        if (pacer_arrived - pacer_consumed > WORD_QUEUE) begin
          fail("more words waiting than the walker has credits");
        end
      end

      // Pacer delta queue
      // The oldest delta sits in the head register, the next one in the second register
      // and the rest in the body ring. A packet passed by the gate pops the head, and the
      // scaled delta lands in the first place left free after that pop.
      begin
        bit arrive;
        bit fire;
        bit pop;
        bit direct;
        bit push;
        int place;

        // A parked word passes by raising pace_valid in its own cycle, and any other packet
        // shows its first word one cycle after its gate. The port alone cannot tell the two
        // apart, so the pacer's parked flag is read as well.
        arrive = delta_pipe[2];
        fire = parked_pass || (p_out_ready && pace_valid && !pacer_parked && |(pace_sop & pace_seg_valid));
        pop = fire && delta_count != 0;
        direct = fire && delta_count == 0 && arrive && delta_owed == 0;
        push = arrive && delta_owed == 0 && !direct;

        if (pop) begin
          head_ref = second_ref;
          if (delta_count > 2) begin
            second_ref = body_ref[body_rd];
            body_rd = (body_rd + 1) % BODY_DEPTH;
          end
        end

        place = delta_count - int'(pop);
        if (push) begin
          if (place == 0) begin
            head_ref = scaled_pipe[2];
          end else if (place == 1) begin
            second_ref = scaled_pipe[2];
            second_pushes++;
          end else begin
            enable[PACER_BODY + body_wr] = 1'b1;
            body_ref[body_wr] = scaled_pipe[2];
            body_known[body_wr] = 1'b1;
            body_wr = (body_wr + 1) % BODY_DEPTH;
            body_pushes++;
          end
        end
        delta_count = place + int'(push);
        if (delta_count > DELTA_DEPTH) begin
          fail($sformatf("%0d deltas waiting, more than the queue holds", delta_count));
        end

        // A gate that finds no delta waiting takes the one arriving, or else leaves a debt
        // that the next arrival pays by being dropped
        delta_owed += int'(fire && !pop && !direct) - int'(arrive && delta_owed != 0);

        parked_pass = pacer_parked && pace_valid;
        parked_passes += int'(parked_pass);
      end
    end

    // Gated edges against the reference
    for (int gate = 0; gate < GATES; gate++) begin
      int want;
      int kind;
      want = scan ? 1 : int'(enable[gate]);
      kind = kind_of(gate);
      if (settle >= 3 && !p_rst) begin
        if (rises[gate] != want) begin
          edge_mismatches++;
          fail($sformatf("%s gate %0d rose %0d times, the reference gives %0d",
                         kind_name[kind], gate - gate_base(kind), rises[gate], want));
        end
        seen_edges[kind] += rises[gate];
        want_edges[kind] += want;
        gate_edges[gate] += rises[gate];
        if (cycle < IDLE_END) begin
          quiet_edges += rises[gate];
        end else if (cycle < STRAIGHT_END) begin
          if (kind == 1) straight_entry_edges += rises[gate];
          if (kind == 0) straight_word_edges += rises[gate];
        end
      end
      rises[gate] = 0;
    end

    // Gated registers against the reference
    if (!scan && !p_rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (ring_word_known[bank] && ring_word_q[lane][bank] !== ring_word_ref[lane][bank]) begin
            fail($sformatf("ring write register of lane %0d bank %0d", lane, bank));
          end
          for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
            if (ring_entry_known[bank][entry] && ring_entry_q[lane][bank][entry] !== ring_entry_ref[lane][bank][entry]) begin
              fail($sformatf("ring waiting entry %0d of lane %0d bank %0d", entry, lane, bank));
            end
          end
        end
      end
      for (int entry = 0; entry < BEAT_QUEUE; entry++) begin
        if (walker_known[entry] && walker_entry_q[entry] !== walker_ref[entry]) begin
          fail($sformatf("walker beat queue entry %0d", entry));
        end
      end
      for (int entry = 0; entry < WORD_QUEUE; entry++) begin
        if (pacer_word_known[entry] && pacer_word_q[entry] !== pacer_word_ref[entry]) begin
          fail($sformatf("pacer word queue entry %0d", entry));
        end
      end
      for (int entry = 0; entry < BODY_DEPTH; entry++) begin
        if (body_known[entry] && pacer_body_q[entry] !== body_ref[entry]) begin
          fail($sformatf("pacer delta body entry %0d", entry));
        end
      end
      if (delta_count > 0 && pacer_head_q !== head_ref) begin
        fail("pacer delta head");
      end
      if (delta_count > 1 && pacer_second_q !== second_ref) begin
        fail("pacer second delta");
      end
    end

    // Ring read data, three cycles after the request
    if (!rst && ring_rd_data_valid) begin
      if (ring_read_expected.size() == 0) begin
        fail("ring read data with no read outstanding");
      end else begin
        logic [511:0] want;
        want = ring_read_expected.pop_front();
        if (!scan && ring_rd_data !== want) begin
          fail("ring read returned the wrong data");
        end
        ring_reads_checked++;
      end
    end

    // Port values of this cycle for the next step
    delta_pipe[2] = delta_pipe[1];
    scaled_pipe[2] = scaled_pipe[1];
    delta_pipe[1] = delta_pipe[0];
    scaled_pipe[1] = scaled_pipe[0];
    delta_pipe[0] = !rst && ts_push;
    if (!rst && ts_push) begin
      scaled_pipe[0] = scale_delta(ts_value, ts_last, pace_scale);
      ts_last = ts_value;
    end
    p_rst           = rst;
    p_wr_valid      = wr_valid;
    p_wr_beat       = wr_beat;
    p_wr_data       = wr_data;
    p_ring_rd_valid = ring_rd_valid;
    p_ring_rd_beat  = ring_rd_beat;
    p_push          = walk_rd_data_valid;
    p_walk_data     = walk_rd_data;
    p_shift         = win_shift;
    p_win[0]        = win0;
    p_win[1]        = win1;
    p_win[2]        = win2;
    p_word_valid    = word_valid;
    pp_arriving     = p_arriving;
    p_arriving      = {pack_segment(word_data[319:160], word_seg_valid[1], word_sop[1], word_eop[1], word_empty[9:5], word_error[1]),
                       pack_segment(word_data[159:0], word_seg_valid[0], word_sop[0], word_eop[0], word_empty[4:0], word_error[0])};
    p_out_ready     = out_ready;
  end

  function automatic int gate_base(int kind);
    case (kind)
      0: return RING_WORD;
      1: return RING_ENTRY;
      2: return WALKER_ENTRY;
      3: return PACER_WORD;
      default: return PACER_BODY;
    endcase
  endfunction

  // With test_enable high every gated clock must equal clk, high and low
  always @(clk) begin
    #1;
    if (scan && !rst && gated !== {GATES{clk}}) begin
      fail($sformatf("gated clocks %0h do not follow clk (%b)", gated, clk));
    end
  end

  // Summary and verdict
  task automatic report();
    $display("seed %0d, %0d cycles, test_enable %0d, pace_scale %h", seed, cycles, scan, pace_scale);
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("GATES EDGES %-24s seen %6d  reference %6d", kind_name[kind], seen_edges[kind], want_edges[kind]);
    end
    $display("quiet spell edges %0d, waiting entry edges with no write waiting %0d, write register edges then %0d",
             quiet_edges, straight_entry_edges, straight_word_edges);
    $display("writes that waited %0d, ring reads checked %0d, window moves %0d, MAC segments checked %0d",
             ring_waits, ring_reads_checked, walker_shifts, mac_segments);
    $display("deltas into the second register %0d, into the body %0d, parked packets passed %0d",
             second_pushes, body_pushes, parked_passes);
    if (fail_count == 0) begin
      $display("GATES PASS");
    end else begin
      $display("GATES FAIL: %0d failures, %0d edge mismatches", fail_count, edge_mismatches);
    end
  endtask

  // Run
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    if (!$value$plusargs("scan=%d", scan)) scan = 1'b0;
    void'($urandom(seed));

    test_enable = scan;

    // With every gate open the queues reload each cycle, so the units' own assertions
    // no longer hold. Only the gated clocks are checked then.
    if (scan) begin
      $assertoff;
    end
    pace_scale  = 16'h0800 << $urandom_range(3);
    pace_slack  = 16'($urandom_range(8));
    ts_next     = 64'd1000;
    cycle       = 0;

    repeat (6) @(posedge clk);
    rst <= 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);

    // Every gate must have opened, and the quiet spells must have stayed quiet
    if (!scan) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_edges[gate] == 0) begin
          fail($sformatf("%s gate %0d never opened", kind_name[kind_of(gate)], gate - gate_base(kind_of(gate))));
        end
      end
      if (quiet_edges != 0) begin
        fail($sformatf("%0d gated edges while no unit had work", quiet_edges));
      end
      if (straight_entry_edges != 0) begin
        fail($sformatf("%0d waiting entry edges while no write waited", straight_entry_edges));
      end
      if (straight_word_edges == 0 || ring_waits == 0 || walker_shifts == 0 || body_pushes == 0
          || second_pushes == 0 || parked_passes == 0 || ring_reads_checked == 0 || mac_segments == 0) begin
        fail("the traffic did not exercise every queue");
      end
    end

    report();
    $finish;
  end

endmodule
