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
  logic [3:0] rready_history = 4'hF;
  int unsigned samples_since_reset = 0;
  int unsigned response_count = 0;
  bit beat_done = 0;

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
    current = -1;
    arready = 0;
    rvalid = 0;
    rlast = 0;
    previous_arvalid = 0;
    previous_arready = 0;
    samples_since_reset = 0;
    beat_done = 0;
  end

  function automatic bit oldest_of_id(int index);
    for (int i = 0; i < index; i++)
      if (reads[i].id == reads[index].id)
        return 0;
    return 1;
  endfunction

  function automatic bit eligible(int index);
    if (!oldest_of_id(index) || reads[index].due > $realtime)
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
    end
    read.due = $realtime + real'(rng.range(latency_min_ns, latency_max_ns))
               + (block_extra_ns.exists(block) ? real'(block_extra_ns[block]) : 0.0);
    reads.push_back(read);
    ar_count++;
  endfunction

  function automatic void beat_taken();
    reads[current].beat++;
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
    end
  endfunction

  function automatic void present();
    int choice [$];
    read_t read;
    int error_beat;
    if (current >= 0 && !rng.chance(interleave_pct))
      choice.push_back(current);
    else
      for (int i = 0; i < reads.size(); i++)
        if (eligible(i))
          choice.push_back(i);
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
    if (rst_n !== 1'b1) begin
      arready = 0;
      rvalid = 0;
    end else begin
      samples_since_reset++;

      // Address channel form
      if (!arvalid) begin
        if (araddr != 0 || arid != 0 || arlen != 0)
          fail($sformatf("AR fields not zero while arvalid is low (addr 0x%010h id %0d len %0d)",
                         araddr, arid, arlen));
      end else begin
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

      // rready is low only while a write queue is full
      rready_history = {rready_history[2:0], rready};
      if (samples_since_reset > 64 && $countones(rready_history) < 3)
        fail($sformatf("axi_rready low in %0d of the last 4 cycles", 4 - $countones(rready_history)));

      // Read data channel: a beat stays on the bus until it is taken
      if (!rvalid || beat_done)
        present();
      beat_done = rvalid && rready;
      if (beat_done)
        beat_taken();
    end
  end
endmodule
