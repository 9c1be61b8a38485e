R1: first clock tree, routing and GDS
=====================================

The placed database of P2 went through the clock-tree, routing and finishing
stages in about 45 minutes on eight threads. Global routing had no overflow
(Metal2 42%, Metal3 39%, Metal4 13%, Metal5 15% used), antenna repair took
four rounds to reach zero, and detailed routing converged to zero violations.
The GDS carries the PDK seal ring and metal fill.

.. code-block:: text

   func slow setup WNS -17.790 ns, TNS -341.706 ns, hold WNS -4.110 ns
   func fast setup WNS  -6.393 ns, TNS -101.889 ns, hold WNS -6.525 ns
   func slow clock clk_core    insertion  5.256 ns, skew  4.161 ns, 11091 registers
   func slow clock clk_afe     insertion  3.280 ns, skew  0.500 ns,  1442 registers
   func slow clock clk_sdram   insertion  3.123 ns, skew  0.089 ns,    70 registers
   func hold buffers 1274, 20887 um2, 1.36% of 1538497 um2 of cells

Each group tree alone is within about 0.5 ns. The four group trees and the
registers ahead of the group gates (the divider and the slot counter) are not
balanced against each other, and ``clk_core`` as one domain spreads over
4.2 ns.
That skew, not logic depth, gives the ``clk_core`` setup miss (-2.96 ns at an
inferred clock gate's enable) and the hold misses, which repair could not
absorb within the hold buffer budget. The ``sdram_dq`` capture miss of P1 is
unchanged.

The fix for the next run is to balance the group trees to a common insertion
delay at the gate outputs (delay on the roots of the early groups, before
timing repair), to name the balance buffers apart from their nets (the
extracted netlist could not be read, see F1), and to keep the Metal1 rails and
fill out of the SRAM edges.
