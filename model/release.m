const
  ELEMENTS: 2;
  OTHER_LANE_RETURNS: 1;
  OTHER_LANE_HOLDS: 1;
  BACKGROUND_RETURNS: 6;
  BACKGROUND_OPS: 1;
  READ_LATENCY: 3;
  DRAIN_CYCLES: READ_LATENCY + 4;
  ALU_STAGES: 2;
  ORDINARY_OPERAND_ENTRIES: 2;
  ORDINARY_WRITEBACK_ENTRIES: 4;
  BUFFER_DEPTH: 4;
  FINISH_BOUND: 13;
  RESERVED: 1;
  ECO: false;
  FORWARD_AT_GRANT: true;

  OPERAND_QUEUE_DEPTH: ORDINARY_OPERAND_ENTRIES + RESERVED;
  WRITEBACK_QUEUE_DEPTH: ORDINARY_WRITEBACK_ENTRIES + RESERVED;
  OPS: BACKGROUND_OPS + 2;
  DEPENDENT: BACKGROUND_OPS;
  OVERWRITE: BACKGROUND_OPS + 1;
  GATHER_REGISTER: 1;
  PARITY_PATTERNS: 1 << (2 * BACKGROUND_OPS);
  ACCEPT_CHOICES: ELEMENTS + 3;

type
  element_t: 0..ELEMENTS-1;
  bank_t: 0..1;
  op_t: 0..OPS-1;
  operand_t: enum { A, B };
  generation_t: 0..1;
  register_t: 0..15;

  -- register contents of the gather destination
  value_t: enum { UNKNOWN, GATHERED_0, OVERWRITTEN_0, GATHERED_1, OVERWRITTEN_1 };

  return_t: record
    valid: boolean;
    tracked: boolean;
    element: element_t;
    bank: bank_t;
    generation: generation_t;
  end;

  read_t: record
    valid: boolean;
    operand: operand_t;
    op: op_t;
    element: element_t;
    memory: value_t;
    forwarded: boolean;
    value: value_t;
  end;

  operand_entry_t: record
    op: op_t;
    element: element_t;
    value: value_t;
  end;

  lane_t: record
    -- environment and reset
    generation: generation_t;
    resets: 0..1;
    drain: 0..DRAIN_CYCLES;
    quiet: 0..FINISH_BOUND;
    parity: 0..PARITY_PATTERNS-1;

    -- gather that the dependent operation waits for
    requested: array[element_t] of boolean;
    arrived: array[element_t] of boolean;
    other: 0..OTHER_LANE_RETURNS;
    holds: 0..OTHER_LANE_HOLDS;
    count: 0..ELEMENTS + OTHER_LANE_RETURNS;
    unwritten: 0..ELEMENTS;
    released: boolean;

    -- returns of older gathers
    background_requested: 0..BACKGROUND_RETURNS;
    background_unwritten: 0..BACKGROUND_RETURNS;

    channel: array[1..READ_LATENCY] of return_t;
    port: return_t;
    buffer: record
      count: 0..BUFFER_DEPTH;
      entry: array[0..BUFFER_DEPTH-1] of return_t;
    end;
    register: array[element_t] of value_t;

    -- operations in program order
    op: array[op_t] of record
      a_granted: 0..ELEMENTS;
      b_granted: 0..ELEMENTS;
      popped: 0..ELEMENTS;
      written: 0..ELEMENTS;
    end;
    started: boolean;
    a_op: 0..OPS;
    b_op: 0..OPS;
    reading: array[bank_t] of read_t;
    queue: array[operand_t] of record
      count: 0..OPERAND_QUEUE_DEPTH;
      entry: array[0..OPERAND_QUEUE_DEPTH-1] of operand_entry_t;
    end;
    pipe: array[1..ALU_STAGES] of record
      valid: boolean;
      op: op_t;
      element: element_t;
    end;
    writeback: record
      count: 0..WRITEBACK_QUEUE_DEPTH;
      entry: array[0..WRITEBACK_QUEUE_DEPTH-1] of record
        op: op_t;
        element: element_t;
      end;
    end;
  end;

var
  lane: lane_t;

function gathered(g: generation_t): value_t;
begin
  if g = 0 then
    return GATHERED_0;
  else
    return GATHERED_1;
  end;
end;

function overwritten(g: generation_t): value_t;
begin
  if g = 0 then
    return OVERWRITTEN_0;
  else
    return OVERWRITTEN_1;
  end;
end;

function source(k: op_t; x: operand_t; parity: 0..PARITY_PATTERNS-1): register_t;
begin
  if k = DEPENDENT then
    if x = A then
      return GATHER_REGISTER;
    else
      return 4;
    end;
  end;
  if x = A then
    return 4;
  elsif k < BACKGROUND_OPS & (parity >> (BACKGROUND_OPS + k)) % 2 = 1 then
    return 6;
  else
    return 5;
  end;
end;

function destination(k: op_t; parity: 0..PARITY_PATTERNS-1): register_t;
begin
  if k = OVERWRITE then
    return GATHER_REGISTER;
  elsif k = DEPENDENT then
    return 3;
  elsif (parity >> k) % 2 = 1 then
    return 5;
  else
    return 8;
  end;
end;

function bank_of(r: register_t; e: element_t): bank_t;
begin
  return (r + e) % 2;
end;

function tracked_bank(e: element_t): bank_t;
begin
  return bank_of(GATHER_REGISTER, e);
end;

function gather_free(): boolean;
begin
  return lane.count = 0 & lane.unwritten = 0;
end;

function environment_done(): boolean;
begin
  return lane.drain = 0
       & lane.started
       & lane.other = 0
       & lane.holds = 0
       & lane.background_requested = BACKGROUND_RETURNS
       & forall e: element_t do lane.requested[e] end;
end;

function finished(): boolean;
begin
  return environment_done()
       & gather_free()
       & lane.background_unwritten = 0
       & forall k: op_t do lane.op[k].written = ELEMENTS end;
end;

function accept_allowed(accept: 0..ACCEPT_CHOICES-1): boolean;
begin
  if accept = 0 then
    return true;
  end;
  if lane.drain > 0 then
    return false;
  end;
  if accept <= ELEMENTS then
    return !lane.requested[accept-1];
  end;
  return lane.background_requested < BACKGROUND_RETURNS;
end;

function inputs_allowed(accept: 0..ACCEPT_CHOICES-1; other: boolean; start: boolean; hold: boolean): boolean;
begin
  return accept_allowed(accept)
       & (!other | (lane.other > 0 & lane.drain = 0))
       & (!start | !lane.started)
       & (!hold | lane.holds > 0);
end;

procedure clear_return(var r: return_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure start_program(g: generation_t; parity: 0..PARITY_PATTERNS-1);
begin
  lane.generation := g;
  lane.parity := parity;
  lane.quiet := 0;
  for e: element_t do
    lane.requested[e] := false;
    lane.arrived[e] := false;
  end;
  lane.other := OTHER_LANE_RETURNS;
  lane.holds := OTHER_LANE_HOLDS;
  lane.count := ELEMENTS + OTHER_LANE_RETURNS;
  lane.unwritten := ELEMENTS;
  lane.released := false;
  lane.background_requested := 0;
  lane.background_unwritten := BACKGROUND_RETURNS;

  clear_return(lane.port);
  undefine lane.buffer;
  lane.buffer.count := 0;

  for k: op_t do
    lane.op[k].a_granted := 0;
    lane.op[k].b_granted := 0;
    lane.op[k].popped := 0;
    lane.op[k].written := 0;
  end;
  lane.started := false;
  lane.a_op := 0;
  lane.b_op := 0;
  for b: bank_t do
    clear_read(lane.reading[b]);
  end;
  undefine lane.queue;
  lane.queue[A].count := 0;
  lane.queue[B].count := 0;
  for i := 1 to ALU_STAGES do
    undefine lane.pipe[i];
    lane.pipe[i].valid := false;
  end;
  undefine lane.writeback;
  lane.writeback.count := 0;
end;

procedure initialise(parity: 0..PARITY_PATTERNS-1);
begin
  undefine lane;
  lane.resets := 0;
  lane.drain := 0;
  for i := 1 to READ_LATENCY do
    clear_return(lane.channel[i]);
  end;
  for e: element_t do
    lane.register[e] := UNKNOWN;
  end;
  start_program(0, parity);
end;

procedure advance_streams();
begin
  while lane.a_op < OPS & lane.op[lane.a_op].a_granted = ELEMENTS do
    lane.a_op := lane.a_op + 1;
  end;
  while lane.b_op < OPS & lane.op[lane.b_op].b_granted = ELEMENTS do
    lane.b_op := lane.b_op + 1;
  end;
end;

procedure cycle(accept: 0..ACCEPT_CHOICES-1; other: boolean; start: boolean; hold: boolean);
var
  old: lane_t;
  zero: boolean;
  decoded: boolean;
  threshold: 0..BUFFER_DEPTH;
  return_priority: boolean;
  return_written: boolean;
  written_writeback: array[0..WRITEBACK_QUEUE_DEPTH-1] of boolean;
  pipe_written: boolean;
  found: boolean;
  in_flight: 0..16;
  busy_bank: array[bank_t] of boolean;
  to_queue: array[operand_t] of 0..2;
  pending: 0..8;
  pop: boolean;
  ordinary_stall: boolean;
  release: boolean;
  release_head: boolean;
  first: operand_t;
  total: array[operand_t] of 0..OPS * ELEMENTS;
  stopped: array[operand_t] of boolean;
  has_cursor: array[operand_t] of boolean;
  cursor_op: array[operand_t] of op_t;
  cursor_element: array[operand_t] of element_t;
  granted: boolean;
  k: op_t;
  e: element_t;
  b: bank_t;
  x: operand_t;
  n: 0..BUFFER_DEPTH;
  m: 0..WRITEBACK_QUEUE_DEPTH;
  r: return_t;
  z: bank_t;
begin
  old := lane;

  -- return decode and slot count
  zero := false;
  decoded := false;
  if old.port.valid & old.drain = 0 then
    if old.port.generation != old.generation then
      error "stale return reached a reused slot";
    end;
    decoded := true;
    if old.port.tracked then
      e := old.port.element;
      if !old.requested[e] | old.arrived[e] then
        error "return for a tag that is not in flight";
      end;
      lane.arrived[e] := true;
      lane.count := lane.count - 1;
    end;
  end;
  if other then
    lane.other := lane.other - 1;
    lane.count := lane.count - 1;
  end;
  if old.count > 0 & lane.count = 0 then
    zero := true;
    lane.released := true;
  end;

  -- bank write ports
  if ECO then
    threshold := 3;
  else
    threshold := BUFFER_DEPTH;
  end;
  return_priority := old.buffer.count >= threshold;
  cover "return write takes priority" return_priority;
  return_written := false;
  pipe_written := false;
  for i := 0 to WRITEBACK_QUEUE_DEPTH-1 do
    written_writeback[i] := false;
  end;
  for y: bank_t do
    b := y;
    if return_priority & old.buffer.entry[0].bank = b then
      return_written := true;
    else
      found := false;
      for i := 0 to WRITEBACK_QUEUE_DEPTH-1 do
        if !found & i < old.writeback.count then
          if bank_of(destination(old.writeback.entry[i].op, old.parity), old.writeback.entry[i].element) = b then
            found := true;
            written_writeback[i] := true;
          end;
        end;
      end;
      if !found & old.pipe[ALU_STAGES].valid then
        if bank_of(destination(old.pipe[ALU_STAGES].op, old.parity), old.pipe[ALU_STAGES].element) = b then
          found := true;
          pipe_written := true;
        end;
      end;
      if !found & old.buffer.count > 0 then
        if old.buffer.entry[0].bank = b then
          return_written := true;
        end;
      end;
    end;
  end;

  -- writebacks that the queue must still take
  in_flight := 0;
  for j: op_t do
    if old.op[j].a_granted > old.op[j].b_granted then
      in_flight := in_flight + old.op[j].a_granted - old.op[j].popped;
    else
      in_flight := in_flight + old.op[j].b_granted - old.op[j].popped;
    end;
  end;
  for i := 1 to ALU_STAGES-1 do
    if old.pipe[i].valid then
      in_flight := in_flight + 1;
    end;
  end;
  if old.pipe[ALU_STAGES].valid & !pipe_written then
    in_flight := in_flight + 1;
  end;
  for i := 0 to WRITEBACK_QUEUE_DEPTH-1 do
    if i < old.writeback.count & !written_writeback[i] then
      in_flight := in_flight + 1;
    end;
  end;

  -- operand reads
  pop := old.queue[A].count > 0 & old.queue[B].count > 0;
  -- another lane's return priority holds this lane's ordinary reads too, because the lanes read in one step
  ordinary_stall := return_priority | hold;
  if hold then
    lane.holds := lane.holds - 1;
  end;
  for y: bank_t do
    busy_bank[y] := false;
    clear_read(lane.reading[y]);
  end;
  total[A] := 0;
  total[B] := 0;
  for j: op_t do
    total[A] := total[A] + old.op[j].a_granted;
    total[B] := total[B] + old.op[j].b_granted;
  end;
  for y: operand_t do
    to_queue[y] := 0;
    stopped[y] := false;
    if y = A then
      has_cursor[y] := old.started & old.a_op < OPS;
      if has_cursor[y] then
        cursor_op[y] := old.a_op;
        cursor_element[y] := old.op[old.a_op].a_granted;
      end;
    else
      has_cursor[y] := old.started & old.b_op < OPS;
      if has_cursor[y] then
        cursor_op[y] := old.b_op;
        cursor_element[y] := old.op[old.b_op].b_granted;
      end;
    end;
  end;
  release_head := has_cursor[A] & cursor_op[A] = DEPENDENT & cursor_element[A] = 0 & lane.released;
  if total[B] < total[A] then
    first := B;
  else
    first := A;
  end;

  -- the release read first, then two reads of the lagging stream, then two of the other
  for turn := 0 to 4 do
    if turn = 0 then
      x := A;
    elsif turn <= 2 then
      x := first;
    elsif first = A then
      x := B;
    else
      x := A;
    end;
    if has_cursor[x] & !stopped[x] & (turn > 0 | release_head) then
      k := cursor_op[x];
      e := cursor_element[x];
      release := k = DEPENDENT & x = A & e = 0;
      b := bank_of(source(k, x, old.parity), e);
      granted := false;
      if (k != DEPENDENT | lane.released) & (k != OVERWRITE | (old.count = 0 & old.unwritten = 0)) then
        if release then
          granted := !busy_bank[b];
        elsif !busy_bank[b] & ordinary_stall then
          cover "ordinary read held by a return priority" true;
        elsif !busy_bank[b] & !ordinary_stall then
          pending := old.queue[x].count + to_queue[x];
          for z: bank_t do
            if old.reading[z].valid & old.reading[z].operand = x then
              pending := pending + 1;
            end;
          end;
          if pop then
            pending := pending - 1;
          end;
          granted := pending + 1 + RESERVED <= OPERAND_QUEUE_DEPTH;
          if (x = A & lane.op[k].b_granted <= e) | (x = B & lane.op[k].a_granted <= e) then
            granted := granted & in_flight + 1 + RESERVED <= WRITEBACK_QUEUE_DEPTH;
            if granted then
              in_flight := in_flight + 1;
            end;
          end;
        end;
      end;
      if turn = 0 then
        cover "release read granted in the zero cycle" zero & granted;
        assert granted "release read lost its bank";
      end;
      if granted then
        busy_bank[b] := true;
        to_queue[x] := to_queue[x] + 1;
        alias g: lane.reading[b] do
          g.valid := true;
          g.operand := x;
          g.op := k;
          g.element := e;
          g.forwarded := false;
          if k = DEPENDENT & x = A then
            -- the macro returns the old word when the same edge writes it, so the word is taken before this cycle's writes
            g.memory := old.register[e];
            if FORWARD_AT_GRANT then
              for i := 0 to BUFFER_DEPTH-1 do
                if i < old.buffer.count then
                  if old.buffer.entry[i].tracked & old.buffer.entry[i].element = e then
                    g.forwarded := true;
                    g.value := gathered(old.buffer.entry[i].generation);
                  end;
                end;
              end;
              if decoded & old.port.tracked & old.port.element = e then
                g.forwarded := true;
                g.value := gathered(old.port.generation);
              end;
            end;
          end;
        end;
        if x = A then
          lane.op[k].a_granted := e + 1;
        else
          lane.op[k].b_granted := e + 1;
        end;
        if to_queue[x] = 2 then
          stopped[x] := true;
        end;
        if e + 1 < ELEMENTS then
          cursor_element[x] := e + 1;
        elsif k + 1 < OPS then
          cursor_op[x] := k + 1;
          cursor_element[x] := 0;
        else
          has_cursor[x] := false;
        end;
      else
        stopped[x] := true;
      end;
    end;
  end;
  advance_streams();

  -- alu input and pipeline
  for i := 1 to ALU_STAGES do
    if i < ALU_STAGES then
      lane.pipe[ALU_STAGES-i+1] := old.pipe[ALU_STAGES-i];
    end;
  end;
  undefine lane.pipe[1];
  lane.pipe[1].valid := false;
  if pop then
    assert old.queue[A].entry[0].op = old.queue[B].entry[0].op
         & old.queue[A].entry[0].element = old.queue[B].entry[0].element "operand queues out of step";
    k := old.queue[A].entry[0].op;
    lane.pipe[1].valid := true;
    lane.pipe[1].op := k;
    lane.pipe[1].element := old.queue[A].entry[0].element;
    lane.op[k].popped := lane.op[k].popped + 1;
    for y: operand_t do
      for i := 0 to OPERAND_QUEUE_DEPTH-2 do
        lane.queue[y].entry[i] := lane.queue[y].entry[i+1];
      end;
      undefine lane.queue[y].entry[OPERAND_QUEUE_DEPTH-1];
      lane.queue[y].count := lane.queue[y].count - 1;
    end;
  end;

  -- read data into the operand queues, in program order
  for turn := 0 to 1 do
    if old.reading[0].valid & old.reading[1].valid
       & old.reading[0].operand = old.reading[1].operand
       & old.reading[1].op * ELEMENTS + old.reading[1].element < old.reading[0].op * ELEMENTS + old.reading[0].element then
      z := 1 - turn;
    else
      z := turn;
    end;
    alias d: old.reading[z] do
      if d.valid then
        alias q: lane.queue[d.operand] do
          if q.count = OPERAND_QUEUE_DEPTH then
            error "operand queue overflow";
          end;
          q.entry[q.count].op := d.op;
          q.entry[q.count].element := d.element;
          if d.op = DEPENDENT & d.operand = A then
            -- matching here misses the entry that left the buffer at the read edge
            if !FORWARD_AT_GRANT then
              for i := 0 to BUFFER_DEPTH-1 do
                if i < old.buffer.count then
                  if old.buffer.entry[i].tracked & old.buffer.entry[i].element = d.element then
                    d.forwarded := true;
                    d.value := gathered(old.buffer.entry[i].generation);
                  end;
                end;
              end;
              if old.port.valid & old.drain = 0 & old.port.tracked & old.port.element = d.element then
                d.forwarded := true;
                d.value := gathered(old.port.generation);
              end;
            end;
            if !d.forwarded then
              d.value := d.memory;
            end;
            cover "dependent read forwarded" d.forwarded;
            assert d.value = gathered(old.generation) "dependent read got stale data";
            q.entry[q.count].value := d.value;
          end;
          q.count := q.count + 1;
        end;
      end;
    end;
  end;

  -- register writes
  if return_written then
    r := old.buffer.entry[0];
    if r.tracked then
      assert old.register[r.element] != overwritten(old.generation) "return write after the overwrite";
      lane.register[r.element] := gathered(r.generation);
      lane.unwritten := lane.unwritten - 1;
    else
      lane.background_unwritten := lane.background_unwritten - 1;
    end;
  end;
  for i := 0 to WRITEBACK_QUEUE_DEPTH-1 do
    if written_writeback[i] then
      k := old.writeback.entry[i].op;
      lane.op[k].written := lane.op[k].written + 1;
      if k = OVERWRITE then
        lane.register[old.writeback.entry[i].element] := overwritten(old.generation);
      end;
    end;
  end;
  if pipe_written then
    k := old.pipe[ALU_STAGES].op;
    lane.op[k].written := lane.op[k].written + 1;
    if k = OVERWRITE then
      lane.register[old.pipe[ALU_STAGES].element] := overwritten(old.generation);
    end;
  end;

  -- writeback queue
  undefine lane.writeback;
  m := 0;
  for i := 0 to WRITEBACK_QUEUE_DEPTH-1 do
    if i < old.writeback.count & !written_writeback[i] then
      lane.writeback.entry[m] := old.writeback.entry[i];
      m := m + 1;
    end;
  end;
  if old.pipe[ALU_STAGES].valid & !pipe_written then
    if m = WRITEBACK_QUEUE_DEPTH then
      error "writeback lost";
    end;
    lane.writeback.entry[m].op := old.pipe[ALU_STAGES].op;
    lane.writeback.entry[m].element := old.pipe[ALU_STAGES].element;
    m := m + 1;
  end;
  lane.writeback.count := m;

  -- return buffer
  undefine lane.buffer;
  n := 0;
  for i := 0 to BUFFER_DEPTH-1 do
    if i < old.buffer.count & !(i = 0 & return_written) then
      lane.buffer.entry[n] := old.buffer.entry[i];
      n := n + 1;
    end;
  end;
  if decoded then
    if n = BUFFER_DEPTH then
      error "return buffer overflow";
    end;
    lane.buffer.entry[n] := old.port;
    n := n + 1;
  end;
  lane.buffer.count := n;
  cover "return buffer at three entries" n >= 3;

  -- pseudo-channel latency
  lane.port := old.channel[READ_LATENCY];
  for i := 1 to READ_LATENCY-1 do
    lane.channel[READ_LATENCY-i+1] := old.channel[READ_LATENCY-i];
  end;
  clear_return(lane.channel[1]);
  if accept > 0 then
    alias c: lane.channel[1] do
      c.valid := true;
      c.generation := old.generation;
      if accept <= ELEMENTS then
        c.tracked := true;
        c.element := accept - 1;
        c.bank := tracked_bank(accept - 1);
        lane.requested[accept-1] := true;
      else
        c.tracked := false;
        c.bank := accept - ELEMENTS - 1;
        lane.background_requested := lane.background_requested + 1;
      end;
    end;
  end;

  if start then
    lane.started := true;
  end;

  if old.drain > 0 then
    lane.drain := old.drain - 1;
  end;

  -- progress
  if environment_done() then
    assert old.quiet < FINISH_BOUND "program did not finish within the bound after its last input";
    lane.quiet := old.quiet + 1;
  else
    lane.quiet := 0;
  end;
end;

-- after a reset only the gather that reuses the slot is run
procedure core_reset();
var
  parity: 0..PARITY_PATTERNS-1;
begin
  parity := lane.parity;
  lane.resets := 1;
  lane.drain := DRAIN_CYCLES;
  clear_return(lane.port);
  for i := 1 to READ_LATENCY-1 do
    lane.channel[READ_LATENCY-i+1] := lane.channel[READ_LATENCY-i];
  end;
  clear_return(lane.channel[1]);
  start_program(1, parity);
  lane.background_requested := BACKGROUND_RETURNS;
  lane.background_unwritten := 0;
  lane.holds := 0;
  for k: op_t do
    lane.op[k].a_granted := ELEMENTS;
    lane.op[k].b_granted := ELEMENTS;
    lane.op[k].popped := ELEMENTS;
    lane.op[k].written := ELEMENTS;
  end;
  lane.started := true;
  lane.a_op := OPS;
  lane.b_op := OPS;
end;

ruleset parity: 0..PARITY_PATTERNS-1 do
  startstate "program"
  begin
    initialise(parity);
  end;
end;

ruleset accept: 0..ACCEPT_CHOICES-1; other: boolean; start: boolean; hold: boolean do
  rule "cycle"
    !finished() & inputs_allowed(accept, other, start, hold)
  ==>
  begin
    cycle(accept, other, start, hold);
  end;
end;

rule "core reset"
  !finished() & lane.resets = 0
==>
begin
  core_reset();
end;

ruleset parity: 0..PARITY_PATTERNS-1 do
  rule "next program"
    finished()
  ==>
  begin
    initialise(parity);
  end;
end;

invariant "overwrite waits for the last return write"
  forall e: element_t do
    lane.register[e] = overwritten(lane.generation) -> (lane.count = 0 & lane.unwritten = 0)
  end;

invariant "gather register holds the overwrite at the end"
  finished() & lane.resets = 0 -> forall e: element_t do lane.register[e] = overwritten(lane.generation) end;
