-- Ring bank write queues at their full depth, one rule firing per replay clock cycle

const
  QUEUE_DEPTH: 4;
  BLOCK_BEATS: 8;

  WAIT_ENTRIES: QUEUE_DEPTH - 1;
  HALF_BEATS: BLOCK_BEATS / 2;
  FILLER: BLOCK_BEATS;

type
  bank_t: 0..1;
  tag_t: 0..FILLER;
  wait_index_t: 0..WAIT_ENTRIES-1;

  entry: record
    valid: boolean;
    tag: tag_t;
  end;

var
  -- ingest
  rready: boolean;
  r_reg: entry;
  r_bank: bank_t;
  sent: 0..BLOCK_BEATS;

  -- banks
  write_reg: array [bank_t] of entry;
  write_issue: array [bank_t] of boolean;
  waiting: array [bank_t] of array [wait_index_t] of tag_t;
  wait_count: array [bank_t] of 0..WAIT_ENTRIES;
  read_port: array [bank_t] of entry;
  written: array [bank_t] of 0..HALF_BEATS;

  -- completion and release of the followed block
  completion: array [bank_t] of boolean;
  half_complete: array [bank_t] of boolean;
  released: boolean;
  rel_valid: boolean;

  -- walker
  read_bank: bank_t;
  walk_ready: boolean;
  walk_started: boolean;
  walk_next: 0..BLOCK_BEATS;

procedure clear_entry(var e: entry);
begin
  e.valid := false;
  undefine e.tag;
end;

startstate "reset"
  rready := false;
  clear_entry(r_reg);
  undefine r_bank;
  sent := 0;
  for k: bank_t do
    clear_entry(write_reg[k]);
    write_issue[k] := false;
    for i: wait_index_t do
      undefine waiting[k][i];
    end;
    wait_count[k] := 0;
    clear_entry(read_port[k]);
    written[k] := 0;
    completion[k] := false;
    half_complete[k] := false;
  end;
  released := false;
  rel_valid := false;
  read_bank := 0;
  walk_ready := false;
  walk_started := false;
  walk_next := 0;
end;

-- One block is followed beat by beat through the queues, its release and the
-- walker's reads. Every other beat is a filler for either bank in any cycle that
-- axi_rready allows, as with many IDs outstanding. The walker reads the banks
-- alternately, with any gaps, and may start the block at any bank 0 read once it is
-- released. source: 0 no beat, 1 a filler for bank 0, 2 a filler for bank 1, 3 the
-- block's next beat.
ruleset source: 0..3; walker_reads: boolean; start_block: boolean;
        pointer_here: boolean do
  rule "cycle"
    (source = 0 | (rready & (source < 3 | sent < BLOCK_BEATS)))
    & (!start_block
       | (walker_reads & read_bank = 0 & !walk_started & (rel_valid | walk_ready)))
    & (!pointer_here | (!released & half_complete[0] & half_complete[1]))
  ==>
  var push: entry;
      push_bank: bank_t;
      is_held: boolean;
      from: entry;
      room: array [bank_t] of boolean;
      occupied: 0..QUEUE_DEPTH + 1;
      next_rel_valid: boolean;
  begin
    -- macro access from the port registers
    for k: bank_t do
      if read_port[k].valid then
        assert !write_issue[k] "read and write in one bank";
        if read_port[k].tag != FILLER then
          assert written[k] > read_port[k].tag / 2 "walker read a beat before its write";
        end;
      elsif write_issue[k] & write_reg[k].tag != FILLER then
        assert write_reg[k].tag / 2 = written[k] "beats of one half written out of order";
        written[k] := written[k] + 1;
      end;
    end;

    -- release loop, then the bitmap set from the completion registers
    next_rel_valid := false;
    if pointer_here then
      released := true;
      next_rel_valid := true;
    end;
    for k: bank_t do
      if completion[k] then
        half_complete[k] := true;
      end;
    end;

    -- walker request, formed from rel_valid in the same cycle
    for k: bank_t do
      clear_entry(read_port[k]);
    end;
    if walker_reads then
      read_port[read_bank].valid := true;
      if start_block then
        cover "block read from the cycle of its release" !walk_ready;
        walk_started := true;
        read_port[read_bank].tag := 0;
        walk_next := 1;
      elsif walk_started & walk_next < BLOCK_BEATS then
        read_port[read_bank].tag := walk_next;
        walk_next := walk_next + 1;
      else
        read_port[read_bank].tag := FILLER;
      end;
      read_bank := 1 - read_bank;
    end;
    if rel_valid then
      walk_ready := true;
    end;
    rel_valid := next_rel_valid;

    -- R register's beat
    push := r_reg;
    if r_reg.valid then
      push_bank := r_bank;
    end;

    -- Room after the R register's beat: two of the bank's four places must be free,
    -- counting the write register while a read holds it
    for k: bank_t do
      occupied := wait_count[k];
      if write_reg[k].valid & !write_issue[k] then
        occupied := occupied + 1;
      end;
      if push.valid & push_bank = k then
        occupied := occupied + 1;
      end;
      room[k] := occupied <= QUEUE_DEPTH - 2;
    end;

    -- banks, as in the release pipeline model
    for k: bank_t do
      is_held := write_reg[k].valid & !write_issue[k];
      if is_held then
        from := write_reg[k];
      elsif wait_count[k] > 0 then
        from.valid := true;
        from.tag := waiting[k][0];
      elsif push.valid & push_bank = k then
        from := push;
      else
        clear_entry(from);
      end;

      if !is_held & wait_count[k] > 0 then
        for i: wait_index_t do
          if i + 1 < wait_count[k] then
            waiting[k][i] := waiting[k][i + 1];
          else
            undefine waiting[k][i];
          end;
        end;
        wait_count[k] := wait_count[k] - 1;
        if push.valid & push_bank = k then
          waiting[k][wait_count[k]] := push.tag;
          wait_count[k] := wait_count[k] + 1;
        end;
      elsif is_held & push.valid & push_bank = k then
        assert wait_count[k] < WAIT_ENTRIES "bank write queue overflow";
        waiting[k][wait_count[k]] := push.tag;
        wait_count[k] := wait_count[k] + 1;
      end;

      write_reg[k] := from;
      write_issue[k] := from.valid & !(read_port[k].valid);
      completion[k] := write_issue[k] & from.tag != FILLER & from.tag >= BLOCK_BEATS - 2;
    end;

    -- R input register and axi_rready, both registered
    if source = 0 then
      clear_entry(r_reg);
      undefine r_bank;
    elsif source = 3 then
      r_reg.valid := true;
      r_reg.tag := sent;
      r_bank := sent % 2;
      sent := sent + 1;
    else
      r_reg.valid := true;
      r_reg.tag := FILLER;
      r_bank := source - 1;
    end;
    rready := room[0] & room[1];
    cover "axi_rready falls" !rready;
  end;
end;

invariant "the waiting entries never all fill"
  forall k: bank_t do wait_count[k] < WAIT_ENTRIES end;

cover "walker read while writes wait"
  exists k: bank_t do read_port[k].valid & wait_count[k] > 0 end;

cover "write register held with two writes waiting"
  exists k: bank_t do
    write_reg[k].valid & !write_issue[k] & wait_count[k] = WAIT_ENTRIES - 1
  end;

cover "bank 1 half complete while beat 6 waits"
  half_complete[1] & !half_complete[0] & sent = BLOCK_BEATS;

cover "walker reads the block's last beat"
  walk_next = BLOCK_BEATS;
