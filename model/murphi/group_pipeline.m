-- ----------------------------------------------------------------------------
-- group_pipeline.m : one bank group, table and drain by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- Group 0 is modelled in full. Ops on words of groups 1 to 3 only advance the
-- table's progress counters, and drain reads of those words need no bank.
const
  PARTS   : 2;
  ENTRIES : 2;
  BLOCKS  : 3;
  LONG    : 5;
  GAP     : 4;

  -- blocks below LONG_BLOCKS may have LONG words, later ones have one word
  LONG_BLOCKS  : 1;
  GRANT_STALLS : true;

type
  part_t   : 0 .. PARTS - 1;
  entry_t  : 0 .. ENTRIES - 1;
  entryn_t : 0 .. ENTRIES;
  block_t  : 0 .. BLOCKS - 1;
  blockn_t : 0 .. BLOCKS;
  count_t  : 0 .. LONG;
  bank_t   : 0 .. 1;
  slot_t   : 0 .. 3;
  gap_t    : 0 .. GAP;
  depth_t  : 0 .. ENTRIES;
  pset_t   : array [part_t] of boolean;

  action_t : enum { A_NONE, A_OP, A_ABORT, A_HEADER_SHORT, A_HEADER_LONG };
  phase_t  : enum { P_IDLE, P_STREAM, P_DONE };
  state_t  : enum { E_FREE, E_OPEN, E_CLOSED, E_DRAINED };

  -- a 16-value sum is the set of contributions it holds and its codeblock
  sum_t : record
    owner : block_t;
    set   : pset_t;
  end;

  -- Owner is the op's codeblock, kept for the checks only. The data is the
  -- SRAM word in S1 and the sum in S2 to S4. S2 holds the generate and
  -- propagate bits of the op data and the old value, whose only use is their
  -- sum, so the model keeps the sum there.
  stage_t : record
    valid : boolean;
    owner : block_t;
    entry : entry_t;
    bank  : bank_t;
    part  : part_t;
    raw   : boolean;
    m1    : boolean;
    m2    : boolean;
    m3    : boolean;
    data  : sum_t;
  end;

  partition_t : record
    phase  : phase_t;
    block  : blockn_t;
    word   : count_t;
    gap    : gap_t;
  end;

  entry_rec_t : record
    state    : state_t;
    block    : block_t;
    length   : count_t;
    contrib  : pset_t;
    ended    : pset_t;
    progress : array [part_t] of count_t;
    furthest : count_t;
    behind   : pset_t;
    closing  : boolean;
    passed   : boolean;
  end;

  drain_stage_t : record
    valid  : boolean;
    owner  : block_t;
    expect : pset_t;
    word   : count_t;
    zero   : boolean;
    n1     : boolean;
    n2     : boolean;
    n3     : boolean;
    read   : boolean;
    data   : sum_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  slot     : slot_t;
  part     : array [part_t] of partition_t;
  entry    : array [entry_t] of entry_rec_t;
  memory   : array [entry_t] of array [bank_t] of sum_t;
  accepted : array [entry_t] of array [bank_t] of pset_t;

  s0 : stage_t;
  s1 : stage_t;
  s2 : stage_t;
  s3 : stage_t;
  s4 : stage_t;

  queue      : array [depth_t] of entry_t;
  queued     : depth_t;
  drain_word : count_t;
  d1         : drain_stage_t;

  -- the entry whose last word the drain read in the cycle before; the table
  -- pops it from its queue and marks it drained one cycle late
  pop        : entryn_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function entry_of(b : block_t) : entry_t;
begin
  return b % ENTRIES;
end;

function in_group0(w : count_t) : boolean;
begin
  return w % 4 = 0;
end;

function bank_of(w : count_t) : bank_t;
begin
  return w / 4;
end;

function expected_ended(e : entry_t) : boolean;
begin
  return forall p : part_t do entry[e].ended[p] end;
end;

function contributors_ended(e : entry_t) : boolean;
begin
  return forall p : part_t do entry[e].contrib[p] -> entry[e].ended[p] end;
end;

-- close condition from registered state
function close_wanted(e : entry_t) : boolean;
begin
  return entry[e].state = E_OPEN & (expected_ended(e) | entry[e].passed);
end;

function accepting(e : entry_t) : boolean;
begin
  return entry[e].state = E_OPEN & !entry[e].closing & !close_wanted(e);
end;

function same_word(a : stage_t; e : entry_t; b : bank_t) : boolean;
begin
  return a.valid & a.entry = e & a.bank = b;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.owner;
  undefine s.entry;
  undefine s.bank;
  undefine s.part;
  undefine s.raw;
  undefine s.m1;
  undefine s.m2;
  undefine s.m3;
  undefine s.data;
end;

procedure clear_entry(e : entry_t);
begin
  entry[e].state := E_FREE;
  undefine entry[e].block;
  undefine entry[e].length;
  undefine entry[e].contrib;
  undefine entry[e].ended;
  undefine entry[e].progress;
  undefine entry[e].furthest;
  undefine entry[e].behind;
  undefine entry[e].closing;
  undefine entry[e].passed;
  for b : bank_t do
    undefine accepted[e][b];
    undefine memory[e][b];
  end;
end;

function action_allowed(p : part_t; a : action_t) : boolean;
var e : entry_t;
begin
  switch a
  case A_NONE:
    return true;
  case A_OP:
    return part[p].phase = P_STREAM & (slot + p) % 4 = part[p].word % 4 &
           (part[p].word > 0 | part[p].gap = GAP);
  case A_ABORT:
    return part[p].phase = P_STREAM;
  case A_HEADER_SHORT:
    return part[p].phase = P_IDLE & part[p].block < BLOCKS;
  case A_HEADER_LONG:
    if part[p].phase = P_IDLE & part[p].block < LONG_BLOCKS then
      e := entry_of(part[p].block);
      return entry[e].state = E_FREE;
    end;
    return false;
  end;
  return false;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

ruleset a0 : action_t; a1 : action_t; deadline : entryn_t; grant : boolean do

  rule "core cycle"
    action_allowed(0, a0) & action_allowed(1, a1) &
    (deadline = ENTRIES | (entry[deadline].state = E_OPEN & !entry[deadline].passed)) &
    (GRANT_STALLS | grant)
  ==>
  var
    action    : array [part_t] of action_t;
    go        : pset_t;
    inc       : array [entry_t] of pset_t;
    ingress   : stage_t;
    old       : sum_t;
    raw_now   : boolean;
    adder     : sum_t;
    taken     : sum_t;
    e         : entry_t;
    h         : entry_t;
    w         : count_t;
    b         : bank_t;
    issue     : boolean;
    bank_free : boolean;
    hit       : boolean;
    next_d1   : drain_stage_t;
    value     : sum_t;
    bump      : boolean;
    closer    : entryn_t;
    want      : array [entry_t] of boolean;
    last      : pset_t;
    was_free  : array [entry_t] of boolean;
    release   : array [entry_t] of boolean;
    uses      : 0 .. 3;
    n1        : stage_t;
    n2        : stage_t;
    n3        : stage_t;
    n4        : stage_t;
  begin
    action[0] := a0;
    action[1] := a1;
    for x : entry_t do
      was_free[x] := entry[x].state = E_FREE;
      release[x] := entry[x].state = E_DRAINED & contributors_ended(x);
    end;
    for p : part_t do
      last[p] := false;
      if action[p] = A_OP then
        last[p] := part[p].word = entry[entry_of(part[p].block)].length - 1;
      end;
    end;

    -- ------------------------------------------------------------------
    -- S2 add of the op data to the old value taken in S1
    -- ------------------------------------------------------------------
    if s2.valid then
      adder := s2.data;
    end;

    -- ------------------------------------------------------------------
    -- S1 old value: the sum being formed in S2, the sum held in S3 or S4
    -- (youngest first), else the SRAM word read in S0; zero for a write
    -- ------------------------------------------------------------------
    if s1.valid then
      raw_now := s1.raw | s1.m1 | s1.m2 | s1.m3;
      if s1.m1 then
        old := adder;
      elsif s1.m2 then
        old := s3.data;
      elsif s1.m3 then
        old := s4.data;
      else
        old := s1.data;
      end;
      if raw_now then
        if isundefined(old.owner) then
          error "read-add-write adds a stale word";
        end;
        if old.owner != s1.owner then
          error "read-add-write adds another codeblock's sum";
        end;
        if old.set[s1.part] then
          error "contribution counted twice";
        end;
        taken := old;
      else
        taken.owner := s1.owner;
        for q : part_t do
          taken.set[q] := false;
        end;
      end;
      taken.set[s1.part] := true;
    end;

    -- ------------------------------------------------------------------
    -- group drain register, loaded in the cycle after the read; the
    -- transfer stage behind it only delays the word
    -- ------------------------------------------------------------------
    if d1.valid then
      if d1.zero then
        if exists q : part_t do d1.expect[q] end then
          error "word beyond the furthest progress holds a contribution";
        end;
      else
        if d1.n1 then
          value := adder;
        elsif d1.n2 then
          value := s3.data;
        elsif d1.n3 then
          value := s4.data;
        else
          value := d1.data;
        end;
        if isundefined(value.owner) then
          error "drain reads a word never written";
        end;
        if value.owner != d1.owner then
          error "drain reads another codeblock's sum";
        end;
        for q : part_t do
          if value.set[q] != d1.expect[q] then
            error "drained sum differs from the contributions accepted before close";
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- drain read issue
    -- ------------------------------------------------------------------
    issue := false;
    next_d1.valid := false;
    undefine next_d1.owner;
    undefine next_d1.expect;
    undefine next_d1.word;
    undefine next_d1.zero;
    undefine next_d1.n1;
    undefine next_d1.n2;
    undefine next_d1.n3;
    undefine next_d1.read;
    undefine next_d1.data;
    if queued > 0 & grant then
      h := queue[0];
      w := drain_word;
      if in_group0(w) then
        b := bank_of(w);
        hit := same_word(s1, h, b) | same_word(s2, h, b) | same_word(s3, h, b) |
               (same_word(s4, h, b) & !s3.valid);
        bank_free := !(s0.valid & s0.raw & s0.bank = b) & !(s4.valid & s4.bank = b);
        if bank_free | hit then
          issue := true;
          if same_word(s0, h, b) then
            error "drain reads a word whose op has just entered the group";
          end;
          next_d1.valid := true;
          next_d1.owner := entry[h].block;
          next_d1.expect := accepted[h][b];
          next_d1.word := w;
          next_d1.zero := w >= entry[h].furthest;
          next_d1.n1 := same_word(s1, h, b);
          next_d1.n2 := same_word(s2, h, b);
          next_d1.n3 := same_word(s3, h, b) | (same_word(s4, h, b) & !s3.valid);
          next_d1.read := !hit;
          if next_d1.zero | hit | isundefined(memory[h][b].owner) then
            undefine next_d1.data;
          else
            next_d1.data := memory[h][b];
          end;
        end;
      else
        issue := true;
      end;
    end;

    for bb : bank_t do
      uses := 0;
      if s4.valid & s4.bank = bb then
        uses := uses + 1;
      end;
      if s0.valid & s0.raw & s0.bank = bb then
        uses := uses + 1;
      end;
      if next_d1.valid & next_d1.read & bank_of(next_d1.word) = bb then
        uses := uses + 1;
      end;
      if uses > 1 then
        error "bank sees two accesses in one cycle";
      end;
    end;

    -- ------------------------------------------------------------------
    -- crossbar cycle: op kind, progress, end tracking
    -- ------------------------------------------------------------------
    clear_stage(ingress);
    for x : entry_t do
      for q : part_t do
        inc[x][q] := false;
      end;
    end;
    for p : part_t do
      go[p] := false;
      if action[p] = A_OP | action[p] = A_ABORT then
        e := entry_of(part[p].block);
        if entry[e].state = E_FREE then
          error "op reaches a free entry";
        end;
        if entry[e].block != part[p].block then
          error "op of an old codeblock reaches a reused entry";
        end;
        if !entry[e].contrib[p] | entry[e].ended[p] then
          error "op from a partition that is not a live contributor";
        end;
      end;
      if action[p] = A_OP then
        e := entry_of(part[p].block);
        go[p] := accepting(e);
        if go[p] then
          inc[e][p] := true;
          if entry[e].progress[p] != part[p].word then
            error "op index differs from progress";
          end;
          if entry[e].behind[p] != (exists q : part_t do entry[e].progress[q] > part[p].word end) then
            error "registered op kind differs from the progress counters";
          end;
          if in_group0(part[p].word) then
            ingress.valid := true;
            ingress.owner := part[p].block;
            ingress.entry := e;
            ingress.bank := bank_of(part[p].word);
            ingress.part := p;
            ingress.raw := entry[e].behind[p];
            accepted[e][bank_of(part[p].word)][p] := true;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- group pipeline shift and memory write
    -- ------------------------------------------------------------------
    -- the S4 sum register is clocked only when an op moves into S4
    n4 := s3;
    if !s3.valid then
      n4.data := s4.data;
    end;
    n3 := s2;
    if s2.valid then
      n3.data := adder;
    end;
    n2 := s1;
    if s1.valid then
      n2.data := taken;
    end;
    undefine n2.part;
    undefine n2.raw;
    undefine n2.m1;
    undefine n2.m2;
    undefine n2.m3;
    n1 := s0;
    if s0.valid then
      n1.m1 := same_word(s1, s0.entry, s0.bank);
      n1.m2 := same_word(s2, s0.entry, s0.bank);
      n1.m3 := same_word(s3, s0.entry, s0.bank);
      if s0.raw & !isundefined(memory[s0.entry][s0.bank].owner) then
        n1.data := memory[s0.entry][s0.bank];
      else
        undefine n1.data;
      end;
    end;
    if s4.valid then
      memory[s4.entry][s4.bank] := s4.data;
    end;
    s4 := n4;
    s3 := n3;
    s2 := n2;
    s1 := n1;
    s0 := ingress;

    -- ------------------------------------------------------------------
    -- table registers
    -- ------------------------------------------------------------------
    for x : entry_t do
      want[x] := close_wanted(x);
    end;
    for p : part_t do
      if action[p] = A_OP | action[p] = A_ABORT then
        e := entry_of(part[p].block);
        if action[p] = A_ABORT | last[p] then
          entry[e].ended[p] := true;
        end;
      end;
    end;
    for x : entry_t do
      if entry[x].state = E_OPEN then
        bump := exists q : part_t do inc[x][q] & !entry[x].behind[q] end;
        for q : part_t do
          if inc[x][q] then
            entry[x].progress[q] := entry[x].progress[q] + 1;
          end;
        end;
        for q : part_t do
          if !entry[x].behind[q] then
            entry[x].behind[q] := inc[x][q] != bump;
          elsif !bump then
            if inc[x][q] & entry[x].progress[q] = entry[x].furthest then
              entry[x].behind[q] := false;
            end;
          end;
        end;
        if bump then
          entry[x].furthest := entry[x].furthest + 1;
        end;
      end;
    end;
    if deadline != ENTRIES then
      entry[deadline].passed := true;
    end;

    -- close arbiter: one entry per cycle, lowest number first
    closer := ENTRIES;
    for x : entry_t do
      if closer = ENTRIES & want[x] then
        closer := x;
      end;
    end;
    for x : entry_t do
      if want[x] then
        if x = closer then
          -- the table never reads progress, behind flags, closing or passed
          -- of an entry that is not open
          entry[x].state := E_CLOSED;
          undefine entry[x].progress;
          undefine entry[x].behind;
          undefine entry[x].closing;
          undefine entry[x].passed;
          queue[queued] := x;
          queued := queued + 1;
        else
          entry[x].closing := true;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- drain registers
    -- ------------------------------------------------------------------
    -- entry state from the registers of the cycle: the pop of the last cycle
    -- marks its entry drained, and an entry drained earlier is released once
    -- every contributor had ended
    for x : entry_t do
      if pop = x then
        entry[x].state := E_DRAINED;
        undefine entry[x].furthest;
      elsif release[x] then
        clear_entry(x);
      end;
    end;

    d1 := next_d1;
    pop := ENTRIES;
    if issue then
      h := queue[0];
      if drain_word = entry[h].length - 1 then
        for i : depth_t do
          if i < queued - 1 then
            queue[i] := queue[i + 1];
          end;
        end;
        queued := queued - 1;
        undefine queue[queued];
        pop := h;
        drain_word := 0;
      else
        drain_word := drain_word + 1;
      end;
    end;

    -- ------------------------------------------------------------------
    -- partitions and header lookups (partition 0 first, as in the slot order)
    -- ------------------------------------------------------------------
    for p : part_t do
      switch action[p]
      case A_OP:
        part[p].gap := 0;
        if last[p] then
          part[p].phase := P_IDLE;
          part[p].block := part[p].block + 1;
          part[p].word := 0;
        else
          part[p].word := part[p].word + 1;
        end;
      case A_ABORT:
        part[p].phase := P_IDLE;
        part[p].block := part[p].block + 1;
        part[p].word := 0;
      case A_HEADER_SHORT, A_HEADER_LONG:
        e := entry_of(part[p].block);
        if was_free[e] & entry[e].state = E_FREE then
          entry[e].state := E_OPEN;
          entry[e].block := part[p].block;
          if action[p] = A_HEADER_LONG then
            entry[e].length := LONG;
          else
            entry[e].length := 1;
          end;
          for q : part_t do
            entry[e].contrib[q] := q = p;
            entry[e].ended[q] := false;
            entry[e].progress[q] := 0;
            entry[e].behind[q] := false;
          end;
          entry[e].furthest := 0;
          entry[e].closing := false;
          entry[e].passed := false;
          for bb : bank_t do
            for q : part_t do
              accepted[e][bb][q] := false;
            end;
          end;
          part[p].phase := P_STREAM;
        elsif entry[e].state = E_OPEN & entry[e].block = part[p].block then
          -- a lookup sees the allocation made just before it
          entry[e].contrib[p] := true;
          part[p].phase := P_STREAM;
        else
          part[p].block := part[p].block + 1;
        end;
      else
      end;
      if action[p] != A_OP & part[p].gap < GAP then
        part[p].gap := part[p].gap + 1;
      end;
      if part[p].phase = P_IDLE & part[p].block = BLOCKS then
        part[p].phase := P_DONE;
      end;
    end;

    slot := (slot + 1) % 4;
  end;

end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  slot := 0;
  for p : part_t do
    part[p].phase := P_IDLE;
    part[p].block := 0;
    part[p].word := 0;
    part[p].gap := GAP;
  end;
  for e : entry_t do
    clear_entry(e);
  end;
  clear_stage(s0);
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  undefine queue;
  queued := 0;
  drain_word := 0;
  pop := ENTRIES;
  d1.valid := false;
  undefine d1.owner;
  undefine d1.expect;
  undefine d1.word;
  undefine d1.zero;
  undefine d1.n1;
  undefine d1.n2;
  undefine d1.n3;
  undefine d1.read;
  undefine d1.data;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "furthest is the largest progress"
  forall e : entry_t do entry[e].state = E_OPEN ->
    (exists p : part_t do entry[e].progress[p] = entry[e].furthest end &
     forall p : part_t do entry[e].progress[p] <= entry[e].furthest end)
  end;

invariant "registered op kind matches the progress counters"
  forall e : entry_t do entry[e].state = E_OPEN ->
    forall p : part_t do
      entry[e].behind[p] = (entry[e].progress[p] < entry[e].furthest)
    end
  end;
