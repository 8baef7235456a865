-- ============================================================================
-- fia_reseq_pipeline.m : resequencing staging, writes, release and skip
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Scope
-- ----------------------------------------------------------------------------
-- One rule is one core_clk cycle of fia_reseq for one tracked source. Two
-- planes (of four) deliver 8-word cells on eight consecutive cycles, back
-- to back or with gaps between cells. Each plane has three quarter slots of
-- staging. Both banks keep their four quarter SRAMs, so with two planes a
-- quarter waits at most one cycle here, not three. One rotation pointer
-- serves all eight SRAMs in place of one each, which keeps that bound.
-- Window 2, seq modulo 4, two release buffers. Egress takes the oldest
-- buffer as soon as all its quarters are read, so host back-pressure is
-- left out. The deadline may expire on any cycle in which the head is
-- missing, but at most once while a late cell is still being written. SRAM
-- contents are reduced to a tag naming the cell that wrote each quarter.
-- The partition passes only cells with a good CRC, so CRC errors are not
-- modelled.

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------
const
  PLANES       : 2;
  WINDOW       : 2;
  SEQ_MOD      : 4;
  QUARTERS     : 4;
  STAGE_SLOTS  : 3;
  BUFFERS      : 2;

  -- Off: quarter q of a cell takes staging slot q mod 3, restarting at each
  -- cell. On: the slot count runs on across cells.
  STAGE_RUN_ON : true;
  -- Every quarter, not only the last, is rechecked against the window and
  -- dropped when its cell has left it.
  WRITE_CHECK  : true;
  -- A slot stays out of the window until its release reads are done.
  READ_HOLDS   : true;

type
  Seq     : 0..SEQ_MOD-1;
  Plane   : 0..PLANES-1;
  Bank    : 0..WINDOW-1;
  Quarter : 0..QUARTERS-1;
  Stage   : 0..STAGE_SLOTS-1;
  Buffer  : 0..BUFFERS-1;
  Word    : 0..2*QUARTERS;
  Input   : enum { STEP, START_LATE, START_HEAD, START_NEXT };

  Staged : record
    words   : 0..2;
    seq     : Seq;
    quarter : Quarter;
    cell    : boolean;
  end;

  Receiver : record
    word    : Word;
    seq     : Seq;
    taken   : boolean;
    cell    : boolean;
    next    : Stage;
    stage   : array [Stage] of Staged;
  end;

  Release : record
    busy    : boolean;
    seq     : Seq;
    read    : array [Quarter] of boolean;
    bad     : boolean;
  end;

var
  rx       : array [Plane] of Receiver;
  head     : Seq;
  valid    : array [Bank] of boolean;
  tag      : array [Bank] of array [Quarter] of Seq;
  turn     : Plane;
  buffer   : array [Buffer] of Release;
  oldest   : Buffer;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------
function distance(a : Seq; b : Seq) : Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function reading(b : Bank) : boolean;
begin
  return exists i : Buffer do buffer[i].busy & buffer[i].seq % WINDOW = b endexists;
end;

-- Base of the window for new cells: the oldest cell still being read, or
-- the head when no read is open.
function base() : Seq;
begin
  if READ_HOLDS & buffer[oldest].busy then
    return buffer[oldest].seq;
  elsif READ_HOLDS & buffer[(oldest + 1) % BUFFERS].busy then
    return buffer[(oldest + 1) % BUFFERS].seq;
  else
    return head;
  endif;
end;

function in_window(seq : Seq; from : Seq) : boolean;
begin
  return distance(seq, from) < WINDOW;
end;

function staged_left(p : Plane; cell : boolean) : boolean;
begin
  return exists s : Stage do
    rx[p].stage[s].words > 0 & rx[p].stage[s].cell = cell
  endexists;
end;

procedure free_stage(p : Plane; s : Stage);
begin
  rx[p].stage[s].words := 0;
  undefine rx[p].stage[s].seq;
  undefine rx[p].stage[s].quarter;
  undefine rx[p].stage[s].cell;
end;

-- The deadline is many cells long, so one skip at most falls within the
-- reception of one cell. A cell in progress already behind the head blocks
-- a further skip, which keeps seq modulo 4 from wrapping onto it.
function lagging() : boolean;
begin
  return exists p : Plane do
           (rx[p].word < 2*QUARTERS & rx[p].taken & distance(head, rx[p].seq) >= 1
            & distance(head, rx[p].seq) <= SEQ_MOD - WINDOW)
           | exists s : Stage do
               rx[p].stage[s].words > 0 & distance(head, rx[p].stage[s].seq) >= 1
               & distance(head, rx[p].stage[s].seq) <= SEQ_MOD - WINDOW
             endexists
         endexists;
end;

-- ----------------------------------------------------------------------------
-- Start: empty window, head 0
-- ----------------------------------------------------------------------------
startstate
begin
  for p : Plane do
    rx[p].word := 2*QUARTERS;
    undefine rx[p].seq;
    undefine rx[p].taken;
    rx[p].cell := false;
    rx[p].next := 0;
    for s : Stage do
      free_stage(p, s);
    endfor;
  endfor;
  head := 0;
  turn := 0;
  for b : Bank do
    valid[b] := false;
    for q : Quarter do
      undefine tag[b][q];
    endfor;
  endfor;
  for i : Buffer do
    buffer[i].busy := false;
    undefine buffer[i].seq;
    undefine buffer[i].read;
    undefine buffer[i].bad;
  endfor;
  oldest := 0;
end;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------
-- STEP is the next word of a cell in progress, or an idle cycle between
-- cells. A new cell starts one behind the head, at the head or one after.
ruleset in0 : Input; in1 : Input; skip : boolean do
rule "cycle"
  (in0 = STEP | rx[0].word = 2*QUARTERS)
  & (in1 = STEP | rx[1].word = 2*QUARTERS)
  -- The deadline is long against a release read, so the head never gets
  -- more than a window ahead of a cell still being read.
  & (skip -> (!valid[head % WINDOW]
              & forall i : Buffer do
                  buffer[i].busy -> distance(head, buffer[i].seq) < WINDOW
                endforall
              & !lagging()))
==>
var
  head_next : Seq;
  written   : array [Bank] of array [Quarter] of boolean;
  used      : array [Bank] of array [Quarter] of boolean;
  winner    : Plane;
  found     : boolean;
  bank      : Bank;
  cell      : boolean;
  input     : Input;
  step      : boolean;
  slot      : Stage;
  pick      : Buffer;
  egress    : boolean;
begin
  -- deadline skip
  head_next := head;
  if skip then
    head_next := (head + 1) % SEQ_MOD;
  endif;

  -- quarter-write arbiter, one write an SRAM a cycle
  for b : Bank do
    for q : Quarter do
      written[b][q] := false;
      used[b][q] := false;
      found := false;
      for k := 0 to PLANES-1 do
        if !found then
          winner := (turn + k) % PLANES;
          for s : Stage do
            if !found & rx[winner].stage[s].words = 2
               & rx[winner].stage[s].seq % WINDOW = b
               & rx[winner].stage[s].quarter = q then
              found := true;
              slot := s;
            endif;
          endfor;
        endif;
      endfor;

      if found then
        turn := (winner + 1) % PLANES;
        cell := rx[winner].stage[slot].cell;

        if !WRITE_CHECK | in_window(rx[winner].stage[slot].seq, base()) then
          written[b][q] := true;
          tag[b][q] := rx[winner].stage[slot].seq;
        endif;

        -- last quarter: recheck against the head after this cycle's skip
        free_stage(winner, slot);
        if !staged_left(winner, cell)
           & !(cell = rx[winner].cell & rx[winner].word < 2*QUARTERS) then
          if written[b][q] & in_window(tag[b][q], head_next) then
            valid[b] := true;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- release reads of open buffers, oldest first; writes win
  for k := 0 to BUFFERS-1 do
    pick := (oldest + k) % BUFFERS;
    if buffer[pick].busy then
      bank := buffer[pick].seq % WINDOW;
      for q : Quarter do
        if !buffer[pick].read[q] & !written[bank][q] & !used[bank][q] then
          used[bank][q] := true;
          buffer[pick].read[q] := true;
          if isundefined(tag[bank][q]) then
            buffer[pick].bad := true;
          elsif tag[bank][q] != buffer[pick].seq then
            buffer[pick].bad := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- egress of the oldest full buffer, never held back
  egress := buffer[oldest].busy;
  if egress then
    egress := forall q : Quarter do buffer[oldest].read[q] endforall;
  endif;
  if egress then
    assert !buffer[oldest].bad "data: released cell holds a quarter of another cell";
    buffer[oldest].busy := false;
    undefine buffer[oldest].seq;
    undefine buffer[oldest].read;
    undefine buffer[oldest].bad;
    oldest := (oldest + 1) % BUFFERS;
  endif;

  -- release pick into a free buffer; the head moves on at the pick
  if !skip & valid[head % WINDOW] then
    found := false;
    for k := 0 to BUFFERS-1 do
      if !found & !buffer[(oldest + k) % BUFFERS].busy then
        found := true;
        pick := (oldest + k) % BUFFERS;
      endif;
    endfor;
    if found then
      buffer[pick].busy := true;
      buffer[pick].seq := head;
      for q : Quarter do
        buffer[pick].read[q] := false;
      endfor;
      buffer[pick].bad := false;
      valid[head % WINDOW] := false;
      head_next := (head + 1) % SEQ_MOD;
    endif;
  endif;

  -- receive words into staging; window check at word 0
  for p : Plane do
    input := (p = 0 ? in0 : in1);
    step := input != STEP | rx[p].word < 2*QUARTERS;
    if input != STEP then
      rx[p].word := 0;
      rx[p].cell := !rx[p].cell;
      switch input
      case START_LATE: rx[p].seq := (head + SEQ_MOD - 1) % SEQ_MOD;
      case START_HEAD: rx[p].seq := head;
      else             rx[p].seq := (head + 1) % SEQ_MOD;
      endswitch;
      rx[p].taken := in_window(rx[p].seq, base()) & !valid[rx[p].seq % WINDOW];
      if !STAGE_RUN_ON then
        rx[p].next := 0;
      endif;
    endif;

    if step then
      if rx[p].taken then
        slot := rx[p].next;
        if rx[p].stage[slot].words = 0 then
          rx[p].stage[slot].words := 1;
          rx[p].stage[slot].seq := rx[p].seq;
          rx[p].stage[slot].quarter := rx[p].word / 2;
          rx[p].stage[slot].cell := rx[p].cell;
        else
          assert rx[p].stage[slot].words = 1
                 & rx[p].stage[slot].cell = rx[p].cell
                 & rx[p].stage[slot].quarter = rx[p].word / 2
                 "staging: word lands on a quarter not yet written";
          rx[p].stage[slot].words := 2;
          rx[p].next := (slot + 1) % STAGE_SLOTS;
        endif;
      endif;

      rx[p].word := rx[p].word + 1;
      if rx[p].word = 2*QUARTERS then
        undefine rx[p].seq;
        undefine rx[p].taken;
        if !STAGE_RUN_ON then
          rx[p].next := 0;
        endif;
      endif;
    endif;
  endfor;

  head := head_next;

  -- drop tags nothing will read again
  for b : Bank do
    if !valid[b] & !reading(b)
       & !exists p : Plane do exists s : Stage do
            rx[p].stage[s].words > 0 & rx[p].stage[s].seq % WINDOW = b
          endexists endexists
       & !exists p : Plane do
            rx[p].word < 2*QUARTERS & rx[p].taken & rx[p].seq % WINDOW = b
          endexists then
      for q : Quarter do
        undefine tag[b][q];
      endfor;
    endif;
  endfor;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "window: a valid slot holds a cell inside the window"
  forall b : Bank do
    valid[b] -> (!isundefined(tag[b][0]) & in_window(tag[b][0], head)
                 & forall q : Quarter do tag[b][q] = tag[b][0] endforall)
  endforall;

invariant "order: open buffers hold cells behind the head"
  forall i : Buffer do
    buffer[i].busy -> distance(head, buffer[i].seq) >= 1
  endforall;

invariant "order: the oldest buffer leaves first"
  (buffer[oldest].busy & buffer[(oldest + 1) % BUFFERS].busy)
  -> distance(buffer[(oldest + 1) % BUFFERS].seq, buffer[oldest].seq) >= 1;
