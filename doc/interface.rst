Interface
=========

``srio_trunk`` is one trunk port of the payload switch. Packets from the fabric are hashed to a
flow, stamped with a per-flow sequence, spread over four 1x LP-Serial links and kept in a
retransmit store until the partner accepts them. Packets from the four links are checked,
acknowledged, written to a reorder buffer and released to the fabric in per-flow sequence
order. A packet that leaves ``fabric_out`` at the far end is bit for bit the packet that
entered ``fabric_in`` here.

These notes give what can be seen at the ports and registers. Everything runs on ``clk``
(8.474 ns) except the AXI4-Lite channels, which run on ``axi_clk``, the core clock divided by
two with rising edges aligned. The number of flows is the parameter ``FLOWS`` (32 to 128,
planned 64) and reads back in the ``FLOWS`` register.

Ports
-----

Every output comes straight from a flop. Link receive, ``fabric_in`` and the AXI inputs go into
a flop first. In the module header the ports follow the order of the table, with link 0 to 3
each giving receive then transmit.

.. list-table::
   :header-rows: 1
   :widths: 34 6 8 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronized inside
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (0 in RTL, the chains are stitched in the flow)
   * - ``linkN_rx_valid``
     - in
     - 1
     - receive word valid, N = 0 to 3
   * - ``linkN_rx_data``
     - in
     - 32
     - receive word, character 0 in bits 31:24
   * - ``linkN_rx_k``
     - in
     - 4
     - control character flags, ``k[3]`` for character 0 to ``k[0]`` for character 3
   * - ``linkN_tx_valid``
     - out
     - 1
     - transmit word valid
   * - ``linkN_tx_ready``
     - in
     - 1
     - PCS takes the word when valid and ready are both high; valid and the word stay steady
       until the PCS takes them
   * - ``linkN_tx_data``
     - out
     - 32
     - transmit word
   * - ``linkN_tx_k``
     - out
     - 4
     - control character flags
   * - ``fabric_in_valid``, ``fabric_in_ready`` (out)
     - in
     - 1
     - egress packets from the fabric, transfer when both are high
   * - ``fabric_in_sop``, ``fabric_in_eop``
     - in
     - 1
     - first and last word of a packet
   * - ``fabric_in_empty``
     - in
     - 4
     - unused bytes at the end of the eop word
   * - ``fabric_in_data``
     - in
     - 128
     - packet word
   * - ``fabric_out_valid`` (out), ``fabric_out_ready``
     - out
     - 1
     - ingress packets to the fabric, transfer when both are high; valid and the word stay
       steady until taken
   * - ``fabric_out_sop``, ``fabric_out_eop``
     - out
     - 1
     - first and last word of a packet
   * - ``fabric_out_empty``
     - out
     - 4
     - unused bytes at the end of the eop word
   * - ``fabric_out_data``
     - out
     - 128
     - packet word
   * - ``s_axi_awvalid``, ``s_axi_awready`` (out), ``s_axi_awaddr``, ``s_axi_awprot``
     - in
     - 1, 1, 12, 3
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready`` (out), ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 1, 1, 32, 4
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready`` (in), ``s_axi_bresp``
     - out
     - 1, 1, 2
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready`` (out), ``s_axi_araddr``, ``s_axi_arprot``
     - in
     - 1, 1, 12, 3
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready`` (in), ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 1, 1, 32, 2
     - read data

Packets
-------

A packet is 8 to 276 bytes long, a multiple of 4 bytes. Byte 0 comes first. Other lengths are
not supported, and the fabric never delivers them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0
     - bits 7:3 ackID (on the link only), bits 2:0 reserved 0
   * - 1
     - bits 7:6 prio, 5:4 tt (only 00 is used), 3:0 ftype
   * - 2 to 3
     - trunk tag: bits 15:9 flow index, bits 8:0 sequence
   * - 4
     - destination ID
   * - 5
     - source ID
   * - 6 on
     - carried unchanged

The fabric delivers the ackID and the trunk tag as 0. We write the tag on egress and the link
transmitter writes the ackID. On ingress both are cleared to 0 again before ``fabric_out``.

Fabric words are 128 bits and big-endian, so byte 0 of the word is in bits 127:120. A packet of
L bytes takes ceil(L/16) words, and a one-word packet has ``sop`` and ``eop`` set together.
``empty`` is 0, 4, 8 or 12 on the eop word and 0 elsewhere. ``fabric_in`` may drop valid
anywhere, inside a packet too.

A packet is open at ``fabric_in`` from its sop word to its eop word. A word without ``sop``
while no packet is open is dropped and counts in ``FABRIC_IN_DROPS``. No packet is open after a
core reset, so the rest of a packet that a reset cut is dropped word by word up to the next
``sop``. A word with ``sop`` while a packet is open is not supported, and the fabric never
sends one. Release 1.3 and earlier passed a word without ``sop`` after a reset to link 0 as part
of a packet, which then read store rows left from before the reset.

Link words and control symbols
------------------------------

A link word holds four characters, character 0 in bits 31:24. The PCS removes idles on receive
and fills them on transmit, so every valid word is a packet word or a control symbol. At line
rate ``linkN_tx_ready`` is high on two cycles in three.

A control symbol fills one word. Character 0 is the delimiter with ``k = 4'b1000`` and bits
23:0 hold the symbol:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 23:21
     - stype0
   * - 20:16
     - parameter0
   * - 15:11
     - parameter1
   * - 10:8
     - stype1
   * - 7:5
     - cmd
   * - 4:0
     - CRC-5

The delimiter is /PD/ (K28.3, 8'h7C) when stype1 is start-of-packet, stomp, end-of-packet,
restart-from-retry or link-request, and /SC/ (K28.0, 8'h1C) when stype1 is NOP or
trunk-restart. A received word
with ``k = 4'b1000`` and character 0 equal to 8'h1C or 8'h7C is a control symbol. Any other word
with a ``k`` bit set holds an illegal character.

.. list-table:: stype0, sent on behalf of the receiver
   :header-rows: 1
   :widths: 10 24 30 36

   * - Code
     - Name
     - parameter0
     - parameter1
   * - 000
     - packet-accepted
     - ackID of the packet
     - 5'h1F
   * - 001
     - packet-retry
     - ackID of the packet
     - 5'h1F
   * - 010
     - packet-not-accepted
     - ackID expected
     - cause: 1 unexpected ackID, 2 bad control symbol, 4 bad packet CRC, 5 illegal character
   * - 100
     - status
     - ackID expected by this receiver
     - 5'h1F
   * - 110
     - link-response
     - ackID expected by this receiver
     - 5'b10000 (port OK)
   * - 011, 101, 111
     - reserved
     - never sent, ignored on receive
     -

.. list-table:: stype1, sent by the transmitter
   :header-rows: 1
   :widths: 10 40 50

   * - Code
     - Name
     - cmd
   * - 000
     - start-of-packet
     - 000
   * - 001
     - stomp
     - 000
   * - 010
     - end-of-packet
     - 000
   * - 011
     - restart-from-retry
     - 000
   * - 100
     - link-request
     - 100 (input-status, the only one used)
   * - 110
     - trunk-restart (see *Trunk restart*)
     - 000 request, 001 acknowledge, 010 done, 011 finish, 100 request again
   * - 111
     - NOP
     - 000
   * - 101
     - not sent, ignored on receive
     -

A side with nothing to say carries status (stype0) or NOP (stype1). The transmitter may combine
a pending stype0 and stype1 in one symbol, and the receiver acts on both sides of every symbol.

CRC-5 uses x^5 + x^4 + x^2 + 1 with the register preset to 5'b11111. Symbol bits 23 down to 5 are
fed MSB first and the register goes into bits 4:0 without inversion. Per bit, ``fb = crc[4] ^
bit``, the register shifts left by one, and it is XORed with 5'b10101 when ``fb`` is 1.

CRC-16 uses x^16 + x^12 + x^5 + 1 (0x1021), preset 16'hFFFF, MSB first and no final inversion. It
runs over the packet bytes in order with the first 6 bits (ackID and the first reserved bit)
taken as 0. A packet of L bytes takes L/4 + 1 link words:

* L <= 80: the L/4 data words, then ``{CRC[15:0], 16'h0000}``.
* L > 80: 20 data words (bytes 0 to 79), then ``{interim CRC, bytes 80..81}``,
  ``{bytes 82..85}`` and so on to ``{bytes L-2..L-1, final CRC}``. The interim CRC covers bytes 0
  to 79, and the final CRC continues over the interim CRC bytes and the rest of the data.

The receiver checks only the final CRC. Running the CRC over everything, both CRC fields
included, leaves 16'h0000.

Link behaviour
--------------

A packet goes out as a start-of-packet symbol, the packet words and an end-of-packet symbol.
The first packet word carries the ackID in bits 31:27. Control symbols may sit between the words
of a packet. Only start-of-packet, end-of-packet, stomp, restart-from-retry and link-request end
it, and a receiver also takes a start-of-packet as the end of the previous packet. When the next
word of a started packet has not yet come from the store (a pause on ``fabric_in``), the
transmitter sends status symbols, so ``linkN_tx_valid`` stays high from the start-of-packet
symbol to the end-of-packet symbol.

Receiver. It holds an expected ackID (5 bits, 0 after reset) and is in one of three states: OK,
input-retry-stopped or input-error-stopped.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event in OK
     - Answer and next state
   * - packet with the expected ackID, good CRC, admitted at its start
     - packet-accepted(ackID), expected + 1, packet goes to the reorder buffer
   * - ackID other than expected (first word)
     - packet-not-accepted(expected, 1), packet discarded, input-error-stopped
   * - bad CRC-16 (at the end)
     - packet-not-accepted(expected, 4), blocks returned, input-error-stopped
   * - bad CRC-5
     - packet-not-accepted(expected, 2), input-error-stopped
   * - a word with a ``k`` bit that is no control symbol
     - packet-not-accepted(expected, 5), input-error-stopped
   * - data word or end-of-packet outside a packet, packet longer than 70 link words
     - packet-not-accepted(expected, 5), input-error-stopped
   * - no room at the packet's start (see admission), judged at its second word
     - packet-retry(ackID), packet discarded, input-retry-stopped
   * - stomp
     - packet in progress discarded, no answer
   * - restart-from-retry
     - packet in progress discarded, no answer

In input-retry-stopped every word is discarded until restart-from-retry, which returns to OK.
In input-error-stopped every word is discarded until link-request. The stype0 half of every good
symbol is acted on in every receiver state. A link-request/input-status
is answered in every state with link-response(expected, port OK), discards a packet in progress
and returns to OK. Answers leave on the link's own transmitter in the order of their events, as
soon as it can send them, and may sit inside an outgoing packet.

Transmitter. Packets take ackIDs in order, and a link holds at most 31 packets, sent and not yet
accepted or not yet sent. The distributor keeps that limit. A packet is *held* from its first
word at the link until it is released from the store. A symbol counts as sent in the cycle in
which it is chosen for the transmitter's output register. While ``linkN_tx_ready`` is low, one
more word is chosen into a skid register behind the output register. It counts as sent when
chosen and leaves after the stall. A packet is *outstanding* from the
sending of its start-of-packet until it is accepted. A retry or
link-response that resumes sending at packet e makes e and every packet after it not outstanding
until each is sent again. The *open packet* is the last packet started, from its start-of-packet
until its end-of-packet is sent. A packet ended by stomp stays open until the link-response,
retry, disable or restart that follows.

* packet-accepted(a): when a is outstanding and not open, every outstanding packet from the
  oldest up to a is released from the store. When a is held but open or not outstanding, the
  symbol is an early acceptance (below). When a is not held, it is ignored.
* packet-retry(a): a packet in progress is ended with stomp, restart-from-retry is sent, and
  sending resumes with packet a. Packets before a stay outstanding. When a is not outstanding,
  it is handled as packet-not-accepted.
* packet-not-accepted: a packet in progress is ended with stomp, link-request/input-status is
  sent and the transmitter waits for link-response. Its ackID e accepts every packet before e
  when e is outstanding or equals the next ackID, and sending resumes at e. While a packet is
  open, e may name the open packet but not the next ackID, which only a partner that accepted
  the open packet early can give (below) and is otherwise taken as a reset partner's. When e
  lies outside that range the partner has been reset: e becomes the
  ackID of the oldest held packet, the held packets are renumbered and all are sent again, and
  those already sent count in ``TX_LOST``.
* From the decision to send link-request or restart-from-retry until the link-response arrives
  or the restart-from-retry is sent, packet-retry and packet-not-accepted are ignored and not
  counted.
  A link-response is acted on only while one is awaited, after the link-request has been sent.
  While one is awaited, each expiry of the timer sends link-request again, and the first
  link-response that arrives ends the wait, also in a cycle in which the timer expires. The
  link-responses to the repeated link-requests then find none awaited and are ignored.
  packet-accepted is acted on in every state.
* Acknowledge timeout: a timer runs while packets are outstanding or a link-response is awaited.
  It starts when a packet's start-of-packet or a link-request leaves and starts again at every
  acceptance, retry or link-response. When it has counted ``ACK_TIMEOUT`` cycles,
  link-request/input-status leaves in the next cycle. A count completed while a packet is being
  sent waits for that packet's end-of-packet as long as the packet's words keep coming. The
  link-request then leaves two cycles after it, and no packet starts in between, so a short
  timeout never cuts a packet that is flowing. An acceptance, retry or link-response that arrives
  before that end-of-packet starts the count again. A packet that waits for store words (a pause
  on ``fabric_in``) is ended with stomp and the link-request leaves, so a pause never holds the
  recovery.
* Link start: after a core reset and whenever the link's ``LINK_ENABLE`` bit goes from 0 to 1,
  the transmitter sends link-request/input-status and sends no packet until the link-response
  arrives. It takes that ackID as its next ackID and renumbers any held packets from there.
  Until then ``LINK_STATUS`` shows the link down. Bit 24 (link up) is cleared only by a link
  start (core reset, enable, and the start of every enabled link when a trunk restart begins at
  a responder or ends) and set by the link-response that follows. An output error recovery
  leaves it set.
* A disabled link keeps ``linkN_tx_valid`` low, drops every received word and releases every
  packet it held, which count in ``TX_LOST``. The distributor picks no disabled link. When the
  link's packet is still coming from ``fabric_in`` at the disable, its remaining words are taken
  and written to the link's store region, and the packet is released and counted at its last
  word. A link enabled again before that word holds the packet whole and sends it after its
  link-response. The receiver keeps its expected ackID and returns to OK.

Early acceptance. A receiver accepts a packet only after its end and CRC, so a packet-accepted
that names a held packet which is open or not outstanding is outside the link protocol. It
releases nothing and counts in ``EARLY_ACCEPTS n``, and the transmitter handles it as an
unexpected acknowledge:

* When the transmitter is sending normally, it starts the output error recovery as for
  packet-not-accepted. A packet in progress is ended with stomp, link-request/input-status is
  sent and the transmitter waits for link-response. An early acceptance that arrives while it
  already waits for link-response, or while its link-request or restart-from-retry is still to
  be sent, is only counted.
* The link-response resynchronizes the link on the partner's expected ackID e. When e names an
  outstanding packet or the open packet, the packets before e are accepted and sending resumes
  at e, as in any recovery. When e is the ackID after the open packet and the partner has
  accepted the open packet early, the partner counts it as received although its end never
  left. The packets before the open packet are accepted, the open packet is sent again whole
  under ackID e, and the held packets behind it are renumbered from there. Such a link-response
  is not counted in ``EARLY_ACCEPTS n``. Any other e, and the ackID after the open packet
  without an early acceptance of it, is a reset partner, handled as above.

So a packet leaves the store only after its end-of-packet has been sent, and no packet is
released while it is being sent again. No packet goes out with data other than the fabric's,
``backlog_words`` stays exact, and a packet-retry or packet-not-accepted that follows an early
acceptance finds the transmitter in step. A partner that accepts every packet early keeps the
link in recovery, because each packet is stomped and sent again, and ``EARLY_ACCEPTS n`` grows
by one for each try. The link stays up and keeps taking packets up to its limits, so software
should disable such a link. An acceptance that reaches the transmitter after the packet's
end-of-packet has been sent cannot be told from a conforming one. If such a partner then drops
the packet, it is lost without any count at this end.

Release 1.3 and earlier took an early acceptance as an acceptance. The packet was released while
its words were still coming, the release freed a length left in the packet table by an older
packet, and the link's ``backlog_words`` stayed wrong until the next core reset. A stalled link
could then overwrite the packet's store words before they were sent, and a reject between the
acceptance and the packet's end put the transmitter out of step with its packets.

Flow hash and link pick
-----------------------

The hash is taken at a packet's first word, in 16-bit arithmetic with shifted-out bits dropped,
and ``flow = (h * FLOWS) >> 16`` with the full product::

    key  = {prio[1:0], destID[7:0], srcID[7:0]}
    h    = key[15:0] ^ {key[17:16], 14'b0} ^ HASH_SALT[15:0]
    h    = h ^ (h << 5) ^ (h >> 7)
    flow = (h * FLOWS) >> 16
    hashed_link = h[1:0]

Each flow has a 9-bit transmit sequence, 0 after reset. A packet takes the current value and the
sequence steps by one, modulo 512. The tag ``{flow[6:0], seq[8:0]}`` goes into bytes 2 and 3.

A link qualifies when it is enabled, up (``LINK_STATUS`` bit 24), holds fewer than 31 packets
and has store room for an 18-word packet. The pick sees a link go down one cycle late, which
matters only at the end of a trunk restart, when every enabled link starts again. The
distributor therefore forwards no first word for two cycles after a restart ends, and then no link
is up before its link-response. Among those the packet takes the one with the lowest cost,
``backlog_words - (link == hashed_link ? LINK_BIAS : 0)``, signed, ties to the lower link number.
``backlog_words`` counts the 128-bit fabric words held for the link, from their store write
until the packet's release, and ``LINK_BIAS`` is in the same words. Each link's region of the
retransmit store holds 256 of them.
While no link qualifies, ``fabric_in`` takes at most two words, which wait in its input register
and skid, and ``fabric_in_ready`` then stays low.

Reorder buffer and release
--------------------------

The reorder buffer has 256 blocks of two 128-bit lines. Nine blocks are reserved to each link
and 220 are shared. A packet is admitted at its start, before any data is kept, when a maximum
packet (9 blocks) fits without taking another link's reserve or the room set aside for another
link's next packet (below), and the link holds fewer than 53 descriptors, the packet in progress
included. A descriptor stops counting when its packet is released. Up to five released packets
can wait while ``fabric_out`` stalls, one packet of a single line in each of the egress reader's
address, read, capture, skid and output registers. The decision is taken at the packet's second
word.
Otherwise the receiver answers packet-retry. A packet is also answered packet-retry while its link's line assembler is full or the write
port is loaded (*Where requests meet*, reorder write port). While nothing is released, one link alone is admitted 25 maximum
packets (225 of the 229 blocks left to it), and three links together, the fourth idle, 27.

Room for each link's next packet is set aside before the packet starts, in turn over the links,
while it fits beside the blocks that every link holds and has promised (at least its reserve)
and the room already set aside. A link keeps that room until its next packet starts, and the
other links cannot use it meanwhile, so a link that stops sending can hold up to nine blocks
from the others. A packet in progress counts as nine blocks from its admission until its end is
written, so that links admitting packets in the same cycles can never run the free list dry in
mid-packet. A link that holds only its spares (the two free blocks that it keeps ready for its
next lines) and the blocks of a discard on their way back admits its next packet on its own
reserve.
The blocks of a discarded packet go back to the free list from its end, at up to one block
every two cycles behind the egress reader's frees, which go first, without waiting for its
link's queue. A second discard
on a link whose first one is still waiting to be returned is queued as a descriptor instead, and
its blocks return when it reaches the head. A discard descriptor blocks no candidate of the gap
timer (below).

A finished packet becomes a descriptor in its link's queue: first block, flow, sequence and
length in halfwords. The first four descriptors of each queue are held in flops. In every cycle
the release loop looks at each link's head and takes d = (head sequence - expected[flow]) modulo
512:

* d = 0: eligible. One eligible head is released per cycle, round-robin over the links, and
  expected[flow] becomes its sequence plus one.
* 1 <= d <= 255: the head waits.
* d >= 256: the head is late. It is dropped in the same cycle, its blocks return, and
  ``LATE_DROPS`` counts it.

A lost packet (a link disabled with packets in flight, a far end reset) would stall its flow,
so a gap timer resolves it. The timer forces a head only when the head has been queued for a
whole window, so its missing predecessor has been missing at least as long and is not merely on
its way on another link:

* The timer counts every cycle in which a head is present that is not eligible, whatever the
  other links release, and ``fabric_out`` was not stalled (valid high, ready low) in the cycle
  before. A stall holds it,
  because the egress reader then keeps the blocks of released packets and a missing packet may
  be retried for room however long it lasts. The count starts again from 0 after it reaches
  ``GAP_TIMEOUT``.
* A window mark falls in every counted cycle in which the count reaches half of ``GAP_TIMEOUT``,
  rounded up, or ``GAP_TIMEOUT`` itself. A mark and the next but one are therefore at least
  ``GAP_TIMEOUT`` counted cycles apart, also when the timer clears between them.
* For each link the design keeps the number of its descriptors that were queued at each of the
  last three marks, and when the timer clears it takes the newest of these numbers again without
  moving the other two. A link's descriptors leave in order, so these are the first ones of its
  queue. A head is old when it was queued at a mark, or at a clear, that two marks have followed
  since. An old head has waited at least ``GAP_TIMEOUT`` counted cycles. Without a clear in
  between, a head becomes old between ``GAP_TIMEOUT`` and ``GAP_TIMEOUT`` + ceil(``GAP_TIMEOUT``/2)
  counted cycles after it is queued, and a head queued at a clear becomes old when the window
  that starts there runs out.
* When the count first reaches ``GAP_TIMEOUT`` the timer expires, and it stays expired while the
  count runs on. While it is expired and no head is eligible, one old candidate head is forced at
  a time, with at least three cycles between forces. Its flow's expected sequence becomes its
  sequence plus one, and ``GAP_RELEASES`` counts it. A candidate that is not old is never forced,
  and an eligible head is no candidate. When eligible heads on other links have kept the first
  candidate back over a whole mark while it was old, normal releases pause for the few cycles
  until it is forced.
* The timer clears in a cycle in which no head waits (every head present is eligible, or none is
  present), and in a cycle in which it has expired and no head can be forced for a reason other
  than age (no candidate, a refusing link without a head, or no candidate that leads a refusing
  link, below). A normal release of another head does not clear it, nor does a forced release or
  a wait for a candidate to become old. A waiting head therefore ages while other flows move, and
  a lost packet's successor is forced between one window and one and a half after it is queued
  when it is first in the forcing order, the timer does not clear meanwhile and eligible heads
  leave it a cycle, and at most half a window later when they do not. This holds for a head that
  is not safe (below) too, because the table is read for it while it waits, once it has been in
  place for a reading before it becomes old.
  Every predecessor that has been missing for as long as an old head has waited, and that no link
  is refusing for room, is taken as lost, because the timeout exceeds the acknowledge timeout
  plus a maximum packet, a link-request exchange and a replay.
* A candidate is a head that is not late, whose flow has no descriptor with an earlier sequence
  among the sixteen held in flops (earlier: the head's sequence minus the descriptor's, modulo
  512, is 1 to 255, whether the descriptor is late or not), no descriptor in the descriptor table
  of another link with an earlier sequence that is not late, and no earlier sequence in the
  refused tag of another link. A queued descriptor that is not late is therefore never forced
  past. A descriptor counts in the table until it is in the head flops, and one appended in the
  cycle of a force counts as queued after it.
* For each flow the design keeps the number of its descriptors in the descriptor table and a
  lower bound on the sequences among them that are not late. A late descriptor counts as its
  flow's expected sequence there, and a release of the flow raises the bound to the new expected
  sequence. A head is safe when that number is 0 or the bound is not earlier than its sequence,
  and a safe head has no earlier descriptor in the table that is not late. Every other head
  qualifies only once the table has been read for it.
* While a head waits and a head that is present is neither safe nor read for, the design reads
  the table link by link in turn, each link's part from its oldest descriptor to its newest, and
  skips a link whose part no such head needs. It reads one descriptor in each cycle that no refill
  of the head flops needs. From the cycle after the count reaches half of ``GAP_TIMEOUT``, and
  while the timer is expired, refills wait for the reading instead while a waiting head that no
  descriptor or tag is known to come before is neither safe nor read for, except those that a
  link needs to keep two descriptors in its head flops or on their way. Every descriptor read, and
  every descriptor appended meanwhile, is compared with the heads. A head is read for once the
  part of each other link has been read from its start to its end while the head stayed in place,
  and its result is known 4 cycles after the end of the last part. A part takes two cycles more
  than the link has descriptors in the table, and three when it has none, so a head that stays is
  read for within a round of the four links and one more part, at most 280 cycles that the port
  gives the reading with the table full. The result holds until the head moves. A link on which
  it found an earlier descriptor is read again once that link releases or drops a descriptor of
  the head's flow that comes before the head. The timer does not clear for want of a candidate
  while a head that is present is neither safe nor read for.
* A link that has answered packet-retry for room since the timer last cleared is a refusing link.
  Its partner holds the refused packet and those behind it, all stamped after the link's queue, so
  the missing predecessors of a head stamped before that link's head are not among them. A head is
  known to be stamped before another link's head when that head is kept from being a candidate by
  a descriptor (in flops or in the table) or refused tag held on the first head's link, or through
  a chain of such links. A
  candidate leads a refusing link when it is that link's head or is known to be stamped before it.
* Candidates that lead every refusing link with a head come first, then those that lead one of
  them, then the others. Within each group safe candidates come first, then the one with the
  smallest d, ties to the lower link. The first candidate in this order is forced once it is old.
  While it is not old yet, nothing is forced, not even an old candidate further down the order,
  and the timer stays expired until a later mark makes it old. While a refusing link has no
  head, or while refusing links have heads and no candidate leads any of them, nothing is forced
  and the timer clears, because the refused packet and those behind it on that link were stamped
  after the link's queue, and the next window can find a lead once stale tags are dropped
  (below).
* Each link keeps the trunk tag of the last packet that it answered with packet-retry for room,
  from that answer until the packet's good descriptor is queued, or until the good descriptor of
  another packet that the link took in after that answer is queued, because the partner sends in
  order and has then given the refused packet up. A partner that still holds the packet sends it
  again within every window. When the timer has expired and clears without a force (above), a
  refused tag whose link has not refused it again since the previous such clear is dropped,
  because its packet has been lost (a far-end link disable). A packet that is being refused for
  room is therefore not taken as lost, and the tag of a lost one is dropped at the second clear
  without a force after the loss. A link refused for room holds a descriptor or a packet in
  progress, because an empty link always has its reserve, so the trunk cannot stall.

When two links refuse and no candidate leads both, the head that is forced may still wait for a
packet behind one of the refused ones, and that packet is then dropped as late. No rule at this
end can avoid it. Take link 1 with head C2 refusing R1, link 0 with head B6 refusing R0, and
link 2 holding G4 and then B5, with expected sequences C0, G3 and B5. The candidates are C2 and
G4, and neither leads both refusing links. If C0 and C1 were lost and G3 waits behind R1, only C2
may be forced. If G3 was lost and C0 and C1 wait behind R0, stamped after link 0's queue and
before C2, only G4 may be forced. The two cases can reach the design as the same symbols on every
link at the same cycles, because the design sees neither the stamp order across links nor what a
partner holds behind a refused packet, and forcing nothing leaves the buffer full forever. The design forces G4 in both by
the order above, and ``LATE_DROPS`` counts G3 in the first case.

The bound is kept as a lower bound only (it is not raised when a descriptor leaves the table), so
a candidate may be taken as unsafe when it is not. A flow index at or above ``FLOWS`` is not sent
by a conforming partner. Such a packet is never eligible and leaves only by the gap timer. It is
a safe candidate, is always taken as old, and writes no expected sequence when it is forced.

Expected sequences are 0 after reset. A released packet leaves ``fabric_out`` whole, one word a
cycle while ``fabric_out_ready`` is high, with the trunk tag and the ackID bits cleared.

With at most 31 packets held per link and 53 descriptors per queue, a head is at most
3 x (31 + 53) = 252 ahead of its flow's expected sequence, so a packet that waits is never
taken for a late one.

Registers
---------

The registers sit behind a 32-bit AXI4-Lite slave with 12-bit byte addresses. Only word
accesses are meant, and ``addr[1:0]`` is ignored, as are ``AWPROT`` and ``ARPROT``. Writes honour
``WSTRB`` per byte. Every
response is OKAY, except the SLVERR described under resets. Reserved addresses read 0 and
ignore writes, and bits outside the listed fields read 0 and ignore writes. AW and W may come in
either order or together.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5254_0102
     - bits 31:16 block code 0x5254, bits 15:8 generation 0x01, bits 7:0 trunk-restart revision
       (0x00 in release 1.1, which reads 0x5254_0100, 0x01 in releases 1.2 and 1.3, and 0x02 in
       release 1.4)
   * - 0x004
     - LINK_ENABLE
     - RW
     - 0x0
     - bits 3:0, one per link
   * - 0x008
     - HASH_SALT
     - RW
     - 0x0
     - bits 15:0
   * - 0x00C
     - ACK_TIMEOUT
     - RW
     - 0x800
     - bits 15:0, core cycles. The compare is registered, so 0 to 2 act as 2
   * - 0x010
     - GAP_TIMEOUT
     - RW
     - 0x4000
     - bits 19:0, core cycles. It must exceed ACK_TIMEOUT plus a maximum packet, a
       link-request exchange and a replay.
   * - 0x014
     - LINK_BIAS
     - RW
     - 0x10
     - bits 7:0, words
   * - 0x018
     - FLOWS
     - RO
     - ``FLOWS``
     - bits 7:0, flows of this build
   * - 0x01C
     - RESTART_STATUS
     - RO
     - 0x3
     - 0 restarting, 1 initiator (the role of the last restart, kept after it ends), 2 last
       restart ended by the restart timeout, 3 partner's finish received (clears when the
       restart ends), 7:4 links still awaiting their
       acknowledge at an initiator that has not announced (one bit per link)
   * - 0x040 + 4n
     - LINK_STATUS n
     - RO
     - 0
     - 4:0 next transmit ackID (of the next packet to be started, during a replay the next one
       sent again), 12:8 oldest unaccepted ackID, 20:16 receive expected ackID, 24 link up,
       25 enabled, 26 input-retry-stopped, 27 input-error-stopped, 28 waiting for link-response
       (from the sending of the link-request until the response), 29 partner's restart symbol
       seen, 30 partner's done received, 31 restart request acknowledged (29 to 31 clear when
       the restart ends)
   * - 0x080 + 16n
     - TX_PACKETS n
     - RC
     - 0
     - packets the partner accepted on link n, by packet-accepted or by a link-response
   * - 0x084 + 16n
     - RX_PACKETS n
     - RC
     - 0
     - good packets received on link n, those discarded in a restart included
   * - 0x088 + 16n
     - RX_ERRORS n
     - RC
     - 0
     - packet-not-accepted sent on link n
   * - 0x08C + 16n
     - RETRIES n
     - RC
     - 0
     - packet-retry sent on link n
   * - 0x0C0
     - GAP_RELEASES
     - RC
     - 0
     - heads forced by the gap timeout
   * - 0x0C4
     - LATE_DROPS
     - RC
     - 0
     - late heads dropped
   * - 0x0C8
     - TX_LOST
     - RC
     - 0
     - packets counted lost by the transmitters (disable, partner reset)
   * - 0x0CC
     - FABRIC_OUT_PACKETS
     - RC
     - 0
     - packets sent on ``fabric_out``
   * - 0x0D0
     - RESTARTS
     - RC
     - 0
     - trunk restarts ended, in either role and by either way
   * - 0x0D4
     - RESTART_DISCARDS
     - RC
     - 0
     - packets accepted and discarded during a restart
   * - 0x0D8
     - RESTART_FLUSHES
     - RC
     - 0
     - descriptors and packets in progress dropped from the reorder buffer when a restart began
   * - 0x0DC
     - RESTART_TIMEOUTS
     - RC
     - 0
     - trunk restarts ended by the restart timeout
   * - 0x0E0
     - FABRIC_IN_DROPS
     - RC
     - 0
     - ``fabric_in`` words dropped because no packet was open (release 1.4)
   * - 0x0E4 + 4n
     - EARLY_ACCEPTS n
     - RC
     - 0
     - packet-accepted symbols on link n that named a held packet which was open or not
       outstanding (*Link behaviour*, release 1.4)

RC counters are 32 bits, wrap, and clear on any write to their address, whatever ``WSTRB`` is,
and a read leaves them unchanged.

Resets
------

``rst_n`` passes a two-flop synchronizer in the core domain, for assertion and release, then
three more flops, and the core logic uses the last. The AXI slave takes the second stage as its
warning and sees the core reset end only when the last stage has released, so it stops taking
addresses three core cycles before the core enters reset and resumes after the core has left
it. ``axi_rst_n`` passes a two-flop synchronizer in the ``axi_clk`` domain and resets only the
AXI slave. In ``test_mode`` both pins drive their reset nets directly.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - core (``rst_n``)
     - Every datapath structure, the configuration and the counters clear. ``LINK_ENABLE`` is 0,
       so the links stop until software enables them again. While the reset lasts
       ``fabric_in_ready``, ``fabric_out_valid`` and every ``linkN_tx_valid`` are low, received
       link words are dropped and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
       are low. An access taken before the reset and not yet answered by the core gets SLVERR,
       with read data 0.
       After the reset no packet is open at ``fabric_in``, so words up to the next ``sop`` are
       dropped, and no part of a packet that the reset cut is sent on a link.
   * - AXI (``axi_rst_n``)
     - The AXI slave returns to idle between whole accesses. A request already passed to the
       registers completes or not as a whole. Traffic and configuration are untouched.

A core reset ends with the trunk restart below, in which this end is the initiator. The rule
needs ``rst_n`` to stay low for at least 128 ``clk`` cycles, far longer than a link's flight
time through both PCS and SerDes, so that nothing sent before the reset is still on the wire
when the first link starts again.

Trunk restart
-------------

After a core reset at one end the far end still holds the transmit and expected sequences of
every flow, packets stamped by both and a filled reorder buffer. The trunk restart brings both
ends back to sequence 0 on every flow, with nothing stamped before it left in either direction.
It runs between the two ends of the trunk only, with the trunk-restart control symbol (stype1
110, delimiter /SC/). Its cmd field is request (000), acknowledge (001), done (010), finish
(011) or request again (100). Other cmd values are ignored. The symbol's stype0 half is used as in any other symbol. A
trunk-restart symbol is never sent inside a packet. A receiver acts on it in every state, and it
neither ends nor disturbs a packet in progress.

An end is either running or restarting. It restarts as the *initiator* when its core reset ends,
and as the *responder* when a running end takes a request. A running end takes a request on a
link only when a link-request has arrived on that link since it last sent an acknowledge there or
since its last restart ended, because every new core reset of the partner starts the link with a
link-request. Any other request, every request again, and every acknowledge, done and finish,
is ignored by a running end. The initiator decides when the restart is over and tells the partner with finish, so both
roles end on the same event. While an end is restarting:

* ``fabric_in_ready`` is low. A responder first takes the rest of a packet whose first word it
  has already stamped, and that packet is released from the store like the others. A first word
  that waits unstamped in the input register is stamped after the restart.
* No packet is sent on any link. Control symbols and link-layer answers go on as usual.
* ``fabric_out`` completes every packet that the release loop has already picked, started on
  ``fabric_out`` or not, and then stays idle, because the reorder buffer takes nothing in. The
  restart ends only after the last of these has left.
* The gap timer is held at 0, and no refused tag is kept.

Starting a restart
~~~~~~~~~~~~~~~~~~

The initiator has just left reset, so its sequences, store and reorder buffer are empty. Each of
its links starts as usual when software enables it.

The responder loads no start-of-packet after the second edge after the edge at which the
request's word is taken in, and ``fabric_in`` takes no first word after the third. A packet whose
first word was stamped before then is taken whole and released with the held packets. A first
word taken at the third edge waits unstamped in the input register and is stamped with the new
sequences after the restart. The flush and the link starts follow once the distributor holds no
stamped packet, and with no packet open at ``fabric_in`` the link-requests are loaded at the sixth
edge:

* Every queued descriptor is dropped and its blocks return to the free list. A packet being
  written to the reorder buffer is dropped, and its link goes on receiving it as a discarded
  packet. Each of these counts in ``RESTART_FLUSHES``.
* The transmit sequence and the expected sequence of every flow are set to 0.
* Every enabled link restarts its transmitter as at link start. A packet in progress is ended
  with stomp, every held packet is released from the store and counts in ``TX_LOST``, and
  link-request/input-status is sent. The link is down until its link-response arrives, and
  it takes that ackID as its next one. A packet that the C3 rule below already sent again and
  counted is counted again when this release drops it, so in a restart that follows a
  link-request exchange ``TX_LOST`` can count a packet twice.

After this, nothing the responder sends carries a sequence stamped before the restart, so the
initiator can tell old packets from new ones by their position relative to the responder's first
trunk-restart symbol on each link.

The exchange on each link
~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol received on a link governs every symbol loaded into a transmitter's output register from
the third edge after the edge at which its word is taken in. One loaded at the second edge may
still follow the state before it. For every link, each end keeps a few flags that are cleared
when the restart begins and when it ends. They show in ``LINK_STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Symbol
     - Sent by, and when
   * - request
     - The initiator, on a link that is up, before any packet. It is sent after every
       link-response and after every link-request the link receives, until that link has
       received the acknowledge or the initiator has announced its finish. Once any link has
       received its acknowledge in this restart, the initiator sends request again in its
       place, from the cycle after the acknowledge arrives. It keeps doing so, whatever
       ``LINK_ENABLE`` does, until the restart ends or a new one begins.
   * - request again
     - The same request, from an initiator that holds an acknowledge of this restart. Only an
       end that is restarting can have sent that acknowledge, so a restarting end handles
       request again exactly as a request, and a running end ignores it.
   * - acknowledge
     - Either end, to answer a request received on a link that is up, before any packet. A
       request counts only when no link-request has arrived on the link after it, so an
       acknowledge always answers the last request the partner sent.
   * - done
     - The initiator, on a link once its request there has been acknowledged or the restart has
       ended, and again after every link-request or link-response on that link, until its next
       core reset or until it restarts as responder. It tells the partner that no further request follows on that link.
       No end waits for it.
   * - finish
     - The initiator, on every link, from the cycle in which it announces its finish (below),
       and again after every link-request or link-response on a link and after every acknowledge
       it sends there, until its next core reset or until it restarts as responder. A link that
       is down sends it once it is up, before any packet.

A request that arrives on a link still waiting for its link-response counts as received, and
its acknowledge follows once the link is up. A link enabled after the announcement acknowledges
the partner's requests like any other. An acknowledge that arrives after the announcement is
still answered with done, so done can then follow finish on that link. When a request and a finish arrive in the same cycle on
two links, the request is taken and the finish is not. When a request and an acknowledge are due
together on a link, the request goes first. Sent the
other way round, a partner that was reset too could hold every acknowledgement it waits for, end
its restart before the request reaches it, and then take the request for a new reset. Done goes
ahead of finish. A link-request that a link start sends goes ahead of every trunk-restart symbol due on
that link.

Packets received on a link while the end is restarting are handled as follows:

* At an initiator, before the first trunk-restart symbol from the partner on that link: the
  packet is checked and acknowledged as usual (packet-accepted), then discarded and counted in
  ``RESTART_DISCARDS``. The responder sent it before its own restart.
* In every other case: the packet is answered with packet-retry, as when the reorder buffer is
  full, and counts in ``RETRIES n``. It was stamped after the partner's restart and is sent
  again when this end runs. A responder therefore never discards a received packet, because
  nothing the initiator sent before its reset is still on the wire.

Ending the restart
~~~~~~~~~~~~~~~~~~

The initiator *announces* its finish in the first cycle in which every link enabled at it has
received its acknowledge, and at least one has, or in which it holds a finish of the partner that
arrived on a link behind a request or an acknowledge of the partner on that same link, in this
restart and with no request of the partner after it. From that cycle on it sends no request on
any link, and it sends finish as the table above gives. The second condition matters when both
ends were reset. The partner has then stopped requesting, so a link that this end still waits
for could otherwise reach the partner later, after it runs again, with a request that it would
take for a new reset. A finish with neither before it on its link does not count, because a
running partner sends finish again after the link-request exchange of each of this end's links as
they start, while a partner that sent a request or an acknowledge was restarting then, and only
an initiator of the same restart that has announced sends finish after it. A link that software enables after the
announcement is treated as one enabled after the restart: it sends done and finish after its
link-response and never a request.

An end stops restarting in the first cycle in which the flush has finished, the packet on
``fabric_out`` has ended, no request arrives, and its role allows it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Role
     - Ends
   * - initiator that has received no request in this restart
     - in the cycle in which it announces
   * - initiator that has received a request (both ends were reset)
     - once it has announced and the partner's finish has arrived
   * - responder
     - once the partner's finish has arrived

It then counts in ``RESTARTS``, clears its flags, takes ``fabric_in`` and stamps every flow from
sequence 0. Every enabled link starts again as at link start (link-request/input-status, and no
packet before the link-response), so that its ackIDs follow a partner that was reset again while
this end restarted. No packet is held at that point, so nothing is lost or counted. A request that arrives while an end restarts cancels a finish that it has already
taken, because it may come from a new core reset of the partner. A request of the same restart
can also arrive late: one sent again after a link-request exchange may still be in flight on its
link when the finish arrives on another. At an end that still restarts it then costs one
acknowledge timeout, and at an end that runs again it finds no link-request before it and is
dropped.

Because no end waits for done, a link enabled only at the responder does not hold the restart,
and a link enabled only at the initiator holds both ends until the responder enables it too and
the exchange there completes. A request therefore never reaches a running end from a restart
that the end has already taken part in, since the partner then holds its acknowledge and sends
request again. Release 1.3 and earlier left the window of a lost finish under Special cases.

The restart timer counts from the first cycle in which a link of the restarting end is up, and at
a responder from the cycle in which its restart begins. It clears only on progress: a request
that is not yet being answered, or an acknowledge, done or finish that this restart has not yet
received on that link. Symbols sent again after a link-request are no progress, because the
acknowledge timeout below repeats them for as long as an end waits. It expires after
``GAP_TIMEOUT`` cycles at an initiator that has not announced, and after twice that at an end
that waits only for the partner's finish (a responder, or an initiator that was asked and has
announced). The longer limit makes sure that the initiator's own timer expires first and that
its finish still reaches the partner. When the timer expires, an initiator announces if it has
not, and the end stops restarting as if every awaited symbol had arrived, counts in
``RESTART_TIMEOUTS`` and sets ``RESTART_STATUS`` bit 2. This covers a partner that does not
take part and a link enabled at the initiator only. Packets stamped before the restart can
still arrive after a timeout. Such a packet can be delivered among new ones of its flow, or make
a new one look late so that the new one is dropped. The timeout is therefore a fallback and
never part of normal operation.

The acknowledge timer of a link also runs while an initiator waits there for an acknowledge,
and while an end that has received a request on that link waits for the partner's finish, whether
it has announced or not. An initiator that has not announced waits for a finish that counts, so a
finish that arrives with neither request nor acknowledge before it on its link does not stop the
timer. When it expires the link sends link-request, and the initiator answers with done and
finish again, so a lost finish is sent again within about one acknowledge timeout. Release 1.3
and earlier stopped the timer at any finish, so after a lost finish and a finish that did not
count, an end could wait for its restart timer.

Special cases
~~~~~~~~~~~~~

* Both ends reset together. Both are initiators. On each link each end sends a request and
  answers the partner's with an acknowledge. Each announces when every link enabled at it is
  acknowledged or when the other's finish arrives behind its request or acknowledge on that
  link, whichever comes first, and each ends on the
  other's finish. The order in which software enables the links does not matter. A link enabled
  at one end only holds neither end once the other has announced, and when it is enabled later
  it starts as a link enabled after the restart, with done and finish and no request, once the
  other end's finish has arrived (see the lost finish below).
* Links enabled at different times. A link enabled at the initiator and not yet at the
  responder holds both ends until the responder enables it and the exchange completes there, or
  until the initiator's restart timer expires and its finish ends both. A link enabled only after
  the restart ends starts as usual, and its done and finish reach the partner before its first
  packet.
* A link that is disabled takes no part. An initiator stops waiting for its acknowledge there. A
  responder whose links are all disabled ends by its timer, which runs from the start of its
  restart. A link that stays enabled but never answers holds the restart until the timer expires.
* After a restart that ended by its timer with a link enabled at the initiator only, that link
  stays down, and the link pick takes no packet for it until its link-response arrives. Its
  packets go to the links that are up. Release 1.3 and earlier still picked such a link,
  because the pick asked only for an enabled link, and packets queued there until it came up
  or was disabled.
* Both ends reset, and the one whose timer expires first runs with a link that the other end
  waits for. Until its finish arrives the other end goes on requesting. That lasts about a
  link-request exchange, because the running end's links start again as it ends and the finish
  follows each link-request, and up to one more ``ACK_TIMEOUT`` when that finish is lost. The
  other end has the running end's acknowledge from the link on which they exchanged, so these
  are requests again, which the running end ignores even on a link that software enables there
  within that window. Release 1.3 and earlier sent plain requests, which the running end took
  for a new reset on such a link, and what it had taken from ``fabric_in`` since it ran was
  lost.
* A trunk-restart symbol corrupted on the link is caught by its CRC-5 and starts the usual
  link-request recovery, after which the request, the done or the finish is sent again. A lost
  acknowledge or finish is recovered by the acknowledge timeout as described above.
* A second core reset of the initiator while the responder still restarts. The requests of the
  new restart cancel any finish of the first, so the responder ends only on the finish of the
  new one. A second reset that follows the initiator's finish is a new restart like any other.
  What the responder took from ``fabric_in`` in between was sent toward an end in reset, so it
  is lost and counted in ``TX_LOST`` when the new request releases it, as with any core reset
  of the partner in mid-traffic.
* A request that a running end takes always starts a new restart, in which that end again
  flushes and releases its held packets. It happens only after a further core reset of the
  partner. A request of a restart that has just ended, still in flight on another link, finds no
  link-request before it and is dropped.
* The C3 rule of the link layer stays as it is. The running end adopts the link-response ackID
  of a reset partner, sends every held packet again and counts those already sent in ``TX_LOST``.
  The initiator discards those packets, and the responder's link restart then releases the rest.

Release 1.1 had no finish command. Its responder ended once done had arrived on every link
enabled at it, so a link enabled at the initiator before the responder, or a second reset of the
initiator during the responder's restart, let the responder run too early and lose what it took
from ``fabric_in`` when the next request arrived. Its two rules for software (enable the same
links at both ends before either end takes traffic, and never reset an end again before its
previous restart has ended) no longer apply. A 1.1 end that receives finish ignores it, so the
two releases must not face each other across a trunk. Bits 7:0 of ``ID`` tell them apart.

Release 1.4 adds request again. A 1.2 or 1.3 end ignores it, so a 1.4 initiator that holds an
acknowledge would wait for its timer on every link still to be asked, and the same rule holds: a
1.4 end faces only a 1.4 end.

The sequence window is unchanged, because each link still holds at most 31 packets at the far
transmitter and 53 descriptors here after the restart.

Latency
-------

* Transmit: from the edge at which ``fabric_in`` takes a packet's first word to the first edge
  at which ``linkN_tx_valid`` is high with that packet's start-of-packet symbol, on an idle
  link: at most 5 cycles.
* Receive: from the edge at which the end-of-packet symbol is taken in to the edge at which
  ``fabric_out_valid`` is high with the packet's first word, when the packet is next in its
  flow, nothing is queued ahead of it on its link, no other packet is being sent on
  ``fabric_out`` or released ahead of it, no retry is pending and ``fabric_out_ready`` is high:
  at most 8 cycles. A wait behind other packets on the same link or on ``fabric_out`` is not
  bounded by this figure.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Resource
     - Outcome
   * - Reorder write port, four line assemblers
     - One line is written per cycle. Each assembler holds two lines. The lines go in this
       order, round-robin over the links within each step:

       #. the oldest line of a link that takes in a word needing a line while both of its lines
          are held,
       #. a line of a packet whose end has arrived and whose sequence was its flow's expected
          sequence in the cycle before, unless two other links hold both lines with the newer
          one a word or less from full, a line that completes such a packet first,
       #. while no line has waited two cycles and no link's second line holds the end of a
          packet of at most one word, a line that ends a packet, the lower sequence first within
          one flow,
       #. otherwise the lines in the order in which they became ready.

       While one link has taken a packet word or the end of a packet on each of the last three
       cycles, a packet is answered with packet-retry when both lines of its link are held and
       the newer one has two words or its end, when a line has just filled on all four links,
       or when three lines that are full or end a packet wait over the four links, so no word of
       an admitted packet is lost. Control symbols other than an end do not count. At line rate,
       with a link word on two cycles in three, the port keeps up and none of these refusals
       occurs. The refusals show as packet-retry when short packets on three
       or four links above line rate bring close to one line a cycle or more.
   * - Free list, allocations and frees
     - Both complete in the cycle they meet. Which block a packet gets is free and not seen at
       the ports. A block freed in a cycle counts for admission from the next cycle on. Each
       link keeps two free blocks ready for its next lines, refilled one a cycle with a link
       that has none first. A block goes to a link only within its reserve or the room promised
       to its open packet, so the spares count among the blocks that the link holds (Reorder
       buffer and release), and no line of an admitted packet waits long enough for its block
       to lose a word.
   * - Descriptor table read port, refills and the reading for the gap timer
     - A refill of a link's head flops takes the port, and the reading waits for a cycle that no
       refill needs. From the gap timer's half mark on, and while it is expired, the reading for a
       head that it can still make a candidate goes first, and refills wait for it unless a link
       would keep fewer than two descriptors in its head flops and on their way. Only the time of
       releases shows.
   * - Retransmit store, replay and new packets
     - A write of a new fabric word takes a macro outright and a replay read of the same macro
       waits a cycle. Order within each link is unchanged, so only timing shows.
   * - AXI write and counter event on one counter
     - The write wins and the event is counted afterwards, so the counter then reads 1.
   * - AXI read and counter event on one counter
     - The read returns the value before the event.
   * - AXI write and read pending together
     - One access is carried out at a time. When AW and W are both valid with AR in the same
       cycle, the write goes first.
