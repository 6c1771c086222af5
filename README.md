# Lenzspitze-TRK

`srio_trunk` is one trunk port of a space payload switch: four 1x Serial RapidIO links bonded into
one 10 Gb/s trunk toward the sister switch, with a distributor that spreads each flow over the links
and an egress resequencer that puts the packets back into per-flow order. It is built in IHP SG13G2
at 118 MHz as one flat block with ten SRAM macros, for a fifteen-year long-life grade.

![layout](runs/layout.png)

**Status: not signed off as a release.** Whole sign-off run 4 on layout run 28 ended in SIGNOFF
PASS, with the kit's extra DRC rule groups left out as the release bars allow for a block of this
size; those groups and the release check are still to run. The project's own trunk-layer check
fails on two short Metal3 jogs, and the trunk restart after a core reset at one end (second review
case C2) is specified and model-checked but not yet in the RTL.

## Targets and results

The figures come from the runs named in the last column. "Whole run 4" is the sign-off command run
whole on layout run 28 (commit 7f95f50, RTL of commit f095519). "Layout run 29" is the flow at
commit feb5f3e on the same RTL, with the project's own checks on its final database; it differs
from run 28 only by four SRAM clock buffers. "Bench" is the sign-off command's bench check in whole
run 4. "Synthesis" is the synthesis log of that RTL.

| target | limit | measured | run |
|---|---|---|---|
| fabric_in throughput | >= 99% | 100% | bench, workload |
| lowest link busy share at line rate | >= 99% | 100% | bench, workload |
| fabric_out drain throughput | >= 99% | 100% | bench, workload |
| transmit latency, idle link | <= 5 cycles | 4 | bench, workload |
| receive latency, next in flow | <= 8 cycles | 7 | bench, workload |
| wait behind other packets on the link | reported | 88 cycles | bench, workload |
| setup, both modes, every corner | >= 0 | +0.085 ns (func, slow) | whole run 4 |
| hold, both modes, every corner | >= 0 | +0.092 ns (func, fast) | whole run 4 |
| flow's final report against sign-off | agree | within 2 ps on every figure compared (`runs/correlation.rst`) | layout run 28, whole run 4 |
| clock skew | <= 0.6 ns | core_clk 0.551 ns, axi_clk 0.011 ns (slow corner, sign-off's extraction) | layout run 29 |
| insertion delay | <= 3.0 ns | core_clk 2.177 ns, axi_clk 1.865 ns | layout run 29 |
| 512-deep SRAM to its capture flops | <= 0.15 ns | 0.123 ns | layout run 29 |
| clock trunks on Metal4/Metal5 at double width | every segment | 7,717 of 7,719 segments; two Metal3 jogs of 3.84 and 3.12 um (open) | layout run 29 |
| maximum transition, capacitance, fanout | SDC and kit limits | met, every port buffered | whole run 4 |
| static IR drop | <= 3% per rail | 0.15% on the worst rail (fed at the block's TopMetal1 supply pins) | whole run 4 |
| routing, antennas, grid | clean | clean | whole run 4 |
| DRC (kit deck) | clean | main, front-end and well rules clean; extra rule groups not run in whole runs (groups 1, 2, 3 and 5 were clean in whole run 3, groups 0 and 4 unfinished after 155 minutes) | whole runs 3 and 4 |
| LVS | clean | clean | whole run 4 |
| equivalence with synthesis and with the RTL | proved | proved (scan held off, scan outputs not compared) | whole run 4 |
| outline | 1.3:1, 53% at RTL freeze | 2545.44 x 1958.04 um (1.300:1), 53.09% at start, 58.11% after routing | layout run 29 |
| cells | about 31,000 (estimate) | 55,090 logic cells at FLOWS = 32 (see below) | synthesis |
| power, sustained workload at typical | reported | 60.3 mW: clock 12.0, registers 26.6, other logic 10.0, SRAMs 11.7, leakage 0.022 | whole run 4 |
| bench on the final netlist, random start | passes | passed | whole run 4 |
| coverage, lines and branches | >= 90% | 98.0% and 96.7% | whole run 4 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 17 of 20; survivors in `runs/mutants.rst` | whole run 4 |
| scan shift through all 16 chains | every chain | 16 of 16 on the final netlist (821 or 822 flops on core_clk, 84 on axi_clk) | layout run 29 |
| control outputs known after reset (four-state) | every cycle | 13 of 13 on the final netlist | layout run 29 |

The cell estimate of 31,000 is missed at every setting of FLOWS, and `runs/trial-synthesis.rst`
gives the cause. The locked ceiling of 62,000 cells holds.

## Closed and open

- The RTL is frozen at commit 5616b02 (`doc/plan.rst`, RTL freeze), with one later fix from a
  failing bench case (commit f095519). The outline at freeze is 2,545.44 by 1,958.04 um
  (4,984,073 um2), and the flow takes it as fixed.
- The flow times routed layouts as sign-off does (OpenROAD extraction per corner, one scene for
  each mode and corner), and its final report agrees with sign-off within 2 ps; the fast-corner
  hold miss of whole run 3 is closed at its cause (`runs/correlation.rst`).
- `runs/runs.rst` lists every layout and sign-off run; `runs/whole-signoff.rst`,
  `runs/sram-leaves.rst`, `runs/eco-port-hold.rst`, `runs/correlation.rst` and `runs/mutants.rst`
  record the deciding ones.
- Open: the two Metal3 jogs in clock trunks (`signoff/pending`), the kit's extra DRC groups and
  the release check, the trunk restart in the RTL (specified in `doc/interface.rst`, Trunk
  restart, and checked by `model/link_reseq.m`), mutant 15 (no proof, no test).
- The block is one level, so flat timing across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the sources (lock, design, bench, mutants, coverage), the flow through global placement with its checks, equivalence of that netlist, the early sign-off run, the four-state reset check and the scan shift check |
| `make synth`, `make place`, `make route`, `make final` | synthesis, layout through detailed placement, routing and the ECO stage, and the final database, DEF, SPEF and GDS in `build/srio_trunk/final` |
| `make signoff` | from a clean checkout to GDS, then the sign-off command (`SIGNOFF_FLAGS=--record` records its figures) and the project's own checks, the scan shift and the reset check on the final netlist |
| `make views` | the hand-off views in `build/srio_trunk/views`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists, the SDC of each mode, the aging and layer scripts and the trunk-layer report (`doc/integration.rst`) |
| `make own-checks` | the project's own checks on the final layout (clock trunks, skew, insertion delay, SRAM capture skew, utilization, aging derates) |
| `make scan-shift`, `make reset-xcheck` | the scan shift simulation and the four-state reset check (`-bad` targets show each failing on a broken input) |
| `make model` | the Murphi models of the link protocol and the release loop (outside CI) |

`build/` is a link to a folder under `/var/cache` that each checkout makes by hand; every stage
reruns when the content of its inputs changes. Layout runs use eight threads (`THREADS=8`).

Required tools: the sign-off command `signoff`, which judges the block and whose verdict is the
only sign-off; the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`;
OpenROAD and KLayout (picture, GDS merge); Verilator; Debian's `rumur` for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench, the link partner model and the reference model |
| `tests/cases/` | benches and inputs of the project's own checks |
| `model/` | the Murphi models |
| `constraints/` | the SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | the layout scripts, one per stage, and the aging and layer scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `runs/` | the run table and the records of deciding runs |
