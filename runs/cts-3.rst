T3: clock distribution trials on R2's placement
================================================

Five trials of the new clock stage (``flow/cts.tcl``) ran on R2's placed
database. Each was judged at the tree stage with the placement estimate at the
slow corner, before any routing. The tree of R2 had its latest register at
4.11 ns there and at 5.01 ns after routing, and its clock report showed why:

.. code-block:: text

   clk_group_root326380/X  1.747  buf_8 driving the die-wide group tree
   clkbuf_2_3_0_...        2.288  fourth level of the builder's group tree
   clk_balance26681/X      2.739  delay cells inserted mid-tree
   _232916_/GCLK          11.795  clock gate driving 0.209 pF, slew 1.31 ns
   clk_far26384/X         12.809  latest register, 5.01 ns after its edge

The clock gates sat in the middle of their registers while the builder put
the root of their tree elsewhere, so the weak gate output drove the long wire.
The divider and the test clock counter sat at the spine's end.

===========  ==================================================  ==============
Trial        Change                                              Latest clk_core
===========  ==================================================  ==============
a            taps per band and column as buf_16, band drivers,   4.20 ns
             repeaters
b            taps as buf_8                                       3.95 ns
c            separate taps for clock gates, buf_8 mux roots,     3.78 ns
             divider one spine stage earlier, gates beside
             their tree roots
d            distribution and mux roots fixed before the         3.85 ns
             builder, divider out of the balancing
e            AFE muxes back at the spine's end, counter          3.87 ns
             delayed last
===========  ==================================================  ==============

Trial a showed that the builder leaves alone a net driven by a buffer from
its list, so the buf_16 taps drove up to 1.09 pF of clock pins directly. With
buf_8 taps it grew the local trees. Trial c took the latest register from a
gated branch, four levels below a 256-register gate, to 3.78 ns, but the
builder had carried the unfixed mux roots to the middle of their sinks,
1.0 mm from the muxes (AFE clock slew 0.96 ns at the root's input), and the
balancing had put 2.4 ns of delay cells ahead of the divider, because a
far-register buffer made it look like an early branch. Trial d fixed both. In
trial e the AFE muxes went back beside the group gates, because the design
review (row C1) showed that in test mode the AFE registers would otherwise
arrive up to 1 ns after the rest of their group.

Trial e at the slow corner, placement estimate:

.. code-block:: text

   clk_core pass 3: latest register at 3.874 ns, 66 delay cells
   clk_afe pass 3: latest register at 3.681 ns, 21 delay cells
   test clock counter at 1.485 ns against clk_core at 3.874 ns, 6 delay cells
   clk_sdram latest register at 3.757 ns against clk_core at 3.850 ns, 1 cells at the divider

The estimate puts 0.20 ns on each spine stage where R2's extraction gave
0.12 to 0.15 ns, so the routed tree is expected about 0.3 ns earlier on the
spine. Most registers were at 3.5 to 3.7 ns in trial d. Trial e went into R3.
