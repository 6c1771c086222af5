Flow and sign-off timing correlation (layout run 28)
=====================================================

Whole run 3 failed hold at the fast corner by 0.026 ns behind ``link0_rx_data``, where the
flow's last report had shown +0.060 ns on the same DEF. The ECO stage had repaired on routed
wires without parasitics (STA-9772 in its log), so it never saw the miss.

Cause
-----

We read sign-off's own timing script and log in its run folder. It times one corner at a time
in its own session: the corner's Liberty, the SPEF of an OpenROAD extraction with the kit's
rules (capacitance unit 1.12 pF at slow and 0.88 pF at fast, since the rules hold one nominal
corner), then the mode's SDC, and the SPEF once more. The aging script then sets the derates of
that corner alone (1.12 late at slow, 0.91 early at fast), and the port budgets count from the
mean register arrival on extracted wires. A probe that repeats this in one session on the DEF of
whole run 3 gave exactly sign-off's figures (+0.1268 ns setup, -0.0264 ns hold).

The flow's sessions differed in three ways, each measured on that DEF with the rest held equal:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Session
     - Hold at fast (ns)
     - Setup at slow (ns)
   * - sign-off's slack check
     - -0.0264
     - +0.1268
   * - flow's final report as it was (router's extraction, SDC read before the wires, corners mixed)
     - +0.0600
     - not read
   * - sign-off's SPEF, SDC read before the wires, corners mixed
     - -0.0373
     - not read
   * - sign-off's SPEF, SDC read again after the wires, corners mixed
     - -0.0629
     - +0.0814
   * - sign-off's SPEF, one scene for each corner with its own mode
     - -0.0254
     - +0.1286
   * - router's extraction scaled per corner, one scene for each corner
     - +0.0600
     - +0.0874

The router's own extraction reads about 3% more capacitance than OpenROAD's on the same
layout (median 2.5%, clock root net 11%), and that alone put link-input hold 86 ps on the
optimistic side. A session with both corners in one mode takes the widest derates of both, which
left hold 36 ps pessimistic. The reference register chosen before the wires were read moved
the port budgets by another 0.03 to 0.04 ns.

Fix
---

* ``flow/extract.tcl``: routed layouts are extracted by OpenROAD from their DEF with the kit's
  rules, and slow and fast copies get the capacitance unit of their corner.
* ``flow/scenes.tcl``: after routing, func and shift are each timed at the slow and the fast
  corner in a scene of their own (four modes), with the SDC read again once the wires are in.
* The ECO stage repairs in these four scenes on the extraction of the routed database, and the
  final report (``flow/timing.tcl``, ``timing.rpt`` in the layout folder) times the same way.

Result on one DEF (layout run 28)
----------------------------------

The flow's final report and sign-off's slack check (``signoff run --only slack,electrical``)
on the same DEF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - worst setup, func, slow
     - +0.0844
     - +0.0849
     - 0.5
   * - worst setup, shift, slow
     - +25.6975
     - +25.6990
     - 1.5
   * - worst hold, func, fast
     - +0.0923
     - +0.0921
     - 0.2
   * - worst hold, shift, fast
     - +0.0923
     - +0.0921
     - 0.2
   * - worst bank write port (``u_bank3`` ``A_DIN[28]``), func, slow
     - +0.0844
     - +0.0849
     - 0.5
   * - worst link-input hold (``link0_rx_data[20]``), func, fast
     - +0.0926
     - +0.0929
     - 0.3
   * - worst fabric-input hold, func, fast
     - +0.1119
     - +0.1123
     - 0.4
   * - worst AXI4-Lite input hold, func, fast
     - +0.1192
     - +0.1206
     - 1.4
   * - worst scan-input hold, func, fast
     - +0.0926
     - +0.0929
     - 0.3

Every figure agrees within 2 ps. The AXI4-Lite row names different endpoints on the two sides
(``s_axi_wdata[3]`` in the flow, ``s_axi_wstrb[1]`` at sign-off), which lie 1.4 ps apart.

Hold at the port registers
--------------------------

With the link-input miss visible, the ECO's hold repair put delay cells behind the port
buffers of the 18 endpoints that missed its 0.03 ns margin (289 hold cells in all, 57 cells
resized), with setup, slew and capacitance timed in the same four scenes. Sign-off's
electrical check passed (19 of 19), and every input family holds at the fast corner in both
modes:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Inputs
     - func, fast (ns)
     - shift, fast (ns)
   * - link
     - +0.0929
     - +0.0929
   * - fabric
     - +0.1123
     - +0.1123
   * - AXI4-Lite
     - +0.1206
     - +0.1206
   * - scan
     - +0.0929
     - +0.0929

No hold margin was taken from another path and no budget was changed.

Setup margin of the ECO
-----------------------

The residual flow-to-sign-off error is under 2 ps, so the ECO's setup margin of 0.05 ns no longer
covers correlation. It covers the ECO's own routing: the repair times the nets it changes on
estimated wires, and in run 28 its last estimate (+0.056 ns into ``u_bank3`` ``A_DIN[28]``)
moved by +0.028 ns once they were routed and extracted. The margin stays at 0.05 ns, which keeps
that movement inside positive slack in either direction.

Not checked
-----------

The comparison covers one DEF (run 28) and the worst path of each figure. The typical corner
is timed by sign-off only.
