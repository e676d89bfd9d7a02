// Pacer and MAC output stage under the walker's and the replay control's guarantees
module pacer_bound (
  input  logic         clk,
  input  logic         rst,
  input  logic         finish,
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
  input  logic         ts_push,
  input  logic [63:0]  ts_value,
  input  logic         walk_done,
  input  logic         walk_busy,
  input  logic         mac_tx_ready
);

  localparam int CREDITS = 5;

  logic         clear;
  logic         word_taken;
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
  logic [319:0] mac_tx_data;
  logic [1:0]   mac_tx_seg_valid;
  logic [1:0]   mac_tx_sop;
  logic [1:0]   mac_tx_eop;
  logic [9:0]   mac_tx_empty;
  logic [1:0]   mac_tx_error;
  logic         pkt_sent;
  logic         stream_done;
  logic         packet_open;

  pacer #(
    .QUEUE_DEPTH (CREDITS)
  ) u_pacer (
    .clk         (clk),
    .test_enable (1'b0),
    .*
  );

  mac_out u_mac_out (.*);

  // Start from reset
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done) begin
      assume (rst);
    end
  end

  // Clear, as the replay control makes it
  // finish stands for the stopping state with every read answered. The control also
  // needs packet_open low, and raises clear in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b0;
    end else begin
      clear <= finish && !packet_open;
    end
  end

  // Walker credits
  logic [3:0] credit;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      credit <= 4'(CREDITS);
    end else begin
      credit <= credit - {3'd0, word_valid} + {3'd0, word_taken};
    end
  end

  // Packet framing on the walker's stream
  logic in_packet;
  logic in_packet_mid;
  logic in_packet_next;

  function automatic logic after_segment(input logic open, input logic valid,
                                         input logic sop, input logic eop);
    after_segment = valid ? ((open || sop) && !eop) : open;
  endfunction

  assign in_packet_mid  = after_segment(in_packet, word_seg_valid[0], word_sop[0], word_eop[0]);
  assign in_packet_next = after_segment(in_packet_mid, word_seg_valid[1], word_sop[1], word_eop[1]);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      in_packet <= 1'b0;
    end else if (word_valid) begin
      in_packet <= in_packet_next;
    end
  end

  // Walker guarantees
  always_comb begin
    if (word_valid) begin
      assume (walk_busy);
      assume (credit != 4'd0);
      assume (word_sop[0] == (word_seg_valid[0] && !in_packet));
      assume (word_sop[1] == (word_seg_valid[1] && !in_packet_mid));
    end
  end

  // Waiting packets
  // A packet waits from its gate to the cycle after its first word is taken. It is then in
  // the pacer's output word, the skid word while that is owed, the word on the port or
  // the word taken in the cycle before. A parked output word has not passed the gate, so
  // only the registered valid counts.
  logic [2:0] first_words;

  assign first_words = 3'(u_pacer.out_valid && (pace_sop != 2'b00))
                     + 3'(u_mac_out.skid_full && (u_mac_out.skid_word[323:322] != 2'b00))
                     + 3'(mac_tx_valid && (mac_tx_sop != 2'b00))
                     + 3'(sop_sent);

  always_comb begin
    if (reset_done) begin
      a_count_exact: assert (u_pacer.pend_count == first_words);
      a_count_bound: assert (u_pacer.pend_count <= 3'd3);
      a_slot_bound: assert (!(u_pacer.gate_fire && (u_pacer.pend_slot >= 3'd3)));
      a_parked_first: assert (!u_pacer.parked || (pace_seg_valid[0] && pace_sop[0]));
    end
  end

  // The bound is reached
  always_comb begin
    if (reset_done) begin
      c_three_waiting: cover (u_pacer.pend_count == 3'd3);
      c_gate_at_three: cover (u_pacer.gate_fire && u_pacer.sop_sent && (u_pacer.pend_count == 3'd3));
      c_parked_pass: cover (u_pacer.parked && u_pacer.gate_fire && (u_pacer.pend_count == 3'd2));
    end
  end

endmodule
