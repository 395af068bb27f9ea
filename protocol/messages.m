-- Cell ownership messages

const
  BANKS: 2;
  INDEXES: 2;
  CELLS: 4;
  PORTS: 2;
  GROUPS: 2;
  BITMAPS: 3;

  -- group 0 stays enabled on both ports; group 1 is written by the registers
  FIXED_GROUP: 0;
  WRITTEN_GROUP: 1;

  -- design as specified, or a variant before one of its fixes
  NO_FAULT: 0;
  EARLY_FETCH: 1;
  VALID_KEPT: 2;
  MARK_CLEARED: 3;
  LOST_MARK: 4;
  NO_OVERRIDE: 5;
  LATE_NON_EMPTY: 6;
  NO_POINTER_SET: 7;
  FAULT: NO_FAULT;

type
  cell_t: 0..CELLS - 1;
  link_t: 0..CELLS;
  bank_t: 0..BANKS - 1;
  port_t: 0..PORTS - 1;
  group_t: 0..GROUPS - 1;
  group_or_none_t: 0..GROUPS;
  bitmap_t: 1..BITMAPS;
  length_t: 0..CELLS;

  owner_t: enum { FRESH, LISTED, QUEUED, NEXT, WRITTEN };

  -- A response waits in one slot per engine or group, so responses have no
  -- order between them.
  message_t: record
    valid: boolean;
    group: group_t;
    cell: cell_t;
    next: link_t;
    last: boolean;
  end;

  cell_record: record
    owner: owner_t;
    group: group_t;
    bitmap: bitmap_t;
    data: boolean;
    first: boolean;
    open: boolean;
    next: link_t;
    last: boolean;
  end;

  group_record: record
    bitmap: bitmap_t;
    enabled: boolean;
    matched: boolean;
    tail: cell_t;
    committed: cell_t;
    retained: length_t;
    head: cell_t;
    successor: cell_t;
    valid: boolean;
    pending: boolean;
    mark: boolean;
    fetching: boolean;
    written_seq: boolean;
  end;

  engine_record: record
    waiting: boolean;
    group: group_t;
    cell: cell_t;
    first: boolean;
    packet: group_or_none_t;
  end;

  bank_record: record
    queue_valid: boolean;
    queue: cell_t;
    fresh: 0..INDEXES;
    free_head: link_t;
  end;

  -- entry and pointers that reclaim gathered for its next decision
  decision_record: record
    valid: boolean;
    group: group_t;
    bitmap: bitmap_t;
    head: cell_t;
    successor: cell_t;
    successor_valid: boolean;
    pointer: array [port_t] of cell_t;
    moved: boolean;
    fetched: boolean;
  end;

var
  cell: array [cell_t] of cell_record;
  group: array [group_t] of group_record;
  pointer: array [port_t] of array [group_t] of cell_t;
  read_seq: array [port_t] of array [group_t] of boolean;
  engine: array [port_t] of engine_record;
  bank: array [bank_t] of bank_record;
  decision: decision_record;
  source: group_or_none_t;
  source_cells: 0..2;
  source_bitmap: bitmap_t;
  closed: boolean;
  read_response: array [port_t] of message_t;
  fetch_response: array [group_t] of message_t;

function bank_of(c: cell_t): bank_t;
begin
  return c / INDEXES;
end;

function member(p: port_t; b: bitmap_t): boolean;
var rest: 0..BITMAPS;
begin
  rest := b;
  for q: port_t do
    if q < p then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function non_empty(g: group_t): boolean;
begin
  if FAULT = LATE_NON_EMPTY then
    return group[g].retained > 0;
  else
    return group[g].retained > 0 | group[g].matched;
  end;
end;

function eligible(p: port_t; g: group_t): boolean;
begin
  return !engine[p].waiting & member(p, group[g].bitmap)
         & (isundefined(pointer[p][g]) | pointer[p][g] != group[g].committed)
         & (engine[p].packet = GROUPS | engine[p].packet = g);
end;

function written_count(g: group_t): length_t;
var count: length_t;
begin
  count := 0;
  for c: cell_t do
    if cell[c].owner = WRITTEN & cell[c].group = g then
      count := count + 1;
    end;
  end;
  return count;
end;

function drained(): boolean;
begin
  return closed & source = GROUPS
         & (forall g: group_t do group[g].retained = 0 & !fetch_response[g].valid end)
         & (forall p: port_t do !engine[p].waiting end);
end;

procedure clear_message(var message: message_t);
begin
  undefine message;
  message.valid := false;
end;

procedure clear_cell(c: cell_t);
begin
  undefine cell[c].group;
  undefine cell[c].bitmap;
  undefine cell[c].data;
  undefine cell[c].first;
  undefine cell[c].open;
  undefine cell[c].next;
  undefine cell[c].last;
end;

-- The bank reads the link entry as it takes the request, and the response
-- waits in the network.
procedure start_fetch(g: group_t; c: cell_t);
begin
  assert !group[g].fetching & !fetch_response[g].valid "second successor fetch for one group";
  assert cell[c].owner = WRITTEN & cell[c].group = g "successor fetched before the head cell was written";
  group[g].fetching := true;
  fetch_response[g].valid := true;
  fetch_response[g].group := g;
  fetch_response[g].cell := c;
  fetch_response[g].next := cell[c].next;
end;

procedure set_mark(g: group_t; moved: boolean);
begin
  group[g].mark := true;
  if decision.valid & decision.group = g then
    if moved then
      decision.moved := true;
    else
      decision.fetched := true;
    end;
  end;
end;

-- A freed cell goes to its bank's ready queue, or onto its free list
procedure return_cell(c: cell_t);
begin
  clear_cell(c);
  if !bank[bank_of(c)].queue_valid then
    bank[bank_of(c)].queue_valid := true;
    bank[bank_of(c)].queue := c;
    cell[c].owner := QUEUED;
  else
    cell[c].owner := LISTED;
    cell[c].next := bank[bank_of(c)].free_head;
    bank[bank_of(c)].free_head := c;
  end;
end;

-- Restart the sequence tags of a group that holds nothing, after checking
-- that each member port read every cell.
procedure settle_sequence(g: group_t);
begin
  if group[g].retained = 0 & source != g then
    for p: port_t do
      if member(p, group[g].bitmap) then
        assert read_seq[p][g] = group[g].written_seq "a port missed a cell of its group";
        read_seq[p][g] := false;
      end;
    end;
    group[g].written_seq := false;
  end;
end;


startstate "groups enabled"
begin
  for c: cell_t do
    cell[c].owner := FRESH;
    clear_cell(c);
  end;
  for b: bank_t do
    bank[b].queue_valid := false;
    undefine bank[b].queue;
    bank[b].fresh := 0;
    bank[b].free_head := CELLS;
  end;
  for g: group_t do
    alias first_cell: g * INDEXES do
      cell[first_cell].owner := NEXT;
      cell[first_cell].group := g;
      bank[g].fresh := 1;
      group[g].tail := first_cell;
      group[g].committed := first_cell;
      group[g].head := first_cell;
    end;
    group[g].bitmap := BITMAPS - g;
    group[g].enabled := true;
    group[g].matched := false;
    group[g].retained := 0;
    undefine group[g].successor;
    group[g].valid := false;
    group[g].pending := FAULT != EARLY_FETCH;
    group[g].mark := false;
    group[g].fetching := false;
    group[g].written_seq := false;
  end;
  for p: port_t do
    for g: group_t do
      if member(p, group[g].bitmap) then
        pointer[p][g] := group[g].tail;
        read_seq[p][g] := false;
      else
        undefine pointer[p][g];
        undefine read_seq[p][g];
      end;
    end;
    engine[p].waiting := false;
    undefine engine[p].group;
    undefine engine[p].cell;
    undefine engine[p].first;
    engine[p].packet := GROUPS;
  end;
  undefine decision;
  decision.valid := false;
  for p: port_t do
    clear_message(read_response[p]);
  end;
  for g: group_t do
    clear_message(fetch_response[g]);
  end;
  source := GROUPS;
  source_cells := 0;
  undefine source_bitmap;
  closed := false;
  if FAULT = EARLY_FETCH then
    for g: group_t do
      start_fetch(g, group[g].head);
    end;
  end;
end;

-- ingress: match a first cell
ruleset b: bitmap_t; length: 1..2 do
rule "match first cell"
  !closed & source = GROUPS
  & exists g: group_t do group[g].enabled & group[g].bitmap = b end
==>
var g: group_or_none_t;
begin
  g := GROUPS;
  for k: group_t do
    if g = GROUPS & group[k].enabled & group[k].bitmap = b then
      g := k;
    end;
  end;
  source := g;
  source_cells := length;
  source_bitmap := b;
  group[g].matched := true;
end;
end;

-- ingress: take a successor, write the cell and its link entry
ruleset b: bank_t do
rule "write cell"
  source != GROUPS & bank[b].queue_valid
==>
var
  g: group_t;
  c: cell_t;
  next: cell_t;
  last: boolean;
  empty: boolean;
begin
  g := source;
  c := group[g].tail;
  next := bank[b].queue;
  last := source_cells = 1;
  empty := group[g].retained = 0;
  assert cell[c].owner = NEXT & cell[c].group = g "ingress wrote a cell that is not its group's next cell";
  assert cell[next].owner = QUEUED "allocator handed out a cell that is not free";

  bank[b].queue_valid := false;
  undefine bank[b].queue;
  cell[next].owner := NEXT;
  cell[next].group := g;

  cell[c].owner := WRITTEN;
  cell[c].bitmap := source_bitmap;
  cell[c].data := group[g].written_seq;
  cell[c].first := group[g].matched;
  cell[c].open := !last;
  cell[c].next := next;
  cell[c].last := last;
  group[g].written_seq := !group[g].written_seq;
  group[g].tail := next;
  group[g].retained := group[g].retained + 1;
  group[g].matched := false;
  if last then
    group[g].committed := next;
    for k: cell_t do
      if cell[k].owner = WRITTEN & cell[k].group = g then
        cell[k].open := false;
      end;
    end;
    source := GROUPS;
    source_cells := 0;
    undefine source_bitmap;
  else
    source_cells := source_cells - 1;
  end;

  -- fetch the head's successor once the head is written
  assert FAULT = EARLY_FETCH | !empty | group[g].pending "write on a group that retained nothing fetched no successor";
  if FAULT != EARLY_FETCH & group[g].pending then
    assert group[g].head = c "ingress fetch for a cell that is not the head";
    group[g].pending := false;
    start_fetch(g, c);
  end;
end;
end;

-- allocator: fill an empty ready queue
ruleset b: bank_t do
rule "refill"
  !bank[b].queue_valid & (bank[b].fresh < INDEXES | bank[b].free_head != CELLS)
==>
var c: cell_t;
begin
  if bank[b].fresh < INDEXES then
    c := b * INDEXES + bank[b].fresh;
    assert cell[c].owner = FRESH "counter handed out a used cell";
    bank[b].fresh := bank[b].fresh + 1;
  else
    c := bank[b].free_head;
    assert cell[c].owner = LISTED "refill of a cell that is not on the free list";
    cover "ready queue refilled from the free list" true;
    bank[b].free_head := cell[c].next;
    undefine cell[c].next;
  end;
  cell[c].owner := QUEUED;
  bank[b].queue_valid := true;
  bank[b].queue := c;
end;
end;

-- registers: writes to group 1
rule "disable group"
  !closed & group[WRITTEN_GROUP].enabled
==>
begin
  group[WRITTEN_GROUP].enabled := false;
end;

rule "enable group"
  !closed & !group[WRITTEN_GROUP].enabled
==>
begin
  group[WRITTEN_GROUP].enabled := true;
end;

-- Move the group to the other single port. The port that leaves keeps no
-- pointer, because none is read until the port joins again.
rule "change bitmap"
  !closed & !group[WRITTEN_GROUP].enabled & !non_empty(WRITTEN_GROUP)
==>
var g: group_t;
begin
  g := WRITTEN_GROUP;
  cover "group moved to the other port" true;
  group[g].bitmap := BITMAPS - group[g].bitmap;
  for p: port_t do
    if member(p, group[g].bitmap) then
      if FAULT != NO_POINTER_SET then
        pointer[p][g] := group[g].tail;
      end;
      read_seq[p][g] := group[g].written_seq;
    else
      undefine pointer[p][g];
      undefine read_seq[p][g];
    end;
  end;
end;

-- egress: read the cell at the port's pointer; the bank reads it at once
ruleset p: port_t; g: group_t do
rule "egress read"
  eligible(p, g)
==>
var c: cell_t;
begin
  assert !isundefined(pointer[p][g]) "port joined a group without a pointer";
  c := pointer[p][g];
  engine[p].waiting := true;
  engine[p].group := g;
  engine[p].cell := c;
  engine[p].first := engine[p].packet = GROUPS;
  engine[p].packet := g;

  assert cell[c].owner = WRITTEN & cell[c].group = g "read of a cell that its group does not hold";
  assert !cell[c].open "read of an incomplete packet";
  assert member(p, cell[c].bitmap) "read from a port outside the packet's bitmap";
  assert cell[c].data = read_seq[p][g] "read out of order";
  assert cell[c].first = engine[p].first "packet framing broken at the port";
  read_response[p].valid := true;
  read_response[p].group := g;
  read_response[p].cell := c;
  read_response[p].next := cell[c].next;
  read_response[p].last := cell[c].last;
end;
end;

-- reclaim: gather a marked group's entry and pointers
ruleset g: group_t do
rule "gather"
  !decision.valid & group[g].mark
==>
begin
  decision.valid := true;
  decision.group := g;
  decision.bitmap := group[g].bitmap;
  decision.head := group[g].head;
  decision.successor_valid := group[g].valid;
  if group[g].valid then
    decision.successor := group[g].successor;
  else
    undefine decision.successor;
  end;
  for p: port_t do
    if member(p, group[g].bitmap) then
      decision.pointer[p] := pointer[p][g];
    else
      undefine decision.pointer[p];
    end;
  end;
  decision.moved := false;
  decision.fetched := false;
end;
end;

-- reclaim: free the head, or clear the mark
rule "decide"
  decision.valid
==>
var
  g: group_t;
  head: cell_t;
  freed: boolean;
begin
  g := decision.group;
  head := decision.head;
  freed := group[g].retained >= 1 & decision.successor_valid
           & forall p: port_t do
               !member(p, decision.bitmap) | decision.pointer[p] != head
             end;
  if freed then
    assert head = group[g].head "decision on a stale head";
    assert cell[head].owner = WRITTEN & cell[head].group = g "freed a cell that its group does not hold";
    cover "cell freed" true;
    return_cell(head);
    group[g].head := decision.successor;
    if FAULT != VALID_KEPT then
      group[g].valid := false;
      undefine group[g].successor;
    end;
    group[g].retained := group[g].retained - 1;
    if group[g].retained >= 1 | FAULT = EARLY_FETCH then
      start_fetch(g, decision.successor);
    else
      group[g].pending := true;
    end;
    settle_sequence(g);
  elsif !((decision.moved & FAULT != MARK_CLEARED) | (decision.fetched & FAULT != NO_OVERRIDE)) then
    group[g].mark := false;
  else
    cover "no-free decision keeps a mark set after its gather" true;
  end;
  undefine decision;
  decision.valid := false;
end;

-- engine: link entry back, pointer moves
ruleset p: port_t do
rule "deliver read response"
  read_response[p].valid
==>
var g: group_t;
begin
  g := read_response[p].group;
  assert engine[p].waiting & engine[p].group = g & engine[p].cell = read_response[p].cell "read response that the engine does not expect";
  assert read_response[p].next != CELLS "egress followed the end of a list";
  pointer[p][g] := read_response[p].next;
  read_seq[p][g] := !read_seq[p][g];
  if read_response[p].last then
    engine[p].packet := GROUPS;
  end;
  engine[p].waiting := false;
  undefine engine[p].group;
  undefine engine[p].cell;
  undefine engine[p].first;
  clear_message(read_response[p]);
  set_mark(g, true);
end;
end;

-- reclaim: successor back
ruleset g: group_t do
rule "deliver fetch response"
  fetch_response[g].valid
==>
begin
  assert group[g].fetching & !group[g].valid & group[g].head = fetch_response[g].cell "successor that reclaim does not expect";
  group[g].successor := fetch_response[g].next;
  group[g].valid := true;
  group[g].fetching := false;
  clear_message(fetch_response[g]);
  if FAULT != LOST_MARK then
    set_mark(g, false);
  end;
end;
end;

-- stop traffic and register writes; a packet in progress completes
rule "close"
  !closed
==>
begin
  closed := true;
end;

-- A drained buffer takes traffic again, so that a drained state is not taken
-- for a deadlock.
rule "reopen"
  drained()
==>
begin
  closed := false;
end;

-- ownership
invariant "every head and pointer is in its group's list"
  forall g: group_t do
    (cell[group[g].head].owner = WRITTEN | cell[group[g].head].owner = NEXT)
    & cell[group[g].head].group = g
    & forall p: port_t do
        !member(p, group[g].bitmap) | isundefined(pointer[p][g])
        | ((cell[pointer[p][g]].owner = WRITTEN | cell[pointer[p][g]].owner = NEXT)
           & cell[pointer[p][g]].group = g)
      end
  end;

invariant "a valid successor is the head's link"
  forall g: group_t do
    !group[g].valid
    | (cell[group[g].head].owner = WRITTEN & cell[group[g].head].next = group[g].successor)
  end;

invariant "retained length counts written cells"
  forall g: group_t do
    group[g].retained = written_count(g)
  end;

invariant "each group holds one next cell"
  forall g: group_t do
    cell[group[g].tail].owner = NEXT & cell[group[g].tail].group = g
  end
  & forall c: cell_t do
      cell[c].owner != NEXT | group[cell[c].group].tail = c
    end;

invariant "free cells are in the allocator"
  forall c: cell_t do
    (cell[c].owner = QUEUED -> bank[bank_of(c)].queue_valid & bank[bank_of(c)].queue = c)
    & (cell[c].owner = LISTED -> bank[bank_of(c)].free_head = c)
    & (cell[c].owner = FRESH -> c % INDEXES >= bank[bank_of(c)].fresh)
  end;
