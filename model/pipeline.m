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

  GroupState: enum { Empty, Collecting, Released, Offered, Stored, Streaming };

  Group: record
    state: GroupState;
    row: Row;
    count: Count;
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
  end;

  OfferStage: record
    valid: boolean;
    way: Way;
  end;

  -- inputs of one cycle
  Request: 0..ROWS;
  AgeRelease: 0..WAYS+1;
  Reply: enum { Grant, Refuse, Store };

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
  streaming: boolean;
  streamWay: Way;
  outstanding: Held;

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

-- oldest group not yet granted, if it is released
function nextOffer(): 0..WAYS;
begin
  for k: Way do
    if k < live then
      switch group[order[k]].state
        case Streaming:
        case Released:
          return order[k];
        else
          return WAYS;
      end;
    end;
  end;
  return WAYS;
end;

function waiting(): boolean;
begin
  return exists w: Way do group[w].state = Offered | group[w].state = Stored end;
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
end;

procedure clearOfferStage(var o: OfferStage);
begin
  o.valid := false;
  undefine o.way;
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

startstate
begin
  ready := true;
  clearStage(inputReg);
  clearStage(i1);
  undefine skid;
  skidCount := 0;
  clearWrite(i2);
  for w: Way do
    group[w].state := Empty;
    undefine group[w].row;
    group[w].count := 0;
  end;
  undefine order;
  live := 0;
  freeIndices := INDICES;
  for k := 0 to 1 do
    clearOfferStage(offerPipe[k]);
  end;
  streaming := false;
  undefine streamWay;
  outstanding := 0;
end;

-- one clk_mp cycle
ruleset request: Request; age: AgeRelease; reply: Reply; storedGrant: boolean do
  rule "cycle"
    (request = ROWS | ready)
    & (reply = Grant | offerPipe[1].valid)
    & (reply != Grant | !offerPipe[1].valid | !streaming)
    & (!storedGrant | exists w: Way do group[w].state = Stored end)
    & (age = WAYS | age = WAYS + 1 | group[age].state = Collecting)
  ==>
  var hit: 0..WAYS;
      way: 0..WAYS;
      stall: boolean;
      next: Write;
      inflight: 0..INDICES+4;
      delivered: boolean;
  begin
    -- stream one descriptor of the granted batch
    delivered := false;
    if streaming then
      assert group[streamWay].count > 0 "empty batch";
      group[streamWay].count := group[streamWay].count - 1;
      freeIndices := freeIndices + 1;
      outstanding := outstanding - 1;
      delivered := true;
      if group[streamWay].count = 0 then
        assert order[0] = streamWay "batch leaves out of opening order";
        for k := 0 to WAYS - 2 do
          if k + 1 < live then
            order[k] := order[k + 1];
          end;
        end;
        live := live - 1;
        undefine order[live];
        group[streamWay].state := Empty;
        undefine group[streamWay].row;
        streaming := false;
        undefine streamWay;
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
    if offerPipe[1].valid then
      alias g: group[offerPipe[1].way] do
        assert g.state = Offered "answer for a group that is not offered";
        switch reply
          case Grant:
            assert !streaming "grant while the slice streams";
            g.state := Streaming;
            streaming := true;
            streamWay := offerPipe[1].way;
          case Refuse:
            g.state := Released;
          case Store:
            g.state := Stored;
        end;
      end;
    end;

    -- later grant of a stored batch
    if storedGrant & !streaming then
      for w: Way do
        if group[w].state = Stored then
          group[w].state := Streaming;
          streaming := true;
          streamWay := w;
        end;
      end;
    end;

    -- offer the next group in opening order
    offerPipe[1] := offerPipe[0];
    clearOfferStage(offerPipe[0]);
    if !waiting() & nextOffer() < WAYS then
      way := nextOffer();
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
  n := 0;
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
  streaming & i2.valid;

cover "index pool empty"
  freeIndices = 0;
