-- Link protocol with resequencing, one direction of the trunk (end A sends, end B receives)

const
  LINKS       : 2;
  FLOWS       : 2;
  ACKIDS      : 4;                              -- 2-bit ackIDs
  HELD        : 2;                              -- packets a transmitter holds, sent or not
  PACKETS     : 3;                              -- packets stamped in one run
  RESERVE     : 1;                              -- blocks reserved to each link
  SHARED      : 1;
  BLOCKS      : LINKS * RESERVE + SHARED;
  MAX_BLOCKS  : 1;                              -- blocks of a maximum packet
  QUEUE       : 2;                              -- descriptors a link may hold, in progress included
  CHANNEL     : 2;                              -- symbols in flight each way on a link
  SEQS        : 8;                              -- sequence numbers, compared as serial numbers
  HALF        : SEQS / 2;
  FAULTS      : 1;                              -- corrupted symbols and resets, together
  EPOCHS      : 4;                              -- trunk restarts of A counted per run
  RESETS      : 2;                              -- core resets of one end counted per run

  -- Rules as first written, kept to reproduce their counterexamples
  GAP_CHECKS_EARLIER : true;                    -- false: force the head with the smallest d
  LATE_DROP          : true;                    -- false: a late head waits like any other
  ADOPT_AFTER_RESET  : true;                    -- false: a running end never adopts a new ackID
  FINISH_COMMAND     : true;                    -- false: release 1.1, no finish, no restart timer
  REQUEST_GUARD      : true;                    -- false: a running end takes every request
  EARLY_RECOVERY     : true;                    -- false: release 1.3, an early acceptance releases the open packet
  REQUEST_AGAIN      : true;                    -- false: release 1.3, plain requests after an acknowledge

  -- Faults and cuts chosen per run
  LINK_FAULTS        : true;                    -- corrupted symbols, link disable, link-layer reset of B
  LINK_RESET_B       : true;                    -- false: no link-layer reset of B among the link faults
  EARLY_ACCEPT       : false;                   -- true: B may accept a packet before its end, as the run's fault
  CORE_RESETS        : false;                   -- core reset of A, of B or of both (run separately)
  RESET_A            : true;                    -- false: no core reset of A alone
  RESET_B            : true;                    -- false: no core reset of B alone
  RESET_BOTH         : true;                    -- false: no core reset of both ends together
  RESET_WINDOW       : false;                   -- true: core resets only between the first and second stamp
  LINKS_UP           : false;                   -- true: every link starts up, its link start done
  LATE_LINK          : false;                   -- true: one link starts disabled at one end
  SECOND_RESET       : false;                   -- true: A is reset again while B restarts as responder
  FINISH_FAULTS      : false;                   -- true: one finish lost or corrupted in a reset run
  FINISH_CORRUPT     : true;                    -- false: the finish fault only loses the finish
  TRAFFIC            : true;                    -- false: no packet is stamped, the restart alone
  E12_LINKS          : false;                   -- true: links enabled as in review case E12 (three links)
  CHECK_LIVENESS     : true;                    -- false: safety only, the liveness property holds trivially
  CHECK_RELEASE      : true;                    -- false: a release before the packet's end is let through

type
  link_t   : 0..LINKS-1;
  flow_t   : 0..FLOWS-1;
  ackid_t  : 0..ACKIDS-1;
  packet_t : 0..PACKETS-1;
  block_t  : 0..BLOCKS-1;
  seq_t    : 0..SEQS-1;
  held_t   : 0..HELD;
  queue_t  : 0..QUEUE;
  channel_t: 0..CHANNEL;
  epoch_t  : 0..EPOCHS-1;
  reset_t  : 0..RESETS;
  end_t    : enum { END_A, END_B };

  -- Trunk-restart symbols travel both ways, as does the link-request/link-response pair.
  forward_kind : enum { SOP, EOP, STOMP, RESTART, LINK_REQUEST, BAD_SYMBOL,
                        LINK_RESPONSE_A, TRUNK_REQUEST, TRUNK_AGAIN, TRUNK_ACK, TRUNK_DONE, TRUNK_FINISH };
  forward_symbol : record
    kind    : forward_kind;
    ackid   : ackid_t;                          -- SOP only
    packet  : packet_t;                         -- SOP only
    corrupt : boolean;                          -- SOP only: data words hit, CRC-16 fails at EOP
    stale   : boolean;                          -- EOP only: words read from a row a later packet took
    reset   : reset_t;                          -- TRUNK_REQUEST and TRUNK_AGAIN: core resets of A before it
  end;

  reverse_kind : enum { ACCEPTED, RETRY, NOT_ACCEPTED, LINK_RESPONSE, LINK_REQUEST_B,
                        TRUNK_REQUEST_B, TRUNK_AGAIN_B, TRUNK_ACK_B, TRUNK_DONE_B, TRUNK_FINISH_B };
  reverse_symbol : record
    kind  : reverse_kind;
    ackid : ackid_t;
    reset : reset_t;                            -- TRUNK_REQUEST_B and TRUNK_AGAIN_B
  end;

  tx_mode : enum { TX_START, TX_RUN, TX_RECOVER };

  transmitter : record
    enabled   : boolean;
    mode      : tx_mode;
    held      : array [0..HELD-1] of packet_t;  -- oldest first
    count     : held_t;
    base      : ackid_t;                        -- ackID of held[0]
    sent      : held_t;                         -- held[0..sent-1] are outstanding
    in_packet : boolean;                        -- SOP of held[sent] sent, EOP not yet
    open      : boolean;                        -- held[sent] open until EOP, link-response or retry
    open_early : boolean;                       -- and B has accepted it early
    released  : boolean;                        -- release 1.3: open packet released before its EOP
    later     : held_t;                         -- release 1.3: packets written after the released one
    stomp     : boolean;
    restart   : boolean;
    request   : boolean;                        -- link-request pending
    respond   : boolean;                        -- link-response to B pending
    quiet     : boolean;                        -- disabled by a core reset
  end;

  -- B sends no packets, so its transmitter is the link start and the restart symbols.
  control_transmitter : record
    enabled : boolean;
    up      : boolean;                          -- link-response received since the link start
    request : boolean;                          -- link-request pending
    quiet   : boolean;
  end;

  rx_state : enum { RX_OK, RX_RETRY_STOPPED, RX_ERROR_STOPPED };

  receiver : record
    state    : rx_state;
    expected : ackid_t;
    active   : boolean;
    drop     : boolean;                         -- accepted and discarded during a restart
    packet   : packet_t;
    ackid    : ackid_t;
    block    : block_t;
    corrupt  : boolean;
    early    : boolean;                         -- accepted before its end
  end;

  descriptor : record
    packet : packet_t;
    flow   : flow_t;
    seq    : seq_t;
    block  : block_t;
  end;

  packet_info : record
    stamped   : boolean;
    flow      : flow_t;
    seq       : seq_t;
    epoch     : epoch_t;                        -- restarts of A before the stamp
    delivered : boolean;
    lost      : boolean;                        -- counted in TX_LOST
    at_risk   : boolean;                        -- held by A when B's link layer was reset
    skipped   : boolean;                        -- passed over by a gap release
    discarded : boolean;                        -- removed by a trunk restart
    barred    : boolean;                        -- stamped before a restart that B has completed
  end;

  end_mode : enum { RUNNING, RESTARTING };

  -- Restart state of one link at one end
  handshake : record
    seen      : boolean;                        -- a restart symbol of the partner arrived
    fresh     : boolean;                        -- request to answer, none cancelled by a link-request
    requested : boolean;                        -- the partner asked on this link in this episode
    acked     : boolean;                        -- our request was acknowledged
    done      : boolean;                        -- the partner reported its requests on this link over
    send_request : boolean;
    send_done : boolean;
    send_finish : boolean;
    finished  : boolean;                        -- the partner's finish arrived on this link
    trailing  : boolean;                        -- it arrived behind the partner's request or acknowledge
    armed     : boolean;                        -- a link-request arrived since the last restart ended
  end;

  trunk_end : record
    mode      : end_mode;
    initiator : boolean;                        -- restarting after its own core reset
    resend    : boolean;                        -- restarted as initiator, answers link exchanges with done and finish
    announced : boolean;                        -- finish announced, no further request
    heard     : reset_t;                        -- partner's resets before the last request in this restart
    closed    : reset_t;                        -- partner's resets before the restart this end has ended
    link      : array [link_t] of handshake;
  end;

var
  tx       : array [link_t] of transmitter;
  btx      : array [link_t] of control_transmitter;
  rx       : array [link_t] of receiver;
  forward  : array [link_t] of record slot : array [0..CHANNEL-1] of forward_symbol; count : channel_t; end;
  reverse  : array [link_t] of record slot : array [0..CHANNEL-1] of reverse_symbol; count : channel_t; end;
  queue    : array [link_t] of record slot : array [0..QUEUE-1] of descriptor; count : queue_t; end;
  expected : array [flow_t] of seq_t;
  tx_seq   : array [flow_t] of seq_t;
  owner    : array [block_t] of packet_t;       -- undefined when free
  packets  : array [packet_t] of packet_info;
  stamped_count : 0..PACKETS;
  faults   : 0..FAULTS;
  ends     : array [end_t] of trunk_end;
  epoch    : epoch_t;                           -- restarts of A so far
  resets   : array [end_t] of reset_t;          -- core resets of each end so far
  finish_hit : boolean;                         -- the one finish fault of a run is used

-- CHANNELS

procedure send_forward(l : link_t; k : forward_kind; a : ackid_t; p : packet_t);
begin
  assert forward[l].count < CHANNEL "forward channel overflow";
  forward[l].slot[forward[l].count].kind := k;
  if k = SOP then
    forward[l].slot[forward[l].count].ackid := a;
    forward[l].slot[forward[l].count].packet := p;
    forward[l].slot[forward[l].count].corrupt := false;
  end;
  if k = EOP then
    forward[l].slot[forward[l].count].stale := false;
  end;
  if k = TRUNK_REQUEST | k = TRUNK_AGAIN then
    forward[l].slot[forward[l].count].reset := resets[END_A];
  end;
  forward[l].count := forward[l].count + 1;
end;

procedure remove_forward(l : link_t; i : 0..CHANNEL-1);
begin
  for j : 0..CHANNEL-1 do
    if j >= i & j + 1 < forward[l].count then
      forward[l].slot[j] := forward[l].slot[j+1];
    end;
  end;
  undefine forward[l].slot[CHANNEL-1];
  forward[l].count := forward[l].count - 1;
end;

procedure pop_forward(l : link_t);
begin
  for i : 0..CHANNEL-1 do
    if i + 1 < forward[l].count then
      forward[l].slot[i] := forward[l].slot[i+1];
    end;
  end;
  undefine forward[l].slot[CHANNEL-1];
  forward[l].count := forward[l].count - 1;
end;

procedure send_reverse(l : link_t; k : reverse_kind; a : ackid_t);
begin
  assert reverse[l].count < CHANNEL "reverse channel overflow";
  reverse[l].slot[reverse[l].count].kind := k;
  if k = ACCEPTED | k = RETRY | k = NOT_ACCEPTED | k = LINK_RESPONSE then
    reverse[l].slot[reverse[l].count].ackid := a;
  end;
  if k = TRUNK_REQUEST_B | k = TRUNK_AGAIN_B then
    reverse[l].slot[reverse[l].count].reset := resets[END_B];
  end;
  reverse[l].count := reverse[l].count + 1;
end;

procedure remove_reverse(l : link_t; i : 0..CHANNEL-1);
begin
  for j : 0..CHANNEL-1 do
    if j >= i & j + 1 < reverse[l].count then
      reverse[l].slot[j] := reverse[l].slot[j+1];
    end;
  end;
  undefine reverse[l].slot[CHANNEL-1];
  reverse[l].count := reverse[l].count - 1;
end;

-- BLOCKS

function free_blocks() : 0..BLOCKS;
var n : 0..BLOCKS;
begin
  n := 0;
  for b : block_t do
    if isundefined(owner[b]) then n := n + 1; end;
  end;
  return n;
end;

function blocks_of(l : link_t) : 0..BLOCKS;
var n : 0..BLOCKS;
begin
  n := queue[l].count;
  if rx[l].active & !rx[l].drop then n := n + 1; end;
  return n;
end;

-- Room for a maximum packet without taking another link's reserve
function admit(l : link_t) : boolean;
var owed : 0..BLOCKS;
begin
  owed := 0;
  for k : link_t do
    if k != l & blocks_of(k) < RESERVE then
      owed := owed + RESERVE - blocks_of(k);
    end;
  end;
  return free_blocks() >= owed + MAX_BLOCKS & blocks_of(l) < QUEUE;
end;

procedure allocate(l : link_t; p : packet_t);
var found : boolean;
begin
  found := false;
  for b : block_t do
    if !found & isundefined(owner[b]) then
      owner[b] := p;
      rx[l].block := b;
      found := true;
    end;
  end;
  assert found "no free block after admission";
end;

procedure release_block(b : block_t; p : packet_t);
begin
  assert !isundefined(owner[b]) "block freed twice";
  assert owner[b] = p "block freed by a packet that does not own it";
  undefine owner[b];
end;

function holders(b : block_t) : 0..BLOCKS * 2;
var n : 0..BLOCKS * 2;
begin
  n := 0;
  for l : link_t do
    if rx[l].active & !rx[l].drop & rx[l].block = b then n := n + 1; end;
    for i : 0..QUEUE-1 do
      if i < queue[l].count & queue[l].slot[i].block = b then n := n + 1; end;
    end;
  end;
  return n;
end;

-- RECEIVER AT B

procedure rx_idle(l : link_t);
begin
  rx[l].active := false;
  rx[l].drop := false;
  undefine rx[l].packet;
  undefine rx[l].ackid;
  undefine rx[l].block;
  undefine rx[l].corrupt;
  rx[l].early := false;
end;

procedure rx_discard(l : link_t);
begin
  if rx[l].active then
    if !rx[l].drop then
      release_block(rx[l].block, rx[l].packet);
    end;
    rx_idle(l);
  end;
end;

-- A second fault that cuts a packet B has accepted early loses it at B whenever the acceptance
-- reaches A after the packet's end has left, and A cannot tell.
procedure cut_at_b(l : link_t);
begin
  if rx[l].active & rx[l].early then
    packets[rx[l].packet].at_risk := true;
  end;
end;

procedure rx_error(l : link_t);
begin
  rx_discard(l);
  send_reverse(l, NOT_ACCEPTED, rx[l].expected);
  rx[l].state := RX_ERROR_STOPPED;
end;

procedure enqueue(l : link_t);
var p : packet_t; n : queue_t;
begin
  p := rx[l].packet;
  n := queue[l].count;
  queue[l].slot[n].packet := p;
  queue[l].slot[n].flow := packets[p].flow;
  queue[l].slot[n].seq := packets[p].seq;
  queue[l].slot[n].block := rx[l].block;
  queue[l].count := n + 1;
end;

procedure pop_queue(l : link_t);
begin
  for i : 0..QUEUE-2 do
    if i + 1 < queue[l].count then
      queue[l].slot[i] := queue[l].slot[i+1];
    end;
  end;
  undefine queue[l].slot[QUEUE-1];
  queue[l].count := queue[l].count - 1;
end;

-- TRANSMITTER AT A

procedure tx_accept(l : link_t; n : held_t);
begin
  assert !tx[l].open | n <= tx[l].sent "store frees a packet whose end has not left";
  for i : 0..HELD-1 do
    if i + n < tx[l].count then
      tx[l].held[i] := tx[l].held[i+n];
    else
      undefine tx[l].held[i];
    end;
  end;
  tx[l].count := tx[l].count - n;
  tx[l].sent := tx[l].sent - n;
  tx[l].base := (tx[l].base + n) % ACKIDS;
end;

-- A link-response sets base when a link starts after a restart, so base is read only once the
-- link runs or has packets outstanding.
function offset(l : link_t; a : ackid_t) : ackid_t;
begin
  return (a + ACKIDS - tx[l].base) % ACKIDS;
end;

-- Release 1.3 took an acceptance of the open packet as any other. The packet left the store
-- while its EOP was still to go, and its row counted as free.
procedure release_open(l : link_t);
var n : held_t;
begin
  assert !CHECK_RELEASE "store frees a packet whose end has not left";
  n := tx[l].sent + 1;
  tx[l].later := tx[l].count - n;
  for i : 0..HELD-1 do
    if i + n < tx[l].count then
      tx[l].held[i] := tx[l].held[i+n];
    else
      undefine tx[l].held[i];
    end;
  end;
  tx[l].count := tx[l].count - n;
  tx[l].sent := 0;
  tx[l].base := (tx[l].base + n) % ACKIDS;
  tx[l].open := false;
  tx[l].open_early := false;
  tx[l].released := true;
end;

procedure tx_close(l : link_t);
begin
  tx[l].in_packet := false;
  tx[l].open := false;
  tx[l].open_early := false;
  tx[l].released := false;
  undefine tx[l].later;
end;

-- A stomped packet stays open until the link-response or retry that follows.
procedure tx_stop(l : link_t);
begin
  if tx[l].in_packet then
    tx[l].stomp := true;
    tx[l].in_packet := false;
  end;
  tx[l].released := false;
  undefine tx[l].later;
end;

-- Held packets leave the store, counted in TX_LOST, and the link starts again.
procedure tx_drop_held(l : link_t);
begin
  for i : 0..HELD-1 do
    if i < tx[l].count then
      packets[tx[l].held[i]].discarded := true;
    end;
  end;
  undefine tx[l].held;
  tx[l].count := 0;
  tx[l].sent := 0;
  tx[l].restart := false;
end;

-- A packet that A still holds on the link carries the ackID that A gives it now. A renumbers
-- only on a link-response, which B sends after every packet it has taken in before it.
function numbered_at_a(l : link_t; p : packet_t; a : ackid_t) : boolean;
begin
  for i : 0..HELD-1 do
    if i < tx[l].count & tx[l].held[i] = p then
      return offset(l, a) = i;
    end;
  end;
  return true;
end;

-- SEQUENCES

function distance(s : seq_t; f : flow_t) : seq_t;
begin
  return (s + SEQS - expected[f]) % SEQS;
end;

procedure deliver(l : link_t);
var d : descriptor;
begin
  d := queue[l].slot[0];
  assert owner[d.block] = d.packet "descriptor points at a block it does not own";
  assert packets[d.packet].flow = d.flow & packets[d.packet].seq = d.seq "packet data changed";
  assert !packets[d.packet].delivered "packet delivered twice";
  assert !packets[d.packet].barred "packet stamped before the restart delivered after it";
  assert ends[END_B].mode = RUNNING "delivery during a restart";
  for q : packet_t do
    if packets[q].stamped & packets[q].flow = d.flow & packets[q].epoch = packets[d.packet].epoch
       & packets[q].seq > d.seq then
      assert !packets[q].delivered "flow delivered out of order";
    end;
  end;
  packets[d.packet].delivered := true;
  expected[d.flow] := (d.seq + 1) % SEQS;
  release_block(d.block, d.packet);
  pop_queue(l);
end;

-- A packet that can still reach a queue at B
function in_transit(p : packet_t) : boolean;
begin
  for l : link_t do
    if tx[l].enabled then
      for i : 0..HELD-1 do
        if i < tx[l].count & tx[l].held[i] = p then return true; end;
      end;
    end;
    for i : 0..CHANNEL-1 do
      if i < forward[l].count & forward[l].slot[i].kind = SOP & forward[l].slot[i].packet = p then
        return true;
      end;
    end;
    if rx[l].active & rx[l].packet = p then return true; end;
  end;
  return false;
end;

function eligible_head() : boolean;
begin
  for l : link_t do
    if queue[l].count > 0 & distance(queue[l].slot[0].seq, queue[l].slot[0].flow) = 0 then
      return true;
    end;
  end;
  return false;
end;

function late_head() : boolean;
begin
  for l : link_t do
    if LATE_DROP & queue[l].count > 0 & distance(queue[l].slot[0].seq, queue[l].slot[0].flow) >= HALF then
      return true;
    end;
  end;
  return false;
end;

function earlier_held(l : link_t) : boolean;
var f : flow_t; d : seq_t;
begin
  f := queue[l].slot[0].flow;
  d := distance(queue[l].slot[0].seq, f);
  for k : link_t do
    for i : 0..QUEUE-1 do
      if i < queue[k].count & queue[k].slot[i].flow = f & distance(queue[k].slot[i].seq, f) < d then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The gap timer outlasts every delivery that can still happen, so it expires only when no
-- packet between a waiting head and its flow's expected sequence is still on its way.
function gap_expired() : boolean;
var any : boolean;
begin
  any := false;
  for l : link_t do
    if queue[l].count > 0 then
      any := true;
      for p : packet_t do
        if packets[p].stamped & packets[p].flow = queue[l].slot[0].flow
           & packets[p].epoch = packets[queue[l].slot[0].packet].epoch
           & distance(packets[p].seq, packets[p].flow) < distance(queue[l].slot[0].seq, queue[l].slot[0].flow)
           & in_transit(p) then
          return false;
        end;
      end;
    end;
  end;
  return any & !eligible_head() & !late_head();
end;

-- TRUNK RESTART

function link_up(e : end_t; l : link_t) : boolean;
begin
  if e = END_A then
    return tx[l].enabled & tx[l].mode != TX_START;
  else
    return btx[l].enabled & btx[l].up;
  end;
end;

function link_enabled(e : end_t; l : link_t) : boolean;
begin
  if e = END_A then
    return tx[l].enabled;
  else
    return btx[l].enabled;
  end;
end;

procedure clear_handshakes(e : end_t);
begin
  for l : link_t do
    ends[e].link[l].seen := false;
    ends[e].link[l].fresh := false;
    ends[e].link[l].requested := false;
    ends[e].link[l].acked := false;
    ends[e].link[l].done := false;
    ends[e].link[l].send_request := false;
    ends[e].link[l].send_done := false;
    ends[e].link[l].send_finish := false;
    ends[e].link[l].finished := false;
    ends[e].link[l].trailing := false;
    ends[e].link[l].armed := false;
  end;
  ends[e].announced := false;
  undefine ends[e].heard;
end;

-- Every stamped packet now belongs to an earlier epoch of A.
procedure new_epoch_at_a();
begin
  assert epoch < EPOCHS - 1 "too many restarts for the model";
  epoch := epoch + 1;
  for f : flow_t do
    tx_seq[f] := 0;
  end;
end;

-- A request reached a running end: it restarts as the responder.
procedure start_episode(e : end_t);
var d : descriptor;
begin
  ends[e].mode := RESTARTING;
  ends[e].initiator := false;
  clear_handshakes(e);
  if e = END_A then
    new_epoch_at_a();
    for l : link_t do
      if tx[l].enabled then
        tx_drop_held(l);
        tx_stop(l);
        tx[l].open := false;
        tx[l].open_early := false;
              tx[l].mode := TX_START;
        undefine tx[l].base;
        tx[l].request := true;
      end;
    end;
  else
    for l : link_t do
      if rx[l].active & !rx[l].drop then
        release_block(rx[l].block, rx[l].packet);
        undefine rx[l].block;
        rx[l].drop := true;
      end;
      while queue[l].count > 0 do
        d := queue[l].slot[0];
        packets[d.packet].discarded := true;
        release_block(d.block, d.packet);
        pop_queue(l);
      end;
      if btx[l].enabled then
        btx[l].up := false;
        btx[l].request := true;
      end;
    end;
    for f : flow_t do
      expected[f] := 0;
    end;
  end;
end;

-- A link-request or link-response passed on the link: pending restart symbols go again. An
-- end that restarted as initiator keeps sending done and finish after every exchange, for a
-- responder that lost them or whose link came up late. After its finish an initiator treats
-- every link as one enabled after the restart.
procedure after_exchange(e : end_t; l : link_t);
var restarting : boolean;
begin
  restarting := ends[e].mode = RESTARTING;
  if restarting & ends[e].initiator & !ends[e].announced & !ends[e].link[l].acked then
    ends[e].link[l].send_request := true;
  end;
  if (restarting & (ends[e].link[l].acked | ends[e].announced)) | (!restarting & ends[e].resend) then
    ends[e].link[l].send_done := true;
  end;
  if FINISH_COMMAND & ((restarting & ends[e].announced) | (!restarting & ends[e].resend)) then
    ends[e].link[l].send_finish := true;
  end;
end;

-- Only an initiator at B throws packets away until the partner's first restart symbol. Elsewhere
-- seen keeps its cleared value, and so does requested at a responder of release 1.1, so that
-- states differing in them alone are merged.
function discards_until_seen(e : end_t) : boolean;
begin
  return e = END_B & ends[e].initiator;
end;

procedure mark_seen(e : end_t; l : link_t);
begin
  if discards_until_seen(e) then
    ends[e].link[l].seen := true;
  end;
end;

-- A running end takes a request only behind a link-request, because every new core reset of the
-- partner starts its links with one. A link-request during a restart counts for nothing, as the
-- acknowledge that follows it and the end of the restart clear it again.
procedure link_request_seen(e : end_t; l : link_t);
begin
  ends[e].link[l].fresh := false;
  if FINISH_COMMAND & REQUEST_GUARD & ends[e].mode = RUNNING then
    ends[e].link[l].armed := true;
  end;
  after_exchange(e, l);
end;

-- A request at a running end that has already ended the restart of the same partner reset
-- starts a second restart, which loses what the end took from fabric_in in between.
procedure restart_request_seen(e : end_t; l : link_t; r : reset_t; again : boolean);
begin
  if ends[e].mode = RUNNING then
    if again then return; end;
    if FINISH_COMMAND & REQUEST_GUARD & !ends[e].link[l].armed then return; end;
    if !isundefined(ends[e].closed) then
      assert ends[e].closed != r "request of a restart that this end has already ended";
    end;
    start_episode(e);
  end;
  mark_seen(e, l);
  ends[e].link[l].fresh := true;
  if ends[e].initiator | FINISH_COMMAND then
    ends[e].link[l].requested := true;
  end;
  ends[e].heard := r;
  for k : link_t do
    ends[e].link[k].finished := false;
    ends[e].link[k].trailing := false;
  end;
end;

procedure restart_ack_seen(e : end_t; l : link_t);
begin
  if ends[e].mode = RESTARTING then
    mark_seen(e, l);
    if ends[e].initiator & !ends[e].link[l].acked then
      ends[e].link[l].acked := true;
      ends[e].link[l].send_done := true;
    end;
  end;
end;

procedure restart_done_seen(e : end_t; l : link_t);
begin
  if ends[e].mode = RESTARTING then
    mark_seen(e, l);
    ends[e].link[l].done := true;
  end;
end;

-- Only a finish behind the partner's request or acknowledge on its link lets an initiator
-- announce, because a running partner repeats finish after every link start.
procedure restart_finish_seen(e : end_t; l : link_t);
begin
  if ends[e].mode = RESTARTING then
    mark_seen(e, l);
    ends[e].link[l].finished := true;
    if ends[e].initiator & (ends[e].link[l].requested | ends[e].link[l].acked) then
      ends[e].link[l].trailing := true;
    end;
  end;
end;

function ack_due(e : end_t; l : link_t) : boolean;
begin
  return ends[e].mode = RESTARTING & ends[e].link[l].fresh & link_up(e, l);
end;

function request_due(e : end_t; l : link_t) : boolean;
begin
  return ends[e].mode = RESTARTING & ends[e].initiator & !ends[e].announced
         & ends[e].link[l].send_request & !ends[e].link[l].acked & link_up(e, l);
end;

-- An initiator that has announced follows every acknowledge with finish, for a partner reset
-- again just before it.
procedure ack_sent(e : end_t; l : link_t);
begin
  ends[e].link[l].fresh := false;
  if FINISH_COMMAND & ends[e].initiator & ends[e].announced then
    ends[e].link[l].send_finish := true;
  end;
end;

function done_due(e : end_t; l : link_t) : boolean;
begin
  return ends[e].link[l].send_done & link_up(e, l);
end;

function finish_due(e : end_t; l : link_t) : boolean;
begin
  return ends[e].link[l].send_finish & link_up(e, l);
end;

function symbol_due(e : end_t; l : link_t) : boolean;
begin
  return ack_due(e, l) | request_due(e, l) | done_due(e, l) | finish_due(e, l);
end;

function finished(e : end_t) : boolean;
begin
  return exists l : link_t do ends[e].link[l].finished end;
end;

function asked(e : end_t) : boolean;
begin
  return ends[e].initiator & exists l : link_t do ends[e].link[l].requested end;
end;

-- An end waits on a link for the partner's restart symbols
function awaiting(e : end_t; l : link_t) : boolean;
begin
  if ends[e].mode != RESTARTING | !link_up(e, l) then return false; end;
  if ends[e].initiator & !ends[e].announced & !ends[e].link[l].acked then return true; end;
  if FINISH_COMMAND then
    return (!ends[e].initiator | asked(e)) & ends[e].link[l].requested & !finished(e);
  end;
  return (!ends[e].initiator | ends[e].link[l].requested) & !ends[e].link[l].done;
end;

function all_acked(e : end_t) : boolean;
var any : boolean;
begin
  any := false;
  for l : link_t do
    if link_enabled(e, l) & !ends[e].link[l].acked then return false; end;
    if ends[e].link[l].acked then any := true; end;
  end;
  return any;
end;

-- Request again came with release 1.4, on top of the finish command.
function holds_ack(e : end_t) : boolean;
begin
  return FINISH_COMMAND & REQUEST_AGAIN & exists l : link_t do ends[e].link[l].acked end;
end;

-- The initiator announces once every enabled link is acknowledged, or on a finish behind the
-- partner's request or acknowledge (both ends reset).
function may_announce(e : end_t) : boolean;
begin
  return ends[e].mode = RESTARTING & ends[e].initiator & !ends[e].announced
         & (all_acked(e) | exists l : link_t do ends[e].link[l].trailing end);
end;

function restart_complete(e : end_t) : boolean;
var any : boolean;
begin
  if FINISH_COMMAND then
    if ends[e].initiator then
      return ends[e].announced & (!asked(e) | finished(e));
    end;
    return finished(e);
  end;
  any := false;
  for l : link_t do
    if ends[e].initiator & link_enabled(e, l) & !ends[e].link[l].acked then return false; end;
    if link_enabled(e, l) & (!ends[e].initiator | ends[e].link[l].requested)
       & !ends[e].link[l].done then
      return false;
    end;
    if ends[e].link[l].acked | ends[e].link[l].done then
      any := true;
    end;
  end;
  return any;
end;

procedure announce_finish(e : end_t);
begin
  ends[e].announced := true;
  for l : link_t do
    ends[e].link[l].send_request := false;
    if link_up(e, l) then
      ends[e].link[l].send_finish := true;
    end;
  end;
end;

-- Done and finish stay wanted past the end, because the initiator keeps sending them.
procedure end_restart(e : end_t);
begin
  ends[e].mode := RUNNING;
  ends[e].resend := ends[e].initiator;
  if isundefined(ends[e].heard) then
    undefine ends[e].closed;
  else
    ends[e].closed := ends[e].heard;
  end;
  undefine ends[e].heard;
  ends[e].announced := false;
  for l : link_t do
    ends[e].link[l].finished := false;
    ends[e].link[l].trailing := false;
    ends[e].link[l].seen := false;
    ends[e].link[l].fresh := false;
    ends[e].link[l].requested := false;
    ends[e].link[l].acked := false;
    ends[e].link[l].done := false;
    ends[e].link[l].send_request := false;
  end;
  if e = END_B then
    for p : packet_t do
      if packets[p].stamped & packets[p].epoch != epoch then
        packets[p].barred := true;
      end;
    end;
  end;

  -- Every enabled link starts again, so that its ackIDs follow a partner that was reset again
  -- meanwhile. Nothing is held at this point.
  if FINISH_COMMAND then
    for l : link_t do
      if e = END_A & tx[l].enabled then
        assert tx[l].count = 0 & !tx[l].in_packet "packet held at the end of a restart";
        tx[l].mode := TX_START;
        undefine tx[l].base;
        tx[l].request := true;
      elsif e = END_B & btx[l].enabled then
        btx[l].up := false;
        btx[l].request := true;
      end;
    end;
  end;
end;

-- RESTART TIMER

function partner(e : end_t) : end_t;
begin
  if e = END_A then return END_B; end;
  return END_A;
end;

function any_link_up(e : end_t) : boolean;
begin
  return exists l : link_t do link_up(e, l) end;
end;

-- The timer outlasts a round trip with its link exchanges, so it expires only when nothing is
-- in flight or due on any link. An initiator with every link acknowledged announces in that
-- same cycle, so its finish counts as due.
function trunk_quiet() : boolean;
begin
  for e : end_t do
    if FINISH_COMMAND & may_announce(e) then
      return false;
    end;
  end;
  for l : link_t do
    if forward[l].count > 0 | reverse[l].count > 0 | tx[l].request | tx[l].respond | btx[l].request
       | symbol_due(END_A, l) | symbol_due(END_B, l) then
      return false;
    end;
  end;
  return true;
end;

-- A link exchange on l brings the end progress: a symbol that sets one of its flags not yet set
-- there. Symbols sent again after a link-request that set nothing new do not hold the timer.
function exchange_progress(e : end_t; l : link_t) : boolean;
var p : end_t;
begin
  p := partner(e);
  if ends[p].mode = RUNNING then
    return ends[p].resend & (!ends[e].link[l].done | !ends[e].link[l].finished);
  end;
  return (ends[p].initiator & !ends[p].announced & !ends[p].link[l].acked)
         | (ends[p].link[l].fresh & ends[e].initiator & !ends[e].link[l].acked)
         | ((ends[p].link[l].acked | ends[p].announced) & !ends[e].link[l].done)
         | (ends[p].announced & !ends[e].link[l].finished);
end;

-- A link start on a link enabled at both ends, or an acknowledge timer that runs there, leads
-- to a link exchange well inside the restart timer's limit.
function progress_coming(e : end_t) : boolean;
begin
  for l : link_t do
    if tx[l].enabled & btx[l].enabled
       & (!link_up(END_A, l) | !link_up(END_B, l) | awaiting(END_A, l) | awaiting(END_B, l))
       & exchange_progress(e, l) then
      return true;
    end;
  end;
  return false;
end;

-- An end that waits only for the finish has twice the limit of an initiator that has not
-- announced. The model takes the rule's claim that the initiator's timer then expires first,
-- and lets the longer timer expire only when the partner can no longer send a request of the
-- reset that this end answered. The claim itself is not checked.
function timer_may_expire(e : end_t) : boolean;
var p : end_t;
begin
  if ends[e].initiator & !ends[e].announced then return true; end;
  p := partner(e);
  if ends[p].mode = RESTARTING & ends[p].initiator & !ends[p].announced then
    if isundefined(ends[e].heard) then return false; end;
    return ends[e].heard != resets[p];
  end;
  return true;
end;

-- CORE RESETS

procedure reset_a();
begin
  for l : link_t do
    for i : 0..HELD-1 do
      if i < tx[l].count then
        packets[tx[l].held[i]].discarded := true;
      end;
    end;
    undefine tx[l].held;
    tx[l].count := 0;
    undefine tx[l].base;
    tx[l].sent := 0;
    tx_close(l);
    tx[l].stomp := false;
    tx[l].restart := false;
    tx[l].request := false;
    tx[l].respond := false;
    tx[l].enabled := false;
    tx[l].quiet := true;
    tx[l].mode := TX_START;
  end;
  new_epoch_at_a();
  resets[END_A] := resets[END_A] + 1;
  ends[END_A].mode := RESTARTING;
  ends[END_A].initiator := true;
  undefine ends[END_A].closed;
  clear_handshakes(END_A);
end;

procedure reset_b();
var d : descriptor;
begin
  for l : link_t do
    rx_discard(l);
    rx[l].state := RX_OK;
    rx[l].expected := 0;
    while queue[l].count > 0 do
      d := queue[l].slot[0];
      packets[d.packet].discarded := true;
      release_block(d.block, d.packet);
      pop_queue(l);
    end;
    btx[l].enabled := false;
    btx[l].up := false;
    btx[l].request := false;
    btx[l].quiet := true;
  end;
  for f : flow_t do
    expected[f] := 0;
  end;
  resets[END_B] := resets[END_B] + 1;
  -- Packets held at A and stamped before A restarts are thrown away by the exchange.
  ends[END_B].mode := RESTARTING;
  ends[END_B].initiator := true;
  undefine ends[END_B].closed;
  clear_handshakes(END_B);
end;

-- INITIAL STATE

-- With LATE_LINK one link is enabled at the end that is not reset only, and is enabled at the
-- other end later.
ruleset late_end : end_t; late : link_t do
startstate "links starting after a completed restart"
  var where : end_t;
begin
  for l : link_t do
    tx[l].enabled := true;
    if LINKS_UP then
      tx[l].mode := TX_RUN;
    else
      tx[l].mode := TX_START;
    end;
    undefine tx[l].held;
    tx[l].count := 0;
    tx[l].base := 0;
    tx[l].sent := 0;
    tx_close(l);
    tx[l].stomp := false;
    tx[l].restart := false;
    tx[l].request := !LINKS_UP;
    tx[l].respond := false;
    tx[l].quiet := false;
    btx[l].enabled := true;
    btx[l].up := true;
    btx[l].request := false;
    btx[l].quiet := false;
    rx[l].state := RX_OK;
    rx[l].expected := 0;
    rx_idle(l);
    undefine forward[l].slot;
    forward[l].count := 0;
    undefine reverse[l].slot;
    reverse[l].count := 0;
    undefine queue[l].slot;
    queue[l].count := 0;
  end;
  for f : flow_t do
    expected[f] := 0;
    tx_seq[f] := 0;
  end;
  undefine owner;
  for p : packet_t do
    packets[p].stamped := false;
    undefine packets[p].flow;
    undefine packets[p].seq;
    undefine packets[p].epoch;
    packets[p].delivered := false;
    packets[p].lost := false;
    packets[p].at_risk := false;
    packets[p].skipped := false;
    packets[p].discarded := false;
    packets[p].barred := false;
  end;
  where := late_end;
  if !RESET_B then where := END_B; end;
  if !RESET_A then where := END_A; end;
  if LATE_LINK then
    if where = END_A then
      tx[late].enabled := false;
      tx[late].mode := TX_START;
      tx[late].request := false;
      btx[late].up := false;
      btx[late].request := true;
    else
      btx[late].enabled := false;
      btx[late].up := false;
      tx[late].mode := TX_START;
      tx[late].request := true;
    end;
  end;
  stamped_count := 0;
  faults := 0;
  finish_hit := false;
  epoch := 0;
  for e : end_t do
    resets[e] := 0;
    ends[e].mode := RUNNING;
    ends[e].initiator := false;
    ends[e].resend := false;
    undefine ends[e].closed;
    clear_handshakes(e);
  end;
end;
end;

-- DISTRIBUTOR AT A

ruleset f : flow_t; l : link_t do
  rule "stamp a packet and give it to a link"
    TRAFFIC & stamped_count < PACKETS & ends[END_A].mode = RUNNING & tx[l].enabled & tx[l].count < HELD
  ==>
  var p : packet_t;
  begin
    p := stamped_count;
    packets[p].stamped := true;
    packets[p].flow := f;
    packets[p].seq := tx_seq[f];
    packets[p].epoch := epoch;
    tx_seq[f] := (tx_seq[f] + 1) % SEQS;
    tx[l].held[tx[l].count] := p;
    tx[l].count := tx[l].count + 1;
    stamped_count := stamped_count + 1;

    -- The store rows of a link are used as a ring, so the HELD-th packet written after the
    -- released one takes its row.
    if tx[l].released & tx[l].later < HELD then
      tx[l].later := tx[l].later + 1;
    end;
  end;
end;

-- TRANSMITTER AT A

ruleset l : link_t do
  rule "transmit a symbol"
    tx[l].enabled & forward[l].count < CHANNEL
    & (tx[l].stomp | tx[l].request | tx[l].respond | tx[l].restart
       | (!tx[l].in_packet & symbol_due(END_A, l))
       | (tx[l].mode = TX_RUN & (tx[l].in_packet | tx[l].sent < tx[l].count)))
  ==>
  begin
    if tx[l].stomp then
      send_forward(l, STOMP, 0, 0);
      tx[l].stomp := false;
    elsif tx[l].request then
      send_forward(l, LINK_REQUEST, 0, 0);
      tx[l].request := false;
    elsif tx[l].respond then
      send_forward(l, LINK_RESPONSE_A, 0, 0);
      tx[l].respond := false;
    elsif tx[l].restart then
      send_forward(l, RESTART, 0, 0);
      tx[l].restart := false;
    elsif tx[l].in_packet then
      send_forward(l, EOP, 0, 0);
      if tx[l].released then
        forward[l].slot[forward[l].count-1].stale := tx[l].later = HELD;
      else
        tx[l].sent := tx[l].sent + 1;
      end;
      tx_close(l);
    elsif request_due(END_A, l) then
      if holds_ack(END_A) then
        send_forward(l, TRUNK_AGAIN, 0, 0);
      else
        send_forward(l, TRUNK_REQUEST, 0, 0);
      end;
      ends[END_A].link[l].send_request := false;
    elsif ack_due(END_A, l) then
      send_forward(l, TRUNK_ACK, 0, 0);
      ack_sent(END_A, l);
    elsif done_due(END_A, l) then
      send_forward(l, TRUNK_DONE, 0, 0);
      ends[END_A].link[l].send_done := false;
    elsif finish_due(END_A, l) then
      send_forward(l, TRUNK_FINISH, 0, 0);
      ends[END_A].link[l].send_finish := false;
    else
      send_forward(l, SOP, (tx[l].base + tx[l].sent) % ACKIDS, tx[l].held[tx[l].sent]);
      tx[l].in_packet := true;
      tx[l].open := true;
      tx[l].open_early := false;
    end;
  end;

  -- The acknowledge timer expires only when nothing is in flight on the link. It also runs
  -- while a restart symbol of the partner is awaited.
  rule "acknowledge timeout"
    tx[l].enabled & !tx[l].request & !tx[l].in_packet & !tx[l].respond & !symbol_due(END_A, l)
    & forward[l].count = 0 & reverse[l].count = 0
    & (tx[l].sent > 0 | tx[l].mode != TX_RUN | awaiting(END_A, l))
  ==>
  begin
    tx[l].request := true;
    if tx[l].mode = TX_RUN then
      tx[l].mode := TX_RECOVER;
    end;
  end;

  rule "symbol at A"
    reverse[l].count > 0
  ==>
  var s : reverse_symbol; k : ackid_t; outstanding : held_t;
  begin
    s := reverse[l].slot[0];
    remove_reverse(l, 0);
    if tx[l].enabled then
      switch s.kind
      case ACCEPTED:
        if tx[l].sent > 0 | tx[l].open then
          k := offset(l, s.ackid);
          if k < tx[l].sent then
            tx_accept(l, k + 1);
          elsif k = tx[l].sent & !EARLY_RECOVERY & tx[l].in_packet & !tx[l].released then
            release_open(l);
          elsif k = tx[l].sent & EARLY_RECOVERY & tx[l].open then
            -- early acceptance: counted, and recovery unless one is already under way
            tx[l].open_early := true;
            if tx[l].mode = TX_RUN & !tx[l].request & !tx[l].restart then
              tx_stop(l);
              tx[l].request := true;
              tx[l].mode := TX_RECOVER;
            end;
          end;
        end;
      case RETRY:
        outstanding := tx[l].sent;
        if tx[l].in_packet & !tx[l].released then outstanding := outstanding + 1; end;
        if tx[l].mode != TX_RUN then
          -- a link-response is awaited and settles the link
        elsif offset(l, s.ackid) < outstanding then
          tx_stop(l);
          tx[l].open := false;
          tx[l].open_early := false;
                  tx[l].restart := true;
          tx[l].sent := offset(l, s.ackid);
        else
          tx_stop(l);
          tx[l].request := true;
          tx[l].mode := TX_RECOVER;
        end;
      case NOT_ACCEPTED:
        if tx[l].mode = TX_RUN then
          tx_stop(l);
          tx[l].request := true;
          tx[l].mode := TX_RECOVER;
        end;
      case LINK_RESPONSE:
        if tx[l].mode = TX_RUN | tx[l].request then
          -- answer to an earlier link-request, already settled or about to be asked again
        elsif tx[l].mode = TX_START then
          tx[l].base := s.ackid;
          tx[l].sent := 0;
          tx[l].mode := TX_RUN;
          after_exchange(END_A, l);
        elsif offset(l, s.ackid) <= tx[l].sent then
          tx_accept(l, offset(l, s.ackid));
          tx[l].open := false;
          tx[l].open_early := false;
                  tx[l].sent := 0;
          tx[l].mode := TX_RUN;
          after_exchange(END_A, l);
        elsif EARLY_RECOVERY & tx[l].open & tx[l].open_early & offset(l, s.ackid) = tx[l].sent + 1 then
          -- B counted the open packet: it goes again whole under the ackID after it
          tx_accept(l, tx[l].sent);
          tx[l].open := false;
          tx[l].open_early := false;
                  tx[l].base := s.ackid;
          tx[l].sent := 0;
          tx[l].mode := TX_RUN;
          after_exchange(END_A, l);
        else
          assert ADOPT_AFTER_RESET "link-response outside the outstanding range: link stops";
          for i : 0..HELD-1 do
            if i < tx[l].sent then
              packets[tx[l].held[i]].lost := true;
            end;
          end;
          tx[l].base := s.ackid;
          tx[l].sent := 0;
          tx[l].mode := TX_RUN;
          after_exchange(END_A, l);
        end;
      case LINK_REQUEST_B:
        tx[l].respond := true;
        link_request_seen(END_A, l);
      case TRUNK_REQUEST_B:
        restart_request_seen(END_A, l, s.reset, false);
      case TRUNK_AGAIN_B:
        restart_request_seen(END_A, l, s.reset, true);
      case TRUNK_ACK_B:
        restart_ack_seen(END_A, l);
      case TRUNK_DONE_B:
        restart_done_seen(END_A, l);
      case TRUNK_FINISH_B:
        restart_finish_seen(END_A, l);
      end;
    end;
  end;
end;

-- TRANSMITTER AT B (control symbols only)

ruleset l : link_t do
  rule "control symbol from B"
    btx[l].enabled & reverse[l].count < CHANNEL & (btx[l].request | symbol_due(END_B, l))
  ==>
  begin
    if btx[l].request then
      send_reverse(l, LINK_REQUEST_B, 0);
      btx[l].request := false;
    elsif request_due(END_B, l) then
      if holds_ack(END_B) then
        send_reverse(l, TRUNK_AGAIN_B, 0);
      else
        send_reverse(l, TRUNK_REQUEST_B, 0);
      end;
      ends[END_B].link[l].send_request := false;
    elsif ack_due(END_B, l) then
      send_reverse(l, TRUNK_ACK_B, 0);
      ack_sent(END_B, l);
    elsif done_due(END_B, l) then
      send_reverse(l, TRUNK_DONE_B, 0);
      ends[END_B].link[l].send_done := false;
    else
      send_reverse(l, TRUNK_FINISH_B, 0);
      ends[END_B].link[l].send_finish := false;
    end;
  end;

  rule "link-request timeout at B"
    btx[l].enabled & !btx[l].request & !symbol_due(END_B, l)
    & forward[l].count = 0 & reverse[l].count = 0
    & (!btx[l].up | awaiting(END_B, l))
  ==>
  begin
    btx[l].request := true;
  end;
end;

-- RECEIVER AT B

ruleset l : link_t do
  rule "symbol at B"
    forward[l].count > 0 & reverse[l].count < CHANNEL
  ==>
  var s : forward_symbol;
  begin
    s := forward[l].slot[0];
    pop_forward(l);
    if !btx[l].enabled then
      -- a disabled link drops every received word
    elsif s.kind = LINK_REQUEST then
      rx_discard(l);
      send_reverse(l, LINK_RESPONSE, rx[l].expected);
      rx[l].state := RX_OK;
      link_request_seen(END_B, l);
    elsif s.kind = LINK_RESPONSE_A then
      if !btx[l].request then
        btx[l].up := true;
        after_exchange(END_B, l);
      end;
    elsif s.kind = TRUNK_REQUEST | s.kind = TRUNK_AGAIN then
      restart_request_seen(END_B, l, s.reset, s.kind = TRUNK_AGAIN);
    elsif s.kind = TRUNK_ACK then
      restart_ack_seen(END_B, l);
    elsif s.kind = TRUNK_DONE then
      restart_done_seen(END_B, l);
    elsif s.kind = TRUNK_FINISH then
      restart_finish_seen(END_B, l);
    elsif rx[l].state = RX_RETRY_STOPPED then
      if s.kind = RESTART then
        rx[l].state := RX_OK;
      end;
    elsif rx[l].state = RX_ERROR_STOPPED then
      -- discarded until link-request
    else
      switch s.kind
      case SOP:
        assert !rx[l].active "SOP inside a packet";
        if s.ackid != rx[l].expected then
          rx_error(l);
        elsif ends[END_B].mode = RESTARTING & discards_until_seen(END_B) & !ends[END_B].link[l].seen then
          -- sent before the partner restarted: accepted and thrown away
          rx[l].active := true;
          rx[l].drop := true;
          rx[l].packet := s.packet;
          rx[l].ackid := s.ackid;
          rx[l].corrupt := s.corrupt;
        elsif ends[END_B].mode = RESTARTING | !admit(l) then
          send_reverse(l, RETRY, s.ackid);
          rx[l].state := RX_RETRY_STOPPED;
        else
          rx[l].active := true;
          rx[l].packet := s.packet;
          rx[l].ackid := s.ackid;
          rx[l].corrupt := s.corrupt;
          allocate(l, s.packet);
        end;
      case EOP:
        -- After a reset of B the tail of a cut packet arrives with no packet open.
        if !rx[l].active | rx[l].corrupt then
          rx_error(l);
        else
          if !rx[l].early then
            send_reverse(l, ACCEPTED, rx[l].ackid);
            rx[l].expected := (rx[l].expected + 1) % ACKIDS;
          end;
          assert !s.stale "packet taken in with data other than what was sent";
          assert numbered_at_a(l, rx[l].packet, rx[l].ackid)
            "packet taken in under an ackID that A gave another packet";
          if rx[l].drop then
            packets[rx[l].packet].discarded := true;
          else
            enqueue(l);
          end;
          rx_idle(l);
        end;
      case STOMP:
        rx_discard(l);
      case RESTART:
        -- Seen after a reset of B cut a retry exchange short. The receiver is already running.
      case BAD_SYMBOL:
        cut_at_b(l);
        rx_error(l);
      end;
    end;
  end;
end;

-- END OF A RESTART

-- An initiator that was not asked ends in the cycle in which it announces.
ruleset e : end_t do
  rule "announce the finish"
    FINISH_COMMAND & may_announce(e)
  ==>
  begin
    announce_finish(e);
    if !asked(e) then
      end_restart(e);
    end;
  end;

  rule "restart complete"
    ends[e].mode = RESTARTING & restart_complete(e)
  ==>
  begin
    end_restart(e);
  end;

  rule "restart timer expires"
    FINISH_COMMAND & ends[e].mode = RESTARTING & (!ends[e].initiator | any_link_up(e))
    & trunk_quiet() & !progress_coming(e) & timer_may_expire(e)
  ==>
  begin
    if ends[e].initiator & !ends[e].announced then
      announce_finish(e);
    end;
    end_restart(e);
  end;
end;

-- RELEASE LOOP AT B

ruleset l : link_t do
  rule "release an eligible head"
    queue[l].count > 0 & distance(queue[l].slot[0].seq, queue[l].slot[0].flow) = 0
  ==>
  begin
    deliver(l);
  end;

  rule "drop a late head"
    LATE_DROP & queue[l].count > 0 & distance(queue[l].slot[0].seq, queue[l].slot[0].flow) >= HALF
  ==>
  var d : descriptor;
  begin
    d := queue[l].slot[0];
    assert packets[d.packet].delivered | packets[d.packet].skipped "good packet dropped as late";
    release_block(d.block, d.packet);
    pop_queue(l);
  end;
end;

rule "gap timeout"
  gap_expired()
==>
var pick : link_t; found : boolean; best : seq_t; d : seq_t; f : flow_t;
begin
  found := false;
  best := SEQS - 1;
  for l : link_t do
    if queue[l].count > 0 & (!GAP_CHECKS_EARLIER | !earlier_held(l)) then
      d := distance(queue[l].slot[0].seq, queue[l].slot[0].flow);
      if !found | d < best then
        found := true;
        best := d;
        pick := l;
      end;
    end;
  end;
  assert found "gap timeout finds no head to force";
  f := queue[pick].slot[0].flow;
  for p : packet_t do
    if packets[p].stamped & packets[p].flow = f & packets[p].epoch = packets[queue[pick].slot[0].packet].epoch
       & distance(packets[p].seq, f) < best then
      assert packets[p].lost | packets[p].at_risk | packets[p].delivered | packets[p].discarded
        "gap release skips a good packet";
      packets[p].skipped := true;
    end;
  end;
  expected[f] := queue[pick].slot[0].seq;
  deliver(pick);
end;

-- ENABLING A LINK

-- A core reset lasts far longer than a link's flight time, so nothing that the reset end sent
-- before it is still on its way, on any link, when the first link is enabled again.
function may_enable_at_a(l : link_t) : boolean;
begin
  return !tx[l].enabled
         & (!tx[l].quiet | (reverse[l].count = 0 & forall k : link_t do forward[k].count = 0 end));
end;

function may_enable_at_b(l : link_t) : boolean;
begin
  return !btx[l].enabled
         & (!btx[l].quiet | (forward[l].count = 0 & forall k : link_t do reverse[k].count = 0 end));
end;

procedure enable_at_a(l : link_t);
begin
  tx[l].enabled := true;
  tx[l].quiet := false;
  tx[l].mode := TX_START;
  tx[l].request := true;
end;

procedure enable_at_b(l : link_t);
begin
  btx[l].enabled := true;
  btx[l].quiet := false;
  btx[l].up := false;
  btx[l].request := true;
end;

-- LINK FAULTS

-- With early acceptance, a link fault comes only after it.
function link_fault_open() : boolean;
begin
  return faults < FAULTS & (!EARLY_ACCEPT | faults > 0);
end;

ruleset l : 0..0; i : 0..CHANNEL-1; data : boolean do
  rule "corrupt a symbol toward B"
    LINK_FAULTS & link_fault_open() & i < forward[l].count & (forward[l].slot[i].kind = SOP | !data)
  ==>
  begin
    if data then
      forward[l].slot[i].corrupt := true;
    else
      undefine forward[l].slot[i];
      forward[l].slot[i].kind := BAD_SYMBOL;
    end;
    faults := faults + 1;
  end;
end;

-- A's receiver sees a bad CRC-5 and discards the symbol. Its own recovery runs on the
-- other direction, which carries no packets here, so the symbol is simply lost.
ruleset l : 0..0; i : 0..CHANNEL-1 do
  rule "corrupt a symbol toward A"
    LINK_FAULTS & link_fault_open() & i < reverse[l].count
  ==>
  begin
    remove_reverse(l, i);
    faults := faults + 1;
  end;
end;

-- Faults hit link 0 only, which keeps the run inside five minutes. The links are alike, and
-- link 1 still carries either flow.
ruleset l : 0..0 do
  rule "disable the link at A"
    LINK_FAULTS & link_fault_open() & tx[l].enabled
  ==>
  begin
    for i : 0..HELD-1 do
      if i < tx[l].count then
        packets[tx[l].held[i]].lost := true;
      end;
    end;
    undefine tx[l].held;
    tx[l].count := 0;
    tx[l].sent := 0;
    tx_close(l);
    tx[l].stomp := false;
    tx[l].restart := false;
    tx[l].request := false;
    tx[l].respond := false;
    tx[l].enabled := false;
    faults := faults + 1;
  end;

  -- The link layer of B restarts alone, as after a loss of sync. The reorder buffer and the
  -- expected sequences are kept.
  rule "reset the link at B"
    LINK_FAULTS & LINK_RESET_B & link_fault_open()
  ==>
  begin
    for i : 0..HELD-1 do
      if i < tx[l].count then
        packets[tx[l].held[i]].at_risk := true;
      end;
    end;
    cut_at_b(l);
    rx_discard(l);
    rx[l].state := RX_OK;
    rx[l].expected := 0;
    faults := faults + 1;
  end;
end;

-- B's receiver accepts a packet at its start, outside the link protocol, and still takes the
-- packet in at its end unless a stomp or a link-request cuts it. It accepts no packet whose
-- CRC will fail, for the reason given at cut_at_b.
ruleset l : 0..0 do
  rule "accept a packet early at B"
    EARLY_ACCEPT & faults = 0 & btx[l].enabled & rx[l].state = RX_OK & rx[l].active
    & !rx[l].drop & !rx[l].early & !rx[l].corrupt & reverse[l].count < CHANNEL
  ==>
  begin
    send_reverse(l, ACCEPTED, rx[l].ackid);
    rx[l].expected := (rx[l].expected + 1) % ACKIDS;
    rx[l].early := true;
    faults := faults + 1;
  end;
end;

-- LINKS OF REVIEW CASE E12

-- The last link is enabled at A only once an end runs, and the one before it never at B. With
-- both ends reset, B then waits on the last link and A on the one before it.
ruleset l : link_t do
  rule "enable the link at A, E12"
    E12_LINKS & may_enable_at_a(l)
    & (l != LINKS - 1 | ends[END_A].mode = RUNNING | ends[END_B].mode = RUNNING)
  ==>
  begin
    enable_at_a(l);
  end;

  rule "enable the link at B, E12"
    E12_LINKS & may_enable_at_b(l) & l != LINKS - 2
  ==>
  begin
    enable_at_b(l);
  end;
end;

-- LINK ENABLE AND CORE RESETS

ruleset l : link_t do
  rule "enable the link at A"
    !E12_LINKS & may_enable_at_a(l)
  ==>
  begin
    enable_at_a(l);
  end;

  rule "enable the link at B"
    !E12_LINKS & may_enable_at_b(l)
  ==>
  begin
    enable_at_b(l);
  end;
end;

rule "core reset at A"
  CORE_RESETS & RESET_A & faults < FAULTS & (!RESET_WINDOW | stamped_count = 1)
==>
begin
  reset_a();
  faults := faults + 1;
end;

rule "core reset at B"
  CORE_RESETS & RESET_B & faults < FAULTS & (!RESET_WINDOW | stamped_count = 1)
==>
begin
  reset_b();
  faults := faults + 1;
end;

rule "core reset at both ends"
  CORE_RESETS & RESET_BOTH & faults < FAULTS & (!RESET_WINDOW | stamped_count = 1)
==>
begin
  reset_a();
  reset_b();
  faults := faults + 1;
end;

rule "second core reset at A"
  SECOND_RESET & faults = FAULTS & resets[END_A] = 1
  & ends[END_B].mode = RESTARTING & !ends[END_B].initiator
==>
begin
  reset_a();
end;

-- FINISH FAULTS

-- A corrupted finish fails its CRC-5 at B, which answers with packet-not-accepted.
ruleset l : link_t; i : 0..CHANNEL-1; corrupt : boolean do
  rule "corrupt or lose a finish toward B"
    FINISH_FAULTS & (FINISH_CORRUPT | !corrupt) & !finish_hit & i < forward[l].count
    & forward[l].slot[i].kind = TRUNK_FINISH
  ==>
  begin
    if corrupt then
      undefine forward[l].slot[i];
      forward[l].slot[i].kind := BAD_SYMBOL;
    else
      remove_forward(l, i);
    end;
    finish_hit := true;
  end;
end;

ruleset l : link_t; i : 0..CHANNEL-1 do
  rule "lose a finish toward A"
    FINISH_FAULTS & !finish_hit & i < reverse[l].count & reverse[l].slot[i].kind = TRUNK_FINISH_B
  ==>
  begin
    remove_reverse(l, i);
    finish_hit := true;
  end;
end;

-- PROPERTIES

invariant "every block has exactly one holder"
  forall b : block_t do
    isundefined(owner[b]) = (holders(b) = 0) & holders(b) <= 1
  end;

invariant "a packet is held in one store row at most"
  forall p : packet_t do
    forall l : link_t do forall i : 0..HELD-1 do
      forall k : link_t do forall j : 0..HELD-1 do
        !(i < tx[l].count & j < tx[k].count & tx[l].held[i] = p & tx[k].held[j] = p & (l != k | i != j))
      end end
    end end
  end;

invariant "descriptors within the queue limit"
  forall l : link_t do blocks_of(l) <= QUEUE end;

invariant "a dropped or skipped packet was counted lost or cut by a reset"
  forall p : packet_t do
    !packets[p].skipped | packets[p].lost | packets[p].at_risk | packets[p].delivered
    | packets[p].discarded
  end;

invariant "a packet of the current epoch is never thrown away once A runs"
  forall p : packet_t do
    !(packets[p].stamped & packets[p].discarded & packets[p].epoch = epoch
      & ends[END_A].mode = RUNNING & ends[END_B].mode = RUNNING)
  end;

liveness "every packet is delivered or accounted for"
  !CHECK_LIVENESS
  | ((stamped_count = PACKETS | !TRAFFIC)
     & ends[END_A].mode = RUNNING & ends[END_B].mode = RUNNING
     & (forall l : link_t do queue[l].count = 0 & !rx[l].active & tx[l].count = 0 end)
     & (forall p : packet_t do
          !packets[p].stamped | packets[p].delivered | packets[p].lost | packets[p].at_risk
          | packets[p].discarded
        end));
