-- Bank pipeline R1 to R4

const
  -- design rules, true as specified
  RULE_REMOVE_RESERVES: true;
  RULE_SCRUB_UNRESERVED: true;
  RULE_SET_CONFLICT_WAIT: true;
  RULE_R3_FORWARDING: true;
  RULE_MERGE_BY_INDEX: true;
  RULE_DRAIN_WAITS: true;
  RULE_READS_PASS_FULL: true;
  RULE_DRAIN_FIRST: true;
  RULE_SPARE_LOOKUPS: true;
  RULE_LOOKUPS_PASS_INSERTS: true;
  RULE_LATE_PASSES_DRAIN: true;
  RULE_EXPORT_WAITS_DRAIN: true;
  RULE_WAIT_WHEN_ELIGIBLE: true;
  RULE_SPARE_LIMIT: true;
  RULE_PASS_DRAIN_ONCE: true;

  BUFFER_DEPTH: 4;
  VICTIM_DEPTH: 2;
  QUEUE_DEPTH: 3;
  SPARE_LIMIT: 2;
  WALKER_BOUND: 10;
  DRAIN_BOUND: 3;

type
  set_t: scalarset(5);
  buffer_count_t: 0 .. BUFFER_DEPTH;
  victim_count_t: 0 .. VICTIM_DEPTH;
  queue_slot_t: 0 .. QUEUE_DEPTH - 1;
  queue_count_t: 0 .. QUEUE_DEPTH;

  wait_t: 0 .. 3;

  -- OWN reserves, waits and writes exactly as ADD, so ADD stands for both.
  -- SECONDARY is a secondary lookup served here for another bank.
  kind_t: enum { LOOKUP, ADD, REMOVE, INSERT, EXPORT, SECONDARY };
  answer_t: enum { NONE, BANK_A, BANK_B };
  epoch_t: enum { OPEN, DROPPED, CLOSED };

  -- Inserts share the slice's input register (SHARED_PORT), which keeps the
  -- secondary port and the epoch, or come from the walker's own FIFO, which
  -- sends inserts or exports and leaves the epoch open. A bank receives
  -- either inserts or exports in one walk.
  setup_t: enum { SHARED_PORT, WALKER_INSERTS, WALKER_EXPORTS };

  -- LONE sends each slice request after the answer to the one before.
  traffic_t: enum { FREE, LONE };

  -- passed: a LOOKUP that went on one cycle behind an insert to its set
  stage_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
    passed: boolean;
  end;

  port_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
    answer: answer_t;
    late: boolean;
    waited: boolean;
  end;

  -- The buffered copy of a word is always the newest. The macro copy is
  -- current only while no newer word waits in the buffer.
  word_t: record
    buffered: boolean;
    macro_current: boolean;
  end;

var
  port: port_t;
  command: stage_t;
  r2: stage_t;
  r3: stage_t;
  r4: stage_t;
  word: array [set_t] of word_t;
  victims: victim_count_t;
  queue_count: queue_count_t;
  queue: array [queue_slot_t] of answer_t;
  epoch: epoch_t;
  bank_epoch: boolean;

  -- slot arbitration
  walker_wait: wait_t;
  spare_count: 0 .. SPARE_LIMIT;
  drain_first: boolean;
  drain_passed: boolean;

  -- fixed for a run
  setup: setup_t;
  traffic: traffic_t;

  -- whether the port's lookup has waited for no other request, whether it
  -- waited for another request, and whether it lost a slot while eligible
  port_wait: 0 .. 1;
  port_contended: boolean;
  port_lost: boolean;

  -- cycles in which an eligible command is not granted, and slots in a row
  -- that reads take from a full write buffer
  command_wait: 0 .. WALKER_BOUND - 1;
  full_reads: 0 .. DRAIN_BOUND - 1;

-- Request classes

function changing(k: kind_t): boolean;
begin
  return k != LOOKUP & k != EXPORT & k != SECONDARY;
end;

function lookup(k: kind_t): boolean;
begin
  return k = LOOKUP | k = SECONDARY;
end;

function allocating(k: kind_t): boolean;
begin
  return k = ADD | k = INSERT;
end;

function from_slice(k: kind_t): boolean;
begin
  return k != INSERT & k != EXPORT & k != SECONDARY;
end;

function buffer_reserves(k: kind_t): boolean;
begin
  if k = REMOVE then
    return RULE_REMOVE_RESERVES;
  end;
  return changing(k);
end;

-- A LOOKUP goes on one cycle behind an insert to its set and reads the set
-- as it was, since the insert never changes its answer.
function passes(k: kind_t; ahead: kind_t): boolean;
begin
  return RULE_LOOKUPS_PASS_INSERTS & lookup(k) & ahead = INSERT;
end;

-- Occupancy and reservations held by R2 to R4

function buffer_count(): buffer_count_t;
var
  n: 0 .. 5;
begin
  n := 0;
  for s: set_t do
    if word[s].buffered then
      n := n + 1;
    end;
  end;
  if n > BUFFER_DEPTH then
    error "write buffer holds more words than entries";
  end;
  return n;
end;

function count_stages(buffer: boolean; victim: boolean; slice: boolean): 0 .. 3;
var
  n: 0 .. 3;
begin
  n := 0;
  if r2.valid then
    if (buffer & buffer_reserves(r2.kind)) | (victim & allocating(r2.kind))
       | (slice & from_slice(r2.kind)) then
      n := n + 1;
    end;
  end;
  if r3.valid then
    if (buffer & buffer_reserves(r3.kind)) | (victim & allocating(r3.kind))
       | (slice & from_slice(r3.kind)) then
      n := n + 1;
    end;
  end;
  if r4.valid then
    if (buffer & buffer_reserves(r4.kind)) | (victim & allocating(r4.kind))
       | (slice & from_slice(r4.kind)) then
      n := n + 1;
    end;
  end;
  return n;
end;

function secondary_in_flight(): boolean;
begin
  return (r2.valid & r2.kind = SECONDARY) | (r3.valid & r3.kind = SECONDARY)
         | (r4.valid & r4.kind = SECONDARY);
end;

function secondary_count(): queue_count_t;
var
  n: queue_count_t;
begin
  n := 0;
  for i: queue_slot_t do
    if i < queue_count then
      if queue[i] != NONE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- R1 admission

-- The buffer is full when its words and the reservations of R2 to R4 take
-- every entry, and urgent when it is full and one of its words waits for the
-- macro. The word that this cycle writes back no longer counts as waiting.
function buffer_urgent(draining: boolean; drained: set_t): boolean;
begin
  if buffer_count() + count_stages(true, false, false) < BUFFER_DEPTH then
    return false;
  end;
  return exists s: set_t do
    word[s].buffered & !(draining & s = drained)
  end;
end;

function eligible(valid: boolean; k: kind_t; set: set_t): boolean;
begin
  if !valid then
    return false;
  end;
  if RULE_SET_CONFLICT_WAIT & r2.valid then
    if changing(r2.kind) & r2.set = set & !passes(k, r2.kind) then
      return false;
    end;
  end;
  if buffer_reserves(k)
     & buffer_count() + count_stages(true, false, false) >= BUFFER_DEPTH then
    return false;
  end;
  if allocating(k)
     & victims + count_stages(false, true, false) >= VICTIM_DEPTH then
    return false;
  end;
  if from_slice(k) & queue_count = QUEUE_DEPTH then
    return false;
  end;
  if k = EXPORT then
    -- The export engine takes one set at a time.
    if (r2.valid & r2.kind = EXPORT) | (r3.valid & r3.kind = EXPORT)
       | (r4.valid & r4.kind = EXPORT) then
      return false;
    end;
  end;
  return true;
end;

procedure buffer_write(s: set_t);
begin
  if !word[s].buffered & buffer_count() = BUFFER_DEPTH then
    error "R4 found the write buffer full";
  end;
  word[s].buffered := true;
end;

procedure buffer_drain(s: set_t);
begin
  word[s].macro_current := true;
  word[s].buffered := false;
end;

procedure clear_stage(var r: stage_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.set;
  r.passed := false;
end;

procedure clear_port();
begin
  port.valid := false;
  undefine port.kind;
  undefine port.set;
  undefine port.answer;
  undefine port.late;
  port.waited := false;
  port_wait := 0;
  port_contended := false;
  port_lost := false;
end;

ruleset start_setup: setup_t; start_traffic: traffic_t do
startstate
begin
  clear_port();
  clear_stage(command);
  clear_stage(r2);
  clear_stage(r3);
  clear_stage(r4);
  for s: set_t do
    word[s].buffered := false;
    word[s].macro_current := true;
  end;
  victims := 0;
  queue_count := 0;
  undefine queue;
  epoch := OPEN;
  bank_epoch := true;
  walker_wait := 0;
  spare_count := 0;
  command_wait := 0;
  full_reads := 0;
  drain_first := false;
  drain_passed := false;
  setup := start_setup;
  if start_setup = SHARED_PORT then
    traffic := FREE;
  else
    traffic := start_traffic;
  end;
end;
end;

-- One clock cycle of the bank. The parameters are the outcomes that depend
-- on the data: the word to write back, whether a REMOVE hits, whether an
-- allocation evicts, and whether a LOOKUP corrects an error. ADDs evict
-- nothing in the export setup, which keeps the model within its time limit.

ruleset drain_set: set_t; hit: boolean; evict: boolean; corrected: boolean do
  rule "cycle"
    (word[drain_set].buffered | !exists s: set_t do word[s].buffered end)
    & (hit -> (r4.valid & r4.kind = REMOVE))
    & (evict -> (r4.valid & allocating(r4.kind) & setup != WALKER_EXPORTS))
    & (corrected -> (r4.valid & r4.kind = LOOKUP & epoch = CLOSED))
  ==>
  var
    next: stage_t;
    drain: boolean;
    current: boolean;
    r4_writes: boolean;
    reserved: 0 .. 4;
    urgent: boolean;
    blocked: boolean;
    slice_ok: boolean;
    command_ok: boolean;
    walker_first: boolean;
    walker_turn: boolean;
    spared: boolean;
    spare_spent: boolean;
    late_now: boolean;
    late_pass: boolean;
    grant_slice: boolean;
    grant_command: boolean;
  begin
    r4_writes := false;
    if r4.valid then
      r4_writes := r4.kind = ADD | r4.kind = INSERT | (r4.kind = REMOVE & hit);
    end;

    -- Give the slot that the last cycle left free to the write-back
    drain := !r2.valid & word[drain_set].buffered;
    if drain & RULE_DRAIN_WAITS & r4_writes then
      if r4.set = drain_set then
        drain := false;
      end;
    end;

    -- Find what stops a read of the full buffer
    urgent := buffer_urgent(drain, drain_set);
    if RULE_READS_PASS_FULL then
      blocked := RULE_DRAIN_FIRST & drain_first;
    else
      blocked := urgent;
    end;

    -- Arbitrate R1. The turn spares a lookup that lost a slot while
    -- eligible and a late secondary lookup, at most two for each command.
    slice_ok := eligible(port.valid, port.kind, port.set);
    command_ok := eligible(command.valid, command.kind, command.set);
    if RULE_EXPORT_WAITS_DRAIN & command.valid & urgent then
      if command.kind = EXPORT then
        command_ok := false;
      end;
    end;
    spared := false;
    late_now := false;
    if slice_ok & lookup(port.kind) then
      late_now := port.late;
      spared := port.late | port.waited;
    end;
    spare_spent := RULE_SPARE_LIMIT & spare_count = SPARE_LIMIT;
    walker_first := (walker_wait = 3);
    walker_turn := walker_first & command_ok;
    if RULE_SPARE_LOOKUPS & spared & !spare_spent then
      walker_turn := false;
    end;
    late_pass := RULE_LATE_PASSES_DRAIN & late_now;
    if RULE_PASS_DRAIN_ONCE & drain_passed then
      late_pass := false;
    end;
    grant_command := !blocked & command_ok & (walker_turn | !slice_ok);
    grant_slice := (!blocked | late_pass) & slice_ok & !walker_turn;

    -- Check the write-back bound
    if urgent & (grant_slice | grant_command) then
      if full_reads = DRAIN_BOUND - 1 then
        error "a full write buffer gave three slots in a row to reads";
      end;
      full_reads := full_reads + 1;
    else
      full_reads := 0;
    end;

    -- Check the walker bound. Every cycle in which the command is eligible
    -- and not granted counts, spared lookups and write-backs included.
    if command_ok & grant_slice & walker_first
       & !(RULE_SPARE_LOOKUPS & spared & !spare_spent) then
      error "an eligible walker command lost a fourth slot to a queued read";
    end;
    if grant_command then
      command_wait := 0;
    elsif command_ok then
      if command_wait = WALKER_BOUND - 1 then
        error "an eligible walker command was not granted within its bound";
      end;
      command_wait := command_wait + 1;
    end;

    -- Count the slots that the command loses and the lookups that it spares
    if grant_command then
      walker_wait := 0;
    elsif command_ok & grant_slice & !walker_first then
      walker_wait := walker_wait + 1;
    end;
    if grant_command then
      spare_count := 0;
    elsif RULE_SPARE_LIMIT & walker_first & command_ok & !drain_first
          & spared & !spare_spent then
      spare_count := spare_count + 1;
    end;

    -- Note whether the port's request waits for another request: an update
    -- of its set from the slice, a full response queue, a turn that two
    -- spared lookups put off, or a write-back that a late lookup put off
    if port.valid & !grant_slice & lookup(port.kind) then
      if RULE_SET_CONFLICT_WAIT & r2.valid then
        if changing(r2.kind) & from_slice(r2.kind) & r2.set = port.set then
          port_contended := true;
        end;
      end;
      if from_slice(port.kind) & queue_count = QUEUE_DEPTH then
        port_contended := true;
      end;
      if RULE_SPARE_LOOKUPS & walker_turn & spared & spare_spent then
        if traffic != FREE then
          error "a lone lookup lost its slot to a turn after two spares";
        end;
        port_contended := true;
      end;
      if blocked & late_now & drain_passed then
        port_contended := true;
      end;
    end;

    -- Mark the port's lookup that lost a slot while eligible
    if port.valid & !grant_slice & lookup(port.kind) then
      if slice_ok then
        port_lost := true;
      end;
      if RULE_WAIT_WHEN_ELIGIBLE then
        port.waited := port.waited | slice_ok;
      else
        port.waited := true;
      end;
    end;

    drain_passed := RULE_PASS_DRAIN_ONCE & drain_first & grant_slice
                    & port.kind = SECONDARY;
    drain_first := urgent & (grant_slice | grant_command);

    clear_stage(next);
    if grant_command then
      next := command;
      clear_stage(command);
    end;
    if grant_slice then
      next.valid := true;
      next.kind := port.kind;
      next.set := port.set;
      if r2.valid then
        next.passed := r2.set = port.set & passes(port.kind, r2.kind);
      end;
      if from_slice(port.kind) then
        if bank_epoch & port.answer != NONE then
          if epoch = CLOSED then
            error "secondary lookup sent after the epoch closed";
          end;
          if port.waited & !port_lost then
            error "a secondary lookup was sent late though its LOOKUP lost no slot";
          end;
          queue[queue_count] := port.answer;
        else
          queue[queue_count] := NONE;
        end;
        queue_count := queue_count + 1;
      end;
      clear_port();
    end;

    -- Time the waits of a lookup that waits for no other request
    if port.valid & lookup(port.kind) & !port_contended then
      if port.late then
        error "a late secondary lookup waited at R1";
      end;
      if port_wait = 1 then
        error "a free LOOKUP waited two cycles at R1";
      end;
    end;
    port_wait := 0;
    if port.valid & lookup(port.kind) & !port_contended then
      port_wait := 1;
    end;

    -- Forward the newest word of the set at R3
    if r3.valid then
      if RULE_R3_FORWARDING & word[r3.set].buffered then
        current := true;
      else
        current := word[r3.set].macro_current;
      end;
      if r4_writes & r4.set = r3.set then
        current := false;
      end;
      if !current & !r3.passed then
        error "R3 read a stale word, so an update is lost";
      end;
    end;

    -- Write the new word at R4 and release what it did not use
    if r4.valid then
      if r4_writes then
        if drain & drain_set = r4.set then
          -- The write-back frees the entry on the same edge as the merge.
          buffer_drain(drain_set);
          drain := false;
        else
          buffer_write(r4.set);
        end;
        word[r4.set].macro_current := false;
      end;
      if corrected & !r4.passed & !word[r4.set].buffered then
        -- A scrub takes a free entry that no request has reserved, or is
        -- dropped, because a later read corrects the word again. The count
        -- includes the reservation that R1 takes in this cycle.
        reserved := count_stages(true, false, false);
        if next.valid then
          if buffer_reserves(next.kind) then
            reserved := reserved + 1;
          end;
        end;
        if !RULE_SCRUB_UNRESERVED | buffer_count() + reserved < BUFFER_DEPTH then
          if buffer_count() < BUFFER_DEPTH then
            buffer_write(r4.set);
          end;
        end;
      end;
      if evict then
        if victims = VICTIM_DEPTH then
          error "R4 found the victim table full";
        end;
        victims := victims + 1;
      end;
    end;

    -- Write back the chosen word
    if drain then
      buffer_drain(drain_set);
    end;

    -- Advance the pipeline
    r4 := r3;
    r3 := r2;
    r2 := next;

    -- Answer the oldest request once both halves are in
    if queue_count > count_stages(false, false, true) then
      if queue[0] = NONE then
        for i: queue_slot_t do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    end;

    -- Register the map broadcast at the bank
    bank_epoch := (epoch = OPEN);
  end;
end;

-- Request arrival at the input register. A lone request comes only once the
-- one before it is answered. Secondary lookups served here are all late and
-- can arrive in every cycle, since they take no response-queue entry.

ruleset k: kind_t; s: set_t; a: answer_t; late: boolean do
  rule "request"
    !port.valid
    & (late = (k = SECONDARY))
    & (k = SECONDARY -> setup = WALKER_EXPORTS)
    & (from_slice(k) | k = SECONDARY
       | (k = INSERT & setup = SHARED_PORT & epoch = OPEN))
    & (a = NONE | (k = LOOKUP & setup = SHARED_PORT & epoch = OPEN))
    & (traffic = FREE | (queue_count = 0 & !secondary_in_flight()))
  ==>
  begin
    port.valid := true;
    port.kind := k;
    port.set := s;
    port.answer := a;
    port.late := late;
    port.waited := false;
    port_wait := 0;
    port_contended := false;
    port_lost := false;
  end;
end;

-- Walker command arrival

ruleset s: set_t; export: boolean do
  rule "walker command"
    !command.valid & setup != SHARED_PORT
    & export = (setup = WALKER_EXPORTS)
  ==>
  begin
    command.valid := true;
    if export then
      command.kind := EXPORT;
    else
      command.kind := INSERT;
    end;
    command.set := s;
  end;
end;

-- Fabric completes a back-invalidation

rule "BI completion"
  victims > 0
==>
begin
  victims := victims - 1;
end;

-- Secondary results from the two answering banks, each in its own order

ruleset a: answer_t do
  rule "secondary result"
    a != NONE & exists i: queue_slot_t do i < queue_count & queue[i] = a end
  ==>
  var
    found: boolean;
  begin
    if epoch = CLOSED then
      error "secondary result after the epoch closed";
    end;
    found := false;
    for i: queue_slot_t do
      if !found & i < queue_count then
        if RULE_MERGE_BY_INDEX then
          if queue[i] = a then
            queue[i] := NONE;
            found := true;
          end;
        elsif queue[i] != NONE then
          if queue[i] != a then
            error "secondary result merged into the wrong response";
          end;
          queue[i] := NONE;
          found := true;
        end;
      end;
    end;
  end;
end;

-- Epoch bit drop and close after the last secondary result

rule "epoch bit drop"
  epoch = OPEN & setup = SHARED_PORT
==>
begin
  epoch := DROPPED;
end;

rule "epoch close"
  epoch = DROPPED & !bank_epoch & secondary_count() = 0
==>
begin
  epoch := CLOSED;
end;
