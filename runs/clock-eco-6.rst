T6 and T7: clock trials on R5
=============================

T6 is the fourth attempt at the specification's clock limits (3.5 ns
insertion, 0.6 ns skew, slow corner). It began with a reading of R5's final
database with F5's parasitics, ``func`` and ``shift`` at the slow corner.

What R5's paths show
--------------------

In ``func``, 57 of the 11,091 ``clk_core`` sinks end after 3.5 ns and 42
before 3.0 ns. The latest sink alone sets the skew. Nearly every sink after
3.45 ns sits below a buffer that the fast ECO round added to split a clock
net over the fanout limit, and below one or more balance cells that the clock
round had placed before that split existed:

.. code-block:: text

   u_encode_queue/entries[59]/CLK                      3.659 ns
     clk_far (buf_8, 260 um below its leaf buffer)     +0.216
     leaf buffer clkbuf_4_2 (buf_16) and its wire      +0.276
     clk_balance27507 (buf_2)                          +0.187
     clk_split30229 (buf_8), fast round                +0.176
     gate _233234_ root, gate, tap tree, group root    ...

In ``shift``, the latest sinks of ``clk_shift1`` (3.733 ns, the output FIFO
of lane 0) and ``clk_shift2`` (3.837 ns, the formatter of lane 1) are
registers of the sample-clock trees. Their clock muxes take the test clock
from the group root, whose clock reaches the mux input at 1.62 ns, against
1.09 ns for the functional input from the ``afe_clk`` pad. These registers
therefore end 0.53 ns later in ``shift`` than in ``func``, where they end by
3.27 ns.

T6: clock-net split ahead of the clock round
--------------------------------------------

The trial ran ``flow/eco_clock.tcl`` with two uncommitted changes on top of
commit 7180c8c. The fanout split moved from the fast round to the start of the
clock round, where it is routed and extracted at the slow corner before the
windows are measured. A balance cell is removed only where its input net keeps
a fanout of 8 or less. Figures are those of the round, on the flow's
extraction scaled to the slow corner.

=============================  ==================  ==================
Item                           R5 (clock round)    T6
=============================  ==================  ==================
Clock nets split               none (52 later)     52
``clk_core`` before the round  3.012 to 3.712 ns   3.012 to 3.876 ns
``clk_core`` after the round   2.924 to 3.529 ns   2.916 to 3.633 ns
Balance cells removed          28                  39
``clk_afe`` after the round    2.678 to 3.221 ns   2.648 to 3.261 ns
=============================  ==================  ==================

The split adds its stage to the branches below it, and the balance cells that
would pay for it sit below the split nets, where a removal would hand seven
loads to a net that already drives eight. The round then ended later than
R5's. The second detailed route of the session, after the window's edits,
stopped with a crash in the router's pin access (signal 11), so a split
ahead of the windows would need a stage of its own.

The split stays in the fast round and the clock round stays as in R5. T6 was
not carried on. Closing both limits needs changes in the tree stage: clock
muxes fed from the group gate rather than the group root, the sample clock
trees balanced for both modes, and the split made before the tree
balancing. That reruns the flow from the tree stage, and the item stays
open in ``signoff/pending``.

T7: test clock taken at the group gate
--------------------------------------

The tree stage alone on R5's placed database, with each clock mux's test
input on the group gate's output in place of the group root's, at 6 threads on
top of commit b68f02f and not committed. The figures are
``scripts/clock_report.tcl`` at the slow corner with the placement estimate,
which reads later than the routed layout, beside R5's own tree stage.

==========================================  ==========  ==========
Latest sink at the tree stage (slow)        R5          T7
==========================================  ==========  ==========
``clk_core``, ``func``                      3.825 ns    3.891 ns
``clk_shift1`` (lane 0 input FIFO)          4.161 ns    4.017 ns
``clk_shift2`` (lane 1 sync)                4.040 ns    3.945 ns
``clk_shift1`` less ``clk_core``            0.336 ns    0.126 ns
==========================================  ==========  ==========

The test input then reaches the sample-clock registers about 0.2 ns earlier,
which closes two thirds of their lag behind the core registers. The other
third is the mux and its root buffer, which the core registers do not pass.
On R5's routed figures that would still leave ``clk_shift2`` near 3.6 ns, so
T7 was not carried on to routing.
