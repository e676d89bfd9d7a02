// Status snapshot between ctrl_fsm and replay_ctrl across one-cycle hclk resets
`timescale 1ns / 1ps

module tb_ctrl;

  // Replay clock period (1.6 ns for 200G, 0.8 ns for 400G) and hclk at 5 ns
  real replay_ns = 1.6;
  localparam int OFFSETS = 16;
  localparam int PHASES = 32;
  localparam int TRIAL_CYCLES = 300;
  localparam int SERIES_CYCLES = 100;
  localparam int LOAD_GAP_LIMIT = 40;

  logic hclk = 0;
  logic clk = 0;
  logic reset_n = 0;
  logic rst = 1;

  initial
    forever #2.5 hclk = ~hclk;

  // The replay clock stops while the replay domain is in reset, as rst_n stops it in the
  // engine, and restarts with its first rising edge phase plus one period after the hclk
  // rising edge at anchor.
  bit clk_run = 0;
  realtime clk_anchor = 0;
  real clk_phase_ns = 0.0;

  initial begin
    forever begin
      wait (clk_run);
      #(clk_anchor + clk_phase_ns + replay_ns - $realtime);
      while (clk_run) begin
        clk = 1;
        #(replay_ns / 2.0);
        clk = 0;
        #(replay_ns / 2.0);
      end
    end
  end

  // hclk side
  logic        apply_busy;
  logic        push_busy;
  logic        rate_refused;
  logic        replay_reset;
  logic [1:0]  snap_state;
  logic        snap_rate;
  logic [8:0]  snap_ext_free;
  logic [2:0]  snap_err_cause;
  logic [31:0] snap_pkt_count;
  logic [15:0] snap_zero_count;
  logic [15:0] snap_late_count;
  logic        done_event;
  logic        error_event;
  logic        push_lost_event;

  // crossings
  logic        apply_req;
  logic        hold_enable;
  logic        hold_rate;
  logic [15:0] hold_pace_scale;
  logic [15:0] hold_pace_slack;
  logic [13:0] hold_max_caplen;
  logic [3:0]  hold_arcache;
  logic [2:0]  hold_arprot;
  logic        apply_ack;
  logic        apply_refused;
  logic        push_req;
  logic [63:0] hold_extent;
  logic        push_ack;
  logic        push_ok;
  logic        snap_req;
  logic        snap_ack;
  logic [1:0]  replay_state;
  logic        replay_rate;
  logic [8:0]  replay_ext_free;
  logic [2:0]  replay_err_cause;
  logic [31:0] replay_pkt_count;
  logic [15:0] replay_zero_count;
  logic [15:0] replay_late_count;
  logic [1:0]  replay_done_count;
  logic [1:0]  replay_error_count;
  logic [1:0]  replay_epoch;
  logic [1:0]  hold_apply_epoch;
  logic [1:0]  hold_push_epoch;

  // replay side
  logic        rate_200g;
  logic        run;
  logic        stopping;
  logic        abort;
  logic        clear;
  logic [13:0] max_caplen;
  logic [15:0] pace_scale;
  logic [15:0] pace_slack;
  logic [3:0]  arcache;
  logic [2:0]  arprot;
  logic        push_valid;
  logic [63:0] push_data;
  logic        push_result_valid;
  logic [8:0]  ext_free;
  logic        zero_skip;
  logic        late_pkt;

  ctrl_fsm u_fsm (
    .clk                (hclk),
    .reset_n            (reset_n),
    .apply_write        (1'b0),
    .push_write         (1'b0),
    .status_read        (1'b0),
    .reg_wdata          (32'd0),
    .pace_scale         (16'd0),
    .pace_slack         (16'd256),
    .max_caplen         (14'd9600),
    .arcache            (4'h3),
    .arprot             (3'h0),
    .ext_lo             (32'd0),
    .apply_busy         (apply_busy),
    .push_busy          (push_busy),
    .rate_refused       (rate_refused),
    .replay_reset       (replay_reset),
    .snap_state         (snap_state),
    .snap_rate          (snap_rate),
    .snap_ext_free      (snap_ext_free),
    .snap_err_cause     (snap_err_cause),
    .snap_pkt_count     (snap_pkt_count),
    .snap_zero_count    (snap_zero_count),
    .snap_late_count    (snap_late_count),
    .done_event         (done_event),
    .error_event        (error_event),
    .push_lost_event    (push_lost_event),
    .apply_req          (apply_req),
    .hold_enable        (hold_enable),
    .hold_rate          (hold_rate),
    .hold_pace_scale    (hold_pace_scale),
    .hold_pace_slack    (hold_pace_slack),
    .hold_max_caplen    (hold_max_caplen),
    .hold_arcache       (hold_arcache),
    .hold_arprot        (hold_arprot),
    .hold_apply_epoch   (hold_apply_epoch),
    .apply_ack          (apply_ack),
    .apply_refused      (apply_refused),
    .push_req           (push_req),
    .hold_extent        (hold_extent),
    .hold_push_epoch    (hold_push_epoch),
    .push_ack           (push_ack),
    .push_ok            (push_ok),
    .snap_req           (snap_req),
    .snap_ack           (snap_ack),
    .replay_state       (replay_state),
    .replay_rate        (replay_rate),
    .replay_ext_free    (replay_ext_free),
    .replay_err_cause   (replay_err_cause),
    .replay_pkt_count   (replay_pkt_count),
    .replay_zero_count  (replay_zero_count),
    .replay_late_count  (replay_late_count),
    .replay_done_count  (replay_done_count),
    .replay_error_count (replay_error_count),
    .replay_epoch       (replay_epoch),
    .replay_rst         (rst)
  );

  replay_ctrl u_ctrl (
    .clk                (clk),
    .rst                (rst),
    .apply_req          (apply_req),
    .hold_enable        (hold_enable),
    .hold_rate          (hold_rate),
    .hold_pace_scale    (hold_pace_scale),
    .hold_pace_slack    (hold_pace_slack),
    .hold_max_caplen    (hold_max_caplen),
    .hold_arcache       (hold_arcache),
    .hold_arprot        (hold_arprot),
    .hold_apply_epoch   (hold_apply_epoch),
    .apply_ack          (apply_ack),
    .apply_refused      (apply_refused),
    .push_req           (push_req),
    .hold_extent        (hold_extent),
    .hold_push_epoch    (hold_push_epoch),
    .push_ack           (push_ack),
    .push_ok            (push_ok),
    .snap_req           (snap_req),
    .snap_ack           (snap_ack),
    .replay_state       (replay_state),
    .replay_rate        (replay_rate),
    .replay_ext_free    (replay_ext_free),
    .replay_err_cause   (replay_err_cause),
    .replay_pkt_count   (replay_pkt_count),
    .replay_zero_count  (replay_zero_count),
    .replay_late_count  (replay_late_count),
    .replay_done_count  (replay_done_count),
    .replay_error_count (replay_error_count),
    .replay_epoch       (replay_epoch),
    .rate_200g          (rate_200g),
    .run                (run),
    .stopping           (stopping),
    .abort              (abort),
    .clear              (clear),
    .max_caplen         (max_caplen),
    .pace_scale         (pace_scale),
    .pace_slack         (pace_slack),
    .arcache            (arcache),
    .arprot             (arprot),
    .push_valid         (push_valid),
    .push_data          (push_data),
    .push_result_valid  (push_result_valid),
    .push_result_ok     (1'b1),
    .ext_free           (ext_free),
    .reads_idle         (1'b1),
    .stream_done        (1'b0),
    .walk_error         (1'b0),
    .err_cause          (3'd0),
    .packet_open        (1'b0),
    .pkt_sent           (1'b1),
    .zero_skip          (zero_skip),
    .late_pkt           (late_pkt)
  );

  // A packet is counted in every replay cycle, so every snapshot carries a new PKT_COUNT
  // and every load that the hclk side takes changes its copy
  always_ff @(posedge clk) begin
    push_result_valid <= push_valid;
    zero_skip <= 1'($urandom);
    late_pkt <= 1'($urandom);
    if (rst || ext_free == 9'd0)
      ext_free <= 9'd256;
    else
      ext_free <= ext_free - 9'd1;
  end

  // Reload times of the replay side's snapshot registers
  bit measuring = 0;
  realtime reloads [$];

  always @(replay_state or replay_rate or replay_ext_free or replay_err_cause or replay_pkt_count
           or replay_zero_count or replay_late_count or replay_done_count or replay_error_count) begin
    if (measuring) begin
      reloads.push_back($realtime);
      if (reloads.size() > 32)
        void'(reloads.pop_front());
    end
  end

  // Loads of the hclk copies, seen as a change of the PKT_COUNT copy at a rising edge of hclk
  // outside ahb_hreset_n. Each load is judged 10 ps after its edge, once every reload of the
  // same time step is recorded.
  logic [31:0] copy_before;
  int unsigned loads = 0;
  int unsigned close_loads = 0;
  int unsigned trial_close = 0;
  int unsigned stalls = 0;
  real closest = 1.0e9;
  realtime last_load = 0;
  string trial_name = "";

  always @(negedge hclk)
    copy_before = snap_pkt_count;

  always @(posedge hclk) begin
    realtime edge_time;
    realtime reload;
    edge_time = $realtime;
    #0.01;
    if (measuring && reset_n === 1'b1 && snap_pkt_count !== copy_before) begin
      reload = -1.0;
      foreach (reloads[i])
        if (reloads[i] <= edge_time)
          reload = reloads[i];
      loads++;
      if (reload >= 0.0) begin
        if (edge_time - reload < closest)
          closest = edge_time - reload;
        if (edge_time - reload < replay_ns) begin
          close_loads++;
          trial_close++;
          if (close_loads <= 10)
            $display("CTRL FAIL: %s: load at %0.3f ns, %0.3f ns after the replay side reloaded",
                     trial_name, edge_time, edge_time - reload);
        end
      end
      last_load = edge_time;
    end else if (measuring && edge_time - last_load > LOAD_GAP_LIMIT * 5.0) begin
      stalls++;
      if (stalls <= 10)
        $display("CTRL FAIL: %s: no load of the copies in %0d hclk cycles before %0.3f ns",
                 trial_name, LOAD_GAP_LIMIT, edge_time);
      last_load = edge_time;
    end
  end

  // Both resets, then the replay clock restarted at the given phase
  task automatic restart(input real phase_ns);
    measuring = 0;
    @(negedge hclk);
    reset_n = 0;
    rst = 1;
    clk_run = 0;
    repeat (4) @(negedge hclk);
    @(posedge hclk);
    clk_anchor = $realtime;
    clk_phase_ns = phase_ns;
    clk_run = 1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst = 0;
    @(negedge hclk);
    reset_n = 1;
    repeat (40) @(negedge hclk);
    reloads.delete();
    last_load = $realtime;
    measuring = 1;
  endtask

  // ahb_hreset_n low for one cycle at the rising edge offset + 1 edges after the one at
  // which snap_req rose, then cycles more cycles measured
  task automatic pulse(input int offset, input int cycles);
    logic request_before;
    forever begin
      @(negedge hclk);
      request_before = snap_req;
      @(posedge hclk);
      #0.01;
      if (snap_req === 1'b1 && request_before === 1'b0)
        break;
    end
    repeat (offset) @(posedge hclk);
    @(negedge hclk);
    reset_n = 0;
    @(negedge hclk);
    reset_n = 1;
    last_load = $realtime;
    repeat (cycles) @(negedge hclk);
  endtask

  int unsigned trials = 0;
  int unsigned bad_trials = 0;

  task automatic judge_trial();
    trials++;
    if (trial_close != 0)
      bad_trials++;
    trial_close = 0;
  endtask

  initial begin
    int unsigned series_bad;
    void'($value$plusargs("replay_ns=%f", replay_ns));
    $display("CTRL replay clock %0.2f ns, hclk 5.00 ns", replay_ns);

    // Every phase of the replay clock against hclk, and ahb_hreset_n at each of 16 edges
    // after the snapshot request rose, each trial from both resets
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        restart(replay_ns * real'(phase) / real'(PHASES));
        trial_name = $sformatf("phase %0.3f ns, reset at edge %0d after the request rose",
                               clk_phase_ns, offset + 1);
        pulse(offset, TRIAL_CYCLES);
        judge_trial();
      end
    end
    $display("CTRL TRIALS %0d of %0d trials from reset with a load within one replay period of a reload",
             bad_trials, trials);

    // Runs of pulses with the replay domain never reset in between
    series_bad = bad_trials;
    for (int phase = 0; phase < PHASES; phase += 4) begin
      restart(replay_ns * real'(phase) / real'(PHASES));
      for (int pulse_index = 0; pulse_index < 3 * OFFSETS; pulse_index++) begin
        trial_name = $sformatf("series at phase %0.3f ns, pulse %0d at edge %0d after the request rose",
                               clk_phase_ns, pulse_index, pulse_index % OFFSETS + 1);
        pulse(pulse_index % OFFSETS, SERIES_CYCLES);
        judge_trial();
      end
    end
    $display("CTRL SERIES %0d of %0d pulses without a replay reset in between left a close load",
             bad_trials - series_bad, PHASES / 4 * 3 * OFFSETS);
    measuring = 0;

    $display("CTRL LOADS %0d loads, %0d within %0.2f ns of a reload, closest %0.3f ns, %0d gaps over %0d hclk cycles",
             loads, close_loads, replay_ns, closest, stalls, LOAD_GAP_LIMIT);
    if (close_loads != 0 || stalls != 0 || loads < trials * 20)
      $display("CTRL FAIL: %0d close loads, %0d gaps, %0d loads in %0d trials", close_loads, stalls,
               loads, trials);
    else
      $display("CTRL PASS");
    $finish;
  end

endmodule
