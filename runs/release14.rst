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

Write port, gap window and power cuts
-------------------------------------

Four more faults of the mended RTL showed at the ports: an accepted packet still lost at the
reorder write port, a head forced while its predecessor was still on its way (the window that
all heads shared), a packet behind a refused one dropped when two links refused, and a receive
latency of 9 to 13 cycles beside three links in step (review M3). Each got a case, written from
the specification before the RTL changed, and each fails on the RTL of whole run 19:

.. code-block:: text

   admitted_overrun: flow 3 sequence 152 (link 3) was answered with packet-accepted and has not
     left fabric_out after 3000 cycles, nor have 3 packets after it
   latency_beside_three: line rate, 20-byte packets on links 1 to 3, 52 bytes on link 0:
     receive latency 12 cycles, limit 8 (six of seven points above 8, worst 13)
   late_head_window: H1 ended 88 cycles before the expiry, H0 48 cycles after it:
     LATE_DROPS register 0x0c4 reads 1, expected 0
   refused_behind_two: G2 out at cycle 405, G3 never, G4 at 9236: LATE_DROPS reads 1

The loss needs a history: every point of ``admitted_overrun`` from a reset passes, and the
packet is lost once the 256 blocks have all been used once (ten repeats of the first point,
then 36-byte packets ended by the next start-of-packet beside a 52-byte packet started five
cycles later).

Mends:

* Write port. The writer now takes first the oldest line of a link that takes in a word needing a
  line while both of its lines are held, then the lines of an ended packet whose sequence was its
  flow's expected one in the cycle before (a registered compare of the lookup that the release
  loop already makes, one flop a link), unless two other links are a word from needing theirs,
  and only then the earlier order. The port refuses new packets while three finished lines wait
  over the four links. There is no proof of a bound on a line's wait; the evidence is the
  sweeps and random runs below.
* Gap window. The timer keeps counting after it expires and sets a mark every half window. Each
  link counts its descriptors queued at the last three marks, and only a head that was queued at
  a mark that two marks have followed since is forced (96 flops behind four gates and one flop).
  The release-loop model's window race copy (``SKEW_IN_WINDOW`` false) now passes, and a copy
  with the earlier rule still stops on it (``model/README.rst``).
* Two refusing links. Not mended: the report's input and a mirror of it, in which the lost
  packets are the other flow's and wait behind the other refused packet, reach the loop as the
  same symbols at the same cycles, and each needs a different head forced. The specification
  states this limit, and ``refused_behind_two`` stays in as a listed miss.
* Power. Seven registers that loaded every cycle now load only when their value is read later:
  the distributor's output register, the store's read data (which no longer returns to zero),
  the transmitter's free-word count and packet flags, and the egress reader's address, read and
  capture stages (650 flops, 1.33 to 1.40 mW in the split of two trial layouts). A gate on the
  receiver's input word and received symbol fields was taken out again: the case
  ``link_stray_word_tb`` (a data word after a stomp) failed with it in Verilator on every seed
  (``RX_ERRORS reads 00000001, expected 0``), so that cut did change the function.

Probes outside the project measured the write port before and after (a word every cycle and at
line rate, packets of 20, 36 or 52 bytes on links 1 to 3 ended by end-of-packet or the next
start-of-packet, link 0's packet of 8 to 60 bytes started 0 to 7 cycles later):

.. list-table::
   :header-rows: 1

   * - sweep
     - points
     - before: lost, above 8 cycles, worst
     - after: lost, above 8 cycles, worst
   * - a word every cycle, reset before each point
     - 672
     - 0, 345, 13
     - 0, 0, 8
   * - line rate, reset before each point
     - 672
     - 0, 139, 12
     - 0, 0, 8
   * - a word every cycle, no reset between points
     - 672
     - 131 (from the first loss on), 356, 13
     - 0, 2, 9
   * - line rate, no reset between points
     - 672
     - 0, 139, 12
     - 0, 0, 8

A random run of about 800,000 cycles per seed (rounds of 4 to 24 packets of 8 to 60 bytes on all
four links, a word every cycle or line rate, flows held back and released) lost one accepted
packet on the RTL of whole run 19 (seed 3) and none on the mended RTL (seeds 3 and 4). Of the
packets that were next in their flow with nothing ahead on their link and ``fabric_out`` idle
through their wait, 8 of 16,357 still took 9 cycles on the mended RTL, against 65 of 8,008 before.
The latency bound is therefore not met in every case at a word every cycle, and the sweep's two
points and these eight are listed. The mend also answers packet-retry where the RTL before did
not: 9 per point with 36-byte packets ended by the next start-of-packet, and 3 in the line-rate
points of ``latency_beside_three``.

All 33 cases of ``make release14-cases`` give the expected result (32 pass, ``refused_behind_two``
fails as listed), and the sign-off bench check passes 16 of 16. ``refused_not_lost`` now waits
two windows and 2,000 cycles for the packets to leave, because a head is forced only once it is
old.

The specification and plan went through the same review as before (design review, N1 to N6). Two
high findings stay open: a normal release of another flow clears the timer, so a trickle of
releases keeps a lost packet's successor waiting without bound (N1, a rule of release 1.1), and
the refusal of a held assembler answers packet-retry to 8- to 20-byte packets at line rate when
four links run in step (N2, a rule of the first mends of 1.4).

Layout runs 15 to 21
~~~~~~~~~~~~~~~~~~~~

Each run is ``make release14-final THREADS=8`` on the sources of this section; power, slack and
the other sign-off items are the command's ``--only`` runs on that layout, and the own checks
``make release14-own-checks``.

.. list-table::
   :header-rows: 1
   :widths: 9 40 10 10 10 21

   * - Run
     - What changed
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Decided
   * - 1.4 run 15
     - the mends and power cuts, with the receiver's input word gated
     - stopped
     - +0.031 (flow)
     - +0.058 (flow)
     - four leaf buffers named with escapes, which had stopped a trial power run's SPEF read
   * - 1.4 run 16
     - ECO names without escapes
     - 42.315
     - +0.033
     - +0.058
     - slack and electrical PASS; SRAM capture skew 0.164 ns FAIL
   * - 1.4 run 17
     - a store's capture buffer only beyond 0.1 ns
     - not run
     - n/a
     - n/a
     - stopped: the receiver's gate changed the function (below)
   * - 1.4 run 18
     - receiver's gate taken out
     - not run
     - n/a
     - n/a
     - ECO stage failed: 1,051 early-leaf buffers, 1,340 routing violations, 145 overlaps
   * - 1.4 run 19
     - tree buffers every 200 um
     - not run
     - n/a
     - n/a
     - stopped: 4.5 to 4.8 ns of latency at the tree stage, 5.7 ns routed
   * - 1.4 run 20
     - tree buffers every 1,000 um
     - 43.839
     - +0.048
     - +0.083
     - slack, electrical, routing and clocks PASS; trunk check FAIL (one landing)
   * - 1.4 run 21
     - refused landings kept clear 10 um to either side
     - as run 20
     - +0.048
     - +0.083
     - own checks, slack and routing PASS; the layout of whole run 20

Run 15 carried a gate on the receiver's input word and received symbol fields, argued exact
because every read of the word is qualified by its valid bit. The coverage item of the sign-off
command ran ``link_stray_word_tb`` in Verilator on that RTL, and the case failed on every seed
(``ERROR 1 at cycle 156: stomped packet on link 2: RX_ERRORS reads 00000001, expected 0``); with
the receiver as before it passes on five seeds. The gate was taken out, with its 0.35 to 0.5 mW.

Run 16's power run measured 42.315 mW over a workload of 9,402 cycles, against 8,846 cycles in
whole run 19. The bench starts from a random state in that run; in the simulator, from reset,
the same workload takes 9,318 cycles on the RTL of whole run 19 and 9,330 on the mended RTL, so
the figure is not a change of work. Its own checks failed on the store's capture skew: the ECO
stage measured ``u_store.u_ram0`` at +0.060 ns from the middle of its capture flops and put a
buffer in front of the capture root, which left the flops 0.138 to 0.164 ns late. For release
1.4 a buffer now goes in only beyond 0.1 ns.

Run 18 routed cleanly, but on extracted wires link 3's transmit FIFO entries were clocked at
2.966 ns, 0.7 ns after the rest: the tree's level-2 net ``clknet_2_0__f_clk`` was 3,547 um long
with seven loads (1,261 um in whole run 19's layout), and the slew at its loads reached 0.54 to
0.60 ns. The ECO stage's early-leaf step then delayed 1,051 leaves towards that register, and
its routing did not close. The same sources at four threads gave the same tree. A distance
between tree buffers bounds such nets: 200 um put 4.5 ns into the tree (run 19), and 1,000 um gave
a latency of 1.90 to 2.15 ns at the tree stage, a latest register at 2.785 ns after routing and no
early-leaf buffer (run 20).

In run 20 the trunk repair refused a landing of ``clknet_0_u_reseq__00426_`` just above the free
list's macro six times, and each time the router moved the via 3 to 8 um along the macro's edge,
so one landing stayed under double width. Kept clear 10 um to either side, the landing went up
to y = 901.74 um in the second round (run 21). Run 21 passes every own check: core clock skew
0.511 ns and insertion 2.809 ns, SRAM capture skew 0.054 ns, 1,210 trunk nets with 0 pieces off
Metal4 and Metal5 or under double width, utilization 61.13 %.

Whole runs 20 to 22
~~~~~~~~~~~~~~~~~~~

Whole run 20 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 80fd353,
with an empty ``build/`` link and an empty home folder. It rebuilt all four releases (release
1.4's layout came out as layout run 21, with the same ECO report line by line) and gave:

.. code-block:: text

   SIGNOFF PASS srio_trunk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   whole run srio_trunk: PASS
   SIGNOFF PASS srio_trunk_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   whole run srio_trunk_eco1: PASS
   SIGNOFF PASS srio_trunk_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   whole run srio_trunk_lp: PASS

We stopped it as release 1.4's sign-off began. CI on the same commit had shown that the mutant
check of 1.4 caught 24 of 30 (80 %, at least 85), and each whole sign-off runs alone. Two cases
for survivors followed (commit d9030e3), with which CI's mutant check of 1.4 caught 27 of 30.

Whole run 21 is ``make release14-signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
d9030e3, with an empty ``build/`` link and home folder; its builds ran first as ``make
release14-final lp-final`` and the first layout's floorplan in the same clone. Every item passed
but goals, whose only failure was the power row of ``signoff/pending``, which had nothing left to
cover (``nothing fails under the pending row srio_trunk_release14:goals: remove the row``), and
the own checks, scan shift and reset check passed. Commit 8a6d94d removes the row and changes
nothing else. Whole run 22 is the same target on the same clone and build, moved to that commit,
so no stage was rebuilt:

.. code-block:: text

   SIGNOFF PASS srio_trunk_release14: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   whole run srio_trunk_release14: PASS

Release 1.4 against whole run 19:

.. list-table::
   :header-rows: 1

   * - figure
     - whole run 19 (layout run 14)
     - whole run 22 (layout run 21)
   * - power, workload, typical
     - 47.610 mW
     - 43.839 mW (goal at most 47.5)
   * - DRC and routing
     - one Metal4 space
     - clean
   * - setup, func, slow; hold, func, fast
     - +0.053 ns; +0.083 ns
     - +0.048 ns; +0.083 ns
   * - synthesized cells
     - 67,487
     - 68,887
   * - cell area, utilization after routing
     - 1.629 mm2, 61.09 %
     - 1.631 mm2, 61.13 %
   * - core clock skew, insertion
     - 0.475 ns, 2.286 ns
     - 0.511 ns, 2.809 ns
   * - SRAM to capture flop skew
     - 0.137 ns
     - 0.054 ns
   * - clock trunks on Metal4 and Metal5, double width
     - 1,185 nets
     - 1,210 nets, 7,915 segments
   * - mutant survivors
     - 17 and 24 (all), 104, 106 and 107 (control)
     - 1, 17 and 24 (all), 103, 105 and 106 (control); 27 of 30 caught

Part of the lower power is the workload itself: in the sign-off's Verilator run, which starts
from a random state, it took 9,402 cycles against 8,846 in whole run 19, for the same 259
packets. The power cuts account for 1.33 to 1.40 mW in the split of two trial layouts. Not run on
1.4: the release check, the hand-off views, the kit's extra DRC rules and idle power.

Spare blocks, line rate and the gap timer beside other flows
------------------------------------------------------------

Four more faults of the RTL of whole run 22 showed at the ports: an accepted packet lost while
its line waited for a free block, once all 256 blocks had been used, a receive latency of 9 cycles
at a word every cycle from the same wait, packet-retry at line rate from the write port's new
refusals (review N2), and a lost packet's successor kept waiting without bound by a trickle of
other flows' releases, each of which cleared the gap timer (review N1). Each got a case written
from the specification before the RTL changed, and each fails on the RTL of whole run 22:

.. code-block:: text

   spare_wait: flow 3 sequence 142 (link 3) was answered with packet-accepted and has not left
     fabric_out after 3000 cycles ... spare_wait: 3 of 16 points failed
   latency_spare: 20-byte packets ..., 36 bytes on link 0 0 cycles later: receive latency 9 cycles
   line_rate_retry, 8-byte packets ended by end-of-packet: 120 packet-retry answers of 240 packets
     (16 bytes: 120, 20 bytes: 236, 16 bytes ended by the next start-of-packet: 236; packets of
     8 to 276 bytes: 21 of 800)
   gap_other_flows: A1 ended at cycle 366 and left at 33287 (32921 cycles later, limit 5389),
     25 packets of B released before A1

``spare_wait`` shows the loss only when link 0's partner waits before sending its refused packet
again, as in the report; with the bench's partner sending at once, no point of the report's sweep
lost a packet. Of the report's latency cases, case A measured 8 cycles here and case B 9.
``line_rate_retry`` passes on the sources before the second round, whose refusals did not exist.
Three cases of the release loop (``refusing_no_head``, ``refusing_no_head_old``, ``stale_tag``)
had used steady releases of another flow to hold the gap window back, and measured a force from
the last such release. They keep their checks, with a set-up and timing that follow the age of
the waiting head.

Mends:

* Spare blocks. Each line assembler keeps two free blocks, refilled one a cycle with a link that
  has none first. A block goes to a link only while it holds fewer than its nine reserved blocks or
  less than its open packet was promised, so the spares count among its blocks for admission.
  ``pool_room`` and ``own_reserve`` (25 and 27 maximum packets) pass unchanged.
* Write-port order. Among the lines of next-in-flow packets that have ended, a line that completes
  its packet goes first. A random run showed two such packets ending together, the one whose
  single line waited behind the other's full line taking 9 cycles.
* Write-port refusals. They act only while one link has taken a packet word or an end on each of
  the last three cycles, and the assembler's own busy refusal is gated the same way. Without any
  port refusal, ``admitted_overrun`` and ``overrun`` lose packets at a word every cycle (three
  links in step holding both lines when their next packets start), so the refusals stay above
  line rate.
* Gap timer. The count runs while any head waits, and only a moment with no head waiting, a
  restart or an expiry that can force nothing clears it. A head is forced in a cycle with no
  eligible head. When eligible heads have kept an old first candidate back over a mark and that
  candidate has no earlier packet of its flow in the descriptor table, normal releases pause until
  it is forced.

The first form of the gap timer forced beside eligible heads, and paused normal releases as soon
as the first candidate was old. CI on that RTL (commit 75a5657) failed two runs of the locked
bench: in ``direct_rx`` the second forced head went ahead of the packets that the first force had
made eligible (``safe head forced first: position 1 is packet 193 (flow 4 seq 100), expected
189``), and in ``link_disable``, in Verilator's random start, a head was forced whose predecessor
was queued behind an eligible head on link 3, so that packet and two more were dropped as late
(``good packet 142 (flow 26 seq 3, off link 3 at cycle 2587) was not delivered, its flow passed
it``). The form above passes both, the whole locked bench in Verilator (16 of 16) and every case.

Probes outside the project, on the mended RTL: a line-rate stream probe (four links in step, 60
packets a link of 8, 16, 20 or 36 bytes or of mixed lengths, ended either way) answered no
packet-retry, where the RTL of whole run 22 answered up to 236 of 240; eight random runs of 400
rounds each at line rate or a word every cycle (about 860,000 cycles) lost nothing, and no packet
that was next in its flow with nothing ahead on its link or on ``fabric_out`` took more than 8
cycles (the RTL of whole run 22: two such packets of 9 cycles in the same runs). There is no proof
of the write port's bound above line rate. The review of the change (P1 to P7 in
``doc/design_review.rst``) left P2, P3 and P7 open.

Layout runs 22 to 27
~~~~~~~~~~~~~~~~~~~~

Each run is ``make release14-final THREADS=8``; synthesis gave 69,099 cells for runs 22 to 24.

* Run 22 stopped in the ECO stage: ``[WARNING DPL-0005] Overlap check failed (78)`` at the fill
  check. The stage locked every cell that existed before its repair, the upsized ones too, as the
  setup repair had resized 194 cells up in place, so detailed placement could not move them off
  their neighbours. The stage now locks only cells that kept their size.
* Run 23 completed with no DRC marker, but its final report missed at -0.060 ns setup (link 1's
  transmitter, from the store's read select to its CRC) and -0.024 ns hold. The tree step had left
  store 1's macro clock 0.34 ns after its capture flops (``clock 1.972 ns, capture flops 1.624 to
  1.632 ns``), because it balanced only a macro that is early, and the ECO stage's buffer on the
  capture branch came after routing and moved 1,240 hold buffers and 9,196 nets.
* Run 24 delays the capture branch in the tree step where the macro is late (release 1.4's
  ``sram_capture_balance``): three buffers on store 1, one each on stores 0 and 2. Global routing
  ended at +0.08 ns, and the final report at -0.0003 ns setup (a bank write data pin behind the
  writer's grant) and +0.077 ns hold, with no router marker, antenna or wiring fault.
* Run 25 is the gap timer's second form. No store macro was late this time, and the ECO stage
  added 405 hold buffers and routed 1,066 nets again. The final report ends at +0.047 ns setup and
  +0.083 ns hold, with no router marker, antenna or wiring fault. Its sign-off (``make
  release14-signoff``'s whole run on that build, without ``--record``) passed every item but the
  power goal: ``fail power_mw: 47.654 (at most 47.5)``. The workload took 8,846 cycles, as in
  whole run 19 (47.610 mW), against 9,402 in whole run 22, whose 43.839 mW came in part from the
  longer run; the unit split shows the second round's cuts (distributor and store, about 0.9 mW)
  spent again on the clock tree (+0.29 mW) and hold buffers (1,827 against 1,272, +0.30 mW).
* Run 26 gates the receivers' input words and received symbol fields (474 flops were clocked
  every cycle without a gate, 2.9 mW, the four input words 0.98 mW of it). Power went to 46.869
  mW, but the final report missed by 0.0014 ns setup, from a spare slot through the admission
  sums into the gate of the cost registers.
* Run 27 takes that gate off (the cost registers load every cycle). The final report ends at
  +0.014 ns setup and +0.056 ns hold, with no router marker, antenna or wiring fault; the ECO stage
  added 695 hold buffers. Synthesis gave 68,738 cells.
* Run 28 (not kept) repaired slew once more after the ECO stage's hold repair, as a release 1.4
  setting. It inserted 56 buffers, but the net below still reached 1.40 ns on the final report,
  so the setting was taken out again and run 27 stands.

Whole run 23
~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit cc2adc6, with an empty
``build/`` link and home folder, rebuilt all four releases (release 1.4 as layout run 27, the same
final DEF as that run) and took 2 h 5 min. Releases 1.1 to 1.3 passed, with release 1.3's figures
unchanged (46.602 mW, +0.099 ns and +0.096 ns), and release 1.4 passed every item but one:

.. code-block:: text

   SIGNOFF PASS srio_trunk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS srio_trunk_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS srio_trunk_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew7977/A 1.446 ns (at most 1),
             load_slew7976/X 1.397 ns (at most 1)
   SIGNOFF FAIL srio_trunk_release14 (not signed off): 28 passed; failed: electrical
   check_clock_tree: PASS core_clk skew 0.556 ns insertion 2.705 ns
   check_macro_skew: PASS 8 macros, worst skew to a capture flop 0.117 ns (limit 0.15 ns)
   check_trunk_layers: PASS 1211 trunk nets, 7729 segments, 0 off Metal4/Metal5, 0 under double width
   scan_shift: PASS
   RESET XCHECK PASS: 13 control outputs known in every cycle after reset

The net runs 790 um from ``load_slew7976``, a repeater on ``egress_data[97]`` that the hold repair
of the routing stage turned into a delay cell (``sg13g2_dlygate4sd2_1``), to ``load_slew7977``
beside link 0 and link 2. It stands in ``signoff/pending``. The flow's own final report listed it
too, and nothing in the flow stops on it. Not run on 1.4: the release check, the hand-off views,
the kit's extra DRC rules, and idle power, whose bench checks release 1.3's ``ID`` and
trunk-restart symbols and stops on those of 1.4.

Release 1.4 against whole run 22:

.. list-table::
   :header-rows: 1

   * - figure
     - whole run 22 (layout run 21)
     - whole run 23 (layout run 27)
   * - power, workload, typical
     - 43.839 mW (9,402 workload cycles)
     - 45.124 mW (goal at most 47.5)
   * - setup, func, slow; hold, func, fast
     - +0.048 ns; +0.083 ns
     - +0.015 ns; +0.074 ns
   * - slew, capacitance, fanout
     - met
     - one net over (above)
   * - synthesized cells
     - 68,887
     - 68,728
   * - cell area, utilization after routing
     - 1.631 mm2, 61.13 %
     - 1.641 mm2, 61.33 %
   * - core clock skew, insertion
     - 0.511 ns, 2.809 ns
     - 0.556 ns, 2.705 ns
   * - SRAM to capture flop skew
     - 0.054 ns
     - 0.117 ns
   * - mutant survivors
     - 1, 17 and 24 (all), 103, 105 and 106 (control); 27 of 30 caught
     - the same; 27 of 30 caught
