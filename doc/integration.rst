Integration
===========

``srio_trunk`` is one flat block in IHP SG13G2 with ten SRAM macros, clocked at 118 MHz
(``core_clk``, 8.474 ns) with its AXI4-Lite slave on ``axi_clk`` at half that rate. It joins four
Serial RapidIO links on its west edge to the switch fabric on its east edge. Behaviour at the ports
and registers is specified in *Lenzspitze-TRK interface*, and the structure behind it in
*Lenzspitze-TRK plan*.

The figures here come from layout run 37, which ``make signoff`` built from a clean checkout, and
from whole run 7, the sign-off run on that layout, which ended in SIGNOFF PASS. The open items are
listed at the end.

Outline and placement
---------------------

The die is 2,545.44 by 1,958.04 um (4,984,073 um2, 1.300:1). Its origin is the lower left corner,
and the LEF gives no offset (``FOREIGN srio_trunk 0 0``).

The block should be placed unrotated or mirrored. Its supply pins run upright on TopMetal1, the
layer's preferred direction, and the chip's TopMetal2 straps are expected to cross them. A 90-degree
turn would also put the Metal3 side pins on edges where Metal3 runs along the edge.

Pins
----

Every signal pin is a 0.20 um by 0.72 um rectangle that reaches 0.72 um into the die from its edge.
The north edge has no pins. Positions below are pin centres along the edge, in um from the origin,
read from the final DEF of layout run 37 (the same as in run 25; the LEF of the hand-off agrees with it on every pin).
Pins are spread at an even pitch over each stretch and snapped to the routing tracks, so the pitch
varies by one track.

.. list-table::
   :header-rows: 1
   :widths: 9 37 8 6 18 10 12

   * - Edge
     - Ports, in order
     - Layer
     - Pins
     - Centres (um)
     - Pitch (um)
     - Budget
   * - west
     - ``link0_*``: ``rx_valid``, ``rx_k[3:0]``, ``rx_data[31:0]``, ``tx_ready``, ``tx_valid``,
       ``tx_k[3:0]``, ``tx_data[31:0]``, north to south
     - Metal3
     - 75
     - y 1,943.34 to 1,466.22
     - 6.30 to 6.72
     - 3.4 ns, ``core_clk``
   * - west
     - ``link1_*``, same order
     - Metal3
     - 75
     - y 1,459.50 to 982.38
     - 6.30 to 6.72
     - 3.4 ns, ``core_clk``
   * - west
     - ``link2_*``, same order
     - Metal3
     - 75
     - y 975.66 to 498.54
     - 6.30 to 6.72
     - 3.4 ns, ``core_clk``
   * - west
     - ``link3_*``, same order
     - Metal3
     - 75
     - y 491.82 to 14.70
     - 6.30 to 6.72
     - 3.4 ns, ``core_clk``
   * - east
     - ``fabric_in_valid``, ``fabric_in_ready``, ``fabric_in_sop``, ``fabric_in_eop``, the same
       four of ``fabric_out``, then ``fabric_in_empty`` and ``fabric_out_empty`` alternating bit by
       bit, then ``fabric_in_data`` and ``fabric_out_data`` alternating bit by bit, most
       significant bits first, north to south
     - Metal3
     - 272
     - y 1,943.34 to 14.70
     - 6.72 to 7.14
     - 4.2 ns, ``core_clk``
   * - south
     - ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_out[15]``, then ``test_mode``,
       ``scan_en``, ``rst_n``, west to east
     - Metal2
     - 35
     - x 27.36 to 1,215.36
     - 34.56 to 35.04
     - see below
   * - south
     - ``clk``
     - Metal4
     - 1
     - x 1,252.80
     -
     - clock
   * - south
     - ``axi_clk``
     - Metal4
     - 1
     - x 1,292.64
     -
     - clock
   * - south
     - ``axi_rst_n``, then the AXI4-Lite write address, write data, write response, read address
       and read data channels in the order of *Lenzspitze-TRK interface* (Ports), west to east
     - Metal2
     - 113
     - x 1,318.08 to 2,530.08
     - 10.56 to 11.04
     - 7.6 ns, ``axi_clk``

The budget is the input and output delay that the chip's side may take, counted from the mean
clock arrival at the block's registers, so that the block's own insertion delay cancels out. The
minimum delay is 0 everywhere. What is left inside the block for setup is 4.82 ns behind the link
ports, 4.02 ns behind the fabric ports and 9.10 ns behind the AXI4-Lite ports.

The test and reset pins have budgets of their own:

* ``scan_in[14:0]`` and ``scan_out[14:0]`` take 2.1 ns on ``core_clk`` in functional mode, and
  ``scan_in[15]`` and ``scan_out[15]`` 4.2 ns on ``axi_clk``, because the stitched chains reach
  them in that mode too.
* ``rst_n`` and ``axi_rst_n`` reach only the first stage of their synchronizers in functional mode.
  Their paths are bounded at 4.2 ns without clock latency and have no hold check.
* ``scan_en`` and ``test_mode`` are held at 0 in functional mode and at 1 in shift mode.
* In shift mode every port takes 10 ns of the 40 ns period.

The budgets assume that every input is driven by an ``sg13g2_buf_2``, each clock by an
``sg13g2_buf_8``, and that every output drives 20 fF. Transitions must stay within 1.0 ns on data
pins and 0.5 ns on clock pins. Every input enters a port buffer, and every output comes from a flop
through a buffer.

Supplies
--------

The block has one supply pair, VDD and VSS at 1.2 V nominal. The grid runs on Metal1 rails,
Metal5 straps and TopMetal1 straps, and the TopMetal1 straps are the block's supply pins:

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width
     - Centres (x)
     - Extent (y)
   * - VDD
     - TopMetal1
     - 33
     - 2.2 um
     - 85.68 um to 2,504.88 um, every 75.6 um
     - 11.12 um to 1,946.92 um
   * - VSS
     - TopMetal1
     - 33
     - 2.2 um
     - 47.88 um to 2,467.08 um, every 75.6 um
     - 10.71 um to 1,947.33 um

The straps alternate, 37.8 um apart. The grid expects to be fed from above. The chip's TopMetal2
straps should cross the block horizontally and join each strap they cross by TopVia2. TopMetal2 is
left entirely to the chip, and the abstract has no shape on it.
TopMetal1 is taken by the block across its whole outline, so the chip routes nothing on it there.

Static IR drop in whole run 7 was 1.07 mV (0.09%) on VDD and 0.96 mV (0.08%) on VSS, at the
workload power below, with ideal supplies at all 33 pin shapes of each net. The block therefore
takes about 3% of the 3% rail limit on each rail. The chip's drop down to the pins comes on top,
and must stay under 34.9 mV on VDD and 35.0 mV on VSS for the rail limit to hold at the cells.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Period
     - Insertion delay in the block
   * - ``clk``
     - ``core_clk``
     - 8.474 ns
     - 2.193 ns (skew 0.408 ns)
   * - ``axi_clk``
     - ``axi_clk``
     - 16.948 ns
     - 1.821 ns (skew 0.012 ns)

Insertion delay and skew are from the own clock tree check on layout run 37, at the slow corner
with sign-off's extraction.

``axi_clk`` is ``clk`` divided by two, and the divider sits outside the block. The block times the
two clocks as related, with no synchronizers between them, and it was signed off with no offset
between them at its pins. The chip must therefore bring both to the block's pins with their rising
edges aligned. The two trees inside the block are balanced to each
other. The paths between the two domains lie wholly inside the block, and the Liberty views do not
show them. An offset between the clocks at the pins must therefore be judged by flat timing with
the netlist and the SPEF, not by the views.

The Liberty views give each clock pin's tree delay (``min_clock_tree_path`` and
``max_clock_tree_path``), so the chip's tree builder can balance the block against its own sinks.
Their arcs count from the clock pins and include the block's tree.

Resets
------

``rst_n`` passes a two-flop synchronizer in the core domain, for assertion and release, then
three more flops, and the core logic uses the last. The AXI slave takes the second stage as its
warning and sees the core reset end only when the last stage has released, so it stops taking
addresses three core cycles before the core enters reset and resumes after the core has left
it. ``axi_rst_n`` passes a two-flop synchronizer in the ``axi_clk`` domain and resets only the
AXI slave. In ``test_mode`` both pins drive their reset nets directly.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - core (``rst_n``)
     - Every datapath structure, the configuration and the counters clear. ``LINK_ENABLE`` is 0,
       so the links stop until software enables them again. While the reset lasts
       ``fabric_in_ready``, ``fabric_out_valid`` and every ``linkN_tx_valid`` are low, received
       link words are dropped and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
       are low. An access taken before the reset and not yet answered by the core gets SLVERR,
       with read data 0.
   * - AXI (``axi_rst_n``)
     - The AXI slave returns to idle between whole accesses. A request already passed to the
       registers completes or not as a whole. Traffic and configuration are untouched.

Every core reset ends with a trunk restart with the far end (*Lenzspitze-TRK interface*, Trunk
restart), in which both ends return every flow to sequence 0. The chip must hold ``rst_n`` low for
at least 128 ``clk`` cycles (1.085 us), and a link's flight time through both PCS and SerDes, one
way, must stay under that, so that nothing sent before the reset is still on a link when the
first link starts again.

From release 1.2 the restart ends with a fourth trunk-restart command, finish (cmd 011). The reset
end sends it once every link enabled at it has been acknowledged, or, when both ends were reset,
once the other end's finish has arrived, and the far end runs again only when it arrives, so software may enable links at the two ends in any order and may reset an end
again at any time. Release 1.1 had two rules for software here (enable the same links at both
ends before traffic, and never reset an end again during its restart), and both fall away. A
release 1.1 end ignores finish, so both ends of a trunk must run the same release.

Software therefore reads ``ID`` at both ends of the trunk before it enables the first link, each
through that end's own register port, and compares bits 7:0, the trunk-restart revision. Release
1.1 reads 0x5254_0100 and release 1.2 reads 0x5254_0101. Only when the two revisions are equal are
links enabled, and otherwise every link of the trunk stays disabled at both ends, since neither
restart can complete against the other. The check is repeated after either switch is loaded with
a new release.

When a link
stays down after a restart that ended by its timer, software running releases 1.1 to 1.3 should
disable that link, because their link pick still counts it while it is enabled. Release 1.4
picks only links that are up.

Scan
----

Every flop is a scan flop, on one of 16 chains. No chain crosses a clock, and none ends on a
synchronizer's first stage. The lengths are those of the stitching in layout run 37.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Ports
   * - 0 to 14
     - ``core_clk`` (``clk``)
     - 842, except chains 7 and 14 with 843
     - ``scan_in[n]``, ``scan_out[n]``
   * - 15
     - ``axi_clk``
     - 84
     - ``scan_in[15]``, ``scan_out[15]``

In shift, ``scan_en`` and ``test_mode`` are held at 1 for the whole shift, and both clocks are
timed at a period of 40 ns with rising edges aligned. A pattern therefore takes 843 shift cycles.
``test_mode`` bypasses both reset synchronizers, so the reset pins reach the flops directly and
must be held high while shifting. ``scan_en`` also drives the test enable of every clock gate, and
the SRAM enables are forced off while it is high. In functional mode both are held at 0.

Timing views
------------

Sign-off times both modes at three corners, and the hand-off has a Liberty view and a SPEF for
each. Every view was written in a session with its corner alone.

.. list-table::
   :header-rows: 1

   * - View
     - Cells
     - SRAMs
     - Capacitance
     - Cell derate (early, late)
     - Net derate (early, late)
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times nominal
     - 0.95, 1.12
     - 0.95, 1.05
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
     - 0.95, 1.05
     - 0.95, 1.05
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times nominal
     - 0.91, 1.05
     - 0.95, 1.05

The derates are 5% of on-chip variation, with end-of-life aging added on the late side at the slow
corner and on the early side at the fast corner. They are folded into the Liberty views. A chip that
derates every cell must leave the block's instance out, or its arcs are derated twice. The SDC of
each mode holds the slow corner's derates. The aging script sets those of any corner whose name is
given in the Tcl variable ``aging_corner`` or the environment variable ``SIGNOFF_CORNER``, and the
widest of all three when neither is set.

The extraction rules of the kit are nominal only, so the slow and fast SPEF are the nominal
extraction with the capacitance unit scaled by 1.12 and 0.88, as sign-off takes its extraction
corners. The Liberty views leave out the driving cells of the ports, so the chip's own drivers time
them. The SDC files keep the drivers and loads given above.

Power
-----

Whole run 7's power check ran the bench's workload on the final netlist at the functional period,
at the typical corner with extracted parasitics. It passed all four items.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - total
     - 61.1 mW
   * - clock tree
     - 12.1 mW
   * - registers
     - 27.5 mW
   * - SRAM macros (10)
     - 11.6 mW
   * - other logic
     - 9.9 mW
   * - leakage, in the total
     - 0.022 mW

The activity comes from a run without cell delays, so glitch power is left out.

Release 1.3
-----------

Release 1.3 has exactly release 1.2's function at lower power, and replaces it pin for pin: the
same outline, ports, pins and pin order, the same supply pins and TopMetal1 grid, and the same
``ID`` (0x5254_0101), so software cannot tell the two apart. Its RTL gates the clocks of the
registers that release 1.2 clocked on every cycle, with each gate open in reset and in scan
shift, and is proved equal to release 1.2's RTL at the ports. It is a new layout, so its
netlist, parasitics and timing views are its own and the chip's timing must be run again with
them. Scan has the same 16 chains on the same ports; the order of flops along a chain follows the
new placement, as it does in any layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - power, sustained workload, typical corner
     - 61.9 mW
     - 46.6 mW
   * - power, all links up and idle (own measurement)
     - 32.2 mW
     - 13.9 mW

The figures of release 1.3 come from layout run LP 9, built again unchanged in whole run 12 and
in whole run 13, the release run of 1.3 (``runs/power.rst``, Release 1.3).

Release 1.4
-----------

Release 1.4 is a new layout of its own RTL in release 1.3's outline and replaces it pin for pin:
the same outline, ports, pins and pin order, and the same supply pins and grid. On the
sustained workload at the typical corner it takes 47.610 mW against 46.6 mW for release 1.3
(layout run 14, whole run 19), above its goal of 47.5 mW, and that layout has one Metal4 spacing
error at a widened clock-trunk landing, so it is not signed off (``runs/release14.rst``). Its
views and release check have not been run yet. What changes for software:

* ``ID`` reads 0x5254_0102. Software compares bits 7:0 at both ends as before, so a 1.4 end
  faces only a 1.4 end. A 1.2 or 1.3 end ignores request again, the new trunk-restart command,
  and a restart between the two would wait for its timer on every link still to be asked.
* ``FABRIC_IN_DROPS`` (0x0E0) counts ``fabric_in`` words without ``sop`` taken while no packet
  was open. After a core reset the rest of a packet that the reset cut is dropped up to the next
  ``sop`` and counted there. A fabric that keeps to the framing never moves it.
* ``EARLY_ACCEPTS n`` (0x0E4 + 4n) counts packet-accepted symbols on link n that named a packet
  whose end had not been sent. Each starts the link's output error recovery and releases
  nothing, and the packet is sent again whole. A conforming partner never moves it. A link whose
  counter keeps growing has a partner that accepts packets early, and software should disable
  it.
* The link pick takes only links that are up. After a trunk restart that ended by its timer, a
  link enabled at this end only stays down and gets no packets, so the rule to disable such a
  link falls away.
* After a restart in which the far end's finish was lost, a link that software enables within
  the next ``ACK_TIMEOUT`` no longer starts a new restart (review E12 is closed).
* ``GAP_TIMEOUT`` must exceed ``ACK_TIMEOUT`` plus a maximum packet, a link-request exchange and
  a replay. The reset values keep that margin.
* An acknowledge count that completes while a packet is still flowing waits for the packet's
  end, so small ``ACK_TIMEOUT`` values no longer cut every packet.
* Under overload of short packets on all four links above line rate, while three finished lines
  wait at the reorder write port, and near the end of the reorder buffer's room, more packets are
  answered with packet-retry, which ``RETRIES n`` counts. At line rate the write port refuses
  nothing. Every answer that a counter counts has been sent.
* The gap timer forces a head only once it has been queued for a whole window, so a lost
  packet's successor waits at least one window, longer than in release 1.3, and at most one and
  a half when it is first in the forcing order. Normal releases of other flows no longer hold it
  back: the timer runs while any head waits.
* A packet whose descriptor is queued is never forced past, so ``LATE_DROPS`` counts only packets
  that are queued after their flow was forced past them. Before a head whose flow has packets in
  the descriptor table is forced, the design reads the table for it while it waits. From the gap
  timer's half mark on, refills of the head flops wait for that reading while it can still make
  the head a candidate, for at most 280 cycles with the table full, but never leave a link with
  fewer than two descriptors in its head flops and on their way, so releases slow down there and
  do not stop.

Hand-off files
--------------

``make views`` writes the items of all three releases and fails when one is missing or empty:
those of release 1.1 into ``build/srio_trunk/views``, those of release 1.2, the ECO layout, into
``build/srio_trunk_eco1/views`` under names that begin with ``srio_trunk_eco1`` in place of
``srio_trunk`` (``srio_trunk_eco1.gds``, ``srio_trunk_eco1_slow.lib`` and so on), and those of
release 1.3 into ``build/srio_trunk_lp/views`` under names that begin with ``srio_trunk_lp``. The cell and its
ports keep the name ``srio_trunk`` in all three, and the pins, their order and the outline are the
same, so the chip takes release 1.2 or 1.3 in place of 1.1 without other change. Session logs go to ``logs``.
Each timing view is written in a session of its own corner, because with several corners loaded
the fast view takes the slow corner's delays. In release 1.3's views the first entry of the
clock-to-output table of ``fabric_out_valid`` reads 1.23 ns fast, 1.84 ns typical and 2.94 ns
slow. Release 1.1's views were written in the clean checkout of whole run 7, and those of releases
1.2 and 1.3 in the clean checkout of whole run 13 (``views: PASS, 15 items`` for each).

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - File
     - Contents
     - Made by
   * - ``srio_trunk.gds``
     - the layout, merged with the cells' and SRAMs' own layouts
     - ``make final``, copied by ``make views``
   * - ``srio_trunk.lef``
     - abstract: signal pins on their edges and layers, the TopMetal1 supply pins, obstructions
       over the whole outline on Metal1 to Metal5 and TopMetal1, nothing on TopMetal2
     - ``make views``
   * - ``srio_trunk.v``
     - final netlist, without fill cells
     - ``make views``
   * - ``srio_trunk.pg.v``
     - final netlist with supply connections, without fill cells
     - ``make views``
   * - ``srio_trunk_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of the functional mode, aging derates included
     - ``make views``
   * - ``srio_trunk_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics at the three extraction corners (``typ`` is the final stage's extraction)
     - ``make views``
   * - ``srio_trunk_func.sdc``, ``srio_trunk_shift.sdc``
     - constraints of each mode, written by the timer at the slow corner after the clock tree,
       with the port budgets counted from a register near the mean clock arrival
     - ``make views``
   * - ``aging.tcl``
     - derates of each corner
     - ``make views`` (copy)
   * - ``layers.tcl``
     - routing layers and the clock trunk rule
     - ``make views`` (copy)
   * - ``trunk_segments.txt``
     - every clock trunk segment with its layer, width and length
     - ``make views`` and ``make own-checks``

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Figure
     - Run
   * - extra DRC rule groups
     - not part of whole runs, as the release bars allow for a block of over 10,000 cells; clean
       on the layouts of releases 1.1, 1.2 and 1.3, not finished on 1.0 and not yet run on 1.4
       (README)
     - separate run
   * - link that stays down after a timed-out restart
     - releases 1.1 to 1.3 still count it in the link pick while enabled, so software disables
       it; release 1.4 picks only links that are up (*Lenzspitze-TRK interface*, Trunk restart,
       Special cases)
     - design review of release 1.2 (E5), closed in release 1.4
   * - packet accepted before its end
     - outside the link protocol; releases 1.1 to 1.3 can corrupt the packet or stall the link,
       and release 1.4 starts the link's recovery and counts it in ``EARLY_ACCEPTS n``
       (*Lenzspitze-TRK interface*, Link behaviour)
     - mutant 101, specification
   * - gap timer behind a refused packet
     - when two links refuse for room and no candidate leads both, a forced release can skip a
       packet waiting at the partner behind one of the refused packets (*Lenzspitze-TRK
       interface*, Reorder buffer and release); review M1's case with one refusing link is mended
     - release-loop model
   * - gap timer beside refusing links
     - links that are refused for room and then take their packets can keep clearing the timer at
       each expiry while a lost packet's successor waits, and a young candidate first in the
       forcing order holds back an old one (reviews P2 and P3)
     - design review of the fourth change
   * - refusals for write-port load
     - above line rate, a packet refused for the write port's load keeps no refused tag, so its
       successor can be forced after a window while it is still being offered (review P7)
     - design review of the fourth change
