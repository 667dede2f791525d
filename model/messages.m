const
  LANES: 2;
  CHANNELS: 2;
  WORDS: 3;
  SLOTS: 2;
  COMMANDS: 3;
  LANE_ELEMENTS: 1;
  ADDRESS_QUEUE_DEPTH: 2;
  BANK_QUEUE_DEPTH: 2;
  BUFFER_DEPTH: 2;
  READ_LATENCY: 1;
  BYPASS_BOUND: 2;
  CROSSING_RULE: true;

  COMMAND_ELEMENTS: LANES * LANE_ELEMENTS;
  KIND_PATTERNS: 1 << COMMANDS;
  READY_PATTERNS: 1 << CHANNELS;
  GRANT_PATTERNS: 1 << CHANNELS;
  WORD_PATTERNS: WORDS * WORDS;

type
  lane_t: 0..LANES-1;
  channel_t: 0..CHANNELS-1;
  word_t: 0..WORDS-1;
  row_t: 0..(WORDS-1)/CHANNELS;
  slot_t: 0..SLOTS-1;
  command_t: 0..COMMANDS-1;
  element_t: 0..LANE_ELEMENTS-1;
  value_t: 0..COMMANDS;
  count_t: 0..COMMAND_ELEMENTS;
  kind_t: enum { GATHER, SCATTER };
  phase_t: enum { WAITING, PUSHING, PUSHED, DONE };
  progress_t: enum { IDLE, FLIGHT, ARRIVED, WRITTEN };

  request_t: record
    command: command_t;
    write: boolean;
    word: word_t;
    lane: lane_t;
    element: element_t;
    slot: slot_t;
  end;

  return_t: record
    valid: boolean;
    slot: slot_t;
    lane: lane_t;
    element: element_t;
    data: value_t;
  end;

  buffer_entry_t: record
    slot: slot_t;
    element: element_t;
    data: value_t;
  end;

var
  command: array[command_t] of record
    kind: kind_t;
    phase: phase_t;
    pushed: 0..LANE_ELEMENTS;
    slot: slot_t;
    writes: count_t;
  end;
  next_command: 0..COMMANDS;
  program_memory: array[word_t] of value_t;

  address_queue: array[lane_t] of record
    count: 0..ADDRESS_QUEUE_DEPTH;
    entry: array[0..ADDRESS_QUEUE_DEPTH-1] of request_t;
  end;

  bank_queue: array[channel_t] of record
    count: 0..BANK_QUEUE_DEPTH;
    entry: array[0..BANK_QUEUE_DEPTH-1] of request_t;
    bypassed: 0..BYPASS_BOUND;
  end;
  row_open: array[channel_t] of boolean;
  open_row: array[channel_t] of row_t;

  port: array[channel_t] of record
    valid: boolean;
    request: request_t;
  end;
  port_first: channel_t;

  memory: array[word_t] of value_t;
  pipe: array[channel_t] of array[1..READ_LATENCY] of return_t;
  return_flop: array[channel_t] of return_t;

  return_buffer: array[lane_t] of record
    count: 0..BUFFER_DEPTH;
    entry: array[0..BUFFER_DEPTH-1] of buffer_entry_t;
  end;

  slot: array[slot_t] of record
    busy: boolean;
    command: command_t;
    count: count_t;
    unwritten: count_t;
    progress: array[lane_t] of array[element_t] of progress_t;
    expect: array[lane_t] of array[element_t] of value_t;
  end;
  release: array[slot_t] of boolean;

function channel_of(w: word_t): channel_t;
begin
  return w % CHANNELS;
end;

function row_of(w: word_t): row_t;
begin
  return w / CHANNELS;
end;

function bit(pattern: 0..255; i: 0..7): boolean;
begin
  return (pattern >> i) % 2 = 1;
end;

function lane_word(pattern: 0..WORD_PATTERNS-1; l: lane_t): word_t;
begin
  if l = 0 then
    return pattern % WORDS;
  else
    return pattern / WORDS;
  end;
end;

function finished(): boolean;
begin
  return next_command = COMMANDS & forall c: command_t do command[c].phase = DONE end;
end;

function slot_free(): boolean;
begin
  return exists s: slot_t do !slot[s].busy end;
end;

function can_push(): boolean;
var
  c: command_t;
begin
  if next_command = COMMANDS then
    return false;
  end;
  c := next_command;
  if exists l: lane_t do address_queue[l].count = ADDRESS_QUEUE_DEPTH end then
    return false;
  end;
  if command[c].phase = WAITING & command[c].kind = GATHER then
    return slot_free();
  end;
  return true;
end;

-- a read may pass reads of older commands, nothing else
function may_cross(l: lane_t): boolean;
var
  c: command_t;
begin
  if !CROSSING_RULE then
    return true;
  end;
  c := address_queue[l].entry[0].command;
  for older: command_t do
    if older < c then
      if !(command[older].kind = GATHER & command[c].kind = GATHER) then
        for other: lane_t do
          for i := 0 to ADDRESS_QUEUE_DEPTH-1 do
            if i < address_queue[other].count then
              if address_queue[other].entry[i].command = older then
                return false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- row-hit pick, oldest first, index BANK_QUEUE_DEPTH for none
function pick(p: channel_t): 0..BANK_QUEUE_DEPTH;
begin
  if bank_queue[p].count = 0 then
    return BANK_QUEUE_DEPTH;
  end;
  if bank_queue[p].bypassed = BYPASS_BOUND | !row_open[p] then
    return 0;
  end;
  for i := 0 to BANK_QUEUE_DEPTH-1 do
    if i < bank_queue[p].count then
      if row_of(bank_queue[p].entry[i].word) = open_row[p] then
        return i;
      end;
    end;
  end;
  return 0;
end;

procedure clear_return(var r: return_t);
begin
  undefine r;
  r.valid := false;
end;

procedure remove_bank_entry(p: channel_t; i: 0..BANK_QUEUE_DEPTH-1);
begin
  alias q: bank_queue[p] do
    for j := 0 to BANK_QUEUE_DEPTH-2 do
      if j >= i & j + 1 < q.count then
        q.entry[j] := q.entry[j+1];
      end;
    end;
    undefine q.entry[q.count-1];
    q.count := q.count - 1;
  end;
end;

function tag_copies(s: slot_t; l: lane_t; e: element_t): 0..32;
var
  n: 0..32;
begin
  n := 0;
  for k: lane_t do
    for i := 0 to ADDRESS_QUEUE_DEPTH-1 do
      if i < address_queue[k].count then
        alias r: address_queue[k].entry[i] do
          if !r.write & r.slot = s & r.lane = l & r.element = e then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for p: channel_t do
    for i := 0 to BANK_QUEUE_DEPTH-1 do
      if i < bank_queue[p].count then
        alias r: bank_queue[p].entry[i] do
          if !r.write & r.slot = s & r.lane = l & r.element = e then
            n := n + 1;
          end;
        end;
      end;
    end;
    if port[p].valid then
      alias r: port[p].request do
        if !r.write & r.slot = s & r.lane = l & r.element = e then
          n := n + 1;
        end;
      end;
    end;
    for i := 1 to READ_LATENCY do
      if pipe[p][i].valid & pipe[p][i].slot = s & pipe[p][i].lane = l & pipe[p][i].element = e then
        n := n + 1;
      end;
    end;
    if return_flop[p].valid & return_flop[p].slot = s & return_flop[p].lane = l & return_flop[p].element = e then
      n := n + 1;
    end;
  end;
  for i := 0 to BUFFER_DEPTH-1 do
    if i < return_buffer[l].count then
      if return_buffer[l].entry[i].slot = s & return_buffer[l].entry[i].element = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function presenting(): 0..READY_PATTERNS-1;
var
  n: 0..READY_PATTERNS-1;
begin
  n := 0;
  for q: channel_t do
    if port[q].valid then
      n := n + (1 << q);
    end;
  end;
  return n;
end;

-- bank queues that two lanes want in this cycle
function contested(): 0..GRANT_PATTERNS-1;
var
  n: 0..GRANT_PATTERNS-1;
  wanted: boolean;
  both: boolean;
begin
  n := 0;
  for q: channel_t do
    wanted := false;
    both := false;
    for k: lane_t do
      if address_queue[k].count > 0 then
        if channel_of(address_queue[k].entry[0].word) = q & may_cross(k) then
          both := wanted;
          wanted := true;
        end;
      end;
    end;
    if both & bank_queue[q].count < BANK_QUEUE_DEPTH then
      n := n + (1 << q);
    end;
  end;
  return n;
end;

function inputs_used(ready: 0..READY_PATTERNS-1; grant: 0..GRANT_PATTERNS-1): boolean;
begin
  return (ready | presenting()) = presenting() & (grant | contested()) = contested();
end;

-- weighted distance of every element and command from completion
function remaining_work(): 0..255;
var
  n: 0..255;
begin
  n := 0;
  for c: command_t do
    if c >= next_command then
      if command[c].phase = WAITING then
        n := n + COMMAND_ELEMENTS * 7;
      else
        n := n + (LANE_ELEMENTS - command[c].pushed) * LANES * 7;
      end;
    end;
    if command[c].phase != DONE then
      n := n + 2;
    end;
  end;
  for s: slot_t do
    if release[s] then
      n := n - 1;
    end;
  end;
  for k: lane_t do
    n := n + address_queue[k].count * 6 + return_buffer[k].count;
  end;
  for q: channel_t do
    n := n + bank_queue[q].count * 5;
    if port[q].valid then
      n := n + 4;
    end;
    for i := 1 to READ_LATENCY do
      if pipe[q][i].valid then
        n := n + 2 + READ_LATENCY - i + 1;
      end;
    end;
    if return_flop[q].valid then
      n := n + 2;
    end;
  end;
  return n;
end;

procedure initialise(kinds: 0..KIND_PATTERNS-1);
begin
  undefine command;
  for c: command_t do
    command[c].phase := WAITING;
    if bit(kinds, c) then
      command[c].kind := SCATTER;
    else
      command[c].kind := GATHER;
    end;
  end;
  next_command := 0;
  for w: word_t do
    program_memory[w] := 0;
    memory[w] := 0;
  end;

  undefine address_queue;
  for l: lane_t do
    address_queue[l].count := 0;
  end;

  undefine bank_queue;
  undefine open_row;
  for p: channel_t do
    bank_queue[p].count := 0;
    bank_queue[p].bypassed := 0;
    row_open[p] := false;
    port[p].valid := false;
    undefine port[p].request;
    for i := 1 to READ_LATENCY do
      clear_return(pipe[p][i]);
    end;
    clear_return(return_flop[p]);
  end;
  port_first := 0;

  undefine return_buffer;
  for l: lane_t do
    return_buffer[l].count := 0;
  end;

  undefine slot;
  for s: slot_t do
    slot[s].busy := false;
    release[s] := false;
  end;
end;

procedure cycle(ready: 0..READY_PATTERNS-1; grant: 0..GRANT_PATTERNS-1; push: boolean; words: 0..WORD_PATTERNS-1);
var
  presented: array[channel_t] of record
    valid: boolean;
    request: request_t;
  end;
  bank_count: array[channel_t] of 0..BANK_QUEUE_DEPTH;
  held: array[lane_t] of boolean;
  claimed: array[lane_t] of boolean;
  first: channel_t;
  arrivals: array[lane_t] of 0..CHANNELS;
  candidate: array[lane_t] of boolean;
  entry: buffer_entry_t;
  r: request_t;
  t: return_t;
  i: 0..BANK_QUEUE_DEPTH;
  p: channel_t;
  l: lane_t;
  c: command_t;
  e: element_t;
  w: word_t;
  chosen: boolean;
  before: 0..255;
  must_advance: boolean;
begin
  before := remaining_work();
  must_advance := forall q: channel_t do !port[q].valid end
                  | exists q: channel_t do port[q].valid & bit(ready, q) end;
  for q: channel_t do
    presented[q].valid := port[q].valid;
    presented[q].request := port[q].request;
    bank_count[q] := bank_queue[q].count;
  end;

  -- slot release
  for s: slot_t do
    if release[s] then
      if !slot[s].busy then
        error "release of a free slot";
      end;
      c := slot[s].command;
      if command[c].phase != PUSHED then
        error "release of a slot whose command is still pushing elements";
      end;
      command[c].phase := DONE;
      undefine command[c].slot;
      undefine slot[s];
      slot[s].busy := false;
      release[s] := false;
    end;
  end;

  -- return buffer writes
  for k: lane_t do
    alias b: return_buffer[k] do
      if b.count > 0 then
        entry := b.entry[0];
        for j := 0 to BUFFER_DEPTH-2 do
          b.entry[j] := b.entry[j+1];
        end;
        undefine b.entry[BUFFER_DEPTH-1];
        b.count := b.count - 1;
        alias s: slot[entry.slot] do
          if !s.busy then
            error "buffer write to a free slot";
          end;
          assert s.progress[k][entry.element] = ARRIVED "buffer write of an element that has not arrived";
          assert entry.data = s.expect[k][entry.element] "gather wrote stale data";
          s.progress[k][entry.element] := WRITTEN;
          s.unwritten := s.unwritten - 1;
        end;
      end;
    end;
  end;

  -- returns from the port flops
  for k: lane_t do
    arrivals[k] := 0;
  end;
  for q: channel_t do
    if return_flop[q].valid then
      t := return_flop[q];
      if !slot[t.slot].busy then
        error "return to a free slot";
      end;
      if slot[t.slot].progress[t.lane][t.element] != FLIGHT then
        error "return for a tag that is not in flight";
      end;
      arrivals[t.lane] := arrivals[t.lane] + 1;
      assert arrivals[t.lane] <= 1 "two returns for one lane in one cycle";
      slot[t.slot].progress[t.lane][t.element] := ARRIVED;
      slot[t.slot].count := slot[t.slot].count - 1;
      alias b: return_buffer[t.lane] do
        if b.count = BUFFER_DEPTH then
          error "return buffer overflow";
        end;
        b.entry[b.count].slot := t.slot;
        b.entry[b.count].element := t.element;
        b.entry[b.count].data := t.data;
        b.count := b.count + 1;
      end;
    end;
  end;

  -- read latency
  for q: channel_t do
    return_flop[q] := pipe[q][READ_LATENCY];
    for j := 1 to READ_LATENCY do
      if j < READ_LATENCY then
        pipe[q][READ_LATENCY-j+1] := pipe[q][READ_LATENCY-j];
      end;
    end;
    clear_return(pipe[q][1]);
  end;

  -- port loads
  for k: lane_t do
    held[k] := false;
    claimed[k] := false;
  end;
  for q: channel_t do
    if presented[q].valid & !bit(ready, q) & !presented[q].request.write then
      held[presented[q].request.lane] := true;
    end;
  end;
  first := port_first;
  for n := 0 to CHANNELS-1 do
    p := (port_first + n) % CHANNELS;
    if !presented[p].valid | bit(ready, p) then
      port[p].valid := false;
      undefine port[p].request;
      i := pick(p);
      if i < BANK_QUEUE_DEPTH then
        r := bank_queue[p].entry[i];
        if !r.write & claimed[r.lane] then
          -- a pick held back by another new pick goes first in the next cycle, so no port starves
          cover "lane rule holds a pick" true;
          first := p;
        elsif r.write | !held[r.lane] then
          for j := 0 to BANK_QUEUE_DEPTH-1 do
            if j < i then
              assert bank_queue[p].entry[j].word != r.word "entry passed an older entry to the same word";
            end;
          end;
          if !r.write then
            claimed[r.lane] := true;
          end;
          port[p].valid := true;
          port[p].request := r;
          if i = 0 then
            cover "oldest entry offered at the bound" bank_queue[p].bypassed = BYPASS_BOUND & row_open[p] & row_of(r.word) != open_row[p];
            bank_queue[p].bypassed := 0;
          else
            cover "row hit passes the oldest entry" true;
            assert bank_queue[p].bypassed < BYPASS_BOUND "oldest entry bypassed past the bound";
            bank_queue[p].bypassed := bank_queue[p].bypassed + 1;
          end;
          remove_bank_entry(p, i);
        end;
      end;
    end;
  end;
  port_first := first;

  -- transfers
  for q: channel_t do
    if presented[q].valid & bit(ready, q) then
      r := presented[q].request;
      row_open[q] := true;
      open_row[q] := row_of(r.word);
      if r.write then
        memory[r.word] := r.command + 1;
        command[r.command].writes := command[r.command].writes - 1;
        if command[r.command].writes = 0 & command[r.command].phase = PUSHED then
          command[r.command].phase := DONE;
          undefine command[r.command].writes;
        end;
      else
        pipe[q][1].valid := true;
        pipe[q][1].slot := r.slot;
        pipe[q][1].lane := r.lane;
        pipe[q][1].element := r.element;
        pipe[q][1].data := memory[r.word];
      end;
    end;
  end;

  -- crossbar
  for k: lane_t do
    candidate[k] := address_queue[k].count > 0;
    if candidate[k] then
      candidate[k] := may_cross(k);
      cover "crossing rule holds an element" !candidate[k];
    end;
  end;
  for q: channel_t do
    if bank_count[q] < BANK_QUEUE_DEPTH then
      chosen := false;
      for n := 0 to LANES-1 do
        l := (n + (grant >> q) % 2) % LANES;
        if !chosen & candidate[l] then
          if channel_of(address_queue[l].entry[0].word) = q then
            chosen := true;
            alias b: bank_queue[q] do
              b.entry[b.count] := address_queue[l].entry[0];
              b.count := b.count + 1;
            end;
            alias a: address_queue[l] do
              for j := 0 to ADDRESS_QUEUE_DEPTH-2 do
                a.entry[j] := a.entry[j+1];
              end;
              undefine a.entry[ADDRESS_QUEUE_DEPTH-1];
              a.count := a.count - 1;
            end;
            candidate[l] := false;
          end;
        end;
      end;
    end;
  end;

  -- element push
  if push then
    c := next_command;
    if command[c].phase = WAITING then
      command[c].phase := PUSHING;
      command[c].pushed := 0;
      if command[c].kind = GATHER then
        chosen := false;
        for s: slot_t do
          if !chosen & !slot[s].busy then
            chosen := true;
            for k: lane_t do
              for x: element_t do
                assert tag_copies(s, k, x) = 0 "tag reused while in flight";
              end;
            end;
            cover "slot reused" c >= SLOTS;
            slot[s].busy := true;
            slot[s].command := c;
            slot[s].count := COMMAND_ELEMENTS;
            slot[s].unwritten := COMMAND_ELEMENTS;
            for k: lane_t do
              for x: element_t do
                slot[s].progress[k][x] := IDLE;
              end;
            end;
            command[c].slot := s;
          end;
        end;
      else
        command[c].writes := COMMAND_ELEMENTS;
      end;
    end;
    e := command[c].pushed;
    for k: lane_t do
      w := lane_word(words, k);
      r.command := c;
      r.word := w;
      r.lane := k;
      r.element := e;
      if command[c].kind = GATHER then
        r.write := false;
        r.slot := command[c].slot;
        alias s: slot[command[c].slot] do
          s.progress[k][e] := FLIGHT;
          s.expect[k][e] := program_memory[w];
        end;
      else
        r.write := true;
        undefine r.slot;
        program_memory[w] := c + 1;
      end;
      alias a: address_queue[k] do
        a.entry[a.count] := r;
        a.count := a.count + 1;
      end;
    end;
    if e = LANE_ELEMENTS - 1 then
      command[c].phase := PUSHED;
      undefine command[c].pushed;
      next_command := next_command + 1;
    else
      command[c].pushed := e + 1;
    end;
  end;

  -- release messages
  for s: slot_t do
    if slot[s].busy & slot[s].unwritten = 0 & !release[s] then
      assert slot[s].count = 0 "slot drained before its last return";
      release[s] := true;
    end;
  end;

  -- progress
  -- a cycle may stand still only while a pseudo-channel holds a presented request
  assert remaining_work() <= before "a cycle moved work backwards";
  assert !must_advance | remaining_work() < before "no progress although no pseudo-channel held it up";
end;

ruleset kinds: 0..KIND_PATTERNS-1 do
  startstate "program"
  begin
    initialise(kinds);
  end;
end;

-- the crossbar grant between two lanes is left free, which covers every rotating order of the full crossbar
ruleset ready: 0..READY_PATTERNS-1; grant: 0..GRANT_PATTERNS-1 do
  rule "cycle"
    !finished() & !can_push() & inputs_used(ready, grant)
  ==>
  begin
    cycle(ready, grant, false, 0);
  end;

  ruleset words: 0..WORD_PATTERNS-1 do
    rule "cycle with push"
      !finished() & can_push() & inputs_used(ready, grant)
    ==>
    begin
      cycle(ready, grant, true, words);
    end;
  end;
end;

ruleset kinds: 0..KIND_PATTERNS-1 do
  rule "next program"
    finished()
  ==>
  begin
    initialise(kinds);
  end;
end;

invariant "lane rule at the request ports"
  forall k: lane_t do
    (forall p: channel_t do
      forall q: channel_t do
        (p != q & port[p].valid & port[q].valid) ->
          !( !port[p].request.write & !port[q].request.write & port[p].request.lane = k & port[q].request.lane = k)
      end
    end)
  end;

invariant "memory holds the latest scatter at the end"
  finished() -> forall w: word_t do memory[w] = program_memory[w] end;
