Power of release 1.2 and the plan for release 1.3
==================================================

Release 1.2 draws 61.87 mW on the bench's sustained workload at the typical corner. Release 1.3
has to deliver the same function for 54.0 mW or less, so we first split 1.2's figure by unit
and by cause, and plan the changes from that split.

Every figure in the tables comes from the release check of whole run 11, which measured ECO run 8
exactly as ``make signoff`` builds it: the command's per-instance power (``power/instances.tsv``)
and the workload activity that it was computed with (``activity/activity.tcl``), read together
with ECO run 8's final netlist by ``scripts/power_split.py``. The SRAM access counts come from
the same workload on the 1.2 RTL in the simulator, with ``tests/cases/sram_access_probe.sv``
counting at the macro pins and the ports (9,318 cycles there against 8,846 in the sign-off run,
whose bench starts from a random state). ``make power-split SPLIT_RUN=<whole run's folder>`` and
``make sram-access-probe`` repeat them. The split stops on any line that it cannot read: given that
run's ``instances.tsv`` cut to 20 MB, it ended with ``power_split: FAIL, unread instance line``.
Savings in the plan are estimates from these tables and are marked as such.

Where the power goes
--------------------

The command's own split of the 61.87 mW:

.. list-table::
   :header-rows: 1

   * - group
     - mW
   * - sequential cells (flops and clock gates)
     - 27.59
   * - clock network (buffers on clock nets)
     - 12.24
   * - SRAM macros
     - 11.56
   * - other logic
     - 10.48
   * - leakage (included above)
     - 0.022

By unit and class (mW; a unit's clock buffers are those below its own clock gates, and the tree
of ``clk`` holds every buffer between the port and the gates or free-running flops):

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - gates
     - clock buffers
     - logic
     - hold cells
     - SRAMs
     - total
   * - ``u_store``
     - 3.38
     - 0
     - 0
     - 1.51
     - 0.26
     - 5.28
     - 10.43
   * - tree of ``clk``
     - 0
     - 0
     - 9.79
     - 0
     - 0
     - 0
     - 9.79
   * - ``u_reseq`` banks
     - 0
     - 0
     - 0
     - 0.59
     - 0.24
     - 5.86
     - 6.69
   * - ``u_reseq`` line assemblers
     - 4.11
     - 0.10
     - 0.24
     - 0.19
     - 0
     - 0
     - 4.63
   * - ``u_link0..3.u_tx``
     - 8.91
     - 0.42
     - 0.69
     - 0.96
     - 0
     - 0
     - 10.99
   * - ``u_link0..3.u_rx``
     - 3.96
     - 0
     - 0
     - 0.73
     - 0.10
     - 0
     - 4.79
   * - ``u_link0..3`` (crossing repeaters)
     - 0.25
     - 0
     - 0
     - 3.71
     - 0.05
     - 0
     - 4.01
   * - ``u_dist``
     - 2.00
     - 0.06
     - 0.15
     - 0.54
     - 0.04
     - 0
     - 2.80
   * - ``u_reseq`` reader, buffers, queues, release loop, free list, descriptors
     - 3.27
     - 0.15
     - 0.27
     - 1.11
     - 0.08
     - 0.42
     - 5.29
   * - ``u_csr``, ``u_axi``, ``u_restart``, top
     - 1.70
     - 0.06
     - 0.32
     - 0.35
     - 0.03
     - 0
     - 2.45

Flops
-----

Over the 12,254 ``sg13g2_sdfrbpq_1`` flops, each flop's internal power fits (r\ :sup:`2` 0.985)
about 4.47 uW for each unit of clocked share (the share of cycles in which its clock pin rises),
4.71 uW for each D toggle a cycle and 2.27 uW for each scan input toggle a cycle. A flop whose
clock stays off costs about 0.02 uW. Summed over all flops, the clock pins take 18.1 mW, D
toggles 5.4 mW and scan input toggles 1.0 mW.

3,883 flops have a free-running clock (3,798 on ``core_clk``, 85 on ``axi_clk``), and they cost
19.5 mW. Most of them change in under 5% of the cycles: the clock power spent on cycles in which a
flop holds its value is 17.4 mW over all flops. Synthesis found a load enable on 1,920 of the free
flops (9.3 mW), which release 1.2 implements as a multiplexer in front of a free-running flop. The
other 1,878 (10.2 mW) load every cycle in the RTL.

.. list-table:: Flops by unit (shares of core cycles, means over the unit's flops)
   :header-rows: 1

   * - unit
     - flops
     - free
     - mW
     - clocked
     - changed
     - clocked while holding (mW)
     - D toggles (mW)
   * - ``u_reseq`` line assemblers
     - 1,694
     - 545
     - 4.11
     - 0.376
     - 0.033
     - 2.59
     - 1.01
   * - ``u_store``
     - 612
     - 549
     - 3.38
     - 0.935
     - 0.137
     - 2.15
     - 0.36
   * - ``u_link0..3.u_tx``
     - 5,269
     - 1,034
     - 8.92
     - 0.246
     - 0.022
     - 5.25
     - 2.73
   * - ``u_dist``
     - 823
     - 262
     - 2.00
     - 0.384
     - 0.062
     - 1.18
     - 0.42
   * - ``u_csr``
     - 1,034
     - 174
     - 0.92
     - 0.173
     - 0.000
     - 0.80
     - 0.00
   * - ``u_reseq.u_buffers``
     - 177
     - 177
     - 0.80
     - 1.000
     - 0.026
     - 0.77
     - 0.02
   * - ``u_link0..3.u_rx``
     - 679
     - 678
     - 3.96
     - 0.999
     - 0.166
     - 2.52
     - 0.52
   * - ``u_reseq.u_queues``
     - 803
     - 115
     - 0.63
     - 0.159
     - 0.001
     - 0.57
     - 0.01
   * - ``u_restart``
     - 106
     - 106
     - 0.54
     - 1.000
     - 0.000
     - 0.47
     - 0.00
   * - ``u_reseq.u_reader``
     - 446
     - 50
     - 1.30
     - 0.337
     - 0.117
     - 0.44
     - 0.34
   * - ``u_reseq.u_release``
     - 911
     - 79
     - 0.43
     - 0.090
     - 0.004
     - 0.35
     - 0.03
   * - ``u_axi``
     - 85
     - 85
     - 0.23
     - 0.518
     - 0.000
     - 0.19
     - 0.00

The free-running registers that waste most (all copies summed; "enable" where synthesis found a
load enable):

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - enable
     - changed (mean, max)
     - mW
     - clocked while holding (mW)
   * - ``u_store.capture``
     - 256
     - no
     - 0.087, 0.095
     - 1.32
     - 1.02
   * - ``u_store.rd_data``
     - 256
     - no
     - 0.168, 0.189
     - 1.63
     - 0.95
   * - ``u_linkN.u_tx.ack_fifo``
     - 208
     - yes
     - 0.000, 0.003
     - 0.95
     - 0.93
   * - ``u_csr.event_amount``
     - 168
     - no
     - 0.001, 0.044
     - 0.86
     - 0.75
   * - ``u_linkN.u_rx.rxw_data``
     - 128
     - yes
     - 0.184, 0.202
     - 0.70
     - 0.47
   * - ``u_linkN.u_rx.held``
     - 128
     - yes
     - 0.184, 0.202
     - 0.71
     - 0.47
   * - ``u_dist.dist_data``
     - 128
     - no
     - 0.184, 0.194
     - 0.73
     - 0.47
   * - ``u_linkN.u_rx.word``
     - 128
     - no
     - 0.288, 0.340
     - 0.97
     - 0.40
   * - line assemblers' ``line_seq``, ``line_length``, ``line_flow``
     - 192
     - yes
     - 0.002, 0.007
     - 0.88
     - 0.86
   * - ``u_linkN.u_tx.read_select``, ``timer``, ``held_low``, ``crc``
     - 256
     - mixed
     - 0.03 to 0.18
     - 1.36
     - 1.02
   * - ``u_linkN.u_rx.crc``, ``ack_param``
     - 104
     - mixed
     - 0.19, 0.007
     - 0.56
     - 0.41

Clock gates
-----------

The 380 gates of release 1.2 sit on tables, FIFO entries and counters, and their enables are
close to what their flops need: the link transmit FIFO entries are clocked in 2.2% of the
cycles and change in 1.1%, the line registers 4.5% against 2.3%, the counters 0.6% against under
0.1%. The coarse ones are the links' output and skid registers (enable high in 81% of the
cycles, the flops change in 19%), whose enable follows the PCS's ready, and the fabric output,
egress and ingress registers (37 to 38% against 17 to 19%), which load on every transfer of a
packet. A gate costs about 2.3 uW with its enable low.

.. list-table:: Gates with the most clock power spent on holding flops
   :header-rows: 1

   * - gates
     - count
     - flops
     - enable duty
     - flops changed (mean, max)
     - flops clocked while holding (mW)
   * - ``u_linkN.u_tx.u_skid_gate``
     - 4
     - 132
     - 0.811
     - 0.185, 0.210
     - 0.37
   * - ``u_linkN.u_tx.u_out_gate``
     - 4
     - 132
     - 0.809
     - 0.185, 0.210
     - 0.37
   * - ``u_gate_egress``
     - 1
     - 142
     - 0.373
     - 0.173, 0.361
     - 0.13
   * - ``u_reseq.u_reader.u_out_gate``
     - 1
     - 134
     - 0.384
     - 0.183, 0.198
     - 0.12
   * - ``u_dist.u_head_gate``
     - 1
     - 132
     - 0.373
     - 0.180, 0.193
     - 0.11
   * - line register words
     - 32
     - 1,024
     - 0.045
     - 0.023, 0.029
     - 0.10
   * - ``u_linkN.u_tx.g_fifo``
     - 64
     - 2,048
     - 0.022
     - 0.011, 0.014
     - 0.10

The FIFO entries are cheap to clock but not to hold: their 2,048 flops cost 2.45 mW, of which
2.2 mW are D toggles. Every entry's D pins hang on one write bus, which carries the store's read
data, and that data returns to zero after every read.

Clock tree
----------

.. list-table:: Clock buffers by branch
   :header-rows: 1

   * - branch
     - buffers
     - mW
     - clock share
   * - tree of ``clk`` (port to gates, free flops and SRAM clock pins)
     - 697
     - 9.79
     - 1.000
   * - below the gates of the line assemblers
     - 221
     - 0.24
     - 0.081
   * - below the gates of the egress reader
     - 64
     - 0.23
     - 0.257
   * - below the gates of the four link transmitters
     - 780
     - 0.69
     - 0.06
   * - below the egress gate
     - 24
     - 0.14
     - 0.373
   * - below the distributor's, queues', release loop's and CSR gates
     - 632
     - 0.19
     - 0.003 to 0.08
   * - tree of ``axi_clk``
     - 23
     - 0.17
     - 0.500

.. list-table:: Clock buffers by level (cells from the port, a gate counting as one)
   :header-rows: 1

   * - level
     - buffers
     - gates
     - mW
     - clock share
   * - 1 to 4
     - 17
     - 0
     - 0.64
     - 0.75 to 0.94
   * - 5
     - 31
     - 8
     - 0.87
     - 0.98
   * - 6
     - 69
     - 110
     - 1.57
     - 0.89
   * - 7
     - 264
     - 261
     - 2.68
     - 0.49
   * - 8
     - 1,541
     - 0
     - 5.90
     - 0.34
   * - 9 to 12
     - 519
     - 1
     - 0.60
     - 0.08

Four fifths of the clock network's power is in the free-running tree. It reaches 3,798 free
flops besides 380 gates and 16 SRAM clock pins, so most of its leaf buffers exist to clock flops
that hold. The branches below the gates run at their enables' duty and cost 1.6 mW together.

SRAMs
-----

The macro's energy is almost all in the clock edge of an access (36 to 48 pJ a port access of
the 512x32 macro at the typical corner). A port that is not enabled costs next to nothing, so an
access saved is about 4 to 6 uW a percent of the cycles.

.. list-table:: SRAM accesses on the workload (simulator, 9,318 cycles) against the function's demand
   :header-rows: 1

   * - memory
     - accesses
     - demand of the function
     - mW (sign-off run)
   * - retransmit store, writes
     - 6,594
     - two rows for each of the 3,297 fabric words accepted: 6,594
     - 5.28 for the four macros
   * - retransmit store, reads
     - 6,189 rows
     - the packet words sent on the links (12,779), less those that bypass the store on an idle
       link, plus replays: every row read is sent
     -
   * - reorder banks, writes and reads
     - 3,373 each, on each bank
     - one line for each of the 3,373 fabric_out words
     - 5.86 for the four banks
   * - descriptor table
     - 44 writes, 44 reads
     - descriptors that find no free head slot
     - 0.05
   * - free list
     - 2,628 writes, 2,376 reads
     - block allocation, release and the next-block links of the packets
     - 0.36

Every access serves the function: the store is read only on a link's request and each row read is
sent, and each reorder line is written once and read once. The SRAMs therefore offer no saving
by enables. Their data inputs toggle while no write happens (the bank DIN pins see 8.8 toggles a
cycle against 0.38 writes), but at 0.11 pJ a toggle that is about 0.1 mW a bank.

Buses that toggle with no reader
--------------------------------

- The links' FIFO write buses reach the 2,048 D pins of every entry, which take 2.2 mW of
  toggles. A bus carries the store's read data on a store fill and the distributor's data
  otherwise, so every word that the distributor sends to any link toggles all four links' entries.
- The store's read data (``u_store.rd_data``, 256 bits) returns to zero in every cycle without a
  read, and is read only when its valid bit is set.
- Each link's input word (``u_linkN.u_rx.word``, 128 flops in all) follows ``rx_data`` also when
  ``rx_valid`` is low (0.29 changes a cycle against 0.18 for the words taken).
- The reorder banks' write data moves on cycles without a write (above).

Plan
----

Release 1.2 must lose 7.9 mW. The plan, ranked by estimated saving:

.. list-table::
   :header-rows: 1

   * - fix
     - where
     - estimated saving (mW)
     - how it is shown to keep the function
   * - 1. Gate every free-running register that has a load enable, by that enable, through
       ``trk_clock_gate`` (about 1,900 flops).
     - links, line assemblers, buffer manager, queues, distributor, restart, CSR, AXI slave
     - 7.1
     - equivalence with the 1.2 RTL, a clock gate counted as a load enable; the locked bench
   * - 2. Clock tree: with those flops behind gates, the free-running tree keeps about a quarter of
       its sinks, and its leaf buffers shrink with them.
     - implementation (the same tree settings)
     - 3.0
     - sign-off timing, skew and insertion delay checks
   * - 3. Gate free registers that load every cycle where an enable keeps their value exactly:
       a register that loads zero when nothing is valid takes ``valid || value != 0``; event
       amounts, counters and backlog registers take the event that moves them, or the register
       not yet back at its rest value.
     - store read data, event amounts, distributor data and backlog, link timers
     - 2.5
     - as fix 1
   * - 4. Hold the links' FIFO write buses at zero when no entry is written, so that the
       distributor's data stops toggling the 2,048 entry D pins.
     - link transmitters
     - 1.0
     - equivalence with the 1.2 RTL; the locked bench
   * - 5. Size flops and buffers down within the slack that their paths keep, and fewer hold
       buffers where the tree brings clocks closer.
     - implementation
     - 0.5
     - sign-off timing
   * -
     - total
     - 14.1 (estimate)
     -

Together the estimate reaches 47.8 mW, 6.2 mW under the limit, so fixes 1 and 2 alone would
meet it if they deliver three quarters of their estimate. We leave out:

- the SRAM capture flops of the store (``u_store.capture``, 1.0 mW of holding), because they must
  share the macro's clock leaf within 0.15 ns with 0.45 ns of setup margin, and because their data
  is a macro output that a proof at the pins cannot follow;
- SRAM enables, which the counts above show are all needed;
- the links' output and skid registers, whose enable follows the PCS's ready: a finer enable
  would need a comparison of the next word with the present one on the link's output path.

The plan's review, with each fault's failing case, fix and covering test, is in
``doc/design_review.rst`` (Release 1.3).

Release 1.3
-----------

The patch (``lp/lp.patch``) gates 3,018 of the 3,883 free-running flops through 123 new gates,
and holds the links' FIFO write buses at zero when nothing is written. Layout run LP 9 and the
layout of whole run 12 come from the same sources and flow, and their sign-off power runs split
as below (mW).

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
   * - flops
     - 27.59
     - 15.81
   * - clock gates
     - 0.79
     - 1.16
   * - clock buffers
     - 11.46
     - 8.62
   * - other logic and hold cells
     - 10.48
     - 9.44
   * - SRAMs
     - 11.56
     - 11.56
   * - total
     - 61.87
     - 46.60

The free-running tree of ``clk`` falls from 697 buffers and 9.79 mW to 329 buffers and 5.42 mW,
and the clock power spent on holding flops from 17.4 mW to 6.3 mW. The registers that still hold
most under a running clock are the store's SRAM capture flops (1.0 mW, left free on purpose),
the distributor's output data, the receivers' input words (0.4 mW each, which no exact enable
covers) and the links' output and skid registers (0.35 mW each). The free flops' D pins still
take 4.5 mW of toggles, of which the line registers take 1.0 mW.

With every link up and no traffic (``make idle-power``, 3,000 cycles of the idle bench on the
same layouts), release 1.2 draws 32.2 mW (clock network 11.4, flops 20.8) and release 1.3
13.9 mW (clock network 7.4, flops 6.4). The idle figure has no limit.

Release 1.3's synthesized netlist has 61,467 cells, 739 more than release 1.2's 60,728, within
the locked ceiling of 62,000. Its own start in the frozen outline is 54.10 % utilization, 0.34
points above release 1.1's start at RTL freeze (53.76 %), which stays the figure that the
outline was sized for and that the own utilization check reads for every release.

