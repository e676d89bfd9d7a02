// The extent queue is a 256-entry FIFO in one single-ported macro. The issuer's read wins
// the port, and a push that meets it waits one cycle in a pending register. The issuer
// reads only when no push is pending, so two accesses never wait at once and a read never
// overtakes the write of the entry that it reads.
module extent_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        stopping,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        push_result_valid,
  output logic        push_result_ok,
  output logic [8:0]  ext_free,

  output logic        rd_ready,
  input  logic        rd_request,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;
  logic [8:0]  free_count;
  logic        accept;
  logic        pend_valid;
  logic [7:0]  pend_addr;
  logic [63:0] pend_data;
  logic        port_ce;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [63:0] port_wdata;
  logic [1:0]  read_pipe;

  // A push in the cycle of clear is dropped, because clear empties the queue.
  assign accept = push_valid && !stopping && !clear && free_count != 9'd0;
  assign rd_ready = free_count != 9'd256 && !pend_valid;

  // Push result
  always_ff @(posedge clk) begin
    if (rst) begin
      push_result_valid <= 1'b0;
      push_result_ok <= 1'b0;
    end else begin
      push_result_valid <= push_valid;
      push_result_ok <= accept;
    end
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      free_count <= 9'd256;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (rd_request) begin
        read_ptr <= read_ptr + 1'b1;
      end
      free_count <= free_count - 9'(accept) + 9'(rd_request);
    end
  end

  assign ext_free = free_count;

  // Pending push
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= accept && (rd_request || pend_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pend_addr <= write_ptr;
      pend_data <= push_data;
    end
  end

  // Macro port registers
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_ce <= rd_request || pend_valid || accept;
      port_we <= !rd_request && (pend_valid || accept);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_request) begin
      port_addr <= read_ptr;
    end else if (pend_valid) begin
      port_addr <= pend_addr;
      port_wdata <= pend_data;
    end else begin
      port_addr <= write_ptr;
      port_wdata <= push_data;
    end
  end

  extent_ram u_ram (
    .clk   (clk),
    .rst   (rst),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_wdata),
    .rdata (rd_data)
  );

  // Read data two cycles after the request
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], rd_request};
    end
  end

  assign rd_valid = read_pipe[1];

  a_read_ready: assert property (@(posedge clk) disable iff (rst)
    !(rd_request && !rd_ready));

endmodule
