-- Release loop and buffer manager at end B, one rule per core cycle

const
  LINKS      : 2;
  FLOWS      : 2;
  PACKETS    : 4;                               -- packets stamped in one run
  WIRE       : 2;                               -- stamped packets waiting at a far transmitter
  DEEP_LINKS : LINKS;                           -- links from 0 whose far end holds WIRE, the others one
  RESERVE    : 2;                               -- blocks reserved to each link, one maximum packet
  SHARED     : 1;
  BLOCKS     : LINKS * RESERVE + SHARED;
  MAX_BLOCKS : 2;
  LONG_LINES : 3;                               -- lines of a flow 0 packet, two blocks at 3
  QUEUE      : 2;                               -- descriptors a link may hold, in progress included
  HEADS      : 2;                               -- head slots in flops per link
  SEQS       : 8;
  HALF       : SEQS / 2;
  GAP        : 6;                               -- gap timeout in cycles
  HALF_GAP   : (GAP + 1) / 2;                   -- count of the mid-window mark
  FORCE_GAP  : 3;                               -- least cycles from one forced release to the next
  RETRY_WAIT : 1;                               -- cycles from packet-retry to the packet's next start
  FAULTS     : 1;                               -- lost packets and link pauses, together
  PAUSES     : true;                            -- false: the only fault is a lost packet
  STALLS     : true;                            -- false: fabric_out_ready stays high
  CHECK_LIVENESS : true;                        -- false: safety only, the liveness property holds trivially
  WAIT_LIMIT : 0;                               -- cycles a head may wait between forces, 0: not checked
  READ_CYCLES: 2;                               -- cycles of a table reading for a head that is not safe
  WORST_BOUND: false;                           -- true: a head whose flow has a descriptor in the table is never safe

  -- Rules as first written, kept to reproduce their counterexamples
  GAP_CHECKS_EARLIER : true;
  SET_ASIDE          : true;                    -- false: admission counts only blocks already taken
  GAP_HOLDS          : true;                    -- false: the gap timer also runs while fabric_out stalls
  LEADS_FIRST        : true;                    -- false: heads of refusing links first (release 1.4)
  LATER_DROPS_TAG    : true;                    -- false: only the refused packet drops its tag
  LEAD_REQUIRED      : true;                    -- false: a force may lead no refusing link
  AGE_WITHOUT_FORCE  : true;                    -- false: tags age only at a clear with no candidate
  OLD_HEADS          : true;                    -- false: one window for every head (release 1.4)
  AGE_WHILE_RELEASING: true;                    -- false: a normal release clears the window (release 1.4)
  TABLE_BLOCKS       : true;                    -- false: the table keeps no head from being a candidate (release 1.4)
  READ_AT_EXPIRY     : false;                   -- true: the table is read only while the timer is expired

  -- Stated limits of the gap rule
  SPLIT_ALLOWED      : true;                    -- false: check forces with two refusing links unled
  SKEW_IN_WINDOW     : true;                    -- false: force while a skipped packet is on its way

type
  link_t   : 0..LINKS-1;
  flow_t   : 0..FLOWS-1;
  packet_t : 0..PACKETS-1;
  block_t  : 0..BLOCKS-1;
  seq_t    : 0..SEQS-1;
  lines_t  : 0..4;

  descriptor : record
    packet : packet_t;
    flow   : flow_t;
    seq    : seq_t;
    first  : block_t;
    lines  : lines_t;
    order  : 0..QUEUE;                          -- arrival order within its link, modulo QUEUE + 1
  end;

  assembler : record
    active  : boolean;
    packet  : packet_t;
    line    : lines_t;                          -- lines written so far
    first   : block_t;
    current : block_t;
    wait    : 0..RETRY_WAIT;                    -- retry-stopped until it reaches 0
    paused  : boolean;
  end;

  packet_info : record
    stamped  : boolean;
    flow     : flow_t;
    seq      : seq_t;
    lines    : lines_t;
    released : boolean;
    lost     : boolean;
    skipped  : boolean;
    delayed  : boolean;                         -- waited at a paused link
  end;

  refused_tag : record
    valid  : boolean;
    fresh  : boolean;                           -- refused again since the last ageing clear
    packet : packet_t;
  end;

var
  wire      : array [link_t] of record slot : array [0..WIRE-1] of packet_t; count : 0..WIRE; end;
  rx        : array [link_t] of assembler;
  heads     : array [link_t] of record slot : array [0..HEADS-1] of descriptor; count : 0..HEADS; end;
  table     : array [link_t] of record slot : array [0..QUEUE-1] of descriptor; count : 0..QUEUE; end;
  refill    : array [link_t] of record entry : descriptor; timer : 0..2; end;
  arrived   : array [link_t] of 0..QUEUE;
  departed  : array [link_t] of 0..QUEUE;
  expected  : array [flow_t] of seq_t;
  pointer   : link_t;                           -- round-robin start
  gap_count : 0..GAP;                           -- expired at GAP, or restarts there with OLD_HEADS
  expired   : boolean;
  marked    : array [link_t] of array [0..2] of 0..QUEUE;  -- queued at the last three marks, newest first
  force_wait: 0..FORCE_GAP-1;
  refusing  : array [link_t] of boolean;
  tag       : array [link_t] of refused_tag;
  egress    : record
                busy    : boolean;
                packet  : packet_t;
                block   : block_t;
                line    : lines_t;              -- lines sent so far
                lines   : lines_t;
                link_in : 0..2;                 -- cycles until next[block] is captured
                queued  : boolean;              -- a released descriptor waits for the reader
                next    : descriptor;
              end;
  free_fifo : array [0..BLOCKS-1] of block_t;
  free_count: 0..BLOCKS;
  next_block: array [block_t] of block_t;
  owner     : array [block_t] of packet_t;
  packets   : array [packet_t] of packet_info;
  tx_seq    : array [flow_t] of seq_t;
  stamped_count : 0..PACKETS;
  faults    : 0..FAULTS;
  waited    : 0..WAIT_LIMIT;                    -- cycles since no head waited or the last force
  starved   : boolean;                          -- an old candidate was kept back over a mark
  bound     : array [flow_t] of seq_t;          -- lower bound of the flow's sequences in the table
  in_table  : array [flow_t] of 0..LINKS * QUEUE; -- descriptors of the flow in the table or on their way out
  read_packet : array [link_t] of packet_t;     -- head that the table reading is for
  read_left : array [link_t] of 0..READ_CYCLES; -- cycles until the reading for the head is done

-- FREE LIST

procedure pop_block(p : packet_t; var b : block_t);
begin
  assert free_count > 0 "allocation from an empty free list";
  b := free_fifo[0];
  for i : 0..BLOCKS-2 do
    if i + 1 < free_count then free_fifo[i] := free_fifo[i+1]; end;
  end;
  undefine free_fifo[free_count-1];
  free_count := free_count - 1;
  assert isundefined(owner[b]) "free list hands out an owned block";
  owner[b] := p;
end;

procedure push_block(b : block_t; p : packet_t);
begin
  assert owner[b] = p "block returned by a packet that does not own it";
  undefine owner[b];
  undefine next_block[b];
  for i : 0..BLOCKS-1 do
    if i < free_count then assert free_fifo[i] != b "block on the free list twice"; end;
  end;
  free_fifo[free_count] := b;
  free_count := free_count + 1;
end;

procedure free_chain(first : block_t; lines : lines_t; p : packet_t);
var second : block_t;
begin
  if lines > 2 then
    second := next_block[first];
    push_block(first, p);
    push_block(second, p);
  else
    push_block(first, p);
  end;
end;

-- QUEUES

function descriptors_of(l : link_t) : 0..QUEUE + 1;
var n : 0..QUEUE + 1;
begin
  n := heads[l].count + table[l].count;
  if refill[l].timer > 0 then n := n + 1; end;
  if rx[l].active then n := n + 1; end;
  return n;
end;

function blocks_held(l : link_t) : 0..BLOCKS;
var n : 0..BLOCKS;
begin
  n := 0;
  for b : block_t do
    if !isundefined(owner[b]) then
      if (rx[l].active & rx[l].packet = owner[b])
         | (exists i : 0..HEADS-1 do i < heads[l].count & heads[l].slot[i].packet = owner[b] end)
         | (exists i : 0..QUEUE-1 do i < table[l].count & table[l].slot[i].packet = owner[b] end)
         | (refill[l].timer > 0 & refill[l].entry.packet = owner[b]) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Blocks a packet in progress may still take
function set_aside(l : link_t) : 0..MAX_BLOCKS;
begin
  if !SET_ASIDE | !rx[l].active then return 0; end;
  if rx[l].line > 2 then return 0; end;
  return MAX_BLOCKS - 1;
end;

function admit(l : link_t) : boolean;
var owed : 0..BLOCKS * 2; aside : 0..BLOCKS * 2;
begin
  owed := 0;
  aside := 0;
  for k : link_t do
    aside := aside + set_aside(k);
    if k != l & blocks_held(k) + set_aside(k) < RESERVE then
      owed := owed + RESERVE - blocks_held(k) - set_aside(k);
    end;
  end;
  return free_count >= aside + owed + MAX_BLOCKS & descriptors_of(l) < QUEUE;
end;

procedure pop_head(l : link_t);
begin
  assert heads[l].slot[0].order = departed[l] "descriptors leave their link out of order";
  departed[l] := (departed[l] + 1) % (QUEUE + 1);
  for i : 0..HEADS-1 do
    if i + 1 < heads[l].count then heads[l].slot[i] := heads[l].slot[i+1]; end;
  end;
  undefine heads[l].slot[heads[l].count - 1];
  heads[l].count := heads[l].count - 1;
  for m : 0..2 do
    if marked[l][m] > 0 then marked[l][m] := marked[l][m] - 1; end;
  end;

  -- Both counts restart at 0 on an empty queue, which keeps their history out of the state.
  if heads[l].count = 0 & table[l].count = 0 & refill[l].timer = 0 then
    arrived[l] := 0;
    departed[l] := 0;
  end;
end;

-- Descriptors of a link that have left the assembler
function queued_on(l : link_t) : 0..QUEUE;
var n : 0..QUEUE;
begin
  n := heads[l].count + table[l].count;
  if refill[l].timer > 0 then n := n + 1; end;
  return n;
end;

-- Queued at a mark or clear that two marks have followed since
function old_head(l : link_t) : boolean;
begin
  return !OLD_HEADS | marked[l][2] > 0;
end;

function timer_expired() : boolean;
begin
  if OLD_HEADS then return expired; end;
  return gap_count = GAP;
end;

function distance(s : seq_t; f : flow_t) : seq_t;
begin
  return (s + SEQS - expected[f]) % SEQS;
end;

function head_distance(l : link_t) : seq_t;
begin
  return distance(heads[l].slot[0].seq, heads[l].slot[0].flow);
end;

-- Sequence s comes before t in their flow, late or not
function earlier(s : seq_t; t : seq_t) : boolean;
begin
  return (t + SEQS - s) % SEQS != 0 & (t + SEQS - s) % SEQS < HALF;
end;

function earlier_in_flops(k : link_t; f : flow_t; s : seq_t) : boolean;
begin
  for i : 0..HEADS-1 do
    if i < heads[k].count & heads[k].slot[i].flow = f & earlier(heads[k].slot[i].seq, s) then
      return true;
    end;
  end;
  return false;
end;

function earlier_in_tag(k : link_t; f : flow_t; s : seq_t) : boolean;
begin
  return tag[k].valid & packets[tag[k].packet].flow = f & earlier(packets[tag[k].packet].seq, s);
end;

-- Beyond the head flops or on its way into them, and not late
function earlier_in_table(k : link_t; f : flow_t; s : seq_t) : boolean;
begin
  for i : 0..QUEUE-1 do
    if i < table[k].count & table[k].slot[i].flow = f & earlier(table[k].slot[i].seq, s)
       & distance(table[k].slot[i].seq, f) < HALF then
      return true;
    end;
  end;
  return refill[k].timer > 0 & refill[k].entry.flow = f & earlier(refill[k].entry.seq, s)
    & distance(refill[k].entry.seq, f) < HALF;
end;

-- A descriptor of the flow in the table or on its way out of it, late or not
function flow_held(f : flow_t) : boolean;
begin
  return in_table[f] > 0;
end;

-- By the flow's count and bound alone, as the design sees it
function safe_bound(l : link_t) : boolean;
var f : flow_t;
begin
  f := heads[l].slot[0].flow;
  if !flow_held(f) then return true; end;
  if WORST_BOUND then return false; end;
  return (bound[f] + SEQS - heads[l].slot[0].seq) % SEQS < HALF;
end;

-- Safe by the bound, or the table has been read for the head
function known(l : link_t) : boolean;
begin
  return safe_bound(l) | read_left[l] = 0;
end;

-- The design learns the table's part for a head that is not safe by a reading of READ_CYCLES
-- cycles while the head stays, whose result the model takes as exact.
function candidate(l : link_t) : boolean;
var f : flow_t; s : seq_t;
begin
  if heads[l].count = 0 then return false; end;
  f := heads[l].slot[0].flow;
  s := heads[l].slot[0].seq;
  for k : link_t do
    if GAP_CHECKS_EARLIER & earlier_in_flops(k, f, s) then return false; end;
    if k != l & earlier_in_tag(k, f, s) then return false; end;
    if TABLE_BLOCKS & k != l & earlier_in_table(k, f, s) then return false; end;
  end;
  if TABLE_BLOCKS & !known(l) then return false; end;
  return true;
end;

-- No earlier descriptor of the flow in the table or on its way out of it
function safe(l : link_t) : boolean;
var f : flow_t; s : seq_t;
begin
  f := heads[l].slot[0].flow;
  s := heads[l].slot[0].seq;
  for k : link_t do
    for i : 0..QUEUE-1 do
      if i < table[k].count & table[k].slot[i].flow = f & earlier(table[k].slot[i].seq, s) then
        return false;
      end;
    end;
    if refill[k].timer > 0 & refill[k].entry.flow = f & earlier(refill[k].entry.seq, s) then
      return false;
    end;
  end;
  return true;
end;

function queued(p : packet_t) : boolean;
begin
  for l : link_t do
    for i : 0..HEADS-1 do
      if i < heads[l].count & heads[l].slot[i].packet = p then return true; end;
    end;
    for i : 0..QUEUE-1 do
      if i < table[l].count & table[l].slot[i].packet = p then return true; end;
    end;
    if refill[l].timer > 0 & refill[l].entry.packet = p then return true; end;
  end;
  return false;
end;

-- The far end holds the link's packets behind one that the link refuses for room
function held(l : link_t) : boolean;
begin
  return tag[l].valid & !rx[l].active & wire[l].count > 0 & tag[l].packet = wire[l].slot[0];
end;

function at_far_end(p : packet_t; l : link_t) : boolean;
begin
  return exists i : 0..WIRE-1 do i < wire[l].count & wire[l].slot[i] = p end;
end;

-- In an assembler, or at a far end that is neither paused nor held by a refusal
function on_its_way(p : packet_t) : boolean;
begin
  if packets[p].lost | packets[p].delayed then return false; end;
  return exists l : link_t do
    (rx[l].active & rx[l].packet = p) | (at_far_end(p, l) & !held(l))
  end;
end;

procedure release(l : link_t);
var d : descriptor;
begin
  d := heads[l].slot[0];
  assert !packets[d.packet].released "packet released twice";
  for q : packet_t do
    if packets[q].stamped & packets[q].flow = d.flow & packets[q].seq > d.seq then
      assert !packets[q].released "flow released out of order";
    end;
  end;
  packets[d.packet].released := true;
  expected[d.flow] := (d.seq + 1) % SEQS;
  if !isundefined(bound[d.flow]) then
    if earlier(bound[d.flow], expected[d.flow]) then bound[d.flow] := expected[d.flow]; end;
  end;
  egress.queued := true;
  egress.next := d;
  pop_head(l);
end;

-- INITIAL STATE

startstate "core reset"
  for l : link_t do
    undefine wire[l].slot;
    wire[l].count := 0;
    rx[l].active := false;
    undefine rx[l].packet;
    undefine rx[l].line;
    undefine rx[l].first;
    undefine rx[l].current;
    rx[l].wait := 0;
    rx[l].paused := false;
    undefine heads[l].slot;
    heads[l].count := 0;
    undefine table[l].slot;
    table[l].count := 0;
    undefine refill[l].entry;
    refill[l].timer := 0;
    arrived[l] := 0;
    departed[l] := 0;
    refusing[l] := false;
    tag[l].valid := false;
    tag[l].fresh := false;
    undefine tag[l].packet;
  end;
  for f : flow_t do
    expected[f] := 0;
    tx_seq[f] := 0;
  end;
  pointer := 0;
  gap_count := 0;
  expired := false;
  for l : link_t do
    for m : 0..2 do marked[l][m] := 0; end;
  end;
  force_wait := 0;
  egress.busy := false;
  undefine egress.packet;
  undefine egress.block;
  undefine egress.line;
  undefine egress.lines;
  egress.link_in := 0;
  egress.queued := false;
  undefine egress.next;
  for i : 0..BLOCKS-1 do free_fifo[i] := i; end;
  free_count := BLOCKS;
  undefine next_block;
  undefine owner;
  for p : packet_t do
    packets[p].stamped := false;
    undefine packets[p].flow;
    undefine packets[p].seq;
    undefine packets[p].lines;
    packets[p].released := false;
    packets[p].lost := false;
    packets[p].skipped := false;
    packets[p].delayed := false;
  end;
  stamped_count := 0;
  faults := 0;
  waited := 0;
  starved := false;
  undefine bound;
  for f : flow_t do in_table[f] := 0; end;
  undefine read_packet;
  for l : link_t do read_left[l] := READ_CYCLES; end;
end;

-- FAR END

procedure shift_wire(l : link_t);
begin
  for i : 0..WIRE-1 do
    if i + 1 < wire[l].count then wire[l].slot[i] := wire[l].slot[i+1]; end;
  end;
  undefine wire[l].slot[wire[l].count - 1];
  wire[l].count := wire[l].count - 1;
end;

-- Flow 0 sends packets of LONG_LINES lines and flow 1 two-line packets.
ruleset f : flow_t; l : link_t do
  rule "far end stamps a packet for a link"
    stamped_count < PACKETS & (wire[l].count = 0 | (l < DEEP_LINKS & wire[l].count < WIRE))
  ==>
  var p : packet_t;
  begin
    p := stamped_count;
    packets[p].stamped := true;
    packets[p].flow := f;
    packets[p].seq := tx_seq[f];
    if f = 0 then
      packets[p].lines := LONG_LINES;
    else
      packets[p].lines := 2;
    end;
    packets[p].delayed := rx[l].paused;
    tx_seq[f] := (tx_seq[f] + 1) % SEQS;
    wire[l].slot[wire[l].count] := p;
    wire[l].count := wire[l].count + 1;
    stamped_count := stamped_count + 1;
  end;
end;

ruleset l : link_t do
  rule "a packet waiting at the far end is lost"
    faults < FAULTS & wire[l].count > 0 & !rx[l].active
  ==>
  begin
    packets[wire[l].slot[0]].lost := true;
    shift_wire(l);
    faults := faults + 1;
  end;

  rule "link pauses"
    PAUSES & faults < FAULTS & !rx[l].paused
  ==>
  begin
    rx[l].paused := true;
    for i : 0..WIRE-1 do
      if i < wire[l].count then packets[wire[l].slot[i]].delayed := true; end;
    end;
    if rx[l].active then packets[rx[l].packet].delayed := true; end;
    faults := faults + 1;
  end;

  rule "link resumes"
    rx[l].paused
  ==>
  begin
    rx[l].paused := false;
  end;
end;

-- CORE CYCLE

ruleset ready : boolean do
  rule "clock edge"
    STALLS | ready
  ==>
  var
    eligible  : array [link_t] of boolean;
    any_head  : boolean;
    any_ready : boolean;
    picked    : boolean;
    pick      : link_t;
    forced    : boolean;
    force_link: link_t;
    chosen    : boolean;
    hold      : boolean;
    forceable : boolean;
    aging     : boolean;
    head_waits: boolean;
    best      : seq_t;
    ended     : boolean;
    b         : block_t;
    d         : descriptor;
    read_used : boolean;
    stalled   : boolean;
    window_clear : boolean;
    qualified : array [link_t] of boolean;
    any_candidate : boolean;
    waiting   : boolean;
    before    : array [link_t] of array [link_t] of boolean;
    leading   : array [link_t] of 0..LINKS;
    refusers  : 0..LINKS;
    group     : 0..5;
    best_group: 0..5;
    split     : boolean;
    hold_back : boolean;
    young     : boolean;
    mark      : boolean;
    leader    : boolean;
    unled     : boolean;
    all_known : boolean;
    reading   : boolean;
    late_seq  : seq_t;
  begin
    stalled := egress.busy & !ready;

    -- The bound never shows a head safe that a table descriptor comes before.
    if QUEUE > HEADS then
      for l : link_t do
        if heads[l].count > 0 then
          for k : link_t do
            if k != l & in_table[heads[l].slot[0].flow] > 0 then
              if safe_bound(l) then
                assert !earlier_in_table(k, heads[l].slot[0].flow, heads[l].slot[0].seq)
                  "bound shows a head safe with an earlier descriptor in the table";
              end;
            end;
          end;
        end;
      end;
    end;

    -- EGRESS READER, one line a cycle
    if egress.busy & ready then
      if egress.line % 2 = 0 & egress.line > 0 then
        assert egress.link_in = 0 "next block link not captured in time";
        b := next_block[egress.block];
        push_block(egress.block, egress.packet);
        egress.block := b;
        egress.link_in := 2;
      end;
      assert owner[egress.block] = egress.packet "egress reads a block its packet does not own";
      egress.line := egress.line + 1;
      if egress.line = egress.lines then
        push_block(egress.block, egress.packet);
        egress.busy := false;
        undefine egress.packet;
        undefine egress.block;
        undefine egress.line;
        undefine egress.lines;
        egress.link_in := 0;
      end;
    end;
    if egress.busy & egress.link_in > 0 then
      egress.link_in := egress.link_in - 1;
    end;
    if !egress.busy & egress.queued then
      egress.busy := true;
      egress.packet := egress.next.packet;
      egress.block := egress.next.first;
      egress.line := 0;
      egress.lines := egress.next.lines;
      egress.link_in := 2;
      egress.queued := false;
      undefine egress.next;
    end;

    -- LATE DROP AND ELIGIBLE HEADS
    any_head := false;
    any_ready := false;
    for l : link_t do
      eligible[l] := false;
      if heads[l].count > 0 then
        if head_distance(l) >= HALF then
          d := heads[l].slot[0];
          assert packets[d.packet].skipped "good packet dropped as late";
          free_chain(d.first, d.lines, d.packet);
          pop_head(l);
        end;
      end;
      if heads[l].count > 0 then
        any_head := true;
        eligible[l] := head_distance(l) = 0;
        any_ready := any_ready | eligible[l];
      end;
    end;
    head_waits := exists l : link_t do heads[l].count > 0 & !eligible[l] end;
    if AGE_WHILE_RELEASING then
      aging := head_waits;
    else
      aging := any_head & !any_ready;
    end;
    reading := head_waits & (!READ_AT_EXPIRY | timer_expired());

    -- GAP TIMER EXPIRED
    window_clear := false;
    forced := false;
    hold := false;
    forceable := false;
    mark := false;
    if aging & timer_expired() then
      any_candidate := false;
      waiting := false;
      refusers := 0;
      for l : link_t do
        qualified[l] := !eligible[l] & candidate(l);
        any_candidate := any_candidate | qualified[l];
        if refusing[l] then
          if heads[l].count = 0 then
            waiting := true;
          else
            refusers := refusers + 1;
          end;
        end;
      end;

      -- Head a is known to be stamped before head c when a descriptor or refused tag on
      -- link a keeps c from being a candidate, or through a chain of such links.
      for a : link_t do
        for c : link_t do
          before[a][c] := a != c & heads[a].count > 0 & heads[c].count > 0
            & (earlier_in_flops(a, heads[c].slot[0].flow, heads[c].slot[0].seq)
               | earlier_in_tag(a, heads[c].slot[0].flow, heads[c].slot[0].seq)
               | (TABLE_BLOCKS & earlier_in_table(a, heads[c].slot[0].flow, heads[c].slot[0].seq)));
        end;
      end;
      for step : 1..LINKS-1 do
        for a : link_t do
          for c : link_t do
            for m : link_t do
              before[a][c] := before[a][c] | (before[a][m] & before[m][c]);
            end;
          end;
        end;
      end;

      -- A candidate leads a refusing link with a head when it is that head or comes before it.
      for l : link_t do
        leading[l] := 0;
        for r : link_t do
          if refusing[r] & heads[r].count > 0 & (r = l | before[l][r]) then
            leading[l] := leading[l] + 1;
          end;
        end;
      end;
      -- A refusing link that no candidate leads counts as no candidate.
      leader := false;
      for l : link_t do
        leader := leader | (qualified[l] & leading[l] > 0);
      end;
      unled := LEAD_REQUIRED & refusers > 0 & !leader;

      -- No candidate ends an expiry only once every head is safe or has been read for.
      all_known := forall l : link_t do heads[l].count = 0 | known(l) end;
      if ((!any_candidate | unled) & all_known) | waiting then
        window_clear := true;
        if AGE_WITHOUT_FORCE | !any_candidate | unled then
          for l : link_t do
            tag[l].valid := tag[l].valid & tag[l].fresh;
            tag[l].fresh := false;
            if !tag[l].valid then undefine tag[l].packet; end;
          end;
        end;

      elsif any_candidate & !unled then
        -- Leads every refusing link, then one, then none, and safe first within each
        chosen := false;
        best_group := 5;
        best := SEQS - 1;
        for l : link_t do
          if qualified[l] then
            if LEADS_FIRST & refusers > 0 & leading[l] = refusers then
              group := 0;
            elsif LEADS_FIRST & leading[l] > 0 then
              group := 2;
            elsif !LEADS_FIRST & refusing[l] then
              group := 0;
            else
              group := 4;
            end;
            if !safe_bound(l) then group := group + 1; end;
            if !chosen | group < best_group | (group = best_group & head_distance(l) < best) then
              chosen := true;
              best_group := group;
              best := head_distance(l);
              force_link := l;
            end;
          end;
        end;
        split := refusers >= 2 & leading[force_link] < refusers;

        -- The first candidate waits until it is old, without a clear.
        young := !old_head(force_link);

        -- Every packet on its way arrives within the window, so the force waits for it.
        hold_back := false;
        if SKEW_IN_WINDOW then
          for l : link_t do
            if qualified[l] then
              for p : packet_t do
                if packets[p].stamped & packets[p].flow = heads[l].slot[0].flow
                   & distance(packets[p].seq, packets[p].flow) < head_distance(l) & on_its_way(p) then
                  hold_back := true;
                end;
              end;
            end;
          end;
        end;

        -- A force needs a cycle with no eligible head. An old candidate that eligible heads kept
        -- back over a mark stops normal releases until it is forced. Without the table check only
        -- a safe one does, since an unsafe one may wait for a packet queued behind those heads.
        -- The wait for a packet on its way stands for a window that has not yet run out, so
        -- releases go on during it.
        forceable := !hold_back & !young & (TABLE_BLOCKS | safe(force_link)) & known(force_link);
        hold := AGE_WHILE_RELEASING & starved & forceable;
        if !hold_back & !young & !egress.queued & force_wait = 0 & (!any_ready | hold) then
          assert faults > 0 "gap release with nothing lost or paused";
          d := heads[force_link].slot[0];
          for p : packet_t do
            if packets[p].stamped & packets[p].flow = d.flow & distance(packets[p].seq, d.flow) < best then
              assert !queued(p) "gap release skips a packet already in the buffer";
              if !packets[p].lost & !packets[p].delayed then
                assert !on_its_way(p) "forced release skips a packet on its way";
                assert SPLIT_ALLOWED & split "forced release skips a packet held behind a refused one";
              end;
              packets[p].skipped := true;
            end;
          end;
          release(force_link);
          forced := true;
          force_wait := FORCE_GAP - 1;
        end;
      end;
    end;

    -- NORMAL RELEASE
    -- A release waits while the reader still holds a queued descriptor.
    picked := false;
    if !egress.queued & !hold then
      for k : 0..LINKS-1 do
        if !picked & eligible[(pointer + k) % LINKS] then
          picked := true;
          pick := (pointer + k) % LINKS;
        end;
      end;
      if picked then
        release(pick);
        pointer := (pick + 1) % LINKS;
      end;
    end;
    if AGE_WHILE_RELEASING then
      window_clear := window_clear | !aging;
    else
      window_clear := window_clear | picked | !any_head;
    end;

    -- The gap timer holds while the reader stalls on fabric_out_ready: the blocks it holds can
    -- keep the missing packet out, and that packet is late, not lost.
    -- With OLD_HEADS the count restarts at GAP and marks fall at HALF_GAP and GAP. A clear takes
    -- the newest count of queued descriptors again without moving the older ones.
    if window_clear then
      gap_count := 0;
      expired := false;
      for l : link_t do
        refusing[l] := false;
        if OLD_HEADS then marked[l][0] := queued_on(l); end;
      end;
    elsif aging & (OLD_HEADS | gap_count < GAP) & !(GAP_HOLDS & stalled) then
      gap_count := gap_count + 1;
      mark := false;
      if OLD_HEADS & gap_count = GAP then
        gap_count := 0;
        expired := true;
        mark := true;
      elsif OLD_HEADS & gap_count = HALF_GAP then
        mark := true;
      end;
      if mark then
        for l : link_t do
          marked[l][2] := marked[l][1];
          marked[l][1] := marked[l][0];
          marked[l][0] := queued_on(l);
        end;
      end;
    end;
    if window_clear | forced then
      starved := false;
    elsif AGE_WHILE_RELEASING & mark & forceable then
      starved := true;
    end;
    -- The reading for a head runs on while a head waits, or with READ_AT_EXPIRY while the timer
    -- is also expired, and starts again otherwise.
    if QUEUE > HEADS then
      for l : link_t do
        if !isundefined(read_packet[l]) then
          if !reading then
            read_left[l] := READ_CYCLES;
          elsif read_left[l] > 0 then
            read_left[l] := read_left[l] - 1;
          end;
        end;
      end;
    end;

    -- WAIT LIMIT
    -- Stalled cycles do not count, because the gap timer holds in them.
    if WAIT_LIMIT > 0 then
      if forced | !head_waits then
        waited := 0;
      elsif !stalled then
        assert waited < WAIT_LIMIT "head waits longer than the wait limit";
        waited := waited + 1;
      end;
    end;

    if force_wait > 0 & !picked & !forced then
      force_wait := force_wait - 1;
    end;

    -- HEAD REFILL, one descriptor table read a cycle
    read_used := false;
    for l : link_t do
      if refill[l].timer = 1 then
        in_table[refill[l].entry.flow] := in_table[refill[l].entry.flow] - 1;
        heads[l].slot[heads[l].count] := refill[l].entry;
        heads[l].count := heads[l].count + 1;
        undefine refill[l].entry;
        refill[l].timer := 0;
      elsif refill[l].timer = 2 then
        refill[l].timer := 1;
      end;
    end;
    for k : 0..LINKS-1 do
      if !read_used & refill[k].timer = 0 & table[k].count > 0 & heads[k].count < HEADS then
        read_used := true;
        refill[k].entry := table[k].slot[0];
        refill[k].timer := 2;
        for i : 0..QUEUE-1 do
          if i + 1 < table[k].count then table[k].slot[i] := table[k].slot[i+1]; end;
        end;
        undefine table[k].slot[table[k].count - 1];
        table[k].count := table[k].count - 1;
      end;
    end;

    -- LINE ASSEMBLERS
    -- Reorder port A writes one line a cycle, so only one packet ends per cycle. The lower
    -- link goes first and the other keeps its end line one more cycle.
    ended := false;
    for l : link_t do
      if rx[l].wait > 0 then
        rx[l].wait := rx[l].wait - 1;
      elsif rx[l].paused | wire[l].count = 0 then
        -- nothing arrives
      elsif !rx[l].active then
        if admit(l) then
          rx[l].active := true;
          rx[l].packet := wire[l].slot[0];
          pop_block(rx[l].packet, b);
          rx[l].first := b;
          rx[l].current := b;
          rx[l].line := 1;
        else
          -- packet-retry for room, and the far end keeps the packet and those behind it
          rx[l].wait := RETRY_WAIT;
          refusing[l] := true;
          tag[l].valid := true;
          tag[l].fresh := true;
          tag[l].packet := wire[l].slot[0];
        end;
      elsif rx[l].line + 1 < packets[rx[l].packet].lines then
        if rx[l].line = 2 then
          pop_block(rx[l].packet, b);
          next_block[rx[l].current] := b;
          rx[l].current := b;
        end;
        rx[l].line := rx[l].line + 1;
      elsif !ended then
        ended := true;
        if rx[l].line = 2 then
          pop_block(rx[l].packet, b);
          next_block[rx[l].current] := b;
          rx[l].current := b;
        end;
        d.packet := rx[l].packet;
        d.flow := packets[d.packet].flow;
        d.seq := packets[d.packet].seq;
        d.first := rx[l].first;
        d.lines := packets[d.packet].lines;
        d.order := arrived[l];
        arrived[l] := (arrived[l] + 1) % (QUEUE + 1);
        -- Bypass into a head slot only when nothing older of this link is in the table or
        -- on its way from it.
        if table[l].count = 0 & refill[l].timer = 0 & heads[l].count < HEADS then
          heads[l].slot[heads[l].count] := d;
          heads[l].count := heads[l].count + 1;
        else
          -- A late descriptor counts as its flow's expected sequence in the bound.
          if earlier(d.seq, expected[d.flow]) then
            late_seq := expected[d.flow];
          else
            late_seq := d.seq;
          end;
          if !flow_held(d.flow) then
            bound[d.flow] := late_seq;
          elsif earlier(late_seq, bound[d.flow]) then
            bound[d.flow] := late_seq;
          end;
          in_table[d.flow] := in_table[d.flow] + 1;
          table[l].slot[table[l].count] := d;
          table[l].count := table[l].count + 1;
        end;
        if tag[l].valid & (tag[l].packet = d.packet | LATER_DROPS_TAG) then
          tag[l].valid := false;
          tag[l].fresh := false;
          undefine tag[l].packet;
        end;
        shift_wire(l);
        rx[l].active := false;
        undefine rx[l].packet;
        undefine rx[l].line;
        undefine rx[l].first;
        undefine rx[l].current;
      end;
    end;

    -- The bound of a flow with nothing in the table is not read. A head that has moved into
    -- place, or that the bound no longer shows safe, starts a new reading.
    if QUEUE > HEADS then
      for f : flow_t do
        if !flow_held(f) then undefine bound[f]; end;
      end;
      for l : link_t do
        if heads[l].count = 0 then
          undefine read_packet[l];
          read_left[l] := READ_CYCLES;
        elsif safe_bound(l) then
          undefine read_packet[l];
          read_left[l] := READ_CYCLES;
        elsif isundefined(read_packet[l]) then
          read_packet[l] := heads[l].slot[0].packet;
          read_left[l] := READ_CYCLES;
        elsif read_packet[l] != heads[l].slot[0].packet then
          read_packet[l] := heads[l].slot[0].packet;
          read_left[l] := READ_CYCLES;
        end;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "free list and owners agree"
  forall b : block_t do
    isundefined(owner[b]) = (exists i : 0..BLOCKS-1 do i < free_count & free_fifo[i] = b end)
  end;

invariant "descriptors within the queue limit"
  forall l : link_t do descriptors_of(l) <= QUEUE end;

liveness "every packet leaves or is accounted for"
  !CHECK_LIVENESS
  | stamped_count = PACKETS & !egress.busy & !egress.queued & free_count = BLOCKS
  & (forall l : link_t do wire[l].count = 0 & !rx[l].active & !rx[l].paused end)
  & (forall p : packet_t do packets[p].released | packets[p].lost | packets[p].skipped end);
