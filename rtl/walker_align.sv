// Walker aligner: moves two segments per word out of the three window beats.
// The planner's word is registered first, so the wide select is steered from flops. The
// select stage then picks 28 bytes on an 8-byte grid, and the last stage takes the 20
// bytes at the fine offset, clears those past the segment's length and forms the flags.
module walker_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic [511:0] win0,
  input  logic [511:0] win1,
  input  logic [511:0] win2,
  input  logic         win_shift,

  input  logic         plan_valid,
  input  logic         plan_early,
  input  logic [7:0]   plan_off0,
  input  logic [4:0]   plan_len0,
  input  logic         plan_sop0,
  input  logic         plan_eop0,
  input  logic         plan_err0,
  input  logic         plan_use1,
  input  logic [7:0]   plan_off1,
  input  logic [4:0]   plan_len1,
  input  logic         plan_sop1,
  input  logic         plan_eop1,
  input  logic         plan_err1,

  input  logic         early_check,
  input  logic         early_keep,
  input  logic [13:0]  early_len,

  output logic         align_busy,

  output logic         word_valid,
  output logic [319:0] word_data,
  output logic [1:0]   word_seg_valid,
  output logic [1:0]   word_sop,
  output logic [1:0]   word_eop,
  output logic [9:0]   word_empty,
  output logic [1:0]   word_error
);

  // Word register
  // Offsets are kept relative to the window as it is after this cycle's shift. A shift
  // only happens once every byte of the word lies past the oldest beat.
  logic         cut_valid;
  logic         cut_early;
  logic [1:0]   cut_use;
  logic [2:0]   cut_fine [2];
  logic [23:0]  cut_grid [2];
  logic [4:0]   cut_len [2];
  logic [1:0]   cut_sop;
  logic [1:0]   cut_eop;
  logic [1:0]   cut_err;

  // The byte grid is kept one-hot, so that the select stage is a plain AND-OR. It has a
  // position for every start in the three beats, up to byte 191, because a segment shorter
  // than 20 bytes can start past the last place where a full one fits.
  logic [7:0] cut_next [2];
  assign cut_next[0] = plan_off0 - (win_shift ? 8'd64 : 8'd0);
  assign cut_next[1] = plan_off1 - (win_shift ? 8'd64 : 8'd0);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    cut_early  <= plan_early;
    cut_use    <= {plan_use1, 1'b1};
    for (int s = 0; s < 2; s++) begin
      cut_fine[s] <= cut_next[s][2:0];
      for (int g = 0; g < 24; g++) begin
        cut_grid[s][g] <= (cut_next[s][7:3] == 5'(g));
      end
    end
    cut_len[0] <= plan_len0;
    cut_len[1] <= plan_len1;
    cut_sop    <= {plan_sop1, plan_sop0};
    cut_eop    <= {plan_eop1, plan_eop0};
    cut_err    <= {plan_err1, plan_err0};
  end

  // Early word: sizes from the checked header, or dropped
  logic         fix_valid;
  logic [1:0]   fix_use;
  logic [4:0]   fix_len [2];
  logic [1:0]   fix_eop;

  always_comb begin
    fix_valid  = cut_valid;
    fix_use    = cut_use;
    fix_len[0] = cut_len[0];
    fix_len[1] = cut_len[1];
    fix_eop    = cut_eop;
    if (cut_early) begin
      fix_valid  = cut_valid && early_check && early_keep;
      fix_use[1] = (early_len > 14'd20);
      fix_len[0] = (early_len >= 14'd20) ? 5'd20 : early_len[4:0];
      fix_len[1] = (early_len >= 14'd40) ? 5'd20 : 5'(early_len - 14'd20);
      fix_eop[0] = (early_len <= 14'd20);
      fix_eop[1] = (early_len <= 14'd40);
    end
  end

  // Select stage
  logic [1695:0] window;
  assign window = {160'd0, win2, win1, win0};

  logic         sel_valid;
  logic [1:0]   sel_use;
  logic [2:0]   sel_fine [2];
  logic [19:0]  sel_keep [2];
  logic [4:0]   sel_empty [2];
  logic [1:0]   sel_sop;
  logic [1:0]   sel_eop;
  logic [1:0]   sel_err;
  logic [223:0] sel_bytes [2];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= fix_valid;
    end
  end

  logic [223:0] picked [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      picked[s] = '0;
      for (int g = 0; g < 24; g++) begin
        picked[s] = picked[s] | (window[g * 64 +: 224] & {224{cut_grid[s][g]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      sel_fine[s]  <= cut_fine[s];
      sel_bytes[s] <= picked[s];
      for (int j = 0; j < 20; j++) begin
        sel_keep[s][j] <= fix_use[s] && (5'(j) < fix_len[s]);
      end
      if (fix_use[s] && fix_eop[s] && (fix_len[s] != 5'd0)) begin
        sel_empty[s] <= 5'd20 - fix_len[s];
      end else begin
        sel_empty[s] <= 5'd0;
      end
    end
    sel_use <= fix_use;
    sel_sop <= cut_sop & fix_use;
    sel_eop <= fix_eop & fix_use;
    sel_err <= cut_err & fix_use;
  end

  // Fine shift and mask
  logic [159:0] masked [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 20; j++) begin
        masked[s][j * 8 +: 8] = sel_keep[s][j] ? sel_bytes[s][(int'(sel_fine[s]) + j) * 8 +: 8] : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data      <= {masked[1], masked[0]};
    word_seg_valid <= sel_use;
    word_sop       <= sel_sop;
    word_eop       <= sel_eop;
    word_error     <= sel_err;
    word_empty     <= {sel_empty[1], sel_empty[0]};
  end

  assign align_busy = cut_valid || sel_valid || word_valid;

endmodule
