Mutant survivors
================

The mutant check of sign-off draws 30 mutants over all modules and 20 more in the control logic,
and the bench has to catch 26 and 14 of them. Whole run 3 caught 28 of 30 and 17 of 20. We
answered its five survivors either with the bench or with an equivalence proof of the mutated
module against the original.

.. list-table::
   :header-rows: 1
   :widths: 6 22 24 14 34

   * - Mutant
     - Place
     - Change
     - Answer
     - Why no output shows it
   * - 15
     - ``srio_trunk``, line 380
     - ``rxw_good_q`` loses its reset
     - proved equivalent on a unit of the ingress registers
     - The register is loaded in every cycle after the reset, and the assemblers read
       ``in_good`` only together with ``in_end``, whose register is reset.
   * - 26
     - ``trk_line_assembler``, line 167, line 1 word 0 of assembler 2
     - ``newest`` inverted in the word load
     - proved equivalent
     - Word 0 of line 1 is only overwritten while line 1 holds no words, and its next
       packet line loads word 0 again when it is created. The bank write never sees the
       changed word.
   * - 101
     - ``trk_link_tx``, line 116, link 1 table row 7
     - the row's length is written at the start of the packet as well as at its end
     - caught by the bench
     - (caught)
   * - 102
     - ``trk_buffer_manager``, line 172
     - ``~a_push`` stuck at 1 in ``b_push``
     - proved equivalent, with a memory model
     - Port B writes the same block number to the same address in the same cycle as port A.
       The queue pops once and ``ram_write`` steps once, as before.
   * - 106
     - ``trk_release_loop``, line 179, flow 17
     - ``pending_valid`` stuck at 1 in the clock-gate enable
     - proved equivalent on the RTL of whole run 3, differs on the current RTL
     - ``pending_flow`` and ``pending_seq`` change only with a release that sets
       ``pending_valid``, so the extra loads of flow 17 write the value it already holds.

Early acceptance (101)
----------------------

The packet table row of a link slot takes the packet's length at its end-of-packet. The mutant
also writes the row at the start, with the length of the first word. Only a release reads the
row before the end has arrived, and that happens only when the partner accepts a packet whose
end is still to come from the fabric.

We gave the link partner of the bench an option to send packet-accepted at the first word of a packet, ahead
of its end, and the fabric pause run uses it on link 1 at its end. Fabric input pauses for 60 cycles
behind the first word of every packet, so the acceptance arrives while the packet is still being
ingested. A first pass of 32 packets of 276 bytes, accepted normally, fills every table row with
the same length, and a second pass of 32 such packets is accepted early. ``LINK_BIAS`` is 0xFF in
both passes so that every packet takes link 1. Two packets hashed to link 1 then go through the
link pick from idle links. The mutant frees one word for slot 7 in place of 18, so link 1 keeps
17 words of backlog and both packets leave on other links::

  ERROR 1 at cycle 8866: link pick after early acceptance: packet 0 (hashed link 1, 64 bytes) left on link 0, expected link 1
  ERROR 2 at cycle 8866: link pick after early acceptance: packet 1 (hashed link 1, 64 bytes) left on link 2, expected link 1

The interface specification does not say what the trunk does in this case. Its "Link behaviour"
section releases every outstanding packet up to the accepted one, but it does not say whether a
packet whose end has not yet left counts as outstanding. Its "Flow hash and link pick" section
counts ``backlog_words`` from the store write until acceptance, which leaves open the words that
are written after an early acceptance. The design releases such a packet with the length that
its table row still holds from the slot's previous packet, which is undefined after reset. From the
distributor's arithmetic, the backlog of link 1 also wraps below zero between the acceptance and
the end of the packet (one word written, 18 freed), so the link cannot qualify in that time. We
did not observe this, since the bench reads no internal signal. The check therefore depends on the first pass: the link
pick after early acceptance is correct only because every row already held the right length.
Until the specification settles the case, that check tests the release count but not a defined
behaviour.

The specification now settles it (*Lenzspitze-TRK interface*, Link behaviour, early acceptance):
such an acceptance is outside the link protocol, and the outcome of the frozen RTL is stated with
its bounds. Simulations of a copy of the bench, made to write that text, showed three defects
that release 1.2 leaves in place, because a partner that keeps to the protocol never causes them:

* A stalled link can overwrite the words of a packet accepted early before they are sent, and
  the packet then leaves with wrong data under a good CRC (seen: ``link 1 packet 33 byte 80 is
  ba, sent e0`` with ``linkN_tx_ready`` held low behind 14 packets of 276 bytes).
* The link's ``backlog_words`` stays off by the difference between the packet's words and the
  stale row length until the next core reset, which can keep the link from every pick.
* A packet-not-accepted or packet-retry between the early acceptance and the packet's end puts
  the transmitter out of step: it stopped inside a packet, or sent 31 stale store slots as new
  packets with good CRCs.

The bench's fabric pause run checks only the case with equal lengths and no stall or reject.

Equivalence proofs
------------------

``tools/prove_mutant.sh`` copies the design's sources into a scratch folder, applies the
mutation to the copy of one module, writes the reference of the original and synthesizes the
mutated copy, and runs the equivalence checker in reset mode with free registers. Scan enable
is held at 0. The control rule is off, because an extra clock-gate pulse that loads an unchanged
value is the whole of mutant 106, and only outputs count. Races are held, because the reset of
every module is released by the synchronizer just after a clock edge. Only exit 0 counts as a
proof.

Mutant 106 is proved on ``trk_release_loop`` alone with ``FLOWS = 32``::

  tools/prove_mutant.sh WORK trk_release_loop rtl/trk_release_loop.sv 179 \
    "(pending_valid & pending_flow" "(((gf == 17) ? 1'b1 : pending_valid) & pending_flow" FLOWS=32

  (equivalence checker: equivalent, exit 0)
  prove_mutant: PASS, trk_release_loop with the mutation is equivalent

Mutants 26 and 102 change pins that the module shows only to its own RAM or to the line writer,
so their proofs run on a wrapper that the script writes:

* Mutant 26 (``PROVE_WRAPPER=masked_line``): the assembler's ``cand_data`` is seen only while
  ``cand_write`` is high, as the bank write takes it, and ``grant`` is given only to a valid
  candidate, as the line writer does. Without that last condition the checker finds a grant with
  no line held and a line count that wraps, which no writer gives.
* Mutant 102 (``PROVE_WRAPPER=free_list``): the buffer manager with its free-list memory,
  modelled as 256 words of 16 bits with both ports writing under their masks and port B's output
  held over a write.

::

  PROVE_WRAPPER=masked_line tools/prove_mutant.sh WORK trk_line_assembler rtl/trk_line_assembler.sv 167 \
    "newest == gi" "(((gi == 1 && gw == 0) ? ~newest : newest) == gi)"

  (equivalence checker: equivalent, exit 0)
  prove_mutant: PASS, trk_line_assembler with the mutation is equivalent

  PROVE_WRAPPER=free_list tools/prove_mutant.sh WORK trk_buffer_manager rtl/trk_buffer_manager.sv 172 "~a_push" "1'b1"

  (equivalence checker: equivalent, exit 0)
  prove_mutant: PASS, trk_buffer_manager with the mutation is equivalent

The proof of 102 holds for a memory that takes two writes of the same data to the same address
in one cycle as one write. The kit's behavioural model of the two-port SRAM does that, but the
macro's data sheet is not at hand, and a same-address write on both ports is a collision on many
two-port SRAMs. In silicon this mutant could therefore be a real fault that no simulation of the
RTL shows.

The script was seen to fail on mutants that are not equivalent: with flow 17's enable stuck at 0
in place of 1, and with word 1 of line 1 loaded in place of word 0::

  (equivalence checker: not equivalent, exit 1)
  prove_mutant: FAIL, trk_release_loop with the mutation differs

Mutant 15 (16 in the current draw)
----------------------------------

The register is in the top module. A first proof on the whole trunk, with both clocks and both
resets, ``test_mode`` held at 0, eight reset cycles, and registers that no reset sets starting
alike in both designs, gave no answer within 1,020 s::

  PROVE_CLOCKS="clk axi_clk" PROVE_RESETS="rst_n axi_rst_n" PROVE_RESET_CYCLES=8 \
  PROVE_CONSTANTS="scan_en: 0, test_mode: 0" PROVE_UNSET=coupled PROVE_WALL=1020 \
    tools/prove_mutant.sh WORK srio_trunk rtl/srio_trunk.sv 385 "rxw_good_q   <= '0;" ""

  (equivalence checker: no run found that parts the designs; 5565 registers of the reference stayed unknown)
  (equivalence checker: inconclusive, exit 2, wall budget reached; it notes that with two clocks the reset cycles are not counted as ticks of both)
  prove_mutant: FAIL, no proof (checker exit 2)

The proof now runs on a smaller unit. ``rxw_good_q`` has one reader: the resequencer passes each
bit to its own link's line assembler, which reads ``in_good`` only with ``in_end``. The wrapper
``ingress_line`` of the script holds one link's ingress registers as the top writes them, with the
data register's clock gate as a load enable, in front of a line assembler whose outputs are
compared as for mutant 26. The assembler's other inputs are left free, so the proof covers
whatever the buffer manager and the line writer give it. The mutation is named on the wrapper's
line. Registers that no reset sets are ``fixed``, the checker's strict setting, and the pass line
names no let-off on them::

  PROVE_WRAPPER=ingress_line tools/prove_mutant.sh WORK srio_trunk wrapper.sv 43 "rxw_good_q   <= '0;" ""

  (equivalence checker: equivalent, exit 0; 2 ticks of clk with rst_n at 0, scan_en held at 0)
  prove_mutant: PASS, srio_trunk with the mutation is equivalent

With the mutation, the register keeps its power-up value through the reset. In the first cycle
after the reset the assembler has no packet open and ``in_end`` is 0 from its own reset, so the
value is never read, and from the second cycle on the register follows ``rx_good`` as before.

The same wrapper with ``rxw_good_q`` loaded with 1 in place of ``rx_good`` (line 48) differs, so
the wrapper does show a fault in this register (exit 1). A one-flop module whose output shows its
register directly was also seen to differ with its reset removed, under each of the checker's
settings for registers without reset.

Proofs again on the current RTL
-------------------------------

The trunk restart changed the line numbers of 26 and 106, and the proofs above ran under the
checker's default for registers that no reset sets, which its pass line names as a let-off. We
ran them again on the current RTL under ``fixed``:

.. list-table::
   :header-rows: 1
   :widths: 10 34 16 40

   * - Mutant
     - Place
     - Result
     - Note
   * - 102 (103 now)
     - ``trk_buffer_manager``, line 172, ``free_list`` wrapper
     - equivalent
     - as before
   * - 26
     - ``trk_line_assembler``, line 181, ``masked_line`` wrapper
     - equivalent
     - the wrapper now passes the assembler's ``discard`` input and ``ev_flush`` output
   * - 106
     - ``trk_release_loop``, line 207
     - differs (exit 1), under either setting
     - see below
   * - 16
     - ``ingress_line`` wrapper, line 43
     - equivalent
     - above

Mutant 106 is no longer equivalent. The trunk restart added ``clearing`` to the enable of every
flow's expected-sequence register, which sets it to 0. ``pending_flow`` and ``pending_seq`` keep
the last release, so with the mutation flow 17 loads that release's stale sequence back in the
cycle after a restart has cleared it, whenever the last release before the restart was on flow 17.
Every bench run passed with the mutation applied to a scratch copy (``signoff run --only
bench``: 16 of 16 items passed). The current draw does not hold this change, but it is a real
fault, so the bench now looks for it.

A core reset also resets ``pending_flow``, so only a restart as responder shows the change, and
only when the last release before it belongs to the changed flow. The ``core_reset`` run therefore
releases each of the 32 flows last in turn before a far end reset. It then checks that this flow
and a second one both leave in order from sequence 0, with ``LATE_DROPS`` and ``GAP_RELEASES`` at
0 and ``RESTARTS`` at 1. With the change on flow 17 the run fails in flow 17's pass, where four
packets are dropped as late::

  ERROR 1 at cycle 16537: flow 17 released seq 4, expected seq 0 (packet 987)
  ERROR 2 at cycle 18496: far end reset after a release of flow 17: 4 packets not delivered after 2000 cycles
  ERROR 3 at cycle 18520: far end reset after a release of flow 17: 8 of 12 packets of flows 17 and 1 from seq 0 delivered, 8 out, LATE_DROPS 4, GAP_RELEASES 0

The same change on flow 31 failed in flow 31's pass, and also in review case C2, which uses flow
31. That try ran before a last edit of the case, and was not repeated. The twelve runs take 7.85 s
together in the simulator, against 7.30 s before, and the ``core_reset`` run grows from 15,666 to
27,954 cycles.

Trunk restart survivors (13 and 96)
-----------------------------------

Whole run 5 left two survivors in the trunk restart logic, both on link 3. Its survivors 16 and
103 are the changes 15 and 102 above, renumbered by the new RTL. We answered 13 and 96 with two
cases at the end of the link disable run, so the draw itself is unchanged.

Mutant 13 (``trk_link_rx``, line 81) sets ``live`` to 1 in ``trunk_symbol``. The receiver then
decodes a trunk-restart symbol from the input register whether or not the word was valid and
the link enabled, and a request starts a restart as responder. The "Ports" and "Link behaviour"
sections of Interface make ``linkN_rx_valid`` qualify every word and have a disabled link drop
every received word, and its "Trunk restart" section keeps a disabled link out of the restart.
The partner can now drive a word on ``rx_data`` and ``rx_k`` while ``rx_valid`` is low, and
send a request outside any restart. The case holds a well-formed request on link 3 with
``rx_valid`` low for 200 cycles, then disables link 3 and sends two requests with ``rx_valid``
high. ``RESTART_STATUS`` bit 0 must stay low after each step, and ``RESTARTS`` must read 0 at
the end::

  ERROR 1 at cycle 17854: request while rx_valid is low: RESTART_STATUS reads 000000f1
  ERROR 2 at cycle 18098: request on a disabled link: RESTART_STATUS reads 00000071

Each step catches the mutant alone. A scratch build without the first step failed on the
second error line.

Mutant 96 (``trk_link_tx``, line 485) drops ``!enable`` from the clear of ``restart_pending``,
so a restart-from-retry that is due when the link is disabled leaves after it is enabled again,
behind the link-request. Only that symbol shows at the ports, and a receiver in the OK state
ignores it. The "Link behaviour" section sends restart-from-retry only in answer to a
packet-retry, and a link that is enabled again starts with link-request alone. The partner now
counts the packet-retries it sends and reports a restart-from-retry that has none to answer.
A retry still open when the design's ``LINK_ENABLE`` bit has been low for 16 cycles is
dropped, which leaves time for the write to reach the link. To hold the symbol back, the
partner holds ``tx_ready`` low on link 3 inside a 276-byte packet and only then releases its
packet-retry, so the transmitter has no room to send. The case then disables and enables
link 3. ``TX_LOST`` must read 1 for the retried packet::

  ERROR 1 at cycle 17555: link 3: restart-from-retry from the design with no packet-retry to answer

Both mutants were first applied to scratch copies of the RTL in which only ``u_link3`` takes
the mutated module. The bench failed on the lines above, and the sign-off mutant run then
reported both as caught by the link disable run. The link disable run grows from 148 us to
154 us of simulated time, and the twelve runs take 6.7 s together, against 5.9 s before, when
run one after another.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - whole run 3
     - 28 of 30
     - 17 of 20
     - 15, 26, 101, 102, 106
   * - mutant run after the bench change
     - 29 of 30
     - 18 of 20
     - 15, 102, 106
   * - whole run 5
     - 28 of 30
     - 18 of 20
     - 13, 16, 96, 103
   * - mutant run after the link 3 cases
     - 29 of 30
     - 19 of 20
     - 16, 103
   * - whole run 6
     - 29 of 30
     - 19 of 20
     - 16, 103
   * - whole run 7, with the far end reset after each flow's release
     - 29 of 30
     - 19 of 20
     - 16, 103

In the second run sign-off set 26 aside by its own rule, without proof, as a change of a RAM's
idle pins, and drew another mutant (32, caught by the latency run). The proofs of 102 and 106 are not
read by sign-off, so both still count as survivors there, and the figures stay as shown.
Every bench run still passes with no mutant. The fabric pause run grows from 29 us to 76 us of
simulated time (0.24 s to 0.44 s), and the twelve runs take 5.7 s together.

In whole run 5 and in the run after the link 3 cases, sign-off set 18 and 92 aside by the same
rule. The mutant run after the link 3 cases used 4 jobs, and gatesim and coverage were not run
again after the bench change.

Whole runs 6 and 7 left the same two survivors as the run after the link 3 cases, and sign-off
set 18 and 92 aside by its rule again. Both survivors are now proved equivalent (above), but
sign-off reads no proof, so they still count as survivors in its figures.

Release 1.2 survivors (94 and 104)
----------------------------------

Whole run 9 left mutant 94 alive in the new finish logic: ``trk_link_tx`` chose a finish again
while it still stood in the output register, so the far end received it twice. The bench now
flags a finish from the design that arrives twice with no link-request, link-response, done or
acknowledge between, which is when the specification sends finish again. A mutated copy failed
all 12 bench runs (3 to 123 such errors a run), and whole run 10 killed 94. Its survivors are 16
and 104, the second being mutant 103 of the release (``~a_push`` stuck at 1 in the buffer
manager) on the same line of the patched copy. The patch leaves that unit unchanged, so the proof
of 103 applies to it; the proof was not run again on the patched copy.

Release 1.3 survivors
---------------------

The mutant check on the release 1.3 sources (the patched copy in ``build/srio_trunk_lp/src``)
caught 27 of 30 mutants over all modules and 18 of 20 in the control logic, so it passed its
bars. It set aside 18, 30 and 93 by its own rule and left five survivors, all in files
that the 1.3 patch changes. Line numbers below are those of the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 6 22 24 14 34

   * - Mutant
     - Place
     - Change
     - Answer
     - Why no output shows it
   * - 2
     - ``trk_link_rx``, line 183, link 2
     - ``packet_active`` stuck at 1 in ``!packet_active`` of ``control_word``, a clock-gate enable
     - caught by a new bench
     - (caught)
   * - 16
     - ``srio_trunk``, line 195
     - ``egress_valid`` loses its reset
     - open
     - The register is equal outside the core reset (proved on a unit). Inside the reset it can
       still hold a 1 until the first gated edge, which writes one more word into the retry store.
   * - 23
     - ``trk_link_tx``, line 472, link 1
     - ``took_response`` loses its reset
     - proved equivalent on a unit
     - The gate opens while the register is 1, so the first edge of the reset loads 0. The only
       reader, the restart controller, is in reset until then.
   * - 103
     - ``trk_line_assembler``, line 389, assembler 2
     - ``spare_take`` stuck at 1 in the load of ``first_block``
     - open
     - ``first_block`` is read only for the descriptor of a bad packet. A first line gives that
       descriptor only while ``written_blocks`` is not 0, which no receiver's marks allow.
   * - 106
     - ``trk_buffer_manager``, line 173
     - ``~a_push`` stuck at 1 in ``b_push``
     - proved equivalent, with a memory model
     - as mutant 102 of whole run 3

Note that 103 is a new mutant. It is not the buffer manager's ``~a_push`` of the earlier
records, which is 106 in this draw.

Link 2 word outside a packet (2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3 patch gates the receiver's control registers with ``control_word``, which is high for
every symbol, for a data word outside a packet and for the first two and the 71st word of a
packet. The mutant drops the second term. A data word that arrives after a packet has ended
with more than one word counted then leaves the gate shut, and the receiver never sees the
error. The interface answers such a word with packet-not-accepted, cause 5, and moves to
input-error-stopped. The bench runs no case of it, because its link partner sends data words
only inside packets.

``tests/cases/link_stray_word_tb.sv`` is a bench top of its own. It enables link 2, sends a
start-of-packet, three data words and a stomp, and then one more data word. ``RX_ERRORS`` of
link 2 must read 0 after the stomp and 1 after the word, and link 2 must send exactly one
packet-not-accepted(0, 5). It runs in 212 cycles. The configuration of release 1.3 takes it as:

::

  [[extra_bench]]
  top = "link_stray_word_tb"
  files = ["tests/cases/link_stray_word_tb.sv"]
  plusargs = ["+seed=1"]

We built it in Verilator with the options of the bench check, once on the patched RTL and once
on the mutated netlist of the mutant check. It passes on the RTL (also from three random
starts) and on the netlist with no mutant, and fails with mutant 2::

  ERROR 1 at cycle 206: data word after a stomp on link 2: RX_ERRORS reads 00000000, expected 1
  ERROR 2 at cycle 206: data word after a stomp on link 2: 0 packet-not-accepted(0, 5) sent, expected 1
  BENCH FAIL

Mutants 16, 23, 103 and 106 pass it, as expected. The sign-off command itself has not yet run
the new bench.

Proofs on the patched copy
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tools/prove_mutant.sh`` takes the patched sources with
``PROVE_DESIGN=build/srio_trunk_lp/src/design.json``. It needed three changes for these
proofs, and every run below used the changed script:

* The 1.3 buffer manager has a ``scan_en`` input, which the ``free_list`` wrapper now passes.
  Scan enable is held at 0 there too.
* ``PROVE_EDITS`` names a file of further edits of the same source. A lost reset in the mutant
  check leaves a flop that still loads its D input at every edge of its gated clock, reset or
  not. Deleting the reset assignment, as for mutant 15, makes a flop that holds through the
  reset, which is a different and larger change. The faithful form moves the register into a
  block of its own without reset, which takes three edits.
* New wrappers: ``masked_desc``, ``link_line``, ``tx_restart``, ``tx_masked`` and
  ``egress_register`` (below).

A wrapper whose units see a reset input directly lets the checker drop the reset between two
edges, and a register that lost its reset then keeps its old value through it. The core reset
of the trunk leaves the last flop of the reset chain, so it falls and rises just after an edge
and holds over at least one edge. The new reset wrappers therefore drive their units' reset
from one flop on ``rst_n``. We checked that the checker explores resets in mid-run: a one-flop
module whose async reset is made synchronous differs.

Mutant 106 is the 1.2 proof again on the changed module::

  PROVE_WRAPPER=free_list tools/prove_mutant.sh WORK trk_buffer_manager \
    build/srio_trunk_lp/src/rtl/trk_buffer_manager.sv 173 "~a_push" "1'b1"

  (equivalence checker: equivalent, exit 0)
  prove_mutant: PASS, trk_buffer_manager with the mutation is equivalent

Its control, ``~b_read`` stuck at 1 on the same line, differs (exit 1). The caveat on a
same-address write on both ports of the SRAM still applies.

Egress valid (16)
~~~~~~~~~~~~~~~~~

``egress_valid`` has three readers: the write enable of the retry store, the distributor-idle
input of the restart controller and its own gate enable. The gate opens while the core reset is
low, so the mutant loads ``dist_valid``, which is 0 in reset, at the first edge of every reset.
Between the fall of the core reset and that edge it keeps the value of the last cycle. The
``egress_register`` wrapper holds the top's register statement with its gate, the distributor's
``dist_valid`` register in front of it and the reset flop, and shows ``egress_valid`` only
while the core reset is high::

  PROVE_WRAPPER=egress_register PROVE_EDITS=tools/mutant_edits_16.txt tools/prove_mutant.sh WORK srio_trunk \
    wrapper.sv 31 "egress_valid      <= 1'b0;" ""

  (equivalence checker: equivalent, exit 0; 2 ticks of clk with rst_n at 0, scan_en held at 0)
  prove_mutant: PASS, srio_trunk with the mutation is equivalent

with ``tools/mutant_edits_16.txt``::

  34	egress_valid <= dist_valid;	
  29	always_ff @(posedge egress_valid_clk or negedge core_rst_n)	always_ff @(posedge egress_valid_clk)\n    egress_valid <= dist_valid;\n\n  always_ff @(posedge egress_valid_clk or negedge core_rst_n)

The wrapper with the register loaded with 1 in place of ``dist_valid`` differs (exit 1).

This leaves the edge inside the reset. When the core reset falls in the cycle after a beat, the
mutant still writes that beat's 128 bits into the retry store, at the row that the beat would
have taken. The restart controller is in reset then, so its input does not count. After the
reset every link starts with an empty table and reads only rows that a packet wrote after the
reset, so we expect no output to show the extra write. That step is not proved: a proof on the
whole trunk with the store macros gave no answer for mutant 15, and the macros' pins differ
here by construction. Mutant 16 therefore stays open. The bench's core reset run did not catch
it.

Took response (23)
~~~~~~~~~~~~~~~~~~

``took_response`` is link 1's ``got_response`` to the restart controller. Its gate opens while it
is 1, so the mutant loads ``got_response`` at the first edge of a reset, and that is 0 because
``wait_response`` is reset. The controller reads nothing else of it, its outputs all come from
registers, and those registers stay at their reset values while the core reset is low.

The ``tx_masked`` wrapper holds link 1's transmitter behind the reset flop and shows
``took_response`` only while the core reset is high. Every other output of the transmitter is
compared as it is::

  PROVE_WRAPPER=tx_masked PROVE_EDITS=tools/mutant_edits_23.txt tools/prove_mutant.sh WORK trk_link_tx \
    build/srio_trunk_lp/src/rtl/trk_link_tx.sv 482 "took_response   <= 1'b0;" ""

  (equivalence checker: equivalent, exit 0; 2 ticks of clk with rst_n at 0, scan_en held at 0)
  prove_mutant: PASS, trk_link_tx with the mutation is equivalent

with ``tools/mutant_edits_23.txt``::

  519	took_response <= got_response;	
  472	always_ff @(posedge control_clk or negedge rst_n) begin	always_ff @(posedge control_clk)\n    took_response <= got_response;\n\n  always_ff @(posedge control_clk or negedge rst_n) begin

The same wrapper with the register loaded with 1 in place of ``got_response`` differs (exit 1).
A first try on the ``tx_restart`` wrapper, which joins the restart controller to the
transmitter but still took the reset straight from ``rst_n``, differed at ``send_request`` of
link 1. There the checker had dropped the reset between two edges, so the stale 1 survived it
and asked for a trunk-restart request after the reset. The core reset cannot do that in
functional mode. In test mode the core reset follows the pin directly, but ``test_mode`` is held
at 0 in every functional run.

The ``tx_restart`` wrapper with the reset flop, which needs no masking, gave no answer within
900 s (exit 2). The proof of 23 therefore rests on the masking above, which stands for the
restart controller's reset.

Line writer's first block (103)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutation is given so that only ``first_block`` takes the stuck condition, as in the mutant
check. ``current_block`` still loads only with ``spare_take``::

  "if (spare_take) begin" -> "if (oldest_first) first_block <= spare_block; if (spare_take) begin"

With the mutation, ``first_block`` follows ``spare_block`` while the oldest line is the first of
its packet, and not only when that line takes its spare. It is read in ``cand_desc_data`` of a
bad packet alone, and the descriptor queues take that word only with ``grant & cand_desc``.

On the assembler alone (``masked_line``, and ``masked_desc`` with the descriptor word masked
as the queues take it), the checker finds a difference at ``cand_desc_data``. Its inputs are
free there, so they include mark sequences that no receiver sends. The ``link_line`` wrapper
puts link 2's receiver and the top's ingress registers in front of the assembler, so that only
real sequences reach it. On that unit the checker found no relation between the registers
within 900 s, both with unset registers ``fixed`` and with ``chosen_after_reset``, nor within
1,200 s on four threads under ``fixed`` (exit 2 in all three runs). A last run with a wall budget
of 3,600 s on four threads under ``fixed`` ended the same way after its search for a relation
used up 2,248 s (exit 2).

From the RTL, a first line takes the bad-packet descriptor only when ``written_blocks`` is not
0, and ``written_blocks`` goes to 0 with the grant of every packet's end line, which leaves
before the next packet's first line. A receiver ends every packet that it started, so we expect
no output to show the change. No proof backs this yet, and no test can catch the mutant if the
argument holds. Mutant 103 therefore stays open.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - mutant check of the 1.3 sources
     - 27 of 30
     - 18 of 20
     - 2, 16, 23, 103, 106

With the new bench, mutant 2 should be caught as well, which would give 28 of 30. The mutant
check has not been run again with it. Of the other four, 23 and 106 are proved equivalent and
16 and 103 stay open. Sign-off reads no proof, so all four still count as survivors in its
figures.
Model-checker proofs of 16 and 103
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence checker gave no answer on either mutant, so we built miters for an open model
checker. ``scripts/prove_mutant_miter.sh CASE`` copies ``build/srio_trunk_lp/src/rtl`` twice,
makes the edits of ``tests/formal/CASE.edits`` in the second copy (each must match exactly once
on its line) and runs SymbiYosys on the sby file of the case in ``build/formal/CASE``. It exits 0
only for a finished proof, 1 for a counterexample and 2 for anything else.

The miter holds the unit twice, the original and the mutated copy, on the same inputs, and
asserts that every output is equal. Each copy takes its core reset from one flop on ``rst_n``,
so the reset holds over at least one edge, and the run starts inside a reset. Scan enable is tied
to 0. Two passes in ``tests/formal/miter_passes.py`` prepare the netlist:

* ``ungate_icg`` replaces every ``sg13g2_slgcp_1`` by a load enable (``GATE | SCE``) on the
  flops behind it. This is exact for a latch-based gate in one clock domain, because the enable
  settles before the rising edge. The pass stops on a gated clock that reaches anything but a
  flop's clock pin.
* ``pair_init`` starts every flop without reset of the mutated copy in the state of the same
  flop of the original. Flops with a reset start free in both copies. The two copies therefore
  begin in one arbitrary state, as one chip would.

The engine is ``abc scorr; dc2; pdr``. Plain ``abc pdr`` on the 103 miter had not finished after
31 minutes, and a bounded search (``abc bmc3``) on the control's miter needed 480 s for depth 13
alone. Signal
correspondence merges the registers that the two copies share (1,180 latches down to 126), and
PDR then finishes in seconds. All runs used one thread.

Line writer's first block (103), proved
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The unit ``tests/formal/line_unit.sv`` holds link 2's receiver, the top's ingress registers for
one link (the marks gate with the other links' marks as a free enable term, which can only add
edges that load the value already held) and the line assembler. Its inputs are the link pins,
``enable``, ``room``, ``rx_hold``, ``rx_discard``, ``discard``, ``spare_valid``,
``spare_block`` and a grant request. The grant is ``grant_request & cand_valid``, a superset of
the line writer's grants. Every assembler output is compared as it is, except
``cand_desc_data``, which is compared as ``(grant & cand_desc) ? cand_desc_data : 0``, because
the descriptor table and the head flops take the word only under ``grant & cand_desc`` (the
writer's ``desc_data`` reaches only the table's write data).

::

  scripts/prove_mutant_miter.sh mutant_103

  SBY [proof] engine_0: Property proved.  Time =    12.44 sec
  SBY [proof] DONE (PASS, rc=0)
  prove_mutant_miter: PASS, mutant_103 proved (16 s)

The argument of the record needs no assumption here: the receiver and the ingress registers are
the real logic, and the checker found the invariant about ``written_blocks`` at a first line by
itself. The control ``control_103`` loads ``first_block`` at every spare take (line 391,
``if (oldest_first)`` to ``if (1'b1)``), which a bad packet of two blocks or more shows::

  scripts/prove_mutant_miter.sh control_103

  SBY [proof] engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 24.
  SBY [proof] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_2227 at  step 24
  prove_mutant_miter: FAIL, control_103 differs, see build/formal/control_103/proof (12 s)

The trace replays in the simulator of SymbiYosys, so the miter sees a difference at
``cand_queued_desc``. Mutant 103 is equivalent on this unit at every output that its readers
take.

Egress valid (16), still open
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutant's only effect inside a reset is one more write into the retry store, of the beat in
the egress registers, at its own row. No output shows it if no row written inside a reset is
read after the reset before a new write. We stated that as a property of the original design
alone, on ``tests/formal/store_read_unit.sv``: the distributor, the top's egress statements
(taken from ``srio_trunk.sv`` by the script), the retry store with its macros cut (free read
data) and link 0's transmitter. A watched beat of link 0 is free and constant. A flag clears in
every core reset and sets on a write of that beat outside it, and a granted read of either of
its rows outside the reset must find the flag set.

::

  scripts/prove_mutant_miter.sh reads_16

The property fails, so it does not yet prove anything:

* With a free ``fabric_in`` (a first version of the unit) the checker sends a word without ``sop`` first after the reset.
  The distributor passes it to link 0, whose transmitter completes slot 0 with the start and
  length that the slot held before the reset and reads a stale row (step 7). The interface does
  not say whether the fabric may finish a packet that a core reset cut. If it may, the original
  reads stale rows too, and the mutant can differ where such a row is the one written in the
  reset. This needs a decision on the fabric's framing, and perhaps a test.
* With the framing as an input assumption (every packet taken after a reset starts with
  ``sop``, as the unit now has it), the checker reads a stale row at step 8, after link 0 is disabled with a two-beat
  packet in the bypass. That read is flushed (``rd_discard`` or ``flush`` in its grant cycle),
  so its data is dropped. The property must be narrowed to reads whose data is kept.

We did not build the miter for 16 itself, and the narrowed property has not been run. Mutant 16
stays open.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Run
     - Verdict
     - Time
     - Note
   * - ``mutant_103``, ``abc pdr``
     - no answer
     - 31 min, stopped
     - without signal correspondence
   * - ``mutant_103``
     - proved
     - 16 s
     - exit 0
   * - ``control_103``
     - counterexample
     - 12 s
     - step 24, exit 1
   * - ``reads_16``, free fabric
     - counterexample
     - 7 s
     - sop-less word after the reset
   * - ``reads_16``, framed fabric
     - counterexample
     - 16 s
     - flushed read, property too strong

Egress valid (16) on release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 drops a ``fabric_in`` word without sop while no packet is open, which removes the
first counterexample above. The property was narrowed to reads whose data is kept (no
``rd_discard`` at the grant and no ``flush`` in the grant cycle or the two after it, which an
assertion in ``tests/formal/store_read_check.sv`` ties to the transmitter's own FIFO fill) and
run on both releases with a free ``fabric_in``. The unit ``tests/formal/store_read_unit.sv`` now
takes the 1.4 ports under ``RELEASE_14``, and ``SOURCES`` selects the RTL::

  SOURCES=build/srio_trunk_eco2/src/rtl scripts/prove_mutant_miter.sh reads_16
  SOURCES=build/srio_trunk_lp/src/rtl scripts/prove_mutant_miter.sh reads_16

Both fail, for different reasons. On 1.3 (step 13) it is the sop-less word that 1.4 drops. On
1.4 (step 20) link 0 comes up, takes a sop word of a packet whose end has not arrived, and sends
its start-of-packet in the cycle in which a packet-not-accepted arrives. The stop's flush moves
the fetch to the next slot while the ingest is still in the first one, so the fetch takes that
next slot, whose table entry dates from before the reset (or from the packet 32 slots earlier),
as a complete packet and reads its rows into the FIFO. The link-response then flushes the FIFO,
so we expect none of those words to be sent, but a property on sent words (``sent_16``) gave no
answer in 30 minutes. The fetch code is the same in every release.

A miter of mutant 16 itself on 1.4 (``tests/formal/egress_miter.sv``: the same free read data in
both designs except for the watched stale row, outputs compared outside reset, link data only
while valid) gave no answer in 30 minutes with ``abc scorr; dc2; pdr`` and no difference in 9
steps of bounded checking, and the same miter on 1.3, where it must differ, gave no answer
either. Its control case (the egress register loaded with 1 in reset) differs at step 1.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - Run
     - Verdict
     - Time
     - Note
   * - ``reads_16`` on 1.4
     - counterexample
     - 35 s
     - step 20, fetch beyond the ingest after a stop
   * - ``reads_16`` on 1.3
     - counterexample
     - 23 s
     - step 13, sop-less word
   * - ``control_16`` on 1.4
     - counterexample
     - 166 s
     - step 1, as it must
   * - ``mutant_16`` on 1.4
     - no answer
     - 30 min, stopped
     - PDR at frame 12
   * - ``sent_16`` on 1.4
     - no answer
     - 30 min, stopped
     - frame 13
   * - ``mutant_16_r13`` on 1.3
     - no answer
     - 30 min, stopped
     - should differ through the data path
   * - ``mutant_16_bmc`` on 1.4
     - no difference to step 8
     - 25 min, stopped
     - step 9 not finished

Mutant 16 therefore stays open in release 1.4. The 1.4 property run was repeated on the final
1.4 sources with the same counterexample (158 s).

Release 1.4 survivors 26 and 95
-------------------------------

The mutant check of whole run 14 left two survivors in the changed RTL. Mutant 95 inverts the
``!enable`` term in the clear of the transmitter's ``open`` flag in link 3 alone, so link 3 takes
an early acceptance as an acceptance, and the benches accepted early only on link 1. Mutant 26
holds the distributor's ``hold_delay`` at 0, so a first word that waited in the head register
through a restart can be stamped in the second cycle after it, while the registered link-up still
shows a link about to start again.

Two new cases kill them, each on a copy of the 1.4 RTL with the mutation made by hand, in the
simulator and in Verilator. ``early_accept_tb`` ``+case=all_links`` accepts early on all four
links at once: with mutant 95, link 3 ends its open packet with end-of-packet and
``EARLY_ACCEPTS 3`` reads 0. ``trunk_restart_tb`` ``+case=held_first_word`` gets a first word into
a responder's head register four cycles after the request arrives (found by a sweep of the
timing; a plusarg holds it and the case fails if the word is not taken then), brings link 1 up
during the restart and then stops it answering: with mutant 26 the held packet is queued on the
down link (``TX_LOST`` 1 to 2 when it is disabled). Both cases pass on 1.4 and fail on 1.3. The
mutant check of CI at commit d7d96bf, with them, left survivors 16, 23, 104, 106 and 107 and
killed 26 and 95. Survivor 106 writes a packet-table row's length at the packet's first word as
well as at its end, which is mutant 101 of release 1.3 on this line. Only a release before the
end could read that length, and release 1.4 releases no packet before its end has been sent, so
we expect it to be equivalent now; that is argued from the RTL and not proved.

Link faults outside the draw
----------------------------

Two one-line faults of the link RTL passed every step of CI at commit 1367066 on every release.
Neither is in the mutant check's draw. Both change what leaves the ports, so each now has a case of
its own, and CI runs both cases on the RTL of releases 1.1 to 1.4 and on copies of each release
with the one line changed.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - line
     - fault
     - case
   * - ``trk_link_rx.sv``, the clear of ``retry_stopped`` on a link-request
     - the receiver answers a link-request in input-retry-stopped but stays there, and discards
       every packet until a restart-from-retry
     - ``link_request_retry_tb`` ``+case=retry_stopped_request``
   * - ``trk_link_tx.sv``, the count of words in flight toward the transmit FIFO
     - a single-word row that is granted in the cycle the next row is issued counts as none, so
       the fetch can ask the 16-entry FIFO for 17 words and the oldest unsent word is overwritten
     - ``tx_fifo_room_tb`` ``+case=odd_rows_stalled``

The interface answers a link-request/input-status in every receiver state and returns to OK.
The bench's link partner follows each packet-retry with restart-from-retry, and the fault
survived every bench run, so no run sent a link-request to a receiver in input-retry-stopped. ``link_request_retry_tb`` drives
link 0 by hand. It stalls ``fabric_out`` and sends packets of one flow until the design answers
packet-retry, then sends link-request/input-status instead of restart-from-retry. It checks the
link-response and ``LINK_STATUS``, and then sends the refused packet again, which must be
accepted and leave ``fabric_out`` with every packet before it. The run takes about 4,200
cycles. With the fault, the link-response is right but the receiver stays in
input-retry-stopped and the packet sent again is never answered::

  ERROR 1 at cycle 3667: after link-response(7): LINK_STATUS 07070000, expected the receiver in OK with expected ackID 7
  ERROR 2 at cycle 4374: packet 39 sent again after the link-response: no answer on link 0 within 300 cycles, expected packet-accepted(7)

The transmitter's fault needs a packet with an odd number of link words whose last row waits at
least two cycles for its store grant while the next packet is ready to fetch, with 15 words in
the FIFO and in flight and no word leaving for the next five cycles. The bench's stalls of
``linkN_tx_ready`` are mostly single cycles (one cycle in three, or 30% of cycles at random), and
the fault survived every bench run. ``tx_fifo_room_tb`` sends 3,000 packets from ``fabric_in``, three in four of them
with an odd number of link words, and mostly short ones, so the store is written nearly every
cycle while all four links fetch. Each link is stalled for 6 to 40 cycles at a time between runs
at full or two-thirds rate. A partner on each link accepts every packet. Each packet sent is
checked for framing and both CRCs, its ackID, its trunk tag, its bytes against the packet
that entered ``fabric_in``, its order on the link and that it is sent once. The counters are
checked at the end. The run takes about 29,700 cycles. With the fault, packets leave with good CRCs but wrong bytes::

  ERROR 1 at cycle 509: link 1: packet 10 under ackID 3 (56 bytes) has 4 bytes other than fabric_in sent, first byte 24 (link word 6) 0x48, expected 0x2c
  ERROR 3 at cycle 680: link 3: packet 34 carries trunk tag 0x0027, expected 0x1a00 (flow 13, sequence 0)

Both cases were run by hand with seeds 1 to 16 on the RTL of every release, and with the faults on
the 1.1 and 1.4 copies:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - case
     - releases 1.1 to 1.4
     - 1.1 with the fault
     - 1.4 with the fault
   * - ``retry_stopped_request``
     - 64 of 64 pass
     - 16 of 16 fail
     - 16 of 16 fail
   * - ``odd_rows_stalled``
     - 64 of 64 pass
     - 16 of 16 fail
     - 16 of 16 fail

``make link-cases`` runs both cases with seed 1 on the four releases. ``make link-cases-bad``
makes a copy of each release, changes the one line, checks that exactly that line differs, and
passes only when the case of that line fails. CI runs both in its lane of the 1.1 sources; in a
clean clone of commit d73ffba the step passed in 38 s, and CI passed 23 steps of 23. The
cases are not extra benches of the sign-off configurations, so the mutant check of sign-off
does not run them.
