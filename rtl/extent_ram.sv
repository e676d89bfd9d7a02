// The 256 x 64 extent queue macro
module extent_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Its enables are held low through the replay reset, because the flops that drive
  // them only take their reset on the first restarted clock edge.
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we && !rst),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce && !rst)
  );

endmodule
