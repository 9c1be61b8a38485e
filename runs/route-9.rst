R12 finished, F12, R13 and F13: release 1.3 to sign-off
=======================================================

R12 (``route-8.rst``) had reached the slow ECO round when the last job ended.
Its build folder was kept, so ``make gds`` at 839b8f2, whose flow inputs equal
80e26da's, redid only the stages from the slow round on, at 12 threads. This
record covers the end of R12, its sign-off F12, the repair that made R13 out
of R12's database, and R13's sign-off F13.

R12: the last rounds
--------------------

==================  ===============================================================
Round               Result
==================  ===============================================================
slow round          142 slews and 98 capacitance misses mended, setup -0.925 to
                    +0.126 ns on its own report (RSZ-0062 on 2 endpoints), 3 hold
                    buffers
fast round          33 output delay cells
sign-off round      7 SRAM inputs and 4 nets buffered for slew
slew round          12 SRAM inputs buffered
==================  ===============================================================

Every round's detailed route ended with no violation and no antenna.

F12: sign-off of R12
--------------------

F12 is ``make signoff SIGNOFF_FLAGS=--record`` at 839b8f2. Every check that
ended passed but one:

.. code-block:: text

   FAIL  slack        58 of 60 items passed, 286 s
         fail setup/func/slow_1p08V_125C: -0.12102 ns (at least 0),
           u_core/u_lane1/line_params[140]$_DFF_PN0_/Q to
           u_core/u_lane1/u_filter/f3_step_even[3]$_DFF_PN0_/D;
           5 of 14619 endpoints miss, by 0.3266 ns in all
   PASS  lvs          25 of 25 items passed, 1834 s

bench, coverage, mutants, gatesim (24 of 24), equiv, rtl, crossings,
electrical, clocks, power, ir, routing, grid and macros passed as well. F12 was
stopped in DRC once the repair below was ready, so DRC and the record were
not run. The own clock report (C12) ran on R12 with the parasitics of a
``signoff run --only parasitics`` of the same database (P12):

.. code-block:: text

   mode shift, corner slow
   clk_shift2     3245     2.915     3.528   0.613   0.942  u_core/u_lane1/u_sync/last_locked_position[8]$_DFF_PN1_/CLK
   FAIL clk_shift2 insertion 3.528 ns over 3.5 ns
   FAIL clk_shift2 skew 0.613 ns over 0.6 ns, earliest u_core/u_lane1/u_comb/u_line_mem0/u_macro/A_CLK
   mode func, corner slow
   clk_core      11648     2.695     3.285   0.590   0.899
   clk_afe        1448     2.522     2.948   0.426   0.718

Setup. Four misses run from lane 1's ``line_params`` to the filter's
``f3_step_even``, through two buf_1 cells that drive 220 fF and 207 fF of
wire (1.07 and 1.02 ns each). The fifth is ``sdram_dq[0]`` into
``u_phy.phy_dq_in[0]`` (-0.011 ns), behind a buf_2 on 115 fF. The flow's
extraction of the final database gives sign-off's -0.121 ns to the
picosecond, so the two extractions agree. The slow round reported +0.126 ns
because it repairs on estimated wires for the nets that it changes
(EST-0027), and the fast, sign-off and slew rounds after it never time setup
again.

Clock. All 724 registers below lane 1's AFE mux end after group 2's own
(3.199 to 3.528 ns against 2.916 to 3.265 ns), and the latest of them pass up
to five balance cells of the tree stage. The test clock reaches the mux at
1.480 ns and the AFE clock at 0.999 ns, and the tree stage had balanced the
AFE trees against a smaller offset (specification, section Clock
distribution, Test mode). Lane 0 passed with 3.342 ns.

R13: AFE stage and last rounds
------------------------------

R13 is ``make gds`` at d64fedd in R12's folder. The commit adds three stages
between the sign-off round and the slew round, so R12's databases up to the
sign-off round stand and the slew round, finishing and the stream are redone.

``flow/eco_afe_clock.tcl`` (``shift``, slow corner, the flow's extraction of
the sign-off round) took out three balance cells, each the one nearest the
mux on the latest register's path, until every AFE tree was estimated 0.1 ns
inside both limits:

.. code-block:: text

   u_afe_mux0: 724 registers in clk_shift1 up to 3.342 ns, the clock's others 2.830 to 3.261 ns, target 3.330 ns
   u_afe_mux0: clk_balance31166 (sg13g2_buf_2, 0.200 ns) taken out, latest register then 3.142 ns
   u_afe_mux1: 724 registers in clk_shift2 up to 3.517 ns, the clock's others 2.904 to 3.258 ns, target 3.400 ns
   u_afe_mux1: clk_balance31188 (sg13g2_buf_2, 0.180 ns) taken out, latest register then 3.337 ns
   u_afe_mux1: clk_balance31237 (sg13g2_buf_2, 0.153 ns) taken out, latest register then 3.293 ns

``flow/eco_last.tcl`` then ran three rounds, each on the extraction of its own
input with one corner loaded:

=========================  ===================  ===================  ===========
Round                      Before               After (extracted     Cells
                                                wires)
=========================  ===================  ===================  ===========
``func`` slow, setup       -0.033 ns, 5 misses  +0.114 ns            2 resized
``func`` fast, hold        +0.025 ns            +0.035 ns            1 buffer
``shift`` fast, hold       +0.032 ns            +0.032 ns            none
=========================  ===================  ===================  ===========

The slew round again buffered 12 SRAM inputs. Every detailed route ended with
no violation and no antenna, and the wire length stayed at 4.87 m.

F13: sign-off of R13
--------------------

F13 is ``make signoff SIGNOFF_FLAGS=--record`` at d64fedd. ``make
mutant-proofs`` and the pictures ran beside it in its first minutes, and the
own clock report and the own checks once more, into folders of their own,
while its DRC ran:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 155 s
   PASS  clocks       36 of 36 items passed, 253 s
   PASS  gatesim      24 of 24 items passed, 837 s
   PASS  lvs          25 of 25 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 4030 s
   SIGNOFF PASS kerala_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks in the same ``make signoff`` passed 10 of 10.

==================================  =====================  =====================
Figure                              R12 (F12, C12)         R13 (F13, own)
==================================  =====================  =====================
setup, ``func`` slow                -0.121 ns, 5 misses    +0.088 ns
setup, ``shift`` slow               +0.213 ns              +0.213 ns
hold, fast                          +0.011 ns              +0.011 ns
``clk_shift2``, slow                3.528 ns, 0.613 ns     3.458 ns, 0.536 ns
``clk_shift1``, slow                3.342 ns, 0.512 ns     3.273 ns, 0.443 ns
``clk_afe``, ``func`` slow          2.948 ns, 0.426 ns     2.878 ns, 0.357 ns
``clk_core``, ``func`` slow         3.285 ns, 0.590 ns     3.286 ns, 0.591 ns
==================================  =====================  =====================

The worst setup path is now ``sdram_dq[0]`` into ``u_phy.phy_dq_in[0]``, and
the filter paths from ``line_params`` have +0.12 ns. The worst hold path is an
input of lane 1's history SRAM at the fast corner, which the SRAM's own view
at -55 C sets. ``clk_core`` keeps 0.591 ns of skew against 0.6 ns, the
smallest margin of the clock limits, as in R12.

F13r is ``signoff run --release`` on R13 at 8ac906a, which changes only
documents and records against d64fedd, with nothing else on the machine:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1470 s
   PASS  lvs          25 of 25 items passed, 1490 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kerala_tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Surviving mutants
-----------------

M12 left five mutants alive (``route-8.rst``). Each was read against the RTL,
and four were tried for equivalence by a Yosys miter of the module and its
mutated copy, with ABC's ``pdr`` from all-zero registers and ``rst_n`` free.
The times are those of ``make mutant-proofs`` (MP13):

==========================================  ======================  ===================================
Mutant                                      Module compared         Result
==========================================  ======================  ===================================
``send_word_q[1]`` inverted without a tick  ``sdram_scheduler``     proved equivalent (132 s)
``stream_bursts_q`` bit 2 inverted          ``sdram_scheduler``     proved equivalent (131 s)
``remaining`` never reset                   ``line_memory_reader``  proved equivalent (57 s)
``diff_slot`` never reset                   comb stages only        proved equivalent on a copy of the stages, since
                                                                    ``comb_filter`` holds SRAM macros that a miter cannot share
``in_burst`` kept through soft reset        ``burst_phase``         stopped undecided after 3 min
==========================================  ======================  ===================================

``send_word_q`` and ``stream_bursts_q`` change only between the scheduler's
ticks, and every reader acts on a tick. ``remaining`` and ``diff_slot`` are
written before any read. The first three are in ``make mutant-proofs``
(``scripts/mutant_proof.sh``, patches in ``tests/faults/``), with a fourth
mutant of the same write-feed register, bit 0 in place of bit 1, that must
differ and does (frame 100). The ``diff_slot`` proof was made on a copy and
is not in the tree. The ``in_burst`` mutant can only matter for a camera that
regains lock within about 20 AFE clocks of the soft reset's end, which no
legal line allows, but that rests on reasoning and stays a listed weakness.

Not run here: DRC on R12, the record of F12, and ``make handoff`` on R13.
