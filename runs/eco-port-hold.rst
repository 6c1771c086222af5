ECO stage and the hold miss behind the link inputs (layout runs 25 to 27)
=========================================================================

Run 25 added an ECO stage after detailed routing: extraction, setup and hold repair on the routed
database, legalization of new and resized cells only, and detailed routing of the touched nets.
Its final report read setup +0.089 ns at the slow corner and hold +0.060 ns at the fast one, and
whole sign-off run 3 on that layout met setup in both modes but not hold:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.026365 ns (at least 0), link0_rx_data[16] to u_link0.u_rx.word[16]$_DFF_P_/D; 5 of 25717 endpoints miss

The path is an input port into its first register. Sign-off counts the port budget from the clock
arrival of a register near the mean latency, at 0.6965 ns at the fast corner, and clocks the
capturing register at 0.9033 ns. A session of the flow with both corners loaded counted from
0.6098 ns and clocked the register at 0.7600 ns, so it saw +0.041 ns.

Reading the ECO stage's log again showed a second fault: the timer warned that the wires had no
parasitics (STA-9772), because extraction only writes them and they must be read back from the
SPEF. Run 25's repairs were therefore made on unloaded wires. The committed stage is still the one
of run 25, because it made the layout that was signed off; the fault is listed in
``signoff/pending``.

Runs 26 and 27 tried the cure in a scratch build. Each repair ran with one corner loaded, slow for
setup and fast for hold, with the SPEF read back and the constraints read again after it. Run 27
added 0.1 ns of hold margin at the first registers behind the data inputs (115 hold buffers).
Sign-off's slack and electrical checks on run 27 were worse than run 25:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at sign-off
     - Hold at sign-off
     - Slew over 1.0 ns
   * - 25
     - met
     - -0.026 ns, 5 endpoints
     - none
   * - 27
     - -0.071 ns, 22 endpoints into the banks' write ports
     - -0.002 ns, 1 endpoint
     - 19 pins, up to 1.471 ns behind input buffers

The flow's own report on run 27 read setup +0.034 ns, so sign-off timed the banks' write ports
about 0.1 ns worse than the flow, and the hold buffers on the input nets loaded the port buffers
past the slew limit. Neither change was kept. Not tried yet: a hold repair at the input ports that
also sizes the port buffers, and a setup margin at the ECO that covers the 0.1 ns difference.
