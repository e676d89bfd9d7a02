// Replay domain control.
// We receive the APPLY, push and snapshot handshakes from the hclk side, keep the replay
// domain's own copy of the settings and run the idle, running and stopping states. A rate
// change is taken only in idle and refused otherwise. The packet, zero-length and late
// counters and the done and error event counts are kept here for the status snapshot.
// The epoch counts returns to idle. An APPLY or push carries the epoch that software saw,
// and one written for a replay that has since ended has no effect.
module replay_ctrl (
  input  logic        clk,
  input  logic        rst,

  // APPLY crossing
  input  logic        apply_req,
  input  logic        hold_enable,
  input  logic        hold_rate,
  input  logic [15:0] hold_pace_scale,
  input  logic [15:0] hold_pace_slack,
  input  logic [13:0] hold_max_caplen,
  input  logic [3:0]  hold_arcache,
  input  logic [2:0]  hold_arprot,
  input  logic [1:0]  hold_apply_epoch,
  output logic        apply_ack,
  output logic        apply_refused,

  // push crossing
  input  logic        push_req,
  input  logic [63:0] hold_extent,
  input  logic [1:0]  hold_push_epoch,
  output logic        push_ack,
  output logic        push_ok,

  // snapshot crossing
  input  logic        snap_req,
  output logic        snap_ack,
  output logic [1:0]  replay_state,
  output logic        replay_rate,
  output logic [8:0]  replay_ext_free,
  output logic [2:0]  replay_err_cause,
  output logic [31:0] replay_pkt_count,
  output logic [15:0] replay_zero_count,
  output logic [15:0] replay_late_count,
  output logic [1:0]  replay_done_count,
  output logic [1:0]  replay_error_count,
  output logic [1:0]  replay_epoch,

  // rate request to the mux
  output logic        rate_200g,

  // run control
  output logic        run,
  output logic        stopping,
  output logic        abort,
  output logic        clear,
  output logic [13:0] max_caplen,
  output logic [15:0] pace_scale,
  output logic [15:0] pace_slack,
  output logic [3:0]  arcache,
  output logic [2:0]  arprot,

  // extent queue
  output logic        push_valid,
  output logic [63:0] push_data,
  input  logic        push_result_valid,
  input  logic        push_result_ok,
  input  logic [8:0]  ext_free,

  // unit status and events
  input  logic        reads_idle,
  input  logic        stream_done,
  input  logic        walk_error,
  input  logic [2:0]  err_cause,
  input  logic        packet_open,
  input  logic        pkt_sent,
  input  logic        zero_skip,
  input  logic        late_pkt
);

  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] RUNNING  = 2'd1;
  localparam logic [1:0] STOPPING = 2'd2;

  logic        apply_seen;
  logic        push_seen;
  logic        snap_seen;
  logic        apply_take;
  logic        push_take;
  logic        snap_take;
  logic        push_wait;
  logic        push_done;
  logic        push_enter;
  logic [1:0]  epoch;
  logic        apply_current;
  logic        push_current;
  logic [1:0]  state;
  logic        start;
  logic        error_stop;
  logic        done_stop;
  logic        abort_stop;
  logic        finish;
  logic [2:0]  err_cause_q;
  logic [31:0] pkt_count;
  logic [15:0] zero_count;
  logic [15:0] late_count;
  logic [1:0]  done_count;
  logic [1:0]  error_count;

  // request synchronizers
  sync_cell u_sync_apply_req (
    .clk (clk),
    .d   (apply_req),
    .q   (apply_seen)
  );

  sync_cell u_sync_push_req (
    .clk (clk),
    .d   (push_req),
    .q   (push_seen)
  );

  sync_cell u_sync_snap_req (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_seen)
  );

  // Requests wait out the clear cycle, so that a start or a push never meets the clear of
  // the units.
  assign apply_take = apply_seen && !apply_ack && !clear;
  assign push_take  = push_seen && !push_ack && !push_wait && !clear;
  assign snap_take  = snap_seen && !snap_ack;

  assign apply_current = hold_apply_epoch == epoch;
  assign push_current  = hold_push_epoch == epoch;

  // run state
  assign start      = apply_take && apply_current && hold_enable && state == IDLE;
  assign error_stop = state == RUNNING && walk_error;
  assign done_stop  = state == RUNNING && stream_done && !walk_error;
  assign abort_stop = state == RUNNING && apply_take && apply_current && !hold_enable && !walk_error &&
                      !stream_done;
  assign finish     = state == STOPPING && reads_idle && !packet_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (start) begin
      state <= RUNNING;
    end else if (error_stop || done_stop || abort_stop) begin
      state <= STOPPING;
    end else if (finish) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort <= 1'b0;
      clear <= 1'b0;
    end else begin
      if (error_stop || abort_stop) begin
        abort <= 1'b1;
      end else if (finish) begin
        abort <= 1'b0;
      end
      clear <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= 2'd0;
    end else if (finish) begin
      epoch <= epoch + 2'd1;
    end
  end

  assign run      = state == RUNNING;
  assign stopping = state == STOPPING;

  // APPLY. The acknowledges reset asynchronously, as the rate request does, so that the
  // hclk side never sees one left over from before a replay reset. The clock has stopped
  // by then and a synchronous reset would act only when it restarts.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      apply_ack <= 1'b0;
    end else if (apply_take) begin
      apply_ack <= 1'b1;
    end else if (!apply_seen) begin
      apply_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_take) begin
      apply_refused <= (state != IDLE || !apply_current) && hold_rate != rate_200g;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pace_scale <= 16'd0;
      pace_slack <= 16'd256;
      max_caplen <= 14'd9600;
      arcache    <= 4'h3;
      arprot     <= 3'h0;
    end else if (apply_take && apply_current) begin
      pace_scale <= hold_pace_scale;
      pace_slack <= hold_pace_slack;
      max_caplen <= hold_max_caplen;
      arcache    <= hold_arcache;
      arprot     <= hold_arprot;
    end
  end

  // The rate request resets asynchronously because rst_n stops the replay clock at once.
  // It must read 400G before the mux's own flops leave reset, or the mux would restart
  // on clk200.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rate_200g <= 1'b0;
    end else if (apply_take && apply_current && state == IDLE) begin
      rate_200g <= hold_rate;
    end
  end

  // extent push
  assign push_enter = push_take && push_current && !stopping;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
      push_wait  <= 1'b0;
    end else begin
      push_valid <= push_enter;
      if (push_enter) begin
        push_wait <= 1'b1;
      end else if (push_result_valid) begin
        push_wait <= 1'b0;
      end
    end
  end

  assign push_done = (push_take && !push_enter) || (push_wait && push_result_valid);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      push_ack <= 1'b0;
    end else if (push_done) begin
      push_ack <= 1'b1;
    end else if (!push_seen) begin
      push_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_take) begin
      push_data <= hold_extent;
    end
  end

  always_ff @(posedge clk) begin
    if (push_done) begin
      push_ok <= push_wait && push_result_ok;
    end
  end

  // counters, cleared when a replay starts
  always_ff @(posedge clk) begin
    if (rst || start) begin
      pkt_count <= 32'd0;
    end else if (pkt_sent) begin
      pkt_count <= pkt_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      zero_count <= 16'd0;
    end else if (zero_skip && !(&zero_count)) begin
      zero_count <= zero_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      late_count <= 16'd0;
    end else if (late_pkt && !(&late_count)) begin
      late_count <= late_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      err_cause_q <= 3'd0;
    end else if (error_stop) begin
      err_cause_q <= err_cause;
    end
  end

  // wrapping event counts
  always_ff @(posedge clk) begin
    if (rst) begin
      done_count  <= 2'd0;
      error_count <= 2'd0;
    end else begin
      if (done_stop) begin
        done_count <= done_count + 2'd1;
      end
      if (error_stop) begin
        error_count <= error_count + 2'd1;
      end
    end
  end

  // snapshot
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_seen) begin
      snap_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_take) begin
      replay_state       <= state;
      replay_rate        <= rate_200g;
      replay_ext_free    <= ext_free;
      replay_err_cause   <= err_cause_q;
      replay_pkt_count   <= pkt_count;
      replay_zero_count  <= zero_count;
      replay_late_count  <= late_count;
      replay_done_count  <= done_count;
      replay_error_count <= error_count;
      replay_epoch       <= epoch;
    end
  end

endmodule
