// Walker segment planner.
// Each cycle the planner cuts the next output word out of the byte window: two 20-byte
// segments of the current packet, or the end of one packet and the start of the next.
// A packet starts only once its record has passed the checks, except that the first
// word may leave one cycle early, while its header is still being copied. That word is
// dropped in the aligner if the checks then fail. The planner also decides when the
// window drops its oldest beat, and it reports errors in stream order.
module walker_plan #(
  parameter int CREDITS = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        run,
  input  logic        abort,

  input  logic [2:0]  win_count,
  input  logic        beat_arriving,
  input  logic        beat_following,
  input  logic        beat_later,
  output logic        win_shift,

  input  logic        hdr_load,
  input  logic [8:0]  hdr_rel,
  input  logic        check_fresh,
  input  logic        check_go,
  input  logic [13:0] check_len,
  output logic        check_take,

  input  logic        head_valid,
  input  logic        head_err,
  input  logic [2:0]  head_cause,
  input  logic [8:0]  head_start,
  input  logic [14:0] head_len,
  input  logic        head_doom,
  output logic        head_pop,

  input  logic        permit_rest,
  input  logic        permit_head,
  input  logic        permit_check,
  input  logic        parse_done,

  input  logic        word_taken,

  output logic        plan_valid,
  output logic        plan_early,
  output logic [7:0]  plan_off0,
  output logic [4:0]  plan_len0,
  output logic        plan_sop0,
  output logic        plan_eop0,
  output logic        plan_err0,
  output logic        plan_use1,
  output logic [7:0]  plan_off1,
  output logic [4:0]  plan_len1,
  output logic        plan_sop1,
  output logic        plan_eop1,
  output logic        plan_err1,
  output logic        early_check,
  output logic        early_keep,
  output logic [13:0] early_len,

  output logic        halt,
  output logic        plan_done,
  output logic        plan_busy,
  output logic        walk_error,
  output logic [2:0]  err_cause
);

  logic        pkt_active;
  logic [8:0]  pkt_pos;
  logic [14:0] pkt_left;
  logic        pkt_doom;
  logic        early;
  logic [8:0]  early_pos;
  logic [7:0]  pkt_ahead;
  logic [7:0]  early_ahead;
  logic [7:0]  head_ahead;
  logic        stopped;
  logic [3:0]  credit;
  logic        permit_plan;

  function automatic logic [4:0] seg_bytes(input logic [14:0] left);
    seg_bytes = (left >= 15'd20) ? 5'd20 : left[4:0];
  endfunction

  function automatic logic [8:0] word_bytes(input logic [14:0] left);
    word_bytes = (left >= 15'd40) ? 9'd40 : {3'd0, left[5:0]};
  endfunction

  // Bytes from start to start + span, or to the packet's end, lie within the beats
  function automatic logic covered(input logic [8:0] start, input logic [14:0] len,
                                   input logic [8:0] span, input logic [3:0] beats);
    covered = ({1'b0, start} + ((len >= {6'd0, span}) ? {1'b0, span} : len[9:0])) <= {beats, 6'd0};
  endfunction

  // Bytes in hand, counting only the three beats that the aligner can reach
  logic [8:0] avail;
  assign avail = (win_count >= 3'd3) ? 9'd192 : {win_count, 6'd0};

  // Three beats in the window two cycles from now: the queue, the beat that lands in the
  // next cycle and the one that lands in the cycle after
  logic three_soon;
  assign three_soon = ({1'b0, win_count} + {3'd0, beat_arriving} + {3'd0, beat_following}) >= 4'd3;

  assign head_ahead = head_start[7:0] + 8'd20;

  // Beats in the queue one, two and three cycles from now, from the reads already issued
  logic [3:0] beats_next;
  logic [3:0] beats_second;
  logic [3:0] beats_third;
  assign beats_next   = {1'b0, win_count} + {3'd0, beat_arriving};
  assign beats_second = beats_next + {3'd0, beat_following};
  assign beats_third  = beats_second + {3'd0, beat_later};

  // Following words
  // A packet starts only when the bytes of its next three words will be in the queue one
  // cycle after another, counting the reads already issued, because zero-length records can
  // put the head far into the window while the queue is still refilling. Reads issued from
  // then on keep pace with later words. The packet that ends in a pair word may still hold
  // the oldest beat, and the next word must then fit in the three beats.
  logic follow_start;
  logic follow_pair;
  assign follow_start = covered(head_start, head_len, 9'd80, beats_next)
                     && covered(head_start, head_len, 9'd120, beats_second)
                     && covered(head_start, head_len, 9'd160, beats_third);
  assign follow_pair  = covered(head_start, head_len, 9'd60, beats_next)
                     && covered(head_start, head_len, 9'd100, beats_second)
                     && covered(head_start, head_len, 9'd140, beats_third)
                     && (permit_plan || covered(head_start, head_len, 9'd60, 4'd3));

  // Packet in hand, with an early start resolved by the checks in this cycle
  logic        take;
  logic        cur_active;
  logic [8:0]  cur_pos;
  logic [14:0] cur_left;
  logic        cur_doom;

  assign take       = early && check_fresh && check_go && run && !abort;
  assign check_take = take;
  assign cur_active = early ? (take && (check_len > 14'd40)) : pkt_active;
  assign cur_pos    = early ? early_pos : pkt_pos;
  assign cur_left   = early ? ({1'b0, check_len} - 15'd40) : pkt_left;
  assign cur_doom   = early ? 1'b0 : pkt_doom;

  assign early_check = early;
  assign early_keep  = take;
  assign early_len   = check_len;

  // Candidate words
  logic       more_two;
  logic       more_ready;
  logic       pair_ready;
  logic       start_ready;
  logic       early_ready;
  logic       has_credit;

  assign has_credit = (credit != 4'd0);
  assign more_two   = (cur_left > 15'd20);
  assign more_ready = (cur_pos + word_bytes(cur_left) <= avail);

  assign pair_ready = !more_two && !cur_doom && head_valid && !head_err
                   && (head_start + {4'd0, seg_bytes(head_len)} <= avail) && follow_pair;

  assign start_ready = head_valid && !head_err && (head_start + word_bytes(head_len) <= avail)
                    && follow_start;

  // The early word leaves two cycles before a checked record could, and a block released
  // in the cycle before lands its first beat only with the fourth word. The third beat
  // must therefore be in flight already. Later beats keep pace, because the checks keep the
  // word only if the whole packet was released before the copy.
  assign early_ready = hdr_load && !head_valid && (hdr_rel <= 9'd32)
                    && (hdr_rel + 9'd56 <= avail) && three_soon
                    && (credit >= 4'd2);

  // Word choice
  logic        emit;
  logic        emit_early;
  logic        raise_err;
  logic [2:0]  raise_cause;
  logic        next_active;
  logic [8:0]  next_pos;
  logic [14:0] next_left;
  logic        next_doom;
  logic        next_stopped;

  always_comb begin
    emit         = 1'b0;
    emit_early   = 1'b0;
    head_pop     = 1'b0;
    raise_err    = 1'b0;
    raise_cause  = 3'b000;
    next_active  = cur_active;
    next_pos     = cur_pos;
    next_left    = cur_left;
    next_doom    = cur_doom;
    next_stopped = stopped;

    plan_len0 = seg_bytes(cur_left);
    plan_sop0 = 1'b0;
    plan_eop0 = !more_two;
    plan_err0 = !more_two && cur_doom;
    plan_use1 = more_two;
    plan_len1 = seg_bytes(cur_left - 15'd20);
    plan_sop1 = 1'b0;
    plan_eop1 = (cur_left <= 15'd40);
    plan_err1 = (cur_left <= 15'd40) && cur_doom;

    if (stopped) begin
      next_active = 1'b0;
    end else if (abort) begin
      // End an open packet with an error segment, then stop for good.
      if (!cur_active) begin
        next_stopped = 1'b1;
      end else if (has_credit) begin
        emit         = 1'b1;
        next_active  = 1'b0;
        next_stopped = 1'b1;
        plan_len0    = 5'd0;
        plan_eop0    = 1'b1;
        plan_err0    = 1'b1;
        plan_use1    = 1'b0;
      end
    end else if (cur_active) begin
      if (has_credit && more_ready) begin
        emit      = 1'b1;
        if (more_two) begin
          next_active = (cur_left > 15'd40);
          next_pos    = cur_pos + 9'd40;
          next_left   = cur_left - 15'd40;
          if ((cur_left <= 15'd40) && cur_doom) begin
            raise_err    = 1'b1;
            raise_cause  = 3'b010;
            next_stopped = 1'b1;
          end
        end else if (cur_doom) begin
          next_active  = 1'b0;
          raise_err    = 1'b1;
          raise_cause  = 3'b010;
          next_stopped = 1'b1;
        end else if (pair_ready && run) begin
          head_pop    = 1'b1;
          next_active = (head_len > 15'd20);
          next_pos    = head_start + 9'd20;
          next_left   = head_len - 15'd20;
          next_doom   = head_doom;
          plan_use1   = 1'b1;
          plan_len1   = seg_bytes(head_len);
          plan_sop1   = 1'b1;
          plan_eop1   = (head_len <= 15'd20);
          plan_err1   = (head_len <= 15'd20) && head_doom;
          if ((head_len <= 15'd20) && head_doom) begin
            raise_err    = 1'b1;
            raise_cause  = 3'b010;
            next_stopped = 1'b1;
          end
        end else begin
          next_active = 1'b0;
        end
      end
    end else if (head_valid && head_err) begin
      head_pop     = 1'b1;
      raise_err    = 1'b1;
      raise_cause  = head_cause;
      next_stopped = 1'b1;
    end else if (run && start_ready && has_credit) begin
      emit        = 1'b1;
      head_pop    = 1'b1;
      next_active = (head_len > 15'd40);
      next_pos    = head_start + 9'd40;
      next_left   = head_len - 15'd40;
      next_doom   = head_doom;
      plan_len0   = seg_bytes(head_len);
      plan_sop0   = 1'b1;
      plan_eop0   = (head_len <= 15'd20);
      plan_err0   = (head_len <= 15'd20) && head_doom;
      plan_use1   = (head_len > 15'd20);
      plan_len1   = seg_bytes(head_len - 15'd20);
      plan_eop1   = (head_len <= 15'd40);
      plan_err1   = (head_len <= 15'd40) && head_doom;
      if ((head_len <= 15'd40) && head_doom) begin
        raise_err    = 1'b1;
        raise_cause  = 3'b010;
        next_stopped = 1'b1;
      end
    end else if (run && !early && early_ready) begin
      emit        = 1'b1;
      emit_early  = 1'b1;
      next_active = 1'b0;
      plan_len0   = 5'd20;
      plan_sop0   = 1'b1;
      plan_eop0   = 1'b0;
      plan_err0   = 1'b0;
      plan_use1   = 1'b1;
      plan_len1   = 5'd20;
      plan_eop1   = 1'b0;
      plan_err1   = 1'b0;
    end
  end

  // Segment offsets
  // The offsets steer the wide byte select, so they come from registers through a short
  // mux and do not wait for the choice of word. A word that is not sent leaves the
  // select stage unused.
  logic [7:0] pos_ahead;
  assign pos_ahead = early ? early_ahead : pkt_ahead;

  always_comb begin
    if (early || pkt_active) begin
      plan_off0 = cur_pos[7:0];
    end else if (head_valid) begin
      plan_off0 = head_start[7:0];
    end else begin
      plan_off0 = hdr_rel[7:0] + 8'd16;
    end
    if (early) begin
      plan_off1 = pos_ahead;
    end else if (pkt_active) begin
      plan_off1 = (pkt_left > 15'd20) ? pos_ahead : head_start[7:0];
    end else if (head_valid) begin
      plan_off1 = head_ahead;
    end else begin
      plan_off1 = hdr_rel[7:0] + 8'd36;
    end
  end

  assign plan_valid = emit;
  assign plan_early = emit_early;

  // Window shift
  // The window drops its oldest beat one cycle after every holder has moved past it. The
  // decision uses registered positions only, because it steers the whole beat queue.
  assign permit_plan = early ? (early_pos >= 9'd64) : (!pkt_active || (pkt_pos >= 9'd64));
  assign win_shift = (win_count != 3'd0) && permit_plan && permit_rest && permit_head && permit_check;

  // State
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pkt_active <= 1'b0;
      early      <= 1'b0;
      stopped    <= 1'b0;
      credit     <= 4'(CREDITS);
      walk_error <= 1'b0;
      err_cause  <= 3'b000;
    end else begin
      pkt_active <= next_active;
      early      <= emit_early;
      stopped    <= next_stopped;
      credit     <= credit - {3'd0, emit} + {3'd0, word_taken} + {3'd0, early && !take};
      walk_error <= raise_err;
      if (raise_err) begin
        err_cause <= raise_cause;
      end
    end
  end

  logic [8:0] pos_kept;
  assign pos_kept = next_pos - (win_shift ? 9'd64 : 9'd0);

  always_ff @(posedge clk) begin
    pkt_pos     <= pos_kept;
    pkt_ahead   <= pos_kept[7:0] + 8'd20;
    early_ahead <= hdr_rel[7:0] + 8'd76;
    pkt_left  <= next_left;
    pkt_doom  <= next_doom;
    early_pos <= hdr_rel + 9'd56;
  end

  assign halt      = stopped || abort;
  assign plan_done = parse_done && !pkt_active && !early && !stopped;
  assign plan_busy = pkt_active || early;

endmodule
