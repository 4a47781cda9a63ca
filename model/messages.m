-- Batch protocol messages

const
  SLICES: 2;
  CHANNELS: 2;
  BANKS: 2;
  ROWS: 2;
  WAYS: 2;
  INDICES: 2;
  BATCH_MAX: 2;
  CREDITS: 2;

type
  Slice: 0..SLICES-1;
  Channel: 0..CHANNELS-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Way: 0..WAYS-1;
  Index: 0..INDICES-1;
  Count: 0..BATCH_MAX;
  Length: 1..BATCH_MAX;
  Credit: 0..CREDITS;

  GroupState: enum { Free, Collecting, Released, Offered, Streaming };

  Group: record
    state: GroupState;
    row: Row;
    count: Count;
    list: array [0..BATCH_MAX-1] of Index;
  end;

  BankTable: record
    group: array [Way] of Group;
    order: array [Way] of Way;
    live: 0..WAYS;
  end;

  Descriptor: record
    bank: Bank;
    row: Row;
  end;

  SliceState: record
    free: array [Index] of boolean;
    desc: array [Index] of Descriptor;
    skidValid: boolean;
    skid: Index;
    bank: array [Bank] of BankTable;
    streaming: boolean;
    streamBank: Bank;
    streamWay: Way;
    log: array [Index] of Index;
    logLength: 0..INDICES;
  end;

  AnswerKind: enum { None, Grant, Refusal };

  Answer: record
    kind: AnswerKind;
    way: Way;
  end;

  Slot: record
    full: boolean;
    bank: Bank;
    way: Way;
    length: Length;
  end;

  Window: record
    busy: boolean;
    slice: Slice;
    remaining: Count;
  end;

var
  slice: array [Slice] of SliceState;
  answer: array [Slice] of array [Bank] of Answer;
  slot: array [Slice] of array [Channel] of Slot;
  window: array [Channel] of Window;
  sliceBusy: array [Slice] of boolean;
  credit: array [Channel] of Credit;
  roundRobin: array [Channel] of Slice;
  queue: array [Channel] of Credit;

-- channel hash of the modelled keys
function hash(row: Row): Channel;
begin
  return row;
end;

-- slice 0 uses three keys, slice 1 only bank 0 row 0
function keyExists(s: Slice; bank: Bank; row: Row): boolean;
begin
  if s = 0 then
    return bank = 0 | row = 0;
  end;
  return bank = 0 & row = 0;
end;

procedure clearGroup(var g: Group);
begin
  g.state := Free;
  undefine g.row;
  g.count := 0;
  undefine g.list;
end;

procedure clearAnswer(var a: Answer);
begin
  a.kind := None;
  undefine a.way;
end;

procedure clearSlot(var t: Slot);
begin
  t.full := false;
  undefine t.bank;
  undefine t.way;
  undefine t.length;
end;

procedure clearWindow(var w: Window);
begin
  w.busy := false;
  undefine w.slice;
  w.remaining := 0;
end;

function oldestCollecting(s: Slice; b: Bank): 0..WAYS;
begin
  for k: Way do
    if k < slice[s].bank[b].live then
      if slice[s].bank[b].group[slice[s].bank[b].order[k]].state = Collecting then
        return slice[s].bank[b].order[k];
      end;
    end;
  end;
  return WAYS;
end;

function hitWay(s: Slice; b: Bank; r: Row): 0..WAYS;
begin
  for w: Way do
    if slice[s].bank[b].group[w].state = Collecting then
      if slice[s].bank[b].group[w].row = r then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function freeWay(s: Slice; b: Bank): 0..WAYS;
begin
  for w: Way do
    if slice[s].bank[b].group[w].state = Free then
      return w;
    end;
  end;
  return WAYS;
end;

-- next group of a bank to offer, in opening order
function nextOffer(s: Slice; b: Bank): 0..WAYS;
begin
  for k: Way do
    if k < slice[s].bank[b].live then
      switch slice[s].bank[b].group[slice[s].bank[b].order[k]].state
        case Streaming:
        case Released:
          return slice[s].bank[b].order[k];
        else
          return WAYS;
      end;
    end;
  end;
  return WAYS;
end;

function bankOffered(s: Slice; b: Bank): boolean;
begin
  return exists w: Way do slice[s].bank[b].group[w].state = Offered end;
end;

startstate
begin
  for s: Slice do
    for i: Index do
      slice[s].free[i] := true;
      undefine slice[s].desc[i];
      undefine slice[s].log[i];
    end;
    slice[s].skidValid := false;
    undefine slice[s].skid;
    for b: Bank do
      for w: Way do
        clearGroup(slice[s].bank[b].group[w]);
        undefine slice[s].bank[b].order[w];
      end;
      slice[s].bank[b].live := 0;
      clearAnswer(answer[s][b]);
    end;
    slice[s].streaming := false;
    undefine slice[s].streamBank;
    undefine slice[s].streamWay;
    slice[s].logLength := 0;
    for c: Channel do
      clearSlot(slot[s][c]);
    end;
    sliceBusy[s] := false;
  end;
  for c: Channel do
    clearWindow(window[c]);
    credit[c] := CREDITS;
    roundRobin[c] := 0;
    queue[c] := 0;
  end;
end;

ruleset s: Slice do

  -- L2 request
  ruleset b: Bank; r: Row do
    rule "L2 request"
      keyExists(s, b, r) & !slice[s].skidValid
      & exists i: Index do slice[s].free[i] end
    ==>
    var i: Index;
    begin
      for k: Index do
        if slice[s].free[INDICES-1-k] then
          i := INDICES-1-k;
        end;
      end;
      slice[s].free[i] := false;
      slice[s].desc[i].bank := b;
      slice[s].desc[i].row := r;
      slice[s].skidValid := true;
      slice[s].skid := i;
      slice[s].log[slice[s].logLength] := i;
      slice[s].logLength := slice[s].logLength + 1;
    end;
  end;

  -- append, open, or release the oldest collecting group
  rule "place request"
    slice[s].skidValid
    & (hitWay(s, slice[s].desc[slice[s].skid].bank, slice[s].desc[slice[s].skid].row) < WAYS
       | freeWay(s, slice[s].desc[slice[s].skid].bank) < WAYS
       | oldestCollecting(s, slice[s].desc[slice[s].skid].bank) < WAYS)
  ==>
  var i: Index;
      b: Bank;
      r: Row;
      w: 0..WAYS;
  begin
    i := slice[s].skid;
    b := slice[s].desc[i].bank;
    r := slice[s].desc[i].row;
    w := hitWay(s, b, r);
    if w < WAYS then
      alias g: slice[s].bank[b].group[w] do
        g.list[g.count] := i;
        g.count := g.count + 1;
        if g.count = BATCH_MAX then
          g.state := Released;
        end;
      end;
      slice[s].skidValid := false;
      undefine slice[s].skid;
    else
      w := freeWay(s, b);
      if w < WAYS then
        alias g: slice[s].bank[b].group[w] do
          g.state := Collecting;
          g.row := r;
          g.count := 1;
          g.list[0] := i;
          if g.count = BATCH_MAX then
            g.state := Released;
          end;
        end;
        slice[s].bank[b].order[slice[s].bank[b].live] := w;
        slice[s].bank[b].live := slice[s].bank[b].live + 1;
        slice[s].skidValid := false;
        undefine slice[s].skid;
      else
        w := oldestCollecting(s, b);
        slice[s].bank[b].group[w].state := Released;
      end;
    end;
  end;

  -- age limit or drain
  ruleset b: Bank; w: Way do
    rule "age or drain release"
      slice[s].bank[b].group[w].state = Collecting
    ==>
    begin
      slice[s].bank[b].group[w].state := Released;
    end;
  end;

  -- offer the next group of a bank; the top stores or refuses it
  ruleset b: Bank do
    rule "offer"
      !bankOffered(s, b) & nextOffer(s, b) < WAYS
    ==>
    var w: Way;
        c: Channel;
    begin
      w := nextOffer(s, b);
      slice[s].bank[b].group[w].state := Offered;
      c := hash(slice[s].bank[b].group[w].row);
      assert answer[s][b].kind = None "second answer to one bank";
      if slot[s][c].full then
        answer[s][b].kind := Refusal;
        answer[s][b].way := w;
      else
        slot[s][c].full := true;
        slot[s][c].bank := b;
        slot[s][c].way := w;
        slot[s][c].length := slice[s].bank[b].group[w].count;
      end;
    end;
  end;

  -- slice takes a grant or a refusal
  ruleset b: Bank do
    rule "slice takes answer"
      answer[s][b].kind != None
    ==>
    var w: Way;
    begin
      w := answer[s][b].way;
      assert slice[s].bank[b].group[w].state = Offered "answer for a group that is not offered";
      if answer[s][b].kind = Grant then
        assert !slice[s].streaming "grant while the slice streams";
        slice[s].bank[b].group[w].state := Streaming;
        slice[s].streaming := true;
        slice[s].streamBank := b;
        slice[s].streamWay := w;
      else
        slice[s].bank[b].group[w].state := Released;
      end;
      clearAnswer(answer[s][b]);
    end;
  end;

  -- stream one descriptor through the crossbar
  rule "descriptor"
    slice[s].streaming
  ==>
  var b: Bank;
      w: Way;
      i: Index;
      c: Channel;
      position: 0..INDICES;
  begin
    b := slice[s].streamBank;
    w := slice[s].streamWay;
    alias g: slice[s].bank[b].group[w] do
      assert g.count > 0 "empty batch";
      i := g.list[0];
      c := hash(g.row);
      for k := 0 to BATCH_MAX - 2 do
        if k + 1 < g.count then
          g.list[k] := g.list[k + 1];
        end;
      end;
      undefine g.list[g.count - 1];
      g.count := g.count - 1;

      -- crossbar window and credit
      assert window[c].busy & window[c].slice = s "descriptor outside its window";
      assert window[c].remaining > 0 "descriptor past the granted length";
      window[c].remaining := window[c].remaining - 1;
      assert queue[c] < CREDITS "descriptor without a credit";
      queue[c] := queue[c] + 1;

      -- data and order at the channel
      assert hash(slice[s].desc[i].row) = c "request on the wrong channel";
      position := INDICES;
      for k: Index do
        if position = INDICES & k < slice[s].logLength then
          if slice[s].log[k] = i then
            position := k;
          elsif slice[s].desc[slice[s].log[k]].bank = slice[s].desc[i].bank
                & slice[s].desc[slice[s].log[k]].row = slice[s].desc[i].row then
            error "request overtakes an older one of its line";
          end;
        end;
      end;
      assert position < INDICES "request delivered twice or never accepted";
      for k: Index do
        if k >= position & k + 1 < slice[s].logLength then
          slice[s].log[k] := slice[s].log[k + 1];
        end;
      end;
      slice[s].logLength := slice[s].logLength - 1;
      undefine slice[s].log[slice[s].logLength];
      slice[s].free[i] := true;
      undefine slice[s].desc[i];

      -- end of batch
      if g.count = 0 then
        assert window[c].remaining = 0 "batch shorter than granted";
        assert slice[s].bank[b].order[0] = w "group leaves out of opening order";
        for k := 0 to WAYS - 2 do
          if k + 1 < slice[s].bank[b].live then
            slice[s].bank[b].order[k] := slice[s].bank[b].order[k + 1];
          end;
        end;
        slice[s].bank[b].live := slice[s].bank[b].live - 1;
        undefine slice[s].bank[b].order[slice[s].bank[b].live];
        clearGroup(g);
        slice[s].streaming := false;
        undefine slice[s].streamBank;
        undefine slice[s].streamWay;
        clearWindow(window[c]);
        sliceBusy[s] := false;
      else
        assert window[c].remaining > 0 "batch longer than granted";
      end;
    end;
  end;

end;

-- round-robin grant of a waiting batch
ruleset c: Channel do
  rule "grant"
    !window[c].busy
    & exists s: Slice do
        slot[s][c].full & !sliceBusy[s] & credit[c] >= slot[s][c].length
      end
  ==>
  var s: Slice;
      found: boolean;
  begin
    found := false;
    for k: Slice do
      if !found then
        s := (roundRobin[c] + k) % SLICES;
        if slot[s][c].full & !sliceBusy[s] & credit[c] >= slot[s][c].length then
          found := true;
        end;
      end;
    end;
    assert slot[s][c].length <= BATCH_MAX;
    assert answer[s][slot[s][c].bank].kind = None "grant to a bank with an answer pending";
    credit[c] := credit[c] - slot[s][c].length;
    window[c].busy := true;
    window[c].slice := s;
    window[c].remaining := slot[s][c].length;
    sliceBusy[s] := true;
    answer[s][slot[s][c].bank].kind := Grant;
    answer[s][slot[s][c].bank].way := slot[s][c].way;
    clearSlot(slot[s][c]);
    roundRobin[c] := (s + 1) % SLICES;
  end;

  rule "channel returns credit"
    queue[c] > 0
  ==>
  begin
    assert credit[c] < CREDITS "more credits returned than granted";
    queue[c] := queue[c] - 1;
    credit[c] := credit[c] + 1;
  end;
end;

-- ownership of descriptor indices
function indexHolders(s: Slice; i: Index): 0..INDICES+2;
var n: 0..INDICES+2;
begin
  n := 0;
  if slice[s].free[i] then
    n := n + 1;
  end;
  if slice[s].skidValid then
    if slice[s].skid = i then
      n := n + 1;
    end;
  end;
  for b: Bank do
    for w: Way do
      for k: 0..BATCH_MAX-1 do
        if k < slice[s].bank[b].group[w].count then
          if slice[s].bank[b].group[w].list[k] = i then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "index owned by exactly one holder"
  forall s: Slice do
    forall i: Index do indexHolders(s, i) = 1 end
  end;

-- ownership of offered groups
function offerHolders(s: Slice; b: Bank; w: Way): 0..CHANNELS+2;
var n: 0..CHANNELS+2;
begin
  n := 0;
  if answer[s][b].kind != None then
    if answer[s][b].way = w then
      n := n + 1;
    end;
  end;
  for c: Channel do
    if slot[s][c].full then
      if slot[s][c].bank = b & slot[s][c].way = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "offered group held by exactly one answer or slot"
  forall s: Slice do
    forall b: Bank do
      forall w: Way do
        slice[s].bank[b].group[w].state = Offered -> offerHolders(s, b, w) = 1
      end
    end
  end;

function offeredGroups(s: Slice; b: Bank): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if slice[s].bank[b].group[w].state = Offered then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "one offered group per bank"
  forall s: Slice do
    forall b: Bank do offeredGroups(s, b) <= 1 end
  end;

invariant "stored batch length matches its group"
  forall s: Slice do
    forall c: Channel do
      slot[s][c].full ->
        slot[s][c].length = slice[s].bank[slot[s][c].bank].group[slot[s][c].way].count
        & hash(slice[s].bank[slot[s][c].bank].group[slot[s][c].way].row) = c
    end
  end;

invariant "credits conserved"
  forall c: Channel do
    credit[c] + queue[c] + window[c].remaining = CREDITS
  end;

function windowsOf(s: Slice): 0..CHANNELS;
var n: 0..CHANNELS;
begin
  n := 0;
  for c: Channel do
    if window[c].busy then
      if window[c].slice = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "one window per slice"
  forall s: Slice do
    windowsOf(s) = (sliceBusy[s] ? 1 : 0)
  end;

invariant "collecting group below batch_max"
  forall s: Slice do
    forall b: Bank do
      forall w: Way do
        slice[s].bank[b].group[w].state = Collecting -> slice[s].bank[b].group[w].count < BATCH_MAX
      end
    end
  end;

-- every accepted request can still leave once L2 stops
liveness "requests drain"
  forall s: Slice do slice[s].logLength = 0 end;
