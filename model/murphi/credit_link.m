-- credit link between cotillion_mc and the reference cache, cycle by cycle
--
-- FAULT selects a seeded fault for run.sh to show that the checks fire:
--   0 none
--   1 rst_n may rise before the cache has emptied its queues
--   2 the port gate opens on the synchronizer output alone, while the units
--     are still in reset
--   3 the cache counts ref_rsp_credit while rst_n is low

const
  CREDITS: 8;
  QUEUE: 3;
  STAGES: 7;
  SEQS: 16;
  FAULT: 0;

type
  seq_t: 0..SEQS-1;
  gen_t: 0..1;
  word_t: record
    gen: gen_t;
    seq: seq_t;
  end;
  event_t: enum { none, fall, fall_flush, flush, rise };

var
  -- reset pin and integration
  rst_low: boolean;
  flushed: boolean;

  -- reset registers of cotillion_mc, true while they show reset
  sync: array[1..2] of boolean;
  root: boolean;
  unit_reset: boolean;
  ports_open: boolean;

  -- cotillion_mc
  -- sequence numbers count from the word that the sequencer expects next
  gen: gen_t;
  issued: seq_t;
  front: array[1..STAGES] of boolean;

  -- reference cache
  credits: 0..CREDITS;
  queue: array[0..QUEUE-1] of word_t;
  queue_count: 0..QUEUE;
  path: array[0..CREDITS-1] of word_t;
  path_count: 0..CREDITS;

function running(): boolean;
begin
  return !rst_low & ports_open;
end;

function in_front(): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for i := 1 to STAGES do
    if front[i] then n := n + 1; end;
  end;
  return n;
end;

procedure take_word();
begin
  for i := 0 to QUEUE-1 do
    if !isundefined(queue[i].seq) then queue[i].seq := (queue[i].seq + SEQS - 1) % SEQS; end;
  end;
  for i := 0 to CREDITS-1 do
    if !isundefined(path[i].seq) then path[i].seq := (path[i].seq + SEQS - 1) % SEQS; end;
  end;
  issued := issued - 1;
end;

procedure empty_cache();
begin
  for i := 0 to QUEUE-1 do undefine queue[i]; end;
  for i := 0 to CREDITS-1 do undefine path[i]; end;
  queue_count := 0;
  path_count := 0;
  credits := CREDITS;
end;

startstate "power-up"
begin
  rst_low := false;
  flushed := true;
  sync[1] := false;
  sync[2] := false;
  root := false;
  unit_reset := false;
  ports_open := true;
  gen := 0;
  issued := 0;
  for i := 1 to STAGES do front[i] := false; end;
  empty_cache();
end;

ruleset event: event_t; request: boolean; launch: boolean; send: boolean; late: boolean do
rule "cycle"
  ((event = none) |
   (event = fall & !rst_low) |
   (event = fall_flush & !rst_low) |
   (event = flush & rst_low & !flushed) |
   (event = rise & rst_low & root & (flushed | FAULT = 1))) &
  (!late | event = fall | event = fall_flush | event = rise)
==>
var
  credit_in: boolean;
  launched: boolean;
  count: 0..CREDITS+1;
  word: word_t;
  arrived: boolean;
  open_next: boolean;
begin
  -- rst_n edges act from the start of the cycle
  if event = fall | event = fall_flush then
    rst_low := true;
    flushed := false;
  end;
  if event = rise then
    rst_low := false;
  end;

  -- credit pin, set by stage 7 and gated by the port register
  credit_in := front[STAGES] & ports_open;

  -- word at the pins
  arrived := false;
  if send & path_count > 0 then
    word := path[0];
    for i := 0 to CREDITS-2 do path[i] := path[i+1]; end;
    undefine path[CREDITS-1];
    path_count := path_count - 1;
    if ports_open then
      assert issued > 0 "word with no request outstanding";
      assert word.gen = gen "stale word taken after reset";
      assert word.seq = 0 "word out of order";
      take_word();
      arrived := true;
    end;
  end;

  -- cache sends a queued request into its return path with a credit
  launched := false;
  if launch & queue_count > 0 & credits > 0 then
    path[path_count] := queue[0];
    path_count := path_count + 1;
    for i := 0 to QUEUE-2 do queue[i] := queue[i+1]; end;
    undefine queue[QUEUE-1];
    queue_count := queue_count - 1;
    launched := true;
  end;

  -- request handshake; the cache takes no request while rst_n is low
  if request & ports_open & !rst_low & queue_count < QUEUE then
    queue[queue_count].gen := gen;
    queue[queue_count].seq := issued;
    queue_count := queue_count + 1;
    issued := issued + 1;
  end;

  -- credit count; the cache ignores credits while rst_n is low
  count := credits;
  if launched then count := count - 1; end;
  if credit_in & (!rst_low | FAULT = 3) then count := count + 1; end;
  assert count <= CREDITS "cache holds more than 8 credits";
  credits := count;

  -- the cache restores its credits and drops this pipe's requests and words
  if event = flush | event = fall_flush then
    empty_cache();
    flushed := true;
  end;

  -- front end shifts every cycle; the units clear it and restart the walk while in reset
  for i := STAGES to 2 by -1 do front[i] := front[i-1]; end;
  front[1] := arrived;
  if unit_reset then
    for i := 1 to STAGES do front[i] := false; end;
    issued := 0;
  end;

  -- reset registers at the clock edge; the epoch of requests changes as the units enter reset
  if FAULT = 2 then
    open_next := !sync[2];
  else
    open_next := !sync[2] & !root & !unit_reset;
  end;
  if root & !unit_reset then gen := 1 - gen; end;
  ports_open := open_next;
  unit_reset := root;
  root := sync[2];
  sync[2] := sync[1];
  -- the first flop may resolve to the old level when rst_n changed in this cycle
  if !late then sync[1] := rst_low; end;
end;
end;

invariant "credits never above eight"
  credits <= CREDITS;

invariant "credits conserved while running"
  running() -> credits + path_count + in_front() = CREDITS;

invariant "credits restored after reset"
  ((rst_low & flushed) | (!rst_low & !ports_open)) ->
    (credits = CREDITS & path_count = 0 & queue_count = 0);

invariant "every request outstanding is held by the cache"
  running() -> issued = queue_count + path_count;

liveness "words keep reaching the delay line"
  running() & front[STAGES];
