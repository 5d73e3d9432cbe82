-- words carry a sequence number modulo SEQ, one more than the DEPTH + QUEUE
-- words a port can hold, so any misplaced word shows. A read undefines its
-- memory entry, so a stale read stops the checker.
const
  DEPTH : 4;
  QUEUE : 6;
  SEQ : 11;

type
  pointer_t : 0 .. 2 * DEPTH - 1;
  distance_t : 0 .. DEPTH;
  bank_t : 0 .. 1;
  row_t : 0 .. DEPTH / 2 - 1;
  seq_t : 0 .. SEQ - 1;
  slot_t : 0 .. QUEUE - 1;
  level_t : 0 .. QUEUE;
  stage_t : 1 .. 4;

  request_t : record
    valid : boolean;
    write : boolean;
    row : row_t;
    data : seq_t;
  end;

  hold_t : record
    valid : boolean;
    pointer : pointer_t;
    data : seq_t;
  end;

var
  -- write side
  hold : hold_t;
  write_pointer : pointer_t;
  written_pointer : pointer_t;
  read_pointer : pointer_t;
  stalled : boolean;

  -- banks
  request : array [bank_t] of request_t;
  memory : array [bank_t] of array [row_t] of seq_t;
  dout : array [bank_t] of seq_t;
  dout_valid : array [bank_t] of boolean;
  data_reg : array [bank_t] of seq_t;
  data_valid : array [bank_t] of boolean;

  -- prefetch queue
  queue : array [slot_t] of seq_t;
  head : slot_t;
  count : level_t;
  level : level_t;
  landed : boolean;

  -- reference sequence numbers
  next_seq : seq_t;
  expected_seq : seq_t;

  -- history for the latency and streaming checks, index k is k cycles back
  issued : array [stage_t] of boolean;
  readable_before : array [stage_t] of boolean;

function bank_of(p : pointer_t) : bank_t;
begin
  return p % 2;
end;

function row_of(p : pointer_t) : row_t;
begin
  return (p % DEPTH) / 2;
end;

function advance(p : pointer_t) : pointer_t;
begin
  return (p + 1) % (2 * DEPTH);
end;

function allocated() : distance_t;
begin
  return (write_pointer - read_pointer + 2 * DEPTH) % (2 * DEPTH);
end;

function reads_in_flight() : 0 .. 4;
var n : 0 .. 4;
begin
  n := (landed ? 1 : 0);
  for b : bank_t do
    if request[b].valid & !request[b].write then
      n := n + 1;
    endif;
    if dout_valid[b] then
      n := n + 1;
    endif;
    if data_valid[b] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- words accepted and not yet popped by the merger
function held() : 0 .. DEPTH + QUEUE + 4;
begin
  return allocated() + count + reads_in_flight() - (landed ? 1 : 0);
end;

procedure clear_request(b : bank_t);
begin
  request[b].valid := false;
  undefine request[b].write;
  undefine request[b].row;
  undefine request[b].data;
end;

startstate "after core reset"
begin
  hold.valid := false;
  undefine hold.pointer;
  undefine hold.data;
  write_pointer := 0;
  written_pointer := 0;
  read_pointer := 0;
  stalled := false;
  for b : bank_t do
    clear_request(b);
    for r : row_t do
      undefine memory[b][r];
    endfor;
    undefine dout[b];
    dout_valid[b] := false;
    undefine data_reg[b];
    data_valid[b] := false;
  endfor;
  for s : slot_t do
    undefine queue[s];
  endfor;
  head := 0;
  count := 0;
  level := 0;
  landed := false;
  next_seq := 0;
  expected_seq := 0;
  for k : stage_t do
    issued[k] := false;
    readable_before[k] := false;
  endfor;
end;

-- offer: the elastic buffer presents a word, and keeps presenting a stalled one
-- pop: the merger takes the head of the queue
ruleset offer : boolean; pop : boolean do
  rule "core cycle"
    (offer | !stalled) & (!pop | count > 0)
  ==>
  var
    readable : boolean;
    issue : boolean;
    read_bank : bank_t;
    write_go : boolean;
    take : boolean;
    full : boolean;
    store : boolean;
    conflict : boolean;
    push : boolean;
    word : seq_t;
    old_count : level_t;
    tail : slot_t;
  begin
    -- read scheduler, cycle 1
    -- level is the queue occupancy of the previous cycle, so the reads that
    -- have not yet shown in it are those of the last four cycles.
    readable := read_pointer != written_pointer;
    issue := readable & level + reads_in_flight() + 1 <= QUEUE;
    if issue then
      read_bank := bank_of(read_pointer);
    endif;

    -- a read has priority over a write to its bank. The offered word's write
    -- request then waits one cycle in the holding register, and the elastic
    -- buffer keeps its next word meanwhile.
    write_go := hold.valid & !(issue & read_bank = bank_of(hold.pointer));
    if hold.valid & !write_go then
      error "held write waited a second cycle";
    endif;
    take := offer & !hold.valid;

    -- full comes from the registered pointers, so a read issued in this
    -- cycle does not make room for the word offered in it
    full := allocated() = DEPTH;
    store := take & !full;
    conflict := store & issue & read_bank = bank_of(write_pointer);

    cover "read stalled for queue space" readable & !issue;
    cover "write waits behind a read to its bank" conflict;
    cover "read and write in one cycle" issue & (write_go | store & !conflict);
    cover "elastic buffer stalled" offer & !take;
    cover "word dropped on a full FIFO" take & full;

    -- bank mux into the queue, cycle 4
    if data_valid[0] & data_valid[1] then
      error "both data registers valid in one cycle";
    endif;
    push := data_valid[0] | data_valid[1];
    if data_valid[0] then
      word := data_reg[0];
    elsif data_valid[1] then
      word := data_reg[1];
    endif;
    if push != issued[3] then
      error "read reached the queue in a cycle other than its fourth";
    endif;

    -- merger pop and queue write
    cover "queue written and popped in one cycle" push & pop;
    old_count := count;
    tail := (head + count) % QUEUE;
    if pop then
      if queue[head] != expected_seq then
        error "merger popped a word out of order";
      endif;
      expected_seq := (expected_seq + 1) % SEQ;
      undefine queue[head];
      head := (head + 1) % QUEUE;
      count := count - 1;
    endif;
    if push then
      if old_count = QUEUE then
        error "queue written while full";
      endif;
      queue[tail] := word;
      count := count + 1;
    endif;
    level := old_count;
    landed := push;

    -- per-bank data registers, cycle 3
    for b : bank_t do
      if dout_valid[b] then
        data_reg[b] := dout[b];
        data_valid[b] := true;
      else
        undefine data_reg[b];
        data_valid[b] := false;
      endif;
    endfor;

    -- macros, cycle 2
    for b : bank_t do
      undefine dout[b];
      dout_valid[b] := false;
      if request[b].valid then
        if request[b].write then
          if !isundefined(memory[b][request[b].row]) then
            error "entry written while it holds an unread word";
          endif;
          if bank_of(written_pointer) != b | row_of(written_pointer) != request[b].row then
            error "writes completed out of order";
          endif;
          memory[b][request[b].row] := request[b].data;
          written_pointer := advance(written_pointer);
        else
          if isundefined(memory[b][request[b].row]) then
            error "entry read before its write completed";
          endif;
          dout[b] := memory[b][request[b].row];
          dout_valid[b] := true;
          undefine memory[b][request[b].row];
        endif;
      endif;
    endfor;

    -- request registers, end of cycle 1
    for b : bank_t do
      clear_request(b);
    endfor;
    if issue then
      request[read_bank].valid := true;
      request[read_bank].write := false;
      request[read_bank].row := row_of(read_pointer);
      read_pointer := advance(read_pointer);
    endif;
    if write_go then
      request[bank_of(hold.pointer)].valid := true;
      request[bank_of(hold.pointer)].write := true;
      request[bank_of(hold.pointer)].row := row_of(hold.pointer);
      request[bank_of(hold.pointer)].data := hold.data;
      hold.valid := false;
      undefine hold.pointer;
      undefine hold.data;
    endif;

    -- offered word, to its bank, to the holding register, or dropped on a full FIFO
    if store then
      if conflict then
        hold.valid := true;
        hold.pointer := write_pointer;
        hold.data := next_seq;
      else
        request[bank_of(write_pointer)].valid := true;
        request[bank_of(write_pointer)].write := true;
        request[bank_of(write_pointer)].row := row_of(write_pointer);
        request[bank_of(write_pointer)].data := next_seq;
      endif;
      write_pointer := advance(write_pointer);
      next_seq := (next_seq + 1) % SEQ;
    endif;
    if offer & !take then
      if stalled then
        error "elastic buffer held off two cycles in a row";
      endif;
      stalled := true;
    else
      stalled := false;
    endif;

    -- history
    for k := 4 to 2 by -1 do
      issued[k] := issued[k - 1];
      readable_before[k] := readable_before[k - 1];
    endfor;
    issued[1] := issue;
    readable_before[1] := readable;
  end;
endruleset;

invariant "port holds no more than DEPTH + QUEUE words"
  held() <= DEPTH + QUEUE

invariant "a word readable four cycles ago keeps the queue non-empty"
  !readable_before[4] | count > 0

liveness "every accepted word leaves"
  held() = 0

cover "queue full"
  count = QUEUE

cover "port holds DEPTH + QUEUE words"
  held() = DEPTH + QUEUE
