Release 1.4: the ECO netlist on release 1.3's layout
====================================================

Release 1.4 is a functional ECO on the routed database of release 1.3 (layout run LP 10). Its RTL
is release 1.3's sources with ``eco/eco2.patch``, which changes eight files (``srio_trunk``,
``trk_csr``, ``trk_distributor``, ``trk_link``, ``trk_link_pkg``, ``trk_link_rx``,
``trk_link_tx`` and ``trk_restart``) and leaves the ports of the top as they are. Everything
runs from ``eco/eco2.mk`` at six threads (``THREADS=6 SYNTH_THREADS=6``). The figures below are
those of the patch as committed. An earlier state of the RTL, without the last changes to the
transmitter, the distributor and the restart controller, gave ECO runs 1 to 3.

The 1.4 build
-------------

The reference build of release 1.3 gave its synthesized netlist byte for byte, and the 1.4
sources were then built like it (212 of 221 operators as the reference built them). Each build
takes 8 to 13 s. The 1.4 build has 12,954 registers, 214 more than release 1.3, and six new
clock gates. Of the new registers 195 are counter and event flops in ``u_csr`` behind the new
gates, and 19 are flags in the distributor, the links and the restart controller.

Cells of each unit without buffers, ties and macros (``make eco2-size``), which the ECO goals
will rest on:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Unit
     - Release 1.3
     - Release 1.4
     - Change
   * - ``u_csr``
     - 4,990
     - 5,873
     - +883
   * - ``u_link0`` to ``u_link3``, each
     - 6,287
     - 6,353
     - +66
   * - ``u_reseq``
     - 21,652
     - 21,714
     - +62
   * - ``u_restart``
     - 107
     - 108
     - +1
   * - ``u_axi``
     - 319
     - 318
     - -1
   * - ``u_dist``
     - 2,491
     - 2,480
     - -11
   * - ``u_store``
     - 1,999
     - 1,885
     - -114
   * - top
     - 878
     - 878
     - 0
   * - total
     - 57,593
     - 58,677
     - +1,084

The resequencer and the store changed although their RTL did not, because the build's timing
moved (clock missed by 0.28 ns against 0.36 ns) and timing-driven mapping followed it.

The cut difference
------------------

Release 1.2's cone difference took the whole new cone of every changed point down to registers
and ports. The cut difference (``eco/netlist_cut.py``) stops earlier, at the nearest net of the
new logic that release 1.3's final netlist already has. A net matches when it has the same
structure, or when an old net has the same value on 1,024 random patterns of the shared registers
and ports, or the complement of it behind a new inverter. Signatures with fewer than 16 ones or
zeros are never matched, because wide AND and OR terms collide there. Every such functional
match is a candidate cut until the equivalence check has proved it.

Each round first screens every candidate in the new logic, at any depth, as an output port on
the old netlist (with the new logic added and nothing removed) and on the 1.4 build, and one
sweep of the check lists every port and point that differs. The ECO netlist is then cut at the
candidates that held and proved register by register, with the cuts it uses as ports once more.
The points and cuts that a failed proof leaves go into the next round. ``make eco2-diff`` took
186 s:

.. code-block:: text

   screen 1: netlist_cut: screen 688 changed points, candidates {'same': 3867, 'inverse': 818}, 0 refuted nets met
   screen 1: 1181 points and cuts more, 1181 in all (789 cuts refuted)
   round 1: equivalence check: not equivalent (exit 1)
   round 1: 376 points and cuts more, 1557 in all (1165 cuts refuted)
   round 2: equivalence check: not equivalent (exit 1)
   round 2: 12 points and cuts more, 1909 in all (1505 cuts refuted)
   round 3: netlist_cut: 1080 changed points {'u_csr': 32, 'u_dist': 140, 'u_link0': 201, 'u_link1': 201, 'u_link2': 201, 'u_link3': 201, 'u_restart': 104}
   round 3: netlist_cut: cut at {'same': 1169, 'inverse': 308} nets of the same function, 1446 refuted nets rebuilt
   round 3: equivalence check: equivalent (exit 0), register by register
   closing: equivalence check: equivalent (exit 0)
   eco_cut: PASS, round 3 and the closing proof: the ECO netlist is equivalent to the new synthesis

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 12 10 12 12 22

   * - Round
     - Points
     - Cells added
     - Cells removed
     - Cuts used
     - Cuts refuted before it
     - Cut and proof
     - Verdict
   * - 1
     - 1,068
     - 4,407
     - 3,486
     - 1,385
     - 789
     - 31 s
     - not equivalent
   * - 2
     - 1,068
     - 6,171
     - 4,404
     - 1,461
     - 1,505
     - 29 s
     - not equivalent
   * - 3
     - 1,080
     - 6,187
     - 4,445
     - 1,477
     - 1,513
     - 29 s
     - equivalent, and without the cut ports

Round 3 by unit, against release 1.2's cone difference on the same 1,080 points:

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 14

   * - Unit
     - Points
     - Added (cut)
     - Removed (cut)
     - Added (cone)
     - Removed (cone)
   * - ``u_csr``
     - 32
     - 1,570
     - 618
     - 1,771
     - 804
   * - ``u_dist``
     - 140
     - 477
     - 418
     - 940
     - 893
   * - each link
     - 201
     - 973 to 991
     - 657 to 680
     - 2,044 to 2,071
     - 1,298 to 1,318
   * - ``u_restart``
     - 104
     - 1
     - 0
     - 1
     - 0
   * - ``u_store``, ``u_reseq``
     - 0
     - 0
     - 0
     - 187
     - 1
   * - top
     - 0
     - 222
     - 728
     - 393
     - 1,205
   * - total
     - 1,080
     - 6,187
     - 4,445
     - 11,503
     - 8,134

Cells that the layout named (repair buffers, remapped gates) count as top. The cut keeps a little
over half of what the cone took, and each link takes about 4.9 cells a changed point. Of the
6,187 cells, 220 are the new registers and clock gates and 308 the inverters of complement cuts.
``make eco2-diff-bad`` turns one new NAND2 of the proved netlist into a NOR2, and the proof then
fails (exit 1).

What failed on the way to it:

* Cutting at the first functional match and leaving the proof to refute it took six rounds and
  stopped once on a clock gate's enable, which the check names ``input`` (now the ``GATE`` pin).
  A failed proof names only the first hundred or so differences, so each round refuted one layer
  of false cuts. The check's sweep of all points lists them all.
* The first screen ran on the old netlist without the new logic, so the new registers had no
  partner and the sweep gave up on them. The screen now adds the new logic and removes nothing.
* Of the 1,513 refuted cuts, most had one old net of their signature. Keeping up to four old nets
  for each signature, and trying the complement after a refuted match, screened 8,323 candidates
  in place of 4,685 and gave 6,140 cells added and 4,433 removed in three rounds. The 47 cells it
  saved did not pay for the longer code, so it was dropped.

The interim patch (``ID_VALUE`` alone, at commit 5719ffb) took two points in ``u_csr``, the read
data bits 0 and 1, which simulation did not show and the check named. It was cut with 47 cells
added and 52 removed in four rounds, where release 1.2's cone had taken 251 cells for one bit.
The earlier state of the 1.4 RTL gave the same 1,080 points with 5,842 cells added and 4,377
removed.

Substitutions at the changed nets (ECO run 5)
---------------------------------------------

The cut difference misses the ECO goals by far (6,187 cells added against 2,500, 4,445 removed
against 1,000), so we looked at what the points of one link read. Of the 201 points of
``u_link0``, 103 read a new register and 98 were named by the check. None of the 98 differs on
the 1,024 random patterns, because the change only acts in rare cases (an acceptance of the open
packet, a repeated request), and the same holds for the 1,446 new nets whose signature matched an
old net but whose cut the check refuted. Those nets are rebuilt, and each rebuilt net drags its
own cone in.

The points are mostly the transmitter's output path (``tx_data`` 32, ``skid_word`` 33, ``crc``
16, ``read_select`` 16, ``timer`` 16), then the sequence counters (``acc_q``, ``send_q``,
``cur_q``, ``fifo_rp``, ``fifo_wp``, ``lost_start``, ``ack_offset``, 5 each). The new nets that
their cuts share most, found by signature against the synthesis stage that still has the RTL
names:

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - New net in ``u_link0``
     - Points whose cut reads it
     - Fanout
     - Signal
   * - four nets of the trunk command
     - 119
     - 2 to 3
     - ``trunk_request``, ``trunk_cmd[1]``, ``trunk_ack``, ``trunk_due``
   * - nets of the acceptance window
     - 77 to 91
     - 2 to 6
     - ``rcv_slot``, ``cur_q``, ``rcv_open``, ``open``, ``rcv_outstanding``
   * - ``_00975_`` (or3) and ``_02708_`` (a21oi)
     - 71 and 68
     - 32 and 29
     - none
   * - ``_00466_`` and its inverse
     - 51 and 25
     - 20 and 25
     - none (0 on every pattern)
   * - ``_01257_`` and ``_00417_``
     - 27 and 28
     - 7 and 2
     - ``got_accept`` and its complement
   * - seven nets of the next slots
     - 2 each
     - 2
     - ``acc_next[4:0]``, ``send_next[1]``, ``send_next[3]``

So the change does reach most registers through a few control nets, but the widest of them
drive 20 to 32 pins, and the output path is the larger share: the trunk command's new value
(``CMD_TRUNK_REPEAT``) goes through the symbol mux into the data, skid and CRC registers.
No unmatched net has the signature of ``flush`` or ``stop``. In ``u_dist`` all 140 points read
the same 19 unmatched nets (fanout 1 to 8), and no RTL signal's signature names them.

We tried two ways of giving an old net the new function, so that its loads stay:

* Walking the old and the new logic back together from each point while the cells are of the
  same kind, and substituting where they part. It took 1,250 old nets and left 367 of the 1,080
  points, but the cells went up (5,811 added, 5,234 removed, not proved). Most of the old nets
  it took had one load (146 of 240 in ``u_link0``), because the two builds part just above the
  registers, so each substitution was a small cone of its own. It was dropped.
* Taking each refuted cut as the pair it names: the old net whose signature the new net has is
  taken as its old version. A trial puts every such substitution into the old netlist with the
  new registers, and a sweep of the check against the 1.4 build lists the points that still
  differ. A substitution goes when the points it reaches that differ only because of it are at
  least as many as those it puts right, and the trials repeat until none goes. The points of the
  last trial then replace the named points, and the rounds go on as before. This is
  ``make eco2-diff-substitute`` (``ECO_SUBSTITUTE=1`` in ``tools/eco_cut.sh``), which starts
  after round 1.

With every refuted cut of run 4 as a candidate (1,261 pairs from 1,513 cuts) the trials kept
1,188 and left 312 points (13 in ``u_link0``), but the new logic of so many substituted nets cost
6,542 cells added and 5,178 removed (not proved). The committed setting takes only old nets that
reach at least 8 points (``SUBSTITUTION_REACH``). ``make THREADS=6 eco2-diff-substitute`` took
597 s:

.. code-block:: text

   substitutions: netlist_cut: 102 substitutions from 1165 refuted cuts
   trial 2: netlist_cut: trial {'points put right': 362, 'points broken': 716, 'dropped': 31, 'taken': 71, ...}
   trial 3: netlist_cut: trial {'points put right': 382, 'points broken': 19, 'dropped': 15, 'taken': 56, ...}
   trial 4: netlist_cut: trial {'points put right': 415, 'points broken': 0, 'dropped': 0, 'taken': 56, ...}
   round 7: netlist_cut: 740 changed points {'u_csr': 32, 'u_dist': 140, 'u_link0': 149, 'u_link1': 107, 'u_link2': 117, 'u_link3': 100, 'u_restart': 95}
   round 7: equivalence check: equivalent (exit 0), register by register
   eco_cut: PASS, round 7 and the closing proof: the ECO netlist is equivalent to the new synthesis

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 14 46

   * - Round
     - Points
     - Cells added
     - Cells removed
     - Verdict
   * - 1
     - 1,068
     - 4,407
     - 3,486
     - not equivalent (as the cut difference)
   * - trials 1 to 4
     - 1,548, 831, 774
     - 
     - 
     - differing points of the sweeps of trials 1 to 3, 102 substitutions down to 56
   * - 2
     - 654
     - 4,820
     - 3,039
     - not equivalent
   * - 3 to 6
     - 740
     - 4,994 to 5,093
     - 3,268 to 3,397
     - not equivalent (screens 4 to 6 equivalent)
   * - 7
     - 740
     - 5,093
     - 3,398
     - equivalent, and without the cut ports

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - Unit
     - Points (run 4)
     - Added (run 4)
     - Removed (run 4)
     - Points (run 5)
     - Added (run 5)
     - Removed (run 5)
   * - ``u_csr``
     - 32
     - 1,570
     - 618
     - 32
     - 1,570
     - 618
   * - ``u_dist``
     - 140
     - 477
     - 418
     - 140
     - 479
     - 419
   * - ``u_link0``
     - 201
     - 976
     - 657
     - 149
     - 870
     - 589
   * - ``u_link1``
     - 201
     - 973
     - 666
     - 107
     - 796
     - 510
   * - ``u_link2``
     - 201
     - 977
     - 680
     - 117
     - 575
     - 340
   * - ``u_link3``
     - 201
     - 991
     - 678
     - 100
     - 557
     - 320
   * - ``u_restart``
     - 104
     - 1
     - 0
     - 95
     - 1
     - 0
   * - top
     - 0
     - 222
     - 728
     - 0
     - 245
     - 602
   * - total
     - 1,080
     - 6,187
     - 4,445
     - 740
     - 5,093
     - 3,398

The 56 substitutions (9 to 12 in each link, 15 at the top, one in ``u_dist``) add 515 cells of
their own. The links add 106 to 434 cells fewer each, and unevenly, because each link's
registers get patterns of their own, so the refuted cuts, and the substitutions with them, differ
from link to link. ``u_csr`` gains nothing. Its 1,570 cells hold the
195 new counter flops and their six clock gates, and its build alone grew by 883 cells, so the
goal of 2,500 cells added cannot be met through the links alone. Run 5 still misses the goals
(5,093 added, 3,398 removed), so the layout stages were not run on it and ``eco2-diff`` keeps
feeding the layout with run 4's cut difference. Without substitutions the new script gives run 4's
change list, ECO netlist and proof netlists byte for byte from run 4's points, and the same
screen netlists.

Not run on run 5: the layout stages, ``eco2-final-proof``, the scan and reset checks and the
sign-off.

The ECO layout
--------------

``eco/eco2_netlist.tcl`` follows release 1.2's netlist stage on release 1.3's final database.
The new flops hang on the leaf of the nearest flop of the same clock gate, and the six new clock
gates hang one level above the nearest gate of the tree, each with a leaf tree of buf_4 cells
below (four or five buffers). The flow's ``eco`` stage then ran with release 1.3's settings
(``flow/settings_lp.tcl``), and the ``final`` stage, extraction and timing followed.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 10 20

   * - Run
     - What changed
     - Setup (ns)
     - Hold (ns)
     - Result
   * - 1
     - earlier RTL, new gates on the leaf of the nearest gate
     - n/a
     - n/a
     - ECO stage failed
   * - 2
     - new gates one level above the nearest gate
     - +0.039
     - +0.068
     - 0 router markers, 0 antenna, 0 wiring faults
   * - 3
     - leaf buffers of the new gates without the database's backslashes in their names
     - +0.039
     - +0.068
     - as run 2
   * - 4
     - the committed patch
     - +0.038
     - +0.097
     - 0 router markers, 0 antenna, 0 wiring faults

In run 1 the new counters came 0.28 ns after the latest register of release 1.3 (2.599 ns
against 2.316 ns), so the ECO stage's early-leaf step delayed every other leaf with 2,998
buffers, routing left about 160 markers and filler placement found 26 overlaps. In
run 2 the latest register was at 2.323 ns and no leaf was delayed. Its leaf buffers were named
after the gates with the database's escaped brackets (``u_csr_g_counter\_24\__...``), at which
OpenROAD's parasitics reader in the own checks stopped, so run 3 names them plainly.
Run 4:

.. code-block:: text

   early leaves: 2 buffers, latest register 2.346 ns, window 0.500 ns
   final: 0 router markers, 0 antenna violations, 0 wiring faults
   eco2-final-proof: PASS, the ECO layout's netlist is equivalent to the 1.4 build

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout run LP 10 (release 1.3)
     - ECO run 4 (release 1.4)
   * - setup, func, slow (flow's final report)
     - +0.098 ns
     - +0.038 ns
   * - hold, func, fast
     - +0.096 ns
     - +0.097 ns
   * - core clock skew, SRAM to capture flop skew
     - 0.494 ns, 0.087 ns
     - 0.505 ns, 0.090 ns
   * - logic cells (without fill, decap, antenna, tap)
     - 84,432
     - 88,478
   * - utilization after routing
     - n/a
     - 60.00 %
   * - scan chains 0 to 14
     - 843 or 844 flops
     - 843 to 908 flops (chains 9 to 12 take the counters)
   * - stage times at six threads
     - n/a
     - netlist 19 s, eco 38 s, final 3 s

Against the DEF of release 1.3 (by name, fill and physical cells left out) the layout adds 8,491
cells: the 6,187 of the change, 2,243 buffers of the repair (763 hold, 650 slew, 561 fanout, 269
rebuffer) and 61 leaf buffers, ties and others. It removes 4,445, resizes 12 and moves 160
cells, and 16,931 nets have other pins or other wires. The moved cells are gates and buffers that
the repair legalized beside new cells, by 1 um at the median and 18.7 um at most. The die area
and the PINS section of the DEF are the same as release 1.3's. These are our own counts, not
those of the sign-off's goals check.

Checks
------

``make eco2-final-proof`` proves the routed netlist of ECO run 4 against the 1.4 build in one
round that must find nothing to change (57 s), and ``equivalence-check`` proves the 1.4 build
against the 1.4 RTL (exit 0). The same target on a routed netlist with
``EQ_SCAN=1`` ends inconclusive (exit 2, no relation between the registers), on run 2 as on
release 1.3's own final netlist, so the chain from the RTL goes through the build.

On the netlist of ECO run 4 the scan shift test passes on all sixteen chains with the lengths of
the netlist stage, and the reset check passes (13 control outputs known in every cycle). The own
checks pass on trunk layers, clock skew (0.505 ns, limit 0.6 ns), SRAM skew (0.090 ns, limit
0.15 ns) and aging. The utilization check failed only because it was given release 1.3's own
start (54.11 %) in place of release 1.1's floorplan, which this build folder does not hold.

``make eco2-final eco2-final-proof`` in an empty build folder, with release 1.3's build linked
in, took 7.5 minutes and gave the same 1.4 netlist, change list, DEFs, routed netlist and timing
report byte for byte.

Not run: sign-off of the ECO layout (release 1.4 has no configuration yet), the bench, the GDS
checks, and the utilization check against release 1.1's start. In a fresh clone
``make lp-final`` would copy release 1.3's final views again, merge its GDS and write its
netlist, because the checkout dates ``scripts/merge_gds.py`` and ``flow/write_netlist.tcl``
after the build. Every stamp of that build matches, and the 1.4 targets read its files without
that rule.

ECO run 6 and the first sign-off of release 1.4
-----------------------------------------------

The final 1.4 patch adds one flop a link (the guard of review V10), so the build has 12,958
registers. ECO run 6 is the committed flow at eight threads, as ``make signoff`` runs it, in the
project's own build folder on layout run LP 10 as whole run 13 built it. The cut difference was
proved in round 3 with the same 1,080 points (6,144 cells added, 4,472 removed), the ECO stage
delayed no leaf (latest register 2.330 ns), and ``make eco2-final-proof`` passed. It took 603 s.

``make eco2-signoff`` on that layout (whole run 14, 30 minutes, without ``--record``) ended::

   FAIL  goals        11 of 15 items passed
         fail cells_added: 8456 (at most 2500)
         fail cells_removed: 4472 (at most 1000)
         fail cells_moved: 192 (at most 100)
         fail nets_rerouted: 21561 (at most 6000)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL srio_trunk_eco2 (not signed off): 29 passed; failed: goals, record

Every other item passed: the bench (16 of 16), gate simulation, coverage, mutants, equivalence,
the frozen ports, pins, pin order and outline, timing at every corner, DRC, LVS, IR drop and power
at 47.336 mW, under its goal of 47.5 mW. The own checks passed (core clock skew 0.499 ns,
insertion 2.331 ns, SRAM capture skew 0.095 ns, 1,149 trunk nets on Metal4 and Metal5, start
utilization 53.76 %, 59.98 % after routing), as did the scan shift through all 16 chains and the
reset check. The record check fails because the run was not made with ``--record``, which
would have written a row for a run whose goals fail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (whole run 13)
     - Release 1.4 (whole run 14)
   * - power, workload, typical
     - 46.596 mW
     - 47.336 mW (goal at most 47.5)
   * - setup, func, slow; hold, func, fast
     - +0.099 ns; +0.096 ns
     - +0.056 ns; +0.097 ns
   * - synthesized cells (size check)
     - 61,774
     - 62,793
   * - cell area, utilization after routing
     - 1.527 mm2, 59.00 %
     - 1.575 mm2, 59.98 %
   * - core clock skew, insertion
     - 0.494 ns, 2.317 ns
     - 0.499 ns, 2.331 ns
   * - SRAM to capture flop skew
     - 0.087 ns
     - 0.095 ns
   * - ECO cells added, removed, moved; nets routed again
     - n/a
     - 8,456, 4,472, 192; 21,561 (goals 2,500, 1,000, 100; 6,000)

Why the goals are missed. The goals rest on the synthesized change (+1,084 cells). The changed
logic itself is small, but its new values reach 1,080 register inputs of the release, and the
release's final netlist holds no net equal to the new control nets between them: the trunk
command's new code runs through the symbol multiplexer into the output, skid and CRC registers,
and the acceptance window and its new terms feed most of each transmitter's sequence registers.
Three methods were tried on the netlist, each proved equal to the 1.4 build: whole fan-in cones
as in release 1.2 (11,503 cells added, 8,134 removed), the cut at nets of equal function (6,144
and 4,472, the flow that runs), and substitutions at the changed nets (5,093 and 3,398, ECO run
5). The registers unit alone adds 1,594 cells for its 195 new counter flops, so cells_removed and
nets_rerouted cannot reach their goals by rewiring the links alone. The goals stay as set, and
release 1.4 is not signed off. A fourth method, synthesizing only the changed logic against the
release's own nets (the new control nets taken as the only rectification points, as the RTL
change names them), is the next step.

