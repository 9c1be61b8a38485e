R6, F6 and F6r: release run
===========================

R6 is the layout that ``make signoff`` built from an empty folder in a clean
checkout of commit 7180c8c, at 8 threads. It took 2 h 44 min to the GDS, with
other runs beside it. Its detailed-routing database and its final database
are byte for byte those of R4 and R5:

.. code-block:: text

   5_route.odb  4d721091b318c2747909447b1e606595  (R4 and R6)
   final.odb    c1add68731168314088cc02f4d297120  (R5 and R6)

The clock round and the ECO rounds printed the same figures as in R5:

.. code-block:: text

   clk_core after: 2.924 to 3.529 ns, 28 balance cells removed, 1 branches delayed
   clk_afe after: 2.678 to 3.221 ns, 0 balance cells removed, 51 branches delayed
   ECO ports: 52 clock nets split
   ECO ports: 43 output delay cells

F6 is the full ``signoff run`` of ``make signoff`` on R6 (with ``--record``),
and the own checks ran after it in the same target. F6r is ``signoff run
--release`` on R6, run beside F6.

Sign-off run F6
---------------

==============  =======  =============================================================
Check           Verdict  Figure
==============  =======  =============================================================
slack           pass     setup +0.250 ns (``func``, slow), +0.903 ns (``shift``, slow),
                         hold +0.003 ns (fast), +0.047 ns (``shift``, slow)
clocks          pass     port-register skew up to 0.238 ns (``clk_afe``, slow)
electrical      open     16 ``sdram_dq`` pads at 10.29 pF, the listed 'tool:' row
power, ir       pass     123.7 mW workload, VDD 5.20 mV and VSS 4.38 mV
gatesim         pass     24 of 24 final-netlist runs
lvs             pass     3092 s
drc             pass     PDK deck with its extra and density rules, 6220 s
rtl             fail     2 of 58 outputs and 2470 of 12592 registers not matched (below)
other checks    pass     design, bench, coverage, mutants, equiv, structure, crossings,
                         placement, macros, grid, routing, antenna, corners, sdc,
                         constrained, exceptions, goals
==============  =======  =============================================================

The verdict of F6 is SIGNOFF FAIL, with 26 checks passed, ``rtl`` failed and
``electrical`` open. Its figures in ``runs/signoff.csv`` equal F5's. The lock
check reads N/A in a clean checkout, which has no copy of the locked limits
beside it to compare with. ``signoff lock`` passes in the working tree.

The ``rtl`` check failed in F6 and in F6r alike, and passed alone. In both
failing runs the check also read the RTL a second way (its folder
``read_slang-optimised``), and its last ABC call had a conflict limit of 100
(``&fraig -x -C 100``), against 3000 in F5 and F6b, which read the RTL once:

.. code-block:: text

   fail outputs: 2 of 58 outputs differ from the RTL: sdram_a[11], sdram_a[12]
   note: 204 registers of the RTL have no partner: u_core.u_lane1.u_codec.u_encoder.a_y[7], ...
   note: 5 registers of the final netlist have no partner: _233151_, ...

The final netlist is the one that passed ``rtl`` in F5 (12,816 of 12,816
registers proved), and F6b, ``signoff run --only rtl`` on R6 beside the last
DRC rules and the own checks, passed all six items in 217 s. The only
difference that we found is the load. F6 and F6r ran side by side with up to
13 checks at a time. The item is not listed in ``signoff/pending``, because a
row under a passing check fails the run.

Release bars, F6r
-----------------

``signoff run --release`` gave SIGNOFF FAIL, with 27 checks passed:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed
   FAIL  rtl          3 of 6 items passed
   PASS  drc          3 of 3 items passed, 3060 s
   PASS  lvs          25 of 25 items passed, 3794 s
   SIGNOFF FAIL kerala_tnr (not signed off): 27 passed; failed: rtl, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the listed electrical row counts as a failure, as it
must while any row stands. The release leaves out the PDK's extra DRC rules
at this size, which F6 ran and passed. Every other check matches F6.

Own checks
----------

The own checks ran inside ``make signoff`` after F6, on R6 with F6's
parasitics, and gave the figures of R5 in every check. Ten passed and
``clock-report`` failed, so ``make signoff`` ended with an error, as it must
while a check fails:

.. code-block:: text

   clk_core      11100     2.962     3.659   0.697   1.031  (func and bist, slow)
   clk_shift2     3098     2.962     3.837   0.875   1.209  (shift, slow)
   clk_shift1     3190     2.981     3.733   0.751   1.087  (shift, slow)
   1426 hold cells, 23284 um2 of 1552261 um2 of standard cells

The eleventh script of that run, ``clock-slew``, passed without measuring,
because no SDC sets a clock-path slew limit. Clock slew is an item of the
signoff command's clocks check, which F6 passed, and the script was removed
from the own checks after this run.

Open
----

- The clock trees miss 3.5 ns and 0.6 ns at the slow corner, with the
  figures of R5. The trials T6 and T7 (``clock-eco-6.rst``) found the causes
  in both modes, and the fix needs the tree stage.
- The 16 ``sdram_dq`` pads read 10.29 pF against their tables' 10 pF. This
  'tool:' row was tried again with signoff 1.6d and read the same, and
  ``make pad-load`` holds the board load to the tables' range.
