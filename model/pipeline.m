-- =============================================================================
-- pipeline.m
-- Cycle model of the tag ring and reorder buffer
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- One rule firing is one core_clk cycle. With two banks the bank is tag[0]
-- and the row tag[1]. The metadata word is tag[1] and tag[0] picks the half.
const
  TAGS           : 4;
  BANKS          : 2;
  POOL           : 2;
  CPL_CREDITS    : 3;
  READ_CREDITS   : 2;
  MAX_LINES      : 4;
  READ_AHEAD     : 4;
  MIN_ROUND_TRIP : 1;
  STALL_LIMIT    : 8;
  JUNK           : 2*TAGS;

type
  tag_t        : 0..TAGS-1;
  position_t   : 0..2*TAGS-1;
  used_t       : 0..TAGS;
  bank_t       : 0..BANKS-1;
  word_t       : 0..TAGS/2-1;
  half_t       : 0..1;
  lines_t      : 1..MAX_LINES;
  age_t        : 0..MIN_ROUND_TRIP;
  pool_index_t : 0..POOL-1;
  pool_count_t : 0..POOL;
  fifo_index_t : 0..READ_CREDITS-1;
  fifo_count_t : 0..READ_CREDITS;
  credit_t     : 0..CPL_CREDITS;
  stall_t      : 0..STALL_LIMIT;

  -- Line data and metadata are the ring position they were requested for, or
  -- JUNK for a stray completion.
  data_t       : 0..JUNK;
  kind_t       : enum { DATA, LIST, EMPTY };

  -- Allocation choice: 0 none, 1 to 4 a data read of that many lines,
  -- 5 a list read, 6 an empty record.
  allocation_t : 0..MAX_LINES+2;

  -- Host choice: a tag's completion, a stray with tag (choice - TAGS), or
  -- nothing (2*TAGS).
  host_t       : 0..2*TAGS;

  slot_t : record
    allocated   : boolean;
    kind        : kind_t;
    outstanding : boolean;
    done        : boolean;
  end;

  owed_t : record
    valid : boolean;
    age   : age_t;
    data  : data_t;
  end;

  completion_t : record
    valid : boolean;
    taken : boolean;
    tag   : tag_t;
    data  : data_t;
  end;

  pool_entry_t : record
    tag  : tag_t;
    data : data_t;
  end;

  metadata_t : record
    valid : boolean;
    data  : data_t;
  end;

  meta_read_t : record
    valid   : boolean;
    word    : word_t;
    capture : array [half_t] of boolean;
    data    : array [half_t] of data_t;
  end;

  request_t : record
    valid    : boolean;
    position : position_t;
    lines    : lines_t;
  end;

  -- A line on the read path. Stage 1 is the bank read or forward register.
  line_t : record
    valid     : boolean;
    position  : position_t;
    empty     : boolean;
    forwarded : boolean;
    data      : data_t;
    meta      : data_t;
    parity    : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  head         : position_t;
  tail         : position_t;
  slot         : array [tag_t] of slot_t;
  request      : request_t;

  completion   : completion_t;
  pool         : array [pool_index_t] of pool_entry_t;
  pool_count   : pool_count_t;
  bank         : array [tag_t] of data_t;
  credit_queue : credit_t;
  credit_pulse : boolean;

  meta_wptr    : position_t;
  meta_memory  : array [tag_t] of data_t;
  meta_buffer  : array [tag_t] of metadata_t;
  meta_read    : meta_read_t;

  stage1       : line_t;
  stage2       : line_t;
  fifo         : array [fifo_index_t] of line_t;
  fifo_count   : fifo_count_t;
  read_credits : fifo_count_t;
  pass_parity  : boolean;
  push_parity  : boolean;

  owed         : array [tag_t] of owed_t;
  host_credits : credit_t;

  stall        : stall_t;

-- -----------------------------------------------------------------------------
-- Ring arithmetic
-- -----------------------------------------------------------------------------

function distance(first : position_t; second : position_t) : position_t;
begin
  return (second + 2*TAGS - first) % (2*TAGS);
end;

function used() : used_t;
begin
  return distance(head, tail);
end;

function allocation_lines(allocation : allocation_t) : used_t;
begin
  if allocation = 0 then
    return 0;
  elsif allocation <= MAX_LINES then
    return allocation;
  else
    return 1;
  endif;
end;

function allocation_kind(allocation : allocation_t) : kind_t;
begin
  if allocation = MAX_LINES+1 then
    return LIST;
  elsif allocation = MAX_LINES+2 then
    return EMPTY;
  else
    return DATA;
  endif;
end;

-- True when tag t is among count positions from first.
function covers(first : position_t; count : used_t; t : tag_t) : boolean;
begin
  for i : 0..MAX_LINES-1 do
    if i < count & (first + i) % TAGS = t then
      return true;
    endif;
  endfor;
  return false;
end;

function in_pool(t : tag_t) : boolean;
begin
  for i : pool_index_t do
    if i < pool_count & pool[i].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

-- -----------------------------------------------------------------------------
-- Metadata write queue
-- -----------------------------------------------------------------------------

-- Positions allocated before this cycle whose metadata can be written now.
-- List and empty positions carry none and are passed over. The second half
-- of a cycle must be in the same word as the first.
function meta_writable(writes : 0..2) : boolean;
var position : position_t;
    count    : 0..2;
    word     : word_t;
begin
  if writes = 0 then
    return true;
  endif;
  position := meta_wptr;
  count    := 0;
  while position != tail & count < writes do
    if slot[position % TAGS].kind = DATA then
      if count = 1 & (position % TAGS) / 2 != word then
        return false;
      endif;
      word  := (position % TAGS) / 2;
      count := count + 1;
    endif;
    position := (position + 1) % (2*TAGS);
  endwhile;
  return count = writes;
end;

-- -----------------------------------------------------------------------------
-- Cooperative inputs
-- -----------------------------------------------------------------------------

function host_can_answer() : boolean;
begin
  if host_credits = 0 then
    return false;
  endif;
  for t : tag_t do
    if owed[t].valid & owed[t].age >= MIN_ROUND_TRIP then
      return true;
    endif;
  endfor;
  return false;
end;

-- The host answers whenever it can, the packer pops whenever it holds a
-- line, and the metadata queue writes all it can.
function cooperative(host : host_t; writes : 0..2; pop : boolean) : boolean;
begin
  if host_can_answer() != (host < TAGS) then
    return false;
  endif;
  if host >= TAGS & host < 2*TAGS then
    return false;
  endif;
  if pop != (fifo_count > 0) then
    return false;
  endif;
  if writes < 2 & meta_writable(writes + 1) then
    return false;
  endif;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Rotation
-- -----------------------------------------------------------------------------

-- Rotating every position and tag by an even amount keeps banks and
-- metadata halves, so each state is stored with the head at 0 or 1. This
-- cuts the state space by up to a factor of TAGS without changing behaviour.
function moved(value : data_t; shift : position_t) : data_t;
begin
  if value = JUNK then
    return JUNK;
  endif;
  return (value + 2*TAGS - shift) % (2*TAGS);
end;

procedure move_line(var line : line_t; shift : position_t);
begin
  if line.valid then
    line.position := moved(line.position, shift);
    if !isundefined(line.data) then
      line.data := moved(line.data, shift);
    endif;
    if !line.empty then
      line.meta := moved(line.meta, shift);
    endif;
  endif;
end;

procedure rotate();
var shift        : position_t;
    old_slot     : array [tag_t] of slot_t;
    old_owed     : array [tag_t] of owed_t;
    old_bank     : array [tag_t] of data_t;
    old_memory   : array [tag_t] of data_t;
    old_buffer   : array [tag_t] of metadata_t;
    target       : tag_t;
begin
  shift := head - head % 2;
  if shift != 0 then
    head      := head - shift;
    tail      := moved(tail, shift);
    meta_wptr := moved(meta_wptr, shift);
    if request.valid then
      request.position := moved(request.position, shift);
    endif;
    if completion.valid then
      completion.tag  := (completion.tag + TAGS - shift % TAGS) % TAGS;
      completion.data := moved(completion.data, shift);
    endif;
    for i : pool_index_t do
      if i < pool_count then
        pool[i].tag  := (pool[i].tag + TAGS - shift % TAGS) % TAGS;
        pool[i].data := moved(pool[i].data, shift);
      endif;
    endfor;
    move_line(stage1, shift);
    move_line(stage2, shift);
    for i : fifo_index_t do
      if i < fifo_count then
        move_line(fifo[i], shift);
      endif;
    endfor;
    if meta_read.valid then
      meta_read.word := (meta_read.word + TAGS/2 - (shift / 2) % (TAGS/2)) % (TAGS/2);
      for h : half_t do
        if meta_read.capture[h] then
          meta_read.data[h] := moved(meta_read.data[h], shift);
        endif;
      endfor;
    endif;

    old_slot   := slot;
    old_owed   := owed;
    old_bank   := bank;
    old_memory := meta_memory;
    old_buffer := meta_buffer;
    for t : tag_t do
      target := (t + TAGS - shift % TAGS) % TAGS;
      slot[target] := old_slot[t];
      owed[target] := old_owed[t];
      if owed[target].valid then
        owed[target].data := moved(owed[target].data, shift);
      endif;
      if isundefined(old_bank[t]) then
        undefine bank[target];
      else
        bank[target] := moved(old_bank[t], shift);
      endif;
      if isundefined(old_memory[t]) then
        undefine meta_memory[target];
      else
        meta_memory[target] := moved(old_memory[t], shift);
      endif;
      meta_buffer[target] := old_buffer[t];
      if meta_buffer[target].valid then
        meta_buffer[target].data := moved(meta_buffer[target].data, shift);
      endif;
    endfor;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Reset state
-- -----------------------------------------------------------------------------

startstate "after reset"
begin
  head := 0;
  tail := 0;
  for t : tag_t do
    undefine slot[t];
    slot[t].allocated   := false;
    slot[t].outstanding := false;
    slot[t].done        := false;
    undefine owed[t];
    owed[t].valid := false;
    undefine meta_buffer[t];
    meta_buffer[t].valid := false;
  endfor;
  undefine request;
  request.valid := false;

  undefine completion;
  completion.valid := false;
  undefine pool;
  pool_count   := 0;
  undefine bank;
  credit_queue := CPL_CREDITS;
  credit_pulse := false;

  meta_wptr := 0;
  undefine meta_memory;
  undefine meta_read;
  meta_read.valid := false;

  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine fifo;
  fifo_count   := 0;
  read_credits := READ_CREDITS;
  pass_parity  := false;
  push_parity  := false;

  host_credits := 0;
  stall        := 0;
end;

-- -----------------------------------------------------------------------------
-- One cycle
-- -----------------------------------------------------------------------------

-- The ring marks a tag outstanding at the end of its allocation cycle, one
-- cycle before the request is on the port. A stray is therefore sent only
-- for a tag with no request on the port up to the cycle after it.

ruleset allocation : allocation_t;
        host       : host_t;
        writes     : 0..2;
        pop        : boolean do
rule "cycle"
  (pop = (fifo_count > 0) | (!pop & fifo_count = READ_CREDITS))
  & used() + allocation_lines(allocation) <= TAGS
  & (host = 2*TAGS
     | (host < TAGS
        & owed[host].valid & owed[host].age >= MIN_ROUND_TRIP
        & host_credits > 0)
     | (host >= TAGS & host < 2*TAGS
        & host_credits > 0
        & !owed[host - TAGS].valid
        & !(request.valid & covers(request.position, request.lines, host - TAGS))
        & !(allocation_kind(allocation) != EMPTY
            & covers(tail, allocation_lines(allocation), host - TAGS))))
  & meta_writable(writes)
==>
var t, u          : tag_t;
    position      : position_t;
    list_take     : boolean;
    data_take     : boolean;
    new_take      : boolean;
    drop          : boolean;
    passes        : used_t;
    line_pass     : boolean;
    line          : line_t;
    from_register : boolean;
    from_pool     : boolean;
    pool_slot     : pool_index_t;
    busy          : boolean;
    busy_bank     : bank_t;
    written       : array [bank_t] of boolean;
    keep          : array [pool_index_t] of pool_entry_t;
    keep_count    : pool_count_t;
    returns       : credit_t;
    holding       : boolean;
    ready         : boolean;
    next_read     : meta_read_t;
    found         : boolean;
    count         : 0..2;
    lines         : used_t;
    kind          : kind_t;
    patient       : boolean;
begin
  returns := 0;
  patient := cooperative(host, writes, pop)
             & (used() > 0 | completion.valid | pool_count > 0
                | stage1.valid | stage2.valid | fifo_count > 0);

  -- ---------------------------------------------------------------------------
  -- Completion lookup
  -- ---------------------------------------------------------------------------

  list_take := false;
  data_take := false;
  new_take  := false;
  drop      := false;
  if completion.valid then
    t := completion.tag;
    if completion.taken then
      data_take := true;
    elsif !slot[t].outstanding then
      drop := true;
    else
      if completion.data = JUNK then
        error "stray completion taken as a requested line";
      endif;
      if slot[t].kind = LIST then
        list_take := true;
      else
        data_take := true;
        new_take  := true;
      endif;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Head pass
  -- ---------------------------------------------------------------------------

  -- A list slot passes alone or with the data or empty slot after it. At
  -- most one line leaves for the read path in a cycle.
  passes    := 0;
  line_pass := false;
  undefine line;
  line.valid := false;
  for k : 0..1 do
    if passes = k & used() > k & !line_pass then
      position := (head + k) % (2*TAGS);
      t        := position % TAGS;
      ready    := slot[t].done
                  | (completion.valid & completion.tag = t
                     & (data_take | list_take));
      if slot[t].kind = LIST then
        if k = 0 & ready then
          passes := passes + 1;
        endif;
      elsif slot[t].kind = EMPTY then
        if read_credits > 0 then
          passes         := passes + 1;
          line_pass      := true;
          line.valid     := true;
          line.position  := position;
          line.empty     := true;
          line.forwarded := false;
        endif;
      else
        if ready & read_credits > 0 & meta_buffer[t].valid then
          passes         := passes + 1;
          line_pass      := true;
          line.valid     := true;
          line.position  := position;
          line.empty     := false;
          line.meta      := meta_buffer[t].data;
          line.forwarded := false;
        endif;
      endif;
    endif;
  endfor;

  -- Forward source of a passed data line
  from_register := false;
  from_pool     := false;
  if line_pass & !line.empty then
    t := line.position % TAGS;
    if completion.valid & completion.tag = t & data_take then
      from_register  := true;
      line.forwarded := true;
      line.data      := completion.data;
    else
      for i : pool_index_t do
        if i < pool_count & pool[i].tag = t then
          from_pool      := true;
          pool_slot      := i;
          line.forwarded := true;
          line.data      := pool[i].data;
        endif;
      endfor;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Bank writes
  -- ---------------------------------------------------------------------------

  -- The head read of the line passed last cycle owns its bank this cycle
  busy := stage1.valid & !stage1.empty & !stage1.forwarded;
  if busy then
    busy_bank := (stage1.position % TAGS) % BANKS;
  endif;
  for b : bank_t do
    written[b] := busy & b = busy_bank;
  endfor;

  undefine keep;
  keep_count := 0;
  for i : pool_index_t do
    if i < pool_count then
      u := pool[i].tag;
      if from_pool & i = pool_slot then
        returns := returns + 1;
      elsif !written[u % BANKS] then
        if !isundefined(bank[u]) then
          error "bank slot written while its line is still to be read";
        endif;
        bank[u]            := pool[i].data;
        written[u % BANKS] := true;
        returns            := returns + 1;
      else
        keep[keep_count] := pool[i];
        keep_count       := keep_count + 1;
      endif;
    endif;
  endfor;

  holding := false;
  if drop | list_take then
    returns := returns + 1;
  elsif data_take then
    t := completion.tag;
    if from_register then
      returns := returns + 1;
    elsif !written[t % BANKS] then
      if !isundefined(bank[t]) then
        error "bank slot written while its line is still to be read";
      endif;
      bank[t]            := completion.data;
      written[t % BANKS] := true;
      returns            := returns + 1;
    elsif keep_count < POOL then
      keep[keep_count].tag  := t;
      keep[keep_count].data := completion.data;
      keep_count            := keep_count + 1;
    else
      holding := true;
    endif;
  endif;
  pool       := keep;
  pool_count := keep_count;

  -- ---------------------------------------------------------------------------
  -- Read path
  -- ---------------------------------------------------------------------------

  if pop then
    for i : fifo_index_t do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i+1];
      endif;
    endfor;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
    read_credits := read_credits + 1;
  endif;

  if stage2.valid then
    -- Lines alternate in parity as they pass, so a lost, repeated or
    -- overtaking line shows at the FIFO input.
    if stage2.parity != push_parity then
      error "line reached the packer out of allocation order";
    endif;
    push_parity := !push_parity;
    if !stage2.empty then
      if stage2.data != stage2.position then
        error "line passed differs from the line completed for its tag";
      endif;
      if stage2.meta != stage2.position then
        error "line passed with the metadata of another line";
      endif;
    endif;
    if fifo_count = READ_CREDITS then
      error "packer FIFO overflow";
    endif;
    fifo[fifo_count] := stage2;
    fifo_count       := fifo_count + 1;
  endif;

  -- Bank read at this edge returns the row before any write at the same edge
  stage2 := stage1;
  if stage1.valid & !stage1.empty & !stage1.forwarded then
    t := stage1.position % TAGS;
    if isundefined(bank[t]) then
      error "head read of an empty bank slot";
    endif;
    stage2.data := bank[t];
    undefine bank[t];
  endif;

  stage1 := line;
  if line_pass then
    stage1.parity := pass_parity;
    pass_parity   := !pass_parity;
    read_credits  := read_credits - 1;
  endif;

  -- ---------------------------------------------------------------------------
  -- Metadata read-ahead
  -- ---------------------------------------------------------------------------

  -- Issue from this cycle's state. The read returns the word as it was before
  -- this cycle's writes.
  undefine next_read;
  next_read.valid := false;
  found := false;
  for k : 0..READ_AHEAD-1 do
    position := (head + k) % (2*TAGS);
    t        := position % TAGS;
    if !found & k < used()
       & slot[t].kind = DATA
       & distance(head, position) < distance(head, meta_wptr)
       & !meta_buffer[t].valid
       & !(meta_read.valid & meta_read.word = t / 2 & meta_read.capture[t % 2]) then
      found           := true;
      next_read.valid := true;
      next_read.word  := t / 2;
    endif;
  endfor;
  if found then
    for h : half_t do
      u := next_read.word * 2 + h;
      next_read.capture[h] := false;
      for k : 0..READ_AHEAD-1 do
        position := (head + k) % (2*TAGS);
        if position % TAGS = u & k < used()
           & slot[u].kind = DATA
           & distance(head, position) < distance(head, meta_wptr)
           & !meta_buffer[u].valid
           & !(meta_read.valid & meta_read.word = u / 2 & meta_read.capture[h]) then
          if isundefined(meta_memory[u]) then
            error "metadata read before it was written";
          endif;
          next_read.capture[h] := true;
          next_read.data[h]    := meta_memory[u];
        endif;
      endfor;
    endfor;
  endif;

  -- Capture the read issued last cycle
  if meta_read.valid then
    for h : half_t do
      if meta_read.capture[h] then
        u := meta_read.word * 2 + h;
        meta_buffer[u].valid := true;
        meta_buffer[u].data  := meta_read.data[h];
      endif;
    endfor;
  endif;
  meta_read := next_read;

  -- Writes from the queue, up to two halves of one word
  count := 0;
  while meta_wptr != tail & (count < writes | slot[meta_wptr % TAGS].kind != DATA) do
    t := meta_wptr % TAGS;
    if slot[t].kind = DATA then
      if !isundefined(meta_memory[t]) then
        error "metadata overwritten before it was read";
      endif;
      meta_memory[t] := meta_wptr;
      count := count + 1;
    endif;
    meta_wptr := (meta_wptr + 1) % (2*TAGS);
  endwhile;

  -- ---------------------------------------------------------------------------
  -- Ring update
  -- ---------------------------------------------------------------------------

  if list_take | new_take then
    t := completion.tag;
    slot[t].outstanding := false;
    slot[t].done        := true;
  endif;

  -- Released tags are free for allocation from the next cycle
  for k : 0..1 do
    if k < passes then
      t := (head + k) % TAGS;
      if slot[t].kind = DATA then
        undefine meta_memory[t];
        undefine meta_buffer[t];
        meta_buffer[t].valid := false;
      endif;
      undefine slot[t];
      slot[t].allocated   := false;
      slot[t].outstanding := false;
      slot[t].done        := false;
    endif;
  endfor;
  head := (head + passes) % (2*TAGS);

  -- ---------------------------------------------------------------------------
  -- Host side of the request port
  -- ---------------------------------------------------------------------------

  for v : tag_t do
    if owed[v].valid & owed[v].age < MIN_ROUND_TRIP then
      owed[v].age := owed[v].age + 1;
    endif;
  endfor;
  if request.valid then
    for i : 0..MAX_LINES-1 do
      if i < request.lines then
        position := (request.position + i) % (2*TAGS);
        t        := position % TAGS;
        if owed[t].valid then
          error "request for a tag that the host still owes";
        endif;
        owed[t].valid := true;
        owed[t].age   := 1;
        owed[t].data  := position;
      endif;
    endfor;
  endif;

  -- ---------------------------------------------------------------------------
  -- Allocation
  -- ---------------------------------------------------------------------------

  lines := allocation_lines(allocation);
  kind  := allocation_kind(allocation);
  undefine request;
  request.valid := false;
  if lines > 0 then
    for i : 0..MAX_LINES-1 do
      if i < lines then
        t := (tail + i) % TAGS;
        if slot[t].allocated then
          error "tag allocated while still in use";
        endif;
        slot[t].allocated   := true;
        slot[t].kind        := kind;
        slot[t].outstanding := (kind != EMPTY);
        slot[t].done        := (kind = EMPTY);
      endif;
    endfor;
    if kind != EMPTY then
      request.valid    := true;
      request.position := tail;
      request.lines    := lines;
    endif;
    tail := (tail + lines) % (2*TAGS);
  endif;

  -- ---------------------------------------------------------------------------
  -- Completion port and credits
  -- ---------------------------------------------------------------------------

  if !holding then
    undefine completion;
    completion.valid := false;
  else
    completion.taken := true;
  endif;

  if host != 2*TAGS then
    if holding then
      error "completion register overrun";
    endif;
    host_credits     := host_credits - 1;
    completion.valid := true;
    completion.taken := false;
    if host < TAGS then
      completion.tag  := host;
      completion.data := owed[host].data;
      undefine owed[host];
      owed[host].valid := false;
    else
      completion.tag  := host - TAGS;
      completion.data := JUNK;
    endif;
  endif;

  if credit_pulse then
    if host_credits = CPL_CREDITS then
      error "completion credits above their grant";
    endif;
    host_credits := host_credits + 1;
  endif;
  credit_pulse := credit_queue > 0;
  if credit_queue + returns - (credit_pulse ? 1 : 0) > CPL_CREDITS then
    error "completion credit queue above its grant";
  endif;
  credit_queue := credit_queue + returns - (credit_pulse ? 1 : 0);

  -- ---------------------------------------------------------------------------
  -- Progress watchdog
  -- ---------------------------------------------------------------------------

  -- Counts cycles with cooperative inputs and work pending in which neither
  -- the head nor the packer moves. A deadlock runs it out.
  if !patient | passes > 0 | pop then
    stall := 0;
  elsif stall = STALL_LIMIT then
    error "no progress with a cooperative host and packer";
  else
    stall := stall + 1;
  endif;

  rotate();
endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "completion credits conserved"
  host_credits + credit_queue + (credit_pulse ? 1 : 0)
  + (completion.valid ? 1 : 0) + pool_count = CPL_CREDITS;

invariant "read-path credits conserved"
  read_credits + (stage1.valid ? 1 : 0) + (stage2.valid ? 1 : 0)
  + fifo_count = READ_CREDITS;

invariant "metadata write pointer between head and tail"
  distance(head, meta_wptr) <= used();

