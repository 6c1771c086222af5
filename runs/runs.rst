Runs
====

Each row is one run of the flow or of sign-off. Layout runs are numbered in the order they were
made. Slack is the flow's own final report at the slow corner (setup) and the fast corner (hold),
with extracted parasitics, OCV and the aging derates, unless the row names the sign-off run.
Overflow is global routing's count against the real track capacity. DRC is the router's marker
count after detailed routing; the kit's deck runs only in the whole sign-off runs. Area is the
standard-cell area after routing, without fill and macros, and the core utilization it gives.

.. list-table::
   :header-rows: 1
   :widths: 10 24 12 9 8 9 9 9 14

   * - Run
     - What changed
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - trial 64
     - first synthesis, FLOWS = 64
     - synthesis
     - -0.77 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.982 mm2
   * - trial 32
     - FLOWS = 32
     - synthesis
     - -0.58 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.936 mm2
   * - 5
     - first flow to GDS (commit 1063696)
     - GDS
     - -0.11
     - not kept
     - -0.012
     - 0
     - 0
     - not kept, 56.9%
   * - whole 1
     - sign-off of run 5
     - sign-off
     - met
     - 0
     - -0.0127
     - 0
     - unfinished
     - as run 5
   * - 6
     - own port and scan-out buffers, tie cells per constant output, capture flops at the SRAM pins, SRAM sub-trees, SRAM input diodes
     - GDS
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - 1.482 mm2, 58.1%
   * - 7
     - a buffer behind each gate copy, sub-tree roots kept to fanout 8
     - GDS
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - 1.477 mm2, 58.0%
   * - 8
     - tree skew bound 0.15 ns, roots move up while that helps
     - global route
     - not kept
     - not kept
     - n/a
     - n/a
     - n/a
     - n/a
   * - 9
     - sub-tree feed chosen by arrival within 250 um
     - clock tree
     - -0.05 after the tree
     - -0.33
     - n/a
     - n/a
     - n/a
     - n/a
   * - 10
     - feed candidates of the same clock source, timed
     - GDS
     - +0.196
     - 0
     - +0.041
     - 0
     - 0
     - 1.469 mm2, 57.8%
   * - 11 to 13
     - feed aimed at the tree's mean latency, by timing, by prediction, and without a root buffer
     - clock tree
     - -0.21 to -0.76 after the tree
     - -2.3 to -12.7
     - n/a
     - n/a
     - n/a
     - n/a
   * - 14
     - feed starts at the capture gate's own net and moves up
     - GDS
     - +0.153
     - 0
     - +0.058
     - 0
     - 0
     - 1.474 mm2, 57.9%
   * - 15
     - outline fixed at freeze (run 14 repeated)
     - GDS
     - +0.153
     - 0
     - +0.058
     - 0
     - 0
     - same as run 14
   * - 16
     - receiver fix (RTL of f095519) with run 14's flow
     - GDS
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - 1.489 mm2, 58.2%
   * - 17
     - sub-tree roots never displace a branch of the tree
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 18
     - gate copies for the banks before the tree, no sub-trees
     - GDS
     - -0.039
     - -0.05
     - +0.041
     - 0
     - 0
     - 1.477 mm2, 58.0%
   * - 19, 20
     - own leaves for the stores' capture flops, tree slew bound 0.25 ns
     - global route
     - +0.01 at global route
     - 0
     - n/a
     - 0
     - n/a
     - n/a
   * - 21
     - tree slew bound 0.27 ns
     - GDS
     - -0.039
     - -0.05
     - not kept
     - 0
     - 0
     - not kept
   * - 22
     - routing repair margin 0.1 ns, trunks routed first
     - GDS
     - +0.097
     - 0
     - +0.045
     - 0
     - 0
     - not kept
   * - 23
     - axi_clk port buffer fixed above its pin
     - GDS
     - +0.080
     - 0
     - +0.017
     - 0
     - 0
     - 1.482 mm2, 58.1%
   * - 24
     - clock pins 40 um apart
     - GDS
     - -0.013
     - -0.04
     - +0.044
     - 0
     - 0
     - 1.481 mm2, 58.1%
   * - 25
     - ECO stage on extracted wires
     - GDS
     - +0.089
     - 0
     - +0.060
     - 0
     - 0
     - 1.481 mm2, 58.1%
   * - whole 2
     - sign-off of run 15, stopped in DRC after 60 minutes of the extra rules
     - sign-off
     - met
     - 0
     - met
     - 0
     - main deck clean so far
     - as run 15
   * - whole 3
     - sign-off of run 25, stopped in DRC after 155 minutes of extra rule groups 0 and 4
     - sign-off
     - +0.127
     - 0
     - -0.026 at fast (5 endpoints behind link0 inputs)
     - 0
     - groups 0 and 4 unfinished after 155 min, the rest clean
     - as run 25
   * - 26
     - ECO split in a setup stage at slow and a hold stage at fast, each with one corner and its parasitics read back
     - GDS
     - +0.137
     - 0
     - +0.012
     - 0
     - 0
     - not kept
   * - 27
     - run 26 with 0.1 ns more hold margin behind the data inputs
     - GDS, and sign-off's slack and electrical checks
     - -0.071 at sign-off (+0.034 in the flow)
     - -0.74 at sign-off
     - -0.002 at sign-off
     - 0
     - 0
     - not kept
   * - 28
     - OpenROAD extraction of the routed DEF with per-corner capacitance, ECO and final report in
       one scene per mode and corner (``runs/correlation.rst``)
     - GDS, and sign-off's slack and electrical checks
     - +0.084 (+0.085 at sign-off)
     - 0
     - +0.092 (+0.092 at sign-off)
     - 0
     - 0
     - 1.483 mm2, 58.11%
   * - 29
     - SRAM clock leaves balanced again in the ECO on the extracted wires; own clock checks on the
       slow-corner SPEF (``runs/sram-leaves.rst``)
     - GDS
     - +0.085
     - 0
     - +0.089
     - 0
     - 0
     - 1.483 mm2, 58.11%
   * - whole 4
     - sign-off of run 28, extra DRC groups left out
     - sign-off, SIGNOFF PASS
     - +0.085
     - 0
     - +0.092
     - 0
     - 0
     - as run 28
   * - 30
     - trunk restart RTL (56,738 logic cells), flow of run 29, scratch build
     - GDS
     - +0.158
     - 0
     - +0.092
     - 0
     - 0
     - 1.501 mm2, 58.48%
   * - 31
     - run 30 with a buffer fixed above the clk port (``runs/trunk-restart.rst``)
     - GDS
     - +0.068
     - 0
     - +0.095
     - 0
     - 0
     - 1.513 mm2, 58.71%
   * - 32
     - trunk restart RTL of commit 8de3828 (request before acknowledge), flow of run 31, from a
       clean checkout by ``make signoff``
     - GDS
     - +0.050 (+0.051 at sign-off)
     - 0
     - +0.090 (+0.090 at sign-off)
     - 0
     - 0
     - 1.502 mm2, 58.49%
   * - whole 5
     - sign-off of run 32 by ``make signoff`` from a clean checkout, extra DRC groups left out
     - sign-off, SIGNOFF PASS; own trunk check FAIL
     - +0.051
     - 0
     - +0.090
     - 0
     - 0
     - as run 32
   * - release 1.0
     - ``signoff run --release`` on run 32 in the clean clone of commit 0c81fbb
     - sign-off, SIGNOFF PASS
     - +0.051
     - 0
     - +0.090
     - 0
     - 0
     - as run 32
   * - 33
     - axi_clk delay chain stacked above its port buffer, trunk pin access repair in the ECO stage
       (``runs/trunk-access.rst``), scratch build of commit d5b5715
     - GDS
     - +0.061
     - 0
     - +0.050
     - 0
     - 0
     - 1.504 mm2, 58.53%
   * - 34
     - run 33 from a clean checkout by ``make signoff``
     - GDS
     - +0.061 (+0.063 at sign-off)
     - 0
     - +0.050 (+0.050 at sign-off)
     - 0
     - 0
     - 1.504 mm2, 58.53%
   * - whole 6
     - sign-off of run 34 by ``make signoff`` from a clean checkout, extra DRC groups left out
     - sign-off, SIGNOFF FAIL (clock slew at typical 151.8 ps, data slew 1.005 ns); own checks PASS
     - +0.063
     - 0
     - +0.050
     - 0
     - 0
     - as run 34
   * - 35
     - run 33 with a leaf buffer behind the one unbuffered clock gate, added in the tree step;
       scratch builds at 4 and 8 threads, with equal results
     - GDS
     - -0.118 (bank 3 write port)
     - not read
     - +0.094
     - 0
     - 0
     - not read
   * - 36
     - run 33 with the ECO stage's leaf buffer behind the unbuffered clock gate and slew repair on
       extracted wires (5% margin), scratch build of commit c38532e at 8 threads
     - GDS
     - +0.061
     - 0
     - +0.050
     - 0
     - 0
     - 1.504 mm2, 58.53%
   * - 37
     - run 36 from a clean checkout by ``make signoff``
     - GDS
     - +0.061 (+0.063 at sign-off)
     - 0
     - +0.050 (+0.050 at sign-off)
     - 0
     - 0
     - 1.504 mm2, 58.53%
   * - whole 7
     - sign-off of run 37 by ``make signoff`` from a clean checkout, extra DRC groups left out
     - sign-off, SIGNOFF PASS; own checks PASS
     - +0.063
     - 0
     - +0.050
     - 0
     - 0
     - as run 37
   * - release 1.1
     - ``signoff run --release`` on run 37 in the clean clone of commit c38532e
     - sign-off, SIGNOFF PASS
     - +0.063
     - 0
     - +0.050
     - 0
     - 0
     - as run 37
   * - whole 8
     - release 1.1 again by ``make signoff-release SIGNOFF_FLAGS=--record`` from a clean checkout of commit fc7affe (``THREADS`` now 8 by default); layout run 37 rebuilt
     - sign-off, SIGNOFF PASS; own checks PASS
     - +0.063
     - 0
     - +0.050
     - 0
     - 0
     - as run 37

   * - ECO 1
     - release 1.2 on the routed database of run 37: cone difference (6,964 cells in, 4,824 out), new cells at the middle of their neighbours, scratch build
     - detailed route of the ECO stage, stopped at 13,307 markers
     - -23.4 before repair
     - n/a
     - n/a
     - 9,642 (incremental)
     - 13,307
     - n/a

   * - ECO 2
     - incremental global placement of the new cells among the locked cells of run 37
     - GDS
     - -1.128
     - n/a
     - +0.054
     - 0
     - 0
     - not read

   * - ECO 3
     - repair of the new cones on their global routes before detailed routing
     - GDS
     - +0.150
     - 0
     - +0.097
     - 0
     - 0
     - 1.539 mm2, 59.25%

   * - ECO 5
     - leaves below the fanout limit for new flops, port buffers kept, released cells untouched by the stage's repair
     - GDS
     - +0.059
     - 0
     - +0.096
     - 0
     - 0
     - not read
   * - ECO 6
     - ECO run 5 from the clean checkout of whole run 9 (commit a33257a), 8 threads; same figures as ECO 5
     - GDS
     - +0.059 (+0.061 at sign-off)
     - 0
     - +0.096 (+0.096 at sign-off)
     - 0
     - 0
     - 1.539 mm2, 59.25%

   * - whole 9
     - sign-off of ECO run 6, ``make eco1-signoff SIGNOFF_FLAGS=--record``, configuration srio_trunk_eco1
     - sign-off, SIGNOFF PASS (30 passed); own checks PASS but the clock-tree log, overwritten by a second run (PASS there)
     - +0.061
     - 0
     - +0.096
     - 0
     - 0
     - as ECO 6


   * - ECO 7
     - patch with the E10 and E11 fix and the release 1.2 ID, scratch build of commit e16f8b2 at 8 threads on run 37 as make rebuilt it (same final database); cone difference proved in 2 rounds (7,064 cells in, 4,873 out)
     - GDS
     - +0.061
     - 0
     - +0.096
     - 0
     - 0
     - not read
   * - ECO 8
     - ECO run 7 in the clean checkout of whole run 10 (commit 532590a), 8 threads; DEF and netlist equal to ECO run 7's
     - GDS
     - +0.061 (+0.063 at sign-off)
     - 0
     - +0.096 (+0.096 at sign-off)
     - 0
     - 0
     - 1.539 mm2, 59.25%

   * - whole 10
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 532590a: layout run 37 rebuilt, ECO run 8, both configurations
     - sign-off, SIGNOFF PASS on srio_trunk (29 passed) and srio_trunk_eco1 (30 passed); own checks, scan shift and reset check PASS on both; exit 0
     - +0.063 and +0.063
     - 0
     - +0.050 and +0.096
     - 0
     - 0
     - as run 37 and ECO 8

   * - whole 11
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 871dfea on a new machine: layout run 37 and ECO run 8 rebuilt, both configurations, 3,817 s
     - sign-off, SIGNOFF PASS on srio_trunk (29 passed) and srio_trunk_eco1 (30 passed); own checks, scan shift and reset check PASS on both; exit 0; runs/signoff.csv unchanged
     - +0.063 and +0.063
     - 0
     - +0.050 and +0.096
     - 0
     - 0
     - as run 37 and ECO 8
   * - release 1.2
     - ``make eco1-signoff SIGNOFF_FLAGS=--release`` on ECO run 8 of whole run 11, same clone, 1,211 s
     - sign-off, SIGNOFF PASS (31 passed, record 22 of 22); own checks, scan shift and reset check PASS; exit 0
     - +0.063
     - 0
     - +0.096
     - 0
     - 0
     - as ECO 8
   * - broken input
     - ``make eco1-signoff CHECK_SPEF=...`` on ECO run 8 of whole run 11 with the slow SPEF cut to 2 MB for the own checks, 1,140 s
     - sign-off, SIGNOFF PASS (31 passed); clock_tree and macro_skew FAIL (no verdict); "whole run srio_trunk_eco1: FAIL: own-checks", exit 2
     - +0.063
     - 0
     - +0.096
     - 0
     - 0
     - as ECO 8
   * - whole 12
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit a029559: layout run 37, ECO run 8 and release 1.3's layout (LP 10) rebuilt, all three configurations, 91 minutes
     - sign-off, SIGNOFF PASS on srio_trunk (28 passed), srio_trunk_eco1 (29) and srio_trunk_lp (29); own checks, scan shift and reset check PASS on all three; exit 0; 1.3's figures recorded
     - +0.063, +0.063 and +0.099
     - 0
     - +0.050, +0.096 and +0.096
     - 0
     - 0
     - as run 37, ECO 8 and LP 10
   * - extra DRC 1.2
     - kit's extra DRC rules on ECO run 8 of whole run 11 (same GDS file as the release check), ``signoff run ... --only drc`` with ``[decks] extra_rules = true`` in a copy of the configuration, 17,012 s
     - DRC, PASS (862 rules, 272 of them extra; 0 markers)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as ECO 8
   * - whole 13, first try
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit e3a751c under the project's parent folder, beside two runs of the kit's extra DRC rules
     - sign-off of srio_trunk, SIGNOFF PASS (29 passed); srio_trunk_eco1's sign-off process killed by the kernel for want of memory after 588 s; stopped
     - +0.063
     - 0
     - +0.050
     - 0
     - 0
     - as run 37 and ECO 8
   * - whole 13
     - the same target again in the same clone, layouts up to date and not rebuilt, one run of the extra DRC rules beside it, 68 minutes
     - sign-off, SIGNOFF PASS on srio_trunk (29 passed), srio_trunk_eco1 (30) and srio_trunk_lp (30), lock included; own checks, scan shift and reset check PASS on all three; exit 0; record unchanged
     - +0.063, +0.063 and +0.099
     - 0
     - +0.050, +0.096 and +0.096
     - 0
     - 0
     - as run 37, ECO 8 and LP 10
   * - views 13
     - ``make lp-views`` and ``make eco1-views`` in the clone of whole run 13
     - 15 items each for releases 1.3 and 1.2, trunk-layer check PASS; exit 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as LP 10 and ECO 8
   * - release 1.3
     - ``make lp-signoff SIGNOFF_FLAGS=--release`` on LP 10 as whole run 13 built it, same clone, GDS sha256 9b9c41e2...ea2d, 24 minutes
     - sign-off, SIGNOFF PASS (31 passed, record 22 of 22); own checks, scan shift and reset check PASS; exit 0
     - +0.099
     - 0
     - +0.096
     - 0
     - 0
     - as LP 10
   * - extra DRC 1.1, fourth try
     - kit's extra DRC rules on layout run 37 of whole run 13, started beside the extra rules of release 1.3
     - stopped after 38 minutes without a result, to give whole run 13 the memory that it needed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as run 37
   * - extra DRC 1.3
     - kit's extra DRC rules on LP 10 of whole run 13 (same GDS file as the release check, sha256 9b9c41e2...ea2d), ``signoff run ... --only drc -j 2`` with ``[decks] extra_rules = true`` in a copy of the configuration, 17,257 s
     - DRC, PASS (862 rules, 272 of them extra; 0 markers)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as LP 10
   * - extra DRC 1.1
     - fifth try: kit's extra DRC rules on layout run 37 as whole run 13 built it (GDS sha256 626fe135...4944), ``signoff run ... --only drc -j 2`` with ``[decks] extra_rules = true`` in a copy of the configuration, started first in its session, 16,486 s
     - DRC, PASS (862 rules, 0 markers)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as run 37
   * - whole 14
     - ``make eco2-signoff`` (release 1.4 alone) on ECO run 6 in the project's build folder, without ``--record``, 30 minutes
     - sign-off, SIGNOFF FAIL on srio_trunk_eco2 (29 passed; failed: goals, record); own checks, scan shift and reset check PASS; power 47.336 mW
     - +0.056
     - 0
     - +0.097
     - 0
     - 0
     - 1.575 mm2, 59.98%
   * - whole 15
     - ``make release14-signoff`` on release 1.4 layout run 2 in the project's build folder, without ``--record``
     - sign-off, SIGNOFF FAIL: parasitics and every timing check in errors (the extraction's SPEF refused a leaf net name with escaped brackets), bench 14 of 16 (latency 10 cycles, register sweep)
     - +0.052 (flow)
     - n/a
     - +0.073 (flow)
     - 0
     - 0
     - n/a
   * - whole 16
     - ``make release14-signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit db69d68 (release 1.4 layout run 4)
     - sign-off, SIGNOFF FAIL (28 passed; failed: mutants, the bench did not build there); own SRAM capture skew FAIL (0.181 ns); scan shift and reset check PASS; power 47.484 mW; row not kept
     - +0.045
     - 0
     - +0.098
     - 0
     - 0
     - 1.627 mm2, 61.05%
   * - whole 17
     - the same from a clean clone of commit f3b1dc3
     - stopped during layout after CI's mutant result
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - whole 18
     - ``make release14-signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 9016a15 (release 1.4 layout run 5), beside a CI run, 45 minutes
     - sign-off, SIGNOFF PASS on srio_trunk_release14 (29 passed); own checks PASS; power 47.493 mW
     - +0.045
     - 0
     - +0.098
     - 0
     - 0
     - 1.627 mm2, 61.05%
   * - whole 19
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit a0c2dd8 (layout run 37, ECO run 8, LP 10, release 1.4 layout run 14), beside a CI run, 141 minutes
     - sign-off, SIGNOFF PASS on srio_trunk, srio_trunk_eco1 and srio_trunk_lp; SIGNOFF FAIL on srio_trunk_release14 (routing, drc, goals: power 47.610 mW); own checks PASS on all four
     - +0.053
     - 0
     - +0.083
     - 0
     - 1
     - 1.629 mm2, 61.09%
   * - whole 20
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 80fd353 (layout run 37, ECO run 8, LP 10, release 1.4 layout run 21); stopped as 1.4's sign-off began
     - sign-off, SIGNOFF PASS on srio_trunk, srio_trunk_eco1 and srio_trunk_lp, own checks PASS on all three; 1.4 not signed off in this run
     - +0.063 (1.1)
     - 0
     - +0.057 (1.1)
     - 0
     - 0
     - as the three layouts
   * - whole 21
     - ``make release14-signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit d9030e3 (release 1.4 layout run 21)
     - sign-off, SIGNOFF FAIL on srio_trunk_release14 (goals: a pending row with nothing to cover); own checks PASS; power 43.839 mW
     - +0.048
     - 0
     - +0.083
     - 0
     - 0
     - 1.631 mm2, 61.13%
   * - whole 22
     - the same clone and build at commit 8a6d94d (the pending row removed)
     - sign-off, SIGNOFF PASS on srio_trunk_release14 (29 passed); own checks PASS; power 43.839 mW
     - +0.048
     - 0
     - +0.083
     - 0
     - 0
     - 1.631 mm2, 61.13%
   * - whole 23
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit cc2adc6 (layout run 37, ECO run 8, LP 10, release 1.4 layout run 27)
     - sign-off, SIGNOFF PASS on srio_trunk, srio_trunk_eco1 and srio_trunk_lp; srio_trunk_release14 28 passed, electrical FAIL on one net's slew; own checks PASS on all four; power 45.124 mW (1.4)
     - +0.015 (1.4)
     - 0
     - +0.074 (1.4)
     - 0
     - 0
     - 1.641 mm2, 61.33% (1.4)
   * - whole 24
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 9732fa7 (layout run 37, ECO run 8, LP 10, release 1.4 layout run 34), 190 minutes
     - sign-off, SIGNOFF PASS on srio_trunk, srio_trunk_eco1, srio_trunk_lp and srio_trunk_release14 (29 passed); own checks PASS on all four; power 45.635 mW (1.4)
     - +0.054 (1.4)
     - 0
     - +0.073 (1.4)
     - 0
     - 0
     - 1.687 mm2, 62.28% (1.4)
   * - whole 25
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 729af26 (layout run 37, ECO run 8, LP 10, release 1.4 layout run 35), 213 minutes; a first start at be2fa86 was stopped after 32 minutes
     - sign-off, SIGNOFF PASS on srio_trunk, srio_trunk_eco1, srio_trunk_lp and srio_trunk_release14 (29 passed); own checks PASS on all four; power 46.039 mW (1.4)
     - +0.020 (1.4)
     - 0
     - +0.079 (1.4)
     - 0
     - 0
     - 1.686 mm2, 62.25% (1.4)

Release 1.3 layout runs
-----------------------

Each row is one build of the release 1.3 copy with the release flow (``lp/lp.mk``), named LP and
numbered in order. Power is the sign-off command's figure on the bench's workload at the typical
corner (``signoff run ... --only power``); slack is the flow's final report as above; skew and the
SRAM capture skew are the own checks on the final layout. Runs 1 and 2 used 4 threads, the rest 8.

.. list-table::
   :header-rows: 1
   :widths: 8 30 9 9 9 14 21

   * - Run
     - What changed
     - Power (mW)
     - WNS (ns)
     - Hold (ns)
     - Skew, SRAM skew (ns)
     - Decided
   * - LP 1
     - release 1.2's RTL (empty 1.3 patch) rebuilt from synthesis, 6.5 minutes to GDS
     - 61.59
     - +0.063
     - +0.089
     - not run
     - a new build of 1.2 draws what ECO run 8 draws (61.87): the layout alone saves nothing
   * - LP 2
     - gates of the link units only
     - 53.63
     - +0.056
     - +0.092
     - not run
     - the links alone meet 54.0 mW; the other units' gates give the margin
   * - LP 3
     - the whole first patch (link, resequencer, store, distributor, CSR, AXI slave, restart, top)
     - 46.23
     - +0.053
     - +0.087
     - 0.663, 0.072
     - skew over 0.6 ns: free leaves near the root 0.66 ns ahead of the deepest gated flops
   * - LP 4
     - ECO stage: buffers in front of leaves over 0.45 ns early, up to three each
     - not run
     - n/a
     - n/a
     - n/a
     - 640 buffers; the ECO stage stopped on 4 overlapping cells and 28 router markers
   * - LP 5
     - window 0.5 ns, at most two buffers, placed amid the leaf's flops
     - not run
     - +0.062
     - +0.086
     - 0.523, 0.221
     - skew met, but buffers on SRAM clock leaves broke the capture skew, and two trunk jogs stayed
   * - LP 6
     - SRAM clock leaves left out, six rounds of trunk pin access
     - not run
     - +0.054
     - +0.086
     - 0.604, 0.072
     - the earliest sinks are now SRAM write clocks left out with the read clocks
   * - LP 9
     - only the 512-deep read clocks, their capture flops and the leaves above them left out;
       other early SRAM clock pins buffered alone (LP 7 and 8 on the way: a leaf above a read
       clock's delay chain was delayed and broke capture skew by 0.024 ns)
     - not run
     - +0.098
     - +0.096
     - 0.494, 0.087
     - every own check passes; the flow of the release
   * - LP 10
     - the committed sources and flow of commit 576035c, in a build folder of its own; the DEF is
       byte for byte LP 9's, and whole run 12 built the same DEF again
     - 46.60 (LP 9's run)
     - +0.098 (+0.099 at sign-off)
     - +0.096 (+0.096 at sign-off)
     - 0.494, 0.087
     - the layout of release 1.3; idle power 13.9 mW (``make idle-power``)


Release 1.4 ECO runs
--------------------

Each row is one run of the release 1.4 ECO on LP 10 (``eco/eco2.mk``, ``runs/eco2.rst``), at six
threads. Slack is the flow's final report as above. Runs 1 to 3 took an earlier state of the 1.4
RTL, and run 4 the committed patch.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 10 10 20

   * - Run
     - What changed
     - WNS (ns)
     - Hold (ns)
     - DRC
     - Decided
   * - 1.4 ECO 1
     - cut difference proved in round 3 (5,842 cells added, 4,377 removed); new clock gates on the
       leaf of the nearest gate
     - n/a
     - n/a
     - n/a
     - ECO stage failed: 2,998 early-leaf buffers, 26 overlaps after fill
   * - 1.4 ECO 2
     - new clock gates one level above the nearest gate
     - +0.039
     - +0.068
     - 0
     - superseded by run 3, whose figures are the same
   * - 1.4 ECO 3
     - leaf buffers of the new gates named without backslashes, which OpenROAD's parasitics reader
       refused
     - +0.039
     - +0.068
     - 0
     - superseded by run 4
   * - 1.4 ECO 4
     - the committed patch: cut difference proved in round 3 (6,187 cells added, 4,445 removed)
     - +0.038
     - +0.097
     - 0
     - routed netlist proved equal to the 1.4 build; scan shift, reset check and own checks
       PASS but utilization (wrong start); sign-off not run
   * - 1.4 ECO 5
     - substitutions at the changed nets from refuted cuts, proved in round 7 (740 points, 5,093
       cells added, 3,398 removed)
     - n/a
     - n/a
     - n/a
     - netlist only: misses the ECO goals, layout not run
   * - 1.4 ECO 6
     - the committed flow at eight threads, as ``make signoff`` runs it, on the final 1.4 patch
       (one more flop a link for review V10): cut difference proved in round 3 (1,080 points,
       6,144 cells added, 4,472 removed)
     - +0.055
     - +0.097
     - 0
     - routed netlist proved equal to the 1.4 build; the layout of the first whole run of 1.4

Release 1.4 layout runs
-----------------------

Each row is one build of the release 1.4 copy with the release flow and release 1.3's settings
(``release14/release14.mk``) at eight threads, with the flow's final report as above
(``runs/release14.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 10 10 20

   * - Run
     - What changed
     - WNS (ns)
     - Hold (ns)
     - DRC
     - Decided
   * - 1.4 run 1
     - the 1.4 sources before the mends (58,950 logic cells)
     - +0.045
     - +0.043
     - 0
     - a full layout of 1.4 closes; the mends go into a new layout
   * - 1.4 run 2
     - first merged mends
     - +0.052
     - +0.073
     - 0
     - whole run 15
   * - 1.4 run 3
     - write-port and admission mends
     - +0.079
     - +0.088
     - 0
     - superseded by run 4
   * - 1.4 run 4
     - acknowledge timer after review M2 (63,160 logic cells)
     - +0.044
     - +0.098
     - 0
     - whole run 16; SRAM capture skew 0.181 ns
   * - 1.4 run 5
     - ECO stage delays a late bank's gated capture flops leaf by leaf
     - +0.044
     - +0.098
     - 0
     - SRAM capture skew 0.121 ns; the layout of whole run 18
   * - 1.4 run 6
     - first form of review M1's rule; the tree stage first stopped on a destroyed parent net
     - +0.048
     - +0.090
     - 0
     - trunk check FAIL on a 0.25 um landing; power 47.883 mW
   * - 1.4 run 7
     - ECO stage: power recovery, long landings drawn at trunk width
     - +0.075
     - +0.089
     - 0
     - own checks PASS; power 47.647 mW
   * - 1.4 run 8
     - no setup repair behind the tree
     - +0.031
     - +0.060
     - 0
     - power 48.181 mW; dropped
   * - 1.4 run 9
     - hold margin 0.03 ns in every stage
     - +0.003
     - +0.054
     - 0
     - power 47.952 mW; dropped
   * - 1.4 run 10
     - whole M1 rule; recovery after the routing stage's repair too
     - +0.013
     - +0.097
     - 0
     - power 47.342 mW; the tag was still taken from the second word
   * - 1.4 run 11
     - refused tag from the first word
     - +0.022
     - +0.072
     - 0
     - power 48.142 mW
   * - 1.4 run 12
     - release 1.3's settings alone
     - +0.038
     - +0.064
     - 0
     - power 48.292 mW, the figure without recovery
   * - 1.4 run 13
     - recovery after the setup repair of every stage
     - +0.071
     - +0.082
     - 0
     - power 47.627 mW; own checks PASS
   * - 1.4 run 14
     - and the hold margin 0.03 ns
     - +0.051
     - +0.083
     - 0
     - power 47.610 mW; own checks PASS; the layout of whole run 19
   * - 1.4 run 15
     - write-port order and refusal, old heads, power cuts with the receiver's word gated
     - +0.031
     - +0.058
     - 0
     - power run stopped on escaped leaf-buffer names
   * - 1.4 run 16
     - ECO buffer names without escapes
     - +0.031
     - +0.058
     - 0
     - power 42.315 mW; SRAM capture skew 0.164 ns FAIL
   * - 1.4 run 17
     - a store's capture buffer only beyond 0.1 ns
     - n/a
     - n/a
     - n/a
     - stopped: the receiver's gate changed the function
   * - 1.4 run 18
     - receiver's gate taken out (64,499 logic cells)
     - n/a
     - n/a
     - 1,340 (ECO)
     - ECO stage failed after 1,051 early-leaf buffers
   * - 1.4 run 19
     - tree buffers every 200 um
     - n/a
     - n/a
     - n/a
     - stopped: 5.7 ns of insertion
   * - 1.4 run 20
     - tree buffers every 1,000 um
     - +0.047
     - +0.083
     - 0
     - power 43.839 mW; trunk check FAIL on one landing
   * - 1.4 run 21
     - refused trunk landings kept clear 10 um to either side
     - +0.047
     - +0.083
     - 0
     - own checks PASS; the layout of whole run 20
   * - 1.4 run 22
     - two spare blocks a link, refusals above line rate, gap timer not cleared by releases
     - n/a
     - n/a
     - n/a
     - ECO stage stopped: 78 overlaps of upsized locked cells
   * - 1.4 run 23
     - ECO locks only cells that kept their size
     - -0.060
     - -0.024
     - 0
     - store 1's capture buffer only after routing; 1,240 hold buffers in the ECO
   * - 1.4 run 24
     - late store clocks balanced on the capture branch in the tree step
     - -0.0003
     - +0.077
     - 0
     - stopped: the gap timer's first form failed the locked bench
   * - 1.4 run 25
     - gap timer forces only with no eligible head or after a mark
     - +0.047
     - +0.083
     - 0
     - power 47.654 mW FAIL (goal 47.5), every other sign-off item PASS
   * - 1.4 run 26
     - receiver input words and symbol fields gated
     - -0.0014
     - +0.040
     - 0
     - power 46.869 mW; admission cost gate on the worst path
   * - 1.4 run 27
     - admission cost registers without a gate
     - +0.014
     - +0.056
     - 0
     - the layout of whole run 23: electrical FAIL on one net's slew (1.446 ns), all else PASS
   * - 1.4 run 28
     - slew repaired again after the ECO's hold repair (not kept)
     - +0.008
     - +0.058
     - 0
     - the net still at 1.40 ns
   * - 1.4 run 29
     - run 27 again, from commit a137dac
     - +0.014
     - +0.056
     - 0
     - electrical FAIL again (1.446 ns); the slew stage by hand on its ECO database leaves no data net over
   * - 1.4 run 30
     - first form of the forcing mend (an unsafe head behind every link that may hold its predecessor)
     - +0.031
     - +0.075
     - 0
     - 69,637 cells; without the slew stage
   * - 1.4 run 31
     - the same RTL with the flow's slew stage
     - +0.031
     - +0.075
     - 0
     - no data net over the limit; sign-off stopped after the placement item, the form still lost packets in the probe
   * - 1.4 run 32
     - final form: the table read for heads that the bound does not clear
     - n/a
     - n/a
     - n/a
     - stopped in the tree step: 71,405 cells, the per-flow raise built in every flow
   * - 1.4 run 33
     - the raise made once for the releasing flow
     - n/a
     - n/a
     - n/a
     - stopped after the ECO stage: 70,607 cells, review Q1 to Q9 changed the RTL
   * - 1.4 run 34
     - review findings: appends compared while expired, only the forced head read for, late descriptors left out
     - +0.054
     - +0.075
     - 0
     - 71,564 cells; no data net over the limit; make release14-signoff: every check PASS but the stale pending row and the record; power 45.635 mW
   * - 1.4 run 35
     - the table read for unsafe heads from their first waiting cycle, with the review's findings S1 to S5 (commit 729af26), built in whole run 25
     - +0.020
     - +0.079
     - 0
     - 72,347 cells; SIGNOFF PASS in whole run 25; power 46.039 mW
