-- ============================================================================
-- fia_messages.m : pair restart, credit and sequence messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Scope
-- ----------------------------------------------------------------------------
-- One source FIA sends data cells to one destination FIA over two planes.
-- Each plane is a FIFO per direction that can lose or duplicate its oldest
-- message, and the planes reorder against each other. A CRC drop is modelled
-- as a loss, since the partition never passes a bad cell to the top.
-- Data flows one way only. The destination's data cells toward the source are
-- reduced to their credit field, which the source applies like a pair-state
-- count, and the source's credit field is left out because the destination
-- holds no cells toward it.
-- Window 2, sequence numbers modulo 8, release counts modulo 8, restart
-- numbers modulo 2, one message a plane in each direction, one reset of each
-- end after the start state.
-- Time is not modelled. Every rule that the specification states as a time
-- (discard time after a reset, drain before an acknowledge, the plane
-- transit bound against sequence and count wrap) is modelled by the
-- condition that the time stands for, as noted at each rule. Deadline skips
-- may fire at any time once a skip is allowed, so early skips are covered.

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------
const
  WINDOW      : 2;
  SEQ_MOD     : 8;
  COUNT_MOD   : 8;
  NUMBERS     : 2;
  PLANES      : 2;
  DEPTH       : 1;
  RESETS      : 1;

  -- Each switch enables one rule that the specification must add. Turning a
  -- switch off reproduces the counterexample that led to it.
  RESET_DRAIN : true;
  NEW_NUMBER  : true;
  ACT_DRAIN   : true;
  ACK_GATE    : true;
  NEXT_FOLLOW : true;

type
  Seq       : 0..SEQ_MOD-1;
  Count     : 0..COUNT_MOD-1;
  Number    : 0..NUMBERS-1;
  Credit    : 0..WINDOW;
  Slot      : 0..WINDOW-1;
  Plane     : 0..PLANES-1;
  Session   : 0..3;
  Side      : enum { SOURCE, DEST };
  Kind      : enum { DATA, PAIR_STATE, REQUEST, ACKNOWLEDGE };
  Phase     : enum { IDLE, DRAIN };

  Message : record
    kind    : Kind;
    seq     : Seq;
    count   : Count;
    number  : Number;
    session : Session;
  end;

  Channel : record
    fill    : 0..DEPTH;
    queue   : array [0..DEPTH-1] of Message;
  end;

  Restart : record
    reset   : boolean;
    number  : Number;
    acked   : boolean;
    known   : boolean;
    acted   : Number;
    phase   : Phase;
    resets  : 0..RESETS;
  end;

  Cell : record
    valid   : boolean;
    seq     : Seq;
    session : Session;
  end;

var
  link          : array [Side] of array [Plane] of Channel;
  restart       : array [Side] of Restart;

  next_seq      : Seq;
  outstanding   : Credit;
  tm_credits    : Credit;
  last_count    : Count;
  session       : Session;

  head          : Seq;
  window        : array [Slot] of Cell;
  release_count : Count;
  peer_next     : Seq;
  expected      : Session;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------
function peer(side : Side) : Side;
begin
  if side = SOURCE then return DEST; else return SOURCE; endif;
end;

function seq_distance(a : Seq; b : Seq) : Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function count_distance(a : Count; b : Count) : Count;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

function carries(side : Side; kind : Kind) : boolean;
begin
  for p : Plane do
    for i := 0 to DEPTH-1 do
      if i < link[side][p].fill & link[side][p].queue[i].kind = kind then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function traffic(side : Side) : boolean;
begin
  return carries(side, DATA) | carries(side, PAIR_STATE);
end;

function all_empty() : boolean;
begin
  for side : Side do
    for p : Plane do
      if link[side][p].fill > 0 then return false; endif;
    endfor;
  endfor;
  return true;
end;

-- The plane transit bound. A source sequence number may advance only while
-- no older copy of a cell or next_seq in flight could be taken for a newer
-- one. The same holds for release counts. With 9-bit seq and 8-bit counts
-- the specification states this as a bound on the life of a copy in a plane.
function seq_fresh(seq : Seq) : boolean;
begin
  for p : Plane do
    for i := 0 to DEPTH-1 do
      if i < link[SOURCE][p].fill & link[SOURCE][p].queue[i].kind != REQUEST
         & link[SOURCE][p].queue[i].kind != ACKNOWLEDGE
         & seq_distance(seq, link[SOURCE][p].queue[i].seq) > SEQ_MOD - 2*WINDOW - 1 then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function count_fresh(count : Count) : boolean;
begin
  for p : Plane do
    for i := 0 to DEPTH-1 do
      if i < link[DEST][p].fill & link[DEST][p].queue[i].kind = PAIR_STATE
         & count_distance(count, link[DEST][p].queue[i].count) > COUNT_MOD - WINDOW - 1 then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- The stored next_seq is moved along with the head, so that after a wrap a
-- stale value never reads as beyond the head and starts a false skip.
procedure advance_head();
begin
  if NEXT_FOLLOW & peer_next = head then
    peer_next := (head + 1) % SEQ_MOD;
  endif;
  head := (head + 1) % SEQ_MOD;
  release_count := (release_count + 1) % COUNT_MOD;
end;

procedure push(side : Side; p : Plane; m : Message);
begin
  assert link[side][p].fill < DEPTH "plane full";
  link[side][p].queue[link[side][p].fill] := m;
  link[side][p].fill := link[side][p].fill + 1;
end;

procedure pop(side : Side; p : Plane);
var i : 0..DEPTH;
begin
  i := 1;
  while i < DEPTH do
    link[side][p].queue[i-1] := link[side][p].queue[i];
    i := i + 1;
  endwhile;
  undefine link[side][p].queue[DEPTH-1];
  link[side][p].fill := link[side][p].fill - 1;
end;

procedure send_restart(side : Side; kind : Kind; number : Number);
var m : Message;
begin
  undefine m;
  m.kind := kind;
  m.number := number;
  -- An answer that finds both planes full is lost, and the request repeats.
  for p : Plane do
    if link[side][p].fill < DEPTH then
      push(side, p, m);
      return;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Pair state reset
-- ----------------------------------------------------------------------------
procedure clear_pair(side : Side);
begin
  if side = SOURCE then
    tm_credits := tm_credits + outstanding;
    outstanding := 0;
    next_seq := 0;
    last_count := 0;
    session := (session + 1) % 4;
  else
    for s : Slot do
      window[s].valid := false;
      undefine window[s].seq;
      undefine window[s].session;
    endfor;
    head := 0;
    release_count := 0;
    peer_next := 0;
    undefine expected;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Restart messages, either end
-- ----------------------------------------------------------------------------
procedure take_request(side : Side; number : Number);
begin
  restart[side].known := true;
  if !isundefined(restart[side].acted) & restart[side].acted = number then
    if restart[side].phase != DRAIN then
      send_restart(side, ACKNOWLEDGE, number);
    endif;
  else
    clear_pair(side);
    restart[side].acted := number;
    if ACT_DRAIN then
      restart[side].phase := DRAIN;
    else
      send_restart(side, ACKNOWLEDGE, number);
    endif;
  endif;
end;

procedure take_acknowledge(side : Side; number : Number);
begin
  if !restart[side].acked & number = restart[side].number then
    restart[side].acked := true;
    restart[side].known := true;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Source receives
-- ----------------------------------------------------------------------------
procedure source_take(m : Message);
var taken : Count;
begin
  if restart[SOURCE].reset then return; endif;

  switch m.kind
  case PAIR_STATE:
    if restart[SOURCE].known then
      taken := count_distance(m.count, last_count);
      if taken <= outstanding then
        outstanding := outstanding - taken;
        tm_credits := tm_credits + taken;
        last_count := m.count;
      endif;
    endif;
  case REQUEST:
    take_request(SOURCE, m.number);
  case ACKNOWLEDGE:
    take_acknowledge(SOURCE, m.number);
  else
    error "source: unexpected message";
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Destination receives
-- ----------------------------------------------------------------------------
-- Cells are taken from the source only once the own request is acknowledged.
-- A source's request alone is not enough, because in a crossed restart the
-- source clears its sequence again when it acts on this end's request.
function taking() : boolean;
begin
  if ACK_GATE then
    return restart[DEST].acked;
  else
    return restart[DEST].known;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Destination receives, by message
-- ----------------------------------------------------------------------------
procedure dest_take(m : Message);
var distance : Seq;
begin
  if restart[DEST].reset then return; endif;

  -- The source sends nothing but restart messages until it sees the
  -- acknowledge, so data reaching a draining end is an error.
  assert !(restart[DEST].phase = DRAIN & (m.kind = DATA | m.kind = PAIR_STATE))
         "destination: data or next_seq while draining";

  switch m.kind
  case DATA:
    if taking() then
      distance := seq_distance(m.seq, head);
      if distance < WINDOW then
        if !window[m.seq % WINDOW].valid then
          if isundefined(expected) then
            expected := m.session;
          endif;
          assert m.session = expected "data: cells of two source sessions in one window";
          window[m.seq % WINDOW].valid := true;
          window[m.seq % WINDOW].seq := m.seq;
          window[m.seq % WINDOW].session := m.session;
        endif;
      else
        assert !(m.session = session & distance < SEQ_MOD / 2 & restart[SOURCE].acked)
               "ownership: source cell beyond the window";
      endif;
    endif;
  case PAIR_STATE:
    if taking() & seq_distance(m.seq, head) <= WINDOW then
      peer_next := m.seq;
    endif;
  case REQUEST:
    take_request(DEST, m.number);
  case ACKNOWLEDGE:
    take_acknowledge(DEST, m.number);
  endswitch;
end;

procedure take(side : Side; m : Message);
begin
  if side = SOURCE then source_take(m); else dest_take(m); endif;
end;

-- ----------------------------------------------------------------------------
-- Start: both ends running, restart exchange complete
-- ----------------------------------------------------------------------------
startstate
begin
  for side : Side do
    for p : Plane do
      link[side][p].fill := 0;
      undefine link[side][p].queue;
    endfor;
    restart[side].reset := false;
    restart[side].number := 0;
    restart[side].acked := true;
    restart[side].known := true;
    restart[side].acted := 0;
    restart[side].phase := IDLE;
    restart[side].resets := 0;
  endfor;

  next_seq := 0;
  outstanding := 0;
  tm_credits := WINDOW;
  last_count := 0;
  session := 0;

  for s : Slot do
    window[s].valid := false;
    undefine window[s].seq;
    undefine window[s].session;
  endfor;
  head := 0;
  release_count := 0;
  peer_next := 0;
  undefine expected;
end;

-- ----------------------------------------------------------------------------
-- Source sends
-- ----------------------------------------------------------------------------
ruleset p : Plane do
  rule "source sends data"
    !restart[SOURCE].reset & restart[SOURCE].acked & restart[SOURCE].phase = IDLE
    & tm_credits > 0 & link[SOURCE][p].fill < DEPTH & seq_fresh(next_seq)
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := DATA;
    m.seq := next_seq;
    m.session := session;
    push(SOURCE, p, m);
    tm_credits := tm_credits - 1;
    outstanding := outstanding + 1;
    next_seq := (next_seq + 1) % SEQ_MOD;
  end;

  rule "source sends next_seq"
    !restart[SOURCE].reset & restart[SOURCE].acked & restart[SOURCE].phase = IDLE
    & link[SOURCE][p].fill < DEPTH
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := PAIR_STATE;
    m.seq := next_seq;
    push(SOURCE, p, m);
  end;

  rule "destination sends release count"
    !restart[DEST].reset & restart[DEST].known & restart[DEST].phase != DRAIN
    & link[DEST][p].fill < DEPTH & count_fresh(release_count)
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := PAIR_STATE;
    m.count := release_count;
    push(DEST, p, m);
  end;
end;

-- ----------------------------------------------------------------------------
-- Destination release and deadline skip
-- ----------------------------------------------------------------------------
rule "destination releases head"
  !restart[DEST].reset & window[head % WINDOW].valid
==>
begin
  assert window[head % WINDOW].seq = head "data: released cell is not the head";
  window[head % WINDOW].valid := false;
  undefine window[head % WINDOW].seq;
  undefine window[head % WINDOW].session;
  advance_head();
end;

rule "destination skips head at deadline"
  !restart[DEST].reset & taking() & !window[head % WINDOW].valid
  & (exists s : Slot do window[s].valid endexists
     | (seq_distance(peer_next, head) >= 1 & seq_distance(peer_next, head) <= WINDOW))
==>
begin
  advance_head();
end;

-- ----------------------------------------------------------------------------
-- Restart, either end
-- ----------------------------------------------------------------------------
ruleset side : Side do
  rule "reset"
    !restart[side].reset & restart[side].resets < RESETS
  ==>
  begin
    restart[side].reset := true;
    restart[side].resets := restart[side].resets + 1;
    restart[side].acked := false;
    restart[side].known := false;
    undefine restart[side].acted;
    restart[side].phase := IDLE;
    clear_pair(side);
    if side = SOURCE then
      tm_credits := WINDOW;
    endif;
  end;

  -- Leaving reset waits until the planes are empty. This stands for a
  -- discard time of two plane transits after the reset, because a request
  -- that the peer sent just before it saw this end's last acknowledge can
  -- arrive up to a round trip after the reset.
  ruleset number : Number do
    rule "reset ends"
      restart[side].reset & (!RESET_DRAIN | all_empty())
      & (!NEW_NUMBER | number != restart[side].number)
    ==>
    begin
      restart[side].reset := false;
      restart[side].number := number;
    end;
  end;

  rule "request"
    !restart[side].reset & !restart[side].acked
    & exists p : Plane do link[side][p].fill < DEPTH endexists
  ==>
  begin
    send_restart(side, REQUEST, restart[side].number);
  end;

  -- The acknowledge waits until no data or count sent before acting can
  -- still be in a plane, which stands for the drain time.
  rule "acknowledge after drain"
    !restart[side].reset & restart[side].phase = DRAIN & !traffic(side)
    & exists p : Plane do link[side][p].fill < DEPTH endexists
  ==>
  begin
    send_restart(side, ACKNOWLEDGE, restart[side].acted);
    restart[side].phase := IDLE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Planes: deliver, duplicate, lose
-- ----------------------------------------------------------------------------
ruleset side : Side; p : Plane do
  rule "deliver"
    link[side][p].fill > 0
  ==>
  var m : Message;
  begin
    m := link[side][p].queue[0];
    pop(side, p);
    take(peer(side), m);
  end;

  rule "deliver a duplicate"
    link[side][p].fill > 0
  ==>
  var m : Message;
  begin
    m := link[side][p].queue[0];
    take(peer(side), m);
  end;

  rule "lose"
    link[side][p].fill > 0
  ==>
  begin
    pop(side, p);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "ownership: outstanding and TM credits make the window"
  outstanding + tm_credits = WINDOW;

invariant "ownership: source never ahead of destination head by more than window"
  (restart[SOURCE].reset | restart[DEST].reset | !restart[SOURCE].acked
   | isundefined(expected) | expected != session)
  | seq_distance(next_seq, head) <= outstanding;

invariant "order: released and skipped cells make the release count"
  restart[DEST].reset | (head % COUNT_MOD) = release_count;

liveness "deadlock: the pair returns to an idle, synchronised state"
  !restart[SOURCE].reset & !restart[DEST].reset
  & restart[SOURCE].acked & restart[DEST].acked
  & restart[SOURCE].phase = IDLE & restart[DEST].phase = IDLE
  & outstanding = 0 & head = next_seq & last_count = release_count;
