const
  CREDITS : 4;
  RETURN_DELAY : 1;

type
  credit_t : 0 .. CREDITS;
  age_t : 0 .. RETURN_DELAY;

var
  in_reset : boolean;
  reset_seen : boolean;
  waiting : boolean;
  credit : credit_t;
  held : boolean;
  out_valid : boolean;
  owed : array [age_t] of boolean;

function owed_count() : 0 .. RETURN_DELAY + 1;
var n : 0 .. RETURN_DELAY + 1;
begin
  n := 0;
  for k : age_t do
    if owed[k] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_link();
begin
  waiting := false;
  credit := CREDITS;
  held := false;
  out_valid := false;
  for k : age_t do
    owed[k] := false;
  endfor;
end;

startstate "after core reset"
begin
  in_reset := false;
  reset_seen := false;
  clear_link();
end;

-- owed[k] at the start of a cycle is a word that the serializer took k cycles
-- earlier and has not yet returned a credit for. owed[0] is always false there
-- and only holds the word on out_valid within the cycle.
ruleset offer : boolean; give : boolean do
  rule "core cycle"
    !in_reset
  ==>
  var
    grant : boolean;
    returned : boolean;
    oldest : age_t;
  begin
    -- serializer takes the word on out_valid
    if out_valid then
      if owed_count() >= CREDITS then
        error "word arrived at a full serializer buffer";
      endif;
      owed[0] := true;
    endif;
    cover "two credits owed in one cycle" owed_count() >= 2;

    -- serializer returns the oldest owed credit
    returned := false;
    for k : age_t do
      if owed[k] then
        oldest := k;
        returned := true;
      endif;
    endfor;
    if returned then
      if give | oldest = RETURN_DELAY then
        cover "credit returned at its deadline" oldest = RETURN_DELAY;
        owed[oldest] := false;
      else
        returned := false;
      endif;
    endif;

    -- merger grant and credit count, which takes the credit from the register
    grant := waiting & credit > 0;
    cover "credit returned in a grant cycle" grant & returned;
    cover "registered credit counted in a grant cycle" grant & held;
    if credit - (grant ? 1 : 0) + (held ? 1 : 0) > CREDITS then
      error "credit returned to a full count";
    endif;
    credit := credit - (grant ? 1 : 0) + (held ? 1 : 0);
    held := returned;
    out_valid := grant;

    -- source keeps its word until it is granted
    waiting := (waiting & !grant) | offer;

    -- age the owed credits
    if owed[RETURN_DELAY] then
      error "credit not returned within RETURN_DELAY cycles";
    endif;
    for k := RETURN_DELAY to 1 by -1 do
      owed[k] := owed[k - 1];
    endfor;
    owed[0] := false;
  end;
endruleset;

-- a reset is allowed once per run. The state after it equals the start state,
-- so a second reset reaches nothing new, and a reset that is always enabled
-- would let the liveness check pass through it.
rule "core reset asserted"
  !in_reset & !reset_seen
==>
begin
  cover "reset with a word on out_valid" out_valid;
  cover "reset with credits owed" owed_count() > 0;
  cover "reset with a credit in the register" held;
  in_reset := true;
  clear_link();
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
  reset_seen := true;
end;

invariant "credits are conserved"
  in_reset | credit + (held ? 1 : 0) + (out_valid ? 1 : 0) + owed_count() = CREDITS

invariant "one word per cycle while words wait"
  in_reset | !waiting | credit > 0

liveness "a waiting word is sent"
  !waiting

cover "count at its floor while a word waits"
  waiting & credit = CREDITS - RETURN_DELAY - 2
