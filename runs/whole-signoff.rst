Whole sign-off runs 2 and 3
===========================

Whole run 2 was made on layout run 15 and whole run 3 on layout run 25 (commit 9f4e190, same DEF
as commit 3b58bbf). Run 2 was stopped in DRC once the receiver fix had made its layout old; run 3
was stopped after 155 minutes in two of the kit's extra DRC rule groups, before the goals and
record items. The first whole run's misses (unbuffered ports, scan outputs on functional nets,
shared constant outputs, clock-pin slew of 153 ps) are gone. Lines from run 3:

.. code-block:: text

   signoff 1.6d: srio_trunk (block, ihp-sg13g2)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  crossings    4 of 4 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  antenna      1 of 1 items passed, 341 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  grid         7 of 7 items passed, 465 s
   PASS  placement    3 of 3 items passed, 514 s
   PASS  parasitics   3 of 3 items passed, 779 s
   PASS  electrical   19 of 19 items passed, 779 s
   PASS  rtl          6 of 6 items passed, 787 s
   FAIL  slack        40 of 42 items passed, 788 s
           fail hold/func/fast_1p32V_m40C: -0.026365 ns (at least 0), link0_rx_data[16] to u_link0.u_rx.word[16]$_DFF_P_/D; 5 of 25717 endpoints miss, by 0.07536 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.026365 ns (at least 0), link0_rx_data[16] to u_link0.u_rx.word[16]$_DFF_P_/D; 5 of 25086 endpoints miss, by 0.07534 ns in all
   PASS  corners      12 of 12 items passed, 791 s
   PASS  gatesim      24 of 24 items passed, 1158 s
   PASS  macros       19 of 19 items passed, 1208 s
   PASS  power        4 of 4 items passed, 1245 s
   PASS  routing      6 of 6 items passed, 1290 s
   PASS  exceptions   3 of 3 items passed, 1346 s
   PASS  clocks       16 of 16 items passed, 1347 s
   PASS  constrained  19 of 19 items passed, 1347 s
   PASS  sdc          23 of 23 items passed, 1349 s
   PASS  ir           2 of 2 items passed, 1698 s
   PASS  mutants      2 of 2 items passed, 1787 s
   PASS  lvs          13 of 13 items passed, 2448 s

Setup at the slow corner is +0.127 ns, and
static IR drop is 0.09% on VDD and 0.15% on VSS with the supplies fed at the block's TopMetal1
pins. The hold miss is recorded in ``eco-port-hold.rst``. Not run to the end: extra DRC rule
groups 0 and 4, goals and record.

Whole sign-off run 4
--------------------

Whole run 4 judged layout run 28 (commit 7f95f50, RTL of commit f095519) with the kit's extra DRC
rule groups left out, as the release bars do for a block of over 10,000 cells. It was run from a
scratch checkout of that commit beside the build, so ``lock`` had no locked folder to compare
and printed N/A; every other check ran. It took 41 minutes on eight jobs and ended in SIGNOFF
PASS, and its figures were recorded in ``runs/signoff.csv`` (``--record``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 722 s
   PASS  electrical   19 of 19 items passed, 672 s
   PASS  ir           2 of 2 items passed, 1745 s
   PASS  lvs          13 of 13 items passed, 2005 s
   PASS  drc          3 of 3 items passed, 2457 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srio_trunk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run 3 (layout run 25)
     - Whole run 4 (layout run 28)
   * - setup slack, slow
     - +0.127 ns
     - +0.085 ns
   * - hold slack, fast
     - -0.026 ns
     - +0.092 ns
   * - power, workload at typical
     - 60.2 mW (summed from its instance table)
     - 60.3 mW (clock 12.0, registers 26.6, logic 10.0, macros 11.7, leakage 0.022)
   * - static IR drop, worst rail
     - 0.15%
     - 0.15%
   * - DRC
     - extra groups 0 and 4 unfinished
     - clean without the extra groups
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20

Not checked in this run: the locked limits against the lock folder (checked in CI), the kit's
extra DRC groups, and the project's own scripts, which ran on layout run 29 instead.

Whole sign-off run 5
--------------------

Whole run 5 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
0c81fbb (RTL with the trunk restart) beside the locked limits, with a new, empty build folder. It
built layout run 32 from the checkout in 12 minutes, ran the sign-off command in 48 minutes and
then the project's own checks, the scan shift and the reset check on the final netlist:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 440 s
   PASS  coverage     3 of 3 items passed, 475 s
   PASS  slack        42 of 42 items passed, 620 s
   PASS  power        4 of 4 items passed, 1126 s
   PASS  gatesim      24 of 24 items passed, 1155 s
   PASS  ir           2 of 2 items passed, 1514 s
   PASS  mutants      2 of 2 items passed, 2032 s
   PASS  lvs          13 of 13 items passed, 2236 s
   PASS  drc          3 of 3 items passed, 2863 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS srio_trunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_clock_tree: PASS core_clk skew 0.377 ns insertion 2.144 ns, axi_clk skew 0.010 ns insertion 1.856 ns
   check_macro_skew: PASS 8 macros, worst skew to a capture flop 0.074 ns (limit 0.15 ns)
   check_trunk_layers: FAIL 739 trunk nets, 6454 segments (Metal3 6 um, ...), 2 off Metal4/Metal5, 2 under double width
   check_utilization: PASS start 53.76 % (target 53.0 +- 1.0), final 58.49 %
   scan_shift: PASS
   RESET XCHECK PASS: 13 control outputs known in every cycle after reset

Every item of the sign-off command passed, and its figures are in ``runs/signoff.csv``. The make
target failed on the own trunk-layer check alone (two Metal3 jogs of 3.12 um, ``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run 4 (layout run 28)
     - Whole run 5 (layout run 32)
   * - setup slack, slow / hold slack, fast
     - +0.085 / +0.092 ns
     - +0.051 / +0.090 ns
   * - flow's final report against sign-off
     - 0.5 and 0.2 ps apart
     - 1.4 and 0.0 ps apart
   * - logic cells, registers
     - 55,090, 12,412
     - 56,715, 12,716
   * - utilization after routing
     - 58.11%
     - 58.49%
   * - power, workload at typical
     - 60.3 mW
     - 61.0 mW (clock 12.1, registers 27.5, logic 9.8, SRAMs 11.6, leakage 0.022)
   * - static IR drop, worst rail
     - 0.15%
     - 0.11%
   * - coverage, lines and branches
     - 98.0%, 96.7%
     - 98.3%, 96.8%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 18 of 20

Survivors in run 5: 13 (``trk_link_rx``, a restart symbol decoded while the link is not live),
16 (``rxw_good_q`` never reset), 96 (``trk_link_tx``, ``restart_pending`` without the disable
term) and 103 (``b_push``, proved equivalent in ``runs/mutants.rst``). 13 and 96 are in the new
restart logic and have no test yet.

Not checked in this run: the kit's extra DRC groups (run separately, below in the README) and the
release bars (the release check).

Release check
-------------

In the same clean clone and on the same layout, ``signoff run signoff/srio_trunk.toml --release``
ran every check against the release bars in 55 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          13 of 13 items passed, 2527 s
   PASS  drc          3 of 3 items passed, 3282 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS srio_trunk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of whole run 5, and the record check found all 22 within 2% of
``runs/signoff.csv``. The own trunk-layer check is not part of the command and still fails.

Whole run 6
-----------

Whole run 6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
d5b5715, with a new, empty build folder. It built layout run 34 (the stacked ``axi_clk`` delay
chain and the trunk pin access repair of ``runs/trunk-access.rst``) in 7 minutes, and the whole
target took 58 minutes. Every own check passed, the trunk-layer check included, but the sign-off
command failed on two items:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 812 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_link1.u_rx.word[1]$_DFF_P_/D 1.005 ns (at most 1), load_slew6497/X 1.001 ns (at most 1)
   FAIL  clocks       14 of 16 items passed, 1431 s
           fail slew/func/typ_1p20V_25C: 151.78 ps (at most 150), u_csr.link_bias[3]$_DFFE_PN0P_/CLK; 8 of 12716 pins over
   SIGNOFF FAIL srio_trunk (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   check_clock_tree: PASS core_clk skew 0.408 ns insertion 2.193 ns, axi_clk skew 0.012 ns insertion 1.821 ns (limits 0.6 and 3.0 ns)
   check_trunk_layers: PASS 739 trunk nets, 6611 segments (Metal4 66258 um, Metal5 111920 um), 0 off Metal4/Metal5, 0 under double width, 0 unrouted, 2399 pin access pieces under 3.0 um, 6 via landings inside a double-width end
   scan_shift: PASS
   RESET XCHECK PASS: 13 control outputs known in every cycle after reset

Both misses were there in run 32 already, just inside their bars, and small changes of the
layout pushed them over:

* The eight ``LINK_BIAS`` flops hang directly on their clock gate. The tree builder left that gate
  without a buffer, because its flops fit in one leaf, and the gate cell drives them alone. Their
  clock edge at the typical corner was 146.9 ps in whole run 5 and 151.8 ps here; every other
  clock pin stays under 98 ps. It is the only one of 380 gate nets with no buffer.
* ``load_slew6497``, a ``sg13g2_buf_1``, drives a 570 um net to a link 1 receive register. The
  layout stages repair slew on estimated wires, and the ECO stage, which times the extracted
  wires, repaired only setup and hold.

The ECO stage now puts a leaf buffer behind each clock gate that has none, and repairs slew on
the extracted wires with a margin of 5% before setup and hold. A first try put the leaf buffer in
the tree step (layout run 35), which left the reorder bank 3 write port 0.118 ns short at the slow
corner through a chain of hold buffers, so it moved to the ECO stage, where every earlier stage
keeps the result of run 34.

Setup and hold at sign-off were +0.063 ns at slow and +0.050 ns at fast; power 61.1 mW, static
IR drop 0.089% on the worst rail, coverage 98.3% and 96.8%, mutants 29 of 30 and 19 of 20, DRC
(main, front-end and well rules) and LVS clean. The ``--record`` figures of this failed run were
not committed.

Whole run 7
-----------

Whole run 7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
c38532e, with a new, empty build folder. It built layout run 37, equal in its figures to the
scratch run 36, and the whole target took 62 minutes and exited 0:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 785 s
   PASS  slack        42 of 42 items passed, 888 s
   PASS  gatesim      24 of 24 items passed, 1066 s
   PASS  power        4 of 4 items passed, 1221 s
   PASS  clocks       16 of 16 items passed, 1383 s
   PASS  ir           2 of 2 items passed, 1647 s
   PASS  mutants      2 of 2 items passed, 2048 s
   PASS  lvs          13 of 13 items passed, 2145 s
   PASS  drc          3 of 3 items passed, 2609 s
   SIGNOFF PASS srio_trunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_clock_tree: PASS core_clk skew 0.408 ns insertion 2.193 ns, axi_clk skew 0.012 ns insertion 1.821 ns (limits 0.6 and 3.0 ns)
   check_macro_skew: PASS 8 macros, worst skew to a capture flop 0.075 ns (limit 0.15 ns)
   check_trunk_layers: PASS 740 trunk nets, 6610 segments (Metal4 66262 um, Metal5 111912 um), 0 off Metal4/Metal5, 0 under double width, 0 unrouted, 2401 pin access pieces under 3.0 um, 6 via landings inside a double-width end
   check_utilization: PASS start 53.76 % (target 53.0 +- 1.0), final 58.53 %
   scan_shift: PASS
   RESET XCHECK PASS: 13 control outputs known in every cycle after reset

Every item of the sign-off command and every own check passed, and the figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run 5 (layout run 32)
     - Whole run 6 (layout run 34)
     - Whole run 7 (layout run 37)
   * - setup slack, slow / hold slack, fast
     - +0.051 / +0.090 ns
     - +0.063 / +0.050 ns
     - +0.063 / +0.050 ns
   * - flow's final report against sign-off
     - 1.4 and 0.0 ps apart
     - 2.0 and 0.0 ps apart
     - 2.0 and 0.0 ps apart
   * - worst clock pin slew, typical
     - 146.9 ps
     - 151.8 ps (over)
     - 97.8 ps
   * - worst data slew, slow
     - under 1.0 ns
     - 1.005 ns (over)
     - under 1.0 ns
   * - trunk pieces off Metal4/Metal5
     - 2
     - 0
     - 0
   * - utilization after routing
     - 58.49%
     - 58.53%
     - 58.53%
   * - power, workload at typical
     - 61.0 mW
     - 61.1 mW
     - 61.1 mW (clock 12.1, registers 27.5, logic 9.9, SRAMs 11.6, leakage 0.022)
   * - static IR drop, worst rail
     - 0.11%
     - 0.09%
     - 0.09% (1.07 mV on VDD, 0.96 mV on VSS)
   * - coverage, lines and branches
     - 98.3%, 96.8%
     - 98.3%, 96.8%
     - 98.3%, 96.8%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The bench of whole run 7 has the far end reset after each flow's release (``runs/mutants.rst``);
its twelve runs took 10.4 s in the simulator there. Not checked in this run: the kit's extra DRC
groups (README, release section) and the release bars.

Release check of layout run 37
------------------------------

In the clean clone of whole run 7 and on its layout, ``signoff run signoff/srio_trunk.toml
--release`` ran every check against the release bars in 45 minutes:

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 2084 s
   PASS  drc          3 of 3 items passed, 2705 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS srio_trunk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of whole run 7, and the record check found all 22 within 2% of
``runs/signoff.csv``.

Whole sign-off run 8 (release 1.1 again)
----------------------------------------

Whole run 8 rebuilt layout run 37 from a clean checkout of commit fc7affe, the first with the
ECO files and with ``THREADS`` at 8 by default, and ran the release's part of ``make signoff``
(``make signoff-release SIGNOFF_FLAGS=--record``) in 47 minutes, exit 0. Every figure came out as
in whole run 7, and recording left ``runs/signoff.csv`` unchanged:

.. code-block:: text

   SIGNOFF PASS srio_trunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=61.067 period_ns=8.474 setup_slack_ns=0.063283 hold_slack_ns=0.050045 ...
   check_clock_tree: PASS core_clk skew 0.408 ns insertion 2.193 ns, axi_clk skew 0.012 ns insertion 1.821 ns (limits 0.6 and 3.0 ns)
   check_trunk_layers: PASS 740 trunk nets, 6610 segments (Metal4 66262 um, Metal5 111912 um), 0 off Metal4/Metal5, 0 under double width, 0 unrouted, ...
   scan_shift: PASS
   RESET XCHECK PASS: 13 control outputs known in every cycle after reset

Whole sign-off run 9 (release 1.2, the ECO)
-------------------------------------------

Whole run 9 continued in the same clean checkout at commit a33257a with
``make eco1-signoff SIGNOFF_FLAGS=--record``: the patched sources, their synthesis (the reference
build equal to the release netlist), the cone difference proved in one round, ECO run 6 and the
sign-off command on ``signoff/srio_trunk_eco1.toml``, in 61 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 742 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS srio_trunk_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=61.888 setup_slack_ns=0.061452 hold_slack_ns=0.096348 ...
   note: survivor 94 (control): trk_link_tx.sv:339: 'tx_data[7:5] == CMD_TRUNK_FINISH' inverted

The make target ended with exit 2 all the same: ``clock_tree: FAIL (no verdict)``. A second run of
the own checks on the same database, started by hand while the sign-off command ran, wrote the
same log folder, and the target read the clock-tree log while it was being rewritten. That second
run passed every own check (core_clk skew 0.429 ns, insertion 2.219 ns). The scan shift (16 of
16 chains) and the four-state reset check (13 of 13) passed in the target. The release check of
release 1.2 was not run in this session.

Whole sign-off run 10 (both releases by make signoff)
-----------------------------------------------------

Whole run 10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 532590a with
an empty ``build/`` link, at 8 threads. The first attempt, at commit e16f8b2, stopped after the
release layout with ``No rule to make target '/srio_trunk.gds'``: the target named the ECO's
layout before ``eco/eco1.mk`` was read, so its folder was empty. ``make signoff`` had never been
run whole since the ECO was added, only its two parts. Commit 532590a includes ``eco1.mk`` ahead
of the sign-off targets.

The run built layout run 37 again and ECO run 8 on it, then the release's whole run in 60 minutes
from the start, with every figure as in whole runs 7 and 8:

.. code-block:: text

   SIGNOFF PASS srio_trunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=61.067 period_ns=8.474 setup_slack_ns=0.063283 hold_slack_ns=0.050045 ...
   check_clock_tree: PASS core_clk skew 0.408 ns insertion 2.193 ns, axi_clk skew 0.012 ns insertion 1.821 ns (limits 0.6 and 3.0 ns)
   check_macro_skew: PASS 8 macros, worst skew to a capture flop 0.075 ns (limit 0.15 ns)
   check_utilization: PASS start 53.76 % (target 53.0 +- 1.0), final 58.53 %, ...
   scan_shift: PASS
   RESET XCHECK PASS: 13 control outputs known in every cycle after reset
   whole run srio_trunk: PASS

The ECO's whole run followed, 51 minutes of the sign-off command and its own checks, with the
frozen list and every ECO goal passing. The finish-repeat check killed mutant 94, and the one new
survivor, 104, is mutant 103 of the release on the same line of the patched copy:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 820 s
   PASS  bench        16 of 16 items passed, 1826 s
   PASS  mutants      2 of 2 items passed, 2788 s
   PASS  goals        14 of 14 items passed, 0 s
   figures: ... power_mw=61.871 period_ns=8.474 setup_slack_ns=0.062562 hold_slack_ns=0.096073 ...
   SIGNOFF PASS srio_trunk_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   check_clock_tree: PASS core_clk skew 0.432 ns insertion 2.222 ns, axi_clk skew 0.012 ns insertion 1.821 ns (limits 0.6 and 3.0 ns)
   check_macro_skew: PASS 8 macros, worst skew to a capture flop 0.089 ns (limit 0.15 ns)
   check_trunk_layers: PASS 741 trunk nets, 6615 segments (Metal4 66291 um, Metal5 111913 um), 0 off Metal4/Metal5, ...
   check_utilization: PASS start 53.76 % (target 53.0 +- 1.0), final 59.25 %, ...
   whole run srio_trunk_eco1: PASS
   signoff: PASS, both releases

The target exited 0 after 6,850 s. Each part wrote its own folders (``build/signoff/whole``,
``whole_own``, ``whole_eco1`` and ``whole_eco1_own``) and read its verdicts there. The release
check of 1.2 was not run in that session. A broken input to the own checks alone (a slow SPEF
cut to its first 2 MB, through ``make own-checks-run CHECK_SPEF=...`` on ECO run 7) gave
``clock_tree: FAIL (no verdict)`` and ``macro_skew: FAIL (no verdict)`` and exit 2.

Whole sign-off run 11 and the release check of 1.2
--------------------------------------------------

Whole run 11 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 871dfea (the
design files of 532590a) with an empty ``build/`` link, on a new machine, at 8 threads. It
rebuilt layout run 37 and ECO run 8 and exited 0 after 3,817 s. Every figure equals whole run
10's, and recording left ``runs/signoff.csv`` unchanged:

.. code-block:: text

   SIGNOFF PASS srio_trunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=61.067 setup_slack_ns=0.063283 hold_slack_ns=0.050045 ...
   whole run srio_trunk: PASS
   PASS  frozen       6 of 6 items passed, 402 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS srio_trunk_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=61.871 setup_slack_ns=0.062562 hold_slack_ns=0.096073 ...
   whole run srio_trunk_eco1: PASS
   signoff: PASS, both releases

In the same clone and on that ECO layout, ``make eco1-signoff SIGNOFF_FLAGS=--release`` then ran
``signoff run signoff/srio_trunk_eco1.toml --release`` and every own check, the scan shift and
the reset check, and exited 0 after 1,211 s:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 1083 s
   PASS  drc          3 of 3 items passed, 1111 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS srio_trunk_eco1: 31 passed; not applicable: rebuilt, levels, faults
   check_clock_tree: PASS core_clk skew 0.432 ns insertion 2.222 ns, axi_clk skew 0.012 ns insertion 1.821 ns (limits 0.6 and 3.0 ns)
   check_macro_skew: PASS 8 macros, worst skew to a capture flop 0.089 ns (limit 0.15 ns)
   check_trunk_layers: PASS 741 trunk nets, 6615 segments (Metal4 66291 um, Metal5 111913 um), 0 off Metal4/Metal5, ...
   scan_shift: PASS
   RESET XCHECK PASS: 13 control outputs known in every cycle after reset
   whole run srio_trunk_eco1: PASS

The record check found all 22 figures within 2% of ``runs/signoff.csv``. The two
survivors are those of whole run 10 (16, proved equivalent, and 104, mutant 103's line in the
patched copy). Release 1.2 is released on this run.

To show that the target fails on a broken own-check input, ``make eco1-signoff
CHECK_SPEF=...`` ran once more in that clone with the slow SPEF cut to its first 2 MB (a copy
outside the build folder). The sign-off command passed as before, and the target exited 2,
naming the failed part:

.. code-block:: text

   SIGNOFF PASS srio_trunk_eco1: 31 passed; not applicable: rebuilt, levels, faults
   clock_tree: FAIL (no verdict)
   macro_skew: FAIL (no verdict)
   scan_shift: PASS
   RESET XCHECK PASS: 13 control outputs known in every cycle after reset
   whole run srio_trunk_eco1: FAIL: own-checks
   make: *** [eco/eco1.mk:145: eco1-signoff] Error 2

Whole run 12: all three releases
--------------------------------

Whole run 12 is the first ``make signoff SIGNOFF_FLAGS=--record`` with release 1.3 in it. It ran
in a clean clone of commit a029559 with an empty ``build/`` link and an empty home folder, and
rebuilt layout run 37, ECO run 8 and release 1.3's layout from the checkout. Release 1.3's final
DEF is byte for byte that of layout runs LP 9 and LP 10. The target exited 0 after 91 minutes:

.. code-block:: text

   SIGNOFF PASS srio_trunk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   whole run srio_trunk: PASS
   SIGNOFF PASS srio_trunk_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   whole run srio_trunk_eco1: PASS
   PASS  frozen       6 of 6 items passed, 359 s
   PASS  power        4 of 4 items passed, 1121 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... power_mw=46.596 period_ns=8.474 setup_slack_ns=0.099387 hold_slack_ns=0.095975 ...
   SIGNOFF PASS srio_trunk_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   check_clock_tree: PASS core_clk skew 0.494 ns insertion 2.317 ns, axi_clk skew 0.041 ns insertion 1.995 ns (limits 0.6 and 3.0 ns)
   check_macro_skew: PASS 8 macros, worst skew to a capture flop 0.087 ns (limit 0.15 ns)
   check_trunk_layers: PASS 1141 trunk nets, 7890 segments (Metal4 83375 um, Metal5 119055 um), 0 off Metal4/Metal5, ...
   check_utilization: PASS start 53.76 % (target 53.0 +- 1.0), final 59.00 %, ...
   scan_shift: PASS
   RESET XCHECK PASS: 13 control outputs known in every cycle after reset
   whole run srio_trunk_lp: PASS
   signoff: PASS, all three releases

Releases 1.1 and 1.2 gave the figures of whole run 11 again. The record wrote release 1.3's 20
figures to ``runs/signoff.csv`` and left the other two releases' rows unchanged. The clone lay
outside the project's parent folder, where the command finds no locked limits, so ``lock`` was
not applicable in this run; ``signoff lock`` and ``signoff run ... --only lock`` of all three
configurations in a checkout of the same commit passed (``LOCK PASS``, 8 locked files equal).

Release 1.3's mutant check caught mutant 2 with the new extra bench (``runs/mutants.rst``) and
left 16, 23, 103 and 106 as survivors. Its goal of at most 54.0 mW holds with 7.4 mW to spare.

In the same clone and on that layout, ``make lp-signoff SIGNOFF_FLAGS=--release`` ran the release
bars once as a rehearsal and exited 0 after 33 minutes: ``SIGNOFF PASS srio_trunk_lp: 30 passed;
not applicable: lock, rebuilt, levels, faults``, with the record check matching all 22 figures
and every own check, the scan shift and the reset check passing. Release 1.3 is not released on
this run, because the kit's extra DRC rules, which take about 4.7 hours on one core, could not
finish on its GDS within the session; the release is to be made from a clean checkout in one
session, with those rules started on the layout as soon as it exists.


Whole run 13: release 1.3
-------------------------

Whole run 13 is the release run of 1.3. It ran in a clean clone of commit e3a751c under the
project's parent folder, with an empty ``build/`` link and an empty home folder. ``make lp-final``
ran first and built release 1.3's layout in four minutes, and the kit's extra DRC rules were
started on its GDS at once (release 1.3 section of the README). Then ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt layout run 37 and ECO run 8 and signed off all three
configurations.

The first try did not finish. With the sign-off run of release 1.2 at eight jobs and two runs of
the extra DRC rules beside it (one on release 1.3's GDS and one on release 1.1's), the machine ran
out of its 47 GB, and the kernel killed the sign-off command's process 588 s into its run::

   PASS  corners      12 of 12 items passed, 588 s
   /bin/bash: line 12: 26587 Killed                  signoff run signoff/srio_trunk_eco1.toml -j 8 --record ...
   whole run srio_trunk_eco1: FAIL: sign-off(exit) sign-off

Release 1.1's sign-off had passed by then. We stopped the target and the extra rules on release
1.1's GDS, and ran ``make signoff SIGNOFF_FLAGS=--record`` again in the same clone. The layouts
were up to date and were not rebuilt, so release 1.3's GDS stayed the file that the extra rules
read. With one run of the extra rules beside it, the machine used at most 34.6 GB (sampled every
30 s). The target exited 0 after 68 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS srio_trunk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   whole run srio_trunk: PASS
   SIGNOFF PASS srio_trunk_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   whole run srio_trunk_eco1: PASS
   PASS  frozen       6 of 6 items passed, 318 s
   PASS  power        4 of 4 items passed, 1030 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... power_mw=46.596 period_ns=8.474 setup_slack_ns=0.099387 hold_slack_ns=0.095975 ...
   SIGNOFF PASS srio_trunk_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   check_clock_tree: PASS core_clk skew 0.494 ns insertion 2.317 ns, axi_clk skew 0.041 ns insertion 1.995 ns (limits 0.6 and 3.0 ns)
   check_macro_skew: PASS 8 macros, worst skew to a capture flop 0.087 ns (limit 0.15 ns)
   check_trunk_layers: PASS 1141 trunk nets, 7890 segments (Metal4 83375 um, Metal5 119055 um), 0 off Metal4/Metal5, ...
   check_utilization: PASS start 53.76 % (target 53.0 +- 1.0), final 59.00 %, ...
   scan_shift: PASS
   RESET XCHECK PASS: 13 control outputs known in every cycle after reset
   whole run srio_trunk_lp: PASS
   signoff: PASS, all three releases

This time ``lock`` ran in every configuration and passed, so the locked limits, testbench, ECO
patch and run list are unchanged. Every figure of the three releases equals whole run 12's, and
the record left ``runs/signoff.csv`` unchanged. The three final DEFs are byte for byte those of
whole run 12. The GDS files differ from whole run 12's only in their time stamps, so each
checksum below belongs to this run's files.

Release 1.3's mutant check left 16, 23, 103 and 106 as survivors, as in whole run 12, with
mutant 2 caught by the extra bench.

Whole run 14: release 1.4 alone
-------------------------------

``make eco2-signoff`` ran on ECO run 6 in the project's build folder, with layout run LP 10 as
whole run 13 built it and without ``--record``. It took 30 minutes and ended in SIGNOFF FAIL on
``srio_trunk_eco2`` with 29 items passed. The goals check failed on the ECO size (cells added
8,456, removed 4,472, moved 192, nets routed again 21,561, against 2,500, 1,000, 100 and 6,000)
and the record check on the missing row. Power was 47.336 mW against the goal of 47.5 mW, and
every own check, the scan shift and the reset check passed. The cause of the size and the three
methods tried are in ``runs/eco2.rst``. Releases 1.1 to 1.3 were not signed off again in this
run, and ``make signoff`` from a clean checkout with all four releases has not been run yet.
