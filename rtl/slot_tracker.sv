// The slot tracker releases ring blocks in stream order and returns slot credits. It
// keeps two complete bits per 512-byte block, one for each bank's half, and a one-hot
// release pointer. In one cycle it tests both bits under the pointer, clears them and
// advances. A slot's credit goes back to the issuer when the walker has read the slot's
// last block out of the ring.
module slot_tracker #(
  parameter int RING_SLOTS = 64,
  localparam int BLOCKS_PER_SLOT = 64 / RING_SLOTS
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,

  input  logic       issue_valid,
  input  logic [5:0] issue_block,
  input  logic       issue_last,

  input  logic [1:0]      complete_valid,
  input  logic [1:0][5:0] complete_block,
  input  logic            complete_bad,

  output logic       rel_valid,
  output logic       rel_bad,
  output logic       rel_last,

  input  logic       blk_read,
  output logic       credit_return
);

  logic [1:0][63:0] complete_map;
  logic [1:0][63:0] complete_onehot;
  logic [63:0]      ready;
  logic [63:0]      bad_map;
  logic [63:0]      last_map;
  logic [63:0]      release_ptr;
  logic             release_now;
  logic [5:0]  read_block;
  logic        slot_end;

  // The completion comes from the west edge, so it is decoded to one-hot and ORed into
  // the map with nothing else on that path.
  always_comb begin
    complete_onehot = '0;
    for (int bank = 0; bank < 2; bank++) begin
      complete_onehot[bank][complete_block[bank]] = complete_valid[bank];
    end
  end

  // Release loop. Each pointer bit moves on by its own block's two complete bits, so that
  // no bit waits for the OR over the whole map.
  assign ready = complete_map[0] & complete_map[1];
  assign release_now = |(ready & release_ptr);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      complete_map <= '0;
      release_ptr <= 64'd1;
      rel_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        complete_map[bank] <= (complete_map[bank] & ~(release_ptr & ready))
                              | complete_onehot[bank];
      end
      release_ptr <= (release_ptr & ~ready)
                     | {release_ptr[62:0] & ready[62:0], release_ptr[63] & ready[63]};
      rel_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    rel_bad <= |(bad_map & release_ptr);
    rel_last <= |(last_map & release_ptr);
  end

  // Block flags
  always_ff @(posedge clk) begin
    if (complete_valid[1]) begin
      bad_map[complete_block[1]] <= complete_bad;
    end
    if (issue_valid) begin
      last_map[issue_block] <= issue_last;
    end
  end

  // Credits. The stream's last block also returns its slot's credit, even when it is the
  // first of two, so that the credits are whole again at the end of a stream.
  assign slot_end = (BLOCKS_PER_SLOT == 1) || read_block[0] || last_map[read_block];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_block <= '0;
      credit_return <= 1'b0;
    end else begin
      if (blk_read) begin
        read_block <= read_block + 1'b1;
      end
      credit_return <= blk_read && slot_end;
    end
  end

  a_complete_once: assert property (@(posedge clk) disable iff (rst)
    !(complete_valid[0] && complete_map[0][complete_block[0]])
    && !(complete_valid[1] && complete_map[1][complete_block[1]]));

endmodule
