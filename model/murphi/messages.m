-- ----------------------------------------------------------------------------
-- messages.m : header, op and drain messages of the match table
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PARTS    : 2;
  ENTRIES  : 2;
  KEYS     : 3;
  WORDS    : 2;
  TIME_END : KEYS;

  -- environment features (switched off to fit larger sizes)
  LOSS        : true;
  REPEAT      : true;
  MASK_WRITES : 2;

type
  part_t   : 0 .. PARTS - 1;
  entry_t  : 0 .. ENTRIES - 1;
  key_t    : 0 .. KEYS - 1;
  next_t   : 0 .. KEYS;
  word_t   : 0 .. WORDS - 1;
  count_t  : 0 .. WORDS;
  time_t   : 0 .. TIME_END;
  depth_t  : 0 .. ENTRIES;
  pset_t   : array [part_t] of boolean;

  phase_t  : enum { P_IDLE, P_WAIT, P_STREAM, P_DONE };
  state_t  : enum { E_FREE, E_OPEN, E_CLOSED, E_DRAINED };
  kind_t   : enum { OP_DATA, OP_ABORT };

  request_t : record
    valid : boolean;
    key   : key_t;
  end;

  answer_t : record
    valid  : boolean;
    accept : boolean;
    entry  : entry_t;
  end;

  -- key travels with every op for the ownership check only
  op_t : record
    valid : boolean;
    kind  : kind_t;
    entry : entry_t;
    word  : word_t;
    last  : boolean;
    key   : key_t;
  end;

  partition_t : record
    phase  : phase_t;
    key    : key_t;
    next   : next_t;
    entry  : entry_t;
    word   : count_t;
    repeat : boolean;
  end;

  entry_rec_t : record
    state    : state_t;
    key      : key_t;
    expected : pset_t;
    contrib  : pset_t;
    finished : pset_t;
    ended    : pset_t;
    progress : array [part_t] of count_t;
  end;

  -- a memory word holds the set of contributions added and the key that owns it
  word_rec_t : record
    owner : key_t;
    sum   : pset_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  part      : array [part_t] of partition_t;
  request   : array [part_t] of request_t;
  answer    : array [part_t] of answer_t;
  op        : array [part_t] of op_t;

  entry     : array [entry_t] of entry_rec_t;
  memory    : array [entry_t] of array [word_t] of word_rec_t;
  accepted  : array [entry_t] of array [word_t] of pset_t;
  sent      : array [entry_t] of array [word_t] of pset_t;

  queue     : array [depth_t] of entry_t;
  queued    : depth_t;
  drain_word: count_t;

  last_valid: boolean;
  last_key  : key_t;

  mask      : pset_t;
  mask_writes : 0 .. MASK_WRITES;
  now       : time_t;

  allocated : array [key_t] of boolean;
  delivered : array [key_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function deadline(k : key_t) : time_t;
begin
  return k + 1;
end;

function passed(k : key_t) : boolean;
begin
  return now >= deadline(k);
end;

function all_expected_ended(e : entry_t) : boolean;
begin
  return forall p : part_t do entry[e].expected[p] -> entry[e].ended[p] end;
end;

function all_contributors_ended(e : entry_t) : boolean;
begin
  return forall p : part_t do entry[e].contrib[p] -> entry[e].ended[p] end;
end;

function furthest(e : entry_t) : count_t;
var m : count_t;
begin
  m := 0;
  for p : part_t do
    if entry[e].progress[p] > m then
      m := entry[e].progress[p];
    end;
  end;
  return m;
end;

procedure clear_entry(e : entry_t);
begin
  entry[e].state := E_FREE;
  undefine entry[e].key;
  undefine entry[e].expected;
  undefine entry[e].contrib;
  undefine entry[e].finished;
  undefine entry[e].ended;
  undefine entry[e].progress;
  for w : word_t do
    undefine memory[e][w];
    undefine accepted[e][w];
    undefine sent[e][w];
  end;
end;

-- ============================================================================
-- Partitions
-- ============================================================================

ruleset p : part_t do

  rule "send header"
    part[p].phase = P_IDLE & part[p].next < KEYS & !request[p].valid
  ==>
  begin
    request[p].valid := true;
    request[p].key := part[p].next;
    part[p].key := part[p].next;
    part[p].next := part[p].next + 1;
    part[p].phase := P_WAIT;
  end;

  -- partition 1 alone may lose a header on its link
  rule "lose header on the link"
    LOSS & p = 1 & part[p].phase = P_IDLE & part[p].next < KEYS
  ==>
  begin
    part[p].next := part[p].next + 1;
  end;

  -- one repeated codeblock on partition 0 gives the duplicate header case
  rule "repeat previous header"
    REPEAT & p = 0 & part[p].phase = P_IDLE & part[p].repeat & part[p].next > 0 & !request[p].valid
  ==>
  begin
    request[p].valid := true;
    request[p].key := part[p].next - 1;
    part[p].key := part[p].next - 1;
    part[p].repeat := false;
    part[p].phase := P_WAIT;
  end;

  rule "link finished"
    part[p].phase = P_IDLE & part[p].next = KEYS & (p != 0 | !REPEAT | !part[p].repeat)
  ==>
  begin
    part[p].phase := P_DONE;
    undefine part[p].key;
  end;

  rule "receive answer"
    answer[p].valid
  ==>
  begin
    if part[p].phase != P_WAIT then
      error "answer without a request";
    end;
    if answer[p].accept then
      part[p].phase := P_STREAM;
      part[p].entry := answer[p].entry;
      part[p].word := 0;
    else
      part[p].phase := P_IDLE;
      undefine part[p].key;
    end;
    answer[p].valid := false;
    undefine answer[p].accept;
    undefine answer[p].entry;
  end;

  rule "send op"
    part[p].phase = P_STREAM & !op[p].valid
  ==>
  begin
    op[p].valid := true;
    op[p].kind := OP_DATA;
    op[p].entry := part[p].entry;
    op[p].word := part[p].word;
    op[p].last := part[p].word = WORDS - 1;
    op[p].key := part[p].key;
    if part[p].word = WORDS - 1 then
      part[p].phase := P_IDLE;
      undefine part[p].key;
      undefine part[p].entry;
      undefine part[p].word;
    else
      part[p].word := part[p].word + 1;
    end;
  end;

  rule "send abort marker"
    part[p].phase = P_STREAM & !op[p].valid
  ==>
  begin
    op[p].valid := true;
    op[p].kind := OP_ABORT;
    op[p].entry := part[p].entry;
    undefine op[p].word;
    op[p].last := false;
    op[p].key := part[p].key;
    part[p].phase := P_IDLE;
    undefine part[p].key;
    undefine part[p].entry;
    undefine part[p].word;
  end;

end;

-- ============================================================================
-- Header lookup (one request at a time, each sees every earlier allocation)
-- ============================================================================

ruleset p : part_t do

  rule "header lookup"
    request[p].valid & !answer[p].valid
  ==>
  var
    k      : key_t;
    hit    : boolean;
    target : entry_t;
    free   : boolean;
    slot   : entry_t;
    accept : boolean;
  begin
    k := request[p].key;
    hit := false;
    free := false;
    for e : entry_t do
      if entry[e].state = E_OPEN & entry[e].key = k then
        if hit then
          error "two open entries hold one key";
        end;
        hit := true;
        target := e;
      end;
    end;
    for e : entry_t do
      if !free & entry[e].state = E_FREE then
        free := true;
        slot := e;
      end;
    end;

    accept := false;
    if !mask[p] then
      -- MASK
    elsif last_valid & k <= last_key then
      -- OLD
    elsif passed(k) then
      -- LATE
    elsif hit & entry[target].contrib[p] then
      -- DUP
    elsif !hit & !free then
      -- FULL
    elsif hit then
      entry[target].contrib[p] := true;
      accept := true;
    else
      if allocated[k] then
        error "key allocated a second time";
      end;
      allocated[k] := true;
      target := slot;
      entry[target].state := E_OPEN;
      entry[target].key := k;
      entry[target].expected := mask;
      for q : part_t do
        entry[target].contrib[q] := q = p;
        entry[target].finished[q] := false;
        entry[target].ended[q] := false;
        entry[target].progress[q] := 0;
      end;
      for w : word_t do
        for q : part_t do
          accepted[target][w][q] := false;
        end;
      end;
      accept := true;
    end;

    answer[p].valid := true;
    answer[p].accept := accept;
    if accept then
      answer[p].entry := target;
    else
      undefine answer[p].entry;
    end;
    request[p].valid := false;
    undefine request[p].key;
  end;

end;

-- ============================================================================
-- Crossbar: op kind, progress and end tracking
-- ============================================================================

ruleset p : part_t do

  rule "crossbar op"
    op[p].valid
  ==>
  var
    e   : entry_t;
    w   : word_t;
    raw : boolean;
  begin
    e := op[p].entry;
    if entry[e].state = E_FREE then
      error "op reaches a free entry";
    end;
    if entry[e].key != op[p].key then
      error "op of an old codeblock reaches a reused entry";
    end;
    if !entry[e].contrib[p] then
      error "op from a partition that is not a contributor";
    end;
    if entry[e].ended[p] then
      error "op after the end of the contribution";
    end;

    if op[p].kind = OP_ABORT then
      entry[e].ended[p] := true;
    else
      w := op[p].word;
      if entry[e].state = E_OPEN then
        if entry[e].progress[p] != w then
          error "op index differs from the partition's progress";
        end;
        raw := exists q : part_t do q != p & entry[e].progress[q] > w end;
        if raw then
          if isundefined(memory[e][w].owner) then
            error "read-add-write of a word never written";
          end;
          if memory[e][w].owner != op[p].key then
            error "read-add-write adds to another codeblock's sum";
          end;
          if memory[e][w].sum[p] then
            error "contribution counted twice";
          end;
          memory[e][w].sum[p] := true;
        else
          if exists q : part_t do accepted[e][w][q] end then
            error "write overwrites an earlier contribution";
          end;
          memory[e][w].owner := op[p].key;
          for q : part_t do
            memory[e][w].sum[q] := q = p;
          end;
        end;
        accepted[e][w][p] := true;
        entry[e].progress[p] := entry[e].progress[p] + 1;
        if op[p].last then
          entry[e].finished[p] := true;
        end;
      end;
      if op[p].last then
        entry[e].ended[p] := true;
      end;
    end;

    op[p].valid := false;
    undefine op[p].kind;
    undefine op[p].entry;
    undefine op[p].word;
    undefine op[p].last;
    undefine op[p].key;
  end;

end;

-- ============================================================================
-- Closing and last-closed key
-- ============================================================================

ruleset e : entry_t do

  rule "close entry"
    entry[e].state = E_OPEN & (all_expected_ended(e) | passed(entry[e].key))
  ==>
  begin
    entry[e].state := E_CLOSED;
    queue[queued] := e;
    queued := queued + 1;
    if !last_valid | entry[e].key > last_key then
      last_valid := true;
      last_key := entry[e].key;
    end;
  end;

end;

rule "last-closed key expires"
  last_valid & passed(last_key)
==>
begin
  last_valid := false;
  undefine last_key;
end;

-- ============================================================================
-- Drain and entry release
-- ============================================================================

rule "drain word"
  queued > 0
==>
var
  e   : entry_t;
  w   : word_t;
  sum : pset_t;
begin
  e := queue[0];
  w := drain_word;
  if entry[e].state != E_CLOSED then
    error "drain reads an entry that is not closed";
  end;

  if w >= furthest(e) then
    for q : part_t do
      sum[q] := false;
    end;
    if exists q : part_t do accepted[e][w][q] end then
      error "word beyond the furthest progress holds a contribution";
    end;
  else
    if isundefined(memory[e][w].owner) then
      error "drain reads a word never written";
    end;
    if memory[e][w].owner != entry[e].key then
      error "drain reads another codeblock's sum";
    end;
    sum := memory[e][w].sum;
    for q : part_t do
      if sum[q] != accepted[e][w][q] then
        error "drained sum differs from the accepted contributions";
      end;
    end;
  end;

  sent[e][w] := sum;

  if w = 0 then
    if delivered[entry[e].key] then
      error "codeblock reaches the decoder twice";
    end;
    delivered[entry[e].key] := true;
  end;

  if w = WORDS - 1 then
    for i : depth_t do
      if i < queued - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
    entry[e].state := E_DRAINED;
    drain_word := 0;
  else
    drain_word := drain_word + 1;
  end;
end;

ruleset e : entry_t do

  rule "release entry"
    entry[e].state = E_DRAINED & all_contributors_ended(e)
  ==>
  begin
    for w : word_t do
      if sent[e][w] != accepted[e][w] then
        error "an accepted contribution never reached the decoder";
      end;
    end;
    clear_entry(e);
  end;

end;

-- ============================================================================
-- Environment: frame time and carrier setting
-- ============================================================================

rule "frame time advances"
  now < TIME_END
==>
begin
  now := now + 1;
end;

-- the last partition leaves the expected mask and comes back, mid-run
rule "mask register write"
  mask_writes < MASK_WRITES
==>
begin
  mask[PARTS - 1] := !mask[PARTS - 1];
  mask_writes := mask_writes + 1;
end;

rule "quiescent"
  forall p : part_t do part[p].phase = P_DONE & !op[p].valid end &
  forall e : entry_t do entry[e].state = E_FREE end & queued = 0
==>
begin
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for p : part_t do
    part[p].phase := P_IDLE;
    undefine part[p].key;
    part[p].next := 0;
    undefine part[p].entry;
    undefine part[p].word;
    part[p].repeat := p = 0;
    request[p].valid := false;
    undefine request[p].key;
    answer[p].valid := false;
    undefine answer[p].accept;
    undefine answer[p].entry;
    op[p].valid := false;
    undefine op[p].kind;
    undefine op[p].entry;
    undefine op[p].word;
    undefine op[p].last;
    undefine op[p].key;
    mask[p] := true;
  end;
  for e : entry_t do
    clear_entry(e);
  end;
  undefine queue;
  queued := 0;
  drain_word := 0;
  last_valid := false;
  undefine last_key;
  mask_writes := 0;
  now := 0;
  for k : key_t do
    allocated[k] := false;
    delivered[k] := false;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one open entry per key"
  forall a : entry_t do forall b : entry_t do
    (a != b & entry[a].state = E_OPEN & entry[b].state = E_OPEN) -> entry[a].key != entry[b].key
  end end;

invariant "streaming partition owns its entry"
  forall p : part_t do
    part[p].phase = P_STREAM ->
      (entry[part[p].entry].state != E_FREE & entry[part[p].entry].key = part[p].key &
       entry[part[p].entry].contrib[p] & !entry[part[p].entry].ended[p])
  end;

invariant "op in flight targets its own codeblock"
  forall p : part_t do
    op[p].valid ->
      (entry[op[p].entry].state != E_FREE & entry[op[p].entry].key = op[p].key &
       entry[op[p].entry].contrib[p] & !entry[op[p].entry].ended[p])
  end;

invariant "free entry has no queue place"
  forall i : depth_t do i < queued -> entry[queue[i]].state = E_CLOSED end;
