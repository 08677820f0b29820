-- ----------------------------------------------------------------------------
-- wta_pipeline.m  Cycle model of the update engine pipeline
-- ----------------------------------------------------------------------------

-- Row fields fall into three groups: the fields taken at D (rates, last
-- arrival, seen and aged), the levels and bins, and the peak word. Each
-- group holds a version, named by its row and by how many later grants
-- changed that group of that row, so the newest is 0. Tag, valid and epoch
-- are kept as values.

-- At most IN_FLIGHT ops are granted into R to W at once. Four take the state
-- count past 11 million and the run past the five-minute limit. The version
-- that an op expects is then never older than IN_FLIGHT - 1, so OLD stands
-- for every older version without hiding a stale one. A scrub shares R to W
-- with at most one other op, which keeps the run inside the limit.
const
  LAST_SLOT       : 10;
  MATCH_SPAN      : 6;
  IN_FLIGHT       : 3;
  SCRUB_IN_FLIGHT : 2;
  OLD             : IN_FLIGHT;
  PHANTOM         : OLD + 1;

type
  Index    : 0..1;
  Tag      : 0..1;
  Epoch    : 0..1;
  Slot     : 1..LAST_SLOT;
  Distance : 0..MATCH_SPAN;
  Kind     : enum { PACKET, REGISTER, REMOVE, SWEEP, SCRUB };
  Group    : enum { FIELDS, LEVELS, PEAKS };

  Version : record
    row : Index;
    age : 0..PHANTOM;
  end;

  Fields : record
    valid : boolean;
    tag   : Tag;
    epoch : Epoch;
    value : Version;
  end;

  Results : record
    levels : Version;
    peaks  : Version;
  end;

  Row : record
    fields : Fields;
    levels : Version;
    peaks  : Version;
  end;

  -- Slot 1 is R, 2 D, 3 E1, 4 E2, 5 U, 6 P, 7 W. Slots 8 to 10 keep the
  -- results of ops that have left W for the forwarding tables. As on the
  -- grant bus, a scrub carries its target in epoch.
  Op : record
    busy       : boolean;
    kind       : Kind;
    index      : Index;
    tag        : Tag;
    flag       : boolean;
    epoch      : Epoch;
    own        : array [Group] of Version;
    match      : Distance;
    superseded : boolean;
    read       : Results;
    fields     : Fields;
    levels_in  : Version;
    levels_out : Version;
    peaks_in   : Version;
    peaks_out  : Version;
    before     : Row;
  end;

  -- Row 0 holds the flow, which a packet of another tag collides with. The
  -- neighbour is a flow of another tag in row 1 of the same bank, so its
  -- packets miss and write their row unchanged. A packet that hit there
  -- would double the state count. Packets write epoch 1, which is also the
  -- target of the scrub. An ageing visit forms its row in the same E1
  -- register as the scrub and is left to the message model.
  Request : enum { IDLE, PACKET_FLOW, PACKET_COLLIDER, PACKET_NO_TIME,
                   REGISTER_FLOW, REMOVE_FLOW, SWEEP_FLOW, SCRUB_FLOW,
                   PACKET_NEIGHBOUR };

var
  pipe   : array [Slot] of Op;
  bank   : array [Index] of Row;
  shadow : array [Index] of Row;

-- ----------------------------------------------------------------------------
-- Reference: one operation applied to a row, in grant order
-- ----------------------------------------------------------------------------

function changes(row : Row; kind : Kind; tag : Tag; flag : boolean;
                 g : Group) : boolean;
begin
  switch kind
  case PACKET:
    if !(row.fields.valid & row.fields.tag = tag) then
      return false;
    end;
    return g = PEAKS | flag;
  case REGISTER, REMOVE:
    return true;
  case SWEEP:
    return g != FIELDS;
  case SCRUB:
    return false;
  end;
end;

function apply(row : Row; kind : Kind; tag : Tag; flag : boolean;
               epoch : Epoch; own : array [Group] of Version) : Row;
var
  next : Row;
begin
  next := row;
  if changes(row, kind, tag, flag, FIELDS) then
    next.fields.value := own[FIELDS];
  end;
  if changes(row, kind, tag, flag, LEVELS) then
    next.levels := own[LEVELS];
  end;
  if changes(row, kind, tag, flag, PEAKS) then
    next.peaks := own[PEAKS];
  end;
  switch kind
  case PACKET:
    if row.fields.valid & row.fields.tag = tag & flag then
      next.fields.epoch := epoch;
    end;
  case REGISTER:
    next.fields.valid := true;
    next.fields.tag   := tag;
    next.fields.epoch := 0;
  case REMOVE:
    next.fields.valid := false;
    next.fields.tag   := 0;
    next.fields.epoch := 0;
  case SWEEP:
  case SCRUB:
    if row.fields.epoch = epoch then
      next.fields.epoch := 0;
    end;
  end;
  return next;
end;

-- ----------------------------------------------------------------------------
-- Engine datapath
-- ----------------------------------------------------------------------------

function hit(op : Op) : boolean;
begin
  return op.fields.valid & op.fields.tag = op.tag;
end;

-- E1: the fields the op will write, from its D fields and its descriptor
function fields_written(op : Op) : Fields;
var
  out : Fields;
begin
  out := op.fields;
  switch op.kind
  case PACKET:
    if hit(op) & op.flag then
      out.value := op.own[FIELDS];
      out.epoch := op.epoch;
    end;
  case REGISTER:
    out.valid := true;
    out.tag   := op.tag;
    out.epoch := 0;
    out.value := op.own[FIELDS];
  case REMOVE:
    out.valid := false;
    out.tag   := 0;
    out.epoch := 0;
    out.value := op.own[FIELDS];
  case SWEEP:
  case SCRUB:
    if op.fields.epoch = op.epoch then
      out.epoch := 0;
    end;
  end;
  return out;
end;

-- U: level add and clamp, bin increments
function levels_result(op : Op) : Version;
begin
  switch op.kind
  case PACKET:
    if hit(op) & op.flag then
      return op.own[LEVELS];
    end;
  case REGISTER, REMOVE, SWEEP:
    return op.own[LEVELS];
  end;
  return op.levels_in;
end;

-- P: peaks, violation and no-time counts
function peaks_result(op : Op) : Version;
begin
  switch op.kind
  case PACKET:
    if hit(op) then
      return op.own[PEAKS];
    end;
  case REGISTER, REMOVE, SWEEP:
    return op.own[PEAKS];
  end;
  return op.peaks_in;
end;

-- ----------------------------------------------------------------------------
-- Versions
-- ----------------------------------------------------------------------------

procedure age(var v : Version; i : Index);
begin
  if !isundefined(v.row) then
    if v.row = i & v.age < OLD then
      v.age := v.age + 1;
    end;
  end;
end;

-- a grant that changes group g of row i makes every such version older
procedure age_group(i : Index; g : Group);
begin
  for j : Index do
    switch g
    case FIELDS:
      age(bank[j].fields.value, i);
      age(shadow[j].fields.value, i);
    case LEVELS:
      age(bank[j].levels, i);
      age(shadow[j].levels, i);
    case PEAKS:
      age(bank[j].peaks, i);
      age(shadow[j].peaks, i);
    end;
  end;
  for s : Slot do
    if pipe[s].busy then
      alias op : pipe[s] do
        age(op.own[g], i);
        switch g
        case FIELDS:
          age(op.fields.value, i);
          age(op.before.fields.value, i);
        case LEVELS:
          age(op.read.levels, i);
          age(op.levels_in, i);
          age(op.levels_out, i);
          age(op.before.levels, i);
        case PEAKS:
          age(op.read.peaks, i);
          age(op.peaks_in, i);
          age(op.peaks_out, i);
          age(op.before.peaks, i);
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Arbiter
-- ----------------------------------------------------------------------------

function request_index(request : Request) : Index;
begin
  if request = PACKET_NEIGHBOUR then
    return 1;
  end;
  return 0;
end;

-- The R cycle of a grant meets the W cycle of the op granted 6 cycles
-- earlier, now in P. Both rows are in one bank.
function eligible(request : Request) : boolean;
var
  count : 0..LAST_SLOT;
  scrub : boolean;
begin
  if request = IDLE then
    return true;
  end;

  -- model bound
  count := 0;
  scrub := request = SCRUB_FLOW;
  for s := 1 to 6 do
    if pipe[s].busy then
      count := count + 1;
      if pipe[s].kind = SCRUB then
        scrub := true;
      end;
    end;
  end;
  if count >= IN_FLIGHT | (scrub & count >= SCRUB_IN_FLIGHT) then
    return false;
  end;

  -- A clearing pass takes the indices in order, so its scrubs in one bank
  -- are at least 8 grants apart.
  if request = SCRUB_FLOW then
    for s := 1 to 7 do
      if pipe[s].busy & pipe[s].kind = SCRUB then
        return false;
      end;
    end;
  end;

  return !(pipe[6].busy & !pipe[6].superseded
           & pipe[6].index != request_index(request));
end;

procedure grant(request : Request; var op : Op);
begin
  undefine op;
  op.busy  := true;
  op.index := request_index(request);
  op.tag   := 0;
  op.flag  := true;
  op.epoch := 1;
  switch request
  case PACKET_FLOW:
    op.kind := PACKET;
  case PACKET_COLLIDER, PACKET_NEIGHBOUR:
    op.kind := PACKET;
    op.tag  := 1;
  case PACKET_NO_TIME:
    op.kind := PACKET;
    op.flag := false;
  case REGISTER_FLOW:
    op.kind := REGISTER;
  case REMOVE_FLOW:
    op.kind := REMOVE;
  case SWEEP_FLOW:
    op.kind := SWEEP;
  case SCRUB_FLOW:
    op.kind := SCRUB;
    op.flag := false;
  end;

  -- index match against R to P, youngest last
  op.match := 0;
  for d := MATCH_SPAN to 1 by -1 do
    if pipe[d].busy & pipe[d].index = op.index then
      op.match := d;
      pipe[d].superseded := true;
    end;
  end;
  op.superseded := false;

  -- reference
  for g : Group do
    op.own[g].row := op.index;
    if changes(shadow[op.index], op.kind, op.tag, op.flag, g) then
      age_group(op.index, g);
      op.own[g].age := 0;
    else
      op.own[g].age := PHANTOM;
    end;
  end;
  op.before := shadow[op.index];
  shadow[op.index] := apply(shadow[op.index], op.kind, op.tag,
                            op.flag, op.epoch, op.own);
end;

-- ----------------------------------------------------------------------------
-- Results kept past W
-- ----------------------------------------------------------------------------

-- An op past W is read only by a younger op whose youngest match it is, at
-- that op's D or E2.
function still_read(s : Slot) : boolean;
begin
  for r := 1 to 4 do
    if pipe[r].busy & pipe[r].match = s - r then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- Stages are evaluated youngest first, so each reads the registers of older
-- ops as they stood at the start of the cycle. E1's fields reach D in the
-- same cycle.
procedure cycle(request : Request);
var
  op          : Op;
  written     : Row;
  kept        : Row;
  bank_fields : Fields;
  distance    : Distance;
begin

  -- bank port
  if pipe[1].busy then
    assert !(pipe[7].busy & !pipe[7].superseded) "read and write meet in one bank cycle";
  end;

  -- The fields of the read return are taken from the bank as it stands at
  -- the start of D, which is the row read at the end of R because no write
  -- can share that edge.
  if pipe[2].busy then
    bank_fields := bank[pipe[2].index].fields;
  end;

  -- D: fields from the youngest matching op, at distances 1 to 6
  if pipe[2].busy then
    distance := pipe[2].match;
    if distance != 0 then
      pipe[2].fields := fields_written(pipe[distance + 2]);
    else
      pipe[2].fields := bank_fields;
    end;
    assert pipe[2].fields = pipe[2].before.fields "D took stale fields";
  end;

  -- E2: last-results table, levels at distances 2 to 6, peaks at 3 to 6
  if pipe[4].busy then
    distance := pipe[4].match;
    if distance >= 2 then
      pipe[4].levels_in := pipe[distance + 4].levels_out;
      assert pipe[4].levels_in = pipe[4].before.levels "E2 took stale levels";
    elsif distance = 0 then
      pipe[4].levels_in := pipe[4].read.levels;
      assert pipe[4].levels_in = pipe[4].before.levels "E2 took stale levels";
    end;
    if distance >= 3 then
      pipe[4].peaks_in := pipe[distance + 4].peaks_out;
      assert pipe[4].peaks_in = pipe[4].before.peaks "E2 took stale peaks";
    elsif distance = 0 then
      pipe[4].peaks_in := pipe[4].read.peaks;
      assert pipe[4].peaks_in = pipe[4].before.peaks "E2 took stale peaks";
    end;
    undefine pipe[4].read;
  end;

  -- U: levels at distance 1, peaks at distance 2
  if pipe[5].busy then
    if pipe[5].match = 1 then
      pipe[5].levels_in := pipe[6].levels_out;
    end;
    if pipe[5].match = 2 then
      pipe[5].peaks_in := pipe[7].peaks_out;
      assert pipe[5].peaks_in = pipe[5].before.peaks "U took stale peaks";
    end;
    assert pipe[5].levels_in = pipe[5].before.levels "U took stale levels";
    pipe[5].levels_out := levels_result(pipe[5]);
  end;

  -- P: peaks at distance 1
  if pipe[6].busy then
    if pipe[6].match = 1 then
      pipe[6].peaks_in := pipe[7].peaks_out;
    end;
    assert pipe[6].peaks_in = pipe[6].before.peaks "P took stale peaks";
    pipe[6].peaks_out := peaks_result(pipe[6]);
  end;

  -- W: write-back, sweep record and scrub
  if pipe[7].busy then
    alias op7 : pipe[7] do
      written.fields := fields_written(op7);
      written.levels := op7.levels_out;
      written.peaks  := op7.peaks_out;
      assert written = apply(op7.before, op7.kind, op7.tag, op7.flag,
                             op7.epoch, op7.own) "write-back differs from the reference";
      if op7.kind = SCRUB then
        assert written.fields.epoch != op7.epoch "scrub left its target epoch";
        kept := written;
        kept.fields.epoch := op7.before.fields.epoch;
        assert kept = op7.before "scrub changed another field";
      end;
      if op7.kind = SWEEP then
        assert op7.fields = op7.before.fields
             & op7.levels_in = op7.before.levels
             & op7.peaks_in = op7.before.peaks "sweep record differs from the reference";
      end;
      if !op7.superseded then
        bank[op7.index] := written;
      end;
      undefine op7.match;
      undefine op7.superseded;
      undefine op7.levels_in;
      undefine op7.peaks_in;
      undefine op7.before;
    end;
  end;

  -- R: bank read at the end of the cycle
  if pipe[1].busy then
    pipe[1].read.levels := bank[pipe[1].index].levels;
    pipe[1].read.peaks  := bank[pipe[1].index].peaks;
  end;

  -- A: grant
  if request = IDLE then
    undefine op;
    op.busy := false;
  else
    grant(request, op);
  end;

  -- shift
  for s := LAST_SLOT to 2 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  pipe[1] := op;

  -- results past W that no younger op will read leave the state
  if pipe[9].busy then
    undefine pipe[9].kind;
    undefine pipe[9].tag;
    undefine pipe[9].flag;
    undefine pipe[9].epoch;
    undefine pipe[9].own;
    undefine pipe[9].fields;
  end;
  for s := 8 to LAST_SLOT do
    if pipe[s].busy & !still_read(s) then
      undefine pipe[s];
      pipe[s].busy := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks at rest
-- ----------------------------------------------------------------------------

function in_flight(i : Index) : boolean;
begin
  for s := 1 to 7 do
    if pipe[s].busy & pipe[s].index = i then
      return true;
    end;
  end;
  return false;
end;

invariant "bank row differs from the reference with no op in flight"
  forall i : Index do
    in_flight(i) | bank[i] = shadow[i]
  end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

startstate
begin
  for s : Slot do
    undefine pipe[s];
    pipe[s].busy := false;
  end;
  for i : Index do
    bank[i].fields.valid     := true;
    bank[i].fields.tag       := 0;
    bank[i].fields.epoch     := 0;
    bank[i].fields.value.row := i;
    bank[i].fields.value.age := OLD;
    bank[i].levels.row       := i;
    bank[i].levels.age       := OLD;
    bank[i].peaks.row        := i;
    bank[i].peaks.age        := OLD;
    shadow[i] := bank[i];
  end;
end;

ruleset request : Request do
  rule "cycle"
    eligible(request)
  ==>
  begin
    cycle(request);
  end;
end;
