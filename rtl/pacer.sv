// Pacer: holds each packet's first segment until its release time.
// Words from the walker wait in a small queue. A word whose second segment starts a
// packet that is not yet due leaves with that segment idle, and the held segment then
// leads the next word, so the stream runs one segment out of phase until a word with an
// idle second segment brings it back. Release times come from the timestamp deltas,
// which are scaled ahead of time, and from the departures that the MAC stage reports.
module pacer #(
  parameter int QUEUE_BITS = 3
) (
  input  logic         clk,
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
  localparam int CREDITS    = 1 << QUEUE_BITS;
  localparam int DEPTH_BITS = QUEUE_BITS;
  localparam int COUNT_BITS = QUEUE_BITS + 1;

  // Segment layout: data 159:0, valid 160, sop 161, eop 162, empty 167:163, error 168
  function automatic logic [SEG-1:0] pack_seg(input logic [159:0] data, input logic valid,
                                              input logic sop, input logic eop,
                                              input logic [4:0] empty, input logic error);
    pack_seg = {error, empty, eop, sop, valid, data};
  endfunction

  // Word queue
  logic [2*SEG-1:0]    queue [CREDITS];
  logic [DEPTH_BITS:0] queue_count;
  logic [DEPTH_BITS-1:0] queue_rd;
  logic [DEPTH_BITS-1:0] queue_wr;
  logic [2*SEG-1:0]    in_word;
  logic                in_valid;
  logic                consume;
  logic                queue_empty;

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

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queue_count <= '0;
      queue_rd    <= '0;
      queue_wr    <= '0;
      word_taken  <= 1'b0;
    end else begin
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push) begin
        queue_wr <= queue_wr + 1'b1;
      end
      if (pop) begin
        queue_rd <= queue_rd + 1'b1;
      end
      word_taken <= consume;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_wr] <= arriving;
    end
  end

  logic [SEG-1:0] in_seg0;
  logic [SEG-1:0] in_seg1;
  assign in_seg0 = in_word[SEG-1:0];
  assign in_seg1 = in_word[2*SEG-1:SEG];

  // Clocks
  // clock_sent runs one behind the cycle count and clock_gate two ahead, because a
  // transfer is reported one cycle after it happens and a word passed by the gate
  // reaches the port two cycles later.
  logic [47:0] clock_sent;
  logic [47:0] clock_gate;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      clock_sent <= '1;
      clock_gate <= 48'd2;
    end else begin
      clock_sent <= clock_sent + 48'd1;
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

  // Timestamp queue
  // Sixteen entries cover every packet between the header checks and the gate: three
  // checked records, the packet being cut, three aligner stages, eight queued words and
  // the held segment, less the four held by the scaling stages and their queue.
  logic [63:0] ts_queue [16];
  logic [4:0]  ts_count;
  logic [3:0]  ts_rd;
  logic [3:0]  ts_wr;
  logic        ts_pop;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      ts_count <= '0;
      ts_rd    <= '0;
      ts_wr    <= '0;
    end else begin
      ts_count <= ts_count + {4'd0, ts_push} - {4'd0, ts_pop};
      if (ts_push) begin
        ts_wr <= ts_wr + 4'd1;
      end
      if (ts_pop) begin
        ts_rd <= ts_rd + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ts_push) begin
      ts_queue[ts_wr] <= ts_value;
    end
  end

  // Scaled delta, four stages
  logic        d0_valid;
  logic [63:0] d0_ts;
  logic        d1_valid;
  logic [31:0] d1_delta;
  logic        d2_valid;
  logic [35:0] d2_part [4];
  logic        d3_valid;
  logic [47:0] d3_scaled;
  logic [63:0] ts_last;
  logic [2:0]  ds_count;
  logic [47:0] ds_queue [4];
  logic [1:0]  ds_rd;
  logic [1:0]  ds_wr;
  logic        ds_pop;
  logic        ds_push;
  logic [3:0]  ds_owed;
  logic [2:0]  ds_flight;

  assign ds_flight = {2'd0, d0_valid} + {2'd0, d1_valid} + {2'd0, d2_valid} + {2'd0, d3_valid};
  assign ts_pop = (ts_count != 5'd0) && ({1'b0, ds_count} + {1'b0, ds_flight} < 4'd4);

  logic [64:0] ts_diff;
  assign ts_diff = {1'b0, d0_ts} - {1'b0, ts_last};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      d0_valid <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      ts_last  <= '0;
    end else begin
      d0_valid <= ts_pop;
      d1_valid <= d0_valid;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      if (d0_valid) begin
        ts_last <= d0_ts;
      end
    end
  end

  always_ff @(posedge clk) begin
    d0_ts <= ts_queue[ts_rd];
    if (ts_diff[64]) begin
      d1_delta <= 32'd0;
    end else if (ts_diff[63:32] != 32'd0) begin
      d1_delta <= 32'hffff_ffff;
    end else begin
      d1_delta <= ts_diff[31:0];
    end
    for (int k = 0; k < 4; k++) begin
      d2_part[k] <= d1_delta * scale_q[k * 4 +: 4];
    end
    d3_scaled <= {12'd0, d2_part[0]} + {8'd0, d2_part[1], 4'd0} + {4'd0, d2_part[2], 8'd0} + {d2_part[3], 12'd0};
  end

  // A gate that finds no scaled delta waiting takes the one leaving the last stage, or
  // else leaves a debt paid by dropping the next result, so each packet keeps its own.
  logic gate_fire;
  logic abort_now;
  logic ds_head_valid;
  logic ds_short;
  logic ds_direct;

  assign abort_now     = abort && stopping;
  assign ds_head_valid = (ds_count != 3'd0);
  assign ds_pop        = gate_fire && ds_head_valid;
  assign ds_short      = gate_fire && !ds_head_valid;
  assign ds_direct     = ds_short && d3_valid && (ds_owed == 4'd0);
  assign ds_push       = d3_valid && (ds_owed == 4'd0) && !ds_direct;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      ds_count <= '0;
      ds_rd    <= '0;
      ds_wr    <= '0;
      ds_owed  <= '0;
    end else begin
      ds_count <= ds_count + {2'd0, ds_push} - {2'd0, ds_pop};
      if (ds_push) begin
        ds_wr <= ds_wr + 2'd1;
      end
      if (ds_pop) begin
        ds_rd <= ds_rd + 2'd1;
      end
      ds_owed <= ds_owed + {3'd0, ds_short && !ds_direct} - {3'd0, d3_valid && (ds_owed != 4'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (ds_push) begin
      ds_queue[ds_wr] <= d3_scaled;
    end
  end

  // Release times
  // Times carry 14 fraction bits. A packet sent with pacing off, or the first of a
  // replay, is its own base: its release time is taken as its departure. A packet is
  // normally gated only once the departure of the one before it is known. Two cases pass
  // earlier: a zero delta, whose release time is the base of the packet before and so
  // never later than its own departure, and the cycle in which that departure is
  // reported, where both candidate release times are ready in parallel.
  logic [47:0] ds_head;
  logic        ds_zero;
  logic [61:0] release_last;
  logic [61:0] release_next;
  logic        release_ready;
  logic [61:0] late_next;
  logic        late_ready;
  logic [47:0] step_deadline;
  logic        first;
  logic        self_base;
  logic        due_on;
  logic        due_late;
  logic        gate_due;

  assign ds_head    = ds_queue[ds_rd];
  assign ds_zero    = (ds_head == 48'd0);
  assign self_base  = first || pacing_off || abort_now;
  assign due_on     = release_ready && (release_next[61:14] <= clock_gate);
  assign due_late   = late_ready && (late_next[61:14] <= clock_gate);

  // Packets passed by the gate and not yet sent
  logic        pend_self     [4];
  logic        pend_inherit  [4];
  logic [61:0] pend_release  [4];
  logic [47:0] pend_deadline [4];
  logic [2:0]  pend_count;
  logic [1:0]  pend_rd;
  logic [1:0]  pend_wr;
  logic [1:0]  pend_second;
  logic [1:0]  pend_newest;
  logic        fired_normal;
  logic        late;
  logic        step;
  logic [61:0] base_now;
  logic        direct;
  logic        resolve;

  assign pend_second = pend_rd + 2'd1;
  assign late        = sop_sent && !pend_self[pend_rd] && (clock_sent >= pend_deadline[pend_rd]);
  assign step        = pend_self[pend_rd] || late;
  assign base_now    = step ? {clock_sent, 14'd0} : pend_release[pend_rd];
  assign direct      = sop_sent && (pend_count == 3'd1) && (step ? late_ready : release_ready);
  assign resolve     = sop_sent && (pend_count >= 3'd2) && pend_inherit[pend_second];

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

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pend_count   <= '0;
      pend_rd      <= '0;
      pend_wr      <= '0;
      fired_normal <= 1'b0;
      late_pkt     <= 1'b0;
      first        <= 1'b1;
    end else begin
      pend_count <= pend_count + {2'd0, gate_fire} - {2'd0, sop_sent};
      if (gate_fire) begin
        pend_wr <= pend_wr + 2'd1;
        first   <= 1'b0;
      end
      if (sop_sent) begin
        pend_rd <= pend_rd + 2'd1;
      end
      fired_normal <= gate_fire && !self_base && ((pend_count == 3'd0) || direct);
      late_pkt     <= late;
    end
  end

  always_ff @(posedge clk) begin
    if (gate_fire) begin
      pend_newest <= pend_wr;
      pend_self[pend_wr] <= self_base;
      pend_inherit[pend_wr] <= !self_base && (pend_count != 3'd0) && !direct;
      if (self_base) begin
        pend_release[pend_wr] <= {clock_gate, 14'd0};
        release_last          <= {clock_gate, 14'd0};
      end else if (direct && step) begin
        pend_release[pend_wr] <= late_next;
        release_last          <= late_next;
      end else begin
        pend_release[pend_wr] <= release_next;
        release_last          <= release_next;
      end
    end else if (sop_sent && ((pend_count == 3'd1) || (resolve && (pend_count == 3'd2)))) begin
      release_last <= base_now;
    end

    if (resolve) begin
      pend_inherit[pend_second]  <= 1'b0;
      pend_release[pend_second]  <= base_now;
      pend_deadline[pend_second] <= step ? step_deadline : pend_deadline[pend_rd];
    end
    if (fired_normal) begin
      pend_deadline[pend_newest] <= pend_release[pend_newest][61:14] + {31'd0, slack_1};
    end

    release_next  <= release_last + {14'd0, ds_head};
    late_next     <= {clock_sent + 48'd1, 14'd0} + {14'd0, ds_head};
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

endmodule
