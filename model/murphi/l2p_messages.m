-- Bogbean-L2P merge, commit, fill and reset protocol at message level

-- IU 0 and IU 1 share merge slot 0 and cache set, IU 2 shares line 0 with IU 0
-- and has slot 1 to itself. Each switch below can turn off one of the fixes
-- so that its counterexample is shown again.
const
  FIX_DISPLACE_WAITS_FOR_FILL : true;
  FIX_RESET_DRAIN : true;
  FIX_ARMING : true;
  FIX_DISPLACE_INVALIDATES : true;
  FIX_FILL_SNAPSHOT : true;

  -- Slot order. A WRITE or UPDATE queues behind another IU's claim
  -- on the slot: 0 never, 1 while that operation waits for the slot, 2 from
  -- its first wait until it is answered.
  SLOT_CLAIM : 2;

  -- The back end may send one completion twice. The copy arrives at most this
  -- many merges of its slot later, and 3 is the most that a 2-bit sequence can
  -- tell apart.
  DUPLICATES : 1;
  DUPLICATE_WINDOW : 3;

  RESETS : 1;
  WRITES_IU0 : 2;
  WRITES_IU1 : 3;
  WRITES_IU2 : 0;
  JOURNAL_DEPTH : 6;
  FBE_DEPTH : 5;
  BUDGET_MAX : 3;

type
  iu_t : 0..2;
  slot_t : 0..1;
  line_t : 0..1;
  seq_t : 0..3;
  version_t : 0..BUDGET_MAX + 1;
  budget_t : 0..BUDGET_MAX;
  journal_count_t : 0..JOURNAL_DEPTH;
  journal_index_t : 0..JOURNAL_DEPTH - 1;
  fbe_count_t : 0..FBE_DEPTH;
  fbe_index_t : 0..FBE_DEPTH - 1;
  pending_t : 0..2 * JOURNAL_DEPTH;

  phase_t : enum { RUNNING, DRAINING };
  record_state_t : enum { FREE, IN_FLIGHT, COMMITTED };
  kind_t : enum { LOOKUP, WRITE, UPDATE };
  op_state_t : enum { EXECUTE, WAIT_FILL, WAIT_SLOT, WAIT_DISPLACE, WAIT_BEHIND };
  fill_state_t : enum { FILL_IDLE, FILL_WAIT_WRITES, FILL_READ };

  merge_record_t : record
    state : record_state_t;
    iu : iu_t;
    seq : seq_t;
    address : version_t;
    collected : boolean;
  end;

  operation_t : record
    active : boolean;
    kind : kind_t;
    state : op_state_t;
    wait_line : line_t;
    claim : boolean;
    slot_merges : 0..3;
  end;

  fill_t : record
    state : fill_state_t;
    pending : pending_t;
  end;

  journal_entry_t : record
    iu : iu_t;
    address : version_t;
  end;

  fbe_merge_t : record
    iu : iu_t;
    seq : seq_t;
    new_address : version_t;
    stale : boolean;
    duplicate : boolean;
    later_merges : 0..4;
  end;

var
  -- engine
  phase : phase_t;
  armed : boolean;
  merge : array [slot_t] of merge_record_t;
  op : array [iu_t] of operation_t;
  present : array [line_t] of boolean;
  word : array [iu_t] of version_t;
  fill : array [line_t] of fill_t;
  journal : array [journal_index_t] of journal_entry_t;
  journal_count : journal_count_t;
  awaiting_response : journal_count_t;

  -- DRAM and AXI channels
  dram : array [iu_t] of version_t;
  read_at_dram : array [line_t] of boolean;
  read_data_valid : array [line_t] of boolean;
  read_data : array [iu_t] of version_t;
  write_responses : journal_count_t;

  -- flash back end
  fbe : array [fbe_index_t] of fbe_merge_t;
  fbe_count : fbe_count_t;

  -- reference values
  latest : array [iu_t] of version_t;
  next_version : array [iu_t] of version_t;
  budget : array [iu_t] of budget_t;
  resets_left : 0..RESETS;
  duplicates_left : 0..DUPLICATES;

function slot_of(iu : iu_t) : slot_t;
begin
  if iu = 2 then return 1; endif;
  return 0;
end;

function line_of(iu : iu_t) : line_t;
begin
  if iu = 1 then return 1; endif;
  return 0;
end;

function holds(s : slot_t; iu : iu_t) : boolean;
begin
  return merge[s].state != FREE & merge[s].iu = iu;
end;

function other_claim(iu : iu_t) : boolean;
begin
  return exists other : iu_t do
    other != iu & slot_of(other) = slot_of(iu) & op[other].active & op[other].claim &
    (SLOT_CLAIM = 2 | op[other].state = WAIT_SLOT | op[other].state = WAIT_DISPLACE)
  end;
end;

procedure finish(iu : iu_t);
begin
  op[iu].active := false;
  undefine op[iu].kind;
  undefine op[iu].state;
  undefine op[iu].wait_line;
  undefine op[iu].claim;
  undefine op[iu].slot_merges;
end;

procedure claim_slot(iu : iu_t);
begin
  if !op[iu].claim then
    op[iu].claim := true;
    op[iu].slot_merges := 0;
  endif;
end;

procedure journal_push(iu : iu_t; address : version_t);
begin
  assert journal_count < JOURNAL_DEPTH "model sizing: write-through journal overflow";
  journal[journal_count].iu := iu;
  journal[journal_count].address := address;
  journal_count := journal_count + 1;
end;

procedure fbe_push(iu : iu_t; seq : seq_t; new_address : version_t; duplicate : boolean);
begin
  assert fbe_count < FBE_DEPTH "model sizing: flash back end overflow";
  fbe[fbe_count].iu := iu;
  fbe[fbe_count].seq := seq;
  fbe[fbe_count].new_address := new_address;
  fbe[fbe_count].stale := duplicate;
  fbe[fbe_count].duplicate := duplicate;
  fbe[fbe_count].later_merges := 0;
  fbe_count := fbe_count + 1;
end;

procedure fbe_remove(i : fbe_index_t);
begin
  for j : fbe_index_t do
    if j >= i & j + 1 < fbe_count then
      fbe[j] := fbe[j + 1];
    endif;
  endfor;
  undefine fbe[fbe_count - 1];
  fbe_count := fbe_count - 1;
end;

procedure start_merge(s : slot_t; iu : iu_t; old_address : version_t);
begin
  assert old_address = latest[iu] "merge request carries a stale old address";
  assert next_version[iu] <= BUDGET_MAX "model sizing: version budget";

  merge[s].state := IN_FLIGHT;
  merge[s].iu := iu;
  merge[s].seq := (merge[s].seq + 1) % 4;
  merge[s].address := old_address;
  merge[s].collected := false;
  fbe_push(iu, merge[s].seq, next_version[iu], false);
  next_version[iu] := next_version[iu] + 1;

  -- slot waiters count the merges that pass them
  for other : iu_t do
    if other != iu & slot_of(other) = s & op[other].active & op[other].claim then
      assert op[other].slot_merges < 3 "model sizing: slot merge count";
      op[other].slot_merges := op[other].slot_merges + 1;
    endif;
  endfor;

  -- age duplicates held by the flash back end
  for i : fbe_index_t do
    if i < fbe_count & fbe[i].duplicate & slot_of(fbe[i].iu) = s & fbe[i].later_merges < 4 then
      fbe[i].later_merges := fbe[i].later_merges + 1;
    endif;
  endfor;
end;

procedure start_fill(iu : iu_t);
var l : line_t;
begin
  l := line_of(iu);
  if fill[l].state = FILL_IDLE then
    fill[l].state := FILL_WAIT_WRITES;
    if FIX_FILL_SNAPSHOT then
      fill[l].pending := journal_count + awaiting_response;
    else
      fill[l].pending := 0;
    endif;
  endif;
  op[iu].state := WAIT_FILL;
end;

function displace_ready(s : slot_t) : boolean;
begin
  if merge[s].state != COMMITTED | !FIX_DISPLACE_WAITS_FOR_FILL then
    return true;
  endif;
  return fill[line_of(merge[s].iu)].state = FILL_IDLE;
end;

procedure displace(s : slot_t);
var l : line_t;
begin
  if merge[s].state = COMMITTED & FIX_DISPLACE_INVALIDATES then
    l := line_of(merge[s].iu);
    if present[l] then
      present[l] := false;
      for iu : iu_t do
        if line_of(iu) = l then undefine word[iu]; endif;
      endfor;
    endif;
  endif;
end;

procedure new_update(iu : iu_t; s : slot_t);
begin
  assert next_version[iu] <= BUDGET_MAX "model sizing: version budget";
  merge[s].state := COMMITTED;
  merge[s].iu := iu;
  merge[s].address := next_version[iu];
  merge[s].collected := false;
  latest[iu] := next_version[iu];
  next_version[iu] := next_version[iu] + 1;
  journal_push(iu, latest[iu]);
end;

procedure execute(iu : iu_t);
var s : slot_t;
begin
  s := slot_of(iu);
  switch op[iu].kind

  case LOOKUP:
    if holds(s, iu) then
      assert merge[s].address = latest[iu] "lookup returned a stale address from the merge record";
      finish(iu);
    elsif present[line_of(iu)] then
      assert word[iu] = latest[iu] "lookup returned a stale address from the cache";
      finish(iu);
    else
      start_fill(iu);
    endif;

  case WRITE:
    if !armed then
      finish(iu);
    elsif holds(s, iu) & merge[s].state = IN_FLIGHT then
      merge[s].collected := true;
      finish(iu);
    elsif holds(s, iu) then
      start_merge(s, iu, merge[s].address);
      finish(iu);
    elsif merge[s].state = IN_FLIGHT then
      op[iu].state := WAIT_SLOT;
      claim_slot(iu);
    elsif !present[line_of(iu)] then
      start_fill(iu);
    elsif !displace_ready(s) then
      op[iu].state := WAIT_DISPLACE;
      op[iu].wait_line := line_of(merge[s].iu);
      claim_slot(iu);
    else
      displace(s);
      start_merge(s, iu, word[iu]);
      finish(iu);
    endif;

  case UPDATE:
    if holds(s, iu) & merge[s].state = IN_FLIGHT then
      finish(iu);
    elsif holds(s, iu) then
      new_update(iu, s);
      finish(iu);
    elsif merge[s].state = IN_FLIGHT then
      op[iu].state := WAIT_SLOT;
      claim_slot(iu);
    elsif !displace_ready(s) then
      op[iu].state := WAIT_DISPLACE;
      op[iu].wait_line := line_of(merge[s].iu);
      claim_slot(iu);
    else
      displace(s);
      new_update(iu, s);
      finish(iu);
    endif;

  endswitch;
end;

procedure clear_core();
begin
  for s : slot_t do
    merge[s].state := FREE;
    merge[s].seq := 0;
    merge[s].collected := false;
    undefine merge[s].iu;
    undefine merge[s].address;
  endfor;
  for l : line_t do
    present[l] := false;
    fill[l].state := FILL_IDLE;
    undefine fill[l].pending;
  endfor;
  for iu : iu_t do
    undefine word[iu];
  endfor;
  for i : journal_index_t do
    undefine journal[i];
  endfor;
  journal_count := 0;
  awaiting_response := 0;
  armed := !FIX_ARMING;
  phase := RUNNING;
end;

startstate
begin
  undefine merge;
  undefine op;
  undefine word;
  undefine fill;
  undefine journal;
  undefine read_data;
  undefine fbe;
  for iu : iu_t do
    op[iu].active := false;
    dram[iu] := 0;
    latest[iu] := 0;
    next_version[iu] := 1;
  endfor;
  budget[0] := WRITES_IU0;
  budget[1] := WRITES_IU1;
  budget[2] := WRITES_IU2;
  for l : line_t do
    read_at_dram[l] := false;
    read_data_valid[l] := false;
  endfor;
  write_responses := 0;
  fbe_count := 0;
  resets_left := RESETS;
  duplicates_left := DUPLICATES;
  clear_core();
  armed := true;
end;

-- Operations at the intake

ruleset iu : iu_t; kind : kind_t do
  rule "accept operation"
    phase = RUNNING & !op[iu].active & (kind = LOOKUP | budget[iu] > 0)
  ==>
  begin
    if kind != LOOKUP then
      budget[iu] := budget[iu] - 1;
    endif;
    op[iu].active := true;
    op[iu].kind := kind;
    op[iu].claim := false;

    -- a WRITE or UPDATE queues behind another IU that has claimed the slot
    if SLOT_CLAIM > 0 & kind != LOOKUP & other_claim(iu) then
      op[iu].state := WAIT_BEHIND;
    else
      op[iu].state := EXECUTE;
      execute(iu);
    endif;
  end;
end;

ruleset iu : iu_t do
  rule "replay operation"
    phase = RUNNING & op[iu].active &
    (op[iu].state = EXECUTE | (op[iu].state = WAIT_BEHIND & !other_claim(iu)))
  ==>
  begin
    op[iu].state := EXECUTE;
    execute(iu);
  end;
end;

-- Completions from the flash back end

ruleset i : fbe_index_t; keep_duplicate : boolean do
  rule "merge completion"
    phase = RUNNING & i < fbe_count &
    (!keep_duplicate | (duplicates_left > 0 & !fbe[i].stale)) &
    (!fbe[i].duplicate | fbe[i].later_merges <= DUPLICATE_WINDOW)
  ==>
  var completion : fbe_merge_t;
      s : slot_t;
  begin
    completion := fbe[i];
    fbe_remove(i);
    if keep_duplicate then
      duplicates_left := duplicates_left - 1;
      fbe_push(completion.iu, completion.seq, completion.new_address, true);
    endif;
    s := slot_of(completion.iu);

    if !armed then
      -- dropped and counted
    elsif merge[s].state = IN_FLIGHT & merge[s].iu = completion.iu & merge[s].seq = completion.seq then
      assert !completion.stale "a completion that is not for the merge in flight committed";
      assert completion.new_address > latest[completion.iu] "commits of one IU out of order";
      latest[completion.iu] := completion.new_address;
      merge[s].address := completion.new_address;
      journal_push(completion.iu, completion.new_address);

      if merge[s].collected then
        start_merge(s, completion.iu, completion.new_address);
      else
        merge[s].state := COMMITTED;
        for other : iu_t do
          if other != completion.iu & slot_of(other) = s & op[other].active & op[other].state = WAIT_SLOT then
            op[other].state := EXECUTE;
          endif;
        endfor;
      endif;
    else
      -- dropped and counted
    endif;
  end;
end;

-- Line fills

ruleset l : line_t do
  rule "issue fill read"
    phase = RUNNING & fill[l].state = FILL_WAIT_WRITES & fill[l].pending = 0
  ==>
  begin
    fill[l].state := FILL_READ;
    undefine fill[l].pending;
    read_at_dram[l] := true;
  end;

  rule "DRAM returns read data"
    read_at_dram[l]
  ==>
  begin
    read_at_dram[l] := false;
    read_data_valid[l] := true;
    for iu : iu_t do
      if line_of(iu) = l then read_data[iu] := dram[iu]; endif;
    endfor;
  end;

  rule "read data arrives"
    read_data_valid[l]
  ==>
  begin
    read_data_valid[l] := false;
    if phase = DRAINING & fill[l].state = FILL_READ then
      fill[l].state := FILL_IDLE;
    elsif phase = RUNNING & fill[l].state = FILL_READ then
      assert !present[l] "fill of a line that is already present";
      present[l] := true;
      fill[l].state := FILL_IDLE;
      for iu : iu_t do
        if line_of(iu) = l then word[iu] := read_data[iu]; endif;
      endfor;
      for iu : iu_t do
        if op[iu].active & ((op[iu].state = WAIT_FILL & line_of(iu) = l) |
                            (op[iu].state = WAIT_DISPLACE & op[iu].wait_line = l)) then
          op[iu].state := EXECUTE;
        endif;
      endfor;
    else
      error "read data with no fill outstanding";
    endif;
    for iu : iu_t do
      if line_of(iu) = l then undefine read_data[iu]; endif;
    endfor;
  end;

  -- another line of the set takes the way
  rule "evict line"
    phase = RUNNING & present[l]
  ==>
  begin
    present[l] := false;
    for iu : iu_t do
      if line_of(iu) = l then undefine word[iu]; endif;
    endfor;
  end;
end;

-- Map writes

rule "DRAM takes map write"
  journal_count > 0
==>
begin
  dram[journal[0].iu] := journal[0].address;
  for i : journal_index_t do
    if i + 1 < journal_count then
      journal[i] := journal[i + 1];
    endif;
  endfor;
  undefine journal[journal_count - 1];
  journal_count := journal_count - 1;
  awaiting_response := awaiting_response + 1;
  write_responses := write_responses + 1;
end;

rule "write response arrives"
  write_responses > 0
==>
begin
  write_responses := write_responses - 1;
  if awaiting_response = 0 then
    error "write response with no map write outstanding";
  endif;
  awaiting_response := awaiting_response - 1;
  for l : line_t do
    if fill[l].state = FILL_WAIT_WRITES & fill[l].pending > 0 then
      fill[l].pending := fill[l].pending - 1;
    endif;
  endfor;
end;

-- Core reset and arming

rule "core reset"
  phase = RUNNING & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for iu : iu_t do
    finish(iu);
  endfor;
  for l : line_t do
    if fill[l].state = FILL_WAIT_WRITES then
      fill[l].state := FILL_IDLE;
      undefine fill[l].pending;
    endif;
  endfor;
  for i : fbe_index_t do
    if i < fbe_count then fbe[i].stale := true; endif;
  endfor;
  if FIX_RESET_DRAIN then
    phase := DRAINING;
  else
    clear_core();
  endif;
end;

rule "drain done, clear pass"
  phase = DRAINING & journal_count = 0 & awaiting_response = 0 &
  (forall l : line_t do fill[l].state = FILL_IDLE end)
==>
begin
  clear_core();
end;

rule "firmware arms merges"
  phase = RUNNING & !armed &
  !(exists i : fbe_index_t do i < fbe_count & fbe[i].stale end)
==>
begin
  armed := true;
end;

-- Ownership

invariant "at most one merge in flight per slot"
  forall s : slot_t do
    !(exists i : fbe_index_t do exists j : fbe_index_t do
      i < j & j < fbe_count & !fbe[i].stale & !fbe[j].stale &
      slot_of(fbe[i].iu) = s & slot_of(fbe[j].iu) = s
    end end)
  end;

invariant "a merge at the back end is the one its record holds in flight"
  forall i : fbe_index_t do
    i < fbe_count & !fbe[i].stale ->
      merge[slot_of(fbe[i].iu)].state = IN_FLIGHT &
      merge[slot_of(fbe[i].iu)].iu = fbe[i].iu &
      merge[slot_of(fbe[i].iu)].seq = fbe[i].seq
  end;

-- Data

invariant "merge record holds the current address"
  forall iu : iu_t do
    phase = RUNNING & holds(slot_of(iu), iu) -> merge[slot_of(iu)].address = latest[iu]
  end;

invariant "cache holds the current address when the record does not"
  forall iu : iu_t do
    phase = RUNNING & present[line_of(iu)] & !holds(slot_of(iu), iu) -> word[iu] = latest[iu]
  end;

invariant "no committed address is lost"
  forall iu : iu_t do
    (exists i : journal_index_t do
       i < journal_count & journal[i].iu = iu & journal[i].address = latest[iu] &
       !(exists j : journal_index_t do j > i & j < journal_count & journal[j].iu = iu end)
     end)
    |
    (dram[iu] = latest[iu] &
     !(exists i : journal_index_t do i < journal_count & journal[i].iu = iu end))
  end;

-- Order

invariant "a slot waiter is passed by at most one follow-up merge"
  forall iu : iu_t do
    op[iu].active & op[iu].claim -> op[iu].slot_merges <= 1
  end;

-- Progress

liveness "every operation is answered and DRAM reaches the latest map"
  (forall iu : iu_t do !op[iu].active end) &
  journal_count = 0 & awaiting_response = 0 & write_responses = 0;
