-- Ingress, egress and reclaim pipelines

const
  BANKS: 2;
  INDEXES: 2;
  CELLS: 4;
  PORTS: 2;
  GROUPS: 2;
  ENTRIES_PER_WORD: 2;

  -- design as specified, or a variant before one of its fixes
  NO_FAULT: 0;
  EARLY_FETCH: 1;
  VALID_KEPT: 2;
  LATE_TAIL: 3;
  MARK_CLEARED: 4;
  LOST_MARK: 5;
  NO_PENDING: 6;
  NO_HOLD_BACK: 7;
  NO_EXCLUSION: 8;
  NO_SAME_CYCLE: 9;
  FREE_CLEARS: 10;
  FAULT: NO_FAULT;

  -- bank requesters besides the ingress write: engines, then fetches, refill,
  -- push, and an engine of another port
  FETCH_BASE: PORTS;
  REFILL: PORTS + GROUPS;
  PUSH: PORTS + GROUPS + 1;
  OUTSIDE: PORTS + GROUPS + 2;
  NO_GRANT: PORTS + GROUPS + 3;

  -- choices of one cycle (two ports, two banks)
  SOURCE_CHOICES: 1 + 2 * GROUPS;
  ENGINE_CHOICES: (GROUPS + 1) * (GROUPS + 1);
  ORDER_CHOICES: 8;

type
  cell_t: 0..CELLS - 1;
  link_t: 0..CELLS;
  bank_t: 0..BANKS - 1;
  port_t: 0..PORTS - 1;
  group_t: 0..GROUPS - 1;
  group_or_none_t: 0..GROUPS;
  length_t: 0..CELLS;
  requester_t: 0..NO_GRANT;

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

  group_record: record
    tail: cell_t;
    committed: cell_t;
    retained: length_t;
    head: cell_t;
    successor: cell_t;
    valid: boolean;
    pending: boolean;
    mark: boolean;
    fetch: read_t;
    fetch_cell: cell_t;
    fetch_next: link_t;
    behind: boolean;
    first_request: boolean;
    written_seq: boolean;
  end;

  engine_record: record
    stage: stage_t;
    group: group_t;
    cell: cell_t;
    first: boolean;
    next: link_t;
    last: boolean;
    packet: group_or_none_t;
  end;

  bank_record: record
    queue_valid: boolean;
    queue: cell_t;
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
    empty: boolean;
  end;

  -- gather and decide registers of reclaim
  stage_record: record
    valid: boolean;
    group: group_t;
    head: cell_t;
    successor: cell_t;
    successor_valid: boolean;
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
    return_valid: boolean;
    return_cell: cell_t;
    move_valid: array [port_t] of boolean;
    move_group: array [port_t] of group_t;
    read_valid: boolean;
    read_group: group_t;
    gather: stage_record;
    decide: stage_record;
    freed_valid: boolean;
    freed_group: group_t;
    source_ok: array [0..SOURCE_CHOICES - 1] of boolean;
    engines_ok: array [0..ENGINE_CHOICES - 1] of boolean;
    order_ok: array [0..ORDER_CHOICES - 1] of boolean;
    pick_ok: array [group_or_none_t] of boolean;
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

function return_to_queue(b: bank_t): boolean;
begin
  return s.return_valid & bank_of(s.return_cell) = b
         & !s.bank[b].queue_valid & s.bank[b].refill = NONE;
end;

-- A return waits while a refill is in flight, so that one list operation runs
-- at a time.
function push_wanted(b: bank_t): boolean;
begin
  return s.return_valid & bank_of(s.return_cell) = b
         & s.bank[b].queue_valid & s.bank[b].refill = NONE;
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
  return s.closed & s.source = GROUPS & !s.i2.valid & !s.i3.valid & !s.return_valid
         & (forall g: group_t do s.group[g].retained = 0 & s.group[g].fetch = NONE end)
         & (forall p: port_t do s.engine[p].stage = IDLE end)
         & (forall b: bank_t do s.bank[b].refill = NONE end);
end;

-- reclaim pick: marked, successor valid or on its way, not in the pipeline
function in_pipeline(g: group_t): boolean;
begin
  return (s.read_valid & s.read_group = g)
         | (s.gather.valid & s.gather.group = g)
         | (s.decide.valid & s.decide.group = g);
end;

function candidate(g: group_t): boolean;
begin
  return s.group[g].mark
         & (s.group[g].valid | s.group[g].fetch != NONE)
         & (FAULT = NO_EXCLUSION | !in_pipeline(g));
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

-- Queue a successor fetch. A bank's fetches leave in the order they were
-- queued, and a decision queues ahead of an ingress write in the same cycle.
procedure queue_fetch(var n: state_t; k: group_t; c: cell_t);
begin
  n.group[k].fetch := REQUESTED;
  n.group[k].fetch_cell := c;
  n.group[k].first_request := true;
  n.group[k].behind := exists j: group_t do
                         j != k & n.group[j].fetch = REQUESTED & bank_of(n.group[j].fetch_cell) = bank_of(c)
                       end;
end;

-- Keep the choices that the next cycle may take, as functions of the state
-- (they add no states). Once traffic stops, every choice is fixed: the source
-- finishes its packet, each idle engine reads the lowest eligible group, the
-- arbiters use the revision A order and reclaim picks the lowest candidate.
procedure derive_choices();
var
  can_take: boolean;
  forced: 0..ENGINE_CHOICES - 1;
  weight: 1..ENGINE_CHOICES;
  first_candidate: group_or_none_t;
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

  -- Order bit 0 selects the revision B order (reclaim reads and returns ahead
  -- of egress reads and refills). Bit 1 reverses the order among engines and
  -- among fetches, which covers every round-robin state. Bit 2 adds a read by
  -- an engine of one of the six ports that the model leaves out, granted in
  -- the revision A order ahead of a fetch in the first cycle that the fetch
  -- requests its bank. A fetch can then return one cycle late, as it can in
  -- the full slice, where it may wait longer.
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
      if order % 4 >= 2 then
        egress := egress_last;
        fetch := fetch_last;
      else
        egress := egress_first;
        fetch := fetch_first;
      end;
      s.winner[order][b] := NO_GRANT;
      if order % 2 = 0 then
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
        if fetch != NO_GRANT then
          s.winner[order][b] := fetch;
        elsif push_ok then
          s.winner[order][b] := PUSH;
        elsif egress != NO_GRANT then
          s.winner[order][b] := egress;
        elsif refill_ok then
          s.winner[order][b] := REFILL;
        end;
      end;
      if order >= 4 & order % 2 = 0 & !writes_bank(b)
         & s.winner[order][b] >= FETCH_BASE & s.winner[order][b] < REFILL then
        if s.group[s.winner[order][b] - FETCH_BASE].first_request then
          s.winner[order][b] := OUTSIDE;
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

  -- Reclaim picks whenever it has a candidate. Either candidate may win, which
  -- covers every round-robin state.
  first_candidate := GROUPS;
  for g: group_t do
    if first_candidate = GROUPS & candidate(g) then
      first_candidate := g;
    end;
  end;
  for pick: group_or_none_t do
    if s.closed then
      s.pick_ok[pick] := pick = first_candidate;
    elsif pick = GROUPS then
      s.pick_ok[pick] := first_candidate = GROUPS;
    else
      s.pick_ok[pick] := candidate(pick);
    end;
  end;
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
    undefine s.group[g].successor;
    s.group[g].valid := false;
    s.group[g].pending := FAULT != EARLY_FETCH & FAULT != NO_PENDING;
    s.group[g].mark := false;
    s.group[g].fetch := NONE;
    undefine s.group[g].fetch_cell;
    undefine s.group[g].fetch_next;
    s.group[g].behind := false;
    s.group[g].first_request := FAULT = EARLY_FETCH;
    s.group[g].written_seq := false;
    if FAULT = EARLY_FETCH then
      s.group[g].fetch := REQUESTED;
      s.group[g].fetch_cell := s.group[g].head;
    end;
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
    s.engine[p].stage := IDLE;
    undefine s.engine[p].group;
    undefine s.engine[p].cell;
    undefine s.engine[p].first;
    undefine s.engine[p].next;
    undefine s.engine[p].last;
    s.engine[p].packet := GROUPS;
  end;
  s.rotation := 0;
  s.source := GROUPS;
  s.closed := false;
  undefine s.i2;
  s.i2.valid := false;
  undefine s.i3;
  s.i3.valid := false;
  s.return_valid := false;
  undefine s.return_cell;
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
        order: 0..ORDER_CHOICES - 1; pick: group_or_none_t do
rule "cycle"
  s.order_ok[order] & s.pick_ok[pick] & s.source_ok[source] & s.engines_ok[engines]
==>
var
  n: state_t;
  grant: array [bank_t] of requester_t;
  moved: array [group_t] of boolean;
  unmark: array [group_t] of boolean;
  pending_set: array [group_t] of boolean;
  increment: array [group_t] of 0..1;
  return_leaves: boolean;
  freed: boolean;
  unmarked: boolean;
  head_hit: boolean;
  successor_hit: boolean;
  advanced: boolean;
  trigger: boolean;
  g: group_t;
  c: cell_t;
  taken: bank_t;
begin
  n := s;
  for k: bank_t do
    grant[k] := s.winner[order][k];
  end;

  -- moves registered by the engines in the previous cycle
  for k: group_t do
    moved[k] := exists p: port_t do s.move_valid[p] & s.move_group[p] = k end;
    unmark[k] := false;
    pending_set[k] := false;
    increment[k] := 0;
  end;
  freed := false;

  -- held link reads
  for k: group_t do
    if s.group[k].fetch = REQUESTED & writes_word(s.group[k].fetch_cell) & FAULT != NO_HOLD_BACK then
      cover "fetch held back by an ingress write to its word" true;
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

  -- reclaim: successor fetch, written at the end of the second cycle after its grant
  for k: group_t do
    n.group[k].first_request := false;
    if s.group[k].fetch = RESPONDING then
      assert s.group[k].fetch_cell = s.group[k].head "successor fetched for a cell that is not the head";
      assert !isundefined(s.group[k].fetch_next) "successor read from a word written in the same cycle";
      assert s.group[k].fetch_next != CELLS "successor fetched from a free-list entry";
      n.group[k].successor := s.group[k].fetch_next;
      n.group[k].valid := true;
      n.group[k].fetch := NONE;
      undefine n.group[k].fetch_cell;
      undefine n.group[k].fetch_next;
    elsif s.group[k].fetch = RETURNING_DATA then
      n.group[k].fetch := RESPONDING;
    elsif s.group[k].fetch = REQUESTED & grant[bank_of(s.group[k].fetch_cell)] = FETCH_BASE + k then
      c := s.group[k].fetch_cell;
      assert s.cell[c].owner = WRITTEN & s.cell[c].group = k "successor fetched before the head cell was written";
      n.group[k].fetch := RETURNING_DATA;
      for j: group_t do
        if n.group[j].fetch = REQUESTED & bank_of(n.group[j].fetch_cell) = bank_of(c) then
          n.group[j].behind := false;
        end;
      end;
      if writes_word(c) then
        undefine n.group[k].fetch_next;
      else
        n.group[k].fetch_next := s.cell[c].next;
      end;
    end;
  end;

  -- allocator: returns, pushes and refills
  return_leaves := false;
  for k: bank_t do
    if return_to_queue(k) then
      c := s.return_cell;
      n.bank[k].queue_valid := true;
      n.bank[k].queue := c;
      n.cell[c].owner := QUEUED;
      return_leaves := true;
    elsif push_wanted(k) & grant[k] = PUSH then
      c := s.return_cell;
      cover "freed cell pushed on its free list" true;
      n.cell[c].owner := LISTED;
      n.cell[c].next := s.bank[k].free_head;
      n.bank[k].free_head := c;
      return_leaves := true;
    end;

    if s.bank[k].refill = RETURNING_DATA then
      c := s.bank[k].free_head;
      assert s.cell[c].owner = LISTED "refill of a cell that is not on the free list";
      assert !s.bank[k].queue_valid "refill into a full queue";
      assert !isundefined(s.bank[k].refill_next) "free list read from a word written in the same cycle";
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
        n.bank[k].refill := RETURNING_DATA;
        if writes_word(s.bank[k].free_head) then
          undefine n.bank[k].refill_next;
        else
          n.bank[k].refill_next := s.cell[s.bank[k].free_head].next;
        end;
      end;
    elsif !s.bank[k].queue_valid & !return_to_queue(k) then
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

  -- reclaim: decide stage
  if s.decide.valid then
    g := s.decide.group;
    unmarked := false;
    if s.decide.successor_valid & (!s.return_valid | return_leaves) then
      assert !isundefined(s.decide.head) "decision on a head read in the cycle it was written";
      head_hit := exists p: port_t do member(p, g) & s.decide.pointer[p] = s.decide.head end;
      successor_hit := exists p: port_t do member(p, g) & s.decide.pointer[p] = s.decide.successor end;
      freed := !head_hit;
      unmarked := head_hit | successor_hit | (FAULT = FREE_CLEARS);
      if freed & !successor_hit then
        cover "free keeps the mark while every member is past the new head" true;
      end;
    elsif s.decide.successor_valid then
      -- held back by the return path: the mark stays
      unmarked := false;
    else
      if s.group[g].fetch != NONE then
        cover "decision while the successor is fetched keeps the mark" true;
      end;
      unmarked := (FAULT = LOST_MARK);
    end;
    if unmarked & s.decide.moved & FAULT != MARK_CLEARED then
      cover "decision keeps a mark moved after its read" true;
      unmarked := false;
    end;
    unmark[g] := unmarked;

    if freed then
      assert s.group[g].retained >= 1 "freed from a group that retains nothing";
      assert s.decide.head = s.group[g].head "decision on a stale head";
      assert s.cell[s.decide.head].owner = WRITTEN & s.cell[s.decide.head].group = g "freed a cell that its group does not hold";
      cover "cell freed" true;
      c := s.decide.head;
      n.cell[c].owner := RETURNING;
      undefine n.cell[c].group;
      undefine n.cell[c].data;
      undefine n.cell[c].first;
      undefine n.cell[c].open;
      undefine n.cell[c].next;
      undefine n.cell[c].last;
      n.return_valid := true;
      n.return_cell := c;
      n.group[g].head := s.decide.successor;
      if FAULT != VALID_KEPT then
        n.group[g].valid := false;
        undefine n.group[g].successor;
      end;

      -- fetch the new head's successor now if it is written, else at its write
      if s.group[g].retained >= 2 | FAULT = EARLY_FETCH then
        assert s.group[g].fetch = NONE "second successor fetch for one group";
        queue_fetch(n, g, s.decide.successor);
      else
        pending_set[g] := true;
      end;
    end;
  end;
  if !freed then
    n.return_valid := s.return_valid & !return_leaves;
    if !n.return_valid then
      undefine n.return_cell;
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

    -- fetch the head's successor once the head is written
    if FAULT = EARLY_FETCH then
      trigger := false;
    elsif FAULT = NO_PENDING then
      trigger := s.i3.empty;
    elsif FAULT = NO_SAME_CYCLE then
      trigger := s.group[g].pending;
    else
      trigger := s.group[g].pending | pending_set[g];
    end;
    if FAULT != EARLY_FETCH then
      assert !s.i3.empty | trigger "write on a group that retained nothing fetched no successor";
    end;
    if pending_set[g] then
      cover "head moves onto the cell written in the same cycle" true;
    end;
    if trigger then
      assert n.group[g].head = c "ingress fetch for a cell that is not the head";
      assert s.group[g].fetch = NONE & n.group[g].fetch = NONE "second successor fetch for one group";
      if !s.i3.empty then
        cover "fetch on a write to a group that retained cells" true;
      end;
      queue_fetch(n, g, c);
      n.group[g].pending := false;
      pending_set[g] := false;
    end;
  end;
  for k: group_t do
    if pending_set[k] & FAULT != NO_PENDING then
      n.group[k].pending := true;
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
    n.i3.empty := written_count(g) = 0 & !(s.i3.valid & s.i3.group = g);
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

  -- retained lengths: a written cell at I3, a freed cell one cycle after its decision
  for k: group_t do
    if s.freed_valid & s.freed_group = k then
      n.group[k].retained := s.group[k].retained + increment[k] - 1;
    else
      n.group[k].retained := s.group[k].retained + increment[k];
    end;
  end;
  n.freed_valid := freed;
  if freed then
    n.freed_group := s.decide.group;
  else
    undefine n.freed_group;
  end;

  -- marks: a move wins over a clear in the same cycle
  for k: group_t do
    if FAULT = MARK_CLEARED then
      n.group[k].mark := (s.group[k].mark | moved[k]) & !unmark[k];
    else
      n.group[k].mark := moved[k] | (s.group[k].mark & !unmark[k]);
    end;
  end;

  -- reclaim: gather stage into the decide registers, with a successor written in this cycle
  if s.gather.valid then
    g := s.gather.group;
    n.decide := s.gather;
    n.decide.moved := moved[g];
    if s.group[g].fetch = RESPONDING then
      cover "fetch returns while its group is in the pipeline" true;
      n.decide.successor := s.group[g].fetch_next;
      n.decide.successor_valid := true;
    end;
  else
    undefine n.decide;
    n.decide.valid := false;
  end;

  -- reclaim: read stage, heads memory and the engines' pointers
  if s.read_valid then
    g := s.read_group;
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
      else
        undefine n.gather.pointer[p];
      end;
    end;
    if s.group[g].fetch = RESPONDING then
      n.gather.successor := s.group[g].fetch_next;
      n.gather.successor_valid := true;
    elsif s.group[g].valid then
      n.gather.successor := s.group[g].successor;
      n.gather.successor_valid := true;
    else
      undefine n.gather.successor;
      n.gather.successor_valid := false;
    end;
    undefine n.gather.moved;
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

invariant "a valid successor is the head's link"
  forall g: group_t do
    !s.group[g].valid
    | (s.cell[s.group[g].head].owner = WRITTEN
       & s.cell[s.group[g].head].group = g
       & s.cell[s.group[g].head].next = s.group[g].successor)
  end;

invariant "retained length counts written cells"
  forall g: group_t do
    s.group[g].retained
      = written_count(g) + (s.freed_valid & s.freed_group = g ? 1 : 0)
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
    & (s.cell[c].owner = RETURNING -> s.return_valid & s.return_cell = c)
    & (s.cell[c].owner = FRESH -> c % INDEXES >= s.bank[bank_of(c)].fresh)
  end;

