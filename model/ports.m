-- =============================================================================
-- ports.m
-- Request and completion port protocol model
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  TAGS        : 4;
  MAX_LINES   : 4;
  REQ_CREDITS : 2;
  CPL_CREDITS : 5;

type
  tag_t        : 0..TAGS-1;
  position_t   : 0..2*TAGS-1;
  used_t       : 0..TAGS;
  lines_t      : 1..MAX_LINES;
  wrap_t       : 0..1;
  kind_t       : enum { DATA, LIST, EMPTY };
  link_index_t : 0..CPL_CREDITS-1;
  link_count_t : 0..CPL_CREDITS;

  -- Per-tag state of the ring and the reorder buffer. The wrap bit of a
  -- position stands for the line data, so a line from an earlier use of the
  -- same tag is told apart from the right one.
  slot_t : record
    allocated   : boolean;
    kind        : kind_t;
    outstanding : boolean;
    done        : boolean;
    held        : boolean;
    banked      : boolean;
    wrap        : wrap_t;
  end;

  owed_t : record
    valid : boolean;
    wrap  : wrap_t;
  end;

  line_t : record
    tag  : tag_t;
    wrap : wrap_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  core_reset   : boolean;
  head         : position_t;
  tail         : position_t;
  slot         : array [tag_t] of slot_t;
  req_count    : 0..REQ_CREDITS;
  credit_queue : link_count_t;

  host_reset   : boolean;
  owed         : array [tag_t] of owed_t;
  cpl_credits  : link_count_t;
  grants       : 0..REQ_CREDITS;
  credit_seen  : boolean;
  link         : array [link_index_t] of line_t;
  link_count   : link_count_t;

  resets_left  : 0..1;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function used() : used_t;
begin
  return (tail + 2*TAGS - head) % (2*TAGS);
end;

function held_count() : link_count_t;
var count : link_count_t;
begin
  count := 0;
  for t : tag_t do
    if slot[t].held then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function in_link(t : tag_t) : boolean;
begin
  for i : link_index_t do
    if i < link_count & link[i].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_slot(t : tag_t);
begin
  undefine slot[t];
  slot[t].allocated   := false;
  slot[t].outstanding := false;
  slot[t].done        := false;
  slot[t].held        := false;
  slot[t].banked      := false;
end;

procedure clear_owed(t : tag_t);
begin
  undefine owed[t];
  owed[t].valid := false;
end;

procedure clear_block();
begin
  head         := 0;
  tail         := 0;
  req_count    := 0;
  credit_queue := CPL_CREDITS;
  for t : tag_t do
    clear_slot(t);
  endfor;
end;

procedure clear_host();
begin
  cpl_credits := 0;
  grants      := REQ_CREDITS;
  credit_seen := false;
  for t : tag_t do
    clear_owed(t);
  endfor;
end;

procedure return_credit();
begin
  assert credit_queue < CPL_CREDITS "completion credit queue above its grant";
  credit_queue := credit_queue + 1;
end;

-- -----------------------------------------------------------------------------
-- Start after a reset
-- -----------------------------------------------------------------------------

startstate "after reset"
begin
  core_reset  := false;
  host_reset  := false;
  resets_left := 1;
  link_count  := 0;
  undefine link;
  clear_block();
  clear_host();
end;

-- -----------------------------------------------------------------------------
-- Allocation and request
-- -----------------------------------------------------------------------------

-- A read of n lines takes n consecutive tags at the tail. A list read takes
-- one tag. An empty record takes one tag, done at once, and sends nothing.
ruleset kind : kind_t; lines : lines_t do
  rule "allocate"
    !core_reset
    & used() + lines <= TAGS
    & (kind = DATA | lines = 1)
    & (kind = EMPTY | req_count > 0)
  ==>
  var position : position_t;
      t        : tag_t;
  begin
    for i : 0..MAX_LINES-1 do
      if i < lines then
        position := (tail + i) % (2*TAGS);
        t        := position % TAGS;
        if slot[t].allocated then
          error "tag allocated while still in use";
        endif;
        slot[t].allocated   := true;
        slot[t].kind        := kind;
        slot[t].outstanding := (kind != EMPTY);
        slot[t].done        := (kind = EMPTY);
        slot[t].held        := false;
        slot[t].banked      := false;
        if kind != EMPTY then
          if host_reset then
            error "request reached a host in reset";
          endif;
          if owed[t].valid then
            error "request for a tag that the host still owes";
          endif;
          owed[t].valid := true;
          owed[t].wrap  := position / TAGS;
        endif;
      endif;
    endfor;

    if kind != EMPTY then
      req_count := req_count - 1;
      if grants = REQ_CREDITS then
        error "host holds more request credits than it granted";
      endif;
      grants := grants + 1;
    endif;
    tail := (tail + lines) % (2*TAGS);
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Request credits
-- -----------------------------------------------------------------------------

-- The host holds its grants until it has counted a completion credit after
-- reset, because that is the first sign that the block has left reset.
rule "host grants a request credit"
  !host_reset & grants > 0 & credit_seen
==>
begin
  grants := grants - 1;
  if core_reset then
    error "request credit granted to a block in reset";
  endif;
  if req_count = REQ_CREDITS then
    error "request credits above their grant";
  endif;
  req_count := req_count + 1;
endrule;

-- -----------------------------------------------------------------------------
-- Completions from the host
-- -----------------------------------------------------------------------------

ruleset t : tag_t do
  rule "host sends a completion"
    !host_reset & owed[t].valid & cpl_credits > 0
  ==>
  begin
    assert link_count < CPL_CREDITS "completion link overrun";
    link[link_count].tag  := t;
    link[link_count].wrap := owed[t].wrap;
    link_count  := link_count + 1;
    cpl_credits := cpl_credits - 1;
    clear_owed(t);
  endrule;
endruleset;

-- Completion lookup. A completion whose tag is not outstanding is dropped,
-- and its credit is returned.
procedure lookup(t : tag_t; wrap : wrap_t; requested : boolean);
begin
  if !slot[t].outstanding then
    if requested then
      error "requested line dropped as a stray";
    endif;
    return_credit();
  else
    if !requested then
      error "stray completion taken as a requested line";
    endif;
    if held_count() + 1 > CPL_CREDITS then
      error "completion with the completion register and pool full";
    endif;
    slot[t].outstanding := false;
    slot[t].done        := true;
    slot[t].wrap        := wrap;

    -- List lines go to the displacement queue at once
    if slot[t].kind = LIST then
      return_credit();
    else
      slot[t].held := true;
    endif;
  endif;
end;

-- Completions in flight when the core reset asserts arrive while the block is
-- still in reset and are ignored there, uncounted.
rule "completion at the port"
  link_count > 0
==>
var line : line_t;
begin
  line := link[0];
  for i : 0..CPL_CREDITS-2 do
    if i + 1 < link_count then
      link[i] := link[i+1];
    endif;
  endfor;
  link_count := link_count - 1;
  undefine link[link_count];

  if !core_reset then
    lookup(line.tag, line.wrap, true);
  endif;
endrule;

-- A stray, duplicate or late completion, injected at the port, carries the
-- wrong line. The block can only tell it from a requested one while its tag
-- is not outstanding, so the host never sends one for a tag it has been
-- asked for and not yet answered.
ruleset t : tag_t do
  rule "stray completion at the port"
    !host_reset & !core_reset & cpl_credits > 0 & !slot[t].outstanding
  ==>
  begin
    cpl_credits := cpl_credits - 1;
    lookup(t, 0, false);
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Reorder buffer
-- -----------------------------------------------------------------------------

ruleset t : tag_t do
  rule "bank write"
    !core_reset & slot[t].held
  ==>
  begin
    if slot[t].banked then
      error "bank slot written while its line is still to be read";
    endif;
    slot[t].held   := false;
    slot[t].banked := true;
    return_credit();
  endrule;
endruleset;

-- The head passes slots in allocation order. A data line leaves by a bank
-- read or a forward from the completion register or pool.
rule "head pass"
  !core_reset
  & used() > 0
  & (slot[head % TAGS].done | slot[head % TAGS].kind = EMPTY)
==>
var t : tag_t;
begin
  t := head % TAGS;
  if slot[t].kind = DATA then
    if slot[t].held then
      return_credit();
    elsif !slot[t].banked then
      error "done line neither in the pool nor in its bank";
    endif;
    if slot[t].wrap != head / TAGS then
      error "line passed from another use of its tag";
    endif;
  endif;
  clear_slot(t);
  head := (head + 1) % (2*TAGS);
endrule;

-- -----------------------------------------------------------------------------
-- Completion credits
-- -----------------------------------------------------------------------------

rule "completion credit"
  !core_reset & credit_queue > 0
==>
begin
  credit_queue := credit_queue - 1;
  if host_reset then
    error "completion credit returned to a host in reset";
  endif;
  if cpl_credits = CPL_CREDITS then
    error "completion credits above their grant";
  endif;
  cpl_credits := cpl_credits + 1;
  credit_seen := true;
endrule;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------

-- The host side of both ports is reset with the block. The block stays in
-- reset until every completion already in flight has arrived.
rule "core reset"
  resets_left > 0 & !core_reset
==>
begin
  resets_left := resets_left - 1;
  core_reset  := true;
  host_reset  := true;
  clear_block();
  clear_host();
endrule;

rule "host leaves reset"
  host_reset
==>
begin
  host_reset := false;
endrule;

rule "block leaves reset"
  core_reset & !host_reset & link_count = 0
==>
begin
  core_reset := false;
endrule;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "completion credits conserved"
  (core_reset | host_reset)
  | cpl_credits + credit_queue + link_count + held_count() = CPL_CREDITS;

invariant "request credits conserved"
  (core_reset | host_reset) | req_count + grants = REQ_CREDITS;

invariant "every outstanding line is owed or in flight"
  core_reset
  | forall t : tag_t do
      slot[t].outstanding = (owed[t].valid | in_link(t))
    end;

invariant "a done data line is held or banked exactly once"
  core_reset
  | forall t : tag_t do
      (slot[t].allocated & slot[t].kind = DATA & slot[t].done)
      = (slot[t].held != slot[t].banked)
    end;

liveness "every read drains"
  !core_reset & !host_reset & head = tail & link_count = 0
  & cpl_credits = CPL_CREDITS & req_count = REQ_CREDITS;
