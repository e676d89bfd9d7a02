// Replay engine top level
`ifndef REPLAY_RING_SLOTS
`define REPLAY_RING_SLOTS 32
`endif

module replay_engine #(
  parameter int RING_SLOTS = `REPLAY_RING_SLOTS,
  localparam int ID_WIDTH = $clog2(RING_SLOTS)
) (
  // clocks, resets and test
  input  logic                clk400,
  input  logic                clk200,
  input  logic                hclk,
  input  logic                scan_clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,
  output logic                replay_clk,

  // AXI4 read master, west edge
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [39:0]         axi_araddr,
  output logic [ID_WIDTH-1:0] axi_arid,
  output logic [7:0]          axi_arlen,
  output logic [3:0]          axi_arcache,
  output logic [2:0]          axi_arprot,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [511:0]        axi_rdata,
  input  logic [ID_WIDTH-1:0] axi_rid,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,

  // MAC client transmit, east edge
  output logic                mac_tx_valid,
  input  logic                mac_tx_ready,
  output logic [319:0]        mac_tx_data,
  output logic [1:0]          mac_tx_seg_valid,
  output logic [1:0]          mac_tx_sop,
  output logic [1:0]          mac_tx_eop,
  output logic [9:0]          mac_tx_empty,
  output logic [1:0]          mac_tx_error,

  // AHB-Lite slave and interrupt, north edge
  input  logic                ahb_hreset_n,
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,
  output logic                irq
);

  // clocking
  logic mux_clock;
  logic clk;
  logic bus_clock;
  logic rst;
  logic rst_port;
  logic rate_200g;

  rate_mux u_rate_mux (
    .clk400    (clk400),
    .clk200    (clk200),
    .rst_n     (rst_n),
    .rate_200g (rate_200g),
    .clk_out   (mux_clock)
  );

  clock_mux u_replay_test_mux (
    .clk_func  (mux_clock),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  clock_mux u_hclk_test_mux (
    .clk_func  (hclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (bus_clock)
  );

  // The forwarded clock is a leaf of the replay clock tree, so the AXI bridge and the MAC
  // see the clock of the engine's port registers.
  clock_buf u_replay_clk_buf (
    .clk_in  (clk),
    .clk_out (replay_clk)
  );

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst      (rst),
    .rst_port (rst_port)
  );

  // Scan chains are stitched in the layout flow, which also drives scan_out
  assign scan_out = 16'd0;

  // AHB slave, registers and the hclk side of the crossings
  logic        reg_write;
  logic        reg_read;
  logic [9:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        apply_write;
  logic        push_write;
  logic        status_read;
  logic [15:0] reg_pace_scale;
  logic [15:0] reg_pace_slack;
  logic [13:0] reg_max_caplen;
  logic [3:0]  reg_arcache;
  logic [2:0]  reg_arprot;
  logic [31:0] reg_ext_lo;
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

  ahb_if u_ahb_if (
    .clk       (bus_clock),
    .reset_n   (ahb_hreset_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hready    (ahb_hready),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_index (reg_index),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  regs #(
    .RING_SLOTS (RING_SLOTS)
  ) u_regs (
    .clk             (bus_clock),
    .reset_n         (ahb_hreset_n),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_index       (reg_index),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .apply_write     (apply_write),
    .push_write      (push_write),
    .status_read     (status_read),
    .pace_scale      (reg_pace_scale),
    .pace_slack      (reg_pace_slack),
    .max_caplen      (reg_max_caplen),
    .arcache         (reg_arcache),
    .arprot          (reg_arprot),
    .ext_lo          (reg_ext_lo),
    .apply_busy      (apply_busy),
    .push_busy       (push_busy),
    .rate_refused    (rate_refused),
    .replay_reset    (replay_reset),
    .snap_state      (snap_state),
    .snap_rate       (snap_rate),
    .snap_ext_free   (snap_ext_free),
    .snap_err_cause  (snap_err_cause),
    .snap_pkt_count  (snap_pkt_count),
    .snap_zero_count (snap_zero_count),
    .snap_late_count (snap_late_count),
    .done_event      (done_event),
    .error_event     (error_event),
    .push_lost_event (push_lost_event),
    .irq             (irq)
  );

  // crossings
  logic        apply_req;
  logic        hold_enable;
  logic        hold_rate;
  logic [15:0] hold_pace_scale;
  logic [15:0] hold_pace_slack;
  logic [13:0] hold_max_caplen;
  logic [3:0]  hold_arcache;
  logic [2:0]  hold_arprot;
  logic [1:0]  hold_apply_epoch;
  logic        apply_ack;
  logic        apply_refused;
  logic        push_req;
  logic [63:0] hold_extent;
  logic [1:0]  hold_push_epoch;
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

  ctrl_fsm u_ctrl_fsm (
    .clk                (bus_clock),
    .reset_n            (ahb_hreset_n),
    .apply_write        (apply_write),
    .push_write         (push_write),
    .status_read        (status_read),
    .reg_wdata          (reg_wdata),
    .pace_scale         (reg_pace_scale),
    .pace_slack         (reg_pace_slack),
    .max_caplen         (reg_max_caplen),
    .arcache            (reg_arcache),
    .arprot             (reg_arprot),
    .ext_lo             (reg_ext_lo),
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

  // replay control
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
  logic        push_result_ok;
  logic [8:0]  ext_free;
  logic        reads_idle;
  logic        stream_done;
  logic        walk_error;
  logic [2:0]  err_cause;
  logic        packet_open;
  logic        pkt_sent;
  logic        zero_skip;
  logic        late_pkt;

  replay_ctrl u_replay_ctrl (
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
    .push_result_ok     (push_result_ok),
    .ext_free           (ext_free),
    .reads_idle         (reads_idle),
    .stream_done        (stream_done),
    .walk_error         (walk_error),
    .err_cause          (err_cause),
    .packet_open        (packet_open),
    .pkt_sent           (pkt_sent),
    .zero_skip          (zero_skip),
    .late_pkt           (late_pkt)
  );

  // issuer and extent queue
  logic            issuer_arvalid;
  logic            credit_return;
  logic [1:0]      complete_valid;
  logic [1:0][5:0] complete_block;
  logic            complete_bad;
  logic            issue_valid;
  logic [5:0]      issue_block;
  logic            issue_last;
  logic [8:0]      eos_last_m1;

  issuer #(
    .RING_SLOTS (RING_SLOTS)
  ) u_issuer (
    .clk               (clk),
    .rst               (rst),
    .clear             (clear),
    .run               (run),
    .stopping          (stopping),
    .arcache           (arcache),
    .arprot            (arprot),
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
    .axi_arvalid       (issuer_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot)
  );

  // ingest and ring
  logic                ingest_rready;
  logic                wr_valid;
  logic [8:0]          wr_beat;
  logic                wr_bad;
  logic [511:0]        wr_data;
  logic                wr_ready;
  logic [1:0]          close_valid;
  logic [1:0][5:0]     close_block;
  logic                close_bad;
  logic                rd_valid;
  logic [8:0]          rd_beat;
  logic [511:0]        rd_data;
  logic                rd_data_valid;

  ingest #(
    .RING_SLOTS (RING_SLOTS)
  ) u_ingest (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (ingest_rready),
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
    .test_enable   (scan_en),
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

  // slot tracker
  logic rel_valid;
  logic rel_bad;
  logic rel_last;
  logic blk_read;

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

  // walker
  // Five words cover the loop from the planner through the aligner to the pacer's
  // queue and back, so the pacer's queue holds five.
  localparam int WORD_CREDITS = 5;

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
  logic         walk_done;
  logic         walk_busy;

  walker #(
    .CREDITS (WORD_CREDITS)
  ) u_walker (
    .clk            (clk),
    .test_enable    (scan_en),
    .rst            (rst),
    .clear          (clear),
    .run            (run),
    .stopping       (stopping),
    .abort          (abort),
    .max_caplen     (max_caplen),
    .rel_valid      (rel_valid),
    .rel_bad        (rel_bad),
    .rel_last       (rel_last),
    .eos_last_m1    (eos_last_m1),
    .blk_read       (blk_read),
    .rd_valid       (rd_valid),
    .rd_beat        (rd_beat),
    .rd_data        (rd_data),
    .rd_data_valid  (rd_data_valid),
    .walk_error     (walk_error),
    .err_cause      (err_cause),
    .zero_skip      (zero_skip),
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
    .walk_done      (walk_done),
    .walk_busy      (walk_busy)
  );

  // pacer and MAC output stage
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
  logic         mac_valid;

  pacer #(
    .QUEUE_DEPTH (WORD_CREDITS)
  ) u_pacer (
    .clk            (clk),
    .test_enable    (scan_en),
    .rst            (rst),
    .clear          (clear),
    .stopping       (stopping),
    .abort          (abort),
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
    .walk_done      (walk_done),
    .walk_busy      (walk_busy),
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

  mac_out u_mac_out (
    .clk              (clk),
    .rst              (rst),
    .clear            (clear),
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
    .mac_tx_valid     (mac_valid),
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

  // No port takes a transfer while the logic behind it is in reset. The reset rises with
  // rst_n while the replay clock is already stopped, so these three are forced low here.
  assign axi_arvalid  = issuer_arvalid && !rst_port;
  assign axi_rready   = ingest_rready && !rst_port;
  assign mac_tx_valid = mac_valid && !rst_port;

endmodule
