-- ============================================================================
-- cqf_messages.m : linked-list messages between the top's units
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS        : 2;
  BINS         : 3;
  BANKS        : 2;
  BANK_CELLS   : 2;
  CELLS        : 4;
  FRAME_CELLS  : 2;
  WRITE_DEPTH  : 2;
  CREDITS      : 1;
  WALKERS      : 3;
  DISCARD_WALK : 2;

type
  port_t   : 0..PORTS-1;
  bin_t    : 0..BINS-1;
  bank_t   : 0..BANKS-1;
  cell_t   : 0..CELLS-1;
  count_t  : 0..CELLS;
  index_t  : 0..FRAME_CELLS-1;
  length_t : 1..FRAME_CELLS;
  walker_t : 0..WALKERS-1;

  link_t : record
    next : cell_t;
    last : boolean;
  end;

  write_t : record
    addr  : cell_t;
    entry : link_t;
  end;

  wqueue_t : record
    fill : 0..WRITE_DEPTH;
    slot : array [0..WRITE_DEPTH-1] of write_t;
  end;

  chain_t : record
    head  : cell_t;
    tail  : cell_t;
    count : count_t;
  end;

  -- partition to enqueue
  cell_msg_t : record
    valid : boolean;
    index : index_t;
    last  : boolean;
    dest  : port_t;
    bin   : bin_t;
    drop  : boolean;
  end;

  -- buffer manager to enqueue
  grant_msg_t : record
    valid : boolean;
    none  : boolean;
    cell  : cell_t;
  end;

  -- enqueue to queue manager
  append_msg_t : record
    valid   : boolean;
    discard : boolean;
    dest    : port_t;
    bin     : bin_t;
    chain   : chain_t;
  end;

  -- enqueue state per ingress port
  frame_t : record
    active  : boolean;
    discard : boolean;
    dest    : port_t;
    bin     : bin_t;
    chain   : chain_t;
  end;

  enq_step_t : enum { E_IDLE, E_ALLOC, E_DONE };

  -- walker state: issue, head, entry, free
  walk_state_t : enum { W_IDLE, W_ISSUE, W_HEAD, W_READ, W_ENTRY, W_STOP, W_ROTATE };

  walk_t : record
    state : walk_state_t;
    cell  : cell_t;
    tail  : boolean;
    next  : link_t;
  end;

  -- queue manager state of a walk between head and next-head
  pending_t : record
    valid : boolean;
    tail  : boolean;
  end;

  splice_t : record
    valid : boolean;
    tail  : cell_t;
    head  : cell_t;
  end;

  content_t : record
    frame : cell_t;
    index : index_t;
    last  : boolean;
  end;

  order_t : record
    fill  : count_t;
    frame : array [0..CELLS-1] of cell_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- partitions
  offered   : array [port_t] of cell_msg_t;
  length    : array [port_t] of length_t;
  accepted  : array [port_t] of boolean;
  tx_cells  : array [port_t] of 0..CREDITS;
  credit_in : array [port_t] of boolean;

  -- enqueue
  inflight  : array [port_t] of frame_t;
  enq_step  : array [port_t] of enq_step_t;
  alloc_req : array [port_t] of boolean;
  grant     : array [port_t] of grant_msg_t;
  appends   : array [port_t] of append_msg_t;
  relink    : array [port_t] of boolean;

  -- buffer manager
  free      : array [cell_t] of boolean;
  frees     : array [walker_t] of record valid : boolean; cell : cell_t; end;

  -- link RAM and its write queues
  link      : array [cell_t] of link_t;
  wqueue    : array [bank_t] of wqueue_t;

  -- queue manager
  bins      : array [port_t] of array [bin_t] of chain_t;
  discard   : chain_t;
  draining  : array [port_t] of bin_t;
  pending   : array [walker_t] of pending_t;
  splice    : array [port_t] of splice_t;

  -- dequeue
  walk      : array [walker_t] of walk_t;
  credits   : array [port_t] of 0..CREDITS;
  stop      : array [port_t] of boolean;

  -- reference state
  content   : array [cell_t] of content_t;
  order     : array [port_t] of array [bin_t] of order_t;
  progress  : array [port_t] of index_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank_of(c : cell_t) : bank_t;
begin
  return c / BANK_CELLS;
end;

function next_bin(b : bin_t) : bin_t;
begin
  return (b + 1) % BINS;
end;

function queue_count(w : walker_t) : count_t;
begin
  if w = DISCARD_WALK then
    return discard.count;
  end;
  return bins[w][draining[w]].count;
end;

-- Splice registers, then queued writes newest first, then the RAM
function link_view(c : cell_t) : link_t;
var
  entry : link_t;
  k     : bank_t;
begin
  for p : port_t do
    if splice[p].valid & splice[p].tail = c then
      entry.next := splice[p].head;
      entry.last := true;
      return entry;
    end;
  end;
  k := bank_of(c);
  for i := WRITE_DEPTH-1 to 0 by -1 do
    if i < wqueue[k].fill then
      if wqueue[k].slot[i].addr = c then
        return wqueue[k].slot[i].entry;
      end;
    end;
  end;
  return link[c];
end;

procedure push_write(a : cell_t; n : cell_t; last : boolean);
var
  k : bank_t;
begin
  k := bank_of(a);
  assert wqueue[k].fill < WRITE_DEPTH "link write with the queue full";
  wqueue[k].slot[wqueue[k].fill].addr := a;
  wqueue[k].slot[wqueue[k].fill].entry.next := n;
  wqueue[k].slot[wqueue[k].fill].entry.last := last;
  wqueue[k].fill := wqueue[k].fill + 1;
end;

function queue_room(a : cell_t; writes : 0..2) : boolean;
begin
  return wqueue[bank_of(a)].fill + writes <= WRITE_DEPTH;
end;

procedure order_push(p : port_t; b : bin_t; f : cell_t);
begin
  order[p][b].frame[order[p][b].fill] := f;
  order[p][b].fill := order[p][b].fill + 1;
end;

procedure order_pop(p : port_t; b : bin_t);
begin
  for i := 0 to CELLS-2 do
    if i + 1 < order[p][b].fill then
      order[p][b].frame[i] := order[p][b].frame[i+1];
    else
      undefine order[p][b].frame[i];
    end;
  end;
  undefine order[p][b].frame[CELLS-1];
  order[p][b].fill := order[p][b].fill - 1;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine offered;
  undefine length;
  undefine inflight;
  undefine grant;
  undefine appends;
  undefine frees;
  undefine link;
  undefine wqueue;
  undefine bins;
  undefine discard;
  undefine pending;
  undefine splice;
  undefine walk;
  undefine content;
  undefine order;

  for p : port_t do
    offered[p].valid  := false;
    accepted[p]       := false;
    tx_cells[p]       := 0;
    credit_in[p]      := false;
    inflight[p].active := false;
    enq_step[p]       := E_IDLE;
    alloc_req[p]      := false;
    grant[p].valid    := false;
    appends[p].valid  := false;
    relink[p]         := false;
    draining[p]       := 0;
    splice[p].valid   := false;
    credits[p]        := CREDITS;
    stop[p]           := false;
    progress[p]       := 0;
    for b : bin_t do
      bins[p][b].count := 0;
      order[p][b].fill := 0;
    end;
  end;
  discard.count := 0;
  for w : walker_t do
    frees[w].valid   := false;
    pending[w].valid := false;
    walk[w].state    := W_IDLE;
  end;
  for c : cell_t do
    free[c] := true;
  end;
  for k : bank_t do
    wqueue[k].fill := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

-- To stay within five minutes every frame goes to egress port 0, and port 1
-- sends one-cell frames only.
ruleset p : port_t; d : port_t; b : bin_t; n : length_t; drop : boolean do
  rule "partition offers a first cell"
    !offered[p].valid & !inflight[p].active & !accepted[p] & (n > 1 -> !drop)
    & d = 0 & (p = 1 -> n = 1)
  ==>
  begin
    offered[p].valid := true;
    offered[p].index := 0;
    offered[p].last  := n = 1;
    offered[p].dest  := d;
    offered[p].bin   := b;
    offered[p].drop  := drop;
    length[p] := n;
  end;
end;

ruleset p : port_t; drop : boolean do
  rule "partition offers the next cell"
    !offered[p].valid & inflight[p].active & !accepted[p]
    & !isundefined(length[p])
  ==>
  begin
    offered[p].valid := true;
    offered[p].index := 1;
    offered[p].last  := true;
    offered[p].drop  := drop;
  end;
end;

ruleset p : port_t do
  rule "partition takes accept"
    accepted[p]
  ==>
  begin
    accepted[p] := false;
    if !inflight[p].active then
      undefine length[p];
    end;
  end;
end;

ruleset p : port_t do
  rule "MAC sends a cell, partition returns a credit"
    tx_cells[p] > 0 & !credit_in[p]
  ==>
  begin
    tx_cells[p] := tx_cells[p] - 1;
    credit_in[p] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Enqueue
-- ----------------------------------------------------------------------------

-- A cell is stored unless its frame is discarded or it carries enq_drop
ruleset p : port_t do
  rule "enqueue takes an offered cell"
    offered[p].valid & enq_step[p] = E_IDLE
  ==>
  begin
    if offered[p].index = 0 then
      assert !inflight[p].active "first cell inside a frame";
      inflight[p].active  := true;
      inflight[p].discard := false;
      inflight[p].dest    := offered[p].dest;
      inflight[p].bin     := offered[p].bin;
      inflight[p].chain.count := 0;
    else
      assert inflight[p].active "next cell without a frame";
    end;
    if inflight[p].discard | (offered[p].last & offered[p].drop) then
      enq_step[p] := E_DONE;
    else
      assert !alloc_req[p] "second allocate request";
      alloc_req[p] := true;
      enq_step[p] := E_ALLOC;
    end;
  end;
end;

ruleset p : port_t do
  rule "enqueue takes a grant"
    grant[p].valid
    & (!grant[p].none & inflight[p].chain.count > 0 -> queue_room(inflight[p].chain.tail, 1))
  ==>
  var
    c : cell_t;
  begin
    assert inflight[p].active & enq_step[p] = E_ALLOC "grant without a request";
    if grant[p].none then
      inflight[p].discard := true;
    else
      c := grant[p].cell;
      if inflight[p].chain.count = 0 then
        inflight[p].chain.head := c;
      else
        push_write(inflight[p].chain.tail, c, false);
      end;
      inflight[p].chain.tail  := c;
      inflight[p].chain.count := inflight[p].chain.count + 1;
      content[c].frame := inflight[p].chain.head;
      content[c].index := offered[p].index;
      content[c].last  := offered[p].last;
    end;
    undefine grant[p];
    grant[p].valid := false;
    enq_step[p] := E_DONE;
  end;
end;

ruleset p : port_t do
  rule "enqueue finishes the cell"
    enq_step[p] = E_DONE & !accepted[p] & !appends[p].valid
  ==>
  begin
    if offered[p].last then
      if inflight[p].chain.count > 0 then
        appends[p].valid   := true;
        appends[p].discard := inflight[p].discard | offered[p].drop;
        appends[p].dest    := inflight[p].dest;
        appends[p].bin     := inflight[p].bin;
        appends[p].chain   := inflight[p].chain;
      end;
      undefine inflight[p];
      inflight[p].active := false;
    end;
    enq_step[p] := E_IDLE;
    undefine offered[p];
    offered[p].valid := false;
    accepted[p] := true;
  end;
end;

ruleset p : port_t do
  rule "enqueue takes a re-link"
    relink[p]
  ==>
  begin
    relink[p] := false;
    for i : port_t do
      if inflight[i].active & inflight[i].dest = p & inflight[i].bin = draining[p] then
        inflight[i].bin := next_bin(draining[p]);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Buffer manager
-- ----------------------------------------------------------------------------

ruleset p : port_t; c : cell_t do
  rule "buffer manager allocates"
    alloc_req[p] & !grant[p].valid & free[c]
  ==>
  begin
    alloc_req[p] := false;
    free[c] := false;
    undefine link[c];
    grant[p].valid := true;
    grant[p].none  := false;
    grant[p].cell  := c;
  end;
end;

ruleset p : port_t do
  rule "buffer manager has no cell"
    alloc_req[p] & !grant[p].valid & forall c : cell_t do !free[c] end
  ==>
  begin
    alloc_req[p] := false;
    grant[p].valid := true;
    grant[p].none  := true;
  end;
end;

ruleset w : walker_t do
  rule "buffer manager takes a free"
    frees[w].valid
  ==>
  begin
    assert !free[frees[w].cell] "cell freed twice";
    free[frees[w].cell] := true;
    undefine content[frees[w].cell];
    undefine link[frees[w].cell];
    undefine frees[w];
    frees[w].valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Link RAM
-- ----------------------------------------------------------------------------

ruleset k : bank_t do
  rule "link RAM writes the oldest queued entry"
    wqueue[k].fill > 0
  ==>
  begin
    if !free[wqueue[k].slot[0].addr] then
      link[wqueue[k].slot[0].addr] := wqueue[k].slot[0].entry;
    end;
    for i := 0 to WRITE_DEPTH-2 do
      if i + 1 < wqueue[k].fill then
        wqueue[k].slot[i] := wqueue[k].slot[i+1];
      else
        undefine wqueue[k].slot[i];
      end;
    end;
    undefine wqueue[k].slot[WRITE_DEPTH-1];
    wqueue[k].fill := wqueue[k].fill - 1;
  end;
end;

-- A bin tail has no entry yet, so only a cell with a successor is looked up
ruleset w : walker_t do
  rule "link RAM answers a read"
    walk[w].state = W_HEAD
  ==>
  begin
    if !walk[w].tail then
      walk[w].next := link_view(walk[w].cell);
    end;
    walk[w].state := W_READ;
  end;
end;

-- ----------------------------------------------------------------------------
-- Queue manager
-- ----------------------------------------------------------------------------

function append_room(p : port_t) : boolean;
var
  d : port_t;
  b : bin_t;
begin
  if appends[p].discard then
    return discard.count = 0 | queue_room(discard.tail, 1);
  end;
  d := appends[p].dest;
  b := appends[p].bin;
  if b = draining[d] then
    b := next_bin(b);
  end;
  return bins[d][b].count = 0 | queue_room(bins[d][b].tail, 1);
end;

ruleset p : port_t do
  rule "queue manager takes an append"
    appends[p].valid & append_room(p)
  ==>
  var
    f : chain_t;
    d : port_t;
    b : bin_t;
  begin
    f := appends[p].chain;
    if appends[p].discard then
      if discard.count = 0 then
        discard.head := f.head;
      else
        push_write(discard.tail, f.head, true);
      end;
      discard.tail  := f.tail;
      discard.count := discard.count + f.count;
    else
      d := appends[p].dest;
      b := appends[p].bin;
      if b = draining[d] then
        b := next_bin(b);
      end;
      if bins[d][b].count = 0 then
        bins[d][b].head := f.head;
      else
        push_write(bins[d][b].tail, f.head, true);
      end;
      bins[d][b].tail  := f.tail;
      bins[d][b].count := bins[d][b].count + f.count;
      order_push(d, b, f.head);
    end;
    undefine appends[p];
    appends[p].valid := false;
  end;
end;

ruleset w : walker_t do
  rule "queue manager answers an issue"
    walk[w].state = W_ISSUE
  ==>
  begin
    assert !pending[w].valid "issue with a walk pending";
    if queue_count(w) = 0 then
      walk[w].state := W_IDLE;
    else
      pending[w].valid := true;
      walk[w].state := W_HEAD;
      if w = DISCARD_WALK then
        walk[w].cell := discard.head;
        pending[w].tail := discard.count = 1;
        discard.count := discard.count - 1;
      else
        walk[w].cell := bins[w][draining[w]].head;
        pending[w].tail := bins[w][draining[w]].count = 1;
        bins[w][draining[w]].count := bins[w][draining[w]].count - 1;
      end;
      walk[w].tail := pending[w].tail;
    end;
  end;
end;

-- The issued cell was the tail: an append since then set the head itself
ruleset w : walker_t do
  rule "queue manager takes a next head"
    walk[w].state = W_ENTRY
  ==>
  begin
    assert pending[w].valid "next head without a walk";
    if !pending[w].tail then
      if w = DISCARD_WALK then
        discard.head := walk[w].next.next;
      else
        bins[w][draining[w]].head := walk[w].next.next;
      end;
    end;
    undefine pending[w];
    pending[w].valid := false;
    walk[w].state := W_IDLE;
    undefine walk[w].cell;
    undefine walk[w].tail;
    undefine walk[w].next;
  end;
end;

ruleset p : port_t do
  rule "queue manager drains a splice register"
    splice[p].valid & queue_room(splice[p].tail, 1)
  ==>
  begin
    push_write(splice[p].tail, splice[p].head, true);
    undefine splice[p];
    splice[p].valid := false;
  end;
end;

-- Leftovers go ahead of the next bin through the splice register
ruleset p : port_t do
  rule "queue manager rotates"
    walk[p].state = W_ROTATE & !splice[p].valid & !relink[p]
  ==>
  var
    b    : bin_t;
    n    : bin_t;
    keep : order_t;
  begin
    assert !pending[p].valid "rotation with a walk pending";
    b := draining[p];
    n := next_bin(b);
    if bins[p][b].count > 0 then
      if bins[p][n].count > 0 then
        splice[p].valid := true;
        splice[p].tail  := bins[p][b].tail;
        splice[p].head  := bins[p][n].head;
        bins[p][n].head  := bins[p][b].head;
        bins[p][n].count := bins[p][n].count + bins[p][b].count;
      else
        bins[p][n] := bins[p][b];
      end;
      undefine bins[p][b];
      bins[p][b].count := 0;
    end;
    draining[p] := n;

    keep := order[p][n];
    order[p][n] := order[p][b];
    undefine order[p][b];
    order[p][b].fill := 0;
    for i := 0 to CELLS-1 do
      if i < keep.fill then
        order_push(p, n, keep.frame[i]);
      end;
    end;

    relink[p] := true;
    walk[p].state := W_IDLE;
    stop[p] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Dequeue
-- ----------------------------------------------------------------------------

ruleset p : port_t do
  rule "dequeue issues a port"
    walk[p].state = W_IDLE & !stop[p] & credits[p] > 0
  ==>
  begin
    walk[p].state := W_ISSUE;
  end;
end;

rule "discard walker issues"
  walk[DISCARD_WALK].state = W_IDLE & discard.count > 0 & !frees[DISCARD_WALK].valid
==>
begin
  walk[DISCARD_WALK].state := W_ISSUE;
end;

-- The cell goes to the partition, its free to the buffer manager and the
-- next head back to the queue manager.
ruleset w : walker_t do
  rule "dequeue sends the cell"
    walk[w].state = W_READ & !frees[w].valid
  ==>
  var
    c : cell_t;
    p : port_t;
  begin
    c := walk[w].cell;
    if w != DISCARD_WALK then
      p := w;
      assert order[p][draining[p]].fill > 0 "cell read from a bin with no frame";
      assert content[c].frame = order[p][draining[p]].frame[0] "cell of the wrong frame";
      assert content[c].index = progress[p] "cell out of order within its frame";
      if walk[w].tail then
        assert content[c].last "deq_last set inside a frame";
      else
        assert walk[w].next.last = content[c].last "deq_last differs from the frame";
      end;
      if content[c].last then
        order_pop(p, draining[p]);
        progress[p] := 0;
      else
        progress[p] := progress[p] + 1;
      end;
      credits[p]  := credits[p] - 1;
      assert tx_cells[p] < CREDITS "cell sent without a credit";
      tx_cells[p] := tx_cells[p] + 1;
    end;
    frees[w].valid := true;
    frees[w].cell  := c;
    walk[w].state  := W_ENTRY;
  end;
end;

ruleset p : port_t do
  rule "dequeue takes a credit"
    credit_in[p]
  ==>
  begin
    assert credits[p] < CREDITS "credit beyond the transmit buffer";
    credits[p] := credits[p] + 1;
    credit_in[p] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Timer
-- ----------------------------------------------------------------------------

ruleset p : port_t do
  rule "transmit boundary"
    !stop[p] & p = 0
  ==>
  begin
    stop[p] := true;
  end;
end;

ruleset p : port_t do
  rule "dequeue stops the port for its rotation"
    stop[p] & walk[p].state = W_IDLE
  ==>
  begin
    walk[p].state := W_ROTATE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

-- A walked cell stays in the head register until its next head arrives
function walk_head(w : walker_t; q : chain_t) : cell_t;
var
  entry : link_t;
begin
  if !pending[w].valid | pending[w].tail then
    return q.head;
  end;
  if walk[w].state = W_READ | walk[w].state = W_ENTRY then
    return walk[w].next.next;
  end;
  entry := link_view(q.head);
  return entry.next;
end;

function owners_ok() : boolean;
var
  seen  : array [cell_t] of 0..8;
  c     : cell_t;
  entry : link_t;
  q     : chain_t;
begin
  for i : cell_t do
    seen[i] := 0;
    if free[i] then
      seen[i] := 1;
    end;
  end;

  for w : walker_t do
    if frees[w].valid then
      seen[frees[w].cell] := seen[frees[w].cell] + 1;
    end;
    if walk[w].state = W_HEAD | walk[w].state = W_READ then
      seen[walk[w].cell] := seen[walk[w].cell] + 1;
    end;
  end;

  for p : port_t do
    if grant[p].valid & !grant[p].none then
      seen[grant[p].cell] := seen[grant[p].cell] + 1;
    end;
  end;

  -- chains: 0..5 bins, 6 discard, 7..8 in-flight, 9..10 appends in transit
  for j := 0 to 10 do
    undefine q;
    q.count := 0;
    if j < 6 then
      q := bins[j / BINS][j % BINS];
      if j % BINS = draining[j / BINS] & q.count > 0 then
        q.head := walk_head(j / BINS, q);
      end;
    elsif j = 6 then
      q := discard;
      if q.count > 0 then
        q.head := walk_head(DISCARD_WALK, q);
      end;
    elsif j < 9 then
      if inflight[j - 7].active then
        q := inflight[j - 7].chain;
      end;
    else
      if appends[j - 9].valid then
        q := appends[j - 9].chain;
      end;
    end;
    if q.count > 0 then
      c := q.head;
      for i := 1 to CELLS do
        if i <= q.count then
          seen[c] := seen[c] + 1;
          if i < q.count then
            entry := link_view(c);
            c := entry.next;
          end;
        end;
      end;
      if c != q.tail then
        return false;
      end;
    end;
  end;

  return forall i : cell_t do seen[i] = 1 end;
end;

invariant "ownership"
  owners_ok();
