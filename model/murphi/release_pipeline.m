-- Release pipeline, one rule firing per replay clock cycle. The rule takes the cycle's
-- inputs (which ID the slave returns a beat on, arready, whether the walker wants a
-- beat) and moves every register to its next value, last stage first, so each stage
-- reads its predecessor's value from before the edge. Ring data is a ghost lap tag.

const
  SLOTS: 3;
  BLOCKS_PER_SLOT: 1;
  BEATS_PER_BLOCK: 2;
  QUEUE_DEPTH: 2;

  RING_BLOCKS: SLOTS * BLOCKS_PER_SLOT;
  SLOT_BEATS: BLOCKS_PER_SLOT * BEATS_PER_BLOCK;
  RING_BEATS: RING_BLOCKS * BEATS_PER_BLOCK;
  STALE: 2;

type
  slot_t: 0..SLOTS-1;
  block_t: 0..RING_BLOCKS-1;
  ring_beat_t: 0..RING_BEATS-1;
  slot_beat_t: 0..SLOT_BEATS-1;
  block_count_t: 0..RING_BLOCKS;
  bank_t: 0..1;
  lap_t: 0..1;
  tag_t: 0..STALE;
  queue_index_t: 0..QUEUE_DEPTH-1;

  beat_entry: record
    valid: boolean;
    beat: ring_beat_t;
    lap: lap_t;
  end;

var
  -- issuer
  credits: 0..SLOTS;
  issue_slot: slot_t;
  issue_reads: 0..BLOCKS_PER_SLOT;
  issue_lap: lap_t;
  ar_valid: boolean;
  ar_slot: slot_t;
  ar_lap: lap_t;
  credit_return: boolean;

  -- AXI slave
  axi_pending: array [slot_t] of 0..SLOT_BEATS;
  axi_lap: array [slot_t] of lap_t;

  -- ingest
  rready: boolean;
  r_reg: beat_entry;
  beat_count: array [slot_t] of slot_beat_t;
  queue: array [bank_t] of array [queue_index_t] of beat_entry;
  queue_length: array [bank_t] of 0..QUEUE_DEPTH;
  write_reg: array [bank_t] of beat_entry;
  completion_valid: array [bank_t] of boolean;
  completion_block: array [bank_t] of block_t;

  ring: array [ring_beat_t] of tag_t;

  -- slot tracker, two halves of the complete bitmap
  complete: array [block_t] of array [bank_t] of boolean;
  release_ptr: block_t;
  rel_valid: boolean;

  -- walker
  released: block_count_t;
  walk_beat: ring_beat_t;
  walk_lap: lap_t;
  read_addr: array [bank_t] of beat_entry;

  -- ghosts
  held: array [slot_t] of boolean;
  owned: array [block_t] of boolean;
  complete_lap: array [block_t] of lap_t;
  release_lap: lap_t;

function block_of(g: ring_beat_t): block_t;
begin
  return g / BEATS_PER_BLOCK;
end;

function bank_of(g: ring_beat_t): bank_t;
begin
  return g % 2;
end;

-- Beats of a block alternate banks, so the block's last beat in a bank is one of its
-- last two beats.
function ends_half(g: ring_beat_t): boolean;
begin
  return g % BEATS_PER_BLOCK >= BEATS_PER_BLOCK - 2;
end;

procedure clear_entry(var e: beat_entry);
begin
  e.valid := false;
  undefine e.beat;
  undefine e.lap;
end;

startstate "reset"
  credits := SLOTS;
  issue_slot := 0;
  issue_reads := 0;
  issue_lap := 0;
  ar_valid := false;
  undefine ar_slot;
  undefine ar_lap;
  credit_return := false;
  rready := true;
  clear_entry(r_reg);
  for s: slot_t do
    axi_pending[s] := 0;
    undefine axi_lap[s];
    beat_count[s] := 0;
    held[s] := false;
  end;
  for k: bank_t do
    for i: queue_index_t do
      clear_entry(queue[k][i]);
    end;
    queue_length[k] := 0;
    clear_entry(write_reg[k]);
    completion_valid[k] := false;
    undefine completion_block[k];
    clear_entry(read_addr[k]);
  end;
  for g: ring_beat_t do
    ring[g] := STALE;
  end;
  for b: block_t do
    for k: bank_t do
      complete[b][k] := false;
    end;
    owned[b] := false;
    undefine complete_lap[b];
  end;
  release_ptr := 0;
  release_lap := 0;
  rel_valid := false;
  released := 0;
  walk_beat := 0;
  walk_lap := 0;
end;

ruleset r_id: 0..SLOTS; arready: boolean; walker_wants: boolean do
  rule "cycle"
    r_id = SLOTS | (rready & axi_pending[r_id] > 0)
  ==>
  var read_valid: boolean;
      read_bank: bank_t;
      block_read: boolean;
      issue: boolean;
      credit_taken: boolean;
      next_rel_valid: boolean;
      incoming: beat_entry;
      source: beat_entry;
      g: ring_beat_t;
      b: block_t;
  begin
    -- walker request, formed from rel_valid in the same cycle
    read_valid := walker_wants & (released > 0 | rel_valid);
    read_bank := bank_of(walk_beat);
    block_read := read_valid & walk_beat % BEATS_PER_BLOCK = BEATS_PER_BLOCK - 1;

    -- macro access, the read wins
    for k: bank_t do
      if read_addr[k].valid then
        assert !write_reg[k].valid "read and write in one bank";
        g := read_addr[k].beat;
        assert ring[g] = read_addr[k].lap "walker read data of another lap";
        if g % BEATS_PER_BLOCK = BEATS_PER_BLOCK - 1 then
          owned[block_of(g)] := false;
        end;
      elsif write_reg[k].valid then
        g := write_reg[k].beat;
        assert !owned[block_of(g)] "slot written while the walker may read it";
        ring[g] := write_reg[k].lap;
      end;
    end;

    -- release loop, then the bitmap set from the completion registers
    next_rel_valid := false;
    b := release_ptr;
    if complete[b][0] & complete[b][1] then
      assert complete_lap[b] = release_lap "block released out of stream order";
      complete[b][0] := false;
      complete[b][1] := false;
      undefine complete_lap[b];
      owned[b] := true;
      next_rel_valid := true;
      if b = RING_BLOCKS - 1 then
        release_ptr := 0;
        release_lap := 1 - release_lap;
      else
        release_ptr := b + 1;
      end;
    end;
    for k: bank_t do
      if completion_valid[k] then
        b := completion_block[k];
        assert !complete[b][k] "completion for a block already complete";
        complete[b][k] := true;
        if isundefined(complete_lap[b]) then
          complete_lap[b] := write_reg[k].lap;
        else
          assert complete_lap[b] = write_reg[k].lap "halves of a block from different laps";
        end;
      end;
    end;

    -- walker
    if rel_valid then
      released := released + 1;
    end;
    if block_read then
      released := released - 1;
    end;
    for k: bank_t do
      clear_entry(read_addr[k]);
    end;
    if read_valid then
      read_addr[read_bank].valid := true;
      read_addr[read_bank].beat := walk_beat;
      read_addr[read_bank].lap := walk_lap;
      if walk_beat = RING_BEATS - 1 then
        walk_beat := 0;
        walk_lap := 1 - walk_lap;
      else
        walk_beat := walk_beat + 1;
      end;
    end;
    rel_valid := next_rel_valid;

    -- bank write queues, the R register joining behind the queue
    incoming := r_reg;
    for k: bank_t do
      clear_entry(source);
      if read_valid & read_bank = k then
        -- the walker has the bank
      elsif queue_length[k] > 0 then
        source := queue[k][0];
      elsif incoming.valid & bank_of(incoming.beat) = k then
        source := incoming;
        clear_entry(incoming);
      end;

      completion_valid[k] := false;
      undefine completion_block[k];
      if source.valid then
        write_reg[k] := source;
        if ends_half(source.beat) then
          completion_valid[k] := true;
          completion_block[k] := block_of(source.beat);
        end;
        if queue_length[k] > 0 then
          for i: queue_index_t do
            if i < QUEUE_DEPTH - 1 then
              queue[k][i] := queue[k][i + 1];
            end;
          end;
          clear_entry(queue[k][QUEUE_DEPTH - 1]);
          queue_length[k] := queue_length[k] - 1;
        end;
      else
        clear_entry(write_reg[k]);
      end;

      if incoming.valid & bank_of(incoming.beat) = k then
        assert queue_length[k] < QUEUE_DEPTH "bank write queue overflow";
        queue[k][queue_length[k]] := incoming;
        queue_length[k] := queue_length[k] + 1;
      end;
    end;

    -- R input register, beat counted per ID over the whole slot
    if r_id < SLOTS then
      r_reg.valid := true;
      r_reg.beat := r_id * SLOT_BEATS + beat_count[r_id];
      r_reg.lap := axi_lap[r_id];
      beat_count[r_id] := (beat_count[r_id] + 1) % SLOT_BEATS;
      axi_pending[r_id] := axi_pending[r_id] - 1;
      if axi_pending[r_id] = 0 then
        undefine axi_lap[r_id];
      end;
    else
      clear_entry(r_reg);
    end;

    -- rready is registered and still needs only one free entry, because the walker
    -- alternates banks and so leaves each bank a write in every two cycles
    rready := queue_length[0] < QUEUE_DEPTH & queue_length[1] < QUEUE_DEPTH;

    -- credits and the AR register
    credit_taken := credit_return;
    credit_return := false;
    if block_read then
      b := block_of(read_addr[read_bank].beat);
      if b % BLOCKS_PER_SLOT = BLOCKS_PER_SLOT - 1 then
        credit_return := true;
        held[b / BLOCKS_PER_SLOT] := false;
      end;
    end;

    if ar_valid & arready then
      assert axi_pending[ar_slot] + BEATS_PER_BLOCK <= SLOT_BEATS "more reads on one ID than the slot holds";
      if axi_pending[ar_slot] = 0 then
        axi_lap[ar_slot] := ar_lap;
      end;
      axi_pending[ar_slot] := axi_pending[ar_slot] + BEATS_PER_BLOCK;
      ar_valid := false;
      undefine ar_slot;
      undefine ar_lap;
    end;

    issue := !ar_valid & (issue_reads > 0 | credits > 0);
    if issue then
      if issue_reads = 0 then
        assert !held[issue_slot] "slot reissued before its credit returned";
        held[issue_slot] := true;
        credits := credits - 1;
      end;
      ar_valid := true;
      ar_slot := issue_slot;
      ar_lap := issue_lap;
      if issue_reads = BLOCKS_PER_SLOT - 1 then
        issue_reads := 0;
        if issue_slot = SLOTS - 1 then
          issue_slot := 0;
          issue_lap := 1 - issue_lap;
        else
          issue_slot := issue_slot + 1;
        end;
      else
        issue_reads := issue_reads + 1;
      end;
    end;
    if credit_taken then
      credits := credits + 1;
    end;
  end;
end;

liveness "block 0 is released again"
  rel_valid & release_ptr = 1;

cover "write queue full"
  queue_length[0] = QUEUE_DEPTH;

cover "walker read holds a queued write"
  read_addr[0].valid & queue_length[0] > 0;

cover "block complete ahead of the release pointer"
  exists b: block_t do b != release_ptr & complete[b][0] & complete[b][1] end;
