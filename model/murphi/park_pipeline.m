-- scoreboard, park banks and the pipe from the pins to the blend output, cycle by cycle
--
-- Two OBMC blocks back to back on one park bank of two spans. Every unit is
-- one strip of seven priming rows and ROWS output rows. A priming row takes
-- its cycle at the pins like any other row, but it leaves no entry in the
-- stages below, because no stage from 10 to 16 acts on it.
--
--   strip  job  block  kind      spans
--   0      0    A      neighbor  writes 0
--   1      1    A      neighbor  writes 1
--   2      2    A      center    unit 0 reads 0, 1
--   3      2    A      center    unit 1 reads 0
--   4      3    B      neighbor  writes 1
--   5      4    B      neighbor  writes 0
--   6      5    B      center    unit 0 reads 0, 1
--   7      5    B      center    unit 1 reads 1
--
-- FAULT selects a seeded fault for run.sh to show that the checks fire:
--   0 none
--   1 both neighbors of block A in one span, as with coarse park regions
--   2 the bound counted from the landing of the last park write

const
  PRIME: 7;
  ROWS: 2;
  STRIP: PRIME + ROWS;
  STRIPS: 8;
  TOTAL: STRIPS * STRIP;
  JOBS: 6;
  SPANS: 2;
  OUTSTANDING: 8;

  ARRIVE: 0;
  READ: 10;
  BLEND: 12;
  LAND: 14;
  LEAVE: 16;

  AGE_MAX: 8;
  FAULT: 0;

type
  row_t: 0..TOTAL-1;
  count_t: 0..TOTAL;
  job_t: 0..JOBS-1;
  span_t: 0..SPANS-1;
  out_t: 0..ROWS-1;
  readers_t: 0..2;
  age_t: 0..AGE_MAX;
  span_state_t: enum { free, writing, ready, reading };
  span_entry_t: record
    state: span_state_t;
    owner: job_t;
    readers: readers_t;
  end;

var
  -- ref_fetch
  req_row: count_t;
  arr_row: count_t;

  -- output rows in datapath stages 1 to 16, undefined for a bubble or a priming row
  pipe: array[1..LEAVE] of row_t;
  left_row: 0..STRIPS*ROWS;

  -- scoreboard and park bank
  span: array[span_t] of span_entry_t;
  park: array[span_t] of array[out_t] of job_t;

  -- cycles since the last neighbor row entered the write path and since it landed
  neighbor_age: age_t;
  land_age: age_t;

-- job table

function strip_of(r: row_t): 0..STRIPS-1;
begin
  return r / STRIP;
end;

function job_of(strip: 0..STRIPS-1): job_t;
begin
  switch strip
  case 0: return 0;
  case 1: return 1;
  case 2, 3: return 2;
  case 4: return 3;
  case 5: return 4;
  else return 5;
  end;
end;

function block_of(strip: 0..STRIPS-1): 0..1;
begin
  if strip < 4 then return 0; else return 1; end;
end;

function is_neighbor(strip: 0..STRIPS-1): boolean;
begin
  return strip = 0 | strip = 1 | strip = 4 | strip = 5;
end;

function writes(strip: 0..STRIPS-1; s: span_t): boolean;
begin
  switch strip
  case 0: return s = 0;
  case 1: if FAULT = 1 then return s = 0; else return s = 1; end;
  case 4: return s = 1;
  case 5: return s = 0;
  else return false;
  end;
end;

function reads(strip: 0..STRIPS-1; s: span_t): boolean;
begin
  switch strip
  case 2, 6: return true;
  case 3: return s = 0;
  case 7: return s = 1;
  else return false;
  end;
end;

-- reader count set at expansion: center units of the block that read the span
function reader_count(block: 0..1; s: span_t): readers_t;
var n: readers_t;
begin
  n := 0;
  for strip := 0 to STRIPS-1 do
    if block_of(strip) = block & reads(strip, s) then n := n + 1; end;
  end;
  return n;
end;

-- the neighbor job whose prediction a center unit must blend on a span
function writer_of(block: 0..1; s: span_t): job_t;
begin
  for strip := 0 to STRIPS-1 do
    if block_of(strip) = block & writes(strip, s) then return job_of(strip); end;
  end;
  error "no writer for a span";
  return 0;
end;

function first_row_of_job(r: row_t): boolean;
begin
  return r % STRIP = 0 & (strip_of(r) = 0 | job_of(strip_of(r)) != job_of(strip_of(r) - 1));
end;

function output_row(r: row_t): boolean;
begin
  return r % STRIP >= PRIME;
end;

function first_center_result(r: row_t): boolean;
begin
  return !is_neighbor(strip_of(r)) & r % STRIP = PRIME &
         (strip_of(r) = 0 | job_of(strip_of(r)) != job_of(strip_of(r) - 1));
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

function spans_free(strip: 0..STRIPS-1): boolean;
begin
  for s: span_t do
    if writes(strip, s) & span[s].state != free then return false; end;
  end;
  return true;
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

startstate "idle"
begin
  req_row := 0;
  arr_row := 0;
  left_row := 0;
  for i := 1 to LEAVE do undefine pipe[i]; end;
  for s: span_t do
    span[s].state := free;
    undefine span[s].owner;
    undefine span[s].readers;
    for k: out_t do undefine park[s][k]; end;
  end;
  undefine neighbor_age;
  undefine land_age;
end;

ruleset issue: boolean; arrive: boolean do
rule "cycle"
  true
==>
var
  strip: 0..STRIPS-1;
  r: row_t;
  k: out_t;
  job: job_t;
  may_issue: boolean;
  port_written: boolean;
  port_read: boolean;
begin
  -- scoreboard decisions use the tables as they stand at the start of the cycle
  may_issue := issue & req_row < TOTAL & req_row - arr_row < OUTSTANDING;
  if may_issue then
    r := req_row;
    if first_row_of_job(r) & is_neighbor(strip_of(r)) then
      may_issue := spans_free(strip_of(r));
    end;
  end;

  if !isundefined(neighbor_age) & neighbor_age < AGE_MAX then
    neighbor_age := neighbor_age + 1;
  end;
  if !isundefined(land_age) & land_age < AGE_MAX then
    land_age := land_age + 1;
  end;
  port_written := false;
  port_read := false;

  -- leaving the blend: a unit's last row frees the spans it read
  if !isundefined(pipe[LEAVE]) then
    r := pipe[LEAVE];
    assert output_index(r) = left_row "rows leave the blend out of order";
    left_row := left_row + 1;
    strip := strip_of(r);
    if !is_neighbor(strip) & r % STRIP = STRIP - 1 then
      for s: span_t do
        if reads(strip, s) then
          assert span[s].state = reading "span freed while not being read";
          span[s].readers := span[s].readers - 1;
          if span[s].readers = 0 then
            span[s].state := free;
            undefine span[s].owner;
            undefine span[s].readers;
          end;
        end;
      end;
    end;
  end;

  -- park write lands, two cycles after the row left the compound unit
  if !isundefined(pipe[LAND]) then
    r := pipe[LAND];
    strip := strip_of(r);
    if is_neighbor(strip) & output_row(r) then
      job := job_of(strip);
      k := r % STRIP - PRIME;
      for s: span_t do
        if writes(strip, s) then
          assert span[s].state = writing "park write to a span not being written";
          assert span[s].owner = job "park write by a job that does not hold the span";
          park[s][k] := job;
          port_written := true;
          if k = ROWS - 1 then span[s].state := ready; end;
        end;
      end;
      land_age := 0;
    end;
  end;

  -- stage 12: neighbor rows enter the write path, center rows meet the park data
  if !isundefined(pipe[BLEND]) then
    r := pipe[BLEND];
    strip := strip_of(r);
    if output_row(r) then
      if is_neighbor(strip) then
        neighbor_age := 0;
      else
        for s: span_t do
          if reads(strip, s) then
            assert span[s].state = reading "blend found an enabled span not ready";
          end;
        end;
        if first_center_result(r) then
          assert !isundefined(neighbor_age) & neighbor_age >= 8
            "first center result less than 8 cycles after the last neighbor result";
          assert !isundefined(land_age) & land_age >= 6
            "first center result less than 6 cycles after the last park write";
          if FAULT = 2 then
            assert land_age >= 8
              "first center result less than 8 cycles after the last park write";
          end;
          undefine neighbor_age;
          undefine land_age;
        end;
      end;
    end;
  end;

  -- prefetch read, two cycles ahead of the blend
  if !isundefined(pipe[READ]) then
    r := pipe[READ];
    strip := strip_of(r);
    if !is_neighbor(strip) & output_row(r) then
      k := r % STRIP - PRIME;
      for s: span_t do
        if reads(strip, s) then
          assert span[s].state = ready | span[s].state = reading "park read of a span not ready";
          assert span[s].owner = writer_of(block_of(strip), s) "park read of a span held by another job";
          assert park[s][k] = writer_of(block_of(strip), s) "blend reads another neighbor's data";
          span[s].state := reading;
          port_read := true;
        end;
      end;
      if first_center_result(r) then
        assert !isundefined(land_age) & land_age >= 4
          "prefetch read less than 4 cycles after the last park write";
      end;
    end;
  end;

  assert !(port_written & port_read) "park bank port wanted by a write and a read";

  -- request, with the spans of a neighbor job taken at its first row
  if may_issue then
    r := req_row;
    strip := strip_of(r);
    if first_row_of_job(r) & is_neighbor(strip) then
      for s: span_t do
        if writes(strip, s) then
          span[s].state := writing;
          span[s].owner := job_of(strip);
          span[s].readers := reader_count(block_of(strip), s);
        end;
      end;
    end;
    req_row := req_row + 1;
  end;

  -- the front end and the rest of the pipe never stall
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

liveness "both blocks leave the blend"
  left_row = STRIPS * ROWS;
