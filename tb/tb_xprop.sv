// Four-state check that no control output is unknown once the resets have acted
`timescale 1ns / 1ps

module tb_xprop;
  localparam int ID_WIDTH = $clog2(`ifdef REPLAY_RING_SLOTS `REPLAY_RING_SLOTS `else 32 `endif);

  logic clk400 = 0;
  logic clk200 = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic rst_n = 1;
  logic ahb_hreset_n = 0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = '0;
  logic [15:0] scan_out;
  logic replay_clk;
  logic axi_arvalid;
  logic [39:0] axi_araddr;
  logic [ID_WIDTH-1:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rready;
  logic mac_tx_valid;
  logic [319:0] mac_tx_data;
  logic [1:0] mac_tx_seg_valid;
  logic [1:0] mac_tx_sop;
  logic [1:0] mac_tx_eop;
  logic [9:0] mac_tx_empty;
  logic [1:0] mac_tx_error;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  int errors = 0;
  bit checking = 0;

  always #0.4 clk400 = ~clk400;
  always #0.8 clk200 = ~clk200;
  always #2.5 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  replay_engine dut (
    .clk400           (clk400),
    .clk200           (clk200),
    .hclk             (hclk),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .replay_clk       (replay_clk),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b1),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_rdata        ('0),
    .axi_rid          ('0),
    .axi_rresp        (2'b00),
    .axi_rlast        (1'b0),
    .mac_tx_valid     (mac_tx_valid),
    .mac_tx_ready     (1'b1),
    .mac_tx_data      (mac_tx_data),
    .mac_tx_seg_valid (mac_tx_seg_valid),
    .mac_tx_sop       (mac_tx_sop),
    .mac_tx_eop       (mac_tx_eop),
    .mac_tx_empty     (mac_tx_empty),
    .mac_tx_error     (mac_tx_error),
    .ahb_hreset_n     (ahb_hreset_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq)
  );

  // Every output but mac_tx_data, ahb_hrdata and scan_out
  function automatic logic [127:0] controls();
    return {replay_clk, axi_arvalid, axi_araddr, axi_arid, axi_arlen, axi_arcache, axi_arprot,
            axi_rready, mac_tx_valid, mac_tx_seg_valid, mac_tx_sop, mac_tx_eop, mac_tx_empty,
            mac_tx_error, ahb_hreadyout, ahb_hresp, irq};
  endfunction

  always @(posedge clk400 or posedge hclk) begin
    if (checking && $isunknown(controls())) begin
      errors++;
      if (errors <= 10)
        $display("BENCH FAIL at %0t ps: unknown control output %b", $time, controls());
    end
  end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = value;
  endtask

  // Resets, idle, a rate change each way and a replay start that finds no extent
  initial begin
    #0.1;
    rst_n = 0;
    #59.9;
    @(negedge hclk);
    ahb_hreset_n = 1;
    rst_n = 1;
    #200;
    checking = 1;
    #1000;
    ahb_write(12'h034, 32'h7);
    ahb_write(12'h004, 32'h8000_0002);
    #500;
    ahb_write(12'h004, 32'h8000_0000);
    #500;
    ahb_write(12'h004, 32'h8000_0001);
    #1000;
    ahb_write(12'h004, 32'h8000_0000);
    #1000;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("unknown control outputs");
    end
    $finish;
  end
endmodule
