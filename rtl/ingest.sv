// Ingest takes the AXI R beats into the ring. Every beat is registered at the west edge,
// numbered by its ID's own beat count over the whole slot and sent to the ring as global
// beat {slot, count}, unless no read of its block is outstanding, in which case it is
// dropped. Each bank's half of a block is reported complete when the ring puts its last
// write to the macros, so a walker read that follows both completions finds all eight
// beats. The block is marked bad if any of its beats had an error response.
module ingest #(
  parameter int RING_SLOTS = 64,
  localparam int ID_WIDTH = $clog2(RING_SLOTS),
  localparam int COUNT_BITS = 9 - ID_WIDTH
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,

  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [511:0]        axi_rdata,
  input  logic [ID_WIDTH-1:0] axi_rid,
  input  logic [1:0]          axi_rresp,

  input  logic                issue_valid,
  input  logic [5:0]          issue_block,

  output logic                wr_valid,
  output logic [8:0]          wr_beat,
  output logic                wr_bad,
  output logic [511:0]        wr_data,
  input  logic                wr_ready,
  input  logic [1:0]          close_valid,
  input  logic [1:0][5:0]     close_block,
  input  logic                close_bad,

  output logic [1:0]          complete_valid,
  output logic [1:0][5:0]     complete_block,
  output logic                complete_bad
);

  logic                  beat_valid;
  logic [ID_WIDTH-1:0]   beat_id;
  logic                  beat_error;
  logic [511:0]          beat_data;
  logic [COUNT_BITS-1:0] beat_count [RING_SLOTS];
  logic [RING_SLOTS-1:0] block_error;
  logic [COUNT_BITS-1:0] count_now;
  logic                  error_so_far;
  logic [63:0]           issued_map;
  logic [5:0]            beat_block;
  logic                  beat_taken;

  // R input register
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= axi_rid;
    beat_error <= axi_rresp != 2'b00 && axi_rresp != 2'b01;
    beat_data <= axi_rdata;
  end

  // axi_rready is a port register. The ring's room check already allows for the beats
  // that arrive while it falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= wr_ready;
    end
  end

  // Beat count and error per ID
  assign count_now = beat_count[beat_id];
  assign error_so_far = block_error[beat_id] || beat_error;
  assign beat_block = 6'({beat_id, count_now} >> 3);
  assign beat_taken = beat_valid && issued_map[beat_block];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int slot = 0; slot < RING_SLOTS; slot++) begin
        beat_count[slot] <= '0;
      end
      block_error <= '0;
    end else if (beat_taken) begin
      beat_count[beat_id] <= count_now + 1'b1;
      block_error[beat_id] <= (count_now[2:0] == 3'd7) ? 1'b0 : error_so_far;
    end
  end

  // Blocks with a read outstanding, from the issue until their last beat
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      issued_map <= '0;
    end else begin
      if (beat_taken && count_now[2:0] == 3'd7) begin
        issued_map[beat_block] <= 1'b0;
      end
      if (issue_valid) begin
        issued_map[issue_block] <= 1'b1;
      end
    end
  end

  // Write to the ring
  assign wr_valid = beat_taken;
  assign wr_beat = {beat_id, count_now};
  assign wr_bad = error_so_far;
  assign wr_data = beat_data;

  // Completion by bank, registered in the cycle that the half's last write is in the
  // write register
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      complete_valid <= '0;
    end else begin
      complete_valid <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    complete_block <= close_block;
    complete_bad <= close_bad;
  end

endmodule
