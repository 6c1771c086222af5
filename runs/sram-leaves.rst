SRAM clock leaves and the clock skew (layout runs 6 to 25)
==========================================================

Review finding 9 asks that each 512-deep SRAM and its capture flops be clocked within 0.15 ns of
each other, because the read path into the capture flops has under half a nanosecond to spare. In
run 5 the tree builder left the capture flops of one macro on several leaves, spread over about
0.3 ns, and buffers in front of the macro's clock pin could only bring it to 0.169 ns of the worst
of them.

Runs 6 and 7
------------

From run 6 on, every such macro gets a sub-tree of its own after the tree is built: one root buffer
beside the macro drives the macro's clock pin and a copy of the capture flops' clock gate (or a
plain buffer for the flops without one), and a small tree of ``sg13g2_buf_8`` under it. The
capture flops then lie within 10 ps of each other, and the macro within 0.112 ns of them. The
global route of run 6 showed two faults of the new structure:

.. code-block:: text

   u_reseq.u_reader.u_capture_gate.u_cell_u_reseq_u_bank1_u_macro/GCLK    0.50    0.67   -0.17 (VIOLATED)
   clkbuf_4_2_0_clk/X                        8      9     -1 (VIOLATED)

The gate copy, the library's only clock gate cell, cannot drive the wires to four leaf buffers
within the 0.5 ns clock transition limit, and the roots were hung on tree nets that already had
eight loads. Run 7 puts a buffer beside each gate copy and moves a root to a sibling net with a
free load, or behind a joint buffer where the whole level is full. Both faults were gone, but the
routed skew rose from 0.397 ns to 0.593 ns, against the limit of 0.6 ns.

Runs 8 to 13
------------

Run 8 halved the tree builder's skew bound to 0.15 ns and let a root move up only while that
brought its flops nearer their old latency. It was judged at the tree stage and not routed: the
builder's own figure stayed at 171.7 ps, and the banks' capture flops still lay 0.2 ns apart.
Runs 9 and 10 placed each root on a nearby tree net chosen by its arrival. Run 9's search offered
nets behind other clock gates, which would have gated an SRAM's clock by an unrelated enable, so
from run 10 on the candidates come from the same clock source only. Routed arrivals of run 10
showed that the sub-trees were the ends of the spread: the flops of one bank at 1.575 ns and those
of another at 2.164 ns, while the other registers lay between 1.65 and 2.0 ns. Runs 11 to 13 aimed
the roots at the tree's mean latency, by timing, by prediction with delay buffers, and without a
root buffer. They failed at the tree stage (setup -0.21 to -0.76 ns there), because a gate copy,
its buffer and a leaf add 0.5 to 0.8 ns, so nets early enough lie near the root of the tree and
have no free load nearby. None of them was routed.

Run 14
------

Each root now starts on the net that fed the original capture gate, the point where the tree
builder had balanced those flops, and moves up one level at a time only while that brings the
flops nearer their old latency.

.. code-block:: text

   u_reseq_u_bank0_u_macro: sub-tree fed from clknet_leaf_1_clk (5 loads), flops at 1.593 ns, before 1.803 ns
   u_store_u_ram0_u_macro: sub-tree fed from clknet_4_1__f_clk (8 loads), flops at 1.944 ns, before 1.795 ns
   check_clock_tree: PASS core_clk skew 0.500 ns insertion 2.095 ns, axi_clk skew 0.016 ns insertion 1.869 ns
   check_macro_skew: PASS 8 macros, worst skew to a capture flop 0.082 ns (limit 0.15 ns)

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk skew
     - Worst SRAM to capture flop
     - Clock transition and fanout
   * - 5
     - 0.439 ns
     - 0.169 ns
     - met
   * - 6
     - 0.397 ns
     - 0.112 ns
     - 0.67 ns at four gate copies, fanout 9 at one net
   * - 7
     - 0.593 ns
     - 0.129 ns
     - met
   * - 10
     - 0.589 ns
     - 0.086 ns
     - met
   * - 14
     - 0.500 ns
     - 0.082 ns
     - met

The latest registers of run 14 are the capture flops of retransmit store 0 (2.095 ns routed), whose
root could not move up without losing time on the long wire, and the earliest are ordinary store
flops at 1.595 ns. Skew and insertion delay are the project's own measure (every register and macro
clock pin, late arrival at the slow corner with the aging derates); sign-off judges clock slew and
port skew on its own.

Runs 16 to 25
-------------

Run 16 took run 14's flow to the RTL with the receiver fix. The synthesized netlist moved a little,
and the sub-trees came out far apart:

.. code-block:: text

   u_reseq_u_bank3_u_macro: sub-tree fed from clknet_0_clk (4 loads), flops at 1.303 ns, before 1.684 ns
   u_reseq_u_bank2_u_macro: sub-tree fed from clknet_1_0__f_clk (6 loads), flops at 2.050 ns, before 1.727 ns
   check_clock_tree: FAIL core_clk skew 1.082 ns insertion 2.355 ns

Two roots climbed to the top of the tree, and their long wires slowed a quarter of the registers
(2,900 of them between 2.15 and 2.35 ns). A sub-tree of a gate copy, its buffer and a leaf is too
deep to meet the tree's latency from any net near the macro, so the method depends on where the
tree builder happens to put its nets. From run 18 on it is replaced:

- Before the tree is built, each reorder bank's capture flops get a copy of the shared capture
  gate beside them. The tree builder then balances that gate's branch like any other, and the
  bank's flops lie within 11 ps of each other.
- After the tree, the retransmit stores' capture flops (no gate) move to a root buffer and leaves
  of their own, hung one level above the net that fed most of their old leaves, so that they keep
  their depth.
- Buffers in front of each SRAM's clock pin then bring it to the middle of its flops.

Runs 19 to 25 closed what that left: the tree's slew bound (0.25 ns gave 0.61 ns of slew on upper
trunk nets at global route, 0.27 ns gave none), single-width trunk wire (the trunks are now routed
first, and the clock pins stand 40 um apart with the axi_clk port buffer fixed above its pin), and
setup into the banks' write ports that detailed routing took away (0.1 ns of margin at global route
and an ECO stage on extracted wires).

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk skew
     - Worst SRAM to capture flop
     - Trunk pieces off Metal4/5 or narrow
   * - 16
     - 1.082 ns
     - 0.082 ns
     - 18
   * - 18
     - 0.369 ns
     - 0.210 ns (stores)
     - 10
   * - 21
     - 0.505 ns
     - 0.088 ns
     - 9
   * - 22
     - 0.500 ns
     - 0.091 ns
     - 1
   * - 23
     - 0.504 ns
     - 0.087 ns
     - 3
   * - 25
     - 0.352 ns
     - 0.103 ns
     - 2 (Metal3 jogs of 3.84 and 3.12 um)

The two jogs of run 25 stay open: both lie within 4 um of a pin of their net, just past the 3 um
that the trunk check counts as pin access.


Extracted wires (runs 28 and 29)
--------------------------------

The figures above were timed on the router's own extraction. Once the flow took OpenROAD's
extraction with the slow corner's capacitance, as sign-off reads it (``runs/correlation.rst``),
the same DEF of run 25 read differently:

.. code-block:: text

   router's extraction:    core_clk skew 0.352 ns insertion 1.892 ns, worst macro 0.103 ns
   sign-off's, slow:        core_clk skew 0.531 ns insertion 2.159 ns
   run 28, sign-off's:      u_store.u_ram3.u_macro clock 1.788 ns, skew +0.146 to +0.173 ns (FAIL)

The tree step balances each macro against its flops on estimated wires, and routing had moved
store macro 3 0.16 ns ahead of the middle of its flops and macro 1 0.13 ns behind. The ECO stage
now measures each 512-deep macro on the extracted wires and, where the macro's clock lies more
than half a buffer step (0.05 ns) from the middle of its capture flops, puts one ``sg13g2_buf_2``
in front of the macro's clock pin (macro early) or in front of the root of its capture branch
(macro late). Skew here is the capture flops' clock minus the macro's, as the own check prints it. Run 29 added four such buffers (stores 0 and 3 at the macro, stores 1 and 2 at the
branch root):

.. list-table::
   :header-rows: 1

   * - Macro
     - Run 28 (ns)
     - Run 29 (ns)
   * - ``u_store.u_ram0``
     - +0.072 to +0.091
     - -0.078 to -0.059
   * - ``u_store.u_ram1``
     - -0.132 to -0.117
     - +0.005 to +0.020
   * - ``u_store.u_ram2``
     - -0.095 to -0.080
     - +0.044 to +0.059
   * - ``u_store.u_ram3``
     - +0.146 to +0.173
     - +0.013 to +0.040
   * - ``u_reseq.u_bank1``
     - -0.123 to -0.105
     - -0.123 to -0.105

The reorder banks' capture flops hang behind gate copies with no branch root of their own, so a
late bank cannot be corrected this way. Bank 1 stays at -0.123 ns, inside the bound. Run 29's
core_clk skew on the slow extraction is 0.551 ns against the 0.6 ns limit, and its insertion
delay 2.177 ns.
