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
   round 1: Verdict: NOT-EQUIVALENT (exit 1)
   round 1: 376 points and cuts more, 1557 in all (1165 cuts refuted)
   round 2: Verdict: NOT-EQUIVALENT (exit 1)
   round 2: 12 points and cuts more, 1909 in all (1505 cuts refuted)
   round 3: netlist_cut: 1080 changed points {'u_csr': 32, 'u_dist': 140, 'u_link0': 201, 'u_link1': 201, 'u_link2': 201, 'u_link3': 201, 'u_restart': 104}
   round 3: netlist_cut: cut at {'same': 1169, 'inverse': 308} nets of the same function, 1446 refuted nets rebuilt
   round 3: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register
   closing: Verdict: EQUIVALENT (exit 0)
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
  of false cuts. The sweep (``search: points``) lists them all.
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
buffers, routing left about 160 markers and filler placement found 26 overlaps (DPL-0033). In
run 2 the latest register was at 2.323 ns and no leaf was delayed. Its leaf buffers were named
after the gates with the database's escaped brackets (``u_csr_g_counter\_24\__...``), at which
OpenROAD's parasitics reader in the own checks stopped (STA-1670), so run 3 names them plainly.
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
against the 1.4 RTL (mode replace, exit 0). The same target on a routed netlist with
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
