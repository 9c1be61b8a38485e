R7, F7, R8 and F8: release 1.1
===============================

R7 is the layout that ``make signoff SIGNOFF_FLAGS=--record`` built from an
empty folder in a clean checkout of commit 6b7f9d8, at 8 threads with nothing
else on the machine. Synthesis to placement took 14 minutes and gave R6's
placement byte for byte, and the GDS was written 2 h 37 min after the start.
Its tree stage equals trial f of T8 (``cts-8.rst``, ``4_cts.odb``
``d18386100271d97e970812f4f4753017`` in both).

Routing and the clock round
---------------------------

Global routing had no overflow, and detailed routing ended with no violation
and no antenna fault. The clock round then found every ``clk_core`` register
between 2.879 and 3.401 ns, on the flow's extraction scaled to the slow
corner, against 3.012 to 3.712 ns in R5:

.. code-block:: text

   clk_core before: 2.879 to 3.401 ns
   clk_core after: 2.878 to 3.285 ns, 7 balance cells removed, 0 branches delayed
   clk_afe before: 2.503 to 2.830 ns
   clk_afe after: 2.503 to 2.830 ns, 0 balance cells removed, 0 branches delayed

No later stage split a clock net. The fast round added no clock buffer, only
the output delay cells.

Timing rounds
-------------

=============================  =====================================  =====================================
Round                          Before                                 After
=============================  =====================================  =====================================
global route, ``func``         hold -0.278 ns (79 endpoints),         setup +0.021 ns, hold +0.031 ns,
                               ``u_write_buffer`` A_DIN[26]           83 hold buffers
ECO ``func``, both corners     hold -0.223 ns (131 endpoints),        setup met, hold +0.060 ns,
                               ``u_write_buffer`` A_BIST_ADDR[8]      122 hold buffers
ECO ``shift``, both corners    hold -1.101 ns (111 endpoints),        setup +0.256 ns, hold +0.060 ns,
                               ``u_lane1.u_sync`` sync1 SCD           144 hold buffers
slow round                     130 slews, 7 setup endpoints           setup +0.284 ns, no hold miss
fast round                     SDRAM and video output hold            54 output delay cells
last round, ``shift`` slow     37 slews, 84 setup endpoints (reset)   setup +0.125 ns, 8 SRAM inputs and
                                                                      7 nets buffered
=============================  =====================================  =====================================

Every round's detailed route ended with no violation.

Sign-off run F7, stopped
------------------------

F7 was the ``signoff run --record`` inside that ``make signoff``. It was
stopped after 7 minutes, once its first checks had reported, because one of
them had failed:

.. code-block:: text

   PASS  design, placement, size, bench, structure, antenna, grid, parasitics,
         equiv, slack (60 of 60), corners, crossings, macros, coverage, mutants
   FAIL  electrical   22 of 28 items passed

The six failed items are the slew of one SRAM input at the slow and typical
corners in every mode:

.. code-block:: text

   u_core/u_lane0/u_codec/u_reference_buffer/u_macro/A_DIN[20]  0.5952  1.0265  -0.4313 (VIOLATED)

Its net was made by the last round's repair_design, a buf_1 at the north edge
of strip S2 driving the pin on the strip's south side, so its wire runs
around the strip. That round measures slews before its own repairs and
routes them afterwards, so it never saw this net routed. The fanout report
also lists three clock nets over 8 (13, 10 and 9), but all of their extra
loads are antenna diodes, which the check sets aside.

R8: the slew round
------------------

Commits 0ff17b2 and 6c5f591 add ``flow/eco_slew.tcl`` after the last round.
It extracts the routed database at the slow corner with sign-off's scaling,
holds SRAM inputs to 85% of their 0.595 ns and every other pin to its limit,
and routes its buffers. R8 is ``make gds`` in R7's checkout after those
commits, which redid only that round, finishing and the stream:

.. code-block:: text

   u_core/u_lane0/u_codec/u_reference_buffer/u_macro/A_DIN[20]  0.595  1.027  -0.431 (VIOLATED)
   ECO slew: 11 SRAM inputs and 0 nets buffered
   ECO slew: 11 cells new or moved

The round's extraction read the same 1.027 ns as sign-off. Detailed routing
ended with no violation and no antenna fault.

Sign-off run F8
---------------

F8 is ``make signoff SIGNOFF_FLAGS=--record`` in the same checkout at
6c5f591, alone on the machine. Its flow part redid nothing, and the
signoff command gave SIGNOFF PASS with 28 checks passed, then the own checks
passed all ten. It wrote ``runs/signoff.csv``.

==============  =======  =============================================================
Check           Verdict  Figure
==============  =======  =============================================================
slack           pass     setup +0.358 ns (``func``, slow), +0.750 ns (``shift``, slow),
                         hold +0.032 ns (fast), +0.110 ns (slow)
clocks          pass     port-register skew 0.314 ns, clock-pin slew 53 ps (typical)
electrical      pass     28 of 28, 9.5 pF on ``sdram_dq``
power, ir       pass     119.3 mW workload, VDD 5.18 mV and VSS 4.19 mV
gatesim         pass     24 of 24 final-netlist runs
rtl             pass     6 of 6 in 1325 s
lvs             pass     2592 s
drc             pass     PDK deck with its extra and density rules, 5586 s
other checks    pass     design, bench, coverage, mutants, equiv, structure, crossings,
                         placement, size, macros, grid, routing, antenna, corners,
                         parasitics, sdc, constrained, exceptions, goals
==============  =======  =============================================================

The own clock report on R8 with F8's parasitics, slow corner:

.. code-block:: text

   clk_core      11100     2.875     3.291   0.416   0.741  (func and bist)
   clk_afe        1442     2.494     2.832   0.338   0.628
   clk_sdram        70     2.843     3.049   0.206   0.530
   clk_shift0     3187     2.875     3.248   0.373   0.698
   clk_shift1     3190     2.885     3.291   0.406   0.732
   clk_shift2     3098     2.805     3.290   0.485   0.806
   clk_shift3     3131     2.877     3.254   0.377   0.703

==========================  ============  ============
Item (slow corner)          R6            R8
==========================  ============  ============
latest ``clk_core``         3.659 ns      3.291 ns
``clk_core`` skew           0.697 ns      0.416 ns
latest shift register       3.837 ns      3.291 ns
largest shift skew          0.875 ns      0.485 ns
setup ``func``              +0.250 ns     +0.358 ns
hold, fast corner           +0.003 ns     +0.032 ns
hold cells                  1426 (1.50%)  1127 (1.22%)
standard-cell area          1.554 mm2     1.506 mm2
workload power              123.7 mW      119.3 mW
==========================  ============  ============

Every domain meets the aim of 3.35 ns and 0.50 ns at the slow corner. At the
typical corner the latest register ends at 2.117 ns and the largest skew is
0.299 ns (``clk_shift2``). The other own checks gave: scan shift through all
16 chains and BIST of all ten memories with the injected faults on the final
netlist, chains of 773 to 796 flops, hold cells 1.22% of the cell area, shift
IR 6.03 mV (VDD) and 4.55 mV (VSS) at 1.25 times the shift power, no TM2.bR
violation, the floorplan check, board timing and pad load.

Release bars, F8r
-----------------

``signoff run --release`` on R8 (F8r) ran after F8 ended, alone on the
machine, at f25b9f1 with ``signoff/pending`` empty, and took 61 minutes:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 2351 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kerala_tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release leaves out the PDK's extra DRC rules at this size, which F8 ran
and passed. Its record check compared F8's figures in ``runs/signoff.csv``
and passed.
