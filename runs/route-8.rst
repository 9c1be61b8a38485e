R10 to R12: release 1.3 laid out again from synthesis
=====================================================

Release 1.3 holds the sync-lost change of release 1.2 in ``rtl/`` with four
repairs, so the chip is built again by the whole flow instead of a second ECO
on the 1.2 database. Every run here ran ``make gds`` at 12 threads in a build
folder of its own, and was judged at placement and at the tree stage before it
was carried further.

P1 and R10: placement
---------------------

P1 is release 1.2's RTL (as folded into ``rtl/`` at d83d410) run to placement
at 4 threads, only to compare. R10 is the repaired RTL (c6df652) from an empty
folder at f0cfec4. Timing is ``flow/timing.tcl`` on ``3_place.odb`` (ideal
clocks, before any repair), and the cells are those that the floorplan check
counts:

==============================  ===============  ===============
Figure                          P1 (1.2 RTL)     R10 (1.3 RTL)
==============================  ===============  ===============
``func`` slow setup WNS         +0.575 ns        +0.557 ns
``shift`` slow setup WNS        -1.426 ns        -1.368 ns
cells after synthesis           129,696          130,265
counted cell area               1,277,515 um2    1,314,734 um2
utilization after SRAM halos    51.9%            53.4%
==============================  ===============  ===============

The repairs cost no timing at placement. The line-parameter copies (268
registers a lane) add 37,200 um2. R10 went on to routing while the floorplan
check was run by hand only later, during R11, where it failed twice (see R12).

R10: tree stage and routing
---------------------------

Global routing had no overflow (Metal2 39.1%, Metal3 34.7%), and detailed
routing ended with no violation after one antenna round (17 nets). The clock
round then read the trees on the flow's slow extraction:

.. code-block:: text

   clk_core before: 3.356 to 3.983 ns
   clk_core after: 3.095 to 3.726 ns, 45 balance cells removed, 59 branches delayed

R8 had read 2.879 to 3.401 ns before its round. The tree stage had ended
with its latest register at 3.985 ns, after four passes that started from
4.237 ns. A trace of the tree stage's database before balancing (trial T11
below, the same script with one ``write_db`` added) gave the latest register
and its path:

.. code-block:: text

   4.237 u_core/u_lane0/line_params[129] clk_leaf_net27258
     0.19  2.73 clk_gate_tap026967/X (buf_16)
     0.50  3.22 _232948_/GCLK (slgcp_1)        268 registers over 1923 um
     0.30  3.53 clk_gate_root27287/X (buf_16)
     0.20  3.73 clk_gate_root27286/X (buf_16)
     0.51  4.24 clk_leaf27259/X (buf_8)

The line-parameter registers sit beside their users across the lane, and
one gate at their middle, with its roots beside it, drove leaves up to a
millimetre away. Lane 1's copy (1505 um) and the output FIFO gate (555
registers over 1011 um) came next at 3.85 and 3.96 ns. R10 was stopped in its
first ECO round, because an insertion of 3.73 ns would miss the 3.5 ns limit.

T11: gate copies at the tree stage
----------------------------------

``flow/cts.tcl`` now halves the loads of each clock gate across their longer
side until every part spans at most 600 um, and gives each part after the
first a copy of the gate (0ff91f5). Run on R10's placement at 3 threads, the
stage made 63 copies of 31 gates, and ``scripts/clock_report.tcl`` read the
tree (slow corner, placement estimate):

=========================  ==============  ==============
Latest register            R10             T11
=========================  ==============  ==============
``func``, clk_core         4.028 ns        3.555 ns
``shift``, worst group     4.069 ns        3.720 ns
``func`` skew              0.543 ns        0.390 ns
=========================  ==============  ==============

Release 1.1's tree stage read 3.628 and 3.671 ns the same way (``cts-8.rst``).
The old script at 3 threads gave R10's ``4_cts.odb`` byte for byte, and the
new one gave R11's.

R11: routing with the gate copies, stopped
------------------------------------------

R11 reran R10's folder from the tree stage. Global routing had no overflow,
with setup at -0.483 ns after its hold buffers and legalization, on a
demodulator gain path. Detailed routing ended with no violation, and the
clock round read:

.. code-block:: text

   clk_core before: 2.882 to 3.464 ns
   clk_core after: 2.857 to 3.300 ns, 33 balance cells removed, 0 branches delayed

which is within 15 ps of R8 (2.878 to 3.285 ns). The first ECO round found 9
setup and 174 hold endpoints and added 175 hold buffers. R11 was stopped
there, because the floorplan check, run by hand on its placement, failed:

.. code-block:: text

   FAIL chain lengths 782 to 863, not within 5%
   FAIL utilization 53.4% after SRAM halos, over 52%

All 536 new registers sat on the lanes' front-end group clocks, so the scan
groups held 3451, 3191, 3369 and 3129 flops. The filter's tables (128 bits a
lane) now load on the back-end group clock, and the check holds a placement
at 53.5% because the outline is locked and the 52% rule sized it for the
frozen netlist (1da6034, specification, section RTL freeze).

Bench and mutants of the release 1.3 RTL
----------------------------------------

B12 and M12 ran the signoff command's function checks on the RTL of 1da6034:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 75 s
         lines: 96.9% by the design's own bench alone, branches: 94.1%
   PASS  mutants      2 of 2 items passed, 294 s
         all: 90.0% (27 of 30), control: 90.0% (18 of 20)

With the extra benches, coverage is 99.0% of lines and 98.8% of branches.
The survivors are in the write feed (``send_word_q``), the burst phase
(``in_burst`` without its soft reset), the comb (``diff_slot`` without
reset), the scheduler (``stream_bursts_q``) and the line reader
(``remaining`` without reset), and none has a stronger test yet. A draw on
c6df652 (26 of 30), before the tables moved to the back-end clock, also left the lost
reset of the line-parameter copy alive; that register is loaded in every
cycle of the soft reset that follows ``rst_n``, so its reset value reaches
no output. ``scripts/fourstate.sh`` passed (14053 core cycles with every
output known).

R12
---

R12 is ``make gds`` at 1da6034 in the same folder, where the RTL change redid
every stage from synthesis. The floorplan check on its placement then found
chain 9 ending on a synchronizer's first stage (lane 1's output FIFO write
pointer, bit 2), because the stitching script's swap looked at the chain's
last element on every pass and walked the chain when two such stages lay at
its end. That was mended (80e26da) and R12 restarted from placement, the one
stage that the script feeds. ``make flow-ci`` on that placement passed:

.. code-block:: text

   func slow setup WNS   0.317 ns, TNS     0.000 ns, hold WNS  -0.518 ns
   ok   utilization 53.4% after SRAM halos (1314393 um2 of cells)
   ok   16 chains of 810 to 831 flops, four in each group
   FLOORPLAN CHECK PASS
   PASS  exceptions, constrained, sdc (early run)

The tree stage made 52 gate copies of 26 gates and ended with the latest
register at 3.602 ns. The clock report on ``4_cts.odb`` (slow, placement
estimate) read ``clk_core`` 3.175 to 3.581 ns and, in ``shift``, up to
3.793 ns with 0.618 ns of skew in ``clk_shift1``, where lane 0's AFE
registers end 0.5 ns after their own domain's latest (3.285 ns) because the
test clock reaches the AFE mux that much later. Release 1.1's tree stage read
3.671 ns for the worst group and came out at 3.292 ns routed.

Global routing had no overflow (20.2% of the resources), with setup at
+0.016 ns and hold at +0.007 ns (slow) and -0.010 ns (fast) after 64 hold
buffers. Detailed routing ended with no violation after one antenna round
(3 nets), and the clock round read:

.. code-block:: text

   clk_core before: 2.702 to 3.356 ns
   clk_core after: 2.702 to 3.284 ns, 1 balance cells removed, 8 branches delayed
   clk_afe before: 2.580 to 2.995 ns
   clk_afe after: 2.580 to 2.995 ns, 0 balance cells removed, 0 branches delayed

The ECO rounds then ran as in release 1.1:

=============================  =====================================  =====================================
Round                          Before                                 After
=============================  =====================================  =====================================
ECO ``func``, both corners     setup -0.828 ns (16 endpoints, lane 1  setup +0.003 ns, hold +0.060 ns,
                               filter from ``line_params``), hold     102 hold buffers
                               -0.098 ns (99 endpoints)
ECO ``shift``, both corners    hold -1.364 ns, ``u_lane1.u_sync``     hold +0.060 ns, 221 hold buffers
                               scan input
slow round                     142 slews, setup -0.925 ns (59         setup +0.126 ns on the round's own
                               endpoints, the same filter paths)      report, 2 endpoints left, 3 hold
                                                                      buffers
=============================  =====================================  =====================================

Every round's detailed route ended with no violation. The setup misses of
both rounds start at lane 1's line-parameter registers (``line_params``, on
the front-end group clock) and end in the temporal filter, whose limits and
enable those registers feed from across the lane. R12 was still in the slow
round's routing when this job ended, and the fast, sign-off and slew rounds,
finishing, the stream and the sign-off were not run. They ran in the next
job, in the same folder (``route-9.rst``).

Not checked here: the routed clock figures per mode (the own clock report
needs the sign-off's parasitics), hold at sign-off, IR drop, DRC and LVS.
