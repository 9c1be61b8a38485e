F2: full sign-off run of R2
===========================

``signoff run signoff/kerala_tnr.toml --record`` on the R2 layout (commit
9681803 for the flow, c74dac8 for the constraints and configuration). The
final netlist now reads, so every check has a figure. Rows of
``signoff/pending`` that no longer had a failure under them (parasitics,
structure, equiv, rtl, power, ir, lvs, crossings, gatesim) fail as stale rows
in this run and were removed afterwards.

==============  =======  ==============================================================
Check           Verdict  Figure
==============  =======  ==============================================================
design, bench   pass     16 items, cycles 68308, 1.000 samples/cycle, latency 80
coverage        pass
mutants         pass     seven survivors printed as notes (below)
equiv, rtl      pass     compared with scan_en = 0, test_mode = 0
structure       pass
crossings       fail     1650 crossings with no entry; listed afterwards, see C2
gatesim         fail     synthesized netlist 12 of 12; final netlist failed from one
                         random start, see G2
parasitics      pass     every loaded net annotated
slack           open     setup -17.09 ns (sdram_dq capture), clk_core -0.03 ns; hold -0.04 ns
                         (vout0_d[0] output, fast), -0.02 ns (shift, fast)
clocks          open     clock-pin slew passes; clk_afe port skew 0.56 ns
electrical      open     sdram_dq ports 10.3 pF; one net 3.24 ns slew (slow)
power, ir       pass     121.6 mW workload; VDD 5.80 mV (0.48%), VSS 4.80 mV (0.40%)
routing         open     top_layer, the bond pads on TopMetal2 (tool row)
lvs             pass     no Metal1 fault at the SRAM edges any more (1382 s)
drc             pass     kit deck and density rules, no marker (3624 s)
==============  =======  ==============================================================

Follow-up runs
--------------

The final netlist failed in gate simulation because the video checker had
armed on an edge of ``rst_n`` at time zero, before any reset, and judged a
random byte at 8 ns. With arming on a later release, G2 (``--only gatesim``,
commit b1ffbb4) passes every run, 24 of 24. B2 (``make bench``) passes 16 of
16 on the same commit.

With the synchronizers, the reset schemes of each mode and the two held-data
schemes listed, C2 (``--only crossings``) passes every crossing item.

Open
----

The SDRAM read capture stays open under the limits' port model. The last
hold misses are tens of picoseconds at the fast corner and the slews are on
one long net and two SRAM inputs. Both call for one more ECO round on the
routed database. The clock trees miss the insertion and skew targets by a
wide margin (``signoff/pending`` and the clock report script), because the
divider and slot counter sit ahead of the group gates and the group trees
were balanced only at placement. The mutant survivors printed by the run
(write feed, burst phase, comb filter, BIST state, scheduler, line reader,
late counter) have no stronger test yet.
