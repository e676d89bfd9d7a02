// Staging memory behind an AXI4 read slave, on the forwarded replay clock
`timescale 1ns / 1ps

module tb_axi_slave #(
  parameter int ID_WIDTH = 6
) (
  input  logic                replay_clk,
  input  logic                rst_n,
  input  logic                arvalid,
  output logic                arready,
  input  logic [39:0]         araddr,
  input  logic [ID_WIDTH-1:0] arid,
  input  logic [7:0]          arlen,
  input  logic [3:0]          arcache,
  input  logic [2:0]          arprot,
  output logic                rvalid,
  input  logic                rready,
  output logic [511:0]        rdata,
  output logic [ID_WIDTH-1:0] rid,
  output logic [1:0]          rresp,
  output logic                rlast
);
  import replay_model_pkg::*;
  import tb_env_pkg::*;
  import tb_stream_pkg::*;

  typedef struct {
    longint unsigned address;
    int unsigned id;
    int unsigned block;
    realtime due;
    int unsigned beat;
    bit counted;
  } read_t;

  read_t reads [$];
  int current = -1;
  bit previous_arvalid = 0;
  bit previous_arready = 0;
  logic [39:0] previous_araddr = '0;
  logic [ID_WIDTH-1:0] previous_arid = '0;
  logic [7:0] previous_arlen = '0;
  logic [6:0] previous_attr = '0;
  real backlog [2] = '{0.0, 0.0};
  int unsigned backlog_age = 1000;
  int unsigned samples_since_reset = 0;
  int unsigned response_count = 0;
  bit beat_done = 0;
  bit stray_on_bus = 0;
  int stray_id = -1;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
  end

  // The bridge shares rst_n, so every read in flight is forgotten
  always @(negedge rst_n) begin
    reads.delete();
    reads_in_flight = 0;
    current = -1;
    arready = 0;
    rvalid = 0;
    rlast = 0;
    previous_arvalid = 0;
    previous_arready = 0;
    samples_since_reset = 0;
    beat_done = 0;
    stray_on_bus = 0;
    stray_id = -1;
    backlog = '{0.0, 0.0};
    backlog_age = 1000;
  end

  function automatic bit oldest_of_id(int index);
    for (int i = 0; i < index; i++)
      if (reads[i].id == reads[index].id)
        return 0;
    return 1;
  endfunction

  function automatic bit beat_allowed(int unsigned block, int unsigned beat);
    int key;
    key = int'(8 * block + beat);
    if (!beat_delay.exists(key))
      return 1;
    if (!beat_taken_cycle.exists(beat_anchor[block]))
      return 0;
    return cycle >= beat_taken_cycle[beat_anchor[block]] + beat_delay[key];
  endfunction

  function automatic bit eligible(int index);
    if (!oldest_of_id(index) || reads[index].due > $realtime)
      return 0;
    if (reads[index].counted && !beat_allowed(reads[index].block, reads[index].beat))
      return 0;
    if (reads[index].counted && hold_block >= 0 && reads[index].block >= hold_block)
      return 0;
    if (serial_return) begin
      if (reads[index].counted && reads[index].block != blocks_returned)
        return 0;
      if (reads[index].counted && reads[index].beat == 0) begin
        if (cycle < last_valid_cycle + serial_gap_cycles)
          return 0;
        if (blocks_returned > 0 && cycle < block_taken_cycle[blocks_returned - 1] + serial_gap_cycles)
          return 0;
      end
    end
    return 1;
  endfunction

  function automatic void accept_address();
    read_t read;
    int unsigned block;
    int unsigned slot;
    bit attr_ok;
    block = ar_count;
    read.address = araddr;
    read.id = arid;
    read.block = block;
    read.beat = 0;
    read.counted = armed;
    if (!ar_open)
      fail($sformatf("read of 0x%010h accepted while no replay may issue", araddr));
    else if (armed) begin
      if (block >= expected.blocks())
        fail($sformatf("read %0d of 0x%010h is past the stream's %0d blocks", block, araddr,
                       expected.blocks()));
      else begin
        slot = (block / blocks_per_slot) % ring_slots;
        if (araddr != expected.block_address[block][39:0])
          fail($sformatf("read %0d address 0x%010h, stream block is at 0x%010h", block, araddr,
                         expected.block_address[block]));
        if (arid != slot[ID_WIDTH-1:0])
          fail($sformatf("read %0d ARID %0d, slot %0d", block, arid, slot));
        if (block / blocks_per_slot >= ring_slots
            && blocks_returned < (block / blocks_per_slot - ring_slots + 1) * blocks_per_slot)
          fail($sformatf("read %0d of slot %0d issued before the slot's last lap was returned (%0d blocks in)",
                         block, slot, blocks_returned));
      end
      attr_ok = 0;
      foreach (attr_allowed[i])
        if ({arprot, arcache} == attr_allowed[i])
          attr_ok = 1;
      if (!attr_ok)
        fail($sformatf("read %0d ARCACHE %0h ARPROT %0h not the applied AXI_ATTR", block, arcache, arprot));
      block_issue_cycle[block] = cycle;
      if (block == 0)
        beat_taken_cycle.delete();
    end
    read.due = $realtime + real'(rng.range(latency_min_ns, latency_max_ns))
               + (block_extra_ns.exists(block) ? real'(block_extra_ns[block]) : 0.0);
    reads.push_back(read);
    ar_count++;
    reads_in_flight = reads.size();
  endfunction

  function automatic bit id_outstanding(int unsigned id);
    foreach (reads[i])
      if (reads[i].id == id)
        return 1;
    return 0;
  endfunction

  function automatic void beat_taken();
    int unsigned id;
    if (stray_on_bus) begin
      stray_on_bus = 0;
      stray_taken++;
      return;
    end
    if (reads[current].counted && armed)
      beat_taken_cycle[int'(8 * reads[current].block + reads[current].beat)] = cycle;
    reads[current].beat++;
    id = reads[current].id;
    if (reads[current].beat == 8) begin
      if (reads[current].counted && armed) begin
        block_taken_cycle[reads[current].block] = cycle;
        while (block_taken_cycle.exists(blocks_returned))
          blocks_returned++;
        if ((!expected.done || expected.packets.size() == 0) && blocks_returned > expected.stop_block)
          irq_allowed |= expected.irq_bits();
      end
      reads.delete(current);
      current = -1;
      reads_in_flight = reads.size();

      // A stray beat on the ID whose last beat just went in
      if (stray_id < 0 && !id_outstanding(id) && rng.chance(stray_after_last_pct))
        stray_id = int'(id);
    end
  endfunction

  function automatic void present();
    int choice [$];
    read_t read;
    int error_beat;
    int unsigned lowest;

    // Beat on an ID with no outstanding read, which the engine must take and drop
    if (stray_id < 0 && stray_requests > 0 && reads.size() == 0)
      stray_id = int'(stray_requests - 1);
    if (stray_id >= 0 && !id_outstanding(stray_id)) begin
      if (stray_requests > 0)
        stray_requests--;
      stray_on_bus = 1;
      rvalid = 1;
      rid = ID_WIDTH'(stray_id);
      rdata = {8{rng.next()}};
      rlast = rng.chance(50);
      rresp = 2'b00;
      stray_id = -1;
      return;
    end
    stray_id = -1;

    if (current >= 0 && !rng.chance(interleave_pct)) begin
      if (!reads[current].counted || beat_allowed(reads[current].block, reads[current].beat))
        choice.push_back(current);
    end else
      for (int i = 0; i < reads.size(); i++)
        if (eligible(i))
          choice.push_back(i);

    // Lowest beat first, so that runs of beats land in one bank
    if (lowest_beat_first && choice.size() > 1) begin
      lowest = 8;
      foreach (choice[i])
        if (reads[choice[i]].beat < lowest)
          lowest = reads[choice[i]].beat;
      for (int i = choice.size() - 1; i >= 0; i--)
        if (reads[choice[i]].beat != lowest)
          choice.delete(i);
    end
    if (r_pause_period != 0 && cycle % r_pause_period < r_pause_cycles)
      choice.delete();
    if (choice.size() == 0 || (rvalid_gap_pct != 0 && rng.chance(rvalid_gap_pct))) begin
      rvalid = 0;
      rlast = 0;
      if (rvalid_gap_pct != 0) begin
        rdata = {8{rng.next()}};
        rid = ID_WIDTH'(rng.next());
        rresp = 2'(rng.next());
      end
      return;
    end
    current = choice[rng.below(choice.size())];
    read = reads[current];
    rvalid = 1;
    rid = ID_WIDTH'(read.id);
    rdata = staging.read_beat(read.address + 64 * read.beat);
    rlast = read.beat == 7;
    error_beat = staging.beat_error(read.address);
    if (error_beat == int'(read.beat)) begin
      rresp = response_count[0] ? 2'b11 : 2'b10;
      response_count++;
    end else
      rresp = rng.chance(exokay_pct) ? 2'b01 : 2'b00;
  endfunction

  always @(negedge replay_clk) begin
    if (rst_n !== 1'b1 || !reset_seen) begin
      arready = 0;
      rvalid = 0;
    end else begin
      samples_since_reset++;

      // Address channel form
      if (!arvalid && replay_settled()) begin
        if (araddr != 0 || arid != 0 || arlen != 0)
          fail($sformatf("AR fields not zero while arvalid is low (addr 0x%010h id %0d len %0d)",
                         araddr, arid, arlen));
      end else if (arvalid) begin
        if (arlen != 8'd7)
          fail($sformatf("ARLEN %0d", arlen));
        if (araddr[8:0] != 0)
          fail($sformatf("ARADDR 0x%010h not 512-byte aligned", araddr));
      end
      if (previous_arvalid && !previous_arready
          && (!arvalid || araddr != previous_araddr || arid != previous_arid
              || arlen != previous_arlen || {arprot, arcache} != previous_attr))
        fail("AR request changed or dropped before arready");

      // Values driven now meet the outputs sampled now at the next rising edge
      arready = rng.chance(arready_pct);
      if (arvalid && arready)
        accept_address();
      previous_arvalid = arvalid;
      previous_arready = arready;
      previous_araddr = araddr;
      previous_arid = arid;
      previous_arlen = arlen;
      previous_attr = {arprot, arcache};

      // rready may fall only when a bank's queue can be full. Each bank takes a write at least
      // every other cycle, so the bound on its backlog drains by half a write a cycle. A bound
      // of one write in the last four samples allows rready low, which covers the R register
      // and the registered rready.
      for (int bank = 0; bank < 2; bank++)
        backlog[bank] = backlog[bank] > 0.5 ? backlog[bank] - 0.5 : 0.0;
      if (backlog[0] >= 1.0 || backlog[1] >= 1.0)
        backlog_age = 0;
      else if (backlog_age < 1000)
        backlog_age++;
      if (samples_since_reset > 64 && !rready && backlog_age > 4)
        fail("axi_rready low while the beats taken alternated banks");
      if (!rready)
        rready_low_cycles++;

      // Read data channel: a beat stays on the bus until it is taken
      if (!rvalid || beat_done)
        present();
      beat_done = rvalid && rready;
      if (beat_done) begin
        if (!stray_on_bus)
          backlog[reads[current].beat % 2] += 1.0;
        beat_taken();
      end
    end
  end
endmodule
