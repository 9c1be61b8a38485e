P2: placement with the rebalanced scan groups
=============================================

Same flow as P1 on the RTL with the new clock assignment (commit 5db7b34). The
groups now hold 3183, 3184, 3094 and 3125 flip-flops, and the floorplan check
passes all items:

.. code-block:: text

   ok   die 2772.0 um square, core 2029.9 x 2026.1 um
   ok   utilization 52.0% after SRAM halos (1279865 um2 of cells)
   ok   spine gaps of 60.32 um in all 4 strips
   ok   TM2.bR: 204 TopMetal2 supply shapes, none closer than 5 um over 50 um
   ok   16 chains of 773 to 796 flops, four in each group
   FLOORPLAN CHECK PASS

Timing at placement, ideal clocks:

====================  =============  =============  =============
Mode                  Setup slow     Setup fast     Hold
====================  =============  =============  =============
func, bist            -12.588 ns     -0.192 ns      -0.462 ns
shift                 +0.852 ns      +4.758 ns      -0.462 ns
====================  =============  =============  =============

The slow-corner miss is still only the ``sdram_dq`` capture of P1. The worst
``clk_core`` path is +0.12 ns, from the comb line memory's macro output into its
read-data row. The fast-corner setup misses (-0.19 to -0.30 ns) are the
encoder's write data into the write buffer macro, whose fast view has the
larger setup time. They are left for the repair after the clock tree, and so
is hold.
