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
-- (discard time after a reset, drain before an acknowledge, hold time after
-- it, the plane transit bound against sequence and count wrap) is modelled
-- by the condition that the time stands for, as noted at each rule. Deadline
-- skips and the repeats at each PS_ROTATE_TIME tick may fire at any time
-- once they are allowed, so early skips and repeats are covered.
-- Losses are not bounded. A loss only removes a message, so the state space
-- stays finite and any number of losses is covered.
-- Planes are a scalarset, so a state and its copy with the planes swapped
-- are explored once. With one message a plane, an answer put on the first
-- free plane stands for one put on either.

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------
const
  WINDOW       : 2;
  SEQ_MOD      : 8;
  COUNT_MOD    : 8;
  NUMBERS      : 2;
  PLANES       : 2;
  DEPTH        : 1;
  RESETS       : 1;

  -- Each switch enables one rule that the specification must add. Turning a
  -- switch off reproduces the counterexample that led to it.
  RESET_DRAIN  : true;
  NEW_NUMBER   : true;
  ACT_DRAIN    : true;
  ACK_GATE     : true;
  NEXT_FOLLOW  : true;
  HOLD_CONFIRM : true;

type
  Seq       : 0..SEQ_MOD-1;
  Count     : 0..COUNT_MOD-1;
  Number    : 0..NUMBERS-1;
  Credit    : 0..WINDOW;
  Slot      : 0..WINDOW-1;
  Plane     : scalarset(PLANES);
  Session   : 0..3;
  Side      : enum { SOURCE, DEST };
  Kind      : enum { DATA, PAIR_STATE, REQUEST, ACKNOWLEDGE, CONFIRM };
  Phase     : enum { IDLE, DRAIN, HOLD };

  Message : record
    kind    : Kind;
    seq     : Seq;
    count   : Count;
    number  : Number;
    session : Session;
    first   : boolean;
  end;

  Channel : record
    fill    : 0..DEPTH;
    queue   : array [0..DEPTH-1] of Message;
  end;

  Restart : record
    reset     : boolean;
    number    : Number;
    acked     : boolean;
    known     : boolean;
    acted     : Number;
    phase     : Phase;
    confirmed : boolean;
    resets    : 0..RESETS;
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

  -- Set when the destination is acknowledged by a repeat after the first
  -- acknowledge was lost, and cleared by the next cell taken. A reset, loss
  -- or duplicate also clears it, which keeps it to few states.
  lost_ack      : boolean;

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

function first_ack_out(side : Side) : boolean;
begin
  for p : Plane do
    for i := 0 to DEPTH-1 do
      if i < link[side][p].fill & link[side][p].queue[i].kind = ACKNOWLEDGE
         & link[side][p].queue[i].first then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- A data cell was sent after the hold when the source has acted on the
-- destination's current request and not cleared its sequence since. A reset
-- of either end gives up the cells in flight.
function after_hold(m : Message) : boolean;
begin
  return m.kind = DATA & m.session = session & !restart[DEST].reset
         & !isundefined(restart[SOURCE].acted)
         & restart[SOURCE].acted = restart[DEST].number;
end;

function cells_after_hold() : boolean;
begin
  for p : Plane do
    for i := 0 to DEPTH-1 do
      if i < link[SOURCE][p].fill & after_hold(link[SOURCE][p].queue[i]) then
        return true;
      endif;
    endfor;
  endfor;
  return false;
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
      if i < link[SOURCE][p].fill
         & (link[SOURCE][p].queue[i].kind = DATA
            | link[SOURCE][p].queue[i].kind = PAIR_STATE)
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

procedure send_restart(side : Side; kind : Kind; number : Number; first : boolean);
var m : Message;
begin
  undefine m;
  m.kind := kind;
  m.number := number;
  if kind = ACKNOWLEDGE then
    m.first := first;
  endif;
  -- An answer that finds both planes full is lost, and the message it
  -- answers repeats.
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
  assert !cells_after_hold() "data: pair cleared under a cell sent after the hold";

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
-- The hold time stands for the plane transit bound on the first
-- acknowledge, so it has passed once that acknowledge has left the planes,
-- whether it arrived or was lost. The hold ends as soon as the time and the
-- confirm are both in. The visit that ends it in the RTL only adds a delay,
-- and the model already takes the sends at any later step.
procedure end_hold(side : Side);
begin
  if restart[side].phase = HOLD & (restart[side].confirmed | !HOLD_CONFIRM)
     & !first_ack_out(side) then
    restart[side].phase := IDLE;
    undefine restart[side].confirmed;
  endif;
end;

procedure start_hold(side : Side);
begin
  send_restart(side, ACKNOWLEDGE, restart[side].acted, true);
  restart[side].phase := HOLD;
  restart[side].confirmed := false;
  end_hold(side);
end;

procedure take_request(side : Side; number : Number);
begin
  restart[side].known := true;
  if !isundefined(restart[side].acted) & restart[side].acted = number then
    if restart[side].phase != DRAIN then
      send_restart(side, ACKNOWLEDGE, number, false);
    endif;
  else
    clear_pair(side);
    restart[side].acted := number;
    if ACT_DRAIN then
      restart[side].phase := DRAIN;
    else
      start_hold(side);
    endif;
  endif;
end;

-- Only the acknowledge that finds the pair unacknowledged clears it, because
-- a later clear would drop the cells sent after the peer's hold.
procedure take_acknowledge(side : Side; m : Message);
begin
  if m.number != restart[side].number then return; endif;

  if !restart[side].acked then
    -- Lost first acknowledge
    if side = DEST & !m.first & !first_ack_out(SOURCE)
       & restart[SOURCE].phase != DRAIN & !isundefined(restart[SOURCE].acted)
       & restart[SOURCE].acted = m.number then
      lost_ack := true;
    endif;

    clear_pair(side);
    restart[side].acked := true;
    restart[side].known := true;
  endif;

  if HOLD_CONFIRM then
    send_restart(side, CONFIRM, m.number, false);
  endif;
end;

procedure take_confirm(side : Side; number : Number);
begin
  if restart[side].phase = HOLD & restart[side].acted = number then
    restart[side].confirmed := true;
    end_hold(side);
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
    take_acknowledge(SOURCE, m);
  case CONFIRM:
    take_confirm(SOURCE, m.number);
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
    assert taking() | !after_hold(m)
           "data: cell sent after the hold dropped as from an unknown source";
    if taking() then
      cover "data flows after a lost acknowledge" lost_ack & after_hold(m);
      if after_hold(m) then
        lost_ack := false;
      endif;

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
    take_acknowledge(DEST, m);
  case CONFIRM:
    take_confirm(DEST, m.number);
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
    undefine restart[side].confirmed;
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

  lost_ack := false;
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
    !restart[DEST].reset & restart[DEST].known & restart[DEST].phase = IDLE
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
    undefine restart[side].confirmed;
    lost_ack := false;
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
    send_restart(side, REQUEST, restart[side].number, false);
  end;

  -- The acknowledge waits until no data or count sent before acting can
  -- still be in a plane, which stands for the drain time.
  rule "acknowledge after drain"
    !restart[side].reset & restart[side].phase = DRAIN & !traffic(side)
    & exists p : Plane do link[side][p].fill < DEPTH endexists
  ==>
  begin
    start_hold(side);
  end;

  rule "repeat acknowledge"
    HOLD_CONFIRM & !restart[side].reset & restart[side].phase = HOLD
    & !restart[side].confirmed
    & exists p : Plane do link[side][p].fill < DEPTH endexists
  ==>
  begin
    send_restart(side, ACKNOWLEDGE, restart[side].acted, false);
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
    end_hold(side);
    take(peer(side), m);
  end;

  rule "deliver a duplicate"
    link[side][p].fill > 0
  ==>
  var m : Message;
  begin
    lost_ack := false;
    m := link[side][p].queue[0];
    take(peer(side), m);
  end;

  rule "lose"
    link[side][p].fill > 0
  ==>
  begin
    lost_ack := false;
    pop(side, p);
    end_hold(side);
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
