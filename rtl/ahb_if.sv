// AHB-Lite slave front end with no wait states
module ahb_if (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        reg_write,
  output logic        reg_read,
  output logic [9:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic       take;
  logic       write_phase;
  logic       read_phase;
  logic [9:0] phase_index;

  // address phase
  assign take = hsel && hready && htrans[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_phase <= 1'b0;
      read_phase  <= 1'b0;
    end else begin
      write_phase <= take && hwrite;
      read_phase  <= take && !hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      phase_index <= haddr[11:2];
    end
  end

  // data phase
  assign reg_write = write_phase;
  assign reg_read  = read_phase;
  assign reg_index = phase_index;
  assign reg_wdata = hwdata;

  assign hrdata    = read_phase ? reg_rdata : 32'd0;
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

endmodule
