E0, E1 and F9: the release 1.2 ECO on R8
=========================================

Release 1.2 adds the sync-lost bits ``STATUS[15:14]`` to the release 1.1
layout as an ECO (specification, section Release 1.2 ECO). E0 was the first
trial of ``eco/function.tcl`` in a scratch folder, E1 the ECO chain (``make
eco-gds``) on R8's database in R8's own build folder, and F9 the signoff
command's run on E1 without the decks, with the project's own checks beside
it. E1 and F9 ran with the scripts of commit de83eb9 (E0 with an earlier
``eco/function.tcl``, whose fault is given below), at 8 threads, beside the
R9 build.

The patch's difference
----------------------

The patched RTL synthesized in 2 minutes to 12,604 registers against
12,592. ``eco/netlist_difference.py`` took 10 seconds:

.. code-block:: text

   netlist difference: 12 new registers, 2 changed register inputs, 88 gates, 55 gates of the layout reused
     changed input \u_core/u_regs/reg_read_data[14]$_DFF_PN0_/D
     changed input \u_core/u_regs/reg_read_data[15]$_DFF_PN0_/D
     renamed register _233151_ -> \u_core/u_lane0/u_codec/u_encoder/chain_value[30]$_DFF_PN0_
     renamed register \u_core/u_lane1/u_filter/f2_product_cb[13]$_DFF_PN0_ -> \u_core/u_lane1/u_filter/f2_product_cb[12]$_DFF_PN0_
     renamed register \u_core/u_lane1/u_filter/f2_product_odd[13]$_DFF_PN0_ -> \u_core/u_lane1/u_filter/f2_product_odd[12]$_DFF_PN0_
     renamed register \u_core/u_lane0/u_codec/u_encoder/chain_value[28]$_DFF_PN0_ -> _233021_

The four renamed registers are members of groups of equal registers, of which
the two syntheses kept different ones. The first version of the script
stopped on them as lost registers. It now matches them by output net name and
then by equal inputs, and the layout keeps its own members. Without reuse the
cones came to 210 gates. Reusing the layout's gates whose outputs give the
same 4,096 random values brought them to 88: 15 nand2, 11 a22oi, 10 xor2,
8 o21ai, 7 nor4, 7 nor2, 6 nand2b, 6 nand4, 5 nand3, 4 xnor2, 3 a221oi,
3 inv, a21o, a21oi and nor2b. The 14 XOR and XNOR gates are the toggle's
compare of the position with ``LINE_LENGTH + 63``, whose rare output is left
out of the reuse on purpose and whose old gates give other internal values.

What the function stage did
---------------------------

The stage took 12 minutes, most of it in the router's pin access.

- 12 scan flops and 88 gates added, and the 32 gates of the old read path of
  ``STATUS[15:14]`` removed, as nothing else loads them.
- Each register joined the leaf net of its clock nearest to it, for example
  ``u_lane0.u_sync.sync_lost_toggle`` on ``clknet_1_1__leaf_clk_tap4_net26554``
  of lane 0's AFE tree and ``u_regs`` status bits on two leaves of group 2.
- Each register went into its shift group's chain after the nearest scan flop
  of its clock, for example ``u_regs`` status[14] between
  ``u_spi.read_wait_q`` and ``reg_read_data[15]``.
- Detailed placement with every start cell locked, then incremental global
  and detailed routing of 284 nets. The router needed four passes (808, 217,
  226 and 0 violations), and no antenna fault was found.

Trial E0 showed two faults of the first script, both fixed before E1. The
clock leaf nets are ``dont_touch`` in the database, as the repair rounds left
them, so connecting a register stopped with ODB-0373; the script now lifts
the flag for the connection only. The frozen check of E0's database (with
only the function stage) gave ``cells_added`` 100, ``cells_removed`` 32,
``cells_moved`` 0 and ``nets_rerouted`` 392, and failed on the 32 removed
gates, which are now listed under ``except``.

The repair rounds
-----------------

The first attempt held every start cell ``dont_touch`` through the rounds. The
slow round then stopped at once:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core\/u_lane1\/u_motion\/u_history\/u_macro/A_BIST_DIN[7]' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net31920

``eco/round.tcl`` now lets a round resize, gives every resized start cell its
start size back before legalization and locks every start cell through it. No
round resized one.

======================  ===========================================  =================================
Round (E1)              Found (with the round's margins)             Added, and timing as left
======================  ===========================================  =================================
slow, ``func``          49 slews, 12 fanouts, 96 capacitances; no    29 buffers; setup +0.466 ns,
                        setup or hold miss                           hold +0.110 ns
fast, ``func``          SDRAM output hold                            1 output delay cell; hold
                                                                     +0.032 ns
sign-off, ``shift``     6 slews, 17 capacitances; no setup miss      1 cell, 1 diode; setup +0.102 ns
slow
slew, ``func`` slow     2 SRAM inputs over 85% of their limit        2 buffers; setup +0.358 ns
======================  ===========================================  =================================

Every round's detailed route ended with no violation. The timing column is
each round's own session, with the flow's extraction and estimates for the
nets that it changed.

F9 and the own checks
---------------------

F9 was ``signoff run signoff/kerala_tnr_eco.toml --only`` with every check but
lock, coverage, mutants, DRC, LVS and the project ones, on E1. It passed 25 of
25 in 26 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 341 s
           note: placement: frozen.except allows 32 changes
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  rtl          6 of 6 items passed, 1187 s
   PASS  crossings    11 of 11 items passed, 266 s
   PASS  slack        60 of 60 items passed, 219 s
   PASS  gatesim      24 of 24 items passed, 1537 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PARTIAL kerala_tnr_eco (not signed off): 25 passed

===================================  ==============  ==============
Figure                               F8 (R8, 1.1)    F9 (E1, 1.2)
===================================  ==============  ==============
cells added, removed, moved          none            133, 32, 0
nets rerouted                        none            460
setup, ``func``, slow                +0.358 ns       +0.358 ns
setup, ``shift``, slow               +0.750 ns       +0.750 ns
hold, worst                          +0.032 ns       +0.025 ns
logic cells                          63,424          63,415
power                                119.3 mW        119.4 mW
IR drop                              5.18 mV         5.20 mV
===================================  ==============  ==============

The worst hold path is new: ``u_lane1.sync_lost`` to the scan input of
``u_regs.u_lane1_registers.core_params[66]`` in ``shift`` at the fast
corner, +0.025 ns. The release 1.1 shift round, which repairs hold in
``shift``, is not among the rounds rerun, and the path meets hold without it.

The own checks on E1 used F9's parasitics. Until then the clock report and
the shift IR check read the parasitics of ``build/signoff/kerala_tnr``, which
is release 1.1's sign-off run, whatever layout they measured; they now read
those of the sign-off run of the layout that they measure.

R9: release 1.1 from an empty folder
------------------------------------

R9 was ``make gds`` in a clean checkout of 00739cc, whose design inputs are
those of 6c5f591, started from an empty build folder beside E1 and F9. It was
stopped in the slow round, after the ``shift`` round, to leave the machine to
the release sign-off. Every database that it had written equals R8's, byte for
byte, but the global route's:

.. code-block:: text

   2_4_pdn.odb      786d1d332eba594f2102eeccbaf95d41  same
   3_place.odb      9a4cf1906c909b506c1942f8ef4f15bd  same
   4_cts.odb        d18386100271d97e970812f4f4753017  same
   4_1_ports.odb    ce0efa45b7c22ca336bf5656d25772de  same
   5_1_grt.odb      59b2137b... against f1d58718...   872 bytes differ, same size
   5_route.odb      609500d4446a87231f27109c054b0455  same
   5_2_clock.odb    85b4a09209e4e14e68c29c4af6000536  same
   6_eco.odb        b0549761839d7b6248f835c38d716579  same
   6_eco_shift.odb  10332436be4a83c7629c6c5b4fa033cc  same

``1_synth.v`` differs only in the checkout's path, which the netlist's
``src`` attributes carry. What the 872 bytes of ``5_1_grt.odb`` hold was not
examined; the routed database built from it is equal. The rounds after the
``shift`` round, finishing and the stream were not rebuilt.

Release runs: F10 and F10r
--------------------------

F10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of f801b1b
whose ``build`` was R8's build folder, with E1 in it, alone on the machine
from 22:56. Every stage of release 1.1 and of the ECO was up to date by its
digests, so ``make`` redid only the patched sources, the placement timing,
the floorplan check and the early run before the sign-off. It passed every
check in 2 h 15 min (DRC 7,491 s, LVS 3,149 s):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 487 s
   PASS  coverage     3 of 3 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 426 s
   PASS  equiv        6 of 6 items passed, 1388 s
   PASS  rtl          6 of 6 items passed, 1514 s
   PASS  lvs          25 of 25 items passed, 3149 s
   PASS  drc          3 of 3 items passed, 7491 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kerala_tnr_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its figures equal F9's (the same layout): setup +0.358 ns (``func``) and
+0.750 ns (``shift``), hold +0.025 ns, 133 cells added, 32 removed, none
moved, 119.4 mW, IR 5.20 mV on VDD and 4.20 mV on VSS at the workload's power.
Coverage of the patched RTL, with both benches, was 97.0% of lines and 94.4%
of branches, and the mutants 27 of 30 and 18 of 20 caught.

The own checks inside the same ``make signoff`` passed 10 of 10 on E1 with
F10's parasitics: at the slow corner ``clk_core`` 2.877 to 3.291 ns (skew
0.414 ns), the shift group clocks up to 3.292 ns with up to 0.487 ns of skew
(``clk_shift2``), ``clk_afe`` 2.831 ns and 0.338 ns, ``clk_sdram`` 3.049 ns
and 0.206 ns; 1,127 hold cells (1.22% of the cell area); shift IR 6.03 mV
and 4.55 mV at 1.25 times the shift power; 16 chains of 773 to 799 flops
(3.4%), shifted and captured through all of them; BIST on all ten memories.

F10r, ``signoff run --release`` on E1 after F10 ended and alone, gave
SIGNOFF PASS with 30 checks passed in 56 minutes, the record check among them
(DRC 2,606 s, LVS 3,090 s).
