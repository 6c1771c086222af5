Design review
=============

The plan was reviewed twice before RTL. Each review worked concrete cases through the
requirements and the plan and reported each fault with its failing case. The first
review gave eleven findings (F1 to F11) and the second six cases (C1 to C6). Every entry of
these two was fixed in the plan or the specification before RTL, except C2, the trunk restart
after a core reset at one end, which was built later. That change was reviewed the same way
before its RTL (R1 to R6). Release 1.2 built the fix of R1 and R2 as a functional ECO, a fourth
trunk-restart command (finish), and its specification had a review of its own by a reviewer who
got only the requirements, the plan and the specification (E1 to E9, at the end of the table).
E10 was found later by reasoning on the model. Its fix had the same kind of review (E11 to E13).
Release 1.3's power plan and its RTL patch had a review of their own by a reviewer who got the
requirements, the specification, the power record with its plan, and both RTL versions, and who
looked for any cycle in which a port of 1.3 differs from 1.2 in the functional mode, in scan
shift, after reset and through the trunk restart (P1 to P3, at the end of the table).
Release 1.4's specification change (early acceptance, the link pick, request again and the
fabric's framing) was reviewed by a reviewer who got the requirements, the specification with
the change, the plan and the change request, and no RTL or bench (V1 to V8). The specification
was corrected before the RTL was final. V9 was found by a bench case of the change and V10 by
the link model. The mends of nine faults of the 1.4 RTL (gap timer, admission, write port,
answers, acknowledge timer) changed rules of the specification and plan, and a reviewer who got
the requirements, the plan, the specification and the change as a diff, and no RTL or bench,
worked cases through them after the RTL was written (M1 to M10). M2 was mended in the RTL before
the layout, M1 in a second change of the RTL and layout, M3 in a third, and the wording findings in
the documents. That third change (the write port's order and refusals, and a gap window for each
head) had the same kind of review, by a reviewer who got the requirements, the plan and the
specification with the change, and no RTL, bench or run (N1 to N6). N1 and N2 were mended in a
fourth change of the RTL and layout, with the spare blocks that a line can wait for, and the
wording findings are in the documents. The fourth change (two spare blocks a link, the write
port's refusals only above line rate, and a gap timer that other flows' releases do not clear)
had the same kind of review (P1 to P7). P2, P3 and P7 stay open. The fifth change (a head is
forced only when no other link holds an earlier descriptor of its flow, with a reading of the
descriptor table for heads that the per-flow bound does not clear) had the same kind of review
(Q1 to Q9). Q1, Q2, Q3 and Q5 were mended in the RTL before its layout, and the others in the
text. The sixth change (the table read for a head that the bound does not clear from its first
waiting cycle, link by link, ahead of refills from the timer's half mark) was reviewed by two
reviewers who got the requirements, the specification and plan with the change, the change as a
diff, and the RTL and the directed bench to run cases on, one looking for order and safety, the
other for the stated figures (S1 to S5). All five were mended before the layout, S1 to S4 in the
RTL, each with its case.

Bench runs are named by their plusarg (``+test=fill``). The Murphi models are
``link_reseq.m`` (link protocol with resequencing) and ``release_loop.m`` (release loop and
buffer manager cycle by cycle), both run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Back-to-back 276-byte packets each go to one link whose single-port store takes one
       64-bit row a cycle, so ``fabric_in`` runs at a third to a half of a word a cycle and
       the links idle 15 to 48 % of the time.
     - high
     - The four store macros are interleaved by row across the links, so a fabric word is
       written in one cycle. First words bypass the store on an idle link.
     - ``+test=workload`` (``fabric_in_pct``, ``link_tx_pct``); ``link_reseq.m`` for store
       row ownership
   * - F2
     - One flow on four links with ``fabric_out_ready`` low. Younger packets take every block
       that frees, the oldest is retried for room forever and only the gap timeout ends the
       stall, out of order.
     - high
     - Nine blocks are reserved to each link and 220 are shared. The oldest packet finds its
       link queue empty, so its reserve is free.
     - ``link_reseq.m`` and ``release_loop.m`` (deadlock); ``+test=fill`` with a CRC error on
       the oldest packet
   * - F3
     - After a gap release sets expected to 42, the late packet 40 waits at a head forever,
       blocks its link for every flow, and the next gap sets the flow back.
     - high
     - Sequences compare as 9-bit serial numbers and a late head is dropped at once. The gap
       timeout exceeds the acknowledge timeout plus a link-request exchange and a replay.
     - ``release_loop.m`` (late drop after a pause); ``+test=direct_rx`` with one packet
       delayed past the gap timeout
   * - F4
     - A core reset alone restarts our ackIDs at 0 while the partner expects 12, so both
       ends reject each other and the links stay in error. Disabling a link does the same.
     - high
     - A link that leaves reset or is enabled sends link-request and adopts the partner's
       ackID. Packets it held count as lost and the gap timeout settles their flows.
     - ``link_reseq.m`` (disable and reset at one end); ``+test=core_reset``,
       ``+test=link_disable``
   * - F5
     - ``rst_n`` falls just before an ``axi_clk`` edge and the AXI slave accepts a write
       while the registers are in reset. An AXI reset during a request can write a wrong
       register.
     - medium
     - Both resets are synchronized on assertion and release. The AXI slave learns of the
       core reset ahead of the core, and an AXI reset ends it between whole accesses.
     - ``+test=core_reset``, ``+test=axi_reset``
   * - F6
     - With one head descriptor in flops a refill takes three to four cycles, so 64 minimum
       packets on one link drain at 25 to 33 %.
     - high
     - The first four descriptors of each link queue are held in flops and refilled by one
       table read per release.
     - ``+test=workload`` drain phase (``fabric_out_pct``)
   * - F7
     - Four links end 16-byte packets of one flow in one cycle. Round-robin on reorder port A
       writes the next-in-flow packet last and its first word comes at cycle 10 or 11.
     - medium
     - Two line registers per assembler. Port A writes lines that end a packet first, the
       lower sequence first within a flow.
     - ``+test=latency`` (``rx_latency_cycles``)
   * - F8
     - A packet that is next in its flow waits about 115 cycles behind a long packet of
       another flow on its own link.
     - medium
     - None. The requirements fix the release loop to compare four link heads, so each link
       releases in order. The latency limit applies when nothing is queued ahead on the
       link, and the wait is reported on its own.
     - ``+test=latency`` (``rx_link_wait_cycles``, reported)
   * - F9
     - A reorder bank read takes 7.44 ns derated and leaves 0.51 ns, which the allowed
       0.6 ns clock skew can break.
     - high
     - Each 512-deep macro and its capture flops are clocked within 0.15 ns, and DOUT goes
       straight to flops at the pins. The banks' capture flops get a copy of their clock gate
       and the stores' an own branch, so each macro's flops lie within 11 ps of each other.
     - own clock report of macro-to-capture skew (0.103 ns in layout run 25); sign-off setup at
       the slow corner (met in whole run 3)
   * - F10
     - Capturing bank DOUT in a ``fabric_out`` register 830 um away leaves about 0.2 ns for
       skew, and the receive budget had no spare cycle.
     - high
     - Capture at the bank pins, then a register at the east edge. The CRC verdict comes
       from the CRC word, which frees the cycle.
     - sign-off setup of ``fabric_out`` at the slow corner; ``+test=latency``
   * - F11
     - The east column of macros, channels and halos needs 1,713 to 1,753 um in a 1,698 um
       core.
     - medium
     - Channels of about 140 um and back-to-back macros 20 um apart, 1,653 um in all.
     - floorplan check in CI
   * - C1
     - Links 0 and 2 fill with one flow while ``fabric_out_ready`` is low and both stores
       fill with stamped packets. Link 1 is then enabled, and its head is 300 ahead of
       expected, which reads as late and is dropped.
     - high
     - A link holds at most 31 packets, sent or not, and a link queue at most 53
       descriptors, so a head is at most 3 x (31 + 53) = 252 ahead.
     - ``release_loop.m`` checks that no good packet is dropped as late at its own scale.
       ``+test=fill`` fills links 0 and 2 with one flow behind a stalled ``fabric_out``, then
       enables link 1 and checks that nothing is dropped as late and the flow leaves in order.
   * - C2
     - After a core reset at one end the far end still expects X100 and drops X0 to X99 as
       late, and the reset end drops 212 packets of the other direction.
     - high
     - A core reset ends with a trunk restart (*Lenzspitze-TRK interface*, Trunk restart):
       request, acknowledge and done symbols on every link, after which both ends start every
       flow at sequence 0 and nothing stamped before the restart is delivered after it.
     - ``link_reseq.m`` (core reset at either end); ``+test=core_reset`` (each end alone in
       mid-traffic, both ends, C2 step by step)
   * - C3
     - The partner's core is reset while we have ackIDs 14 to 16 outstanding. Its
       link-response gives 0, which lies outside our range, and that direction stops.
     - high
     - The running end adopts a link-response ackID outside its outstanding range, resends
       every held packet and counts the ones already sent in ``TX_LOST``.
     - ``link_reseq.m``; ``+test=core_reset`` with the partner keeping its ackIDs
   * - C4
     - The fabric pauses for 40 cycles after the first word of a long packet, the transmit
       FIFO runs dry and the PCS inserts idles inside the packet.
     - medium
     - While a started packet waits for its next word the transmitter sends status symbols,
       so ``linkN_tx_valid`` stays high from SOP to EOP.
     - ``+test=fabric_pause``
   * - C5
     - X4 is lost, X5 and Y8 are queued on link 1 and Y9 heads link 2. The gap timeout
       forces Y9, so Y8 is dropped as late although it arrived intact.
     - high
     - Only a head whose flow has no earlier descriptor among the sixteen in flops may be
       forced, the one with the smallest distance first. The timer runs only while no head
       is eligible. The bench later showed that an earlier descriptor deeper in a queue was
       still passed, so each flow also keeps a count and a lower sequence bound of its
       descriptors in the table, and candidates with none earlier go first.
     - ``release_loop.m`` (first rule); ``+test=direct_rx`` with that arrival order;
       ``+test=link_disable``
   * - C6
     - The AXI slave reads the first, possibly metastable, synchronizer stage, and one cycle
       of warning lets it accept an address while the core is in reset.
     - medium
     - The AXI slave reads the second stage. The core enters reset three core cycles later
       and the slave resumes only after the core has left reset.
     - ``+test=core_reset``, ``+test=axi_reset`` with accesses at both reset edges
   * - R1
     - A link is enabled at the reset end but not yet at the far end. The far end ends its
       restart on the links it has, runs, and later, when the link is enabled there, takes the
       reset end's repeated request for a new reset and loses what it took in between.
     - medium
     - Release 1.1 left it to software. Release 1.2 (functional ECO): the initiator announces
       finish once every link enabled at it is acknowledged, and a responder runs only on
       finish, so the late link holds both ends until its exchange completes.
     - ``link_reseq.m``: copy ``late_1_1`` stops on the counterexample with the release 1.1
       rules, copies ``late_a`` and ``late_b`` pass with finish; ``+test=finish_r1`` (fails on
       release 1.1, passes on 1.2, and is part of ``+test=core_reset``)
   * - R2
     - A second core reset of the reset end while the far end still restarts lets the far end
       end on a done of the first run and lose packets when the second run's request arrives.
     - medium
     - Release 1.2 (functional ECO): the responder ends only on the finish of the current
       run, and a request of a new run cancels a finish already taken.
     - ``link_reseq.m``: copy ``second_1_1`` stops on the counterexample with the release 1.1
       rules, copy ``second`` passes with finish; ``+test=finish_r2`` (fails on release 1.1,
       passes on 1.2, and is part of ``+test=core_reset``)
   * - R3
     - Packets already sent again under the C3 rule are counted in ``TX_LOST`` a second time
       when the restart releases them.
     - low
     - Kept, and stated in the specification, because the count then matches what each rule
       did to the store.
     - specification text only
   * - R4
     - After a restart that ended by its timer, stale packets are not always dropped as late:
       one can be delivered among new packets of its flow, or push a new one out as late.
     - low
     - The specification now says so, and the timeout stays a fallback.
     - specification text only
   * - R5
     - The integration notes still said the trunk did not restart, and gave the chip no
       minimum reset length.
     - low
     - The notes give the 128-cycle minimum (1.085 us), the flight-time bound and the rules
       for software.
     - integration notes
   * - R6
     - ``LINK_STATUS`` had no reset value, and a packet released but not started on
       ``fabric_out`` when a request arrives had no stated outcome.
     - low
     - The register table gives 0. The packet leaves on ``fabric_out`` before the restart
       ends, because the end waits for the egress side to be idle.
     - register table; ``+test=core_reset``
   * - E1
     - Both ends reset with a link enabled at one end only. The end that has announced waits
       for the other's finish, its acknowledge timer forces a link-request every acknowledge
       timeout, and the done and finish sent again after it clear both restart timers, so
       neither timer expires and both ends restart for ever.
     - high
     - The restart timer clears only on progress (a symbol that sets a flag not yet set), and
       done is no longer sent after the end restarts as responder.
     - ``+test=finish_both``; ``link_reseq.m`` (restart timer)
   * - E2
     - The partner is reset again while this end still restarts. This end's transmitters keep
       the ackIDs of the partner's earlier life, and after the restart packets 29 to 31 are
       taken as accepted by the partner's first link-response and never delivered.
     - high
     - Every enabled link starts again as at link start when a restart ends, so its ackIDs
       follow the partner. No packet is held at that point.
     - ``+test=finish_r2``; ``+test=finish_both``
   * - E3
     - A request sent again on one link after a link-request exchange is still in flight when
       the acknowledge of its earlier copy completes the run. The responder ends on the finish
       from another link, then takes the late request for a new reset and loses what it took.
     - medium
     - A running end takes a request on a link only behind a link-request received there since
       it last acknowledged or since its restart ended. Every new core reset of the partner
       starts the link with one.
     - ``link_reseq.m``: copy ``any_request`` (the rule as first written) stops on this
       counterexample, every copy with the guard passes; ``+test=finish_lost``
   * - E4
     - What a running end does with an acknowledge, done or finish was not stated. If it kept a
       finish, a later restart would end at once and lose traffic as in R1.
     - medium
     - A running end ignores them, and every restart flag clears when a restart begins.
     - specification; ``+test=finish_r1`` (finish repeated after the restart)
   * - E5
     - After a restart ended by its timer with a link enabled at the initiator only, the link
       pick still takes that link while it is down, and packets queue there.
     - medium
     - Not fixed in release 1.2, because the pick is outside the changed logic and the case
       follows only a timeout, which is a fallback. Fixed in release 1.4: a link qualifies only
       when it is up, and the distributor holds ``fabric_in`` until every link restarted at the
       end of a trunk restart reads down.
     - ``trunk_restart_tb`` ``+case=pick_down`` (fails on release 1.3)
   * - E6
     - The text let a link that never answers both stop the wait for its acknowledge and hold
       the restart.
     - low
     - Only a disabled link takes no part. An enabled link that never answers holds the
       restart until the timer expires.
     - specification
   * - E7
     - A responder whose links are all disabled before any link-response never starts its
       restart timer, which counted from the first link up.
     - low
     - A responder's timer runs from the start of its restart.
     - ``+test=finish_disable``
   * - E8
     - With done and finish both lost on a one-link trunk, the responder's acknowledge timer,
       which ran only once done had arrived, never forces a link-request, and only the doubled
       restart timer ends the wait.
     - low
     - The acknowledge timer of an end that waits for finish runs on every link on which a
       request arrived.
     - ``+test=finish_lost``
   * - E9
     - The plan said that the reset end runs once every link is acknowledged, which does not
       hold when both ends were reset.
     - low
     - The plan now says that each then waits for the other's finish.
     - plan
   * - E10
     - Both ends reset, link 0 enabled at both, link 1 at the first end only and link 2 at the
       second only. The first end's timer expires, it announces and runs. Its finish restarts
       the second end's timer, which has not announced. If software then enables link 2 at the
       first end, that link starts with link-requests, the guard of E3 lets the second end's
       request through, and the first end restarts again and loses what it took in between.
       Found by reasoning on the model, which cannot hold three links.
     - medium
     - An initiator also announces when the partner's finish arrives, and then sends no
       request. The finish counts only behind a request or an acknowledge of the partner on the
       same link, because a running partner repeats finish after each link start of a newly
       reset end. The acknowledge timer runs at every end that has received a request on a link
       and waits for the finish, so a lost finish comes again.
     - ``+test=finish_e10`` (fails on the first release 1.2 patch, passes with the fix, and is
       part of ``+test=core_reset``)
   * - E11
     - Both ends reset as in E10, and the link 0 exchange completes. The second end is reset
       again. The first end's link 0 already has its acknowledge, so it sends the new life no
       request, only an acknowledge. Its timer expires first, and its finish, with no request
       before it, does not count at the second end, which goes on requesting and reopens E10.
       With the ends swapped (the first end reset again after the second has announced), the
       first end has the finish only ahead of its acknowledge and waits one acknowledge timeout
       for it again.
     - high
     - Found by the review of the E10 fix. A finish also counts behind the partner's
       acknowledge on its link, since only a restarting end acknowledges and only an initiator
       of the same restart that has announced sends finish after it. An initiator that has
       announced sends finish again after every acknowledge, so an end reset just before the
       finish still gets one.
     - ``+test=finish_e10``, steps with a second reset of the design and of the far end (both
       fail on the fix as first written)
   * - E12
     - As E10, with the first end's finish lost or corrupted on link 0. Until the acknowledge
       timer brings it again, the second end goes on requesting, and a link that software
       enables at the first end in that window carries a request that the running end takes
       for a new reset.
     - medium
     - Not fixed in release 1.2. It needs a restart that ended by the timer, a lost finish and
       a link enabled at one end only within one ``ACK_TIMEOUT``. Closing it needs a fifth
       command (a request sent again by an end that has an acknowledge, which a running end
       ignores) in the link layer of all four links, outside the restart controller. Fixed in
       release 1.4 with that command, request again (cmd 100). The link model of 1.4 shows that
       the window needs no lost finish: the finish of an end that runs by its timer waits for
       each link's link-response, about one round trip, and request again closes that too.
     - ``trunk_restart_tb`` ``+case=lost_finish`` (fails on release 1.3); ``link_reseq.m``
   * - E13
     - The text left open a request on a link still waiting for its link-response, a request and
       a finish arriving in the same cycle on two links, and whether a link enabled after the
       announcement acknowledges.
     - low
     - The request counts and is acknowledged once the link is up, the request wins over the
       finish, and the late link acknowledges like any other. This is what the RTL did.
     - specification
   * - P1
     - Release 1.3's first patch: the transmitter's ingest gate opened on ``in_valid`` alone. Its
       flops (``tail_q``, ``ingest_active``, ``ingest_words``) have an asynchronous reset but got
       no clock edge during reset. Where the core reset synchronizer powers up at 0, the core
       reset has no falling edge, the flops keep their power-up values, and after the reset a
       disabled link reports phantom lost packets (``TX_LOST`` read 22 to 49 in simulation from
       random starts) and the distributor's backlog goes wrong. Silicon is not affected, because
       the flop's reset is level-sensitive.
     - medium
     - Every new gate in the link units opens during reset (``|| !rst_n``), as release 1.2's
       gates do.
     - ``make power-up-reset`` (fifteen random starts, passes on 1.3 and 1.2) and
       ``power-up-reset-bad`` (the old enable fails 10 of 15 starts); unit proof of
       ``trk_link`` with races held at the reset's end
   * - P2
     - The power plan's fix 4 held the store's read data still to calm the links' FIFO write
       buses, but those buses carry the read data only on a store fill and the distributor's
       data otherwise, so holding the read data saves nothing there.
     - low
     - The plan now counts the write bus held at zero when nothing is written, which the patch
       does in the transmitter, and leaves the read data returning to zero.
     - power split of release 1.3 (``runs/power.rst``)
   * - P3
     - The plan's fix 3, read literally ("the event that moves them"), would gate an event
       amount by its event alone, so that a counter adds 1 every cycle after one event, and a
       link timer by its run signal alone, so that a stopped timer keeps its count.
     - low
     - The rule is the event, or the register not yet back at its rest value. The patch's event
       gates already add ``event_amount != 0``, and the timer stays ungated.
     - unit proofs of ``trk_csr`` and ``trk_link``
   * - V1
     - Packets 5 and 6 sent whole, 7 open while ``fabric_in`` pauses inside it. A
       packet-not-accepted stomps 7, the link-response names 5, and 5 and 6 go again. The first
       text made 7 not open after the link-response, so a packet-accepted(7) during the replay
       would have released it before its words had all arrived, as in release 1.3.
     - high
     - Held, outstanding and open are defined. An acceptance of a held packet that is open or not
       outstanding is an early acceptance: nothing is released, it is counted and the recovery
       starts.
     - ``tx_recovery_tb`` ``+case=accept_after_resume``
   * - V2
     - Packets 5 to 7 sent whole, packet-retry(5), and during the resend of 5 a
       packet-accepted(6). Read as "6 is outstanding", it would release 5 while 5 is being sent,
       and with the link stalled its rows could be overwritten.
     - high
     - As V1: a packet resumed by a retry or link-response is not outstanding until sent again,
       so the acceptance is an early acceptance.
     - ``tx_recovery_tb`` ``+case=accept_in_replay``
   * - V3
     - No rule said what a packet-retry, packet-not-accepted or link-response does while a
       link-response is awaited, so "a reject after an early acceptance finds the transmitter in
       step" rested on an unstated rule.
     - medium
     - Stated: from the decision to send link-request or restart-from-retry until the response
       or the symbol has gone, retry and not-accepted are ignored and not counted, and a
       link-response counts only while awaited.
     - ``tx_recovery_tb`` ``+case=reject_in_recovery``; ``early_accept_tb`` ``+case=reject``
   * - V4
     - ``LINK_STATUS`` bit 24, which the pick now reads, was not defined during an output error
       recovery.
     - medium
     - Stated: only a link start clears it and the link-response sets it, so a link in recovery
       stays up and qualifies. Excluding it would change the pick of every recovery. A partner
       that accepts every packet early therefore keeps getting packets up to the link's limits,
       and software disables such a link.
     - ``tx_recovery_tb`` ``+case=pick_in_recovery``
   * - V5
     - A disable while the link's packet is still coming from ``fabric_in`` had no stated
       outcome, although the specification tells software to disable an early-accepting link.
     - medium
     - Stated as the RTL of every release does it: the remaining words are taken into the
       link's store region, and the packet is released and counted in ``TX_LOST`` at its last
       word. Enabled again before that word, the link holds the packet whole and sends it after
       its link-response.
     - ``tx_recovery_tb`` ``+case=disable_mid_packet``
   * - V6
     - If "holds an acknowledge" were kept per link and cleared when that link is disabled, an
       end that disables the link that carried it would send a plain request again, and E12
       would reopen.
     - low
     - The initiator keeps sending request again for the rest of the restart, whatever
       ``LINK_ENABLE`` does. The RTL keeps one flag for the end, from every link's
       acknowledge flag, which a disable does not clear.
     - specification; ``link_reseq.m``
   * - V7
     - A fabric that loses a packet's end and sends a new sop joins two packets into one on a
       link picked for one, which can overwrite held rows and exceed 70 link words.
     - low
     - Not fixed in release 1.4. A word with sop while a packet is open stays unsupported.
       Ending an open packet at the link needs an abort path through the transmitter's ingest
       and store, well beyond the ECO, and the change asked for framing after a core reset.
     - specification (Packets); known weakness in the README
   * - V8
     - The edge cycles of "open" (an acceptance in the cycle of the end-of-packet, a
       start-of-packet held by ``linkN_tx_ready``) and whether a link-response naming the
       packet after the open one is counted were not stated.
     - low
     - A symbol counts as sent when it is chosen for the output register, and only
       packet-accepted symbols count in ``EARLY_ACCEPTS n``. A conforming partner accepts only
       after the end-of-packet arrives, which is after it was chosen, so it never meets the
       edge.
     - specification
   * - V9
     - Both ends reset, link 0 enabled at both, link 1 at the first end only, link 2 at the
       second only. The first end runs by its timer and its finish on link 0 is lost. Software
       then enables link 2 at the first end, which sends done and finish there after its
       link-response. That finish does not count at the second end, but it stopped the second
       end's acknowledge timer on link 0, so the lost finish was never asked for again and the
       second end waited about 60,000 cycles for its restart timer. Found by the bench case of
       E12 on the first 1.4 RTL, after request again had removed the new reset.
     - medium
     - An initiator that has not announced keeps its acknowledge timer running until a finish
       that counts arrives.
     - ``trunk_restart_tb`` ``+case=lost_finish`` (fails on the first 1.4 RTL and on 1.3)
   * - V10
     - A partner whose link layer restarts answers a link-request with ackID 0. When the open
       packet has ackID 31, the first 1.4 rule took that answer as the partner counting the
       open packet, accepted the packets before it, and they were lost without a count, where
       a reset partner's answer must send every held packet again. Found by the link model
       (two faults, hand run).
     - medium
     - The ackID after the open packet resynchronizes the link only after an early acceptance
       of that packet, and is otherwise a reset partner's answer. Without the guard the range of
       answers taken as normal was one ackID wider than in release 1.3.
     - ``link_reseq.m`` (copies ``early`` and ``early_faults``); ``early_accept_tb``

   * - M1
     - The gap timer can still skip a packet that was not lost when it waits at the partner behind
       a packet of another flow that is refused for room: a:19 really lost, link 3 holds a:20 then
       b:5, link 0's head b:6 is no candidate (b:5 in flops), so no head of the refusing link
       qualifies; a:20 and g:11 tie at d = 1 and g:11 is forced, and g:10 behind the refused packet
       arrives late and is dropped.
     - high
     - The loop keeps which link's descriptors or tag keep each head from being a candidate. A head
       that blocks a refusing link's head, directly or through a chain of links, was stamped before
       that link's queue and so before its refused packet. Candidates that lead every refusing link
       go first, then those that lead one (*Reorder buffer and release*). Two refusing links with
       no candidate leading both are left as a known limit.
     - ``release_link_tb`` (``refused_chain``); ``release_loop.m``
   * - M2
     - A pause on ``fabric_in`` inside an open packet held the deferred link-request until the
       packet's end-of-packet, so a lost packet-not-accepted could keep the recovery waiting beyond
       the gap timeout, and the far end forced the next packet and later dropped the resent one as
       late.
     - high
     - The deferral holds only while the open packet's words keep coming; a packet that waits for
       store words is stomped and the link-request leaves (*Link behaviour*, acknowledge timeout).
     - ``release_link_tb`` (``fabric_pause_timeout``)
   * - M3
     - Three links in step carrying one-word-ended short packets of flows that wait, and a fourth
       link whose packet is next in its flow: the write port serves the three older lines in ready
       order first, and the next-in-flow packet's first fabric word comes 9 or 10 cycles after its
       last link word. Release 1.4 without the mends allowed the same order.
     - high
     - The writer takes the lines of an ended packet that is next in its flow ahead of every line
       but one that a link needs at once to keep a word, and the port refuses new packets while
       three finished lines wait. Two of 672 sweep points at a word every cycle still take 9
       cycles (runs, release 1.4).
     - ``reorder_path_tb`` (``latency_beside_three``), ``+test=latency``
   * - M4
     - The added sentence on link-responses in an expiry cycle read as if any link-response were
       acted on then, which would let a stale answer cut a resent packet.
     - medium
     - Wording: a link-response is acted on only while one is awaited; the first one ends the wait,
       also in an expiry cycle, and the answers to repeated link-requests are ignored.
     - ``release_link_tb`` (``short_ack_timeout``)
   * - M5
     - The return of discarded blocks at two cycles a block had no place in the free list's port
       budget beside the egress frees.
     - medium
     - Wording: up to one block every two cycles, behind the egress reader's frees, which go first;
       the walker leaves two push entries to the reader.
     - ``reorder_path_tb`` (``output_gap``, ``discard_blocks``)
   * - M6
     - Could a queued discard descriptor with a corrupted tag block a candidate and stall the gap
       timer?
     - low
     - No change: a discard descriptor blocks no candidate; the specification now says so.
     - ``reorder_path_tb`` (``discard_blocks``)
   * - M7
     - The admission text gave 229 blocks for 25 packets, left spare undefined, and said both at
       its start and at its second word.
     - low
     - Wording: 225 of the 229 blocks, spare defined, the decision at the second word.
     - ``reorder_path_tb`` (``pool_room``, ``close_admission``)
   * - M8
     - The write-port refusal terms (held, newer line, a line filling on all four links) are not
       defined cycle by cycle, and the port A figures assume packets ended by the next start-of-
       packet.
     - low
     - Left as written; the plan names 20-byte packets as the case of the figures.
     - ``reorder_path_tb`` (``overrun``)
   * - M9
     - The plan's replay term for the gap timeout counted 256 link words where the store holds 256
       fabric words.
     - low
     - Plan corrected to 1,024 link words, about 1,540 cycles; the reset values still leave about
       12,600 cycles.
     - none (arithmetic)
   * - M10
     - A head of a flow index at or above ``FLOWS`` had no stated safety or expected-sequence
       update when forced, and the timer's clear condition could be read as holding in the spacing
       cycles between forces.
     - low
     - Wording: such a head is a safe candidate and writes no expected sequence; the clear needs no
       candidate or a refusing link without a head.
     - ``release_link_tb`` (``untracked_flow``)
   * - N1
     - A lost packet's successor waits at the head of link 0 while flow Z, next in its flow on link
       2, releases a packet every 1,000 cycles. Each normal release clears the gap timer, so with
       the reset ``GAP_TIMEOUT`` of 16,384 the count never reaches a mark or the expiry, and the
       successor and everything behind it on link 0 wait without bound. After a disable that
       loses packets of several flows, each force lets a normal release clear the timer, so k
       stalled flows take about k windows.
     - high
     - Mended in the fourth change: the timer runs while any head waits and a normal release of
       another head no longer clears it. Forcing needs an old head, so the clear was not needed.
       When eligible heads keep an old, safe candidate back over a mark, normal releases pause
       until it is forced.
     - ``release_link_tb`` (``gap_other_flows``), release-loop model
   * - N2
     - 12-byte packets at line rate on four links in step: the four ending lines are written one a
       cycle, and at the next packet's second word the link whose line is written last holds both
       lines with two words in the newer one, so it answers packet-retry although its next line
       would not need a third register for five more cycles. 8-byte and 20-byte packets do the
       same, so such links do not carry line rate.
     - high
     - Mended in the fourth change: the write port's refusals act only while some link takes a
       word or an end on three cycles in a row. At line rate every link idles one cycle in three
       and the port writes each burst in time. A refusal judged by each line's deadline was not
       built.
     - ``reorder_path_tb`` (``line_rate_retry``)
   * - N3
     - A head that becomes first in the forcing order one cycle before the expiry holds a lost
       packet's successor that is already old for a further window, so the plan's bound of one to
       one and a half windows did not hold.
     - low
     - Wording: at most one and a half windows only when the successor is first in the order and
       the timer does not clear meanwhile.
     - ``release_link_tb`` (``late_head_window``)
   * - N4
     - The write-port row does not say whether its refusals are judged before or after that
       cycle's line write; read after it, a first word that found no line could be followed by an
       admission. The reviewer could not build that collision from admitted traffic.
     - low
     - Left as written. No admitted packet lost a word in the case and in the sweeps and random
       runs of the write port (runs, release 1.4).
     - ``reorder_path_tb`` (``admitted_overrun``)
   * - N5
     - The plan's latency paragraph left out the exception of the next-in-flow step and the
       refusals of a full assembler.
     - low
     - Plan aligned with the specification.
     - none (text)
   * - N6
     - The text does not say whether write-port refusals count as refusals for room, nor what a
       ``GAP_TIMEOUT`` of 0 or one written below the running count does.
     - low
     - Left as written.
     - none
   * - P1
     - Links 0 to 2 end their seventh maximum packets with ``fabric_out`` held and refill to two
       spares each, which no admission rule counts, so link 3's seventh packet finds seven blocks
       and loses its last lines. With three links and one idle, 27 packets and three pairs of
       spares need 258 blocks.
     - high
     - Not a fault of the RTL: a block goes to a link only while it holds fewer than its nine
       reserved blocks or less than its open packet was promised, so the spares are among the
       blocks that the pool counts. The rule was missing from the text and is now stated.
     - ``reorder_path_tb`` (``pool_room``, ``own_reserve``, ``spare_wait``)
   * - P2
     - Flow F's successor waits on link 0 with the shared pool nearly full, while flows on links
       1 and 2 run at line rate, each packet refused for room once and then taken. At each expiry
       one of those links is refusing and has no head, so nothing is forced and the timer clears,
       again and again while they run.
     - high
     - Open. A refusing link without a head still clears the timer. A rule that counts a link as
       refusing only until it queues a packet taken in after its refusal was not built.
     - none
   * - P3
     - A young candidate that comes first in the forcing order (a short packet waiting for its
       long predecessor on another link) keeps an old one further down the order from being
       forced, for as long as such young heads follow each other.
     - medium
     - Open. The order of the candidates was kept as it stood.
     - none
   * - P4
     - The pause of normal releases read as tied to an old first candidate alone, not to the
       expired timer, so a head old after a clear would stop the trunk.
     - medium
     - Wording and RTL: a force waits for a cycle with no eligible head, and the pause acts only
       for an old, safe candidate that eligible heads kept back over a mark while the timer was
       expired. The first form paused at once and failed two runs of the locked bench.
     - ``release_link_tb`` (``gap_other_flows``)
   * - P5
     - Read as "the last line first", an end line could be written before the older full line of
       its own packet.
     - medium
     - Wording: only the oldest line of a link is a candidate, and a line that completes its
       packet goes first.
     - ``reorder_path_tb`` (``latency_spare``)
   * - P6
     - "Some link takes a word or an end on three cycles in a row" also reads as any link in each
       cycle, and a partner whose words come in bursts is not bounded by the text.
     - low
     - Wording: one link on each of the last three cycles, packet words and ends only. Bursts
       above line rate can still see the refusals.
     - ``reorder_path_tb`` (``line_rate_retry``)
   * - P7
     - A predecessor refused for write-port load above line rate keeps no refused tag, and now
       that other flows' releases do not clear the timer its successor can be forced after a
       window.
     - low
     - Open. The refusals for load happen only above line rate, and the limit is stated here.
     - none
   * - Q1
     - A reading that found nothing for head X5 goes stale when X4, its predecessor, is appended
       to link 2's table afterwards (a replay after the reading), and X5 is then forced past it.
     - high
     - RTL and wording: every descriptor appended while the timer is expired is compared with
       the heads, not only during a reading.
     - none built for the finding itself; ``release_link_tb`` (``random_forces``) runs the rule
       under random traffic
   * - Q2
     - With every head required to be safe or read for, a head that moves every hundred cycles on
       another link is never read for, so an old, read head X5 is never forced while that traffic
       lasts.
     - high
     - RTL: only a head that qualifies must be safe or read for, and a head that is neither is no
       candidate. The timer still does not clear for want of a candidate while such a head is
       present, so refused tags of lost packets age only once the heads stand still.
     - none built for the finding itself; ``release_link_tb`` (``random_forces``) runs the rule
       under random traffic
   * - Q3
     - The pause of normal releases still left out unsafe candidates, so a candidate that had
       been read for was never forced while eligible heads followed each other.
     - medium
     - RTL and wording: a candidate that has been read for pauses normal releases as a safe one
       does.
     - none
   * - Q4
     - A descriptor on its way from the table to the head flops was in neither place by the text,
       so a safe verdict could come while it moved.
     - medium
     - Wording: a descriptor counts in the table until it is in the head flops, as the RTL does.
     - none
   * - Q5
     - A late descriptor appended to the table pulled the bound more than half the circle below
       later heads, which then read as safe (G263 forced past G204 to G262).
     - medium
     - RTL and wording: a late descriptor counts as its flow's expected sequence for the bound, and
       the table comparison counts only descriptors that are not late.
     - none
   * - Q6
     - A packet answered packet-accepted is not yet queued for two cycles or more, and a force in
       that time passes it.
     - low
     - Wording: the rule and the integration notes speak of queued descriptors. Such a packet was
       missing for a whole window and is taken as lost.
     - none
   * - Q7
     - The start of a reading and the longest wait for one were not given, and the descriptor
       table's read port was missing from *Where requests meet*.
     - medium
     - Wording: a reading starts at the first slot and takes 256 refill-free cycles, a head is read
       for within 512, and the port has its row.
     - none
   * - Q8
     - The plan's bound on a lost packet's successor did not include the reading.
     - low
     - Plan aligned with the specification.
     - none (text)
   * - Q9
     - The five places where released packets wait do not match the plan's receive latency table,
       which has no skid register.
     - low
     - Left as written. The latency table lists the path of a packet that meets no stall, and the
       skid register holds a line only while ``fabric_out`` stalls.
     - none
   * - S1
     - A descriptor appended to a link's empty part of the table in the cycle after the reading
       opened that part was not read, and its compare reached the loop ahead of the part's begin,
       which cleared it. The part then ended with nothing found, and the head behind it was forced
       past it. A5 was dropped as late.
     - high
     - RTL: a part does not end in the cycle after it opens.
     - ``release_link_tb`` (``append_at_part_open``)
   * - S2
     - A descriptor appended to the table up to three cycles before a force was forced past,
       because its compare reached the registered choice only after the force had been chosen.
       The RTL before the change fails the same way.
     - high
     - RTL: an append to the table holds the force back in the next cycle, and in the two after it
       when it comes before a head. Wording: an append in the cycle of a force counts as queued
       after it.
     - ``release_link_tb`` (``append_before_force``)
   * - S3
     - With the timer expired, refills waited for the reading on every link, so a refusing link
       with 48 descriptors in its table ran out of heads. The timer took that for a refusing link
       without a head and cleared, and the next head was forced 770 cycles beyond one and a half
       windows.
     - medium
     - RTL and wording: refills that a link needs to keep two descriptors in its head flops and on
       their way go ahead of the reading.
     - ``release_link_tb`` (``headless_refusing_link``)
   * - S4
     - Past the half mark, a head whose earlier descriptor the reading had found was read for
       again at every release of that link, and the round included links that no head needed,
       so refills waited again and again. Drains of normal traffic ran at 0.36 to 0.78 fabric
       words a cycle, and releases paused for up to 479 cycles against the 260 stated.
     - medium
     - RTL and wording: only a waiting head that nothing is known to come before gives the reading
       priority, a release drops a head's result for its link only when it is of the head's flow
       and earlier, and the reading skips links that no head needs.
     - ``release_link_tb`` (``drain_spanning_flow``, ``drain_after_replay``,
       ``drain_during_loss``)
   * - S5
     - A head's result is known 4 cycles after its last part ends, not 3, and a link's part of the
       table can hold more than the 49 descriptors that the figure of 260 cycles assumed.
     - low
     - Wording: 4 cycles, and at most 280 cycles with the table full.
     - none
