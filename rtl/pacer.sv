// Pacer: holds each packet's first segment until its release time.
// Words from the walker wait in a small queue. A word whose second segment starts a
// packet that is not yet due leaves with that segment idle, and the held segment then
// leads the next word, so the stream runs one segment out of phase until a word with an
// idle second segment brings it back. Each timestamp delta is scaled as its header
// passes the checks, and release times come from those and from the departures that the
// MAC stage reports. A first word that must wait for such a report waits in the output
// word, not yet valid, so that it can follow the report one cycle sooner.
module pacer #(
  parameter int QUEUE_DEPTH = 5,
  parameter int DELTA_DEPTH = 10
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         clear,
  input  logic         stopping,
  input  logic         abort,
  input  logic [15:0]  pace_scale,
  input  logic [15:0]  pace_slack,

  input  logic         word_valid,
  input  logic [319:0] word_data,
  input  logic [1:0]   word_seg_valid,
  input  logic [1:0]   word_sop,
  input  logic [1:0]   word_eop,
  input  logic [9:0]   word_empty,
  input  logic [1:0]   word_error,
  output logic         word_taken,
  input  logic         ts_push,
  input  logic [63:0]  ts_value,
  input  logic         walk_done,
  input  logic         walk_busy,

  input  logic         out_ready,
  input  logic         sop_sent,
  output logic         pace_valid,
  output logic [319:0] pace_data,
  output logic [1:0]   pace_seg_valid,
  output logic [1:0]   pace_sop,
  output logic [1:0]   pace_eop,
  output logic [9:0]   pace_empty,
  output logic [1:0]   pace_error,
  output logic         pace_done,
  output logic         pace_busy,
  output logic         late_pkt
);

  localparam int SEG = 169;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int BODY_DEPTH = DELTA_DEPTH - 2;
  localparam int BODY_BITS  = $clog2(BODY_DEPTH);

  // Segment layout: data 159:0, valid 160, sop 161, eop 162, empty 167:163, error 168
  function automatic logic [SEG-1:0] pack_seg(input logic [159:0] data, input logic valid,
                                              input logic sop, input logic eop,
                                              input logic [4:0] empty, input logic error);
    pack_seg = {error, empty, eop, sop, valid, data};
  endfunction

  // Word queue
  // It holds as many words as the walker has credits. The arriving word is written
  // whether or not the gate takes it at once, so that the wide write enable does not wait
  // for the gate. Only the pointers follow the gate.
  logic [2*SEG-1:0]      queue [QUEUE_DEPTH];
  logic [QUEUE_BITS:0]   queue_count;
  logic [QUEUE_BITS-1:0] queue_rd;
  logic [QUEUE_BITS-1:0] queue_wr;
  logic [2*SEG-1:0]      in_word;
  logic                  in_valid;
  logic                  consume;
  logic                  queue_empty;

  assign queue_empty = (queue_count == '0);

  logic [2*SEG-1:0] arriving;
  assign arriving = {pack_seg(word_data[319:160], word_seg_valid[1], word_sop[1], word_eop[1], word_empty[9:5], word_error[1]),
                     pack_seg(word_data[159:0],   word_seg_valid[0], word_sop[0], word_eop[0], word_empty[4:0], word_error[0])};

  assign in_word  = queue_empty ? arriving : queue[queue_rd];
  assign in_valid = queue_empty ? word_valid : 1'b1;

  logic push;
  logic pop;
  assign pop  = consume && !queue_empty;
  assign push = word_valid && !(consume && queue_empty);

  function automatic logic [QUEUE_BITS-1:0] queue_next(input logic [QUEUE_BITS-1:0] index);
    queue_next = (index == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queue_count <= '0;
      queue_rd    <= '0;
      queue_wr    <= '0;
      word_taken  <= 1'b0;
    end else begin
      queue_count <= queue_count + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(pop);
      if (push) begin
        queue_wr <= queue_next(queue_wr);
      end
      if (pop) begin
        queue_rd <= queue_next(queue_rd);
      end
      word_taken <= consume;
    end
  end

  // The entries' registers sit in their generate blocks, because an array written on
  // several clocks would otherwise read as a memory.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic             entry_clock;
    logic [2*SEG-1:0] word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (word_valid && queue_wr == QUEUE_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= arriving;
    end

    assign queue[entry] = word;
  end

  logic [SEG-1:0] in_seg0;
  logic [SEG-1:0] in_seg1;
  assign in_seg0 = in_word[SEG-1:0];
  assign in_seg1 = in_word[2*SEG-1:SEG];

  // Clocks
  // clock_now is the cycle count. clock_sent runs one behind it and clock_gate two ahead,
  // because a transfer is reported one cycle after it happens and a word passed by the
  // gate reaches the port two cycles later.
  logic [47:0] clock_sent;
  logic [47:0] clock_now;
  logic [47:0] clock_gate;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      clock_sent <= '1;
      clock_now  <= '0;
      clock_gate <= 48'd2;
    end else begin
      clock_sent <= clock_sent + 48'd1;
      clock_now  <= clock_now + 48'd1;
      clock_gate <= clock_gate + 48'd1;
    end
  end

  // Settings, registered here beside their use
  logic [15:0] scale_q;
  logic        pacing_off;
  logic [16:0] slack_1;
  logic [16:0] slack_2;

  always_ff @(posedge clk) begin
    scale_q    <= pace_scale;
    pacing_off <= (pace_scale == 16'd0);
    slack_1 <= {1'b0, pace_slack} + 17'd1;
    slack_2 <= {1'b0, pace_slack} + 17'd2;
  end

  // Scaled delta, two stages behind the header check
  // The delta is taken against the last timestamp that was passed on. The product is
  // built from four four-bit slices of the scale, which are summed on the way into the
  // delta queue.
  logic        delta_valid;
  logic [31:0] delta;
  logic [63:0] ts_last;
  logic [32:0] ts_last_high_next;
  logic        part_valid;
  logic [35:0] part [4];
  logic [47:0] scaled;
  logic [1:0]  ts_count;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      delta_valid       <= 1'b0;
      part_valid        <= 1'b0;
      ts_last           <= '0;
      ts_last_high_next <= 33'd1;
    end else begin
      delta_valid <= ts_push;
      part_valid  <= delta_valid;
      if (ts_push) begin
        ts_last           <= ts_value;
        ts_last_high_next <= {1'b0, ts_value[63:32]} + 33'd1;
      end
    end
  end

  // Saturation
  // The timestamp arrives from the far side of the walker, so we avoid a 64-bit
  // subtraction. The high halves are compared while the low halves are subtracted, and the
  // low borrow only picks between outcomes already known. ts_last_high_next (the last high
  // half plus one) covers a borrow that brings a high difference of one down to zero.
  logic [32:0] low_diff;
  logic        high_less;
  logic        high_equal;
  logic        high_next;
  logic        delta_negative;
  logic        delta_over;

  assign low_diff       = {1'b0, ts_value[31:0]} - {1'b0, ts_last[31:0]};
  assign high_less      = (ts_value[63:32] < ts_last[63:32]);
  assign high_equal     = (ts_value[63:32] == ts_last[63:32]);
  assign high_next      = ({1'b0, ts_value[63:32]} == ts_last_high_next);
  assign delta_negative = high_less || (high_equal && low_diff[32]);
  assign delta_over     = !high_less && !high_equal && !(high_next && low_diff[32]);

  always_ff @(posedge clk) begin
    if (delta_negative) begin
      delta <= 32'd0;
    end else if (delta_over) begin
      delta <= 32'hffff_ffff;
    end else begin
      delta <= low_diff[31:0];
    end
    for (int k = 0; k < 4; k++) begin
      part[k] <= delta * scale_q[k * 4 +: 4];
    end
  end

  assign scaled = {12'd0, part[0]} + {8'd0, part[1], 4'd0} + {4'd0, part[2], 8'd0} + {part[3], 12'd0};

  // Timestamps taken and not yet scaled, for the bound on the delta queue
  assign ts_count = {1'b0, delta_valid} + {1'b0, part_valid};

  // Delta queue
  // The head and the delta behind it sit in their own registers, so the release sums
  // start from flops. A gate that finds no delta waiting drops the one leaving the last
  // stage, or else leaves a debt paid by dropping the next one, so each packet keeps its
  // own.
  logic [47:0]          ds_head;
  logic [47:0]          ds_second;
  logic [47:0]          ds_body [BODY_DEPTH];
  logic [3:0]           ds_count;
  logic [BODY_BITS-1:0] ds_rd;
  logic [BODY_BITS-1:0] ds_wr;
  logic [3:0]           ds_owed;
  logic                 ds_head_valid;
  logic                 ds_body_empty;
  logic                 ds_pop;
  logic                 ds_push;
  logic                 ds_short;
  logic                 ds_direct;
  logic                 ds_to_head;
  logic                 ds_to_second;
  logic                 ds_to_body;
  logic                 ds_from_second;
  logic                 ds_from_body;
  logic                 ds_one_left;
  logic                 gate_fire;
  logic                 abort_now;

  function automatic logic [BODY_BITS-1:0] body_next(input logic [BODY_BITS-1:0] index);
    body_next = (index == BODY_BITS'(BODY_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign abort_now     = abort && stopping;
  assign ds_head_valid = (ds_count != 4'd0);
  assign ds_body_empty  = (ds_count <= 4'd2);
  assign ds_one_left    = ds_pop ? (ds_count == 4'd2) : (ds_count == 4'd1);
  assign ds_pop         = gate_fire && ds_head_valid;
  assign ds_short       = gate_fire && !ds_head_valid;
  assign ds_direct      = ds_short && part_valid && (ds_owed == 4'd0);
  assign ds_push        = part_valid && (ds_owed == 4'd0) && !ds_direct;
  assign ds_to_head     = ds_push && (!ds_head_valid || (ds_pop && (ds_count == 4'd1)));
  assign ds_to_second   = ds_push && ds_one_left;
  assign ds_to_body     = ds_push && !ds_to_head && !ds_to_second;
  assign ds_from_second = ds_pop && (ds_count >= 4'd2);
  assign ds_from_body   = ds_pop && !ds_body_empty;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      ds_count <= '0;
      ds_rd    <= '0;
      ds_wr    <= '0;
      ds_owed  <= '0;
    end else begin
      ds_count <= ds_count + {3'd0, ds_push} - {3'd0, ds_pop};
      if (ds_to_body) begin
        ds_wr <= body_next(ds_wr);
      end
      if (ds_from_body) begin
        ds_rd <= body_next(ds_rd);
      end
      ds_owed <= ds_owed + {3'd0, ds_short && !ds_direct} - {3'd0, part_valid && (ds_owed != 4'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (ds_to_head) begin
      ds_head <= scaled;
    end else if (ds_from_second) begin
      ds_head <= ds_second;
    end
    if (ds_to_second) begin
      ds_second <= scaled;
    end else if (ds_from_body) begin
      ds_second <= ds_body[ds_rd];
    end
  end

  for (genvar entry = 0; entry < BODY_DEPTH; entry++) begin : g_body
    logic        entry_clock;
    logic [47:0] entry_delta;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ds_to_body && ds_wr == BODY_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_delta <= scaled;
    end

    assign ds_body[entry] = entry_delta;
  end

  // Release times
  // Times carry 14 fraction bits. A packet sent with pacing off, or the first of a
  // replay, is its own base: its release time is taken as its departure. release_last
  // holds the release time of the newest packet passed by the gate, on the assumption
  // that the packets still waiting ahead of it leave in time. A packet with a non-zero
  // delta may pass while one packet is still waiting, because the words between their
  // first words keep it off the port until the base it would get from a late departure.
  logic        ds_zero;
  logic [61:0] release_last;
  logic [61:0] release_next;
  logic        release_ready;
  logic        release_due;
  logic [61:0] late_next;
  logic [61:0] late_prev;
  logic        late_ready;
  logic        after_step;
  logic [47:0] step_deadline;
  logic        first;
  logic        self_base;
  logic        due_on;
  logic        due_late;
  logic        due_after_step;
  logic        gate_due;
  logic        release_due_parked;
  logic        parked;
  logic [61:0] second_sum;
  logic        second_due;
  logic        second_due_parked;
  logic        second_ready;

  // Both due tests are settled a cycle ahead. release_ready and late_ready mean that the
  // operands did not change since then, and a late base is the departure reported three
  // cycles behind clock_gate, so that case is due when the delta is at most three cycles.
  // In the cycle after such a departure with no packet passed, the base is one cycle
  // further back and late_prev holds the sum, so the limit is four cycles. A parked word
  // reaches the port one cycle before clock_gate, so each of its limits is one less.
  logic [61:0] release_sum;
  assign release_sum    = release_last + {14'd0, ds_head};
  assign ds_zero        = (ds_head == 48'd0);
  assign self_base      = first || pacing_off || abort_now;
  assign due_on         = (release_ready && (parked ? release_due_parked : release_due))
                        || (second_ready && (parked ? second_due_parked : second_due));
  assign due_late       = late_ready && (ds_head[47:14] <= (parked ? 34'd2 : 34'd3));
  assign due_after_step = after_step && (ds_head[47:14] <= (parked ? 34'd3 : 34'd4));

  // Room behind the newest packet
  // Words leave the port in order, at most one a cycle, so a packet passed now leaves at
  // least words_since cycles after the newest one, whenever that one leaves.
  logic [1:0] words_since;
  logic       room_ahead;

  assign room_ahead = (ds_head[47:16] == 32'd0) && (ds_head[15:14] <= words_since);

  // Packets passed by the gate and not yet sent, oldest in entry 0
  // A packet waits in the output word, the MAC stage's skid word, the word on the port or
  // the word taken in the cycle before. The skid word is owed only after a cycle with no
  // transfer, and the gate is shut while it is, so three entries are enough. The proof is
  // in tests/formal/pacer. A zero-delta packet passed behind a waiting one inherits its
  // base. A packet passed early behind a single waiting one always lands in entry 1 and
  // keeps both of its release times there: the one in pend_release for a departure in
  // time ahead of it, and early_delta for a late one.
  logic        pend_self     [3];
  logic        pend_inherit  [3];
  logic [61:0] pend_release  [3];
  logic [47:0] pend_deadline [3];
  logic [2:0]  pend_count;
  logic [2:0]  pend_slot;
  logic        fired_normal;
  logic        fired_parked;
  logic        late;
  logic        step;
  logic [61:0] base_now;
  logic        direct;
  logic        handover;
  logic        resolve;
  logic        settle;
  logic        early_window;
  logic        early_fire;
  logic        early_waiting;
  logic        early_fresh;
  logic [15:0] early_delta;
  logic [16:0] early_offset;
  logic [47:0] early_late;
  logic [47:0] settled_deadline;
  logic        settled_late;
  logic [47:0] deadline_copy;
  logic        inherit_fire;
  logic        step_write;
  logic [61:0] step_release;
  logic [61:0] fire_release;
  logic [47:0] normal_deadline;

  logic        deadline_passed;

  assign late     = sop_sent && !pend_self[0] && deadline_passed;
  assign step     = pend_self[0] || late;
  assign base_now = step ? {clock_sent, 14'd0} : pend_release[0];
  assign direct   = sop_sent && (pend_count == 3'd1) && (step ? late_ready : release_ready);
  assign resolve  = sop_sent && (pend_count >= 3'd2) && pend_inherit[1];
  assign settle   = sop_sent && early_waiting;

  // A zero delta gated in the cycle that reports the departure of the only packet ahead
  // takes that departure's base at once. It has no predecessor left to resolve it later,
  // and release_next may still hold the sum of the head before it was loaded.
  assign handover = sop_sent && (pend_count == 3'd1) && !direct;

  // Early pass: exactly one packet stays waiting after this cycle, and its release time is
  // final unless it leaves late.
  assign early_window = (pend_slot == 3'd1) && !(sop_sent && step);
  assign early_fire   = gate_fire && !self_base && early_window && !ds_zero;
  assign inherit_fire = gate_fire && !self_base && (pend_count != 3'd0) && !direct && !handover && !early_fire;

  always_comb begin
    if (self_base) begin
      gate_due = 1'b1;
    end else if (!ds_head_valid) begin
      gate_due = 1'b0;
    end else if (pend_count == 3'd0) begin
      gate_due = due_on || due_after_step;
    end else if (direct) begin
      gate_due = step ? due_late : due_on;
    end else if (early_window) begin
      gate_due = ds_zero || (due_on && room_ahead);
    end else begin
      gate_due = ds_zero;
    end
  end

  always_comb begin
    if (self_base) begin
      fire_release = {clock_gate, 14'd0};
    end else if (direct && step) begin
      fire_release = late_next;
    end else if (handover) begin
      fire_release = base_now;
    end else if (after_step) begin
      fire_release = late_prev;
    end else begin
      fire_release = release_next;
    end
  end

  // Late departure ahead of waiting packets
  // The next packet's base becomes the departure plus its own delta (zero when it
  // inherits). Both sums for an early packet are formed a cycle ahead: late_next holds it
  // when the packet passed in the cycle before, and early_late otherwise. Its deadline
  // follows from the departure, its delta's whole cycles and the slack in force when it
  // passed (early_offset), and is written a cycle later from settled_deadline.
  assign step_write    = sop_sent && step && ((pend_count == 3'd1) || pend_inherit[1] || early_waiting);
  assign deadline_copy = settled_late ? settled_deadline : pend_deadline[0];

  always_comb begin
    if (!early_waiting) begin
      step_release = {clock_sent, 14'd0};
    end else if (early_fresh) begin
      step_release = late_next;
    end else begin
      step_release = {early_late, early_delta[13:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pend_count    <= '0;
      fired_normal  <= 1'b0;
      fired_parked  <= 1'b0;
      late_pkt      <= 1'b0;
      first         <= 1'b1;
      early_waiting <= 1'b0;
      early_fresh   <= 1'b0;
      settled_late  <= 1'b0;
    end else begin
      pend_count <= pend_count + {2'd0, gate_fire} - {2'd0, sop_sent};
      if (gate_fire) begin
        first <= 1'b0;
      end
      fired_normal <= gate_fire && !self_base && ((pend_count == 3'd0) || direct || early_fire);
      fired_parked <= gate_fire && !self_base && ((pend_count == 3'd0) || direct || early_fire) && parked;
      late_pkt     <= late;
      if (early_fire) begin
        early_waiting <= 1'b1;
      end else if (sop_sent) begin
        early_waiting <= 1'b0;
      end
      early_fresh  <= early_fire;
      settled_late <= settle && step;
    end
  end

  always_ff @(posedge clk) begin
    if (early_fire) begin
      early_delta  <= ds_head[15:0];
      early_offset <= {1'b0, pace_slack} + {15'd0, ds_head[15:14]} + 17'd1;
    end
    early_late       <= clock_now + {46'd0, early_delta[15:14]};
    settled_deadline <= clock_sent + {31'd0, early_offset};
  end

  // Entry updates
  // A departure moves every entry down by one. A packet passed in the same cycle goes
  // after the last entry that stays. The packet passed one cycle before with a known base
  // is the newest entry, and its release time still sits in release_last, so its deadline
  // is formed from there. If a late departure ahead of it moves it in that cycle, the
  // deadline from settled_deadline replaces this one a cycle later, before it can leave.
  assign pend_slot       = pend_count - {2'd0, sop_sent};
  assign normal_deadline = release_last[61:14] + {31'd0, slack_1};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (gate_fire && (pend_slot == 3'(i))) begin
        pend_self[i]    <= self_base;
        pend_inherit[i] <= inherit_fire;
        pend_release[i] <= fire_release;
        if (!self_base && handover) begin
          pend_deadline[i] <= step ? step_deadline : deadline_copy;
        end
      end else if (sop_sent && (i < 2)) begin
        pend_self[i]     <= pend_self[(i + 1) % 3];
        pend_inherit[i]  <= pend_inherit[(i + 1) % 3];
        pend_release[i]  <= pend_release[(i + 1) % 3];
        pend_deadline[i] <= pend_deadline[(i + 1) % 3];
        if (resolve && (i == 0)) begin
          pend_inherit[i]  <= 1'b0;
          pend_release[i]  <= base_now;
          pend_deadline[i] <= step ? step_deadline : deadline_copy;
        end
        if (settle && step && (i == 0)) begin
          pend_release[i] <= step_release;
        end
      end else if (settled_late && (i == 0)) begin
        pend_deadline[i] <= settled_deadline;
      end
      if (fired_normal && (pend_slot == 3'(i + 1))) begin
        pend_deadline[i] <= normal_deadline;
      end
    end
  end

  // Deadline test of entry 0, a cycle ahead
  // clock_now is the next cycle's clock_sent, so entry 0's next deadline is compared with
  // it now and the departure meets a flop instead of a 48-bit compare. A resolve or a
  // settle gives entry 0 a new deadline that can be needed in the next cycle. After a
  // late departure that deadline is the departure plus early_offset (or the slack plus
  // one for a zero delta), so a departure one cycle later is late only when that offset
  // is one, and one two cycles later only when it is at most two. The second form also
  // serves a zero-delta packet that copies this deadline while it is still on its way to
  // entry 0. Every other new deadline there belongs to a self-based packet or to one gated
  // too recently to leave, so the test catches up from passed_own in time. A parked word
  // can leave in the cycle after its gate, while its deadline is still being written, so
  // in that cycle the test takes the deadline as it is formed.
  logic passed_own;
  logic passed_step;
  logic passed_second;
  logic passed_fresh;

  assign passed_own    = (clock_now >= pend_deadline[0]);
  assign passed_step   = (clock_now >= step_deadline);
  assign passed_second = (clock_now >= pend_deadline[1]);
  assign passed_fresh  = (clock_now >= normal_deadline);

  always_ff @(posedge clk) begin
    if (step && resolve) begin
      deadline_passed <= passed_step;
    end else if (step && settle) begin
      deadline_passed <= (early_offset <= 17'd1);
    end else if (fired_parked && (settle || (pend_count == 3'd1))) begin
      deadline_passed <= passed_fresh;
    end else if (settle) begin
      deadline_passed <= passed_second;
    end else if (settled_late) begin
      deadline_passed <= (early_offset <= 17'd2);
    end else begin
      deadline_passed <= passed_own;
    end
  end

  // A departure in time leaves release_last as it is, and a late one moves it with the
  // base. Where a self-based packet is the newest, the value moved is the one of the
  // packet before it, which only matters to early passes that the room bound holds back
  // anyway, and that packet's own departure sets it right.
  always_ff @(posedge clk) begin
    if (gate_fire && !inherit_fire) begin
      release_last <= fire_release;
    end else if (step_write) begin
      release_last <= step_release;
    end

    release_next       <= gate_fire ? second_sum : release_sum;
    release_due        <= (release_sum[61:14] <= clock_gate + 48'd1);
    release_due_parked <= (release_sum[61:14] <= clock_gate);
    late_next          <= {clock_now, 14'd0} + {14'd0, ds_head};
    late_prev          <= late_next;
    step_deadline      <= clock_sent + {31'd0, slack_2};
  end

  // Release sum behind the head
  // The packet behind one just passed finds release_ready low, so its sum and due tests
  // are formed a cycle ahead from release_next and ds_second, and release_next takes that
  // sum when the gate passes the head. They hold when the head passes with release_next
  // as its release time, or inherits it, and ds_second holds the next delta. A run of
  // packets passed in consecutive cycles keeps them going.
  assign second_sum = release_next + {14'd0, ds_second};

  always_ff @(posedge clk) begin
    second_due        <= (second_sum[61:14] <= clock_gate + 48'd1);
    second_due_parked <= (second_sum[61:14] <= clock_gate);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      second_ready <= 1'b0;
    end else begin
      second_ready <= gate_fire && (release_ready || second_ready) && ds_from_second && !self_base
                   && !(direct && step) && !handover && !after_step && !(inherit_fire && step_write);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      release_ready <= 1'b0;
      late_ready    <= 1'b0;
      after_step    <= 1'b0;
    end else begin
      release_ready <= ds_head_valid && !ds_pop && !gate_fire && !step_write;
      late_ready    <= ds_head_valid && !ds_pop;
      after_step    <= sop_sent && step && (pend_count == 3'd1) && !gate_fire && late_ready;
    end
  end

  // Gate and segment phase
  // A first word that is not due while packets wait for their departure reports is
  // parked in the output word with its valid low. The gate then tests it against the port
  // cycle one ahead of clock_gate, and passing it only raises pace_valid. In the cycle a
  // parked word passes, the next word may only be parked, because the gate takes one
  // packet a cycle. A parked word that does not pass is loaded again as it stands.
  logic           phase;
  logic [SEG-1:0] held;
  logic           p_load;
  logic           p_valid_next;
  logic [SEG-1:0] p_seg0;
  logic [SEG-1:0] p_seg1;
  logic [SEG-1:0] held_next;
  logic           phase_next;
  logic           out_valid;
  logic           park_next;
  logic           hold_parked;
  logic           pass;
  logic           park;
  logic [SEG-1:0] out_seg0;
  logic [SEG-1:0] out_seg1;

  assign out_seg0 = pack_seg(pace_data[159:0], pace_seg_valid[0], pace_sop[0], pace_eop[0], pace_empty[4:0], pace_error[0]);
  assign out_seg1 = pack_seg(pace_data[319:160], pace_seg_valid[1], pace_sop[1], pace_eop[1], pace_empty[9:5], pace_error[1]);

  logic in_sop0;
  logic in_sop1;
  logic held_sop;
  logic held_eop;
  assign in_sop0  = in_seg0[160] && in_seg0[161];
  assign in_sop1  = in_seg1[160] && in_seg1[161];
  assign held_sop = held[161];
  assign held_eop = held[162];

  always_comb begin
    consume      = 1'b0;
    gate_fire    = 1'b0;
    p_valid_next = 1'b0;
    p_seg0       = '0;
    p_seg1       = '0;
    held_next    = held;
    phase_next   = phase;
    park_next    = 1'b0;
    hold_parked  = 1'b0;
    pass         = gate_due && !parked;
    park         = parked || (!gate_due && (pend_count != 3'd0));

    if (out_ready) begin
      if (parked) begin
        gate_fire   = gate_due;
        hold_parked = !gate_due;
      end

      if (hold_parked) begin
        park_next = 1'b1;
        p_seg0    = out_seg0;
        p_seg1    = out_seg1;
      end else if (!phase) begin
        if (in_valid) begin
          if (in_sop0) begin
            if (pass || park) begin
              consume      = 1'b1;
              gate_fire    = gate_fire || pass;
              p_valid_next = pass;
              park_next    = !pass;
              p_seg0       = in_seg0;
              p_seg1       = in_seg1;
            end
          end else if (in_sop1) begin
            consume      = 1'b1;
            p_valid_next = 1'b1;
            p_seg0       = in_seg0;
            if (pass) begin
              gate_fire = 1'b1;
              p_seg1    = in_seg1;
            end else begin
              held_next  = in_seg1;
              phase_next = 1'b1;
            end
          end else begin
            consume      = 1'b1;
            p_valid_next = 1'b1;
            p_seg0       = in_seg0;
            p_seg1       = in_seg1;
          end
        end
      end else begin
        if (!held_sop || pass || park) begin
          if (held_eop) begin
            gate_fire    = gate_fire || (held_sop && pass);
            p_valid_next = !held_sop || pass;
            park_next    = held_sop && !pass;
            p_seg0       = held;
            phase_next   = 1'b0;
          end else if (in_valid) begin
            gate_fire    = gate_fire || (held_sop && pass);
            consume      = 1'b1;
            p_valid_next = !held_sop || pass;
            park_next    = held_sop && !pass;
            p_seg0       = held;
            p_seg1       = in_seg0;
            if (in_seg1[160]) begin
              held_next  = in_seg1;
            end else begin
              phase_next = 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      phase <= 1'b0;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    held <= held_next;
  end

  // Output word
  assign p_load     = out_ready;
  assign pace_valid = out_valid || (parked && gate_fire);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      out_valid <= 1'b0;
      parked    <= 1'b0;
    end else if (p_load) begin
      out_valid <= p_valid_next;
      parked    <= park_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pace_data      <= '0;
      pace_seg_valid <= '0;
      pace_sop       <= '0;
      pace_eop       <= '0;
      pace_empty     <= '0;
      pace_error     <= '0;
    end else if (p_load) begin
      pace_data      <= {p_seg1[159:0], p_seg0[159:0]};
      pace_seg_valid <= {p_seg1[160], p_seg0[160]};
      pace_sop       <= {p_seg1[161], p_seg0[161]};
      pace_eop       <= {p_seg1[162], p_seg0[162]};
      pace_empty     <= {p_seg1[167:163], p_seg0[167:163]};
      pace_error     <= {p_seg1[168], p_seg0[168]};
    end
  end

  // Words passed since the newest packet's first word, that word included
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      words_since <= '0;
    end else if (gate_fire) begin
      words_since <= (parked && p_valid_next) ? 2'd2 : 2'd1;
    end else if (p_load && p_valid_next && (words_since != 2'd3)) begin
      words_since <= words_since + 2'd1;
    end
  end

  assign pace_done = walk_done && queue_empty && !phase && !out_valid && !parked;
  assign pace_busy = walk_busy || !queue_empty || phase || out_valid || parked;

  // The walker's credits bound the words in flight, and the records between the header
  // checks and the gate bound the deltas.
  a_word_room: assert property (@(posedge clk) disable iff (rst)
    !(word_valid && (queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH))));

  a_delta_room: assert property (@(posedge clk) disable iff (rst)
    !(ds_push && (ds_count == 4'(DELTA_DEPTH))));

  a_delta_bound: assert property (@(posedge clk) disable iff (rst)
    ({1'b0, ds_count} + {3'd0, ts_count} <= 5'(DELTA_DEPTH) + {1'b0, ds_owed}));

  // A packet is reported sent at least two cycles after its gate, so the newest entry
  // never leaves in the cycle that sets its deadline.
  a_newest_stays: assert property (@(posedge clk) disable iff (rst)
    !(fired_normal && sop_sent && (pend_count == 3'd1)));

  a_high_next: assert property (@(posedge clk) disable iff (rst)
    (ts_last_high_next == {1'b0, ts_last[63:32]} + 33'd1));

  // The oldest packet passed by the gate always has its own release time.
  logic        oldest_inherits;
  logic        oldest_self;
  logic [47:0] oldest_deadline;
  assign oldest_inherits = pend_inherit[0];
  assign oldest_self     = pend_self[0];
  assign oldest_deadline = deadline_copy;

  a_oldest_resolved: assert property (@(posedge clk) disable iff (rst)
    !((pend_count != 3'd0) && oldest_inherits));

  a_deadline_ahead: assert property (@(posedge clk) disable iff (rst)
    !sop_sent || oldest_self || (deadline_passed == (clock_sent >= oldest_deadline)));

  // Behind the oldest entry every packet is self-based or still waits for its base.
  logic [1:0] later_plain;
  always_comb begin
    for (int i = 1; i < 3; i++) begin
      later_plain[i - 1] = (3'(i) < pend_count) && !pend_self[i] && !pend_inherit[i] && !((i == 1) && early_waiting);
    end
  end

  a_later_inherit: assert property (@(posedge clk) disable iff (rst)
    (later_plain == 2'b00));

  a_early_second: assert property (@(posedge clk) disable iff (rst)
    !(early_waiting && (pend_count < 3'd2)));

  a_after_step: assert property (@(posedge clk) disable iff (rst)
    !(after_step && (release_ready || (pend_count != 3'd0))));

  // A departure in time leaves the newest release time where it was.
  a_newest_kept: assert property (@(posedge clk) disable iff (rst)
    !(sop_sent && !step && ((pend_count == 3'd1) || ((pend_count == 3'd2) && pend_inherit[1])))
    || (release_last == pend_release[0]));

endmodule
