-- ----------------------------------------------------------------------------
-- wta_flow_ops.m  Message model of the operations on one flow
-- ----------------------------------------------------------------------------

-- Each of the three groups of row fields holds a version: the number of later
-- granted operations that changed that group, so the newest state is 0. The
-- fields taken at D (rates, last arrival, seen and aged) form one group, the
-- levels and bins another and the peak word the third. Tag, valid and epoch
-- are values.

-- Two ops in flight, one link entry and one sweep credit are the smallest
-- sizes at which operations meet on the row. An op then never expects a
-- version older than FLIGHT - 1, so OLD stands for every older one.
const
  FLIGHT  : 2;
  LINK    : 1;
  CREDITS : 1;
  OLD     : FLIGHT;
  PHANTOM : FLIGHT + 1;

  -- The clearing passes take epoch 1. Packets carry 1 or 2, so the row can
  -- hold the target, another epoch or 0.
  TARGET  : 1;

type
  Version : 0..PHANTOM;
  Tag     : 0..1;
  Epoch   : 0..2;
  Group   : enum { FIELDS, LEVELS, PEAKS };
  Kind    : enum { PACKET, REGISTER, REMOVE, SWEEP, SCRUB };
  Phase   : enum { RUNNING, MARKED, SWEEPING };
  Pass    : enum { PASS_IDLE, ROW_PENDING, ROW_DONE };
  Count   : 0..FLIGHT;

  Row : record
    valid : boolean;
    tag   : Tag;
    epoch : Epoch;
    group : array [Group] of Version;
  end;

  Entry : record
    report     : boolean;
    tag        : Tag;
    time_valid : boolean;
    epoch      : Epoch;
  end;

  Link : record
    count : 0..LINK;
    entry : array [0..LINK-1] of Entry;
  end;

  -- As on the grant bus, a scrub carries its target epoch in epoch and an
  -- ageing visit in flag, which is the time-valid bit of a packet.
  Op : record
    kind       : Kind;
    tag        : Tag;
    flag       : boolean;
    epoch      : Epoch;
    matched    : boolean;
    has_data   : boolean;
    data       : Row;
    has_fwd    : boolean;
    fwd        : Row;
    computed   : boolean;
    input      : Row;
    result     : Row;
    before     : Row;
    own        : array [Group] of Version;
  end;

  Access : record
    write : boolean;
    row   : Row;
  end;

var
  -- sources
  link           : Link;
  report_pending : boolean;
  host_valid     : boolean;
  host_enable    : boolean;
  sweep_valid    : boolean;

  -- engine, in grant order
  ops      : array [0..FLIGHT-1] of Op;
  op_count : Count;

  -- bank port, in issue order
  access       : array [0..2*FLIGHT-1] of Access;
  access_count : 0..2*FLIGHT;
  bank         : Row;
  reference    : Row;

  -- report and sweeper
  flow_records    : 0..CREDITS;
  port_record     : boolean;
  port_expected   : boolean;
  interval_record : boolean;
  credits         : 0..CREDITS;
  phase           : Phase;

  -- scrubber
  clean     : boolean;
  pass      : Pass;
  rewritten : boolean;

-- ----------------------------------------------------------------------------
-- Reference: one operation applied to a row, in grant order
-- ----------------------------------------------------------------------------

function changes(row : Row; kind : Kind; tag : Tag; flag : boolean;
                 g : Group) : boolean;
begin
  switch kind
  case PACKET:
    if !(row.valid & row.tag = tag) then
      return false;
    end;
    return g = PEAKS | flag;
  case REGISTER, REMOVE:
    return true;
  case SWEEP:
    return g != FIELDS;
  case SCRUB:
    return flag & g = FIELDS & row.epoch != 0;
  end;
end;

function apply(row : Row; kind : Kind; tag : Tag; flag : boolean;
               epoch : Epoch; own : array [Group] of Version) : Row;
var
  next : Row;
begin
  next := row;
  for g : Group do
    if changes(row, kind, tag, flag, g) then
      next.group[g] := own[g];
    end;
  end;
  switch kind
  case PACKET:
    if row.valid & row.tag = tag & flag then
      next.epoch := epoch;
    end;
  case REGISTER:
    next.valid := true;
    next.tag   := tag;
    next.epoch := 0;
  case REMOVE:
    next.valid := false;
    next.tag   := 0;
    next.epoch := 0;
  case SWEEP:
  case SCRUB:
    if !flag & row.epoch = epoch then
      next.epoch := 0;
    end;
  end;
  return next;
end;

-- ----------------------------------------------------------------------------
-- Versions
-- ----------------------------------------------------------------------------

procedure age(var v : Version);
begin
  if !isundefined(v) then
    if v < OLD then
      v := v + 1;
    end;
  end;
end;

procedure age_row(var row : Row; g : Group);
begin
  if !isundefined(row.valid) then
    age(row.group[g]);
  end;
end;

-- a grant that changes group g makes every stored version of g one older
procedure age_group(g : Group);
begin
  age_row(bank, g);
  age_row(reference, g);
  for i := 0 to FLIGHT - 1 do
    if i < op_count then
      age_row(ops[i].data, g);
      age_row(ops[i].fwd, g);
      age_row(ops[i].input, g);
      age_row(ops[i].result, g);
      age_row(ops[i].before, g);
      if ops[i].own[g] != PHANTOM then
        age(ops[i].own[g]);
      end;
    end;
  end;
  for a := 0 to 2 * FLIGHT - 1 do
    if a < access_count then
      if access[a].write then
        age_row(access[a].row, g);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine datapath
-- ----------------------------------------------------------------------------

function engine_result(op : Op) : Row;
var
  out       : Row;
  hit       : boolean;
  age_visit : boolean;
begin
  out := op.input;
  hit := op.input.valid & op.input.tag = op.tag;
  switch op.kind
  case PACKET:
    if hit then
      out.group[PEAKS] := op.own[PEAKS];
      if op.flag then
        out.group[FIELDS] := op.own[FIELDS];
        out.group[LEVELS] := op.own[LEVELS];
        out.epoch         := op.epoch;
      end;
    end;
  case REGISTER:
    out.valid := true;
    out.tag   := op.tag;
    out.epoch := 0;
    out.group := op.own;
  case REMOVE:
    out.valid := false;
    out.tag   := 0;
    out.epoch := 0;
    out.group := op.own;
  case SWEEP:
    out.group[LEVELS] := op.own[LEVELS];
    out.group[PEAKS]  := op.own[PEAKS];
  case SCRUB:
    -- an ageing visit has target 0, so its clear never changes the row
    age_visit := op.flag & op.input.epoch != 0;
    if op.input.epoch = op.epoch then
      out.epoch := 0;
    end;
    if age_visit then
      out.group[FIELDS] := op.own[FIELDS];
    end;
  end;
  return out;
end;

-- ----------------------------------------------------------------------------
-- Arbiter
-- ----------------------------------------------------------------------------

procedure grant(kind : Kind; tag : Tag; flag : boolean; epoch : Epoch);
var
  op : Op;
begin
  undefine op;
  op.kind  := kind;
  op.tag   := tag;
  op.flag  := flag;
  op.epoch := epoch;

  -- the op matches when an older op has not yet written back
  op.matched  := op_count > 0;
  op.has_data := false;
  op.has_fwd  := false;
  op.computed := false;

  for g : Group do
    if changes(reference, kind, tag, flag, g) then
      op.own[g] := 0;
    else
      op.own[g] := PHANTOM;
    end;
  end;
  for g : Group do
    if op.own[g] = 0 then
      age_group(g);
    end;
  end;
  op.before := reference;
  reference := apply(reference, kind, tag, flag, epoch, op.own);

  -- a timed packet, hit or miss, notes its epoch to the scrubber
  if kind = PACKET & flag & epoch = TARGET then
    clean := false;
    if pass != PASS_IDLE then
      rewritten := true;
    end;
  end;

  ops[op_count] := op;
  op_count := op_count + 1;

  undefine access[access_count];
  access[access_count].write := false;
  access_count := access_count + 1;
end;

procedure pop_link();
var
  e : 0..LINK;
begin
  e := 1;
  while e < LINK do
    link.entry[e - 1] := link.entry[e];
    e := e + 1;
  end;
  undefine link.entry[LINK - 1];
  link.count := link.count - 1;
end;

-- Scrubs of one kind on one row are thousands of cycles apart, so at most
-- one of each kind is in flight.
function scrub_in_flight(age : boolean) : boolean;
begin
  for i := 0 to FLIGHT - 1 do
    if i < op_count then
      if ops[i].kind = SCRUB & ops[i].flag = age then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Model bound: scrubs and sweeps do not meet here. The interval mark waits
-- while a scrub is in flight or a clearing pass runs, and a scrub is
-- granted only after the previous interval's reports have left.
function reports_at_rest() : boolean;
begin
  return phase = RUNNING & !port_expected & !interval_record;
end;

function scrub_ready(age : boolean) : boolean;
begin
  return op_count < FLIGHT & reports_at_rest() & !scrub_in_flight(age);
end;

-- the grant of the pass's last index
procedure end_pass();
begin
  if !rewritten then
    clean := true;
  end;
  pass      := PASS_IDLE;
  rewritten := false;
end;

-- ----------------------------------------------------------------------------
-- Rules: sources
-- ----------------------------------------------------------------------------

-- Tag 0 is the registered flow, tag 1 a flow on the same index that is not
-- registered. Only the registered flow's packets vary in time and epoch.
ruleset tag : Tag; time_valid : boolean; epoch : 1..2 do
  rule "packet arrives"
    link.count < LINK & !report_pending
    & (tag = 0 | (time_valid & epoch = 1))
  ==>
  begin
    alias entry : link.entry[link.count] do
      entry.report     := false;
      entry.tag        := tag;
      entry.time_valid := time_valid;
      entry.epoch      := epoch;
    end;
    link.count := link.count + 1;
  end;
end;

rule "counter report queued"
  link.count < LINK & report_pending
==>
begin
  alias entry : link.entry[link.count] do
    entry.report := true;
  end;
  link.count     := link.count + 1;
  report_pending := false;
end;

ruleset enable : boolean do
  rule "host registration"
    !host_valid
  ==>
  begin
    host_valid  := true;
    host_enable := enable;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules: arbiter
-- ----------------------------------------------------------------------------

rule "grant packet"
  op_count < FLIGHT & link.count > 0 & !link.entry[0].report
==>
begin
  alias entry : link.entry[0] do
    grant(PACKET, entry.tag, entry.time_valid, entry.epoch);
  end;
  pop_link();
end;

rule "grant registration"
  op_count < FLIGHT & host_valid
==>
begin
  if host_enable then
    grant(REGISTER, 0, true, 1);
  else
    grant(REMOVE, 0, true, 1);
  end;
  host_valid := false;
  undefine host_enable;
end;

rule "grant sweep"
  op_count < FLIGHT & sweep_valid
==>
begin
  grant(SWEEP, 0, true, 1);
  sweep_valid := false;
end;

-- The row's scrub may be the last of its pass, which then ends at that
-- grant.
ruleset last : boolean do
  rule "grant scrub"
    scrub_ready(false) & pass = ROW_PENDING
  ==>
  begin
    grant(SCRUB, 0, false, TARGET);
    if last then
      end_pass();
    else
      pass := ROW_DONE;
    end;
  end;
end;

rule "grant ageing visit"
  scrub_ready(true)
==>
begin
  grant(SCRUB, 0, true, 0);
end;

-- ----------------------------------------------------------------------------
-- Rules: bank
-- ----------------------------------------------------------------------------

rule "bank access"
  access_count > 0
==>
var
  target : 0..FLIGHT;
begin
  if access[0].write then
    bank := access[0].row;
  else
    -- read data goes to the oldest op still waiting for it
    target := FLIGHT;
    for i := FLIGHT - 1 to 0 by -1 do
      if i < op_count then
        if !ops[i].has_data then
          target := i;
        end;
      end;
    end;
    if target = FLIGHT then
      error "read data with no read outstanding";
    end;
    ops[target].has_data := true;
    ops[target].data     := bank;
  end;
  for a := 1 to 2 * FLIGHT - 1 do
    access[a - 1] := access[a];
  end;
  undefine access[2 * FLIGHT - 1];
  access_count := access_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Rules: engine
-- ----------------------------------------------------------------------------

function ready_to_compute(i : 0..FLIGHT-1) : boolean;
begin
  if i >= op_count then
    return false;
  end;
  if i > 0 then
    if !ops[i - 1].computed then
      return false;
    end;
  end;
  return !ops[i].computed & ops[i].has_data
         & (!ops[i].matched | ops[i].has_fwd);
end;

-- Ops compute in grant order. A matched op uses the forward and discards its
-- read data, an unmatched op uses its read data.
ruleset i : 0..FLIGHT-1 do
  rule "compute"
    ready_to_compute(i)
  ==>
  begin
    alias op : ops[i] do
      if op.matched then
        op.input := op.fwd;
      else
        op.input := op.data;
      end;
      assert op.input = op.before "op used a state other than the newest";
      op.result   := engine_result(op);
      op.computed := true;
      undefine op.data;
      undefine op.fwd;
    end;
  end;
end;

-- The oldest op writes back. With a younger op in flight its write is
-- dropped and its row goes to that op instead.
rule "write back"
  op_count > 0 & ops[0].computed
==>
var
  kept : Row;
begin
  alias op : ops[0] do
    assert op.result = apply(op.before, op.kind, op.tag, op.flag,
                             op.epoch, op.own) "write-back differs from the reference";

    if op.kind = SCRUB then
      kept := op.result;
      if op.flag then
        kept.group[FIELDS] := op.before.group[FIELDS];
      else
        assert op.result.epoch != op.epoch "scrub left its target epoch";
        kept.epoch := op.before.epoch;
      end;
      assert kept = op.before "scrub changed another field";
    end;

    if op.kind = SWEEP then
      if flow_records = CREDITS then
        error "flow record with no free buffer";
      end;
      flow_records := flow_records + 1;
    end;

    if op_count > 1 then
      if !ops[1].matched | ops[1].has_fwd then
        error "forward to an op that does not expect one";
      end;
      ops[1].has_fwd := true;
      ops[1].fwd     := op.result;
    else
      access[access_count].write := true;
      access[access_count].row   := op.result;
      access_count := access_count + 1;
    end;
  end;

  for i := 1 to FLIGHT - 1 do
    ops[i - 1] := ops[i];
  end;
  undefine ops[FLIGHT - 1];
  op_count := op_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Rules: report and sweeper
-- ----------------------------------------------------------------------------

rule "port record taken from the link"
  link.count > 0 & link.entry[0].report
==>
begin
  if port_record then
    error "port record with its slot in use";
  end;
  port_record := true;
  pop_link();
end;

rule "port record sent"
  port_record
==>
begin
  port_record   := false;
  port_expected := false;
end;

rule "flow record sent"
  flow_records > 0
==>
begin
  flow_records := flow_records - 1;
  if credits = CREDITS then
    error "credit returned with none outstanding";
  end;
  credits := credits + 1;
end;

rule "interval record sent"
  interval_record
==>
begin
  interval_record := false;
end;

-- The mark waits for every record of the previous interval to leave.
rule "interval mark"
  reports_at_rest() & pass = PASS_IDLE & !scrub_in_flight(false)
  & !scrub_in_flight(true)
==>
begin
  if report_pending then
    error "mark with a counter report still pending";
  end;
  report_pending := true;
  port_expected  := true;
  phase          := MARKED;
end;

rule "sweep issued"
  phase = MARKED & credits > 0 & !sweep_valid
==>
begin
  sweep_valid := true;
  credits     := credits - 1;
  phase       := SWEEPING;
end;

rule "sweep finished"
  phase = SWEEPING & credits = CREDITS & !sweep_valid
==>
begin
  interval_record := true;
  phase           := RUNNING;
end;

-- ----------------------------------------------------------------------------
-- Rules: scrubber
-- ----------------------------------------------------------------------------

-- A pass starts whenever the target is not clean, as when the ToD unit
-- announces it as its next epoch. The scrubs of the other indices change
-- nothing here and are not modelled, except the last one.
rule "clearing pass starts"
  pass = PASS_IDLE & !clean & reports_at_rest()
==>
begin
  pass      := ROW_PENDING;
  rewritten := false;
end;

rule "clearing pass ends"
  pass = ROW_DONE
==>
begin
  end_pass();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "bank differs from the reference with nothing in flight"
  (op_count = 0 & access_count = 0) -> bank = reference;

-- The reference is the row that every later grant will see.
invariant "row holds an epoch that the scrubber reports clean"
  clean -> reference.epoch != TARGET;

liveness "every operation and record can drain"
  op_count = 0 & access_count = 0 & flow_records = 0 & !interval_record
  & !sweep_valid & !host_valid & link.count = 0 & !port_record
  & pass = PASS_IDLE;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine link;
  link.count     := 0;
  report_pending := false;
  port_record    := false;
  port_expected  := false;
  host_valid     := false;
  undefine host_enable;
  sweep_valid    := false;

  undefine ops;
  op_count := 0;
  undefine access;
  access_count := 0;

  bank.valid := true;
  bank.tag   := 0;
  bank.epoch := 0;
  for g : Group do
    bank.group[g] := OLD;
  end;
  reference := bank;

  flow_records    := 0;
  interval_record := false;
  credits         := CREDITS;
  phase           := RUNNING;

  clean     := true;
  pass      := PASS_IDLE;
  rewritten := false;
end;
