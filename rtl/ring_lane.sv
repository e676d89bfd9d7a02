// Lane l of both ring banks. The lane holds the two macros, the port registers that
// drive them, the write register and waiting entries of each bank's write queue, and the
// bank multiplexer in front of the lane read register. The ring decides every access and
// the lane only registers it, so all macro pins are driven straight from flops here.
module ring_lane #(
  parameter int QUEUE_DEPTH = 4,
  localparam int WAIT_ENTRIES = QUEUE_DEPTH - 1,
  localparam int ENTRY_BITS = (WAIT_ENTRIES > 1) ? $clog2(WAIT_ENTRIES) : 1
) (
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       rst,
  input  logic                       clear,
  input  logic [1:0]                 port_ce_next,
  input  logic [1:0]                 port_we_next,
  input  logic [1:0][7:0]            port_addr_next,
  input  logic [1:0]                 word_load,
  input  logic [1:0]                 hold_from_queue,
  input  logic [1:0][ENTRY_BITS-1:0] queue_head,
  input  logic [1:0]                 queue_push,
  input  logic [1:0][ENTRY_BITS-1:0] queue_tail,
  input  logic [127:0]               wr_data,
  output logic [127:0]               rd_data
);

  logic [1:0]   port_ce;
  logic [1:0]   port_we;
  logic [7:0]   port_addr [2];
  logic [127:0] wr_word [2];
  logic [127:0] queue_word [2][WAIT_ENTRIES];
  logic [127:0] head_word [2];
  logic [1:0]   rd_sel;
  logic [127:0] bank_rdata [2];
  logic [127:0] rd_word;

  // Macro port registers
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      port_ce <= '0;
      port_we <= '0;
    end else begin
      port_ce <= port_ce_next;
      port_we <= port_we_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      port_addr[bank] <= port_addr_next[bank];
    end
  end

  // Write registers and waiting entries
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      head_word[bank] = '0;
      for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
        if (queue_head[bank] == ENTRY_BITS'(entry)) begin
          head_word[bank] = queue_word[bank][entry];
        end
      end
    end
  end

  // Each write register and each waiting entry has its own clock gate, so the words
  // need no feedback mux and take no clock while they hold.
  // Each word is a register of its own in its generate block, because its array, written
  // on several clocks, would otherwise read as a memory with one write port per clock.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         word_clock;
    logic [127:0] bank_word;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load[bank]),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      bank_word <= hold_from_queue[bank] ? head_word[bank] : wr_data;
    end

    assign wr_word[bank] = bank_word;

    for (genvar entry = 0; entry < WAIT_ENTRIES; entry++) begin : g_entry
      logic         entry_clock;
      logic [127:0] entry_word;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_push[bank] && queue_tail[bank] == ENTRY_BITS'(entry)),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_word <= wr_data;
      end

      assign queue_word[bank][entry] = entry_word;
    end
  end

  // Macros
  ring_ram u_ram_bank0 (
    .clk   (clk),
    .rst   (rst),
    .ce    (port_ce[0]),
    .we    (port_we[0]),
    .addr  (port_addr[0]),
    .wdata (wr_word[0]),
    .rdata (bank_rdata[0])
  );

  ring_ram u_ram_bank1 (
    .clk   (clk),
    .rst   (rst),
    .ce    (port_ce[1]),
    .we    (port_we[1]),
    .addr  (port_addr[1]),
    .wdata (wr_word[1]),
    .rdata (bank_rdata[1])
  );

  // Bank select for the read in flight
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      rd_sel <= '0;
    end else begin
      rd_sel <= port_ce & ~port_we;
    end
  end

  // Only the bank multiplexer may sit between the macros and this register, because the
  // read data arrives late in the cycle. With no read both selects are low and the
  // register takes zero, which also keeps an idle macro's unknown output out of it.
  always_ff @(posedge clk) begin
    rd_word <= ({128{rd_sel[0]}} & bank_rdata[0]) | ({128{rd_sel[1]}} & bank_rdata[1]);
  end

  assign rd_data = rd_word;

endmodule
