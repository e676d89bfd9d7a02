// The issuer turns the extent list into AXI reads, one slot at a time. It fetches an
// extent from the queue, and for every free credit it reads the slot's one or two
// 512-byte blocks in stream order with ARID set to the slot. It stops after the last
// block of the EOS extent, and it counts blocks issued against blocks completed so that
// replay control knows when no read is outstanding.
module issuer #(
  parameter int RING_SLOTS = 64,
  localparam int ID_WIDTH = $clog2(RING_SLOTS),
  localparam int BLOCKS_PER_SLOT = 64 / RING_SLOTS
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,
  input  logic                run,
  input  logic                stopping,
  input  logic [3:0]          arcache,
  input  logic [2:0]          arprot,

  input  logic                push_valid,
  input  logic [63:0]         push_data,
  output logic                push_result_valid,
  output logic                push_result_ok,
  output logic [8:0]          ext_free,

  input  logic                credit_return,
  input  logic [1:0]          complete_valid,
  output logic                reads_idle,
  output logic                issue_valid,
  output logic [5:0]          issue_block,
  output logic                issue_last,
  output logic [8:0]          eos_last_m1,

  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [39:0]         axi_araddr,
  output logic [ID_WIDTH-1:0] axi_arid,
  output logic [7:0]          axi_arlen,
  output logic [3:0]          axi_arcache,
  output logic [2:0]          axi_arprot
);

  logic                ext_ready;
  logic                fetch;
  logic                fetch_valid;
  logic [63:0]         fetch_data;
  logic                fetching;
  logic                extent_valid;
  logic [30:0]         next_block;
  logic [15:0]         blocks_left_m1;
  logic                extent_eos;
  logic [8:0]          extent_last_m1;
  logic                stream_done;
  logic [ID_WIDTH-1:0] slot;
  logic                second_block;
  logic [ID_WIDTH:0]   credits;
  logic                request;
  logic                stream_last;
  logic                ar_valid;
  logic [30:0]         ar_block_addr;
  logic [ID_WIDTH-1:0] ar_id;
  logic [2:0]          ar_len;
  logic [5:0]          ar_ring_block;
  logic                ar_last;
  logic [3:0]          ar_cache;
  logic [2:0]          ar_prot;
  logic                ar_accepted;
  logic [7:0]          outstanding;

  extent_queue u_extent_queue (
    .clk               (clk),
    .rst               (rst),
    .clear             (clear),
    .stopping          (stopping),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .push_result_valid (push_result_valid),
    .push_result_ok    (push_result_ok),
    .ext_free          (ext_free),
    .rd_ready          (ext_ready),
    .rd_request        (fetch),
    .rd_valid          (fetch_valid),
    .rd_data           (fetch_data)
  );

  // Extent fetch
  assign fetch = run && !stream_done && !extent_valid && !fetching && ext_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fetching <= 1'b0;
    end else if (fetch) begin
      fetching <= 1'b1;
    end else if (fetch_valid) begin
      fetching <= 1'b0;
    end
  end

  // Next read
  assign request = run && extent_valid && !stream_done && !ar_valid
                   && (second_block || credits != '0);
  assign stream_last = extent_eos && blocks_left_m1 == '0;

  // Walk through the extent
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      extent_valid <= 1'b0;
      stream_done <= 1'b0;
    end else if (fetch_valid) begin
      extent_valid <= 1'b1;
    end else if (request) begin
      extent_valid <= blocks_left_m1 != '0;
      stream_done <= stream_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      next_block <= fetch_data[30:0];
      blocks_left_m1 <= fetch_data[47:32];
      extent_last_m1 <= fetch_data[56:48];
      extent_eos <= fetch_data[63];
    end else if (request) begin
      next_block <= next_block + 1'b1;
      blocks_left_m1 <= blocks_left_m1 - 1'b1;
    end
    if (request && stream_last) begin
      eos_last_m1 <= extent_last_m1;
    end
  end

  // Slots and credits
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      slot <= '0;
      second_block <= 1'b0;
      credits <= (ID_WIDTH + 1)'(RING_SLOTS);
    end else begin
      if (request) begin
        if (BLOCKS_PER_SLOT == 2 && !second_block) begin
          second_block <= 1'b1;
        end else begin
          second_block <= 1'b0;
          slot <= slot + 1'b1;
        end
      end
      credits <= credits - (ID_WIDTH + 1)'(request && !second_block)
                 + (ID_WIDTH + 1)'(credit_return);
    end
  end

  // AR register. It is not cleared by clear: once raised, ARVALID stays until ARREADY.
  assign ar_accepted = ar_valid && axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
      ar_block_addr <= '0;
      ar_id <= '0;
      ar_len <= '0;
    end else if (request) begin
      ar_valid <= 1'b1;
      ar_block_addr <= next_block;
      ar_id <= slot;
      ar_len <= 3'd7;
    end else if (ar_accepted) begin
      ar_valid <= 1'b0;
      ar_block_addr <= '0;
      ar_id <= '0;
      ar_len <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      ar_ring_block <= (BLOCKS_PER_SLOT == 1) ? 6'(slot) : 6'({slot, second_block});
      ar_last <= stream_last;
    end
    if (!ar_valid) begin
      ar_cache <= arcache;
      ar_prot <= arprot;
    end
  end

  assign axi_arvalid = ar_valid;
  assign axi_araddr = {ar_block_addr, 9'd0};
  assign axi_arid = ar_id;
  assign axi_arlen = {5'd0, ar_len};
  assign axi_arcache = ar_cache;
  assign axi_arprot = ar_prot;

  // Issue report
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= ar_accepted;
    end
  end

  always_ff @(posedge clk) begin
    issue_block <= ar_ring_block;
    issue_last <= ar_last;
  end

  // Reads in flight, counted in block halves, so that a read ends only when both banks
  // have taken its last writes
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {6'd0, issue_valid, 1'b0}
                     - 8'(complete_valid[0]) - 8'(complete_valid[1]);
    end
  end

  assign reads_idle = !ar_valid && !issue_valid && outstanding == '0;

  a_credit_range: assert property (@(posedge clk) disable iff (rst)
    credits <= (ID_WIDTH + 1)'(RING_SLOTS));

endmodule
