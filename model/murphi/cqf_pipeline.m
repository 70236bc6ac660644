-- ============================================================================
-- cqf_pipeline.m : top linked-list pipeline, cycle by cycle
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
  QUEUE_DEPTH  : 2;
  FRAME_CELLS  : 2;
  CELL_CAP     : 2;
  DISCARD      : 6;
  DRAINING     : 0;

  -- rotation hazards, both held as the specification states
  HOLD_WALK    : true;
  HOLD_APPEND  : true;
  NO_PORT      : 2;
  PORT_INPUTS  : 20;

type
  port_t   : 0..PORTS-1;
  choice_t : 0..PORTS;
  input_t  : 0..PORTS*PORT_INPUTS;
  bin_t    : 0..BINS-1;
  bank_t   : 0..BANKS-1;
  cell_t   : 0..CELLS-1;
  queue_t  : 0..DISCARD;
  count_t  : 0..CELLS;
  index_t  : 0..FRAME_CELLS-1;
  length_t : 1..FRAME_CELLS;

  part_t : record
    index  : index_t;
    length : length_t;
  end;

  link_t : record
    next : cell_t;
    last : boolean;
  end;

  write_t : record
    addr  : cell_t;
    entry : link_t;
  end;

  wqueue_t : record
    fill : 0..QUEUE_DEPTH;
    slot : array [0..QUEUE_DEPTH-1] of write_t;
  end;

  chain_t : record
    head  : cell_t;
    tail  : cell_t;
    count : count_t;
  end;

  frame_t : record
    active  : boolean;
    discard : boolean;
    dest    : port_t;
    bin     : bin_t;
    chain   : chain_t;
  end;

  offer_t : record
    index  : index_t;
    length : length_t;
    dest   : port_t;
    bin    : bin_t;
    drop   : boolean;
  end;

  read_t : record
    valid : boolean;
    queue : queue_t;
    cell  : cell_t;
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
  -- queue manager
  bins      : array [queue_t] of chain_t;
  rotation  : array [port_t] of boolean;
  splice    : array [port_t] of splice_t;
  held      : array [port_t] of count_t;

  -- enqueue
  inflight  : array [port_t] of frame_t;
  part      : array [port_t] of part_t;

  -- link RAM, write queues, free lists
  link      : array [cell_t] of link_t;
  wqueue    : array [bank_t] of wqueue_t;
  free      : array [cell_t] of boolean;

  -- dequeue and discard walks in D1
  walk      : read_t;
  dwalk     : read_t;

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

function queue_of(p : port_t; b : bin_t) : queue_t;
begin
  return p * BINS + b;
end;

function next_bin(b : bin_t) : bin_t;
begin
  return (b + 1) % BINS;
end;

-- Link entry as the walk sees it: splice registers, then queued writes
-- newest first, then the RAM.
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
  for i := QUEUE_DEPTH-1 to 0 by -1 do
    if i < wqueue[k].fill then
      if wqueue[k].slot[i].addr = c then
        return wqueue[k].slot[i].entry;
      end;
    end;
  end;
  return link[c];
end;

function free_cells() : count_t;
var
  n : count_t;
begin
  n := 0;
  for c : cell_t do
    if free[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Head the D0 arbiter sees: the D1 result of the same bin is forwarded.
function issue_head(q : queue_t) : cell_t;
var
  entry : link_t;
begin
  if walk.valid & walk.queue = q & bins[q].count > 0 then
    entry := link_view(walk.cell);
    return entry.next;
  end;
  if dwalk.valid & dwalk.queue = q & bins[q].count > 0 then
    entry := link_view(dwalk.cell);
    return entry.next;
  end;
  return bins[q].head;
end;

function can_issue(x : choice_t; t : boolean) : boolean;
begin
  if x = NO_PORT then
    return true;
  end;
  return (!HOLD_WALK | (!rotation[x] & !t)) & bins[queue_of(x, DRAINING)].count > 0;
end;

function read_bank(x : choice_t; k : bank_t) : boolean;
begin
  if x = NO_PORT then
    return false;
  end;
  return bank_of(issue_head(queue_of(x, DRAINING))) = k;
end;

function rotating() : boolean;
begin
  return exists p : port_t do rotation[p] end;
end;


-- Inputs of one cycle: no cell, or a cell of port p, numbered within the
-- port as next cell (0), next cell with enq_drop (1), first cell of a
-- one-cell frame (2 to 7), the same with enq_drop (8 to 13), first cell of
-- a two-cell frame (14 to 19). Dest and bin are (k - 2) / 3 and (k - 2) % 3.
-- To stay within five minutes, input_ok leaves out enq_drop on a two-cell
-- frame, first cells tagged with the draining bin, and two-cell frames
-- from port 1.
function input_port(i : input_t) : choice_t;
begin
  if i = 0 then
    return NO_PORT;
  end;
  return (i - 1) / PORT_INPUTS;
end;

function decode(i : input_t) : offer_t;
var
  o : offer_t;
  k : 0..PORT_INPUTS-1;
  e : port_t;
begin
  undefine o;
  if i = 0 then
    return o;
  end;
  e := (i - 1) / PORT_INPUTS;
  k := (i - 1) % PORT_INPUTS;
  if k < 2 then
    o.index  := part[e].index + 1;
    o.length := part[e].length;
    o.drop   := k = 1;
  else
    o.index  := 0;
    o.length := (k >= 14) ? 2 : 1;
    o.drop   := k >= 8 & k < 14;
    o.dest   := ((k - 2) % 6) / 3;
    o.bin    := (k - 2) % 3;
  end;
  return o;
end;

function input_ok(i : input_t) : boolean;
var
  k : 0..PORT_INPUTS-1;
  e : port_t;
begin
  if i = 0 then
    return true;
  end;
  e := (i - 1) / PORT_INPUTS;
  k := (i - 1) % PORT_INPUTS;
  if inflight[e].active then
    return k = 0;
  end;
  return k >= 2 & (k - 2) % 3 != DRAINING & (e = 1 -> k < 14);
end;

function boundary_ok(t : boolean) : boolean;
begin
  return t -> forall p : port_t do !rotation[p] & !splice[p].valid end;
end;

-- Cell is stored only below the egress cap and outside the bank being read
function store_bank_ok(x : choice_t; k : bank_t) : boolean;
begin
  return (exists c : cell_t do free[c] & bank_of(c) = k end) & !read_bank(x, k);
end;

function will_store(e : port_t; o : offer_t; x : choice_t) : boolean;
var
  dest : port_t;
begin
  if o.index = o.length - 1 & o.drop then
    return false;
  end;
  if o.index = 0 then
    dest := o.dest;
  else
    if inflight[e].discard then
      return false;
    end;
    dest := inflight[e].dest;
  end;
  if held[dest] >= CELL_CAP then
    return false;
  end;
  return exists k : bank_t do store_bank_ok(x, k) end;
end;

-- Queue the cell appends to, or DISCARD
function target_queue(e : port_t; o : offer_t; stored : boolean) : queue_t;
var
  dest : port_t;
  bin  : bin_t;
begin
  if o.drop then
    return DISCARD;
  end;
  if o.index = 0 then
    if !stored then
      return DISCARD;
    end;
    dest := o.dest;
    bin  := o.bin;
  else
    if inflight[e].discard | !stored then
      return DISCARD;
    end;
    dest := inflight[e].dest;
    bin  := inflight[e].bin;
  end;
  if bin = DRAINING then
    bin := next_bin(bin);
  end;
  return queue_of(dest, bin);
end;

-- Free write-queue slots of bank k after this cycle's pop and splice pushes
function queue_room(k : bank_t) : 0..QUEUE_DEPTH;
var
  fill : 0..QUEUE_DEPTH;
begin
  fill := wqueue[k].fill;
  if fill > 0 then
    fill := fill - 1;
  end;
  for p : port_t do
    if splice[p].valid & bank_of(splice[p].tail) = k & fill < QUEUE_DEPTH then
      fill := fill + 1;
    end;
  end;
  return QUEUE_DEPTH - fill;
end;

-- Link writes of the offered cell, as a count per bank
function enqueue_fits(e : port_t; o : offer_t; x : choice_t) : boolean;
var
  stored : boolean;
  last   : boolean;
  need   : array [bank_t] of 0..2;
  q      : queue_t;
  head   : boolean;
begin
  for k : bank_t do
    need[k] := 0;
  end;
  stored := will_store(e, o, x);
  last   := o.index = o.length - 1;
  head   := inflight[e].active & inflight[e].chain.count > 0;

  if stored & o.index > 0 & head then
    need[bank_of(inflight[e].chain.tail)] := need[bank_of(inflight[e].chain.tail)] + 1;
  end;

  if last & (stored | head) then
    q := target_queue(e, o, stored);
    if bins[q].count > 0 then
      need[bank_of(bins[q].tail)] := need[bank_of(bins[q].tail)] + 1;
    end;
  end;

  return forall k : bank_t do need[k] <= queue_room(k) end;
end;

-- Lowest bank with a free cell that is not being read
function alloc_bank(x : choice_t) : bank_t;
begin
  for k : bank_t do
    if store_bank_ok(x, k) then
      return k;
    end;
  end;
  return 0;
end;

function can_accept(e : choice_t; o : offer_t; x : choice_t) : boolean;
begin
  if e = NO_PORT then
    return true;
  end;

  -- appends are held in a rotation cycle
  if HOLD_APPEND & o.index = o.length - 1 & rotating() then
    return false;
  end;
  if !enqueue_fits(e, o, x) then
    return false;
  end;

  return true;
end;

function discard_issue(x : choice_t) : boolean;
var
  k : bank_t;
begin
  if bins[DISCARD].count = 0 then
    return false;
  end;
  k := bank_of(issue_head(DISCARD));
  return !read_bank(x, k);
end;

-- ----------------------------------------------------------------------------
-- Actions
-- ----------------------------------------------------------------------------

procedure push_write(a : cell_t; n : cell_t; last : boolean);
var
  k : bank_t;
begin
  k := bank_of(a);
  assert wqueue[k].fill < QUEUE_DEPTH "link write queue overflow";
  wqueue[k].slot[wqueue[k].fill].addr := a;
  wqueue[k].slot[wqueue[k].fill].entry.next := n;
  wqueue[k].slot[wqueue[k].fill].entry.last := last;
  wqueue[k].fill := wqueue[k].fill + 1;
end;

procedure free_cell(c : cell_t);
var
  k : bank_t;
begin
  k := bank_of(c);
  assert !free[c] "cell freed twice";
  free[c] := true;
  undefine content[c];
  undefine link[c];
end;

function alloc_cell(k : bank_t) : cell_t;
begin
  for c : cell_t do
    if free[c] & bank_of(c) = k then
      free[c] := false;
      undefine link[c];
      return c;
    end;
  end;
  error "allocation from an empty bank";
end;

-- Append a stored frame to queue q. An empty queue takes the frame as its
-- head, so a D1 result for that queue in the same cycle must not be written.
procedure append(q : queue_t; f : chain_t; empty : boolean);
begin
  if empty then
    bins[q].head := f.head;
  else
    push_write(bins[q].tail, f.head, true);
  end;
  bins[q].tail  := f.tail;
  bins[q].count := bins[q].count + f.count;
end;

procedure order_push(p : port_t; b : bin_t; f : cell_t);
begin
  assert order[p][b].fill < CELLS "order list overflow";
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

-- Leftovers of the old draining bin go ahead of the next bin, which starts
-- draining. The rotation writes no link entry, the join is held in the
-- port's splice register.
procedure rotate(p : port_t);
var
  old  : queue_t;
  new  : queue_t;
  keep : order_t;
begin
  assert !splice[p].valid "rotation with the splice register still pending";
  old := queue_of(p, DRAINING);
  new := queue_of(p, DRAINING + 1);

  if bins[old].count > 0 then
    if bins[new].count > 0 then
      splice[p].valid := true;
      splice[p].tail  := bins[old].tail;
      splice[p].head  := bins[new].head;
      bins[new].head  := bins[old].head;
      bins[new].count := bins[new].count + bins[old].count;
    else
      bins[new] := bins[old];
    end;
  end;
  keep := order[p][DRAINING + 1];
  order[p][DRAINING + 1] := order[p][DRAINING];
  for i := 0 to CELLS-1 do
    if i < keep.fill then
      order_push(p, DRAINING + 1, keep.frame[i]);
    end;
  end;

  -- bins are kept by role, so the roles move down by one
  for r := 0 to BINS-2 do
    bins[queue_of(p, r)]  := bins[queue_of(p, r + 1)];
    order[p][r] := order[p][r + 1];
  end;
  undefine bins[queue_of(p, BINS-1)];
  bins[queue_of(p, BINS-1)].count := 0;
  undefine order[p][BINS-1];
  order[p][BINS-1].fill := 0;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine bins;
  undefine splice;
  undefine inflight;
  undefine part;
  undefine link;
  undefine wqueue;
  undefine walk;
  undefine dwalk;
  undefine content;
  undefine order;

  for q : queue_t do
    bins[q].count := 0;
  end;
  for p : port_t do
    rotation[p] := false;
    held[p]     := 0;
    progress[p] := 0;
    splice[p].valid   := false;
    inflight[p].active := false;
    for b : bin_t do
      order[p][b].fill := 0;
    end;
  end;
  for k : bank_t do
    wqueue[k].fill := 0;
  end;
  for c : cell_t do
    free[c] := true;
  end;
  walk.valid  := false;
  dwalk.valid := false;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- A boundary starts with its compare cycle, so the port rotates at the end
-- of the next cycle.
ruleset i : input_t; x : choice_t; t : boolean do
  rule "core cycle"
    input_ok(i) & boundary_ok(t) & can_issue(x, t)
    & can_accept(input_port(i), decode(i), x)
  ==>
  var
    e          : choice_t;
    a          : bank_t;
    o          : offer_t;
    head_q     : queue_t;
    c          : cell_t;
    reading    : boolean;
    dissue     : boolean;
    stored     : boolean;
    q          : queue_t;
    dest       : port_t;
    f          : chain_t;
    fresh      : boolean;
    relink     : array [port_t] of boolean;
    rotate_now : array [port_t] of boolean;
    new_walk   : read_t;
    new_dw     : read_t;
    enq_last   : boolean;
    start      : array [queue_t] of count_t;
    entry      : link_t;
  begin
    undefine new_walk;
    undefine new_dw;
    new_walk.valid := false;
    new_dw.valid   := false;

    -- decisions on start-of-cycle state
    for j : queue_t do
      start[j] := bins[j].count;
    end;
    reading := x != NO_PORT;
    if reading then
      head_q := queue_of(x, DRAINING);
    end;
    dissue := discard_issue(x);
    e := input_port(i);
    o := decode(i);
    a := alloc_bank(x);
    if e != NO_PORT then
      stored   := will_store(e, o, x);
      enq_last := o.index = o.length - 1;
    end;
    for p : port_t do
      rotate_now[p] := rotation[p];
      relink[p]     := inflight[p].active;
    end;

    -- D1 of the bin walk
    if walk.valid then
      c := walk.cell;
      if bins[walk.queue].count > 0 | !walk.tail then
        entry := link_view(c);
      end;
      if bins[walk.queue].count > 0 then
        bins[walk.queue].head := entry.next;
      end;
      if walk.tail then
        assert content[c].last "deq_last set inside a frame";
      else
        assert entry.last = content[c].last "deq_last differs from the frame";
      end;
      free_cell(c);
      walk.valid := false;
    end;

    -- D1 of the discard walk
    if dwalk.valid then
      c := dwalk.cell;
      if bins[DISCARD].count > 0 then
        entry := link_view(c);
        bins[DISCARD].head := entry.next;
      end;
      free_cell(c);
      dwalk.valid := false;
    end;

    -- D0 of the bin walk
    if reading then
      c := bins[head_q].head;
      new_walk.valid := true;
      new_walk.queue := head_q;
      new_walk.cell  := c;
      new_walk.tail  := bins[head_q].count = 1;
      bins[head_q].count := bins[head_q].count - 1;
      held[x] := held[x] - 1;

      assert order[x][DRAINING].fill > 0 "cell read from a bin with no frame";
      assert content[c].frame = order[x][DRAINING].frame[0] "cell of the wrong frame";
      assert content[c].index = progress[x] "cell out of order within its frame";
      if content[c].last then
        order_pop(x, DRAINING);
        progress[x] := 0;
      else
        progress[x] := progress[x] + 1;
      end;
    end;

    -- D0 of the discard walk in a spare link read slot
    if dissue then
      c := bins[DISCARD].head;
      new_dw.valid := true;
      new_dw.queue := DISCARD;
      new_dw.cell  := c;
      new_dw.tail  := bins[DISCARD].count = 1;
      bins[DISCARD].count := bins[DISCARD].count - 1;
    end;

    -- Link RAM write port
    for k : bank_t do
      if wqueue[k].fill > 0 then
        link[wqueue[k].slot[0].addr] := wqueue[k].slot[0].entry;
        for i := 0 to QUEUE_DEPTH-2 do
          if i + 1 < wqueue[k].fill then
            wqueue[k].slot[i] := wqueue[k].slot[i+1];
          else
            undefine wqueue[k].slot[i];
          end;
        end;
        undefine wqueue[k].slot[QUEUE_DEPTH-1];
        wqueue[k].fill := wqueue[k].fill - 1;
      end;
    end;

    -- Splice registers drain ahead of enqueue writes
    for p : port_t do
      if splice[p].valid then
        if wqueue[bank_of(splice[p].tail)].fill < QUEUE_DEPTH then
          push_write(splice[p].tail, splice[p].head, true);
          splice[p].valid := false;
          undefine splice[p].tail;
          undefine splice[p].head;
        end;
      end;
    end;

    -- Enqueue
    if e != NO_PORT then
      fresh := o.index = 0;
      if fresh then
        inflight[e].active  := true;
        inflight[e].discard := false;
        inflight[e].dest    := o.dest;
        inflight[e].bin     := o.bin;
        inflight[e].chain.count := 0;
        undefine inflight[e].chain.head;
        undefine inflight[e].chain.tail;
      end;
      dest := inflight[e].dest;

      if stored then
        c := alloc_cell(a);
        if inflight[e].chain.count = 0 then
          inflight[e].chain.head := c;
        else
          push_write(inflight[e].chain.tail, c, false);
        end;
        inflight[e].chain.tail  := c;
        inflight[e].chain.count := inflight[e].chain.count + 1;
        held[dest] := held[dest] + 1;
        content[c].frame := inflight[e].chain.head;
        content[c].index := o.index;
        content[c].last  := enq_last;
      else
        if !(enq_last & o.drop) then
          inflight[e].discard := true;
        end;
      end;

      if enq_last then
        f := inflight[e].chain;
        if f.count > 0 then
          if inflight[e].discard | o.drop then
            append(DISCARD, f, start[DISCARD] = 0);
            held[dest] := held[dest] - f.count;
          else
            q := queue_of(dest, inflight[e].bin);
            if inflight[e].bin = DRAINING then
              q := queue_of(dest, next_bin(inflight[e].bin));
            end;
            append(q, f, start[q] = 0);
            order_push(dest, q - dest * BINS, f.head);
          end;
        end;
        undefine inflight[e];
        inflight[e].active := false;
        undefine part[e];
      else
        part[e].index  := o.index;
        part[e].length := o.length;
      end;
    end;

    -- Rotation at the end of the rotation cycle
    for p : port_t do
      if rotate_now[p] then
        rotate(p);
        for i : port_t do
          if inflight[i].active & inflight[i].dest = p then
            inflight[i].bin := (inflight[i].bin + BINS - 1) % BINS;
            if relink[i] & inflight[i].bin = DRAINING then
              inflight[i].bin := DRAINING + 1;
            end;
          end;
        end;
      end;
    end;

    -- Idle fields of empty queues
    for j : queue_t do
      if bins[j].count = 0 then
        undefine bins[j].head;
        undefine bins[j].tail;
      end;
    end;

    -- Schedule
    for p : port_t do
      rotation[p] := t;
    end;

    walk  := new_walk;
    dwalk := new_dw;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

-- Every cell is in exactly one of: a free list, an in-flight frame, a bin,
-- the discard chain, a read in D1.
function owners_ok() : boolean;
var
  seen  : array [cell_t] of 0..8;
  c     : cell_t;
  entry : link_t;
begin
  for i : cell_t do
    seen[i] := 0;
  end;

  for i : cell_t do
    if free[i] then
      seen[i] := seen[i] + 1;
    end;
  end;

  for q : queue_t do
    if bins[q].count > 0 then
      c := issue_head(q);
      for i := 1 to CELLS do
        if i <= bins[q].count then
          seen[c] := seen[c] + 1;
          if i < bins[q].count then
            entry := link_view(c);
            c := entry.next;
          end;
        end;
      end;
      if c != bins[q].tail then
        return false;
      end;
    end;
  end;

  for p : port_t do
    if inflight[p].active & inflight[p].chain.count > 0 then
      c := inflight[p].chain.head;
      for i := 1 to CELLS do
        if i <= inflight[p].chain.count then
          seen[c] := seen[c] + 1;
          if i < inflight[p].chain.count then
            entry := link_view(c);
            c := entry.next;
          end;
        end;
      end;
      if c != inflight[p].chain.tail then
        return false;
      end;
    end;
  end;

  if walk.valid then
    seen[walk.cell] := seen[walk.cell] + 1;
  end;
  if dwalk.valid then
    seen[dwalk.cell] := seen[dwalk.cell] + 1;
  end;

  return forall i : cell_t do seen[i] = 1 end;
end;

invariant "ownership"
  owners_ok();

-- ----------------------------------------------------------------------------
-- Accounting
-- ----------------------------------------------------------------------------

function held_ok(p : port_t) : boolean;
var
  n : count_t;
begin
  n := 0;
  for b : bin_t do
    n := n + bins[queue_of(p, b)].count;
  end;
  for i : port_t do
    if inflight[i].active & inflight[i].dest = p then
      n := n + inflight[i].chain.count;
    end;
  end;
  return n = held[p];
end;

invariant "cells held per egress port"
  forall p : port_t do held_ok(p) end;

invariant "held within the cap"
  forall p : port_t do held[p] <= CELL_CAP end;
