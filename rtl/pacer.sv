// Pacer: holds each packet's first segment until its release time.
// Words from the walker wait in a small queue. A word whose second segment starts a
// packet that is not yet due leaves with that segment idle, and the held segment then
// leads the next word, so the stream runs one segment out of phase until a word with an
// idle second segment brings it back. Each timestamp delta is scaled as its header
// passes the checks, and release times come from those and from the departures that the
// MAC stage reports.
module pacer #(
  parameter int QUEUE_DEPTH = 5,
  parameter int DELTA_DEPTH = 9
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
  localparam int BODY_DEPTH = DELTA_DEPTH - 1;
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

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (word_valid && queue_wr == QUEUE_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      queue[entry] <= arriving;
    end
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
  // The head sits in its own register, so the release sums start from a flop. A gate that
  // finds no delta waiting drops the one leaving the last stage, or else leaves a debt
  // paid by dropping the next one, so each packet keeps its own.
  logic [47:0]          ds_head;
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
  logic                 ds_from_body;
  logic                 gate_fire;
  logic                 abort_now;

  function automatic logic [BODY_BITS-1:0] body_next(input logic [BODY_BITS-1:0] index);
    body_next = (index == BODY_BITS'(BODY_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign abort_now     = abort && stopping;
  assign ds_head_valid = (ds_count != 4'd0);
  assign ds_body_empty = (ds_count[3:1] == 3'd0);
  assign ds_pop        = gate_fire && ds_head_valid;
  assign ds_short      = gate_fire && !ds_head_valid;
  assign ds_direct     = ds_short && part_valid && (ds_owed == 4'd0);
  assign ds_push       = part_valid && (ds_owed == 4'd0) && !ds_direct;
  assign ds_to_head    = ds_push && ds_body_empty && (!ds_head_valid || ds_pop);
  assign ds_from_body  = ds_pop && !ds_body_empty;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      ds_count <= '0;
      ds_rd    <= '0;
      ds_wr    <= '0;
      ds_owed  <= '0;
    end else begin
      ds_count <= ds_count + {3'd0, ds_push} - {3'd0, ds_pop};
      if (ds_push && !ds_to_head) begin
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
    end else if (ds_from_body) begin
      ds_head <= ds_body[ds_rd];
    end
  end

  for (genvar entry = 0; entry < BODY_DEPTH; entry++) begin : g_body
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ds_push && !ds_to_head && ds_wr == BODY_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      ds_body[entry] <= scaled;
    end
  end

  // Release times
  // Times carry 14 fraction bits. A packet sent with pacing off, or the first of a
  // replay, is its own base: its release time is taken as its departure. A packet is
  // normally gated only once the departure of the one before it is known. Two cases pass
  // earlier: a zero delta, whose release time is the base of the packet before and so
  // never later than its own departure, and the cycle in which that departure is
  // reported, where both candidate release times are ready in parallel.
  logic        ds_zero;
  logic [61:0] release_last;
  logic [61:0] release_next;
  logic        release_ready;
  logic        release_due;
  logic [61:0] late_next;
  logic        late_ready;
  logic [47:0] step_deadline;
  logic        first;
  logic        self_base;
  logic        due_on;
  logic        due_late;
  logic        gate_due;

  // Both due tests are settled a cycle ahead. release_ready and late_ready mean that the
  // operands did not change since then, and a late base is the departure reported three
  // cycles behind clock_gate, so that case is due when the delta is at most three cycles.
  logic [61:0] release_sum;
  assign release_sum = release_last + {14'd0, ds_head};
  assign ds_zero    = (ds_head == 48'd0);
  assign self_base  = first || pacing_off || abort_now;
  assign due_on     = release_ready && release_due;
  assign due_late   = late_ready && (ds_head[47:14] <= 34'd3);

  // Packets passed by the gate and not yet sent, oldest in entry 0
  logic        pend_self     [4];
  logic        pend_inherit  [4];
  logic [61:0] pend_release  [4];
  logic [47:0] pend_deadline [4];
  logic [2:0]  pend_count;
  logic [2:0]  pend_slot;
  logic        fired_normal;
  logic        late;
  logic        step;
  logic [61:0] base_now;
  logic        direct;
  logic        handover;
  logic        resolve;
  logic [61:0] fire_release;
  logic [47:0] normal_deadline;

  logic        deadline_passed;

  assign late     = sop_sent && !pend_self[0] && deadline_passed;
  assign step     = pend_self[0] || late;
  assign base_now = step ? {clock_sent, 14'd0} : pend_release[0];
  assign direct   = sop_sent && (pend_count == 3'd1) && (step ? late_ready : release_ready);
  assign resolve  = sop_sent && (pend_count >= 3'd2) && pend_inherit[1];

  // A zero delta gated in the cycle that reports the departure of the only packet ahead
  // takes that departure's base at once. It has no predecessor left to resolve it later,
  // and release_next may still hold the sum of the head before it was loaded.
  assign handover = sop_sent && (pend_count == 3'd1) && !direct;

  always_comb begin
    if (self_base) begin
      gate_due = 1'b1;
    end else if (!ds_head_valid) begin
      gate_due = 1'b0;
    end else if (pend_count == 3'd0) begin
      gate_due = due_on;
    end else if (direct) begin
      gate_due = step ? due_late : due_on;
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
    end else begin
      fire_release = release_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pend_count   <= '0;
      fired_normal <= 1'b0;
      late_pkt     <= 1'b0;
      first        <= 1'b1;
    end else begin
      pend_count <= pend_count + {2'd0, gate_fire} - {2'd0, sop_sent};
      if (gate_fire) begin
        first <= 1'b0;
      end
      fired_normal <= gate_fire && !self_base && ((pend_count == 3'd0) || direct);
      late_pkt     <= late;
    end
  end

  // Entry updates
  // A departure moves every entry down by one. A packet passed in the same cycle goes
  // after the last entry that stays. The packet passed one cycle before with a known base
  // is the newest entry, and its release time still sits in release_last, so its deadline
  // is formed from there.
  assign pend_slot       = pend_count - {2'd0, sop_sent};
  assign normal_deadline = release_last[61:14] + {31'd0, slack_1};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (gate_fire && (pend_slot == 3'(i))) begin
        pend_self[i]    <= self_base;
        pend_inherit[i] <= !self_base && (pend_count != 3'd0) && !direct && !handover;
        pend_release[i] <= fire_release;
        if (!self_base && handover) begin
          pend_deadline[i] <= step ? step_deadline : pend_deadline[0];
        end
      end else if (sop_sent && (i < 3)) begin
        pend_self[i]     <= pend_self[(i + 1) % 4];
        pend_inherit[i]  <= pend_inherit[(i + 1) % 4];
        pend_release[i]  <= pend_release[(i + 1) % 4];
        pend_deadline[i] <= pend_deadline[(i + 1) % 4];
        if (resolve && (i == 0)) begin
          pend_inherit[i]  <= 1'b0;
          pend_release[i]  <= base_now;
          pend_deadline[i] <= step ? step_deadline : pend_deadline[0];
        end
      end
      if (fired_normal && (pend_slot == 3'(i + 1))) begin
        pend_deadline[i] <= normal_deadline;
      end
    end
  end

  // Deadline test of entry 0, a cycle ahead
  // clock_now is the next cycle's clock_sent, so entry 0's next deadline is compared with
  // it now and the departure meets a flop instead of a 48-bit compare. Only a resolve gives
  // entry 0 a new deadline that can be needed in the next cycle. Every other new deadline
  // there belongs to a self-based packet or to one gated too recently to leave, so the test
  // catches up from passed_own in time.
  logic passed_own;
  logic passed_step;
  logic takes_step;

  assign passed_own  = (clock_now >= pend_deadline[0]);
  assign passed_step = (clock_now >= step_deadline);
  assign takes_step  = step && resolve;

  always_ff @(posedge clk) begin
    deadline_passed <= takes_step ? passed_step : passed_own;
  end

  always_ff @(posedge clk) begin
    if (gate_fire) begin
      release_last <= fire_release;
    end else if (sop_sent && ((pend_count == 3'd1) || (resolve && (pend_count == 3'd2)))) begin
      release_last <= base_now;
    end

    release_next  <= release_sum;
    release_due   <= (release_sum[61:14] <= clock_gate + 48'd1);
    late_next     <= {clock_now, 14'd0} + {14'd0, ds_head};
    step_deadline <= clock_sent + {31'd0, slack_2};
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      release_ready <= 1'b0;
      late_ready    <= 1'b0;
    end else begin
      release_ready <= ds_head_valid && !ds_pop && !gate_fire && !(sop_sent && (pend_count <= 3'd2));
      late_ready    <= ds_head_valid && !ds_pop;
    end
  end

  // Gate and segment phase
  logic           phase;
  logic [SEG-1:0] held;
  logic           p_load;
  logic           p_valid_next;
  logic [SEG-1:0] p_seg0;
  logic [SEG-1:0] p_seg1;
  logic [SEG-1:0] held_next;
  logic           phase_next;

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

    if (!out_ready) begin
      phase_next = phase;
    end else if (!phase) begin
      if (in_valid) begin
        if (in_sop0) begin
          if (gate_due) begin
            consume      = 1'b1;
            gate_fire    = 1'b1;
            p_valid_next = 1'b1;
            p_seg0       = in_seg0;
            p_seg1       = in_seg1;
          end
        end else if (in_sop1) begin
          consume      = 1'b1;
          p_valid_next = 1'b1;
          p_seg0       = in_seg0;
          if (gate_due) begin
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
      if (!held_sop || gate_due) begin
        if (held_eop) begin
          gate_fire    = held_sop;
          p_valid_next = 1'b1;
          p_seg0       = held;
          phase_next   = 1'b0;
        end else if (in_valid) begin
          gate_fire    = held_sop;
          consume      = 1'b1;
          p_valid_next = 1'b1;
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
  assign p_load = out_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pace_valid <= 1'b0;
    end else if (p_load) begin
      pace_valid <= p_valid_next;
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

  assign pace_done = walk_done && queue_empty && !phase && !pace_valid;
  assign pace_busy = walk_busy || !queue_empty || phase || pace_valid;

  // The walker's credits bound the words in flight, and the records between the header
  // checks and the gate bound the deltas.
  a_word_room: assert property (@(posedge clk) disable iff (rst)
    !(word_valid && (queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH))));

  a_delta_room: assert property (@(posedge clk) disable iff (rst)
    !(ds_push && (ds_count == 4'(DELTA_DEPTH))));

  a_delta_bound: assert property (@(posedge clk) disable iff (rst)
    ({1'b0, ds_count} + {3'd0, ts_count} <= 5'(DELTA_DEPTH) + {1'b0, ds_owed}));

  // A packet reaches the port at least two cycles after its gate, so the newest entry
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
  assign oldest_deadline = pend_deadline[0];

  a_oldest_resolved: assert property (@(posedge clk) disable iff (rst)
    !((pend_count != 3'd0) && oldest_inherits));

  a_deadline_ahead: assert property (@(posedge clk) disable iff (rst)
    !sop_sent || oldest_self || (deadline_passed == (clock_sent >= oldest_deadline)));

  // Behind the oldest entry every packet is self-based or still inherits its base.
  logic [2:0] later_plain;
  always_comb begin
    for (int i = 1; i < 4; i++) begin
      later_plain[i - 1] = (3'(i) < pend_count) && !pend_self[i] && !pend_inherit[i];
    end
  end

  a_later_inherit: assert property (@(posedge clk) disable iff (rst)
    (later_plain == 3'b000));

endmodule
