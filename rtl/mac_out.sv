// MAC output stage: output word register with a skid copy behind it.
// mac_tx_ready is the only load enable of the output register and goes nowhere else but
// a plain flop, because it arrives late in the cycle. The skid register keeps a copy of
// every word offered, and the registered ready then tells whether that copy is still owed.
module mac_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic         pace_valid,
  input  logic [319:0] pace_data,
  input  logic [1:0]   pace_seg_valid,
  input  logic [1:0]   pace_sop,
  input  logic [1:0]   pace_eop,
  input  logic [9:0]   pace_empty,
  input  logic [1:0]   pace_error,
  input  logic         pace_done,
  input  logic         pace_busy,
  output logic         out_ready,
  output logic         sop_sent,

  output logic         mac_tx_valid,
  input  logic         mac_tx_ready,
  output logic [319:0] mac_tx_data,
  output logic [1:0]   mac_tx_seg_valid,
  output logic [1:0]   mac_tx_sop,
  output logic [1:0]   mac_tx_eop,
  output logic [9:0]   mac_tx_empty,
  output logic [1:0]   mac_tx_error,

  output logic         pkt_sent,
  output logic         stream_done,
  output logic         packet_open
);

  localparam int WORD = 339;

  logic [WORD-1:0] pace_word;
  logic [WORD-1:0] skid_word;
  logic [WORD-1:0] offer_word;
  logic [WORD-1:0] out_word;
  logic            ready_q;
  logic            skid_full;
  logic            sop_shown;
  logic            done_sent;

  assign pace_word = {pace_valid, pace_error, pace_empty, pace_eop, pace_sop, pace_seg_valid, pace_data};

  // Skid copy
  assign skid_full  = skid_word[WORD-1] && !ready_q;
  assign out_ready  = !skid_full;
  assign offer_word = skid_full ? skid_word : pace_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= mac_tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_word[WORD-1] <= 1'b0;
    end else if (!skid_full) begin
      skid_word[WORD-1] <= pace_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_full) begin
      skid_word[WORD-2:0] <= pace_word[WORD-2:0];
    end
  end

  // Output register
  // Only the valid bit is reset, so that mac_tx_ready alone enables the data bits. The
  // data bits are masked with valid, which keeps them zero until the first load after a
  // reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_word[WORD-1] <= 1'b0;
    end else if (mac_tx_ready) begin
      out_word[WORD-1] <= offer_word[WORD-1];
    end
  end

  always_ff @(posedge clk) begin
    if (mac_tx_ready) begin
      out_word[WORD-2:0] <= offer_word[WORD-2:0];
    end
  end

  logic [WORD-2:0] shown;
  assign shown = out_word[WORD-2:0] & {(WORD-1){out_word[WORD-1]}};

  assign mac_tx_valid     = out_word[WORD-1];
  assign mac_tx_data      = shown[319:0];
  assign mac_tx_seg_valid = shown[321:320];
  assign mac_tx_sop       = shown[323:322];
  assign mac_tx_eop       = shown[325:324];
  assign mac_tx_empty     = shown[335:326];
  assign mac_tx_error     = shown[337:336];

  // Departure of a first segment, known one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      sop_shown <= 1'b0;
    end else begin
      sop_shown <= mac_tx_valid && (mac_tx_sop != 2'b00);
    end
  end

  assign sop_sent = sop_shown && ready_q;
  assign pkt_sent = sop_sent;

  // End of stream
  logic drained;
  assign drained = !skid_full && !mac_tx_valid;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      done_sent   <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      stream_done <= pace_done && drained && !done_sent;
      if (pace_done && drained) begin
        done_sent <= 1'b1;
      end
    end
  end

  assign packet_open = pace_busy || skid_full || mac_tx_valid;

endmodule
