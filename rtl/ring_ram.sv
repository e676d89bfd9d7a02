// One 256 x 128 ring macro
module ring_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Its enables are held low through the replay reset, because the flops that drive
  // them only take their reset on the first restarted clock edge.
  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we && !rst),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce && !rst)
  );

endmodule
