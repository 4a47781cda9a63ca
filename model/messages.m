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

  GroupState: enum { Free, Collecting, Released, Offered };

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
    deferred: 0..WAYS;
  end;

  Walk: record
    valid: boolean;
    bank: Bank;
    row: Row;
    count: Count;
    list: array [0..BATCH_MAX-1] of Index;
  end;

  GroupRef: record
    valid: boolean;
    bank: Bank;
    way: Way;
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
    walk: Walk;
    grant: GroupRef;
    refusal: array [Bank] of array [Way] of boolean;
    log: array [Index] of Index;
    logLength: 0..INDICES;
  end;

  Slot: record
    full: boolean;
    bank: Bank;
    way: Way;
    length: Length;
    reserved: boolean;
  end;

  Window: record
    busy: boolean;
    slice: Slice;
    remaining: Count;
  end;

var
  slice: array [Slice] of SliceState;
  slot: array [Slice] of array [Channel] of Slot;
  refused: array [Slice] of array [Channel] of GroupRef;
  passed: array [Slice] of array [Channel] of 0..2;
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

-- slice 0 uses three keys and both indices, slice 1 both rows of bank 0 and index 0
function keyExists(s: Slice; bank: Bank; row: Row): boolean;
begin
  if s = 0 then
    return bank = 0 | row = 0;
  end;
  return bank = 0;
end;

function inPool(s: Slice; i: Index): boolean;
begin
  return s = 0 | i = 0;
end;

procedure clearGroup(var g: Group);
begin
  g.state := Free;
  undefine g.row;
  g.count := 0;
  undefine g.list;
end;

procedure clearWalk(var k: Walk);
begin
  k.valid := false;
  undefine k.bank;
  undefine k.row;
  k.count := 0;
  undefine k.list;
end;

procedure clearRef(var r: GroupRef);
begin
  r.valid := false;
  undefine r.bank;
  undefine r.way;
end;

procedure clearSlot(var t: Slot);
begin
  t.full := false;
  undefine t.bank;
  undefine t.way;
  undefine t.length;
  t.reserved := false;
end;

procedure clearWindow(var w: Window);
begin
  w.busy := false;
  undefine w.slice;
  w.remaining := 0;
end;

function sameGroup(r: GroupRef; b: Bank; w: Way): boolean;
begin
  if r.valid then
    return r.bank = b & r.way = w;
  end;
  return false;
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

-- an older group of the same row is still in the table, so not yet granted
function olderOfRow(s: Slice; b: Bank; w: Way): boolean;
begin
  for k: Way do
    if k < slice[s].bank[b].live then
      if slice[s].bank[b].order[k] = w then
        return false;
      end;
      if slice[s].bank[b].group[slice[s].bank[b].order[k]].row = slice[s].bank[b].group[w].row then
        return true;
      end;
    end;
  end;
  return false;
end;

function ready(s: Slice; b: Bank; w: Way): boolean;
begin
  if slice[s].bank[b].group[w].state = Released then
    return !olderOfRow(s, b, w);
  end;
  return false;
end;

-- after a refusal the bank offers another ready group first
function offerAllowed(s: Slice; b: Bank; w: Way): boolean;
begin
  if !ready(s, b, w) then
    return false;
  end;
  if slice[s].bank[b].deferred = w then
    return !exists v: Way do v != w & ready(s, b, v) end;
  end;
  return true;
end;

procedure dropFromOrder(s: Slice; b: Bank; w: Way);
var found: boolean;
begin
  found := false;
  for k := 0 to WAYS - 2 do
    if k + 1 < slice[s].bank[b].live then
      if slice[s].bank[b].order[k] = w then
        found := true;
      end;
      if found then
        slice[s].bank[b].order[k] := slice[s].bank[b].order[k + 1];
      end;
    end;
  end;
  slice[s].bank[b].live := slice[s].bank[b].live - 1;
  undefine slice[s].bank[b].order[slice[s].bank[b].live];
end;

-- descriptors the slice still has to send in its current window
function sliceRemaining(s: Slice): Count;
begin
  for c: Channel do
    if window[c].busy then
      if window[c].slice = s then
        return window[c].remaining;
      end;
    end;
  end;
  return 0;
end;

function reservedElsewhere(s: Slice; c: Channel): boolean;
begin
  return exists k: Channel do k != c & slot[s][k].reserved end;
end;

-- a channel that reserves another slice takes only batches that end before that slice is free
function fitsReservation(s: Slice; c: Channel; length: Length): boolean;
begin
  for k: Slice do
    if k != s & slot[k][c].reserved then
      if !sliceBusy[k] | length > sliceRemaining(k) then
        return false;
      end;
    end;
  end;
  return true;
end;

function eligible(s: Slice; c: Channel): boolean;
begin
  if !slot[s][c].full then
    return false;
  end;
  if sliceBusy[s] | credit[c] < slot[s][c].length then
    return false;
  end;
  if reservedElsewhere(s, c) then
    return false;
  end;
  return fitsReservation(s, c, slot[s][c].length);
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
        slice[s].refusal[b][w] := false;
      end;
      slice[s].bank[b].live := 0;
      slice[s].bank[b].deferred := WAYS;
    end;
    clearWalk(slice[s].walk);
    clearRef(slice[s].grant);
    slice[s].logLength := 0;
    for c: Channel do
      clearSlot(slot[s][c]);
      clearRef(refused[s][c]);
      passed[s][c] := 0;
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
      & exists i: Index do slice[s].free[i] & inPool(s, i) end
    ==>
    var i: Index;
    begin
      for k: Index do
        if slice[s].free[INDICES-1-k] & inPool(s, INDICES-1-k) then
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

  -- offer a ready group; the top stores or refuses it in the same cycle
  ruleset b: Bank; w: Way do
    rule "offer"
      offerAllowed(s, b, w)
    ==>
    var c: Channel;
    begin
      alias g: slice[s].bank[b].group[w] do
        g.state := Offered;
        slice[s].bank[b].deferred := WAYS;
        c := hash(g.row);
        if slot[s][c].full | (refused[s][c].valid & !sameGroup(refused[s][c], b, w)) then
          slice[s].refusal[b][w] := true;
          if !refused[s][c].valid then
            refused[s][c].valid := true;
            refused[s][c].bank := b;
            refused[s][c].way := w;
            passed[s][c] := 0;
          end;
        else
          slot[s][c].full := true;
          slot[s][c].bank := b;
          slot[s][c].way := w;
          slot[s][c].length := g.count;
          slot[s][c].reserved := false;
          if sameGroup(refused[s][c], b, w) then
            clearRef(refused[s][c]);
            passed[s][c] := 0;
          end;
        end;
      end;
    end;
  end;

  -- slice takes a refusal
  ruleset b: Bank; w: Way do
    rule "slice takes refusal"
      slice[s].refusal[b][w]
    ==>
    begin
      assert slice[s].bank[b].group[w].state = Offered "refusal for a group that is not offered";
      slice[s].bank[b].group[w].state := Released;
      slice[s].bank[b].deferred := w;
      slice[s].refusal[b][w] := false;
    end;
  end;

  -- slice takes a grant; the group leaves the table and its walk starts
  rule "slice takes grant"
    slice[s].grant.valid
  ==>
  var b: Bank;
      w: Way;
  begin
    b := slice[s].grant.bank;
    w := slice[s].grant.way;
    alias g: slice[s].bank[b].group[w] do
      assert g.state = Offered "grant for a group that is not offered";
      assert !slice[s].walk.valid "grant while the slice streams";
      assert !olderOfRow(s, b, w) "group granted before an older group of its row";
      slice[s].walk.valid := true;
      slice[s].walk.bank := b;
      slice[s].walk.row := g.row;
      slice[s].walk.count := g.count;
      slice[s].walk.list := g.list;
      dropFromOrder(s, b, w);
      clearGroup(g);
    end;
    clearRef(slice[s].grant);
  end;

  -- stream one descriptor through the crossbar
  rule "descriptor"
    slice[s].walk.valid
  ==>
  var i: Index;
      c: Channel;
      position: 0..INDICES;
  begin
    alias k: slice[s].walk do
      assert k.count > 0 "empty batch";
      i := k.list[0];
      c := hash(k.row);
      for n := 0 to BATCH_MAX - 2 do
        if n + 1 < k.count then
          k.list[n] := k.list[n + 1];
        end;
      end;
      undefine k.list[k.count - 1];
      k.count := k.count - 1;

      -- crossbar window and credit
      assert window[c].busy & window[c].slice = s "descriptor outside its window";
      assert window[c].remaining > 0 "descriptor past the granted length";
      window[c].remaining := window[c].remaining - 1;
      assert queue[c] < CREDITS "descriptor without a credit";
      queue[c] := queue[c] + 1;

      -- data and order at the channel
      assert hash(slice[s].desc[i].row) = c "request on the wrong channel";
      position := INDICES;
      for n: Index do
        if position = INDICES & n < slice[s].logLength then
          if slice[s].log[n] = i then
            position := n;
          elsif slice[s].desc[slice[s].log[n]].bank = slice[s].desc[i].bank
                & slice[s].desc[slice[s].log[n]].row = slice[s].desc[i].row then
            error "request overtakes an older one of its line";
          end;
        end;
      end;
      assert position < INDICES "request delivered twice or never accepted";
      for n: Index do
        if n >= position & n + 1 < slice[s].logLength then
          slice[s].log[n] := slice[s].log[n + 1];
        end;
      end;
      slice[s].logLength := slice[s].logLength - 1;
      undefine slice[s].log[slice[s].logLength];
      slice[s].free[i] := true;
      undefine slice[s].desc[i];

      -- end of batch
      if k.count = 0 then
        assert window[c].remaining = 0 "batch shorter than granted";
        clearWalk(k);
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
    !window[c].busy & exists s: Slice do eligible(s, c) end
  ==>
  var s: Slice;
      found: boolean;
  begin
    found := false;
    for k: Slice do
      if !found then
        s := (roundRobin[c] + k) % SLICES;
        if eligible(s, c) then
          found := true;
        end;
      end;
    end;

    -- check the reservation and refusal record apart from the arbiter
    for k: Channel do
      if k != c & slot[s][k].reserved then
        error "grant to a slice reserved by another channel";
      end;
    end;
    for k: Slice do
      if k != s & slot[k][c].reserved then
        assert sliceBusy[k] & slot[s][c].length <= sliceRemaining(k)
          "reserving channel grants a batch that outlasts the reserved slice";
      end;
    end;
    if refused[s][c].valid then
      passed[s][c] := passed[s][c] + 1;
      assert passed[s][c] <= 1 "refused group passed by a second batch of its slot";
    end;

    assert !slice[s].grant.valid "second grant in flight to one slice";
    assert slot[s][c].length <= BATCH_MAX;
    credit[c] := credit[c] - slot[s][c].length;
    window[c].busy := true;
    window[c].slice := s;
    window[c].remaining := slot[s][c].length;
    sliceBusy[s] := true;
    slice[s].grant.valid := true;
    slice[s].grant.bank := slot[s][c].bank;
    slice[s].grant.way := slot[s][c].way;
    clearSlot(slot[s][c]);
    roundRobin[c] := (s + 1) % SLICES;
  end;

  -- let a stored batch reserve its slice; the wait of 49 to 64 cycles is a free choice
  ruleset s: Slice do
    rule "batch ages and reserves its slice"
      slot[s][c].full & !slot[s][c].reserved
      & forall k: Slice do !slot[k][c].reserved end
      & forall k: Channel do !slot[s][k].reserved end
    ==>
    begin
      slot[s][c].reserved := true;
    end;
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
  for k: 0..BATCH_MAX-1 do
    if k < slice[s].walk.count then
      if slice[s].walk.list[k] = i then
        n := n + 1;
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
  if sameGroup(slice[s].grant, b, w) then
    n := n + 1;
  end;
  if slice[s].refusal[b][w] then
    n := n + 1;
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

invariant "stored batch length matches its group"
  forall s: Slice do
    forall c: Channel do
      slot[s][c].full ->
        slot[s][c].length = slice[s].bank[slot[s][c].bank].group[slot[s][c].way].count
        & hash(slice[s].bank[slot[s][c].bank].group[slot[s][c].way].row) = c
    end
  end;

invariant "refusal record names a group that waits in its slice"
  forall s: Slice do
    forall c: Channel do
      refused[s][c].valid ->
        (slice[s].bank[refused[s][c].bank].group[refused[s][c].way].state = Released
         | slice[s].refusal[refused[s][c].bank][refused[s][c].way])
        & hash(slice[s].bank[refused[s][c].bank].group[refused[s][c].way].row) = c
    end
  end;

invariant "one reservation per channel and per slice"
  forall c: Channel do
    forall s: Slice do
      slot[s][c].reserved ->
        slot[s][c].full
        & forall k: Slice do k = s | !slot[k][c].reserved end
        & forall k: Channel do k = c | !slot[s][k].reserved end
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

-- corners the run must reach
cover "two groups of one bank stored at once"
  exists s: Slice do
    slot[s][0].full & slot[s][1].full & slot[s][0].bank = slot[s][1].bank
  end;

cover "two groups of one row in a bank"
  exists s: Slice do
    exists b: Bank do
      slice[s].bank[b].group[0].state != Free & slice[s].bank[b].group[1].state != Free
      & slice[s].bank[b].group[0].row = slice[s].bank[b].group[1].row
    end
  end;

cover "refused group passed over for another"
  exists s: Slice do
    exists b: Bank do
      exists w: Way do
        slice[s].bank[b].deferred = w & exists v: Way do v != w & ready(s, b, v) end
      end
    end
  end;

cover "refusal record on an empty slot"
  exists s: Slice do
    exists c: Channel do refused[s][c].valid & !slot[s][c].full end
  end;

cover "reserved slice busy on another channel"
  exists s: Slice do
    exists c: Channel do
      slot[s][c].reserved & sliceBusy[s] & !(window[c].busy & window[c].slice = s)
    end
  end;

cover "reservation holds off another channel"
  exists s: Slice do
    exists c: Channel do
      exists k: Channel do
        k != c & slot[s][c].reserved & slot[s][k].full & !window[k].busy
        & !sliceBusy[s] & credit[k] >= slot[s][k].length
      end
    end
  end;

cover "reserving channel can serve a shorter batch"
  exists s: Slice do
    exists k: Slice do
      k != s & slot[s][0].reserved & slot[k][0].full & !window[0].busy
      & !sliceBusy[k] & credit[0] >= slot[k][0].length
      & sliceBusy[s] & slot[k][0].length <= sliceRemaining(s)
    end
  end;
