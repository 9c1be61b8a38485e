R5 and F5: closing layout and sign-off run
==========================================

R5 is R4 from its shift-mode ECO round on, with the last rounds of commit
ea36c2f. The fast round also gives the video outputs delay cells for hold,
and the last round buffers what repair_design leaves over the slew limit and
repairs the test-mode reset against 6.5 ns. Every stage before those rounds
is R4's, built from an empty folder, and the flow files are those of the
release commit, so ``make gds`` from a clean checkout rebuilds the same
layout at 8 threads. F5 is ``signoff run signoff/kerala_tnr.toml --record``
on it, and the project checks ran beside it (``make own-checks``).

ECO rounds
----------

.. code-block:: text

   slow round: 17 cells resized, 82 buffers on 128 slew violations, 3 hold buffers
   fast round: 52 clock nets split, 43 output delay cells (18 SDRAM, 25 video)
   last round: 16 buffers by repair_design, 8 SRAM inputs and 7 nets buffered
               for slew, 7 cells upsized on the test-mode reset path
   every round: 0 router violations, 0 antenna violations

Before and after
----------------

=====================================  ========================  ==============
Item                                   F4t (R4)                  F5 (R5)
=====================================  ========================  ==============
Hold, video outputs, fast              -0.136 ns (8 of 53)       met
Hold, video outputs, typical           -0.019 ns                 met
Slew over the limit, slow              22 pins, up to 3.50 ns    none
Slew over the limit, typical           1 SRAM input, 0.485 ns    none
sdram_dq pad load                      10.29 pF (range 10 pF)    10.29 pF
clocks check                           pass                      pass
=====================================  ========================  ==============

The project's clock report with sign-off's parasitics, ``func`` and ``bist``
at the slow corner:

=============  ==================  ======
Domain         Arrivals (ns)       Skew
=============  ==================  ======
clk_core       2.962 to 3.659      0.697
clk_afe        2.805 to 3.269      0.464
clk_sdram      3.057 to 3.298      0.241
=============  ==================  ======

In ``shift`` at the slow corner the group clocks end at 3.534 ns
(``clk_shift0``), 3.733 ns (``clk_shift1``), 3.837 ns (``clk_shift2``) and
3.374 ns (``clk_shift3``), with skew up to 0.875 ns. Every domain meets both
limits at the typical and fast corners.

Sign-off run F5
---------------

==============  =======  =============================================================
Check           Verdict  Figure
==============  =======  =============================================================
slack           pass     setup +0.250 ns (``func``, slow), +0.903 ns (``shift``, slow);
                         hold +0.003 ns (fast), +0.047 ns (``shift``, slow)
clocks          pass     port-register skew up to 0.238 ns (``clk_afe``, slow)
electrical      open     16 ``sdram_dq`` pads at 10.29 pF, the listed 'tool:' row
power, ir       pass     123.7 mW workload; VDD 5.20 mV, VSS 4.38 mV
lvs             pass     2283 s
drc             pass     kit deck and density rules, 5272 s
gatesim         fail     final netlist 12 of 24, every test from seed 3 (below)
other checks    pass     lock, design, bench, coverage, mutants, equiv, rtl, structure,
                         crossings, placement, macros, grid, routing, antenna, corners,
                         sdc, constrained, exceptions, goals
==============  =======  =============================================================

The gate runs from seed 3 stopped on one SDRAM model error at 0.0 ns:

.. code-block:: text

   ERROR sdram at 0.0 ns: command 0101 before the PRECHARGE ALL of initialization

Verilator's random initial ``rst_n`` rose at time zero, the model took that
edge as the end of a board reset, and it judged the chip's random power-up
command before any reset had been applied. The video checker already ignores
that edge. With the model fixed the same way (commit ec57211), G5
(``--only bench,coverage,mutants,gatesim``) passes every item, 24 of 24 gate
runs and 16 of 16 bench runs. No full run was made at that commit, so the
release's verdict rests on F5 and G5 together.

Open
----

- The clock trees miss 3.5 ns and 0.6 ns at the slow corner by up to 0.34 ns
  and 0.28 ns. The latest sinks sit below clock gates that are 270 um from
  their registers, behind two ``sg13g2_buf_2`` balance cells and a fanout
  split that the fast round adds after the rebalance has measured the
  branch. The next step is to split those nets before the rebalance and to
  place each gate at its registers. This is the third attempt at the target
  after R2 and R3, so the item stays listed with this figure.
- The 16 ``sdram_dq`` pads read 10.29 pF against their tables' 10 pF, which
  is the board's 10 pF plus the 0.27 pF input capacitance of the pad. No
  bidirectional pad in the PDK has a wider table, and ``make pad-load``
  holds the board load to the tables' range (listed as a 'tool:' row).
