-- Release pipeline, one rule firing per replay clock cycle. The rule takes the cycle's
-- inputs (which ID the slave returns a beat on, arready, whether the walker wants a
-- beat) and moves every register to its next value, last stage first, so each stage
-- reads its predecessor's value from before the edge. Ring data is a ghost lap tag.

const
  SLOTS: 3;
  BLOCKS_PER_SLOT: 1;
  BEATS_PER_BLOCK: 2;
  QUEUE_DEPTH: 4;

  RING_BLOCKS: SLOTS * BLOCKS_PER_SLOT;
  SLOT_BEATS: BLOCKS_PER_SLOT * BEATS_PER_BLOCK;
  RING_BEATS: RING_BLOCKS * BEATS_PER_BLOCK;
  WAIT_ENTRIES: QUEUE_DEPTH - 1;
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
  wait_index_t: 0..WAIT_ENTRIES-1;

  beat_entry: record
    valid: boolean;
    beat: ring_beat_t;
    lap: lap_t;
  end;

var
  -- issuer
  credits: 0..SLOTS;
  issue_slot: slot_t;
  second_block: 0..BLOCKS_PER_SLOT-1;
  issue_lap: lap_t;
  ar_valid: boolean;
  ar_slot: slot_t;
  ar_block: block_t;
  ar_lap: lap_t;
  issue_valid: boolean;
  issue_block: block_t;

  -- AXI slave
  axi_pending: array [slot_t] of 0..SLOT_BEATS;
  axi_lap: array [slot_t] of lap_t;

  -- ingest
  rready: boolean;
  r_valid: boolean;
  r_id: slot_t;
  r_lap: lap_t;
  beat_count: array [slot_t] of slot_beat_t;
  issued: array [block_t] of boolean;
  completion_valid: array [bank_t] of boolean;
  completion_block: array [bank_t] of block_t;

  -- ring, per bank: write register, waiting entries and the macro port
  write_reg: array [bank_t] of beat_entry;
  write_issue: array [bank_t] of boolean;
  waiting: array [bank_t] of array [wait_index_t] of beat_entry;
  wait_count: array [bank_t] of 0..WAIT_ENTRIES;
  read_addr: array [bank_t] of beat_entry;
  ring: array [ring_beat_t] of tag_t;

  -- slot tracker, two halves of the complete bitmap
  complete: array [block_t] of array [bank_t] of boolean;
  release_ptr: block_t;
  rel_valid: boolean;
  credit_return: boolean;

  -- walker, with the slot-end reads on their way back from the macros
  released: block_count_t;
  walk_beat: ring_beat_t;
  walk_lap: lap_t;
  read_data: boolean;
  read_lane: boolean;
  blk_read: boolean;

  -- ghosts
  held: array [slot_t] of boolean;
  credit_slot: slot_t;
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

function ends_slot(g: ring_beat_t): boolean;
begin
  return g % SLOT_BEATS = SLOT_BEATS - 1;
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
  second_block := 0;
  issue_lap := 0;
  ar_valid := false;
  undefine ar_slot;
  undefine ar_block;
  undefine ar_lap;
  issue_valid := false;
  undefine issue_block;
  rready := false;
  r_valid := false;
  undefine r_id;
  undefine r_lap;
  for s: slot_t do
    axi_pending[s] := 0;
    undefine axi_lap[s];
    beat_count[s] := 0;
    held[s] := false;
  end;
  for k: bank_t do
    clear_entry(write_reg[k]);
    write_issue[k] := false;
    for i: wait_index_t do
      clear_entry(waiting[k][i]);
    end;
    wait_count[k] := 0;
    clear_entry(read_addr[k]);
    completion_valid[k] := false;
    undefine completion_block[k];
  end;
  for g: ring_beat_t do
    ring[g] := STALE;
  end;
  for b: block_t do
    issued[b] := false;
    for k: bank_t do
      complete[b][k] := false;
    end;
    owned[b] := false;
    undefine complete_lap[b];
  end;
  release_ptr := 0;
  release_lap := 0;
  rel_valid := false;
  credit_return := false;
  credit_slot := 0;
  released := 0;
  walk_beat := 0;
  walk_lap := 0;
  read_data := false;
  read_lane := false;
  blk_read := false;
end;

ruleset port_id: 0..SLOTS; arready: boolean; walker_wants: boolean do
  rule "cycle"
    port_id = SLOTS | (rready & axi_pending[port_id] > 0)
  ==>
  var read_valid: boolean;
      read_bank: bank_t;
      block_read: boolean;
      slot_end_read: boolean;
      next_rel_valid: boolean;
      push: beat_entry;
      count_now: slot_beat_t;
      is_held: boolean;
      source: beat_entry;
      room: array [bank_t] of boolean;
      occupied: 0..QUEUE_DEPTH + 1;
      request: boolean;
      credit_taken: boolean;
      ar_accepted: boolean;
      g: ring_beat_t;
      b: block_t;
  begin
    -- walker request, formed from rel_valid in the same cycle
    read_valid := walker_wants & (released > 0 | rel_valid);
    read_bank := bank_of(walk_beat);
    block_read := read_valid & walk_beat % BEATS_PER_BLOCK = BEATS_PER_BLOCK - 1;

    -- macro access from the port registers
    slot_end_read := false;
    for k: bank_t do
      if read_addr[k].valid then
        assert !write_issue[k] "read and write in one bank";
        g := read_addr[k].beat;
        assert ring[g] = read_addr[k].lap "walker read data of another lap";
        if g % BEATS_PER_BLOCK = BEATS_PER_BLOCK - 1 then
          owned[block_of(g)] := false;
        end;
        if ends_slot(g) then
          slot_end_read := true;
        end;
      elsif write_issue[k] then
        g := write_reg[k].beat;
        assert !owned[block_of(g)] "slot written while the walker may read it";
        ring[g] := write_reg[k].lap;
      end;
    end;

    -- slot-end read data back to blk_read and the credit
    credit_taken := credit_return;
    credit_return := blk_read;
    blk_read := read_lane;
    read_lane := read_data;
    read_data := slot_end_read;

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
    rel_valid := next_rel_valid;

    -- R register, beat counted per ID over the whole slot. Ingest drops a beat whose
    -- block has no read issued, and every beat here has one, so a drop is an error.
    clear_entry(push);
    if r_valid then
      count_now := beat_count[r_id];
      g := r_id * SLOT_BEATS + count_now;
      assert issued[block_of(g)] "beat of an issued read dropped";
      push.valid := true;
      push.beat := g;
      push.lap := r_lap;
      beat_count[r_id] := (count_now + 1) % SLOT_BEATS;
      if g % BEATS_PER_BLOCK = BEATS_PER_BLOCK - 1 then
        issued[block_of(g)] := false;
      end;
    end;

    -- Room after the R register's beat: two of the bank's four places must be free,
    -- counting the write register while a read holds it
    for k: bank_t do
      occupied := wait_count[k];
      if write_reg[k].valid & !write_issue[k] then
        occupied := occupied + 1;
      end;
      if push.valid & bank_of(push.beat) = k then
        occupied := occupied + 1;
      end;
      room[k] := occupied <= QUEUE_DEPTH - 2;
    end;

    -- banks: the held write first, then the oldest waiting entry, then the R register's
    -- beat, which waits only when the bank is busy or a write is ahead of it
    for k: bank_t do
      is_held := write_reg[k].valid & !write_issue[k];
      if is_held then
        source := write_reg[k];
      elsif wait_count[k] > 0 then
        source := waiting[k][0];
      elsif push.valid & bank_of(push.beat) = k then
        source := push;
      else
        clear_entry(source);
      end;

      if !is_held & wait_count[k] > 0 then
        for i: wait_index_t do
          if i < WAIT_ENTRIES - 1 then
            waiting[k][i] := waiting[k][i + 1];
          end;
        end;
        clear_entry(waiting[k][WAIT_ENTRIES - 1]);
        wait_count[k] := wait_count[k] - 1;
        if push.valid & bank_of(push.beat) = k then
          waiting[k][wait_count[k]] := push;
          wait_count[k] := wait_count[k] + 1;
        end;
      elsif is_held & push.valid & bank_of(push.beat) = k then
        assert wait_count[k] < WAIT_ENTRIES "bank write queue overflow";
        waiting[k][wait_count[k]] := push;
        wait_count[k] := wait_count[k] + 1;
      end;

      write_reg[k] := source;
      write_issue[k] := source.valid & !(read_valid & read_bank = k);
      completion_valid[k] := write_issue[k] & ends_half(source.beat);
      if completion_valid[k] then
        completion_block[k] := block_of(source.beat);
      else
        undefine completion_block[k];
      end;

      clear_entry(read_addr[k]);
    end;

    -- read port register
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

    -- R input register and axi_rready, both registered
    if port_id < SLOTS then
      if issue_valid & issue_block / BLOCKS_PER_SLOT = port_id then
        cover "first beat in the cycle after its AR handshake"
          axi_pending[port_id] = BEATS_PER_BLOCK;
      end;
      r_valid := true;
      r_id := port_id;
      r_lap := axi_lap[port_id];
      axi_pending[port_id] := axi_pending[port_id] - 1;
      if axi_pending[port_id] = 0 then
        undefine axi_lap[port_id];
      end;
    else
      r_valid := false;
      undefine r_id;
      undefine r_lap;
    end;
    rready := room[0] & room[1];

    -- issue report, registered from the AR handshake
    if issue_valid then
      issued[issue_block] := true;
    end;
    ar_accepted := ar_valid & arready;
    issue_valid := ar_accepted;
    if ar_accepted then
      issue_block := ar_block;
      assert axi_pending[ar_slot] + BEATS_PER_BLOCK <= SLOT_BEATS "more reads on one ID than the slot holds";
      if axi_pending[ar_slot] = 0 then
        axi_lap[ar_slot] := ar_lap;
      end;
      axi_pending[ar_slot] := axi_pending[ar_slot] + BEATS_PER_BLOCK;
    else
      undefine issue_block;
    end;

    -- AR register and credits
    request := !ar_valid & (second_block > 0 | credits > 0);
    if request then
      if second_block = 0 then
        assert !held[issue_slot] "slot reissued before its credit returned";
        held[issue_slot] := true;
        credits := credits - 1;
      end;
      ar_valid := true;
      ar_slot := issue_slot;
      ar_block := issue_slot * BLOCKS_PER_SLOT + second_block;
      ar_lap := issue_lap;
      if second_block = BLOCKS_PER_SLOT - 1 then
        second_block := 0;
        if issue_slot = SLOTS - 1 then
          issue_slot := 0;
          issue_lap := 1 - issue_lap;
        else
          issue_slot := issue_slot + 1;
        end;
      else
        second_block := second_block + 1;
      end;
    elsif ar_accepted then
      ar_valid := false;
      undefine ar_slot;
      undefine ar_block;
      undefine ar_lap;
    end;
    if credit_taken then
      held[credit_slot] := false;
      credit_slot := (credit_slot + 1) % SLOTS;
      credits := credits + 1;
    end;
  end;
end;

liveness "block 0 is released again"
  rel_valid & release_ptr = 1;

cover "walker read holds the write register"
  exists k: bank_t do read_addr[k].valid & write_reg[k].valid & !write_issue[k] end;

cover "completions of two IDs in one cycle"
  completion_valid[0] & completion_valid[1]
  & completion_block[0] / BLOCKS_PER_SLOT != completion_block[1] / BLOCKS_PER_SLOT;

cover "block complete ahead of the release pointer"
  exists b: block_t do b != release_ptr & complete[b][0] & complete[b][1] end;
