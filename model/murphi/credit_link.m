-- credit link between cotillion_mc and the reference cache, cycle by cycle
--
-- FAULT selects a seeded fault for run.sh to show that the checks fire:
--   0 none
--   1 rst_n may rise before the cache has emptied its queues
--   2 ref_rsp_credit straight from the stage 7 register, which clears only
--     on the registered datapath reset

const
  CREDITS: 8;
  QUEUE: 3;
  STAGES: 7;
  SEQS: 16;
  SYNC: 2;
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
  -- reset pins and integration
  rst_low: boolean;
  flushed: boolean;
  sync_count: 0..SYNC;
  reset_reg: boolean;
  gen: gen_t;

  -- cotillion_mc
  req_seq: seq_t;
  rsp_seq: seq_t;
  front: array[1..STAGES] of boolean;

  -- reference cache
  credits: 0..CREDITS;
  queue: array[0..QUEUE-1] of word_t;
  queue_count: 0..QUEUE;
  path: array[0..CREDITS-1] of word_t;
  path_count: 0..CREDITS;

function core_reset(): boolean;
begin
  return rst_low | sync_count > 0;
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

function outstanding(): 0..SEQS-1;
begin
  return (req_seq + SEQS - rsp_seq) % SEQS;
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
  sync_count := 0;
  reset_reg := false;
  gen := 0;
  req_seq := 0;
  rsp_seq := 0;
  for i := 1 to STAGES do front[i] := false; end;
  empty_cache();
end;

ruleset event: event_t; request: boolean; launch: boolean; send: boolean do
rule "cycle"
  (event = none) |
  (event = fall & !rst_low) |
  (event = fall_flush & !rst_low) |
  (event = flush & rst_low & !flushed) |
  (event = rise & rst_low & (flushed | FAULT = 1))
==>
var
  blocked: boolean;
  credit_in: boolean;
  launched: boolean;
  count: 0..CREDITS+1;
  word: word_t;
  arrived: boolean;
begin
  -- rst_n edges act from the start of the cycle
  if event = fall | event = fall_flush then
    rst_low := true;
    flushed := false;
    gen := 1 - gen;
  end;
  if event = rise then
    rst_low := false;
    sync_count := SYNC;
  end;
  blocked := core_reset();

  -- credit pin, set by stage 7
  if FAULT = 2 then
    credit_in := front[STAGES];
  else
    credit_in := front[STAGES] & !blocked;
  end;

  -- word at the pins
  arrived := false;
  if send & path_count > 0 then
    word := path[0];
    for i := 0 to CREDITS-2 do path[i] := path[i+1]; end;
    undefine path[CREDITS-1];
    path_count := path_count - 1;
    if !blocked then
      assert outstanding() > 0 "word with no request outstanding";
      assert word.gen = gen "stale word taken after reset";
      assert word.seq = rsp_seq "word out of order";
      rsp_seq := (rsp_seq + 1) % SEQS;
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

  -- request handshake
  if request & !blocked & queue_count < QUEUE then
    queue[queue_count].gen := gen;
    queue[queue_count].seq := req_seq;
    queue_count := queue_count + 1;
    req_seq := (req_seq + 1) % SEQS;
  end;

  -- credit count
  count := credits;
  if launched then count := count - 1; end;
  if credit_in then count := count + 1; end;
  assert count <= CREDITS "cache holds more than 8 credits";
  credits := count;

  -- the cache restores its credits and drops this pipe's requests and words
  if event = flush | event = fall_flush then
    empty_cache();
    flushed := true;
  end;

  -- front end shifts every cycle; the datapath clears on its registered reset
  for i := STAGES to 2 by -1 do front[i] := front[i-1]; end;
  front[1] := arrived;
  if reset_reg then
    for i := 1 to STAGES do front[i] := false; end;
  end;

  -- ref_fetch restarts its walk while in reset
  if blocked then
    req_seq := 0;
    rsp_seq := 0;
  end;

  if !rst_low & sync_count > 0 then sync_count := sync_count - 1; end;
  reset_reg := blocked;
end;
end;

invariant "credits never above eight"
  credits <= CREDITS;

invariant "credits conserved while running"
  (!core_reset() & !reset_reg) ->
    credits + path_count + in_front() = CREDITS;

invariant "credits restored after reset"
  ((rst_low & flushed) | sync_count > 0) ->
    (credits = CREDITS & path_count = 0 & queue_count = 0);

invariant "every request outstanding is held by the cache"
  !core_reset() -> outstanding() = queue_count + path_count;

liveness "words keep reaching the delay line"
  !core_reset() & front[STAGES];
