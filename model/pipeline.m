-- Enqueue and dequeue pipeline of one port

const
  QUEUES: 2;
  BANKS: 3;
  ADDRS: 4;
  POOL: 12;
  OPEN_POOL: 4;
  SCRIPT_END: 16;
  FILL_END: 14;
  GRANT_MAX: 2;
  WAIT_MAX: 4;

type
  queue_t: 0..QUEUES-1;
  bank_t: 0..BANKS-1;
  addr_t: 0..ADDRS-1;
  count_t: 0..POOL;
  grant_count_t: 0..GRANT_MAX;
  wait_t: 0..WAIT_MAX;
  bank_choice_t: -1..BANKS-1;
  free_count_t: 0..ADDRS;
  sum_t: 0..32;
  script_t: 0..SCRIPT_END;
  offset_t: -2..2;
  mode_t: enum { OPEN, FILL, ONE_FLIT, BACK_TO_BACK };

  slot_t: record
    bank: bank_t;
    addr: addr_t;
  end;

  -- one flit may carry the mark that the order and data checks follow
  arrival_t: record
    valid: boolean;
    queue: queue_t;
    marked: boolean;
  end;

  write_t: record
    valid: boolean;
    queue: queue_t;
    marked: boolean;
    slot: slot_t;
    forced: boolean;
  end;

  read_t: record
    valid: boolean;
    queue: queue_t;
  end;

  queue_state_t: record
    count: count_t;
    head: slot_t;
    second: slot_t;
    tail: slot_t;
    pending: grant_count_t;
  end;

  mark_t: record
    valid: boolean;
    queue: queue_t;
    ahead: count_t;
  end;

var
  free: array[bank_t] of array[addr_t] of boolean;
  data: array[bank_t] of array[addr_t] of boolean;
  link: array[bank_t] of array[addr_t] of slot_t;
  qtab: array[queue_t] of queue_state_t;
  inreg: arrival_t;
  wr: write_t;
  rd: read_t;
  last_served: queue_t;
  mark: mark_t;
  waiting: array[queue_t] of wait_t;
  mode: mode_t;
  cycle: script_t;
  offset: offset_t;

-- slots

function free_in_bank(b: bank_t): free_count_t;
var
  n: free_count_t;
begin
  n := 0;
  for a: addr_t do
    if free[b][a] then
      n := n + 1;
    end;
  end;
  return n;
end;

function slots_used(): sum_t;
var
  n: sum_t;
begin
  n := 0;
  for b: bank_t do
    n := n + ADDRS - free_in_bank(b);
  end;
  return n;
end;

function occupancy(): sum_t;
begin
  return slots_used() + (inreg.valid ? 1 : 0);
end;

-- read side of this cycle

function read_goes(): boolean;
begin
  if !rd.valid then
    return false;
  end;
  return !(wr.valid & wr.slot.bank = qtab[rd.queue].head.bank);
end;

function dequeues(q: queue_t): boolean;
begin
  return read_goes() & rd.queue = q;
end;

function enqueues(q: queue_t): boolean;
begin
  return wr.valid & wr.queue = q;
end;

-- link write at the old tail, once the queue holds two flits
function link_writes(): boolean;
begin
  return wr.valid & qtab[wr.queue].count >= 2;
end;

-- Banks 2r and 2r+1 are the two halves of link RAM r, and the word is the slot address.
function link_ram(b: bank_t): bank_t;
begin
  return b / 2;
end;

function link_half(b: bank_t): bank_t;
begin
  return b % 2;
end;

-- link read with forwarding from a write of the same slot in the same cycle
function link_read(s: slot_t): slot_t;
var
  w: slot_t;
begin
  if link_writes() then
    w := qtab[wr.queue].tail;
    if link_ram(w.bank) = link_ram(s.bank) & link_half(w.bank) = link_half(s.bank)
       & w.addr = s.addr then
      return wr.slot;
    end;
  end;
  return link[s.bank][s.addr];
end;

-- queue table after this cycle
function next_queue(q: queue_t): queue_state_t;
var
  n: queue_state_t;
  c: count_t;
begin
  n := qtab[q];
  c := qtab[q].count;
  if dequeues(q) then
    n.pending := n.pending - 1;
    if c = 1 then
      if enqueues(q) then
        n.head := wr.slot;
        n.tail := wr.slot;
      else
        n.count := 0;
        undefine n.head;
        undefine n.tail;
      end;
    elsif c = 2 then
      n.head := qtab[q].second;
      if enqueues(q) then
        n.second := link_read(qtab[q].second);
        n.tail := wr.slot;
      else
        n.count := 1;
        undefine n.second;
      end;
    else
      n.head := qtab[q].second;
      n.second := link_read(qtab[q].second);
      if enqueues(q) then
        n.tail := wr.slot;
      else
        n.count := c - 1;
      end;
    end;
  elsif enqueues(q) then
    if c = 0 then
      n.head := wr.slot;
    elsif c = 1 then
      n.second := wr.slot;
    end;
    n.tail := wr.slot;
    n.count := c + 1;
  end;
  return n;
end;

-- round-robin choice of the read in the next cycle
function next_read(): read_t;
var
  r: read_t;
  n: queue_state_t;
  q: queue_t;
begin
  if rd.valid & !read_goes() then
    return rd;
  end;
  undefine r;
  r.valid := false;
  for i: queue_t do
    q := (last_served + 1 + i) % QUEUES;
    n := next_queue(q);
    if !r.valid & n.count > 0 & n.pending > 0 then
      r.valid := true;
      r.queue := q;
    end;
  end;
  return r;
end;

-- bank choice for the flit in the input register
function next_read_bank(): bank_choice_t;
var
  r: read_t;
  n: queue_state_t;
begin
  r := next_read();
  if !r.valid then
    return -1;
  end;
  n := next_queue(r.queue);
  return n.head.bank;
end;

function next_tail_bank(): bank_choice_t;
var
  n: queue_state_t;
begin
  n := next_queue(inreg.queue);
  if n.count = 0 then
    return -1;
  end;
  return n.tail.bank;
end;

-- The read bank is dropped before the tail's bank because a clash there costs a read cycle,
-- while a tail bank only spreads the queue less. Ties go to the lowest bank and address.
function choose_slot(): slot_t;
var
  read_bank: bank_choice_t;
  tail_bank: bank_choice_t;
  room: array[bank_t] of free_count_t;
  keep: array[bank_t] of boolean;
  n: sum_t;
  best: free_count_t;
  s: slot_t;
begin
  read_bank := next_read_bank();
  tail_bank := next_tail_bank();

  -- banks with room
  n := 0;
  for c: bank_t do
    room[c] := free_in_bank(c);
    keep[c] := room[c] > 0;
    if keep[c] then
      n := n + 1;
    end;
  end;

  -- never the bank of the next read while another has room
  if n > 1 & read_bank >= 0 then
    if keep[read_bank] then
      keep[read_bank] := false;
      n := n - 1;
    end;
  end;

  -- never the tail's bank while another is left
  if n > 1 & tail_bank >= 0 then
    keep[tail_bank] := false;
  end;

  -- most free slots, then the lowest free address
  best := 0;
  undefine s;
  for c: bank_t do
    if keep[c] & room[c] > best then
      best := room[c];
      s.bank := c;
    end;
  end;
  for a: addr_t do
    if isundefined(s.addr) & free[s.bank][a] then
      s.addr := a;
    end;
  end;
  return s;
end;

function room_left(taken: bank_t): sum_t;
var
  n: sum_t;
begin
  n := 0;
  for b: bank_t do
    if b != taken then
      n := n + free_in_bank(b);
    end;
  end;
  return n;
end;

function any_room(): boolean;
begin
  return exists b: bank_t do free_in_bank(b) > 0 endexists;
end;

-- one core cycle

procedure clock(arrive: boolean; arrive_queue: queue_t; arrive_marked: boolean; grant: boolean;
                grant_queue: queue_t);
var
  next_q: array[queue_t] of queue_state_t;
  next_rd: read_t;
  next_wr: write_t;
  head: slot_t;
  ahead: count_t;
begin
  -- next state of the queue table and the read plan
  for q: queue_t do
    next_q[q] := next_queue(q);
  end;
  next_rd := next_read();

  -- bank choice for the input register
  undefine next_wr;
  next_wr.valid := false;
  if inreg.valid then
    next_wr.valid := true;
    next_wr.queue := inreg.queue;
    next_wr.marked := inreg.marked;
    next_wr.slot := choose_slot();
    next_wr.forced := next_read_bank() = next_wr.slot.bank & room_left(next_wr.slot.bank) = 0;
  end;

  -- read-out
  if read_goes() then
    head := qtab[rd.queue].head;
    if mark.valid & mark.queue = rd.queue & mark.ahead = 0 then
      if !data[head.bank][head.addr] then
        error "marked flit leaves with wrong data";
      end;
      mark.valid := false;
      undefine mark.queue;
      undefine mark.ahead;
    else
      if data[head.bank][head.addr] then
        error "marked flit leaves out of order";
      end;
      if mark.valid & mark.queue = rd.queue then
        mark.ahead := mark.ahead - 1;
      end;
    end;
    free[head.bank][head.addr] := true;
    undefine data[head.bank][head.addr];
    undefine link[head.bank][head.addr];
    last_served := rd.queue;
  end;

  -- bank, link and queue writes
  if wr.valid then
    if link_writes() then
      link[qtab[wr.queue].tail.bank][qtab[wr.queue].tail.addr] := wr.slot;
    end;
    data[wr.slot.bank][wr.slot.addr] := wr.marked;
  end;

  -- wait counts for the deadlock check
  for q: queue_t do
    if qtab[q].count > 0 & qtab[q].pending > 0 & !dequeues(q) then
      if waiting[q] = WAIT_MAX then
        error "queue with a flit and a grant waits too long";
      end;
      waiting[q] := waiting[q] + 1;
    else
      waiting[q] := 0;
    end;
  end;

  -- grant
  if grant then
    next_q[grant_queue].pending := next_q[grant_queue].pending + 1;
  end;

  -- new flit
  if arrive & arrive_marked then
    ahead := next_q[arrive_queue].count;
    if next_wr.valid & next_wr.queue = arrive_queue then
      ahead := ahead + 1;
    end;
    mark.valid := true;
    mark.queue := arrive_queue;
    mark.ahead := ahead;
  end;

  qtab := next_q;
  rd := next_rd;
  wr := next_wr;
  if wr.valid then
    free[wr.slot.bank][wr.slot.addr] := false;
  end;
  undefine inreg;
  inreg.valid := arrive;
  if arrive then
    inreg.queue := arrive_queue;
    inreg.marked := arrive_marked;
  end;
end;

-- scripted inputs

procedure script(var arrive: boolean; var arrive_queue: queue_t; var arrive_marked: boolean;
                 var grant: boolean; var grant_queue: queue_t);
begin
  arrive := false;
  arrive_queue := 0;
  arrive_marked := false;
  grant := false;
  grant_queue := 0;
  switch mode
  case FILL:
    -- alternate the two queues until every slot is taken
    if cycle < POOL then
      arrive := true;
      arrive_queue := cycle % QUEUES;
    end;
  case ONE_FLIT:
    -- A in cycle 0, marked B in cycle 5, grants for both from cycle 5 + offset
    if cycle = 0 | cycle = 5 then
      arrive := true;
      arrive_marked := cycle = 5;
    end;
    if cycle = 5 + offset | cycle = 6 + offset then
      grant := true;
    end;
  case BACK_TO_BACK:
    -- four flits of queue 0, then a grant in each of four cycles while queue 1 takes flits
    if cycle < 4 then
      arrive := true;
      arrive_marked := cycle = 2;
    end;
    if cycle >= 6 & cycle < 10 then
      grant := true;
      arrive := true;
      arrive_queue := 1;
    end;
  endswitch;
end;

function script_running(): boolean;
begin
  return mode != OPEN & !(mode = FILL & cycle >= FILL_END) & cycle < SCRIPT_END;
end;

-- start

procedure reset_port();
begin
  for b: bank_t do
    for a: addr_t do
      free[b][a] := true;
      undefine data[b][a];
      undefine link[b][a];
    end;
  end;
  for q: queue_t do
    undefine qtab[q];
    qtab[q].count := 0;
    qtab[q].pending := 0;
    waiting[q] := 0;
  end;
  undefine inreg;
  inreg.valid := false;
  undefine wr;
  wr.valid := false;
  undefine rd;
  rd.valid := false;
  last_served := 0;
  undefine mark;
  mark.valid := false;
  cycle := 0;
  undefine offset;
end;

startstate "open traffic"
  reset_port();
  mode := OPEN;
end;

startstate "fill, then grant one queue"
  reset_port();
  mode := FILL;
end;

startstate "back-to-back grants"
  reset_port();
  mode := BACK_TO_BACK;
end;

ruleset d: offset_t do
  startstate "one flit, grant offset"
    reset_port();
    mode := ONE_FLIT;
    offset := d;
  end;
end;

rule "scripted cycle"
  script_running()
==>
var
  arrive: boolean;
  arrive_queue: queue_t;
  arrive_marked: boolean;
  grant: boolean;
  grant_queue: queue_t;
begin
  script(arrive, arrive_queue, arrive_marked, grant, grant_queue);

  -- one read in every cycle once the grants arrive
  if mode = BACK_TO_BACK & cycle >= 8 & cycle < 12 & !dequeues(0) then
    error "granted queue misses a cycle";
  end;

  clock(arrive, arrive_queue, arrive_marked, grant, grant_queue);
  cycle := cycle + 1;

  -- everything drained and every slot back
  if mode = ONE_FLIT & cycle = SCRIPT_END then
    if qtab[0].count != 0 | qtab[0].pending != 0 | mark.valid | slots_used() != 0 then
      error "one-flit case leaves a flit, grant or slot behind";
    end;
  end;

  -- go on with open traffic from where the script ends
  if cycle = SCRIPT_END then
    mode := OPEN;
    cycle := 0;
    undefine offset;
  end;
end;

ruleset arrive: boolean; arrive_queue: queue_t; arrive_marked: boolean; grant: boolean;
        grant_queue: queue_t do
  rule "cycle"
    (mode = OPEN | (mode = FILL & !script_running()))
    & (arrive -> occupancy() < (mode = OPEN ? OPEN_POOL : POOL) & (arrive_marked -> !mark.valid))
    & (!arrive -> (arrive_queue = 0 & !arrive_marked))
    & (mode = FILL -> arrive_queue = 0)
    & (grant -> qtab[grant_queue].pending < GRANT_MAX & (mode = OPEN | grant_queue = 0))
    & (!grant -> grant_queue = 0)
  ==>
    clock(arrive, arrive_queue, arrive_marked, grant, grant_queue);
  end;
end;

-- properties

function same_slot(x: slot_t; y: slot_t): boolean;
begin
  return x.bank = y.bank & x.addr = y.addr;
end;

-- count the places of every slot in the free map, the write stage and the queues
function places_ok(): boolean;
var
  n: array[bank_t] of array[addr_t] of sum_t;
  s: slot_t;
begin
  for b: bank_t do
    for a: addr_t do
      n[b][a] := (free[b][a] ? 1 : 0);
    end;
  end;
  if wr.valid then
    n[wr.slot.bank][wr.slot.addr] := n[wr.slot.bank][wr.slot.addr] + 1;
  end;
  for q: queue_t do
    for i: count_t do
      if i < qtab[q].count then
        if i = 0 then
          s := qtab[q].head;
        elsif i = 1 then
          s := qtab[q].second;
        else
          s := link[s.bank][s.addr];
        end;
        n[s.bank][s.addr] := n[s.bank][s.addr] + 1;
      end;
    end;
  end;
  return forall b: bank_t do forall a: addr_t do n[b][a] = 1 endforall endforall;
end;

invariant "every slot in exactly one place"
  places_ok();

invariant "tail is the last flit"
  forall q: queue_t do
    (qtab[q].count = 1 -> same_slot(qtab[q].tail, qtab[q].head))
    & (qtab[q].count = 2 -> same_slot(qtab[q].tail, qtab[q].second))
  endforall;

invariant "an enqueue always finds a free slot"
  inreg.valid -> any_room();

invariant "a read waits only for an enqueue with no other bank"
  (rd.valid & !read_goes()) -> wr.forced;

invariant "a planned read has a flit and a grant"
  rd.valid -> (qtab[rd.queue].count > 0 & qtab[rd.queue].pending > 0);

cover "last flit leaves as the next one is written"
  read_goes() & qtab[rd.queue].count = 1 & enqueues(rd.queue);

cover "link read forwarded from a write in the same cycle"
  read_goes() & qtab[rd.queue].count = 2 & enqueues(rd.queue);

cover "read waits for an enqueue into its bank"
  rd.valid & !read_goes();

cover "grant held by an empty queue"
  exists q: queue_t do qtab[q].pending > 0 & qtab[q].count = 0 endexists;
