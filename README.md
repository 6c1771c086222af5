# Lenzspitze-TRK

`srio_trunk` is one trunk port of a space payload switch: four 1x Serial RapidIO links bonded into
one 10 Gb/s trunk toward the sister switch, with a distributor that spreads each flow over the links
and an egress resequencer that puts the packets back into per-flow order. It is built in IHP SG13G2
at 118 MHz as one flat block with ten SRAM macros, for a fifteen-year long-life grade.

| release 1.1 (layout run 37) | release 1.2 (ECO run 8: new cells red, resized or moved orange) | release 1.3 (layout run LP 10) | release 1.4 (release 1.4 layout run 35) |
|---|---|---|---|
| ![release 1.1 layout](runs/layout.png) | ![release 1.2 ECO layout](runs/layout_eco1.png) | ![release 1.3 layout](runs/layout_lp.png) | ![release 1.4 layout](runs/layout_release14.png) |

**Status: releases 1.1, 1.2 and 1.3 are signed off and released. Release 1.3 has exactly
release 1.2's function at 46.6 mW against 61.9 mW.** Whole run 13, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit e3a751c with an empty `build/` link and
an empty home folder, rebuilt layout run 37, ECO run 8 and layout run LP 10 and exited 0 after
68 minutes, with SIGNOFF PASS on `srio_trunk` (29 passed), `srio_trunk_eco1` (30 passed) and
`srio_trunk_lp` (30 passed), the locked files unchanged, and every own check, the scan shift
through all 16 chains and the four-state reset check passing on all three layouts
(`runs/whole-signoff.rst`). Its first try had been killed for want of memory. The release check
of 1.3 on that layout gave SIGNOFF PASS (31 passed), and the kit's extra DRC rules found nothing
on the same GDS. The three releases passed again in whole runs 24 and 25 (below).

**Release 1.4 signs off: SIGNOFF PASS in whole run 25 (29 passed), at 46.039 mW against its goal of 47.5 mW. It is not released.** It changes the function of 1.3 for a partner or a fabric that
misbehaves after an upset (early acceptance, the pick of a link that is down, the lost-finish
window of review E12, the fabric's framing after a core reset), mends nine faults of its first RTL
and review M1, in a second round an accepted packet lost at the reorder write port, a head forced
while its predecessor was still on its way and the receive latency beside three links in step
(review M3), in a third round an accepted packet lost while its line waited for a free block,
the receive latency that this wait cost, packet-retry at line rate from the write port's refusals
(review N2) and a lost packet's successor kept waiting by other flows' releases (review N1), and
in a fourth a head forced past a predecessor queued in the descriptor table, and in a fifth a lost
packet's successor that the per-flow bound does not clear forced later than one and a half
windows, with the four faults that the review of that mend found. It is a new layout in release
1.3's outline, pins and grid. Whole run 25, `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a
clean checkout of commit 729af26 with an empty `build/` link and an empty home folder, rebuilt all
four releases (release 1.4 as layout run 35) in 213 minutes and gave SIGNOFF PASS on `srio_trunk`
(28 passed), `srio_trunk_eco1` (29 passed), `srio_trunk_lp` (29 passed) and
`srio_trunk_release14` (29 passed), with every own check, the scan shift and the reset check
passing on all four (`runs/release14.rst`). Open on 1.4: the case of two refusing links (a listed
miss), reviews P2, P3 and P7, and a successor that moves into place too late for its reading
(Open, below). The release check and idle power of 1.4 have not been run, nor the kit's extra DRC
rules on layout run 35; on layout run 34 they were stopped after 1 h 45 min, unfinished. `make
release14-views` wrote the 15 hand-off items of layout run 35 in the clean clone of whole run 25.

## Releases

A release is named by its commit, and nothing depends on a tag. Each row names the commit whose checkout builds
the release's layout with `make`, the layout run, the whole sign-off run and the release check.

| release | commit | layout | whole sign-off run | release check (`signoff run ... --release`) |
|---|---|---|---|---|
| 1.0 | 0c81fbb | layout run 32 | whole run 5 (SIGNOFF PASS; own trunk-layer check failed) | SIGNOFF PASS, 30 passed, 55 min |
| 1.1 | c38532e | layout run 37 | whole run 7 (SIGNOFF PASS, own checks PASS), again in whole run 8 at commit fc7affe | SIGNOFF PASS, 30 passed, 45 min |
| 1.2 | 532590a | ECO run 8 on layout run 37 | whole run 10 (`make signoff`, SIGNOFF PASS on both configurations, own checks PASS), again in whole run 11 at commit 871dfea | SIGNOFF PASS, 31 passed, 20 min (own checks PASS in the same run) |
| 1.3 | e3a751c | layout run LP 10 | whole run 13 (`make signoff`, SIGNOFF PASS on all three configurations, own checks PASS), first in whole run 12 at commit a029559 | SIGNOFF PASS, 31 passed, 24 min (own checks PASS in the same run) |
| 1.4 | not released | release 1.4 layout run 35 | whole run 25 (`make signoff` at 729af26: SIGNOFF PASS, 29 passed, own checks PASS; releases 1.1 to 1.3 SIGNOFF PASS in the same run) | not run |

## Targets and results

"Whole run 7" is the sign-off command in that `make signoff` run; "layout run 37" is the layout it
built, with the project's own checks on its final database and netlist; "bench" is the bench check
of whole run 7; "synthesis" is its synthesis log. All figures are at commit c38532e.

| target | limit | measured | run |
|---|---|---|---|
| fabric_in throughput | >= 99% | 100% | bench, workload |
| lowest link busy share at line rate | >= 99% | 100% | bench, workload |
| fabric_out drain throughput | >= 99% | 100% | bench, workload |
| transmit latency, idle link | <= 5 cycles | 4 | bench, workload |
| receive latency, next in flow | <= 8 cycles | 7 | bench, workload |
| wait behind other packets on the link | reported | 88 cycles | bench, workload |
| setup, both modes, every corner | >= 0 | +0.063 ns (func, slow) | whole run 7 |
| hold, both modes, every corner | >= 0 | +0.050 ns (func, fast) | whole run 7 |
| flow's final report against sign-off | agree | 2.0 ps (setup) and 0.0 ps (hold) apart (`runs/correlation.rst` for the method) | layout run 37, whole run 7 |
| clock skew | <= 0.6 ns | core_clk 0.408 ns, axi_clk 0.012 ns (slow corner, extracted wires) | layout run 37 |
| insertion delay | <= 3.0 ns | core_clk 2.193 ns, axi_clk 1.821 ns | layout run 37 |
| 512-deep SRAM to its capture flops | <= 0.15 ns | 0.075 ns | layout run 37 |
| clock trunks on Metal4/Metal5 at double width | every segment | 6,610 of 6,610 segments on 740 trunk nets (`runs/trunk-access.rst`) | layout run 37 |
| maximum transition, capacitance, fanout | SDC and kit limits | met, every port buffered | whole run 7 |
| static IR drop | <= 3% per rail | 0.09% on VDD, 0.08% on VSS (fed at the block's TopMetal1 supply pins) | whole run 7 |
| routing, antennas, grid | clean | clean | whole run 7 |
| DRC (kit deck) | clean | main, front-end and well rules clean; extra rule groups in the release section | whole run 7 |
| LVS | clean | clean | whole run 7 |
| equivalence with synthesis and with the RTL | proved | proved (scan held off, scan outputs not compared) | whole run 7 |
| outline | 1.3:1, 53% at RTL freeze | 2545.44 x 1958.04 um (1.300:1), 53.76% at start, 58.53% after routing | layout run 37 |
| cells | 47,780 planned (trial synthesis at FLOWS = 32; first estimate 31,000) | 56,715 logic cells at FLOWS = 32 (see below) | synthesis |
| power, sustained workload at typical | reported | 61.1 mW: clock 12.1, registers 27.5, other logic 9.9, SRAMs 11.6, leakage 0.022 | whole run 7 |
| bench on the final netlist, random start | passes | 24 of 24 items | whole run 7 |
| coverage, lines and branches | >= 90% | 98.3% and 96.8% | whole run 7 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 in control logic; survivors 16 and 103 are proved equivalent, 103 with a model of the memory (`runs/mutants.rst`) | whole run 7 |
| scan shift through all 16 chains | every chain | 16 of 16 on the final netlist (842 or 843 flops on core_clk, 84 on axi_clk) | layout run 37 |
| control outputs known after reset (four-state) | every cycle | 13 of 13 on the final netlist | layout run 37 |
| trunk restart after a core reset (review case C2) | no loss, order kept | each end alone, both ends, C2 step by step, each flow released last before a far end reset: pass | bench, `core_reset` |

The project's own plan of 47,780 cells is what trial synthesis measured at FLOWS = 32, and the
table keeps the count against it. The first estimate of 31,000 left out most of the
register-heavy structures, and `runs/trial-synthesis.rst` gives the cause. The specification's
limits give 62,000 cells as the planned size, and the sign-off size check bars a synthesized
netlist of more than 1.5 times that (93,000 cells), which every release is well inside.

## Closed and open

- The RTL was frozen at commit 5616b02 (`doc/plan.rst`, RTL freeze). Two changes followed: a
  receiver fix from failing bench cases (commit f095519), and the trunk restart after a core reset
  (commit 8de3828), specified first, model-checked and reviewed (R1 to R6 in
  `doc/design_review.rst`). The outline at freeze, 2,545.44 by 1,958.04 um, stays fixed.
- The flow times routed layouts as sign-off does, and its final report agrees with sign-off
  within a few picoseconds; the fast-corner hold miss of whole run 3 is closed at its cause
  (`runs/correlation.rst`). The SRAM clock leaves are balanced again on extracted wires
  (`runs/sram-leaves.rst`).
- The clock trunks are on Metal4 and Metal5 at double width from root to the last buffer level:
  the `axi_clk` delay chain stands one buffer a row above its port, and the ECO stage routes a
  trunk again where another net held the Metal4 column over its pin (`runs/trunk-access.rst`).
  The ECO stage also buffers the one clock gate that the tree builder left without a buffer, and
  repairs slew on extracted wires, which closed the two misses of whole run 6
  (`runs/whole-signoff.rst`).
- Mutant 16 (a flop without reset) is proved equivalent on a unit of the ingress registers.
  Mutant 106 is no longer equivalent since the trunk restart, and the `core_reset` run now fails
  with it (`runs/mutants.rst`).
- Two one-line faults of the links outside the mutant draw, a receiver that stays in
  input-retry-stopped after a link-request and a transmit FIFO asked for 17 words, passed every
  CI step at commit 1367066. Two port-level cases now fail on each of them in every release and
  pass on the RTL of all four (`runs/mutants.rst`). They run in CI, not in sign-off.
- `runs/runs.rst` lists every layout and sign-off run; `runs/whole-signoff.rst`,
  `runs/trunk-access.rst`, `runs/trunk-restart.rst`, `runs/correlation.rst`,
  `runs/sram-leaves.rst`, `runs/eco-port-hold.rst` and `runs/mutants.rst` record the deciding ones.
- Open: the gap timer with two links refusing for room and no candidate leading both, which the
  specification states and the listed miss `refused_behind_two` shows; three findings of the
  review of release 1.4's fourth change (`doc/design_review.rst`): P2 (links that are refused for
  room and then take their packets can keep clearing the timer while a lost packet's successor
  waits), P3 (a young candidate first in the forcing order holds back an old one) and P7 (a
  packet refused for write-port load above line rate keeps no refused tag); the timer does not
  clear for want of a candidate while a head waits for its reading of the descriptor table, so
  while heads keep moving the refused tags of lost packets do not age (review Q2); a lost
  packet's successor that moves into place less than a reading before it is old, or whose reading
  gets only free cycles of the table's port until the half mark with the table nearly full and
  the timeout near the low end of its range, can be forced later than one and a half windows by
  up to one reading (280 cycles of the port), which no case shows; there is no proof of
  the write port's bound above line rate, only the cases, sweeps and random runs of
  `runs/release14.rst`; no proof either that no queued packet is forced past, only the cases, the
  model at its cut sizes, 40 random probe runs and `random_forces` with 16 seeds
  (`runs/release14.rst`); release 1.4's mutant survivors 17 and 24, which change nothing
  at the ports (`runs/release14.rst`); mutant 16, whose property fails on every release through a
  fetch beyond the ingest after a stop, and whose miter gave no answer (`runs/mutants.rst`); a
  fabric word with sop inside an open packet, which stays unsupported (review V7). Releases 1.1 to
  1.3 keep the weaknesses that 1.4 fixes: early acceptance by a partner outside the protocol,
  review E5 and E12, and the fabric's framing after a core reset that cut a packet. The cases of
  the nine faults mended in 1.4 were not run on 1.1 to 1.3. The model's reset of both ends runs on
  one link only, and the release-loop model checks the mended gap-timer rule only at cut sizes,
  with the table reading as a fixed number of cycles and without its port, its order by link or
  the registered choice (`model/README.rst`).
- The block is one level, so flat timing across a hierarchy does not apply.

## Release 1.4

Release 1.4 changes the function of release 1.3 for a partner or a fabric that misbehaves after an
upset (`doc/interface.rst`, the sections named below; `doc/integration.rst`, Release 1.4):

- An acceptance of a packet whose end has not been sent, or of a held packet not sent since the
  last resume, is a protocol error (*Link behaviour*, Early acceptance). It releases nothing,
  counts in the new `EARLY_ACCEPTS n`, and starts the link's output error recovery; the
  link-response resynchronizes on the partner's expected ackID. Releases 1.1 to 1.3 released
  such a packet and could send wrong data under a good CRC, keep `backlog_words` wrong until the
  next reset, or lose step after a reject.
- The link pick takes only links that are up (review E5).
- An initiator that holds an acknowledge sends request again (trunk-restart cmd 100), which a
  running end ignores, so the window of review E12 is closed; the acknowledge timer now runs
  until a finish that counts arrives (review V9).
- A `fabric_in` word without sop while no packet is open is dropped and counted in the new
  `FABRIC_IN_DROPS`, so the rest of a packet that a core reset cut never reaches a link.
- `ID` reads 0x5254_0102, and a 1.4 end faces only a 1.4 end on a trunk.

The change was specified first and reviewed by a reviewer who got only the requirements, the
specification, the plan and the change request (V1 to V8 in `doc/design_review.rst`; V9 came from
a bench case and V10 from the link model). The link model checks the recovery and request again,
and its copies with release 1.3's rules stop on their counterexamples (`make model`). The change
of function is `eco/eco2.patch`, after `eco/eco1.patch` and `lp/lp.patch`; it also carries the
bench's changes (the `ID`, request again at the partner model, a partner that accepts each packet
early only once), each listed with its reason in the review. The locked bench run unchanged on
1.4 fails as expected on the `ID` read at the start of every run, on request again at its
partner, and on the early-acceptance part of the fabric pause run.

Nine faults of that RTL are mended in `release14/release14.patch` (`runs/release14.rst`), and the
specification and plan state the mended rules (*Reorder buffer and release*, *Link behaviour*,
*Where requests meet*):

- No word of an admitted packet is lost at the reorder write port: a link that needs a line at
  once is served first, and above line rate new packets are refused with packet-retry while three
  finished lines wait. Each link keeps two spare blocks, so no line waits for its block. The lines
  of an ended packet that is next in its flow go next, the one that completes its packet first,
  so such a packet's receive latency stays at 8 cycles beside three links in step (review M3).
- A packet refused for room is not taken as lost by the gap timer: each link keeps the tag of the
  packet it refused (from its first word), and the timer forces first a candidate that leads every
  refusing link, through the links whose descriptors or tags keep the heads from being candidates
  (review M1). Without such a lead nothing is forced, and a tag that its link has left behind is
  dropped. A head is forced only once it has been queued for a whole window (marks every half
  window), so a predecessor that is still on its way on another link is not skipped. The timer
  runs while any head waits, so normal releases of other flows no longer hold a lost packet's
  successor back (review N1).
- Every link answer is sent, however many are due while the PCS stalls.
- `fabric_out` has no gap inside a packet while discarded blocks return.
- Admission reaches the stated pool rule (25 maximum packets on one link, 27 on three) and
  stops at 53 descriptors for packets that follow closely.
- The blocks of a discarded attempt return from its end, not when its descriptor reaches the head.
- A small `ACK_TIMEOUT` no longer cuts every packet: a count completed in a flowing packet waits
  for its end-of-packet, and the link-response that arrives with an expiry ends the wait.
- A flow index at or above `FLOWS` is never eligible, so its sequence 0 waits for the gap timer.
- A head is forced only when no other link queues an earlier descriptor of its flow that is not
  late, in its flops or in its descriptor table. The per-flow bound clears most heads (review Q1
  to Q9). For the others the queues read the table from the first cycle in which such a head
  waits, over the descriptors that it holds and from the timer's half mark on ahead of refills,
  so a lost packet's successor is again forced within one and a half windows of its queueing when
  it has been in place for a reading (review S1 to S5).

Each fault has a directed case. Besides those of the change of function there are four from the
review of the mends and the release-loop model, five for mutant survivors, four from the
second round of mends, four from the third (a line waiting for its block, the latency it
cost, packet-retry at line rate and the gap timer beside other flows' releases) and two from the
fourth (`refused_predecessor`, the reported case, and `random_forces`, 100,000 cycles of random
traffic with losses and stalls), and eight from the fifth (`unsafe_successor_window`, the
reported case, `unsafe_successor_busy` with refills reading the table, and six from its review),
49 in all. `make release14-cases` passes all on 1.4 but `refused_behind_two`, a listed
miss (two refusing links, which no rule on what the loop sees can tell from its mirror). `make
release14-cases-before` shows each first-round mend's case failing on the 1.4 sources without the
mends, the four cases of the second round failed on the RTL of whole run 19, the two reported
cases of the fifth failed on the RTL of whole run 24 (`runs/release14.rst`), and `make release14-cases-release13` shows the eleven cases of fixed
defects of the change of function failing on 1.3. A review of the mended rules (M1 to M10 in
`doc/design_review.rst`) found three faults of high severity: M1 and M2 are mended, and M3 is
mended. The review of the second round (N1 to N6) found two more, N1 and N2, mended in the third
round, whose own review (P1 to P7) left P2, P3 and P7 open. The fourth round's review (Q1 to Q9)
came before its layout, and its findings are in the RTL or the text. The fifth round's review
(S1 to S5) ran cases on its first RTL and found two ways to force a queued descriptor past, one
of them older than the round, a refusing link left without heads and drains slowed by the
reading; all are mended before the layout. The release-loop model (`make model`) checks the mended
gap-timer rule, including old heads, the per-flow bound and a table reading longer than half a
window, and stops on M1, on its own two counterexamples, on the window race and on a reading that
starts only at the expiry with the earlier rules; writing their cases showed that the refused tag had been
taken from the packet's second word, which is mended too.

Release 1.4 is laid out afresh by the release flow with release 1.3's settings and its own
(`release14/release14.mk`, `flow/settings_release14.tcl`): power recovery after every setup
repair, a distance of 1,000 um between clock-tree buffers, and an SRAM clock buffer only beyond
0.1 ns, in 1.3's outline with its ports, pins, order and top supply layers. The ECO of the change
of function on release 1.3's routed layout missed its size goals with three methods
(`runs/eco2.rst`); its scripts (`eco/eco2.mk`, `tools/eco2.mk`, `eco/eco2_netlist.tcl`,
`eco/netlist_cut.py`) stay in the tree outside the build and CI, and run at commit 0ada225.
Release 1.4 layout run 35 in whole run 25, against release 1.3 in the same run:

| figure | release 1.3 | release 1.4 |
|---|---|---|
| power, workload, typical | 46.602 mW | 46.039 mW (goal at most 47.5) |
| DRC and routing check | clean | clean |
| setup, func, slow; hold, func, fast (sign-off) | +0.099 ns; +0.096 ns | +0.020 ns; +0.079 ns |
| synthesized cells (size check bars above 93,000) | 61,774 | 72,347 |
| cell area, utilization after routing | 1.527 mm2, 59.00% | 1.686 mm2, 62.25% |
| core clock skew, insertion | 0.494 ns, 2.317 ns | 0.505 ns, 2.703 ns |
| SRAM to capture flop skew | 0.130 ns | 0.085 ns |
| clock trunks on Metal4/Metal5, double width | 1,145 nets, 7,897 segments | 1,240 nets, 8,226 segments |
| scan shift, reset check | 16 of 16 chains, 13 of 13 outputs | 16 of 16 chains, 13 of 13 outputs |
| bench: throughput; transmit and receive latency | 100%; 4 and 7 cycles | 100%; 4 and 7 cycles |
| mutant survivors (whole run) | 16, 23, 103 and 106 | 1, 17 and 24 (all), 102, 104 and 105 (control) |

The ECO figures of whole run 14 stand in `runs/eco2.rst`. Idle power of 1.4 was not measured: the idle bench checks release 1.3's `ID` and trunk-restart symbols and stops on those of 1.4.

## Release 1.3

Release 1.3 is a new implementation of exactly release 1.2's function, for chip integration to
put in place of 1.2 unchanged: the same outline, ports, pins, pin order and `ID` (0x5254_0101),
at 46.6 mW on the sustained workload against 61.9 mW (`doc/integration.rst`, Release 1.3). The
power record (`runs/power.rst`) split 1.2's power by unit and cause: 3,883 flops with a
free-running clock changed in under 5% of the cycles and cost 19.5 mW, and the free-running clock
tree that served them 9.8 mW, while every SRAM access served the function. `lp/lp.patch`, applied
after `eco/eco1.patch` to a copy of the frozen sources, gates 3,018 of those flops through 123 new
`trk_clock_gate` instances, each enable the register's own load condition or a condition that
covers every change, and each gate open in reset and in scan shift. The bench is 1.2's, unchanged
(`make lp-bench-check`), and `lp/lp.mk` builds the copy with the release flow in
`build/srio_trunk_lp`. Its ECO stage alone delays the free-running leaves that the gated tree
left early (`flow/settings_lp.tcl`).

Figures of release 1.2 from whole run 11 and of release 1.3 from whole run 12 and the own checks
on its layout (LP 10), which whole run 13 and the release check of 1.3 measured again with the
same values; power by group from `make power-split` on each run's power check:

| figure | release 1.2 | release 1.3 |
|---|---|---|
| power, workload, typical | 61.9 mW | 46.6 mW (goal at most 54.0) |
| flops, gates, clock buffers | 27.6, 0.8, 11.5 mW | 15.8, 1.2, 8.6 mW |
| other logic and hold cells, SRAMs | 10.5, 11.6 mW | 9.4, 11.6 mW |
| idle, all links up (`make idle-power`, reported only) | 32.2 mW | 13.9 mW |
| setup, func, slow; hold, func, fast | +0.063 ns; +0.096 ns | +0.099 ns; +0.096 ns |
| cell area, utilization after routing | 1.539 mm2, 59.25% | 1.527 mm2, 59.00% |
| synthesized cells (planned 62,000, size check bars above 93,000) | 60,728 | 61,774 |
| core clock skew, insertion | 0.432 ns, 2.222 ns | 0.494 ns, 2.317 ns |
| SRAM to capture flop skew | 0.089 ns | 0.087 ns |
| clock trunks on Metal4/Metal5, double width | 741 nets, 6,615 segments | 1,141 nets, 7,890 segments |
| scan shift, reset check | 16 of 16 chains, 13 of 13 outputs | 16 of 16 chains, 13 of 13 outputs |
| mutant survivors (whole run) | 16 and 104 | 16, 23, 103 and 106 (mutant 2 caught by the extra bench) |
| kit's extra DRC rules | all 272 extra rules clean, 0 markers (17,012 s) | all 272 extra rules clean, 0 markers (17,257 s) |

The 1.3 RTL is proved equal to the 1.2 RTL at the ports, a clock gate counted as a load enable,
unit by unit and at the top with the units as black boxes (`make lp-equivalence-release12`, with a
broken copy that must fail). A proof of the whole found no relation between the registers, and
the register-by-register form stops on the new gate cells, which have no partner in 1.2; that each
register keeps its 1.2 value rests on its enable, which the proofs' register pairing by name
checks where it can. The review of the plan and patch (P1 to P3 in `doc/design_review.rst`)
found one fault, gates that stayed shut during a reset with no falling edge, now fixed and
covered by `make power-up-reset`. Of the mutant check's five survivors in changed RTL, a new bench
kills one, two are proved equivalent, 103 is proved by a model checker on a miter
(`scripts/prove_mutant_miter.sh`), and 16 stays open with an argument from the RTL (`runs/mutants.rst`). Release 1.3's own netlist starts at 54.10% of the frozen core; the own
utilization check reads the start of RTL freeze, 53.76%, for every release.

The release check, `signoff run signoff/srio_trunk_lp.toml --release`, ran in the clean clone of
whole run 13 on layout run LP 10 as `make signoff` had built it there, through `make lp-signoff
SIGNOFF_FLAGS=--release`. It ended in SIGNOFF PASS (31 passed; not applicable: rebuilt, levels,
faults; 24 minutes), with the record check matching `runs/signoff.csv` on all 22 figures. Every
own check, the scan shift and the reset check passed in the same run, and the target exited 0.
The release bars count mutants by the design's own bench alone, so mutant 2, which the extra bench
catches, is listed there as a survivor once more, and the check still passes. `make lp-views`
in that clone wrote all 15 hand-off items of 1.3, and `make eco1-views` those of 1.2 again
(`doc/integration.rst`, Hand-off files).

The kit's extra DRC rules ran on the release layout, started as soon as `make lp-final` had built
it in that clone and before `make signoff` (`[decks] extra_rules = true` in a copy of the
configuration, `signoff run ... --only drc -j 2` with an output folder of its own). The GDS that
they read is the file of the release check (sha256 9b9c41e2...ea2d for both). The run ended
after 17,257 s with `PASS drc 3 of 3 items`: 862 rules ran, 272 of them extra,
and the extra rules' report holds no marker.

## Release 1.2

Release 1.2 adds the fourth trunk-restart command, finish, which ends both roles together, so the
two rules for software of release 1.1 (review R1 and R2) fall away (`doc/interface.rst`, Trunk
restart; review E1 to E13 in `doc/design_review.rst`). Its `ID` reads 0x5254_0101 against
0x5254_0100 for 1.1, and software compares bits 7:0 at both ends before it enables a link
(`doc/integration.rst`). It is a functional ECO: the RTL, bench and flow of release 1.1 are
frozen, `eco/eco1.patch` changes a copy, and `eco/eco1.mk` applies the proved cone difference to
the routed database of layout run 37 (7,064 cells in, 4,873 out, 20 new flops, every released
cell locked; `runs/eco1.rst`). Figures of whole run 10 on layout run 37 and ECO run 8, which
whole run 11 and the release check of 1.2 measured again with the same values:

| figure | release 1.1 (whole run 10) | release 1.2 (whole run 10) |
|---|---|---|
| setup, func, slow | +0.063 ns | +0.063 ns |
| hold, func, fast | +0.050 ns | +0.096 ns |
| power, workload, typical | 61.1 mW | 61.9 mW |
| cell area, utilization after routing | 1.504 mm2, 58.53% | 1.539 mm2, 59.25% |
| core clock skew, insertion | 0.408 ns, 2.193 ns | 0.432 ns, 2.222 ns |
| SRAM to capture flop skew | 0.075 ns | 0.089 ns |
| clock trunks on Metal4/Metal5, double width | 740 nets, 6,610 segments | 741 nets, 6,615 segments |
| scan shift, reset check | 16 of 16 chains, 13 of 13 outputs | 16 of 16 chains, 13 of 13 outputs |
| ECO figures (goals) | n/a | cells added 8,505 (<= 9,000), removed 4,873 (<= 5,000), resized 37 (<= 100), moved 89 (<= 100), nets rerouted 21,013 (<= 22,000) |
| mutants | 29 of 30, 19 of 20 in control logic; survivors 16 and 103 | 29 of 30, 19 of 20; survivors 16 and 104 (104 is mutant 103's line in the patched copy) |
| kit's extra DRC rules | all 272 extra rules clean, 0 markers (16,486 s, fifth try, on the GDS of whole run 13) | all 272 extra rules clean, 0 markers (17,012 s on one core) |

The release check, `signoff run signoff/srio_trunk_eco1.toml --release`, ran in the clean clone of
whole run 11 on ECO run 8 as `make signoff` had built it there, through `make eco1-signoff
SIGNOFF_FLAGS=--release`. It ended in SIGNOFF PASS (31 passed; not applicable: rebuilt, levels,
faults; 20 minutes), with the record check matching `runs/signoff.csv` on all 22 figures. Every
own check, the scan shift and the reset check passed in the same run, and the target exited 0.
Run once more in that clone with the slow SPEF given to the own checks cut to 2 MB, the same
target ended with SIGNOFF PASS, `clock_tree: FAIL (no verdict)`, `macro_skew: FAIL (no verdict)`
and `whole run srio_trunk_eco1: FAIL: own-checks`, exit 2.

The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells,
ran on ECO run 8 of whole run 11 (`[decks] extra_rules = true` in a copy of the configuration,
`signoff run ... --only drc`, started as soon as the ECO layout existed). The GDS that they read
is the file of the release check (sha256 c36d12d8...402f for both). The run ended after 17,012 s
with `PASS drc 3 of 3 items`: 862 rules ran, the 590 of the sign-off runs and 272 extra ones,
and the extra rules' report holds no marker. An earlier run on ECO run 7 had found nothing in the
groups that ended, and was stopped while group 4 still ran.

Known weaknesses left in 1.2: review E12, a window of at most one `ACK_TIMEOUT` after a lost
finish in a restart that ended by its timer, in which a link enabled at one end only can still
carry a request to an end that runs (closing it needs a fifth command in the link layer); review
E5, the link pick still counts a link that stays down after such a restart; early acceptance by a
partner outside the protocol can corrupt a packet or stall a link (`runs/mutants.rst`). Under
`+release=1.1` the `core_reset` run fails on the 1.1 RTL, because its finish cases show R1 and
R2, which is what release 1.2 fixes.

## Release 1.1

Release 1.1 is the design and layout of commit c38532e, layout run 37. The commits after it up to
the release record change documents and run records only. The release check,
`signoff run signoff/srio_trunk.toml --release`, ran in the clean clone of whole run 7 on layout
run 37 as `make signoff` had built it there, and ended in SIGNOFF PASS (30 passed; not applicable:
frozen, rebuilt, levels, faults; 45 minutes), with the record check matching `runs/signoff.csv` on
all 22 figures. `make views` in that clone wrote all 15 hand-off items (`doc/integration.rst`),
and every own check passed on that layout in whole run 7.

The kit's extra DRC rule groups, which the release bars leave out for a block of over 10,000
cells, were started on layout run 37 (`[decks] extra_rules = true` in a copy of the
configuration, `signoff run ... --only drc`). When this record was written, extra groups 1, 2, 3
and 5 had found nothing. Groups 0 and 4, which run on one core each and took over 3.8 hours on
the release 1.0 layout, had run for 73 minutes, and the run dies with its session, so their
result on this layout is not known. The main, front-end and well rules are those of the sign-off
runs, clean in whole run 7 and in the release check. The extra rules were started again on layout run 37 as whole
run 11 rebuilt it (its GDS sha256 e6626b1e...63c7), three hours after those on release 1.2's
ECO layout. They took 17,012 s there, and when this record was written they had run for about
three hours on layout run 37 without a result, so their result on release 1.1 is still not known.
A fourth try on layout run 37 as whole run 13 rebuilt it was stopped after 38 minutes, because
beside the extra rules of release 1.3 and the sign-off of release 1.2 it left the machine short
of memory (`runs/whole-signoff.rst`, Whole run 13). A fifth try, started at the beginning of a session on
the GDS of whole run 13 (sha256 626fe135...4944, layout run 37) with nothing else of that
memory beside it, ended after 16,486 s with `PASS drc 3 of 3 items`: 862 rules ran, and no
report holds a marker. The extra rules are thus clean on release 1.1 as well.

## Release 1.0

Release 1.0 is the design of commit 0c81fbb, layout run 32. Its release check ended
in SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt, levels, faults; 55 minutes), with the
record check matching `runs/signoff.csv` on all 22 figures. It was released with the own
trunk-layer check failing on two 3.12 um Metal3 jogs, which release 1.1 closes.

The extra DRC rule groups ran twice on the release 1.0 layout. In both runs the main, front-end
and well rules and extra groups 1, 2, 3 and 5 found nothing. In the second run extra group 0 ended
after 13,700 s with no error. Extra group 4, which also runs on one core, had not finished after
about four hours when this record was written, so its result is not known.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of each release's sources (lock, design, bench, mutants, coverage), the flow through global placement with its checks for releases 1.1, 1.3 and 1.4 (the copies' floorplan utilization judged on RTL freeze's), equivalence of those netlists, the early sign-off runs, the four-state reset check, the scan shift check, the link restart unit test, the two link cases on the RTL of every release and on copies with their line changed, for release 1.3 the same-bench check, the reset from random starts and the proof against the 1.2 RTL, and for release 1.4 its directed cases on the 1.4 RTL, on the RTL before the mends and on the 1.3 RTL, each with its failing run, in seven lanes side by side (30 minutes in a clean clone of commit 3fbfc9a with an empty home folder: 23 steps passed, 0 failed) |
| `make synth`, `make place`, `make route`, `make final` | synthesis, layout through detailed placement, routing, the ECO stage and the slew stage (`flow/slew.tcl`, which buffers on release 1.4 any data net that the ECO's rerouting left over the slew limit), and the final database, DEF, SPEF and GDS in `build/srio_trunk/final` |
| `make signoff` | from a clean checkout to the GDS of all four releases, then for each the sign-off command (`SIGNOFF_FLAGS=--record` records its figures) and the project's own checks, the scan shift and the reset check on the final netlist (`signoff-release`, `eco1-signoff`, `lp-signoff` and `release14-signoff` run one release each). Each release's run writes `build/signoff/whole*` and `build/signoff/whole*_own` and reads verdicts only there; it exits 0 only on SIGNOFF PASS with every own check passing, and names the parts that failed |
| `make lp-final`, `make lp-signoff`, `make lp-views`, `make lp-picture` | release 1.3: the patched copy built from synthesis to GDS in `build/srio_trunk_lp`, its whole run, its hand-off views named `srio_trunk_lp*`, and `runs/layout_lp.png` |
| `make lp-bench-check`, `make lp-equivalence-release12` | release 1.3's bench and run list against 1.2's, and its RTL proved against 1.2's (`-bad` targets show each failing on a broken copy) |
| `make power-split`, `make idle-power`, `make sram-access-probe`, `make power-up-reset` | the power of a whole run's layout by unit and cause, idle power on a final layout, SRAM access counts of the workload, and the reset from random starts (`runs/power.rst`) |
| `make eco1-picture` | `runs/layout_eco1.png`, the ECO placement against the release's |
| `make eco1-final` | release 1.2: the patch on a copy of the sources, its synthesis, the cone difference and its proof, and the ECO on the routed database of release 1.1, in `build/srio_trunk_eco1` |
| `make release14-final`, `make release14-signoff`, `make release14-views`, `make release14-picture` | release 1.4: the patched copy (`eco/eco2.patch` and `release14/release14.patch` on release 1.3's sources) built from synthesis to GDS in `build/srio_trunk_release14`, its whole run, its hand-off views named `srio_trunk_release14*`, and `runs/layout_release14.png` |
| `make release14-cases`, `make release14-cases-before`, `make release14-cases-release13` | release 1.4's 49 directed cases on its RTL (48 pass, and `refused_behind_two` fails as a listed miss), each mend's case on the 1.4 sources without the mends (where it must fail), and the cases of the change of function on release 1.3's RTL (where the cases of fixed defects must fail) |
| `make views` | the hand-off views of the three releases, in `build/srio_trunk/views` and, named `srio_trunk_eco1*` and `srio_trunk_lp*`, in `build/srio_trunk_eco1/views` and `build/srio_trunk_lp/views`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists, the SDC of each mode, the aging and layer scripts and the trunk-layer report (`doc/integration.rst`) |
| `make own-checks` | the project's own checks on the final layout (clock trunks, skew, insertion delay, SRAM capture skew, utilization, aging derates) |
| `make scan-shift`, `make reset-xcheck`, `make link-restart-test` | the scan shift simulation, the four-state reset check and the link restart unit test (`-bad` targets show each failing on a broken input) |
| `make link-cases`, `make link-cases-bad` | the two port-level link cases (a link-request in input-retry-stopped, the transmit FIFO's room with odd packets and stalls) on the RTL of releases 1.1 to 1.4, and on copies of each with the receiver's or the transmitter's line changed, where each must fail (`runs/mutants.rst`) |
| `make model` | the Murphi models of the link protocol and the release loop (outside CI) |

`build/` is a link to a folder under `/var/cache` that each checkout makes by hand; every stage
reruns when the content of its inputs changes. `THREADS` defaults to 8, the count of every
recorded run, so `make signoff` as typed rebuilds layout run 37 exactly (a clean checkout at
4 threads would not). Synthesis always runs at 8 threads, because its netlist depends on the
count (`tools/README.rst`).

Required tools: the sign-off command `signoff`, which judges the block and whose verdict is the
only sign-off; the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`;
OpenROAD and KLayout (picture, GDS merge); Verilator; Debian's `rumur` for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL of release 1.1, one module per file (frozen) |
| `eco/` | release 1.2: the RTL and bench patch, the cone difference and the ECO layout stages; release 1.4: its change of function (`eco2.patch`), and the ECO scripts that the new layout of 1.4 no longer needs (`eco2.mk`, run at commit 0ada225) |
| `release14/` | release 1.4: the mends of the 1.4 RTL (`release14.patch`) and its make include |
| `lp/` | release 1.3: the RTL patch on release 1.2's sources and its make include |
| `tb/` | the top-level testbench, the link partner model and the reference model |
| `tests/cases/` | benches and inputs of the project's own checks |
| `model/` | the Murphi models |
| `constraints/` | the SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | the layout scripts, one per stage, and the aging and layer scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of the four releases, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `runs/` | the run table and the records of deciding runs |
