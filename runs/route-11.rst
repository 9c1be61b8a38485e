R16 and F17: release 1.5 from an empty folder
=============================================

Release 1.4 held the next frame's first line until the frame before had left
the pipeline, and then 27 cycles more. On lines of the shortest legal length
(``H = 2A + 8``) the output FIFO holds too little to cover that wait, so the
new frame's line 0 went out as ``80 10`` and set the underflow bit. Its
reference and write buffer halves also still followed the line number, so a
frame whose line 0 follows an even last line ``p`` at once took ``p``'s half
before ``p`` was processed: ``p`` lost its reference and was written back to
the new frame's buffer, and where ``p`` had started, its write-back was
cancelled and counted as dropped.

Release 1.5 (b5c7130) removes the wait. Every sample carries its frame's
parity through the pipeline, and each stage behind the line memory takes the
shadow or ``line_params`` (the shadow's value before its last load) by that
parity. The demodulator keeps its start phase the same way. The first line of
a frame waits only for the new start phase, 27 cycles from the applied set's
load, which comes at least a line before line 0 can start. The halves follow
the comb slot, so the ``n``-th active line since soft reset uses half
``n mod 2`` across frame starts as well.

R16 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of b5c7130
with an empty build folder, at 12 threads. The commits after it add tests and
documents and change no design, constraint or flow input.

Tests on the RTL
----------------

The new runs of ``edge_cases_tb`` (T16) change ``FIRST_ACTIVE_LINE`` to 0 and
back several times at ``H = 2A + 8``. ``scripts/edge_cases.sh`` builds the
bench with Verilator from ``design.json``'s files, with ``CHROMA_TAPS`` set in
a copy of the package, and the bench takes the filter length from the
package. The odd runs compare the changed lane's output with the other lane,
which gets the same camera and settings but keeps its ``FIRST_ACTIVE_LINE``,
so the old frame's last line is checked against its filtered value without a
model of the filter.

=================================================  ===================================  =======================  =======
Run                                                Release 1.4, ``CHROMA_TAPS`` 13      Release 1.4, 5           b5c7130
=================================================  ===================================  =======================  =======
``handover_even``, both lanes, 74.25 MHz           fail: 2 of 16 changes                pass                     pass
``handover_even``, one lane, ``afe_clk`` 120 MHz   fail: 16 of 16                       fail: 16 of 16           pass
``handover_even_set``, one lane, 74.25 MHz         fail: 5 of 16                        pass                     pass
``handover_odd``, 9 active lines                   fail                                 fail                     pass
``handover_odd``, 1 active line, first line 6      pass                                 pass                     pass
``handover_odd_set``, lane 1 and lane 0 changed    not run                              not run                  pass
=================================================  ===================================  =======================  =======

In the even runs the new frame's line 0 came out as ``80 10`` from its first
byte (125 or 128 of 128 bytes wrong) and the lanes' underflow bits rose
(``STATUS`` 1003 with one lane, 3007 with two), with late and drop counts at
0. In the odd run the new frame's valid bits read 10 or 01 instead of 00, row
8 got no write burst into the old frame's bank and four into the new one's
(two and two expected), and line 8 differed from the other lane in 5 bytes
(11 with ``CHROMA_TAPS`` 13). The run with one active line passes on
release 1.4 as well, so it does not show the cancelled write-back that such
frames can meet; this bench's timing does not reach it. The eleven earlier
runs pass on b5c7130 at both filter lengths.

Placement
---------

Synthesis gave 133,507 cells (R14: 131,265) with 94 more flops, the parity
tags and the demodulator's second start phase less the registers of the old
wait. The floorplan check counts 10,000 um2 more cells at placement, which is
the two-way select of each set field at its stage:

==========================  ===============  ===============
Figure                      R14 (105b910)    R16 (b5c7130)
==========================  ===============  ===============
Counted cells at placement  1,322,627 um2    1,332,641 um2
Utilization after halos     53.69%           54.10%
Setup at global route       +0.11 ns         -0.118 ns
Global route overflow       0                0
Scan chains                 16, 814 to 836   16, 817 to 845
==========================  ===============  ===============

The check held placements at 53.8%, so it now holds them at 54.2% (b5c7130).
The requirements' 52% of the frozen netlist is still not met. The worst path
at global route ends at lane 1's burst NCO (``u_burst/phase[31]``), which the
release does not touch, and the rounds repair it.

With the runs in the sign-off configuration (4654fa1), the bench check
passed the twelve runs of the main bench with the same figures as F16 (68308
cycles, 80 sample clocks over one line), coverage passed at 99.07% lines and
98.88% branches with the extra benches (96.9% and 94.2% by the main bench
alone), and the mutants check caught 27 of 30 and 18 of 20 (B16 and M16, the
bench and mutants steps of ``.ci/run`` in a clean clone). M16's control set
first left a new survivor, before ``handover_odd_set`` was added:

.. code-block:: text

   survivor 96 (control): rtl/video_lane.sv:297: u_core.u_lane1.params_load stuck at 1
   as the condition of 'end else if (params_load) begin', in the logic of
   u_core.u_lane1.line_k_table_c

With it the filter's chroma table of the frame before follows the shadow at
once. ``handover_odd_set`` gives the changed lane a new filter set in the
frame of the change and checks the old frame's last line against the other
lane, which keeps the old set; 52 to 86 of its 128 bytes are filtered. The
mutant, applied by hand to a copy of the RTL, fails the run with lane 1
changed (8 errors, 5 to 16 bytes of the last line in each of the four
changes) and passes it with lane 0 changed; the same mutant in lane 0 does
the reverse. The other fields of ``line_params`` were not each tried this
way. Five mutants survive, M14's six without lane 1's ``limit_c``: three
proved equivalent (``make mutant-proofs``, MP16, 4 of 4 passed on b5c7130)
and ``in_burst`` and ``diff_slot``, still open.

Routing and rounds
------------------

Detailed routing ended with no violation and no antenna. The clock round
took ``clk_core`` from 2.748-3.324 ns to 2.786-3.293 ns, and the AFE stage
took one balance cell out. Before the last rounds the slow ``func`` timing
missed by 0.803 ns at seven endpoints, the worst from lane 0's frame-lock
synchronizer through the reader's abort into ``pending_last``. The slow round
sized up four cells:

.. code-block:: text

   ECO last func slow: setup -0.803 ns, hold 0.091 ns before
   ECO last func slow: setup 0.181 ns, hold 0.091 ns after, on the extracted wires
   ECO last shift slow: setup -0.067 ns, hold 0.091 ns before
   ECO last shift slow: 8 buffers sized up
   ECO last shift slow: setup 0.369 ns, hold 0.091 ns after, on the extracted wires
   ECO last func fast: setup 2.838 ns, hold 0.011 ns before
   ECO last func fast: 1 output delay cells
   ECO last func fast: setup 2.838 ns, hold 0.030 ns after, on the extracted wires
   ECO last shift fast: setup 2.643 ns, hold 0.030 ns after, on the extracted wires
   ECO slew: 14 SRAM inputs and 0 nets buffered

Every round's detailed route ended with 0 violations and 0 antennas.

F17: sign-off of R16
--------------------

F17 is the ``signoff run --record`` of that ``make signoff``:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 176 s
   PASS  clocks       36 of 36 items passed, 294 s
   PASS  lvs          25 of 25 items passed, 1533 s
   PASS  drc          3 of 3 items passed, 4343 s
   SIGNOFF PASS kerala_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same ``make signoff`` then ran the own checks on R16 with F17's
parasitics, and all ten passed. Against F16 on R15:

==================================  ==================================  ==================================
Figure                              F16 on R15 (release 1.4)            F17 on R16 (release 1.5)
==================================  ==================================  ==================================
Setup, ``func`` and ``bist``        +0.216 ns (``sdram_dq[0]``)         +0.062 ns (frame lock to reader)
Setup, ``shift``                    +0.128 ns (``scan_en`` to a gate)   +0.370 ns (``scan_en`` to a gate)
Hold, fast corner                   +0.031 ns                           +0.030 ns
``clk_core``, slow                  3.231 ns, skew 0.469 ns             3.289 ns, skew 0.533 ns
``clk_afe``, slow                   2.712 ns, skew 0.515 ns             2.845 ns, skew 0.392 ns
Hold cells                          1265 (1.32%)                        1125 (1.17%)
IR at 1.25 times the workload       6.79 mV, 5.88 mV                    6.74 mV, 6.12 mV
Power                               121.3 mW                            122.4 mW
Cell area                           1.563 mm2                           1.575 mm2
Utilization, placed and routed      53.69%, 54.1%                       54.10%, 54.5%
==================================  ==================================  ==================================

The setup margin in ``func`` is now the smallest on the chip. Its path runs
from ``u_lane0/u_locked_sync`` through the reader's abort into the enables of
the pending line's registers, a path the release did not change. The flow's
own extraction read +0.181 ns on it after the slow round and sign-off's reads
+0.062 ns. ``clk_core``'s skew is 0.533 ns, inside the 0.6 ns limit but over
the 0.50 ns aim.

F17r: release bars
------------------

``signoff run signoff/kerala_tnr.toml --release`` on R16 in the same clone at
07f4e0b, alone on the machine after ``make handoff``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1562 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kerala_tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults
