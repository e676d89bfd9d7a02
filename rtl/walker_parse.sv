// Walker record loop and header checks.
// The loop takes one header every two cycles. It copies the 16 header bytes out of the
// first four beats of the queue in the first cycle, then checks them and adds 16 + CAPLEN
// to find the next header in the second. Checked records wait in a three-entry queue for
// the planner, and every position kept relative to the window base drops by 64 when the
// window shifts.
module walker_parse (
  input  logic          clk,
  input  logic          rst,
  input  logic          clear,
  input  logic          run,
  input  logic          halt,

  input  logic [511:0]  win0,
  input  logic [511:0]  win1,
  input  logic [511:0]  win2,
  input  logic [511:0]  win3,
  input  logic [2:0]    win_count,
  input  logic          win_shift,

  input  logic [16:0]   rel_end,
  input  logic          eos_known,
  input  logic [16:0]   eos_end,
  input  logic          bad_known,
  input  logic [16:0]   bad_pos,
  input  logic [13:0]   max_caplen,

  // header being copied this cycle, for a speculative start
  output logic          hdr_load,
  output logic [8:0]    hdr_rel,

  // header under check
  output logic          check_fresh,
  output logic          check_go,
  output logic [13:0]   check_len,
  input  logic          check_take,

  // queue head
  output logic          head_valid,
  output logic          head_err,
  output logic [2:0]    head_cause,
  output logic [8:0]    head_start,
  output logic [14:0]   head_len,
  output logic          head_doom,
  input  logic          head_pop,

  // window shift permits
  output logic          permit_rest,
  output logic          permit_head,
  output logic          permit_check,

  output logic          parse_done,
  output logic          zero_skip,
  output logic          ts_push,
  output logic [63:0]   ts_value
);

  localparam logic [1:0] SEEK = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] STOP = 2'd2;

  logic [1:0]   parse_state;
  logic [16:0]  hdr_pos;
  logic [15:0]  hdr_off;
  logic [15:0]  hdr_next;
  logic [15:0]  hdr_coarse;

  logic         p1_valid;
  logic         p1_fresh;
  logic [31:0]  p1_caplen;
  logic [31:0]  p1_wirelen;
  logic [63:0]  p1_ts;
  logic [16:0]  p1_pos;
  logic [8:0]   p1_start;
  logic [16:0]  room_rel;
  logic [16:0]  room_eos;
  logic [16:0]  room_bad;
  logic         room_eos_known;
  logic         room_bad_known;

  logic [1:0]   queue_count;
  logic         queue_err   [3];
  logic [2:0]   queue_cause [3];
  logic [8:0]   queue_start [3];
  logic [14:0]  queue_len   [3];
  logic         queue_doom  [3];

  // Header copy
  // The copy also sees the beat after the aligner's window. A header there would otherwise
  // wait for the window to shift, and its record would reach the queue only after the word
  // that ends the packet before it, which then leaves with segment 1 idle.
  logic [2175:0] window;
  logic [255:0]  coarse;
  logic [127:0]  header;

  // The 16-byte grid position is also kept one-hot, so that the wide select is a plain
  // AND-OR steered straight from flops.
  assign window = {128'd0, win3, win2, win1, win0};
  assign header = coarse[hdr_off[3:0] * 8 +: 128];

  always_comb begin
    coarse = '0;
    for (int p = 0; p < 16; p++) begin
      coarse = coarse | (window[p * 128 +: 256] & {256{hdr_coarse[p]}});
    end
  end

  // Copy conditions
  logic [16:0] eos_gap;
  logic        at_end;
  logic        hdr_past;
  logic        in_window;
  logic        fire;

  assign eos_gap   = eos_end - hdr_pos;
  assign at_end    = eos_known && (eos_gap == 17'd0);
  assign hdr_past  = eos_known && (eos_gap < 17'd16);
  assign in_window = (hdr_off <= 16'd240) && ({7'd0, hdr_off[8:0]} + 16'd16 <= {7'd0, win_count, 6'd0});
  assign fire      = (parse_state == SEEK) && run && !halt && !p1_valid && !at_end && (in_window || hdr_past);
  assign hdr_load  = fire && in_window;
  assign hdr_rel   = hdr_off[8:0];

  // Checks
  logic        chk_hdr_past;
  logic        chk_hdr_bad;
  logic        chk_zero;
  logic        chk_length;
  logic        chk_pkt_past;
  logic        chk_released;
  logic        chk_doom;
  logic        out_err;
  logic [2:0]  out_cause;
  logic        out_zero;
  logic        out_go;
  logic [13:0] cap;

  assign cap = p1_caplen[13:0];

  // The header overlaps the first bad block when the room to that block lies between
  // -527 and -1 bytes. A record that is not yet released leaves every outcome low.
  assign chk_hdr_past = room_eos_known && room_eos[16];
  assign chk_hdr_bad  = room_bad_known && room_bad[16] && (room_bad >= 17'h1fdf1);
  assign chk_zero     = (p1_caplen == 32'd0);
  assign chk_length   = (p1_caplen > p1_wirelen) || (p1_caplen > {18'd0, max_caplen});
  assign chk_pkt_past = room_eos_known && (p1_caplen > {15'd0, room_eos});
  assign chk_released = !room_rel[16] && (p1_caplen <= {15'd0, room_rel});
  assign chk_doom     = room_bad_known && !room_bad[16] && (p1_caplen > {15'd0, room_bad});

  always_comb begin
    out_err   = 1'b0;
    out_cause = 3'b000;
    out_zero  = 1'b0;
    out_go    = 1'b0;
    if (chk_hdr_past) begin
      out_err   = 1'b1;
      out_cause = 3'b100;
    end else if (chk_hdr_bad) begin
      out_err   = 1'b1;
      out_cause = 3'b010;
    end else if (chk_zero) begin
      out_zero  = 1'b1;
    end else if (chk_length) begin
      out_err   = 1'b1;
      out_cause = 3'b001;
    end else if (chk_pkt_past) begin
      out_err   = 1'b1;
      out_cause = 3'b100;
    end else if (chk_released) begin
      if (chk_doom && (room_bad == 17'd0)) begin
        out_err   = 1'b1;
        out_cause = 3'b010;
      end else begin
        out_go    = 1'b1;
      end
    end
  end

  assign check_fresh = p1_valid && p1_fresh;
  assign check_go    = p1_valid && out_go && !chk_doom;
  assign check_len   = cap;

  // Record exit
  logic queue_room;
  logic exit_go;
  logic exit_err;
  logic taken;
  logic to_queue;

  assign queue_room = (queue_count != 2'd3);
  assign taken      = check_take && check_go;
  assign exit_go    = p1_valid && out_go && (taken || queue_room);
  assign exit_err   = p1_valid && out_err && queue_room;
  assign to_queue   = (exit_go && !taken) || exit_err;

  assign zero_skip = p1_valid && out_zero;
  assign ts_push   = exit_go;
  assign ts_value  = p1_ts;

  // Loop state
  always_comb begin
    if (check_fresh && !out_err) begin
      hdr_next = hdr_off + 16'd16 + {2'd0, cap} - (win_shift ? 16'd64 : 16'd0);
    end else if (win_shift) begin
      hdr_next = hdr_off - 16'd64;
    end else begin
      hdr_next = hdr_off;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      parse_state <= SEEK;
      hdr_pos     <= '0;
      hdr_off     <= '0;
      hdr_coarse  <= 16'd1;
    end else begin
      if (halt) begin
        parse_state <= STOP;
      end else if (exit_err || (check_fresh && out_err)) begin
        parse_state <= STOP;
      end else if ((parse_state == SEEK) && run && !p1_valid && at_end) begin
        parse_state <= DONE;
      end

      if (check_fresh && !out_err) begin
        hdr_pos <= p1_pos + 17'd16 + {3'd0, cap};
      end
      hdr_off    <= hdr_next;
      hdr_coarse <= 16'd1 << hdr_next[7:4];
    end
  end

  // Header register
  always_ff @(posedge clk) begin
    if (rst || clear || halt) begin
      p1_valid <= 1'b0;
      p1_fresh <= 1'b0;
    end else if (fire) begin
      p1_valid <= 1'b1;
      p1_fresh <= 1'b1;
    end else begin
      p1_fresh <= 1'b0;
      if (exit_go || exit_err || zero_skip) begin
        p1_valid <= 1'b0;
      end
    end
  end

  // The header fields follow the copy position while the register is empty, so that
  // their wide load enable does not wait for the copy conditions.
  always_ff @(posedge clk) begin
    if (!p1_valid) begin
      p1_ts      <= header[63:0];
      p1_caplen  <= header[95:64];
      p1_wirelen <= header[127:96];
      p1_pos     <= hdr_pos;
      p1_start   <= hdr_off[8:0] + 9'd16 - (win_shift ? 9'd64 : 9'd0);
    end else if (win_shift) begin
      p1_start   <= p1_start - 9'd64;
    end
  end

  // Room to each limit, refreshed every cycle from the registered limits. Until the
  // header register fills, the loop position is the header that it will hold.
  logic [16:0] room_base;
  assign room_base = p1_valid ? p1_pos : hdr_pos;

  always_ff @(posedge clk) begin
    room_rel <= rel_end - room_base - 17'd16;
    room_eos <= eos_end - room_base - 17'd16;
    room_bad <= bad_pos - room_base - 17'd16;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      room_eos_known <= 1'b0;
      room_bad_known <= 1'b0;
    end else begin
      room_eos_known <= eos_known;
      room_bad_known <= bad_known;
    end
  end

  // Record queue
  logic [1:0] push_slot;
  assign push_slot = queue_count - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (rst || clear || halt) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - {1'b0, head_pop} + {1'b0, to_queue};
    end
  end

  // The slot after the queue's last entry is free, so the checked record is written there
  // in every cycle, and only the count waits for the outcome of the checks.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push_slot == 2'(i)) begin
        queue_err[i]   <= out_err;
        queue_cause[i] <= out_cause;
        queue_start[i] <= p1_start - (win_shift ? 9'd64 : 9'd0);
        queue_len[i]   <= chk_doom ? room_bad[14:0] + 15'd1 : {1'b0, cap};
        queue_doom[i]  <= chk_doom;
      end else if (head_pop && (i < 2)) begin
        queue_err[i]   <= queue_err[(i + 1) % 3];
        queue_cause[i] <= queue_cause[(i + 1) % 3];
        queue_start[i] <= queue_start[(i + 1) % 3] - (win_shift ? 9'd64 : 9'd0);
        queue_len[i]   <= queue_len[(i + 1) % 3];
        queue_doom[i]  <= queue_doom[(i + 1) % 3];
      end else if (win_shift) begin
        queue_start[i] <= queue_start[i] - 9'd64;
      end
    end
  end

  assign head_valid = (queue_count != 2'd0);
  assign head_err   = queue_err[0];
  assign head_cause = queue_cause[0];
  assign head_start = queue_start[0];
  assign head_len   = queue_len[0];
  assign head_doom  = queue_doom[0];

  // Window shift permits
  logic queue_keep;
  always_comb begin
    queue_keep = 1'b0;
    for (int i = 1; i < 3; i++) begin
      if ((2'(i) < queue_count) && !queue_err[i] && (queue_start[i] < 9'd64)) begin
        queue_keep = 1'b1;
      end
    end
  end

  assign permit_head  = !head_valid || head_err || (head_start >= 9'd64);
  assign permit_check = !p1_valid || (p1_start >= 9'd64);

  assign permit_rest = !queue_keep && ((parse_state != SEEK) || (hdr_off >= 16'd64));

  assign parse_done = (parse_state == DONE) && !p1_valid && !head_valid;

  a_coarse_grid: assert property (@(posedge clk) disable iff (rst)
    hdr_coarse == (16'd1 << hdr_off[7:4]));

endmodule
