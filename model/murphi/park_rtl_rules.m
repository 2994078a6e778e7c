-- scoreboard and park bank with the claim walk and strip releases of the RTL, cycle by cycle
--
-- Two OBMC blocks back to back on one park bank of two spans. Every strip has
-- seven priming rows and ROWS output rows. pipe[k] holds the row whose word
-- was at the pins k cycles ago, so stage numbers are those of ref_fetch's
-- label pipeline. A rule is one clock cycle: every decision uses the state at
-- the start of the cycle, and every register takes its new value at the end.
--
--   strip  job  block  kind      spans
--   0      0    A      neighbor  writes 0
--   1      1    A      neighbor  writes 1
--   2      2    A      center    reads 0
--   3      2    A      center    reads 1
--   4      2    A      center    reads 1
--   5      3    B      neighbor  writes FIRST
--   6      4    B      neighbor  writes 1 - FIRST
--   7      5    B      center    reads 0, 1
--
-- With FIRST 0, block B's first neighbor takes the span that strip 2 frees
-- early and can follow block A's center with no gap. With FIRST 1 it takes
-- the span that strip 4, the last strip of block A, frees.
--
-- FAULT selects a seeded fault for run.sh to show that the checks fire:
--   0 none
--   1 reader counts in center units instead of strips
--   2 the claim walk takes a neighbor job's spans without waiting for them to be free
--
-- WAIT false lets the request walker run ahead of the claim walk.

const
  PRIME: 7;
  ROWS: 2;
  STRIP: PRIME + ROWS;
  STRIPS: 8;
  TOTAL: STRIPS * STRIP;
  JOBS: 6;
  SPANS: 2;
  OUTSTANDING: 8;

  READ: 10;
  BLEND: 12;
  WRITE: 13;
  LEAVE: 16;

  FIRST: 0;
  WAIT: true;
  FAULT: 0;

type
  row_t: 0..TOTAL-1;
  count_t: 0..TOTAL;
  strip_t: 0..STRIPS-1;
  job_t: 0..JOBS-1;
  pointer_t: 0..JOBS;
  block_t: 0..1;
  span_t: 0..SPANS-1;
  out_t: 0..ROWS-1;
  readers_t: 0..3;
  span_state_t: enum { free, writing, ready, reading };
  span_entry_t: record
    state: span_state_t;
    owner: job_t;
    readers: readers_t;
  end;
  data_t: array[span_t] of job_t;

var
  -- ref_fetch
  req_row: count_t;
  arr_row: count_t;

  -- scoreboard claim walk
  claim_pointer: pointer_t;
  check_phase: boolean;

  -- output rows in stages 1 to 16, undefined for a bubble or a priming row
  pipe: array[1..LEAVE] of row_t;
  left_row: 0..STRIPS*ROWS;

  -- scoreboard and park bank
  span: array[span_t] of span_entry_t;
  park: array[span_t] of array[out_t] of job_t;

  -- park read data: the bank output in stage 11 and the blend register in stage 12
  read_data: data_t;
  blend_data: data_t;

-- job table

function strip_of(r: row_t): strip_t;
begin
  return r / STRIP;
end;

function job_of(strip: strip_t): job_t;
begin
  switch strip
  case 0: return 0;
  case 1: return 1;
  case 2, 3, 4: return 2;
  case 5: return 3;
  case 6: return 4;
  else return 5;
  end;
end;

function block_of(strip: strip_t): block_t;
begin
  if strip < 5 then return 0; else return 1; end;
end;

function job_block(job: job_t): block_t;
begin
  if job < 3 then return 0; else return 1; end;
end;

function is_neighbor(strip: strip_t): boolean;
begin
  return strip = 0 | strip = 1 | strip = 5 | strip = 6;
end;

function neighbor_job(job: job_t): boolean;
begin
  return job = 0 | job = 1 | job = 3 | job = 4;
end;

function writes(strip: strip_t; s: span_t): boolean;
begin
  switch strip
  case 0: return s = 0;
  case 1: return s = 1;
  case 5: return s = FIRST;
  case 6: return s != FIRST;
  else return false;
  end;
end;

function job_writes(job: job_t; s: span_t): boolean;
begin
  switch job
  case 0: return writes(0, s);
  case 1: return writes(1, s);
  case 3: return writes(5, s);
  case 4: return writes(6, s);
  else return false;
  end;
end;

function reads(strip: strip_t; s: span_t): boolean;
begin
  switch strip
  case 2: return s = 0;
  case 3, 4: return s = 1;
  case 7: return true;
  else return false;
  end;
end;

-- reader count set at expansion: center strips of the block that read the span
function reader_count(block: block_t; s: span_t): readers_t;
var n: readers_t;
begin
  n := 0;
  for strip: strip_t do
    if block_of(strip) = block & reads(strip, s) then n := n + 1; end;
  end;
  if FAULT = 1 & n > 1 then n := 1; end;
  return n;
end;

-- the neighbor job whose prediction a center strip must blend on a span
function writer_of(block: block_t; s: span_t): job_t;
begin
  for strip: strip_t do
    if block_of(strip) = block & writes(strip, s) then return job_of(strip); end;
  end;
  error "no writer for a span";
  return 0;
end;

function output_row(r: row_t): boolean;
begin
  return r % STRIP >= PRIME;
end;

function last_row_of_strip(r: row_t): boolean;
begin
  return r % STRIP = STRIP - 1;
end;

function last_row_of_job(r: row_t): boolean;
begin
  return last_row_of_strip(r) & (strip_of(r) = STRIPS - 1 | job_of(strip_of(r)) != job_of(strip_of(r) + 1));
end;

function output_index(r: row_t): 0..STRIPS*ROWS-1;
begin
  return strip_of(r) * ROWS + r % STRIP - PRIME;
end;

function outputs_before(r: count_t): 0..STRIPS*ROWS;
begin
  if r % STRIP > PRIME then
    return (r / STRIP) * ROWS + r % STRIP - PRIME;
  else
    return (r / STRIP) * ROWS;
  end;
end;

function rows_in_pipe(): 0..LEAVE;
var n: 0..LEAVE;
begin
  n := 0;
  for i := 1 to LEAVE do
    if !isundefined(pipe[i]) then n := n + 1; end;
  end;
  return n;
end;

-- a row in stages 11 or 12 that has read the span and not yet reached the blend
function read_in_flight(s: span_t): boolean;
begin
  return !isundefined(read_data[s]) | !isundefined(blend_data[s]);
end;

startstate "idle"
begin
  req_row := 0;
  arr_row := 0;
  claim_pointer := 0;
  check_phase := false;
  left_row := 0;
  for i := 1 to LEAVE do undefine pipe[i]; end;
  for s: span_t do
    span[s].state := free;
    undefine span[s].owner;
    undefine span[s].readers;
    for k: out_t do undefine park[s][k]; end;
    undefine read_data[s];
    undefine blend_data[s];
  end;
end;

ruleset issue: boolean; arrive: boolean do
rule "cycle"
  true
==>
var
  old: array[span_t] of span_entry_t;
  old_park: array[span_t] of array[out_t] of job_t;
  fetched: data_t;
  claim: array[span_t] of boolean;
  release: array[span_t] of boolean;
  written: array[span_t] of boolean;
  probed: array[span_t] of boolean;
  strip: strip_t;
  r: row_t;
  k: out_t;
  job: job_t;
  spans_clear: boolean;
  advance: boolean;
  may_issue: boolean;
  port_written: boolean;
  port_read: boolean;
begin
  old := span;
  old_park := park;
  for s: span_t do
    claim[s] := false;
    release[s] := false;
    written[s] := false;
    probed[s] := false;
    undefine fetched[s];
  end;
  port_written := false;
  port_read := false;

  -- leaving the blend, in job order
  if !isundefined(pipe[LEAVE]) then
    r := pipe[LEAVE];
    assert output_index(r) = left_row "rows leave the blend out of order";
    left_row := left_row + 1;
  end;

  -- stage 12: the blend register meets the center row
  if !isundefined(pipe[BLEND]) then
    r := pipe[BLEND];
    strip := strip_of(r);
    for s: span_t do
      if !is_neighbor(strip) & reads(strip, s) then
        assert !isundefined(blend_data[s]) & blend_data[s] = writer_of(block_of(strip), s)
          "blend reads another neighbor's data";
      end;
    end;
  end;

  -- stage 10: bank read, probe and, at a strip's last row, release
  if !isundefined(pipe[READ]) then
    r := pipe[READ];
    strip := strip_of(r);
    if !is_neighbor(strip) then
      k := r % STRIP - PRIME;
      for s: span_t do
        if reads(strip, s) then
          assert old[s].state = ready | old[s].state = reading "blend found an enabled span not ready";
          assert old[s].owner = writer_of(block_of(strip), s) "park read of a span held by another job";
          if !isundefined(old_park[s][k]) then fetched[s] := old_park[s][k]; end;
          port_read := true;
          probed[s] := true;
          if last_row_of_strip(r) then release[s] := true; end;
        end;
      end;
    end;
  end;

  -- stage 13: bank write, and the last one marks the span written
  if !isundefined(pipe[WRITE]) then
    r := pipe[WRITE];
    strip := strip_of(r);
    if is_neighbor(strip) then
      job := job_of(strip);
      k := r % STRIP - PRIME;
      for s: span_t do
        if writes(strip, s) then
          assert old[s].state = writing "park write to a span not being written";
          assert old[s].owner = job "park write by a job that does not hold the span";
          assert !read_in_flight(s) "park write to a span while a read of it is on its way to the blend";
          park[s][k] := job;
          port_written := true;
          if last_row_of_job(r) then written[s] := true; end;
        end;
      end;
    end;
  end;

  assert !(port_written & port_read) "park bank port wanted by a write and a read";

  -- claim walk: fetch an entry, then hold it until every span it covers is free
  advance := false;
  if !check_phase then
    if claim_pointer < JOBS then check_phase := true; end;
  else
    spans_clear := true;
    if neighbor_job(claim_pointer) then
      for s: span_t do
        if job_writes(claim_pointer, s) & old[s].state != free & FAULT != 2 then spans_clear := false; end;
      end;
      if spans_clear then
        for s: span_t do
          if job_writes(claim_pointer, s) then claim[s] := true; end;
        end;
      end;
    end;
    advance := spans_clear;
  end;

  -- span states, with claim over release over written over probe
  for s: span_t do
    if claim[s] then
      span[s].state := writing;
      span[s].owner := claim_pointer;
      span[s].readers := reader_count(job_block(claim_pointer), s);
    elsif release[s] & !isundefined(old[s].readers) & old[s].readers != 0 then
      span[s].readers := old[s].readers - 1;
      if old[s].readers = 1 then
        span[s].state := free;
        undefine span[s].owner;
        undefine span[s].readers;
      end;
    elsif written[s] & old[s].state = writing then
      span[s].state := ready;
    elsif probed[s] & old[s].state = ready then
      span[s].state := reading;
    end;
  end;

  -- request, only for a job that the claim walk has passed
  may_issue := issue & req_row < TOTAL & req_row - arr_row < OUTSTANDING;
  if may_issue & WAIT then
    may_issue := job_of(strip_of(req_row)) < claim_pointer;
  end;
  if may_issue then req_row := req_row + 1; end;

  if advance then
    claim_pointer := claim_pointer + 1;
    check_phase := false;
  end;

  -- read data registers
  blend_data := read_data;
  read_data := fetched;

  -- the pipe never stalls
  for i := LEAVE to 2 by -1 do
    if isundefined(pipe[i-1]) then undefine pipe[i]; else pipe[i] := pipe[i-1]; end;
  end;
  undefine pipe[1];
  if arrive & arr_row < req_row then
    if output_row(arr_row) then pipe[1] := arr_row; end;
    arr_row := arr_row + 1;
  end;
end;
end;

invariant "rows accounted for"
  outputs_before(arr_row) = left_row + rows_in_pipe();

invariant "a span is held exactly while it is not free"
  forall s: span_t do
    (span[s].state = free) = isundefined(span[s].owner)
  end;

invariant "a span being written has no reader left from an earlier block"
  forall s: span_t do
    span[s].state = writing -> span[s].readers = reader_count(job_block(span[s].owner), s)
  end;

liveness "both blocks leave the blend"
  left_row = STRIPS * ROWS;
