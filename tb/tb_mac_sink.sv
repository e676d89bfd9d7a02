// MAC client sink and scoreboard, on the forwarded replay clock
`timescale 1ns / 1ps

module tb_mac_sink (
  input  logic         replay_clk,
  input  logic         rst_n,
  input  logic         valid,
  output logic         ready,
  input  logic [319:0] data,
  input  logic [1:0]   seg_valid,
  input  logic [1:0]   sop,
  input  logic [1:0]   eop,
  input  logic [9:0]   empty,
  input  logic [1:0]   error
);
  import replay_model_pkg::*;
  import tb_env_pkg::*;

  logic [336:0] word;
  logic [336:0] previous_word = '0;
  bit previous_valid = 0;
  bit previous_ready = 0;

  initial ready = 0;

  always @(negedge rst_n) begin
    ready = 0;
    previous_valid = 0;
    previous_ready = 0;
    in_packet = 0;
  end

  function automatic void check_form();
    for (int s = 0; s < 2; s++) begin
      if (!seg_valid[s] && (data[160 * s +: 160] != 0 || sop[s] || eop[s] || error[s] || empty[5 * s +: 5] != 0))
        fail($sformatf("idle segment %0d carries data or flags", s));
      if (!eop[s] && (error[s] || empty[5 * s +: 5] != 0))
        fail($sformatf("segment %0d has error or empty without eop", s));
      if (eop[s] && empty[5 * s +: 5] > 19)
        fail($sformatf("segment %0d empty %0d", s, empty[5 * s +: 5]));
    end
    if (!seg_valid[0])
      fail("valid word without segment 0");
  endfunction

  // Pacing on the first segment of packet n
  function automatic void check_departure(packet_c packet);
    longint unsigned due;
    bit waiting;
    longint unsigned arrival;
    arrival = 0;
    for (int b = 0; b <= packet.last_block; b++)
      if (!block_taken_cycle.exists(b))
        fail($sformatf("packet %0d sent before block %0d was returned", packet.index, b));
      else if (block_taken_cycle[b] > arrival)
        arrival = block_taken_cycle[b];

    // Latency from the block's last beat to its first byte
    if (latency_mode && packet.header_offset % BLOCK_BYTES == 0 && ready_low_cycle < arrival) begin
      latency_blocks++;
      if (int'(cycle - block_taken_cycle[packet.first_block]) > latency_worst)
        latency_worst = int'(cycle - block_taken_cycle[packet.first_block]);
    end

    if (packet.index == 0) begin
      if (pace_scale != 0 && ready_low_cycle < arrival && cycle > arrival + 30)
        fail($sformatf("first packet of the replay held %0d cycles after its data arrived",
                       cycle - arrival));
    end else if (pace_scale != 0 && !(!expected.done && (irq_allowed & IRQ_ERROR) != 0)) begin
      if (!next_ready)
        fail("release time not computed");
      due = next_release >> 14;
      if (cycle < due)
        fail($sformatf("packet %0d left in cycle %0d, before its release cycle %0d", packet.index,
                       cycle, due));
      waiting = due >= last_eop_cycle + 40 && ready_low_cycle + 40 < due;
      for (int b = packet.first_block; b <= packet.last_block; b++)
        if (!block_taken_cycle.exists(b) || block_taken_cycle[b] + 40 > due)
          waiting = 0;
      if (waiting) begin
        exact_checks++;
        if (cycle != due)
          fail($sformatf("packet %0d waited in the ring but left in cycle %0d, release cycle %0d",
                         packet.index, cycle, due));
      end
    end
    pacing.departed(cycle, next_release, packet.timestamp, next_late, pace_slack);
    next_ready = 0;
    next_late = 0;
    if (pace_scale != 0 && packet.index + 1 < expected.packets.size()) begin
      next_release = pacing.next_release(expected.packets[packet.index + 1].timestamp, pace_scale,
                                         pace_slack, next_late);
      next_ready = 1;
    end
  endfunction

  function automatic void take_segment(int s);
    packet_c packet;
    int unsigned last;
    if (!armed || finished) begin
      fail($sformatf("segment %0d sent with no packet expected", s));
      return;
    end
    if (packet_index >= expected.packets.size()) begin
      fail("segment after the stream's last packet");
      return;
    end
    packet = expected.packets[packet_index];
    last = packet.segments() - 1;
    if (segment_index == 0) begin
      if (!sop[s])
        fail($sformatf("packet %0d starts without sop", packet.index));
      if (abort_closed && cycle > abort_closed_cycle)
        fail($sformatf("packet %0d started after the abort took effect", packet.index));
      sop_count++;
      check_departure(packet);
    end else if (sop[s])
      fail($sformatf("sop inside packet %0d at segment %0d", packet.index, segment_index));

    if (error[s]) begin
      if (!packet.bad && !abort_open)
        fail($sformatf("packet %0d aborted with no bad block or abort", packet.index));
      if (packet.bad && !abort_open && segment_index != packet.abort_segment)
        fail($sformatf("packet %0d ended with error at segment %0d, its bad block starts in segment %0d",
                       packet.index, segment_index, packet.abort_segment));
      aborted_count++;
      eop_count++;
      last_eop_cycle = cycle;
      in_packet = 0;
      packet_index++;
      segment_index = 0;
      finish_stream(abort_open && !packet.bad);
      return;
    end

    if (packet.bad && !abort_open && segment_index >= packet.abort_segment)
      fail($sformatf("packet %0d sent segment %0d of its bad block without error", packet.index,
                     segment_index));
    if (data[160 * s +: 160] != packet.segment_data(segment_index))
      fail($sformatf("packet %0d segment %0d data %h, expected %h", packet.index, segment_index,
                     data[160 * s +: 160], packet.segment_data(segment_index)));
    if (eop[s] != (segment_index == last))
      fail($sformatf("packet %0d segment %0d of %0d has eop %0d", packet.index, segment_index,
                     last + 1, eop[s]));
    if (eop[s] && empty[5 * s +: 5] != packet.segment_empty(segment_index))
      fail($sformatf("packet %0d empty %0d, expected %0d", packet.index, empty[5 * s +: 5],
                     packet.segment_empty(segment_index)));
    if (segment_index == last) begin
      if (packet.bad)
        fail($sformatf("packet %0d holds a bad block but ended without error", packet.index));
      eop_count++;
      last_eop_cycle = cycle;
      in_packet = 0;
      packet_index++;
      segment_index = 0;
      if (packet_index == expected.packets.size())
        finish_stream(0);
    end else begin
      segment_index++;
      in_packet = 1;
    end
  endfunction

  always @(negedge replay_clk) begin
    if (rst_n === 1'b1) begin
      word = {valid, seg_valid, sop, eop, empty, error, data};

      // Form of the word
      if (!valid) begin
        if (word[335:0] != 0)
          fail("mac_tx_ outputs not zero while mac_tx_valid is low");
      end else begin
        check_form();
        last_valid_cycle = cycle;
      end
      if (previous_valid && !previous_ready && word != previous_word)
        fail("MAC word changed while mac_tx_ready was low");

      // Ready driven now meets the word sampled now at the next rising edge
      ready = !ready_held_low && rng.chance(ready_pct);
      if (!ready)
        ready_low_cycle = cycle;
      if (in_packet && ready && !valid)
        fail($sformatf("gap inside packet %0d", packet_index));

      // Transfer
      if (valid && ready) begin
        words++;
        if (!have_first_word) begin
          have_first_word = 1;
          first_word_cycle = cycle;
          window_words = 0;
        end
        if (cycle < first_word_cycle + window_cycles)
          window_words++;
        take_segment(0);
        if (seg_valid[1])
          take_segment(1);
        else if (in_packet)
          fail($sformatf("segment 1 idle inside packet %0d", packet_index));
      end
      previous_word = word;
      previous_valid = valid;
      previous_ready = ready;
    end
  end
endmodule
