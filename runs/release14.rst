Release 1.4: nine faults of the RTL and the new layout
======================================================

Release 1.4's RTL (release 1.3's sources with ``eco/eco2.patch``) showed nine faults at its
ports: an accepted packet lost when a line assembler overran, a packet refused for room taken as
lost by the gap timer, link answers lost when more than four were due, a gap inside a
``fabric_out`` packet while discarded blocks returned, admission stopping at 184 blocks, a 54th
descriptor admitted for packets that follow closely, the blocks of a discarded attempt held until
its descriptor reached the head, a small ``ACK_TIMEOUT`` cutting every try of a packet, and a flow
index at or above ``FLOWS`` released at once with sequence 0. The mends are one patch,
``release14/release14.patch``, and 1.4 is laid out afresh from it (``release14/release14.mk``)
instead of by an ECO on release 1.3's layout, whose size had missed its goals
(``runs/eco2.rst``).

Cases before the mends
----------------------

Each fault has a directed case, written from the specification (``reorder_path_tb``,
``release_link_tb``). ``make release14-cases-before`` runs them on the 1.4 sources without the
mends, where each must fail. All nine failed, each at the check its fault names (first error of
each log):

.. code-block:: text

   overrun           cycle 3306: flow 10 sequence 7 (link 3) was answered with packet-accepted
                     and has not left fabric_out after 3000 cycles, nor have 38 packets after it
   output_gap        cycle 1175: fabric_out gap: valid low with ready high inside flow 2
                     sequence 6 after 48 bytes
   pool_room         cycle 2024: link 1 alone admitted 21 maximum packets before packet-retry,
                     expected 25
   close_admission   cycle 755: link 1 admitted 54 descriptors before packet-retry, expected 53
   discard_blocks    cycle 8046: 5 maximum packets admitted after five bad-CRC attempts, 10
                     without them
   refused_not_lost  cycle 7714: A1, refused for room, left fabric_out (after A2)
   answer_backlog    cycle 700: link 1: no answer from the design for 300 cycles, oldest
                     unanswered packet ackID 4
   short_ack_timeout cycle 2313: ACK_TIMEOUT 22: the 276-byte packet accepted within 2000
                     cycles and nothing outstanding
   untracked_flow    cycle 3351: flow 113 sequence 0 not released before the gap timer (left
                     11 cycles after its end-of-packet)

Mends and what they cost
------------------------

The first merged patch (the reorder path and the links and release loop mended side by side)
passed 21 of the 22 cases but failed the sign-off bench check in two runs. ``+test=latency``
took 10 cycles for the next-in-flow packet of four 276-byte packets ending together, because the
write port served the oldest line first and the ending line waited behind three others. And
``+test=registers`` failed while a floor of 128 cycles on ``ACK_TIMEOUT`` was tried for the small
values, which the bench's register sweep holds to "0 to 2 act as 2". ``pool_room`` still gave
25 for three links, since every other link was counted with one packet more. What followed:

* Write port. Ending lines go first while no line has waited two cycles and no link's second
  register holds the end of a packet of at most one word, and oldest first otherwise. A packet
  is refused while its assembler's two lines are held and the newer one has two words or its
  end, or when a line fills on all four links in the cycle. Latency run 7 cycles again; no
  overrun in the probes or in a cycle model of 300 random and 100 adversarial full-rate seeds.
  Under lockstep full-rate 20-byte traffic nearly every packet now takes one retry (1.14 lines
  a cycle offered against one written).
* Admission. Room for each link's next packet is a token of its cost set aside in turn over the
  links, counted until the packet shows in the link's commitment (its start reaches the buffer
  manager exactly two cycles after the admission, and one link starts at most one packet in four
  cycles). 25 on one link, 27 on three.
* Acknowledge timer. The small values keep acting as 2. The loop of link-requests at those
  values came from an expiry in the cycle of the awaited link-response, which sent link-request
  again; the response now ends the wait. A count completed in a flowing packet waits for its
  end-of-packet; one completed while the packet waits for store words stomps it, after the
  review of the mends (M2 in ``doc/design_review.rst``), with the case ``fabric_pause_timeout``,
  which fails on the patch before M2 (link-request 3,080 cycles after P's start-of-packet,
  limit 250) and passes after it.

The final patch passes all 23 cases (``make release14-cases``) and the bench check (16 of 16,
throughput 100%, latency 4 and 7 cycles). Synthesis at ``FLOWS = 32`` gives 63,160 logic cells
and 13,234 registers, against 58,950 and 12,958 for 1.4 before the mends.

Layout runs
-----------

Each run is ``make release14-final`` at eight threads; slack is the flow's final report.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 10 8 18

   * - Run
     - RTL
     - WNS (ns)
     - Hold (ns)
     - DRC
     - Decided
   * - 1.4 run 1
     - 1.4 before the mends
     - +0.045
     - +0.043
     - 0
     - a full layout of 1.4 closes, so the mends go into a new layout
   * - 1.4 run 2
     - first merged patch
     - +0.052
     - +0.073
     - 0
     - its whole run failed on parasitics (below)
   * - 1.4 run 3
     - with the write-port and admission mends
     - +0.079
     - +0.088
     - 0
     - superseded by run 4
   * - 1.4 run 4
     - the committed patch (acknowledge timer after review M2)
     - +0.044
     - +0.098
     - 0
     - the layout of whole run 16
   * - 1.4 run 5
     - the same, with the ECO stage's capture delay for gated flops
     - +0.044
     - +0.098
     - 0
     - the layout of whole run 18

Whole run 15, on layout run 2 in the project's build folder without ``--record``, ended with
parasitics, every timing check, power and IR drop in errors: the sign-off extraction wrote
``u_reseq_u_queues_g_link\_0\__u_count_gate_u_cell_leaf_net37081``, and its SPEF reader
refused the escaped underscores. The net was a leaf buffer that the flow's ECO stage puts behind
a clock gate left without one by the tree builder, named after the gate's instance with its
brackets. The stage now maps brackets to underscores (commit 3742db6), and run 4's SPEF holds
no such name. The same run's bench check failed on the two runs named above, and the rest that
ran passed (design, size, structure, equivalence, antennas, crossings, placement, grid, frozen,
RTL, LVS, macros, routing, DRC).

Whole runs
----------

Whole run 16 was ``make release14-signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
db69d68 with an empty home folder, on layout run 4 as that clone built it (its figures equal the
project build's). It ended in SIGNOFF FAIL with 28 items passed and one failed:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 2047 s
           error run: the bench does not build: %Error-PINNOTFOUND: tests/cases/release_link_tb.sv:257:17:
           Parameter not found: 'FLOWS'
   PASS  goals        10 of 10 items passed
   SIGNOFF FAIL srio_trunk_release14 (not signed off): 28 passed; failed: mutants

Power was 47.484 mW against the goal of 47.5, setup +0.045 ns and hold +0.098 ns. Of the own
checks, the SRAM capture skew failed: reorder bank 3 read its clock 0.175 ns after the middle of
its capture flops (``check_macro_skew: FAIL 8 macros, worst skew to a capture flop 0.181 ns
(limit 0.15 ns)``). The scan shift (16 chains) and the reset check passed. Its recorded row was
not kept.

The mutant check builds the RTL flattened with its parameters resolved, so the bench now takes
the design's default build (FLOWS = 32, which it reads back). The ECO stage now delays gated
capture flops leaf by leaf where their macro is late (layout run 5: banks 2 and 3, four buffers
each, worst skew 0.121 ns, setup +0.044 ns, hold +0.098 ns). A CI run of commit 0f172ea then
gave the mutant check on 1.4 at 83.3 % (25 of 30, at least 85 needed), with survivors 0 (the
count of blocks on their way back), 17 (``egress_valid`` without reset), 22 (bit 4 of an answer's
second field in link 0's third queue entry), 24 (``took_response`` without reset) and 26 (the
wait for a refusing link without a head). The bench now checks the second field of every answer
against the specification's table, and a case runs the answer rounds on link 0
(``answer_backlog_link0``); on a copy with that bit stuck at 0 in every entry both answer cases
fail at cycle 394. ``signoff run signoff/srio_trunk_release14.toml --only mutants`` on the
committed sources then passed (2 of 2 items, 895 s): 22 is caught, and 0, 17, 24 and 26 (all)
and 104, 106 and 107 (control) survive, 26 of 30 caught. Survivor 26 is not caught because
``refused_not_lost`` passes with the wait removed: the window in which a refusing link has no
head does not arise in that case. Survivors 17 and 24 are flops without reset, and 0 inflates
the count of returning blocks, which only the own-reserve clause reads; none has a case yet.

Whole run 17, in a clean clone of commit f3b1dc3, was stopped during layout once the CI mutant
result was known, since it would have failed the same way.

Whole run 18, ``make release14-signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
9016a15 with an empty home folder, rebuilt release 1.3's layout (the frozen start), the RTL-freeze
floorplan and release 1.4 layout run 5, and passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2198 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS srio_trunk_release14: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   check_macro_skew: PASS 8 macros, worst skew to a capture flop 0.121 ns (limit 0.15 ns)
   check_utilization: PASS start 53.76 % (target 53.0 +- 1.0), final 61.05 %
   whole run srio_trunk_release14: PASS

Power 47.493 mW (goal 47.5), setup +0.045 ns, hold +0.098 ns, 67,412 synthesized cells, the
bench at 100% throughput with latencies of 4 and 7 cycles; scan shift through all 16 chains and
the reset check passed. Its figures are the row of ``srio_trunk_release14`` in
``runs/signoff.csv``. Not run: the release check of 1.4, its views, the kit's extra DRC rules on
its GDS, its idle power, and ``make signoff`` with all four releases from a clean checkout.

Review M1, the refused tags and the second layout
-------------------------------------------------

Review M1 showed a packet of another flow, waiting at the partner behind a packet refused for
room, skipped by a forced release when the refusing link's head was no candidate. The case
``refused_chain`` (written from the specification, before the mend) fails on the mends of whole
run 18:

.. code-block:: text

   ERROR 1 at cycle 11341: A20, which leads the refusing link 0 through B5, forced ahead of G11
   ERROR 2 at cycle 11341: G10, queued behind the refused packet, left fabric_out
   ERROR 6 at cycle 11355: no late drop: register 0x0c4 reads 1, expected 0

The release loop now records which link keeps each head from being a candidate, follows those
links as a chain, and forces first a candidate that leads every refusing link with a head. The
release-loop model, brought to 1.4's rules after that RTL (``model/README.rst``), stopped on M1
with the earlier rule and found two faults of the first form of the new one: a stale tag that
made a later head look as if it led a refusing link (T), and refusing links that no candidate led,
where a safe candidate was forced past a packet behind a refused one (U). Both rules were added
to the specification and the RTL (a link drops its tag once it queues a later packet taken in
after the refusal; without a lead nothing is forced and the window clears), and the model's copy
with the specified rule passes.

The cases of T and U (``stale_tag``, ``unled_refusal``) first failed on the mended RTL as well.
The receiver judges room at a packet's second word and wrote that word as the refused tag, while
the trunk tag is in the first word, so no tag had ever kept a head from being a candidate; the
mutant and fault cases had not depended on one. The receiver now passes the held first word. On
1.4 with the first form of the rule and that fix both cases fail (``stale_tag``: Y2 forced ahead
of X1, Y1 dropped as late; ``unled_refusal``: ``nothing forced in the first window, no candidate
led link 0: register 0x0c0 reads 1, expected 0``); with the whole rule they pass.

Two more cases came from survivors of whole run 18's mutant check: ``refusing_no_head`` fails with
the wait for a refusing link without a head removed (mutant 26: ``nothing forced while the
refusing link 0 had no head: register 0x0c0 reads 1, expected 0``), and ``own_reserve`` fails
with bit 2 of link 3's returning count stuck at 1 (mutant 0: ``link 3 had no packet-retry``).
Survivors 17 (``egress_valid`` without reset) and 24 (link 1's ``took_response`` without reset)
change nothing at the ports: the extra store write of 17 lands on a row that is written again
before any read after the reset, and 24 only sets a request flag that the real link-response
sets in the same cycle. A sweep of 32 resets of one end, each logging every port of both ends,
gave port logs identical to the unmutated design for both, while a control mutant
(``egress_link_valid`` without reset) differed. No case was added for them.

All 29 cases of ``make release14-cases`` pass, and the sign-off bench check passes 16 of 16.

Layout runs 6 to 14
~~~~~~~~~~~~~~~~~~~

Power is the sign-off command's figure (``--only power``), slack its ``--only slack`` figures;
the own checks ran on each layout that reached power.

.. list-table::
   :header-rows: 1
   :widths: 9 43 10 9 9 20

   * - Run
     - What changed
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Decided
   * - 1.4 run 6
     - first form of the M1 rule
     - 47.883
     - +0.048 (flow)
     - +0.090 (flow)
     - trunk check FAIL (a 0.25 um single-width Metal4 landing); power above the goal
   * - 1.4 run 7
     - ECO stage: power recovery before the hold repair; long landings drawn at the trunk width
     - 47.647
     - +0.078
     - +0.089
     - own checks PASS; recovery took back 0.24 mW
   * - 1.4 run 8
     - no setup repair behind the tree
     - 48.181
     - +0.033
     - +0.065
     - dropped: the routing stage's repair then cost more
   * - 1.4 run 9
     - tree repair back; hold margin 0.03 ns in every stage
     - 47.952
     - +0.004
     - +0.054
     - dropped
   * - 1.4 run 10
     - whole M1 rule (tag with the second word); recovery also after the routing stage's repair
     - 47.342
     - +0.014
     - +0.097
     - superseded by the tag fix
   * - 1.4 run 11
     - refused tag from the first word
     - 48.142
     - +0.023
     - +0.087
     - power above the goal
   * - 1.4 run 12
     - the same RTL with release 1.3's settings alone (no recovery)
     - 48.292
     - n/a
     - n/a
     - the figure without recovery
   * - 1.4 run 13
     - recovery after the setup repair of every stage
     - 47.627
     - +0.070
     - +0.082
     - own checks PASS; 0.67 mW under run 12
   * - 1.4 run 14
     - and the hold margin at the ECO stage's 0.03 ns in every stage
     - 47.610
     - +0.053
     - +0.083
     - own checks PASS; the layout of whole run 19

Run 6's tree stage first stopped on ``dbNet_getITerms: the object was destroyed``: a reorder
bank's capture flops had moved to a branch of their own, and the parent net that fed only their
leaves went with its idle buffers before the root was hung above it. The flow now keeps the names
of the nets above the parent and hangs the root on the first one left. Its own trunk-layer check
then failed (``1 under double width``): a 0.25 um default-width Metal4 piece of
``clknet_0_u_reseq__00406_`` between a via and the end of a double-width piece, which six rounds
of routing that trunk again left in place. Such a piece is now drawn with the trunk rule after
the rounds (``clknet_0_u_reseq__00406_: Metal4 landing from 2148.00 900.90 to 2148.00 901.15
drawn at the trunk rule's width``), and the check passes on every later run; on run 14 the widened piece came too close to VSS, which only the sign-off's routing and DRC checks saw (whole run 19, below).

Power moved with every layout, by up to 0.8 mW between runs whose RTL differed in one line,
while the release loop's own share grew by 5 uW. The split of the sign-off power by instance
name puts the difference in the buffers and sizes of the setup repairs: run 6 against whole run
18 has 1,684 more rebuffer cells (+0.46 mW) and 0.2 mW more in the clock tree, because the tree
stage's setup repair, which whole run 18's layout had taken back whole, was kept (2,131 buffers,
6,109 cells sized up). We made five attempts, each on a cause that the logs showed:

* power recovery on extracted wires in the ECO stage (run 7, 0.24 mW back);
* no setup repair behind the tree (run 8), which the routing stage's repair then outdid;
* the hold margin of 0.1 ns, set for the SRAM inputs that now have their own uncertainty, at the
  ECO stage's 0.03 ns (run 9, 363 fewer hold cells in run 14 against run 13);
* recovery after the routing stage's repair as well (runs 10 and 11);
* recovery after the setup repair of every stage (runs 13 and 14).

On the final RTL the recovery takes 0.67 mW off (run 12 against run 13), and the best layout,
run 14, is at 47.610 mW, 0.11 mW above release 1.4's goal of 47.5 (1.3's 46.6 mW plus 2%). The
recovery does not take out the buffers that the placement stage's repair inserts (7,635 rebuffer
cells in run 14 against 4,996 in whole run 18), which is where most of the difference stays.

Whole run 19
~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit a0c2dd8, with an empty
``build/`` link and an empty home folder, rebuilt release 1.1's layout run 37, release 1.2's ECO
run 8, release 1.3's LP 10 and release 1.4's layout run 14, and ran the sign-off command and the
own scripts on each:

.. code-block:: text

   SIGNOFF PASS srio_trunk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   whole run srio_trunk: PASS
   SIGNOFF PASS srio_trunk_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   whole run srio_trunk_eco1: PASS
   SIGNOFF PASS srio_trunk_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   whole run srio_trunk_lp: PASS
   SIGNOFF FAIL srio_trunk_release14 (not signed off): 26 passed; failed: routing, drc, goals
   FAIL  routing  fail rules/Metal_Spacing/Metal4: 1 ... VSS and clknet_0_u_reseq__00406_ at 2130.675 900.615 um
   FAIL  drc      fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (2130.64, 900.62)
   FAIL  goals    9 of 10 items passed (power_mw 47.61, at most 47.5)
   whole run srio_trunk_release14: FAIL: sign-off(exit) sign-off

On release 1.4 every own check passed (skew 0.475 ns, insertion 2.286 ns, SRAM capture skew
0.137 ns, 1,185 trunk nets all on Metal4 and Metal5 at double width, utilization 61.09 %), and so
did the scan shift through all 16 chains and the reset check. The figures of all four
configurations are their rows in ``runs/signoff.csv``; those of releases 1.1 to 1.3 are the same
as in whole run 13. Because the clone has no locked folder beside it, the lock item was not
applicable there; ``signoff run ... --only lock`` on each of the four configurations at the same
commit in the project's own checkout passed.

Cause of the spacing error: in layout run 14 the one long landing sat at x = 2130.64 um, within
0.21 um of a VSS shape on Metal4, and the ECO stage widened it to the trunk rule without looking
at its neighbours (in run 7 it sat at x = 2148.00 um with room around it). The next step is to
widen only where the spacing of the trunk rule holds and otherwise route the trunk again with the
nets of that area removed; the flow was left as whole run 19 ran it. Release 1.4 is therefore not
signed off: its power goal and this error stand in ``signoff/pending``.
