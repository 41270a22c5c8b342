-- SIZES

const
  CACHES: 3;
  QUEUE_DEPTH: 3;

type
  Cache: scalarset(CACHES);
  Value: 0..1;
  Code: 0..15;
  AckCount: 0..CACHES;

  CacheState: enum {
    CACHE_I, CACHE_IS_D, CACHE_IM_AD, CACHE_IM_A, CACHE_S, CACHE_SM_AD, CACHE_SM_A,
    CACHE_M, CACHE_MI_A, CACHE_SI_A, CACHE_II_A
  };

  Kind: enum {GETS, GETM, PUTS, PUTM, FWD_GETS, FWD_GETM, INV, PUT_ACK, DATA, INV_ACK};

  Message: record
    kind: Kind;
    requester: Cache;  -- forwarded requests and invalidations
    value: Value;      -- data and PutM
    acks: AckCount;    -- data to a requester
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    entries: array[0..QUEUE_DEPTH-1] of Message;
  end;

  CacheLine: record
    state: CacheState;
    value: Value;
    acks_needed: AckCount;
    acks_received: AckCount;
  end;

-- STATE

var
  home_state: Code;
  owner: Cache;
  sharers: array[Cache] of boolean;
  memory: Value;
  caches: array[Cache] of CacheLine;
  to_home: array[Cache] of Queue;
  from_home: array[Cache] of Queue;
  between: array[Cache] of array[Cache] of Queue;  -- source, destination
  last_written: Value;
  window_held: boolean;    -- an exclusive grant is held as the grant window sees it
  stale_release: boolean;  -- a stale PutM released the held grant

-- HELPERS

function Bit(value: 0..65535; position: 0..15): boolean;
begin
  return ((value >> position) % 2) = 1;
end;

function IncomingCode(kind: Kind): Code;
begin
  switch kind
  case GETS: return IN_GETS;
  case GETM: return IN_GETM;
  case PUTS: return IN_PUTS;
  case PUTM: return IN_PUTM;
  case DATA: return IN_DATA;
  else return 0;
  endswitch;
end;

function Readable(state: CacheState): boolean;
begin
  return state = CACHE_S | state = CACHE_SM_AD | state = CACHE_SM_A | state = CACHE_M;
end;

function StableCache(state: CacheState): boolean;
begin
  return state = CACHE_I | state = CACHE_S | state = CACHE_M;
end;

-- NETWORK

-- Messages between one pair of nodes arrive in the order sent. Messages of
-- different pairs are unordered, and a stalled message blocks only its own pair.

procedure Push(var queue: Queue; message: Message);
begin
  if queue.count = QUEUE_DEPTH then
    error "queue full";
  endif;
  queue.entries[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue: Queue);
begin
  for position := 0 to QUEUE_DEPTH - 2 do
    queue.entries[position] := queue.entries[position + 1];
  endfor;
  undefine queue.entries[QUEUE_DEPTH - 1];
  queue.count := queue.count - 1;
end;

procedure ClearQueue(var queue: Queue);
begin
  queue.count := 0;
  undefine queue.entries;
end;

function Plain(kind: Kind): Message;
var message: Message;
begin
  undefine message;
  message.kind := kind;
  return message;
end;

function WithValue(kind: Kind; value: Value): Message;
var message: Message;
begin
  message := Plain(kind);
  message.value := value;
  return message;
end;

function Forward(kind: Kind; requester: Cache): Message;
var message: Message;
begin
  message := Plain(kind);
  message.requester := requester;
  return message;
end;

function DataWithAcks(value: Value; acks: AckCount): Message;
var message: Message;
begin
  message := WithValue(DATA, value);
  message.acks := acks;
  return message;
end;

-- RULE TABLE CHECK

procedure CheckRecord(index: 0..255; next: Code; outgoing: Code; sharer_count: 0..255; ack_count: 0..255);
var action: 0..65535;
begin
  assert Bit(RuleNextStates(index), next) "state after not allowed by the rule entry";
  assert Bit(RuleMessages(index), outgoing) "outgoing message not allowed by the rule entry";
  assert sharer_count <= RuleMaxSharers(index) "sharer count above the rule entry's maximum";
  assert ack_count <= RuleMaxAcks(index) "ack count above the rule entry's maximum";

  action := RuleAction(index);
  if Bit(action, 13) then
    window_held := false;
  endif;
  if Bit(action, 15) | Bit(action, 14) then
    assert !window_held "a coherent grant meets a held exclusive grant";
  endif;
  if Bit(action, 15) then
    assert ack_count = sharer_count "exclusive grant with ack count unequal to sharer count";
    window_held := true;
    stale_release := false;
  endif;
end;

-- HOME

function HomeStalls(kind: Kind): boolean;
begin
  return home_state = STATE_SD & (kind = GETS | kind = GETM);
end;

procedure HomeReceive(requester: Cache; message: Message);
var
  index: 0..255;
  next: Code;
  outgoing: Code;
  sharer_count: 0..255;
  ack_count: 0..255;
  any_sharer: boolean;
begin
  index := home_state * 16 + IncomingCode(message.kind);
  if RuleNextStates(index) = 0 then
    error "message that the home state does not expect";
  endif;

  sharer_count := 0;
  for cache: Cache do
    if sharers[cache] & cache != requester then
      sharer_count := sharer_count + 1;
    endif;
  endfor;
  ack_count := 0;
  next := home_state;
  outgoing := OUT_NONE;

  switch home_state
  case STATE_I:
    switch message.kind
    case GETS:
      Push(from_home[requester], DataWithAcks(memory, 0));
      sharers[requester] := true;
      next := STATE_S;
      outgoing := OUT_DATA;
    case GETM:
      Push(from_home[requester], DataWithAcks(memory, 0));
      owner := requester;
      next := STATE_M;
      outgoing := OUT_DATA;
    case PUTS, PUTM:
      Push(from_home[requester], Plain(PUT_ACK));
      outgoing := OUT_PUTACK;
    else
      error "home in I has no handler";
    endswitch;

  case STATE_S:
    switch message.kind
    case GETS:
      Push(from_home[requester], DataWithAcks(memory, 0));
      sharers[requester] := true;
      outgoing := OUT_DATA;
    case GETM:
      ack_count := sharer_count;
      Push(from_home[requester], DataWithAcks(memory, ack_count));
      for cache: Cache do
        if sharers[cache] & cache != requester then
          Push(from_home[cache], Forward(INV, requester));
        endif;
        sharers[cache] := false;
      endfor;
      owner := requester;
      next := STATE_M;
      outgoing := OUT_DATA;
    case PUTS:
      sharers[requester] := false;
      Push(from_home[requester], Plain(PUT_ACK));
      any_sharer := exists cache: Cache do sharers[cache] endexists;
      if !any_sharer then
        next := STATE_I;
      endif;
      outgoing := OUT_PUTACK;
    case PUTM:
      sharers[requester] := false;
      Push(from_home[requester], Plain(PUT_ACK));
      any_sharer := exists cache: Cache do sharers[cache] endexists;
      if !any_sharer then
        next := STATE_I;
      endif;
      outgoing := OUT_PUTACK;
    else
      error "home in S has no handler";
    endswitch;

  case STATE_M:
    switch message.kind
    case GETS:
      assert owner != requester "owner asks for its own line";
      Push(from_home[owner], Forward(FWD_GETS, requester));
      sharers[owner] := true;
      sharers[requester] := true;
      undefine owner;
      next := STATE_SD;
      outgoing := OUT_FWDGETS;
    case GETM:
      assert owner != requester "owner asks for its own line";
      Push(from_home[owner], Forward(FWD_GETM, requester));
      owner := requester;
      outgoing := OUT_FWDGETM;
    case PUTS:
      Push(from_home[requester], Plain(PUT_ACK));
      outgoing := OUT_PUTACK;
    case PUTM:
      if owner = requester then
        memory := message.value;
        undefine owner;
        next := STATE_I;
      else
        stale_release := true;
      endif;
      Push(from_home[requester], Plain(PUT_ACK));
      outgoing := OUT_PUTACK;
    else
      error "home in M has no handler";
    endswitch;

  case STATE_SD:
    switch message.kind
    case PUTS, PUTM:
      sharers[requester] := false;
      Push(from_home[requester], Plain(PUT_ACK));
      outgoing := OUT_PUTACK;
    case DATA:
      memory := message.value;
      any_sharer := exists cache: Cache do sharers[cache] endexists;
      if any_sharer then
        next := STATE_S;
      else
        next := STATE_I;
      endif;
    else
      error "home in SD has no handler";
    endswitch;

  else
    error "home in an undefined state";
  endswitch;

  CheckRecord(index, next, outgoing, sharer_count, ack_count);

  -- every transition that the table allows is reached
  cover "I GetS to S" home_state = STATE_I & message.kind = GETS & next = STATE_S;
  cover "I GetM to M" home_state = STATE_I & message.kind = GETM & next = STATE_M;
  cover "I PutS to I" home_state = STATE_I & message.kind = PUTS & next = STATE_I;
  cover "I PutM to I" home_state = STATE_I & message.kind = PUTM & next = STATE_I;
  cover "S GetS to S" home_state = STATE_S & message.kind = GETS & next = STATE_S;
  cover "S GetM to M" home_state = STATE_S & message.kind = GETM & next = STATE_M;
  cover "S PutS to S" home_state = STATE_S & message.kind = PUTS & next = STATE_S;
  cover "S PutS to I" home_state = STATE_S & message.kind = PUTS & next = STATE_I;
  cover "S PutM to S" home_state = STATE_S & message.kind = PUTM & next = STATE_S;
  cover "M GetS to SD" home_state = STATE_M & message.kind = GETS & next = STATE_SD;
  cover "M GetM to M" home_state = STATE_M & message.kind = GETM & next = STATE_M;
  cover "M PutS to M" home_state = STATE_M & message.kind = PUTS & next = STATE_M;
  cover "M PutM to I" home_state = STATE_M & message.kind = PUTM & next = STATE_I;
  cover "M PutM to M" home_state = STATE_M & message.kind = PUTM & next = STATE_M;
  cover "SD PutS to SD" home_state = STATE_SD & message.kind = PUTS & next = STATE_SD;
  cover "SD PutM to SD" home_state = STATE_SD & message.kind = PUTM & next = STATE_SD;
  cover "SD Data to S" home_state = STATE_SD & message.kind = DATA & next = STATE_S;
  cover "SD Data to I" home_state = STATE_SD & message.kind = DATA & next = STATE_I;

  home_state := next;
end;

-- CACHES

function CacheStalls(state: CacheState; kind: Kind): boolean;
begin
  if state = CACHE_IS_D & kind = INV then
    return true;
  endif;
  if (state = CACHE_IM_AD | state = CACHE_IM_A | state = CACHE_SM_AD | state = CACHE_SM_A)
     & (kind = FWD_GETS | kind = FWD_GETM) then
    return true;
  endif;
  return false;
end;

procedure CompleteStore(cache: Cache);
begin
  caches[cache].state := CACHE_M;
  caches[cache].value := 1 - caches[cache].value;
  last_written := caches[cache].value;
  undefine caches[cache].acks_needed;
  undefine caches[cache].acks_received;
end;

procedure CacheReceive(cache: Cache; message: Message);
begin
  alias line: caches[cache] do
  switch message.kind
  case DATA:
    switch line.state
    case CACHE_IS_D:
      line.state := CACHE_S;
      line.value := message.value;
    case CACHE_IM_AD, CACHE_SM_AD:
      line.value := message.value;
      line.acks_needed := message.acks;
      assert line.acks_received <= line.acks_needed "more acks than invalidations";
      if line.acks_received = line.acks_needed then
        CompleteStore(cache);
      elsif line.state = CACHE_IM_AD then
        line.state := CACHE_IM_A;
      else
        line.state := CACHE_SM_A;
      endif;
    else
      error "data that the cache state does not expect";
    endswitch;

  case INV_ACK:
    switch line.state
    case CACHE_IM_AD, CACHE_SM_AD:
      line.acks_received := line.acks_received + 1;
    case CACHE_IM_A, CACHE_SM_A:
      line.acks_received := line.acks_received + 1;
      if line.acks_received = line.acks_needed then
        CompleteStore(cache);
      endif;
    else
      error "invalidation ack that the cache state does not expect";
    endswitch;

  case INV:
    switch line.state
    case CACHE_S:
      line.state := CACHE_I;
      undefine line.value;
    case CACHE_SM_AD:
      line.state := CACHE_IM_AD;
      undefine line.value;
    case CACHE_SI_A:
      line.state := CACHE_II_A;
    else
      error "invalidation that the cache state does not expect";
    endswitch;
    Push(between[cache][message.requester], Plain(INV_ACK));

  case FWD_GETS:
    switch line.state
    case CACHE_M:
      line.state := CACHE_S;
    case CACHE_MI_A:
      line.state := CACHE_SI_A;
    else
      error "forwarded GetS that the cache state does not expect";
    endswitch;
    Push(between[cache][message.requester], DataWithAcks(line.value, 0));
    Push(to_home[cache], WithValue(DATA, line.value));
    if line.state = CACHE_SI_A then
      undefine line.value;
    endif;

  case FWD_GETM:
    switch line.state
    case CACHE_M:
      line.state := CACHE_I;
    case CACHE_MI_A:
      line.state := CACHE_II_A;
    else
      error "forwarded GetM that the cache state does not expect";
    endswitch;
    Push(between[cache][message.requester], DataWithAcks(line.value, 0));
    undefine line.value;

  case PUT_ACK:
    switch line.state
    case CACHE_MI_A, CACHE_SI_A, CACHE_II_A:
      line.state := CACHE_I;
      undefine line.value;
    else
      error "put ack that the cache state does not expect";
    endswitch;

  else
    error "request sent to a cache";
  endswitch;
  endalias;
end;

-- START

startstate "reset"
begin
  home_state := STATE_I;
  undefine owner;
  for cache: Cache do
    sharers[cache] := false;
    caches[cache].state := CACHE_I;
    undefine caches[cache].value;
    undefine caches[cache].acks_needed;
    undefine caches[cache].acks_received;
  endfor;
  memory := 0;
  last_written := 0;
  window_held := false;
  stale_release := false;
  for cache: Cache do
    ClearQueue(to_home[cache]);
    ClearQueue(from_home[cache]);
    for destination: Cache do
      ClearQueue(between[cache][destination]);
    endfor;
  endfor;
end;

-- PROCESSOR REQUESTS

ruleset cache: Cache do

  rule "load miss"
    caches[cache].state = CACHE_I
  ==>
  begin
    Push(to_home[cache], Plain(GETS));
    caches[cache].state := CACHE_IS_D;
  end;

  rule "store miss"
    caches[cache].state = CACHE_I
  ==>
  begin
    Push(to_home[cache], Plain(GETM));
    caches[cache].state := CACHE_IM_AD;
    caches[cache].acks_received := 0;
  end;

  rule "store upgrade"
    caches[cache].state = CACHE_S
  ==>
  begin
    Push(to_home[cache], Plain(GETM));
    caches[cache].state := CACHE_SM_AD;
    caches[cache].acks_received := 0;
  end;

  rule "store hit"
    caches[cache].state = CACHE_M
  ==>
  begin
    caches[cache].value := 1 - caches[cache].value;
    last_written := caches[cache].value;
  end;

  rule "evict shared"
    caches[cache].state = CACHE_S
  ==>
  begin
    Push(to_home[cache], Plain(PUTS));
    caches[cache].state := CACHE_SI_A;
    undefine caches[cache].value;
  end;

  rule "evict modified"
    caches[cache].state = CACHE_M
  ==>
  begin
    Push(to_home[cache], WithValue(PUTM, caches[cache].value));
    caches[cache].state := CACHE_MI_A;
  end;

endruleset;

-- DELIVERY

ruleset cache: Cache do

  rule "home receives"
    to_home[cache].count > 0 & !HomeStalls(to_home[cache].entries[0].kind)
  ==>
  var message: Message;
  begin
    message := to_home[cache].entries[0];
    Pop(to_home[cache]);
    HomeReceive(cache, message);
  end;

  rule "cache receives from home"
    from_home[cache].count > 0 & !CacheStalls(caches[cache].state, from_home[cache].entries[0].kind)
  ==>
  var message: Message;
  begin
    message := from_home[cache].entries[0];
    Pop(from_home[cache]);
    CacheReceive(cache, message);
  end;

endruleset;

ruleset source: Cache; destination: Cache do

  rule "cache receives from cache"
    between[source][destination].count > 0
    & !CacheStalls(caches[destination].state, between[source][destination].entries[0].kind)
  ==>
  var message: Message;
  begin
    message := between[source][destination].entries[0];
    Pop(between[source][destination]);
    CacheReceive(destination, message);
  end;

endruleset;

-- PROPERTIES

invariant "single writer"
  forall writer: Cache do
    caches[writer].state = CACHE_M ->
      forall other: Cache do
        other = writer | !Readable(caches[other].state)
      endforall
  endforall;

invariant "every readable copy holds the last written value"
  forall cache: Cache do
    Readable(caches[cache].state) -> caches[cache].value = last_written
  endforall;

invariant "memory is current while no cache owns the line"
  (home_state = STATE_I | home_state = STATE_S) -> memory = last_written;

invariant "directory in S lists a sharer"
  home_state = STATE_S -> exists cache: Cache do sharers[cache] endexists;

invariant "directory in I lists no sharer"
  home_state = STATE_I -> forall cache: Cache do !sharers[cache] endforall;

invariant "grant window holds the line only while it is owned"
  window_held -> home_state = STATE_M;

-- A PutM that loses the race with a forwarded GetM still carries the release
-- mark, because the entry (M, PutM) is shared with the owner's own PutM.
invariant "grant window holds every owned line but after a stale PutM"
  home_state = STATE_M -> window_held | stale_release;

liveness "every request can complete"
  home_state != STATE_SD
  & forall cache: Cache do StableCache(caches[cache].state) endforall
  & forall cache: Cache do
      to_home[cache].count = 0 & from_home[cache].count = 0
      & forall destination: Cache do between[cache][destination].count = 0 endforall
    endforall;
