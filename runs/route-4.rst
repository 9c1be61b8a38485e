R4: routed layout with the clock rebalance round
================================================

R4 runs the flow of commit 67d185e from an empty build folder (8 threads,
2 hours 7 minutes to GDS). This is the flow of R3 with the clock rebalance
after detailed routing (``flow/eco_clock.tcl``) and a last round in shift mode
at the slow corner (``flow/eco_signoff.tcl``). F4t is the timing groups of the
signoff command on it (``--only parasitics,slack,clocks,electrical``).

Tree, global and detailed route
-------------------------------

.. code-block:: text

   clk_core pass 3: latest register at 3.853 ns, 168 delay cells
   clk_afe pass 3: latest register at 3.510 ns, 23 delay cells
   clk_sdram latest register at 3.730 ns against clk_core at 3.830 ns, 1 cells at the divider
   SDRAM output chains: slow 149, fast 292, slow 0 delay cells; setup 0.721 ns, hold 2.404 ns
   global route: no overflow; Metal2 38.7%, Metal3 33.8%, Metal4 11.2%, Metal5 12.0%
   global route, func: setup +0.003 ns, hold -0.055 ns (slow), +0.013 ns (fast)
   detailed route: 0 violations, 0 antenna violations

Clock rebalance
---------------

.. code-block:: text

   clk_core before: 3.012 to 3.712 ns
   clk_core after: 2.924 to 3.529 ns, 28 balance cells removed, 1 branches delayed
   clk_afe before: 2.616 to 3.221 ns
   clk_afe after: 2.678 to 3.221 ns, 0 balance cells removed, 51 branches delayed

ECO rounds: ``func`` 217 cells, ``shift`` 364, slow round 105, fast round
52 clock nets split and 18 SDRAM delay cells, last round 16 buffers.

Sign-off's timing (F4t)
-----------------------

- clocks: all items pass, and the open row for clocks is removed.
- slack: setup +0.187 ns (``func``, slow), +0.351 ns (``shift``, slow, the
  test-mode ``rst_n`` path, which F3 had at -1.318 ns on R3). Hold misses only
  on the video outputs against their forwarded clocks: -0.136 ns at the fast
  corner (8 of 53 outputs) and -0.019 ns at the typical corner, on
  ``vout0_d[1]``. The flow timing gives the same -0.136 ns, but no round
  repairs these outputs. repair_timing does not handle a path whose capture
  clock is the data of another output, and only the SDRAM outputs had a
  separate hold step.
- electrical: slew at the slow corner is over the limit on 22 pins (six weak
  gates driving long single nets, up to 3.50 ns against 2.51 ns, and SRAM
  inputs up to 0.745 ns against 0.595 ns), which repair_design reports as
  repaired without changing them. One SRAM input is over at the typical
  corner (0.485 ns against 0.476 ns). The 16 ``sdram_dq`` pads are at
  10.29 pF against the 10 pF range of their delay tables, which is the
  board's 10 pF plus the input capacitance of the bidirectional pad.

The project's clock report with sign-off's parasitics (slow corner):

=============  ==================  ======  ======================================
Domain         Arrivals (ns)       Skew    Latest sink
=============  ==================  ======  ======================================
clk_core       2.963 to 3.664      0.701   lane 0 encode queue, behind a gate
clk_afe        2.817 to 3.272      0.455   lane 1 formatter
clk_sdram      3.062 to 3.301      0.239
clk_shift0     2.974 to 3.518      0.544
clk_shift1     2.983 to 3.746      0.763
clk_shift2     2.968 to 3.846      0.878   lane 1 formatter (AFE mux branch)
clk_shift3     2.963 to 3.374      0.411
=============  ==================  ======  ======================================

Every domain passes at the fast corner. The latest ``clk_core`` sink sits
below a clock gate 270 um from its registers, two ``sg13g2_buf_2`` balance
cells and a fanout split that the fast round added after the rebalance had
measured the branch. This is how the 3.529 ns of the rebalance became
3.664 ns.

What it decided
---------------

- The video outputs get the SDRAM outputs' hold step in the fast round
  (``flow/eco_ports.tcl``).
- The last round buffers what repair_design leaves over the slew limit: a
  buffer at each such SRAM input, and one beside the driver of each other
  such net.
- The last round repairs the test-mode reset against 6.5 ns, since its chains
  vary from layout to layout (8.91 ns on R3, 7.32 ns on R4).
- A trial of the last round alone on a copy of R4 stopped in its finishing
  step, because its script was edited while it ran. No figure comes from it.
- The fanout split belongs before the rebalance. That change was not made in
  this pass (see the open items).
