-- Ingress credit protocol

const
  PORTS: 2;
  VLS: 2;
  PAIR_SLOTS: 2;
  COUNT_MAX: 4;
  CREDIT_STAGES: 1;
  CONFIGS: 2;
  STARVED_VL: 1;
  RESTART_LOW: 4;
  MARK_RUN_MAX: 3;

type
  -- Pairs are indexed by port_t too. Port p's own pair is pair p, so ports and pairs must be
  -- swapped together for the symmetry reduction.
  port_t: scalarset(PORTS);
  vl_t: 0..VLS-1;
  count_t: 0..COUNT_MAX;
  slots_t: 0..PAIR_SLOTS;
  stage_t: 0..CREDIT_STAGES-1;
  config_t: 0..CONFIGS-1;
  sum_t: 0..16;
  low_t: 0..RESTART_LOW;
  back_t: 0..MARK_RUN_MAX;
  age_t: 0..1;
  send_t: enum { SEND_NONE, SEND_GOOD, SEND_BAD };

  flit_t: record
    valid: boolean;
    vl: vl_t;
    sb_ok: boolean;
  end;

  credit_t: record
    valid: boolean;
    vl: vl_t;
  end;

  limits_t: record
    limit: array[vl_t] of count_t;
    pool: count_t;
    mask: array[port_t] of boolean;
  end;

  regs_t: record
    enable: boolean;
    set: limits_t;
  end;

  -- partition side of one port
  block_t: record
    ready: boolean;
    ready_last: boolean;
    inreg: flit_t;
    held: array[vl_t] of count_t;
    slots: array[port_t] of slots_t;
    active: limits_t;
    crd: array[stage_t] of credit_t;
    restart: boolean;
    low: low_t;
  end;

  -- The partner keeps the VL of every flit it offers, since it cannot tell a bad one. Only the
  -- invariant reads sb_ok of its record.
  partner_t: record
    seen: boolean;
    low: low_t;
    sent: array[age_t] of flit_t;
    back: array[vl_t] of back_t;
    credit: array[vl_t] of count_t;
    pool: count_t;
    synced: boolean;
  end;

var
  regs: array[port_t] of regs_t;
  blk: array[port_t] of block_t;
  partner: array[port_t] of partner_t;
  calm: boolean;

-- register sets

function config(p: port_t; c: config_t): limits_t;
var
  s: limits_t;
begin
  for k: port_t do
    s.mask[k] := (k = p);
  end;
  switch c
  case 0:
    s.pool := 2;
    s.limit[0] := 1;
    s.limit[1] := 1;
  case 1:
    s.pool := 3;
    s.limit[0] := 2;
    s.limit[1] := 2;
    for k: port_t do
      s.mask[k] := true;
    end;
  endswitch;
  return s;
end;

-- counts

function held_total(p: port_t): sum_t;
var
  n: sum_t;
begin
  n := 0;
  for v: vl_t do
    n := n + blk[p].held[v];
  end;
  return n;
end;

function used(p: port_t; v: vl_t): sum_t;
var
  n: sum_t;
begin
  n := blk[p].held[v];
  for s: stage_t do
    if blk[p].crd[s].valid & blk[p].crd[s].vl = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function used_total(p: port_t): sum_t;
var
  n: sum_t;
begin
  n := 0;
  for v: vl_t do
    n := n + used(p, v);
  end;
  return n;
end;

function owed(p: port_t; v: vl_t): sum_t;
var
  n: sum_t;
begin
  n := partner[p].back[v];
  for a: age_t do
    if partner[p].sent[a].valid & !partner[p].sent[a].sb_ok & partner[p].sent[a].vl = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function credits_out(p: port_t): boolean;
begin
  return exists s: stage_t do blk[p].crd[s].valid endexists;
end;

function slots_taken(p: port_t): sum_t;
var
  n: sum_t;
begin
  n := 0;
  for k: port_t do
    n := n + blk[p].slots[k];
  end;
  return n;
end;

function pair_used(k: port_t): sum_t;
var
  n: sum_t;
begin
  n := 0;
  for p: port_t do
    n := n + blk[p].slots[k];
  end;
  return n;
end;

function alloc_allowed(p: port_t; k: port_t): boolean;
begin
  return blk[p].active.mask[k] & pair_used(k) < PAIR_SLOTS;
end;

function needs_slot(p: port_t): boolean;
begin
  return blk[p].inreg.valid & blk[p].inreg.sb_ok
         & exists k: port_t do alloc_allowed(p, k) endexists;
end;

function port_empty(p: port_t): boolean;
begin
  return held_total(p) = 0 & !blk[p].inreg.valid;
end;

-- register block

-- A port whose ing_ready was high in this or the last cycle can still take a flit into its active
-- pairs, so the other port must not be enabled on them yet. A port low for a mark rises again without
-- a restart, so it counts as able to receive until a restart begins.
function ingress_busy(p: port_t; k: port_t): boolean;
begin
  return (blk[p].ready | !blk[p].restart | blk[p].ready_last | blk[p].inreg.valid)
         & blk[p].active.mask[k];
end;

function enable_allowed(p: port_t): boolean;
var
  s: limits_t;
  pairs: sum_t;
begin
  s := regs[p].set;
  pairs := 0;
  for k: port_t do
    if s.mask[k] then
      pairs := pairs + 1;
      for other: port_t do
        if other != p
           & ((regs[other].enable & regs[other].set.mask[k])
              | blk[other].slots[k] > 0 | ingress_busy(other, k)) then
          return false;
        end;
      end;
    end;
  end;
  for v: vl_t do
    if s.limit[v] > s.pool then
      return false;
    end;
    if s.pool - (s.limit[0] + s.limit[1] - s.limit[v]) < 1 then
      return false;
    end;
  end;
  return s.pool <= pairs * PAIR_SLOTS;
end;

-- ing_ready

function next_ready(p: port_t): boolean;
begin
  if !regs[p].enable then
    return false;
  end;
  if blk[p].inreg.valid & !blk[p].inreg.sb_ok then
    return false;
  end;
  if blk[p].ready | !blk[p].restart then
    return true;
  end;
  return held_total(p) = 0 & !credits_out(p) & !blk[p].inreg.valid & blk[p].low = RESTART_LOW;
end;

-- one core cycle of a port

procedure admit(p: port_t; k: port_t);
var
  v: vl_t;
begin
  v := blk[p].inreg.vl;
  if used(p, v) >= blk[p].active.limit[v] | used_total(p) >= blk[p].active.pool then
    error "flit without credit";
  end;
  if !alloc_allowed(p, k) then
    error "credited flit finds no free slot";
  end;
  blk[p].held[v] := blk[p].held[v] + 1;
  blk[p].slots[k] := blk[p].slots[k] + 1;
end;

procedure drop_counts(p: port_t);
begin
  undefine partner[p].credit;
  undefine partner[p].pool;
  for v: vl_t do
    partner[p].back[v] := 0;
  end;
  for a: age_t do
    undefine partner[p].sent[a];
    partner[p].sent[a].valid := false;
  end;
  partner[p].synced := false;
end;

procedure partner_edge(p: port_t; offer: flit_t);
var
  output: credit_t;
  older: flit_t;
begin
  output := blk[p].crd[CREDIT_STAGES-1];
  older := partner[p].sent[1];

  -- reload after four or more low cycles
  if blk[p].ready & !partner[p].seen & partner[p].low = RESTART_LOW then
    if output.valid then
      error "credit arrives with the restart";
    end;
    partner[p].credit := blk[p].active.limit;
    partner[p].pool := blk[p].active.pool;
    partner[p].synced := true;

  -- count a returned credit, in a low cycle too
  elsif output.valid & partner[p].synced then
    if partner[p].credit[output.vl] >= blk[p].active.limit[output.vl]
       | partner[p].pool >= blk[p].active.pool then
      error "credit beyond the limit";
    end;
    partner[p].credit[output.vl] := partner[p].credit[output.vl] + 1;
    partner[p].pool := partner[p].pool + 1;
  end;

  -- give back the marked flits after one to three low cycles
  if blk[p].ready & !partner[p].seen & partner[p].low < RESTART_LOW & partner[p].synced then
    for v: vl_t do
      partner[p].credit[v] := partner[p].credit[v] + partner[p].back[v];
      partner[p].pool := partner[p].pool + partner[p].back[v];
      partner[p].back[v] := 0;
    end;
  end;

  -- note the flit offered two cycles before a low cycle
  if blk[p].ready then
    partner[p].low := 0;
  else
    if partner[p].low < RESTART_LOW then
      partner[p].low := partner[p].low + 1;
    end;
    if partner[p].low = RESTART_LOW then
      drop_counts(p);
    elsif partner[p].synced & older.valid then
      partner[p].back[older.vl] := partner[p].back[older.vl] + 1;
    end;
  end;
  partner[p].seen := blk[p].ready;

  -- shift the record of offers while the counts are kept
  if partner[p].synced then
    partner[p].sent[1] := partner[p].sent[0];
    partner[p].sent[0] := offer;
  end;
end;

procedure clock_port(p: port_t; send: send_t; send_vl: vl_t; free: boolean; free_vl: vl_t;
                     free_pair: port_t; alloc_pair: port_t);
var
  offer: flit_t;
  flit: flit_t;
  ready: boolean;
begin
  -- drive the partner's flit
  undefine offer;
  offer.valid := send != SEND_NONE;
  if offer.valid then
    partner[p].credit[send_vl] := partner[p].credit[send_vl] - 1;
    partner[p].pool := partner[p].pool - 1;
    offer.vl := send_vl;
    offer.sb_ok := send = SEND_GOOD;
  end;
  flit := offer;
  if flit.valid & !flit.sb_ok then
    undefine flit.vl;
  end;

  ready := next_ready(p);
  partner_edge(p, offer);

  -- admit the input register
  if blk[p].inreg.valid & blk[p].inreg.sb_ok then
    admit(p, alloc_pair);
  end;

  -- sample the flit
  undefine blk[p].inreg;
  blk[p].inreg.valid := false;
  if flit.valid then
    if blk[p].ready_last then
      blk[p].inreg := flit;
    else
      partner[p].synced := false;
    end;
  end;

  -- free a slot and return its credit
  for s: stage_t do
    if s > 0 then
      blk[p].crd[CREDIT_STAGES-s] := blk[p].crd[CREDIT_STAGES-1-s];
    end;
  end;
  undefine blk[p].crd[0];
  blk[p].crd[0].valid := free;
  if free then
    blk[p].held[free_vl] := blk[p].held[free_vl] - 1;
    blk[p].slots[free_pair] := blk[p].slots[free_pair] - 1;
    blk[p].crd[0].vl := free_vl;
  end;

  -- note a restart, which lasts until the rise
  if !regs[p].enable then
    blk[p].restart := true;
    partner[p].synced := false;
  end;

  -- Drop the partner's counts once a restart has begun and the partner has seen ing_ready low, since
  -- it sends no more flits and reloads them at the rise. The check at the rise covers a short run.
  if blk[p].restart & !partner[p].seen then
    drop_counts(p);
  end;

  -- check that the partner judged the low run as the block did
  if ready & !blk[p].ready then
    if blk[p].restart & partner[p].low < RESTART_LOW then
      error "restart taken for a mark";
    end;
    if !blk[p].restart & partner[p].low = RESTART_LOW then
      error "mark taken for a restart";
    end;
  end;

  -- take the limits and mask at a rise after a restart
  if ready & !blk[p].ready & blk[p].restart then
    blk[p].active := regs[p].set;
    blk[p].restart := false;
  end;

  -- count the low cycles
  if ready then
    blk[p].low := 0;
  elsif blk[p].low < RESTART_LOW then
    blk[p].low := blk[p].low + 1;
  end;
  blk[p].ready_last := blk[p].ready;
  blk[p].ready := ready;

  -- forget the older offer when the next cycle is high, because only a low cycle reads it
  if ready then
    undefine partner[p].sent[1];
    partner[p].sent[1].valid := false;
  end;
end;

procedure reset_block(p: port_t);
begin
  blk[p].ready := false;
  blk[p].ready_last := false;
  undefine blk[p].inreg;
  blk[p].inreg.valid := false;
  for v: vl_t do
    blk[p].held[v] := 0;
  end;
  for k: port_t do
    blk[p].slots[k] := 0;
  end;
  undefine blk[p].active;
  for s: stage_t do
    undefine blk[p].crd[s];
    blk[p].crd[s].valid := false;
  end;
  blk[p].restart := true;
  blk[p].low := 1;
end;

procedure reset_regs(p: port_t);
begin
  regs[p].enable := false;
  regs[p].set := config(p, 0);
end;

-- start

startstate "power-on"
  for p: port_t do
    reset_regs(p);
    reset_block(p);
    partner[p].seen := false;
    partner[p].low := RESTART_LOW;
    drop_counts(p);
  end;
  calm := false;
end;

-- traffic

ruleset p: port_t; send: send_t; send_vl: vl_t; free: boolean; free_vl: vl_t; free_pair: port_t;
        alloc_pair: port_t do
  rule "cycle"
    (send = SEND_NONE
     | (partner[p].seen & partner[p].credit[send_vl] > 0 & partner[p].pool > 0))
    & (send != SEND_NONE | send_vl = 0)
    & (free
       -> (blk[p].held[free_vl] > 0 & blk[p].slots[free_pair] > 0
           & !(calm & free_vl = STARVED_VL & !blk[p].restart)))
    & (!free -> (free_vl = 0 & free_pair = p))
    & (needs_slot(p) -> alloc_allowed(p, alloc_pair))
    & (!needs_slot(p) -> alloc_pair = p)
  ==>
    clock_port(p, send, send_vl, free, free_vl, free_pair, alloc_pair);
  end;
end;

-- register writes

ruleset p: port_t do
  rule "enable"
    !regs[p].enable & enable_allowed(p)
  ==>
    regs[p].enable := true;
  end;

  rule "disable"
    regs[p].enable & !calm
  ==>
    regs[p].enable := false;
  end;
end;

ruleset p: port_t; c: config_t do
  rule "write limits and mask"
    !regs[p].enable & port_empty(p) & regs[p].set != config(p, c)
  ==>
    regs[p].set := config(p, c);
  end;
end;

-- resets

rule "core reset"
  !calm
==>
var
  none: flit_t;
begin
  undefine none;
  none.valid := false;
  for p: port_t do
    partner_edge(p, none);
    reset_block(p);
    partner[p].synced := false;
    if !partner[p].seen then
      drop_counts(p);
    end;
  end;
end;

rule "register reset"
  !calm
==>
  for p: port_t do
    reset_regs(p);
  end;
end;

-- From here on the model no longer resets or disables a port, but still sends bad flits. Grants of
-- VL 1 are withheld except while a port restarts after a disable or a reset, so VL 0 must keep
-- moving through the recovery from a bad flit as well as while the port is ready. The sets treat
-- both VLs alike, so VL 0 needs no run of its own.
rule "settle"
  !calm
==>
  calm := true;
end;

-- properties

invariant "credits add up"
  forall p: port_t do
    partner[p].synced ->
      (forall v: vl_t do
         partner[p].credit[v] + owed(p, v) + used(p, v)
         + (blk[p].inreg.valid & blk[p].inreg.sb_ok & blk[p].inreg.vl = v ? 1 : 0)
         = blk[p].active.limit[v]
       endforall
       & partner[p].pool + owed(p, 0) + owed(p, 1) + used_total(p)
         + (blk[p].inreg.valid & blk[p].inreg.sb_ok ? 1 : 0)
         = blk[p].active.pool)
  endforall;

invariant "slots match flits"
  forall p: port_t do
    held_total(p) = slots_taken(p)
  endforall;

cover "run of three marks"
  exists p: port_t do
    partner[p].synced & partner[p].low = MARK_RUN_MAX
  endexists;

cover "marks of both VLs in one run"
  exists p: port_t do
    partner[p].back[0] > 0 & partner[p].back[1] > 0
  endexists;

cover "good flit judged in a mark"
  exists p: port_t do
    !blk[p].ready & !blk[p].restart & blk[p].inreg.valid & blk[p].inreg.sb_ok
  endexists;

cover "credit returns in a mark"
  exists p: port_t do
    partner[p].synced & !blk[p].ready & blk[p].crd[CREDIT_STAGES-1].valid
  endexists;

cover "mark inside a restart"
  exists p: port_t do
    blk[p].restart & blk[p].inreg.valid & !blk[p].inreg.sb_ok
  endexists;

cover "VL 1 held through a mark while its grants are withheld"
  calm & exists p: port_t do
    !blk[p].ready & !blk[p].restart & blk[p].held[STARVED_VL] > 0
  endexists;

ruleset p: port_t do
  liveness "traffic resumes"
    !calm | !regs[p].enable
    | (blk[p].ready & partner[p].seen & partner[p].synced
       & forall v: vl_t do
           v = STARVED_VL | (partner[p].credit[v] > 0 & partner[p].pool > 0)
         endforall);
end;
