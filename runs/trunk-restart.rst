Trunk restart after a core reset (review case C2)
=================================================

Whole run 3's bench printed review case C2 as a known miss. After a core reset of the design with
the partners keeping what they held, the ``core_reset`` run reported:

.. code-block:: text

   KNOWN MISS review case 2, trunk restart after a core reset at one end is not built: of 80
   packets offered after the reset 69 were not delivered, 12 packets left fabric_out out of
   sequence, 14 packets from before the reset left fabric_out after it, LATE_DROPS 1,
   GAP_RELEASES 12

The far end kept its transmit and expected sequences, so new packets of every flow read as late
at one end and old ones were released among new ones at the other.

Change
------

The exchange was settled in the specification first (*Lenzspitze-TRK interface*, Trunk restart)
and checked in ``link_reseq.m`` with a core reset at either end. The model found four collisions
before the RTL, each fixed in the rule (``model/README.rst``). A separate review of the change
worked concrete cases through it and found six faults (R1 to R6 in the design review): four are
fixed in the specification, and two medium ones (a link enabled at one end only, and a second
core reset during the far end's restart) are left as rules for software, because their fix, a
fourth command, was not built. The RTL then followed:

* ``trk_restart``: the controller, with the role, the flags of each link and the restart timer.
* the links: the trunk-restart symbols, a transmitter restart as at link start, retry or discard
  of packets while the end restarts, and the acknowledge timer while a symbol is awaited.
* the resequencer: a flush of every queue and a clear of every expected sequence; the
  distributor: no stamping during the restart and a clear of every transmit sequence.
* five registers: ``RESTART_STATUS``, ``RESTARTS``, ``RESTART_DISCARDS``, ``RESTART_FLUSHES``
  and ``RESTART_TIMEOUTS``, and three flags in ``LINK_STATUS``.

The bench's far end learned the exchange in both roles. Its first run found that with both ends
reset the design could send an acknowledge ahead of its own request on a link, end its restart on
the partner's acknowledgements and then take the partner's request for a new reset (RESTARTS read
2). A request now goes ahead of an acknowledge due with it, and the specification says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (whole run 3, RTL of f095519)
     - After (commit 8de3828)
   * - ``core_reset``, design reset alone
     - known miss: 69 of 80 packets lost, 12 out of order, 14 old after the reset
     - pass: none lost, late or out of order; ``RESTART_DISCARDS`` 5
   * - ``core_reset``, far end reset alone
     - not run
     - pass: ``TX_LOST`` 48, ``RESTART_FLUSHES`` 44; three packets picked before the flush left
       before the restart ended
   * - ``core_reset``, review case C2 step by step
     - not run
     - pass: X0 to X19 left in order after the far end reset
   * - ``core_reset``, both ends reset, one corrupted symbol each way
     - not run
     - pass: ``RESTARTS`` 1
   * - ``core_reset``, a link enabled at one end only
     - not run
     - pass: ended by the restart timer 1,546 cycles after the last symbol (``GAP_TIMEOUT``
       1,536), ``RESTART_TIMEOUTS`` 1
   * - bench items
     - 16 of 16 with one known miss
     - 16 of 16
   * - logic cells at FLOWS = 32
     - 55,090 (12,412 registers)
     - 56,738 (12,716 registers)

Layout
------

Layout run 30 took the new RTL through the flow of run 29 in a scratch build. Timing held, but
the trunk check found the core clock's port net run 100.32 um along the south edge on Metal5 at
single width: the tree builder had put the clock root 100 um from its pin. Run 31 puts a
``sg13g2_buf_16`` on the ``clk`` port, fixed on the site and row straight above the pin, as the
``axi_clk`` port already had.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (old RTL)
     - Run 30
     - Run 31
   * - setup at slow / hold at fast (flow's final report)
     - +0.085 / +0.089 ns
     - +0.158 / +0.092 ns
     - +0.068 / +0.095 ns
   * - core_clk skew, insertion (slow, sign-off's extraction)
     - 0.551, 2.177 ns
     - 0.429, 2.376 ns
     - 0.438, 2.438 ns
   * - worst SRAM to capture flop
     - 0.123 ns
     - 0.087 ns
     - 0.076 ns
   * - trunk pieces off Metal4/5, and narrow
     - 2 and 2 (Metal3 jogs of 3.84 and 3.12 um)
     - 1 and 3 (one of them the 100 um port net)
     - 0 and 1 (a 0.23 um Metal5 piece at a via)
   * - starting and final utilization
     - 53.09%, 58.11%
     - 53.68%, 58.48%
     - 53.68%, 58.71%

The starting utilization stays inside 53 +- 1% with the outline fixed at RTL freeze.

Not checked here: the extra DRC groups, and mutants and coverage of the new RTL, which the whole
sign-off run of this layout judges.
