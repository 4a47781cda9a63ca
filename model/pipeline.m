-- Group table pipeline

const
  ROWS: 2;
  WAYS: 2;
  BATCH_MAX: 3;
  INDICES: 5;
  SKID: 2;

type
  Row: 0..ROWS-1;
  Way: 0..WAYS-1;
  Count: 0..BATCH_MAX;
  Free: 0..INDICES;
  Held: 0..INDICES+4;
  Older: array [Way] of boolean;

  GroupState: enum { Empty, Collecting, Released, Offered, Stored };

  Group: record
    state: GroupState;
    row: Row;
    count: Count;
    older: Older;
  end;

  Stage: record
    valid: boolean;
    row: Row;
  end;

  Operation: enum { Append, Open };

  Write: record
    valid: boolean;
    op: Operation;
    way: Way;
    row: Row;
    older: Older;
  end;

  OfferStage: record
    valid: boolean;
    way: Way;
  end;

  Walk: record
    valid: boolean;
    row: Row;
    count: Count;
  end;

  -- inputs of one cycle
  Request: 0..ROWS;
  AgeRelease: 0..WAYS+1;
  Reply: enum { Grant, Refuse, Store };
  StoredGrant: 0..WAYS;

var
  ready: boolean;
  inputReg: Stage;
  i1: Stage;
  skid: array [0..SKID-1] of Row;
  skidCount: 0..SKID;
  i2: Write;
  group: array [Way] of Group;
  order: array [Way] of Way;
  live: 0..WAYS;
  freeIndices: Free;
  offerPipe: array [0..1] of OfferStage;
  walk: Walk;
  outstanding: Held;
  passedOver: boolean;

function hitWay(r: Row): 0..WAYS;
begin
  for w: Way do
    if group[w].state = Collecting then
      if group[w].row = r then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function freeWay(): 0..WAYS;
begin
  for w: Way do
    if group[w].state = Empty then
      return w;
    end;
  end;
  return WAYS;
end;

function oldestCollecting(): 0..WAYS;
begin
  for k: Way do
    if k < live then
      if group[order[k]].state = Collecting then
        return order[k];
      end;
    end;
  end;
  return WAYS;
end;

-- an older group of the same row is still in the table (observer)
function olderOfRow(w: Way): boolean;
begin
  for k: Way do
    if k < live then
      if order[k] = w then
        return false;
      end;
      if group[order[k]].row = group[w].row then
        return true;
      end;
    end;
  end;
  return false;
end;

-- released, and every older group of its row granted by the table's bits
function offerReady(w: Way): boolean;
begin
  if group[w].state = Released then
    return forall v: Way do !group[w].older[v] end;
  end;
  return false;
end;

function offerAllowed(w: Way; deferred: 0..WAYS): boolean;
begin
  if !offerReady(w) then
    return false;
  end;
  if deferred = w then
    return !exists v: Way do v != w & offerReady(v) end;
  end;
  return true;
end;

-- the walk is idle or sends its last request in this cycle
function windowEnds(): boolean;
begin
  if walk.valid then
    return walk.count = 1;
  end;
  return true;
end;

procedure release(w: Way);
begin
  assert group[w].state = Collecting "release of a group that does not collect";
  group[w].state := Released;
end;

procedure clearStage(var s: Stage);
begin
  s.valid := false;
  undefine s.row;
end;

procedure clearWrite(var x: Write);
begin
  x.valid := false;
  undefine x.op;
  undefine x.way;
  undefine x.row;
  undefine x.older;
end;

procedure clearOfferStage(var o: OfferStage);
begin
  o.valid := false;
  undefine o.way;
end;

procedure clearGroup(w: Way);
begin
  group[w].state := Empty;
  undefine group[w].row;
  group[w].count := 0;
  undefine group[w].older;
end;

procedure clearWalk();
begin
  walk.valid := false;
  undefine walk.row;
  walk.count := 0;
end;

procedure pushSkid(r: Row);
begin
  assert skidCount < SKID "skid buffer overflow";
  skid[skidCount] := r;
  skidCount := skidCount + 1;
end;

function popSkid(): Row;
var r: Row;
begin
  r := skid[0];
  for k := 0 to SKID - 2 do
    if k + 1 < skidCount then
      skid[k] := skid[k + 1];
    end;
  end;
  skidCount := skidCount - 1;
  undefine skid[skidCount];
  return r;
end;

-- the group leaves the table and its walk starts
procedure grant(w: Way);
var found: boolean;
begin
  assert !walk.valid "grant while the slice streams";
  assert !olderOfRow(w) "group granted before an older group of its row";
  walk.valid := true;
  walk.row := group[w].row;
  walk.count := group[w].count;
  found := false;
  for k := 0 to WAYS - 2 do
    if k + 1 < live then
      if order[k] = w then
        found := true;
      end;
      if found then
        order[k] := order[k + 1];
      end;
    end;
  end;
  live := live - 1;
  undefine order[live];
  clearGroup(w);
end;

startstate
begin
  ready := true;
  clearStage(inputReg);
  clearStage(i1);
  undefine skid;
  skidCount := 0;
  clearWrite(i2);
  for w: Way do
    clearGroup(w);
  end;
  undefine order;
  live := 0;
  freeIndices := INDICES;
  for k := 0 to 1 do
    clearOfferStage(offerPipe[k]);
  end;
  clearWalk();
  outstanding := 0;
  passedOver := false;
end;

-- one clk_mp cycle
ruleset request: Request; age: AgeRelease; reply: Reply; storedGrant: StoredGrant; pick: Way do
  rule "cycle"
    (request = ROWS | ready)
    & (reply = Grant | offerPipe[1].valid)
    & (reply != Grant | !offerPipe[1].valid | windowEnds())
    & (storedGrant = WAYS
       | (group[storedGrant].state = Stored & windowEnds()
          & (reply != Grant | !offerPipe[1].valid)))
    & (age = WAYS | age = WAYS + 1 | group[age].state = Collecting)
  ==>
  var hit: 0..WAYS;
      way: 0..WAYS;
      granted: 0..WAYS;
      deferred: 0..WAYS;
      stall: boolean;
      next: Write;
      inflight: 0..INDICES+4;
  begin
    -- clear the bit of a way granted in this cycle in every entry
    granted := storedGrant;
    if offerPipe[1].valid & reply = Grant then
      granted := offerPipe[1].way;
    end;
    if granted < WAYS then
      for v: Way do
        if group[v].state != Empty then
          group[v].older[granted] := false;
        end;
      end;
    end;

    -- send one request of the walk
    if walk.valid then
      assert walk.count > 0 "empty batch";
      walk.count := walk.count - 1;
      freeIndices := freeIndices + 1;
      outstanding := outstanding - 1;
      if walk.count = 0 then
        clearWalk();
      end;
    end;

    -- I2 appends or opens, and releases a full group
    if i2.valid then
      assert freeIndices > 0 "no free index for the write";
      freeIndices := freeIndices - 1;
      alias g: group[i2.way] do
        if i2.op = Append then
          assert g.state = Collecting "append to a released group";
          assert g.row = i2.row "append to a group of another row";
          assert g.count < BATCH_MAX "count above batch_max";
          g.count := g.count + 1;
        else
          assert g.state = Empty "open of a way in use";
          g.state := Collecting;
          g.row := i2.row;
          g.count := 1;
          for v: Way do
            g.older[v] := i2.older[v] & v != granted;
          end;
          order[live] := i2.way;
          live := live + 1;
        end;
        if g.count = BATCH_MAX then
          g.state := Released;
        end;
      end;
    end;

    -- I1 compares with the table as I2 left it (bypass)
    clearWrite(next);
    stall := false;
    hit := WAYS;
    if i1.valid then
      hit := hitWay(i1.row);
      if hit < WAYS then
        next.valid := true;
        next.op := Append;
        next.way := hit;
        next.row := i1.row;
      else
        way := freeWay();
        if way < WAYS then
          next.valid := true;
          next.op := Open;
          next.way := way;
          next.row := i1.row;
          for v: Way do
            next.older[v] := group[v].state != Empty & group[v].row = i1.row & v != granted;
          end;
        else
          stall := true;
          way := oldestCollecting();
          if way < WAYS then
            release(way);
          end;
        end;
      end;
    end;

    -- age limit or drain; a group hit in I1 waits one cycle
    if age < WAYS then
      if group[age].state = Collecting & age != hit then
        release(age);
      end;
    elsif age = WAYS + 1 then
      for w: Way do
        if group[w].state = Collecting & w != hit then
          release(w);
        end;
      end;
    end;

    -- move the intake stages
    if stall then
      if inputReg.valid then
        pushSkid(inputReg.row);
      end;
    else
      if skidCount > 0 then
        i1.valid := true;
        i1.row := popSkid();
        if inputReg.valid then
          pushSkid(inputReg.row);
        end;
      elsif inputReg.valid then
        i1.valid := true;
        i1.row := inputReg.row;
      else
        clearStage(i1);
      end;
    end;
    if request < ROWS then
      inputReg.valid := true;
      inputReg.row := request;
      outstanding := outstanding + 1;
    else
      clearStage(inputReg);
    end;
    i2 := next;

    -- answer to the offer of two cycles ago
    deferred := WAYS;
    if offerPipe[1].valid then
      way := offerPipe[1].way;
      assert group[way].state = Offered "answer for a group that is not offered";
      switch reply
        case Grant:
          grant(way);
        case Refuse:
          group[way].state := Released;
          deferred := way;
        case Store:
          group[way].state := Stored;
      end;
    end;

    -- later grant of a stored batch
    if storedGrant < WAYS then
      grant(storedGrant);
    end;

    -- offer one ready group, another than the refused one if there is a choice
    offerPipe[1] := offerPipe[0];
    clearOfferStage(offerPipe[0]);
    way := WAYS;
    if offerAllowed(pick, deferred) then
      way := pick;
    else
      for w: Way do
        if way = WAYS & offerAllowed(w, deferred) then
          way := w;
        end;
      end;
    end;
    passedOver := deferred < WAYS & way < WAYS & way != deferred;
    if way < WAYS then
      assert !olderOfRow(way) "group offered before an older group of its row is granted";
      group[way].state := Offered;
      offerPipe[0].valid := true;
      offerPipe[0].way := way;
    end;

    -- ready register for the next cycle
    inflight := skidCount;
    if inputReg.valid then inflight := inflight + 1; end;
    if i1.valid then inflight := inflight + 1; end;
    if i2.valid then inflight := inflight + 1; end;
    ready := skidCount = 0 & freeIndices >= inflight + 1;
  end;
end;

function indexedRequests(): Held;
var n: Held;
begin
  n := walk.count;
  for w: Way do
    n := n + group[w].count;
  end;
  return n;
end;

function pendingRequests(): Held;
var n: Held;
begin
  n := skidCount;
  if inputReg.valid then n := n + 1; end;
  if i1.valid then n := n + 1; end;
  if i2.valid then n := n + 1; end;
  return n;
end;

invariant "no request lost or duplicated"
  outstanding = pendingRequests() + indexedRequests();

invariant "indices conserved"
  freeIndices + indexedRequests() = INDICES;

invariant "append in flight only to a collecting group"
  i2.valid -> (i2.op = Append -> group[i2.way].state = Collecting);

invariant "collecting group below batch_max"
  forall w: Way do
    group[w].state = Collecting -> group[w].count < BATCH_MAX
  end;

liveness "requests drain"
  outstanding = 0;

-- corners the run must reach
cover "skid buffer full"
  skidCount = SKID;

cover "batch stored by the top"
  exists w: Way do group[w].state = Stored end;

cover "stream and append in one bank"
  walk.valid & i2.valid;

cover "index pool empty"
  freeIndices = 0;

cover "two groups of one row in the table"
  group[0].state != Empty & group[1].state != Empty & group[0].row = group[1].row;

cover "two groups of one bank offered at once"
  forall w: Way do group[w].state = Offered | group[w].state = Stored end;

cover "refused group passed over for another"
  passedOver;

cover "new group of a row opens while the row streams"
  walk.valid & exists w: Way do group[w].state != Empty & group[w].row = walk.row end;
