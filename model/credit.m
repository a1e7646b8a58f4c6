-- Ingress credit protocol

const
  PORTS: 2;
  VLS: 2;
  PAIRS: 2;
  PAIR_SLOTS: 2;
  COUNT_MAX: 4;
  CREDIT_STAGES: 2;
  CONFIGS: 3;
  STARVED_VL: 1;

type
  port_t: 0..PORTS-1;
  vl_t: 0..VLS-1;
  pair_t: 0..PAIRS-1;
  count_t: 0..COUNT_MAX;
  slots_t: 0..PAIR_SLOTS;
  stage_t: 0..CREDIT_STAGES-1;
  config_t: 0..CONFIGS-1;
  sum_t: 0..16;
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
    mask: array[pair_t] of boolean;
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
    slots: array[pair_t] of slots_t;
    active: limits_t;
    crd: array[stage_t] of credit_t;
    restart: boolean;
  end;

  partner_t: record
    seen: boolean;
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
  for k: pair_t do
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
    for k: pair_t do
      s.mask[k] := true;
    end;
  case 2:
    -- one pair too few for the pool, so the enable is refused
    s.pool := 3;
    s.limit[0] := 2;
    s.limit[1] := 2;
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

function credits_out(p: port_t): boolean;
begin
  return exists s: stage_t do blk[p].crd[s].valid endexists;
end;

function pair_used(k: pair_t): sum_t;
var
  n: sum_t;
begin
  n := 0;
  for p: port_t do
    n := n + blk[p].slots[k];
  end;
  return n;
end;

function alloc_allowed(p: port_t; k: pair_t): boolean;
begin
  return blk[p].active.mask[k] & pair_used(k) < PAIR_SLOTS;
end;

function needs_slot(p: port_t): boolean;
begin
  return blk[p].inreg.valid & blk[p].inreg.sb_ok
         & exists k: pair_t do alloc_allowed(p, k) endexists;
end;

function port_empty(p: port_t): boolean;
begin
  return held_total(p) = 0 & !blk[p].inreg.valid;
end;

-- register block

-- A port whose ing_ready was high in this or the last cycle can still take a flit into its active
-- pairs, so the other port must not be enabled on them yet.
function ingress_busy(p: port_t; k: pair_t): boolean;
begin
  return (blk[p].ready | blk[p].ready_last | blk[p].inreg.valid) & blk[p].active.mask[k];
end;

function enable_allowed(p: port_t): boolean;
var
  s: limits_t;
  pairs: sum_t;
  other: port_t;
begin
  s := regs[p].set;
  other := 1 - p;
  pairs := 0;
  for k: pair_t do
    if s.mask[k] then
      pairs := pairs + 1;
      if regs[other].enable & regs[other].set.mask[k] then
        return false;
      end;
      if blk[other].slots[k] > 0 | ingress_busy(other, k) then
        return false;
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
  if blk[p].ready then
    return true;
  end;
  return held_total(p) = 0 & !credits_out(p) & !blk[p].inreg.valid & !blk[p].ready_last;
end;

-- one core cycle of a port

procedure admit(p: port_t; k: pair_t);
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

procedure partner_edge(p: port_t);
var
  output: credit_t;
begin
  output := blk[p].crd[CREDIT_STAGES-1];
  if blk[p].ready & !partner[p].seen then
    if output.valid then
      error "credit arrives with the restart";
    end;
    partner[p].credit := blk[p].active.limit;
    partner[p].pool := blk[p].active.pool;
    partner[p].synced := true;
  elsif output.valid & partner[p].seen then
    if partner[p].credit[output.vl] >= blk[p].active.limit[output.vl]
       | partner[p].pool >= blk[p].active.pool then
      error "credit beyond the limit";
    end;
    partner[p].credit[output.vl] := partner[p].credit[output.vl] + 1;
    partner[p].pool := partner[p].pool + 1;
  end;
  partner[p].seen := blk[p].ready;

  -- drop the counts while ing_ready is low, since the partner reloads them at the rise
  if !partner[p].seen then
    undefine partner[p].credit;
    undefine partner[p].pool;
    partner[p].synced := false;
  end;
end;

procedure clock_port(p: port_t; send: send_t; send_vl: vl_t; free: boolean; free_vl: vl_t;
                     free_pair: pair_t; alloc_pair: pair_t);
var
  flit: flit_t;
  ready: boolean;
begin
  -- drive the partner's flit
  undefine flit;
  flit.valid := send != SEND_NONE;
  if flit.valid then
    partner[p].credit[send_vl] := partner[p].credit[send_vl] - 1;
    partner[p].pool := partner[p].pool - 1;
    flit.sb_ok := send = SEND_GOOD;
    if flit.sb_ok then
      flit.vl := send_vl;
    else
      partner[p].synced := false;
    end;
  end;

  ready := next_ready(p);
  partner_edge(p);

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
  end;

  -- take the limits and mask at the rise
  if ready & !blk[p].ready then
    blk[p].active := regs[p].set;
    blk[p].restart := false;
    partner[p].synced := false;
  end;
  blk[p].ready_last := blk[p].ready;
  blk[p].ready := ready;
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
  for k: pair_t do
    blk[p].slots[k] := 0;
  end;
  undefine blk[p].active;
  for s: stage_t do
    undefine blk[p].crd[s];
    blk[p].crd[s].valid := false;
  end;
  blk[p].restart := true;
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
    undefine partner[p].credit;
    undefine partner[p].pool;
    partner[p].synced := false;
  end;
  calm := false;
end;

-- traffic

ruleset p: port_t; send: send_t; send_vl: vl_t; free: boolean; free_vl: vl_t; free_pair: pair_t;
        alloc_pair: pair_t do
  rule "cycle"
    (send = SEND_NONE
     | (partner[p].seen & partner[p].credit[send_vl] > 0 & partner[p].pool > 0))
    & (send != SEND_NONE | send_vl = 0)
    & (free
       -> (blk[p].held[free_vl] > 0 & blk[p].slots[free_pair] > 0
           & !(calm & free_vl = STARVED_VL & !blk[p].restart)))
    & (!free -> (free_vl = 0 & free_pair = 0))
    & (needs_slot(p) -> alloc_allowed(p, alloc_pair))
    & (!needs_slot(p) -> alloc_pair = 0)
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
  for p: port_t do
    partner_edge(p);
    reset_block(p);
    partner[p].synced := false;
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
         partner[p].credit[v] + used(p, v)
         + (blk[p].inreg.valid & blk[p].inreg.sb_ok & blk[p].inreg.vl = v ? 1 : 0)
         = blk[p].active.limit[v]
       endforall
       & partner[p].pool + used_total(p) + (blk[p].inreg.valid ? 1 : 0) = blk[p].active.pool)
  endforall;

invariant "slots match flits"
  forall p: port_t do
    held_total(p) = blk[p].slots[0] + blk[p].slots[1]
  endforall;

ruleset p: port_t do
  liveness "traffic resumes"
    !calm | !regs[p].enable
    | (blk[p].ready & partner[p].seen & partner[p].synced
       & forall v: vl_t do
           v = STARVED_VL | (partner[p].credit[v] > 0 & partner[p].pool > 0)
         endforall);
end;
