T4: clock rebalance on R3's routed database
===========================================

``flow/eco_clock.tcl`` ran on R3's ``5_route`` database in ``func`` mode,
with the flow's extraction scaled to the sign-off slow corner. The window puts
the latest register at 3.40 ns and none more than 0.5 ns earlier. The script
removes balance cells from branches that end late, where the branch still
ends inside the window without them, and puts delay cells ahead of branches
and single sinks that end early. The arrivals below are those of the script,
taken before the changed nets were rerouted.

=============  =================  =================  =========================
Clock          Before (ns)        After (ns)         Change
=============  =================  =================  =========================
clk_core       2.988 to 3.773     2.897 to 3.531     33 balance cells removed,
                                                     3 branches delayed
clk_afe        2.473 to 3.388     2.704 to 3.388     delay cells on early
                                                     branches
=============  =================  =================  =========================

About ten delay cells were added in all. Removing cells worked as expected.
Adding them did little, because most early sinks sit on leaf nets whose other
sinks are late, and a delay cell ahead of a single register moves it by its
nominal delay only at the slow corner. The trial's database was not carried
on to sign-off and was lost with the machine.

The round goes into the chain between detailed routing and the timing rounds
(commit 67d185e). Its weakness, early single sinks, stays listed.
