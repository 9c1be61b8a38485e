R3: routed layout with the designed clock distribution
======================================================

The flow of commit 5a35183, with the shift-mode SDRAM data window of commit
f2248e5, from synthesis to GDS (8 threads). The clock stage is trial e of T3:
regional taps in five bands by four columns, gates beside their tree roots,
the divider one spine stage ahead of the gates. The build folder was lost
with the machine. The figures below are those written down while it stood,
and the database itself was not kept.

Tree and output chains
----------------------

.. code-block:: text

   clk_core latest register 3.878 ns (slow, placement estimate)
   clk_afe 3.697 ns, clk_sdram 3.712 ns
   test clock counter delayed by 6 cells, divider by 1
   SDRAM output chains: slow 148, fast 287, slow 0 delay cells
                        setup 0.867 ns, hold 2.345 ns

Global routing had no overflow (Metal2 38.8%, Metal3 34.6%), with setup
-0.017 ns and hold -0.069 ns at the slow corner and -0.025 ns at the fast one
in ``func``. Detailed routing ended with no violation.

ECO rounds
----------

.. code-block:: text

   ECO func: 156 cells new, resized or moved
   ECO shift: 269 cells
   slow round: 121 cells, no SRAM clock driver resized, no net split
   fast round: 47 clock nets split to a fanout of 8, 16 SDRAM delay cells
   ECO ports: 120 cells new or moved

Routed clocks
-------------

The project's clock report (``scripts/clock_report.tcl``, ``func``, slow
corner, the flow's nominal extraction of ``5_route``):

=============  ================  ========  ===============
Clock          Arrivals (ns)     Skew      R2 (same report)
=============  ================  ========  ===============
clk_core       2.974 to 3.771    0.797     5.01, skew 4.00
clk_afe        2.461 to 3.390    0.929     skew 1.56
clk_sdram      within 0.288                skew 0.66
=============  ================  ========  ===============

The divider's clock pin is at 1.198 ns. The forwarded clocks leave at
7.084 ns (``sdram_clk``), 7.158 ns (``vout0_clk``) and 7.539 ns
(``vout1_clk``) after the ``clk_core`` and ``afe_clk`` edges at the pads.
Routing put whole branches up to 0.4 ns away from the placement estimate, in
both directions, so the insertion met 3.5 ns only at the placement stage, and
the skew missed 0.6 ns in both large domains.

Sign-off run F3 (stopped)
-------------------------

``signoff run signoff/kerala_tnr.toml --record`` on R3 stopped with the
machine before DRC, LVS, power, IR drop and gate simulation had reported, and
before it wrote its record, so ``runs/signoff.csv`` has no F3 row. Items that
had reported:

- PASS: lock, design, size, structure, bench (16 of 16), placement, antenna,
  equiv, grid, coverage, parasitics, crossings, corners, constrained,
  exceptions, sdc, macros, mutants.
- slack, open. Setup is +1.43 ns (``func``, slow) and +5.60 ns (fast), and
  hold +1.08 ns (slow) and +0.35 ns (fast). In ``shift`` at the slow corner
  the test-mode ``rst_n`` path has -1.318 ns (8.91 ns through a chain of
  ``sg13g2_buf_1`` cells into an SRAM interface register's ``RESET_B``,
  against its 8.0 ns limit). Shift hold at the fast corner is +0.108 ns. The
  SDRAM read capture of F2 (-17.09 ns) is gone with the input transition that
  the limits now ask for.
- electrical, open. Slew at the slow corner is over the limit on 38 pins of
  nine high-fanout nets and their loads (up to 2.99 ns against 2.507 ns) and
  on the SRAM inputs ``A_DIN[7]`` (1.59 ns against 0.595 ns), ``A_DIN[19]``,
  ``A_DIN[20]`` and ``A_BIST_ADDR[7]``. One wire buffer drives 342.7 fF
  against 300 fF, and one buffer of the ``rst_n`` tree has a fanout of 9
  against 8.
- clocks, FAIL in 36 of 37 items.

What it decided
---------------

- The clock distribution needs a step after routing that puts each branch
  back into its window with routed parasitics. This became
  ``flow/eco_clock.tcl`` (T4).
- The electrical misses and the test-mode reset path belong to the shift mode
  at the slow corner, which no ECO round loaded alone. ``flow/eco_signoff.tcl``
  loads that mode and corner.
