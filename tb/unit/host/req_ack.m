-- Register requests from clk_reg to clk_sample, with ADC clock stops and domain resets

-- One bus master, one sink and one register with two values is the smallest size at
-- which a late answer, a stop and a reset can meet one request. The sink stands for the
-- sample register block and the unit behind its unit port together. The handshake reset
-- clears the two ends of the handshake at once, but the sink only at its next clk_sample
-- edge, which the reset synchronizer lets come before the release.

const
  VALUES: 2;
  DROP_ON_RESET: true;

type
  value_t: 0..VALUES-1;
  master_t: enum { M_IDLE, M_WAIT };
  sink_t: enum { S_IDLE, S_BUSY };

var
  -- bus master and source end, clk_reg
  master: master_t;
  req_seq: boolean;
  req_write: boolean;
  req_value: value_t;
  src_reset: boolean;
  src_sees_dst_up: boolean;
  ack_at_src: boolean;

  -- sink end and register block, clk_sample
  dst_reset: boolean;
  dst_sees_src_up: boolean;
  req_at_dst: boolean;
  seen_seq: boolean;
  pending: boolean;
  ack_seq: boolean;
  sink: sink_t;
  taken_write: boolean;
  taken_value: value_t;
  response: value_t;
  register: value_t;

  -- ADC clock and the capture's monitor
  clock_running: boolean;
  clock_present: boolean;

  -- what the host has been told and what really happened to the open request
  applied: boolean;
  answered: boolean;
  read_expect: value_t;

  -- the register as it was when the master gave a request up, which it must keep
  given_up: boolean;
  given_up_value: value_t;

procedure reset_both_ends();
begin
  req_seq := false;
  src_sees_dst_up := false;
  ack_at_src := false;
  src_reset := true;
  dst_reset := true;
  dst_sees_src_up := false;
  req_at_dst := false;
  seen_seq := false;
  pending := false;
  ack_seq := false;
  undefine response;
end;

procedure sink_idle();
begin
  sink := S_IDLE;
  undefine taken_write;
  undefine taken_value;
end;

startstate "power up"
begin
  master := M_IDLE;
  undefine req_write;
  undefine req_value;
  register := 0;
  clock_running := true;
  clock_present := true;
  sink_idle();
  applied := false;
  answered := false;
  undefine read_expect;
  given_up := false;
  undefine given_up_value;
  reset_both_ends();
end;

-- Bus master

ruleset write: boolean; value: value_t do
  rule "master raises a request"
    master = M_IDLE & !src_reset & src_sees_dst_up & clock_present
  ==>
  begin
    req_seq := !req_seq;
    req_write := write;
    if write then
      req_value := value;
    else
      undefine req_value;
    endif;
    applied := false;
    answered := false;
    undefine read_expect;
    given_up := false;
    undefine given_up_value;
    master := M_WAIT;
  end;
endruleset;

rule "answer reaches the master"
  master = M_WAIT & ack_at_src = req_seq
==>
begin
  assert answered "the master took an answer that belongs to no request of its own";
  if req_write then
    assert applied "a write answered OK was not applied";
  else
    assert response = read_expect "a read answered OK returned another value";
  endif;
  master := M_IDLE;
  undefine req_write;
  undefine req_value;
end;

-- The grace period is modelled by its effect: the master gives up only once the answer
-- bit it sees equals the one the sink last sent.
rule "master gives up after the clock is reported absent"
  master = M_WAIT & !clock_present & ack_at_src = ack_seq & ack_at_src != req_seq
==>
begin
  assert !applied "a request answered CLOCK_ABSENT took effect";
  master := M_IDLE;
  undefine req_write;
  undefine req_value;
  given_up := true;
  given_up_value := register;
  reset_both_ends();
end;

rule "master sees the source end lose its peer"
  master = M_WAIT & !src_sees_dst_up & ack_at_src != req_seq
==>
begin
  assert !applied "a request answered RESET took effect";
  master := M_IDLE;
  undefine req_write;
  undefine req_value;
end;

-- Synchronizers
-- Each is a copy that may happen at any time while its clock runs.

rule "answer bit crosses to clk_reg"
  !src_reset & ack_at_src != ack_seq
==>
begin
  ack_at_src := ack_seq;
end;

rule "request bit crosses to clk_sample"
  clock_running & !dst_reset & req_at_dst != req_seq
==>
begin
  req_at_dst := req_seq;
end;

rule "source end sees the sink end out of reset"
  !src_reset & !dst_reset & !src_sees_dst_up
==>
begin
  src_sees_dst_up := true;
end;

rule "sink end sees the source end out of reset"
  clock_running & !dst_reset & !src_reset & !dst_sees_src_up
==>
begin
  dst_sees_src_up := true;
end;

-- Sink, one clk_sample edge per rule

rule "sink takes the request"
  clock_running & !dst_reset & dst_sees_src_up & !pending & sink = S_IDLE
  & req_at_dst != seen_seq
==>
begin
  assert master = M_WAIT "the sink found a request that nobody raised";
  seen_seq := req_at_dst;
  pending := true;
  taken_write := req_write;
  if req_write then
    taken_value := req_value;
  else
    undefine taken_value;
  endif;
  sink := S_BUSY;
end;

rule "sink answers, applying a write in the same edge"
  clock_running & !dst_reset & sink = S_BUSY
==>
begin
  assert pending | !taken_write "a write was applied after its request had been given up";
  if taken_write then
    register := taken_value;
    undefine response;
  else
    response := register;
  endif;
  if pending then
    assert master = M_WAIT & seen_seq = req_seq "the sink answered a request that is not open";
    ack_seq := seen_seq;
    pending := false;
    applied := taken_write;
    answered := true;
    if !taken_write then
      read_expect := register;
    endif;
  endif;
  sink_idle();
end;

-- The first clk_sample edge in the handshake reset, with the sink still holding a request.
-- DROP_ON_RESET false applies a write left in the answer state, as the register block did
-- when a low request_enable only sent it back to idle.
rule "sink edge while the handshake is in reset"
  clock_running & dst_reset & sink = S_BUSY
==>
begin
  if !DROP_ON_RESET & taken_write then
    register := taken_value;
  endif;
  sink_idle();
end;

-- ADC clock

rule "ADC clock stops"
  clock_running
==>
begin
  clock_running := false;
end;

rule "ADC clock returns"
  !clock_running
==>
begin
  clock_running := true;
end;

rule "monitor reports the clock absent"
  !clock_running & clock_present
==>
begin
  clock_present := false;
end;

rule "monitor reports the clock present"
  clock_running & !clock_present
==>
begin
  clock_present := true;
end;

-- Resets of one domain, issued as commands and so only between requests

rule "clk_sample reset"
  master = M_IDLE
==>
begin
  register := 0;
  given_up := false;
  undefine given_up_value;
  sink_idle();
  reset_both_ends();
end;

rule "clk_reg reset"
  master = M_IDLE
==>
begin
  reset_both_ends();
end;

rule "source end released"
  src_reset
==>
begin
  src_reset := false;
end;

rule "sink end released, needing three edges of its clock"
  dst_reset & clock_running & sink = S_IDLE
==>
begin
  dst_reset := false;
end;

invariant "a sink that holds a request has it pending or was reset under it"
  sink = S_BUSY -> (pending | dst_reset);

invariant "a request given up leaves the register as it was"
  given_up -> register = given_up_value;

liveness "every request can still be answered or given up"
  master = M_IDLE;
