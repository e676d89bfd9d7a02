// Scan shift through every chain of the layout's netlist.
//
// With test_mode and scan_en high, scan_clk clocks every scanned flop and each chain
// shifts from scan_in[i] to scan_out[i]. Each chain gets its own stream of zeros, which
// flush the unknown state, then a walking one, a run of ones with a walking zero, an
// alternating burst and a pseudo-random burst, and zeros again until every bit has left
// the longest chain. The walking one gives the measured length and the polarity, and
// every bit that leaves a chain is compared with the bit that went in as many cycles
// earlier as the stitch report says, inverted once for each flop, since the scan flops
// have only QN.
`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 40000;
  localparam realtime HALF = 5ns;

  logic scan_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional data inputs stay unconnected, so they reach the logic as X and any
  // chain that picks up functional data shows it at its output.
  replay_engine dut (
    .clk400       (1'b0),
    .clk200       (1'b0),
    .hclk         (1'b0),
    .scan_clk     (scan_clk),
    .rst_n        (1'b1),
    .ahb_hreset_n (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int stitched [CHAINS];
  int longest;
  int flush;
  int cycles;
  logic stream [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // Chain lengths from the stitch report, one decimal number a line, chain 0 first
  task automatic read_lengths();
    string path;
    int file;
    int count;
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d", stitched[chain]);
      if (count != 1 || stitched[chain] < 1) $fatal(1, "%s has no length for chain %0d", path, chain);
    end
    $fclose(file);
  endtask

  // Offsets keep the chains' streams apart, so a chain that is joined to its neighbour
  // shows the wrong bits. The bursts are short because the simulation time grows with
  // the number of flops that toggle, and every bit still passes every flop.
  task automatic make_streams();
    logic [15:0] lfsr;
    int step;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain * 16'h3b5);
      for (int k = 0; k < cycles; k++) begin
        step = k - (flush + 3 * chain);
        if (step == 0) begin
          stream[chain][k] = 1'b1;
        end else if (step >= 40 && step < 120) begin
          stream[chain][k] = (step != 80);
        end else if (step >= 160 && step < 224) begin
          stream[chain][k] = step % 2;
        end else if (step >= 256 && step < 320) begin
          stream[chain][k] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          stream[chain][k] = 1'b0;
        end
      end
    end
  endtask

  initial begin
    int failed;
    int wrong;
    int compared;
    int measured;
    int start;
    logic background;
    logic expected;
    string length;

    read_lengths();
    longest = 0;
    foreach (stitched[chain]) longest = stitched[chain] > longest ? stitched[chain] : longest;
    flush = longest + 8;
    cycles = 2 * flush + 3 * CHAINS + 320;
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops are longer than the testbench holds", longest);
    make_streams();
    $display("shift %0d cycles, longest stitched chain %0d flops", cycles, longest);

    // Shift, sampling each output just before the rising edge
    scan_clk = 1'b0;
    scan_in = '0;
    for (int k = 0; k < cycles; k++) begin
      #HALF;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        scan_in[chain] = stream[chain][k];
      end
      #HALF scan_clk = 1'b1;
      #HALF scan_clk = 1'b0;
    end

    // Compare each chain with its own stream
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      start = flush + 3 * chain;
      background = seen[chain][start];
      measured = -1;
      if (!$isunknown(background)) begin
        for (int k = start + 1; k < start + flush; k++) begin
          if (seen[chain][k] !== background) begin
            measured = k - start;
            break;
          end
        end
      end

      wrong = 0;
      compared = 0;
      for (int k = stitched[chain]; k < cycles; k++) begin
        expected = stream[chain][k - stitched[chain]] ^ stitched[chain][0];
        compared++;
        if (seen[chain][k] !== expected) wrong++;
      end

      if (measured != stitched[chain] || wrong != 0) failed++;
      if (measured < 0) length = "none";
      else length = $sformatf("%0d", measured);
      $display("chain %2d: stitched %0d, measured %s, output %s, %0d of %0d bits wrong: %s",
               chain, stitched[chain], length,
               $isunknown(background) ? "unknown" : (background ? "inverted" : "true"),
               wrong, compared, (measured == stitched[chain] && wrong == 0) ? "pass" : "FAIL");
    end

    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
