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
