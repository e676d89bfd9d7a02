// Simulation model of the ASAP7 fakeram_256x128 macro
//
// A write replaces the addressed word. The read data of a read appears after the clock
// edge and is unknown after a write or an idle cycle, so a design that samples it then
// shows X in four-state simulation. An unknown ce_in, we_in or address with ce_in set
// corrupts the whole array and is reported.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'bx) begin
      $error("fakeram_256x128: ce_in unknown");
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        $error("fakeram_256x128: we_in or addr_in unknown with ce_in set");
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
