// Walker: reads released blocks, walks the capture records and aligns packets.
module walker #(
  parameter int QUEUE_DEPTH = 6,
  parameter int CREDITS     = 5
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         clear,
  input  logic         run,
  input  logic         stopping,
  input  logic         abort,
  input  logic [13:0]  max_caplen,

  input  logic         rel_valid,
  input  logic         rel_bad,
  input  logic         rel_last,
  input  logic [8:0]   eos_last_m1,
  output logic         blk_read,

  output logic         rd_valid,
  output logic [8:0]   rd_beat,
  input  logic [511:0] rd_data,
  input  logic         rd_data_valid,

  output logic         walk_error,
  output logic [2:0]   err_cause,
  output logic         zero_skip,

  output logic         word_valid,
  output logic [319:0] word_data,
  output logic [1:0]   word_seg_valid,
  output logic [1:0]   word_sop,
  output logic [1:0]   word_eop,
  output logic [9:0]   word_empty,
  output logic [1:0]   word_error,
  input  logic         word_taken,
  output logic         ts_push,
  output logic [63:0]  ts_value,
  output logic         walk_done,
  output logic         walk_busy
);

  logic [511:0] win0;
  logic [511:0] win1;
  logic [511:0] win2;
  logic [511:0] win3;
  logic [2:0]   win_count;
  logic         win_shift;
  logic         beat_arriving;
  logic         beat_following;
  logic         beat_later;
  logic [16:0]  rel_end;
  logic         eos_known;
  logic [16:0]  eos_end;
  logic         bad_known;
  logic [16:0]  bad_pos;

  logic         halt;
  logic         abort_stop;
  logic         hdr_load;
  logic [8:0]   hdr_rel;
  logic         check_fresh;
  logic         check_go;
  logic [13:0]  check_len;
  logic         check_take;
  logic         head_valid;
  logic         head_err;
  logic [2:0]   head_cause;
  logic [8:0]   head_start;
  logic [14:0]  head_len;
  logic         head_doom;
  logic         head_pop;
  logic         permit_rest;
  logic         permit_head;
  logic         permit_check;
  logic         parse_done;

  logic         plan_valid;
  logic         plan_early;
  logic [7:0]   plan_off0;
  logic [4:0]   plan_len0;
  logic         plan_sop0;
  logic         plan_eop0;
  logic         plan_err0;
  logic         plan_use1;
  logic [7:0]   plan_off1;
  logic [4:0]   plan_len1;
  logic         plan_sop1;
  logic         plan_eop1;
  logic         plan_err1;
  logic         early_check;
  logic         early_keep;
  logic [13:0]  early_len;
  logic         plan_done;
  logic         plan_busy;
  logic         align_busy;

  walker_read #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_read (
    .clk,
    .test_enable,
    .rst,
    .clear,
    .run,
    .rel_valid,
    .rel_bad,
    .rel_last,
    .eos_last_m1,
    .rd_valid,
    .rd_beat,
    .rd_data,
    .rd_data_valid,
    .blk_read,
    .win_shift,
    .win0,
    .win1,
    .win2,
    .win3,
    .win_count,
    .beat_arriving,
    .beat_following,
    .beat_later,
    .rel_end,
    .eos_known,
    .eos_end,
    .bad_known,
    .bad_pos
  );

  walker_parse u_parse (
    .clk,
    .rst,
    .clear,
    .run,
    .halt,
    .win0,
    .win1,
    .win2,
    .win3,
    .win_count,
    .win_shift,
    .rel_end,
    .eos_known,
    .eos_end,
    .bad_known,
    .bad_pos,
    .max_caplen,
    .hdr_load,
    .hdr_rel,
    .check_fresh,
    .check_go,
    .check_len,
    .check_take,
    .head_valid,
    .head_err,
    .head_cause,
    .head_start,
    .head_len,
    .head_doom,
    .head_pop,
    .permit_rest,
    .permit_head,
    .permit_check,
    .parse_done,
    .zero_skip,
    .ts_push,
    .ts_value
  );

  walker_plan #(
    .CREDITS (CREDITS)
  ) u_plan (
    .clk,
    .rst,
    .clear,
    .run,
    .abort       (abort_stop),
    .win_count,
    .beat_arriving,
    .beat_following,
    .beat_later,
    .win_shift,
    .hdr_load,
    .hdr_rel,
    .check_fresh,
    .check_go,
    .check_len,
    .check_take,
    .head_valid,
    .head_err,
    .head_cause,
    .head_start,
    .head_len,
    .head_doom,
    .head_pop,
    .permit_rest,
    .permit_head,
    .permit_check,
    .parse_done,
    .word_taken,
    .plan_valid,
    .plan_early,
    .plan_off0,
    .plan_len0,
    .plan_sop0,
    .plan_eop0,
    .plan_err0,
    .plan_use1,
    .plan_off1,
    .plan_len1,
    .plan_sop1,
    .plan_eop1,
    .plan_err1,
    .early_check,
    .early_keep,
    .early_len,
    .halt,
    .plan_done,
    .plan_busy,
    .walk_error,
    .err_cause
  );

  walker_align u_align (
    .clk,
    .rst,
    .clear,
    .win0,
    .win1,
    .win2,
    .win_shift,
    .plan_valid,
    .plan_early,
    .plan_off0,
    .plan_len0,
    .plan_sop0,
    .plan_eop0,
    .plan_err0,
    .plan_use1,
    .plan_off1,
    .plan_len1,
    .plan_sop1,
    .plan_eop1,
    .plan_err1,
    .early_check,
    .early_keep,
    .early_len,
    .align_busy,
    .word_valid,
    .word_data,
    .word_seg_valid,
    .word_sop,
    .word_eop,
    .word_empty,
    .word_error
  );

  // Abort is taken one cycle late, from a register, to keep it off the planner's paths.

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      abort_stop <= 1'b0;
    end else begin
      abort_stop <= abort && stopping;
    end
  end

  assign walk_done = plan_done && !align_busy;
  assign walk_busy = plan_busy || align_busy;

endmodule
