Runs
====

One row for each run of the flow that decided something. Slack is the worst
of the ``func`` and ``bist`` modes at the slow corner (setup) and at either
corner (hold), from the flow's own timing (``flow/timing.tcl``, ideal clocks
before the tree, 5% derate and the specification's uncertainty). Area is
standard-cell area without fill. Runs from R1 on are timed with the built
tree; F1 is the signoff command's own run with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - S1
     - c9dfd6e
     - synthesis
     -
     -
     -
     -
     -
     - 1.17
     - ``synth-1.rst``
   * - P1
     - 9fb36dc
     - global placement
     - -12.58 (sdram_dq); clk_core +0.23
     - -201
     - -0.47
     - 0 (probe)
     -
     - 1.09
     - ``place-1.rst``
   * - P2
     - 5db7b34
     - global placement
     - -12.59 (sdram_dq); clk_core +0.12
     - -201
     - -0.46
     -
     -
     - 1.28 (scan)
     - ``place-2.rst``
   * - R1
     - 47a4eee
     - detailed route, GDS
     - -17.79 (sdram_dq); clk_core -2.96
     - -342
     - -6.53
     - 0
     - 0 (router)
     - 1.54
     - ``route-1.rst``
   * - F1
     - 47a4eee
     - full sign-off of R1
     - -16.72 (sdram_dq); clk_core -3.95
     - -452
     - -0.70
     -
     - see record
     -
     - ``signoff-1.rst``
   * - R2
     - 9681803
     - detailed route, three ECO rounds, GDS
     - see F2
     -
     -
     - 0
     - 0 (router)
     - 1.56
     - ``route-2.rst``
   * - F2
     - 9681803
     - full sign-off of R2
     - -17.09 (sdram_dq); clk_core -0.03
     - -269
     - -0.04 (fast)
     -
     - 0 (kit deck, density)
     -
     - ``signoff-2.rst``
   * - T3
     - 5a35183
     - clock tree trials on R2's placement
     - latest clk_core 3.87 ns (estimate)
     -
     -
     -
     -
     -
     - ``cts-3.rst``
   * - R3
     - 5a35183
     - detailed route, ECO rounds, GDS
     - -0.017 at global route
     -
     - -0.069 at global route
     - 0
     - 0 (router)
     -
     - ``route-3.rst``
   * - F3
     - 5a35183
     - full sign-off of R3, stopped before DRC
     - shift -1.318 (rst_n); func +1.43
     -
     - +0.108 (shift, fast)
     -
     - not reached
     -
     - ``route-3.rst``
   * - T4
     - 5a35183
     - clock rebalance on R3's routed database
     - clk_core 2.90 to 3.53 ns
     -
     -
     -
     -
     -
     - ``clock-eco-4.rst``
   * - R4
     - 67d185e
     - full flow from an empty folder, clock rebalance, GDS
     - +0.003 at global route
     -
     - -0.055 at global route
     - 0
     - 0 (router)
     -
     - ``route-4.rst``
   * - F4t
     - 67d185e
     - sign-off timing groups of R4
     - +0.187 (func); shift +0.351
     -
     - -0.136 (vout0_d, fast)
     -
     -
     -
     - ``route-4.rst``
   * - R5
     - ea36c2f
     - R4 from the shift ECO round on, new last rounds, GDS
     - see F5
     -
     -
     - 0
     - 0 (router)
     -
     - ``route-5.rst``
   * - F5
     - 9e5d670
     - full sign-off of R5, the closing run
     - +0.250 (func); shift +0.903
     -
     - +0.003 (fast)
     -
     - 0 (kit deck, density)
     -
     - ``route-5.rst``
   * - G5
     - ec57211
     - bench, coverage, mutants and gate simulation of R5
     -
     -
     -
     -
     -
     -
     - ``route-5.rst``
   * - T6
     - 7180c8c, trial edits
     - clock round on R5's routed database with the split ahead of it
     - clk_core ends 3.633 (own estimate)
     -
     -
     -
     - crash in the second detailed route
     -
     - ``clock-eco-6.rst``
   * - T7
     - b68f02f, trial edits
     - tree stage on R5's placement with the test clock taken at the group gate
     - clk_shift1 ends 4.017 against 4.161 (placement estimate)
     -
     -
     -
     -
     -
     - ``clock-eco-6.rst``
   * - R6
     - 7180c8c
     - ``make signoff`` from a clean checkout, GDS (the release layout, equal to R5)
     - see F6
     -
     -
     - 0
     - 0 (router)
     -
     - ``route-6.rst``
   * - F6
     - 7180c8c
     - full sign-off of R6 in ``make signoff``, beside F6r
     - +0.250 (func); shift +0.903
     -
     - +0.003 (fast)
     -
     - 0 (PDK deck, density)
     -
     - ``route-6.rst``
   * - F6r
     - 7180c8c
     - ``signoff run --release`` on R6, beside F6
     -
     -
     -
     -
     - 0
     -
     - ``route-6.rst``
   * - F6b
     - 7180c8c
     - ``--only rtl`` on R6, alone
     -
     -
     -
     -
     -
     -
     - ``route-6.rst``
   * - T8
     - e450b55, trial edits
     - tree stage on R6's placement, six trials (a to f), f committed as 3125d98
     - latest clk_core 3.628, latest shift register 3.671 (placement estimate)
     -
     -
     -
     -
     -
     - ``cts-8.rst``
   * - R7
     - 6b7f9d8
     - ``make signoff`` from a clean checkout, GDS
     - +0.021 at global route; clk_core 2.878 to 3.285 after the clock round
     - 0
     - +0.031 at global route
     - 0
     - 0 (router)
     -
     - ``route-7.rst``
   * - F7
     - 6b7f9d8
     - sign-off of R7 in ``make signoff``, stopped after its first checks
     - slack 60 of 60 items
     -
     -
     -
     -
     -
     - ``route-7.rst``
   * - R8
     - 6c5f591
     - slew round, finishing and GDS in R7's checkout
     - see F8
     -
     -
     - 0
     - 0 (router)
     - 1.51
     - ``route-7.rst``
   * - F8
     - 6c5f591
     - full sign-off of R8 in ``make signoff``, alone
     - +0.358 (func); shift +0.750
     -
     - +0.032 (fast)
     -
     - 0 (PDK deck, density)
     -
     - ``route-7.rst``
   * - F8r
     - f25b9f1
     - ``signoff run --release`` on R8, after F8, alone
     - SIGNOFF PASS, 29 checks
     -
     -
     -
     -
     -
     - ``route-7.rst``
   * - E0
     - 16ce0cf, trial edits
     - first trial of ``eco/function.tcl`` on R8's final database, scratch folder
     - frozen: 100 added, 32 removed, 0 moved
     -
     -
     -
     - 0 (router)
     -
     - ``eco-1.rst``
   * - E1
     - 16ce0cf and de83eb9's rounds
     - release 1.2 ECO chain (``make eco-gds``) on R8, in R8's build folder
     - +0.358 after the slew round (round's own session)
     -
     - +0.110 (slow, round's session)
     - 0
     - 0 (router)
     - 1.51
     - ``eco-1.rst``
   * - F9
     - de83eb9
     - sign-off of E1 without the decks and the project checks, beside R9
     - +0.358 (func); shift +0.750
     - 0
     - +0.025 (fast, ``shift``)
     -
     -
     -
     - ``eco-1.rst``
   * - R9
     - 00739cc
     - release 1.1 rebuilt from an empty folder (``make gds``), stopped after the ``shift`` round
     - every database from ``2_4_pdn.odb`` to ``6_eco_shift.odb`` equal to R8's but ``5_1_grt.odb``
     -
     -
     -
     -
     -
     - ``eco-1.rst``
   * - F10
     - f801b1b
     - full sign-off of E1 in ``make signoff`` (R8's build folder), alone
     - +0.358 (func); shift +0.750
     - 0
     - +0.025 (fast, ``shift``)
     -
     - 0 (PDK deck, density)
     - 1.51
     - ``eco-1.rst``
   * - F10r
     - f801b1b
     - ``signoff run --release`` on E1, after F10, alone
     - SIGNOFF PASS, 30 checks
     -
     -
     -
     -
     -
     - ``eco-1.rst``
   * - P1
     - d83d410
     - release 1.2's RTL in ``rtl/``, synthesis to placement at 4 threads, to compare
     - +0.575 (placement, ideal clocks)
     - 0
     -
     -
     -
     -
     - ``route-8.rst``
   * - R10
     - f0cfec4
     - release 1.3 RTL from an empty folder at 12 threads, stopped in the first ECO round
     - +0.557 (placement); tree stage latest register 3.985 ns
     -
     -
     - 0
     - 0 (router)
     -
     - ``route-8.rst``
   * - T11
     - 0ff91f5
     - tree stage with gate copies on R10's placement, 3 threads, scratch folder
     - latest ``clk_core`` register 3.577 ns (was 3.985)
     -
     -
     -
     -
     -
     - ``route-8.rst``
   * - R11
     - 0ff91f5
     - R10's folder from the tree stage, stopped in the first ECO round
     - -0.483 (global route); clock round 2.857 to 3.300 ns
     -
     -
     - 0
     - 0 (router)
     -
     - ``route-8.rst``
   * - B12
     - 1da6034
     - ``signoff run --only lock,design,bench,coverage`` on the RTL
     - 12 runs pass; 99.0% lines, 98.8% branches with the extra benches
     -
     -
     -
     -
     -
     - ``route-8.rst``
   * - M12
     - 1da6034
     - ``signoff run --only mutants`` on the RTL
     - 27 of 30, 18 of 20 caught
     -
     -
     -
     -
     -
     - ``route-8.rst``
   * - R12
     - 80e26da
     - release 1.3 from synthesis (placement again after the stitching fix), 12 threads; from the slow round on at 839b8f2
     - +0.016 (global route); clock round 2.702 to 3.284 ns
     -
     - +0.007 (slow, global route)
     - 0
     - 0 (router)
     -
     - ``route-8.rst``, ``route-9.rst``
   * - F12
     - 839b8f2
     - ``make signoff SIGNOFF_FLAGS=--record`` on R12, stopped in DRC
     - -0.121 (func and bist, slow), 5 endpoints
     - -0.327
     -
     -
     - not run
     -
     - ``route-9.rst``
   * - C12
     - 839b8f2
     - own clock report on R12 with the parasitics of ``signoff run --only parasitics`` (P12)
     - ``clk_shift2`` 3.528 ns, skew 0.613 ns (shift, slow): fails
     -
     -
     -
     -
     -
     - ``route-9.rst``
   * - MP13
     - d64fedd
     - ``make mutant-proofs``
     - 3 surviving mutants proved equivalent, the control mutant differs
     -
     -
     -
     -
     -
     - ``route-9.rst``
   * - R13
     - d64fedd
     - ``make gds`` in R12's folder: AFE stage and last rounds after the sign-off round, then the slew round, finishing and stream
     - +0.114 (func slow, extracted, before the slew round)
     -
     - +0.035 (func fast), +0.032 (shift fast)
     - 0
     - 0 (router)
     -
     - ``route-9.rst``
   * - F13
     - d64fedd
     - ``make signoff SIGNOFF_FLAGS=--record`` on R13 (``signoff run --record`` and the own checks)
     - +0.088 (func and bist); shift +0.213
     - 0
     - +0.011 (fast, ``func`` and ``shift``)
     -
     - 0 (PDK deck, density)
     - 1.56
     - ``route-9.rst``
   * - F13r
     - 8ac906a
     - ``signoff run --release`` on R13, after F13, alone
     - SIGNOFF PASS, 30 checks
     -
     -
     -
     -
     -
     - ``route-9.rst``
   * - T14
     - 105b910
     - the three new runs of ``edge_cases_tb`` on release 1.3's RTL (7edeaea) and on 105b910
     - fail on 1.3 (old frame's last line), pass on 105b910; the eight earlier runs pass on both
     -
     -
     -
     -
     -
     - ``route-10.rst``
   * - B14
     - 105b910
     - ``signoff run --only bench``, ``--only coverage`` and ``make fourstate`` on the RTL
     - 12 runs pass; 98.95% lines, 98.78% branches with the extra benches; four-state pass
     -
     -
     -
     -
     -
     - ``route-10.rst``
   * - M14
     - 105b910
     - ``signoff run --only mutants`` on the RTL
     - 26 of 30, 18 of 20 caught
     -
     -
     -
     -
     -
     - ``route-10.rst``
   * - R14
     - 105b910
     - ``make gds`` in a clean clone with an empty build folder, to the fast ``func`` last round; last rounds redone at 92bf0a1
     - +0.11 (global route); +0.219 (last ``func`` round, extracted)
     -
     - +0.046 (func fast, 92bf0a1)
     - 0
     - 0 (router)
     -
     - ``route-10.rst``
   * - F14
     - 92bf0a1
     - ``make signoff SIGNOFF_FLAGS=--record`` on R14 (``signoff run --record``)
     - +0.216 (func and bist); shift -0.250
     - -0.78 (shift)
     - +0.038 (fast)
     -
     - 0 (PDK deck, density)
     -
     - ``route-10.rst``
   * - R15
     - 17b6b94, 51a508d
     - R14's folder without its last rounds, in a clean clone of 17b6b94: ``make gds`` from the shift setup round (new) on; finishing and stream redone at 51a508d
     - +0.234 (shift slow round, extracted)
     -
     - +0.030 (func fast), +0.038 (shift fast)
     - 0
     - 0 (router)
     -
     - ``route-10.rst``
   * - F15
     - 47dcb8e
     - ``signoff run --record`` on R15 before 51a508d, stopped after the grid check failed
     - slack 60 of 60, clocks 36 of 36
     -
     -
     -
     -
     -
     - ``route-10.rst``
   * - F16
     - d81dd7b
     - ``make flow-ci``, then ``signoff run --record`` on R15 with ``make own-checks`` beside it
     - +0.216 (func and bist); shift +0.128
     - 0
     - +0.031 (fast, ``func`` and ``bist``)
     -
     - 0 (PDK deck, density)
     - 1.56
     - ``route-10.rst``
   * - T16
     - b5c7130
     - the hand-over runs of ``edge_cases_tb`` at ``CHROMA_TAPS`` 13 and 5 on release 1.4 (d81dd7b) and on b5c7130
     - fail on 1.4 (new line 0 as ``80 10``, underflow; old last line unfiltered, written to the new frame's buffer), pass on b5c7130; the one-line run passes on both
     -
     -
     -
     -
     -
     - ``route-11.rst``
   * - B16
     - 4654fa1
     - ``.ci/run`` in a clean clone: bench, coverage, mutants, the ``CHROMA_TAPS`` 13 runs and ``make flow-ci``
     - 7 of 7 passed; 99.07% lines, 98.88% branches with the extra benches
     -
     -
     -
     -
     -
     - ``route-11.rst``
   * - M16
     - b5c7130, 4654fa1
     - ``signoff run --only mutants`` on the RTL, before and after ``handover_odd_set``
     - 27 of 30; 17 of 20, then 18 of 20
     -
     -
     -
     -
     -
     - ``route-11.rst``
   * - MP16
     - b5c7130
     - ``make mutant-proofs``
     - 4 of 4 passed
     -
     -
     -
     -
     -
     - ``route-11.rst``
   * - R16
     - b5c7130
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder: synthesis to stream
     - -0.118 (global route); +0.181 (last ``func`` round, extracted)
     - -0.16 (global route)
     - +0.030 (func fast)
     - 0
     - 0 (router)
     - 1.57
     - ``route-11.rst``
   * - F17
     - b5c7130
     - the ``signoff run --record`` and own checks of that ``make signoff`` on R16
     - +0.062 (func and bist); shift +0.370
     - 0
     - +0.030 (fast)
     -
     - 0 (PDK deck, density)
     - 1.57
     - ``route-11.rst``
   * - F17r
     - 07f4e0b
     - ``signoff run --release`` on R16, alone
     - SIGNOFF PASS, 30 checks
     -
     -
     -
     - 0 (PDK deck, density)
     -
     - ``route-11.rst``
   * - R17
     - ee430c0
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone; stages to the port stage built at 4fe746b with the same inputs: synthesis to stream, with antenna diodes at the SRAMs
     - -0.121 (global route); +0.125 (last ``func`` round, extracted)
     - -0.17 (global route)
     - +0.032 (func fast)
     - 0
     - 0 (router)
     -
     - ``route-12.rst``
   * - A17
     - ee430c0
     - ``scripts/antenna_gds.sh`` on R17's routed stage, streamed
     - 0 gates at or over 200
     -
     -
     -
     -
     -
     - ``route-12.rst``
   * - A17n
     - ee430c0
     - the same on a copy of R17's routed stage without its 2356 diodes
     - 122 gates at or over 200, 112 over 220
     -
     -
     -
     -
     -
     - ``route-12.rst``
   * - F18
     - ee430c0
     - the ``signoff run --record`` and own checks of that ``make signoff`` on R17
     - -0.015 (func and bist, BIST data into lane 0's comb memory)
     - -0.103
     -
     -
     - 1873 NW.d and 1189 more (PDK deck) at the S2 and N2 pin edges
     -
     - ``route-12.rst``
   * - A17f
     - ee430c0
     - ``make antenna-gds`` on R17's final GDS (own check of F18)
     - 2 gates from 200 to 220 (202.3), none over
     -
     -
     -
     -
     -
     - ``route-12.rst``
   * - R18
     - 8ce5e9f to 12b3afc
     - clean clone; stages to the port stage R17's; global route to stream, the pin band one row off the SRAM edge and the diodes off their nets in the repairing rounds
     - -0.910 (global route); +0.103 (last ``func`` round, extracted)
     - -7.60 (global route)
     - +0.033 (func fast)
     - 0
     - 0 (router)
     -
     - ``route-13.rst``
   * - D18c
     - 8ce5e9f
     - the kit's ``sg13g2_maximal.drc`` on four 25 um strips at the pin edges, cut from R18's routed stage (and from R17's final GDS)
     -
     -
     -
     -
     - none away from the cut edges (R17: NW.d 1873, pSD.d 302 and more)
     -
     - ``route-13.rst``
   * - D18f
     - 12b3afc
     - the same on R18's final GDS
     -
     -
     -
     -
     - none away from the cut edges
     -
     - ``route-13.rst``
   * - F19t
     - 12b3afc
     - ``signoff run --only timing,placement,macros,grid,routing,antenna`` on R18
     - -0.106 (func and bist, lane 1's filter step register)
     - -0.21
     - +0.013 (fast)
     -
     -
     - 1.589
     - ``route-13.rst``
   * - L19
     - 12b3afc
     - ``signoff run --only lvs`` on R18
     -
     -
     -
     -
     - LVS passed (25 of 25 items, 1979 s)
     -
     - ``route-13.rst``
   * - O18
     - 12b3afc
     - own checks on R18 with F19t's parasitics, the antenna count aside
     -
     -
     -
     -
     - floorplan check failed (17 cells in keep-outs); the other 9 passed
     -
     - ``route-13.rst``
   * - A18f
     - 12b3afc
     - ``make antenna-gds`` on R18's final GDS (4 threads)
     - 2 gates from 200 to 220 (202.3 on Metal3), none over
     -
     -
     -
     -
     -
     - ``route-13.rst``
