// Self-checking top-level testbench of the replay engine
`ifndef REPLAY_RING_SLOTS
`define REPLAY_RING_SLOTS 32
`endif

`timescale 1ns / 1ps

module tb_top;
  import replay_model_pkg::*;
  import tb_env_pkg::*;
  import tb_stream_pkg::*;
  import tb_tests_pkg::*;

  localparam int ID_WIDTH = $clog2(`REPLAY_RING_SLOTS);

  // Clocks
  logic clk400 = 0;
  logic clk200 = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  real period400 = 0.8;
  real phase400;
  real phase200;
  real phase_hclk;
  real phase_scan;

  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic replay_clk;

  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [ID_WIDTH-1:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [511:0] axi_rdata;
  logic [ID_WIDTH-1:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic mac_tx_valid;
  logic mac_tx_ready;
  logic [319:0] mac_tx_data;
  logic [1:0] mac_tx_seg_valid;
  logic [1:0] mac_tx_sop;
  logic [1:0] mac_tx_eop;
  logic [9:0] mac_tx_empty;
  logic [1:0] mac_tx_error;

  tb_host_if host (.hclk(hclk));

  initial begin
    if (!$value$plusargs("period_ns=%f", period400))
      period400 = 0.8;
  end

  initial begin
    phase400 = 0.0;
    #0;
    phase400 = real'($urandom_range(0, 799)) / 1000.0;
    #(phase400);
    forever #(period400 / 2.0) clk400 = ~clk400;
  end

  initial begin
    phase200 = real'($urandom_range(0, 1599)) / 1000.0;
    #(phase200);
    forever #0.8 clk200 = ~clk200;
  end

  initial begin
    phase_hclk = real'($urandom_range(0, 4999)) / 1000.0;
    #(phase_hclk);
    forever #(hclk_half_ns) hclk = ~hclk;
  end

  initial begin
    phase_scan = real'($urandom_range(0, 9999)) / 1000.0;
    #(phase_scan);
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge replay_clk)
    cycle++;

  always @(posedge host.rst_n) begin
    rst_rise_time = $realtime;
    if (reset_seen)
      power_up_reset = 0;
  end

  // Outputs mean nothing before the first replay reset
  always @(negedge host.rst_n) begin
    rst_fall_time = $realtime;
    reset_seen = 1;
  end

  replay_engine dut (
    .clk400           (clk400),
    .clk200           (clk200),
    .hclk             (hclk),
    .scan_clk         (scan_clk),
    .rst_n            (host.rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .replay_clk       (replay_clk),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .mac_tx_valid     (mac_tx_valid),
    .mac_tx_ready     (mac_tx_ready),
    .mac_tx_data      (mac_tx_data),
    .mac_tx_seg_valid (mac_tx_seg_valid),
    .mac_tx_sop       (mac_tx_sop),
    .mac_tx_eop       (mac_tx_eop),
    .mac_tx_empty     (mac_tx_empty),
    .mac_tx_error     (mac_tx_error),
    .ahb_hreset_n     (host.hreset_n),
    .ahb_hsel         (host.hsel),
    .ahb_haddr        (host.haddr),
    .ahb_htrans       (host.htrans),
    .ahb_hwrite       (host.hwrite),
    .ahb_hsize        (host.hsize),
    .ahb_hwdata       (host.hwdata),
    .ahb_hready       (host.hready),
    .ahb_hreadyout    (host.hreadyout),
    .ahb_hrdata       (host.hrdata),
    .ahb_hresp        (host.hresp),
    .irq              (host.irq)
  );

  tb_axi_slave #(.ID_WIDTH(ID_WIDTH)) u_axi (
    .replay_clk (replay_clk),
    .rst_n      (host.rst_n),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .araddr     (axi_araddr),
    .arid       (axi_arid),
    .arlen      (axi_arlen),
    .arcache    (axi_arcache),
    .arprot     (axi_arprot),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rdata      (axi_rdata),
    .rid        (axi_rid),
    .rresp      (axi_rresp),
    .rlast      (axi_rlast)
  );

  tb_mac_sink u_mac (
    .replay_clk (replay_clk),
    .rst_n      (host.rst_n),
    .valid      (mac_tx_valid),
    .ready      (mac_tx_ready),
    .data       (mac_tx_data),
    .seg_valid  (mac_tx_seg_valid),
    .sop        (mac_tx_sop),
    .eop        (mac_tx_eop),
    .empty      (mac_tx_empty),
    .error      (mac_tx_error)
  );

  tb_clock_monitor u_clock (
    .replay_clk (replay_clk),
    .rst_n      (host.rst_n)
  );

  // No AXI or MAC handshake output while rst_n is low
  always @(host.rst_n or axi_arvalid or axi_rready or mac_tx_valid) begin
    #0.001;
    if (!host.rst_n && (axi_arvalid || axi_rready || mac_tx_valid))
      fail($sformatf("arvalid %0b rready %0b mac_tx_valid %0b while rst_n is low", axi_arvalid,
                     axi_rready, mac_tx_valid));
  end

  // The slave has no wait states and never answers ERROR
  always @(negedge hclk) begin
    if (host.hreadyout !== 1'b1)
      fail("ahb_hreadyout low");
    if (host.hresp !== 1'b0)
      fail("ahb_hresp not OKAY");
  end

  // Interrupt line against the events that may have happened
  always @(negedge hclk) begin
    if (irq_grace > 0)
      irq_grace--;
    else if (host.irq && (irq_allowed & irq_enable) == 0)
      fail($sformatf("irq high with no enabled event possible (enable %03b)", irq_enable));
  end

  // The classes drive package variables and announce each change, and this block moves them
  // onto the host signals. Writes from class code, through a virtual interface or to a
  // continuously assigned variable, did not wake the engine's input logic when the bench
  // was built with Verilator.
  always @(bus_update) begin
    host.rst_n = bus_rst_n;
    host.hreset_n = bus_hreset_n;
    host.hsel = bus_hsel;
    host.haddr = bus_haddr;
    host.htrans = bus_htrans;
    host.hwrite = bus_hwrite;
    host.hsize = bus_hsize;
    host.hwdata = bus_hwdata;
    host.hready = bus_hready;
  end
  assign bus_hrdata = host.hrdata;
  assign bus_irq = host.irq;

  tests_c tests;

  // Run
  initial begin
    host.rst_n = 1;
    host.hreset_n = 0;
    host.hsel = 0;
    host.haddr = '0;
    host.htrans = '0;
    host.hwrite = 0;
    host.hsize = 3'd2;
    host.hwdata = '0;
    host.hready = 1;
    tests = new(host);
    void'($value$plusargs("test=%s", tests.test));
    void'($value$plusargs("seed=%d", tests.seed));
    rng = new(tests.seed);
    staging = new();
    pacing = new();
    tests.slots = `REPLAY_RING_SLOTS;
    ring_slots = tests.slots;
    blocks_per_slot = 64 / tests.slots;
    $display("bench: test %0s seed %0d RING_SLOTS %0d clk400 %0.3f ns", tests.test, tests.seed,
             tests.slots, period400);
    tests.run_test();
    if (errors == 0) begin
      $display("bench: %0d exact pacing checks, %0d notes", exact_checks, notes);
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d failures", errors);
      $display("BENCH FAIL");
      $error("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000;
    fail("watchdog: run exceeded 2 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end
endmodule
