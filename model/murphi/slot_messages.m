-- Ring slot protocol as messages between the issuer, the AXI slave, ingest, the slot
-- tracker and the walker. Every rule is one message taken by one unit, in any order
-- that the units allow, and a message that the taking unit does not expect is an error.
-- Ring data is a ghost lap tag per beat, so the walker can tell this lap's data from
-- stale data.

const
  SLOTS: 3;
  BLOCKS_PER_SLOT: 1;
  BEATS_PER_BLOCK: 2;
  STOPS: true;

  RING_BLOCKS: SLOTS * BLOCKS_PER_SLOT;
  SLOT_BEATS: BLOCKS_PER_SLOT * BEATS_PER_BLOCK;
  RING_BEATS: RING_BLOCKS * BEATS_PER_BLOCK;
  STALE: 2;

type
  slot_t: 0..SLOTS-1;
  block_t: 0..RING_BLOCKS-1;
  ring_beat_t: 0..RING_BEATS-1;
  slot_beat_t: 0..SLOT_BEATS-1;
  block_beat_t: 0..BEATS_PER_BLOCK-1;
  block_count_t: 0..RING_BLOCKS;
  lap_t: 0..1;
  tag_t: 0..STALE;
  phase_t: enum { IDLE, RUNNING, STOPPING };

var
  phase: phase_t;

  -- issuer
  issue_slot: slot_t;
  issue_reads: 0..BLOCKS_PER_SLOT;
  issue_lap: lap_t;
  issue_ended: boolean;
  credits: 0..SLOTS;

  -- AXI slave, reads of one ID in order
  axi_reads: array [slot_t] of 0..BLOCKS_PER_SLOT;
  axi_beat: array [slot_t] of block_beat_t;
  axi_lap: array [slot_t] of lap_t;

  -- ingest
  beat_count: array [slot_t] of slot_beat_t;
  beat_bad: array [slot_t] of boolean;
  issued: array [block_t] of boolean;
  ring: array [ring_beat_t] of tag_t;

  -- completions in flight to the slot tracker
  completion: array [block_t] of boolean;
  completion_bad: array [block_t] of boolean;
  completion_lap: array [block_t] of lap_t;

  -- slot tracker
  complete: array [block_t] of boolean;
  complete_lap: array [block_t] of lap_t;
  bad: array [block_t] of boolean;
  release_ptr: block_t;
  release_lap: lap_t;
  last_valid: boolean;
  last_block: block_t;
  consume_ptr: block_t;

  -- messages counted in flight, all in stream order
  releases: block_count_t;
  block_reads: block_count_t;
  credit_returns: 0..SLOTS;

  -- walker
  walk_block: block_t;
  walk_beat: block_beat_t;
  walk_lap: lap_t;

  -- ghosts
  held: array [slot_t] of boolean;
  owned: array [block_t] of boolean;

function slot_of(b: block_t): slot_t;
begin
  return b / BLOCKS_PER_SLOT;
end;

function block_at(s: slot_t; k: slot_beat_t): block_t;
begin
  return s * BLOCKS_PER_SLOT + k / BEATS_PER_BLOCK;
end;

function no_read_left(): boolean;
begin
  for b: block_t do
    if issued[b] then
      return false;
    end;
  end;
  return true;
end;

function held_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if held[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure stop_walker();
begin
  phase := STOPPING;
  for b: block_t do
    owned[b] := false;
  end;
end;

procedure clear_all();
begin
  phase := IDLE;
  issue_slot := 0;
  issue_reads := 0;
  issue_lap := 0;
  issue_ended := false;
  credits := SLOTS;
  for s: slot_t do
    axi_reads[s] := 0;
    undefine axi_beat[s];
    undefine axi_lap[s];
    beat_count[s] := 0;
    beat_bad[s] := false;
    held[s] := false;
  end;
  for b: block_t do
    issued[b] := false;
    completion[b] := false;
    undefine completion_bad[b];
    undefine completion_lap[b];
    complete[b] := false;
    undefine complete_lap[b];
    undefine bad[b];
    owned[b] := false;
  end;
  for g: ring_beat_t do
    ring[g] := STALE;
  end;
  release_ptr := 0;
  release_lap := 0;
  last_valid := false;
  undefine last_block;
  consume_ptr := 0;
  releases := 0;
  block_reads := 0;
  credit_returns := 0;
  walk_block := 0;
  walk_beat := 0;
  walk_lap := 0;
end;

startstate "reset"
  clear_all();
end;

-- Replay control

rule "start"
  phase = IDLE
==>
  phase := RUNNING;
end;

rule "software abort"
  STOPS & phase = RUNNING
==>
  stop_walker();
end;

-- The return to idle waits only for the last beat of every read. Completions still in
-- flight are dropped by the clear, as the clear empties the completion path.
rule "return to idle"
  phase = STOPPING & no_read_left()
==>
  for s: slot_t do
    assert axi_reads[s] = 0 "read left at the slave on the return to idle";
  end;
  clear_all();
end;

-- Issuer

ruleset last: boolean do
  rule "issue read"
    phase = RUNNING & !issue_ended & (issue_reads > 0 | credits > 0)
  ==>
  var s: slot_t;
      b: block_t;
  begin
    s := issue_slot;
    b := s * BLOCKS_PER_SLOT + issue_reads;
    if issue_reads = 0 then
      assert !held[s] "slot reissued before its credit returned";
      credits := credits - 1;
      held[s] := true;
      axi_lap[s] := issue_lap;
    end;
    if axi_reads[s] = 0 then
      axi_beat[s] := 0;
    end;
    assert axi_reads[s] < BLOCKS_PER_SLOT "more reads on one ID than the slot holds";
    assert !issued[b] "block issued twice";
    axi_reads[s] := axi_reads[s] + 1;
    issued[b] := true;
    issue_reads := issue_reads + 1;

    if last then
      issue_ended := true;
      last_valid := true;
      last_block := b;
    end;

    if last | issue_reads = BLOCKS_PER_SLOT then
      issue_reads := 0;
      if s = SLOTS - 1 then
        issue_slot := 0;
        issue_lap := 1 - issue_lap;
      else
        issue_slot := s + 1;
      end;
    end;
  end;
end;

rule "take credit"
  credit_returns > 0
==>
  assert phase != IDLE "credit after the return to idle";
  assert credits < SLOTS "credit returned for a free slot";
  credits := credits + 1;
  credit_returns := credit_returns - 1;
end;

-- AXI slave and ingest. Beats of one ID come in read order and IDs interleave freely.

ruleset s: slot_t; resp_bad: boolean do
  rule "R beat"
    axi_reads[s] > 0 & (STOPS | !resp_bad)
  ==>
  var k: slot_beat_t;
      b: block_t;
      g: ring_beat_t;
      lap: lap_t;
  begin
    lap := axi_lap[s];
    if axi_beat[s] = BEATS_PER_BLOCK - 1 then
      axi_reads[s] := axi_reads[s] - 1;
      if axi_reads[s] = 0 then
        undefine axi_beat[s];
      else
        axi_beat[s] := 0;
      end;
    else
      axi_beat[s] := axi_beat[s] + 1;
    end;

    k := beat_count[s];
    b := block_at(s, k);
    g := s * SLOT_BEATS + k;
    assert phase != IDLE "beat after the return to idle";
    assert issued[b] "beat for a block that was not issued";
    assert !owned[b] "slot written while the walker may read it";
    assert !complete[b] & !completion[b] "beat for a complete block";

    ring[g] := lap;
    beat_bad[s] := beat_bad[s] | resp_bad;

    if k % BEATS_PER_BLOCK = BEATS_PER_BLOCK - 1 then
      issued[b] := false;
      completion[b] := true;
      completion_bad[b] := beat_bad[s];
      completion_lap[b] := lap;
      beat_bad[s] := false;
    end;

    if k = SLOT_BEATS - 1 then
      beat_count[s] := 0;
      if axi_reads[s] = 0 then
        undefine axi_lap[s];
      end;
    else
      beat_count[s] := k + 1;
    end;
  end;
end;

-- A slave that breaks AXI can send a beat on an ID with no read outstanding. Ingest
-- drops it when the block at the ID's beat count was not issued. The rule changes no
-- state and only checks that the issued table agrees with the slave.
ruleset s: slot_t do
  rule "stray beat"
    axi_reads[s] = 0
  ==>
    assert !issued[block_at(s, beat_count[s])] "stray beat taken as data";
  end;
end;

-- Slot tracker

ruleset b: block_t do
  rule "take completion"
    completion[b]
  ==>
    assert phase != IDLE "completion after the return to idle";
    assert !complete[b] "completion for a block already complete";
    assert !owned[b] "completion for a block the walker holds";
    complete[b] := true;
    complete_lap[b] := completion_lap[b];
    bad[b] := completion_bad[b];
    completion[b] := false;
    undefine completion_bad[b];
    undefine completion_lap[b];
  end;
end;

rule "release"
  phase != IDLE & complete[release_ptr]
==>
var b: block_t;
begin
  b := release_ptr;
  assert complete_lap[b] = release_lap "block released out of stream order";
  complete[b] := false;
  undefine complete_lap[b];
  if phase = RUNNING then
    owned[b] := true;
  end;
  releases := releases + 1;
  if b = RING_BLOCKS - 1 then
    release_ptr := 0;
    release_lap := 1 - release_lap;
  else
    release_ptr := b + 1;
  end;
end;

rule "take block read"
  block_reads > 0
==>
var b: block_t;
begin
  b := consume_ptr;
  block_reads := block_reads - 1;
  if b % BLOCKS_PER_SLOT = BLOCKS_PER_SLOT - 1 | (last_valid & b = last_block) then
    assert credit_returns < SLOTS "more credits in flight than slots";
    credit_returns := credit_returns + 1;
    held[slot_of(b)] := false;
  end;
  undefine bad[b];
  if b = RING_BLOCKS - 1 then
    consume_ptr := 0;
  else
    consume_ptr := b + 1;
  end;
end;

-- Walker

rule "walker read"
  phase = RUNNING & releases > 0
==>
var b: block_t;
    g: ring_beat_t;
begin
  b := walk_block;
  g := b * BEATS_PER_BLOCK + walk_beat;
  if walk_beat = 0 & bad[b] then
    stop_walker();
  else
    assert ring[g] = walk_lap "walker read data of another lap";
    if walk_beat = BEATS_PER_BLOCK - 1 then
      walk_beat := 0;
      releases := releases - 1;
      owned[b] := false;
      block_reads := block_reads + 1;
      if b = RING_BLOCKS - 1 then
        walk_block := 0;
        walk_lap := 1 - walk_lap;
      else
        walk_block := b + 1;
      end;
      if last_valid & b = last_block then
        stop_walker();
      end;
    else
      walk_beat := walk_beat + 1;
    end;
  end;
end;

-- Properties

invariant "credits account for every slot"
  credits + credit_returns + held_slots() = SLOTS;

liveness "the engine returns to idle"
  phase = IDLE;

cover "block complete ahead of the release pointer"
  exists b: block_t do b != release_ptr & complete[b] end;

cover "stop with reads outstanding"
  phase = STOPPING & !no_read_left();

cover "slot read again in its next lap"
  exists s: slot_t do axi_reads[s] > 0 & axi_lap[s] = 1 end;
