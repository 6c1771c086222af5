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
