-- Ingress, egress and reclaim pipelines

const
  BANKS: 2;
  INDEXES: 2;
  CELLS: 4;
  PORTS: 2;
  GROUPS: 2;
  ENTRIES_PER_WORD: 2;
  LEVELS: 8;
  HOLD_PLACES: 2;
  RETURNS: 2;

  -- design as specified, or a variant before one of its fixes or without one
  -- of its rules
  NO_FAULT: 0;
  EARLY_FETCH: 1;
  VALID_KEPT: 2;
  LATE_TAIL: 3;
  MARK_CLEARED: 4;
  FREE_CLEARS: 5;
  NO_HOLD_BACK: 6;
  NO_EXCLUSION: 7;
  STALE_TAKEN: 8;
  DOUBLE_ONE_BANK: 9;
  DOUBLE_UNREAD: 10;
  FREE_MOVES_TIP: 11;
  PARITY_LEARNED: 12;
  PICK_INVALID: 13;
  FAULT: NO_FAULT;

  -- arbiter priorities of revision A, or of revision B, whose ECO a order
  -- holds throughout at this size (a bank never has eight free cells)
  REVISION_A: 0;
  REVISION_B: 1;
  REVISION: REVISION_A;

  -- bank requesters besides the ingress write: engines, then fetches, refill
  -- and push
  FETCH_BASE: PORTS;
  REFILL: PORTS + GROUPS;
  PUSH: PORTS + GROUPS + 1;
  NO_GRANT: PORTS + GROUPS + 2;

  -- choices of one cycle (two ports, two banks)
  SOURCE_CHOICES: 1 + 2 * GROUPS;
  ENGINE_CHOICES: (GROUPS + 1) * (GROUPS + 1);
  ORDER_CHOICES: 2;
  PARITY_CHOICES: 2;

type
  cell_t: 0..CELLS - 1;
  link_t: 0..CELLS;
  bank_t: 0..BANKS - 1;
  port_t: 0..PORTS - 1;
  group_t: 0..GROUPS - 1;
  group_or_none_t: 0..GROUPS;
  length_t: 0..CELLS;
  requester_t: 0..NO_GRANT;
  level_t: 1..LEVELS;
  chain_length_t: 0..LEVELS;
  place_t: 0..HOLD_PLACES - 1;
  return_t: 0..RETURNS - 1;

  owner_t: enum { FRESH, LISTED, QUEUED, NEXT, WRITTEN, RETURNING };
  stage_t: enum { IDLE, E1, E2 };
  read_t: enum { NONE, REQUESTED, RETURNING_DATA, RESPONDING };

  -- cell memory, link entry and ownership of one cell
  cell_record: record
    owner: owner_t;
    group: group_t;
    data: boolean;
    first: boolean;
    open: boolean;
    next: link_t;
    last: boolean;
  end;

  -- The chain holds the cells after the head; with none, the tip is the head.
  group_record: record
    tail: cell_t;
    committed: cell_t;
    retained: length_t;
    head: cell_t;
    length: chain_length_t;
    chain: array [level_t] of cell_t;
    mark: boolean;
    fetch: read_t;
    fetch_cell: cell_t;
    fetch_next: link_t;
    stale: boolean;
    behind: boolean;
    written_seq: boolean;
  end;

  -- good: the entry that reclaim registers from this read passes parity
  engine_record: record
    stage: stage_t;
    group: group_t;
    cell: cell_t;
    first: boolean;
    next: link_t;
    last: boolean;
    good: boolean;
    packet: group_or_none_t;
  end;

  bank_record: record
    queue_valid: boolean;
    queue: cell_t;
    hold_count: 0..HOLD_PLACES;
    hold: array [place_t] of cell_t;
    fresh: 0..INDEXES;
    free_head: link_t;
    refill: read_t;
    refill_next: link_t;
  end;

  ingress_record: record
    valid: boolean;
    group: group_t;
    first: boolean;
    last: boolean;
    cell: cell_t;
    next: cell_t;
  end;

  -- gather and decide registers of reclaim
  stage_record: record
    valid: boolean;
    group: group_t;
    head: cell_t;
    successor: cell_t;
    successor_valid: boolean;
    second: cell_t;
    second_valid: boolean;
    pointer: array [port_t] of cell_t;
    moved: boolean;
  end;

  state_t: record
    cell: array [cell_t] of cell_record;
    group: array [group_t] of group_record;
    pointer: array [port_t] of array [group_t] of cell_t;
    read_seq: array [port_t] of array [group_t] of boolean;
    engine: array [port_t] of engine_record;
    bank: array [bank_t] of bank_record;
    rotation: bank_t;
    source: group_or_none_t;
    closed: boolean;
    i2: ingress_record;
    i3: ingress_record;
    return_valid: array [return_t] of boolean;
    return_cell: array [return_t] of cell_t;
    move_valid: array [port_t] of boolean;
    move_group: array [port_t] of group_t;
    read_valid: boolean;
    read_group: group_t;
    gather: stage_record;
    decide: stage_record;
    freed_valid: boolean;
    freed_group: group_t;
    freed_two: boolean;
    source_ok: array [0..SOURCE_CHOICES - 1] of boolean;
    engines_ok: array [0..ENGINE_CHOICES - 1] of boolean;
    order_ok: array [0..ORDER_CHOICES - 1] of boolean;
    pick_ok: array [group_or_none_t] of boolean;
    fetch_ok: array [group_or_none_t] of boolean;
    parity_ok: array [0..PARITY_CHOICES - 1] of boolean;
    winner: array [0..ORDER_CHOICES - 1] of array [bank_t] of requester_t;
  end;

var
  s: state_t;

-- geometry and membership
function bank_of(c: cell_t): bank_t;
begin
  return c / INDEXES;
end;

function word_of(c: cell_t): 0..CELLS / ENTRIES_PER_WORD - 1;
begin
  return c / ENTRIES_PER_WORD;
end;

function member(p: port_t; g: group_t): boolean;
begin
  -- group 0 is both ports, group 1 is port 1 alone
  return g = 0 | p = 1;
end;

-- decode the choices of one cycle
function engine_choice(engines: 0..ENGINE_CHOICES - 1; p: port_t): group_or_none_t;
var rest: 0..ENGINE_CHOICES - 1;
begin
  rest := engines;
  for q: port_t do
    if q < p then
      rest := rest / (GROUPS + 1);
    end;
  end;
  return rest % (GROUPS + 1);
end;

-- chain: the tip is the last known cell, or the head
function tip(x: state_t; g: group_t): cell_t;
begin
  if x.group[g].length = 0 then
    return x.group[g].head;
  else
    return x.group[g].chain[x.group[g].length];
  end;
end;

function predecessor(g: group_t; level: level_t): cell_t;
begin
  if level = 1 then
    return s.group[g].head;
  else
    return s.group[g].chain[level - 1];
  end;
end;

-- ingress write of this cycle
function writes_bank(b: bank_t): boolean;
begin
  return s.i3.valid & bank_of(s.i3.cell) = b;
end;

function writes_word(c: cell_t): boolean;
begin
  return s.i3.valid & word_of(s.i3.cell) = word_of(c);
end;

-- allocator
function ready_cell(): boolean;
begin
  return exists b: bank_t do s.bank[b].queue_valid end;
end;

function hold_to_queue(b: bank_t): boolean;
begin
  return s.bank[b].hold_count > 0 & !s.bank[b].queue_valid & s.bank[b].refill = NONE;
end;

-- A held cell waits while a refill is in flight, so that one list operation
-- runs at a time.
function push_wanted(b: bank_t): boolean;
begin
  return s.bank[b].hold_count > 0 & s.bank[b].queue_valid & s.bank[b].refill = NONE;
end;

-- A bank takes a returned cell while its hold is empty, or has a place left
-- and no return register holds a cell for it.
function bank_open(b: bank_t): boolean;
begin
  return s.bank[b].hold_count = 0
         | (s.bank[b].hold_count < HOLD_PLACES
            & !exists r: return_t do s.return_valid[r] & bank_of(s.return_cell[r]) = b end);
end;

-- bank arbitration
function read_held(c: cell_t): boolean;
begin
  return FAULT != NO_HOLD_BACK & writes_word(c);
end;

function grantable(b: bank_t; r: requester_t): boolean;
begin
  if r < FETCH_BASE then
    return s.engine[r].stage = E1 & bank_of(s.engine[r].cell) = b & !writes_bank(b);
  elsif r < REFILL then
    return s.group[r - FETCH_BASE].fetch = REQUESTED
           & !s.group[r - FETCH_BASE].behind
           & bank_of(s.group[r - FETCH_BASE].fetch_cell) = b
           & !read_held(s.group[r - FETCH_BASE].fetch_cell);
  elsif r = REFILL then
    return s.bank[b].refill = REQUESTED & !read_held(s.bank[b].free_head);
  elsif r = PUSH then
    return push_wanted(b) & !writes_bank(b);
  else
    return false;
  end;
end;

-- egress eligibility
function eligible(p: port_t; g: group_t): boolean;
begin
  return member(p, g) & s.pointer[p][g] != s.group[g].committed
         & (s.engine[p].packet = GROUPS | s.engine[p].packet = g);
end;

-- nothing retained and nothing in flight
function drained(): boolean;
begin
  return s.closed & s.source = GROUPS & !s.i2.valid & !s.i3.valid
         & (forall r: return_t do !s.return_valid[r] end)
         & (forall g: group_t do s.group[g].retained = 0 & s.group[g].fetch = NONE end)
         & (forall p: port_t do s.engine[p].stage = IDLE end)
         & (forall b: bank_t do s.bank[b].refill = NONE & s.bank[b].hold_count = 0 end);
end;

-- reclaim pick: marked, successor valid, not in the pipeline
function in_pipeline(g: group_t): boolean;
begin
  return (s.read_valid & s.read_group = g)
         | (s.gather.valid & s.gather.group = g)
         | (s.decide.valid & s.decide.group = g);
end;

function candidate(g: group_t): boolean;
begin
  return s.group[g].mark
         & (s.group[g].length >= 1 | FAULT = PICK_INVALID)
         & (FAULT = NO_EXCLUSION | !in_pipeline(g));
end;

-- Retained length as of the next cycle: this cycle's ingress write and the
-- free of the previous cycle's decision.
function length_next(g: group_t): 0..CELLS + 1;
var length: 0..CELLS + 1;
begin
  length := s.group[g].retained;
  if s.i3.valid & s.i3.group = g then
    length := length + 1;
  end;
  if s.freed_valid & s.freed_group = g then
    length := length - (s.freed_two ? 2 : 1);
  end;
  return length;
end;

-- fetch for a chain of fewer than two cells whose tip is written
function fetch_wanted(g: group_t): boolean;
var written: 0..CELLS + 1;
begin
  if FAULT = EARLY_FETCH then
    written := s.group[g].retained;
  else
    written := length_next(g);
  end;
  return s.group[g].length < 2 & s.group[g].fetch = NONE & written > s.group[g].length;
end;

-- cell held by group g, written or next to be written
function in_list(c: cell_t; g: group_t): boolean;
begin
  return (s.cell[c].owner = WRITTEN | s.cell[c].owner = NEXT) & s.cell[c].group = g;
end;

function written_count(g: group_t): length_t;
var count: length_t;
begin
  count := 0;
  for c: cell_t do
    if s.cell[c].owner = WRITTEN & s.cell[c].group = g then
      count := count + 1;
    end;
  end;
  return count;
end;

function next_count(): length_t;
var count: length_t;
begin
  count := 0;
  for c: cell_t do
    if s.cell[c].owner = NEXT then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a port still has to read the cell: its pointer or its read in flight
function unread(c: cell_t; g: group_t): boolean;
begin
  return exists p: port_t do
           member(p, g)
           & (s.pointer[p][g] = c
              | (s.engine[p].stage != IDLE & s.engine[p].group = g & s.engine[p].cell = c))
         end;
end;

-- Hand a freed cell to a return register.
procedure free_cell(var n: state_t; r: return_t; c: cell_t; g: group_t);
begin
  assert s.cell[c].owner = WRITTEN & s.cell[c].group = g "freed a cell that its group does not hold";
  assert !unread(c, g) "freed a cell that a member port still has to read";
  n.cell[c].owner := RETURNING;
  undefine n.cell[c].group;
  undefine n.cell[c].data;
  undefine n.cell[c].first;
  undefine n.cell[c].open;
  undefine n.cell[c].next;
  undefine n.cell[c].last;
  n.return_valid[r] := true;
  n.return_cell[r] := c;
end;

-- Queue a successor fetch. A bank's fetches leave in the order they were
-- queued.
procedure queue_fetch(var n: state_t; k: group_t; c: cell_t);
begin
  n.group[k].fetch := REQUESTED;
  n.group[k].fetch_cell := c;
  n.group[k].behind := exists j: group_t do
                         j != k & n.group[j].fetch = REQUESTED & bank_of(n.group[j].fetch_cell) = bank_of(c)
                       end;
end;

-- Keep the choices that the next cycle may take, as functions of the state
-- (they add no states). Once traffic stops, every choice is fixed: the source
-- finishes its packet, each idle engine reads the lowest eligible group, the
-- arbiters take the lower engine and fetch first, reclaim picks and fetches
-- for the lowest group that qualifies, and every link entry passes parity.
procedure derive_choices();
var
  can_take: boolean;
  forced: 0..ENGINE_CHOICES - 1;
  weight: 1..ENGINE_CHOICES;
  first_candidate: group_or_none_t;
  first_fetch: group_or_none_t;
  engine_ok: boolean;
  choice: group_or_none_t;
  fixed: group_or_none_t;
  can_read: array [port_t] of array [group_t] of boolean;
  egress_first: requester_t;
  egress_last: requester_t;
  fetch_first: requester_t;
  fetch_last: requester_t;
  egress: requester_t;
  fetch: requester_t;
  refill_ok: boolean;
  push_ok: boolean;
begin
  can_take := !s.i2.valid | ready_cell();
  for source: 0..SOURCE_CHOICES - 1 do
    if source = 0 then
      s.source_ok[source] := !s.closed | s.source = GROUPS | !can_take;
    elsif s.closed then
      s.source_ok[source] := source = 1 & s.source != GROUPS & can_take;
    else
      s.source_ok[source] := can_take & (s.source = GROUPS | source = 1);
    end;
  end;

  for p: port_t do
    for g: group_t do
      can_read[p][g] := s.engine[p].stage = IDLE & eligible(p, g);
    end;
  end;

  forced := 0;
  weight := 1;
  for p: port_t do
    fixed := GROUPS;
    for g: group_t do
      if fixed = GROUPS & can_read[p][g] then
        fixed := g;
      end;
    end;
    forced := forced + fixed * weight;
    if p < PORTS - 1 then
      weight := weight * (GROUPS + 1);
    end;
  end;
  for engines: 0..ENGINE_CHOICES - 1 do
    if s.closed then
      s.engines_ok[engines] := engines = forced;
    else
      engine_ok := true;
      for p: port_t do
        choice := engine_choice(engines, p);
        if choice != GROUPS & !can_read[p][choice] then
          engine_ok := false;
        end;
      end;
      s.engines_ok[engines] := engine_ok;
    end;
  end;

  -- Order 1 reverses the order among engines and among fetches, which covers
  -- every round-robin state.
  for b: bank_t do
    egress_first := NO_GRANT;
    egress_last := NO_GRANT;
    fetch_first := NO_GRANT;
    fetch_last := NO_GRANT;
    for r: requester_t do
      if r < REFILL & grantable(b, r) then
        if r < FETCH_BASE then
          if egress_first = NO_GRANT then
            egress_first := r;
          end;
          egress_last := r;
        else
          if fetch_first = NO_GRANT then
            fetch_first := r;
          end;
          fetch_last := r;
        end;
      end;
    end;
    refill_ok := grantable(b, REFILL);
    push_ok := grantable(b, PUSH);
    for order: 0..ORDER_CHOICES - 1 do
      if order = 1 then
        egress := egress_last;
        fetch := fetch_last;
      else
        egress := egress_first;
        fetch := fetch_first;
      end;
      s.winner[order][b] := NO_GRANT;
      if REVISION = REVISION_A then
        if egress != NO_GRANT then
          s.winner[order][b] := egress;
        elsif refill_ok then
          s.winner[order][b] := REFILL;
        elsif fetch != NO_GRANT then
          s.winner[order][b] := fetch;
        elsif push_ok then
          s.winner[order][b] := PUSH;
        end;
      else
        if refill_ok then
          s.winner[order][b] := REFILL;
        elsif fetch != NO_GRANT then
          s.winner[order][b] := fetch;
        elsif push_ok then
          s.winner[order][b] := PUSH;
        elsif egress != NO_GRANT then
          s.winner[order][b] := egress;
        end;
      end;
    end;
  end;
  for order: 0..ORDER_CHOICES - 1 do
    s.order_ok[order] := order = 0
                         | (!s.closed
                            & forall lower: 0..ORDER_CHOICES - 1 do
                                lower >= order
                                | exists b: bank_t do s.winner[order][b] != s.winner[lower][b] end
                              end);
  end;

  -- Reclaim picks whenever it has a candidate, and requests a fetch whenever
  -- a group wants one. Either group may win, which covers every round-robin
  -- state.
  first_candidate := GROUPS;
  first_fetch := GROUPS;
  for g: group_t do
    if first_candidate = GROUPS & candidate(g) then
      first_candidate := g;
    end;
    if first_fetch = GROUPS & fetch_wanted(g) then
      first_fetch := g;
    end;
  end;
  for pick: group_or_none_t do
    if s.closed then
      s.pick_ok[pick] := pick = first_candidate;
      s.fetch_ok[pick] := pick = first_fetch;
    elsif pick = GROUPS then
      s.pick_ok[pick] := first_candidate = GROUPS;
      s.fetch_ok[pick] := first_fetch = GROUPS;
    else
      s.pick_ok[pick] := candidate(pick);
      s.fetch_ok[pick] := fetch_wanted(pick);
    end;
  end;

  -- A failed parity matters only to a read that is granted in this cycle.
  s.parity_ok[0] := true;
  s.parity_ok[1] := !s.closed & exists p: port_t do s.engine[p].stage = E1 end;
end;

startstate "groups enabled"
begin
  -- take each group's next cell from its own bank's counter
  for c: cell_t do
    s.cell[c].owner := FRESH;
    undefine s.cell[c].group;
    undefine s.cell[c].data;
    undefine s.cell[c].first;
    undefine s.cell[c].open;
    undefine s.cell[c].next;
    undefine s.cell[c].last;
  end;
  for b: bank_t do
    s.bank[b].queue_valid := false;
    undefine s.bank[b].queue;
    s.bank[b].hold_count := 0;
    undefine s.bank[b].hold;
    s.bank[b].fresh := 0;
    s.bank[b].free_head := CELLS;
    s.bank[b].refill := NONE;
    undefine s.bank[b].refill_next;
  end;
  for g: group_t do
    alias first_cell: g * INDEXES do
      s.cell[first_cell].owner := NEXT;
      s.cell[first_cell].group := g;
      s.bank[g].fresh := 1;
      s.group[g].tail := first_cell;
      s.group[g].committed := first_cell;
      s.group[g].head := first_cell;
    end;
    s.group[g].retained := 0;
    s.group[g].length := 0;
    undefine s.group[g].chain;
    s.group[g].mark := false;
    s.group[g].fetch := NONE;
    undefine s.group[g].fetch_cell;
    undefine s.group[g].fetch_next;
    s.group[g].stale := false;
    s.group[g].behind := false;
    s.group[g].written_seq := false;
  end;
  for p: port_t do
    for g: group_t do
      if member(p, g) then
        s.pointer[p][g] := s.group[g].tail;
        s.read_seq[p][g] := false;
      else
        undefine s.pointer[p][g];
        undefine s.read_seq[p][g];
      end;
    end;
    undefine s.engine[p];
    s.engine[p].stage := IDLE;
    s.engine[p].packet := GROUPS;
  end;
  s.rotation := 0;
  s.source := GROUPS;
  s.closed := false;
  undefine s.i2;
  s.i2.valid := false;
  undefine s.i3;
  s.i3.valid := false;
  for r: return_t do
    s.return_valid[r] := false;
    undefine s.return_cell[r];
  end;
  for p: port_t do
    s.move_valid[p] := false;
    undefine s.move_group[p];
  end;
  s.read_valid := false;
  undefine s.read_group;
  undefine s.gather;
  s.gather.valid := false;
  undefine s.decide;
  s.decide.valid := false;
  s.freed_valid := false;
  undefine s.freed_group;
  undefine s.freed_two;
  derive_choices();
end;

-- stop offering packets; a packet in progress completes
rule "close"
  !s.closed
==>
begin
  s.closed := true;
  derive_choices();
end;

-- A drained buffer takes traffic again, so that a drained state is not taken
-- for a deadlock.
rule "reopen"
  s.closed & drained()
==>
begin
  s.closed := false;
  derive_choices();
end;

-- one clock cycle
ruleset source: 0..SOURCE_CHOICES - 1; engines: 0..ENGINE_CHOICES - 1;
        order: 0..ORDER_CHOICES - 1; pick: group_or_none_t;
        fetch: group_or_none_t; parity: 0..PARITY_CHOICES - 1 do
rule "cycle"
  s.order_ok[order] & s.pick_ok[pick] & s.fetch_ok[fetch] & s.parity_ok[parity]
  & s.source_ok[source] & s.engines_ok[engines]
==>
var
  n: state_t;
  grant: array [bank_t] of requester_t;
  moved: array [group_t] of boolean;
  unmark: array [group_t] of boolean;
  increment: array [group_t] of 0..1;
  learn: array [group_t] of boolean;
  learn_cell: array [group_t] of link_t;
  arrivals: 0..RETURNS;
  open: boolean;
  freed: boolean;
  double: boolean;
  unmarked: boolean;
  head_hit: boolean;
  successor_hit: boolean;
  second_hit: boolean;
  take: boolean;
  advanced: boolean;
  g: group_t;
  c: cell_t;
  taken: bank_t;
  drop: 0..2;
begin
  n := s;
  for k: bank_t do
    grant[k] := s.winner[order][k];
  end;

  -- moves registered by the engines in the previous cycle
  for k: group_t do
    moved[k] := exists p: port_t do s.move_valid[p] & s.move_group[p] = k end;
    unmark[k] := false;
    increment[k] := 0;
    learn[k] := false;
    undefine learn_cell[k];
  end;
  freed := false;
  double := false;

  -- held link reads
  for k: group_t do
    if s.group[k].fetch = REQUESTED & writes_word(s.group[k].fetch_cell) & FAULT != NO_HOLD_BACK then
      cover "fetch held back by an ingress write to its word" true;
    end;
  end;

  -- reclaim: learn the tip's entry from an egress read, registered at the
  -- bank, if it passed parity
  for k: group_t do
    if s.group[k].length < LEVELS then
      for p: port_t do
        if s.engine[p].stage = E2 & s.engine[p].cell = tip(s, k) then
          if s.engine[p].good | FAULT = PARITY_LEARNED then
            assert s.engine[p].good "chain learned a link entry that failed parity";
            cover "chain learned from an egress read" true;
            learn[k] := true;
            learn_cell[k] := s.engine[p].next;
          else
            cover "entry that failed parity not learned" true;
          end;
        end;
      end;
    end;
  end;

  -- reclaim: fetch responses, dropped when stale
  for k: group_t do
    if s.group[k].fetch = RESPONDING then
      take := (!s.group[k].stale | FAULT = STALE_TAKEN) & s.group[k].length < LEVELS;
      if take then
        assert s.group[k].fetch_cell = tip(s, k) "fetch entry taken after its tip moved";
        if !learn[k] then
          cover "chain learned from a fetch" true;
          learn[k] := true;
          learn_cell[k] := s.group[k].fetch_next;
        end;
      else
        cover "stale fetch dropped, revision A order" true;
      end;
    end;
  end;

  -- egress: link entry back, pointer moves (E2)
  for p: port_t do
    if s.engine[p].stage = E2 then
      g := s.engine[p].group;
      c := s.engine[p].cell;
      assert s.cell[c].owner = WRITTEN & s.cell[c].group = g "cell freed before its reader moved on";
      assert s.engine[p].next != CELLS "egress followed the end of a list";
      n.pointer[p][g] := s.engine[p].next;
      n.read_seq[p][g] := !s.read_seq[p][g];
      n.move_valid[p] := true;
      n.move_group[p] := g;
      if s.engine[p].last then
        n.engine[p].packet := GROUPS;
      end;
      n.engine[p].stage := IDLE;
      undefine n.engine[p].group;
      undefine n.engine[p].cell;
      undefine n.engine[p].first;
      undefine n.engine[p].next;
      undefine n.engine[p].last;
      undefine n.engine[p].good;
    else
      n.move_valid[p] := false;
      undefine n.move_group[p];
    end;
  end;

  -- egress: read granted at the bank (E1)
  for p: port_t do
    if s.engine[p].stage = E1 & grant[bank_of(s.engine[p].cell)] = p then
      g := s.engine[p].group;
      c := s.engine[p].cell;
      assert s.cell[c].owner = WRITTEN & s.cell[c].group = g "egress read of a cell that its group does not hold";
      assert !s.cell[c].open "egress read of an incomplete packet";
      assert s.cell[c].data = s.read_seq[p][g] "egress read out of order";
      assert s.cell[c].first = s.engine[p].first "packet framing broken at the port";
      n.engine[p].stage := E2;
      n.engine[p].next := s.cell[c].next;
      n.engine[p].last := s.cell[c].last;
    end;
  end;

  -- egress: request register (E0)
  for p: port_t do
    if engine_choice(engines, p) != GROUPS then
      g := engine_choice(engines, p);
      n.engine[p].stage := E1;
      n.engine[p].group := g;
      n.engine[p].cell := s.pointer[p][g];
      n.engine[p].first := s.engine[p].packet = GROUPS;
      n.engine[p].packet := g;
    end;
  end;

  -- reclaim: fetches, the entry back at the end of the second cycle after the grant
  for k: group_t do
    if s.group[k].fetch = RESPONDING then
      n.group[k].fetch := NONE;
      n.group[k].stale := false;
      undefine n.group[k].fetch_cell;
      undefine n.group[k].fetch_next;
    elsif s.group[k].fetch = RETURNING_DATA then
      n.group[k].fetch := RESPONDING;
    elsif s.group[k].fetch = REQUESTED & grant[bank_of(s.group[k].fetch_cell)] = FETCH_BASE + k then
      c := s.group[k].fetch_cell;
      assert s.cell[c].owner = WRITTEN & s.cell[c].group = k "fetch of a tip that is not written";
      assert !writes_word(c) "link read of the word written in the same cycle";
      n.group[k].fetch := RETURNING_DATA;
      n.group[k].fetch_next := s.cell[c].next;
      for j: group_t do
        if n.group[j].fetch = REQUESTED & bank_of(n.group[j].fetch_cell) = bank_of(c) then
          n.group[j].behind := false;
        end;
      end;
    end;
  end;

  -- allocator: held cells, pushes and refills
  for k: bank_t do
    if hold_to_queue(k) | (push_wanted(k) & grant[k] = PUSH) then
      c := s.bank[k].hold[0];
      if hold_to_queue(k) then
        n.bank[k].queue_valid := true;
        n.bank[k].queue := c;
        n.cell[c].owner := QUEUED;
      else
        cover "freed cell pushed on its free list" true;
        n.cell[c].owner := LISTED;
        n.cell[c].next := s.bank[k].free_head;
        n.bank[k].free_head := c;
      end;
      n.bank[k].hold_count := s.bank[k].hold_count - 1;
      if s.bank[k].hold_count = 2 then
        n.bank[k].hold[0] := s.bank[k].hold[1];
      else
        undefine n.bank[k].hold[0];
      end;
      undefine n.bank[k].hold[1];
    end;

    -- returned cells of this cycle join the hold
    arrivals := 0;
    for r: return_t do
      if s.return_valid[r] & bank_of(s.return_cell[r]) = k then
        assert arrivals = 0 "two cells returned to one bank in one cycle";
        assert n.bank[k].hold_count < HOLD_PLACES "returned cell found its bank's hold full";
        arrivals := arrivals + 1;
        n.bank[k].hold[n.bank[k].hold_count] := s.return_cell[r];
        n.bank[k].hold_count := n.bank[k].hold_count + 1;
      end;
    end;

    if s.bank[k].refill = RETURNING_DATA then
      c := s.bank[k].free_head;
      assert s.cell[c].owner = LISTED "refill of a cell that is not on the free list";
      assert !s.bank[k].queue_valid "refill into a full queue";
      n.bank[k].queue_valid := true;
      n.bank[k].queue := c;
      n.bank[k].free_head := s.bank[k].refill_next;
      n.bank[k].refill := NONE;
      undefine n.bank[k].refill_next;
      n.cell[c].owner := QUEUED;
      undefine n.cell[c].next;
    elsif s.bank[k].refill = REQUESTED then
      if grant[k] = REFILL then
        cover "ready queue refilled from the free list" true;
        assert !writes_word(s.bank[k].free_head) "link read of the word written in the same cycle";
        n.bank[k].refill := RETURNING_DATA;
        n.bank[k].refill_next := s.cell[s.bank[k].free_head].next;
      end;
    elsif !s.bank[k].queue_valid & s.bank[k].hold_count = 0 then
      if s.bank[k].fresh < INDEXES then
        c := k * INDEXES + s.bank[k].fresh;
        assert s.cell[c].owner = FRESH "counter handed out a used cell";
        n.cell[c].owner := QUEUED;
        n.bank[k].queue_valid := true;
        n.bank[k].queue := c;
        n.bank[k].fresh := s.bank[k].fresh + 1;
      elsif s.bank[k].free_head != CELLS then
        n.bank[k].refill := REQUESTED;
      end;
    end;
  end;
  for r: return_t do
    n.return_valid[r] := false;
    undefine n.return_cell[r];
  end;

  -- reclaim: decide stage
  if s.decide.valid then
    g := s.decide.group;
    unmarked := false;
    assert !isundefined(s.decide.head) "decision on a head read in the cycle it was written";
    open := bank_open(bank_of(s.decide.head));
    if open then
      head_hit := exists p: port_t do member(p, g) & s.decide.pointer[p] = s.decide.head end;
      freed := !head_hit;
      if freed then
        assert s.decide.successor_valid "a free without a valid successor";
        successor_hit := exists p: port_t do member(p, g) & s.decide.pointer[p] = s.decide.successor end;
        if s.decide.second_valid then
          double := (!successor_hit | FAULT = DOUBLE_UNREAD)
                    & ((bank_of(s.decide.successor) != bank_of(s.decide.head)
                        & bank_open(bank_of(s.decide.successor)))
                       | FAULT = DOUBLE_ONE_BANK);
        end;
        if double then
          second_hit := exists p: port_t do member(p, g) & s.decide.pointer[p] = s.decide.second end;
          unmarked := second_hit;
        else
          unmarked := successor_hit;
        end;
        if !unmarked then
          cover "free keeps the mark while every member is past the new head" true;
        end;
        unmarked := unmarked | FAULT = FREE_CLEARS;
      else
        unmarked := true;
      end;
    end;
    if unmarked & s.decide.moved & FAULT != MARK_CLEARED then
      cover "decision keeps a mark moved after its read" true;
      unmarked := false;
    end;
    unmark[g] := unmarked;

    if freed then
      assert s.group[g].retained >= (double ? 2 : 1) "freed more cells than its group retains";
      assert s.decide.head = s.group[g].head "decision on a stale head";
      assert s.decide.successor = s.group[g].chain[1] "decision on a stale successor";
      cover "cell freed" true;
      free_cell(n, 0, s.decide.head, g);
      if double then
        cover "head and successor freed together" true;
        free_cell(n, 1, s.decide.successor, g);
        n.group[g].head := s.decide.second;
      else
        n.group[g].head := s.decide.successor;
      end;

      -- take the freed cells off the chain; the tip stays where it is
      drop := double ? 2 : 1;
      if FAULT != VALID_KEPT then
        n.group[g].length := s.group[g].length - drop;
        if FAULT != FREE_MOVES_TIP then
          for level: level_t do
            if level + drop <= s.group[g].length then
              n.group[g].chain[level] := s.group[g].chain[level + drop];
            else
              undefine n.group[g].chain[level];
            end;
          end;
        else
          for level: level_t do
            if level > n.group[g].length then
              undefine n.group[g].chain[level];
            end;
          end;
        end;
      end;
      assert tip(n, g) = tip(s, g) "a free moved the tip";
      if s.group[g].fetch != NONE then
        cover "free while its group's fetch is in flight" true;
      end;
      if fetch = g then
        cover "fetch requested in the cycle of its group's free" true;
      end;
    end;
  end;

  -- reclaim: learned entries join the chain after the free
  for k: group_t do
    if learn[k] then
      assert n.group[k].length < LEVELS "chain overflow";
      n.group[k].length := n.group[k].length + 1;
      n.group[k].chain[n.group[k].length] := learn_cell[k];
      if n.group[k].length = 2 then
        cover "chain holds two cells" true;
      end;
    end;

    -- a fetch in flight goes stale when the tip moves
    if n.group[k].fetch != NONE & learn[k] then
      n.group[k].stale := true;
    end;
  end;

  -- A failed parity is kept only for a read of the cell that is the tip in
  -- its E2 cycle, the only read whose entry reclaim could take.
  for p: port_t do
    if s.engine[p].stage = E1 & grant[bank_of(s.engine[p].cell)] = p then
      n.engine[p].good := parity = 0 | s.engine[p].cell != tip(n, s.engine[p].group);
    end;
  end;

  -- ingress: cell and link write (I3)
  if s.i3.valid then
    g := s.i3.group;
    c := s.i3.cell;
    assert s.cell[c].owner = NEXT & s.cell[c].group = g "ingress wrote a cell that is not its group's next cell";
    n.cell[c].owner := WRITTEN;
    n.cell[c].data := s.group[g].written_seq;
    n.cell[c].first := s.i3.first;
    n.cell[c].open := !s.i3.last;
    n.cell[c].next := s.i3.next;
    n.cell[c].last := s.i3.last;
    n.group[g].written_seq := !s.group[g].written_seq;
    increment[g] := 1;
    if s.i3.last then
      n.group[g].committed := s.i3.next;
      for k: cell_t do
        if n.cell[k].owner = WRITTEN & n.cell[k].group = g then
          n.cell[k].open := false;
        end;
      end;
    end;
    if FAULT = LATE_TAIL then
      n.group[g].tail := s.i3.next;
    end;
  end;

  -- ingress: tail and successor (I2)
  advanced := false;
  if s.i2.valid & ready_cell() then
    g := s.i2.group;
    taken := s.rotation;
    if !s.bank[taken].queue_valid then
      for k: bank_t do
        if s.bank[k].queue_valid then
          taken := k;
        end;
      end;
    end;
    c := s.bank[taken].queue;
    assert s.cell[c].owner = QUEUED "allocator handed out a cell that is not free";
    n.cell[c].owner := NEXT;
    n.cell[c].group := g;
    n.bank[taken].queue_valid := false;
    undefine n.bank[taken].queue;
    n.rotation := (taken + 1) % BANKS;
    n.i3.valid := true;
    n.i3.group := g;
    n.i3.first := s.i2.first;
    n.i3.last := s.i2.last;
    n.i3.cell := s.group[g].tail;
    n.i3.next := c;
    if FAULT != LATE_TAIL then
      n.group[g].tail := c;
    end;
    advanced := true;
  else
    undefine n.i3;
    n.i3.valid := false;
  end;

  -- ingress: source into I2
  if advanced | !s.i2.valid then
    undefine n.i2;
    n.i2.valid := false;
  end;
  if source != 0 then
    n.i2.valid := true;
    n.i2.first := s.source = GROUPS;
    if s.source != GROUPS then
      n.i2.group := s.source;
      n.i2.last := true;
      n.source := GROUPS;
    else
      n.i2.group := (source - 1) / 2;
      n.i2.last := (source - 1) % 2 = 0;
      if !n.i2.last then
        n.source := n.i2.group;
      end;
    end;
  end;

  -- retained lengths: a written cell at I3, freed cells one cycle after their decision
  for k: group_t do
    n.group[k].retained := length_next(k);
  end;
  n.freed_valid := freed;
  if freed then
    n.freed_group := s.decide.group;
    n.freed_two := double;
  else
    undefine n.freed_group;
    undefine n.freed_two;
  end;

  -- marks: a move wins over a clear in the same cycle
  for k: group_t do
    if FAULT = MARK_CLEARED then
      n.group[k].mark := (s.group[k].mark | moved[k]) & !unmark[k];
    else
      n.group[k].mark := moved[k] | (s.group[k].mark & !unmark[k]);
    end;
  end;

  -- reclaim: gather stage, with the successor and the second from the chain
  if s.gather.valid then
    g := s.gather.group;
    n.decide := s.gather;
    n.decide.moved := moved[g];
    n.decide.successor_valid := s.group[g].length >= 1;
    n.decide.second_valid := s.group[g].length >= 2;
    if s.group[g].length >= 1 then
      n.decide.successor := s.group[g].chain[1];
    else
      undefine n.decide.successor;
    end;
    if s.group[g].length >= 2 then
      n.decide.second := s.group[g].chain[2];
    else
      undefine n.decide.second;
    end;
  else
    undefine n.decide;
    n.decide.valid := false;
  end;

  -- reclaim: read stage, heads memory and the engines' pointers
  if s.read_valid then
    g := s.read_group;
    undefine n.gather;
    n.gather.valid := true;
    n.gather.group := g;
    if freed & s.decide.group = g then
      undefine n.gather.head;
    else
      n.gather.head := s.group[g].head;
    end;
    for p: port_t do
      if member(p, g) then
        n.gather.pointer[p] := s.pointer[p][g];
      end;
    end;
  else
    undefine n.gather;
    n.gather.valid := false;
  end;

  -- reclaim: pick
  if pick != GROUPS then
    n.read_valid := true;
    n.read_group := pick;
  else
    n.read_valid := false;
    undefine n.read_group;
  end;

  -- reclaim: fetch request for the tip of this cycle, stale at once if the
  -- tip moves in this cycle
  if fetch != GROUPS then
    queue_fetch(n, fetch, tip(s, fetch));
    n.group[fetch].stale := learn[fetch];
    undefine n.group[fetch].fetch_next;
  end;

  -- reset the sequence tags of a group that holds nothing
  for k: group_t do
    if n.group[k].retained = 0 & !(n.i2.valid & n.i2.group = k) & !(n.i3.valid & n.i3.group = k) then
      for p: port_t do
        if member(p, k) then
          assert n.read_seq[p][k] = n.group[k].written_seq "a port missed a cell of its group";
          n.read_seq[p][k] := false;
        end;
      end;
      n.group[k].written_seq := false;
    end;
  end;

  s := n;
  derive_choices();
end;
end;

-- ownership
invariant "every head and pointer is in its group's list"
  forall g: group_t do
    in_list(s.group[g].head, g)
    & forall p: port_t do !member(p, g) | in_list(s.pointer[p][g], g) end
  end;

invariant "each chain cell is its predecessor's link"
  forall g: group_t do
    forall level: level_t do
      level > s.group[g].length
      | (s.cell[predecessor(g, level)].owner = WRITTEN
         & s.cell[predecessor(g, level)].group = g
         & s.cell[predecessor(g, level)].next = s.group[g].chain[level])
    end
  end;

invariant "retained length counts written cells"
  forall g: group_t do
    s.group[g].retained
      = written_count(g) + (s.freed_valid & s.freed_group = g ? (s.freed_two ? 2 : 1) : 0)
  end;

invariant "each group holds one next cell"
  next_count() = GROUPS + (s.i3.valid ? 1 : 0)
  & forall g: group_t do
      s.cell[s.group[g].tail].owner = NEXT & s.cell[s.group[g].tail].group = g
    end;

invariant "free cells are in the allocator"
  forall c: cell_t do
    (s.cell[c].owner = QUEUED
       -> s.bank[bank_of(c)].queue_valid & s.bank[bank_of(c)].queue = c)
    & (s.cell[c].owner = LISTED -> s.bank[bank_of(c)].free_head = c)
    & (s.cell[c].owner = RETURNING
       -> (exists r: return_t do s.return_valid[r] & s.return_cell[r] = c end)
          | (exists place: place_t do
               place < s.bank[bank_of(c)].hold_count & s.bank[bank_of(c)].hold[place] = c
             end))
    & (s.cell[c].owner = FRESH -> c % INDEXES >= s.bank[bank_of(c)].fresh)
  end;
