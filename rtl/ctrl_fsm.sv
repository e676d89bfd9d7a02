// hclk side of the crossings to the replay domain.
// APPLY and extent pushes each run a four-phase handshake: the request rises with the
// data already in a holding register and falls once the acknowledge is seen, and a new
// request waits until the acknowledge has fallen. A snapshot request runs all the time
// and loads the status copies. ahb_hreset_n alone never touches a handshake or a holding
// register, so a reset in mid-transfer cannot start a request before the acknowledge of
// the last one has come back. Each APPLY and push carries the replay epoch that the last
// read of STATUS returned, which tells the replay side which replay software wrote it for.
module ctrl_fsm (
  input  logic        clk,
  input  logic        reset_n,

  // from the registers
  input  logic        apply_write,
  input  logic        push_write,
  input  logic        status_read,
  input  logic [31:0] reg_wdata,
  input  logic [15:0] pace_scale,
  input  logic [15:0] pace_slack,
  input  logic [13:0] max_caplen,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  input  logic [31:0] ext_lo,

  // status to the registers
  output logic        apply_busy,
  output logic        push_busy,
  output logic        rate_refused,
  output logic        replay_reset,
  output logic [1:0]  snap_state,
  output logic        snap_rate,
  output logic [8:0]  snap_ext_free,
  output logic [2:0]  snap_err_cause,
  output logic [31:0] snap_pkt_count,
  output logic [15:0] snap_zero_count,
  output logic [15:0] snap_late_count,
  output logic        done_event,
  output logic        error_event,
  output logic        push_lost_event,

  // APPLY crossing
  output logic        apply_req,
  output logic        hold_enable,
  output logic        hold_rate,
  output logic [15:0] hold_pace_scale,
  output logic [15:0] hold_pace_slack,
  output logic [13:0] hold_max_caplen,
  output logic [3:0]  hold_arcache,
  output logic [2:0]  hold_arprot,
  output logic [1:0]  hold_apply_epoch,
  input  logic        apply_ack,
  input  logic        apply_refused,

  // push crossing
  output logic        push_req,
  output logic [63:0] hold_extent,
  output logic [1:0]  hold_push_epoch,
  input  logic        push_ack,
  input  logic        push_ok,

  // snapshot crossing
  output logic        snap_req,
  input  logic        snap_ack,
  input  logic [1:0]  replay_state,
  input  logic        replay_rate,
  input  logic [8:0]  replay_ext_free,
  input  logic [2:0]  replay_err_cause,
  input  logic [31:0] replay_pkt_count,
  input  logic [15:0] replay_zero_count,
  input  logic [15:0] replay_late_count,
  input  logic [1:0]  replay_done_count,
  input  logic [1:0]  replay_error_count,
  input  logic [1:0]  replay_epoch,

  // replay reset synchronizer output
  input  logic        replay_rst
);

  logic       apply_ack_seen;
  logic       push_ack_seen;
  logic       snap_ack_seen;
  logic       apply_start;
  logic       push_start;
  logic       snap_load;
  logic [1:0] done_seen;
  logic [1:0] error_seen;
  logic [1:0] snap_epoch;
  logic [1:0] read_epoch;
  logic       power_up;

  // acknowledge and reset synchronizers
  sync_cell u_sync_apply_ack (
    .clk (clk),
    .d   (apply_ack),
    .q   (apply_ack_seen)
  );

  sync_cell u_sync_push_ack (
    .clk (clk),
    .d   (push_ack),
    .q   (push_ack_seen)
  );

  sync_cell u_sync_snap_ack (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_seen)
  );

  sync_cell u_sync_replay_rst (
    .clk (clk),
    .d   (replay_rst),
    .q   (replay_reset)
  );

  // Requests are cleared only while both domains are in reset, as at power-up. A lone
  // replay reset leaves a request in flight to be taken after it.
  assign power_up = !reset_n && replay_reset;

  // APPLY
  assign apply_busy  = apply_req || apply_ack_seen;
  assign apply_start = apply_write && !apply_busy && reset_n;

  always_ff @(posedge clk) begin
    if (power_up) begin
      apply_req <= 1'b0;
    end else if (apply_start) begin
      apply_req <= 1'b1;
    end else if (apply_ack_seen) begin
      apply_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_start) begin
      hold_enable     <= reg_wdata[0];
      hold_rate       <= reg_wdata[1];
      hold_pace_scale <= pace_scale;
      hold_pace_slack <= pace_slack;
      hold_max_caplen <= max_caplen;
      hold_arcache    <= arcache;
      hold_arprot     <= arprot;
    end
  end

  // A replay reset restarts the epoch at zero. rst_n lasts longer than our view of it
  // takes to arrive, so the replay side is still in reset when the epoch of a request in
  // flight is cleared here.
  always_ff @(posedge clk) begin
    if (replay_reset) begin
      hold_apply_epoch <= 2'd0;
    end else if (apply_start) begin
      hold_apply_epoch <= read_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rate_refused <= 1'b0;
    end else if (apply_req && apply_ack_seen) begin
      rate_refused <= apply_refused;
    end
  end

  // extent push
  assign push_busy  = push_req || push_ack_seen;
  assign push_start = push_write && !push_busy && reset_n;

  always_ff @(posedge clk) begin
    if (power_up) begin
      push_req <= 1'b0;
    end else if (push_start) begin
      push_req <= 1'b1;
    end else if (push_ack_seen) begin
      push_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_start) begin
      hold_extent <= {reg_wdata, ext_lo};
    end
  end

  always_ff @(posedge clk) begin
    if (replay_reset) begin
      hold_push_epoch <= 2'd0;
    end else if (push_start) begin
      hold_push_epoch <= read_epoch;
    end
  end

  assign push_lost_event = (push_write && push_busy) || (push_req && push_ack_seen && !push_ok);

  // status snapshot
  // The request simply follows the inverted acknowledge, so the handshake runs without
  // a break and the copies are renewed as often as it allows.
  always_ff @(posedge clk) begin
    if (power_up) begin
      snap_req <= 1'b0;
    end else begin
      snap_req <= !snap_ack_seen;
    end
  end

  // A snapshot that arrives while the replay domain is seen in reset is dropped, because
  // it may have been taken before the reset and would raise a stale event.
  assign snap_load = reset_n && snap_req && snap_ack_seen && !replay_reset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snap_state      <= 2'd0;
      snap_rate       <= 1'b0;
      snap_ext_free   <= 9'd256;
      snap_err_cause  <= 3'd0;
      snap_pkt_count  <= 32'd0;
      snap_zero_count <= 16'd0;
      snap_late_count <= 16'd0;
    end else if (snap_load) begin
      snap_state      <= replay_state;
      snap_rate       <= replay_rate;
      snap_ext_free   <= replay_ext_free;
      snap_err_cause  <= replay_err_cause;
      snap_pkt_count  <= replay_pkt_count;
      snap_zero_count <= replay_zero_count;
      snap_late_count <= replay_late_count;
    end
  end

  // Done and error events. The replay side counts them, and a count that differs from the
  // last one seen raises the interrupt bit. The last-seen counts follow the replay domain's
  // reset, which clears the counts there, and not ahb_hreset_n, so that a replay that ends
  // just after an hclk reset still raises its event.
  always_ff @(posedge clk) begin
    if (replay_reset) begin
      done_seen  <= 2'd0;
      error_seen <= 2'd0;
    end else if (snap_load) begin
      done_seen  <= replay_done_count;
      error_seen <= replay_error_count;
    end
  end

  // The epochs survive ahb_hreset_n like the event counts, so a request written right
  // after an hclk reset still names the replay that software last saw.
  always_ff @(posedge clk) begin
    if (replay_reset) begin
      snap_epoch <= 2'd0;
    end else if (snap_load) begin
      snap_epoch <= replay_epoch;
    end
  end

  // Requests take the epoch of the last STATUS read and not the newest snapshot's. The
  // snapshot can turn idle between a read that showed a replay running and the write
  // that follows it, and the request would then name the next replay.
  always_ff @(posedge clk) begin
    if (replay_reset) begin
      read_epoch <= 2'd0;
    end else if (status_read) begin
      read_epoch <= snap_epoch;
    end
  end

  assign done_event  = snap_load && replay_done_count != done_seen;
  assign error_event = snap_load && replay_error_count != error_seen;

endmodule
