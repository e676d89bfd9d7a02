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
  import tb_stream_pkg::*;

  localparam int LOW_HISTORY = 16384;

  logic [336:0] word;
  logic [336:0] previous_word = '0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  longint unsigned ready_low_total = 0;
  longint unsigned low_total_at [LOW_HISTORY];
  longint unsigned walker_ready = 0;
  int unsigned blocks_in = 0;
  longint unsigned blocks_in_arrival = 0;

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

  // Cycles of mac_tx_ready low from first to last, both included
  function automatic longint unsigned lows_between(longint unsigned first, longint unsigned last);
    return low_total_at[last % LOW_HISTORY] - low_total_at[(first - 1) % LOW_HISTORY];
  endfunction

  // Pacing on the first segment of packet n
  function automatic void check_departure(packet_c packet);
    longint unsigned due;
    bit waiting;
    longint unsigned arrival;
    longint unsigned free_from;
    longint unsigned lows;
    longint unsigned latest;
    longint unsigned step;
    packet_c previous;

    // Blocks up to the packet's last, scanned once per stream from where the packet before
    // left off, because a scan from block 0 for every packet dominated long runs
    if (packet.index == 0) begin
      blocks_in = 0;
      blocks_in_arrival = 0;
    end
    while (blocks_in <= packet.last_block && block_taken_cycle.exists(blocks_in)) begin
      if (block_taken_cycle[blocks_in] > blocks_in_arrival)
        blocks_in_arrival = block_taken_cycle[blocks_in];
      blocks_in++;
    end
    arrival = blocks_in_arrival;
    for (int b = blocks_in; b <= packet.last_block; b++)
      if (!block_taken_cycle.exists(b))
        fail($sformatf("packet %0d sent before block %0d was returned", packet.index, b));
      else if (block_taken_cycle[b] > arrival)
        arrival = block_taken_cycle[b];

    // Cycle by which the walker must hold the packet at the pacing gate: 24 cycles after its
    // last block, and after the packet before it by a word a cycle from 64 bytes up, by 4
    // cycles below that and by 4 more per zero-length record. The walker may stall behind a
    // pacing hold, so we count it as working on packet n only once packet n-3 has left.
    if (packet.index == 0) begin
      departure_cycle.delete();
      departure_release.delete();
      departure_judged.delete();
      packet_end_cycle.delete();
      walker_ready = arrival + 24;
    end else begin
      previous = expected.packets[packet.index - 1];
      step = previous.segments() >= 4 ? (previous.segments() + 1) / 2 : 4;
      step += 4 * (expected.zero_before[packet.index] - expected.zero_before[packet.index - 1]);
      walker_ready += step;
      if (arrival + 24 > walker_ready)
        walker_ready = arrival + 24;
      if (packet.index >= 3 && departure_cycle.size() == packet.index
          && departure_cycle[packet.index - 3] + step > walker_ready)
        walker_ready = departure_cycle[packet.index - 3] + step;
    end
    due = 0;
    waiting = 0;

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
    end else if (pace_scale != 0 && !abort_open && !(!expected.done && (irq_allowed & IRQ_ERROR) != 0)) begin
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
      latest = due;

      // A packet that waits at the gate leaves in its release cycle, or up to two cycles later
      // when the packet before it left fewer than three cycles before that. We hold it to
      // this only when the port is free in time and mac_tx_ready was high from 8 cycles before.
      if (!waiting && walker_ready <= due && due > 8 && cycle - due < LOW_HISTORY - 16) begin
        if (pacing.last_departure + 3 > due)
          latest = due + 2;
        if (last_eop_cycle + 1 <= latest
            && lows_between(due - 8, cycle < latest ? cycle : latest) == 0)
          waiting = 1;
        else
          latest = due;
      end
      if (waiting) begin
        exact_checks++;
        if (cycle > latest)
          fail($sformatf("packet %0d waited at the pacing gate but left in cycle %0d, %0d cycles after its release cycle %0d (at most %0d, packet %0d left in cycle %0d)",
                         packet.index, cycle, cycle - due, due, latest - due, packet.index - 1,
                         pacing.last_departure));
      end

      // Nor may it wait long past the release time once its bytes are in and the packet
      // before it has gone. The margin of 16 cycles covers the record loop and the port
      // pipeline, and every cycle of mac_tx_ready low since then adds one.
      free_from = due;
      if (last_eop_cycle + 1 > free_from)
        free_from = last_eop_cycle + 1;
      if (arrival + 40 > free_from)
        free_from = arrival + 40;
      if (cycle > free_from && cycle - free_from < 4000) begin
        lows = ready_low_total - low_total_at[(free_from - 1) % LOW_HISTORY];
        if (cycle > free_from + lows + 16)
          fail($sformatf("packet %0d left in cycle %0d, %0d cycles after its release cycle %0d with the port free",
                         packet.index, cycle, cycle - free_from, due));
      end
    end
    departure_cycle.push_back(cycle);
    departure_release.push_back(packet.index == 0 && pace_scale != 0 ? cycle : due);
    departure_judged.push_back(waiting);
    packet_end_cycle.push_back(0);
    if (next_late)
      late_departures++;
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
      if (packet.index < packet_end_cycle.size())
        packet_end_cycle[packet.index] = cycle;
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
      if (packet.index < packet_end_cycle.size())
        packet_end_cycle[packet.index] = cycle;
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
    if (rst_n === 1'b1 && reset_seen) begin
      word = {valid, seg_valid, sop, eop, empty, error, data};

      // Form of the word
      if (!valid) begin
        if (word[335:0] != 0 && replay_settled())
          fail("mac_tx_ outputs not zero while mac_tx_valid is low");
      end else begin
        check_form();
        last_valid_cycle = cycle;
      end
      if (previous_valid && !previous_ready && word != previous_word)
        fail("MAC word changed while mac_tx_ready was low");

      // Ready driven now meets the word sampled now at the next rising edge
      ready = !ready_held_low && rng.chance(ready_pct);
      if (!ready) begin
        ready_low_cycle = cycle;
        ready_low_total++;
      end
      low_total_at[cycle % LOW_HISTORY] = ready_low_total;
      if (in_packet && ready && !valid)
        fail($sformatf("gap inside packet %0d", packet_index));

      // Throughput window, opened once all 64 blocks of the ring's first lap are in
      if (have_first_word && !window_open && blocks_returned >= 64) begin
        window_open = 1;
        window_start_cycle = cycle;
      end

      // Transfer
      if (valid && ready) begin
        words++;
        if (!have_first_word) begin
          have_first_word = 1;
          first_word_cycle = cycle;
        end
        if (!window_open)
          startup_words++;
        else if (cycle < window_start_cycle + window_cycles)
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
