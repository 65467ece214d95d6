-- Snoop filter rebuild protocol

const
  -- design rules, true as specified
  RULE_REJOIN_CONFIRM: true;
  RULE_EARLY_EPOCH_DROP: true;
  RULE_MARK_EXPORTED: true;
  RULE_COPY_MARKS: true;
  RULE_REJOIN_BI_WAIT: true;
  RULE_BI_WAIT_BEFORE_DROP: true;
  RULE_KEEP_FABRIC_COUNT: true;
  RULE_COPY_COMPLETE: true;
  RULE_COPY_FENCE: true;

  QUEUE_DEPTH: 2;
  FABRIC_DEPTH: 2;
  G: 2;

type
  agent_t: scalarset(2);
  bank_t: 0 .. 2;
  slot_t: 0 .. QUEUE_DEPTH - 1;
  count_t: 0 .. QUEUE_DEPTH;
  fabric_slot_t: 0 .. FABRIC_DEPTH - 1;
  fabric_count_t: 0 .. FABRIC_DEPTH;
  line_t: enum { X, Z };
  op_t: enum { LOOKUP, ADD, OWN, REMOVE };
  agent_state_t: enum { INVALID, WAITING, WAITING_INVALIDATED, HOLDS };
  phase_t: enum { RUN, REBUILD, GATED, REJOIN, DONE };
  walk_t: enum { WALK_IDLE, WALK_BUSY, WALK_DONE };
  presence_t: array [agent_t] of boolean;

  entry_t: record
    valid: boolean;
    line: line_t;
    presence: presence_t;
    bad: boolean;
  end;

  victim_t: record
    valid: boolean;
    line: line_t;
    presence: presence_t;
    copied: boolean;
  end;

  response_t: record
    line: line_t;
    op: op_t;
    agent: agent_t;
    pending: boolean;
    early: boolean;
    presence: presence_t;
  end;

  bank_state_t: record
    powered: boolean;
    entry: entry_t;
    victim: victim_t;
    poison: boolean;
    count: count_t;
    queue: array [slot_t] of response_t;
  end;

var
  agent: array [line_t] of array [agent_t] of agent_state_t;
  home: array [line_t] of bank_t;
  bank: array [bank_t] of bank_state_t;
  phase: phase_t;
  map_gated: boolean;
  epoch: boolean;
  closing: boolean;
  walk: walk_t;
  walk_bank: bank_t;
  exported: array [bank_t] of boolean;
  insert_valid: boolean;
  insert_line: line_t;
  insert_presence: presence_t;
  bi_valid: boolean;
  bi_origin: bank_t;
  fabric_count: fabric_count_t;
  fabric: array [fabric_slot_t] of bank_t;
  stale: fabric_count_t;
  reset_done: boolean;
  steady: boolean;
  fault_done: boolean;

-- Home functions

function h4(l: line_t): bank_t;
begin
  switch l
  case X: return 2;
  else return 0;
  end;
end;

function h3(l: line_t): bank_t;
begin
  switch l
  case X: return 0;
  else return h4(l);
  end;
end;

function filter_home(l: line_t): bank_t;
begin
  if map_gated & h4(l) = G then
    return h3(l);
  end;
  return h4(l);
end;

-- Dual lookup decision at R1

function migrating(b: bank_t; l: line_t): boolean;
begin
  if !epoch | h4(l) != G then
    return false;
  end;
  if phase = REBUILD then
    return b != G;
  end;
  if phase = REJOIN then
    return b = G;
  end;
  return false;
end;

function old_home(l: line_t): bank_t;
begin
  if phase = REBUILD then
    return G;
  end;
  return h3(l);
end;

-- Bank read: entry, victim table and poison mark

procedure read_bank(b: bank_t; l: line_t; var p: presence_t; var e: boolean);
begin
  alias k: bank[b] do
    if k.entry.valid then
      if k.entry.bad then
        for a: agent_t do
          p[a] := true;
        end;
        e := true;
      elsif k.entry.line = l then
        for a: agent_t do
          p[a] := p[a] | k.entry.presence[a];
        end;
      end;
    end;
    if k.victim.valid then
      if k.victim.line = l then
        for a: agent_t do
          p[a] := p[a] | k.victim.presence[a];
        end;
      end;
    end;
    if k.poison & h4(l) = G then
      for a: agent_t do
        p[a] := true;
      end;
      e := true;
    end;
  end;
end;

-- Merged view of a lookup sent now

function covered(l: line_t; a: agent_t): boolean;
var
  p: presence_t;
  e: boolean;
  b: bank_t;
begin
  for x: agent_t do
    p[x] := false;
  end;
  e := false;
  b := filter_home(l);
  if !bank[b].powered then
    return false;
  end;
  read_bank(b, l, p, e);
  if migrating(b, l) then
    read_bank(old_home(l), l, p, e);
  end;
  return p[a];
end;

function holders_covered(): boolean;
begin
  for l: line_t do
    for a: agent_t do
      if agent[l][a] = HOLDS & !covered(l, a) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Request bookkeeping

function changing(l: line_t): boolean;
begin
  for b: bank_t do
    for i: slot_t do
      if i < bank[b].count then
        if bank[b].queue[i].line = l & bank[b].queue[i].op != LOOKUP then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function slice_open(l: line_t): boolean;
begin
  if phase = DONE then
    return false;
  end;
  return !(home[l] = G & (phase = REBUILD | phase = GATED));
end;

function room(b: bank_t): boolean;
begin
  return bank[b].count < QUEUE_DEPTH;
end;

function can_allocate(b: bank_t; l: line_t): boolean;
begin
  alias e: bank[b].entry do
    if e.valid then
      if !e.bad & e.line != l then
        return !bank[b].victim.valid;
      end;
    end;
  end;
  return true;
end;

function secondary_count(): 0 .. 6;
var
  n: 0 .. 6;
begin
  n := 0;
  for b: bank_t do
    for i: slot_t do
      if i < bank[b].count then
        if bank[b].queue[i].pending then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function survivor_migrating_pending(): boolean;
begin
  for b: bank_t do
    if b != G then
      for i: slot_t do
        if i < bank[b].count then
          if h4(bank[b].queue[i].line) = G then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function all_rehomed(target_gated: boolean): boolean;
begin
  for l: line_t do
    if h4(l) = G then
      if target_gated & home[l] != h3(l) then
        return false;
      end;
      if !target_gated & home[l] != G then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Agent drops a line

procedure drop(l: line_t; a: agent_t);
begin
  agent[l][a] := INVALID;
end;

-- BIs that the top counts at the fabric

function top_count(): fabric_count_t;
begin
  if RULE_KEEP_FABRIC_COUNT then
    return fabric_count;
  end;
  -- The top has forgotten the BIs issued before the core reset.
  return fabric_count - stale;
end;

procedure to_fabric(b: bank_t);
begin
  if fabric_count = FABRIC_DEPTH then
    error "more BIs at the fabric than it accepts";
  end;
  fabric[fabric_count] := b;
  fabric_count := fabric_count + 1;
end;

-- Victim to the BI queue or, when it is full, to the fabric

procedure send_victim(b: bank_t);
begin
  if !bi_valid then
    bi_valid := true;
    bi_origin := b;
  else
    if top_count() = FABRIC_DEPTH then
      error "BI queue overflow";
    end;
    to_fabric(b);
  end;
end;

-- A survivor's victim of a line that the rejoin walk has already copied
-- into bank g is completed without a BI once the copy is safe.
function copied_victim(b: bank_t; l: line_t): boolean;
begin
  return phase = REJOIN & b != G & h4(l) = G & exported[b];
end;

procedure evict(b: bank_t);
begin
  alias k: bank[b] do
    if k.victim.valid then
      error "victim table full at R4";
    end;
    k.victim.valid := true;
    k.victim.line := k.entry.line;
    k.victim.presence := k.entry.presence;
    k.victim.copied := false;
    if copied_victim(b, k.entry.line) then
      if RULE_COPY_COMPLETE then
        k.victim.copied := true;
        return;
      end;
      error "survivor back-invalidates a line that bank g holds";
    end;
  end;
  send_victim(b);
end;

procedure clear_entry(b: bank_t);
begin
  bank[b].entry.valid := false;
  undefine bank[b].entry.line;
  undefine bank[b].entry.presence;
  undefine bank[b].entry.bad;
end;

procedure allocate(b: bank_t; l: line_t; p: presence_t);
begin
  alias e: bank[b].entry do
    if e.valid then
      evict(b);
    end;
    e.valid := true;
    e.line := l;
    e.presence := p;
    e.bad := false;
  end;
end;

-- Entry update at R4

procedure update(b: bank_t; l: line_t; op: op_t; a: agent_t);
var
  p: presence_t;
  empty: boolean;
begin
  alias e: bank[b].entry do
    if e.valid & e.bad then
      -- An uncorrectable entry fills the only way, so the update is dropped.
      -- Lookups of the set answer all ones until the entry is cleared.
      return;
    end;
    if e.valid & e.line = l then
      switch op
      case ADD:
        e.presence[a] := true;
      case OWN:
        for x: agent_t do
          e.presence[x] := (x = a);
        end;
      case REMOVE:
        e.presence[a] := false;
        empty := true;
        for x: agent_t do
          if e.presence[x] then
            empty := false;
          end;
        end;
        if empty then
          clear_entry(b);
        end;
      end;
    elsif op = ADD | op = OWN then
      for x: agent_t do
        p[x] := (x = a);
      end;
      allocate(b, l, p);
    end;
  end;
end;

-- Request at the slice port, R0 to R4

procedure enqueue(b: bank_t; l: line_t; op: op_t);
var
  i: slot_t;
  p: presence_t;
  e: boolean;
begin
  if !bank[b].powered then
    error "request to an isolated bank";
  end;
  for x: agent_t do
    p[x] := false;
  end;
  e := false;
  read_bank(b, l, p, e);
  i := bank[b].count;
  alias q: bank[b].queue[i] do
    q.line := l;
    q.op := op;
    undefine q.agent;
    q.pending := migrating(b, l);
    q.early := false;
    if q.pending then
      -- Keep the local result for the merge.
      q.presence := p;
    else
      for x: agent_t do
        if agent[l][x] = HOLDS & !p[x] then
          error "response misses a sharer";
        end;
      end;
      undefine q.presence;
    end;
  end;
  bank[b].count := bank[b].count + 1;
end;

procedure issue(b: bank_t; l: line_t; op: op_t; a: agent_t);
begin
  enqueue(b, l, op);
  bank[b].queue[bank[b].count - 1].agent := a;
  update(b, l, op, a);
end;

-- Epoch close: isolate bank g or sweep the survivors

procedure close_epoch();
begin
  if secondary_count() != 0 then
    error "epoch closed with a secondary lookup outstanding";
  end;
  if phase = REBUILD then
    if bank[G].count != 0 then
      error "bank g isolated with a request in flight";
    end;
    bank[G].powered := false;
    clear_entry(G);
    bank[G].poison := false;
    phase := GATED;
  else
    for b: bank_t do
      if b != G & bank[b].entry.valid then
        if !bank[b].entry.bad & h4(bank[b].entry.line) = G then
          clear_entry(b);
        end;
      end;
    end;
    phase := DONE;
  end;
  closing := false;
  undefine walk_bank;
  walk := WALK_IDLE;
  if !holders_covered() then
    error "entry lost at the epoch's close";
  end;
end;

startstate
begin
  for l: line_t do
    for a: agent_t do
      agent[l][a] := INVALID;
    end;
    home[l] := h4(l);
  end;
  for b: bank_t do
    bank[b].powered := true;
    clear_entry(b);
    bank[b].victim.valid := false;
    undefine bank[b].victim.line;
    undefine bank[b].victim.presence;
    undefine bank[b].victim.copied;
    bank[b].poison := false;
    bank[b].count := 0;
    undefine bank[b].queue;
  end;
  phase := RUN;
  map_gated := false;
  epoch := false;
  closing := false;
  walk := WALK_IDLE;
  undefine walk_bank;
  for b: bank_t do
    exported[b] := false;
  end;
  insert_valid := false;
  undefine insert_line;
  undefine insert_presence;
  bi_valid := false;
  undefine bi_origin;
  fabric_count := 0;
  undefine fabric;
  stale := 0;
  reset_done := false;
  steady := false;
  fault_done := false;
end;

-- Agents through their home slice

ruleset l: line_t; a: agent_t do
  rule "ADD"
    !steady & agent[l][a] = INVALID & !changing(l) & slice_open(l) & room(home[l])
    & can_allocate(home[l], l)
  ==>
  begin
    agent[l][a] := WAITING;
    issue(home[l], l, ADD, a);
  end;

  rule "OWN"
    !steady & agent[l][a] = INVALID & !changing(l) & slice_open(l) & room(home[l])
    & can_allocate(home[l], l)
  ==>
  begin
    for x: agent_t do
      if x != a & agent[l][x] = HOLDS then
        drop(l, x);
      end;
    end;
    agent[l][a] := WAITING;
    issue(home[l], l, OWN, a);
  end;

  rule "REMOVE"
    !steady & agent[l][a] = HOLDS & !changing(l) & slice_open(l) & room(home[l])
  ==>
  begin
    drop(l, a);
    issue(home[l], l, REMOVE, a);
  end;
end;

ruleset l: line_t do
  rule "LOOKUP"
    slice_open(l) & room(home[l]) & migrating(home[l], l)
  ==>
  begin
    enqueue(home[l], l, LOOKUP);
  end;
end;

-- Secondary lookup answered by the old home

ruleset b: bank_t; i: slot_t do
  rule "secondary result"
    i < bank[b].count & bank[b].queue[i].pending
    & !(steady & epoch & secondary_count() = 1)
  ==>
  var
    fault: boolean;
  begin
    alias q: bank[b].queue[i] do
      if !bank[old_home(q.line)].powered then
        error "secondary lookup reached an isolated bank";
      end;
      fault := false;
      read_bank(old_home(q.line), q.line, q.presence, fault);
      -- Every sharer that holds the line now held it when the request was
      -- issued, or was granted by an earlier request to this bank.
      for x: agent_t do
        if agent[q.line][x] = HOLDS & !q.presence[x] then
          error "response misses a sharer";
        end;
      end;
      q.pending := false;
      q.early := false;
      undefine q.presence;
    end;
  end;
end;

-- Response at the slice port, in request order

ruleset b: bank_t do
  rule "response"
    bank[b].count > 0 & !bank[b].queue[0].pending
  ==>
  begin
    alias q: bank[b].queue[0] do
      switch q.op
      case ADD, OWN:
        switch agent[q.line][q.agent]
        case WAITING:
          agent[q.line][q.agent] := HOLDS;
        case WAITING_INVALIDATED:
          agent[q.line][q.agent] := INVALID;
        else
          error "grant to an agent that is not waiting";
        end;
      case REMOVE:
        if agent[q.line][q.agent] != INVALID then
          error "REMOVE answered to an agent that holds the line";
        end;
      case LOOKUP:
      end;
    end;
    for i: slot_t do
      if i + 1 < bank[b].count then
        bank[b].queue[i] := bank[b].queue[i + 1];
      end;
    end;
    bank[b].count := bank[b].count - 1;
    undefine bank[b].queue[bank[b].count];
  end;
end;

-- Back-invalidation through the queue and the fabric

rule "BI issue"
  bi_valid & top_count() < FABRIC_DEPTH
==>
begin
  to_fabric(bi_origin);
  bi_valid := false;
  undefine bi_origin;
end;

rule "BI completion"
  fabric_count > 0
==>
begin
  if stale > 0 then
    -- A BI issued before the core reset. Its holders were reset with the
    -- filter, so it invalidates nothing here. The top drops its completion,
    -- or without the kept count routes it to the oldest origin it has.
    if !RULE_KEEP_FABRIC_COUNT & fabric_count > stale then
      alias w: bank[fabric[stale]].victim do
        w.valid := false;
        undefine w.line;
        undefine w.presence;
        undefine w.copied;
      end;
    end;
    stale := stale - 1;
  else
    alias v: bank[fabric[0]].victim do
      if !v.valid then
        error "BI completion for a bank with no victim";
      end;
      for a: agent_t do
        if v.presence[a] then
          switch agent[v.line][a]
          case HOLDS:
            drop(v.line, a);
          case WAITING:
            -- The BI overtook the grant of a later request, so the agent
            -- discards the line when the grant arrives.
            agent[v.line][a] := WAITING_INVALIDATED;
          else
          end;
        end;
      end;
      v.valid := false;
      undefine v.line;
      undefine v.presence;
      undefine v.copied;
    end;
  end;
  for i: fabric_slot_t do
    if i + 1 < fabric_count then
      fabric[i] := fabric[i + 1];
    end;
  end;
  fabric_count := fabric_count - 1;
  undefine fabric[fabric_count];
end;

-- Core reset: the banks, their queues and the BI queue are cleared, and the
-- agents start again without lines, since the filter starts empty. The fabric
-- keeps its BIs. Only traffic follows the reset, to bound the states.

rule "core reset"
  !reset_done & phase = RUN
==>
begin
  for l: line_t do
    for a: agent_t do
      agent[l][a] := INVALID;
    end;
  end;
  for b: bank_t do
    clear_entry(b);
    bank[b].victim.valid := false;
    undefine bank[b].victim.line;
    undefine bank[b].victim.presence;
    undefine bank[b].victim.copied;
    bank[b].poison := false;
    bank[b].count := 0;
    undefine bank[b].queue;
  end;
  bi_valid := false;
  undefine bi_origin;
  stale := fabric_count;
  reset_done := true;
end;

-- Eviction of X from bank g by a line outside the model

rule "eviction at bank g"
  phase = RUN & bank[G].entry.valid & !bank[G].entry.bad
  & !bank[G].victim.valid & bank[G].count = 0
==>
begin
  evict(G);
  clear_entry(G);
end;

-- Uncorrectable error on a held entry

function fault_allowed(b: bank_t): boolean;
begin
  if phase = REBUILD then
    return b = G & walk = WALK_BUSY;
  end;
  return phase = GATED;
end;

ruleset b: bank_t do
  rule "uncorrectable entry"
    !fault_done & fault_allowed(b) & bank[b].entry.valid & !bank[b].entry.bad
  ==>
  begin
    bank[b].entry.bad := true;
    fault_done := true;
  end;
end;

-- Rebuild: quiesce slice g, broadcast the map, walk bank g

rule "rebuild command"
  phase = RUN & bank[G].count = 0 & !reset_done
==>
begin
  phase := REBUILD;
  map_gated := true;
  epoch := true;
  walk := WALK_BUSY;
  walk_bank := G;
end;

ruleset l: line_t do
  rule "rehome to survivor"
    (phase = REBUILD | phase = GATED) & h4(l) = G & home[l] = G
  ==>
  begin
    home[l] := h3(l);
  end;

  rule "rehome to bank g"
    (phase = REJOIN | phase = DONE) & h4(l) = G & home[l] != G
  ==>
  begin
    home[l] := G;
  end;
end;

-- Walker export of one set

function export_copies(s: bank_t): boolean;
begin
  alias e: bank[s].entry do
    if !e.valid then
      return false;
    end;
    if e.bad then
      return false;
    end;
    return phase = REBUILD | h4(e.line) = G;
  end;
end;

rule "export"
  walk = WALK_BUSY & epoch & !(export_copies(walk_bank) & insert_valid)
==>
begin
  alias s: walk_bank; e: bank[walk_bank].entry do
    if !bank[s].powered then
      error "export from an isolated bank";
    end;
    if e.valid then
      if e.bad then
        if phase = REBUILD then
          for b: bank_t do
            if b != G then
              bank[b].poison := true;
            end;
          end;
        elsif RULE_MARK_EXPORTED then
          bank[G].poison := true;
        end;
      end;
    end;
    if phase = REJOIN & RULE_COPY_MARKS & bank[s].poison then
      bank[G].poison := true;
    end;
    if export_copies(s) then
      insert_valid := true;
      insert_line := e.line;
      insert_presence := e.presence;
    end;
    if phase = REJOIN then
      exported[s] := true;
    end;
    if phase = REJOIN & s = 0 then
      walk_bank := 1;
    else
      walk := WALK_DONE;
      undefine walk_bank;
    end;
  end;
end;

-- Insert at the new home

function insert_target(): bank_t;
begin
  if phase = REBUILD then
    return h3(insert_line);
  end;
  return G;
end;

rule "insert"
  insert_valid & can_allocate(insert_target(), insert_line)
==>
var
  t: bank_t;
begin
  t := insert_target();
  alias e: bank[t].entry do
    if !bank[t].powered then
      error "insert to an isolated bank";
    end;
    if e.valid & e.bad then
    elsif e.valid & e.line = insert_line then
      for a: agent_t do
        e.presence[a] := e.presence[a] | insert_presence[a];
      end;
    else
      allocate(t, insert_line, insert_presence);
    end;
  end;
  -- Lookups in bank g that read the set before this insert still depend on
  -- the survivor's copy until their secondary results return.
  if phase = REJOIN then
    for i: slot_t do
      if i < bank[G].count then
        if bank[G].queue[i].pending then
          bank[G].queue[i].early := true;
        end;
      end;
    end;
  end;
  insert_valid := false;
  undefine insert_line;
  undefine insert_presence;
end;

-- Completion of a survivor's copied victim without a BI

function early_pending(): boolean;
begin
  for i: slot_t do
    if i < bank[G].count then
      if bank[G].queue[i].pending & bank[G].queue[i].early then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset b: bank_t do
  rule "copy release"
    bank[b].victim.valid & bank[b].victim.copied
    & !(insert_valid & insert_line = bank[b].victim.line)
    & (!RULE_COPY_FENCE | !early_pending())
  ==>
  begin
    alias v: bank[b].victim do
      v.valid := false;
      undefine v.line;
      undefine v.presence;
      undefine v.copied;
    end;
  end;
end;

-- Rejoin: power up bank g empty, broadcast the map, confirm, walk survivors

rule "rejoin command"
  phase = GATED & all_rehomed(true)
==>
begin
  bank[G].powered := true;
  clear_entry(G);
  bank[G].poison := false;
  bank[G].count := 0;
  phase := REJOIN;
  map_gated := false;
  epoch := true;
  if RULE_REJOIN_CONFIRM then
    walk := WALK_IDLE;
  else
    walk := WALK_BUSY;
    walk_bank := 0;
  end;
end;

rule "rejoin confirm"
  RULE_REJOIN_CONFIRM & phase = REJOIN & epoch & walk = WALK_IDLE
  & all_rehomed(false) & !survivor_migrating_pending()
==>
begin
  walk := WALK_BUSY;
  walk_bank := 0;
end;

-- Epoch bit drop and close

function old_home_bi_clear(): boolean;
begin
  if phase = REBUILD | !RULE_REJOIN_BI_WAIT then
    return !bank[G].victim.valid;
  end;
  -- Bank g sees its own victims, so a rejoin waits only for the survivors'.
  for b: bank_t do
    if b != G & bank[b].victim.valid then
      if h4(bank[b].victim.line) = G then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "epoch bit drop"
  epoch & walk = WALK_DONE & !insert_valid
  & (old_home_bi_clear() | !RULE_BI_WAIT_BEFORE_DROP)
  & (RULE_EARLY_EPOCH_DROP | secondary_count() = 0)
==>
begin
  epoch := false;
  steady := false;
  if RULE_EARLY_EPOCH_DROP then
    closing := true;
  else
    close_epoch();
  end;
end;

rule "epoch close"
  closing & secondary_count() = 0 & old_home_bi_clear()
==>
begin
  close_epoch();
end;

-- Steady snoops keep a secondary lookup outstanding

rule "steady snoops"
  phase = REBUILD & epoch & !steady
==>
begin
  steady := true;
end;

-- Properties

invariant "no agent holds a line that the filter lacks"
  holders_covered();

liveness "every request and epoch completes"
  !epoch & !closing & !insert_valid & !bi_valid & fabric_count = 0
  & (phase = RUN | phase = GATED | phase = DONE)
  & bank[0].count = 0 & bank[1].count = 0 & bank[2].count = 0;
