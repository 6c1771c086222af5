Release 1.2: the finish command as a functional ECO (ECO runs 1 to 8)
=====================================================================

Release 1.2 adds the trunk-restart finish command (*Lenzspitze-TRK interface*, Trunk restart)
to layout run 37 without rebuilding it. The RTL and bench change is ``eco/eco1.patch`` on a copy
of the frozen sources, and the layout change is ``eco/eco1.mk``: the patched synthesis, the cone
difference against the release's final netlist, ``eco/eco1_netlist.tcl`` on the routed database,
then the flow's own ``eco`` and ``final`` stages, extraction and final timing. ECO runs 1 to 5
were made in the scratch build of whole run 7 (commit c38532e, layout run 37 rebuilt by make at
8 threads), with the ECO stages at 4 threads.

The netlist change
------------------

The patched RTL adds 19 registers (``announced``, ``partner_finish``, ``finish_wanted[3:0]``,
``send_finish[3:0]``, ``relinked[3:0]`` and ``timer_count[20]`` in the restart controller, and
``ev_trunk_finish`` in each link receiver). Synthesized like the release, with the release's
operator choices, it no longer resembles the release in structure: only 6,926 of 43,623 logic
cells of the release had a structural twin, also in units whose RTL is unchanged, because the
estimate's worst miss moved from 1.28 ns to 0.52 ns and the whole build with it. Taking that
netlist whole would have been a new layout.

The cone difference therefore works point by point on the release's final netlist (the one the
layout holds after its repairs and remaps, with scan and clock tree):

.. code-block:: text

   round 1: netlist_cone: 565 changed points {'u_csr': 5, 'u_link0': 118, 'u_link1': 118, 'u_link2': 118, 'u_link3': 118, 'u_restart': 88}
   round 1: netlist_cone: add 6964 cells {'u_link0': 1604, 'u_link1': 1589, 'u_link2': 1572, 'u_link3': 1611, 'u_restart': 15, 'top': 400, 'u_reseq': 2, 'u_csr': 171}
   round 1: netlist_cone: remove 4824 cells {'top': 888, 'u_csr': 112, 'u_link0': 944, 'u_link1': 951, 'u_link2': 962, 'u_link3': 965, 'u_reseq': 2}
   eco_cone: PASS, round 1: the ECO netlist is equivalent to the patched synthesis

The 118 points of each link are the transmitter's registers that read the new ``send_finish``
input (the symbol word, the packet start and what follows from it) and the new receiver flag.
The five points in ``u_csr`` are the read data of ``RESTART_STATUS`` bit 3.

What failed on the way to it:

* Against the synthesized release netlist, 348 of the cells to remove were not in the layout,
  because the flow had removed synthesis buffers and remapped gates (``remap21611``). The
  difference is now taken against the final netlist.
* Random simulation alone found 81 changed points; the equivalence check then named the rest
  in five more rounds (472 points, 6,962 cells added). Counting every point whose new cone reads
  a new register as changed gave the proof in the first round.
* Matching nets by simulated value (1,024 patterns) to save cells failed: the proof kept finding
  wrong matches, and after 12 rounds the result was no smaller. It was dropped.
* The layout's copies of the capture clock gate beside each SRAM stopped the proof (registers
  without partner), and the antenna diodes too. The proof now merges the copies back and ignores
  fill and diodes. Cells that fed only antenna diodes in the layout (1,627 tie cells) are left as
  they are, because only cells that reached a point before the change and reach none after it
  are removed.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - ECO run
     - What changed
     - Setup (ns)
     - Hold (ns)
     - Electrical
     - Cells moved
   * - 1
     - new cells at the middle of their neighbours, reset, scan and clock nets included
     - -23.4 before the ECO stage's repair, stopped in detailed routing with 13,307 markers
     - n/a
     - n/a
     - n/a
   * - 2
     - the incremental global placer spreads the new cells among the locked cells of the
       release; reset, scan and clock pins no longer pull them south
     - -1.128
     - +0.054
     - not run
     - not run
   * - 3
     - repair of the new cones on their global routes before detailed routing, as the
       release's global route stage repairs
     - +0.150
     - +0.097
     - FAIL
     - 1,329
   * - 5
     - new flops only on leaves below the fanout limit, new cells read input ports behind
       their port buffers, and the repair of run 3 touches new cells only
     - +0.059
     - +0.096
     - PASS
     - 89

Run 1 put all 19 new flops and most new cells near the reset synchronizers at the south edge,
because the reset net and ``scan_en`` of the restart controller pulled every cell they reach.
The congestion and the -23.4 ns paths from the west links to the middle of the die followed.
Run 2 moved 28 cells more than 12 rows in legalization, against 444 with the centroid placement
alone, and its half-perimeter wire length was 5.66 m against 6.11 m.

Run 3 failed sign-off's electrical check on two clock leaves that the new flops had taken to 11
loads (limit 8) and on ``link3_tx_ready``, which a new cell read before the port buffer. It also
moved 1,329 cells of the release, mostly buffers that its repair buffered again. Run 4 was
stopped to take the third fix of run 5 along. In run 5 the repair in the netlist stage leaves
every cell of the release alone (the database's do-not-touch flag), and the 89 cells that still
move are inverters, buffers and gates of the links that the flow's own ECO stage sizes and
re-places on nets of the change.

Figures of run 5 (``signoff run --only frozen,electrical``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 202 s
   PASS  electrical   19 of 19 items passed, 370 s
   cells_added 8429, cells_removed 4824, cells_resized 24, cells_moved 89, nets_rerouted 20765

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout run 37 (release 1.1)
     - ECO run 5 (release 1.2)
   * - setup, func, slow (flow's final report)
     - +0.061 ns
     - +0.059 ns
   * - hold, func, fast
     - +0.050 ns
     - +0.096 ns
   * - standard-cell area, utilization after routing
     - 1.504 mm2, 58.53%
     - 1.539 mm2, 59.25% (ECO run 3)
   * - wire length
     - 5.99 m
     - 6.26 m (ECO run 3)
   * - core clock skew, insertion delay
     - 0.408 ns, 2.193 ns
     - 0.434 ns, 2.223 ns (ECO run 3)
   * - SRAM to capture flop skew
     - 0.075 ns
     - 0.091 ns (ECO run 3)
   * - scan chains
     - 842 or 843 flops on chains 0 to 14
     - chain 6 holds 860, the others as before (ECO run 3)

The new flops of the restart controller sit together, so 18 of them joined chain 6 behind its
nearest flop. The chains stay within the shift test's limits, and chain 6 shifts 18 cycles
longer. Figures marked ECO run 3 were not measured again on run 5; the whole sign-off of the ECO
configuration gives them for the final layout.

ECO runs 7 and 8: the changed patch
-----------------------------------

The patch then took the E10 fix into the restart controller (one more flop, ``finish_counted``,
and the terms for the announcement, the repeated finish and the acknowledge timer) and the ID of
release 1.2 into ``trk_csr``. The keep list of ``[frozen]`` and the ECO goals stay as they were,
because the change grew by about 100 cells and stays inside every goal. ECO run 7 was the
scratch build of commit e16f8b2 at 8 threads, on layout run 37 as make rebuilt it there (its
final database has the same checksum as the one that ECO run 6 started from). ECO run 8 is the
same build in the clean checkout of whole run 10.

The cone difference was proved in two rounds. The equivalence check of round 1 found one point
that the simulation of both netlists had not shown as changed, ``u_csr.rdata[0]`` (the read data
that carries ``ID`` bit 0), and round 2 took its cone as well:

.. code-block:: text

   round 2: netlist_cone: add 7064 cells {'u_link0': 1604, 'u_link1': 1589, 'u_link2': 1572, 'u_link3': 1611, 'u_restart': 16, 'top': 419, 'u_reseq': 2, 'u_csr': 251}
   round 2: netlist_cone: remove 4873 cells {'top': 897, 'u_csr': 152, 'u_link0': 944, 'u_link1': 951, 'u_link2': 962, 'u_link3': 965, 'u_reseq': 2}
   eco_cone: PASS, round 2: the ECO netlist is equivalent to the patched synthesis

That flop sits behind the read multiplexer over every register, so its whole cone, 251 cells of
``u_csr``, is new for one constant bit.

ECO run 7, ``signoff run --only frozen,electrical,goals`` (goals failed only because that partial
run has no bench or die figures):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 270 s
   PASS  electrical   19 of 19 items passed, 521 s
   cells_added 8505, cells_removed 4873, cells_resized 37, cells_moved 89, nets_rerouted 21013

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ECO goal
     - ECO run 6
     - ECO run 7
   * - cells added
     - 9,000
     - 8,429
     - 8,505
   * - cells removed
     - 5,000
     - 4,824
     - 4,873
   * - cells resized
     - 100
     - 24
     - 37
   * - cells moved
     - 100
     - 89
     - 89
   * - nets rerouted
     - 22,000
     - 20,765
     - 21,013
   * - setup, func, slow (flow's final report)
     - 0
     - +0.059 ns
     - +0.061 ns
   * - hold, func, fast
     - 0
     - +0.096 ns
     - +0.096 ns

``runs/layout_eco1.png`` (``make eco1-picture``) shows ECO run 7 against the placement of layout
run 37: the 8,505 new cells in red, the 116 cells that were resized or moved in orange. The new
cones sit along the link transmitters in the west strip and under the retransmit store, and the
restart controller's cells near the middle of the south edge.
