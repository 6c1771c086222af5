# Lenzspitze-TRK

`srio_trunk` is one trunk port of a space payload switch: four 1x Serial RapidIO links bonded into
one 10 Gb/s trunk toward the sister switch, with a distributor that spreads each flow over the links
and an egress resequencer that puts the packets back into per-flow order. It is built in IHP SG13G2
at 118 MHz as one flat block with ten SRAM macros, for a fifteen-year long-life grade.

![layout](runs/layout.png)

**Status: not signed off.** Whole sign-off run 3 on layout run 25 met every item that it finished
except hold at the fast corner (-0.026 ns, five endpoints); the kit's DRC deck had not finished two
of its extra rule groups after 155 minutes, and the run was stopped there, so the goals and record
items did not run either.

## Targets and results

The figures come from four kinds of run, each named in the last column. "Bench" is the sign-off
command's bench check at commit 937e3a3. "Layout run 25" is the flow at commit 9f4e190 (RTL of
commit f095519; commit 3b58bbf gives the same DEF), with the project's own checks on its final
database. "Whole run 3" is the sign-off
command run whole on that layout. "Synthesis" is the synthesis log at commit f095519.

| target | limit | measured | run |
|---|---|---|---|
| fabric_in throughput | >= 99% | 100% | bench, workload |
| lowest link busy share at line rate | >= 99% | 100% | bench, workload |
| fabric_out drain throughput | >= 99% | 100% | bench, workload |
| transmit latency, idle link | <= 5 cycles | 4 | bench, workload |
| receive latency, next in flow | <= 8 cycles | 7 | bench, workload |
| wait behind other packets on the link | reported | 88 cycles | bench, workload |
| setup and hold, both modes, every corner | >= 0 | setup +0.127 ns (slow); hold -0.026 ns at fast on 5 of 25,717 endpoints behind the link 0 inputs (open) | whole run 3 |
| setup in the flow's final report (slow) | >= 0 | +0.089 ns | layout run 25 |
| hold in the flow's final report (fast) | >= 0 | +0.060 ns | layout run 25 |
| clock skew | <= 0.6 ns | core_clk 0.352 ns, axi_clk 0.009 ns | layout run 25 |
| insertion delay | <= 3.0 ns | core_clk 1.892 ns, axi_clk 1.862 ns | layout run 25 |
| 512-deep SRAM to its capture flops | <= 0.15 ns | 0.103 ns | layout run 25 |
| clock trunks on Metal4/Metal5 at double width | every segment | 7710 of 7712 segments; two Metal3 jogs of 3 to 4 um (open) | layout run 25 |
| clock-pin slew at typical | <= 150 ps | met (every clock pin at or under 150 ps) | whole run 3 |
| maximum transition, capacitance, fanout | SDC and kit limits | met, every port buffered | whole run 3 |
| static IR drop | <= 3% per rail | 0.09% on VDD, 0.15% on VSS (fed at the block's TopMetal1 supply pins) | whole run 3 |
| routing, antennas, grid | clean | clean | whole run 3 |
| DRC (kit deck, main and extra rules) | clean | main, front-end, well and extra rule groups 1, 2, 3 and 5 clean; extra groups 0 and 4 unfinished after 155 minutes, run stopped (open) | whole run 3 |
| LVS | clean | clean | whole run 3 |
| equivalence with synthesis and with the RTL | proved | proved (scan held off, scan outputs not compared) | whole run 3 |
| outline | 1.3:1, 53% at RTL freeze | 2545.44 x 1958.04 um (1.300:1), 53.09% at start, 58.06% after routing | layout run 25 |
| cells | about 31,000 (estimate) | 55,090 logic cells at FLOWS = 32 (see below) | synthesis |
| bench on the final netlist, random start | passes | 24 of 24 items | whole run 3 |
| coverage, lines and branches | >= 90% | passed | whole run 3 |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 17 of 20 | bench runs at commit 937e3a3 |
| scan shift through all 16 chains | every chain | 16 of 16 (821 or 822 flops on core_clk, 84 on axi_clk) | `make scan-shift` on the stitched netlist in a clean-clone CI run at commit 5ccda13; not yet run on the final netlist |

The cell estimate of 31,000 is missed at every setting of FLOWS, and `runs/trial-synthesis.rst`
gives the cause. The locked ceiling of 62,000 cells holds.

## Closed and open

- The RTL is frozen at commit 5616b02 (`doc/plan.rst`, RTL freeze), with one later fix from a
  failing bench case (commit f095519). The outline at freeze is 2,545.44 by 1,958.04 um
  (4,984,073 um2), and the flow now takes it as fixed.
- The flow runs from the checkout to GDS and hand-off views. `runs/runs.rst` lists every layout
  run, and `runs/sram-leaves.rst` records how the SRAM clock leaves were closed, `runs/eco-port-hold.rst`
  the hold miss, and `runs/whole-signoff.rst` the whole sign-off runs.
- Open items stand in `signoff/pending` with their figures: the hold miss, the unfinished DRC and
  two short Metal3 jogs in clock trunks. The ECO stage of run 25 timed the routed wires without
  reading its parasitics back; two attempts at a cure (runs 26 and 27) did worse at sign-off and
  were not kept. Trunk restart after a core reset at one
  end (second review case 2) is not built, and the bench's `core_reset` run prints it as a known
  miss.
- The block is one level, so flat timing across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the sources (lock, design, bench, mutants, coverage), the flow through global placement with its checks, equivalence of that netlist, the early sign-off run, the four-state reset check and the scan shift check |
| `make synth`, `make place`, `make route`, `make final` | synthesis, layout through detailed placement, routing and the ECO stage, and the final database, DEF, SPEF and GDS in `build/srio_trunk/final` |
| `make signoff` | from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC in `build/srio_trunk/views` |
| `make own-checks` | the project's own checks on the final layout (clock trunks, skew, insertion delay, SRAM capture skew, utilization, aging derates) |
| `make scan-shift`, `make reset-xcheck` | the scan shift simulation and the four-state reset check |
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
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table and the records of deciding runs |
