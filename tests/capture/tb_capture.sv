// Stuck-at capture: load, capture and unload on the layout's netlist, or one capture
// edge of the RTL from the netlist's state (CAPTURE_RTL).
`timescale 1ns/1ps

module tb_capture;

  localparam int CHAINS = 16;
  localparam int MACROS = 9;
  localparam int MAX_CHAIN = 4096;
  localparam realtime PERIOD = 10ns;

  // Clocks, resets and test
  logic clk400;
  logic clk200;
  logic hclk;
  logic scan_clk;
  logic rst_n;
  logic ahb_hreset_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               replay_clk;

  // Data inputs, held at one random value per pattern
  logic         axi_arready;
  logic         axi_rvalid;
  logic [511:0] axi_rdata;
  logic [4:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         mac_tx_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;

  localparam int INPUT_BITS = 575;
  logic [INPUT_BITS-1:0] inputs;

  assign {axi_arready, axi_rvalid, axi_rdata, axi_rid, axi_rresp, axi_rlast, mac_tx_ready,
          ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready} = inputs;

  // Outputs
  wire         axi_arvalid;
  wire [39:0]  axi_araddr;
  wire [4:0]   axi_arid;
  wire [7:0]   axi_arlen;
  wire [3:0]   axi_arcache;
  wire [2:0]   axi_arprot;
  wire         axi_rready;
  wire         mac_tx_valid;
  wire [319:0] mac_tx_data;
  wire [1:0]   mac_tx_seg_valid;
  wire [1:0]   mac_tx_sop;
  wire [1:0]   mac_tx_eop;
  wire [9:0]   mac_tx_empty;
  wire [1:0]   mac_tx_error;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;

  replay_engine dut (
    .clk400           (clk400),
    .clk200           (clk200),
    .hclk             (hclk),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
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
    .ahb_hreset_n     (ahb_hreset_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq)
  );

  // The PLL clocks and hclk stay low, since test_mode selects scan_clk in both test
  // muxes. The rate mux flops then keep the state that rst_n gave them.
  initial begin
    clk400 = 1'b0;
    clk200 = 1'b0;
    hclk = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
  end

`ifndef CAPTURE_RTL

  capture_probe probe ();

  int fd;
  int patterns;
  int longest;
  int seed;
  bit late_scan_en;
  logic [CHAINS-1:0] load_bits [MAX_CHAIN];
  logic [CHAINS-1:0] unload_bits [MAX_CHAIN];

  function automatic logic [INPUT_BITS-1:0] random_inputs();
    logic [INPUT_BITS-1:0] value;
    for (int word = 0; word < INPUT_BITS; word += 32) begin
      value[word +: 32] = $urandom;
    end
    return value;
  endfunction

  // One scan_clk cycle from its falling edge: new scan_in, scan_out sampled just before
  // the rising edge
  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    #1ns scan_in = bits;
    #3.5ns seen = scan_out;
    #0.5ns scan_clk = 1'b1;
    #(PERIOD / 2) scan_clk = 1'b0;
  endtask

  // Shift the longest chain's length, loading one pattern and unloading the last one
  task automatic shift();
    logic [CHAINS-1:0] seen;
    for (int cycle = 0; cycle < longest; cycle++) begin
      load_bits[cycle] = CHAINS'($urandom);
      shift_cycle(load_bits[cycle], seen);
      unload_bits[cycle] = seen;
    end
  endtask

  task automatic write_streams(input string kind, input int pattern, ref logic [CHAINS-1:0] bits [MAX_CHAIN]);
    string text;
    for (int chain = 0; chain < CHAINS; chain++) begin
      text = "";
      for (int cycle = 0; cycle < longest; cycle++) begin
        text = {text, bits[cycle][chain] === 1'b1 ? "1" : (bits[cycle][chain] === 1'b0 ? "0" : "x")};
      end
      $fwrite(fd, "%s %0d %0d %s\n", kind, pattern, chain, text);
    end
  endtask

  // scan_en falls 4 ns before the capture edge and rises 6 ns after it, both while
  // scan_clk is low. With +late_scan_en it falls with the capture edge instead, which the
  // timing checks must catch.
  task automatic capture(input int pattern);
    #1ns scan_en = late_scan_en;
    probe.hold_gate(1'b1);
    #3ns probe.dump(fd, "before", pattern, 1'b1);
    #1ns scan_clk = 1'b1;
    scan_en = 1'b0;
    $fwrite(fd, "capture %0d %0d\n", pattern, longint'($realtime * 1000));
    $display("capture %0d at %0t", pattern, $realtime);
    #4ns probe.dump(fd, "after", pattern, 1'b0);
    #1ns scan_clk = 1'b0;
    #1ns scan_en = 1'b1;
    probe.hold_gate(1'b0);
    #(PERIOD - 1ns);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 4;
    if (!$value$plusargs("longest=%d", longest)) $fatal(1, "no +longest=N given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("dump=%s", path)) $fatal(1, "no +dump=FILE given");
    late_scan_en = $test$plusargs("late_scan_en");
    if (longest < 1 || longest > MAX_CHAIN) $fatal(1, "a chain of %0d flops is out of range", longest);
    fd = $fopen(path, "w");
    if (fd == 0) $fatal(1, "cannot write %s", path);
    void'($urandom(seed));

    // rst_n is held low through a first load, so that every flop and macro control is
    // known before the replay reset synchronizer lets the macros run
    rst_n = 1'b0;
    ahb_hreset_n = 1'b1;
    scan_in = '0;
    inputs = random_inputs();
    #(PERIOD / 2);
    shift();
    #1ns rst_n = 1'b1;
    #(PERIOD - 1ns);

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      // The hclk domain's synchronous reset is captured in the last pattern
      ahb_hreset_n = pattern != patterns - 1;
      inputs = random_inputs();
      shift();
      if (pattern > 0) write_streams("unload", pattern - 1, unload_bits);
      if (pattern == patterns) break;
      write_streams("load", pattern, load_bits);
      $fwrite(fd, "reset %0d %b\n", pattern, ahb_hreset_n);
      $fwrite(fd, "inputs %0d %b\n", pattern, inputs);
      capture(pattern);
    end
    $fclose(fd);
    $display("capture run done: %0d patterns, %0d shift cycles each", patterns, longest);
    $finish;
  end

`else

  capture_rtl_probe probe ();

  // One capture edge for each state that the netlist run left before its capture edge
  initial begin
    string path;
    string tag;
    int fd_in;
    int fd_out;
    int pattern;
    int count;
    int passes;
    logic hreset;
    logic [INPUT_BITS-1:0] values;
    logic [`CAPTURE_SEQ-1:0] state;
    logic [`CAPTURE_SEQ-1:0] captured;
    logic [127:0] words [MACROS];

    $assertoff;
    rst_n = 1'b1;
    ahb_hreset_n = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("passes=%s", path)) $fatal(1, "no +passes=FILE given");
    fd_in = $fopen(path, "r");
    if (fd_in == 0) $fatal(1, "cannot read %s", path);
    if (!$value$plusargs("results=%s", path)) $fatal(1, "no +results=FILE given");
    fd_out = $fopen(path, "w");
    if (fd_out == 0) $fatal(1, "cannot write %s", path);

    passes = 0;
    while (!$feof(fd_in)) begin
      count = $fscanf(fd_in, "pass %d %s %b %b %b", pattern, tag, hreset, values, state);
      if (count <= 0) break;
      if (count != 5) $fatal(1, "cannot read pass %0d", passes);
      for (int index = 0; index < MACROS; index++) begin
        if ($fscanf(fd_in, " %b", words[index]) != 1) $fatal(1, "cannot read the macros of pass %0d", passes);
      end
      void'($fgetc(fd_in));

      scan_en = 1'b1;
      ahb_hreset_n = hreset;
      inputs = values;
      #1ns probe.deposit(state, words);
      #1ns scan_en = 1'b0;
      #3ns scan_clk = 1'b1;
      #1ns probe.release_cells();
      #1ns probe.sample(captured);
      $fwrite(fd_out, "after %0d %s %b\n", pattern, tag, captured);
      #3ns scan_clk = 1'b0;
      #1ns;
      passes++;
    end
    $fclose(fd_out);
    $display("RTL capture done: %0d passes", passes);
    $finish;
  end

`endif

endmodule
