T8: tree-stage trials on R6's placement
=======================================

The fourth attempt at the clock limits rebuilt the tree stage
(``flow/cts.tcl``) and judged each trial there, at the slow corner with the
placement estimate, before any routing. The placement is R6's: the new
9.5 pF load on ``sdram_dq`` changed the SDC, and synthesis and placement ran
again in the trial folder, but ``3_place.odb`` came out byte for byte equal
to R6's (``9a4cf1906c909b506c1942f8ef4f15bd``). Every trial ran at 8 threads
and took about three and a half minutes.

What R6's tree showed
---------------------

At R6's own tree stage the latest ``clk_core`` register ended at 3.825 ns,
and the latest shift-group register (lane 0's input FIFO) at 4.161 ns. Its
path, from the trial script's trace:

.. code-block:: text

   _233388_/CLK       slgcp_1   2.832   gate, after the tap and two builder levels
   clkbuf_0__116383_  buf_16    3.052   builder root beside the gate
   clkbuf_4_7_0_...   buf_16    3.453   node with 16 loads, 0.40 ns
   clkbuf_5_14__f_... buf_16    3.710
   pair_v[3]/CLK                3.825

Nine in ten registers (10,119 of 11,091) sit behind one of 367 clock gates,
so the gated branch sets the insertion delay and every ungated register is
delayed to it. The builder's trees below the larger gates had up to six
levels and nodes of 16 to 32 loads, which the fast ECO round later split.

Trials
------

Figures are the latest ``clk_core`` register in ``func`` and the latest
shift-group register in ``shift``, from ``scripts/clock_report.tcl`` or the
same trace on ``4_cts.odb``. Trial b has only the stage's own log, and c was
traced over the gated registers in ``func`` alone.

=====  ==========================================================  ==========  ==========
Trial  Change                                                      ``func``    ``shift``
=====  ==========================================================  ==========  ==========
R6     as released                                                 3.825 ns    4.161 ns
a      test clock from the group gate (T7), a distribution for     4.010       4.165
       each clock mux, clock nets over fanout 8 split by copies
       of their driver at the middle of each group of loads
b      copies beside their original, mux roots without band        3.891
       drivers
c      gate taps drive up to 8 gates directly, without the         3.673
       builder's two levels above the gates
d      two-level gate trees of the stage's own, the builder        3.657       3.790
       only below register taps
e      a buf_16 between a gate and more than two roots             3.628       3.727
f      gate clusters within 150 um, SDRAM mux test input           3.628       3.671
       delayed to the divided clock
=====  ==========================================================  ==========  ==========

Trial a was later than R6. A copy placed at the middle of its loads moved the
long wire onto the copy's input, and where the original was a gate tree's
root, that wire hung on the clock gate's weak output: the gate stage grew
from 0.22 ns to 0.45 ns. In b the copies stand beside the original.

In d the gates came out at 0.47 ns where a gate drove four buf_16 roots, so e
puts one buf_16 between the gate and its roots. A first run of e wrote only
the new comment into the script and rebuilt d. It gave d's figures to the
picosecond, which shows that the stage repeats exactly at 8 threads.

In e, the latest ``shift`` register was a far-register buffer hung below a
leaf whose cluster spanned 260 um, and the SDRAM registers ended 0.14 ns
earlier in ``shift`` than in ``func``, because the divided clock reaches its
mux later than group 2's clock. Trial f fixed both and is the committed
stage (3125d98).

Trial f in every domain
-----------------------

.. code-block:: text

   mode func, corner slow, parasitics estimated from placement
   clk_core      11100     3.224     3.628   0.404   0.763
   clk_afe        1442     2.810     3.116   0.306   0.653
   clk_sdram        70     3.206     3.539   0.333   0.722
   mode shift, corner slow, parasitics estimated from placement
   clk_shift3     3131     3.262     3.628   0.367   0.729
   clk_shift2     3098     3.160     3.671   0.511   0.896
   clk_shift0     3187     3.246     3.574   0.327   0.688
   clk_shift1     3190     3.246     3.619   0.373   0.734

The placement estimate reads later than the routed layout. In R5 the tree
stage's 3.825 ns became 3.529 ns after routing and the clock round, before
the fast round's splits, so f was carried on to routing. Global routing of
f in the trial folder had no overflow, with setup WNS +0.021 ns at the slow
corner and hold WNS +0.028 ns. The run from a clean checkout is R7
(``route-7.rst``).

Not checked here: the typical and fast corners, and hold between shift
groups, which the routed runs judge.
