-- Bogbean-L2P lookup and commit pipeline, one rule per clock cycle

-- IU 0 and IU 1 share merge slot 0 (record bank 0, row 0) and cache set 0.
-- IU 2 is in line 0 with IU 0 and reads record bank 1, which holds nothing
-- here. Completions of other IUs in bank 0 ("foreign") only take commit
-- slots and write-buffer entries. The set has one way, so every install
-- evicts the other line.
const
  -- 0: the buffer is compared in stage 3 only
  -- 1: compared at the stage-2 capture, without the write leaving stage 3
  -- 2: compared at the stage-2 capture, with the write leaving stage 3
  RECORD_BYPASS : 2;
  TAG_BYPASS : 2;

  FIX_DISPLACE_WAITS_FOR_FILL : true;
  FIX_DISPLACE_INVALIDATES : true;
  FIX_SLOT_CLAIM : true;

  BANK_BUFFER_DEPTH : 2;
  TABLE_DEPTH : 3;
  FOREIGN_COMMITS : 2;
  COMPLETION_QUEUE_DEPTH : 3;
  VISIBLE_CYCLES : 6;

  -- A completion is written to the journal in the cycle after it is accepted
  -- and read out in the next, so its commit reaches match and reserve no
  -- earlier than this many cycles after acceptance.
  JOURNAL_CYCLES : 2;

  OPS_IU0 : 2;
  OPS_IU1 : 1;
  OPS_IU2 : 1;
  WRITES_IU0 : 1;
  WRITES_IU1 : 1;

type
  iu_t : 0..2;
  line_t : 0..1;
  seq_t : 0..3;
  version_t : 0..3;
  entry_t : 0..TABLE_DEPTH - 1;
  rank_t : 0..TABLE_DEPTH - 1;
  bank_index_t : 0..BANK_BUFFER_DEPTH - 1;
  queue_index_t : 0..COMPLETION_QUEUE_DEPTH - 1;
  age_t : 0..VISIBLE_CYCLES;

  kind_t : enum { LOOKUP, WRITE, UPDATE };
  record_state_t : enum { FREE, IN_FLIGHT, COMMITTED };
  entry_state_t : enum { IN_PIPE, WAIT_IU, WAIT_FILL, WAIT_SLOT, WAIT_DISPLACE, WAIT_BEHIND, REPLAY };
  slot_kind_t : enum { EMPTY, OPERATION, SECOND, COMMIT, FOREIGN, INSTALL, STEAL };
  fill_state_t : enum { FILL_IDLE, FILL_READING, FILL_DATA, FILL_INSTALLING };

  row_t : record
    state : record_state_t;
    iu : iu_t;
    seq : seq_t;
    address : version_t;
    collected : boolean;
  end;

  way_t : record
    valid : boolean;
    line : line_t;
  end;

  stage_t : record
    kind : slot_kind_t;
    entry : entry_t;
    iu : iu_t;
    op : kind_t;
    seq : seq_t;
    address : version_t;
    line : line_t;
    row : row_t;
    way : way_t;
    word : version_t;
  end;

  table_entry_t : record
    valid : boolean;
    iu : iu_t;
    op : kind_t;
    state : entry_state_t;
    rank : rank_t;
    wait_line : line_t;
    claim : boolean;
    floor : version_t;
    slot_merges : 0..3;
  end;

  bank_entry_t : record
    row_zero : boolean;
    row : row_t;
  end;

  tag_entry_t : record
    valid : boolean;
    invalidate : boolean;
    line : line_t;
    words : array [iu_t] of version_t;
  end;

  fill_t : record
    state : fill_state_t;
    words : array [iu_t] of version_t;
  end;

  intake_entry_t : record
    iu : iu_t;
    op : kind_t;
    floor : version_t;
  end;

  completion_t : record
    foreign : boolean;
    age : 0..JOURNAL_CYCLES;
    iu : iu_t;
    seq : seq_t;
    address : version_t;
  end;

  visibility_t : record
    valid : boolean;
    iu : iu_t;
    address : version_t;
    age : age_t;
  end;

var
  -- pipeline
  intake : array [0..1] of intake_entry_t;
  intake_count : 0..2;
  second_due : boolean;
  stage2 : stage_t;
  stage3 : stage_t;
  table : array [entry_t] of table_entry_t;

  -- memories and their buffers
  record_row : row_t;
  bank_buffer : array [bank_index_t] of bank_entry_t;
  bank_count : 0..BANK_BUFFER_DEPTH;
  tag_way : way_t;
  data_word : array [iu_t] of version_t;
  tag_buffer : tag_entry_t;

  -- fills, merges and completions
  fill : array [line_t] of fill_t;
  fbe_valid : boolean;
  fbe_merge : completion_t;
  completions : array [queue_index_t] of completion_t;
  completion_count : 0..COMPLETION_QUEUE_DEPTH;

  -- reference values
  latest : array [iu_t] of version_t;
  next_version : array [iu_t] of version_t;
  committed_floor : array [iu_t] of version_t;
  update_floor : array [iu_t] of version_t;
  last_returned : array [iu_t] of version_t;
  visibility : array [0..1] of visibility_t;
  ops_left : array [iu_t] of 0..3;
  writes_left : array [iu_t] of 0..2;
  foreign_left : 0..FOREIGN_COMMITS;

function line_of(iu : iu_t) : line_t;
begin
  if iu = 1 then return 1; endif;
  return 0;
end;

function in_bank0(iu : iu_t) : boolean;
begin
  return iu != 2;
end;

function writes_bank0(st : stage_t) : boolean;
begin
  return st.kind = COMMIT | st.kind = FOREIGN |
         (st.kind = OPERATION & st.op != LOOKUP & in_bank0(st.iu));
end;

-- Room for one more bank-0 write when it leaves stage 3, counting the write
-- leaving stage 3 now and the one behind it, and assuming no drain.
function bank_room(leaving : boolean; behind : stage_t) : boolean;
var pending : 0..BANK_BUFFER_DEPTH + 2;
begin
  pending := bank_count;
  if leaving then pending := pending + 1; endif;
  if writes_bank0(behind) then pending := pending + 1; endif;
  return pending < BANK_BUFFER_DEPTH;
end;

procedure clear_stage(var st : stage_t);
begin
  undefine st;
  st.kind := EMPTY;
end;

-- Buffer bypass views

function bank_view(raw : row_t; use_buffer : boolean; incoming_valid : boolean; incoming : row_t) : row_t;
var view : row_t;
begin
  view := raw;
  if use_buffer then
    for i : bank_index_t do
      if i < bank_count & bank_buffer[i].row_zero then
        view := bank_buffer[i].row;
      endif;
    endfor;
  endif;
  if incoming_valid then
    view := incoming;
  endif;
  return view;
end;

procedure tag_view(var way : way_t; var word : version_t; iu : iu_t; entry : tag_entry_t);
begin
  if entry.valid then
    if entry.invalidate then
      if way.valid & way.line = entry.line then
        way.valid := false;
        undefine way.line;
        undefine word;
      endif;
    else
      way.valid := true;
      way.line := entry.line;
      if line_of(iu) = entry.line then
        word := entry.words[iu];
      else
        undefine word;
      endif;
    endif;
  endif;
end;

-- Match table

procedure free_entry(e : entry_t);
var r : rank_t;
begin
  r := table[e].rank;
  undefine table[e];
  table[e].valid := false;
  for j : entry_t do
    if table[j].valid & table[j].rank > r then
      table[j].rank := table[j].rank - 1;
    endif;
  endfor;
end;

function entry_count() : 0..TABLE_DEPTH;
var n : 0..TABLE_DEPTH;
begin
  n := 0;
  for j : entry_t do
    if table[j].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function other_claim(iu : iu_t) : boolean;
begin
  return exists j : entry_t do
    table[j].valid & table[j].claim & table[j].iu != iu & in_bank0(table[j].iu) & in_bank0(iu)
  end;
end;

procedure claim_slot(e : entry_t);
begin
  if !table[e].claim then
    table[e].claim := true;
    table[e].slot_merges := 0;
  endif;
end;

-- Stage 3 actions

procedure check_response(e : entry_t; iu : iu_t; address : version_t);
var required : version_t;
begin
  required := table[e].floor;
  if update_floor[iu] > required then required := update_floor[iu]; endif;
  assert address >= required "lookup returned an address older than the visible one";
  assert address >= last_returned[iu] "lookup returned an older address than an earlier lookup";
  assert address <= latest[iu] "lookup returned an address that was never committed";
  last_returned[iu] := address;
end;

procedure start_merge(var row : row_t; iu : iu_t; old_address : version_t);
begin
  assert !fbe_valid "second merge in flight in one slot";
  assert old_address = latest[iu] "merge request carries a stale old address";
  row.state := IN_FLIGHT;
  row.iu := iu;
  row.seq := (row.seq + 1) % 4;
  row.address := old_address;
  row.collected := false;
  fbe_valid := true;
  fbe_merge.foreign := false;
  fbe_merge.iu := iu;
  fbe_merge.seq := row.seq;
  fbe_merge.address := next_version[iu];
  next_version[iu] := next_version[iu] + 1;
  for j : entry_t do
    if table[j].valid & table[j].claim & table[j].iu != iu & in_bank0(table[j].iu) then
      assert table[j].slot_merges < 3 "model sizing: slot merge count";
      table[j].slot_merges := table[j].slot_merges + 1;
    endif;
  endfor;
end;

procedure start_fill(e : entry_t; incoming : tag_entry_t);
var l : line_t;
    way : way_t;
    word : version_t;
begin
  l := line_of(table[e].iu);
  if fill[l].state = FILL_IDLE then
    way := tag_way;
    undefine word;
    tag_view(way, word, 0, tag_buffer);
    tag_view(way, word, 0, incoming);
    assert !(way.valid & way.line = l) "fill started for a line that is present or being installed";
    fill[l].state := FILL_READING;
    for iu : iu_t do
      if line_of(iu) = l then fill[l].words[iu] := latest[iu]; endif;
    endfor;
  endif;
  table[e].state := WAIT_FILL;
end;

procedure stage3_operation(st : stage_t; row : row_t; way : way_t; word : version_t;
                           var row_out : row_t; var row_write : boolean;
                           var tag_out : tag_entry_t);
var e : entry_t;
    iu : iu_t;
    holds : boolean;
    hit : boolean;
    r : row_t;
    displaced_line : line_t;
begin
  e := st.entry;
  iu := st.iu;
  r := row;
  holds := in_bank0(iu) & r.state != FREE & r.iu = iu;
  hit := way.valid & way.line = line_of(iu);
  assert table[e].valid & table[e].state = IN_PIPE "operation in the pipe without its entry";

  switch st.op
  case LOOKUP:
    if holds then
      check_response(e, iu, r.address);
      free_entry(e);
    elsif hit then
      check_response(e, iu, word);
      free_entry(e);
    else
      start_fill(e, tag_out);
    endif;

  case WRITE:
    if holds & r.state = IN_FLIGHT then
      check_response(e, iu, r.address);
      r.collected := true;
      row_out := r;
      row_write := true;
      free_entry(e);
    elsif holds then
      check_response(e, iu, r.address);
      start_merge(r, iu, r.address);
      row_out := r;
      row_write := true;
      free_entry(e);
    elsif r.state = IN_FLIGHT then
      table[e].state := WAIT_SLOT;
      claim_slot(e);
    elsif !hit then
      start_fill(e, tag_out);
    elsif r.state = COMMITTED & FIX_DISPLACE_WAITS_FOR_FILL & fill[line_of(r.iu)].state != FILL_IDLE then
      table[e].state := WAIT_DISPLACE;
      table[e].wait_line := line_of(r.iu);
      claim_slot(e);
    else
      if r.state = COMMITTED & FIX_DISPLACE_INVALIDATES then
        displaced_line := line_of(r.iu);
        if way.valid & way.line = displaced_line then
          tag_out.valid := true;
          tag_out.invalidate := true;
          tag_out.line := displaced_line;
        endif;
      endif;
      check_response(e, iu, word);
      start_merge(r, iu, word);
      row_out := r;
      row_write := true;
      free_entry(e);
    endif;

  case UPDATE:
    if holds & r.state = IN_FLIGHT then
      check_response(e, iu, r.address);
      free_entry(e);
    elsif r.state = IN_FLIGHT & !holds then
      table[e].state := WAIT_SLOT;
      claim_slot(e);
    elsif r.state = COMMITTED & !holds & FIX_DISPLACE_WAITS_FOR_FILL & fill[line_of(r.iu)].state != FILL_IDLE then
      table[e].state := WAIT_DISPLACE;
      table[e].wait_line := line_of(r.iu);
      claim_slot(e);
    else
      if r.state = COMMITTED & !holds & FIX_DISPLACE_INVALIDATES then
        displaced_line := line_of(r.iu);
        if way.valid & way.line = displaced_line then
          tag_out.valid := true;
          tag_out.invalidate := true;
          tag_out.line := displaced_line;
        endif;
      endif;
      r.state := COMMITTED;
      r.iu := iu;
      r.address := next_version[iu];
      r.collected := false;
      latest[iu] := next_version[iu];
      update_floor[iu] := next_version[iu];
      next_version[iu] := next_version[iu] + 1;
      check_response(e, iu, r.address);
      row_out := r;
      row_write := true;
      free_entry(e);
    endif;
  endswitch;
end;

procedure stage3_commit(st : stage_t; row : row_t; var row_out : row_t);
var r : row_t;
begin
  r := row;
  assert r.state = IN_FLIGHT & r.iu = st.iu & r.seq = st.seq "completion of the merge in flight does not match its record";
  latest[st.iu] := st.address;
  r.address := st.address;
  if r.collected then
    start_merge(r, st.iu, st.address);
  else
    r.state := COMMITTED;
    for j : entry_t do
      if table[j].valid & table[j].state = WAIT_SLOT then
        table[j].state := REPLAY;
      endif;
    endfor;
  endif;
  row_out := r;
end;

-- Stage 1 selection

function can_replay() : boolean;
begin
  return exists j : entry_t do table[j].valid & table[j].state = REPLAY end;
end;

function oldest_replay() : entry_t;
var best : entry_t;
    found : boolean;
begin
  found := false;
  for j : entry_t do
    if table[j].valid & table[j].state = REPLAY then
      if !found | table[j].rank < table[best].rank then
        best := j;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

function free_slot() : entry_t;
var best : entry_t;
    found : boolean;
begin
  found := false;
  for j : entry_t do
    if !found & !table[j].valid then
      best := j;
      found := true;
    endif;
  endfor;
  return best;
end;

procedure read_memories(var st : stage_t);
begin
  if st.kind = OPERATION | st.kind = INSTALL then
    st.way := tag_way;
    if st.kind = OPERATION & tag_way.valid & tag_way.line = line_of(st.iu) then
      st.word := data_word[st.iu];
    endif;
  endif;
  if st.kind = COMMIT | (st.kind = OPERATION & in_bank0(st.iu)) then
    st.row := record_row;
  endif;
end;

function reads_bank0(st : stage_t) : boolean;
begin
  return st.kind = COMMIT | st.kind = FOREIGN | (st.kind = OPERATION & in_bank0(st.iu));
end;

function reads_tags(st : stage_t) : boolean;
begin
  return st.kind = OPERATION | st.kind = INSTALL;
end;

startstate
begin
  undefine intake;
  undefine table;
  undefine bank_buffer;
  undefine data_word;
  undefine fill;
  undefine fbe_merge;
  undefine completions;
  undefine visibility;
  undefine tag_buffer;
  undefine record_row;
  undefine tag_way;
  intake_count := 0;
  second_due := false;
  clear_stage(stage2);
  clear_stage(stage3);
  for j : entry_t do table[j].valid := false; endfor;
  record_row.state := FREE;
  record_row.seq := 0;
  record_row.collected := false;
  bank_count := 0;
  tag_way.valid := false;
  tag_buffer.valid := false;
  for l : line_t do fill[l].state := FILL_IDLE; endfor;
  fbe_valid := false;
  completion_count := 0;
  for i : 0..1 do visibility[i].valid := false; endfor;
  for iu : iu_t do
    latest[iu] := 0;
    next_version[iu] := 1;
    committed_floor[iu] := 0;
    update_floor[iu] := 0;
    last_returned[iu] := 0;
  endfor;
  ops_left[0] := OPS_IU0;
  ops_left[1] := OPS_IU1;
  ops_left[2] := OPS_IU2;
  writes_left[0] := WRITES_IU0;
  writes_left[1] := WRITES_IU1;
  writes_left[2] := 0;
  foreign_left := FOREIGN_COMMITS;
end;

-- One clock edge. The environment picks the operation offered at the intake
-- (choice 0 is none), the completion offered by the back end (1 for the merge
-- in flight, 2 for a foreign one) and a DRAM read return for one line.
ruleset offer : 0..9; offer_completion : 0..2; dram_return : 0..2 do
  rule "clock"
    (offer = 0 | (intake_count < 2 & ops_left[(offer - 1) / 3] > 0 &
                  ((offer - 1) % 3 = 0 | writes_left[(offer - 1) / 3] > 0))) &
    (offer_completion != 1 | fbe_valid) &
    (offer_completion != 2 | foreign_left > 0) &
    (offer_completion = 0 | completion_count < COMPLETION_QUEUE_DEPTH) &
    (dram_return = 0 | fill[dram_return - 1].state = FILL_READING)
  ==>
  var s3 : stage_t;
      s2 : stage_t;
      s1 : stage_t;
      row3 : row_t;
      way3 : way_t;
      word3 : version_t;
      row_out : row_t;
      row_write : boolean;
      tag_out : tag_entry_t;
      empty_tag : tag_entry_t;
      take_intake : boolean;
      e : entry_t;
      new_iu : iu_t;
      new_op : kind_t;
      drain_bank : boolean;
      drain_tags : boolean;
      placed : boolean;
      view_iu : iu_t;
  begin
    s3 := stage3;
    s2 := stage2;
    row_write := false;
    undefine row_out;
    undefine tag_out;
    tag_out.valid := false;
    undefine empty_tag;
    empty_tag.valid := false;

    -- stage 3
    if s3.kind = OPERATION | s3.kind = COMMIT | s3.kind = INSTALL then
      if s3.kind != INSTALL & (s3.kind = COMMIT | in_bank0(s3.iu)) then
        row3 := s3.row;
        if RECORD_BYPASS = 0 then
          row3 := bank_view(row3, true, false, row3);
        endif;
      else
        undefine row3;
      endif;
      way3 := s3.way;
      if isundefined(s3.word) then
        undefine word3;
      else
        word3 := s3.word;
      endif;
      if TAG_BYPASS = 0 & s3.kind = OPERATION then
        tag_view(way3, word3, s3.iu, tag_buffer);
      endif;
    endif;

    switch s3.kind
    case OPERATION:
      stage3_operation(s3, row3, way3, word3, row_out, row_write, tag_out);
    case COMMIT:
      stage3_commit(s3, row3, row_out);
      row_write := true;
    case FOREIGN:
      row_write := true;
    case INSTALL:
      assert fill[s3.line].state = FILL_INSTALLING "install without its fill";
      if TAG_BYPASS = 0 then
        tag_view(way3, word3, 0, tag_buffer);
      endif;
      assert !(way3.valid & way3.line = s3.line) "second copy of a line installed";
      tag_out.valid := true;
      tag_out.invalidate := false;
      tag_out.line := s3.line;
      for iu : iu_t do
        if line_of(iu) = s3.line then tag_out.words[iu] := fill[s3.line].words[iu]; endif;
      endfor;
      undefine fill[s3.line].words;
      fill[s3.line].state := FILL_IDLE;
      for j : entry_t do
        if table[j].valid &
           ((table[j].state = WAIT_FILL & line_of(table[j].iu) = s3.line) |
            (table[j].state = WAIT_DISPLACE & table[j].wait_line = s3.line)) then
          table[j].state := REPLAY;
          undefine table[j].wait_line;
        endif;
      endfor;
    else
    endswitch;

    -- stage 2 capture into stage 3
    if s2.kind = OPERATION | s2.kind = COMMIT | s2.kind = INSTALL then
      if s2.kind = COMMIT | (s2.kind = OPERATION & in_bank0(s2.iu)) then
        if RECORD_BYPASS = 1 then
          s2.row := bank_view(s2.row, true, false, s2.row);
        elsif RECORD_BYPASS = 2 then
          s2.row := bank_view(s2.row, true, row_write & s3.kind != FOREIGN, row_out);
        endif;
      endif;
      if s2.kind = OPERATION then
        view_iu := s2.iu;
      else
        view_iu := 0;
      endif;
      if TAG_BYPASS = 1 then
        tag_view(s2.way, s2.word, view_iu, tag_buffer);
      elsif TAG_BYPASS = 2 then
        tag_view(s2.way, s2.word, view_iu, tag_buffer);
        tag_view(s2.way, s2.word, view_iu, tag_out);
      endif;
    endif;
    stage3 := s2;

    -- stage 1: match and reserve, then the memory read at this edge
    clear_stage(s1);
    take_intake := false;
    if second_due then
      s1.kind := SECOND;
      second_due := false;
    elsif completion_count > 0 & completions[0].age + 1 >= JOURNAL_CYCLES then
      if !bank_room(row_write, s2) then
        s1.kind := STEAL;
      elsif completions[0].foreign then
        s1.kind := FOREIGN;
      else
        s1.kind := COMMIT;
        s1.iu := completions[0].iu;
        s1.seq := completions[0].seq;
        s1.address := completions[0].address;
      endif;
      if s1.kind != STEAL then
        for i : queue_index_t do
          if i + 1 < completion_count then completions[i] := completions[i + 1]; endif;
        endfor;
        undefine completions[completion_count - 1];
        completion_count := completion_count - 1;
      endif;
    elsif exists l : line_t do fill[l].state = FILL_DATA end then
      for l : line_t do
        if s1.kind = EMPTY & fill[l].state = FILL_DATA then
          s1.kind := INSTALL;
          s1.line := l;
          fill[l].state := FILL_INSTALLING;
        endif;
      endfor;
      second_due := true;
    elsif can_replay() then
      e := oldest_replay();
      if table[e].op != LOOKUP & in_bank0(table[e].iu) & !bank_room(row_write, s2) then
        s1.kind := STEAL;
      else
        s1.kind := OPERATION;
        s1.entry := e;
        s1.iu := table[e].iu;
        s1.op := table[e].op;
        table[e].state := IN_PIPE;
        second_due := table[e].op != LOOKUP;
      endif;
    elsif intake_count > 0 & entry_count() < TABLE_DEPTH then
      new_iu := intake[0].iu;
      new_op := intake[0].op;
      if new_op != LOOKUP & in_bank0(new_iu) & !bank_room(row_write, s2) then
        s1.kind := STEAL;
      else
        take_intake := true;
        e := free_slot();
        table[e].valid := true;
        table[e].iu := new_iu;
        table[e].op := new_op;
        table[e].rank := entry_count() - 1;
        table[e].claim := false;
        table[e].floor := intake[0].floor;
        s1.kind := OPERATION;
        s1.entry := e;
        s1.iu := new_iu;
        s1.op := new_op;
        second_due := new_op != LOOKUP;
        if exists j : entry_t do j != e & table[j].valid & table[j].iu = new_iu end then
          table[e].state := WAIT_IU;
        elsif FIX_SLOT_CLAIM & new_op != LOOKUP & other_claim(new_iu) then
          table[e].state := WAIT_BEHIND;
        else
          table[e].state := IN_PIPE;
        endif;
      endif;
    endif;

    -- an operation that went to wait still used its read slot
    drain_bank := !reads_bank0(s1);
    drain_tags := !reads_tags(s1);
    if s1.kind = OPERATION & table[s1.entry].state != IN_PIPE then
      clear_stage(s1);
      second_due := false;
    else
      read_memories(s1);
    endif;
    stage2 := s1;

    -- buffer drains and the writes leaving stage 3
    if drain_bank & bank_count > 0 then
      if bank_buffer[0].row_zero then
        record_row := bank_buffer[0].row;
      endif;
      for i : bank_index_t do
        if i + 1 < bank_count then bank_buffer[i] := bank_buffer[i + 1]; endif;
      endfor;
      undefine bank_buffer[bank_count - 1];
      bank_count := bank_count - 1;
    endif;
    if row_write then
      assert bank_count < BANK_BUFFER_DEPTH "bank write buffer overflow";
      bank_buffer[bank_count].row_zero := s3.kind != FOREIGN;
      if s3.kind != FOREIGN then
        bank_buffer[bank_count].row := row_out;
      endif;
      bank_count := bank_count + 1;
    endif;
    if drain_tags & tag_buffer.valid then
      if tag_buffer.invalidate then
        if tag_way.valid & tag_way.line = tag_buffer.line then
          tag_way.valid := false;
          undefine tag_way.line;
          undefine data_word;
        endif;
      else
        tag_way.valid := true;
        tag_way.line := tag_buffer.line;
        undefine data_word;
        for iu : iu_t do
          if line_of(iu) = tag_buffer.line then data_word[iu] := tag_buffer.words[iu]; endif;
        endfor;
      endif;
      undefine tag_buffer;
      tag_buffer.valid := false;
    endif;
    if tag_out.valid then
      assert !tag_buffer.valid "tag write buffer overflow";
      tag_buffer := tag_out;
    endif;

    -- waiters released by level
    for j : entry_t do
      if table[j].valid & table[j].state = WAIT_IU &
         !(exists k : entry_t do table[k].valid & table[k].iu = table[j].iu & table[k].rank < table[j].rank end) then
        table[j].state := REPLAY;
      endif;
      if table[j].valid & table[j].state = WAIT_BEHIND & !other_claim(table[j].iu) then
        table[j].state := REPLAY;
      endif;
    endfor;

    -- visibility clock
    for i : 0..1 do
      if visibility[i].valid then
        visibility[i].age := visibility[i].age + 1;
        if visibility[i].age = VISIBLE_CYCLES then
          if visibility[i].address > committed_floor[visibility[i].iu] then
            committed_floor[visibility[i].iu] := visibility[i].address;
          endif;
          undefine visibility[i];
          visibility[i].valid := false;
        endif;
      endif;
    endfor;

    -- completion journal latency
    for i : queue_index_t do
      if i < completion_count & completions[i].age + 1 < JOURNAL_CYCLES then
        completions[i].age := completions[i].age + 1;
      endif;
    endfor;

    -- intake skid buffer
    if take_intake then
      intake[0] := intake[1];
      undefine intake[1];
      intake_count := intake_count - 1;
    endif;
    if offer != 0 then
      new_iu := (offer - 1) / 3;
      if (offer - 1) % 3 = 0 then
        new_op := LOOKUP;
      elsif (offer - 1) % 3 = 1 then
        new_op := WRITE;
      else
        new_op := UPDATE;
      endif;
      ops_left[new_iu] := ops_left[new_iu] - 1;
      if new_op != LOOKUP then writes_left[new_iu] := writes_left[new_iu] - 1; endif;
      intake[intake_count].iu := new_iu;
      intake[intake_count].op := new_op;
      intake[intake_count].floor := committed_floor[new_iu];
      intake_count := intake_count + 1;
    endif;

    -- completion port
    if offer_completion = 1 then
      completions[completion_count] := fbe_merge;
      completion_count := completion_count + 1;
      completions[completion_count - 1].age := 0;
      placed := false;
      for i : 0..1 do
        if !placed & !visibility[i].valid then
          visibility[i].valid := true;
          visibility[i].iu := fbe_merge.iu;
          visibility[i].address := fbe_merge.address;
          visibility[i].age := 0;
          placed := true;
        endif;
      endfor;
      assert placed "model sizing: visibility records";
      fbe_valid := false;
      undefine fbe_merge;
    elsif offer_completion = 2 then
      completions[completion_count].foreign := true;
      completions[completion_count].age := 0;
      completion_count := completion_count + 1;
      foreign_left := foreign_left - 1;
    endif;

    -- DRAM read data
    if dram_return != 0 then
      fill[dram_return - 1].state := FILL_DATA;
    endif;
  end;
end;

-- Ownership

invariant "each entry in the pipe has exactly one stage"
  forall j : entry_t do
    table[j].valid & table[j].state = IN_PIPE ->
      ((stage2.kind = OPERATION & stage2.entry = j) | (stage3.kind = OPERATION & stage3.entry = j))
  end;

invariant "one operation of an IU in the pipe"
  !(stage2.kind = OPERATION & stage3.kind = OPERATION & stage2.iu = stage3.iu);

-- Order

invariant "a slot waiter is passed by at most one follow-up merge"
  forall j : entry_t do
    table[j].valid & table[j].claim -> table[j].slot_merges <= 1
  end;

-- Progress

liveness "every operation is answered and every completion committed"
  intake_count = 0 & completion_count = 0 & !fbe_valid &
  (forall j : entry_t do !table[j].valid end);
