Lenzspitze-TRK plan
===================

``srio_trunk`` is one trunk port of the payload switch. It takes packets from the switch fabric,
spreads them over four 1x Serial RapidIO links toward the sister switch, and puts the packets that
arrive on the same four links back into per-flow order before it hands them to the fabric. Each
link runs at 3.125 Gbaud (2.5 Gb/s of data), so the four together carry 10 Gb/s. The SerDes and the
8b/10b PCS sit outside the block and exchange 32-bit words of four characters with it, synchronous
to the core clock.

The block is built in IHP SG13G2 at 118 MHz as one flat level with ten SRAM macros and a planned
47,780 standard cells, and is signed off at long-life grade (fifteen years). That is the size that
trial synthesis measured at FLOWS = 32. The first estimate of 31,000 cells left out most of the
register-heavy structures (packet tables, transmit FIFOs, line registers and counters). The four links are identical
but small, so hardening them would add four boundaries of views and antenna work for no gain in
run time.

What is seen at the ports and registers is specified in *Lenzspitze-TRK interface*. This document
gives the structure behind it, the budgets and the layout.

Data flow
---------

Egress, from the fabric (east) to the links (west):

- ``fabric_in`` delivers 128-bit words into an input register with a skid, so that
  ``fabric_in_ready`` comes from a flop.
- The distributor hashes priority, destination ID, source ID and the salt into a flow index, reads
  the flow's 9-bit transmit sequence, picks a link by the lowest backlog less a bias toward the
  flow's hashed link, and stamps the trunk tag (flow 7 bits, sequence 9 bits) into bytes 2 and 3.
- A cross-die register carries the word to the retransmit store, which writes it in one cycle, and
  to the link's ingest port in the same cycle.
- Link transmit assigns the ackID, sends the start-of-packet symbol, the packet read back from the
  store, and the CRC-16 with the interim CRC after 80 bytes. It keeps every packet until it is
  accepted and replays it on packet-retry, packet-not-accepted or the acknowledge timeout. On a link
  that has caught up, the ingest words go straight into the transmit FIFO, so the store read is
  skipped.

Ingress, from the links back to the fabric:

- Link receive checks the CRC-5 of control symbols and the ackID and CRC-16 of packets, asks its own
  transmitter to answer packet-accepted, packet-retry or packet-not-accepted, removes the CRC fields
  and clears the ackID bits.
- A cross-die register carries each link's words east to its line assembler beside the reorder
  banks. The assembler builds 128-bit lines in fabric word format; a finished packet becomes a
  descriptor in its link's queue and a packet with a bad CRC returns its blocks.
- Admission is decided at the packet's start (see *Sizes and margins*); a packet that does not fit is
  answered with packet-retry.
- The release loop holds the first four descriptors of each link's queue in flops. In one cycle it
  compares each head's sequence with the expected sequence of the head's flow, picks one eligible
  head round-robin and writes the head's sequence plus one as the flow's expected sequence.
- The egress reader streams the released packet to ``fabric_out``, one line a cycle, clearing the
  trunk tag.

Packets of one flow can travel on different links, and each link delivers in order. The oldest
unreleased packet of the trunk is therefore at the head of its link's queue, that queue holds
nothing else, and the link's reserve is free for it, so the loop cannot deadlock while packets keep
arriving. A packet that is lost (a link disabled with packets in flight, a far end reset) would
stall its flow, so a gap timer releases a head regardless of sequence and counts a gap. It
releases only a head that has been queued for at least one window of ``GAP_TIMEOUT`` cycles, so
that a predecessor still on its way on another link is not skipped. The timer sets a mark every
half window, and each link counts its descriptors queued at the last three marks. Because a queue
leaves in order, the first of them are the heads that have waited a whole window. The counts
take 96 flops behind four clock gates, and a lost packet's successor waits at least one window,
and at most one and a half when it is first in the forcing order and the timer does not clear
meanwhile. A head is forced only when no other link holds an earlier packet of its flow that is
not late. The head flops show this for the first four descriptors of each queue, and a per-flow
count and lower bound of the table's sequences clear most heads at once. For the others, the
queues read the descriptors that the table holds, link by link, from the first cycle in which
such a head waits, in cycles that refills leave free and from the timer's half mark on ahead of
refills. A head qualifies only once such a reading has found nothing before it, and one that has
been in place for a reading before it is old is forced in the same window as a safe one.
A queued packet therefore never loses its place to a force. When two links refuse for room, the
forced head can still skip a packet held behind one of the refused ones, which no rule on what
this end sees can avoid (interface specification, *Reorder buffer and release*).

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_dist``
     - ``trk_distributor``
     - fabric input register, hash, flow sequence table, link pick, stamp
   * - ``u_store``
     - ``trk_retry_store``
     - four retransmit macros, row interleave, arbitration, read crossbar
   * - ``u_link0`` .. ``u_link3``
     - ``trk_link``
     - ``u_tx`` (``trk_link_tx``) and ``u_rx`` (``trk_link_rx``)
   * - ``u_reseq``
     - ``trk_resequencer``
     - line assemblers, buffer manager, descriptor queues, release loop, egress reader
   * - ``u_csr``
     - ``trk_csr``
     - configuration, status and counters, core domain
   * - ``u_axi``
     - ``trk_axi_slave``
     - AXI4-Lite channels, ``axi_clk`` domain
   * - top
     - ``srio_trunk``
     - reset synchronizers, cross-die registers

SRAMs, clock gates and synchronizers sit behind wrappers (``trk_ram_*``, ``trk_clock_gate``,
``trk_sync``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - retransmit store
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - row-interleaved; each link owns 128 rows of every macro (4 KB a link)
   * - reorder banks
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - 512 lines of 128 bits; bank k holds word k of each line
   * - descriptor table
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - four link queues of 64 descriptors
   * - free list
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 1
     - low byte the free-block FIFO, high byte the next block of each block

Word w of link L in the retransmit store occupies two rows, in macros 2(w mod 2) and 2(w mod 2)+1,
both at address 128L + floor(w/2). A fabric word is therefore written in one cycle into two macros,
and consecutive words of a link alternate between the two macro pairs. A single-port macro per link
would take a packet at half a fabric word a cycle, which starves the other links when packets are
long.

The reorder buffer is allocated in 256 blocks of two lines (32 bytes). A descriptor holds the first
block (8 bits), the flow (7), the sequence (9) and the length in halfwords (8). Following a block link
takes two cycles (SRAM read and capture register), which equals the two lines of a block, so the
egress reader keeps one line a cycle.

Each line assembler keeps two free blocks ready, because a line that starts a block cannot be
written before its block is there. The buffer manager refills one block a cycle, straight from
the reader's or walker's frees when one is queued and otherwise by a pop from the free list,
whose block arrives two cycles later and which waits while the reader or the walker follows a
block link on the same port. A link without a block goes first. A line that takes a block
therefore finds the second one at once, and the refill has the time of two lines for the next.
A block goes to a link only while the link holds fewer than its nine reserved blocks or less than
its open packet was promised, so the spares count among its blocks for admission.

Demand on each memory port:

.. list-table::
   :header-rows: 1

   * - Port
     - At line rate
     - At full rate (stress)
   * - retransmit macro
     - 0.5 writes + 0.33 reads a cycle
     - 0.5 writes + 0.5 reads
   * - reorder bank port A (line writes)
     - 0.67 (0.76 with 20-byte packets)
     - 1.0 (up to 1.14 offered with 20-byte packets, the excess answered with packet-retry)
   * - reorder bank port B (line reads)
     - up to 1.0 (fabric rate)
     - 1.0
   * - descriptor table A / B
     - under 0.67 / under 1.0
     - 1.0 / 1.0
   * - free list A (pushes and links) / B (pops and follows)
     - 0.83 / 0.83
     - 1.0 / 1.0

Line rate is two words in three cycles on each link (66%), so line rate is the target and the
full-rate run is a stress test.

At the slow corner with the aging derate, the 512-deep macros' clock-to-output is 7.3 to 7.4 ns of
the 8.474 ns period, which leaves about 0.45 ns after capture setup and uncertainty. Every ``DOUT``
of those macros therefore goes straight into a flop at the macro's pins, and each macro and its
capture flops share a leaf of the clock tree within 0.15 ns. The 256-deep macros (5.9 ns) have room.
Hold into the SRAM inputs is about 0.9 ns at the slow corner, so their drivers need hold buffering.

Latency
-------

Transmit, from the edge that accepts the first fabric word to the start-of-packet symbol on an
idle link (limit 5 cycles):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - ``fabric_in`` input register
   * - 1
     - hash, flow sequence read, link pick, stamp
   * - 2
     - cross-die register at the store write port and the link ingest
   * - 3
     - link transmit loads the symbol into its output register, first word into the FIFO
   * - 4
     - symbol on ``linkN_tx_data``

Receive, from the end-of-packet symbol in the link input register to the first fabric word, for a
packet that is next in its flow with nothing queued ahead of it on its link (limit 8 cycles):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - delimiter in the link input register, CRC verdict taken from the CRC word
   * - 1
     - end of packet crosses to the line assembler
   * - 2
     - last line written, descriptor bypassed into an empty head slot
   * - 3
     - release loop picks the packet
   * - 4
     - bank read address at the SRAM
   * - 5
     - SRAM read, data captured at the bank pins
   * - 6
     - ``fabric_out`` register at the east edge
   * - 7
     - first word on ``fabric_out_data``

The packet is alone in the table above. Beside three links that end packets in the same cycles,
its last line can wait at the reorder write port, which takes one line a cycle. The writer
therefore takes the lines of a packet that is next in its flow, once its end has arrived, ahead of
every line but the one that a link needs at once to keep a word, and gives way only while two
other links are a word from needing theirs. The next-in-flow mark is a registered compare of the
candidate's sequence with its flow's expected sequence, which the release loop already looks up
for the descriptor queues, so it costs one flop per link. Among these lines one that completes its
packet goes first, so that one of two packets ending together can be released at once.

Above line rate the port can be offered more than a line a cycle, so it refuses new packets while
three finished lines wait, and a link refuses its own while both of its lines stay held, so that
the lines that go ahead cannot starve another link into losing a word (interface specification,
*Where requests meet*). These refusals act only while one link has taken a packet word or an end
on each of the last three cycles. At line rate every link is idle on one cycle in three, a burst of lines on all
four links is written before any assembler needs a third line, and no packet is refused.

The release loop compares four link heads, so a packet also waits for the packets ahead of it on
its own link. That wait is reported by the bench as its own figure.

Sizes and margins
-----------------

``FLOWS``, the number of tracked flows, is the main size parameter (32 to 128, planned at 64). Each
32 flows move about 1,800 cells: two tables of 9-bit sequences and the release loop's four read
multiplexers. The flow index field is 7 bits at every setting.

- Sequence window. A head of link k can be ahead of its flow's expected sequence only by packets of
  that flow sent on the other three links and not yet released. Each of those links holds at most
  31 unaccepted packets at the far transmitter (counting unsent ones, which is also the 5-bit ackID
  limit) and at most 53 descriptors in our queue. A head is therefore at most 3 x (31 + 53) = 252
  ahead, below the 256 that a 9-bit serial comparison can tell apart. We found that the first plan's
  bound of 380 left out the stamped packets waiting in the far store, so we limit both counts.
- Reserve. Nine blocks (one 276-byte packet) are reserved to each link and the other 220 are
  shared. The oldest packet's link queue is empty, so its reserve is free for it.
- Gap timeout. It must exceed the acknowledge timeout plus the rest of a maximum packet that is
  being sent when that timeout expires (72 link words, about 110 cycles at line rate), a
  link-request exchange and a replay of the link's store, up to 256 fabric words or 1,024 link
  words (about 1,540 cycles at line rate). The reset values are 2,048 and 16,384 cycles, which
  leave about 12,600 cycles to spare.
- Retransmit store. 4 KB a link holds 256 fabric words, fourteen maximum packets or 31 small ones.
- Core. The macros take 1.357 mm2. With about 0.68 mm2 of cells after scan, 53% utilization gives
  a core of about 3.84 mm2, roughly 2,235 by 1,720 um at 1.3:1. The first placement fixes the
  figure, and it is frozen with the RTL.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 8.474 ns
     - everything but the AXI4-Lite channels
   * - ``axi_clk``
     - ``axi_clk``
     - 16.948 ns
     - ``u_axi``; generated from ``core_clk`` divided by 2, rising edges aligned

The two clocks are related, so paths between them are timed as ordinary synchronous paths, with no
synchronizers and no exceptions, and the two trees are balanced to each other. ``u_axi`` passes one
access at a time to ``u_csr`` by a four-phase request and acknowledge.

``rst_n`` passes a two-flop synchronizer in the core domain for assertion and release alike, and
then three more flops, whose output resets the core logic. ``u_axi`` sees the core reset from the
second stage and sees it end only after the last stage releases. It therefore stops accepting
three core cycles before the core enters reset and resumes only after the core has left it. We
chose this over a one-cycle warning from the first stage, because that stage can be metastable
and one cycle of warning is shorter than an ``axi_clk`` period. ``axi_rst_n`` passes a two-flop
synchronizer in the ``axi_clk`` domain. In ``test_mode`` both chains are bypassed.

- A core reset alone clears every datapath structure, the configuration and the counters. While it
  lasts ``fabric_in_ready``, ``fabric_out_valid`` and every ``linkN_tx_valid`` are low, received
  link words are dropped and ``u_axi`` accepts no address. An access that was accepted just before
  and not answered ends with SLVERR.
- An AXI reset alone returns ``u_axi`` to idle between whole accesses. Traffic and configuration
  are untouched.

A core reset at one end leaves the far end with its old sequences, store and reorder buffer, so
every core reset ends with a trunk restart (*Lenzspitze-TRK interface*, Trunk restart). The reset
end asks on each link with a trunk-restart symbol, a stype1 code that LP-Serial reserves and that
only our two ends exchange. The far end flushes its reorder buffer, clears both sequence tables
and restarts every link transmitter as at link start, which releases its held packets. It then
acknowledges on each link, and the reset end reports on each link when it has no further
request to make there (done). Once every link enabled at the reset end is acknowledged, the reset
end sends finish (cmd 011, from release 1.2) on every link and runs (when both ends were reset,
each waits for the other's finish as well), and the far end runs only on that finish, so both
roles end on the same event. A link enabled at one end before the other, or a
second reset of the reset end while the far end still restarts, therefore no longer lets the far
end run early. The reset end throws away packets that arrive on a link before the far end's
first restart symbol there, and both ends retry every other packet until they run again. The
controller sits in the top level beside the reset synchronizers and keeps a few flags per link.
The links decode and send the symbols, the distributor and the resequencer take a clear, and
the ``link_reseq.m`` model checks the exchange with a core reset at either end or at both.

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high, both clocks at
40 ns). Every flop is a scan flop. There are 16 chains: chains 0 to 14 hold the ``core_clk`` flops
balanced by count and chain 15 the ``axi_clk`` flops, so no chain crosses a clock, and no chain ends
on a synchronizer's first stage. Clock gates are the kit's ``sg13g2_slgcp_1`` behind
``trk_clock_gate``, with ``scan_en`` on the test enable. Memory enables are forced off while
``scan_en`` is high.

Timing targets
--------------

Timing follows the slow (1.08 V, 125 C), typical and fast corners with 5% OCV on cells and nets.
The aging script adds 7% late cell derate at the slow corner (1.12 in all) and 4% early cell derate
at the fast corner (0.91). Uncertainty is 0.25 ns for setup and 0.05 ns for hold. Maximum
transition is 1.0 ns on data nets and 0.5 ns on clock nets.

.. list-table::
   :header-rows: 1

   * - Port group
     - Input and output delay
     - Clock
     - Left inside the block (setup)
   * - ``link*``
     - 3.4 ns
     - ``core_clk``
     - 4.82 ns
   * - ``fabric*``
     - 4.2 ns
     - ``core_clk``
     - 4.02 ns
   * - ``s_axi_*``
     - 7.6 ns
     - ``axi_clk``
     - 9.10 ns
   * - every port in ``shift``
     - 10 ns
     - both at 40 ns
     -

Port budgets count from the mean clock arrival at the registers, so insertion delay cancels out of
them and only each register's spread about the mean matters. Minimum delays are 0. Inputs are
driven by ``sg13g2_buf_2`` (clocks by ``sg13g2_buf_8``) and outputs load 20 fF.

Clock skew is held within 0.6 ns and insertion delay to at most 3.0 ns. The clock trunks, from the
root pins to the last buffer level, run on Metal4 and Metal5 at double width and spacing.

Floorplan
---------

The outline is a rectangle at 1.3:1 (width to height) at 53% starting utilization.

- West strip, about 250 um wide: the four link units in lane order, link 0 at the north, each
  beside its ports.
- West column, east of the strip: the retransmit store, from north RTB 0 (R0) and RTB 1 (MX) facing
  across channel W1, then RTB 2 (R0) and RTB 3 (MX) facing across channel W2. The channels, about
  180 um wide, hold the capture flops, arbitration and crossbar.
- East column, about 110 um in from the east edge: bank 0 (R0) and bank 1 (MX) across channel A,
  the descriptor table (R0) and the free list (MX) across channel C, bank 2 (R0) and bank 3 (MX)
  across channel B. Channels are about 140 um and macros back to back are 20 um apart, 1,653 um in
  all. The strip east of the column holds the fabric registers.
- Middle: the distributor toward the east, the release loop beside channel C, the cross-die
  registers, and ``u_csr`` and ``u_axi`` at the south beside their pins.
- Macros are never rotated by 90 degrees, so their Metal4 supply pins stay upright and Metal5
  straps cross them. Halos are at least 20 um.
- Pins: links west in lane order, fabric east, AXI4-Lite, clocks, resets and scan south, with
  ``clk`` and ``axi_clk`` on Metal4 at the middle of the south edge.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5616b02. Synthesis of that RTL at FLOWS = 32 gives 54,963 logic cells
and 12,412 registers. With the flops counted at their scan size (1,238,537 um2 of cells) and the ten
macros (1,356,797 um2), 53% utilization gives the outline below, and the floorplan takes it as fixed
from here on. Later RTL changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 2,545.44 um
     - 1,958.04 um
     - 4,984,073 um2
   * - Core
     - 2,525.28 um
     - 1,935.36 um
     - 4,887,325 um2

The die is 1.300:1, and the core's starting utilization is 53.10%.

Changes after the freeze:

- Commit f095519: the link receiver answers a packet longer than 70 words and an end-of-packet
  outside a packet with packet-not-accepted cause 5, as *Lenzspitze-TRK interface* (Link
  behaviour) states. Two directed cases of the bench failed before it. Synthesis then gives
  55,090 logic cells, and the fixed outline gives 53.09% starting utilization.
- The trunk restart after a core reset (second review case C2, and the review of the change, R1
  to R6): a controller beside the reset synchronizers, the trunk-restart symbols in the links, a
  flush in the resequencer, a sequence clear in the distributor and five new registers.
  Synthesis then gives 56,738 logic cells, and the fixed outline gives 53.68% starting
  utilization.
- Release 1.2, the trunk-restart finish command (review R1 and R2, and the review of the change,
  E1 to E10): a patch in ``eco/`` on a copy of the frozen RTL, built as a functional ECO on the
  routed layout of release 1.1 with its RTL, constraints and flow scripts unchanged. Synthesis of
  the patched copy gives 56,809 logic cells and 19 more registers. The layout keeps the outline,
  the pins and every cell outside the changed logic in place (run record *Release 1.2: the finish command as
  a functional ECO*).

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps and TopMetal1 straps,
with the block's supply pins on TopMetal1, and TopMetal2 is left to the chip. The Metal5 straps over
the macros leave room for signals and for the double-width clock trunks. Static IR drop is held to
3% per rail.

The 128-bit egress path crosses from the east input to the store's write port, and the four 32-bit
ingress paths cross back to the line assemblers. Every crossing is flop to flop with repeaters and
no logic at the receiving end, about 1.6 mm.

Power
-----

Sign-off's power check runs the bench's workload on the final netlist at the typical corner
(1.20 V, 25 C) with extracted wires. In whole run 7 (layout run 37) the block took 61.1 mW: 12.1 mW
in the clock tree, 27.5 mW in the registers, 9.9 mW in the other logic and 11.6 mW in the ten
SRAMs, with 0.022 mW of leakage. Glitch power is left out, because the activity comes from a run
without cell delays. At that power the static IR drop is 0.09% on the worst rail, fed at the
block's TopMetal1 pins, a thirtieth of the 3% limit.

Verification
------------

- Two Murphi models come first: the link protocol with resequencing, and the release loop with the
  buffer manager cycle by cycle. ``make model`` runs them.
- The self-checking testbench runs the design in a loopback through a link partner model that
  acknowledges, retries and corrupts, and against direct drive of the receive side. A reference
  model of the block's transactions feeds its scoreboard. Its workload run measures the throughput
  and latency figures and gives the activity for power.
- The sign-off command checks the bench on RTL and netlists, coverage, mutants, equivalence,
  crossings, timing in both modes at every corner, the electrical limits, the layout, the grid,
  IR drop, DRC and LVS. Our own scripts cover what it does not measure: the scan shift through every
  chain, the four-state reset check, the trunk-layer report, skew, insertion delay, utilization,
  the aging derates and the floorplan and scan targets.
