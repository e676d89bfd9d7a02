// Ring and extent queue macros for the capture run on the netlist. They behave as the
// models in model/, with three changes: the array starts with random words, so that a
// read returns known data; an unknown control is reported without $error, so that the
// run goes on and the flops behind it are listed as unknown; and the pins have a specify
// block, so that the layout's SDF can give the read path its 218 ps.
// last_op: 0 no clock yet, 1 read, 2 write, 3 idle, 4 unknown control

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  reg [2:0] last_op;
  reg notifier;
  integer row;

  initial begin
    last_op = 3'd0;
    for (row = 0; row < 256; row = row + 1)
      mem[row] = {$urandom, $urandom, $urandom, $urandom};
  end

  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && ^{we_in, addr_in} === 1'bx)) begin
      $display("fakeram_256x128 %m: unknown control at %0t", $realtime);
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
      last_op <= 3'd4;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
      last_op <= 3'd2;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      last_op <= 3'd1;
    end else begin
      rd_out <= {128{1'bx}};
      last_op <= 3'd3;
    end
  end

  specify
    (clk *> rd_out) = 0;
    $setuphold(posedge clk, addr_in, 0, 0, notifier);
    $setuphold(posedge clk, we_in, 0, 0, notifier);
    $setuphold(posedge clk, ce_in, 0, 0, notifier);
    $setuphold(posedge clk, wd_in, 0, 0, notifier);
    $period(posedge clk, 0, notifier);
  endspecify

endmodule

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  reg [2:0] last_op;
  reg notifier;
  integer row;

  initial begin
    last_op = 3'd0;
    for (row = 0; row < 256; row = row + 1)
      mem[row] = {$urandom, $urandom};
  end

  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && ^{we_in, addr_in} === 1'bx)) begin
      $display("fakeram_256x64 %m: unknown control at %0t", $realtime);
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
      last_op <= 3'd4;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
      last_op <= 3'd2;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      last_op <= 3'd1;
    end else begin
      rd_out <= {64{1'bx}};
      last_op <= 3'd3;
    end
  end

  specify
    (clk *> rd_out) = 0;
    $setuphold(posedge clk, addr_in, 0, 0, notifier);
    $setuphold(posedge clk, we_in, 0, 0, notifier);
    $setuphold(posedge clk, ce_in, 0, 0, notifier);
    $setuphold(posedge clk, wd_in, 0, 0, notifier);
    $period(posedge clk, 0, notifier);
  endspecify

endmodule
