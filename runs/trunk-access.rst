Clock trunk pin access (layout runs 33 and 34)
==============================================

The clock trunks must run on Metal4 and Metal5 at double width from the root to the last buffer
level. After run 32 the own trunk-layer check still failed on two single-width Metal3 pieces of
3.12 um, 0.12 um past the 3 um that it counts as the way into a pin:

.. code-block:: text

   check_trunk_layers: FAIL 739 trunk nets, 6454 segments (Metal3 6 um, Metal4 65861 um, Metal5 112212 um), 2 off Metal4/Metal5, 2 under double width, 0 unrouted, 2442 pin access pieces under 3.0 um, 5 via landings inside a double-width end
   clk clknet_0_u_link1__00037_ trunk Metal3 0.200 3.12 161.52 1272.18 164.64 1272.18
   axi_clk axi_clk_delay_0_net22639 trunk Metal3 0.200 3.12 1291.92 19.74 1295.04 19.74

Both pieces come from the route stage. The ECO stage left them as they were.

Causes
------

The ``axi_clk`` tree is delayed at its root by nine ``sg13g2_buf_4`` so that its mean arrival
meets that of ``core_clk``. All nine were inserted at one point above the port and legalized into
a block of three by three cells, so the nine double-width nets between them had to leave and
enter pins that stood 3.84 um apart in each row. The output of ``axi_clk_delay_0`` found no free
Metal4 column above it and was reached on Metal3 from the east.

The link 1 jog lies at the input of ``clkbuf_leaf_3_u_link1__00037_``, one of five leaf buffers of
a gated branch of the link 1 transmit FIFO. Fifteen such branches have their root buffers within
a square of about 55 um there, and their double-width trunks fill Metal4 and Metal5. In run 32
the trunk had to continue north from that pin, and a signal net (``u_link1._00047_``) held Metal5
at the height where it would have turned, so the router went 3.12 um east on Metal3 to the next
free Metal4 column. In a scratch build with the new delay chain the same pin was reached from the west, and
the Metal4 column over it was taken by a short piece of the neighbouring trunk
``clknet_0_u_link1__00038_``, 0.48 um away.

Fixes
-----

* The tree step stands the delay buffers one row apart, upward from the fixed port buffer, each
  two sites west of the one below it, so that its input lies over the output that drives it. The
  buffers are fixed there, and each net of the chain is one upright Metal4 piece of 2.5 to 2.9 um.
* The ECO stage, after its own detailed route, decodes every trunk's wires and lists each piece
  that the trunk rule does not allow: a piece on Metal1 to Metal3 longer than pin access, or a
  Metal4 or Metal5 piece under double width that is not a via landing. Each such trunk loses its
  wires, and so does every other net with Metal4 or Metal5 wires within 6 um of the pin concerned.
  The trunks among them are routed first. This repeats up to three rounds.

The second fix needs no cell to move, so timing changes only through the rerouted wires.

Results
-------

Run 33 is a scratch build of commit d5b5715 at 8 threads. In its ECO stage the first round
removed the link 1 jog and routed 14 nets around the pin again. One of those, the trunk
``clknet_3_0__f_clk``, came back with a single-width Metal4 piece of 0.96 um elsewhere on its
route, which the second round removed:

.. code-block:: text

   trunk access, round 1: 1 trunk pieces off Metal4 and Metal5 or under double width
     clknet_0_u_link1__00037_: Metal3 piece from 157.92 1272.18 to 161.04 1272.18
     1 trunks and 14 nets around their pins routed again
   trunk access, round 2: 1 trunk pieces off Metal4 and Metal5 or under double width
     clknet_3_0__f_clk: Metal4 piece from 1028.64 1356.60 to 1029.60 1356.60
     1 trunks and 10 nets around their pins routed again
   trunk access, round 3: 0 trunk pieces off Metal4 and Metal5 or under double width
   check_trunk_layers: PASS 739 trunk nets, 6611 segments (Metal4 66258 um, Metal5 111920 um), 0 off Metal4/Metal5, 0 under double width, 0 unrouted, 2399 pin access pieces under 3.0 um, 6 via landings inside a double-width end

Each round's detailed route ended with 0 violations, and the antenna check after the ECO found
none.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 32
     - run 33
   * - trunk pieces off Metal4 and Metal5
     - 2
     - 0
   * - trunk pieces under double width
     - 2
     - 0
   * - flow's final setup, slow (ns)
     - +0.050
     - +0.061
   * - flow's final hold, fast (ns)
     - +0.090
     - +0.050
   * - ``core_clk`` skew and insertion (ns)
     - 0.377, 2.144
     - 0.408, 2.193
   * - worst SRAM to capture flop skew (ns)
     - 0.074
     - 0.075
   * - final utilization
     - 58.49 %
     - 58.53 %

The worst hold at the fast corner fell by 40 ps, to 50 ps of margin. The delay chain also moved
the tree step's mean arrivals of the two clocks from 0.052 to 0.029 ns apart.

Whole run 6 then failed on two marginal slew items elsewhere (``runs/whole-signoff.rst``). The ECO
stage's leaf buffer for the one unbuffered clock gate adds a trunk net, and in run 36 the repair
again took two rounds, on the same two nets:

.. code-block:: text

   check_trunk_layers: PASS 740 trunk nets, 6610 segments (Metal4 66262 um, Metal5 111912 um), 0 off Metal4/Metal5, 0 under double width, 0 unrouted, 2401 pin access pieces under 3.0 um, 6 via landings inside a double-width end

What was not checked: the repair routes the nets around a pin again without timing them before
the final report, so a rerouted signal net is judged only by the final timing and by sign-off.
